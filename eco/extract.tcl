# -----------------------------------------------------------------------------
# extract.tcl : parasitics of an ECO stage under the updated rules
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../flow/parasitics.tcl

set stage $::env(FLOW_STAGE)
read_lef $kit/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef [sram_view lef $macro.lef]
}
read_def $results/$stage/$design.def
extract_corners $results/$stage/parasitics $kit/IHP_rcx_patterns.rules $kit/lef/sg13g2_tech.lef
