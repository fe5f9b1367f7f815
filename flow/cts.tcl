# -----------------------------------------------------------------------------
# cts.tcl : clock trees, early SRAM branch, timing and hold repair
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source $settings_file
source [file dirname [info script]]/clock_report.tcl

load_stage place

read_sdc $::env(FLOW_SDC)
source $layer_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells

set db      [ord::get_db]
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $results/cts
file mkdir $reports

proc microns {value} { expr {double($value) / $::dbu} }
proc inst_of {cell} { $::block findInst [get_name $cell] }

set site_width [microns [[lindex [$block getRows] 0] getSpacing]]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set core       [$block getCoreArea]
set center_x   [expr {round(([microns [$core xMin]] + [microns [$core xMax]]) / 2.0 / $site_width) * $site_width}]
set center_y   [expr {round(([microns [$core yMin]] + [microns [$core yMax]]) / 2.0 / $row_height) * $row_height}]

# A floorplan whose macros stand between the core center and some SRAM clock
# pins gives the roots their own place in the settings (um of the die).
if {[info exists clock_root_location]} {
    lassign $clock_root_location root_x root_y
    set center_x [expr {round($root_x / $site_width) * $site_width}]
    set center_y [expr {round($root_y / $row_height) * $row_height}]
}

# Fixes a cell at a site of the row at y, in the row's orientation.
proc place_on_row {inst x y} {
    set x [expr {round($x * $::dbu)}]
    set y [expr {round($y * $::dbu)}]
    foreach row [$::block getRows] {
        if {[lindex [$row getOrigin] 1] == $y} {
            $inst setOrient [$row getOrient]
        }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Root buffers at the core center
# -----------------------------------------------------------------------------
# core_clk_root drives the register tree. core_clk_sram_root, beside it,
# drives the SRAM clock gate alone, so that the SRAM branch leaves the trunk
# ahead of the register tree.
set root [inst_of [insert_buffer -buffer_cell $clock_root_cell -net core_clk \
    -buffer_name core_clk_root -net_name core_clk_root_net -location [list $center_x $center_y]]]

set sram_gate [$block findInst $clock_sram_gate]
set sram_root [inst_of [insert_buffer -buffer_cell $clock_root_cell -load_pins [get_pins $clock_sram_gate/CLK] \
    -buffer_name core_clk_sram_root -net_name core_clk_sram_root_net \
    -location [list [expr {$center_x + 2 * $clock_gate_pitch}] $center_y]]]

place_on_row $root $center_x $center_y
place_on_row $sram_root [expr {$center_x + 2 * $clock_gate_pitch}] $center_y

# A design whose capture rows lead the register leaves gives their gate a
# root of its own on the other side, built and timed like the SRAM branch.
set capture_root ""
if {[info exists clock_capture_lead]} {
    set capture_x [expr {$center_x - 2 * $clock_gate_pitch}]
    set capture_root [inst_of [insert_buffer -buffer_cell $clock_root_cell \
        -load_pins [get_pins $clock_capture_gate/CLK] -buffer_name core_clk_capture_root \
        -net_name core_clk_capture_root_net -location [list $capture_x $center_y]]]
    place_on_row $capture_root $capture_x $center_y
}

# -----------------------------------------------------------------------------
# Clock gates around the roots
# -----------------------------------------------------------------------------
# The gates stand in pairs in the rows just above and below the roots, from
# the center outward and the SRAM gate first, so that each unit subtree starts
# at the center.
set names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && $inst ne $sram_gate
            && ![string match spare_* [$inst getName]]} {
        lappend names [$inst getName]
    }
}
set gates [list $sram_gate]
foreach name [lsort $names] {
    lappend gates [$block findInst $name]
}

set slot 0
foreach inst $gates {
    set row    [expr {$slot % 2 ? -1 : 1}]
    set pair   [expr {$slot / 2}]
    set column [expr {($pair + 1) / 2 * ($pair % 2 ? 1 : -1)}]
    place_on_row $inst [expr {$center_x + $column * $clock_gate_pitch}] [expr {$center_y + $row * $row_height}]
    incr slot
}
detailed_placement

# -----------------------------------------------------------------------------
# Register trees
# -----------------------------------------------------------------------------
# The SRAM root is off the trunk while the register trees are built, because
# the tree builder would balance the SRAM pins against the registers. The
# spare clock gates, placed with the spare cells, keep their places.
[$sram_root findITerm A] disconnect
if {$capture_root ne ""} {
    [$capture_root findITerm A] disconnect
}

