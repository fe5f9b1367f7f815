# -----------------------------------------------------------------------------
# setup.tcl : paths, corners and shared procedures of every stage
# -----------------------------------------------------------------------------

set design    mpcp_dba
set results   $::env(FLOW_RESULTS)
set pdk       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set stdcell   $pdk/sg13g2_stdcell
set sram      $pdk/sg13g2_sram
set macros    {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
if {[info exists ::env(FLOW_MACROS)] && $::env(FLOW_MACROS) ne ""} {
    set macros $::env(FLOW_MACROS)
}

set_thread_count $::env(FLOW_THREADS)

# -----------------------------------------------------------------------------
# Design variant
# -----------------------------------------------------------------------------
# Each design has its own settings file. A design on the updated kit names
# the kit's folder (cell Liberty, technology LEF, layer RC and extraction
# rules) in FLOW_KIT.
set settings_file [file dirname [info script]]/settings.tcl
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    set settings_file $::env(FLOW_SETTINGS)
}
set kit_update ""
if {[info exists ::env(FLOW_KIT)] && $::env(FLOW_KIT) ne ""} {
    set kit_update $::env(FLOW_KIT)
}
if {$kit_update eq ""} {
    set layer_rc         $platform/setRC.tcl
    set extraction_rules $platform/rcx_patterns.rules
} else {
    set layer_rc         $kit_update/setRC.tcl
    set extraction_rules $kit_update/IHP_rcx_patterns.rules
}

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
# The sign-off command reads the platform's copies of the kit's views (its
# technology LEF differs in the top metal pitch and via rules), so each view
# is taken from there where the platform has one, else from the kit.
proc kit_view {kind name} {
    set folders [list $::platform/$kind $::stdcell/$kind $::sram/$kind]
    if {$::kit_update ne ""} {
        set folders [linsert $folders 0 $::kit_update/$kind]
    }
    foreach folder $folders {
        if {[file exists $folder/$name]} {
            return $folder/$name
        }
    }
    error "setup: no view $kind/$name in the platform or the kit"
}

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------
# Setup is judged at the slow corner and hold at both. The SRAM fast view is
# characterized at -55 C, the nearest that the kit gives to the cells' -40 C.
define_corners slow fast

read_liberty -corner slow [kit_view lib sg13g2_stdcell_slow_1p08V_125C.lib]
read_liberty -corner fast [kit_view lib sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach macro $macros {
    read_liberty -corner slow [kit_view lib ${macro}_slow_1p08V_125C.lib]
    read_liberty -corner fast [kit_view lib ${macro}_fast_1p32V_m55C.lib]
}

# -----------------------------------------------------------------------------
# Procedures
# -----------------------------------------------------------------------------
proc read_technology {} {
    read_lef [kit_view lef sg13g2_tech.lef]
    read_lef [kit_view lef sg13g2_stdcell.lef]
    foreach macro $::macros {
        read_lef [kit_view lef $macro.lef]
    }
}

# Hold repair. Where the settings give a setup bound, a first pass keeps
# hold buffers off paths with less setup slack than that, and a second pass
# repairs only what the first could not reach.
proc repair_hold_guarded {margin args} {
    if {[info exists ::hold_setup_guard]} {
        repair_timing -hold -hold_margin $margin -setup_margin $::hold_setup_guard {*}$args
    }
    repair_timing -hold -hold_margin $margin {*}$args
}

# Every net from the clock ports through buffers, inverters and the clock
# pins of clock gates
proc mark_clock_network {} {
    set block [ord::get_db_block]
    set queue {}
    foreach port {core_clk fabric_clk} {
        set bterm [$block findBTerm $port]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            lappend queue [$bterm getNet]
        }
    }
    set marked 0
    set seen [dict create]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {[$net getSigType] ne "CLOCK"} {
            $net setSigType CLOCK
            incr marked
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            set name   [$master getName]
            set pin    [[$iterm getMTerm] getName]
            if {!([regexp {^sg13g2_(buf|inv)_[0-9]+$} $name] || ([string match *gcp* $name] && $pin eq "CLK"))} continue
            foreach other [[$iterm getInst] getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    lappend queue [$other getNet]
                }
            }
        }
    }
    puts "clock network: [dict size $seen] nets, $marked marked as clock nets"
}

proc load_stage {stage} {
    read_db $::results/$stage/$::design.odb
    hold_listed
}

# Cells and nets that no repair or removal may touch, set again by every
# stage from the settings' lists. A change of the lists then redoes every
# later stage through the settings' hash, which a property kept only in the
# database would not. Flip-flops stay free, since the tree builder stops at
# a held clock pin.
proc hold_listed {} {
    if {![info exists ::dont_touch_instances]} {
        return
    }
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isSequential]} continue
        foreach pattern $::dont_touch_instances {
            if {[string match $pattern [$inst getName]]} {
                $inst setDoNotTouch 1
                break
            }
        }
    }
    foreach net [$block getNets] {
        foreach pattern $::dont_touch_nets {
            if {[string match $pattern [$net getName]]} {
                $net setDoNotTouch 1
                break
            }
        }
    }
}

# The DEF is for openroad and the sign-off command, which cannot read this odb.
proc save_stage {stage} {
    file mkdir $::results/$stage
    write_db  $::results/$stage/$::design.odb
    write_def $::results/$stage/$::design.def
}

# Scan twin of a plain flip-flop master, or "" for any other master.
proc scan_twin {master} {
    if {[regexp {^sg13g2_(dfrbpq?_[0-9]+)$} $master -> base]} {
        return sg13g2_s$base
    }
    return ""
}

# Setup at the slow corner, hold at both, and the standard-cell area, one
# figure a line.
proc report_figures {file} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![string match sg13g2_fill* [$master getName]]} {
            set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        }
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set report [open $file w]
    set setup [worst_slack -max -corner slow]
    puts $report [format "%-24s %10.3f" setup_wns_ns [expr {min(0.0, $setup)}]]
    puts $report [format "%-24s %10.3f" setup_tns_ns [total_negative_slack -max -corner slow]]
    puts $report [format "%-24s %10.3f" setup_worst_slack_ns $setup]
    foreach corner {slow fast} {
        set hold [worst_slack -min -corner $corner]
        puts $report [format "%-24s %10.3f" hold_wns_${corner}_ns [expr {min(0.0, $hold)}]]
        puts $report [format "%-24s %10.3f" hold_tns_${corner}_ns [total_negative_slack -min -corner $corner]]
        puts $report [format "%-24s %10.3f" hold_worst_${corner}_ns $hold]
    }
    puts $report [format "%-24s %10.1f" cell_area_um2 [expr {$area / $dbu / $dbu}]]
    close $report
}

# Entries of a congestion or DRC report of the router; a file that is not
# there holds none.
proc report_entries {file} {
    if {![file exists $file]} {
        return 0
    }
    set stream [open $file]
    set entries [regexp -all -line {^violation type:} [read $stream]]
    close $stream
    return $entries
}

