# -----------------------------------------------------------------------------
# views.mk : hand-off views of each design
# -----------------------------------------------------------------------------

views_default_goal := $(.DEFAULT_GOAL)

VIEWS_BUILD      := build/views
VIEWS_THREADS    ?= 4
VIEWS_PYTHON     ?= $(PYTHON_EXE)
VIEWS_OPENROAD   ?= openroad -no_splash -exit
VIEWS_STA        ?= sta -no_splash -exit

VIEWS_DESIGN     := mpcp_dba
VIEWS_MODES      := func shift
VIEWS_MACROS     ?= RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

# The corners run from the slowest to the fastest. Each SPEF is the one
# extraction with its capacitance unit scaled, as the sign-off command does.
VIEWS_CORNERS    := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_SDC_CORNER := slow_1p08V_125C

# Models of each mode. Scan shift is closed at the slow and fast corners.
VIEWS_MODEL_CORNERS_func  := $(VIEWS_CORNERS)
VIEWS_MODEL_CORNERS_shift := slow_1p08V_125C fast_1p32V_m40C

# The functional models keep the file names of the first release.
# $(call views_model_name,MODE,CORNER)
views_model_name = $(VIEWS_DESIGN)$(if $(filter-out func,$(1)),_$(1))_$(2)

# Comparison of the models with the full design: the largest difference
# without derates, and the block's OCV in constraints/*.sdc, which the models
# leave to the chip
VIEWS_ARC_LIMIT  := 0.010
VIEWS_OCV        := 0.05

# corner                          capacitance scale
views_scale_slow_1p08V_125C       := 1.12
views_scale_typ_1p20V_25C         := 1
views_scale_fast_1p32V_m40C       := 0.88

# The SRAMs' fast view is characterized at -55 C.
views_sram_corner_slow_1p08V_125C := slow_1p08V_125C
views_sram_corner_typ_1p20V_25C   := typ_1p20V_25C
views_sram_corner_fast_1p32V_m40C := fast_1p32V_m55C

VIEWS_SPEF_CORNERS = $(foreach corner,$(VIEWS_CORNERS),$(corner) $(views_scale_$(corner)))

# -----------------------------------------------------------------------------
# Designs
# -----------------------------------------------------------------------------
# Each design is read from the folder of its last layout stage, which holds
# the database and its DEF, and from its merged GDS. The ECO design takes
# the cell Liberty, technology LEF and extraction rules of the updated kit.
# An empty cell folder means the kit's own cell views, and an empty settings
# file the flow's own. The allowances name known pessimistic differences of a
# model as MODE/PORT:FIGURE:NS (runs/views.rst).
FROZEN_FLOW_STAGE ?= build/flow/repair
FROZEN_GDS        ?= build/flow/gds/$(VIEWS_DESIGN).gds
FROZEN_RULES      ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
FROZEN_TECH_LEF   ?= $(call views_kit_file,lef,sg13g2_tech.lef)
FROZEN_CELL_LIBS  ?=
FROZEN_SETTINGS   ?=
FROZEN_ARC_ALLOW  ?= func/rx_valid:hold:0.040

ECO_FLOW_STAGE    ?= build/eco/flow/repair
ECO_GDS           ?= build/eco/gds/$(VIEWS_DESIGN).gds
ECO_KIT           ?= build/eco/kit
ECO_RULES         ?= $(ECO_KIT)/IHP_rcx_patterns.rules
ECO_TECH_LEF      ?= $(ECO_KIT)/lef/sg13g2_tech.lef
ECO_CELL_LIBS     ?= $(ECO_KIT)/lib
ECO_SETTINGS      ?=
ECO_ARC_ALLOW     ?= func/rx_valid:hold:0.040

# The compact derivative is laid out with its own settings on the updated kit.
COMPACT_FLOW_STAGE ?= build/compact/size
COMPACT_GDS        ?= build/compact/gds/$(VIEWS_DESIGN).gds
COMPACT_KIT        ?= $(ECO_KIT)
COMPACT_RULES      ?= $(COMPACT_KIT)/IHP_rcx_patterns.rules
COMPACT_TECH_LEF   ?= $(COMPACT_KIT)/lef/sg13g2_tech.lef
COMPACT_CELL_LIBS  ?= $(COMPACT_KIT)/lib
COMPACT_SETTINGS   ?= flow/settings_compact.tcl
COMPACT_ARC_ALLOW  ?=

