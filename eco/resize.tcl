# -----------------------------------------------------------------------------
# resize.tcl : banned cells of the frozen design resized in place
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/incremental.tcl

read_db $::env(ECO_FROZEN_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $kit/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set reports $results/resize
file mkdir $reports

# -----------------------------------------------------------------------------
# Replacements
# -----------------------------------------------------------------------------
# Each banned cell takes the allowed cell of the same function and the next
# drive. A delay cell has no such twin and none is placed in the frozen
# design, so the stage stops on one.
set replacement {}
set stream [open $kit/replacements.txt]
foreach line [split [read $stream] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line banned allowed count
    dict set replacement $banned [list $allowed $count]
}
close $stream

set block [ord::get_db_block]
set db    [ord::get_db]
set before [cell_snapshot]
remove_fillers
global_route -start_incremental

set resized {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni [banned_cells]} continue
    lassign [dict get $replacement $master] allowed count
    if {$count != 1} {
        error "resize: [$inst getName] is a $master, which has no single replacement"
    }
    $inst swapMaster [$db findMaster $allowed]
    dict incr resized $master
}
dict for {master count} $resized {
    puts [format "resize: %6d %s" $count $master]
}

# -----------------------------------------------------------------------------
# Legalization and routing
# -----------------------------------------------------------------------------
place_changed $before
set nets [changed_nets $before]
puts "resize: [llength $nets] nets to route again"
route_changed $nets
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $reports/drc_check.rpt
set violations [report_entries $reports/drc_check.rpt]

save_stage resize
write_verilog -remove_cells $fill_cells $results/resize/$design.v

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match sg13g2_fill* [[$inst getMaster] getName]]} continue
    if {[dict exists $before $name] && [lrange [dict get $before $name] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        incr moved
    }
}
set report [open $reports/route.rpt w]
puts $report [format "%-24s %10d" cells_resized [tcl::mathop::+ 0 {*}[dict values $resized]]]
puts $report [format "%-24s %10d" cells_moved $moved]
puts $report [format "%-24s %10d" nets_routed_again [llength $nets]]
puts $report [format "%-24s %10d" drc_violations $violations]
puts $report [format "%-24s %10d" antenna_nets [check_antennas -report_file $reports/antenna.rpt]]
close $report
