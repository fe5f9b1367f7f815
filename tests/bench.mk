# -----------------------------------------------------------------------------
# bench.mk : testbench build and runs in Verilator and the simulator
# -----------------------------------------------------------------------------
# make -f tests/bench.mk bench           Verilator, every run
# make -f tests/bench.mk bench-sim       the simulator of tools/, every run
# make -f tests/bench.mk bench-selftest  the runs with write sweeps, which must
#                                        fail on tests/cases/settings_unmended.patch
# BENCH_RUNS="latency wrap" narrows either to some runs.

include tools/sim.mk

BENCH_DIR     := build/tb
BENCH_TOP     := mpcp_dba_tb
BENCH_PERIOD  := 8.695
BENCH_JOBS    ?= 3
# Extra plusargs of the Verilator runs, for the self-tests
BENCH_ARGS    ?=
BENCH_RUNS    ?= workload latency registration windows sizing wrap backpressure \
                 reset_core reset_fabric idle races registers

BENCH_SOURCES := tb/mpcp_dba_ref.sv tb/mpcp_dba_sb.sv tb/mpcp_dba_if.sv \
                 tb/mpcp_dba_bench.sv tb/mpcp_dba_runs.sv tb/mpcp_dba_tb.sv

# The probes are bound into units of the RTL, so they are built here only and
# stay out of the bench of the design description, which also runs on the
# netlists and on the mutants' flattened netlist.
BENCH_PROBES  := tb/mpcp_dba_probes.sv

