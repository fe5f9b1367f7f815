# -----------------------------------------------------------------------------
# timing.tcl : timing of an ECO stage with its extracted parasitics
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/clock_report.tcl

set stage $::env(FLOW_STAGE)
read_db $results/$stage/$design.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_stage_timing $stage
