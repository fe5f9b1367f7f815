# -----------------------------------------------------------------------------
# patch.tcl : revision B's cones copied into the derivative's layout
# -----------------------------------------------------------------------------

source flow/setup.tcl
source $settings_file
source flow/incremental.tcl

read_db $::env(REVB1024_START)
hold_listed

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set stage  eco
set reports $results/$stage
file mkdir $reports

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $layer_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

remove_fillers
global_route -start_incremental

# Nets whose pins change, by name
set changed [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::changed [$net getName] 1
    }
}

# The database holds bracketed names with their brackets escaped, as read
# from the netlist, and the patch names them plainly. A new name is escaped
# alike, or the parasitics of its nets do not find it again.
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_net {name} {
    set net [$::block findNet [db_name $name]]
    if {$net eq "NULL"} {
        set net [$::block findNet $name]
    }
    if {$net eq "NULL"} {
        error "patch: no net $name"
    }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        set inst [$::block findInst $name]
    }
    if {$inst eq "NULL"} {
        error "patch: no instance $name"
    }
    return $inst
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "patch: [$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old eq $net} return
    if {$old ne "NULL"} {
        $iterm disconnect
        touch $old
        lappend ::released [$old getName]
    }
    $iterm connect $net
    touch $net
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    expr {$count + [llength [$net getBTerms]]}
}

proc driver_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [center [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    return ""
}

# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------
# A connection that names several nets takes the nearest of them whose
# loads stay within the fanout limit, once the new cells have a place.
set patch_file $::env(REVB1024_PATCH)
set stream [open $patch_file]
set lines [split [read $stream] \n]
close $stream

set new_cells {}
set new_flops {}
set choices {}
set released {}
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} continue
    switch [lindex $words 0] {
        net {
            set name [db_name [lindex $words 1]]
            if {[$block findNet $name] ne "NULL"} {
                error "patch: net $name is already there"
            }
            odb::dbNet_create $block $name
        }
        cell {
            lassign $words - name master_name
            set name [db_name $name]
            set master [$db findMaster $master_name]
            if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
                error "patch: cannot create $name of $master_name"
            }
            set inst [odb::dbInst_create $block $master $name]
            lappend new_cells $inst
            if {[$master isSequential]} {
                lappend new_flops $inst
            }
        }
        connect {
            set inst [find_inst [lindex $words 1]]
            set nets [lrange $words 3 end]
            if {[llength $nets] == 1} {
                connect_pin $inst [lindex $words 2] [find_net [lindex $nets 0]]
            } else {
                lappend choices [list [lindex $words 1] [lindex $words 2] $nets]
            }
        }
        default {
            error "patch: cannot read '$line'"
        }
    }
}
puts "patch: [llength $new_cells] cells created, [llength $choices] connections to choose"

# -----------------------------------------------------------------------------
# Scan twins of the new flip-flops
# -----------------------------------------------------------------------------
# As in the flow's swap, each twin keeps the name, and its scan input reads
# its own output until the chains are stitched.
#
# The enable tree holds inverter pairs that repair put in, so a leaf net of
# the tree is taken only where a flip-flop of the start already reads it.
set scan_enables {}
foreach net [$block getNets] {
    if {![string match scan_en_* [$net getName]]} continue
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCE" && [[[$iterm getInst] getMaster] isSequential]} {
            lappend scan_enables [$net getName]
            break
        }
    }
}

set swapped {}
foreach inst $new_flops {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
        error "patch: [$inst getName] has no scan twin"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCD] connect [dict get $connections Q]
    lappend choices [list $name SCE $scan_enables]
    lappend swapped $inst
}

# Choices name their instance, since a swapped flip-flop is a new object.
set kept {}
foreach inst $new_cells {
    if {[lsearch -exact $new_flops $inst] < 0} {
        lappend kept $inst
    }
}
set new_cells [concat $kept $swapped]
set new_flops $swapped

