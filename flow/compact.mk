# -----------------------------------------------------------------------------
# compact.mk : the compact derivative on the updated kit
# -----------------------------------------------------------------------------

compact_default_goal := $(.DEFAULT_GOAL)

COMPACT          := build/compact
COMPACT_SETTINGS := flow/settings_compact.tcl
COMPACT_SIGNOFF  := signoff/$(DESIGN)_compact.toml

# The flow's own rules, with the derivative's folder, settings, kit and
# sign-off configuration. The kit is brought up to date here first, so that
# a parallel make never writes it from two processes.
COMPACT_MAKE     := $(MAKE) BUILD=$(COMPACT) SETTINGS=$(COMPACT_SETTINGS) FLOW_KIT=$(KIT) FINAL_STAGE=size \
                    SIGNOFF=$(COMPACT_SIGNOFF) SIGNOFF_OUT=build/signoff/compact

# The targets of workload and idle standard-cell power in mW of both
# revisions, 10% and 22% below runs compact_a1 and compact_b1 (plan, section
# 17.1), which the power check holds
COMPACT_POWER_TARGETS := CHECKS_WORKLOAD_MAX_MW=19.526 CHECKS_IDLE_MAX_MW=2.352

# Own checks on the routed and sized derivative, as for the post-ECO design
COMPACT_CHECKS   := CHECKS_FLOW=$(COMPACT) CHECKS_STAGE=size CHECKS_CHAINS=$(COMPACT)/stitch/chains.txt \
                    CHECKS_SYNTH=$(COMPACT)/synth/$(DESIGN).v CHECKS_BUILD=build/checks/compact \
                    CHECKS_RULES=$(KIT)/IHP_rcx_patterns.rules $(COMPACT_POWER_TARGETS)

.PHONY: compact-synth compact-floorplan compact-global compact-place compact-cts compact-global-route \
        compact-size compact-gds compact-early compact-equiv compact-equiv-final compact-check-floorplan compact-check-floorplan-selftest \
        compact-check-clocks compact-check-cells signoff-compact signoff-compact-block drc-extra-compact

compact-synth: $(KIT_MAP)
	$(COMPACT_MAKE) synth

compact-floorplan: $(KIT_MAP)
	$(COMPACT_MAKE) floorplan

compact-global: $(KIT_MAP)
	$(COMPACT_MAKE) global

compact-place: $(KIT_MAP)
	$(COMPACT_MAKE) place

compact-cts: $(KIT_MAP)
	$(COMPACT_MAKE) cts

compact-global-route: $(KIT_MAP)
	$(COMPACT_MAKE) global_route

compact-size: $(KIT_MAP)
	$(COMPACT_MAKE) size

compact-gds: $(KIT_MAP)
	$(COMPACT_MAKE) gds

compact-early: $(KIT_MAP)
	$(COMPACT_MAKE) early

compact-equiv: $(KIT_MAP)
	$(COMPACT_MAKE) equiv

compact-equiv-final: $(KIT_MAP)
	$(COMPACT_MAKE) equiv-final

compact-check-floorplan: $(KIT_MAP)
	$(COMPACT_MAKE) check-floorplan

compact-check-floorplan-selftest: $(KIT_MAP)
	$(COMPACT_MAKE) check-spares-selftest

compact-check-clocks: $(KIT_MAP)
	$(COMPACT_MAKE) check-clocks

# No banned cell anywhere in the netlist, and hold buffers under 8% of the
# standard-cell area
compact-check-cells: compact-gds
	$(PYTHON) scripts/check_eco.py --items banned_cells hold_buffers \
	    --def $(COMPACT)/size/$(DESIGN).def --banned $(KIT)/banned_cells.txt

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------
# The layout, and the placed registers coloured by unit over the SRAMs
COMPACT_SRAM_LEFS := $(foreach macro,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,\
                     $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)

doc/layout_compact.png: compact-gds
	cp $(COMPACT)/gds/layout.png $@

doc/units_compact.png: compact-gds scripts/unit_map.py
	$(PYTHON) scripts/unit_map.py --def $(COMPACT)/size/$(DESIGN).def --macro-lef $(COMPACT_SRAM_LEFS) \
	    --title "compact derivative, routed" --output $(COMPACT)/units.svg
	magick $(COMPACT)/units.svg +dither -colors 64 PNG8:$@

# The clock tree by clock gate over the floorplan
doc/clock_compact.png: compact-gds scripts/clock_picture.py
	$(PYTHON) scripts/clock_picture.py --def $(COMPACT)/size/$(DESIGN).def --macro-lef $(COMPACT_SRAM_LEFS) \
	    --title "compact derivative, revision A, routed and sized" --output $(COMPACT)/clocks.svg
	magick $(COMPACT)/clocks.svg +dither -colors 64 PNG8:$@

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
drc-extra-compact: compact-gds
	$(call drc_extra,$(DESIGN)_compact,drc_extra_compact)

signoff-compact-block: $(KIT_MAP)
	$(COMPACT_MAKE) signoff-block

# One make at a time works on the derivative's folder, so its sign-off and
# checks run in sequence, each whether or not the one before it passed.
signoff-compact: $(KIT_MAP)
	@status=0; \
	$(COMPACT_MAKE) -k signoff-block check-floorplan check-clocks equiv-final || status=1; \
	$(MAKE) compact-check-cells || status=1; \
	$(MAKE) -k scan-sim xsim idle-power $(COMPACT_CHECKS) || status=1; \
	exit $$status

.DEFAULT_GOAL := $(compact_default_goal)
