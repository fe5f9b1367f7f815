# -----------------------------------------------------------------------------
# layout.mk : revision B's functional change on the derivative's layout
# -----------------------------------------------------------------------------
# Stages, each with its stamp, in revision B's folder:
#   synth    revision B's RTL synthesized as the derivative's
#   compare  the compare points of the two synthesized netlists, and the
#            patch that gives the derivative's layout revision B's function
#   eco      the patch on the derivative's sized layout: dead gates swept,
#            new cells placed with every other cell locked, new flip-flops
#            swapped for scan cells and stitched, changed nets routed
#   eco_repair  setup, hold and load repair on the changed paths, with the
#            eco stage's extraction
#   final    the same repair once more, with the first round's extraction
# The stages run in a make of their own with revision B's folder, as the
# derivative's do (flow/llid1024.mk).

revb1024_layout_default_goal := $(.DEFAULT_GOAL)

REVB1024_FLOW    := $(REVB1024)/flow

# The flow's own rules with revision B's folder and RTL, and the derivative's
# settings, SRAMs and kit, so that its synthesis is run as the derivative's
REVB1024_MAKE    := $(MAKE) BUILD=$(REVB1024_FLOW) SETTINGS=$(LLID1024_SETTINGS) \
                    SETTINGS_BASE=$(COMPACT_SETTINGS) FLOW_KIT=$(KIT) FINAL_STAGE=final \
                    FLOW_MACROS="$(LLID1024_MACROS)" RTL="$(REVB1024_RTL)" \
                    SIGNOFF=$(REVB1024_SIGNOFF) SIGNOFF_OUT=build/signoff/revb1024

# The derivative's sized layout as make rebuilds it, and its chains
REVB1024_START     := $(LLID1024_FLOW)/size/$(DESIGN)
REVB1024_CHAINS_IN := $(LLID1024_FLOW)/stitch/chains.txt
REVB1024_BEFORE    := $(LLID1024_FLOW)/synth/$(DESIGN).v

REVB1024_CELL_LEF  := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
REVB1024_LEFS      := $(REVB1024_CELL_LEF) $(foreach macro,$(LLID1024_MACROS),\
                      $(firstword $(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/lef/$(macro).lef \
                      $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)))
REVB1024_LIBERTY   := $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: revb1024-synth revb1024-compare revb1024-eco revb1024-final revb1024-layout revb1024-stages \
        revb1024-synth-path revb1024-mover-path revb1024-equiv-derivative revb1024-final-classes \
        revb1024-path-classes

revb1024-synth: $(REVB1024_LOG) $(KIT_MAP)
	$(REVB1024_MAKE) synth

# One stage and those before it, with the derivative's layout as it stands
revb1024-compare: $(REVB1024_LOG) $(KIT_MAP)
	$(REVB1024_MAKE) $(REVB1024_FLOW)/compare/patch.txt

revb1024-eco: $(REVB1024_LOG) $(KIT_MAP)
	$(REVB1024_MAKE) $(REVB1024_FLOW)/eco/parasitics/fast.spef

revb1024-final: $(REVB1024_LOG) $(KIT_MAP)
	$(REVB1024_MAKE) $(REVB1024_FLOW)/final/parasitics/fast.spef

# The derivative is brought up to date by its own make first.
revb1024-layout: $(REVB1024_LOG) $(KIT_MAP) llid1024-size
	$(REVB1024_MAKE) revb1024-stages

# Stamp names carry the prefix revb1024_, because a stamp of the same name as
# one of the flow's or of another design's rules would join that rule and
# build its stages in this folder.
ifeq ($(BUILD),$(REVB1024_FLOW))
REVB1024_PATCH     := $(BUILD)/compare/patch.txt
REVB1024_ECO       := $(BUILD)/eco/$(DESIGN).def
REVB1024_ECO_RC    := $(BUILD)/eco/parasitics/fast.spef
REVB1024_REPAIR    := $(BUILD)/eco_repair/$(DESIGN).def
REVB1024_REPAIR_RC := $(BUILD)/eco_repair/parasitics/fast.spef
REVB1024_FINAL     := $(BUILD)/final/$(DESIGN).def
REVB1024_FINAL_RC  := $(BUILD)/final/parasitics/fast.spef
REVB1024_GDS       := $(BUILD)/final/$(DESIGN).gds

