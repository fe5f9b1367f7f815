# -----------------------------------------------------------------------------
# layout.mk : revision B's metal-only change on revision A's routed layout
# -----------------------------------------------------------------------------
# Stages, each with its stamp, in revision B's folder:
#   apply           the change list on revision A's routed DEF (connections only)
#   cut             the old nets' wiring trimmed back from the pins they lost
#   branches        a scratch DEF: the new branches as the only regular nets,
#                   every other net's wiring held as special wiring
#   route_branches  the branches routed on Metal1 to Metal3 in that scratch DEF
#   splice          the routed branches merged into the cut DEF
#   final           the spliced DEF checked by the router and saved, then
#                   extracted and timed as a routed stage of the flow
# The stages run in a make of their own with revision B's folder, settings
# and kit, as the derivative's do (compact.mk).

revb_layout_default_goal := $(.DEFAULT_GOAL)

REVB_START     := $(COMPACT)/size/$(DESIGN).def
REVB_CHANGES   := eco/revb/changes.txt
REVB_TECH_LEF  := $(KIT)/lef/sg13g2_tech.lef
REVB_CELL_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(COMPACT_SRAM_LEFS)
REVB_WIRING    := eco/revb/wiring.py
REVB_PICTURE   := $(COMPACT_B)/final/changes.png

# Its RTL is revision B's, so that a synthesis there is revision B's too.
COMPACT_B_MAKE := $(MAKE) BUILD=$(COMPACT_B) SETTINGS=$(COMPACT_SETTINGS) FLOW_KIT=$(KIT) RTL="$(REVB_RTL)" \
                  SIGNOFF=$(COMPACT_B_SIGNOFF) SIGNOFF_OUT=build/signoff/compact_b

# Own checks on revision B's final stage. The chains are revision A's, since
# the change moves no flip-flop and no scan connection.
COMPACT_B_CHECKS := CHECKS_FLOW=$(COMPACT_B) CHECKS_STAGE=final CHECKS_CHAINS=$(COMPACT)/stitch/chains.txt \
                    CHECKS_SYNTH=$(COMPACT_B)/synth/$(DESIGN).v CHECKS_BUILD=build/checks/compact_b \
                    CHECKS_RULES=$(KIT)/IHP_rcx_patterns.rules CHECKS_DESIGN=eco/revb/design.json \
                    $(COMPACT_POWER_TARGETS)

.PHONY: drc-extra-compact-b compact-b-anchors revb-anchors revb-anchors-selftest compact-b-layout compact-b-equiv compact-b-check-cells compact-b-check-clocks signoff-compact-b \
        signoff-compact-b-block compact-b-selftest compact-b-touched-slack compact-b-equiv-selftest revb-layout revb-touched-slack revb-spare-gates revb-spare-gates-selftest revb-equiv revb-equiv-selftest revb-apply-selftest revb-splice-selftest

# Revision A is brought up to date by its own make first.
compact-b-layout: compact-gds
	$(COMPACT_B_MAKE) revb-layout

ifeq ($(BUILD),$(COMPACT_B))
REVB_APPLY    := $(BUILD)/apply/$(DESIGN).def
REVB_TOUCHED  := $(BUILD)/apply/touched.txt
REVB_CUT      := $(BUILD)/cut/$(DESIGN).def
REVB_SCRATCH  := $(BUILD)/branches/$(DESIGN).def
REVB_BRANCHES := $(BUILD)/branches/branches.txt
REVB_ROUTED   := $(BUILD)/route_branches/$(DESIGN).def
REVB_SPLICED  := $(BUILD)/splice/$(DESIGN).def
REVB_FINAL    := $(BUILD)/final/$(DESIGN).def
REVB_FINAL_RC := $(BUILD)/final/parasitics/fast.spef
REVB_GDS      := $(BUILD)/final/$(DESIGN).gds

REVB_CUT_COMMAND      = $(PYTHON) eco/revb/cut.py --def $(REVB_APPLY) --touched $(REVB_TOUCHED) \
                        --lef $(REVB_TECH_LEF) --out $(REVB_CUT) --report $(BUILD)/cut/cut.rpt
