# -----------------------------------------------------------------------------
# scan_swap.tcl : plain flip-flops replaced by their scan twins
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source $settings_file

load_stage floorplan

set db    [ord::get_db]
set block [ord::get_db_block]

# The kit's scan_replace crashes once the grid is built, so the swap runs here,
# between floorplan and grid, as a plain database edit. Each twin keeps the
# instance name, so registers still pair with the RTL by name.
set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block $scan_enable_port]
    [$block findBTerm $scan_enable_port] connect $scan_enable
}

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin   [scan_twin [$master getName]]
    if {$twin eq ""} {
        if {[string match sg13g2_sdf* [$master getName]]} {
            lappend kept [$inst getName]
        }
        continue
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }

    # Until the chains are stitched the scan data input reads the flip-flop's
    # own output, which leaves no pin open and costs no wire.
    if {[dict exists $connections Q]} {
        set output [dict get $connections Q]
    } else {
        set output [odb::dbNet_create $block ${name}_scan_q]
        dict set connections Q $output
    }

    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $output
    incr swapped
}

# A flip-flop with a set comes from synthesis as the scan cell already, with
# its scan pins tied. They are wired like those of the swapped ones, and a tie
# cell left without loads goes.
proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old   [$iterm getNet]
    if {$old eq $net} return
    $iterm disconnect
    $iterm connect $net
    if {$old eq "NULL"} return
    set loads 0
    set drivers {}
    foreach other [$old getITerms] {
        if {[$other isOutputSignal]} {
            lappend drivers [$other getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
        foreach driver $drivers {
            if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
        }
        odb::dbNet_destroy $old
    }
}

foreach name $kept {
    set inst [$block findInst $name]
    rewire $inst SCE $scan_enable
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}_scan_q]
        [$inst findITerm Q] connect $output
    }
    rewire $inst SCD $output
}

set plain 0
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_dfrbp} [[$inst getMaster] getName]]} {
        incr plain
    }
}
if {$plain} {
    error "scan_swap: $plain plain flip-flops are left"
}

save_stage scan

set report [open $results/scan/scan.rpt w]
puts $report [format "%-24s %8d" swapped_flip_flops $swapped]
puts $report [format "%-24s %8d" scan_cells_from_synthesis [llength $kept]]
close $report
puts "scan_swap: $swapped flip-flops swapped, [llength $kept] were scan cells already"
