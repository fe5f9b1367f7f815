# -----------------------------------------------------------------------------
# eco_frozen.def : start of the ECO cases, two SRAMs and five cells
# -----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mpcp_dba ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000320 600060 ) ;
COMPONENTS 7 ;
    - u_reg_state.u_sram RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 10080 11340 ) FS + HALO 40000 40000 40000 40000 ;
    - u_sla.u_sram RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 506880 11340 ) FS + HALO 40000 40000 40000 40000 ;
    - u_reg_ctrl.state_q\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 100320 306180 ) N ;
    - _2041_ sg13g2_inv_1 + PLACED ( 120000 306180 ) N ;
    - _2042_ sg13g2_nand2_1 + PLACED ( 130080 306180 ) N ;
    - hold7 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 140160 306180 ) N ;
    - FILLER_0_1 sg13g2_fill_8 + SOURCE DIST + PLACED ( 150240 306180 ) N ;
END COMPONENTS
END DESIGN
