# -----------------------------------------------------------------------------
# llid1024.mk : layout of the 1,024-LLID derivative
# -----------------------------------------------------------------------------

llid1024_layout_default_goal := $(.DEFAULT_GOAL)

LLID1024_FLOW      := $(LLID1024)/flow
LLID1024_SETTINGS  := flow/settings_1024.tcl
LLID1024_DESIGN    := designs/$(DESIGN)_1024.json
LLID1024_MACROS    := RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist

# The flow's own rules with the derivative's folder, patched RTL, SRAMs,
# settings, kit and sign-off configuration
LLID1024_MAKE      := $(MAKE) BUILD=$(LLID1024_FLOW) SETTINGS=$(LLID1024_SETTINGS) \
                      SETTINGS_BASE=$(COMPACT_SETTINGS) FLOW_KIT=$(KIT) FINAL_STAGE=size \
                      FLOW_MACROS="$(LLID1024_MACROS)" RTL="$(LLID1024_RTL)" \
                      SIGNOFF=$(LLID1024_SIGNOFF) SIGNOFF_OUT=build/signoff/llid1024

LLID1024_CHECKS    := CHECKS_FLOW=$(LLID1024_FLOW) CHECKS_STAGE=size CHECKS_CHAINS=$(LLID1024_FLOW)/stitch/chains.txt \
                      CHECKS_SYNTH=$(LLID1024_FLOW)/synth/$(DESIGN).v CHECKS_BUILD=build/checks/llid1024 \
                      CHECKS_RULES=$(KIT)/IHP_rcx_patterns.rules CHECKS_DESIGN=$(LLID1024_DESIGN) \
                      CHECKS_MACROS="$(LLID1024_MACROS)" FLOW_MACROS="$(LLID1024_MACROS)" \
                      CHECKS_XSIM_DEFINES=+define+XSIM_CORE_CYCLES=3000

# -----------------------------------------------------------------------------
# Stages and checks
# -----------------------------------------------------------------------------
# llid1024-STAGE runs the flow's target STAGE in the derivative's folder.
LLID1024_TARGETS   := synth floorplan global place cts global_route route repair size gds early equiv \
                      equiv-final check-floorplan check-clocks

.PHONY: $(addprefix llid1024-,$(LLID1024_TARGETS)) llid1024-check-floorplan-selftest llid1024-check-cells \
        signoff-llid1024 signoff-llid1024-block llid1024-hold-setup llid1024-sram-arcs llid1024-sram-arcs-selftest drc-extra-llid1024

define llid1024_target
llid1024-$(1): $(LLID1024_LOG) $(KIT_MAP)
	$$(LLID1024_MAKE) $(1)
endef
$(foreach target,$(LLID1024_TARGETS),$(eval $(call llid1024_target,$(target))))

# The spare-cell cases on the derivative's layout, and revision A's placed
# layout read with the derivative's settings, which must fail for want of
# the held passage east of the middle pair
llid1024-check-floorplan-selftest: $(LLID1024_LOG) $(KIT_MAP)
	$(LLID1024_MAKE) check-spares-selftest
	$(MAKE) compact-place
	$(call expect_failure,passage_unheld,--settings $(LLID1024_SETTINGS) \
	    --floorplan $(COMPACT)/scan/$(DESIGN).def --placed $(COMPACT)/place/$(DESIGN).def,passage_density)

llid1024-check-cells: llid1024-gds
	$(PYTHON) scripts/check_eco.py --items banned_cells hold_buffers \
	    --def $(LLID1024_FLOW)/size/$(DESIGN).def --banned $(KIT)/banned_cells.txt

# Hold buffers on paths with less setup slack than the sizing stage's stop
LLID1024_HOLD_SETUP := $(LLID1024_FLOW)/size/hold_setup.rpt

llid1024-hold-setup: llid1024-size scripts/hold_setup.tcl
	$(LLID1024_MAKE) run-hold-setup

