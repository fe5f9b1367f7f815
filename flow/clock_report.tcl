# -----------------------------------------------------------------------------
# clock_report.tcl : insertion delay and skew by clock sink group
# -----------------------------------------------------------------------------

# Gate and clock port behind a clock net, through buffers and inverters.
proc clock_origin {net} {
    if {[info exists ::clock_origin_of($net)]} {
        return $::clock_origin_of($net)
    }
    set origin [list "" ""]
    if {[llength [$net getBTerms]]} {
        set origin [list "" [[lindex [$net getBTerms] 0] getName]]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                lassign [clock_origin [$input getNet]] gate port
                if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
                    set gate [$inst getName]
                }
                set origin [list $gate $port]
                break
            }
        }
    }
    set ::clock_origin_of($net) $origin
    return $origin
}

# Clock arrival at a pin, midway between early and late, as the port budgets
# count it.
proc clock_arrival {pin corner clock} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# The capture rows are the flip-flops behind u_cg_capture, which take the
# SRAM read data. The SRAM lead is the mean of the registers less that of the
# SRAM clock pins.
proc report_clock_groups {file} {
    set block [ord::get_db_block]
    set groups {registers {} capture_rows {} sram_clock_pins {} fabric_registers {}}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict lappend groups sram_clock_pins [list [$inst getName]/A_CLK core_clk]
            continue
        }
        if {![string match sg13g2_sdf* [$master getName]]} continue
        lassign [clock_origin [[$inst findITerm CLK] getNet]] gate port
        set pin [$inst getName]/CLK
        if {$port eq "fabric_clk"} {
            dict lappend groups fabric_registers [list $pin fabric_clk]
        } elseif {[string match u_cg_capture.* $gate]} {
            dict lappend groups capture_rows [list $pin core_clk]
        } else {
            dict lappend groups registers [list $pin core_clk]
        }
    }

    set report [open $file w]
    puts $report [format "%-8s %-18s %6s %9s %9s %9s %9s" corner group pins min_ns mean_ns max_ns skew_ns]
    foreach corner {slow fast} {
        dict for {group members} $groups {
            set times {}
            foreach member $members {
                lassign $member pin clock
                set time [clock_arrival [get_pins $pin] $corner $clock]
                if {$time ne ""} {
                    lappend times $time
                }
            }
            if {![llength $times]} {
                puts $report [format "%-8s %-18s %6d %9s %9s %9s %9s" $corner $group 0 - - - -]
                continue
            }
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set low  [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set ::clock_group_mean($corner,$group) $mean
            puts $report [format "%-8s %-18s %6d %9.3f %9.3f %9.3f %9.3f" \
                $corner $group [llength $times] $low $mean $high [expr {$high - $low}]]
        }
        set lead [expr {$::clock_group_mean($corner,registers) - $::clock_group_mean($corner,sram_clock_pins)}]
        set ::clock_lead($corner) $lead
        puts $report [format "%-8s %-18s %6s %9s %9.3f" $corner sram_lead - - $lead]
        if {[info exists ::clock_group_mean($corner,capture_rows)]} {
            set lead [expr {$::clock_group_mean($corner,registers) - $::clock_group_mean($corner,capture_rows)}]
            set ::capture_row_lead($corner) $lead
            puts $report [format "%-8s %-18s %6s %9s %9.3f" $corner capture_lead - - $lead]
        }
    }
    close $report
}
