# -----------------------------------------------------------------------------
# Makefile : mpcp_dba from RTL to placement
# -----------------------------------------------------------------------------

include tools/tools.mk

DESIGN      := mpcp_dba
BUILD       := build/flow
THREADS     ?= 8
PYTHON      ?= python3

RTL         := $(sort $(wildcard rtl/*.sv))
FUNC_SDC    := constraints/$(DESIGN).func.sdc
SIGNOFF     := signoff/$(DESIGN).toml
FLOW_COMMON := flow/setup.tcl flow/settings.tcl

export FLOW_RESULTS := $(BUILD)
export FLOW_THREADS := $(THREADS)
export FLOW_SDC     := $(FUNC_SDC)

NETLIST     := $(BUILD)/synth/$(DESIGN).v
FLOORPLAN   := $(BUILD)/floorplan/$(DESIGN).def
SCAN        := $(BUILD)/scan/$(DESIGN).def
PDN         := $(BUILD)/pdn/$(DESIGN).def
PLACE       := $(BUILD)/place/$(DESIGN).def

.PHONY: all synth floorplan scan pdn place check-floorplan check-floorplan-selftest check-constraints-selftest \
        early ci model clean FORCE

all: place check-floorplan

# -----------------------------------------------------------------------------
# Stage stamps
# -----------------------------------------------------------------------------
# A stamp holds the hash of its stage's inputs, command and tool versions, and
# is rewritten only when that hash changes. A stage is therefore redone when
# the content of an input changes, never for a new date alone.
# $(call stamp,STAGE,INPUT FILES,COMMAND)
define stamp
$(BUILD)/stamps/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@{ cat $(2); echo '$(3)'; echo '$$(TOOL_VERSIONS)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# Runs a stage with its log in build/, and shows the end of the log on failure.
# $(call run,STAGE,COMMAND)
define run
	@mkdir -p $(BUILD)/logs
	@echo "$(1): $(2)"
	@$(2) > $(BUILD)/logs/$(1).log 2>&1 || { tail -n 40 $(BUILD)/logs/$(1).log; echo "$(1): failed, see $(BUILD)/logs/$(1).log"; exit 1; }
endef

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
SYNTH_COMMAND := $(SYNTH) $(BUILD)/synth $(FUNC_SDC) $(RTL)
$(eval $(call stamp,synth,$(RTL) $(FUNC_SDC) tools/synth.tcl,$(SYNTH_COMMAND)))

$(NETLIST): $(BUILD)/stamps/synth.sha
	@mkdir -p $(BUILD)/synth
	$(call run,synth,$(SYNTH_COMMAND))
	@cat $(BUILD)/synth/figures.txt | tee $(BUILD)/synth_figures.txt

synth: $(NETLIST)

# -----------------------------------------------------------------------------
# Floorplan, scan swap, power grid, placement
# -----------------------------------------------------------------------------
$(eval $(call stamp,floorplan,$(NETLIST) flow/floorplan.tcl $(FLOW_COMMON),$(LAYOUT)))
$(eval $(call stamp,scan,$(FLOORPLAN) flow/scan_swap.tcl $(FLOW_COMMON),$(LAYOUT)))
$(eval $(call stamp,pdn,$(SCAN) flow/pdn.tcl $(FLOW_COMMON),$(LAYOUT)))
$(eval $(call stamp,place,$(PDN) flow/place.tcl $(FLOW_COMMON) $(FUNC_SDC),$(LAYOUT)))

$(FLOORPLAN): $(BUILD)/stamps/floorplan.sha
	$(call run,floorplan,$(LAYOUT) flow/floorplan.tcl)
	@cat $(BUILD)/floorplan/floorplan.rpt

$(SCAN): $(BUILD)/stamps/scan.sha
	$(call run,scan,$(LAYOUT) flow/scan_swap.tcl)
	@cat $(BUILD)/scan/scan.rpt

$(PDN): $(BUILD)/stamps/pdn.sha
	$(call run,pdn,$(LAYOUT) flow/pdn.tcl)

$(PLACE): $(BUILD)/stamps/place.sha
	$(call run,place,$(LAYOUT) flow/place.tcl)
	@cat $(BUILD)/place/timing.rpt

floorplan: $(FLOORPLAN)
scan:      $(SCAN)
pdn:       $(PDN)
place:     $(PLACE)

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
check-floorplan: $(PLACE)
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
	    --floorplan $(SCAN) --placed $(PLACE)

# The check must fail on each bad case, at each item named for it.
# $(call expect_failure,CASE,ARGUMENTS,ITEMS)
define expect_failure
	@mkdir -p $(BUILD)/selftest
	@if $(PYTHON) scripts/check_floorplan.py $(2) > $(BUILD)/selftest/$(1).log; then \
	    cat $(BUILD)/selftest/$(1).log; echo "$(1): the bad case passed"; exit 1; fi
	@for item in $(3); do \
	    grep -q "^FAIL  $$item " $(BUILD)/selftest/$(1).log || { \
	        cat $(BUILD)/selftest/$(1).log; echo "$(1): no failure at $$item"; exit 1; }; \
	done
	@grep "^FAIL" $(BUILD)/selftest/$(1).log
	@echo "$(1): failed as it must"
endef

check-floorplan-selftest: $(PLACE)
	$(call expect_failure,floorplan_bad,--settings flow/settings.tcl \
	    --floorplan tests/cases/floorplan_bad.def --placed tests/cases/floorplan_bad.def,\
	    macro_orientation macro_halo macro_keepout pin_side pin_layers supply_pins scan_cells)
	$(call expect_failure,settings_bad_layers,--settings tests/cases/settings_bad_layers.tcl \
	    --floorplan $(SCAN) --placed $(PLACE),routing_layers)

# The placement stage must stop on a constraint that names nothing and on an
# output without a delay. It stops before global placement, in a scratch
# folder that reads the grid stage of the build.
# $(call expect_stage_failure,CASE,MESSAGE)
define expect_stage_failure
	@rm -rf $(BUILD)/selftest/$(1) && mkdir -p $(BUILD)/selftest/$(1)
	@ln -s $(abspath $(BUILD)/pdn) $(BUILD)/selftest/$(1)/pdn
	@if FLOW_RESULTS=$(BUILD)/selftest/$(1) FLOW_SDC=tests/cases/$(1).sdc \
	        $(LAYOUT) flow/place.tcl > $(BUILD)/selftest/$(1).log 2>&1; then \
	    echo "$(1): the placement stage passed"; exit 1; fi
	@grep -q "$(2)" $(BUILD)/selftest/$(1).log || { tail -n 20 $(BUILD)/selftest/$(1).log; \
	    echo "$(1): the stage failed for another reason"; exit 1; }
	@echo "$(1): the placement stage stopped as it must"
endef

check-constraints-selftest: $(PDN)
	$(call expect_stage_failure,sdc_unmatched_name,matches nothing)
	$(call expect_stage_failure,sdc_unconstrained_output,constraints leave gaps)

early: $(PLACE)
	signoff run $(SIGNOFF) --early $(PLACE)

# Flow through placement with its constraint, macro and grid checks, the
# early sign-off run on the placed layout, and the floorplan check.
ci: place early check-floorplan check-floorplan-selftest check-constraints-selftest

# -----------------------------------------------------------------------------
# Other
# -----------------------------------------------------------------------------
model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)

FORCE:
