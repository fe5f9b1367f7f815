# -----------------------------------------------------------------------------
# congestion_map.tcl : congestion map of the routed design
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../flow/setup.tcl
source $settings_file

set output $::env(CONGESTION_OUT)
file mkdir $output

read_technology
read_def $::env(CONGESTION_DEF)
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $layer_rc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Global routes
# -----------------------------------------------------------------------------
# The router leaves every net that already has wires unrouted, so the
# detailed routes are dropped from the loaded copy first.
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The map matters most where routes overflow, so congestion is allowed here.
set overflow_report $output/overflow.rpt
file delete $overflow_report
global_route -congestion_report_file $overflow_report -congestion_iterations 100 -allow_congestion -verbose
set overflow_edges [report_entries $overflow_report]
puts "congestion_map: $overflow_edges gcell edges above their adjusted capacity"

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------
foreach name {u_reg_state u_sla} {
    set inst [$block findInst $name.u_sram]
    if {$inst eq "NULL"} {
        error "congestion_map: no SRAM $name.u_sram in the design"
    }
    set box [$inst getBBox]
    set macro_box($name) [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                               [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
lassign $macro_box(u_reg_state) reg_x0 band_y0 reg_x1 band_y1
lassign $macro_box(u_sla)       sla_x0 sla_y0  sla_x1 sla_y1

set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]

gui::set_heatmap Routing Type Congestion
gui::set_heatmap Routing ShowLegend 1

# Wires, power grid and fill cells are hidden, so that cells and macros show
# under the map.
set view {}
foreach option {{{Heat Maps/Routing Congestion} true} {Nets/* false} {Instances/Physical/* false}} {
    lappend view -display_option $option
}

# The middle band from the die edge, with five halos past u_sla so that the
# legend stands clear of its east end.
set band [list $die_x0 [expr {$band_y0 - 2.5 * $macro_halo}] \
               [expr {$sla_x1 + 5.0 * $macro_halo}] [expr {$band_y1 + 2.5 * $macro_halo}]]

save_image -width 900 {*}$view $output/congestion_raw.png
save_image -width 900 -area $band {*}$view $output/congestion_sram_raw.png

# -----------------------------------------------------------------------------
# Usage at the SRAM corners
# -----------------------------------------------------------------------------
# The router counts the tracks that blockages and the layer adjustments take
# as used. A second route with every signal net left out gives those tracks
# alone, and the difference is the wires.
set grid      [$block getGCellGrid]
set grid_x    [$grid getGridX]
set grid_y    [$grid getGridY]
set die_x1    [expr {[$die xMax] / double($dbu)}]
set die_y1    [expr {[$die yMax] / double($dbu)}]
set layers    {}
foreach name {Metal2 Metal3 Metal4 Metal5} {
    lappend layers [[ord::get_db_tech] findLayer $name]
}

# Gcell indices along one axis that overlap the span from low to high (um).
proc gcell_span {starts end low high} {
    set indices {}
    set count [llength $starts]
    for {set index 0} {$index < $count} {incr index} {
        set start [expr {[lindex $starts $index] / double($::dbu)}]
        set stop  [expr {$index + 1 < $count ? [lindex $starts $index+1] / double($::dbu) : $end}]
        if {$start < $high && $stop > $low} {
            lappend indices $index
        }
    }
    return $indices
}

# The channel ends and the east passage reach one halo past the corners.
set end_x0   [expr {$reg_x1 - $macro_halo}]
set end_x1   [expr {$sla_x0 + $macro_halo}]
set north_y1 [expr {$band_y1 + $macro_halo}]
set south_y0 [expr {$band_y0 - $macro_halo}]
set east_x1  [expr {$sla_x1 + $macro_halo}]

# region         x from    x to      y from     y to
set regions [list \
    west          $die_x0   $reg_x0   $band_y0   $band_y1 \
    channel       $reg_x1   $sla_x0   $band_y0   $band_y1 \
    channel_north $end_x0   $end_x1   $band_y1   $north_y1 \
    channel_south $end_x0   $end_x1   $south_y0  $band_y0 \
    east          $sla_x1   $east_x1  $band_y0   $band_y1]

# A design with a held passage east of the pair counts it too.
if {[info exists passage_density_box]} {
    set passage_x1 [expr {$east_x1 + [lindex $passage_density_box 1]}]
    lappend regions passage $east_x1 $passage_x1 $south_y0 $north_y1
}

set routed_usage [dict create]
foreach {region x0 x1 y0 y1} $regions {
    dict set columns $region [gcell_span $grid_x $die_x1 $x0 $x1]
    dict set rows    $region [gcell_span $grid_y $die_y1 $y0 $y1]
    foreach layer $layers {
        foreach x [dict get $columns $region] {
            foreach y [dict get $rows $region] {
                dict set routed_usage [$layer getName],$x,$y [$grid getUsage $layer $x $y]
            }
        }
    }
}

foreach net [$block getNets] {
    if {![$net isSpecial]} {
        $net setSpecial
    }
}
global_route -congestion_iterations 100 -allow_congestion

set table [open $output/sram_corners.txt w]
puts $table "Global route of $::env(CONGESTION_DEF)"
puts $table "Gcell edges above their adjusted capacity: $overflow_edges"
puts $table "Tracks are those left after blockages and layer adjustments. Full and over count gcells."
puts $table ""
puts $table [format "%-14s %-7s %6s %7s %7s %6s %6s %5s %5s" region layer gcells tracks wires use% peak% full over]
foreach {region x0 x1 y0 y1} $regions {
    foreach layer $layers {
        set name [$layer getName]
        set gcells 0
        set tracks 0
        set wires  0
        set peak   0.0
        set full   0
        set over   0
        foreach x [dict get $columns $region] {
            foreach y [dict get $rows $region] {
                set reserved [$grid getUsage $layer $x $y]
                set free [expr {[$grid getCapacity $layer $x $y] - $reserved}]
                if {$free <= 0} {
                    continue
                }
                # Beside a macro edge the second route can reserve one or two
                # tracks more than the first, so the difference is kept at zero
                # or above.
                set used [expr {max(0.0, [dict get $routed_usage $name,$x,$y] - $reserved)}]
                incr gcells
                set tracks [expr {$tracks + $free}]
                set wires  [expr {$wires + $used}]
                set peak   [expr {max($peak, $used / $free)}]
                if {$used >= $free} { incr full }
                if {$used > $free}  { incr over }
            }
        }
        set share [expr {$tracks > 0 ? 100.0 * $wires / $tracks : 0.0}]
        puts $table [format "%-14s %-7s %6d %7.0f %7.0f %6.1f %6.1f %5d %5d" \
            $region $name $gcells $tracks $wires $share [expr {100.0 * $peak}] $full $over]
    }
}
# Vertical tracks and wires across the passage at the middle of the band
if {[info exists passage_density_box]} {
    set middle_y [expr {($band_y0 + $band_y1) / 2.0}]
    set middle_row [lindex [gcell_span $grid_y $die_y1 $middle_y $middle_y] 0]
    puts $table ""
    puts $table [format "Passage crossing at y = %.1f um, %.1f um wide:" $middle_y [expr {$passage_x1 - $east_x1}]]
    foreach layer $layers {
        set name [$layer getName]
        if {$name ni {Metal2 Metal4}} continue
        set tracks 0
        set wires  0
        foreach x [dict get $columns passage] {
            set reserved [$grid getUsage $layer $x $middle_row]
            set tracks [expr {$tracks + max(0, [$grid getCapacity $layer $x $middle_row] - $reserved)}]
            set wires  [expr {$wires + max(0.0, [dict get $routed_usage $name,$x,$middle_row] - $reserved)}]
        }
        puts $table [format "  %-7s %5.0f tracks %5.0f wires %5.1f%%" $name $tracks $wires \
            [expr {$tracks > 0 ? 100.0 * $wires / $tracks : 0.0}]]
    }
}
close $table
puts "congestion_map: pictures and table in $output"
