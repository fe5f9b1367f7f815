# -----------------------------------------------------------------------------
# views_read.tcl : hand-off views read by the timer and OpenROAD
# -----------------------------------------------------------------------------

set design  mpcp_dba
set step    $::env(VIEWS_READ)
set folder  $::env(VIEWS_FOLDER)
set check   $folder/check
file mkdir $check

# Each failure is printed, and the step ends with exit 1 after the last one.
# A step that has failed prints no more passes.
set failures 0
proc fail {message} {
    puts "views_read: FAIL $message"
    incr ::failures
}

proc pass {message} {
    if {!$::failures} {
        puts "views_read: PASS $message"
    }
}

# Exactly one corner is loaded in every step.
proc read_corner_libraries {corner} {
    foreach library [dict get $::env(VIEWS_LIBRARIES) $corner] {
        read_liberty $library
    }
}

proc text_of {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $command} result]
    set text [sta::redirect_string_end]
    if {$failed} {
        error $result
    }
    return $text
}

# Drivers without parasitics must be inputs that drive nothing.
proc check_annotation {corner} {
    set text [text_of [list report_parasitic_annotation -report_unannotated]]
    if {![regexp {Found \d+ unannotated drivers} $text]} {
        fail "$corner: no annotation summary"
        return
    }
    set idle 0
    foreach line [lrange [split $text \n] 1 end] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set port [get_ports -quiet $name]
        if {$port eq "" || [get_property $port direction] ne "input" \
                || [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]] > 0} {
            fail "$corner: $name has no parasitics"
        } else {
            incr idle
        }
    }
    if {![regexp {Found 0 partially unannotated drivers} $text]} {
        fail "$corner: nets with part of their parasitics"
    }
    pass "$corner: parasitics on every loaded net, $idle unread inputs without"
}

set corner_names {}
if {[info exists ::env(VIEWS_LIBRARIES)]} {
    set corner_names [dict keys $::env(VIEWS_LIBRARIES)]
}
if {[info exists ::env(VIEWS_CORNER)]} {
    set corner $::env(VIEWS_CORNER)
}

# -----------------------------------------------------------------------------
# Netlist, parasitics and constraints
# -----------------------------------------------------------------------------
# One mode at one corner, as the sign-off command times them
if {$step eq "timing"} {
    set mode $::env(VIEWS_MODE)

    read_corner_libraries $corner
    read_verilog $folder/$design.v
    link_design $design
    read_sdc $folder/$design.$mode.sdc
    read_spef $folder/${design}_$corner.spef

    check_annotation $corner
    set unchecked [text_of [list check_setup -verbose]]
    if {[string trim $unchecked] ne ""} {
        fail "$mode $corner: check_setup reports\n$unchecked"
    } else {
        pass "$mode $corner: check_setup clean"
    }
    pass [format "%s %s: worst setup slack %.3f ns, hold %.3f ns" $mode $corner \
        [worst_slack -max] [worst_slack -min]]
}

# -----------------------------------------------------------------------------
# Netlist with supply pins
# -----------------------------------------------------------------------------
if {$step eq "supply"} {
    read_corner_libraries $corner
    read_verilog $folder/$design.pg.v
    link_design $design
    set supplies [get_ports -quiet {VDD VSS}]
    if {[llength $supplies] != 2} {
        fail "the netlist with supply pins has no VDD and VSS ports"
    }
    pass "netlist with supply pins: [llength [get_cells *]] instances"
}

# -----------------------------------------------------------------------------
# Ports of the full design, for the comparison with the models
# -----------------------------------------------------------------------------
# The design is timed at one corner with the constraints that the models were
# written from. A wrapper netlist and its clocks are written for the model.
set compared_ports {
    rx_valid  rx_data[0]  rx_data[159]  tx_ready  mpcp_time[0]  mpcp_time[31]
    cfg_hsel  cfg_haddr[2]  cfg_hwdata[31]
    rx_ready  tx_valid  tx_data[0]  tx_data[100]  cfg_hreadyout  cfg_hrdata[0]  cfg_irq
}

proc report_port {name direction} {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set text ""
    foreach delay {max min} {
        append text "views_port $name $direction $delay\n"
        append text [text_of [list report_checks $side [get_ports $name] -path_delay $delay \
            -format full -digits 4]]
    }
    return $text
}

