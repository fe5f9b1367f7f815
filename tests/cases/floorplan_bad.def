# -----------------------------------------------------------------------------
# floorplan_bad.def : SRAM, halo, pin and scan faults against the plan
# -----------------------------------------------------------------------------
# u_queue_rpt stands unmirrored, u_sla has a 20 um halo, a flip-flop sits in
# the keep-out of u_reg_state, another is no scan cell, a receive pin is on the
# north edge, and the supply pin is on Metal5.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mpcp_dba ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1945440 1504440 ) ;
COMPONENTS 9 ;
    - u_addr_way0.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 1300320 ) N + HALO 40000 40000 40000 40000 ;
    - u_addr_way1.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1150560 1300320 ) N + HALO 40000 40000 40000 40000 ;
    - u_queue_rpt.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 11340 ) N + HALO 40000 40000 40000 40000 ;
    - u_grant_hist.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1150560 11340 ) FS + HALO 40000 40000 40000 40000 ;
    - u_reg_state.u_sram RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 10080 430920 ) N + HALO 40000 40000 40000 40000 ;
    - u_sla.u_sram RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 506880 430920 ) N + HALO 20000 20000 20000 20000 ;
    - u_rx_ingest.valid_q sg13g2_sdfrbpq_1 + PLACED ( 200160 411660 ) N ;
    - u_rx_ingest.ready_q sg13g2_dfrbpq_1 + PLACED ( 300000 300720 ) N ;
    - scan_en_port_buffer sg13g2_buf_4 + PLACED ( 999840 105840 ) FS ;
END COMPONENTS
PINS 6 ;
    - rx_valid + NET rx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 301140 ) N ;
    - rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 900000 1504080 ) S ;
    - tx_valid + NET tx_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1945080 700000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1000000 360 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1010000 360 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal5 ( -1100 -1100 ) ( 1100 1100 )
        + PLACED ( 20000 20000 ) N ;
END PINS
NETS 3 ;
    - scan_en ( PIN scan_en ) ( scan_en_port_buffer A ) + USE SIGNAL ;
    - scan_en_buffered ( scan_en_port_buffer X ) ( u_rx_ingest.valid_q SCE ) + USE SIGNAL ;
    - rx_valid ( PIN rx_valid ) ( u_rx_ingest.valid_q D ) + USE SIGNAL ;
END NETS
END DESIGN
