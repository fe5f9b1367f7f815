# -----------------------------------------------------------------------------
# compact_125.mk : the compact derivative's 125 MHz grade
# -----------------------------------------------------------------------------

compact_125_default_goal := $(.DEFAULT_GOAL)

COMPACT_125          := build/compact_125
COMPACT_125_PERIOD   := 8.000
COMPACT_125_SETTINGS := flow/settings_compact_125.tcl
COMPACT_125_SIGNOFF  := signoff/$(DESIGN)_compact_125.toml
COMPACT_125_DESIGN   := designs/$(DESIGN)_compact_125.json

# The capture rows lead the register leaves by 0.40 to 0.70 ns at the slow
# corner and 0.15 to 0.35 ns at the fast one (plan, clocking of the grade).
COMPACT_125_CAPTURE_LEAD := --capture-lead 0.40 0.70 0.15 0.35

# The flow's own rules with the grade's folder, settings, period, kit and
# sign-off configuration. Its settings start from the derivative's.
COMPACT_125_MAKE     := $(MAKE) BUILD=$(COMPACT_125) SETTINGS=$(COMPACT_125_SETTINGS) \
                        SETTINGS_BASE=$(COMPACT_SETTINGS) CORE_PERIOD_NS=$(COMPACT_125_PERIOD) \
                        FLOW_KIT=$(KIT) FINAL_STAGE=size SIGNOFF=$(COMPACT_125_SIGNOFF) \
                        SIGNOFF_OUT=build/signoff/compact_125 CHECK_CLOCKS_OPTIONS="$(COMPACT_125_CAPTURE_LEAD)" \
                        FLOORPLAN_INPUTS=$(COMPACT)/floorplan/$(DESIGN).def

COMPACT_125_CHECKS   := CHECKS_FLOW=$(COMPACT_125) CHECKS_STAGE=size CHECKS_CHAINS=$(COMPACT_125)/stitch/chains.txt \
                        CHECKS_SYNTH=$(COMPACT_125)/synth/$(DESIGN).v CHECKS_BUILD=build/checks/compact_125 \
                        CHECKS_RULES=$(KIT)/IHP_rcx_patterns.rules CHECKS_DESIGN=$(COMPACT_125_DESIGN) \
                        CORE_PERIOD_NS=$(COMPACT_125_PERIOD)

# -----------------------------------------------------------------------------
# Stages and checks
# -----------------------------------------------------------------------------
# compact-125-STAGE runs the flow's target STAGE in the grade's folder.
COMPACT_125_TARGETS  := synth floorplan global place cts global_route route repair size gds early equiv \
                        equiv-final check-floorplan check-clocks check-constraints-selftest

.PHONY: $(addprefix compact-125-,$(COMPACT_125_TARGETS)) compact-125-check-floorplan-selftest \
        compact-125-check-cells compact-125-listing signoff-compact-125 signoff-compact-125-block \
        drc-extra-compact-125

# Revision A's floorplan gives the grade its pins, so it is brought up to
# date first.
define compact_125_target
compact-125-$(1): $(KIT_MAP)
	$$(MAKE) compact-floorplan
	$$(COMPACT_125_MAKE) $(1)
endef
$(foreach target,$(COMPACT_125_TARGETS),$(eval $(call compact_125_target,$(target))))

# The spare-cell cases on the grade's layout, and revision A's placed layout
# read with the grade's settings, which must fail for want of the partial
# blockages at the macro corners
compact-125-check-floorplan-selftest: $(KIT_MAP)
	$(COMPACT_125_MAKE) check-spares-selftest
	$(MAKE) compact-place
	$(call expect_failure,corner_boxes_missing,--settings $(COMPACT_125_SETTINGS) \
	    --floorplan $(COMPACT)/scan/$(DESIGN).def --placed $(COMPACT)/place/$(DESIGN).def,corner_boxes)

compact-125-check-cells: compact-125-gds
	$(PYTHON) scripts/check_eco.py --items banned_cells hold_buffers \
	    --def $(COMPACT_125)/size/$(DESIGN).def --banned $(KIT)/banned_cells.txt

# -----------------------------------------------------------------------------
# Failing paths by class
# -----------------------------------------------------------------------------
# Revision A's sized layout (run compact_a7) and the grade's own, both timed
# with the grade's clock
# $(call path_classes,FLOW_FOLDER,SETTINGS,REPORT)
define path_classes
	@mkdir -p $(dir $(3))
	$(call run,$(notdir $(basename $(3))),env FLOW_RESULTS=$(1) FLOW_STAGE=size FLOW_SETTINGS=$(2) \
	    FLOW_KIT=$(KIT) CORE_PERIOD_NS=$(COMPACT_125_PERIOD) CLASSES_REPORT=$(3) $(LAYOUT) scripts/path_classes.tcl)
	@sed -n '1,/^all /p' $(3)
endef

compact-125-listing: $(KIT_MAP) scripts/path_classes.tcl
	$(MAKE) compact-size
	$(call path_classes,$(COMPACT),$(COMPACT_SETTINGS),$(COMPACT_125)/listing/compact_a7.rpt)
	$(MAKE) compact-125-size
	$(call path_classes,$(COMPACT_125),$(COMPACT_125_SETTINGS),$(COMPACT_125)/listing/grade.rpt)

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------
doc/layout_compact_125.png: compact-125-gds
	cp $(COMPACT_125)/gds/layout.png $@

doc/clock_compact_125.png: compact-125-gds scripts/clock_picture.py
	$(PYTHON) scripts/clock_picture.py --def $(COMPACT_125)/size/$(DESIGN).def --macro-lef $(COMPACT_SRAM_LEFS) \
	    --capture-gate u_cg_capture.u_cell --title "compact derivative, 125 MHz grade, routed and sized, no unit gate moved" \
	    --output $(COMPACT_125)/clocks.svg
	magick $(COMPACT_125)/clocks.svg +dither -colors 64 PNG8:$@

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
drc-extra-compact-125: compact-125-gds
	$(call drc_extra,$(DESIGN)_compact_125,drc_extra_compact_125)

signoff-compact-125-block: $(KIT_MAP)
	$(MAKE) compact-floorplan
	$(COMPACT_125_MAKE) signoff-block

# The sign-off and checks run in sequence in the grade's folder, each whether
# or not the one before it passed.
signoff-compact-125: $(KIT_MAP)
	@status=0; \
	$(MAKE) compact-floorplan || status=1; \
	$(COMPACT_125_MAKE) -k signoff-block check-floorplan check-clocks equiv-final || status=1; \
	$(MAKE) compact-125-check-cells || status=1; \
	$(MAKE) -k scan-sim xsim idle-power $(COMPACT_125_CHECKS) || status=1; \
	exit $$status

.DEFAULT_GOAL := $(compact_125_default_goal)