# -----------------------------------------------------------------------------
# Places of the new cells
# -----------------------------------------------------------------------------
# Each new cell starts at the mean place of the cells that share its nets,
# new cells by their own start, and the legalizer then moves it to the
# nearest free sites with every other cell locked.
set is_new [dict create]
foreach inst $new_cells {
    dict set is_new [$inst getName] 1
}
set place [dict create]
foreach round {1 2 3 4 5 6 7 8} {
    foreach inst $new_cells {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[[$iterm getMTerm] getName] in {SCD SCE RESET_B}} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[dict exists $is_new [$neighbour getName]]} {
                    if {![dict exists $place [$neighbour getName]]} continue
                    lassign [dict get $place [$neighbour getName]] x y
                } else {
                    lassign [center $neighbour] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} {
            dict set place [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
        }
    }
}
foreach inst $new_cells {
    if {![dict exists $place [$inst getName]]} {
        error "patch: [$inst getName] has no placed neighbour"
    }
}

# Buffers and inverters between a net and the first logic cell that drives
# it, as repair strung them
proc buffer_depth {net} {
    set depth 0
    while {$depth < 40} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
        incr depth
    }
    return $depth
}

# Choices by distance from the load, each buffer or inverter on the way from
# the logic that drives the net counted as 200 um of wire, among nets with
# room. A new flip-flop takes the clock leaf with room nearest to its start
# and then starts among that leaf's flip-flops, so that its clock arrives
# with theirs and the tree keeps its cells. A scan enable pin with no leaf
# net in reach gets a leaf buffer of its own: a twin of the nearest leaf's
# buffer, on that buffer's input and beside it. Up to the fanout limit of
# new pins share one such buffer.
set fanout_limit $clock_fanout
set reach [expr {40.0 * $dbu}]
set branches {}
set branch_count 0

# Mean place of the clock pins of the start's cells on NET
proc sink_center {net} {
    global is_new
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [dict exists $is_new [[$iterm getInst] getName]]} continue
        lassign [center [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
}

# The nearest scan enable leaf buffer added here with room, within three
# times the reach
proc nearest_branch {x y} {
    global branches reach fanout_limit
    set found ""
    set found_distance [expr {3.0 * $reach}]
    foreach buffer $branches {
        lassign [center $buffer] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {[loads [[$buffer findITerm X] getNet]] < $fanout_limit && $distance < $found_distance} {
            set found $buffer
            set found_distance $distance
        }
    }
    return $found
}

# A new scan enable leaf buffer beside the nearest leaf buffer among NAMES
# whose input net has room
proc new_branch {names x y} {
    global block branches branch_count fanout_limit place is_new new_cells
    set leaves {}
    foreach name $names {
        set net [find_net $name]
        set at [driver_place $net]
        if {$at eq ""} continue
        lappend leaves [list [expr {abs([lindex $at 0] - $x) + abs([lindex $at 1] - $y)}] $net]
    }
    foreach entry [lsort -real -index 0 $leaves] {
        set leaf [lindex $entry 1]
        set leaf_buffer ""
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} {
                set leaf_buffer [$iterm getInst]
            }
        }
        if {$leaf_buffer eq "" || ![regexp {^sg13g2_buf_[0-9]+$} [[$leaf_buffer getMaster] getName]]} continue
        set parent [[$leaf_buffer findITerm A] getNet]
        if {[loads $parent] >= $fanout_limit} continue
        incr branch_count
        set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] eco_scan_enable_leaf_$branch_count]
        set output [odb::dbNet_create $block eco_scan_enable_leaf_${branch_count}_net]
        $output setSigType [$leaf getSigType]
        connect_pin $buffer A $parent
        connect_pin $buffer X $output
        lassign [center $leaf_buffer] bx by
        $buffer setLocation [expr {$bx - [[$buffer getMaster] getWidth] / 2}] [expr {$by - [[$buffer getMaster] getHeight] / 2}]
        lappend new_cells $buffer
        dict set is_new [$buffer getName] 1
        dict set place [$buffer getName] [list $bx $by]
        lappend branches $buffer
        puts "patch: leaf buffer [$buffer getName] on [$parent getName] beside [$leaf_buffer getName]"
        return $buffer
    }
    return ""
}