REVB1024_COMPARE_COMMAND = $(PYTHON) eco/revb1024/cones.py --before $(REVB1024_BEFORE) --after $(NETLIST) \
                           --layout $(REVB1024_START).v --lef $(REVB1024_LEFS) --liberty $(REVB1024_LIBERTY) \
                           --exclude 'spare_*' --changed-units u_reg_ctrl u_cfg_ahb --threads $(THREADS) \
                           --folder $(BUILD)/compare
REVB1024_GDS_COMMAND     = $(PYTHON_EXE) flow/gds.py --def $(REVB1024_FINAL) --gds $(REVB1024_GDS) \
                           --image $(BUILD)/final/layout.png

$(eval $(call stamp,revb1024_compare,$(REVB1024_BEFORE) $(NETLIST) $(REVB1024_START).v $(REVB1024_LIBERTY) \
    eco/revb1024/cones.py,$(REVB1024_COMPARE_COMMAND)))
$(eval $(call stamp,revb1024_eco,$(REVB1024_PATCH) $(REVB1024_START).odb $(REVB1024_CHAINS_IN) eco/revb1024/patch.tcl \
    flow/incremental.tcl $(FLOW_COMMON) $(FUNC_SDC),$(LAYOUT)))
$(eval $(call stamp,revb1024_eco_rc,$(REVB1024_ECO) $(RC_COMMON),$(EXTRACTOR) $(LAYOUT)))
$(eval $(call stamp,revb1024_eco_repair,$(REVB1024_ECO_RC) eco/revb1024/repair.tcl flow/incremental.tcl $(CLOCK_COMMON) \
    $(SHIFT_SDC),$(LAYOUT)))
$(eval $(call stamp,revb1024_eco_repair_rc,$(REVB1024_REPAIR) $(RC_COMMON),$(EXTRACTOR) $(LAYOUT)))
$(eval $(call stamp,revb1024_final,$(REVB1024_REPAIR_RC) eco/revb1024/repair.tcl flow/incremental.tcl $(CLOCK_COMMON) \
    $(SHIFT_SDC),$(LAYOUT)))
$(eval $(call stamp,revb1024_final_rc,$(REVB1024_FINAL) $(RC_COMMON),$(EXTRACTOR) $(LAYOUT)))
$(eval $(call stamp,revb1024_gds,$(REVB1024_FINAL) flow/gds.py,$(REVB1024_GDS_COMMAND)))

$(REVB1024_PATCH): $(BUILD)/stamps/revb1024_compare.sha
	@mkdir -p $(BUILD)/compare
	$(call run,revb1024_compare,$(REVB1024_COMPARE_COMMAND))
	@sed -n '/^compare_points/,$$p' $(BUILD)/compare/registers.rpt

$(REVB1024_ECO): $(BUILD)/stamps/revb1024_eco.sha
	$(call run,revb1024_eco,env REVB1024_START=$(REVB1024_START).odb REVB1024_PATCH=$(REVB1024_PATCH) \
	    REVB1024_CHAINS=$(REVB1024_CHAINS_IN) $(LAYOUT) eco/revb1024/patch.tcl)
	@cat $(BUILD)/eco/route.rpt

$(REVB1024_ECO_RC): $(BUILD)/stamps/revb1024_eco_rc.sha
	$(call extracted,eco)

$(REVB1024_REPAIR): $(BUILD)/stamps/revb1024_eco_repair.sha
	$(call run,revb1024_eco_repair,env REVB1024_FROM=eco REVB1024_TO=eco_repair $(LAYOUT) eco/revb1024/repair.tcl)
	@cat $(BUILD)/eco_repair/route.rpt

