# -----------------------------------------------------------------------------
# checks.mk : scan shift, four-state and idle power checks
# -----------------------------------------------------------------------------

include tools/checks.mk

checks_default_goal := $(.DEFAULT_GOAL)

CHECKS_BUILD         ?= build/checks
CHECKS_FLOW          ?= build/flow
CHECKS_PYTHON        ?= python3

# Routed design: make knows the DEF, and the netlist and database are
# written beside it.
CHECKS_STAGE         ?= repair
CHECKS_ROUTED        ?= $(CHECKS_FLOW)/$(CHECKS_STAGE)/mpcp_dba.def
CHECKS_NETLIST       ?= $(CHECKS_FLOW)/$(CHECKS_STAGE)/mpcp_dba.v
CHECKS_LAYOUT        ?= $(CHECKS_FLOW)/$(CHECKS_STAGE)/mpcp_dba.odb
CHECKS_CHAINS        ?= $(CHECKS_FLOW)/stitch/chains.txt
CHECKS_SYNTH         ?= $(CHECKS_FLOW)/synth/mpcp_dba.v
CHECKS_RULES         ?= $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# Targets of workload and idle standard-cell power in mW, for a design that
# has them (scripts/idle_power.tcl)
CHECKS_WORKLOAD_MAX_MW ?=
CHECKS_IDLE_MAX_MW     ?=

# Sources and testbench as the design description lists them
CHECKS_DESIGN        ?= design.json
checks_design         = $(shell $(CHECKS_PYTHON) -c "import json; design = json.load(open('$(CHECKS_DESIGN)')); print($(1))")
CHECKS_RTL           := $(call checks_design,' '.join(design['files']))
CHECKS_BENCH         := $(call checks_design,' '.join(design['bench']['files']))
CHECKS_PERIOD        := $(call checks_design,design['clocks'][0]['period_ns'])