REVB_BRANCHES_COMMAND = $(PYTHON) eco/revb/branches.py --def $(REVB_CUT) --touched $(REVB_TOUCHED) \
                        --lef $(REVB_TECH_LEF) --out $(REVB_SCRATCH) --branches $(REVB_BRANCHES)
REVB_SPLICE_COMMAND   = $(PYTHON) eco/revb/splice.py --def $(REVB_CUT) --routed $(REVB_ROUTED) \
                        --branches $(REVB_BRANCHES) --touched $(REVB_TOUCHED) --lef $(REVB_TECH_LEF) \
                        --out $(REVB_SPLICED) --report $(BUILD)/splice/splice.rpt
REVB_GDS_COMMAND      = $(PYTHON_EXE) flow/gds.py --def $(REVB_FINAL) --gds $(REVB_GDS) \
                        --image $(BUILD)/final/layout.png

$(eval $(call stamp,revb_apply,$(REVB_START) $(REVB_CHANGES) eco/revb/apply.tcl $(FLOW_COMMON),$(LAYOUT)))
$(eval $(call stamp,revb_cut,$(REVB_APPLY) $(REVB_TOUCHED) eco/revb/cut.py $(REVB_WIRING),$(REVB_CUT_COMMAND)))
$(eval $(call stamp,revb_branches,$(REVB_CUT) $(REVB_TOUCHED) eco/revb/branches.py $(REVB_WIRING),\
    $(REVB_BRANCHES_COMMAND)))
$(eval $(call stamp,revb_route,$(REVB_SCRATCH) $(REVB_BRANCHES) eco/revb/route_branches.tcl $(FLOW_COMMON),$(LAYOUT)))
$(eval $(call stamp,revb_splice,$(REVB_CUT) $(REVB_ROUTED) $(REVB_BRANCHES) $(REVB_TOUCHED) eco/revb/splice.py \
    $(REVB_WIRING),$(REVB_SPLICE_COMMAND)))
$(eval $(call stamp,revb_final,$(REVB_SPLICED) $(REVB_START) eco/revb/final.tcl $(FLOW_COMMON),$(LAYOUT)))
$(eval $(call stamp,final_rc,$(REVB_FINAL) $(RC_COMMON),$(EXTRACTOR) $(LAYOUT)))
$(eval $(call stamp,revb_gds,$(REVB_FINAL) flow/gds.py,$(REVB_GDS_COMMAND)))

$(REVB_APPLY) $(REVB_TOUCHED) &: $(BUILD)/stamps/revb_apply.sha
	$(call run,revb_apply,env REVB_START=$(REVB_START) REVB_CHANGES=$(REVB_CHANGES) $(LAYOUT) eco/revb/apply.tcl)
	@grep "^apply:" $(BUILD)/logs/revb_apply.log

$(REVB_CUT): $(BUILD)/stamps/revb_cut.sha
	@mkdir -p $(@D)
	$(call run,revb_cut,$(REVB_CUT_COMMAND))
	@cat $(BUILD)/logs/revb_cut.log

$(REVB_SCRATCH) $(REVB_BRANCHES) &: $(BUILD)/stamps/revb_branches.sha
	@mkdir -p $(@D)
	$(call run,revb_branches,$(REVB_BRANCHES_COMMAND))
	@cat $(BUILD)/logs/revb_branches.log

$(REVB_ROUTED): $(BUILD)/stamps/revb_route.sha
	$(call run,revb_route,$(LAYOUT) eco/revb/route_branches.tcl)
	@grep "^route_branches:" $(BUILD)/logs/revb_route.log

$(REVB_SPLICED): $(BUILD)/stamps/revb_splice.sha
	@mkdir -p $(@D)
	$(call run,revb_splice,$(REVB_SPLICE_COMMAND))
	@cat $(BUILD)/logs/revb_splice.log $(BUILD)/splice/splice.rpt

$(REVB_FINAL): $(BUILD)/stamps/revb_final.sha
	$(call run,revb_final,env REVB_START=$(REVB_START) $(LAYOUT) eco/revb/final.tcl)
	@cat $(BUILD)/final/route.rpt

