# -----------------------------------------------------------------------------
# settings.tcl : floorplan, scan and placement settings
# -----------------------------------------------------------------------------
# Plain set commands only: scripts/check_floorplan.py reads this file too.

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
set core_utilization    0.53
set core_aspect         1.3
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
set scan_enable_port    scan_en
set scan_chain_count    8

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
# Routing
# -----------------------------------------------------------------------------
set min_routing_layer   Metal2
set max_routing_layer   Metal5

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set place_density       0.62