$(REVB1024_REPAIR_RC): $(BUILD)/stamps/revb1024_eco_repair_rc.sha
	$(call extracted,eco_repair)

$(REVB1024_FINAL): $(BUILD)/stamps/revb1024_final.sha
	$(call run,revb1024_final,env REVB1024_FROM=eco_repair REVB1024_TO=final $(LAYOUT) eco/revb1024/repair.tcl)
	@cat $(BUILD)/final/route.rpt

$(REVB1024_FINAL_RC): $(BUILD)/stamps/revb1024_final_rc.sha
	$(call extracted,final)

$(REVB1024_GDS): $(BUILD)/stamps/revb1024_gds.sha $(REVB1024_FINAL_RC)
	$(call run,revb1024_gds,$(REVB1024_GDS_COMMAND))
	@grep "^gds:" $(BUILD)/logs/revb1024_gds.log

# The changed cells and nets over the derivative's layout
REVB1024_PICTURE := $(BUILD)/final/changes.png

$(REVB1024_PICTURE): $(REVB1024_FINAL) eco/revb1024/picture.py
	$(PYTHON) eco/revb1024/picture.py --before $(REVB1024_START).def --after $(REVB1024_FINAL) \
	    --removed $(BUILD)/eco/removed_cells.txt --nets $(BUILD)/final/changed_nets.txt \
	    --lef $(REVB1024_LEFS) --title "Revision B of the 1,024-LLID derivative on run llid_t6: changed cells and nets" \
	    --output $(BUILD)/final/changes.svg
	magick $(BUILD)/final/changes.svg +dither -colors 64 PNG8:$@

revb1024-stages: $(REVB1024_GDS) $(REVB1024_PICTURE)

# The path from the address table's read data through the victim hash into
# the mover's registers, timed on both synthesized netlists for the record
revb1024-mover-path: $(NETLIST) eco/revb1024/synth_path.tcl
	@mkdir -p $(BUILD)/logs
	env REVB1024_NETLIST=$(REVB1024_BEFORE) REVB1024_REPORT=$(BUILD)/synth/mover_path_derivative.rpt \
	    $(LAYOUT) eco/revb1024/synth_path.tcl > $(BUILD)/logs/synth_path_derivative.log 2>&1
	env REVB1024_NETLIST=$(NETLIST) REVB1024_REPORT=$(BUILD)/synth/mover_path.rpt \
	    $(LAYOUT) eco/revb1024/synth_path.tcl > $(BUILD)/logs/synth_path.log 2>&1
	@cat $(BUILD)/synth/mover_path_derivative.rpt $(BUILD)/synth/mover_path.rpt

# Setup endpoints of the final stage by path class, as the derivative's
# listing gives them; REVB1024_CLASSES_STAGE=eco gives them before repair.
REVB1024_CLASSES_STAGE ?= final

revb1024-final-classes: $(REVB1024_FINAL_RC) scripts/path_classes.tcl
	$(call run,path_classes,env FLOW_STAGE=$(REVB1024_CLASSES_STAGE) \
	    CLASSES_REPORT=$(BUILD)/$(REVB1024_CLASSES_STAGE)/path_classes.rpt $(LAYOUT) scripts/path_classes.tcl)
	@sed -n '1,/^all /p' $(BUILD)/$(REVB1024_CLASSES_STAGE)/path_classes.rpt

revb1024-equiv-derivative: $(NETLIST)
	$(call run,equiv_derivative,$(EQUIV) --folder $(BUILD)/equiv/derivative \
	    --netlist $(REVB1024_START).v --hints $(EQUIV_HINTS) --expect-difference $(RTL))
	@tail -n 1 $(BUILD)/logs/equiv_derivative.log
