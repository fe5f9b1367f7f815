# -----------------------------------------------------------------------------
# kit.mk : late kit update on a copy of the installed kit
# -----------------------------------------------------------------------------

kit_default_goal := $(.DEFAULT_GOAL)

PYTHON       ?= python3

# The views that the flow and the sign-off command read
KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_CORNERS  := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
KIT_LIBERTY  := $(foreach corner,$(KIT_CORNERS),$(KIT_PLATFORM)/lib/sg13g2_stdcell_$(corner).lib)
KIT_TECH_LEF := $(KIT_PLATFORM)/lef/sg13g2_tech.lef
KIT_LAYER_RC := $(KIT_PLATFORM)/setRC.tcl
KIT_RULES    := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
KIT_SOURCES  := $(KIT_LIBERTY) $(KIT_TECH_LEF) $(KIT_LAYER_RC) $(KIT_RULES) eco/kit_update.py

KIT          := build/eco/kit
KIT_STAMP    := $(KIT)/inputs.sha
KIT_MAP      := $(KIT)/replacements.txt

# $(call kit_update,LIBERTY FILES,FOLDER)
kit_update    = $(PYTHON) eco/kit_update.py --liberty $(1) --tech-lef $(KIT_TECH_LEF) \
                --layer-rc $(KIT_LAYER_RC) --rules $(KIT_RULES) --out $(2)

.PHONY: kit-update kit-update-selftest FORCE

# -----------------------------------------------------------------------------
# Updated kit
# -----------------------------------------------------------------------------
# The stamp hashes the kit's files, the script and the command line, as the
# flow's stage stamps do. It stays in the kit folder, which the script fills
# but never empties.
$(KIT_STAMP): $(KIT_SOURCES) FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { cat $(KIT_SOURCES); echo '$(call kit_update,$(KIT_LIBERTY),$(KIT))'; } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "kit-update: inputs changed"; fi

# The replacement map is written last, so it is removed when the update fails.
$(KIT_MAP): $(KIT_STAMP)
	@$(call kit_update,$(KIT_LIBERTY),$(KIT)) > $(KIT)/kit_update.log 2>&1 || { \
	    cat $(KIT)/kit_update.log; rm -f $@; exit 1; }
	@cat $(KIT)/kit_update.log

kit-update: $(KIT_MAP)

# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------
# A cut-down Liberty whose NAND2 names swap their drives must stop the update.
KIT_SELFTEST_CASE := tests/cases/kit_nand2_drives_swapped.lib

kit-update-selftest:
	@rm -rf $(KIT)/selftest && mkdir -p $(KIT)/selftest
	@if $(call kit_update,$(KIT_SELFTEST_CASE),$(KIT)/selftest) > $(KIT)/selftest.log 2>&1; then \
	    cat $(KIT)/selftest.log; echo "kit-update-selftest: the bad kit passed"; exit 1; fi
	@grep -q '^kit_update: FAIL two-input NAND .* name and query disagree' $(KIT)/selftest.log || { \
	    cat $(KIT)/selftest.log; echo "kit-update-selftest: the bad kit failed for another reason"; exit 1; }
	@grep '^kit_update: FAIL' $(KIT)/selftest.log
	@echo "kit-update-selftest: failed as it must"

FORCE:

.DEFAULT_GOAL := $(kit_default_goal)