proc resolve_choices {late} {
    global dbu place choices fanout_limit reach
    foreach choice $choices {
        lassign $choice name pin names
        if {($pin eq "SCE") != $late} continue
        set inst [find_inst $name]
        if {!$late && [dict exists $place [$inst getName]]} {
            lassign [dict get $place [$inst getName]] x y
        } else {
            lassign [center $inst] x y
        }
        set best ""
        set best_distance 1e30
        set best_score 1e30
        set fallback ""
        set fallback_distance 1e30
        foreach candidate $names {
            set net [find_net $candidate]
            set at [driver_place $net]
            if {$at eq ""} continue
            set distance [expr {abs([lindex $at 0] - $x) + abs([lindex $at 1] - $y)}]
            set score $distance
            if {$pin ni {CLK SCE}} {
                set score [expr {$distance + 200.0 * $dbu * [buffer_depth $net]}]
            }
            if {[loads $net] < $fanout_limit && $score < $best_score} {
                set best $net
                set best_distance $distance
                set best_score $score
            }
            if {$distance < $fallback_distance} {
                set fallback $net
                set fallback_distance $distance
            }
        }
        if {$pin eq "SCE" && $best_distance > $reach} {
            set branch [nearest_branch $x $y]
            if {$branch eq ""} {
                set branch [new_branch $names $x $y]
            }
            if {$branch ne ""} {
                set best [[$branch findITerm X] getNet]
                set best_distance [expr {abs([lindex [center $branch] 0] - $x) + abs([lindex [center $branch] 1] - $y)}]
            }
        }
        if {$best eq ""} {
            puts "patch: no net with room for [$inst getName] $pin, [$fallback getName] taken"
            set best $fallback
            set best_distance $fallback_distance
        }
        connect_pin $inst $pin $best
        puts [format "patch: %s %s on %s, %.1f um away" [$inst getName] $pin [$best getName] [expr {$best_distance / double($dbu)}]]
        if {$pin eq "CLK"} {
            dict set place [$inst getName] [sink_center $best]
        }
    }
}

resolve_choices 0

# -----------------------------------------------------------------------------
# Dead gates of the old cones
# -----------------------------------------------------------------------------
# A cell goes when no pin reads its output any more, once every new
# connection is made. Spare cells, held cells, registers, macros and the
# clock network stay whatever their loads.
proc removable {inst} {
    set master [$inst getMaster]
    expr {![string match spare_* [$inst getName]] && ![$inst isDoNotTouch] && ![$master isSequential]
          && ![$master isBlock] && ![string match *gcp* [$master getName]]}
}

set removed {}
set queue $released
while {[llength $queue]} {
    set net   [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [loads $net] > 0 || [$net getSigType] eq "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![removable $driver]} continue
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] ni {POWER GROUND}} {
            lappend queue [$input getName]
            touch $input
        }
    }
    lappend removed [list [$driver getName] [[$driver getMaster] getName]]
    odb::dbInst_destroy $driver
    dict unset changed [$net getName]
    odb::dbNet_destroy $net
}
puts "patch: [llength $removed] dead cells removed"

# -----------------------------------------------------------------------------
# Legalization
# -----------------------------------------------------------------------------
foreach inst $new_cells {
    lassign [dict get $place [$inst getName]] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $is_new [$inst getName]] || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Scan enable and tie pins are joined once the new flip-flops stand
# where the legalizer put them, and the leaf buffers and ties that this adds
# are legalized in turn.
set early [dict create]
foreach inst $new_cells {
    dict set early [$inst getName] 1
}
resolve_choices 1

