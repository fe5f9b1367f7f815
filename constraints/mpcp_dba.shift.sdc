# -----------------------------------------------------------------------------
# mpcp_dba.shift.sdc : scan shift mode timing constraints
# -----------------------------------------------------------------------------

set shift_period 40.0

# Functional core period, for the crossing bounds below
set core_period 8.695
if {[info exists ::env(CORE_PERIOD_NS)]} {
    set core_period $::env(CORE_PERIOD_NS)
}

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name core_clk   -period $shift_period [get_ports core_clk]
create_clock -name fabric_clk -period $shift_period [get_ports fabric_clk]

set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.60 [get_clocks fabric_clk]
set_clock_uncertainty -hold  0.05 [get_clocks fabric_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Chains shift, every clock gate is forced open and the reset synchronizers
# are bypassed, so both resets reach their flip-flops straight from the pins.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The spare clock gates of the compact derivative hold their enables on
# tie-low cells and take scan_en as test enable, so in this mode their
# latches hold 1 and they pass the clock like the unit gates. The timer takes
# a clock gate's output as constant when its enable pin is, whatever its test
# enable, and would leave the spare flip-flops unclocked and the scan paths
# from them untimed. The enables still on their tie-low nets are therefore
# set to the value that the latches hold (the scan shift simulation shifts
# through every spare flip-flop). A design without spare gates matches none.
foreach spare_enable [get_pins -quiet spare_cg_*/GATE] {
    if {[string match spare_cg_*_lo [get_full_name [get_nets -of_objects $spare_enable]]]} {
        # spare gate open in shift mode, as its latch holds 1 from scan_en
        set_case_analysis 1 $spare_enable
    }
}

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_side   [at_mean_arrival core_clk]
set fabric_side [at_mean_arrival fabric_clk]

# -----------------------------------------------------------------------------
# Scan ports, south edge
# -----------------------------------------------------------------------------
# The tester is given 20% of the shift period on each side. Chains 0 to 6 run
# on core_clk, chain 7 on fabric_clk.
set scan_budget [expr {0.20 * $shift_period}]
set core_scan_in    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set fabric_scan_in  [get_ports {scan_in[7]}]
set fabric_scan_out [get_ports {scan_out[7]}]

set_input_delay  {*}$core_side   -max $scan_budget $core_scan_in
set_input_delay  {*}$core_side   -min 0.0          $core_scan_in
set_output_delay {*}$core_side   -max $scan_budget $core_scan_out
set_output_delay {*}$core_side   -min 0.0          $core_scan_out
set_input_delay  {*}$fabric_side -max $scan_budget $fabric_scan_in
set_input_delay  {*}$fabric_side -min 0.0          $fabric_scan_in
set_output_delay {*}$fabric_side -max $scan_budget $fabric_scan_out
set_output_delay {*}$fabric_side -min 0.0          $fabric_scan_out

# -----------------------------------------------------------------------------
# Functional ports
# -----------------------------------------------------------------------------
# The outside logic is the same as in functional mode, so each port keeps its
# functional budget in nanoseconds. While the chains shift, these paths end
# only at clock gate enables, SRAM inputs and the ports themselves.
set_input_delay  {*}$core_side -max 3.5 [get_ports {rx_valid rx_data[*]}]
set_input_delay  {*}$core_side -min 0.0 [get_ports {rx_valid rx_data[*]}]
set_output_delay {*}$core_side -max 3.5 [get_ports rx_ready]
set_output_delay {*}$core_side -min 0.0 [get_ports rx_ready]

set_input_delay  {*}$core_side -max 3.9 [get_ports tx_ready]
set_input_delay  {*}$core_side -min 0.0 [get_ports tx_ready]
set_output_delay {*}$core_side -max 3.9 [get_ports {tx_valid tx_data[*]}]
set_output_delay {*}$core_side -min 0.0 [get_ports {tx_valid tx_data[*]}]

set_input_delay {*}$core_side -max 4.3 [get_ports {mpcp_time[*]}]
set_input_delay {*}$core_side -min 0.0 [get_ports {mpcp_time[*]}]

set cfg_inputs  [get_ports {cfg_hsel cfg_haddr[*] cfg_htrans[*] cfg_hwrite cfg_hsize[*] cfg_hwdata[*] cfg_hready}]
set cfg_outputs [get_ports {cfg_hreadyout cfg_hrdata[*] cfg_hresp cfg_irq}]

set_input_delay  {*}$fabric_side -max 11.0 $cfg_inputs
set_input_delay  {*}$fabric_side -min  0.0 $cfg_inputs
set_output_delay {*}$fabric_side -max  9.0 $cfg_outputs
set_output_delay {*}$fabric_side -min  0.0 $cfg_outputs

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------
# The tester holds core_rst_n released for the whole shift, and with the
# synchronizers bypassed it reaches every core flip-flop. Its zero input delay
# only names its clock domain. Its tree is bounded by half the shift period and
# has no hold check.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_max_delay -ignore_clock_latency [expr {0.5 * $shift_period}] -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# fabric_rst_n is timed like the other AHB inputs, as in functional mode.
set_input_delay {*}$fabric_side -max 11.0 [get_ports fabric_rst_n]
set_input_delay {*}$fabric_side -min  0.0 [get_ports fabric_rst_n]

# -----------------------------------------------------------------------------
# Crossings between fabric_clk and core_clk
# -----------------------------------------------------------------------------
# No chain mixes the clocks, and while shifting the functional crossings of
# the configuration bridge carry nothing that is captured. Each crossing wire
# keeps the functional bound of one core period, and no hold check applies
# across the clocks.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# The acknowledge, read data and core status go back the same way.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
