# -----------------------------------------------------------------------------
# place.tcl : timing-driven placement and design repair
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/settings.tcl

load_stage pdn

# A constraint that names nothing stops the stage.
with_output_to_variable sdc_messages { read_sdc $::env(FLOW_SDC) }
puts $sdc_messages
if {[regexp {not found|does nothing} $sdc_messages]} {
    error "place: a constraint of $::env(FLOW_SDC) matches nothing"
}

source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# The delay cells are left out because the late kit update bans them, and the
# clock gates because only the RTL's own wrappers may gate a clock.
set_dont_use {sg13g2_dlygate4sd* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp}

set reports $results/place
file mkdir $reports

# -----------------------------------------------------------------------------
# Constraint checks
# -----------------------------------------------------------------------------
# Every endpoint must be timed, and every input and output must have a delay.
check_setup -verbose > $reports/check_setup.rpt
set file [open $reports/check_setup.rpt]
set findings [string trim [read $file]]
close $file
if {$findings ne ""} {
    puts $findings
    error "place: the constraints leave gaps, see $reports/check_setup.rpt"
}

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------
# Every switching port gets its own buffer. buffer_ports passes over the
# inputs under case analysis (scan_en, scan_mode), which switch between modes,
# so these get theirs one by one.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2

set block [ord::get_db_block]
set clock_ports [lmap clock [all_clocks] { get_name [get_property $clock sources] }]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} continue
    set loads [$net getITerms]
    if {[llength $loads] == 0} continue
    set first [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [$first getName]]} continue
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
        -buffer_name [$bterm getName]_port_buffer -net_name [$bterm getName]_buffered
}

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# scan_en is held by case analysis in this mode, and without -case_ports its
# net would keep every scan flip-flop as a load.
estimate_parasitics -placement
repair_design -case_ports

# -----------------------------------------------------------------------------
# Detailed placement
# -----------------------------------------------------------------------------
detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Timing at the slow corner
# -----------------------------------------------------------------------------
estimate_parasitics -placement

set wns [worst_slack -max -corner slow]
set tns [total_negative_slack -max -corner slow]
set report [open $reports/timing.rpt w]
puts $report [format "%-24s %10.3f" setup_wns_ns [expr {min(0.0, $wns)}]]
puts $report [format "%-24s %10.3f" setup_tns_ns $tns]
puts $report [format "%-24s %10.3f" worst_slack_ns $wns]
close $report
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} -digits 3 > $reports/paths_setup.rpt
report_checks -path_delay max -corner slow -group_path_count 500 -sort_by_slack -format end > $reports/endpoints_setup.rpt

# SRAM read and write paths, which the early SRAM clock branch will shift.
set sram_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_cells [get_cells [$inst getName]]
    }
}
report_checks -path_delay max -corner slow -from $sram_cells -group_path_count 5 -digits 3 > $reports/paths_sram_read.rpt
report_checks -path_delay max -corner slow -to [get_pins -of_objects $sram_cells -filter "direction == input"] -group_path_count 5 -digits 3 > $reports/paths_sram_write.rpt
report_design_area > $reports/area.rpt

save_stage place

puts [format "place: setup WNS %.3f ns, TNS %.3f ns at the slow corner" [expr {min(0.0, $wns)}] $tns]
