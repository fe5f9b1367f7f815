# -----------------------------------------------------------------------------
# incremental.tcl : edits on a routed database and their routing
# -----------------------------------------------------------------------------

# Master and place of every cell, by name
proc cell_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# Cells that are not in BEFORE, fill cells aside
proc new_cells {before} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $before [$inst getName]] && ![string match sg13g2_fill* [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

# Signal nets on a cell that is new, moved or resized since BEFORE
proc changed_nets {before} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    return [dict values $nets]
}

# Legalizes the new and resized cells while the others stay where they are.
proc place_changed {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
        if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Wires of the changed nets are taken out, and the router joins them again.
proc route_changed {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer $::max_routing_layer \
        -output_drc $::reports/drc.rpt -droute_time_limit $::route_time_limit
}
