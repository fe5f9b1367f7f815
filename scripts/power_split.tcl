# -----------------------------------------------------------------------------
# power_split.tcl : standard-cell power of a routed design by class
# -----------------------------------------------------------------------------
# Reads the same netlist, parasitics and activity as idle_power.tcl and splits
# the standard-cell power of each run into
#   flip-flops      the sequential cells' own power (internal, leakage and the
#                   switching of their outputs),
#   combinational   every other cell off the clock network,
#   clock network   the cells whose output is a clock net, divided into
#     clock pins    switching of the flip-flops' clock pin capacitance,
#     tree cells    the tree's buffers and gates (internal and leakage, and
#                   the switching of their own input pins and of the SRAM
#                   clock pins),
#     wiring        switching of the clock nets' wire capacitance,
# and gives each clock subtree (the ungated tree, each clock gate's subtree,
# the SRAM branch) with the same division, and the spare flip-flops alone.
# The switching power of a clock cell is divided in proportion to the
# capacitance that its output net drives.

package require json

proc input {name} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "power_split: FAIL no input $name"
        exit 1
    }
    return $::env($name)
}

set netlist  [input CHECKS_NETLIST]
set spef     [input CHECKS_SPEF]
set sdc      [input CHECKS_SDC]
set workload [input CHECKS_WORKLOAD_ACTIVITY]
set idle     [input CHECKS_IDLE_ACTIVITY]
set reports  [input CHECKS_REPORTS]

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib

proc typical_view {name} {
    foreach folder [list $::platform $::kit/sg13g2_stdcell/lib $::kit/sg13g2_sram/lib] {
        if {[file readable $folder/$name]} {
            return $folder/$name
        }
    }
    puts "power_split: FAIL no typical view $name"
    exit 1
}

read_liberty [typical_view sg13g2_stdcell_typ_1p20V_25C.lib]
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
if {[info exists ::env(FLOW_MACROS)] && $::env(FLOW_MACROS) ne ""} {
    set macros $::env(FLOW_MACROS)
}
foreach macro $macros {
    read_liberty [typical_view ${macro}_typ_1p20V_25C.lib]
}
read_verilog $netlist
link_design mpcp_dba
read_sdc $sdc
read_spef $spef

set corner [sta::cmd_scene]

# -----------------------------------------------------------------------------
# Netlist classes
# -----------------------------------------------------------------------------
# A clock cell is one whose output drives a clock net: a net that reaches a
# register's or an SRAM's clock pin through buffers and gates only.
proc output_pin {inst} {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] eq "output"} {
            return $pin
        }
    }
    return ""
}

proc driver_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return "" }
    foreach other [get_pins -quiet -of_objects $net] {
        if {[get_property $other direction] eq "output"} {
            return $other
        }
    }
    return ""
}

proc master_of {inst} { get_property $inst ref_name }
proc is_macro {inst}  { string match RM_IHPSG13_* [master_of $inst] }
# Flip-flops and latches of the kit, scan flip-flops included
proc is_register {inst} { regexp {^sg13g2_(s?df|s?ed|dl)} [master_of $inst] }

set clock_cells {}
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */A_CLK]] {
    set inst [get_cells -of_objects $pin]
    set from [driver_of $pin]
    while {$from ne ""} {
        set cell [get_cells -of_objects $from]
        set name [get_full_name $cell]
        if {[dict exists $clock_cells $name]} break
        set master [master_of $cell]
        if {![string match sg13g2_*buf* $master] && ![string match sg13g2_*gcp* $master] \
                && ![string match sg13g2_inv* $master]} break
        dict set clock_cells $name $master
        set input [expr {[string match *gcp* $master] ? "CLK" : "A"}]
        set from [driver_of [get_pins $name/$input]]
    }
}

# The subtree of a clock cell: the nearest clock gate above it, or the
# ungated tree of its clock, or the SRAM branch.
proc subtree_of {name} {
    set steps 0
    while {1} {
        set master [dict get $::clock_cells $name]
        if {[string match *gcp* $master]} {
            return $name
        }
        set input [get_pins $name/A]
        set from [driver_of $input]
        if {$from eq ""} {
            return [get_full_name [get_nets -of_objects $input]]
        }
        set cell [get_full_name [get_cells -of_objects $from]]
        if {![dict exists $::clock_cells $cell]} {
            return [get_full_name [get_nets -of_objects $input]]
        }
        if {[string match core_clk_sram_* $cell]} {
            return "sram branch roots"
        }
        set name $cell
        if {[incr steps] > 64} { return "unknown" }
    }
}

set subtree {}
dict for {name master} $clock_cells {
    set top [subtree_of $name]
    if {[string match core_clk_sram_* $name]} { set top "sram branch roots" }
    if {[string match core_clk_root* $name] || [string match core_clk_register_delay* $name]} {
        set top "core_clk roots"
    }
    dict set subtree $name $top
}

# -----------------------------------------------------------------------------
# Power by class
# -----------------------------------------------------------------------------
proc add {key value} {
    if {![dict exists $::sum $key]} { dict set ::sum $key 0.0 }
    dict set ::sum $key [expr {[dict get $::sum $key] + $value}]
}

