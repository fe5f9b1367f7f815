# -----------------------------------------------------------------------------
# global_route.tcl : global routes, antenna repair, timing on routes
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source $settings_file
source [file dirname [info script]]/clock_report.tcl

load_stage cts

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $layer_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells

set reports $results/global_route
file mkdir $reports

# -----------------------------------------------------------------------------
# Global routes
# -----------------------------------------------------------------------------
# The router stops on any gcell edge that needs more tracks than it has.
# Edges above their adjusted capacity, where the shares above are taken by
# wires, are counted in the congestion file and held to route_overflow_limit.
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

proc route_globally {} {
    set file $::reports/congestion.rpt
    file delete $file
    global_route -congestion_report_file $file -congestion_iterations 100
    set edges [report_entries $file]
    puts "global_route: $edges gcell edges above their adjusted capacity"
    if {$edges > $::route_overflow_limit} {
        error "global_route: $edges gcell edges above their adjusted capacity, see $file"
    }
    set ::overflow_edges $edges
}

route_globally

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
route_globally

# -----------------------------------------------------------------------------
# Timing on the routes
# -----------------------------------------------------------------------------
# Repair only where the routes show a miss, since each repair moves cells
# and the design is then routed again.
estimate_parasitics -global_routing
set setup_slack [worst_slack -max -corner slow]
set hold_slack  [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]
puts [format "global_route: setup %.3f ns, hold %.3f ns on the routes" $setup_slack $hold_slack]
if {$setup_slack < 0 || $hold_slack < 0} {
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_hold_guarded $hold_margin
    detailed_placement
    route_globally
}
check_placement -verbose
set antennas [check_antennas -report_file $reports/antenna.rpt]

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_clock_groups $reports/clock_groups.rpt
report_figures $reports/timing.rpt
set report [open $reports/timing.rpt a]
puts $report [format "%-24s %10d" overflow_edges $overflow_edges]
puts $report [format "%-24s %10d" antenna_nets $antennas]
close $report
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} -digits 3 > $reports/paths_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack -digits 3 > $reports/paths_hold_fast.rpt

save_stage global_route
