# -----------------------------------------------------------------------------
# settings_compact.tcl : layout settings of the compact derivative
# -----------------------------------------------------------------------------
# Plain set commands only: scripts/check_floorplan.py reads this file too.

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# The first netlist on the updated kit has 579,900 um2 of cells with scan
# flip-flops and 759,850 um2 of SRAM, and 65.3% of a 1.3:1 core puts the die
# under 2,120,000 um2.
set core_utilization    0.653
set core_aspect         1.3
set core_margin_sites   21
set core_margin_rows    3
set die_area_limit_um2  2120000

# That core, 3402 sites by 332 rows (1,632.96 x 1,254.96 um), is held as the
# die slot of revision A, which revision B and the 125 MHz grade share.
set core_size           {3402 332}
set macro_halo          20.0
set receive_channel     200.0
set middle_pair_spacing 40.0
set pin_gap_blockages   {north south}
set row_min_width       40.0

# instance       place         orientation
set macro_plan {
    u_addr_way0   north_west    R0
    u_addr_way1   north_east    R0
    u_queue_rpt   south_west    MX
    u_grant_hist  south_east    MX
    u_reg_state   middle_west   R0
    u_sla         middle_second R0
}

# edge    ports
set pin_plan {
    left    {rx_valid rx_ready rx_data}
    right   {tx_valid tx_ready tx_data}
    top     {fabric_clk fabric_rst_n mpcp_time}
    top     {cfg_hsel cfg_haddr cfg_htrans cfg_hwrite cfg_hsize cfg_hwdata cfg_hready cfg_hreadyout cfg_hrdata cfg_hresp cfg_irq}
    bottom  {core_clk core_rst_n scan_en scan_mode scan_in scan_out}
}
# The north gap between the address ways is about 65 um wide, so its 121 pins
# take both vertical layers at two tracks, and are not held in bus order.
set pin_layer_horizontal    Metal3
set pin_layer_vertical      {Metal2 Metal4}
set pin_min_distance_tracks 2
set pin_ungrouped_edges     {top}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
set scan_enable_port      scan_en
set scan_chain_count      8

# clock         chains
set scan_chain_plan {
    core_clk      7
    fabric_clk    1
}
set scan_band_height      30.0
set scan_sync_first_stage {*u_sync*.stage1_q*}