proc split_run {run activity} {
    set ::sum {}
    read_saif -scope mpcp_dba $activity
    foreach inst [get_cells *] {
        if {[is_macro $inst]} continue
        set name [get_full_name $inst]
        lassign [sta::instance_power $inst $::corner] internal switching leakage total
        set master [master_of $inst]
        if {[dict exists $::clock_cells $name]} {
            set tree [dict get $::subtree $name]
            set net  [get_nets -of_objects [output_pin $inst]]
            set pins 0.0
            set flops 0.0
            set spares 0.0
            foreach load [get_pins -of_objects $net] {
                if {[get_property $load direction] ne "input"} continue
                set port [get_property $load lib_pin_name]
                set cell [get_cells -of_objects $load]
                set cap  [sta::LibertyPort_capacitance [sta::Pin_liberty_port $load] $::corner max]
                set pins [expr {$pins + $cap}]
                if {$port eq "CLK" && [is_register $cell]} {
                    set flops [expr {$flops + $cap}]
                    if {[string match spare_* [get_full_name $cell]]} {
                        set spares [expr {$spares + $cap}]
                    }
                }
            }
            set wire  [$net wire_capacitance $::corner max]
            set whole [expr {$pins + $wire}]
            set share_flops [expr {$whole > 0 ? $flops / $whole : 0}]
            set share_wire  [expr {$whole > 0 ? $wire / $whole : 0}]
            set share_spare [expr {$whole > 0 ? $spares / $whole : 0}]
            set cells [expr {$internal + $leakage + $switching * (1.0 - $share_flops - $share_wire)}]
            foreach {part value} [list clock_pins [expr {$switching * $share_flops}] \
                                       tree_cells $cells wiring [expr {$switching * $share_wire}]] {
                add "clock $part" $value
                add "subtree $tree $part" $value
            }
            add "spare clock_pins" [expr {$switching * $share_spare}]
            add "sinks $tree" 0
            foreach load [get_pins -of_objects $net] {
                if {[get_property $load direction] ne "input"} continue
                set cell [get_cells -of_objects $load]
                if {[is_register $cell]} {
                    add "sinks $tree" 1
                    if {[string match spare_* [get_full_name $cell]]} { add "spare sinks $tree" 1 }
                }
            }
            if {[string match *gcp* $master]} {
                add "count gates" 1
            } else {
                add "count buffers" 1
            }
            add "count $master" 1
            set level [expr {$flops > 0 ? "leaf" : "upper"}]
            add "cells $level $master" 1
            add "power $level $master" [expr {$cells + $switching * $share_wire}]
        } elseif {[is_register $inst]} {
            add "flip-flops" $total
            if {[string match spare_* $name]} {
                add "spare flip-flops" $total
            }
        } else {
            add "combinational" $total
        }
    }
    return $::sum
}

set stream [open $reports/power_split.rpt w]
puts $stream "# Standard-cell power by class (mW), typical corner, from power_split.tcl"
puts $stream "# netlist $netlist"
foreach run {workload idle} {
    set sums [split_run $run [set $run]]
    set clock 0.0
    foreach part {clock_pins tree_cells wiring} {
        set clock [expr {$clock + [dict get $sums "clock $part"]}]
    }
    set total [expr {$clock + [dict get $sums flip-flops] + [dict get $sums combinational]}]
    puts $stream ""
    puts $stream [format "%s: standard cells %.3f mW" $run [expr {$total * 1e3}]]
    foreach key {flip-flops combinational} {
        puts $stream [format "  %-40s %8.3f  %5.1f%%" $key [expr {[dict get $sums $key] * 1e3}] \
                          [expr {100 * [dict get $sums $key] / $total}]]
    }
    puts $stream [format "  %-40s %8.3f  %5.1f%%" "clock network" [expr {$clock * 1e3}] [expr {100 * $clock / $total}]]
    foreach part {clock_pins tree_cells wiring} {
        puts $stream [format "    %-38s %8.3f  %5.1f%%" $part [expr {[dict get $sums "clock $part"] * 1e3}] \
                          [expr {100 * [dict get $sums "clock $part"] / $total}]]
    }
    foreach key {"spare flip-flops" "spare clock_pins"} {
        set value [expr {[dict exists $sums $key] ? [dict get $sums $key] : 0.0}]
        puts $stream [format "  %-40s %8.3f  %5.1f%%" $key [expr {$value * 1e3}] [expr {100 * $value / $total}]]
    }
    puts $stream "  subtrees (clock pins, tree cells, wiring):"
    set trees {}
    dict for {key value} $sums {
        if {[regexp {^subtree (.*) (clock_pins|tree_cells|wiring)$} $key -> tree part]} {
            dict set trees $tree $part $value
        }
    }
    foreach tree [lsort [dict keys $trees]] {
        set parts [dict get $trees $tree]
        set values {}
        foreach part {clock_pins tree_cells wiring} {
            lappend values [expr {[dict exists $parts $part] ? [dict get $parts $part] * 1e3 : 0.0}]
        }
        puts $stream [format "    %-38s %8.3f %8.3f %8.3f" $tree {*}$values]
    }
    if {$run eq "workload"} {
        puts $stream "  clock cells:"
        dict for {key value} $sums {
            if {[string match "count *" $key]} {
                puts $stream [format "    %-38s %8d" [string range $key 6 end] [expr {int($value)}]]
            }
        }
        puts $stream "  clock buffers by level and cell (count, tree cells and wiring mW):"
        foreach key [lsort [dict keys $sums "cells *"]] {
            regexp {^cells (.*)$} $key -> what
            puts $stream [format "    %-38s %8d %8.3f" $what [expr {int([dict get $sums $key])}] \
                              [expr {[dict get $sums "power $what"] * 1e3}]]
        }
        puts $stream "  registers on each subtree (all, spare):"
        dict for {key value} $sums {
            if {[regexp {^sinks (.*)$} $key -> tree]} {
                set spare [expr {[dict exists $sums "spare sinks $tree"] ? int([dict get $sums "spare sinks $tree"]) : 0}]
                puts $stream [format "    %-38s %8d %8d" $tree [expr {int($value)}] $spare]
            }
        }
    }
}
close $stream
puts "power_split: written $reports/power_split.rpt"
