# -----------------------------------------------------------------------------
# setup.tcl : updated kit, corners and stage files of the ECO
# -----------------------------------------------------------------------------

set design    mpcp_dba
set results   $::env(ECO_RESULTS)
set kit       $::env(ECO_KIT)
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros    {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

set_thread_count $::env(FLOW_THREADS)

# SRAM views as the frozen flow takes them, platform first
proc sram_view {kind name} {
    foreach folder [list $::platform/$kind $::sram/$kind] {
        if {[file exists $folder/$name]} {
            return $folder/$name
        }
    }
    error "eco: no view $kind/$name in the platform or the kit"
}

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------
# The cells come from the updated kit, whose Liberty marks the banned cells
# dont_use; the SRAM views are unchanged.
define_corners slow fast

read_liberty -corner slow $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
    read_liberty -corner slow [sram_view lib ${macro}_slow_1p08V_125C.lib]
    read_liberty -corner fast [sram_view lib ${macro}_fast_1p32V_m55C.lib]
}

# -----------------------------------------------------------------------------
# Procedures
# -----------------------------------------------------------------------------
proc save_stage {stage} {
    file mkdir $::results/$stage
    write_db  $::results/$stage/$::design.odb
    write_def $::results/$stage/$::design.def
}

# Banned cells of the update, one name a line after the comment lines
proc banned_cells {} {
    set stream [open $::kit/banned_cells.txt]
    set cells [lsearch -all -inline -not -regexp [split [string trim [read $stream]] \n] {^#}]
    close $stream
    return $cells
}

# Timing with the parasitics of the updated rules, as the frozen flow's
# timing stage reports it
proc report_stage_timing {stage} {
    set reports $::results/$stage
    read_spef -corner slow $reports/parasitics/slow.spef
    read_spef -corner fast $reports/parasitics/fast.spef
    report_clock_groups $reports/clock_groups.rpt

    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![string match sg13g2_fill* [$master getName]]} {
            set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        }
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set report [open $reports/timing.rpt w]
    puts $report [format "%-24s %10.3f" setup_worst_slack_ns [worst_slack -max -corner slow]]
    puts $report [format "%-24s %10.3f" setup_tns_ns [total_negative_slack -max -corner slow]]
    foreach corner {slow fast} {
        puts $report [format "%-24s %10.3f" hold_worst_${corner}_ns [worst_slack -min -corner $corner]]
        puts $report [format "%-24s %10.3f" hold_tns_${corner}_ns [total_negative_slack -min -corner $corner]]
    }
    puts $report [format "%-24s %10.1f" cell_area_um2 [expr {$area / $dbu / $dbu}]]
    report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} -digits 3 > $reports/paths_setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack -digits 3 > $reports/paths_hold_fast.rpt

    read_sdc $::shift_sdc
    set_propagated_clock [all_clocks]
    puts $report [format "%-24s %10.3f" shift_setup_worst_ns [worst_slack -max -corner slow]]
    puts $report [format "%-24s %10.3f" shift_hold_worst_fast_ns [worst_slack -min -corner fast]]
    puts $report [format "%-24s %10.3f" shift_hold_worst_slow_ns [worst_slack -min -corner slow]]
    close $report
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
}

# Entries of a DRC report of the router; a file that is not there holds none.
proc report_entries {file} {
    if {![file exists $file]} {
        return 0
    }
    set stream [open $file]
    set entries [regexp -all -line {^violation type:} [read $stream]]
    close $stream
    return $entries
}
