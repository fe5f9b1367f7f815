# -----------------------------------------------------------------------------
# hold_correlation.tcl : worst hold endpoints under two parasitic sets
# -----------------------------------------------------------------------------
# HOLD_METHOD "estimate" extracts as the route stage did before it read the
# sign-off extraction; "extracted" reads the SPEF files of HOLD_SPEF. The
# endpoints of HOLD_ENDPOINTS are timed at the fast corner in both.

source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/../flow/parasitics.tcl

read_db $::env(HOLD_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set method $::env(HOLD_METHOD)

switch $method {
    estimate {
        source $platform/setRC.tcl
        extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    }
    extracted {
        read_corner_parasitics $::env(HOLD_SPEF)
    }
}

set stream [open $::env(HOLD_ENDPOINTS)]
set endpoints [split [string trim [read $stream]] \n]
close $stream

set stream [open $::env(HOLD_OUT) w]
foreach endpoint $endpoints {
    set path [lindex [find_timing_paths -path_delay min -corner fast -to [get_pins $endpoint]] 0]
    puts $stream [format "%s\t%.4f" $endpoint [get_property $path slack]]
}
close $stream
