# -----------------------------------------------------------------------------
# hold_setup.tcl : hold buffers on paths short of setup slack
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../flow/setup.tcl
source $settings_file
source [file dirname [info script]]/../flow/parasitics.tcl

set stage  $::env(FLOW_STAGE)
set output $::env(HOLD_SETUP_REPORT)
set bound  $::env(HOLD_SETUP_BOUND)
load_stage $stage
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_corner_parasitics $results/$stage/parasitics

set block [ord::get_db_block]

# Hold buffers by name, as the repairs give them
set buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^(eco_)?hold_?[0-9]+$} [$inst getName]]} {
        lappend buffers $inst
    }
}
if {![llength $buffers]} {
    puts "hold_setup: FAIL no hold buffer found in $stage"
    exit 1
}

# Worst setup slack at the slow corner through each buffer's output
set rows {}
foreach inst $buffers {
    set output_pin ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output_pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {$output_pin eq ""} {
        puts "hold_setup: FAIL [$inst getName] has no output pin"
        exit 1
    }
    set slack [get_property $output_pin slack_max]
    if {$slack eq "" || $slack eq "INF"} {
        continue
    }
    if {$slack < $bound} {
        lappend rows [list [$inst getName] [[$inst getMaster] getName] $slack]
    }
}

set file [open $output w]
puts $file [format "Hold buffers of %s on paths under %.2f ns of setup slack at the slow corner: %d of %d" \
    $stage $bound [llength $rows] [llength $buffers]]
puts $file ""
puts $file [format "%-16s %-16s %10s" buffer cell setup_ns]
foreach row [lsort -real -index 2 $rows] {
    lassign $row name cell slack
    puts $file [format "%-16s %-16s %10.3f" $name $cell $slack]
}
close $file
puts "hold_setup: [llength $rows] of [llength $buffers] hold buffers on paths under $bound ns of setup slack"
