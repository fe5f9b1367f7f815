# -----------------------------------------------------------------------------
# probes.mk : mutants that the bench's probes must catch
# -----------------------------------------------------------------------------

PROBES_DIR    ?= build/probes
PROBES_JOBS   := 4

# A design made from patched sources names the folder that holds its rtl/
# and its RTL files within it.
PROBES_SOURCE ?= .
PROBES_RTL    ?= $(sort $(wildcard rtl/*.sv))

# The model is compiled without optimization, which halves each build, and the
# runs below take seconds even so. The setting reaches the make file that
# Verilator writes through the variables passed on the make command line.
PROBES_OPT  := OPT_FAST=-O0 OPT_GLOBAL=-O0

# Each case edits one RTL file with tests/cases/CASE.sed and names the
# quickest Verilator run that the edit fails, and the assertion that ends it.
PROBES_CASES := \
    probe_in_reset_stuck             mpcp_dba    latency       unit_clocks_in_reset \
    probe_rs_addr_no_reset           reg_ctrl    reset_core    request_reset_values \
    probe_round_flag_phase           poll_sched  workload      round_flag_follows_visit \
    probe_claim_frame_stuck          poll_sched  wrap          round_flag_falls_at_visit \
    probe_on_path_every_state        reg_ctrl    registration  on_path_held \
    probe_job_rtt_idle               reg_ctrl    reset_core    job_rtt_held \
    probe_discovery_enable_no_reset  reg_ctrl    reset_core    discovery_reset_values \
    probe_ind_busy_stuck             cfg_regs    latency       access_started_once

.PHONY: probes-selftest

# The cases run one after another, each with its own Verilator build of
# PROBES_JOBS jobs, so the target stays within that many threads under make -j.
probes-selftest: $(addprefix $(PROBES_SOURCE)/,$(PROBES_RTL)) tb/mpcp_dba_probes.sv tests/bench.mk
	@failed=0; set -- $(PROBES_CASES); \
	while [ $$# -ge 4 ]; do \
	    case=$$1; file=rtl/$$2.sv; run=$$3; assertion=$$4; shift 4; \
	    dir=$(PROBES_DIR)/$$case; \
	    rm -rf $$dir && mkdir -p $$dir && cp -r $(PROBES_SOURCE)/rtl $$dir/; \
	    \
	    sed -f tests/cases/$$case.sed $(PROBES_SOURCE)/$$file > $$dir/$$file || { \
	        echo "$$case: the edit could not be applied"; failed=$$((failed + 1)); continue; }; \
	    if cmp -s $(PROBES_SOURCE)/$$file $$dir/$$file; then \
	        echo "$$case: the edit changes nothing in $$file"; failed=$$((failed + 1)); continue; fi; \
	    \
	    if $(MAKE) --no-print-directory -f tests/bench.mk bench BENCH_DIR=$$dir \
	            BENCH_JOBS=$(PROBES_JOBS) BENCH_RUNS=$$run $(PROBES_OPT) \
	            BENCH_RTL="$(addprefix $$dir/,$(PROBES_RTL))" > $$dir/bench.log 2>&1; then \
	        echo "$$case: the $$run run passed"; failed=$$((failed + 1)); \
	    elif ! grep -q "Assertion failed in [^ ]*\.$$assertion:" $$dir/logs/$$run.log 2>/dev/null; then \
	        tail -n 5 $$dir/bench.log; \
	        echo "$$case: the $$run run did not fail on $$assertion, see $$dir"; failed=$$((failed + 1)); \
	    else \
	        echo "$$case: failed as it must"; \
	    fi; \
	done; \
	[ $$# -eq 0 ] || { echo "probes-selftest: the case list is not in fours"; exit 1; }; \
	[ $$failed -eq 0 ] || { echo "probes-selftest: $$failed cases did not fail as they must"; exit 1; }
