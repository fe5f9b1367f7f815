# -----------------------------------------------------------------------------
# Makefile : mpcp_dba from RTL to GDS
# -----------------------------------------------------------------------------

include tools/tools.mk
include tools/equiv.mk
include eco/kit.mk

# The frozen design is the default. The compact derivative runs the same
# rules with its own build folder, settings, sign-off configuration and the
# updated kit (flow/compact.mk).
DESIGN      := mpcp_dba
BUILD       ?= build/flow
SETTINGS    ?= flow/settings.tcl
FLOW_KIT    ?=
SIGNOFF     ?= signoff/$(DESIGN).toml
SIGNOFF_OUT ?= build/signoff/full
SIGNOFF_FLAGS ?=
THREADS     ?= 8
PYTHON      ?= python3

# Extraction of the routed stages runs in OpenROAD, with the same engine and
# rules as the sign-off command's, so that the flow's slack is the sign-off's.
EXTRACTOR   := openroad -exit -no_splash

RTL         := $(sort $(wildcard rtl/*.sv))
FUNC_SDC    := constraints/$(DESIGN).func.sdc
SHIFT_SDC   := constraints/$(DESIGN).shift.sdc

# A design on the updated kit depends on the kit's files through its stamp.
# Settings that source another file name it in SETTINGS_BASE.
SETTINGS_BASE ?=
KIT_INPUTS  := $(if $(FLOW_KIT),$(KIT_STAMP) $(KIT_MAP))
FLOW_COMMON := flow/setup.tcl $(SETTINGS_BASE) $(SETTINGS) $(KIT_INPUTS)

# A faster grade gives its core period in ns, which both constraint files
# read. Empty keeps their 8.695 ns.
CORE_PERIOD_NS ?=
ifneq ($(CORE_PERIOD_NS),)
export CORE_PERIOD_NS
endif

# A design on other SRAMs names their masters. Empty keeps the 512-word
# macros.
FLOW_MACROS ?=
ifneq ($(FLOW_MACROS),)
export FLOW_MACROS
endif

export FLOW_RESULTS  := $(BUILD)
export FLOW_THREADS  := $(THREADS)
export FLOW_SDC      := $(FUNC_SDC)
export FLOW_SETTINGS := $(SETTINGS)
export FLOW_KIT

NETLIST     := $(BUILD)/synth/$(DESIGN).v
FLOORPLAN   := $(BUILD)/floorplan/$(DESIGN).def
SCAN        := $(BUILD)/scan/$(DESIGN).def
PDN         := $(BUILD)/pdn/$(DESIGN).def
GLOBAL      := $(BUILD)/global/$(DESIGN).def
STITCH      := $(BUILD)/stitch/$(DESIGN).def
PLACE       := $(BUILD)/place/$(DESIGN).def
PLACED_NET  := $(BUILD)/place/$(DESIGN).v
CTS         := $(BUILD)/cts/$(DESIGN).def
GROUTE      := $(BUILD)/global_route/$(DESIGN).def
ROUTE       := $(BUILD)/route/$(DESIGN).def
ROUTE_RC    := $(BUILD)/route/parasitics/fast.spef
REPAIR      := $(BUILD)/repair/$(DESIGN).def
REPAIR_RC   := $(BUILD)/repair/parasitics/fast.spef
SIZE        := $(BUILD)/size/$(DESIGN).def
SIZE_RC     := $(BUILD)/size/parasitics/fast.spef
GDS         := $(BUILD)/gds/$(DESIGN).gds
LAYOUT_PNG  := $(BUILD)/gds/layout.png

# The last stage before the GDS: the repair, or the sizing after it where the
# settings of a design plan one (flow/compact.mk).
FINAL_STAGE ?= repair
FINAL       := $(BUILD)/$(FINAL_STAGE)/$(DESIGN).def
FINAL_RC    := $(BUILD)/$(FINAL_STAGE)/parasitics/fast.spef

.PHONY: function release probes probes-selftest faults-selftest bench-selftest drc-extra-frozen drc-extra-eco signoff signoff-frozen signoff-eco signoff-eco-block check-eco-floorplan check-eco-clocks signoff-block check-clocks check-clocks-selftest all synth floorplan scan pdn global stitch place cts global_route route repair gds equiv equiv-selftest \
        size equiv-final run-hold-setup run-sram-arcs check-floorplan check-floorplan-selftest check-spares-selftest check-constraints-selftest early ci model clean FORCE

all: gds check-floorplan

# -----------------------------------------------------------------------------
# Stage stamps
# -----------------------------------------------------------------------------
# A stamp holds the hash of its stage's inputs, command and tool versions, and
# is rewritten only when that hash changes. A stage is therefore redone when
# the content of an input changes, never for a new date alone.
# $(call stamp,STAGE,INPUT FILES,COMMAND)
# A stage that fails leaves no output behind, so that the next make runs it
# again rather than taking a partial result as up to date.
.DELETE_ON_ERROR:

define stamp
$(BUILD)/stamps/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@{ cat $(2); echo '$(3)'; echo '$$(TOOL_VERSIONS)'; $(if $(CORE_PERIOD_NS),echo 'period $(CORE_PERIOD_NS)';) $(if $(FLOW_MACROS),echo 'macros $(FLOW_MACROS)';) } | sha256sum > $$@.new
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
$(eval $(call stamp,synth,$(RTL) $(FUNC_SDC) tools/synth.tcl $(KIT_INPUTS),$(SYNTH_COMMAND) $(FLOW_KIT)))

$(NETLIST): $(BUILD)/stamps/synth.sha
	@mkdir -p $(BUILD)/synth
	$(call run,synth,$(SYNTH_COMMAND))
	@cat $(BUILD)/synth/figures.txt | tee $(BUILD)/synth_figures.txt

synth: $(NETLIST)

# -----------------------------------------------------------------------------
# Floorplan, scan swap, power grid, placement, stitching
# -----------------------------------------------------------------------------
# A design that takes another's pins names that floorplan in FLOORPLAN_INPUTS.
FLOORPLAN_INPUTS ?=
$(eval $(call stamp,floorplan,$(NETLIST) flow/floorplan.tcl $(FLOW_COMMON) $(FLOORPLAN_INPUTS),$(LAYOUT)))
$(eval $(call stamp,scan,$(FLOORPLAN) flow/scan_swap.tcl $(FLOW_COMMON),$(LAYOUT)))
$(eval $(call stamp,pdn,$(SCAN) flow/pdn.tcl $(FLOW_COMMON),$(LAYOUT)))
$(eval $(call stamp,global,$(PDN) flow/global_place.tcl flow/spares.tcl $(FLOW_COMMON) $(FUNC_SDC),$(LAYOUT)))
$(eval $(call stamp,stitch,$(GLOBAL) flow/scan_stitch.tcl $(FLOW_COMMON),$(LAYOUT)))
$(eval $(call stamp,place,$(STITCH) flow/place.tcl $(FLOW_COMMON) $(FUNC_SDC),$(LAYOUT)))

$(FLOORPLAN): $(BUILD)/stamps/floorplan.sha
	$(call run,floorplan,$(LAYOUT) flow/floorplan.tcl)
	@cat $(BUILD)/floorplan/floorplan.rpt

$(SCAN): $(BUILD)/stamps/scan.sha
	$(call run,scan,$(LAYOUT) flow/scan_swap.tcl)
	@cat $(BUILD)/scan/scan.rpt

$(PDN): $(BUILD)/stamps/pdn.sha
	$(call run,pdn,$(LAYOUT) flow/pdn.tcl)

$(GLOBAL): $(BUILD)/stamps/global.sha
	$(call run,global,$(LAYOUT) flow/global_place.tcl)

$(STITCH): $(BUILD)/stamps/stitch.sha
	$(call run,stitch,$(LAYOUT) flow/scan_stitch.tcl)
	@grep "^scan_stitch:" $(BUILD)/logs/stitch.log

$(PLACE): $(BUILD)/stamps/place.sha
	$(call run,place,$(LAYOUT) flow/place.tcl)
	@cat $(BUILD)/place/timing.rpt

floorplan: $(FLOORPLAN)
scan:      $(SCAN)
pdn:       $(PDN)
global:    $(GLOBAL)
stitch:    $(STITCH)
place:     $(PLACE)

# -----------------------------------------------------------------------------
# Clock tree, routing, GDS
# -----------------------------------------------------------------------------
CLOCK_COMMON := $(FLOW_COMMON) flow/clock_report.tcl $(FUNC_SDC)
GDS_COMMAND  := $(PYTHON_EXE) flow/gds.py --def $(FINAL) --gds $(GDS) --image $(LAYOUT_PNG)
RC_COMMON    := flow/setup.tcl flow/parasitics.tcl flow/extract.tcl flow/timing.tcl $(SETTINGS_BASE) $(SETTINGS) \
                flow/clock_report.tcl $(FUNC_SDC) $(SHIFT_SDC) $(KIT_INPUTS)

$(eval $(call stamp,cts,$(PLACE) flow/cts.tcl $(CLOCK_COMMON) $(SHIFT_SDC),$(LAYOUT)))
$(eval $(call stamp,global_route,$(CTS) flow/global_route.tcl $(CLOCK_COMMON),$(LAYOUT)))
$(eval $(call stamp,route,$(GROUTE) flow/route.tcl $(CLOCK_COMMON),$(LAYOUT)))
$(eval $(call stamp,route_rc,$(ROUTE) $(RC_COMMON),$(EXTRACTOR) $(LAYOUT)))
$(eval $(call stamp,repair,$(ROUTE_RC) flow/repair.tcl flow/incremental.tcl $(CLOCK_COMMON) $(SHIFT_SDC),$(LAYOUT)))
$(eval $(call stamp,repair_rc,$(REPAIR) $(RC_COMMON),$(EXTRACTOR) $(LAYOUT)))
$(eval $(call stamp,size,$(REPAIR_RC) flow/size.tcl flow/incremental.tcl $(CLOCK_COMMON) $(SHIFT_SDC),$(LAYOUT)))
$(eval $(call stamp,size_rc,$(SIZE) $(RC_COMMON),$(EXTRACTOR) $(LAYOUT)))
$(eval $(call stamp,gds,$(FINAL) flow/gds.py,$(GDS_COMMAND)))

$(CTS): $(BUILD)/stamps/cts.sha
	$(call run,cts,$(LAYOUT) flow/cts.tcl)
	@cat $(BUILD)/cts/timing.rpt $(BUILD)/cts/clock_groups.rpt

$(GROUTE): $(BUILD)/stamps/global_route.sha
	$(call run,global_route,$(LAYOUT) flow/global_route.tcl)
	@cat $(BUILD)/global_route/timing.rpt

$(ROUTE): $(BUILD)/stamps/route.sha
	$(call run,route,$(LAYOUT) flow/route.tcl)
	@cat $(BUILD)/route/route.rpt

# Parasitics as the sign-off command extracts them, and timing with them
# $(call extracted,STAGE)
define extracted
	$(call run,$(1)_rc,env FLOW_STAGE=$(1) $(EXTRACTOR) flow/extract.tcl)
	$(call run,$(1)_timing,env FLOW_STAGE=$(1) $(LAYOUT) flow/timing.tcl)
	@cat $(BUILD)/$(1)/timing.rpt $(BUILD)/$(1)/clock_groups.rpt
endef

$(ROUTE_RC): $(BUILD)/stamps/route_rc.sha
	$(call extracted,route)

$(REPAIR): $(BUILD)/stamps/repair.sha
	$(call run,repair,$(LAYOUT) flow/repair.tcl)
	@cat $(BUILD)/repair/route.rpt

$(REPAIR_RC): $(BUILD)/stamps/repair_rc.sha
	$(call extracted,repair)

$(SIZE): $(BUILD)/stamps/size.sha
	$(call run,size,$(LAYOUT) flow/size.tcl)
	@cat $(BUILD)/size/route.rpt

$(SIZE_RC): $(BUILD)/stamps/size_rc.sha
	$(call extracted,size)

$(GDS): $(BUILD)/stamps/gds.sha $(FINAL_RC)
	@mkdir -p $(BUILD)/gds
	$(call run,gds,$(GDS_COMMAND))
	@grep "^gds:" $(BUILD)/logs/gds.log

cts:          $(CTS)
global_route: $(GROUTE)
route:        $(ROUTE)
repair:       $(REPAIR_RC)
size:         $(SIZE_RC)
gds:          $(GDS)

# The picture of the README
doc/layout.png: $(GDS)
	cp $(LAYOUT_PNG) $@

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
check-floorplan: $(PLACE)
	$(PYTHON) scripts/check_floorplan.py --settings $(SETTINGS) \
	    --floorplan $(SCAN) --placed $(PLACE) --decided $(GLOBAL)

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
	$(call expect_failure,scan_chains_bad,--settings flow/settings.tcl \
	    --floorplan $(SCAN) --placed tests/cases/scan_chains_bad.def,\
	    scan_chains scan_clocks scan_membership scan_chain_ends scan_balance)
	$(call expect_failure,floorplan_compact_bad,--settings flow/settings_compact.tcl \
	    --floorplan tests/cases/floorplan_compact_bad.def --placed tests/cases/floorplan_compact_bad.def,\
	    die_area macro_spacing pin_gap_blockage gap_keepout rows_strapped)

# The spare-cell items must fail on the placed layout with one cluster
# removed, one moved off its grid point, two miswired, one spare flip-flop
# back on the ungated tree and one spare clock gate's enable off its tie-low
# net. Only the compact
# derivative has spare cells, so this runs with its settings and folder
# (flow/compact.mk).
check-spares-selftest: $(PLACE)
	@mkdir -p $(BUILD)/selftest
	$(PYTHON) tests/cases/spares_bad.py $(PLACE) $(BUILD)/selftest/spares_bad.def
	$(call expect_failure,spares_bad,--settings $(SETTINGS) \
	    --floorplan $(SCAN) --placed $(BUILD)/selftest/spares_bad.def,\
	    spare_clusters spare_grid spare_clocks spare_flop_ties spare_ties spare_gate_enables)

# Clock insertion and skew by sink group, from the routed design's report.
# A design whose capture rows lead gives their range in CHECK_CLOCKS_OPTIONS.
CHECK_CLOCKS_OPTIONS ?=
check-clocks: $(FINAL_RC)
	$(PYTHON) scripts/check_clocks.py $(CHECK_CLOCKS_OPTIONS) $(BUILD)/$(FINAL_STAGE)/clock_groups.rpt

check-clocks-selftest:
	@mkdir -p $(BUILD)/logs
	@if $(PYTHON) scripts/check_clocks.py tests/cases/clock_groups_bad.rpt > $(BUILD)/logs/clocks_selftest.log; then \
	    echo "check-clocks-selftest: the bad report passed"; exit 1; fi
	@grep -q "FAIL  lead slow" $(BUILD)/logs/clocks_selftest.log && grep -q "FAIL  skew slow  registers" $(BUILD)/logs/clocks_selftest.log \
	    || { echo "check-clocks-selftest: the bad report failed on other items"; exit 1; }
	@echo "check-clocks-selftest: the bad report failed as it must"
	@if $(PYTHON) scripts/check_clocks.py --capture-lead 0.40 0.70 0.15 0.35 tests/cases/clock_groups_capture_bad.rpt \
	        > $(BUILD)/logs/clocks_capture_selftest.log; then \
	    echo "check-clocks-selftest: the bad capture lead passed"; exit 1; fi
	@grep -q "FAIL  lead slow  capture_rows" $(BUILD)/logs/clocks_capture_selftest.log && \
	    grep -q "FAIL  lead fast  capture_rows" $(BUILD)/logs/clocks_capture_selftest.log \
	    || { echo "check-clocks-selftest: the bad capture lead failed on other items"; exit 1; }
	@echo "check-clocks-selftest: the bad capture lead failed as it must"

# The first placement stage must stop on a constraint that names nothing and
# on an output without a delay. It stops before global placement, in a
# scratch folder that reads the grid stage of the build.
# $(call expect_stage_failure,CASE,MESSAGE)
define expect_stage_failure
	@rm -rf $(BUILD)/selftest/$(1) && mkdir -p $(BUILD)/selftest/$(1)
	@ln -s $(abspath $(BUILD)/pdn) $(BUILD)/selftest/$(1)/pdn
	@if FLOW_RESULTS=$(BUILD)/selftest/$(1) FLOW_SDC=tests/cases/$(1).sdc \
	        $(LAYOUT) flow/global_place.tcl > $(BUILD)/selftest/$(1).log 2>&1; then \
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

# The placed netlist against the RTL, in functional mode.
equiv: $(PLACE)
	$(call run,equiv,$(EQUIV) --folder $(BUILD)/equiv/place --netlist $(PLACED_NET) --hints $(EQUIV_HINTS) $(RTL))
	@tail -n 1 $(BUILD)/logs/equiv.log

# The netlist of the last stage against the RTL, for a design whose last
# stage changes cells after the placed netlist was proved.
equiv-final: $(FINAL_RC)
	$(call run,equiv_final,$(EQUIV) --folder $(BUILD)/equiv/$(FINAL_STAGE) --netlist $(BUILD)/$(FINAL_STAGE)/$(DESIGN).v \
	    --hints $(EQUIV_HINTS) $(RTL))
	@tail -n 1 $(BUILD)/logs/equiv_final.log

# Hold buffers of the last stage on paths under the sizing stage's setup stop
HOLD_SETUP_BOUND ?= 0.30

run-hold-setup: $(FINAL_RC) scripts/hold_setup.tcl
	$(call run,hold_setup,env FLOW_STAGE=$(FINAL_STAGE) HOLD_SETUP_BOUND=$(HOLD_SETUP_BOUND) \
	    HOLD_SETUP_REPORT=$(BUILD)/$(FINAL_STAGE)/hold_setup.rpt $(LAYOUT) scripts/hold_setup.tcl)
	@cat $(BUILD)/$(FINAL_STAGE)/hold_setup.rpt

# SRAM read arcs of the last stage: each capture flip-flop within reach of
# its macro pin, with wire and buffers under the bound and no setup miss
SRAM_ARCS_WIRE_NS   ?= 0.30
SRAM_ARCS_LENGTH_UM ?= 150

run-sram-arcs: $(FINAL_RC) scripts/sram_arcs.tcl
	@mkdir -p $(BUILD)/logs
	env FLOW_STAGE=$(FINAL_STAGE) SRAM_ARCS_WIRE_NS=$(SRAM_ARCS_WIRE_NS) SRAM_ARCS_LENGTH_UM=$(SRAM_ARCS_LENGTH_UM) \
	    SRAM_ARCS_REPORT=$(BUILD)/$(FINAL_STAGE)/sram_arcs.rpt $(LAYOUT) scripts/sram_arcs.tcl > $(BUILD)/logs/sram_arcs.log 2>&1; \
	    status=$$?; cat $(BUILD)/$(FINAL_STAGE)/sram_arcs.rpt; tail -n 1 $(BUILD)/logs/sram_arcs.log; exit $$status

# The check must find two swapped outputs. It is not part of ci, because
# the search for a difference takes about two minutes.
equiv-selftest: $(PLACE)
	$(call run,equiv_selftest,$(EQUIV) --folder $(BUILD)/equiv/selftest --netlist $(PLACED_NET) \
	    --hints $(EQUIV_HINTS) --edit tests/cases/equiv_swapped_outputs.sed --expect-difference $(RTL))
	@tail -n 1 $(BUILD)/logs/equiv_selftest.log

# Flow through placement with its constraint, macro and grid checks, the
# early sign-off run on the placed layout, the floorplan and scan check, and
# equivalence of the placed netlist.
include scripts/checks.mk
include eco/eco.mk
include scripts/eco_checks.mk
include scripts/congestion.mk
include scripts/views.mk
include scripts/docs.mk
include flow/compact.mk
include flow/compact_125.mk
include eco/revb/revb.mk
include eco/revb/layout.mk
include llid1024/llid1024.mk
include flow/llid1024.mk
include eco/revb1024/sources.mk
include eco/revb1024/bench.mk
include eco/revb1024/layout.mk
include scripts/refusal.mk

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# The specification's function checks on the sources: locked limits, design
# description, every testbench run, coverage and the mutants.
function:
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function

# The seven designs, each with the whole sign-off of its routed layout and
# the project's own checks of what the sign-off command does not measure.
# make -k runs them all.
signoff: signoff-frozen signoff-eco signoff-compact signoff-compact-b signoff-compact-125 signoff-llid1024 \
    signoff-revb1024

signoff-frozen: signoff-block check-floorplan check-clocks scan-sim xsim idle-power

signoff-block: gds
	signoff run $(SIGNOFF) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)

# The post-ECO design is checked as the frozen one, with its own folders and
# the updated extraction rules.
ECO_CHECKS := CHECKS_FLOW=$(ECO) CHECKS_STAGE=repair CHECKS_CHAINS=$(BUILD)/stitch/chains.txt \
              CHECKS_SYNTH=$(NETLIST) CHECKS_BUILD=build/checks/eco CHECKS_RULES=$(KIT)/IHP_rcx_patterns.rules

signoff-eco: signoff-eco-block check-eco check-eco-floorplan check-eco-clocks
	$(MAKE) scan-sim xsim idle-power $(ECO_CHECKS)

signoff-eco-block: eco
	signoff run signoff/$(DESIGN)_eco.toml $(SIGNOFF_FLAGS) --out build/signoff/eco

check-eco-floorplan: $(ECO_REPAIR)
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
	    --floorplan $(SCAN) --placed $(ECO_REPAIR)

check-eco-clocks: $(ECO_REPAIR_RC)
	$(PYTHON) scripts/check_clocks.py $(ECO)/repair/clock_groups.rpt

# The whole sign-off with the release bars of the sign-off command on the
# seven designs, where nothing may be open, and every own check.
release:
	$(MAKE) -k signoff SIGNOFF_FLAGS=--release

# The kit's extra DRC rules, which the routine runs leave out, once on each
# design's GDS, from copies of the configurations that turn them on.
EXTRA_RULES := build/config

# $(call drc_extra,CONFIGURATION,OUT)
define drc_extra
	@mkdir -p $(EXTRA_RULES)
	@sed 's/^extra_rules = false/extra_rules = true/' signoff/$(DESIGN).common.toml > $(EXTRA_RULES)/$(DESIGN).common.toml
	@grep -q '^extra_rules = true' $(EXTRA_RULES)/$(DESIGN).common.toml
	@sed 's|signoff/$(DESIGN).common.toml|$(EXTRA_RULES)/$(DESIGN).common.toml|' signoff/$(1).toml > $(EXTRA_RULES)/$(1).toml
	signoff run $(EXTRA_RULES)/$(1).toml --only drc --out build/signoff/$(2)
endef

drc-extra-frozen: gds
	$(call drc_extra,$(DESIGN),drc_extra_frozen)

drc-extra-eco: eco
	$(call drc_extra,$(DESIGN)_eco,drc_extra_eco)

# Every testbench run on the RTL with the probes bound into its units, and
# the mutants that the probes must catch
probes:
	$(MAKE) -f tests/bench.mk bench BENCH_DIR=build/tb_probes

# The runs that hold the cases of settings written against work in flight
# must fail on the RTL from before their mend.
bench-selftest:
	$(MAKE) -f tests/bench.mk bench-selftest

probes-selftest:
	$(MAKE) -f tests/probes.mk probes-selftest

# One-line RTL faults that the bench must show at the ports, with the RTL's
# assertions off
faults-selftest:
	$(MAKE) -f tests/faults.mk faults-selftest

ci: function probes probes-selftest faults-selftest bench-selftest place early check-floorplan check-floorplan-selftest check-constraints-selftest \
    check-clocks-selftest check-eco-selftest kit-update-selftest equiv \
    compact-place compact-early compact-check-floorplan compact-check-floorplan-selftest compact-equiv \
    compact-b-ci compact-125-place compact-125-early compact-125-check-floorplan compact-125-check-floorplan-selftest \
    compact-125-equiv \
    revb1024-function revb1024-bench-selftest revb1024-window-a llid1024-place llid1024-early llid1024-equiv \
    llid1024-check-floorplan llid1024-check-floorplan-selftest refusal-rate-selftest refusal-fill-check \
    check-docs check-docs-selftest

# -----------------------------------------------------------------------------
# Other
# -----------------------------------------------------------------------------
model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)

FORCE:
