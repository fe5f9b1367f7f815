# -----------------------------------------------------------------------------
# path_classes.tcl : failing setup endpoints by path class
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../flow/setup.tcl
source $settings_file
source [file dirname [info script]]/../flow/parasitics.tcl
source [file dirname [info script]]/../flow/clock_report.tcl

set stage  $::env(FLOW_STAGE)
set output $::env(CLASSES_REPORT)
load_stage $stage
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_corner_parasitics $results/$stage/parasitics

set block [ord::get_db_block]

# Capture rows by the gate behind their clock pin
set capture_rows [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    lassign [clock_origin [$clock_pin getNet]] gate port
    if {[string match u_cg_capture.* $gate]} {
        dict set capture_rows [string map {\\ ""} [$inst getName]] 1
    }
}

# Class of a path from its start and end pins, first match wins
proc path_class {start end} {
    set start_inst [lindex [split $start /] 0]
    set end_inst   [lindex [split $end /] 0]
    if {[string match */GATE $end] && [string match *u_cg_* $end]} {
        return gating_unit
    }
    if {[string match spare_cg_*/GATE $end]} {
        return gating_spare
    }
    if {[string match *.u_sram/A_* $end]} {
        if {[dict exists $::capture_rows $start_inst] || [string match *.rdata* $start_inst]} {
            return sram_write_loop
        }
        return sram_write
    }
    if {[string match *.u_sram/A_DOUT* $start] || [string match *.u_sram/* $start]} {
        return sram_to_capture
    }
    if {[dict exists $::capture_rows $start_inst]} {
        return capture_read
    }
    if {[string first / $start] < 0 || [string first / $end] < 0} {
        return port
    }
    if {[string match u_grant_alloc.* $start_inst] || [string match u_resv_windows.* $start_inst]
            || [string match u_grant_alloc.* $end_inst] || [string match u_resv_windows.* $end_inst]} {
        return allocator
    }
    return other
}

# -----------------------------------------------------------------------------
# Failing endpoints, slow corner
# -----------------------------------------------------------------------------
# Endpoints up to 1 ns of slack, so that a class that meets still shows
# its worst slack
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 1.0 -sort_by_slack]

set classes {gating_unit gating_spare sram_write_loop sram_write sram_to_capture capture_read allocator port other}
foreach class $classes {
    set count($class) 0
    set worst($class) ""
    set total($class) 0.0
    set examples($class) {}
}
foreach path $paths {
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    set class [path_class $start $end]
    if {$worst($class) eq "" || $slack < $worst($class)} {
        set worst($class) $slack
    }
    if {$slack < 0.0} {
        incr count($class)
        set total($class) [expr {$total($class) + $slack}]
    }
    if {[llength $examples($class)] < 4} {
        lappend examples($class) [format "  %8.3f  %s -> %s" $slack $start $end]
    }
}

set report [open $output w]
set period [get_property [get_clocks core_clk] period]
puts $report [format "stage %s, core_clk period %.3f ns, slow corner, setup" $stage $period]
puts $report ""
puts $report "Failing endpoints by class, with the worst slack of each class up to 1 ns"
puts $report ""
puts $report [format "%-16s %6s %9s %10s" class count worst_ns tns_ns]
set all_count 0
set all_total 0.0
foreach class $classes {
    set shown [expr {$worst($class) eq "" ? "-" : [format %.3f $worst($class)]}]
    puts $report [format "%-16s %6d %9s %10.3f" $class $count($class) $shown $total($class)]
    incr all_count $count($class)
    set all_total [expr {$all_total + $total($class)}]
}
puts $report [format "%-16s %6d %9.3f %10.3f" all $all_count [worst_slack -max -corner slow] $all_total]
puts $report ""

foreach class $classes {
    if {![llength $examples($class)]} continue
    puts $report "$class"
    foreach line $examples($class) {
        puts $report $line
    }
}
puts $report ""

# -----------------------------------------------------------------------------
# Gating checks of every clock gate
# -----------------------------------------------------------------------------
# A spare gate's enable is tied, so it has no check. Its clock arrival beside
# the unit gates' shows the check that a later fix would meet with a unit's
# enable.
puts $report [format "%-28s %9s %9s %12s" gate setup_ns hold_fast_ns clock_slow_ns]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set pin [get_pins [$inst getName]/GATE]
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    set arrival [clock_arrival [get_pins [$inst getName]/CLK] slow core_clk]
    if {$arrival eq ""} {
        set arrival [clock_arrival [get_pins [$inst getName]/CLK] slow fabric_clk]
    }
    puts $report [format "%-28s %9s %9s %12s" [$inst getName] \
        [expr {[string is double -strict $setup] ? [format %.3f $setup] : $setup}] \
        [expr {[string is double -strict $hold] ? [format %.3f $hold] : $hold}] \
        [expr {$arrival eq "" ? "-" : [format %.3f $arrival]}]]
}
close $report
puts "path_classes: $all_count failing endpoints, written to $output"
