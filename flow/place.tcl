# -----------------------------------------------------------------------------
# place.tcl : placement after stitching, design repair, legalization
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source $settings_file

load_stage stitch

read_sdc $::env(FLOW_SDC)
source $layer_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells

set block   [ord::get_db_block]
set reports $results/place
file mkdir $reports

# -----------------------------------------------------------------------------
# Placement after stitching
# -----------------------------------------------------------------------------
# The chains and the enable tree are new nets, so the cells are spread once
# more from where they stand. A passage that global placement held is held
# again for this spread, as in global_place.tcl, and freed before
# legalization.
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
        error "place: no macro in $name for the passage"
    }
    set box  [$macro getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    set x0   [expr {[$box xMax] + $halo}]
    set passage_blockage [odb::dbBlockage_create $block $x0 [expr {[$box yMin] - $halo}] \
                              [expr {$x0 + round($width * $dbu)}] [expr {[$box yMax] + $halo}]]
    $passage_blockage setMaxDensity $percent
}

global_placement -incremental -timing_driven -density $place_density

if {$passage_blockage ne ""} {
    odb::dbBlockage_destroy $passage_blockage
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# scan_en is held by case analysis in this mode, and without -case_ports its
# net would keep every scan flip-flop as a load.
estimate_parasitics -placement
repair_design -case_ports

# Setup repair by sizing and buffering. The first placement after stitching
# left weak gates driving long wires on the poll scheduler's frame decode
# (0.6 ns short), which design repair alone does not resize.
repair_timing -setup -setup_margin 0.0

# -----------------------------------------------------------------------------
# Cells without a load
# -----------------------------------------------------------------------------
# A flip-flop's scan input had a net of its own until stitching, and the first
# placement may have buffered it. Such a buffer drives nothing once the chain
# is stitched, and goes here, with any gate that then drives nothing.
proc unloaded_cells {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [string match sg13g2_tie* [$master getName]]} continue
        if {[$inst isDoNotTouch]} continue
        set outputs [lsearch -all -inline -exact [lmap iterm [$inst getITerms] { $iterm isOutputSignal }] 1]
        if {[llength $outputs] != 1} continue
        set used 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                set used 1
            }
        }
        if {!$used} {
            lappend found $inst
        }
    }
    return $found
}

set removed 0
while {[llength [set unloaded [unloaded_cells]]]} {
    foreach inst $unloaded {
        puts "place: [$inst getName] ([[$inst getMaster] getName]) drives nothing and is removed"
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach net $nets {
            odb::dbNet_destroy $net
        }
        incr removed
    }
}
puts "place: $removed cells without a load removed"

# -----------------------------------------------------------------------------
# Detailed placement
# -----------------------------------------------------------------------------
detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Timing at the slow corner
# -----------------------------------------------------------------------------
estimate_parasitics -placement

set wns [worst_slack -max -corner slow]
set tns [total_negative_slack -max -corner slow]
set report [open $reports/timing.rpt w]
puts $report [format "%-24s %10.3f" setup_wns_ns [expr {min(0.0, $wns)}]]
puts $report [format "%-24s %10.3f" setup_tns_ns $tns]
puts $report [format "%-24s %10.3f" worst_slack_ns $wns]
close $report
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} -digits 3 > $reports/paths_setup.rpt
report_checks -path_delay max -corner slow -group_path_count 500 -sort_by_slack -format end > $reports/endpoints_setup.rpt

# SRAM read and write paths, which the early SRAM clock branch will shift.
set sram_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_cells [get_cells [$inst getName]]
    }
}
report_checks -path_delay max -corner slow -from $sram_cells -group_path_count 5 -digits 3 > $reports/paths_sram_read.rpt
report_checks -path_delay max -corner slow -to [get_pins -of_objects $sram_cells -filter "direction == input"] -group_path_count 5 -digits 3 > $reports/paths_sram_write.rpt
report_design_area > $reports/area.rpt

save_stage place
write_verilog $results/place/$design.v

puts [format "place: setup WNS %.3f ns, TNS %.3f ns at the slow corner" [expr {min(0.0, $wns)}] $tns]
