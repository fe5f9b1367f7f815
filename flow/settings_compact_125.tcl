# -----------------------------------------------------------------------------
# settings_compact_125.tcl : layout settings of the 125 MHz grade
# -----------------------------------------------------------------------------
# Plain set commands after the derivative's own, which this file changes only
# where the grade's clock needs it.

source flow/settings_compact.tcl

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Revision A's die slot: its core of 3402 sites by 332 rows, whatever the
# grade's netlist area, and its pins, copied from its floorplan.
set core_size            {3402 332}
set pin_source_def       build/compact/floorplan/mpcp_dba.def

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# At 8.000 ns the derivative's settings left 14 to 19 gcell edges above their
# adjusted capacity, all at macro corners of the middle pair: the mouth of the
# channel north-east of u_sla, the north mouth of the channel between the
# pair and both west corners of u_reg_state. Cells there are held to 30% of
# the area at the north corners of u_reg_state, whose edges still come
# closest to their capacity, and to 40% at the others (macro, corner, width
# and height in um, percent).
set corner_density_boxes {
    u_sla       north_east  60.0 60.0 40
    u_sla       north_west  40.0 40.0 40
    u_reg_state north_east  40.0 40.0 30
    u_reg_state north_west  40.0 40.0 30
    u_reg_state south_west  40.0 40.0 40
}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# The roots' cluster stands 48 um further east, clear of the mouth north-east
# of u_sla, with the unit gates at twice the pitch. The spare clusters keep
# out of the wider cluster.
set clock_root_location  {1008.0 495.0}
set clock_gate_pitch     19.2
set spare_root_clearance {64.0 12.0}

# The capture rows lead the register leaves by 0.5 ns at the slow corner,
# taken from the SRAM-to-capture arc, for the read paths that start there
# and for the write-back loop of u_queue_rpt.
set clock_capture_gate   u_cg_capture.u_cell
set clock_capture_lead   0.5

# With the 1.3 tree (0.18 ns, two buffer sizes) the poll scheduler's leaves
# in the receive channel came 0.33 ns after the earliest registers, over the
# clock check's 0.30 ns. A slew of 0.15 ns with sg13g2_buf_8 holds the
# registers' skew to about 0.2 ns.
set clock_max_slew       0.15
set clock_tree_cells     {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
# The chains' ends are port registers, which must stay near the mean clock
# arrival, so none of them is a capture row.
set scan_end_free_gates  {u_cg_capture.u_cell}