endif

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
# Own checks on the final stage, as the derivative's are run, with revision
# B's folder, chain list, synthesized netlist and design description
REVB1024_CHECKS := CHECKS_FLOW=$(REVB1024_FLOW) CHECKS_STAGE=final CHECKS_CHAINS=$(REVB1024_FLOW)/final/chains.txt \
                   CHECKS_SYNTH=$(REVB1024_FLOW)/synth/$(DESIGN).v CHECKS_BUILD=build/checks/revb1024 \
                   CHECKS_RULES=$(KIT)/IHP_rcx_patterns.rules CHECKS_DESIGN=$(REVB1024_DESIGN) \
                   CHECKS_MACROS="$(LLID1024_MACROS)" FLOW_MACROS="$(LLID1024_MACROS)" \
                   CHECKS_XSIM_DEFINES=+define+XSIM_CORE_CYCLES=3000

REVB1024_FROZEN := $(PYTHON) eco/revb1024/frozen.py --removed $(REVB1024_FLOW)/eco/removed_cells.txt \
                   --added $(REVB1024_FLOW)/eco/added_cells.txt --start $(LLID1024_FLOW)/size/$(DESIGN).def

.PHONY: revb1024-synth-path revb1024-equiv revb1024-equiv-selftest revb1024-check-floorplan \
        revb1024-check-floorplan-selftest revb1024-check-clocks revb1024-sram-arcs revb1024-check-cells \
        revb1024-hold-setup revb1024-frozen-table revb1024-check-frozen revb1024-check-frozen-selftest \
        revb1024-selftest revb1024-simulations signoff-revb1024 signoff-revb1024-block drc-extra-revb1024

revb1024-synth-path: $(REVB1024_LOG) $(KIT_MAP)
	$(REVB1024_MAKE) revb1024-mover-path

revb1024-path-classes: revb1024-layout
	$(REVB1024_MAKE) revb1024-final-classes

# The final netlist against revision B's RTL, in functional mode
revb1024-equiv: revb1024-layout
	$(REVB1024_MAKE) equiv-final

# The derivative's routed netlist must differ from revision B's RTL, or the
# proof above would show nothing of the change. It is not part of the
# sign-off target, because the search for a difference takes minutes.
revb1024-equiv-selftest: $(REVB1024_LOG) $(KIT_MAP) llid1024-size
	$(REVB1024_MAKE) revb1024-equiv-derivative

# Floorplan, scan and spare items on the routed final layout, with clocks
# traced through the tree. The derivative's scan-swapped floorplan is the
# floorplan of the change, which moves no macro, pin or row.
REVB1024_FLOORPLAN := $(PYTHON) scripts/check_floorplan.py --settings $(LLID1024_SETTINGS) \
                      --floorplan $(LLID1024_FLOW)/scan/$(DESIGN).def --decided $(LLID1024_FLOW)/global/$(DESIGN).def --routed

revb1024-check-floorplan: revb1024-layout
	$(REVB1024_FLOORPLAN) --placed $(REVB1024_FLOW)/final/$(DESIGN).def

# The spare-cell cases of the derivative on the routed final layout must fail
# at each spare item.
revb1024-check-floorplan-selftest: revb1024-layout
	@mkdir -p $(REVB1024_FLOW)/selftest
	$(PYTHON) tests/cases/spares_bad.py $(REVB1024_FLOW)/final/$(DESIGN).def $(REVB1024_FLOW)/selftest/spares_bad.def
	@if $(REVB1024_FLOORPLAN) --placed $(REVB1024_FLOW)/selftest/spares_bad.def \
	        > $(REVB1024_FLOW)/selftest/spares_bad.log; then \
	    cat $(REVB1024_FLOW)/selftest/spares_bad.log; echo "revb1024-check-floorplan-selftest: the bad case passed"; exit 1; fi
	@for item in spare_clusters spare_grid spare_clocks spare_flop_ties spare_ties spare_gate_enables; do \
	    grep -q "^FAIL  $$item " $(REVB1024_FLOW)/selftest/spares_bad.log || { \
	        cat $(REVB1024_FLOW)/selftest/spares_bad.log; \
	        echo "revb1024-check-floorplan-selftest: no failure at $$item"; exit 1; }; \
	done
	@grep "^FAIL" $(REVB1024_FLOW)/selftest/spares_bad.log
	@echo "revb1024-check-floorplan-selftest: failed as it must"