# SRAM read arcs, and the same arcs held to 0.05 ns, which must fail
llid1024-sram-arcs: llid1024-size scripts/sram_arcs.tcl
	$(LLID1024_MAKE) run-sram-arcs

llid1024-sram-arcs-selftest: llid1024-size scripts/sram_arcs.tcl
	@if $(LLID1024_MAKE) run-sram-arcs SRAM_ARCS_WIRE_NS=0.05 > $(LLID1024_FLOW)/logs/sram_arcs_selftest.log 2>&1; then \
	    cat $(LLID1024_FLOW)/logs/sram_arcs_selftest.log; echo "llid1024-sram-arcs-selftest: the tight bound passed"; exit 1; fi
	@grep -q "sram_arcs: FAIL" $(LLID1024_FLOW)/logs/sram_arcs_selftest.log || { \
	    cat $(LLID1024_FLOW)/logs/sram_arcs_selftest.log; echo "llid1024-sram-arcs-selftest: failed for another reason"; exit 1; }
	@grep "sram_arcs: FAIL" $(LLID1024_FLOW)/logs/sram_arcs_selftest.log
	@echo "llid1024-sram-arcs-selftest: failed as it must"

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------
# The layout, the placed registers coloured by unit, and the clock tree by
# clock gate, each over the 1,024-word SRAMs
LLID1024_SRAM_LEFS := $(foreach macro,$(LLID1024_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)

doc/layout_1024.png: llid1024-gds
	cp $(LLID1024_FLOW)/gds/layout.png $@

doc/units_1024.png: llid1024-gds scripts/unit_map.py
	$(PYTHON) scripts/unit_map.py --def $(LLID1024_FLOW)/size/$(DESIGN).def --macro-lef $(LLID1024_SRAM_LEFS) \
	    --title "1,024 LLIDs, routed" --output $(LLID1024_FLOW)/units.svg
	magick $(LLID1024_FLOW)/units.svg +dither -colors 64 PNG8:$@

doc/clock_1024.png: llid1024-gds scripts/clock_picture.py
	$(PYTHON) scripts/clock_picture.py --def $(LLID1024_FLOW)/size/$(DESIGN).def --macro-lef $(LLID1024_SRAM_LEFS) \
	    --title "1,024-LLID derivative, routed and sized" --output $(LLID1024_FLOW)/clocks.svg
	magick $(LLID1024_FLOW)/clocks.svg +dither -colors 64 PNG8:$@

# The congestion map of the routed layout, with the passage's tracks
build/congestion_1024/congestion_raw.png build/congestion_1024/congestion_sram_raw.png \
build/congestion_1024/sram_corners.txt: export FLOW_MACROS := $(LLID1024_MACROS)
$(eval $(call congestion_design,congestion-map-1024,build/congestion_1024,$(LLID1024_FLOW)/size/$(DESIGN).def,$(LLID1024_SETTINGS),$(KIT),congestion_1024))

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
drc-extra-llid1024: llid1024-gds
	$(call drc_extra,$(DESIGN)_1024,drc_extra_llid1024)

signoff-llid1024-block: $(LLID1024_LOG) $(KIT_MAP)
	$(LLID1024_MAKE) signoff-block

# The sign-off and checks run in sequence in the derivative's folder, each
# whether or not the one before it passed. The bench and probe self-tests
# run here rather than in CI, which runs revision B's function checks.
signoff-llid1024: $(LLID1024_LOG) $(KIT_MAP)
	@status=0; \
	$(LLID1024_MAKE) -k signoff-block check-floorplan check-clocks equiv-final run-sram-arcs || status=1; \
	$(MAKE) llid1024-check-cells llid1024-hold-setup || status=1; \
	$(MAKE) llid1024-bench-selftest llid1024-probes-selftest || status=1; \
	$(MAKE) -k scan-sim xsim idle-power $(LLID1024_CHECKS) || status=1; \
	exit $$status

.DEFAULT_GOAL := $(llid1024_layout_default_goal)
