# -----------------------------------------------------------------------------
# pdn.tcl : power grid of the core and the SRAMs
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source $settings_file

load_stage scan

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
# VDDARRAY! is the SRAM bit-cell supply, which this block feeds from VDD.
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
# Metal1 rails under the cells, TopMetal1 straps upright and TopMetal2 straps
# across, with the block's supply pins on TopMetal2.
define_pdn_grid -name core_grid -voltage_domains CORE -pins $supply_pin_layer

add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset $strap_offset

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# -----------------------------------------------------------------------------
# SRAM grid
# -----------------------------------------------------------------------------
# The SRAM supply pins run upright on Metal4 under obstructions up to Metal4,
# so Metal5 straps cross them over the whole macro and climb to TopMetal1.
set sram_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $sram_cells} {
        lappend sram_cells [$master getName]
    }
}

define_pdn_grid -name sram_grid -macro -cells $sram_cells -grid_over_boundary -voltage_domains CORE

add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset

add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# -----------------------------------------------------------------------------
# Checks and checkpoint
# -----------------------------------------------------------------------------
# Every supply pin must be on a supply net, and every shape of each net must
# reach the grid.
set open_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_pins [$inst getName]/[$mterm getName]
        }
    }
}
if {[llength $open_pins]} {
    error "pdn: [llength $open_pins] supply pins are open, such as [lindex $open_pins 0]"
}

foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage pdn
