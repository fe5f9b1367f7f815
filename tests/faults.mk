# -----------------------------------------------------------------------------
# faults.mk : one-line RTL faults that the bench must show at the ports
# -----------------------------------------------------------------------------
# make -f tests/faults.mk faults-selftest
#
# Each case is the patch tests/cases/CASE.patch, applied to a copy of rtl/,
# and names the run that must fail on it. The run is made with the RTL's
# assertions off (+verilator+noassert), so that only the bench's checks at
# the ports of mpcp_dba can fail it, and its first error must match
# FAULTS_FIRST_CASE.

FAULTS_DIR    ?= build/faults
FAULTS_JOBS   := 4
FAULTS_RTL    ?= $(sort $(wildcard rtl/*.sv))

# The model is compiled without optimization, as for the probes' mutants.
FAULTS_OPT    := OPT_FAST=-O0 OPT_GLOBAL=-O0

FAULTS_CASES  := fault_window_head_moved

# A window booked ahead of the kept ones loses the entry that should move up.
# The sign-off of the frozen design plants the same patch (its [[fault]]).
FAULTS_RUN_fault_window_head_moved   := windows
FAULTS_FIRST_fault_window_head_moved := booking on the window kept through two bookings ahead of it: .*expected refused (BOOK_OVERLAP)

.PHONY: faults-selftest

# The cases run one after another, each with its own Verilator build of
# FAULTS_JOBS jobs.
faults-selftest: $(FAULTS_RTL) $(addprefix tests/cases/,$(addsuffix .patch,$(FAULTS_CASES))) tests/bench.mk tests/faults.mk
	@failed=0; \
	$(foreach case,$(FAULTS_CASES),\
	dir=$(FAULTS_DIR)/$(case); log=$$dir/logs/$(FAULTS_RUN_$(case)).log; \
	rm -rf $$dir && mkdir -p $$dir && cp -r rtl $$dir/; \
	if [ -z '$(FAULTS_RUN_$(case))' ] || [ -z '$(FAULTS_FIRST_$(case))' ]; then \
	    echo "$(case): its run or first error is not given"; failed=$$((failed + 1)); \
	elif ! patch -d $$dir -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	        < tests/cases/$(case).patch > $$dir/patch.log 2>&1; then \
	    cat $$dir/patch.log; echo "$(case): the patch does not apply to rtl/"; failed=$$((failed + 1)); \
	elif diff -r -q rtl $$dir/rtl > /dev/null; then \
	    echo "$(case): the patch changes nothing in rtl/"; failed=$$((failed + 1)); \
	elif $(MAKE) --no-print-directory -f tests/bench.mk bench BENCH_DIR=$$dir BENCH_PROBES= \
	        BENCH_JOBS=$(FAULTS_JOBS) BENCH_RUNS=$(FAULTS_RUN_$(case)) BENCH_ARGS=+verilator+noassert $(FAULTS_OPT) \
	        BENCH_RTL="$(addprefix $$dir/,$(FAULTS_RTL))" > $$dir/bench.log 2>&1; then \
	    echo "$(case): the $(FAULTS_RUN_$(case)) run passed"; failed=$$((failed + 1)); \
	elif [ ! -s $$log ]; then \
	    tail -n 5 $$dir/bench.log; \
	    echo "$(case): no log of the $(FAULTS_RUN_$(case)) run, the build or the run did not start"; \
	    failed=$$((failed + 1)); \
	else \
	    first="$$(grep -m 1 'ERROR at\|%Error' $$log)"; \
	    if echo "$$first" | grep -q '^ERROR at [0-9.]* ns: $(FAULTS_FIRST_$(case))'; then \
	        echo "$(case): failed at the ports as it must: $$first"; \
	    else \
	        echo "$(case): the first error of the $(FAULTS_RUN_$(case)) run is not the expected one: $${first:-none}"; \
	        failed=$$((failed + 1)); \
	    fi; \
	fi;) \
	[ $$failed -eq 0 ] || { echo "faults-selftest: $$failed cases did not fail as they must, see $(FAULTS_DIR)"; exit 1; }