BENCH_RTL     := $(sort $(wildcard rtl/*.sv))

# The SRAMs take the kit's functional model; the clock gate cell takes the
# bench's own, because the kit's cell model needs its timing checks to work.
SRAM_MODELS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MODELS  := tb/kit_cells.sv \
                 $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(SRAM_MODELS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                 $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v

BENCH_LIST    := $(BENCH_DIR)/files.f
BENCH_BINARY  := $(BENCH_DIR)/verilator/$(BENCH_TOP)

.PHONY: bench bench-sim bench-selftest

# -----------------------------------------------------------------------------
# File list, the same for both simulators
# -----------------------------------------------------------------------------
$(BENCH_LIST): $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_PROBES) tests/bench.mk
	@mkdir -p $(@D)
	@printf '%s\n' +define+FUNCTIONAL $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_PROBES) > $@

# -----------------------------------------------------------------------------
# Verilator
# -----------------------------------------------------------------------------
$(BENCH_BINARY): $(BENCH_LIST)
	@mkdir -p $(BENCH_DIR)/logs
	verilator --binary --timing -Wno-fatal --threads 1 -j $(BENCH_JOBS) \
	    --top-module $(BENCH_TOP) --Mdir $(@D) -o $(BENCH_TOP) -f $(BENCH_LIST) \
	    > $(BENCH_DIR)/logs/verilator_build.log 2>&1 \
	    || { tail -n 30 $(BENCH_DIR)/logs/verilator_build.log; exit 1; }

# A run passes when the last line it prints, Verilator's own closing lines
# aside, is BENCH PASS.
bench: $(BENCH_BINARY)
	@failed=0; for run in $(BENCH_RUNS); do \
	    log=$(BENCH_DIR)/logs/$$run.log; \
	    start=$$(date +%s.%N); \
	    $(BENCH_BINARY) +test=$$run $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then verdict=PASS; \
	    else verdict=FAIL; failed=$$((failed + 1)); fi; \
	    printf 'bench  %-13s %s  %5.2f s  %s\n' $$run $$verdict $$seconds \
	        "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	[ $$failed -eq 0 ] || { echo "bench: $$failed runs failed, logs in $(BENCH_DIR)/logs"; exit 1; }

# -----------------------------------------------------------------------------
# The simulator of tools/, in four states
# -----------------------------------------------------------------------------
bench-sim: $(BENCH_LIST)
	@mkdir -p $(BENCH_DIR)/sim_logs
	@failed=0; for run in $(BENCH_RUNS); do \
	    log=$(BENCH_DIR)/sim_logs/$$run.log; \
	    start=$$(date +%s.%N); \
	    $(call sim_run,$(BENCH_LIST),$(BENCH_TOP),+test=$$run +period_ns=$(BENCH_PERIOD)) > $$log 2>&1; \
	    status=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then verdict=PASS; \
	    else verdict=FAIL; failed=$$((failed + 1)); fi; \
	    printf 'sim    %-13s %s  %5.2f s\n' $$run $$verdict $$seconds; \
	done; \
	[ $$failed -eq 0 ] || { echo "bench-sim: $$failed runs failed, logs in $(BENCH_DIR)/sim_logs"; exit 1; }

# -----------------------------------------------------------------------------
# Self-test of the runs that write settings against work in flight
# -----------------------------------------------------------------------------
# Each run must fail on the RTL from before settings were held per request.
# Its first error must be the one given here, and it must come after the
# probe has shown the named sweep reaching its case. windows also holds the
# empty discovery windows, whose order assertion then stops it.
SELFTEST_DIR   := $(BENCH_DIR)/selftest
SELFTEST_PATCH ?= tests/cases/settings_unmended.patch
SELFTEST_RUNS  := windows sizing races

SELFTEST_FIRST_windows ?= ERROR at [0-9.]* ns: REPORT grant accepted at cycle
SELFTEST_FIRST_sizing  ?= ERROR at [0-9.]* ns: REPORT grant accepted at cycle
SELFTEST_FIRST_races   ?= ERROR at [0-9.]* ns: REPORT grant accepted at cycle

SELFTEST_SWEEP_windows := GUARD slot A
SELFTEST_SWEEP_sizing  := OVERHEAD_1G
SELFTEST_SWEEP_races   := LEAD

SELFTEST_LAST_windows  ?= %Error: resv_windows.sv:[0-9]*: Assertion failed in [^ ]*\.window_order:

# Later sweeps of the same run, each of which must also reach its case and
# be followed by an error before the next probe line
SELFTEST_LATER_windows := GUARD slot B
SELFTEST_LATER_races   := DISC_LENGTH

# The model's fast path is built at -O1 and the rest without optimization,
# which keeps the build and the three runs to about half a minute.
SELFTEST_OPT   := -O1

bench-selftest: $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_PROBES) $(SELFTEST_PATCH) tests/bench.mk
	@rm -rf $(SELFTEST_DIR) && mkdir -p $(SELFTEST_DIR) && cp -r rtl $(SELFTEST_DIR)/
	@patch -d $(SELFTEST_DIR) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	    < $(SELFTEST_PATCH) > $(SELFTEST_DIR)/patch.log 2>&1 || { \
	    cat $(SELFTEST_DIR)/patch.log; echo "bench-selftest: $(SELFTEST_PATCH) does not apply to rtl/"; exit 1; }

	@$(MAKE) --no-print-directory -f tests/bench.mk bench BENCH_DIR=$(SELFTEST_DIR) \
	    BENCH_RUNS="$(SELFTEST_RUNS)" BENCH_RTL="$(addprefix $(SELFTEST_DIR)/,$(BENCH_RTL))" \
	    OPT_FAST=$(SELFTEST_OPT) OPT_GLOBAL=-O0 > $(SELFTEST_DIR)/bench.log 2>&1; \
	grep '^bench ' $(SELFTEST_DIR)/bench.log; \
	failed=0; \
	$(foreach run,$(SELFTEST_RUNS),\
	log=$(SELFTEST_DIR)/logs/$(run).log; \
	first="$$(grep -m 1 'ERROR at\|%Error' $$log 2>/dev/null)"; \
	reached="$$(grep -n -m 1 '^PROBE $(SELFTEST_SWEEP_$(run)) sweep reached' $$log 2>/dev/null | cut -d: -f1)"; \
	first_line="$$(grep -n -m 1 'ERROR at\|%Error' $$log 2>/dev/null | cut -d: -f1)"; \
	if [ ! -s $$log ]; then \
	    echo "$(run): no log, the build or the run did not start"; failed=$$((failed + 1)); \
	elif ! grep -q '^bench  $(run) .* FAIL' $(SELFTEST_DIR)/bench.log; then \
	    echo "$(run): did not fail"; failed=$$((failed + 1)); \
	elif ! echo "$$first" | grep -q '$(SELFTEST_FIRST_$(run))'; then \
	    echo "$(run): first error is not the expected one: $${first:-none}"; failed=$$((failed + 1)); \
	elif [ -z "$$reached" ] || [ "$$reached" -gt "$$first_line" ]; then \
	    echo "$(run): the first error came before the $(SELFTEST_SWEEP_$(run)) sweep reached its case"; \
	    failed=$$((failed + 1)); \
	elif [ -n '$(SELFTEST_LAST_$(run))' ] && ! grep -q '$(SELFTEST_LAST_$(run))' $$log; then \
	    echo "$(run): no later error of the form $(SELFTEST_LAST_$(run))"; failed=$$((failed + 1)); \
	elif [ -n '$(SELFTEST_LATER_$(run))' ] && ! awk -v sweep='$(SELFTEST_LATER_$(run))' \
	    'index($$0, "PROBE " sweep " sweep reached") == 1 { on = 1; next } /^PROBE / { on = 0 } \
	     on && /ERROR at|%Error/ { found = 1 } END { exit !found }' $$log; then \
	    echo "$(run): the $(SELFTEST_LATER_$(run)) sweep did not reach its case or no error followed it"; \
	    failed=$$((failed + 1)); \
	else \
	    echo "$(run): failed as it must, at the $(SELFTEST_SWEEP_$(run)) sweep$(if $(SELFTEST_LATER_$(run)), and again at the $(SELFTEST_LATER_$(run)) sweep): $$first"; \
	fi;) \
	[ $$failed -eq 0 ] || { echo "bench-selftest: $$failed runs did not fail as they must, see $(SELFTEST_DIR)"; exit 1; }
