# -----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of mpcp_dba
# -----------------------------------------------------------------------------
# Arguments: out folder, constraints, RTL files
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set top       mpcp_dba
set threads   [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros   {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
if {[info exists ::env(FLOW_MACROS)] && $::env(FLOW_MACROS) ne ""} {
    set macros $::env(FLOW_MACROS)
}

# A design on the updated kit names its folder in FLOW_KIT, whose Liberty
# marks the banned cells dont_use and whose technology LEF has the new
# capacitances.
set kit_update [expr {[info exists ::env(FLOW_KIT)] ? $::env(FLOW_KIT) : ""}]

set_thread_count $threads

# The platform's copies of the kit's views are the ones that sign-off reads,
# so they are taken where the platform has them.
proc kit_view {kind name} {
    set folders [list $::platform/$kind $::kit/sg13g2_stdcell/$kind $::kit/sg13g2_sram/$kind]
    if {$::kit_update ne ""} {
        set folders [linsert $folders 0 $::kit_update/$kind]
    }
    foreach folder $folders {
        if {[file exists $folder/$name]} {
            return $folder/$name
        }
    }
    error "synth: no view $kind/$name in the platform or the kit"
}

# -----------------------------------------------------------------------------
# Libraries, slow corner
# -----------------------------------------------------------------------------
# The standard cells come first because the first library sets the units.
read_liberty [kit_view lib sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro $macros {
    read_liberty [kit_view lib ${macro}_slow_1p08V_125C.lib]
}

read_lef -tech [kit_view lef sg13g2_tech.lef]
read_lef [kit_view lef sg13g2_stdcell.lef]
foreach macro $macros {
    read_lef [kit_view lef $macro.lef]
}

# -----------------------------------------------------------------------------
# Cell choice
# -----------------------------------------------------------------------------
# Scan flip-flops are put in after the floorplan, so plain ones are mapped
# here. sdfbbp_1 stays usable because it is the kit's only flip-flop with a
# set, and the clock gates come only from the RTL's own wrappers.
set_dont_use {
    sg13g2_sdfrbp_* sg13g2_sdfrbpq_*
    sg13g2_lgcp_1 sg13g2_slgcp_1
    sg13g2_dlygate4sd*
    sg13g2_sighold
    sg13g2_antennanp
    sg13g2_decap_* sg13g2_fill_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# -----------------------------------------------------------------------------
# Registers and polarity
# -----------------------------------------------------------------------------
# Every register of the RTL keeps its own flip-flop and polarity, so that the
# RTL check and the equivalence check can pair them by name.
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
set_reset_inputs {core_rst_n fabric_rst_n}
read_rtl -top $top {*}$rtl_files
link_design $top

# An always-enabled clock gate would be swept without this.
set clock_gate_cells [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $clock_gate_cells] == 0} {
    error "no sg13g2_slgcp_1 clock gate found in the design"
}
set_dont_touch $clock_gate_cells

read_sdc -read_dir /opt/signoff $sdc_file

# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -effort high -stages $out_dir/stages

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
write_netlist $out_dir/$top.v
report_results               > $out_dir/results.rpt
report_cell_usage -flat      > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_estimate              > $out_dir/estimate.rpt

# -----------------------------------------------------------------------------
# Cell figures
# -----------------------------------------------------------------------------
set all_cells  [get_cells *]
set buffers    [get_cells * -filter "is_buffer == true"]
set ties       [get_cells * -filter "ref_name =~ sg13g2_tie*"]
set flip_flops {}
foreach cell [all_registers -cells -edge_triggered] {
    if {![get_property $cell is_macro]} {
        lappend flip_flops $cell
    }
}
set macro_area 0.0
set cell_area  0.0
foreach cell $all_cells {
    if {[get_property $cell is_macro]} {
        set macro_area [expr {$macro_area + [get_property $cell area]}]
    } else {
        set cell_area [expr {$cell_area + [get_property $cell area]}]
    }
}

set figures [open $out_dir/figures.txt w]
puts $figures [format "%-16s %10d" synth_cells [llength $all_cells]]
puts $figures [format "%-16s %10d" logic_cells [expr {[llength $all_cells] - [llength $buffers] - [llength $ties]}]]
puts $figures [format "%-16s %10d" flip_flops [llength $flip_flops]]
puts $figures [format "%-16s %10.1f" cell_area_um2 $cell_area]
puts $figures [format "%-16s %10.1f" macro_area_um2 $macro_area]
close $figures
