# -----------------------------------------------------------------------------
# views.tcl : hand-off views of a routed design
# -----------------------------------------------------------------------------

# A derived design names its own settings file.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
} else {
    source [file dirname [info script]]/settings.tcl
}

set design  mpcp_dba
set step    $::env(VIEWS_STEP)
set out     $::env(VIEWS_OUT)
set work    $out/work
file mkdir $work

set_thread_count $::env(VIEWS_THREADS)

# The timing steps load exactly one corner, so that no view mixes corners.
proc read_libraries {} {
    foreach library $::env(VIEWS_LIBS) {
        read_liberty $library
    }
}

# The extraction and the constraints are made as the sign-off command makes
# them, by OpenROAD from the DEF.
proc read_layout_def {} {
    foreach lef $::env(VIEWS_LEFS) {
        read_lef $lef
    }
    read_def $::env(VIEWS_DEF)
}

proc corner_spef {corner} {
    return $::out/${::design}_$corner.spef
}

if {$step ni {parasitics constraints abstract model}} {
    error "views: unknown step $step"
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
if {$step eq "parasitics"} {
    read_layout_def

    # Cut resistances as the technology LEF gives them, set explicitly so that
    # the extraction does not rest on how the LEF was read in
    set tech [ord::get_db_tech]
    foreach {layer ohms} {
        Cont     22.0
        Via1     20.0
        Via2     20.0
        Via3     20.0
        Via4     20.0
        TopVia1   4.0
        TopVia2   2.2
    } {
        [$tech findLayer $layer] setResistance $ohms
    }

    extract_parasitics -ext_model_file $::env(VIEWS_RULES)
    set nominal $work/$design.spef
    write_spef $nominal

    # One copy a corner, with the capacitance unit scaled as the sign-off
    # command scales it for its slow and fast corners
    foreach {corner scale} $::env(VIEWS_SPEF_CORNERS) {
        set source [open $nominal]
        set target [open [corner_spef $corner] w]
        set found 0
        while {[gets $source line] >= 0} {
            if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
                puts $target "*C_UNIT $scale PF"
                set found 1
                break
            }
            puts $target $line
        }
        if {!$found} {
            error "views: no *C_UNIT 1 PF line in $nominal"
        }
        fcopy $source $target
        close $source
        close $target
    }
    file delete $nominal
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The mode's SDC is read as sign-off reads it, with the clock trees built, and
# written back with every port budget as a plain number against its reference
# register. The model's copy drops the driving cells, because the model
# generator would count the clock port's driver into every arc. It drops the
# block's OCV derates as well, which the chip applies on the model's arcs, and
# these are kept apart for the comparison with the full design.
if {$step eq "constraints"} {
    set mode   $::env(VIEWS_MODE)
    set corner $::env(VIEWS_CORNER)

    read_libraries
    read_layout_def
    read_spef [corner_spef $corner]

    set ::clock_tree_built 1
    read_sdc $::env(VIEWS_SDC)
    set written $out/$design.$mode.sdc
    write_sdc -no_timestamp $written

    set source [open $written]
    set text [read $source]
    close $source
    if {[regexp -line {^\s*source\s} $text]} {
        error "views: $written still sources a file"
    }

    set target  [open $work/$design.$mode.model.sdc w]
    set derates [open $work/$design.$mode.derates.sdc w]
    set found 0
    foreach line [split [string trimright $text \n] \n] {
        set kind [lindex [split [string trim $line]] 0]
        if {$kind ni {set_driving_cell set_timing_derate}} {
            puts $target $line
            continue
        }
        if {[string index $line end] eq "\\"} {
            error "views: $kind runs over several lines in $written"
        }
        if {$kind eq "set_timing_derate"} {
            puts $derates $line
            incr found
        }
    }
    close $target
    close $derates
    if {!$found} {
        error "views: no set_timing_derate in $written"
    }
}

# -----------------------------------------------------------------------------
# Abstract and netlists
# -----------------------------------------------------------------------------
# A design whose revisions must share one abstract is read from its DEF,
# the layout of record, with every layer in use blocked over the die, so
# that its internal wiring and the order in which a database holds its
# ports leave no mark on the abstract.
if {$step eq "abstract"} {
    set abstract_args {}
    if {[info exists ::env(VIEWS_ABSTRACT)] && $::env(VIEWS_ABSTRACT) eq "blocked"} {
        read_layout_def
        set abstract_args -bloat_occupied_layers
    } else {
        read_db $::env(VIEWS_DB)
    }

    write_abstract_lef {*}$abstract_args $out/$design.lef
    write_verilog -remove_cells $fill_cells $out/$design.v
    write_verilog -include_pwr_gnd -remove_cells $fill_cells $out/$design.pg.v

    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set file  [open $work/die.txt w]
    puts $file [format "die_um %.3f %.3f %.3f %.3f" \
        [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
        [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    close $file
}

# -----------------------------------------------------------------------------
# Timing model
# -----------------------------------------------------------------------------
# The functional models keep the names of the first release. The models of
# other modes carry the mode in their file and library names.
if {$step eq "model"} {
    set corner $::env(VIEWS_CORNER)
    set mode   $::env(VIEWS_MODE)
    set name   [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]

    read_libraries
    read_db $::env(VIEWS_DB)
    read_sdc $work/$design.$mode.model.sdc
    read_spef [corner_spef $corner]

    write_timing_model -library_name $name $out/$name.lib
}

puts "views: $step done"
