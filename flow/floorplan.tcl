# -----------------------------------------------------------------------------
# floorplan.tcl : core outline, SRAM bands, pins and tracks
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source $settings_file

read_technology
read_verilog $results/synth/$design.v
link_design $design

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} { expr {double($value) / $::dbu} }
proc to_dbu {value}  { expr {round($value * $::dbu)} }

# -----------------------------------------------------------------------------
# Core size
# -----------------------------------------------------------------------------
# Flip-flops are counted at the area of their scan twins, which replace them
# in the next stage, so the 53% holds for the scan netlist.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin   [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set site ""
foreach library [$db getLibs] {
    set found [$library findSite CoreSite]
    if {$found ne "NULL"} { set site $found }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# A design that shares another's die slot gives that core's size in sites
# and rows.
if {[info exists core_size]} {
    lassign $core_size core_sites core_rows
} else {
    set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
    set core_sites  [expr {round(sqrt($core_target * $core_aspect) / $site_width)}]
    set core_rows   [expr {round($core_sites * $site_width / $core_aspect / $row_height)}]
}
set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]

set margin_x [expr {$core_margin_sites * $site_width}]
set margin_y [expr {$core_margin_rows * $row_height}]
set die_x1   [expr {$core_width + 2 * $margin_x}]
set die_y1   [expr {$core_height + 2 * $margin_y}]
set core_x0  $margin_x
set core_y0  $margin_y
set core_x1  [expr {$margin_x + $core_width}]
set core_y1  [expr {$margin_y + $core_height}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# -----------------------------------------------------------------------------
# Tracks
# -----------------------------------------------------------------------------
# One grid of 0.48 um by 0.42 um on every signal layer matches the site and
# the row height, so pins and tracks line up on both directions of routing.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# -----------------------------------------------------------------------------
# SRAM placement
# -----------------------------------------------------------------------------
# Each wrapper holds its macro as u_sram, and every block instance of the
# netlist must be in the plan.
proc find_macro {wrapper} {
    set found {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {[regexp "^[string map {. \\.} $wrapper]\[./\]u_sram\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] SRAM instances match $wrapper"
    }
    return [lindex $found 0]
}

# Down to the grid, or up for a macro that keeps its distance to the last.
proc snap {value step origin {direction floor}} {
    set steps [expr {($value - $origin) / $step}]
    set steps [expr {$direction eq "ceil" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    expr {$origin + $steps * $step}
}

# Spacing of the middle pair, two halos unless the settings give one. A
# spacing under two halos is all keep-out, without rows.
if {![info exists middle_pair_spacing]} {
    set middle_pair_spacing [expr {2 * $macro_halo}]
}

# The middle band stands one receive channel above the tallest south macro.
set south_band_height 0.0
foreach {wrapper place orientation} $macro_plan {
    if {[string match south_* $place]} {
        set height [microns [[[find_macro $wrapper] getMaster] getHeight]]
        set south_band_height [expr {max($south_band_height, $height)}]
    }
}
set middle_y [expr {$core_y0 + $south_band_height + $receive_channel}]

set planned {}
foreach {wrapper place orientation} $macro_plan {
    set inst   [find_macro $wrapper]
    set master [$inst getMaster]
    set width  [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    lappend planned [$inst getName]

    switch $place {
        north_west {
            set x $core_x0
            set y [expr {$core_y1 - $height}]
        }
        north_east {
            set x [expr {$core_x1 - $width}]
            set y [expr {$core_y1 - $height}]
        }
        south_west {
            set x $core_x0
            set y $core_y0
        }
        south_east {
            set x [expr {$core_x1 - $width}]
            set y $core_y0
        }
        middle_west {
            set x $core_x0
            set y $middle_y
            set middle_west_right [expr {$x + $width}]
        }
        middle_second {
            set x [expr {$middle_west_right + $middle_pair_spacing}]
            set y $middle_y
        }
        default {
            error "floorplan: unknown place $place for $wrapper"
        }
    }

    # Rows and sites give the grid, so that the halo cut leaves whole rows.
    set x [snap $x $site_width $core_x0 [expr {$place eq "middle_second" ? "ceil" : "floor"}]]
    set y [snap $y $row_height $core_y0]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM

    set halo [to_dbu $macro_halo]
    odb::dbBox_create $inst $halo $halo $halo $halo
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getName] ni $planned} {
        error "floorplan: SRAM [$inst getName] has no place in the plan"
    }
}

# Each macro must lie inside the core, and no two macros may stand closer
# than two halos, or the planned spacing of the middle pair.
set macro_gap [expr {min(2 * $macro_halo, $middle_pair_spacing)}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [to_dbu $core_x0] || [$box yMin] < [to_dbu $core_y0]
            || [$box xMax] > [to_dbu $core_x1] || [$box yMax] > [to_dbu $core_y1]} {
        error "floorplan: $name lies outside the core"
    }
    set halo [to_dbu [expr {$macro_gap / 2.0}]]
    foreach {other other_box} $macro_boxes {
        lassign $other_box x0 y0 x1 y1
        if {[$box xMin] - $halo < $x1 + $halo && $x0 - $halo < [$box xMax] + $halo
                && [$box yMin] - $halo < $y1 + $halo && $y0 - $halo < [$box yMax] + $halo} {
            error "floorplan: $name and $other stand closer than [format %.1f $macro_gap] um"
        }
    }
    lappend macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# -----------------------------------------------------------------------------
# Pin gap blockages
# -----------------------------------------------------------------------------
# A pin gap between two corner macros that leaves only narrow rows between
# the halos is closed to placement from the core edge to the macros' inner
# face, and its rows are cut, so that no row there misses the straps.
if {![info exists pin_gap_blockages]} {
    set pin_gap_blockages {}
}

proc corner_box {place} {
    foreach {wrapper where orientation} $::macro_plan {
        if {$where eq $place} {
            set box [[find_macro $wrapper] getBBox]
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    error "floorplan: no macro at $place for a pin gap"
}

foreach gap $pin_gap_blockages {
    switch $gap {
        north {
            lassign [corner_box north_west] - west_y0 west_x1 -
            lassign [corner_box north_east] east_x0 east_y0 - -
            set box [list $west_x1 [expr {min($west_y0, $east_y0)}] $east_x0 [to_dbu $core_y1]]
        }
        south {
            lassign [corner_box south_west] - - west_x1 west_y1
            lassign [corner_box south_east] east_x0 - - east_y1
            set box [list $west_x1 [to_dbu $core_y0] $east_x0 [expr {max($west_y1, $east_y1)}]]
        }
        default {
            error "floorplan: unknown pin gap $gap"
        }
    }
    set blockage [odb::dbBlockage_create $block {*}$box]
    puts [format "floorplan: %s pin gap closed to placement, %.2f x %.2f um" $gap \
        [microns [expr {[lindex $box 2] - [lindex $box 0]}]] [microns [expr {[lindex $box 3] - [lindex $box 1]}]]]
}

# The row cut does not see the blockages, so rows narrower than the
# settings' minimum, which are those of the pin gaps, are removed by width.
if {[info exists row_min_width]} {
    cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width
} else {
    cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Each group enters where its logic stands: the receive pins at the west end
# of the channel below the middle band, transmit on the east edge of the
# middle band, configuration and time in the north gap between the address
# ways, clocks, resets and scan in the south gap.
proc macro_box {wrapper} {
    set box [[find_macro $wrapper] getBBox]
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

lassign [macro_box u_queue_rpt]  - - south_west_x1 south_west_y1
lassign [macro_box u_grant_hist] south_east_x0 - - south_east_y1
lassign [macro_box u_addr_way0]  - north_west_y0 north_west_x1 -
lassign [macro_box u_addr_way1]  north_east_x0 north_east_y0 - -
lassign [macro_box u_reg_state]  - middle_y0 - -

set edge_range(left)   [format "%.2f-%.2f" $south_west_y1 $middle_y0]
set edge_range(right)  [format "%.2f-%.2f" [expr {$south_east_y1 + $macro_halo}] [expr {$north_east_y0 - $macro_halo}]]
set edge_range(top)    [format "%.2f-%.2f" $north_west_x1 $north_east_x0]
set edge_range(bottom) [format "%.2f-%.2f" $south_west_x1 $south_east_x0]

# Bus bits in ascending order, so that each bus lies in order on its edge.
proc port_names {bases} {
    set names {}
    foreach base $bases {
        set bits {}
        foreach port [get_ports -quiet $base] {
            set name [get_name $port]
            if {[regexp {\[([0-9]+)\]$} $name -> index]} {
                lappend bits [list $index $name]
            } else {
                lappend bits [list -1 $name]
            }
        }
        if {![llength $bits]} {
            error "floorplan: no port matches $base"
        }
        foreach bit [lsort -unique -integer -index 0 $bits] {
            lappend names [lindex $bit 1]
        }
    }
    return $names
}

# A group keeps its order on one layer, so an edge whose pins need two
# layers is not grouped.
if {![info exists pin_ungrouped_edges]} {
    set pin_ungrouped_edges {}
}

# A design that shares another's die slot takes that design's pins from its
# floorplan, each on its layer and at its place, in place of the pin placer.
proc copy_pins {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> units]
            || ![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
        error "floorplan: no units or pins in $file"
    }
    set copied 0
    foreach entry [split $section ";"] {
        set entry [string trim $entry]
        if {$entry eq ""} continue
        if {![regexp {^- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) \+ PLACED \( (-?\d+) (-?\d+) \) N$} \
                [regsub -all {\s+} $entry " "] -> name layer x0 y0 x1 y1 x y]} {
            error "floorplan: cannot read the pin '[string range $entry 0 60]' of $file"
        }
        set center [list [expr {($x + ($x0 + $x1) / 2.0) / $units}] [expr {($y + ($y0 + $y1) / 2.0) / $units}]]
        set size   [list [expr {($x1 - $x0) / double($units)}] [expr {($y1 - $y0) / double($units)}]]
        place_pin -pin_name $name -layer $layer -location $center -pin_size $size
        incr copied
    }
    return $copied
}

set placed_ports {}
foreach {edge bases} $pin_plan {
    set names [port_names $bases]
    if {$edge in $pin_ungrouped_edges} {
        set_io_pin_constraint -region $edge:$edge_range($edge) -pin_names $names
    } else {
        set_io_pin_constraint -region $edge:$edge_range($edge) -pin_names $names -group -order
    }
    lappend placed_ports {*}$names
}

foreach port [get_ports *] {
    if {[get_name $port] ni $placed_ports} {
        error "floorplan: port [get_name $port] has no edge in the plan"
    }
}

if {![info exists pin_min_distance_tracks]} {
    set pin_min_distance_tracks 3
}
if {[info exists pin_source_def]} {
    set copied [copy_pins $pin_source_def]
    if {$copied != [llength [get_ports *]]} {
        error "floorplan: $copied pins in $pin_source_def for [llength [get_ports *]] ports"
    }
    puts "floorplan: $copied pins copied from $pin_source_def"
} else {
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
        -min_distance $pin_min_distance_tracks -min_distance_in_tracks
}

# -----------------------------------------------------------------------------
# Report and checkpoint
# -----------------------------------------------------------------------------
save_stage floorplan

set report [open $results/floorplan/floorplan.rpt w]
puts $report [format "%-24s %12.2f" core_width_um $core_width]
puts $report [format "%-24s %12.2f" core_height_um $core_height]
puts $report [format "%-24s %12.3f" core_aspect [expr {$core_width / $core_height}]]
puts $report [format "%-24s %12.1f" scan_cell_area_um2 $cell_area]
puts $report [format "%-24s %12.1f" macro_area_um2 $macro_area]
puts $report [format "%-24s %12.3f" utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report
