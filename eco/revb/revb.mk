# -----------------------------------------------------------------------------
# revb.mk : revision B of the compact derivative
# -----------------------------------------------------------------------------

revb_default_goal := $(.DEFAULT_GOAL)

REVB           := build/revb
REVB_SOURCES   := $(REVB)/src
REVB_PATCHES   := eco/revb/rtl.patch eco/revb/tb.patch
REVB_INPUTS    := $(sort $(wildcard rtl/* tb/*)) $(REVB_PATCHES)
REVB_STAMP     := $(REVB)/stamps/sources.sha
REVB_LOG       := $(REVB)/patch.log
REVB_RTL       := $(patsubst rtl/%,$(REVB_SOURCES)/rtl/%,$(sort $(wildcard rtl/*.sv)))

COMPACT_B         := build/compact_b
COMPACT_B_SIGNOFF := signoff/$(DESIGN)_compact_b.toml

.PHONY: revb-sources revb-bench-selftest compact-b-synth compact-b-function compact-b-ci

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------
# The released rtl/ and tb/ are copied and both patches applied to the copy.
# The stamp hashes the names and content of every input, as the stage stamps
# do, so the copy is redone only when one of them changes.
REVB_COPY := cp -r rtl tb $(REVB_SOURCES)/ && \
             for patch in $(REVB_PATCHES); do \
                 patch -d $(REVB_SOURCES) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
                       < $$patch || exit 1; \
             done

$(REVB_STAMP): $(REVB_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ cat $(REVB_INPUTS); echo '$(REVB_INPUTS)'; echo '$(REVB_COPY)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "revb-sources: inputs changed"; fi

$(REVB_LOG): $(REVB_STAMP)
	@rm -f $@ && rm -rf $(REVB_SOURCES) && mkdir -p $(REVB_SOURCES)
	@( $(REVB_COPY) ) > $@.new 2>&1 || { cat $@.new; rm -rf $(REVB_SOURCES); echo "revb-sources: a patch failed"; exit 1; }
	@mv $@.new $@
	@cat $@

revb-sources: $(REVB_LOG)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# The patched RTL through the compact derivative's synthesis, in its own
# folder
compact-b-synth: $(REVB_LOG) $(KIT_MAP)
	$(MAKE) BUILD=$(COMPACT_B) SETTINGS=$(COMPACT_SETTINGS) FLOW_KIT=$(KIT) RTL="$(REVB_RTL)" synth

# -----------------------------------------------------------------------------
# Function sign-off
# -----------------------------------------------------------------------------
# The configuration's corners name the updated kit, whose files the command
# reads before any check, so the kit is brought up to date first.
compact-b-function: $(REVB_LOG) $(KIT_MAP)
	signoff run $(COMPACT_B_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/compact_b_function

compact-b-ci: $(REVB_LOG) $(KIT_MAP)
	signoff run $(COMPACT_B_SIGNOFF) --only design,bench --out build/signoff/compact_b_ci

# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------
# Revision B's bench must fail on revision A's RTL: at the ID in every run,
# and, with only the ID raised, at REG_COMPLETED in the runs that check it.
REVB_SELFTEST := $(REVB)/selftest
REVB_BENCH    := $(patsubst tb/%,$(REVB_SOURCES)/tb/%,tb/mpcp_dba_ref.sv tb/mpcp_dba_sb.sv tb/mpcp_dba_if.sv \
                 tb/mpcp_dba_bench.sv tb/mpcp_dba_runs.sv tb/mpcp_dba_tb.sv)
REVB_ID_ONLY  := $(filter-out %/cfg_regs.sv,$(REVB_RTL)) rtl/cfg_regs.sv

# $(call revb_expect_failure,CASE,RTL FILES,RUNS,MESSAGE)
define revb_expect_failure
	@if $(MAKE) -f tests/bench.mk bench BENCH_DIR=$(REVB_SELFTEST)/$(1) BENCH_RTL="$(2)" \
	        BENCH_SOURCES="$(REVB_BENCH)" BENCH_PROBES= BENCH_RUNS="$(3)" > $(REVB_SELFTEST)/$(1).log 2>&1; then \
	    cat $(REVB_SELFTEST)/$(1).log; echo "$(1): the bench passed"; exit 1; fi
	@for run in $(3); do \
	    grep -q "^bench  $$run .* FAIL" $(REVB_SELFTEST)/$(1).log && grep -q "$(4)" $(REVB_SELFTEST)/$(1)/logs/$$run.log || { \
	        cat $(REVB_SELFTEST)/$(1).log; echo "$(1): run $$run did not fail at $(4)"; exit 1; }; \
	done
	@grep "^bench" $(REVB_SELFTEST)/$(1).log
	@echo "$(1): failed as it must"
endef

revb-bench-selftest: $(REVB_LOG)
	@mkdir -p $(REVB_SELFTEST)
	$(call revb_expect_failure,revision_a,$(sort $(wildcard rtl/*.sv)),registers reset_fabric,ID read in the first cycle after reset)
	$(call revb_expect_failure,revision_a_regs,$(REVB_ID_ONLY),registration reset_core reset_fabric registers,REG_COMPLETED)

.DEFAULT_GOAL := $(revb_default_goal)
