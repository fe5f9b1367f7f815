# -----------------------------------------------------------------------------
# bench.mk : function checks of the derivative's revision B
# -----------------------------------------------------------------------------

revb1024_bench_default_goal := $(.DEFAULT_GOAL)

.PHONY: revb1024-bench revb1024-probes revb1024-bench-selftest revb1024-window-a \
        revb1024-function revb1024-ci

# -----------------------------------------------------------------------------
# Bench
# -----------------------------------------------------------------------------
# Revision B's patched bench on its patched RTL with the 1,024-word SRAM
# models, with and without the probes. BENCH_RUNS narrows both.
REVB1024_BENCH_MAKE := $(MAKE) -f tests/bench.mk bench BENCH_RTL="$(REVB1024_RTL)" \
                       BENCH_SOURCES="$(REVB1024_BENCH)" BENCH_MODELS="$(LLID1024_MODELS)"

revb1024-bench: $(REVB1024_LOG)
	$(REVB1024_BENCH_MAKE) BENCH_DIR=$(REVB1024)/tb BENCH_PROBES=

revb1024-probes: $(REVB1024_LOG)
	$(REVB1024_BENCH_MAKE) BENCH_DIR=$(REVB1024)/tb_probes BENCH_PROBES=$(REVB1024_PROBES)

# -----------------------------------------------------------------------------
# Revision A held to the first-access window
# -----------------------------------------------------------------------------
# The released derivative's sources, as its own copy makes them, with the
# window check added to its bench. Its RTL is also the base of the self-test
# cases of revision A.
REVB1024_WINDOW_A        := $(REVB1024)/window_a
REVB1024_WINDOW_A_SRC    := $(REVB1024_WINDOW_A)/src
REVB1024_WINDOW_A_PATCH  := eco/revb1024/window.patch
REVB1024_WINDOW_A_INPUTS := $(LLID1024_INPUTS) $(REVB1024_WINDOW_A_PATCH)
REVB1024_WINDOW_A_STAMP  := $(REVB1024_WINDOW_A)/stamps/sources.sha
REVB1024_WINDOW_A_LOG    := $(REVB1024_WINDOW_A)/patch.log
REVB1024_WINDOW_A_RTL    := $(patsubst $(LLID1024_SOURCES)/%,$(REVB1024_WINDOW_A_SRC)/%,$(LLID1024_RTL))
REVB1024_WINDOW_A_BENCH  := $(patsubst $(LLID1024_SOURCES)/%,$(REVB1024_WINDOW_A_SRC)/%,$(LLID1024_BENCH))
REVB1024_WINDOW_A_RUNS   := reset_core reset_fabric

REVB1024_WINDOW_A_COPY := cp -r rtl tb $(REVB1024_WINDOW_A_SRC)/ && \
                          for patch in $(LLID1024_PATCHES) $(REVB1024_WINDOW_A_PATCH); do \
                              patch -d $(REVB1024_WINDOW_A_SRC) -p1 --batch --forward --fuzz=0 \
                                    --no-backup-if-mismatch < $$patch || exit 1; \
                          done && \
                          cp $(LLID1024_WRAPPERS) $(REVB1024_WINDOW_A_SRC)/rtl/

$(REVB1024_WINDOW_A_STAMP): $(REVB1024_WINDOW_A_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ cat $(REVB1024_WINDOW_A_INPUTS); echo '$(REVB1024_WINDOW_A_INPUTS)'; echo '$(REVB1024_WINDOW_A_COPY)'; } \
	    | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "revb1024-window-a: inputs changed"; fi

$(REVB1024_WINDOW_A_LOG): $(REVB1024_WINDOW_A_STAMP)
	@rm -f $@ && rm -rf $(REVB1024_WINDOW_A_SRC) && mkdir -p $(REVB1024_WINDOW_A_SRC)
	@( $(REVB1024_WINDOW_A_COPY) ) > $@.new 2>&1 || { cat $@.new; rm -rf $(REVB1024_WINDOW_A_SRC); \
	    echo "revb1024-window-a: a patch failed"; exit 1; }
	@mv $@.new $@

revb1024-window-a: $(REVB1024_WINDOW_A_LOG)
	$(MAKE) -f tests/bench.mk bench BENCH_DIR=$(REVB1024_WINDOW_A)/tb BENCH_RTL="$(REVB1024_WINDOW_A_RTL)" \
	    BENCH_SOURCES="$(REVB1024_WINDOW_A_BENCH)" BENCH_MODELS="$(LLID1024_MODELS)" BENCH_PROBES= \
	    BENCH_RUNS="$(REVB1024_WINDOW_A_RUNS)"

# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------
# Revision B's bench must fail on each case below. A case takes revision B's
# RTL (b) or revision A's (a), edits one file with tests/cases/CASE.sed, or
# none for -, and names the runs that must fail, joined by commas. Revision A
# fails at ID in every run, so its named runs are those that read ID
# directly. The models are compiled without optimization, which halves each
# build, and each build has one job, so four cases run at a time.
REVB1024_SELFTEST      := $(REVB1024)/selftest
REVB1024_SELFTEST_OPT  := OPT_FAST=-O0 OPT_GLOBAL=-O0
REVB1024_SECOND_RUNS   := registration,backpressure,reset_core,reset_fabric