# Each new flip-flop without a reset gets a tie cell of its own, as the
# flow's ties are, rather than a load on a tie net across the die.
set tie_master [$db findMaster sg13g2_tiehi]
foreach inst $new_flops {
    set net [[$inst findITerm RESET_B] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ne "sg13g2_tiehi"} continue
    set tie [odb::dbInst_create $block $tie_master eco_tie_[llength $new_cells]]
    set tied [odb::dbNet_create $block eco_tie_[llength $new_cells]_net]
    connect_pin $tie L_HI $tied
    connect_pin $inst RESET_B $tied
    lappend new_cells $tie
    dict set is_new [$tie getName] 1
    dict set place [$tie getName] [center $inst]
}

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $is_new [$inst getName]] && ![dict exists $early [$inst getName]]} continue
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
foreach inst $new_cells {
    if {![dict exists $early [$inst getName]]} {
        lassign [dict get $place [$inst getName]] x y
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set moved 0
set stream [open $reports/placement.txt w]
foreach inst $new_cells {
    lassign [dict get $place [$inst getName]] x y
    lassign [center $inst] placed_x placed_y
    set moved [expr {max($moved, abs($placed_x - $x) + abs($placed_y - $y))}]
    puts $stream [format "%-40s %-18s %9.2f %9.2f %9.2f %9.2f %8.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$placed_x / double($dbu)}] \
        [expr {$placed_y / double($dbu)}] [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu)}]]
}
close $stream
puts [format "patch: new cells placed, the farthest %.1f um from its start" [expr {$moved / double($dbu)}]]

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# The new flip-flops join the core_clk chains so that the chain lengths stay
# within one of each other: the longer chains take fewer, the chains from
# west to east take the flip-flops from west to east, and each chain takes
# its share as one run at the link where the detour is shortest. A link from
# a synchronizer's first stage is never cut.
set chain_file $::env(REVB1024_CHAINS)
set stream [open $chain_file]
set chains [dict create]
set clock_of [dict create]
foreach line [split [read $stream] \n] {
    if {[string index [string trim $line] 0] eq "#" || [string trim $line] eq ""} continue
    lassign $line chain position clock name
    dict lappend chains $chain $name
    dict set clock_of $chain $clock
}
close $stream

set core_chains {}
foreach chain [dict keys $chains] {
    if {[dict get $clock_of $chain] eq "core_clk"} {
        lappend core_chains $chain
    }
}
set total [llength $new_flops]
foreach chain $core_chains {
    incr total [llength [dict get $chains $chain]]
}
set base  [expr {$total / [llength $core_chains]}]
set extra [expr {$total % [llength $core_chains]}]
set by_length [lsort -integer -decreasing -index 1 [lmap chain $core_chains { list $chain [llength [dict get $chains $chain]] }]]
set quota [dict create]
foreach entry $by_length {
    lassign $entry chain length
    set target [expr {$base + ($extra > 0 ? 1 : 0)}]
    incr extra -1
    if {$target < $length} {
        error "patch: chain $chain is longer than its share"
    }
    dict set quota $chain [expr {$target - $length}]
}

proc chain_x {names} {
    set sum 0.0
    foreach name $names {
        set sum [expr {$sum + [lindex [center [find_inst $name]] 0]}]
    }
    expr {$sum / [llength $names]}
}
set west_to_east [lmap entry [lsort -real -index 1 [lmap chain $core_chains { list $chain [chain_x [dict get $chains $chain]] }]] { lindex $entry 0 }]
set flops_west_to_east [lsort -command {apply {{a b} {
    expr {[lindex [center $a] 0] - [lindex [center $b] 0]}
}}} $new_flops]

proc distance {a b} {
    lassign [center $a] ax ay
    lassign [center $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

proc permutations {items} {
    if {[llength $items] <= 1} {
        return [list $items]
    }
    set result {}
    foreach item $items {
        set rest [lsearch -all -inline -not -exact $items $item]
        foreach tail [permutations $rest] {
            lappend result [concat [list $item] $tail]
        }
    }
    return $result
}

set start 0
foreach chain $west_to_east {
    set count [dict get $quota $chain]
    if {$count == 0} continue
    set group [lrange $flops_west_to_east $start [expr {$start + $count - 1}]]
    incr start $count
    set members [lmap name [dict get $chains $chain] { find_inst $name }]
    set orders [expr {[llength $group] <= 4 ? [permutations $group] : [list $group]}]
    set best ""
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
        set from [lindex $members $index]
        set to   [lindex $members $index+1]
        if {[string match $scan_sync_first_stage [$from getName]]} continue
        foreach order $orders {
            set cost [expr {[distance $from [lindex $order 0]] + [distance [lindex $order end] $to] - [distance $from $to]}]
            for {set step 1} {$step < [llength $order]} {incr step} {
                set cost [expr {$cost + [distance [lindex $order $step-1] [lindex $order $step]]}]
            }
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $index $order]
            }
        }
    }
    lassign $best cost index order
    set to   [lindex $members $index+1]
    set into [[$to findITerm SCD] getNet]
    set previous $into
    foreach inst $order {
        connect_pin $inst SCD $previous
        set previous [[$inst findITerm Q] getNet]
    }
    connect_pin $to SCD $previous
    set names [dict get $chains $chain]
    dict set chains $chain [concat [lrange $names 0 $index] [lmap inst $order { $inst getName }] [lrange $names $index+1 end]]
    puts [format "patch: chain %s takes %d flip-flops after %s, %.1f um more wire" $chain [llength $order] \
        [[lindex $members $index] getName] [expr {$cost / double($dbu)}]]
}

set stream [open $reports/chains.txt w]
puts $stream "# Scan chains from scan_in to scan_out, instance names as in the netlist"
puts $stream [format "# %-5s %-8s %-10s %s" chain position clock instance]
foreach chain [lsort -integer [dict keys $chains]] {
    set position 0
    foreach name [dict get $chains $chain] {
        puts $stream [format "  %-5d %-8d %-10s %s" $chain $position [dict get $clock_of $chain] [string map {\\ {}} $name]]
        incr position
    }
}
close $stream

# -----------------------------------------------------------------------------
# Routing of the changed nets
# -----------------------------------------------------------------------------
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}
set nets {}
foreach name [lsort [dict keys $changed]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
    }
}
puts "patch: [llength $nets] nets to route"
set stream [open $reports/changed_nets.txt w]
foreach net $nets {
    puts $stream [$net getName]
}
close $stream
set stream [open $reports/removed_cells.txt w]
foreach entry $removed {
    puts $stream [join $entry " "]
}
close $stream
set stream [open $reports/added_cells.txt w]
foreach inst $new_cells {
    puts $stream "[$inst getName] [[$inst getMaster] getName]"
}
close $stream

route_changed $nets
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $reports/drc_check.rpt
set violations [report_entries $reports/drc_check.rpt]

save_stage $stage
write_verilog -remove_cells $fill_cells $results/$stage/$design.v

set report [open $reports/route.rpt w]
puts $report [format "%-24s %10d" cells_added [llength $new_cells]]
puts $report [format "%-24s %10d" cells_removed [llength $removed]]
puts $report [format "%-24s %10d" flip_flops_added [llength $new_flops]]
puts $report [format "%-24s %10d" nets_routed_again [llength $nets]]
puts $report [format "%-24s %10d" drc_violations $violations]
puts $report [format "%-24s %10d" antenna_nets [check_antennas -report_file $reports/antenna.rpt]]
close $report
puts [format "patch: %d cells added, %d removed, %d nets routed again, %d violations" \
    [llength $new_cells] [llength $removed] [llength $nets] $violations]
