# -----------------------------------------------------------------------------
# idle_power.tcl : idle over workload standard-cell power
# -----------------------------------------------------------------------------

package require json

set limit 0.15

# The compact derivative's targets of workload and idle standard-cell power,
# in mW (plan, section 17.1), where the design has them: CHECKS_WORKLOAD_MAX_MW
# and CHECKS_IDLE_MAX_MW. A value that is not a positive number stops the
# check.
set targets {}
foreach {run name} {workload CHECKS_WORKLOAD_MAX_MW idle CHECKS_IDLE_MAX_MW} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        set value $::env($name)
        if {![string is double -strict $value] || $value <= 0.0} {
            puts "idle_power: FAIL target $name is '$value', not a positive number of mW"
            exit 1
        }
        lappend targets $run $value
    }
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
# Every path comes from the environment. A missing one stops the check.
proc input {name} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "idle_power: FAIL no input $name"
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

# Typical views, from the platform where it has one, as the flow takes them
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib

proc typical_view {name} {
    foreach folder [list $::platform $::kit/sg13g2_stdcell/lib $::kit/sg13g2_sram/lib] {
        if {[file readable $folder/$name]} {
            return $folder/$name
        }
    }
    puts "idle_power: FAIL no typical view $name"
    exit 1
}

# -----------------------------------------------------------------------------
# Design at the typical corner
# -----------------------------------------------------------------------------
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

# -----------------------------------------------------------------------------
# Power of each run
# -----------------------------------------------------------------------------
# Standard-cell power is the design's total less the macros (the SRAMs) and
# pads. Both activity files annotate the same pins, so the second one
# replaces the first everywhere.
foreach run {workload idle} {
    read_saif -scope mpcp_dba [set $run]
    report_activity_annotation > $reports/${run}_annotation.rpt
    report_power -digits 5 > $reports/${run}_power.rpt
    report_power -digits 6 -format json > $reports/${run}_power.json

    set stream [open $reports/${run}_power.json]
    set groups [json::json2dict [read $stream]]
    close $stream
    set macros [dict get $groups Macro total]
    set power($run) [expr {[dict get $groups Total total] - $macros - [dict get $groups Pad total]}]
    puts [format "idle_power: %-8s standard cells %8.3f mW, SRAMs %8.3f mW" \
              $run [expr {$power($run) * 1e3}] [expr {$macros * 1e3}]]
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
if {$power(workload) <= 0.0} {
    puts "idle_power: FAIL no workload power"
    exit 1
}
set ratio [expr {$power(idle) / $power(workload)}]
set faults 0
set verdicts [list [format "ratio %.2f%%, the limit is %.0f%%" [expr {100 * $ratio}] [expr {100 * $limit}]]]
if {$ratio > $limit} {
    puts "idle_power: FAIL [lindex $verdicts 0]"
    incr faults
}
foreach {run target} $targets {
    set text [format "%s standard cells %.3f mW, the target is at most %.3f mW" \
                  $run [expr {$power($run) * 1e3}] $target]
    lappend verdicts $text
    if {$power($run) * 1e3 > $target} {
        puts "idle_power: FAIL $text"
        incr faults
    }
}
if {$faults > 0} {
    exit 1
}
puts "idle_power: PASS [join $verdicts {; }]"
