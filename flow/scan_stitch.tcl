# -----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains and scan enable tree by location
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source $settings_file

load_stage global

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Clock of each scan flip-flop
# -----------------------------------------------------------------------------
# The clock pin is traced back through buffers, inverters and clock gates to
# the port that feeds it.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc clock_port {net} {
    if {[info exists ::clock_port_of($net)]} {
        return $::clock_port_of($net)
    }
    set port ""
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
        set port [[lindex $bterms 0] getName]
    } else {
        set driver [driver_of $net]
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            foreach pin {CLK A} {
                set input [$inst findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                    set port [clock_port [$input getNet]]
                    break
                }
            }
        }
    }
    set ::clock_port_of($net) $port
    return $port
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

set flops_by_clock {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} {
        error "scan_stitch: no clock port reaches [$inst getName]"
    }
    dict lappend flops_by_clock $clock [list $inst {*}[center $inst]]
}

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------
# Each clock's flip-flops are cut into upright strips of equal count, one
# strip a chain. A chain climbs the left half of its strip row band by row
# band and comes down the right half, so that both ends lie near the scan
# pins on the south edge.
proc serpentine {items upward} {
    set bands {}
    foreach item $items {
        dict lappend bands [expr {int(floor([lindex $item 2] / $::scan_band_height))}] $item
    }
    set order {}
    set bands_in_order [lsort -integer [dict keys $bands]]
    if {!$upward} {
        set bands_in_order [lreverse $bands_in_order]
    }
    set rightward 1
    foreach band $bands_in_order {
        set row [lsort -real -index 1 [dict get $bands $band]]
        if {!$rightward} {
            set row [lreverse $row]
        }
        lappend order {*}$row
        set rightward [expr {!$rightward}]
    }
    return $order
}

proc strip_order {items} {
    set items [lsort -real -index 1 $items]
    set half  [expr {[llength $items] / 2}]
    concat [serpentine [lrange $items 0 [expr {$half - 1}]] 1] \
           [serpentine [lrange $items $half end] 0]
}

# A synchronizer's first stage goes right ahead of its second stage, so that
# it feeds the next flip-flop alone. A first stage at either end of a chain
# moves inward, so that no scan port is wired to it.
proc first_stage {inst} {
    string match $::scan_sync_first_stage [$inst getName]
}

proc place_first_stages {chain} {
    foreach inst $chain {
        if {![first_stage $inst]} continue
        set name   [$inst getName]
        set prefix [string range $name 0 [expr {[string first stage1_q $name] - 1}]]
        set names  [lmap member $chain { $member getName }]
        if {[lsearch -glob $names "${prefix}stage2_q*"] < 0} continue
        set chain  [lreplace $chain [lsearch -exact $names $name] [lsearch -exact $names $name]]
        set names  [lmap member $chain { $member getName }]
        set chain  [linsert $chain [lsearch -glob $names "${prefix}stage2_q*"] $inst]
    }

    if {[first_stage [lindex $chain 0]]} {
        for {set index 1} {$index < [llength $chain]} {incr index} {
            set inst [lindex $chain $index]
            if {![first_stage $inst] && ![first_stage [lindex $chain $index-1]]} break
        }
        set chain [linsert [lreplace $chain $index $index] 0 $inst]
    }
    if {[first_stage [lindex $chain end]]} {
        set chain [concat [lrange $chain 0 end-2] [lindex $chain end] [lindex $chain end-1]]
    }
    foreach end {0 end} {
        if {[first_stage [lindex $chain $end]]} {
            error "scan_stitch: a synchronizer first stage is left at an end of a chain"
        }
    }
    return $chain
}

# A chain's ends are port registers, which sign-off holds near the mean
# clock arrival. Where the settings name gates whose flip-flops lead the
# others (scan_end_free_gates), the nearest other flip-flop along the chain
# moves to each end instead.
proc leading {inst} {
    if {![info exists ::scan_end_free_gates]} {
        return 0
    }
    set driver [driver_of [[$inst findITerm CLK] getNet]]
    expr {$driver ne "NULL" && [[$driver getInst] getName] in $::scan_end_free_gates}
}

proc movable {chain index} {
    set inst [lindex $chain $index]
    expr {![leading $inst] && ![first_stage $inst] && !($index > 0 && [first_stage [lindex $chain $index-1]])}
}

proc plain_ends {chain} {
    if {[leading [lindex $chain 0]]} {
        for {set index 1} {$index < [llength $chain]} {incr index} {
            if {[movable $chain $index]} break
        }
        set chain [linsert [lreplace $chain $index $index] 0 [lindex $chain $index]]
    }
    if {[leading [lindex $chain end]]} {
        for {set index [expr {[llength $chain] - 2}]} {$index > 0} {incr index -1} {
            if {[movable $chain $index]} break
        }
        set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
    }
    foreach end {0 end} {
        if {[leading [lindex $chain $end]]} {
            error "scan_stitch: a leading flip-flop is left at an end of a chain"
        }
    }
    return $chain
}