# Scan enable tree, buffer cells from the lowest level up
set scan_enable_fanout    8
set scan_enable_buffers   {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# Clusters of 352 um2 on a grid of eight columns across the core and rows
# in the receive channel, the middle band and the two halves of the logic
# band. The middle row stands above the clock gates at the roots. Grid points
# on a macro or its halo get no cluster, which leaves 28, and no placed cell
# is more than about 160 um from one.
set spare_grid_origin   {112.14 72.0}
set spare_grid_pitch    {204.12 222.0}
set spare_max_distance  180.0

# The clock roots and the unit clock gates stand within this half width and
# half height of the clock root location (clock tree settings).
set spare_root_clearance {40.0 12.0}

# Cells of a cluster, row by row from the bottom, as the cell statistics of
# the control logic give them
set spare_cluster_rows {
    {sg13g2_sdfrbp_1 sg13g2_mux2_2 sg13g2_mux2_2 sg13g2_tiehi}
    {sg13g2_sdfrbp_1 sg13g2_a21oi_2 sg13g2_a21oi_2 sg13g2_xor2_1 sg13g2_tielo}
    {sg13g2_nand2_2 sg13g2_nand2_2 sg13g2_nand2_2 sg13g2_nand2_2
     sg13g2_nor2_2 sg13g2_nor2_2 sg13g2_nor2_2 sg13g2_nor2_2
     sg13g2_inv_2 sg13g2_inv_2 sg13g2_inv_2 sg13g2_inv_2}
}

# Clocks of the two flip-flops of a cluster, and of a cluster among the
# configuration units, where most registers within the radius are theirs
set spare_clock          core_clk
set spare_config_clocks  {core_clk fabric_clk}
set spare_config_units   {u_cfg_*}
set spare_config_radius  120.0

# Spare clock gates at the roots: one on core_clk for each grid row of
# clusters (y in um, as in spare_grid_origin and spare_grid_pitch) and one on
# fabric_clk, each gate with its tie-low, tie-high and spare OR gate beside
# it, in the row spare_gate_row rows above the roots' row. The spare
# flip-flops of a band take their clock from its gate.
set spare_gate_bands {
    rx   294.0
    mid  516.0
    ls   738.0
    ln   960.0
}
set spare_gate_fabric_band fab
set spare_gate_cells       {sg13g2_tielo sg13g2_slgcp_1 sg13g2_tiehi sg13g2_or2_2}
set spare_gate_row         2

# Held by every stage: the spare cells and ties with their tie nets, the
# port buffers that placement gave back, and the scan inputs' port buffers,
# which setup repair took out where a chain starts at a spare flip-flop.
# Flip-flops and the spare clock gates are never held, since the tree
# builder stops at a held clock pin.
set dont_touch_instances {spare_* *_input_buffer scan_in_*_port_buffer*}
set dont_touch_nets      {spare_*_lo spare_*_hi}

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
set supply_pin_layer    TopMetal2
set strap_width         2.2
set strap_pitch         100.8
set strap_offset        25.2
set sram_strap_width    1.8
set sram_strap_pitch    20.0
set sram_strap_offset   5.0

# -----------------------------------------------------------------------------
# Cell choice
# -----------------------------------------------------------------------------
# The cells that the kit update bans are left out, and the clock gates
# because only the RTL's own wrappers may gate a clock.
set dont_use_cells {sg13g2_inv_1 sg13g2_buf_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_dlygate4sd*
                    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set place_density       0.62

# Wires from both sides of the middle pair turn round its north corners. There
# the placement left 11 gcell edges above their adjusted capacity: the north
# mouth of the channel between the pair, the north-east corner of u_sla and
# the north-west corner of u_reg_state. Cells there are held to 40% of the
# area (macro, corner, width and height in um, percent).
set corner_density_boxes {
    u_sla       north_east  60.0 60.0 40
    u_sla       north_west  40.0 40.0 40
    u_reg_state north_east  40.0 40.0 40
    u_reg_state north_west  40.0 40.0 40
}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# The SRAM pins lead the register leaves by about 1.0 ns at the slow corner,
# which covers their hold time on A_DIN, A_BM and A_ADDR.
set clock_root_cell       sg13g2_buf_16

# The core center lies just above the north-east corner of the middle pair,
# and the clock routes from there to the SRAM pins in the channel ran round
# that corner, 0.3 ns later than the tree had planned. The roots stand in the
# corridor east of the pair, level with the middle band.
set clock_root_location   {960.0 495.0}
set clock_delay_cell      sg13g2_buf_2

# The register trees are built to a clock slew of 0.18 ns at the slow corner,
# about 0.12 ns at the typical one against the sign-off limit of 0.15 ns, and
# of the two smallest buffers, because the tree's own cells took 4.2 of the
# 7.1 mW of clock power (run compact_a1), most of it in the 86 sg13g2_buf_16
# and 331 sg13g2_buf_8 that the sharper default slew called for.
set clock_max_slew        0.18
set clock_tree_cells      {sg13g2_buf_2 sg13g2_buf_4}
set clock_sram_gate       u_cg_sram.u_cell
set clock_gate_pitch      9.6
set clock_fanout          8
set clock_max_skew        0.15
set clock_sram_lead       1.0
set clock_lead_tolerance  0.05
set clock_lead_rounds     12

# Repair behind the tree. Hold into the SRAMs needs a margin of 0.1 ns to
# hold at sign-off.
set setup_margin          0.0
set hold_margin           0.1

# Repair after routing, timed with the sign-off extraction. Setup misses
# left by the tree and the routes are repaired first, to 0.1 ns, by sizing
# and buffering, then hold to 0.05 ns as on the frozen design.
set route_hold_margin     0.05
set route_setup_margin    0.1
set route_repair_dont_use {sg13g2_buf_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1}
set shift_sdc             constraints/mpcp_dba.shift.sdc

# Sizing after the repair. Paths are sized toward 0.30 ns of setup slack at
# the slow corner, which a metal-only fix needs for the up to 250 um of new
# wire on a net that it taps (0.15 to 0.3 ns on a drive-2 output). Cells are
# made smaller only while each of their pins keeps 0.02 ns more, for the
# rerouting of their nets, and their output slew stays under the larger of
# its value before and 0.30 ns, about twice the data slews that the repair
# leaves, since a slower edge costs internal power in the loads.
set size_setup_margin     0.30
set size_guard            0.02
set size_slew_bound       0.30

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
set min_routing_layer     Metal2
set max_routing_layer     Metal5
set min_clock_layer       Metal3

# Share of each layer kept free in global routing. The middle-band SRAMs
# leave an 80 um channel between their halos and 10 um beside the core edge,
# and shares of 0.65 and 0.5 on Metal2 and Metal3 put 2,100 tracks above
# the adjusted capacity at their corners.
set route_layer_adjustments {
    Metal2    0.15
    Metal3    0.15
    Metal4    0.10
    Metal5    0.10
}
set route_overflow_limit  10

set antenna_cell          sg13g2_antennanp
set antenna_margin        30

# Fill cells alone, since decap cells break rule M1.b
set fill_cells            {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_time_limit      3600
