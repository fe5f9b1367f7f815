# -----------------------------------------------------------------------------
# mpcp_dba.func.sdc : functional mode timing constraints
# -----------------------------------------------------------------------------

# The core period is 8.695 ns (115 MHz) unless CORE_PERIOD_NS gives the
# period of a faster grade.
set core_period   8.695
if {[info exists ::env(CORE_PERIOD_NS)]} {
    set core_period $::env(CORE_PERIOD_NS)
}
set fabric_period 20.0

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name core_clk   -period $core_period   [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]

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
# Scan is idle: chains do not shift, clock gates follow their enables and the
# reset synchronizers are in the path.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The spare clock gates of the compact derivative hold their enables on
# tie-low cells and are shut in this mode. The spare flip-flops behind them
# are timed as if the gates were open: that adds checks on paths that do not
# switch and takes none away, and it times the paths that a change which
# opens a gate will use. A gate whose enable a change has taken off its
# tie-low net (revision B) is timed by its enable. A design without spare
# gates matches none.
foreach spare_enable [get_pins -quiet spare_cg_*/GATE] {
    if {[string match spare_cg_*_lo [get_full_name [get_nets -of_objects $spare_enable]]]} {
        # spare gate timed as open, for the paths that a change will use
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
# core_clk: MAC receive, west edge
# -----------------------------------------------------------------------------
set rx_inputs  [get_ports {rx_valid rx_data[*]}]
set rx_outputs [get_ports rx_ready]

set_input_delay  {*}$core_side -max 3.5 $rx_inputs
set_input_delay  {*}$core_side -min 0.0 $rx_inputs
set_output_delay {*}$core_side -max 3.5 $rx_outputs
set_output_delay {*}$core_side -min 0.0 $rx_outputs

# -----------------------------------------------------------------------------
# core_clk: MAC transmit, east edge
# -----------------------------------------------------------------------------
set tx_inputs  [get_ports tx_ready]
set tx_outputs [get_ports {tx_valid tx_data[*]}]

set_input_delay  {*}$core_side -max 3.9 $tx_inputs
set_input_delay  {*}$core_side -min 0.0 $tx_inputs
set_output_delay {*}$core_side -max 3.9 $tx_outputs
set_output_delay {*}$core_side -min 0.0 $tx_outputs

# -----------------------------------------------------------------------------
# core_clk: MPCP time, north edge
# -----------------------------------------------------------------------------
set_input_delay {*}$core_side -max 4.3 [get_ports {mpcp_time[*]}]
set_input_delay {*}$core_side -min 0.0 [get_ports {mpcp_time[*]}]

# -----------------------------------------------------------------------------
# fabric_clk: AHB-Lite configuration, north edge
# -----------------------------------------------------------------------------
set cfg_inputs  [get_ports {cfg_hsel cfg_haddr[*] cfg_htrans[*] cfg_hwrite cfg_hsize[*] cfg_hwdata[*] cfg_hready}]
set cfg_outputs [get_ports {cfg_hreadyout cfg_hrdata[*] cfg_hresp cfg_irq}]

set_input_delay  {*}$fabric_side -max 11.0 $cfg_inputs
set_input_delay  {*}$fabric_side -min  0.0 $cfg_inputs
set_output_delay {*}$fabric_side -max  9.0 $cfg_outputs
set_output_delay {*}$fabric_side -min  0.0 $cfg_outputs

# -----------------------------------------------------------------------------
# Scan ports, south edge
# -----------------------------------------------------------------------------
# The tester is given 20% of the period of the chain's clock on each side, the
# same share as in shift mode. Chains 0 to 6 run on core_clk, chain 7 on
# fabric_clk.
set scan_share 0.20
set core_scan_in    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set fabric_scan_in  [get_ports {scan_in[7]}]
set fabric_scan_out [get_ports {scan_out[7]}]

set_input_delay  {*}$core_side   -max [expr {$scan_share * $core_period}]   $core_scan_in
set_input_delay  {*}$core_side   -min 0.0                                   $core_scan_in
set_output_delay {*}$core_side   -max [expr {$scan_share * $core_period}]   $core_scan_out
set_output_delay {*}$core_side   -min 0.0                                   $core_scan_out
set_input_delay  {*}$fabric_side -max [expr {$scan_share * $fabric_period}] $fabric_scan_in
set_input_delay  {*}$fabric_side -min 0.0                                   $fabric_scan_in
set_output_delay {*}$fabric_side -max [expr {$scan_share * $fabric_period}] $fabric_scan_out
set_output_delay {*}$fabric_side -min 0.0                                   $fabric_scan_out

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------
# core_rst_n is asserted asynchronously and released through reset_sync, so
# it has no clock edge to meet. Its zero input delay only names its clock
# domain. Its wire is held to one core period, so that a release reaches both
# synchronizer stages within one cycle, and it gets no hold check.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# fabric_rst_n is released by the fabric synchronously to fabric_clk, as AHB
# requires, and reaches cfg_ahb and the fabric half of cfg_cdc without a
# synchronizer. Its release is timed like the other AHB inputs, so recovery
# gets the 11 ns input budget and removal a minimum delay of zero.
set_input_delay {*}$fabric_side -max 11.0 [get_ports fabric_rst_n]
set_input_delay {*}$fabric_side -min  0.0 [get_ports fabric_rst_n]

# -----------------------------------------------------------------------------
# Crossings between fabric_clk and core_clk
# -----------------------------------------------------------------------------
# The request, acknowledge and status bits cross through two-flop
# synchronizers, and the address, data and response buses are held stable
# while the request is raised. Each crossing wire is bounded by one core
# period, so every bit settles before the synchronized request or
# acknowledge can be sampled, and no hold check applies across the clocks.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# The acknowledge, read data and core status go back the same way.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
