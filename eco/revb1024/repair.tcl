# -----------------------------------------------------------------------------
# repair.tcl : load, setup and hold repair on revision B's changed paths
# -----------------------------------------------------------------------------

source flow/setup.tcl
source $settings_file
source flow/clock_report.tcl
source flow/parasitics.tcl
source flow/incremental.tcl

# A round of repair reads the stage before it, with its extraction, and
# frees what the rounds before it added or rerouted.
set from $::env(REVB1024_FROM)
set to   $::env(REVB1024_TO)
load_stage $from
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $layer_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use [concat $dont_use_cells $route_repair_dont_use]
read_corner_parasitics $results/$from/parasitics

set reports $results/$to
file mkdir $reports
report_figures $reports/before.rpt

# -----------------------------------------------------------------------------
# Changed paths
# -----------------------------------------------------------------------------
# Repair may size the cells that the patch added and buffer the nets whose
# pins it changed. Every cell of the start is held, so none is resized or
# moved, and so is every other net, the clock network included.
# The lists hold the database's names, whose escaped brackets a list read
# would strip, so each line is split on spaces.
proc read_names {file} {
    set stream [open $file]
    set names {}
    foreach line [split [read $stream] \n] {
        set words [regexp -all -inline {\S+} $line]
        if {[llength $words]} {
            lappend names [lindex $words 0]
        }
    }
    close $stream
    return $names
}

set free_cells [dict create]
foreach name [read_names $results/$from/added_cells.txt] {
    dict set free_cells $name 1
}
set free_nets [dict create]
foreach name [read_names $results/$from/changed_nets.txt] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} {
        dict set free_nets $name 1
    }
}
foreach inst [$block getInsts] {
    if {![dict exists $free_cells [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {![dict exists $free_nets [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts "repair: [dict size $free_cells] cells and [dict size $free_nets] nets free"

set before [cell_snapshot]
remove_fillers
global_route -start_incremental

# Held cells are locked as well, since the legalizing within repair moves
# neighbours of a new buffer even where they are held.
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $free_cells [$inst getName]] && ![$inst isFixed]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# -----------------------------------------------------------------------------
# Load, slew and setup
# -----------------------------------------------------------------------------
# The changed paths are taken to the sizing stage's margin rather than the
# repair's, since their parasitics here are estimates for the new wires and
# read about 0.2 ns better than the extraction afterwards. The clock tree
# stays as it is: the last steps of setup repair, which may change it, are
# left out.
repair_design
repair_timing -setup -setup_margin $size_setup_margin -skip_last_gasp -skip_cell_moves -skip_pin_swap
set setup_after [worst_slack -max -corner slow]

# -----------------------------------------------------------------------------
# Hold in both modes
# -----------------------------------------------------------------------------
repair_hold_guarded $route_hold_margin -skip_cell_moves -skip_placing_again -skip_remap -skip_pin_swap

read_sdc $shift_sdc
set_propagated_clock [all_clocks]
repair_hold_guarded $route_hold_margin -skip_cell_moves -skip_placing_again -skip_remap -skip_pin_swap

read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
puts [format "repair: setup slack %.3f ns after setup repair, %.3f at the end" \
    $setup_after [worst_slack -max -corner slow]]

# The held cells and nets are let go again, and the settings' own lists held.
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
hold_listed

# -----------------------------------------------------------------------------
# Placement and routing of the changed nets
# -----------------------------------------------------------------------------
set resized 0
dict for {name was} $before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne [lindex $was 0]} {
        incr resized
    }
}
place_changed $before
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set nets [changed_nets $before]
puts "repair: [new_cells $before] cells added, $resized resized, [llength $nets] nets to route again"

# The lists of this round hold those of the rounds before it too.
set stream [open $reports/changed_nets.txt w]
set listed [dict create]
foreach net $nets {
    dict set listed [$net getName] 1
}
foreach name [read_names $results/$from/changed_nets.txt] {
    dict set listed $name 1
}
puts $stream [join [dict keys $listed] \n]
close $stream
set stream [open $reports/added_cells.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $free_cells $name] || (![dict exists $before $name] && ![string match sg13g2_fill* [[$inst getMaster] getName]])} {
        puts $stream "$name [[$inst getMaster] getName]"
    }
}
close $stream

route_changed $nets
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $reports/drc_check.rpt
set violations [report_entries $reports/drc_check.rpt]

save_stage $to
write_verilog -remove_cells $fill_cells $results/$to/$design.v
file copy -force $results/$from/chains.txt $results/$to/chains.txt

set report [open $reports/route.rpt w]
puts $report [format "%-24s %10d" cells_added [new_cells $before]]
puts $report [format "%-24s %10d" cells_resized $resized]
puts $report [format "%-24s %10d" nets_routed_again [llength $nets]]
puts $report [format "%-24s %10d" drc_violations $violations]
puts $report [format "%-24s %10d" antenna_nets [check_antennas -report_file $reports/antenna.rpt]]
close $report
puts [format "repair: %d nets routed again, %d violations after detailed routing" [llength $nets] $violations]