# The 125 MHz grade: revision A's outline and pins, its own layout, and
# constraints read at its own core period.
COMPACT_125_FLOW_STAGE ?= build/compact_125/size
COMPACT_125_GDS        ?= build/compact_125/gds/$(VIEWS_DESIGN).gds
COMPACT_125_ARC_ALLOW  ?= func/tx_data[0]:early:0.020 shift/tx_data[0]:early:0.020
COMPACT_125_PERIOD_NS  ?= 8.000

# The 1,024-LLID derivative: its own layout on the 1,024-word SRAMs
LLID1024_FLOW_STAGE ?= build/llid1024/flow/size
LLID1024_GDS        ?= build/llid1024/flow/gds/$(VIEWS_DESIGN).gds
LLID1024_ARC_ALLOW  ?=
LLID1024_VIEWS_MACROS := RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist

# Revision B of the 1,024-LLID derivative: the derivative's layout with the
# functional ECO, read from its final stage (eco/revb1024/layout.mk)
REVB1024_FLOW_STAGE ?= build/revb1024/flow/final
REVB1024_VIEWS_GDS  ?= build/revb1024/flow/final/$(VIEWS_DESIGN).gds
REVB1024_ARC_ALLOW  ?=

# Revision B of the derivative: revision A's layout with the metal-only
# change, read from its final stage (eco/revb/layout.mk).
COMPACT_B_FLOW_STAGE ?= build/compact_b/final
COMPACT_B_GDS        ?= build/compact_b/final/$(VIEWS_DESIGN).gds
COMPACT_B_ARC_ALLOW  ?=

# The frozen design's DEF and GDS are targets of the flow, so make brings
# them up to date first. The ECO design's are targets only where the ECO's
# make include comes first, and are otherwise only checked for. The compact
# derivative's are brought up to date by its own make run.
FROZEN_TARGETS    ?= $(FROZEN_FLOW_STAGE)/$(VIEWS_DESIGN).def $(FROZEN_GDS)
ECO_TARGETS       ?= $(if $(ECO_REPAIR),$(ECO_REPAIR) $(ECO_GDS))
COMPACT_TARGETS   ?= compact-gds
COMPACT_B_TARGETS ?= compact-b-layout
COMPACT_125_TARGETS ?= compact-125-gds
LLID1024_TARGETS_VIEWS ?= llid1024-gds
REVB1024_TARGETS_VIEWS ?= revb1024-layout

# -----------------------------------------------------------------------------
# Kit views
# -----------------------------------------------------------------------------
# Views are taken as the flow takes them: the platform's copy where there is
# one, else the kit's. A view found in neither keeps a name that the input
# check reports.
VIEWS_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
VIEWS_KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# $(call views_kit_file,KIND,NAME)
views_kit_file = $(or $(firstword $(wildcard $(VIEWS_PLATFORM)/$(1)/$(2) $(VIEWS_KIT)/sg13g2_stdcell/$(1)/$(2) \
    $(VIEWS_KIT)/sg13g2_sram/$(1)/$(2))),missing-kit-view/$(1)/$(2))

# A design on other SRAMs names their masters in MACROS; empty takes
# VIEWS_MACROS.
# $(call views_libs,CORNER,CELL_FOLDER,MACROS)
views_libs = $(if $(strip $(2)),$(strip $(2))/sg13g2_stdcell_$(1).lib,\
    $(call views_kit_file,lib,sg13g2_stdcell_$(1).lib)) \
    $(foreach macro,$(or $(strip $(3)),$(VIEWS_MACROS)),$(call views_kit_file,lib,$(macro)_$(views_sram_corner_$(1)).lib))

# $(call views_lefs,TECH_LEF,MACROS)
views_lefs = $(1) $(call views_kit_file,lef,sg13g2_stdcell.lef) \
    $(foreach macro,$(or $(strip $(2)),$(VIEWS_MACROS)),$(call views_kit_file,lef,$(macro).lef))

# $(call views_all_libs,CELL_FOLDER,MACROS)
views_all_libs = $(foreach corner,$(VIEWS_CORNERS),$(call views_libs,$(corner),$(1),$(2)))

# Libraries of every corner for the reader, as a Tcl dictionary
# $(call views_libraries,CELL_FOLDER,MACROS)
views_libraries = $(foreach corner,$(VIEWS_CORNERS),$(corner) {$(call views_libs,$(corner),$(1),$(2))})

.PHONY: views views-check views-check-selftest FORCE

