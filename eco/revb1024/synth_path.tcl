# -----------------------------------------------------------------------------
# synth_path.tcl : address table read data to the mover, as synthesized
# -----------------------------------------------------------------------------

source flow/setup.tcl

read_technology
read_verilog $::env(REVB1024_NETLIST)
link_design $design
read_sdc $::env(FLOW_SDC)
source $layer_rc

# Wires are those of the gate count alone, so the slack is the logic's, as
# synthesis leaves it, before any placement.
set report [open $::env(REVB1024_REPORT) w]
foreach way {u_addr_way0 u_addr_way1} {
    foreach mover {mover_h0 mover_h1} {
        set paths [find_timing_paths -from [get_cells $way.rdata*] -to [get_cells u_reg_ctrl.$mover*] \
            -path_delay max -corner slow]
        set path [lindex $paths 0]
        puts $report [format "%-12s %-10s slack %7.3f ns  %s to %s" $way $mover [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
close $report
report_checks -from [get_cells u_addr_way*.rdata*] -to [get_cells u_reg_ctrl.mover_h*] -path_delay max \
    -corner slow -fields {fanout} -digits 3
