# -----------------------------------------------------------------------------
# spares.tcl : spare cell clusters on a grid over the rows
# -----------------------------------------------------------------------------
# Sourced by global_place.tcl after the first placement, with the settings
# and the design loaded.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc to_dbu {microns} {
    expr {round($microns * $::dbu)}
}

# -----------------------------------------------------------------------------
# Rows, macros and blockages
# -----------------------------------------------------------------------------
# Row segments by height, since a macro cuts a row into several.
set levels {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend levels [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box dy]]
}
set heights [lsort -integer [dict keys $levels]]

set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box  [$inst getBBox]
    set halo [to_dbu $macro_halo]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
# A partial blockage still takes cells up to its share, so it keeps no
# cluster out.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} continue
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The clock tree stage places the roots and the unit clock gates around the
# root location, after the spares are fixed.
if {[info exists clock_root_location]} {
    lassign $clock_root_location root_x root_y
    lassign $spare_root_clearance clear_x clear_y
    lappend keepouts [list [to_dbu [expr {$root_x - $clear_x}]] [to_dbu [expr {$root_y - $clear_y}]] \
                           [to_dbu [expr {$root_x + $clear_x}]] [to_dbu [expr {$root_y + $clear_y}]]]
}

proc overlaps {x0 y0 x1 y1} {
    foreach box $::keepouts {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 1
        }
    }
    return 0
}

# -----------------------------------------------------------------------------
# Cluster footprint
# -----------------------------------------------------------------------------
set row_widths {}
foreach cells $spare_cluster_rows {
    set width 0
    foreach name $cells {
        incr width [[$db findMaster $name] getWidth]
    }
    lappend row_widths $width
}
set cluster_width [tcl::mathfunc::max {*}$row_widths]
set cluster_rows  [llength $spare_cluster_rows]

# The rows of a cluster at a grid point: consecutive rows centred on the
# point, each of which holds the whole width on its own site grid. Returns
# the x origin and each row's height and orientation, or an empty list where
# the point has no room.
proc row_segment {height x0 x1} {
    foreach segment [dict get $::levels $height] {
        lassign $segment row_x0 row_x1
        if {$x0 >= $row_x0 && $x1 <= $row_x1} {
            return $segment
        }
    }
    return {}
}

proc cluster_site {x y} {
    set count [llength $::heights]
    for {set first 0} {$first + $::cluster_rows <= $count} {incr first} {
        set bottom [lindex $::heights $first]
        set pitch  [lindex [dict get $::levels $bottom] 0 4]
        if {$bottom + $::cluster_rows * $pitch / 2 >= $y - $pitch / 2} break
    }
    if {$first + $::cluster_rows > $count || abs($bottom + $::cluster_rows * $pitch / 2 - $y) > $pitch / 2} {
        return {}
    }
    set site   [lindex [dict get $::levels $bottom] 0 3]
    set row_x0 [lindex [dict get $::levels $bottom] 0 0]
    set origin [expr {$row_x0 + round(double($x - $::cluster_width / 2 - $row_x0) / $site) * $site}]
    set chosen {}
    set top $bottom
    foreach height [lrange $::heights $first [expr {$first + $::cluster_rows - 1}]] {
        set segment [row_segment $height $origin [expr {$origin + $::cluster_width}]]
        if {$height != $top || ![llength $segment]} {
            return {}
        }
        lassign $segment row_x0 row_x1 orient site pitch
        if {($origin - $row_x0) % $site} {
            return {}
        }
        lappend chosen [list $height $orient]
        set top [expr {$height + $pitch}]
    }
    if {[overlaps $origin $bottom [expr {$origin + $::cluster_width}] $top]} {
        return {}
    }
    return [list $origin $chosen]
}

# -----------------------------------------------------------------------------
# Grid
# -----------------------------------------------------------------------------
set core [$block getCoreArea]
lassign $spare_grid_origin origin_x origin_y
lassign $spare_grid_pitch pitch_x pitch_y

# A design whose bands differ in height lists the grid's rows instead of
# their pitch.
set grid_rows {}
if {[info exists spare_grid_rows]} {
    set grid_rows $spare_grid_rows
} else {
    for {set y $origin_y} {[to_dbu $y] < [$core yMax]} {set y [expr {$y + $pitch_y}]} {
        lappend grid_rows $y
    }
}

set points {}
foreach y $grid_rows {
    for {set x $origin_x} {[to_dbu $x] < [$core xMax]} {set x [expr {$x + $pitch_x}]} {
        set site [cluster_site [to_dbu $x] [to_dbu $y]]
        if {[llength $site]} {
            lappend points [list $x $y {*}$site]
        }
    }
}

# -----------------------------------------------------------------------------
# Clock of each cluster
# -----------------------------------------------------------------------------
# A cluster among the configuration units takes one flip-flop on each clock,
# since a late fix there may fall in either half of the bridge. These are the
# clusters where most registers within the radius belong to those units.
set registers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set box [$inst getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                            [string match $spare_config_units [$inst getName]]]
}

proc among_config_units {x y} {
    set radius [to_dbu $::spare_config_radius]
    set near 0
    set config 0
    foreach register $::registers {
        lassign $register rx ry in_config
        if {hypot($rx - $x, $ry - $y) > $radius} continue
        incr near
        incr config $in_config
    }
    expr {$near > 0 && 2 * $config > $near}
}

# -----------------------------------------------------------------------------
# Nets the clusters join
# -----------------------------------------------------------------------------
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "spares: no net on port $name"
    }
    return [$bterm getNet]
}

# The scan enable reaches its loads through the port buffer.
set scan_enable [port_net $scan_enable_port]
foreach iterm [$scan_enable getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set scan_enable [[$inst findITerm X] getNet]
    }
}

