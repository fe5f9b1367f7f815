# -----------------------------------------------------------------------------
# repair.tcl : hold repair on the routed design with extracted parasitics
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source $settings_file
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/parasitics.tcl
source [file dirname [info script]]/incremental.tcl

load_stage route

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $layer_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use [concat $dont_use_cells $route_repair_dont_use]
read_corner_parasitics $results/route/parasitics

set reports $results/repair
file mkdir $reports

set before [cell_snapshot]
remove_fillers
global_route -start_incremental

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------
# Setup repair in placement may hang logic on an input's own net, and no later
# stage gives the input its buffer back: on the compact derivative it drove
# the core reset synchronizer straight from core_rst_n. Such an input gets a
# buffer of its own here, while buffers and antenna diodes may share the net.
# The scan inputs keep the gates that stitching hangs on them, since case
# analysis holds them in each mode.
set clock_ports [lmap clock [all_clocks] { get_name [get_property $clock sources] }]
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set net  [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || $name in $clock_ports || [string match scan_* $name]} continue
    set logic [lmap iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match sg13g2_buf_* $master] || $master eq $antenna_cell} continue
        set master
    }]
    if {[llength $logic] == 0} continue
    puts "repair: $name has lost its port buffer"
    set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] \
        -buffer_name ${name}_repair_input_buffer -net_name ${name}_repair_input]
    set_dont_touch $buffer
}

# -----------------------------------------------------------------------------
# Setup repair
# -----------------------------------------------------------------------------
# Where the settings give a setup margin, the load and slew misses and then
# the last setup misses of the routed design are repaired first, by sizing
# and buffering alone.
if {[info exists route_setup_margin]} {
    repair_design
    repair_timing -setup -setup_margin $route_setup_margin -skip_cell_moves -skip_remap -skip_pin_swap
}

# -----------------------------------------------------------------------------
# Hold repair
# -----------------------------------------------------------------------------
# Each mode is repaired under its own constraints, with cells neither moved
# nor rebuilt, so that only the new buffers and their nets change.

repair_hold_guarded $route_hold_margin -skip_cell_moves -skip_placing_again -skip_remap -skip_pin_swap

read_sdc $shift_sdc
set_propagated_clock [all_clocks]
repair_hold_guarded $route_hold_margin -skip_cell_moves -skip_placing_again -skip_remap -skip_pin_swap

read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

place_changed $before
set nets [changed_nets $before]
puts "repair: [llength $nets] nets to route again"

# -----------------------------------------------------------------------------
# Routing of the changed nets
# -----------------------------------------------------------------------------
route_changed $nets
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $reports/drc_check.rpt
set violations [report_entries $reports/drc_check.rpt]

save_stage repair
write_verilog -remove_cells $fill_cells $results/repair/$design.v

set report [open $reports/route.rpt w]
puts $report [format "%-24s %10d" cells_added [new_cells $before]]
puts $report [format "%-24s %10d" nets_routed_again [llength $nets]]
puts $report [format "%-24s %10d" drc_violations $violations]
puts $report [format "%-24s %10d" antenna_nets [check_antennas -report_file $reports/antenna.rpt]]
close $report
puts [format "repair: %d nets routed again, %d violations after detailed routing" [llength $nets] $violations]
