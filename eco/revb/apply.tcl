# -----------------------------------------------------------------------------
# apply.tcl : revision B's connection list on revision A's DEF
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../../flow/setup.tcl

read_technology
read_def $::env(REVB_START)
set block [ord::get_db_block]

set stage $results/apply
file mkdir $stage

# -----------------------------------------------------------------------------
# Change list
# -----------------------------------------------------------------------------
# Every line is checked before anything is changed, and every fault is
# printed before the stage stops.
set errors {}
set disconnects {}
set connects {}
set seen [dict create]

set stream [open $::env(REVB_CHANGES)]
set number 0
foreach line [split [read $stream] \n] {
    incr number
    regsub {(^|\s)#.*$} $line {} line
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 0} {
        continue
    }
    lassign $fields action inst_name pin_name net_name
    set where "$::env(REVB_CHANGES):$number"

    if {!(($action eq "disconnect" && [llength $fields] == 3)
          || ($action eq "connect" && [llength $fields] == 4))} {
        lappend errors "$where: cannot read '$line'"
        continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        lappend errors "$where: no instance $inst_name"
        continue
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        lappend errors "$where: $inst_name has no pin $pin_name"
        continue
    }
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        lappend errors "$where: $inst_name $pin_name is a supply pin"
        continue
    }
    if {[dict exists $seen $action,$inst_name,$pin_name]} {
        lappend errors "$where: $inst_name $pin_name is named twice"
        continue
    }
    dict set seen $action,$inst_name,$pin_name $number

    if {$action eq "disconnect"} {
        if {[$iterm getNet] eq "NULL"} {
            lappend errors "$where: $inst_name $pin_name is not connected"
            continue
        }
        lappend disconnects $iterm
    } else {
        set net [$block findNet $net_name]
        if {$net ne "NULL" && [$net isSpecial]} {
            lappend errors "$where: $net_name is a special net"
            continue
        }
        lappend connects [list $iterm $net_name $where]
    }
}
close $stream

# A pin may only take a new net once a line has taken it off its old one.
foreach connect $connects {
    lassign $connect iterm net_name where
    if {[$iterm getNet] ne "NULL" && $iterm ni $disconnects} {
        set inst_name [[$iterm getInst] getName]
        set pin_name [[$iterm getMTerm] getName]
        lappend errors "$where: $inst_name $pin_name is on [[$iterm getNet] getName] and has no disconnect line"
    }
}

if {[llength $errors] > 0} {
    puts [join $errors \n]
    error "apply: [llength $errors] faults in the change list"
}

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------
# The nets keep their wiring, which the cut stage trims afterwards.
set touched [dict create]

foreach iterm $disconnects {
    set net [$iterm getNet]
    dict lappend touched [$net getName] [list removed $iterm]
    $iterm disconnect
}

set created {}
foreach connect $connects {
    lassign $connect iterm net_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
        lappend created $net_name
    }
    $iterm connect $net
    dict lappend touched $net_name [list added $iterm]
}

# -----------------------------------------------------------------------------
# Touched nets
# -----------------------------------------------------------------------------
# Each touched net with every pin that it has after the change and every pin
# that it lost, with the pins' shapes in design coordinates.
proc pin_line {status iterm} {
    return [format "pin     %-10s %s %s" $status [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}

proc shape_lines {iterm} {
    set lines {}
    foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        lappend lines [format "shape   %-10s %d %d %d %d" [$layer getName] \
            [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    return $lines
}

set report [open $stage/touched.txt w]
foreach net_name [lsort [dict keys $touched]] {
    set net [$block findNet $net_name]
    set status [expr {$net_name in $created ? "created" : "existing"}]
    puts $report "net     $status $net_name"

    set changes [dict get $touched $net_name]
    set added {}
    foreach change $changes {
        lassign $change kind iterm
        if {$kind eq "added"} {
            lappend added $iterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        puts $report [pin_line [expr {$iterm in $added ? "added" : "kept"}] $iterm]
        puts $report [join [shape_lines $iterm] \n]
    }
    foreach change $changes {
        lassign $change kind iterm
        if {$kind eq "removed"} {
            puts $report [pin_line removed $iterm]
            puts $report [join [shape_lines $iterm] \n]
        }
    }
    foreach bterm [$net getBTerms] {
        puts $report [format "pin     %-10s PIN %s" kept [$bterm getName]]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                puts $report [format "shape   %-10s %d %d %d %d" [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
close $report

write_def $stage/$design.def

puts [format "apply: %d pins disconnected, %d connected, %d nets created, %d nets touched" \
    [llength $disconnects] [llength $connects] [llength $created] [dict size $touched]]
