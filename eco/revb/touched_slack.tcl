# -----------------------------------------------------------------------------
# touched_slack.tcl : setup slack through each net that revision B touched
# -----------------------------------------------------------------------------
# The worst setup path at the slow corner through every net of the apply
# stage's list, timed on the final stage with its extracted parasitics. A net
# with no constrained path through it (a tie net) is listed as such. The
# report ends on the worst slack and its net; a net of the list that the
# layout lacks stops the script.

source [file dirname [info script]]/../../flow/setup.tcl
source $settings_file
source [file dirname [info script]]/../../flow/parasitics.tcl

load_stage final
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_corner_parasitics $results/final/parasitics

set nets {}
set stream [open $::env(REVB_TOUCHED)]
foreach line [split [read $stream] \n] {
    if {[regexp {^net\s+\S+\s+(\S+)} $line -> name]} {
        lappend nets $name
    }
}
close $stream
if {![llength $nets]} {
    error "touched_slack: no net in $::env(REVB_TOUCHED)"
}

set report [open $results/final/touched_slack.rpt w]
puts $report "# Worst setup slack at the slow corner through each touched net (ns)"
set worst ""
set worst_net ""
foreach name $nets {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        error "touched_slack: no net $name in the final layout"
    }
    set paths [find_timing_paths -through $net -path_delay max -corner slow]
    if {![llength $paths]} {
        puts $report [format "  %-36s %10s" $name "no path"]
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    puts $report [format "  %-36s %10.3f  %s to %s" $name $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_net $name
    }
}
if {$worst eq ""} {
    error "touched_slack: no timed path through any touched net"
}
puts $report [format "worst %.3f ns through %s, %d nets" $worst $worst_net [llength $nets]]
close $report
puts [format "touched_slack: worst %.3f ns through %s, %d nets" $worst $worst_net [llength $nets]]