# -----------------------------------------------------------------------------
# Spare clock gates
# -----------------------------------------------------------------------------
# One clock gate on core_clk for each band of clusters and one on fabric_clk
# stand with the unit clock gates at the roots, each with its own tie-low,
# tie-high and a spare OR gate beside it. The enable is tied low, so the
# spare flip-flops behind a gate stand still until a change takes one; the
# test enable is the scan enable, as at the unit gates, so that the chains
# still shift through them. The gate itself is left free like the flip-flops,
# since the tree builder stops at a held clock pin; its tie cells, the OR gate
# and the tie nets are held.
set gate_clock_nets {}
if {[info exists spare_gate_bands]} {
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    lassign $clock_root_location root_x root_y
    set root_x [expr {round($root_x * $dbu / $site_width) * $site_width}]
    set root_y [expr {round($root_y * $dbu / $row_height) * $row_height}]
    set gate_y [expr {$root_y + $spare_gate_row * $row_height}]
    set orient ""
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == $gate_y} {
            set orient [$row getOrient]
        }
    }
    if {$orient eq ""} {
        error "spares: no row at [expr {double($gate_y) / $dbu}] um for the spare clock gates"
    }

    set bands {}
    foreach {band y} $spare_gate_bands {
        lappend bands [list $band $spare_clock]
    }
    lappend bands [list $spare_gate_fabric_band [lindex $spare_config_clocks 1]]

    set group_width 0
    foreach name $spare_gate_cells {
        incr group_width [[$db findMaster $name] getWidth]
    }
    set left [expr {$root_x - [llength $bands] * $group_width / 2}]
    set left [expr {$left - $left % $site_width}]
    foreach entry $bands {
        lassign $entry band clock
        set prefix spare_cg_$band
        set lo    [odb::dbNet_create $block ${prefix}_lo]
        set hi    [odb::dbNet_create $block ${prefix}_hi]
        set gclk  [odb::dbNet_create $block ${prefix}_clk]
        $gclk setSigType CLOCK
        dict set gate_clock_nets $band $gclk
        foreach name $spare_gate_cells {
            set master [$db findMaster $name]
            regsub {^sg13g2_} $name {} kind
            regsub {_[0-9]+$} $kind {} kind
            set inst_name [expr {[string match *gcp* $name] ? $prefix : "${prefix}_$kind"}]
            set inst [odb::dbInst_create $block $master $inst_name]
            $inst setOrient $orient
            $inst setLocation $left $gate_y
            $inst setPlacementStatus FIRM
            incr left [$master getWidth]
            switch -glob $kind {
                tielo  { [$inst findITerm L_LO] connect $lo }
                tiehi  { [$inst findITerm L_HI] connect $hi }
                *gcp   {
                    [$inst findITerm CLK]  connect [port_net $clock]
                    [$inst findITerm GATE] connect $lo
                    [$inst findITerm SCE]  connect $scan_enable
                    [$inst findITerm GCLK] connect $gclk
                }
                default {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} {
                            $iterm connect $lo
                        }
                    }
                }
            }
        }
    }
}

# The clock of a spare flip-flop: its band's spare gate, or the clock port's
# net where the settings plan no spare gates.
proc spare_flop_clock {clock y} {
    if {![dict size $::gate_clock_nets]} {
        return [port_net $clock]
    }
    if {$clock ne $::spare_clock} {
        return [dict get $::gate_clock_nets $::spare_gate_fabric_band]
    }
    foreach {band row_y} $::spare_gate_bands {
        if {abs($row_y - $y) < 1.0} {
            return [dict get $::gate_clock_nets $band]
        }
    }
    error "spares: no spare clock gate for the grid row at $y um"
}

# -----------------------------------------------------------------------------
# Clusters
# -----------------------------------------------------------------------------
set number 0
set config_clusters 0
foreach point $points {
    lassign $point x y origin chosen
    set prefix [format "spare_%02d" $number]
    set lo [odb::dbNet_create $block ${prefix}_lo]
    set hi [odb::dbNet_create $block ${prefix}_hi]

    set clocks [list $spare_clock $spare_clock]
    if {[among_config_units [to_dbu $x] [to_dbu $y]]} {
        set clocks $spare_config_clocks
        incr config_clusters
    }

    set counts {}
    set flops 0
    foreach cells $spare_cluster_rows row $chosen {
        lassign $row row_y orient
        set left $origin
        foreach name $cells {
            set master [$db findMaster $name]
            regsub {^sg13g2_} $name {} kind
            regsub {_[0-9]+$} $kind {} kind
            set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
            dict set counts $kind [expr {$index + 1}]
            set inst [odb::dbInst_create $block $master ${prefix}_$kind$index]
            $inst setOrient $orient
            $inst setLocation $left $row_y
            $inst setPlacementStatus FIRM
            incr left [$master getWidth]

            if {[$master isSequential]} {
                [$inst findITerm CLK]     connect [spare_flop_clock [lindex $clocks $flops] $y]
                [$inst findITerm RESET_B] connect $hi
                [$inst findITerm D]       connect $lo
                [$inst findITerm SCE]     connect $scan_enable
                [$inst findITerm Q]       connect [odb::dbNet_create $block ${prefix}_q$flops]
                incr flops
                continue
            }
            if {$kind eq "tiehi"} {
                [$inst findITerm L_HI] connect $hi
                continue
            }
            if {$kind eq "tielo"} {
                [$inst findITerm L_LO] connect $lo
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $lo
                }
            }
        }
    }
    incr number
}

hold_listed

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------
set area 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
}
puts [format "spares: %d clusters, %d among the configuration units, %d spare clock gates, %.1f um2" \
    $number $config_clusters [dict size $gate_clock_nets] [expr {$area / $dbu / $dbu}]]