# Where the settings give a clock slew and the tree's cells, the trees are
# built to them in place of the libraries' pace and buffers.
set tree_options [list -sink_clustering_size $clock_fanout -max_skew $clock_max_skew]
if {[info exists clock_max_slew]} {
    set_max_transition -clock_path $clock_max_slew [all_clocks]
}
if {[info exists clock_tree_cells]} {
    lappend tree_options -buf_list $clock_tree_cells
}
clock_tree_synthesis {*}$tree_options

# -----------------------------------------------------------------------------
# SRAM branch
# -----------------------------------------------------------------------------
# The SRAM root joins the net that feeds the register root, after the port
# buffer, and the branch behind the SRAM gate gets a tree of its own.
[$sram_root findITerm A] connect [[$root findITerm A] getNet]
set sram_net [[$sram_gate findITerm GCLK] getNet]
clock_tree_synthesis -clk_nets [list [$sram_net getName]] -sink_clustering_size $clock_fanout

# The capture rows' branch likewise, with the register trees' slew and cells
if {$capture_root ne ""} {
    [$capture_root findITerm A] connect [[$root findITerm A] getNet]
    set capture_net [[[$block findInst $clock_capture_gate] findITerm GCLK] getNet]
    clock_tree_synthesis -clk_nets [list [$capture_net getName]] {*}$tree_options
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The SRAM pins must lead the register mean by clock_sram_lead at the slow
# corner, and the capture rows by clock_capture_lead where the settings give
# one. A buffer ahead of the SRAM gate or the capture root makes its branch
# later, one ahead of the register root makes the registers later. The SRAM
# lead is set first, since a register delay moves both.
for {set round 0} {1} {incr round} {
    report_clock_groups $reports/clock_groups.rpt
    set lead $::clock_lead(slow)
    set capture_error 0.0
    if {$capture_root ne ""} {
        set capture_lead $::capture_row_lead(slow)
        set capture_error [expr {$capture_lead - $clock_capture_lead}]
        puts [format "cts: SRAM lead %.3f ns, capture lead %.3f ns at the slow corner" $lead $capture_lead]
    } else {
        puts [format "cts: SRAM lead %.3f ns at the slow corner" $lead]
    }
    set sram_error [expr {$lead - $clock_sram_lead}]
    if {abs($sram_error) <= $clock_lead_tolerance && abs($capture_error) <= $clock_lead_tolerance} break
    if {$round == $clock_lead_rounds} {
        error "cts: the SRAM lead is $lead ns and the capture error $capture_error ns after $round buffers"
    }
    if {$sram_error > $clock_lead_tolerance} {
        set load [$sram_root findITerm A]
        set name core_clk_sram_delay
    } elseif {$sram_error < -$clock_lead_tolerance || $capture_error < -$clock_lead_tolerance} {
        set load [$root findITerm A]
        set name core_clk_register_delay
    } else {
        set load [$capture_root findITerm A]
        set name core_clk_capture_delay
    }
    set box [[$load getInst] getBBox]
    insert_buffer -buffer_cell $clock_delay_cell -load_pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] \
        -buffer_name $name -net_name ${name}_net -location [list [microns [$box xMin]] [expr {[microns [$box yMin]] - 2 * $row_height}]]
    estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Fanout of the clock nets
# -----------------------------------------------------------------------------
set crowded {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {$loads > $clock_fanout} {
        lappend crowded "[$net getName] ($loads)"
    }
}
if {[llength $crowded]} {
    error "cts: [llength $crowded] clock nets drive more than $clock_fanout loads, such as [lindex $crowded 0]"
}

# -----------------------------------------------------------------------------
# Timing behind the tree
# -----------------------------------------------------------------------------
# The port budgets count from the mean register arrival, so the constraints
# are read again now that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
repair_hold_guarded $hold_margin

# The scan paths are timed in shift mode alone, so their hold is repaired
# under its constraints, and the functional ones are read back.
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_hold_guarded $hold_margin

read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Clock nets
# -----------------------------------------------------------------------------
# Nets that the tree builder did not make, such as the roots' own nets, are
# marked as clock nets too where the settings ask for it, so that routing
# rules, extraction and the power split treat the whole network alike.
if {[info exists clock_mark_every_net] && $clock_mark_every_net} {
    mark_clock_network
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_groups $reports/clock_groups.rpt
report_figures $reports/timing.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} -digits 3 > $reports/paths_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack -digits 3 > $reports/paths_hold_fast.rpt
report_checks -path_delay min -corner slow -group_path_count 20 -sort_by_slack -digits 3 > $reports/paths_hold_slow.rpt
report_clock_skew > $reports/clock_skew.rpt

save_stage cts
