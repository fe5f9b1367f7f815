# -----------------------------------------------------------------------------
# global_place.tcl : constraint checks, port buffers, first placement
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source $settings_file

load_stage pdn

# A constraint that names nothing stops the stage.
with_output_to_variable sdc_messages { read_sdc $::env(FLOW_SDC) }
puts $sdc_messages
if {[regexp {not found|does nothing} $sdc_messages]} {
    error "global_place: a constraint of $::env(FLOW_SDC) matches nothing"
}

source $layer_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set_dont_use $dont_use_cells

set reports $results/global
file mkdir $reports

# -----------------------------------------------------------------------------
# Constraint checks
# -----------------------------------------------------------------------------
# Every endpoint must be timed, and every input and output must have a delay.
check_setup -verbose > $reports/check_setup.rpt
set file [open $reports/check_setup.rpt]
set findings [string trim [read $file]]
close $file
if {$findings ne ""} {
    puts $findings
    error "global_place: the constraints leave gaps, see $reports/check_setup.rpt"
}

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------
# Every switching port gets its own buffer. buffer_ports passes over the
# inputs under case analysis (scan_en, scan_mode), which switch between modes,
# so these get theirs one by one.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2

set block [ord::get_db_block]
set clock_ports [lmap clock [all_clocks] { get_name [get_property $clock sources] }]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} continue
    set loads [$net getITerms]
    if {[llength $loads] == 0} continue
    set first [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [$first getName]]} continue
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
        -buffer_name [$bterm getName]_port_buffer -net_name [$bterm getName]_buffered
}

# -----------------------------------------------------------------------------
# Partial blockages at macro corners
# -----------------------------------------------------------------------------
# Where wires from both sides of a macro row turn round its corners, the
# cells there are held to a share of the area, so that their own wiring
# leaves tracks for the wires passing. Each entry gives the macro, its
# corner, the box's width and height outward from the corner in um, and the
# percentage of the box that cells may fill.
if {[info exists corner_density_boxes]} {
    set dbu [$block getDbUnitsPerMicron]
    foreach {name corner width height percent} $corner_density_boxes {
        set macro ""
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] && [string match $name.* [$inst getName]]} {
                set macro $inst
            }
        }
        if {$macro eq ""} {
            error "global_place: no macro in $name for a corner box"
        }
        set box [$macro getBBox]
        set width  [expr {round($width * $dbu)}]
        set height [expr {round($height * $dbu)}]
        switch $corner {
            north_east { set area [list [expr {[$box xMax] - $width}] [$box yMax] [expr {[$box xMax] + $width}] [expr {[$box yMax] + $height}]] }
            north_west { set area [list [expr {[$box xMin] - $width}] [$box yMax] [expr {[$box xMin] + $width}] [expr {[$box yMax] + $height}]] }
            south_east { set area [list [expr {[$box xMax] - $width}] [expr {[$box yMin] - $height}] [expr {[$box xMax] + $width}] [$box yMin]] }
            south_west { set area [list [expr {[$box xMin] - $width}] [expr {[$box yMin] - $height}] [expr {[$box xMin] + $width}] [$box yMin]] }
            default    { error "global_place: unknown corner $corner" }
        }
        set core [$block getCoreArea]
        set area [list [expr {max([lindex $area 0], [$core xMin])}] [expr {max([lindex $area 1], [$core yMin])}] \
                       [expr {min([lindex $area 2], [$core xMax])}] [expr {min([lindex $area 3], [$core yMax])}]]
        set blockage [odb::dbBlockage_create $block {*}$area]
        $blockage setMaxDensity $percent
        puts [format "global_place: %s %s corner held to %.0f%% over %.1f x %.1f um" $name $corner $percent \
            [expr {([lindex $area 2] - [lindex $area 0]) / double($dbu)}] [expr {([lindex $area 3] - [lindex $area 1]) / double($dbu)}]]
    }
}

# -----------------------------------------------------------------------------
# Passage beside a macro row
# -----------------------------------------------------------------------------
# Where the only vertical passage between two logic bands runs beside a
# macro row, its cells are held to a share of the area, so that the wires
# crossing it keep their tracks. The entry gives the macro, the passage's
# width east of its halo in um, and the percentage that cells may fill. The
# blockage serves global placement alone: the detailed placer refuses the
# spare cluster that the grid puts there under any blockage, and the
# floorplan check measures the placed density against the same share.
set passage_blockage ""
if {[info exists passage_density_box]} {
    set dbu [$block getDbUnitsPerMicron]
    lassign $passage_density_box name width percent
    set macro ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $name.* [$inst getName]]} {
            set macro $inst
        }
    }
    if {$macro eq ""} {
        error "global_place: no macro in $name for the passage"
    }
    set box  [$macro getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    set x0   [expr {[$box xMax] + $halo}]
    set area [list $x0 [expr {[$box yMin] - $halo}] [expr {$x0 + round($width * $dbu)}] [expr {[$box yMax] + $halo}]]
    set passage_blockage [odb::dbBlockage_create $block {*}$area]
    $passage_blockage setMaxDensity $percent
    puts [format "global_place: passage east of %s held to %.0f%% over %.1f x %.1f um" $name $percent \
        [expr {([lindex $area 2] - [lindex $area 0]) / double($dbu)}] [expr {([lindex $area 3] - [lindex $area 1]) / double($dbu)}]]
}

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density

if {$passage_blockage ne ""} {
    odb::dbBlockage_destroy $passage_blockage
}

# Timing-driven placement sizes the design as it goes, and on the compact
# derivative it took out the buffer of tx_ready. A switching input that no
# longer feeds one buffer alone gets its buffer again, kept from later
# repairs, which took the new one out too.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} continue
    set loads [$net getITerms]
    if {[llength $loads] == 0} continue
    set first [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [$first getName]]} continue
    puts "global_place: [$bterm getName] has lost its port buffer"
    set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] \
        -buffer_name [$bterm getName]_input_buffer -net_name [$bterm getName]_input]
    set_dont_touch $buffer
}

# Spare cells, where the settings plan them
if {[info exists spare_cluster_rows]} {
    source [file dirname [info script]]/spares.tcl
}

save_stage global
