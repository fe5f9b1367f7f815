# -----------------------------------------------------------------------------
# eco_macro_moved.def : ECO result with a moved, a mirrored SRAM
# -----------------------------------------------------------------------------
# u_sla is one site east of its start and u_reg_state is no longer mirrored.
# The die has grown by one site.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mpcp_dba ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000800 600060 ) ;
COMPONENTS 7 ;
    - u_reg_state.u_sram RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 10080 11340 ) N + HALO 40000 40000 40000 40000 ;
    - u_sla.u_sram RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 507360 11340 ) FS + HALO 40000 40000 40000 40000 ;
    - u_reg_ctrl.state_q\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 100320 306180 ) N ;
    - _2041_ sg13g2_inv_2 + PLACED ( 120000 306180 ) N ;
    - _2042_ sg13g2_nand2_2 + PLACED ( 130080 306180 ) N ;
    - hold7 sg13g2_buf_2 + SOURCE TIMING + PLACED ( 140160 306180 ) N ;
    - FILLER_0_1 sg13g2_fill_4 + SOURCE DIST + PLACED ( 150240 306180 ) N ;
END COMPONENTS
END DESIGN
