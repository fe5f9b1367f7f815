# -----------------------------------------------------------------------------
# size.tcl : smaller cells where the routed timing leaves slack
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source $settings_file
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/parasitics.tcl
source [file dirname [info script]]/incremental.tcl

load_stage repair
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $layer_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use [concat $dont_use_cells $route_repair_dont_use]
read_corner_parasitics $results/repair/parasitics

set reports $results/size
file mkdir $reports
report_figures $reports/before.rpt
set setup_before [worst_slack -max -corner slow]

set before [cell_snapshot]
remove_fillers
global_route -start_incremental

# -----------------------------------------------------------------------------
# Power recovery
# -----------------------------------------------------------------------------
# Cells are made smaller down to a setup slack of size_setup_margin at the
# slow corner, well above the repair margin, because a later metal-only fix
# adds wire to the nets that it taps and can resize nothing.
repair_timing -recover_power 100 -setup_margin $size_setup_margin -skip_cell_moves

# Hold is repaired again in both modes to the routed design's margin, with
# cells neither moved nor rebuilt.
repair_timing -hold -hold_margin $route_hold_margin -skip_cell_moves -skip_placing_again -skip_remap -skip_pin_swap

read_sdc $shift_sdc
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $route_hold_margin -skip_cell_moves -skip_placing_again -skip_remap -skip_pin_swap

read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Setup may not fall below the margin, or below where it stood, by sizing.
set setup_after [worst_slack -max -corner slow]
if {$setup_after < min($size_setup_margin, $setup_before) - 0.005} {
    error [format "size: setup slack fell from %.3f to %.3f ns" $setup_before $setup_after]
}

# -----------------------------------------------------------------------------
# Routing of the changed nets
# -----------------------------------------------------------------------------
set resized 0
dict for {name was} $before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne [lindex $was 0]} {
        incr resized
    }
}
place_changed $before
set nets [changed_nets $before]
puts "size: $resized cells resized, [llength $nets] nets to route again"

route_changed $nets
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $reports/drc_check.rpt
set violations [report_entries $reports/drc_check.rpt]

save_stage size
write_verilog -remove_cells $fill_cells $results/size/$design.v

set report [open $reports/route.rpt w]
puts $report [format "%-24s %10d" cells_resized $resized]
puts $report [format "%-24s %10d" cells_added [new_cells $before]]
puts $report [format "%-24s %10d" nets_routed_again [llength $nets]]
puts $report [format "%-24s %10d" drc_violations $violations]
puts $report [format "%-24s %10d" antenna_nets [check_antennas -report_file $reports/antenna.rpt]]
close $report
puts [format "size: %d nets routed again, %d violations after detailed routing" [llength $nets] $violations]
