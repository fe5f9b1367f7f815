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
# Sizes toward the margin
# -----------------------------------------------------------------------------
# Every path is brought to a setup slack of size_setup_margin at the slow
# corner, well above the repair margin, because a later metal-only fix adds
# wire to the nets that it taps and can resize nothing: first the paths under
# it get larger cells (sizes alone: no cell added, a larger one legalized in
# its row), then the cells whose every path has more than it are made
# smaller.
repair_timing -setup -setup_margin $size_setup_margin -sequence size -skip_pin_swap -skip_gate_cloning
set setup_floor [worst_slack -max -corner slow]

# Cells that sizing may make smaller: placed standard cells with one output,
# that output off the clock network (tree buffers and clock gates stay as the
# tree stage left them), not held and not spare. Each comes with its pins on
# data nets, whose slack bounds the cell's paths.
proc sizing_candidates {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isDoNotTouch] || [$master getType] ne "CORE"} continue
        set name [$inst getName]
        if {[string match spare_* $name]} continue
        set outputs {}
        set pins {}
        set on_clock 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set pin [$iterm getName /]
            if {[$iterm isOutputSignal]} {
                lappend outputs $pin
                if {[$net getSigType] eq "CLOCK"} { set on_clock 1 }
            } elseif {[$net getSigType] eq "CLOCK"} {
                continue
            }
            lappend pins $pin
        }
        if {[llength $outputs] != 1 || $on_clock} continue
        lappend cells [list $name [lindex $outputs 0] $pins]
    }
    return $cells
}

# The smaller cells of the same function that may be used, smallest first
proc smaller_cells {lib_cell} {
    set area [get_property $lib_cell area]
    set found {}
    foreach cell [sta::find_equiv_cells $lib_cell] {
        if {[get_property $cell dont_use] || [get_property $cell area] >= $area} continue
        lappend found [list [get_property $cell area] [get_name $cell]]
    }
    return [lmap entry [lsort -real -index 0 $found] {lindex $entry 1}]
}

proc worst_pin_slack {pins} {
    set worst 1e30
    foreach pin $pins {
        set slack [get_property [get_pins $pin] slack_max]
        if {$slack ne "INF" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Each cell whose every path keeps at least MARGIN is made as small as that
# allows, the cells with the most slack first. A smaller cell stays only if
# the slack at each of its pins stays at or above MARGIN, the design's worst
# slack does not fall, and the slew at its
# output at or below the larger of the slew before and SLEW_BOUND, since a
# slower edge costs internal power in the cells that it drives.
proc size_down {margin slew_bound} {
    sta::make_equiv_cells [get_libs *]
    set order {}
    foreach entry [sizing_candidates] {
        lassign $entry name output pins
        set slack [worst_pin_slack $pins]
        if {$slack >= $margin} {
            lappend order [list $slack {*}$entry]
        }
    }
    set resized 0
    set worst [worst_slack -max -corner slow]
    foreach entry [lsort -real -decreasing -index 0 $order] {
        lassign $entry slack name output pins
        set inst [get_cells $name]
        set was [get_property $inst ref_name]
        set lib_cell [lindex [get_lib_cells */$was] 0]
        set slew [get_property [get_pins $output] slew_max]
        foreach smaller [smaller_cells $lib_cell] {
            replace_cell $inst $smaller
            if {[worst_pin_slack $pins] >= $margin
                && [worst_slack -max -corner slow] >= $worst - 0.0005
                && [get_property [get_pins $output] slew_max] <= max($slew, $slew_bound)} {
                incr resized
                break
            }
            replace_cell $inst $was
        }
    }
    return [list [llength $order] $resized]
}

lassign [size_down [expr {$size_setup_margin + $size_guard}] $size_slew_bound] considered resized_down
puts [format "size: %d of %d cells with slack made smaller, setup slack %.3f ns" \
    $resized_down $considered [worst_slack -max -corner slow]]

# Hold is repaired again in both modes to the routed design's margin, with
# cells neither moved nor rebuilt, and without taking setup below the
# sizing margin.
repair_timing -hold -hold_margin $route_hold_margin -setup_margin $size_setup_margin -skip_cell_moves -skip_placing_again -skip_remap -skip_pin_swap

read_sdc $shift_sdc
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $route_hold_margin -setup_margin $size_setup_margin -skip_cell_moves -skip_placing_again -skip_remap -skip_pin_swap

read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Setup may not fall below the margin, or below where the larger cells took
# it, by making cells smaller.
set setup_after [worst_slack -max -corner slow]
puts [format "size: setup slack %.3f ns before, %.3f with larger cells, %.3f at the end" \
    $setup_before $setup_floor $setup_after]
if {$setup_after < min($size_setup_margin, $setup_floor) - 0.005} {
    error [format "size: setup slack fell from %.3f to %.3f ns" $setup_floor $setup_after]
}

# -----------------------------------------------------------------------------
# Routing of the changed nets
# -----------------------------------------------------------------------------
set smaller 0
set larger 0
dict for {name was} $before {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] eq [lindex $was 0]} continue
    set lib_was [lindex [get_lib_cells */[lindex $was 0]] 0]
    set lib_now [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
    if {[get_property $lib_now area] < [get_property $lib_was area]} {
        incr smaller
    } else {
        incr larger
    }
}
place_changed $before
set nets [changed_nets $before]
puts "size: $smaller cells made smaller, $larger larger, [llength $nets] nets to route again"

route_changed $nets
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $reports/drc_check.rpt
set violations [report_entries $reports/drc_check.rpt]

save_stage size
write_verilog -remove_cells $fill_cells $results/size/$design.v

set report [open $reports/route.rpt w]
puts $report [format "%-24s %10d" cells_smaller $smaller]
puts $report [format "%-24s %10d" cells_larger $larger]
puts $report [format "%-24s %10d" cells_added [new_cells $before]]
puts $report [format "%-24s %10d" nets_routed_again [llength $nets]]
puts $report [format "%-24s %10d" drc_violations $violations]
puts $report [format "%-24s %10d" antenna_nets [check_antennas -report_file $reports/antenna.rpt]]
close $report
puts [format "size: %d nets routed again, %d violations after detailed routing" [llength $nets] $violations]
