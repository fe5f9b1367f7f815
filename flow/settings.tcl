# -----------------------------------------------------------------------------
# settings.tcl : settings of the layout stages
# -----------------------------------------------------------------------------
# Plain set commands only: scripts/check_floorplan.py reads this file too.

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
set core_utilization    0.53
set core_aspect         1.3

# The core of the outline fixed at RTL freeze, 3736 sites by 365 rows
# (1,793.28 x 1,379.70 um), which 53% at 1.3:1 gave. It holds the outline
# and pins of the hand-off when the netlist's area moves a little.
set core_size           {3736 365}
set die_area_limit_um2  2543200
set core_margin_sites   21
set core_margin_rows    3
set macro_halo          40.0
set receive_channel     230.0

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
set pin_layer_horizontal  Metal3
set pin_layer_vertical    Metal2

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
# Power grid
# -----------------------------------------------------------------------------
set supply_pin_layer    TopMetal2
set strap_width         2.2
set strap_pitch         50.4
set strap_offset        12.6
set sram_strap_width    1.8
set sram_strap_pitch    20.0
set sram_strap_offset   5.0

# -----------------------------------------------------------------------------
# Cell choice
# -----------------------------------------------------------------------------
# The delay cells are left out because the late kit update bans them, and the
# clock gates because only the RTL's own wrappers may gate a clock.
set dont_use_cells {sg13g2_dlygate4sd* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set place_density       0.62

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# The SRAM pins lead the register leaves by about 1.0 ns at the slow corner,
# which covers their hold time on A_DIN, A_BM and A_ADDR.
set clock_root_cell       sg13g2_buf_16
set clock_delay_cell      sg13g2_buf_2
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

# Hold repair after routing, timed with the sign-off extraction. The margin
# covers the faster drive-2 cells that the kit update puts in place of the
# drive-1 ones, and hold cells of drive 2 stay as they are then.
set route_hold_margin     0.05
set route_repair_dont_use {sg13g2_buf_1 sg13g2_inv_1}
set shift_sdc             constraints/mpcp_dba.shift.sdc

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