if {$step eq "ports"} {
    read_corner_libraries $corner
    read_verilog $folder/$design.v
    link_design $design
    read_sdc $folder/work/$design.func.model.sdc
    read_spef $folder/${design}_$corner.spef

    set report [open $check/ports_design.rpt w]
    set clocks {}
    foreach name $compared_ports {
        set direction [get_property [get_ports $name] direction]
        set text [report_port $name $direction]
        puts $report $text
        if {![regexp {(?:input|output) port clocked by (\S+)\)} $text -> clock]} {
            fail "$name: no clocked path"
            continue
        }
        dict set clocks $name $clock
    }
    close $report

    # Wrapper around the model, with the design's own port names
    set buses {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
            set width [expr {$index + 1}]
            if {[dict exists $buses $base] && [lindex [dict get $buses $base] 1] > $width} {
                set width [lindex [dict get $buses $base] 1]
            }
            dict set buses $base [list $direction $width]
        } else {
            dict set buses $name [list $direction 0]
        }
    }
    set wrapper [open $check/wrapper.v w]
    puts $wrapper "module ${design}_wrapper ([join [dict keys $buses] {, }]);"
    dict for {name shape} $buses {
        lassign $shape direction width
        set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
        puts $wrapper "  $direction $range$name;"
    }
    set connections [lmap name [dict keys $buses] {format ".%s(%s)" $name $name}]
    puts $wrapper "  $design u_block ([join $connections {, }]);"
    puts $wrapper "endmodule"
    close $wrapper

    # The wrapper takes the block's clocks, loads and derates, and every
    # compared port is timed from the clock edge at the pin. The clocks must
    # be propagated, because with ideal clocks the timer takes the model's
    # clock tree delays out of its arcs.
    set constraints [open $check/wrapper.sdc w]
    foreach clock [get_clocks *] {
        set name [get_name $clock]
        puts $constraints "create_clock -name $name -period [get_property $clock period] \[get_ports $name\]"
    }
    puts $constraints "set_propagated_clock \[all_clocks\]"
    set source [open $folder/work/$design.func.model.sdc]
    foreach line [split [read $source] \n] {
        if {[regexp {^(set_clock_uncertainty|set_load|set_timing_derate) } $line]} {
            puts $constraints $line
        }
    }
    close $source
    dict for {name clock} $clocks {
        set direction [get_property [get_ports $name] direction]
        set command [expr {$direction eq "input" ? "set_input_delay" : "set_output_delay"}]
        puts $constraints "$command 0 -clock $clock \[get_ports {$name}\]"
    }
    close $constraints
    pass "ports: [dict size $clocks] ports reported at $corner"
}

# -----------------------------------------------------------------------------
# Timing models
# -----------------------------------------------------------------------------
# Every corner's model is read, and the compared corner's model is timed in
# the wrapper.
if {$step eq "models"} {
    set others [lsearch -all -inline -exact -not $corner_names $corner]
    foreach name [list $corner {*}$others] {
        read_liberty $folder/${design}_$name.lib
        if {[get_lib_cells -quiet ${design}_$name/$design] eq ""} {
            fail "$name: the model has no cell $design in library ${design}_$name"
        } else {
            pass "$name: model ${design}_$name read"
        }
        if {$name ne $corner} continue

        # The model of the compared corner is read first, so the wrapper
        # links to it.
        read_verilog $check/wrapper.v
        link_design ${design}_wrapper
        read_sdc $check/wrapper.sdc
        set report [open $check/ports_model.rpt w]
        foreach port $compared_ports {
            puts $report [report_port $port [get_property [get_ports $port] direction]]
        }
        close $report
        pass "models: ports reported at $corner"
    }
}

# -----------------------------------------------------------------------------
# LEF abstract
# -----------------------------------------------------------------------------
# Pins on the signal layers, obstructions on Metal1 to Metal5, and the
# supply pins on TopMetal2
if {$step eq "abstract"} {
    read_lef $::env(VIEWS_TECH_LEF)
    read_lef $::env(VIEWS_LEF)
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        fail "the LEF has no macro $design"
    } else {
        set obstructed {}
        foreach box [$master getObstructions] {
            dict set obstructed [[$box getTechLayer] getName] 1
        }
        foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
            if {![dict exists $obstructed $layer]} {
                fail "no obstruction on $layer"
            }
        }

        set signals 0
        set supplies {}
        foreach mterm [$master getMTerms] {
            set type [$mterm getSigType]
            set layers {}
            foreach pin [$mterm getMPins] {
                foreach box [$pin getGeometry] {
                    dict set layers [[$box getTechLayer] getName] 1
                }
            }
            if {$type in {POWER GROUND}} {
                dict set supplies [$mterm getName] $type
                if {[dict keys $layers] ne "TopMetal2"} {
                    fail "supply pin [$mterm getName] on [dict keys $layers]"
                }
            } else {
                incr signals
                if {![dict size $layers]} {
                    fail "pin [$mterm getName] has no shape"
                }
            }
        }
        if {[lsort [dict values $supplies]] ne {GROUND POWER}} {
            fail "supply pins [dict keys $supplies] are not one power and one ground pin"
        }

        # Port bits of the netlist
        set stream [open $folder/$design.v]
        set declarations [regexp -all -inline -line \
            {^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?\S+;} [read $stream]]
        close $stream
        set ports 0
        foreach {match msb lsb} $declarations {
            incr ports [expr {$msb eq "" ? 1 : abs($msb - $lsb) + 1}]
        }
        if {$signals != $ports} {
            fail "$signals signal pins for $ports ports of the netlist"
        }
        pass "abstract: $signals signal pins, [dict keys $supplies] on TopMetal2,\
            obstructions on [lsort [dict keys $obstructed]]"
    }
}

if {$failures} {
    puts "views_read: $step failed at $failures items"
    exit 1
}
puts "views_read: $step done"
