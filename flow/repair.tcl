# -----------------------------------------------------------------------------
# repair.tcl : hold repair on the routed design with extracted parasitics
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source $settings_file
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/parasitics.tcl
source [file dirname [info script]]/incremental.tcl

load_stage route

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $layer_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use [concat $dont_use_cells $route_repair_dont_use]
read_corner_parasitics $results/route/parasitics

set reports $results/repair
file mkdir $reports

set before [cell_snapshot]
remove_fillers
global_route -start_incremental

# -----------------------------------------------------------------------------
# Setup repair
# -----------------------------------------------------------------------------
# Where the settings give a setup margin, the load and slew misses and then
# the last setup misses of the routed design are repaired first, by sizing
# and buffering alone.
if {[info exists route_setup_margin]} {
    repair_design
    repair_timing -setup -setup_margin $route_setup_margin -skip_cell_moves -skip_remap -skip_pin_swap
}

# -----------------------------------------------------------------------------
# Hold repair
# -----------------------------------------------------------------------------
# Each mode is repaired under its own constraints, with cells neither moved
# nor rebuilt, so that only the new buffers and their nets change.

repair_hold_guarded $route_hold_margin -skip_cell_moves -skip_placing_again -skip_remap -skip_pin_swap

read_sdc $shift_sdc
set_propagated_clock [all_clocks]
repair_hold_guarded $route_hold_margin -skip_cell_moves -skip_placing_again -skip_remap -skip_pin_swap

read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

place_changed $before
set nets [changed_nets $before]
puts "repair: [llength $nets] nets to route again"

# -----------------------------------------------------------------------------
# Routing of the changed nets
# -----------------------------------------------------------------------------
route_changed $nets
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $reports/drc_check.rpt
set violations [report_entries $reports/drc_check.rpt]

save_stage repair
write_verilog -remove_cells $fill_cells $results/repair/$design.v

set report [open $reports/route.rpt w]
puts $report [format "%-24s %10d" cells_added [new_cells $before]]
puts $report [format "%-24s %10d" nets_routed_again [llength $nets]]
puts $report [format "%-24s %10d" drc_violations $violations]
puts $report [format "%-24s %10d" antenna_nets [check_antennas -report_file $reports/antenna.rpt]]
close $report
puts [format "repair: %d nets routed again, %d violations after detailed routing" [llength $nets] $violations]