set chains {}
foreach {clock count} $scan_chain_plan {
    if {![dict exists $flops_by_clock $clock]} {
        error "scan_stitch: no scan flip-flop on $clock"
    }
    set items [lsort -real -index 1 [dict get $flops_by_clock $clock]]
    set total [llength $items]
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * $total / $count}]
        set last  [expr {($index + 1) * $total / $count - 1}]
        set chain [lmap item [strip_order [lrange $items $first $last]] { lindex $item 0 }]
        lappend chains [list $clock [plain_ends [place_first_stages $chain]]]
    }
    dict unset flops_by_clock $clock
}
if {[dict size $flops_by_clock]} {
    error "scan_stitch: scan flip-flops on [dict keys $flops_by_clock] have no chain in the plan"
}
if {[llength $chains] != $scan_chain_count} {
    error "scan_stitch: the plan gives [llength $chains] chains, not $scan_chain_count"
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc reconnect {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# The scan outputs are tied low in the RTL. Each tie goes, and a buffer at the
# port takes its place.
proc drop_ties {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
}

# Each scan output passes an AND with scan_mode, so that it is 0 in
# functional mode, and then a buffer that drives the port. The last flip-flop
# of a chain may have no reset, and an output would otherwise be unknown after
# reset.
set port_gate   [$db findMaster sg13g2_and2_1]
set port_buffer [$db findMaster sg13g2_buf_2]
set core        [$block getCoreArea]

file mkdir $results/stitch
set order_file [open $results/stitch/chains.txt w]
puts $order_file "# Scan chains from scan_in to scan_out, instance names as in the netlist"
puts $order_file [format "# %-5s %-8s %-10s %s" chain position clock instance]

set index 0
foreach entry $chains {
    lassign $entry clock chain

    set previous [port_net scan_in\[$index\]]
    set position 0
    foreach inst $chain {
        reconnect [$inst findITerm SCD] $previous
        set previous [[$inst findITerm Q] getNet]
        puts $order_file [format "  %-5d %-8d %-10s %s" $index $position $clock [string map {\\ {}} [$inst getName]]]
        incr position
    }

    set output [port_net scan_out\[$index\]]
    drop_ties $output
    set gated  [odb::dbNet_create $block scan_out_${index}_gated]
    set gate   [odb::dbInst_create $block $port_gate scan_out_${index}_port_gate]
    set buffer [odb::dbInst_create $block $port_buffer scan_out_${index}_port_buffer]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [port_net scan_mode]
    [$gate findITerm X] connect $gated
    [$buffer findITerm A] connect $gated
    [$buffer findITerm X] connect $output
    set pin [[lindex [[$block findBTerm scan_out\[$index\]] getBPins] 0] getBBox]
    $gate setLocation [$pin xMin] [$core yMin]
    $gate setPlacementStatus PLACED
    $buffer setLocation [$pin xMin] [$core yMin]
    $buffer setPlacementStatus PLACED

    insert_buffer -buffer_cell sg13g2_buf_2 -net scan_in\[$index\] \
        -buffer_name scan_in_${index}_port_buffer -net_name scan_in_${index}_buffered

    puts [format "scan_stitch: chain %d on %s, %d flip-flops" $index $clock [llength $chain]]
    incr index
}
close $order_file

# -----------------------------------------------------------------------------
# Scan enable tree
# -----------------------------------------------------------------------------
# The loads of the enable are clustered by place, at most the fanout limit
# under each buffer, level by level up to the port buffer.
set root ""
foreach iterm [[port_net $scan_enable_port] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set root [[$inst findITerm X] getNet]
    }
}
if {$root eq ""} {
    error "scan_stitch: $scan_enable_port has no port buffer"
}

# The buffers that the first placement put on the enable go, and their loads
# join the new tree.
proc enable_loads {net inverted} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
            set output [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
            lappend loads {*}[enable_loads $output [expr {$inverted ^ ($kind eq "inv")}]]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        } elseif {$inverted} {
            error "scan_stitch: [$inst getName] reads the scan enable inverted"
        } else {
            lappend loads [list $iterm {*}[center $inst]]
        }
    }
    return $loads
}

set points [enable_loads $root 0]
foreach point $points {
    [lindex $point 0] disconnect
}

# Splits at the median of the wider side until no group holds more than the
# fanout, keeping every group but one full.
proc clusters {points} {
    set size [llength $points]
    if {$size <= $::scan_enable_fanout} {
        return [list $points]
    }
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set groups [expr {($size + $::scan_enable_fanout - 1) / $::scan_enable_fanout}]
    set cut [expr {round(double($size) * ($groups / 2) / $groups)}]
    set points [lsort -real -index $axis $points]
    concat [clusters [lrange $points 0 [expr {$cut - 1}]]] [clusters [lrange $points $cut end]]
}

set level 1
set buffers 0
while {[llength $points] > $scan_enable_fanout} {
    set master [$db findMaster [lindex $scan_enable_buffers [expr {min($level, [llength $scan_enable_buffers]) - 1}]]]
    set next {}
    set number 0
    foreach group [clusters $points] {
        # A buffer and its output net get different names, because a netlist
        # reader rejects a cell that has the name of a net.
        set net  [odb::dbNet_create $block scan_en_net_${level}_$number]
        set inst [odb::dbInst_create $block $master scan_en_buf_${level}_$number]
        [$inst findITerm X] connect $net
        foreach point $group {
            [lindex $point 0] connect $net
        }
        set x [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 2 }]] / [llength $group]}]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        lappend next [list [$inst findITerm A] $x $y]
        incr number
    }
    incr buffers $number
    set points $next
    incr level
}
foreach point $points {
    [lindex $point 0] connect $root
}
puts "scan_stitch: scan enable tree of $buffers buffers in [expr {$level - 1}] levels"

save_stage stitch
