# -----------------------------------------------------------------------------
# route_branches.tcl : new branches routed on Metal2 and Metal3
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../../flow/setup.tcl
source $settings_file

# The routes depend on the thread count, so it is pinned.
set_thread_count 4

read_technology
read_def $results/branches/$design.def
set block [ord::get_db_block]

set stage $results/route_branches
file mkdir $stage

# -----------------------------------------------------------------------------
# Branch nets
# -----------------------------------------------------------------------------
# Each branch net is also a special net that holds its kept wiring. It is
# made a regular net again, so that the router routes its pins, while the
# held wiring stays its own and not an obstacle.
set branches {}
set stream [open $results/branches/branches.txt]
foreach line [split [read $stream] \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] eq "net"} {
        lappend branches [lindex $fields 1]
    }
}
close $stream

foreach name $branches {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "route_branches: no net $name in the scratch DEF"
    }
    $net clearSpecial
}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
# Branches run on Metal2 and Metal3. The detailed router may also reach a
# pin on Metal1, because revision A reaches some pins under another net's
# Metal2 through a via beside the pin and a Metal1 patch. Antennas are
# cured with metal alone, because the change adds no cell.
set instances [llength [$block getInsts]]
set_routing_layers -signal Metal2-Metal3
global_route -verbose
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal3 -bridge_antennas -no_timing \
    -output_drc $stage/drc.rpt -droute_time_limit $route_time_limit
if {[llength [$block getInsts]] != $instances} {
    error "route_branches: the router added cells"
}

set violations [report_entries $stage/drc.rpt]
set unrouted {}
foreach name $branches {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        lappend unrouted $name
    }
}

write_def $stage/$design.def

puts [format "route_branches: %d branches, %d violations, %d unrouted" \
    [llength $branches] $violations [llength $unrouted]]
if {$violations > 0 || [llength $unrouted] > 0} {
    error "route_branches: violations or unrouted branches ([join $unrouted {, }])"
}
