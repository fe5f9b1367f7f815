# -----------------------------------------------------------------------------
# timing.tcl : timing of a routed stage with its extracted parasitics
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source $settings_file
source [file dirname [info script]]/parasitics.tcl
source [file dirname [info script]]/clock_report.tcl

set stage $::env(FLOW_STAGE)
load_stage $stage
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_corner_parasitics $results/$stage/parasitics

set reports $results/$stage
report_clock_groups $reports/clock_groups.rpt
report_figures $reports/timing.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} -digits 3 > $reports/paths_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack -digits 3 > $reports/paths_hold_fast.rpt
report_checks -path_delay min -corner slow -group_path_count 20 -sort_by_slack -digits 3 > $reports/paths_hold_slow.rpt

# Read-modify-write loops: from the read data register of each SRAM wrapper
# back to the inputs of its own SRAM
set loops [open $reports/sram_loops.rpt w]
foreach wrapper {u_addr_way0 u_addr_way1 u_queue_rpt u_grant_hist u_reg_state u_sla} {
    set starts [get_cells -quiet $wrapper.rdata*]
    set ends   [get_pins -quiet $wrapper.u_sram/A_*]
    set paths  {}
    if {[llength $starts] && [llength $ends]} {
        set paths [find_timing_paths -from $starts -to $ends -path_delay max -corner slow]
    }
    if {[llength $paths]} {
        set path [lindex $paths 0]
        puts $loops [format "%-14s %10.3f  %s to %s" $wrapper [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    } else {
        puts $loops [format "%-14s %10s" $wrapper "no loop"]
    }
}
close $loops

# Shift mode
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
set report [open $reports/timing.rpt a]
puts $report [format "%-24s %10.3f" shift_setup_worst_ns [worst_slack -max -corner slow]]
puts $report [format "%-24s %10.3f" shift_hold_worst_fast_ns [worst_slack -min -corner fast]]
puts $report [format "%-24s %10.3f" shift_hold_worst_slow_ns [worst_slack -min -corner slow]]
close $report