$(REVB_FINAL_RC): $(BUILD)/stamps/final_rc.sha
	$(call extracted,final)

$(REVB_GDS): $(BUILD)/stamps/revb_gds.sha $(REVB_FINAL_RC)
	$(call run,revb_gds,$(REVB_GDS_COMMAND))
	@grep "^gds:" $(BUILD)/logs/revb_gds.log

# The changed nets over revision A's, as a picture
$(REVB_PICTURE): $(REVB_FINAL) $(REVB_TOUCHED) eco/revb/picture.py $(REVB_WIRING)
	$(PYTHON) eco/revb/picture.py --before $(REVB_START) --after $(REVB_FINAL) --touched $(REVB_TOUCHED) \
	    --lef $(REVB_TECH_LEF) $(REVB_CELL_LEFS) --title "revision B, changed nets" --output $(BUILD)/final/changes.svg
	magick $(BUILD)/final/changes.svg +dither -colors 64 PNG8:$@

revb-layout: $(REVB_GDS) $(REVB_PICTURE)

# The worst setup slack at the slow corner through each touched net, for the
# run record (design review, DR-27)
revb-touched-slack: $(REVB_FINAL_RC) eco/revb/touched_slack.tcl
	$(call run,touched_slack,env REVB_TOUCHED=$(REVB_TOUCHED) $(LAYOUT) eco/revb/touched_slack.tcl)
	@grep "^touched_slack:" $(BUILD)/logs/touched_slack.log

