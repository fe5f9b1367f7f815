# -----------------------------------------------------------------------------
# eco_hold_heavy.def : ECO result whose hold buffers exceed 8%
# -----------------------------------------------------------------------------
# The start's hold buffer alone is 5.4% of the 168.7 um2 of standard cells.
# With the ECO's inverter pair it is 14.0%. The SRAMs and the fill are left
# out of the area, or the share would stay under the limit.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mpcp_dba ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000320 600060 ) ;
COMPONENTS 10 ;
    - u_reg_state.u_sram RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 10080 11340 ) FS + HALO 40000 40000 40000 40000 ;
    - u_sla.u_sram RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 506880 11340 ) FS + HALO 40000 40000 40000 40000 ;
    - u_reg_ctrl.state_q\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 100320 306180 ) N ;
    - u_reg_ctrl.state_q\[1\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 100320 309960 ) FS ;
    - _2041_ sg13g2_inv_2 + PLACED ( 120000 306180 ) N ;
    - _2042_ sg13g2_nand2_2 + PLACED ( 130080 306180 ) N ;
    - hold7 sg13g2_buf_2 + SOURCE TIMING + PLACED ( 140160 306180 ) N ;
    - eco_hold_1 sg13g2_inv_2 + SOURCE TIMING + PLACED ( 150240 306180 ) N ;
    - eco_hold_2 sg13g2_inv_2 + SOURCE TIMING + PLACED ( 152640 306180 ) N ;
    - FILLER_0_1 sg13g2_fill_8 + SOURCE DIST + PLACED ( 160320 306180 ) N ;
END COMPONENTS
END DESIGN
