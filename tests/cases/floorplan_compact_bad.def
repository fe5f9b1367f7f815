# -----------------------------------------------------------------------------
# floorplan_compact_bad.def : compact outline, pin gap and strap faults
# -----------------------------------------------------------------------------
# The die is 2,236,458 um2, u_sla stands 5.04 um from u_reg_state, the south
# pin gap has no placement blockage, a buffer sits in the north blockage, and
# a 30.72 um row in the south gap lies between the VDD and VSS straps.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mpcp_dba ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1700160 1315440 ) ;
ROW ROW_0 CoreSite 10080 230580 N DO 3500 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 848880 100800 N DO 64 BY 1 STEP 480 0 ;
COMPONENTS 7 ;
    - u_addr_way0.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 1112760 ) N + HALO 20000 20000 20000 20000 ;
    - u_addr_way1.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 905600 1112760 ) N + HALO 20000 20000 20000 20000 ;
    - u_queue_rpt.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 11340 ) FS + HALO 20000 20000 20000 20000 ;
    - u_grant_hist.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 905600 11340 ) FS + HALO 20000 20000 20000 20000 ;
    - u_reg_state.u_sram RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 10080 400680 ) N + HALO 20000 20000 20000 20000 ;
    - u_sla.u_sram RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 431760 400680 ) N + HALO 20000 20000 20000 20000 ;
    - cfg_haddr_buffer sg13g2_buf_2 + PLACED ( 840000 1149660 ) N ;
END COMPONENTS
PINS 3 ;
    - cfg_haddr[0] + NET cfg_haddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 840000 1315080 ) S ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -1100 -1100 ) ( 1100 1100 )
        + PLACED ( 20000 20000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -1100 -1100 ) ( 1100 1100 )
        + PLACED ( 40000 20000 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 794560 1112760 ) ( 905600 1304100 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 740880 15440 ) ( 740880 1299640 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 841680 15440 ) ( * 1299640 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 841680 600000 ) via6_7_2200_2200_1_1_1960_1960 ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 791280 15440 ) ( 791280 1299640 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 892080 15440 ) ( 892080 1299640 ) ;
END SPECIALNETS
NETS 1 ;
    - cfg_haddr[0] ( PIN cfg_haddr[0] ) ( cfg_haddr_buffer A ) + USE SIGNAL ;
END NETS
END DESIGN