# The spare clock gates that clock the new flip-flops must give them the
# values that the cfg_regs gate would, so that the proof below may take the
# flip-flops' clock from that gate's output (eco/revb/equiv_clock.sed).
REVB_SPARE_GATES = $(PYTHON) eco/revb/spare_gates.py --liberty $(KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                   --unit $(1) --edit eco/revb/equiv_clock.sed \
                   --pair spare_cg_ls:spare_15_sdfrbp0 --pair spare_cg_ln:spare_23_sdfrbp0

revb-spare-gates: $(REVB_FINAL) eco/revb/spare_gates.py eco/revb/anchors.py eco/revb/equiv_clock.sed
	$(call REVB_SPARE_GATES,u_cg_cfg_regs.u_cell) --def $(REVB_FINAL)

# The final netlist against revision B's RTL, in functional mode, with the
# new flip-flops clocked from the cfg_regs gate on the proof's copy
revb-equiv: $(REVB_FINAL) $(NETLIST) revb-spare-gates
	$(call run,equiv_final,$(EQUIV) --folder $(BUILD)/equiv/final --netlist $(BUILD)/final/$(DESIGN).v \
	    --hints $(EQUIV_HINTS) --edit eco/revb/equiv_clock.sed $(RTL))
	@tail -n 1 $(BUILD)/logs/equiv_final.log

# The anchor nets of the change list, each shown by its logic or its
# connections on revision A's layout
REVB_ANCHORS := gate_enable=_10035_ gate_clock=_00364_ status_write_n=_13308_ enable_write=_09905_ \
                irq_next=_09998_ irq_compare=_37953_ status_select=net7430 enable_select=net4311 \
                read_last_stage=_38940_ id_select=_10540_ id_bit_next=_27918_
REVB_ANCHOR_CHECK = $(PYTHON) eco/revb/anchors.py --def $(REVB_START) \
                    --liberty $(KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(addprefix --anchor ,$(1))

revb-anchors: $(REVB_START) eco/revb/anchors.py
	$(call REVB_ANCHOR_CHECK,$(REVB_ANCHORS))

# Revision A's routed netlist must differ from revision B's RTL, or the
# proof above would show nothing of the change.
revb-equiv-selftest: $(REVB_START) $(NETLIST)
	$(call run,equiv_revision_a,$(EQUIV) --folder $(BUILD)/equiv/revision_a \
	    --netlist $(dir $(REVB_START))$(DESIGN).v --hints $(EQUIV_HINTS) --expect-difference $(RTL))
	@tail -n 1 $(BUILD)/logs/equiv_revision_a.log

# -----------------------------------------------------------------------------
# Self-tests
# -----------------------------------------------------------------------------
# The apply stage must refuse a change list with faults, naming each one,
# and change nothing.
REVB_SELFTEST_DIR := $(BUILD)/selftest

revb-apply-selftest: $(REVB_START)
	@rm -rf $(REVB_SELFTEST_DIR)/apply && mkdir -p $(REVB_SELFTEST_DIR)/apply
	@if env FLOW_RESULTS=$(REVB_SELFTEST_DIR)/apply REVB_START=$(REVB_START) \
	        REVB_CHANGES=tests/cases/eco_revb_bad.txt $(LAYOUT) eco/revb/apply.tcl \
	        > $(REVB_SELFTEST_DIR)/apply.log 2>&1; then \
	    echo "revb-apply-selftest: the bad change list was applied"; exit 1; fi
	@for fault in "no instance spare_99_inv0" "spare_15_inv0 has no pin Z" \
	        "spare_15_nand20 A is on spare_15_lo and has no disconnect line" "cannot read" \
	        "4 faults in the change list"; do \
	    grep -q "$$fault" $(REVB_SELFTEST_DIR)/apply.log || { \
	        tail -n 20 $(REVB_SELFTEST_DIR)/apply.log; echo "revb-apply-selftest: no fault '$$fault'"; exit 1; }; \
	done
	@test ! -e $(REVB_SELFTEST_DIR)/apply/apply/$(DESIGN).def || { \
	    echo "revb-apply-selftest: a DEF was written"; exit 1; }
	@echo "revb-apply-selftest: refused as it must"

# The anchor check must fail when the status and enable read selects are
# swapped.
revb-anchors-selftest: $(REVB_START) eco/revb/anchors.py
	@mkdir -p $(BUILD)/logs
	@if $(call REVB_ANCHOR_CHECK,$(subst enable_select=net4311,enable_select=net7430,$(subst status_select=net7430,status_select=net4311,$(REVB_ANCHORS)))) \
	        > $(BUILD)/logs/anchors_selftest.log 2>&1; then \
	    echo "revb-anchors-selftest: the swapped selects passed"; exit 1; fi
	@grep -q '^FAIL  status_select' $(BUILD)/logs/anchors_selftest.log || { \
	    cat $(BUILD)/logs/anchors_selftest.log; echo "revb-anchors-selftest: failed for another reason"; exit 1; }
	@echo "revb-anchors-selftest: failed as it must"

# The spare gate check must fail on revision A's layout, where the spare
# gates are shut and the flip-flops' D pins tied low, at the hold of each
# flip-flop, and on the final layout against the grant_alloc gate, whose
# enable the spare gates' enables do not follow.
revb-spare-gates-selftest: $(REVB_START) $(REVB_FINAL) eco/revb/spare_gates.py eco/revb/anchors.py \
                           eco/revb/equiv_clock.sed
	@mkdir -p $(BUILD)/logs
	@if $(call REVB_SPARE_GATES,u_cg_cfg_regs.u_cell) --def $(REVB_START) \
	        > $(BUILD)/logs/spare_gates_selftest_a.log 2>&1; then \
	    echo "revb-spare-gates-selftest: revision A's gates passed"; exit 1; fi
	@test "$$(grep -c '^FAIL  hold' $(BUILD)/logs/spare_gates_selftest_a.log)" = 2 || { \
	    cat $(BUILD)/logs/spare_gates_selftest_a.log; echo "revb-spare-gates-selftest: revision A failed for another reason"; exit 1; }
	@if $(call REVB_SPARE_GATES,u_cg_grant_alloc.u_cell) --def $(REVB_FINAL) \
	        > $(BUILD)/logs/spare_gates_selftest_unit.log 2>&1; then \
	    echo "revb-spare-gates-selftest: the grant_alloc gate passed"; exit 1; fi
	@test "$$(grep -c '^FAIL  enable' $(BUILD)/logs/spare_gates_selftest_unit.log)" = 2 || { \
	    cat $(BUILD)/logs/spare_gates_selftest_unit.log; echo "revb-spare-gates-selftest: the grant_alloc gate failed for another reason"; exit 1; }
	@echo "revb-spare-gates-selftest: failed as it must"

# The splice must refuse a routed scratch DEF in which one branch lost its
# wiring, since the net is then not in one piece with its pins.
revb-splice-selftest: $(REVB_SPLICED)
	@rm -rf $(REVB_SELFTEST_DIR)/splice && mkdir -p $(REVB_SELFTEST_DIR)/splice
	@$(PYTHON) tests/cases/revb_unrouted.py $(REVB_ROUTED) revb_read_bit $(REVB_SELFTEST_DIR)/splice/routed.def
	@if $(PYTHON) eco/revb/splice.py --def $(REVB_CUT) --routed $(REVB_SELFTEST_DIR)/splice/routed.def \
	        --branches $(REVB_BRANCHES) --touched $(REVB_TOUCHED) --lef $(REVB_TECH_LEF) \
	        --out $(REVB_SELFTEST_DIR)/splice/out.def --report $(REVB_SELFTEST_DIR)/splice/splice.rpt \
	        > $(REVB_SELFTEST_DIR)/splice.log 2>&1; then \
	    echo "revb-splice-selftest: the unrouted branch was spliced"; exit 1; fi
	@grep -q "revb_read_bit: the net is not in one piece" $(REVB_SELFTEST_DIR)/splice.log || { \
	    cat $(REVB_SELFTEST_DIR)/splice.log; echo "revb-splice-selftest: failed for another reason"; exit 1; }
	@echo "revb-splice-selftest: refused as it must"
endif

# -----------------------------------------------------------------------------
# Checks and sign-off
# -----------------------------------------------------------------------------
compact-b-equiv: compact-b-layout compact-b-synth
	$(COMPACT_B_MAKE) revb-equiv

compact-b-touched-slack: compact-b-layout
	$(COMPACT_B_MAKE) revb-touched-slack

compact-b-selftest: compact-b-layout
	$(COMPACT_B_MAKE) revb-apply-selftest revb-splice-selftest revb-spare-gates-selftest revb-anchors-selftest

compact-b-anchors: compact-gds
	$(COMPACT_B_MAKE) revb-anchors

# Not part of ci, because the search for a difference takes minutes.
compact-b-equiv-selftest: compact-b-layout compact-b-synth
	$(COMPACT_B_MAKE) revb-equiv-selftest

# No banned cell, hold buffers under 8% of the standard-cell area, and the
# macros and die as in revision A
compact-b-check-cells: compact-b-layout
	$(PYTHON) scripts/check_eco.py --def $(COMPACT_B)/final/$(DESIGN).def --frozen $(REVB_START) \
	    --banned $(KIT)/banned_cells.txt

compact-b-check-clocks: compact-b-layout
	$(PYTHON) scripts/check_clocks.py $(COMPACT_B)/final/clock_groups.rpt

# The picture of the README and the run record
doc/revb_changes.png: compact-b-layout
	cp $(REVB_PICTURE) $@

# The kit's extra DRC rules, once on revision B's GDS (Makefile, drc_extra)
drc-extra-compact-b: compact-b-layout
	$(call drc_extra,$(DESIGN)_compact_b,drc_extra_compact_b)

signoff-compact-b-block: compact-b-layout compact-b-synth
	signoff run $(COMPACT_B_SIGNOFF) $(SIGNOFF_FLAGS) --out build/signoff/compact_b

# The sign-off and every own check run in sequence, each whether or not the
# one before it passed.
signoff-compact-b: $(KIT_MAP)
	@status=0; \
	$(MAKE) signoff-compact-b-block || status=1; \
	$(MAKE) -k compact-b-anchors compact-b-equiv compact-b-check-cells compact-b-check-clocks compact-b-selftest \
	    compact-b-touched-slack || status=1; \
	$(MAKE) -k scan-sim xsim idle-power $(COMPACT_B_CHECKS) || status=1; \
	exit $$status

.DEFAULT_GOAL := $(revb_layout_default_goal)