# Each step runs on VIEWS_THREADS threads, so the steps run one at a time.
.NOTPARALLEL: views views-check views-frozen views-eco views-check-frozen views-check-eco \
    views-compact views-check-compact views-compact_b views-check-compact_b views-check-revisions \
    views-compact_125 views-check-compact_125 views-check-grade views-llid1024 views-check-llid1024 \
    views-revb1024 views-check-revb1024 views-check-revisions-1024

views: views-frozen views-eco views-compact views-compact_b views-compact_125 views-llid1024 views-revb1024

views-check: views-check-frozen views-check-eco views-check-compact views-check-compact_b views-check-revisions \
    views-check-compact_125 views-check-grade views-check-llid1024 views-check-revb1024 views-check-revisions-1024

# A metal-only change leaves the block's outline, pins and blockages as
# they were: revision B's abstract must be revision A's, byte for byte.
views-check-revisions: views-compact views-compact_b
	@cmp $(VIEWS_BUILD)/compact/$(VIEWS_DESIGN).lef $(VIEWS_BUILD)/compact_b/$(VIEWS_DESIGN).lef || { \
	    diff $(VIEWS_BUILD)/compact/$(VIEWS_DESIGN).lef $(VIEWS_BUILD)/compact_b/$(VIEWS_DESIGN).lef | head -n 20; \
	    echo "views-check-revisions: FAIL revision B's LEF differs from revision A's"; exit 1; }
	@echo "views-check-revisions: revision B's LEF equals revision A's"

# The derivative's revision B keeps revision A's outline, pins and
# obstructions. The pins' antenna figures follow the wiring behind them,
# which the ECO changes, so their difference is printed and not held.
views-check-revisions-1024: views-llid1024 views-revb1024
	$(VIEWS_PYTHON) scripts/views_check.py lef-compare --reference $(VIEWS_BUILD)/llid1024/$(VIEWS_DESIGN).lef \
	    --lef $(VIEWS_BUILD)/revb1024/$(VIEWS_DESIGN).lef

# The grade takes the same die slot: its outline, pins and obstructions must
# be revision A's. The pins' antenna figures follow each layout's own wiring
# behind the pins, so their difference is printed and not held.
views-check-grade: views-compact views-compact_125
	$(VIEWS_PYTHON) scripts/views_check.py lef-compare --reference $(VIEWS_BUILD)/compact/$(VIEWS_DESIGN).lef \
	    --lef $(VIEWS_BUILD)/compact_125/$(VIEWS_DESIGN).lef

FORCE:

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
# Runs a step with its log in the design's folder, and shows the end of the
# log on failure.
# $(call views_run,DESIGN,STEP,COMMAND)
define views_run
	@mkdir -p $(VIEWS_BUILD)/$(1)/logs
	@echo "views-$(1): $(2)"
	@$(3) > $(VIEWS_BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -n 30 $(VIEWS_BUILD)/$(1)/logs/$(2).log; \
	    echo "views-$(1): $(2) failed, see $(VIEWS_BUILD)/$(1)/logs/$(2).log"; exit 1; }
endef

# Runs a reader and prints its verdicts, as one shell command. A reader
# fails on its own FAIL lines, on an exit other than 0 and on any warning of
# the tool, except those that match ALLOWED.
# $(call views_reader,LOG,COMMAND,ALLOWED)
views_reader = mkdir -p $(dir $(1)); $(2) > $(1) 2>&1; status=$$?; \
    grep '^views_read: \(PASS\|FAIL\)' $(1); \
    warnings=$$(grep -i '^\[\?warning' $(1) | grep -v -e '$(or $(3),^$$)' | head -n 5); \
    if [ -n "$$warnings" ]; then echo "$$warnings"; echo "FAIL: warnings in $(1)"; exit 1; fi; \
    if [ $$status -ne 0 ] || ! grep -q '^views_read: .* done$$' $(1); then \
        tail -n 20 $(1); echo "FAIL: see $(1)"; exit 1; fi

# The netlist with supply pins is read by the timer, which knows no supply
# pins of the cells.
VIEWS_SUPPLY_WARNING := port \(VDD\|VSS\|VDD!\|VSS!\|VDDARRAY!\) not found

