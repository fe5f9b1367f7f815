# -----------------------------------------------------------------------------
# sram_arcs.tcl : SRAM read arcs from the macro pins to the capture rows
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../flow/setup.tcl
source $settings_file
source [file dirname [info script]]/../flow/parasitics.tcl

set stage  $::env(FLOW_STAGE)
set output $::env(SRAM_ARCS_REPORT)
set bound  $::env(SRAM_ARCS_WIRE_NS)
set reach  $::env(SRAM_ARCS_LENGTH_UM)
load_stage $stage
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_corner_parasitics $results/$stage/parasitics

set block [ord::get_db_block]

# Flip-flop inputs behind a net, through the buffers and inverters that
# the repairs put on it
proc capture_loads {net} {
    set found {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set master [[$load getInst] getMaster]
        if {[$master isSequential]} {
            lappend found $load
        } elseif {[regexp {^sg13g2_(buf|inv)_[0-9]+$} [$master getName]]} {
            foreach output [[$load getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[capture_loads [$output getNet]]
                }
            }
        }
    }
    return $found
}

# Delay of wire and buffers at the slow corner from each data output to the
# capture row flip-flop behind it, and that flip-flop's setup slack
set file [open $output w]
puts $file [format "%-14s %5s %10s %10s %10s  %s" macro pins wire_ns slack_ns length_um worst]
set failed 0
set macros 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set name    [$inst getName]
    set count   0
    set wire    0.0
    set slack   1e9
    set length  0.0
    set worst   ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        set net  [$iterm getNet]
        set from [get_pins "$name/[[$iterm getMTerm] getName]"]
        set start [get_property $from arrival_max_rise]
        set start [expr {max($start, [get_property $from arrival_max_fall])}]
        set box [$iterm getBBox]
        foreach load [capture_loads $net] {
            set to [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
            set end [expr {max([get_property $to arrival_max_rise], [get_property $to arrival_max_fall])}]
            set other [[$load getInst] getBBox]
            set distance [expr {(abs([$box xMin] - [$other xMin]) + abs([$box yMin] - [$other yMin])) / 1000.0}]
            incr count
            if {$end - $start > $wire} {
                set wire  [expr {$end - $start}]
                set worst "[get_full_name $from] to [get_full_name $to]"
            }
            set length [expr {max($length, $distance)}]
            set slack  [expr {min($slack, [get_property $to slack_max])}]
        }
    }
    if {!$count} {
        puts $file "$name: no capture flip-flop on its data outputs"
        incr failed
        continue
    }
    if {$wire > $bound || $length > $reach || $slack < 0} {
        incr failed
    }
    puts $file [format "%-14s %5d %10.3f %10.3f %10.1f  %s" [lindex [split $name .] 0] $count $wire $slack $length $worst]
}
close $file
if {!$macros} {
    puts "sram_arcs: FAIL no SRAM in $stage"
    exit 1
}
puts "sram_arcs: [expr {$failed ? "FAIL $failed of $macros macros" : "PASS $macros macros"}] against $bound ns and $reach um from pin to capture flip-flop and no setup miss"
if {$failed} {
    exit 1
}