CHECKS_KIT_CELLS     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CHECKS_KIT_SRAMS     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CHECKS_TYPICAL_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CHECKS_MACROS        ?= RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
CHECKS_SRAM_MODELS   := $(CHECKS_KIT_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                        $(foreach macro,$(CHECKS_MACROS),$(CHECKS_KIT_SRAMS)/$(macro).v)

# The clock gate cell has no Liberty function, so the testbench's own model
# stands in for it.
CHECKS_CELL_MODELS   := $(CHECKS_BUILD)/cell_models.v
CHECKS_GATE_MODELS   := $(CHECKS_CELL_MODELS) tb/kit_cells.sv $(CHECKS_SRAM_MODELS)

.PHONY: scan-sim scan-sim-selftest xsim xsim-selftest idle-power idle-power-selftest power-split

# Runs a command with its log in the build folder, and shows the end of the
# log on failure.
# $(call checks_run,NAME,COMMAND)
define checks_run
	@mkdir -p $(CHECKS_BUILD)/logs
	@$(2) > $(CHECKS_BUILD)/logs/$(1).log 2>&1 || { tail -n 30 $(CHECKS_BUILD)/logs/$(1).log; \
	    echo "$(1): failed, see $(CHECKS_BUILD)/logs/$(1).log"; exit 1; }
endef

# A file that the flow writes beside its DEF must be there.
# $(call flow_file,CHECK,FILE)
define flow_file
	@test -f $(2) || { echo "$(1): FAIL no $(2)"; exit 1; }
endef

$(CHECKS_CELL_MODELS): $(CHECKS_TYPICAL_CELLS) tools/checks.mk
	@mkdir -p $(@D)
	$(call checks_run,cell_models,$(call cell_models,$<,$@))

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------
# Every chain of the routed netlist shifts a pattern as long as itself in
# shift mode and must return it bit for bit. The lengths come from the chain
# order of the stitching, which must hold every scan flip-flop.
SCAN_BENCH          := $(CHECKS_BUILD)/scan/obj/scan_shift_tb
SCAN_SELFTEST_BENCH := $(CHECKS_BUILD)/scan_selftest/obj/scan_shift_tb
SCAN_SELFTEST_CASE  := tests/cases/scan_input_swapped.sed

# $(call scan_shift,BENCH,LOG)
define scan_shift
	$(call flow_file,scan-sim,$(CHECKS_CHAINS))
	@flops=$$(grep -cE '^ *sg13g2_sdf' $(CHECKS_NETLIST)); chained=$$(grep -vc '^#' $(CHECKS_CHAINS)); \
	if [ $$flops -ne $$chained ]; then \
	    echo "scan-sim: FAIL $$flops scan flip-flops in the netlist, $$chained in the chains"; exit 1; fi
	@$(1) $$(awk '!/^#/ {count[$$1]++} END {for (chain in count) printf "+length_%s=%d ", chain, count[chain]}' \
	    $(CHECKS_CHAINS)) > $(2) 2>&1; grep '^SCAN' $(2)
endef

$(SCAN_BENCH): $(CHECKS_ROUTED) $(CHECKS_GATE_MODELS) scripts/scan_shift_tb.sv tools/checks.mk
	$(call flow_file,scan-sim,$(CHECKS_NETLIST))
	@mkdir -p $(@D)
	$(call checks_run,scan_build,$(call gate_build,$(@D),scan_shift_tb,$(CHECKS_GATE_MODELS) \
	    $(CHECKS_NETLIST) scripts/scan_shift_tb.sv))

scan-sim: $(SCAN_BENCH)
	$(call scan_shift,$(SCAN_BENCH),$(CHECKS_BUILD)/scan/shift.log)
	@grep -q '^SCAN PASS' $(CHECKS_BUILD)/scan/shift.log

# A netlist copy whose chain 3 is fed from scan_in[2] must fail at chain 3.
$(CHECKS_BUILD)/scan_selftest/netlist.v: $(CHECKS_ROUTED) $(SCAN_SELFTEST_CASE)
	$(call flow_file,scan-sim-selftest,$(CHECKS_NETLIST))
	@mkdir -p $(@D)
	@sed -f $(SCAN_SELFTEST_CASE) $(CHECKS_NETLIST) > $@
	@if cmp -s $@ $(CHECKS_NETLIST); then echo "scan-sim-selftest: the case changes nothing"; exit 1; fi

$(SCAN_SELFTEST_BENCH): $(CHECKS_BUILD)/scan_selftest/netlist.v $(CHECKS_GATE_MODELS) scripts/scan_shift_tb.sv \
                        tools/checks.mk
	@mkdir -p $(@D)
	$(call checks_run,scan_selftest_build,$(call gate_build,$(@D),scan_shift_tb,$(CHECKS_GATE_MODELS) \
	    $< scripts/scan_shift_tb.sv))

scan-sim-selftest: $(SCAN_SELFTEST_BENCH)
	$(call scan_shift,$(SCAN_SELFTEST_BENCH),$(CHECKS_BUILD)/scan_selftest/shift.log)
	@if grep -q '^SCAN PASS' $(CHECKS_BUILD)/scan_selftest/shift.log; then \
	    echo "scan-sim-selftest: the broken chain passed"; exit 1; fi
	@grep -q '^SCAN chain 3: .* wrong' $(CHECKS_BUILD)/scan_selftest/shift.log || { \
	    echo "scan-sim-selftest: no failure at chain 3"; exit 1; }
	@echo "scan-sim-selftest: failed as it must"

# -----------------------------------------------------------------------------
# Four-state simulation
# -----------------------------------------------------------------------------
# The RTL, the synthesized netlist and the routed netlist run with only the
# clocks and resets driven. No control output may be unknown once both resets
# have been released, and in the routed netlist that includes scan_out.
XSIM_DIR            := $(CHECKS_BUILD)/xsim
XSIM_NETLIST_MODELS := $(FOUR_STATE_NETLIST_OPTIONS) $(CHECKS_KIT_CELLS)/sg13g2_udp.v \
                       $(CHECKS_KIT_CELLS)/sg13g2_stdcell.v $(CHECKS_SRAM_MODELS)
XSIM_SELFTEST_CASE  := tests/cases/tx_valid_no_reset.sed

# Runs one view and prints its findings. The run passes when the simulator
# ends without error and the testbench's verdict is XSIM PASS.
# $(call xsim_run,VIEW,FOLDER,FILES)
# A design whose table clear takes longer than half the run gives a longer
# run here.
CHECKS_XSIM_DEFINES ?=

define xsim_run
	@mkdir -p $(2)
	@printf '%s\n' +define+FUNCTIONAL $(CHECKS_XSIM_DEFINES) $(3) scripts/xsim_tb.sv > $(2)/$(1).f
	@$(call four_state_run,$(2)/$(1).f,xsim_tb,$(XSIM_DIR)/cache) > $(2)/$(1).log 2>&1; \
	echo "simulator exit $$?" >> $(2)/$(1).log
	@grep '^XSIM [a-z]' $(2)/$(1).log | sed 's/^/$(1): /'; \
	verdict=$$(grep '^XSIM \(PASS\|FAIL\)' $(2)/$(1).log | tail -n 1); \
	echo "$(1): $${verdict:-XSIM FAIL no verdict, see $(2)/$(1).log}"
endef

# $(call xsim_passed,FOLDER,VIEW)
xsim_passed = grep -q '^XSIM PASS' $(1)/$(2).log && grep -q '^simulator exit 0$$' $(1)/$(2).log

xsim: $(CHECKS_SYNTH) $(CHECKS_ROUTED)
	$(call flow_file,xsim,$(CHECKS_NETLIST))
	$(call xsim_run,rtl,$(XSIM_DIR),tb/kit_cells.sv $(CHECKS_SRAM_MODELS) $(CHECKS_RTL))
	$(call xsim_run,synthesized,$(XSIM_DIR),$(XSIM_NETLIST_MODELS) $(CHECKS_SYNTH))
	$(call xsim_run,routed,$(XSIM_DIR),$(XSIM_NETLIST_MODELS) $(CHECKS_NETLIST))
	@failed=0; for view in rtl synthesized routed; do \
	    $(call xsim_passed,$(XSIM_DIR),$$view) || failed=$$((failed + 1)); done; \
	[ $$failed -eq 0 ] || { echo "xsim: $$failed of 3 views failed, logs in $(XSIM_DIR)"; exit 1; }

# An RTL copy whose tx_valid register has no reset must fail on tx_valid.
XSIM_SELFTEST_DIR := $(CHECKS_BUILD)/xsim_selftest

xsim-selftest:
	@rm -rf $(XSIM_SELFTEST_DIR) && mkdir -p $(XSIM_SELFTEST_DIR)/rtl
	@changed=0; for file in $(CHECKS_RTL); do \
	    sed -f $(XSIM_SELFTEST_CASE) $$file > $(XSIM_SELFTEST_DIR)/$$file; \
	    cmp -s $$file $(XSIM_SELFTEST_DIR)/$$file || changed=1; done; \
	[ $$changed -eq 1 ] || { echo "xsim-selftest: the case changes nothing"; exit 1; }
	$(call xsim_run,rtl_without_reset,$(XSIM_SELFTEST_DIR),tb/kit_cells.sv $(CHECKS_SRAM_MODELS) \
	    $(addprefix $(XSIM_SELFTEST_DIR)/,$(CHECKS_RTL)))
	@if $(call xsim_passed,$(XSIM_SELFTEST_DIR),rtl_without_reset); then \
	    echo "xsim-selftest: the RTL without the reset passed"; exit 1; fi
	@grep -q '^XSIM tx_valid unknown' $(XSIM_SELFTEST_DIR)/rtl_without_reset.log || { \
	    echo "xsim-selftest: no failure on tx_valid"; exit 1; }
	@echo "xsim-selftest: failed as it must"

# -----------------------------------------------------------------------------
# Idle power
# -----------------------------------------------------------------------------
# The idle and workload runs of the testbench are simulated on the routed
# netlist, and the activity of their windows is timed at the typical corner
# with the parasitics of the routed design.
POWER_DIR           := $(CHECKS_BUILD)/power
POWER_SELFTEST_DIR  := $(CHECKS_BUILD)/power_selftest
POWER_SELFTEST_CASE := tests/cases/clock_gates_open.sed
POWER_SPEF          := $(POWER_DIR)/mpcp_dba.spef
POWER_OPTIONS       := +period_ns=$(CHECKS_PERIOD) $(GATE_ONES_START)

# $(call power_bench,FOLDER,NETLIST)
define power_bench
$(1)/obj/power_window_tb: $(2) $(CHECKS_ROUTED) $(CHECKS_GATE_MODELS) $(CHECKS_BENCH) scripts/power_window_tb.sv \
                          tools/checks.mk
	$$(call flow_file,idle-power,$(CHECKS_NETLIST))
	@mkdir -p $$(@D)
	$$(call checks_run,$(notdir $(1))_build,$$(call gate_build,$$(@D),power_window_tb,$(CHECKS_GATE_MODELS) \
	    $(2) $(CHECKS_BENCH) scripts/power_window_tb.sv,$(GATE_ACTIVITY)))

$(1)/workload.saif: $(1)/obj/power_window_tb scripts/power_activity.py
	$(CHECKS_PYTHON) scripts/power_activity.py --bench $$< --run workload --window sustained \
	    --netlist $(CHECKS_NETLIST) --folder $(1) --options "$(POWER_OPTIONS)"

$(1)/idle.saif: $(1)/obj/power_window_tb scripts/power_activity.py
	$(CHECKS_PYTHON) scripts/power_activity.py --bench $$< --run idle --window idle \
	    --netlist $(CHECKS_NETLIST) --folder $(1) --options "$(POWER_OPTIONS)"
endef

$(eval $(call power_bench,$(POWER_DIR),$(CHECKS_NETLIST)))
$(eval $(call power_bench,$(POWER_SELFTEST_DIR),$(POWER_SELFTEST_DIR)/netlist.v))

$(POWER_SPEF): $(CHECKS_ROUTED) $(CHECKS_RULES) scripts/power_extract.tcl
	$(call flow_file,idle-power,$(CHECKS_LAYOUT))
	@mkdir -p $(@D)
	$(call checks_run,power_extract,env CHECKS_LAYOUT=$(CHECKS_LAYOUT) CHECKS_SPEF=$@ CHECKS_RULES=$(CHECKS_RULES) \
	    CHECKS_THREADS=$(CHECKS_THREADS) $(EXTRACT_TOOL) scripts/power_extract.tcl)

# Prints the powers and the ratio, and holds the ratio and any power targets.
# The check passes on the closing PASS line, which the script prints only
# after every input was read.
# $(call idle_power,FOLDER)
define idle_power
	@env CHECKS_NETLIST=$(CHECKS_NETLIST) CHECKS_SPEF=$(POWER_SPEF) CHECKS_SDC=constraints/mpcp_dba.func.sdc \
	    CHECKS_WORKLOAD_ACTIVITY=$(1)/workload.saif CHECKS_IDLE_ACTIVITY=$(1)/idle.saif CHECKS_REPORTS=$(1) \
	    CHECKS_WORKLOAD_MAX_MW=$(CHECKS_WORKLOAD_MAX_MW) CHECKS_IDLE_MAX_MW=$(CHECKS_IDLE_MAX_MW) \
	    $(POWER_TOOL) scripts/idle_power.tcl > $(1)/power.log 2>&1; \
	grep '^idle_power:' $(1)/power.log || echo "idle_power: FAIL no result, see $(1)/power.log"
endef

idle-power: $(POWER_DIR)/workload.saif $(POWER_DIR)/idle.saif $(POWER_SPEF)
	$(call idle_power,$(POWER_DIR))
	@grep -q '^idle_power: PASS' $(POWER_DIR)/power.log

# The standard-cell power of the same two runs split by class (flip-flops,
# combinational cells, clock network as clock pins, tree cells and wiring)
# and by clock subtree, for the power section of the plan. It fails without
# its closing line, which the script prints after every input was read.
power-split: $(POWER_DIR)/workload.saif $(POWER_DIR)/idle.saif $(POWER_SPEF) scripts/power_split.tcl
	@env CHECKS_NETLIST=$(CHECKS_NETLIST) CHECKS_SPEF=$(POWER_SPEF) CHECKS_SDC=constraints/mpcp_dba.func.sdc \
	    CHECKS_WORKLOAD_ACTIVITY=$(POWER_DIR)/workload.saif CHECKS_IDLE_ACTIVITY=$(POWER_DIR)/idle.saif \
	    CHECKS_REPORTS=$(POWER_DIR) $(POWER_TOOL) scripts/power_split.tcl > $(POWER_DIR)/power_split.log 2>&1; \
	grep -q '^power_split: written' $(POWER_DIR)/power_split.log || { \
	    echo "power_split: FAIL no result, see $(POWER_DIR)/power_split.log"; exit 1; }
	@sed -n '/^workload\|^idle\|^  [a-z]/p' $(POWER_DIR)/power_split.rpt | grep -v '^    ' | head -n 24

# A netlist copy whose clock gates never close must fail on the ratio.
$(POWER_SELFTEST_DIR)/netlist.v: $(CHECKS_ROUTED) $(POWER_SELFTEST_CASE)
	$(call flow_file,idle-power-selftest,$(CHECKS_NETLIST))
	@mkdir -p $(@D)
	@sed -f $(POWER_SELFTEST_CASE) $(CHECKS_NETLIST) > $@
	@if cmp -s $@ $(CHECKS_NETLIST); then echo "idle-power-selftest: the case changes nothing"; exit 1; fi

idle-power-selftest: $(POWER_SELFTEST_DIR)/workload.saif $(POWER_SELFTEST_DIR)/idle.saif $(POWER_SPEF)
	$(call idle_power,$(POWER_SELFTEST_DIR))
	@if grep -q '^idle_power: PASS' $(POWER_SELFTEST_DIR)/power.log; then \
	    echo "idle-power-selftest: the open clock gates passed"; exit 1; fi
	@grep -q '^idle_power: FAIL ratio' $(POWER_SELFTEST_DIR)/power.log || { \
	    echo "idle-power-selftest: no failure on the ratio"; exit 1; }
	@echo "idle-power-selftest: failed as it must"

.DEFAULT_GOAL := $(checks_default_goal)
