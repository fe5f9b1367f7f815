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

# A cell output whose net has no other pin and no port carries no timing.
proc unloaded_output {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "output"} {
        return 0
    }
    # An output left open in the netlist, as a spare gate's is, has no net;
    # the timer then gives the name NULL.
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
        return 1
    }
    return [expr {[llength [get_pins -quiet -of_objects $net]] == 1 && [llength [get_ports -quiet -of_objects $net]] == 0}]
}

# Drivers without parasitics must be inputs or cell outputs that drive
# nothing. The cell outputs are named in the verdict.
proc check_annotation {corner} {
    set text [text_of [list report_parasitic_annotation -report_unannotated]]
    if {![regexp {Found \d+ unannotated drivers} $text]} {
        fail "$corner: no annotation summary"
        return
    }
    set idle 0
    set unloaded {}
    foreach line [lrange [split $text \n] 1 end] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set port [get_ports -quiet $name]
        if {[unloaded_output $name]} {
            lappend unloaded $name
        } elseif {$port eq "" || [get_property $port direction] ne "input" \
                || [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]] > 0} {
            fail "$corner: $name has no parasitics"
        } else {
            incr idle
        }
    }
    if {![regexp {Found 0 partially unannotated drivers} $text]} {
        fail "$corner: nets with part of their parasitics"
    }
    set named [lrange $unloaded 0 9]
    if {[llength $unloaded] > 10} {
        lappend named "and [expr {[llength $unloaded] - 10}] more"
    }
    pass "$corner: parasitics on every loaded net, $idle unread inputs without,\
        [llength $unloaded] cell outputs without a load[expr {[llength $unloaded] ? " ([join $named {, }])" : ""}]"
}

if {[info exists ::env(VIEWS_CORNER)]} {
    set corner $::env(VIEWS_CORNER)
}
if {[info exists ::env(VIEWS_MODE)]} {
    set mode $::env(VIEWS_MODE)
}

# -----------------------------------------------------------------------------
# Netlist, parasitics and constraints
# -----------------------------------------------------------------------------
# One mode at one corner, as the sign-off command times them
if {$step eq "timing"} {
    read_corner_libraries $corner
    read_verilog $folder/$design.v
    link_design $design
    read_sdc $folder/$design.$mode.sdc
    read_spef $folder/${design}_$corner.spef

    check_annotation $corner
    set unchecked [text_of [list check_setup -verbose]]
    # The SDCs hold the spare clock gates' tied-low enables at 1 (their
    # reason is in the SDC), which the timer notes against the tie cells'
    # value; any other line fails.
    set held {}
    set others {}
    foreach line [split $unchecked \n] {
        if {[regexp {^Warning 1521: propagated logic value 0 differs from constraint value of 1 on pin spare_cg_[a-z_]+/GATE\.$} $line]} {
            lappend held $line
        } elseif {[string trim $line] ne ""} {
            lappend others $line
        }
    }
    set unchecked [join $others \n]
    if {[llength $held]} {
        pass "$mode $corner: [llength $held] spare gate enables held at 1 by the SDC against their tie-low"
    }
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
# written from, once without the block's derates and once with them. A wrapper
# netlist and its clocks are written for the model. In shift mode the
# functional inputs reach only clock gate enables and SRAM pins, so the
# compared ports are the scan ports and the outputs.
set compared_ports {
    func {
        rx_valid  rx_data[0]  rx_data[159]  tx_ready  mpcp_time[0]  mpcp_time[31]
        cfg_hsel  cfg_haddr[2]  cfg_hwdata[31]
        rx_ready  tx_valid  tx_data[0]  tx_data[100]  cfg_hreadyout  cfg_hrdata[0]  cfg_irq
    }
    shift {
        scan_in[0]  scan_in[6]  scan_in[7]  scan_out[0]  scan_out[6]  scan_out[7]
        rx_ready  tx_valid  tx_data[0]  cfg_hrdata[0]
    }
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

# Every compared port, to REPORT and then to the same file with _ocv after
# the block's derates are read
proc report_ports {ports report} {
    foreach suffix {"" _ocv} {
        if {$suffix ne ""} {
            read_sdc $::folder/work/$::design.$::mode.derates.sdc
        }
        set stream [open [file rootname $report]$suffix.rpt w]
        foreach name $ports {
            puts $stream [report_port $name [get_property [get_ports $name] direction]]
        }
        close $stream
    }
}

if {$step eq "ports"} {
    read_corner_libraries $corner
    read_verilog $folder/$design.v
    link_design $design
    read_sdc $folder/work/$design.$mode.model.sdc
    read_spef $folder/${design}_$corner.spef

    # Cell arcs that the mode's constants disable are disabled outright. The
    # timer still takes their slews into the gate's output slew, which moves
    # the early time of a path through another input of the gate (the scan
    # output gates, whose scan_mode input is held). The model writer leaves
    # those arcs out.
    set held 0
    foreach edge [sta::disabled_edges_sorted] {
        if {[$edge role] ne "wire" && [sta::edge_disable_reason $edge] eq "constant"} {
            set_disable_timing $edge
            incr held
        }
    }

    set clocks {}
    foreach name [dict get $compared_ports $mode] {
        set text [report_port $name [get_property [get_ports $name] direction]]
        if {![regexp {(?:input|output) port clocked by (\S+)\)} $text -> clock]} {
            fail "$mode $name: no clocked path"
            continue
        }
        dict set clocks $name $clock
    }
    report_ports [dict keys $clocks] $check/ports_design_${mode}_$corner.rpt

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

    # The wrapper takes the block's clocks and loads, and every compared port
    # is timed from the clock edge at the pin. The clocks must be propagated,
    # because with ideal clocks the timer takes the model's clock tree delays
    # out of its arcs.
    set constraints [open $check/wrapper_$mode.sdc w]
    foreach clock [get_clocks *] {
        set name [get_name $clock]
        puts $constraints "create_clock -name $name -period [get_property $clock period] \[get_ports $name\]"
    }
    puts $constraints "set_propagated_clock \[all_clocks\]"
    set source [open $folder/work/$design.$mode.model.sdc]
    foreach line [split [read $source] \n] {
        if {[regexp {^(set_clock_uncertainty|set_load) } $line]} {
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
    pass "ports: [dict size $clocks] $mode ports reported at $corner, $held arcs held by constants"
}

# -----------------------------------------------------------------------------
# Timing models
# -----------------------------------------------------------------------------
# The models of one mode are read together, since the timer takes models of
# one cell as corners of each other. Each model is then timed in the wrapper
# in a session of its own, with the ports of the full design's reports.
if {$step eq "models"} {
    foreach name $::env(VIEWS_MODELS) {
        read_liberty $folder/$name.lib
        if {[get_lib_cells -quiet $name/$design] eq ""} {
            fail "the model has no cell $design in library $name"
        } else {
            pass "model $name read"
        }
    }
}

if {$step eq "model"} {
    set name [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
    read_liberty $folder/$name.lib
    read_verilog $check/wrapper.v
    link_design ${design}_wrapper
    read_sdc $check/wrapper_$mode.sdc

    set ports {}
    set stream [open $check/ports_design_${mode}_$corner.rpt]
    foreach line [split [read $stream] \n] {
        if {[regexp {^views_port (\S+) \S+ max$} $line -> port]} {
            lappend ports $port
        }
    }
    close $stream
    if {![llength $ports]} {
        fail "$mode $corner: no port in ports_design_${mode}_$corner.rpt"
    } else {
        report_ports $ports $check/ports_model_${mode}_$corner.rpt
        pass "model $name: [llength $ports] ports reported"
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
