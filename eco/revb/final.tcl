# -----------------------------------------------------------------------------
# final.tcl : revision B's spliced layout as the routed database of record
# -----------------------------------------------------------------------------
# The spliced DEF is read whole, checked by the router's own check on every
# net, and saved as the stage 'final', which extraction, timing, the GDS and
# the views read as they read a routed stage of the flow.

source [file dirname [info script]]/../../flow/setup.tcl
source $settings_file

read_technology
read_def $results/splice/$design.def
set block [ord::get_db_block]

set reports $results/final
file mkdir $reports

# Revision A's cell count, from the starting DEF's COMPONENTS line: the
# change moves, adds and removes no cell.
set stream [open $::env(REVB_START)]
regexp -line {^COMPONENTS (\d+) ;} [read $stream] -> start_cells
close $stream
set cells [llength [$block getInsts]]
if {$cells != $start_cells} {
    error "final: $cells cells, revision A has $start_cells"
}

global_connect
check_placement -verbose
detailed_route -check_only -output_drc $reports/drc_check.rpt
set violations [report_entries $reports/drc_check.rpt]
set antennas [check_antennas -report_file $reports/antenna.rpt]

set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        puts "final: net [$net getName] has no wiring"
        incr unrouted
    }
}

save_stage final
write_verilog -remove_cells $fill_cells $results/final/$design.v

set report [open $reports/route.rpt w]
puts $report [format "%-24s %10d" cells $cells]
puts $report [format "%-24s %10d" drc_violations $violations]
puts $report [format "%-24s %10d" antenna_nets $antennas]
puts $report [format "%-24s %10d" unrouted_nets $unrouted]
close $report

puts [format "final: %d cells, %d violations, %d antenna nets, %d unrouted nets" \
    $cells $violations $antennas $unrouted]
if {$violations > 0 || $unrouted > 0} {
    error "final: the spliced layout has router violations or unrouted nets"
}
