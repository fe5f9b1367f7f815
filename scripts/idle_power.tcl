# -----------------------------------------------------------------------------
# idle_power.tcl : idle over workload standard-cell power
# -----------------------------------------------------------------------------

package require json

set limit 0.15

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
if {$ratio > $limit} {
    puts [format "idle_power: FAIL ratio %.2f%%, the limit is %.0f%%" [expr {100 * $ratio}] [expr {100 * $limit}]]
    exit 1
}
puts [format "idle_power: PASS ratio %.2f%%, the limit is %.0f%%" [expr {100 * $ratio}] [expr {100 * $limit}]]
