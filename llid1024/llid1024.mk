# -----------------------------------------------------------------------------
# llid1024.mk : sources and function checks of the 1,024-LLID derivative
# -----------------------------------------------------------------------------

llid1024_default_goal := $(.DEFAULT_GOAL)

LLID1024            ?= build/llid1024
LLID1024_SOURCES    := $(LLID1024)/src
LLID1024_PATCHES    := llid1024/rtl.patch llid1024/tb.patch
LLID1024_WRAPPERS   := llid1024/sram_1024x32.sv llid1024/sram_1024x64.sv
LLID1024_INPUTS     := $(sort $(wildcard rtl/* tb/*)) $(LLID1024_PATCHES) $(LLID1024_WRAPPERS)
LLID1024_STAMP      := $(LLID1024)/stamps/sources.sha
LLID1024_LOG        := $(LLID1024)/patch.log
LLID1024_SIGNOFF    := signoff/$(DESIGN)_1024.toml

# RTL of the derivative: the patched copy, with the 1,024-word wrappers in
# place of the 512-word ones
LLID1024_RTL        := $(patsubst rtl/%,$(LLID1024_SOURCES)/rtl/%,\
                         $(filter-out rtl/sram_512x%,$(sort $(wildcard rtl/*.sv)))) \
                       $(patsubst llid1024/%,$(LLID1024_SOURCES)/rtl/%,$(LLID1024_WRAPPERS))
LLID1024_BENCH      := $(patsubst tb/%,$(LLID1024_SOURCES)/tb/%,tb/mpcp_dba_ref.sv tb/mpcp_dba_sb.sv \
                         tb/mpcp_dba_if.sv tb/mpcp_dba_bench.sv tb/mpcp_dba_runs.sv tb/mpcp_dba_tb.sv)
LLID1024_PROBES     := $(LLID1024_SOURCES)/tb/mpcp_dba_probes.sv
LLID1024_KIT_SRAMS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
LLID1024_MODELS     := tb/kit_cells.sv \
                       $(LLID1024_KIT_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                       $(LLID1024_KIT_SRAMS)/RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
                       $(LLID1024_KIT_SRAMS)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v

.PHONY: llid1024-sources llid1024-bench llid1024-probes llid1024-bench-selftest llid1024-probes-selftest \
        llid1024-function llid1024-ci

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------
# The released rtl/ and tb/ are copied, both patches applied to the copy and
# the wrappers added. The stamp hashes the names and content of every input.
LLID1024_COPY := cp -r rtl tb $(LLID1024_SOURCES)/ && \
                 for patch in $(LLID1024_PATCHES); do \
                     patch -d $(LLID1024_SOURCES) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
                           < $$patch || exit 1; \
                 done && \
                 cp $(LLID1024_WRAPPERS) $(LLID1024_SOURCES)/rtl/

$(LLID1024_STAMP): $(LLID1024_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ cat $(LLID1024_INPUTS); echo '$(LLID1024_INPUTS)'; echo '$(LLID1024_COPY)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "llid1024-sources: inputs changed"; fi

$(LLID1024_LOG): $(LLID1024_STAMP)
	@rm -f $@ && rm -rf $(LLID1024_SOURCES) && mkdir -p $(LLID1024_SOURCES)
	@( $(LLID1024_COPY) ) > $@.new 2>&1 || { cat $@.new; rm -rf $(LLID1024_SOURCES); echo "llid1024-sources: a patch failed"; exit 1; }
	@mv $@.new $@
	@cat $@

llid1024-sources: $(LLID1024_LOG)

# -----------------------------------------------------------------------------
# Bench
# -----------------------------------------------------------------------------
# The patched bench on the patched RTL with the 1,024-word SRAM models, with
# and without the probes. BENCH_RUNS narrows both.
LLID1024_BENCH_MAKE := $(MAKE) -f tests/bench.mk bench BENCH_RTL="$(LLID1024_RTL)" \
                       BENCH_SOURCES="$(LLID1024_BENCH)" BENCH_MODELS="$(LLID1024_MODELS)"

llid1024-bench: $(LLID1024_LOG)
	$(LLID1024_BENCH_MAKE) BENCH_DIR=$(LLID1024)/tb BENCH_PROBES=

llid1024-probes: $(LLID1024_LOG)
	$(LLID1024_BENCH_MAKE) BENCH_DIR=$(LLID1024)/tb_probes BENCH_PROBES=$(LLID1024_PROBES)

# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------
# The derivative's bench must fail on each mutant of the patched RTL below.
# Each case edits one file with tests/cases/CASE.sed and names the runs that
# must fail, joined by commas. The models are compiled without optimization,
# which halves each build.
LLID1024_SELFTEST      := $(LLID1024)/selftest
LLID1024_SELFTEST_JOBS := 3
LLID1024_SELFTEST_OPT  := OPT_FAST=-O0 OPT_GLOBAL=-O0

LLID1024_MUTANTS := \
    llid1024_mem_sched_clear_way1   mem_sched     reset_core \
    llid1024_mem_sched_clear_count  mem_sched     latency,reset_core \
    llid1024_mem_sched_sizer        mem_sched     latency \
    llid1024_sram_grant_hist        mpcp_dba      latency,registers \
    llid1024_reg_ctrl_free_llid     reg_ctrl      registration,reset_core \
    llid1024_reg_ctrl_sweep         reg_ctrl      races \
    llid1024_reg_ctrl_first_llid    reg_ctrl      reset_core \
    llid1024_reg_ctrl_place_llid    reg_ctrl      reset_core \
    llid1024_reg_ctrl_clear_llid    reg_ctrl      reset_core \
    llid1024_reg_ctrl_table_index   reg_ctrl      reset_core \
    llid1024_poll_sched_index       poll_sched    sizing \
    llid1024_poll_sched_history     poll_sched    sizing \
    llid1024_cfg_regs_index         cfg_regs      latency,registers \
    llid1024_rx_ingest_llid         rx_ingest     latency \
    llid1024_rx_ingest_rtt_above    rx_ingest     latency \
    llid1024_rx_ingest_rtt_below    rx_ingest     latency \
    llid1024_report_sizer_addr      report_sizer  latency \
    llid1024_grant_merge_llid       grant_merge   reset_core \
    llid1024_grant_merge_poll       grant_merge   sizing \
    llid1024_grant_alloc_history    grant_alloc   latency \
    llid1024_gate_build_llid        gate_build    latency \
    llid1024_mac_hash_chunk         mac_hash      registration

# Each case's file and runs, from the list in threes
comma := ,
LLID1024_CASES := $(foreach index,$(shell seq 1 3 $(words $(LLID1024_MUTANTS))),$(word $(index),$(LLID1024_MUTANTS)))
$(foreach index,$(shell seq 1 3 $(words $(LLID1024_MUTANTS))),\
    $(eval llid1024_file_$(word $(index),$(LLID1024_MUTANTS)) := $(word $(shell echo $$(($(index) + 1))),$(LLID1024_MUTANTS)).sv)\
    $(eval llid1024_runs_$(word $(index),$(LLID1024_MUTANTS)) := $(subst $(comma), ,$(word $(shell echo $$(($(index) + 2))),$(LLID1024_MUTANTS)))))

# One verdict file for each case. A case that does not fail as it must
# writes its reason there; the rule itself never fails, so that every case
# runs under make -j.
$(LLID1024_SELFTEST)/%.verdict: $(LLID1024_LOG) tests/cases/%.sed
	@dir=$(LLID1024_SELFTEST)/$*; file=$(llid1024_file_$*); runs="$(llid1024_runs_$*)"; \
	rm -rf $$dir && mkdir -p $$dir && cp -r $(LLID1024_SOURCES)/rtl $$dir/; \
	if ! sed -f tests/cases/$*.sed $(LLID1024_SOURCES)/rtl/$$file > $$dir/rtl/$$file; then \
	    echo "$*: the edit could not be applied" > $@; exit 0; fi; \
	if cmp -s $(LLID1024_SOURCES)/rtl/$$file $$dir/rtl/$$file; then \
	    echo "$*: the edit changes nothing in $$file" > $@; exit 0; fi; \
	$(MAKE) --no-print-directory -f tests/bench.mk bench BENCH_DIR=$$dir BENCH_JOBS=$(LLID1024_SELFTEST_JOBS) \
	    $(LLID1024_SELFTEST_OPT) BENCH_RUNS="$$runs" BENCH_PROBES= BENCH_SOURCES="$(LLID1024_BENCH)" \
	    BENCH_MODELS="$(LLID1024_MODELS)" BENCH_RTL="$(subst $(LLID1024_SOURCES)/rtl/,$$dir/rtl/,$(LLID1024_RTL))" \
	    > $$dir/bench.log 2>&1; \
	if ! grep -q "^bench  " $$dir/bench.log; then \
	    echo "$*: the bench did not build, see $$dir" > $@; exit 0; fi; \
	missed=""; \
	for run in $$runs; do \
	    grep -q "^bench  $$run .* FAIL" $$dir/bench.log || missed="$$missed $$run"; \
	done; \
	if [ -n "$$missed" ]; then echo "$*: passed$$missed, see $$dir" > $@; \
	else echo "$*: failed $$runs as it must" > $@; fi

# Four cases at a time, each with a build of LLID1024_SELFTEST_JOBS jobs
llid1024-bench-selftest: $(LLID1024_LOG)
	@rm -f $(LLID1024_SELFTEST)/*.verdict
	@$(MAKE) --no-print-directory -j4 $(patsubst %,$(LLID1024_SELFTEST)/%.verdict,$(LLID1024_CASES))
	@cat $(patsubst %,$(LLID1024_SELFTEST)/%.verdict,$(LLID1024_CASES))
	@failed=$$(cat $(patsubst %,$(LLID1024_SELFTEST)/%.verdict,$(LLID1024_CASES)) | grep -vc "as it must$$"); \
	[ $$failed -eq 0 ] || { echo "llid1024-bench-selftest: $$failed cases did not fail as they must"; exit 1; }; \
	echo "llid1024-bench-selftest: $(words $(LLID1024_CASES)) cases failed as they must"

# The probe cases of the released RTL on the derivative's patched RTL and
# probes: each must end on its assertion.
llid1024-probes-selftest: $(LLID1024_LOG)
	$(MAKE) -f tests/probes.mk probes-selftest PROBES_DIR=$(LLID1024)/probes PROBES_SOURCE=$(LLID1024_SOURCES) \
	    PROBES_RTL="$(patsubst $(LLID1024_SOURCES)/%,%,$(LLID1024_RTL))" BENCH_SOURCES="$(LLID1024_BENCH)" \
	    BENCH_MODELS="$(LLID1024_MODELS)" BENCH_PROBES=$(LLID1024_PROBES)

# -----------------------------------------------------------------------------
# Function sign-off
# -----------------------------------------------------------------------------
llid1024-function: $(LLID1024_LOG) $(KIT_MAP)
	signoff run $(LLID1024_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/llid1024_function

llid1024-ci: $(LLID1024_LOG) $(KIT_MAP)
	signoff run $(LLID1024_SIGNOFF) --only design,bench --out build/signoff/llid1024_ci

.DEFAULT_GOAL := $(llid1024_default_goal)
