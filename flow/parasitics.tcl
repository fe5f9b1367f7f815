# -----------------------------------------------------------------------------
# parasitics.tcl : extraction as the sign-off command takes it
# -----------------------------------------------------------------------------

# The layer values of the wire estimates (setRC.tcl) are written into the
# database over those of the technology LEF, cut resistances too. Extraction
# must see the LEF's own values, so they are taken from its text.
proc restore_lef_values {lef} {
    set tech [ord::get_db_tech]
    set layer ""
    set stream [open $lef]
    foreach line [split [read $stream] \n] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer [$tech findLayer $name]
        } elseif {[regexp {^\s*END\s+\S+\s*$} $line]} {
            set layer ""
        } elseif {$layer eq ""} {
            continue
        } elseif {[regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> value]} {
            $layer setResistance $value
        } elseif {[regexp {^\s*CAPACITANCE\s+CPERSQDIST\s+([0-9.eE+-]+)\s*;} $line -> value]} {
            $layer setCapacitance $value
        } elseif {[regexp {^\s*EDGECAPACITANCE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
            $layer setEdgeCapacitance $value
        }
    }
    close $stream
}

# Corner scale of capacitance that the sign-off command applies to one
# extraction with the kit's rules (the C_UNIT of its SPEF files)
set corner_capacitance {slow 1.12 typical 1.00 fast 0.88}

# Extracts once with the LEF's values and writes a SPEF for each corner into
# FOLDER
proc extract_corners {folder rules lef} {
    restore_lef_values $lef
    file mkdir $folder
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $rules
    write_spef $folder/nominal.spef

    set stream [open $folder/nominal.spef]
    set text [read $stream]
    close $stream
    dict for {corner scale} $::corner_capacitance {
        set stream [open $folder/$corner.spef w]
        puts -nonewline $stream [regsub -line {^\*C_UNIT .*$} $text "*C_UNIT $scale PF"]
        close $stream
    }
    file delete $folder/nominal.spef
}

# Timing corners of the flow from the SPEF files of FOLDER
proc read_corner_parasitics {folder} {
    read_spef -corner slow $folder/slow.spef
    read_spef -corner fast $folder/fast.spef
}
