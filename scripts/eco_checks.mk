# -----------------------------------------------------------------------------
# eco_checks.mk : banned cells, hold buffer area and macros of the ECO
# -----------------------------------------------------------------------------

eco_checks_default_goal := $(.DEFAULT_GOAL)

PYTHON           ?= python3
ECO_CHECKS_BUILD ?= build/checks
ECO_DEF          ?= $(ECO_REPAIR)
FROZEN_DEF       ?= $(REPAIR)
BANNED           ?= $(KIT)/banned_cells.txt
CENSUS_DEF       ?= $(FROZEN_DEF)

ECO_CHECK        := $(PYTHON) scripts/check_eco.py
ECO_CASES        := tests/cases
ECO_CASE_BANNED  := $(ECO_CASES)/eco_banned_cells.txt
ECO_CASE_START   := $(ECO_CASES)/eco_frozen.def

.PHONY: check-eco check-eco-selftest census-frozen

# -----------------------------------------------------------------------------
# ECO targets
# -----------------------------------------------------------------------------
# No banned cell, hold buffers under 8% of the standard-cell area, and the
# macros and die as in the frozen routed design.
check-eco: $(ECO_DEF) $(FROZEN_DEF) $(BANNED)
	$(ECO_CHECK) --def $(ECO_DEF) --frozen $(FROZEN_DEF) --banned $(BANNED)

# Each item must fail on its own bad case.
# $(call eco_expect_failure,CASE,ARGUMENTS,ITEMS)
define eco_expect_failure
	@mkdir -p $(ECO_CHECKS_BUILD)/eco_selftest
	@if $(ECO_CHECK) $(2) > $(ECO_CHECKS_BUILD)/eco_selftest/$(1).log; then \
	    cat $(ECO_CHECKS_BUILD)/eco_selftest/$(1).log; echo "$(1): the bad case passed"; exit 1; fi
	@for item in $(3); do \
	    grep -q "^FAIL  $$item " $(ECO_CHECKS_BUILD)/eco_selftest/$(1).log || { \
	        cat $(ECO_CHECKS_BUILD)/eco_selftest/$(1).log; echo "$(1): no failure at $$item"; exit 1; }; \
	done
	@grep "^FAIL" $(ECO_CHECKS_BUILD)/eco_selftest/$(1).log
	@echo "$(1): failed as it must"
endef

check-eco-selftest:
	$(call eco_expect_failure,eco_banned_left,--items banned_cells \
	    --def $(ECO_CASES)/eco_banned_left.def --banned $(ECO_CASE_BANNED),banned_cells)
	$(call eco_expect_failure,eco_banned_empty,--items banned_cells \
	    --def $(ECO_CASE_START) --banned $(ECO_CASES)/eco_banned_empty.txt,banned_cells)
	$(call eco_expect_failure,eco_hold_heavy,--items hold_buffers \
	    --def $(ECO_CASES)/eco_hold_heavy.def,hold_buffers)
	$(call eco_expect_failure,eco_macro_moved,--items macros_unchanged \
	    --def $(ECO_CASES)/eco_macro_moved.def --frozen $(ECO_CASE_START),macros_unchanged)

# -----------------------------------------------------------------------------
# Census of the banned cells
# -----------------------------------------------------------------------------
# Where the banned cells of the frozen design stand, by master, instance name,
# core tile and macro. It is a record and judges nothing.
census-frozen: $(CENSUS_DEF) $(BANNED)
	@mkdir -p $(ECO_CHECKS_BUILD)
	$(ECO_CHECK) --census --def $(CENSUS_DEF) --banned $(BANNED) --output $(ECO_CHECKS_BUILD)/census.txt

.DEFAULT_GOAL := $(eco_checks_default_goal)