# -----------------------------------------------------------------------------
# Views of one design
# -----------------------------------------------------------------------------
# The stamp holds the hash of the design's layout, the kit views, the
# constraints and the scripts, and is rewritten only when that hash changes.
# A missing input stops the design's views with its name.
# ABSTRACT is "blocked" for a design whose revisions share one abstract
# (flow/views.tcl), else empty. PERIOD is the core period in ns of a faster
# grade, else empty. MACROS names the SRAM masters of a design on other
# SRAMs, else empty.
# $(call views_design,DESIGN,STAGE,GDS,RULES,TECH_LEF,CELL_FOLDER,TARGETS,SETTINGS,ALLOW,ABSTRACT,PERIOD,MACROS)
define views_design
views_$(1)_cells  := $(6)
views_$(1)_macros := $(12)
views_$(1)_allow  := $(9)
views_$(1)_out    := $(VIEWS_BUILD)/$(1)
views_$(1)_view   := $(VIEWS_BUILD)/$(1)/$(VIEWS_DESIGN)
views_$(1)_odb    := $(2)/$(VIEWS_DESIGN).odb
views_$(1)_def    := $(2)/$(VIEWS_DESIGN).def
views_$(1)_lefs    = $$(call views_lefs,$(5),$(12))
views_$(1)_libs    = $$(call views_libraries,$$(views_$(1)_cells),$(12))
views_$(1)_inputs  = $$(views_$(1)_odb) $$(views_$(1)_def) $(3) $(4) $$(views_$(1)_lefs) \
    $$(call views_all_libs,$$(views_$(1)_cells),$(12)) flow/views.tcl $(or $(8),flow/settings.tcl) \
    $$(foreach mode,$$(VIEWS_MODES),constraints/$$(VIEWS_DESIGN).$$(mode).sdc)
views_$(1)_env     = $(if $(8),,-u FLOW_SETTINGS) $(if $(strip $(11)),,-u CORE_PERIOD_NS) \
    $(if $(8),FLOW_SETTINGS=$(8)) $(if $(strip $(11)),CORE_PERIOD_NS=$(strip $(11))) VIEWS_OUT=$$(views_$(1)_out) \
    VIEWS_THREADS=$$(VIEWS_THREADS)
views_$(1)_stamp  := $(VIEWS_BUILD)/stamps/$(1).sha