REVB1024_MUTANTS := \
    revb1024_revision_a              a  -         registers,reset_fabric \
    revb1024_revision_a_id           a  cfg_ahb   $(REVB1024_SECOND_RUNS) \
    revb1024_reg_ctrl_order          b  reg_ctrl  $(REVB1024_SECOND_RUNS) \
    revb1024_reg_ctrl_victim_order   b  reg_ctrl  $(REVB1024_SECOND_RUNS) \
    revb1024_reg_ctrl_free_order     b  reg_ctrl  backpressure,reset_core,reset_fabric \
    revb1024_reg_ctrl_restart        b  reg_ctrl  $(REVB1024_SECOND_RUNS) \
    revb1024_reg_ctrl_restart_path   b  reg_ctrl  $(REVB1024_SECOND_RUNS) \
    revb1024_reg_ctrl_head_hashes    b  reg_ctrl  registration,backpressure \
    revb1024_reg_ctrl_first_refusal  b  reg_ctrl  $(REVB1024_SECOND_RUNS) \
    revb1024_reg_ctrl_walk_flag      b  reg_ctrl  registration \
    revb1024_window_early            b  cfg_ahb   reset_core \
    revb1024_window_late             b  cfg_cdc   reset_core

# Each case's base, file and runs, from the list in fours
revb1024_comma   := ,
REVB1024_INDEXES := $(shell seq 1 4 $(words $(REVB1024_MUTANTS)))
REVB1024_CASES   := $(foreach index,$(REVB1024_INDEXES),$(word $(index),$(REVB1024_MUTANTS)))
$(foreach index,$(REVB1024_INDEXES),\
    $(eval revb1024_base_$(word $(index),$(REVB1024_MUTANTS)) := $(word $(shell echo $$(($(index) + 1))),$(REVB1024_MUTANTS)))\
    $(eval revb1024_file_$(word $(index),$(REVB1024_MUTANTS)) := $(word $(shell echo $$(($(index) + 2))),$(REVB1024_MUTANTS)))\
    $(eval revb1024_runs_$(word $(index),$(REVB1024_MUTANTS)) := \
        $(subst $(revb1024_comma), ,$(word $(shell echo $$(($(index) + 3))),$(REVB1024_MUTANTS)))))

revb1024_source_a := $(REVB1024_WINDOW_A_SRC)
revb1024_source_b := $(REVB1024_SOURCES)

# One verdict file for each case. A case that does not fail as it must
# writes its reason there; the rule itself never fails, so that every case
# runs under make -j.
$(REVB1024_SELFTEST)/%.verdict: $(REVB1024_LOG) $(REVB1024_WINDOW_A_LOG) $(wildcard tests/cases/revb1024_*.sed)
	@dir=$(REVB1024_SELFTEST)/$*; source=$(revb1024_source_$(revb1024_base_$*)); \
	file=$(revb1024_file_$*).sv; runs="$(revb1024_runs_$*)"; \
	rm -rf $$dir && mkdir -p $$dir && cp -r $$source/rtl $$dir/; \
	if [ "$(revb1024_file_$*)" != "-" ]; then \
	    if ! sed -f tests/cases/$*.sed $$source/rtl/$$file > $$dir/rtl/$$file; then \
	        echo "$*: the edit could not be applied" > $@; exit 0; fi; \
	    if cmp -s $$source/rtl/$$file $$dir/rtl/$$file; then \
	        echo "$*: the edit changes nothing in $$file" > $@; exit 0; fi; \
	fi; \
	$(MAKE) --no-print-directory -f tests/bench.mk bench BENCH_DIR=$$dir BENCH_JOBS=1 \
	    $(REVB1024_SELFTEST_OPT) BENCH_RUNS="$$runs" BENCH_PROBES= BENCH_SOURCES="$(REVB1024_BENCH)" \
	    BENCH_MODELS="$(LLID1024_MODELS)" BENCH_RTL="$(subst $(REVB1024_SOURCES)/rtl/,$$dir/rtl/,$(REVB1024_RTL))" \
	    > $$dir/bench.log 2>&1; \
	if ! grep -q "^bench  " $$dir/bench.log; then \
	    echo "$*: the bench did not build, see $$dir" > $@; exit 0; fi; \
	missed=""; \
	for run in $$runs; do \
	    grep -q "^bench  $$run .* FAIL" $$dir/bench.log || missed="$$missed $$run"; \
	done; \
	if [ -n "$$missed" ]; then echo "$*: passed$$missed, see $$dir" > $@; \
	else echo "$*: failed $$runs as it must" > $@; fi

revb1024-bench-selftest: $(REVB1024_LOG) $(REVB1024_WINDOW_A_LOG)
	@rm -f $(REVB1024_SELFTEST)/*.verdict
	@$(MAKE) --no-print-directory -j4 $(patsubst %,$(REVB1024_SELFTEST)/%.verdict,$(REVB1024_CASES))
	@cat $(patsubst %,$(REVB1024_SELFTEST)/%.verdict,$(REVB1024_CASES))
	@failed=$$(cat $(patsubst %,$(REVB1024_SELFTEST)/%.verdict,$(REVB1024_CASES)) | grep -vc "as it must$$"); \
	[ $$failed -eq 0 ] || { echo "revb1024-bench-selftest: $$failed cases did not fail as they must"; exit 1; }; \
	echo "revb1024-bench-selftest: $(words $(REVB1024_CASES)) cases failed as they must"

# -----------------------------------------------------------------------------
# Function sign-off
# -----------------------------------------------------------------------------
revb1024-function: $(REVB1024_LOG) $(KIT_MAP)
	signoff run $(REVB1024_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/revb1024_function

revb1024-ci: $(REVB1024_LOG) $(KIT_MAP)
	signoff run $(REVB1024_SIGNOFF) --only design,bench --out build/signoff/revb1024_ci

.DEFAULT_GOAL := $(revb1024_bench_default_goal)
