# -----------------------------------------------------------------------------
# repair.tcl : slew, load, setup and hold repair with allowed cells
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/clock_report.tcl
source [file dirname [info script]]/../flow/incremental.tcl

read_db $results/resize/$design.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $kit/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use [concat $dont_use_cells [banned_cells]]
read_spef -corner slow $results/resize/parasitics/slow.spef
read_spef -corner fast $results/resize/parasitics/fast.spef

set reports $results/repair
file mkdir $reports

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Logic is neither rebuilt nor moved, so that the frozen netlist differs only
# in cell sizes and buffers. Hold is repaired in each mode under its own
# constraints, to the margin of the frozen design.
set before [cell_snapshot]
remove_fillers
global_route -start_incremental

repair_design
repair_timing -setup -setup_margin $setup_margin -skip_remap -skip_cell_moves -skip_placing_again
repair_timing -hold -hold_margin $route_hold_margin -skip_cell_moves -skip_placing_again -skip_remap -skip_pin_swap

read_sdc $shift_sdc
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $route_hold_margin -skip_cell_moves -skip_placing_again -skip_remap -skip_pin_swap

read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Legalization and routing
# -----------------------------------------------------------------------------
place_changed $before
set nets [changed_nets $before]
puts "repair: [llength $nets] nets to route again"
route_changed $nets
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $reports/drc_check.rpt
set violations [report_entries $reports/drc_check.rpt]

save_stage repair
write_verilog -remove_cells $fill_cells $results/repair/$design.v

set resized 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
set report [open $reports/route.rpt w]
puts $report [format "%-24s %10d" cells_added [new_cells $before]]
puts $report [format "%-24s %10d" cells_resized $resized]
puts $report [format "%-24s %10d" nets_routed_again [llength $nets]]
puts $report [format "%-24s %10d" drc_violations $violations]
puts $report [format "%-24s %10d" antenna_nets [check_antennas -report_file $reports/antenna.rpt]]
close $report
