# -----------------------------------------------------------------------------
# route.tcl : fill cells, detailed routing
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source $settings_file
source [file dirname [info script]]/clock_report.tcl

load_stage global_route

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $layer_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set reports $results/route
file mkdir $reports

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
# Fill goes in ahead of detailed routing, so that the router checks its
# shapes against the wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Detailed routing
# -----------------------------------------------------------------------------
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $max_routing_layer \
    -output_drc $reports/drc.rpt -droute_time_limit $route_time_limit
detailed_route -check_only -output_drc $reports/drc_check.rpt
set violations [report_entries $reports/drc_check.rpt]

save_stage route
write_verilog -remove_cells $fill_cells $results/route/$design.v

set report [open $reports/route.rpt w]
puts $report [format "%-24s %10d" drc_violations $violations]
puts $report [format "%-24s %10d" antenna_nets [check_antennas -report_file $reports/antenna.rpt]]
close $report

puts [format "route: %d violations after detailed routing" $violations]
