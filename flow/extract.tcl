# -----------------------------------------------------------------------------
# extract.tcl : parasitics of a routed stage for each corner
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/parasitics.tcl

set stage $::env(FLOW_STAGE)
read_technology
read_def $results/$stage/$design.def
extract_corners $results/$stage/parasitics $extraction_rules [kit_view lef sg13g2_tech.lef]