# Insertion and skew by sink group with the SRAM lead, and the SRAM read arcs
revb1024-check-clocks: revb1024-layout
	$(REVB1024_MAKE) check-clocks

revb1024-sram-arcs: revb1024-layout
	$(REVB1024_MAKE) run-sram-arcs

# No banned cell, hold buffers under 8% of the standard-cell area, and the
# macros and die as in the derivative
revb1024-check-cells: revb1024-layout
	$(PYTHON) scripts/check_eco.py --def $(REVB1024_FLOW)/final/$(DESIGN).def --frozen $(LLID1024_FLOW)/size/$(DESIGN).def \
	    --banned $(KIT)/banned_cells.txt

# Hold buffers on paths under the sizing stage's setup stop
revb1024-hold-setup: revb1024-layout
	$(REVB1024_MAKE) run-hold-setup

# The removed cells and new flip-flops that the sign-off configuration
# excepts from its frozen start, against the eco stage's lists
revb1024-frozen-table: revb1024-layout
	$(REVB1024_FROZEN) --toml $(REVB1024_SIGNOFF) --write

revb1024-check-frozen: revb1024-layout
	$(REVB1024_FROZEN) --toml $(REVB1024_SIGNOFF)

# A configuration whose table misses one removed cell must fail.
revb1024-check-frozen-selftest: revb1024-layout
	@mkdir -p $(REVB1024_FLOW)/selftest
	@first=$$(head -n 1 $(REVB1024_FLOW)/eco/removed_cells.txt | cut -d' ' -f1); \
	sed "s/\"$$first\", //" $(REVB1024_SIGNOFF) > $(REVB1024_FLOW)/selftest/frozen_bad.toml
	@if cmp -s $(REVB1024_FLOW)/selftest/frozen_bad.toml $(REVB1024_SIGNOFF); then \
	    echo "revb1024-check-frozen-selftest: the case changes nothing"; exit 1; fi
	@if $(REVB1024_FROZEN) --toml $(REVB1024_FLOW)/selftest/frozen_bad.toml > $(REVB1024_FLOW)/selftest/frozen_bad.log; then \
	    cat $(REVB1024_FLOW)/selftest/frozen_bad.log; echo "revb1024-check-frozen-selftest: the bad table passed"; exit 1; fi
	@grep "^frozen: FAIL" $(REVB1024_FLOW)/selftest/frozen_bad.log
	@echo "revb1024-check-frozen-selftest: failed as it must"

revb1024-selftest: revb1024-check-floorplan-selftest revb1024-check-frozen-selftest

# Scan shift through the eight chains of the new chain list, the four-state
# run and idle power, on the final netlist
revb1024-simulations: revb1024-layout
	$(MAKE) -k scan-sim xsim idle-power $(REVB1024_CHECKS)

# The picture of the run record
doc/eco_1024_changes.png: revb1024-layout
	cp $(REVB1024_FLOW)/final/changes.png $@

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
drc-extra-revb1024: revb1024-layout
	$(call drc_extra,$(DESIGN)_1024_b,drc_extra_revb1024)

signoff-revb1024-block: revb1024-layout
	signoff run $(REVB1024_SIGNOFF) $(SIGNOFF_FLAGS) --out build/signoff/revb1024

# The sign-off and every own check run in sequence, each whether or not the
# one before it passed. No unchanged cell moved is the sign-off's frozen
# placement item, which counts every moved cell of the start.
signoff-revb1024: $(REVB1024_LOG) $(KIT_MAP)
	@status=0; \
	$(MAKE) signoff-revb1024-block || status=1; \
	$(MAKE) -k revb1024-equiv revb1024-check-floorplan revb1024-check-clocks revb1024-sram-arcs \
	    revb1024-check-cells revb1024-hold-setup revb1024-check-frozen revb1024-selftest || status=1; \
	$(MAKE) revb1024-simulations || status=1; \
	exit $$status

.DEFAULT_GOAL := $(revb1024_layout_default_goal)