$$(views_$(1)_stamp): $(7) FORCE
	@for file in $$(views_$(1)_inputs); do \
	    test -f $$$$file || { echo "views-$(1): FAIL no $$$$file, an input of the $(1) views"; exit 1; }; done
	@mkdir -p $$(@D)
	@{ cat $$(views_$(1)_inputs); echo '$$(VIEWS_SPEF_CORNERS) $$(VIEWS_OPENROAD) $$(LAYOUT)$(if $(strip $(11)), period $(strip $(11)))'; \
	    echo '$$(TOOL_VERSIONS)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "views-$(1): inputs changed"; fi

# Parasitics, one SPEF a corner
views_$(1)_spefs := $$(foreach corner,$$(VIEWS_CORNERS),$$(views_$(1)_out)/$$(VIEWS_DESIGN)_$$(corner).spef)

$$(views_$(1)_spefs) &: $$(views_$(1)_stamp)
	$$(call views_run,$(1),parasitics,env $$(views_$(1)_env) VIEWS_STEP=parasitics VIEWS_RULES=$(4) \
	    VIEWS_SPEF_CORNERS="$$(VIEWS_SPEF_CORNERS)" VIEWS_LEFS="$$(views_$(1)_lefs)" VIEWS_DEF=$$(views_$(1)_def) \
	    $$(VIEWS_OPENROAD) flow/views.tcl)

# Stand-alone constraints of each mode, and the copy that the model reads
$$(foreach mode,$$(VIEWS_MODES),$$(eval $$(call views_mode,$(1),$$(mode))))

# Abstract and netlists
views_$(1)_abstract := $$(views_$(1)_out)/$$(VIEWS_DESIGN).lef $$(views_$(1)_out)/$$(VIEWS_DESIGN).v \
    $$(views_$(1)_out)/$$(VIEWS_DESIGN).pg.v $$(views_$(1)_out)/work/die.txt

$$(views_$(1)_abstract) &: $$(views_$(1)_stamp)
	$$(call views_run,$(1),abstract,env $$(views_$(1)_env) VIEWS_STEP=abstract VIEWS_DB=$$(views_$(1)_odb) \
	    VIEWS_ABSTRACT=$(or $(10),plain) VIEWS_LEFS="$$(views_$(1)_lefs)" VIEWS_DEF=$$(views_$(1)_def) \
	    $$(LAYOUT) flow/views.tcl)

# Timing models, one session a mode and corner
views_$(1)_models := $$(foreach mode,$$(VIEWS_MODES),$$(foreach corner,$$(VIEWS_MODEL_CORNERS_$$(mode)),\
    $$(views_$(1)_out)/$$(call views_model_name,$$(mode),$$(corner)).lib))

$$(foreach mode,$$(VIEWS_MODES),$$(foreach corner,$$(VIEWS_MODEL_CORNERS_$$(mode)),\
    $$(eval $$(call views_model,$(1),$$(mode),$$(corner)))))

# GDS
$$(views_$(1)_out)/$$(VIEWS_DESIGN).gds: $$(views_$(1)_stamp)
	@mkdir -p $$(@D)
	cp $(3) $$@

views_$(1)_files := $$(views_$(1)_out)/$$(VIEWS_DESIGN).gds $$(views_$(1)_abstract) $$(views_$(1)_models) \
    $$(views_$(1)_spefs) $$(foreach mode,$$(VIEWS_MODES),$$(views_$(1)_out)/$$(VIEWS_DESIGN).$$(mode).sdc)

.PHONY: views-$(1) views-check-$(1)
views-$(1): $$(views_$(1)_files)
	@echo "views-$(1): $$(words $$(views_$(1)_files)) files in $$(views_$(1)_out)"

# Checks: content, one reading by each tool that integration uses, and the
# port timing of each model against the full design's
views-check-$(1): views-$(1)
	@mkdir -p $$(views_$(1)_out)/check
	$$(VIEWS_PYTHON) scripts/views_check.py --design $$(VIEWS_DESIGN) --die $$(views_$(1)_out)/work/die.txt \
	    --gds $$(views_$(1)_view).gds --lef $$(views_$(1)_view).lef \
	    --netlist $$(views_$(1)_view).v --supply-netlist $$(views_$(1)_view).pg.v \
	    --sdc $$(foreach mode,$$(VIEWS_MODES),$$(mode)=$$(views_$(1)_view).$$(mode).sdc) \
	    --spef $$(foreach corner,$$(VIEWS_CORNERS),$$(corner)=$$(views_$(1)_view)_$$(corner).spef) \
	    --scale $$(foreach corner,$$(VIEWS_CORNERS),$$(corner)=$$(views_scale_$$(corner))) \
	    --liberty $$(foreach mode,$$(VIEWS_MODES),$$(foreach corner,$$(VIEWS_MODEL_CORNERS_$$(mode)),\
	        $$(if $$(filter-out func,$$(mode)),$$(mode):)$$(corner)=$$(views_$(1)_out)/$$(call views_model_name,$$(mode),$$(corner)).lib))
	@$$(call views_reader,$$(views_$(1)_out)/check/abstract.log,env VIEWS_READ=abstract \
	    VIEWS_FOLDER=$$(views_$(1)_out) VIEWS_TECH_LEF=$(5) VIEWS_LEF=$$(views_$(1)_view).lef \
	    $$(VIEWS_OPENROAD) scripts/views_read.tcl)
	@$$(call views_reader,$$(views_$(1)_out)/check/supply.log,env VIEWS_READ=supply \
	    VIEWS_FOLDER=$$(views_$(1)_out) VIEWS_CORNER=$$(VIEWS_SDC_CORNER) VIEWS_LIBRARIES="$$(views_$(1)_libs)" \
	    $$(VIEWS_STA) scripts/views_read.tcl,$$(VIEWS_SUPPLY_WARNING))
	@$$(foreach mode,$$(VIEWS_MODES),$$(foreach corner,$$(VIEWS_CORNERS),\
	    ( $$(call views_timing,$$(views_$(1)_out),$$(mode),$$(corner),$$(views_$(1)_cells),$$(views_$(1)_macros)) ) &&)) true
	@$$(foreach mode,$$(VIEWS_MODES),( $$(call views_reader,$$(views_$(1)_out)/check/models_$$(mode).log,\
	    env VIEWS_READ=models VIEWS_FOLDER=$$(views_$(1)_out) VIEWS_MODELS="$$(foreach corner,\
	    $$(VIEWS_MODEL_CORNERS_$$(mode)),$$(call views_model_name,$$(mode),$$(corner)))" \
	    $$(VIEWS_STA) scripts/views_read.tcl) ) &&) true
	@$$(foreach mode,$$(VIEWS_MODES),$$(foreach corner,$$(VIEWS_MODEL_CORNERS_$$(mode)),\
	    ( $$(call views_compare,$(1),$$(mode),$$(corner)) ) &&)) true
	@echo "views-check-$(1): every view read, see $$(views_$(1)_out)/check/arcs_*.txt"
endef

# $(call views_mode,DESIGN,MODE)
define views_mode
$$(views_$(1)_out)/$$(VIEWS_DESIGN).$(2).sdc $$(views_$(1)_out)/work/$$(VIEWS_DESIGN).$(2).model.sdc \
        $$(views_$(1)_out)/work/$$(VIEWS_DESIGN).$(2).derates.sdc &: \
        $$(views_$(1)_out)/$$(VIEWS_DESIGN)_$$(VIEWS_SDC_CORNER).spef
	$$(call views_run,$(1),constraints_$(2),env $$(views_$(1)_env) VIEWS_STEP=constraints VIEWS_MODE=$(2) \
	    VIEWS_CORNER=$$(VIEWS_SDC_CORNER) VIEWS_SDC=constraints/$$(VIEWS_DESIGN).$(2).sdc \
	    VIEWS_LIBS="$$(call views_libs,$$(VIEWS_SDC_CORNER),$$(views_$(1)_cells),$$(views_$(1)_macros))" VIEWS_LEFS="$$(views_$(1)_lefs)" \
	    VIEWS_DEF=$$(views_$(1)_def) $$(VIEWS_OPENROAD) flow/views.tcl)
endef

# $(call views_model,DESIGN,MODE,CORNER)
define views_model
$$(views_$(1)_out)/$$(call views_model_name,$(2),$(3)).lib: $$(views_$(1)_out)/work/$$(VIEWS_DESIGN).$(2).model.sdc \
        $$(views_$(1)_out)/$$(VIEWS_DESIGN)_$(3).spef
	$$(call views_run,$(1),model_$(2)_$(3),env $$(views_$(1)_env) VIEWS_STEP=model VIEWS_MODE=$(2) VIEWS_CORNER=$(3) \
	    VIEWS_LIBS="$$(call views_libs,$(3),$$(views_$(1)_cells),$$(views_$(1)_macros))" VIEWS_DB=$$(views_$(1)_odb) $$(LAYOUT) flow/views.tcl)
endef

# One mode at one corner in the timer. The SDCs hold the spare clock gates'
# tied-low enables at 1 (their reason is in the SDC), which the timer notes
# against the tie cells' value; that note alone is allowed.
VIEWS_SPARE_ENABLE_WARNING := propagated logic value 0 differs from constraint value of 1 on pin spare_cg_[a-z_]*/GATE\.$$

# $(call views_timing,FOLDER,MODE,CORNER,CELL_FOLDER,MACROS)
views_timing = $(call views_reader,$(1)/check/timing_$(2)_$(3).log,env VIEWS_READ=timing VIEWS_FOLDER=$(1) \
    VIEWS_MODE=$(2) VIEWS_CORNER=$(3) VIEWS_LIBRARIES="$(call views_libraries,$(4),$(5))" \
    $(VIEWS_STA) scripts/views_read.tcl,$(VIEWS_SPARE_ENABLE_WARNING))

# The full design's ports, then the model's in its wrapper, each in a session
# of its own, compared without derates and with the block's OCV
# $(call views_compare,DESIGN,MODE,CORNER)
views_compare = $(call views_reader,$(views_$(1)_out)/check/ports_$(2)_$(3).log,env VIEWS_READ=ports \
    VIEWS_FOLDER=$(views_$(1)_out) VIEWS_MODE=$(2) VIEWS_CORNER=$(3) VIEWS_LIBRARIES="$(views_$(1)_libs)" \
    $(VIEWS_STA) scripts/views_read.tcl,$(VIEWS_SPARE_ENABLE_WARNING)); \
    $(call views_reader,$(views_$(1)_out)/check/model_$(2)_$(3).log,env VIEWS_READ=model \
    VIEWS_FOLDER=$(views_$(1)_out) VIEWS_MODE=$(2) VIEWS_CORNER=$(3) $(VIEWS_STA) scripts/views_read.tcl); \
    $(call views_arcs,$(views_$(1)_out)/check,$(2),$(3),,$(views_$(1)_allow)); \
    $(call views_arcs,$(views_$(1)_out)/check,$(2),$(3),_ocv,$(views_$(1)_allow))

# $(call views_arcs,FOLDER,MODE,CORNER,SUFFIX,ALLOW)
views_arcs = $(VIEWS_PYTHON) scripts/views_arcs.py --design $(1)/ports_design_$(2)_$(3)$(4).rpt \
    --model $(1)/ports_model_$(2)_$(3)$(4).rpt --title "$(2) mode at $(3)$(if $(4), with OCV)" \
    --limit $(VIEWS_ARC_LIMIT) $(if $(4),--derate $(VIEWS_OCV)) \
    $(if $(filter $(2)/%,$(5)),--allow $(patsubst $(2)/%,%,$(filter $(2)/%,$(5)))) \
    > $(1)/arcs_$(2)_$(3)$(4).txt || { cat $(1)/arcs_$(2)_$(3)$(4).txt; exit 1; }; \
    tail -n 1 $(1)/arcs_$(2)_$(3)$(4).txt

$(eval $(call views_design,frozen,$(FROZEN_FLOW_STAGE),$(FROZEN_GDS),$(FROZEN_RULES),$(FROZEN_TECH_LEF),\
    $(FROZEN_CELL_LIBS),$(FROZEN_TARGETS),$(FROZEN_SETTINGS),$(FROZEN_ARC_ALLOW)))
$(eval $(call views_design,eco,$(ECO_FLOW_STAGE),$(ECO_GDS),$(ECO_RULES),$(ECO_TECH_LEF),$(ECO_CELL_LIBS),\
    $(ECO_TARGETS),$(ECO_SETTINGS),$(ECO_ARC_ALLOW)))
$(eval $(call views_design,compact,$(COMPACT_FLOW_STAGE),$(COMPACT_GDS),$(COMPACT_RULES),$(COMPACT_TECH_LEF),\
    $(COMPACT_CELL_LIBS),$(COMPACT_TARGETS),$(COMPACT_SETTINGS),$(COMPACT_ARC_ALLOW),blocked))
$(eval $(call views_design,compact_b,$(COMPACT_B_FLOW_STAGE),$(COMPACT_B_GDS),$(COMPACT_RULES),$(COMPACT_TECH_LEF),\
    $(COMPACT_CELL_LIBS),$(COMPACT_B_TARGETS),$(COMPACT_SETTINGS),$(COMPACT_B_ARC_ALLOW),blocked))
$(eval $(call views_design,compact_125,$(COMPACT_125_FLOW_STAGE),$(COMPACT_125_GDS),$(COMPACT_RULES),$(COMPACT_TECH_LEF),\
    $(COMPACT_CELL_LIBS),$(COMPACT_125_TARGETS),flow/settings_compact_125.tcl,$(COMPACT_125_ARC_ALLOW),blocked,\
    $(COMPACT_125_PERIOD_NS)))
$(eval $(call views_design,llid1024,$(LLID1024_FLOW_STAGE),$(LLID1024_GDS),$(COMPACT_RULES),$(COMPACT_TECH_LEF),\
    $(COMPACT_CELL_LIBS),$(LLID1024_TARGETS_VIEWS),flow/settings_1024.tcl,$(LLID1024_ARC_ALLOW),blocked,,\
    $(LLID1024_VIEWS_MACROS)))
$(eval $(call views_design,revb1024,$(REVB1024_FLOW_STAGE),$(REVB1024_VIEWS_GDS),$(COMPACT_RULES),$(COMPACT_TECH_LEF),\
    $(COMPACT_CELL_LIBS),$(REVB1024_TARGETS_VIEWS),flow/settings_1024.tcl,$(REVB1024_ARC_ALLOW),blocked,,\
    $(LLID1024_VIEWS_MACROS)))

# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------
# Each check must fail on a bad input, at each item named for it. The bad
# inputs stand in a scratch folder beside links to the frozen design's views,
# and views given in the wrong role stand in for a model or SPEF of the wrong
# corner or mode. The port reports of tests/cases hold two ports of the
# frozen design, of its first model with derated checks, and of its fast
# model.
VIEWS_SELFTEST := $(VIEWS_BUILD)/selftest
views_slowest  := $(firstword $(VIEWS_CORNERS))
views_middle   := $(word 2,$(VIEWS_CORNERS))
views_fastest  := $(lastword $(VIEWS_CORNERS))

# $(call views_expect_failure,CASE,COMMAND,PATTERNS)
define views_expect_failure
	@if ( $(2) ) > $(VIEWS_SELFTEST)/$(1).log 2>&1; then \
	    cat $(VIEWS_SELFTEST)/$(1).log; echo "$(1): the bad input passed"; exit 1; fi
	@for pattern in $(3); do \
	    grep -q -- "$$pattern" $(VIEWS_SELFTEST)/$(1).log || { \
	        cat $(VIEWS_SELFTEST)/$(1).log; echo "$(1): no failure at $$pattern"; exit 1; }; \
	done
	@echo "$(1): failed as it must"
endef

views-check-selftest: views-frozen
	@rm -rf $(VIEWS_SELFTEST) && mkdir -p $(VIEWS_SELFTEST)
	@for file in $(VIEWS_DESIGN).v $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DESIGN)_$(corner).spef); do \
	    ln -s $(abspath $(VIEWS_BUILD)/frozen)/$$file $(VIEWS_SELFTEST)/$$file; done
	@cp tests/cases/views_sdc_helper.sdc $(VIEWS_SELFTEST)/$(VIEWS_DESIGN).func.sdc
	$(call views_expect_failure,views_content,$(VIEWS_PYTHON) scripts/views_check.py --design $(VIEWS_DESIGN) \
	    --die tests/cases/views_die_bad.txt --gds $(views_frozen_view).gds --lef $(views_frozen_view).lef \
	    --netlist $(views_frozen_view).pg.v --supply-netlist $(views_frozen_view).pg.v \
	    --sdc func=tests/cases/views_sdc_helper.sdc \
	    --spef $(views_slowest)=$(views_frozen_view)_$(views_fastest).spef \
	    --scale $(views_slowest)=$(views_scale_$(views_slowest)) \
	    --liberty $(views_slowest)=$(views_frozen_view)_$(views_slowest).lib \
	    $(views_middle)=$(views_frozen_view)_$(views_middle).lib \
	    $(views_fastest)=$(views_frozen_view)_$(views_slowest).lib \
	    shift:$(views_slowest)=$(views_frozen_view)_$(views_slowest).lib,\
	    "FAIL  gds_bbox" "FAIL  lef_size" "FAIL  sdc_plain" "FAIL  spef_scale" "FAIL  liberty_corner" \
	    "FAIL  liberty_order" "FAIL  liberty_corner   shift" "FAIL  netlist")
	$(call views_expect_failure,views_abstract,$(call views_reader,$(VIEWS_SELFTEST)/abstract.log,\
	    env VIEWS_READ=abstract VIEWS_FOLDER=$(VIEWS_SELFTEST) VIEWS_TECH_LEF=$(FROZEN_TECH_LEF) \
	    VIEWS_LEF=tests/cases/views_abstract_bad.lef $(VIEWS_OPENROAD) scripts/views_read.tcl),\
	    "FAIL no obstruction on Metal4" "FAIL no obstruction on Metal5" "FAIL supply pin VDD on TopMetal1" \
	    "FAIL 3 signal pins")
	$(call views_expect_failure,views_grade_geometry,$(VIEWS_PYTHON) scripts/views_check.py lef-compare \
	    --reference $(views_frozen_view).lef --lef tests/cases/views_abstract_bad.lef,\
	    "FAIL  lef_geometry" "views_check: FAIL at 1 items")
	$(call views_expect_failure,views_timing,$(call views_timing,$(VIEWS_SELFTEST),func,$(VIEWS_SDC_CORNER),\
	    $(FROZEN_CELL_LIBS)),"missing_q" "FAIL: warnings")
	$(call views_expect_failure,views_arcs_derated,$(VIEWS_PYTHON) scripts/views_arcs.py \
	    --design tests/cases/views_ports_design.rpt --model tests/cases/views_ports_model_derated.rpt \
	    --title "model with derated checks" --limit $(VIEWS_ARC_LIMIT) --allow tx_ready:setup:0.100,\
	    "FAIL rx_valid setup" "FAIL rx_valid hold" "FAIL tx_ready setup" "FAIL tx_ready hold")
	$(call views_expect_failure,views_arcs_corner,$(VIEWS_PYTHON) scripts/views_arcs.py \
	    --design tests/cases/views_ports_design_ocv.rpt --model tests/cases/views_ports_model_fast.rpt \
	    --title "model of the fast corner" --limit $(VIEWS_ARC_LIMIT) --derate $(VIEWS_OCV),\
	    "FAIL rx_valid setup" "FAIL rx_valid hold" "FAIL tx_ready setup" "FAIL tx_ready hold")

.DEFAULT_GOAL := $(views_default_goal)
