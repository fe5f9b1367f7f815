# -----------------------------------------------------------------------------
# eco.mk : ECO stages on the frozen routed database
# -----------------------------------------------------------------------------

eco_default_goal := $(.DEFAULT_GOAL)

ECO            := build/eco/flow
ECO_FROZEN     := $(REPAIR)
ECO_RESIZE     := $(ECO)/resize/$(DESIGN).def
ECO_RESIZE_RC  := $(ECO)/resize/parasitics/fast.spef
ECO_REPAIR     := $(ECO)/repair/$(DESIGN).def
ECO_REPAIR_RC  := $(ECO)/repair/parasitics/fast.spef
ECO_GDS        := build/eco/gds/$(DESIGN).gds
ECO_PNG        := build/eco/gds/layout.png

export ECO_RESULTS   := $(ECO)
export ECO_KIT       := $(KIT)
export ECO_FROZEN_DB := $(BUILD)/repair/$(DESIGN).odb

ECO_COMMON     := eco/setup.tcl flow/settings.tcl flow/incremental.tcl flow/clock_report.tcl \
                  $(FUNC_SDC) $(SHIFT_SDC) $(KIT_MAP) $(KIT_STAMP)
ECO_RC_COMMON  := eco/setup.tcl eco/extract.tcl eco/timing.tcl flow/parasitics.tcl flow/settings.tcl \
                  flow/clock_report.tcl $(FUNC_SDC) $(SHIFT_SDC) $(KIT_STAMP)
ECO_GDS_COMMAND = $(PYTHON_EXE) flow/gds.py --def $(ECO_REPAIR) --gds $(ECO_GDS) --image $(ECO_PNG)

.PHONY: eco eco-resize

$(eval $(call stamp,eco_resize,$(ECO_FROZEN) eco/resize.tcl $(ECO_COMMON),$(LAYOUT)))
$(eval $(call stamp,eco_resize_rc,$(ECO_RESIZE) $(ECO_RC_COMMON),$(EXTRACTOR) $(LAYOUT)))
$(eval $(call stamp,eco_repair,$(ECO_RESIZE_RC) eco/repair.tcl $(ECO_COMMON),$(LAYOUT)))
$(eval $(call stamp,eco_repair_rc,$(ECO_REPAIR) $(ECO_RC_COMMON),$(EXTRACTOR) $(LAYOUT)))
$(eval $(call stamp,eco_gds,$(ECO_REPAIR) flow/gds.py,$(ECO_GDS_COMMAND)))

# $(call eco_extracted,STAGE)
define eco_extracted
	$(call run,eco_$(1)_rc,env FLOW_STAGE=$(1) $(EXTRACTOR) eco/extract.tcl)
	$(call run,eco_$(1)_timing,env FLOW_STAGE=$(1) $(LAYOUT) eco/timing.tcl)
	@cat $(ECO)/$(1)/timing.rpt $(ECO)/$(1)/clock_groups.rpt
endef

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
$(ECO_RESIZE): $(BUILD)/stamps/eco_resize.sha
	$(call run,eco_resize,$(LAYOUT) eco/resize.tcl)
	@grep "^resize:" $(BUILD)/logs/eco_resize.log
	@cat $(ECO)/resize/route.rpt

$(ECO_RESIZE_RC): $(BUILD)/stamps/eco_resize_rc.sha
	$(call eco_extracted,resize)

$(ECO_REPAIR): $(BUILD)/stamps/eco_repair.sha
	$(call run,eco_repair,$(LAYOUT) eco/repair.tcl)
	@cat $(ECO)/repair/route.rpt

$(ECO_REPAIR_RC): $(BUILD)/stamps/eco_repair_rc.sha
	$(call eco_extracted,repair)

$(ECO_GDS): $(BUILD)/stamps/eco_gds.sha $(ECO_REPAIR_RC)
	@mkdir -p $(@D)
	$(call run,eco_gds,$(ECO_GDS_COMMAND))
	@grep "^gds:" $(BUILD)/logs/eco_gds.log

eco-resize: $(ECO_RESIZE_RC)
eco: $(ECO_GDS)

.DEFAULT_GOAL := $(eco_default_goal)
