# -----------------------------------------------------------------------------
# scan_chains_bad.def : scan chain faults against the scan plan
# -----------------------------------------------------------------------------
# Chain 0 runs through a fabric_clk flip-flop, chain 1 ends on a synchronizer
# first stage, chain 2 is shorter than the others, chains 3 to 7 are missing,
# and u_cfg_cdc.u_sync_req.stage2_q lies on no chain.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mpcp_dba ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1945440 1504440 ) ;
COMPONENTS 10 ;
    - u_rx_ingest.valid_q sg13g2_sdfrbpq_1 + PLACED ( 100000 300000 ) N ;
    - u_rx_ingest.ready_q sg13g2_sdfrbpq_1 + PLACED ( 110000 300000 ) N ;
    - u_cfg_ahb.state_q sg13g2_sdfrbpq_1 + PLACED ( 120000 300000 ) N ;
    - u_poll_sched.next_q sg13g2_sdfrbpq_1 + PLACED ( 200000 300000 ) N ;
    - u_cfg_cdc.u_sync_req.stage1_q sg13g2_sdfrbpq_1 + PLACED ( 210000 300000 ) N ;
    - u_cfg_cdc.u_sync_req.stage2_q sg13g2_sdfrbpq_1 + PLACED ( 220000 300000 ) N ;
    - u_gate_build.count_q sg13g2_sdfrbpq_1 + PLACED ( 300000 300000 ) N ;
    - scan_out_0_port_buffer sg13g2_buf_2 + PLACED ( 1000000 11340 ) N ;
    - scan_out_1_port_buffer sg13g2_buf_2 + PLACED ( 1010000 11340 ) N ;
    - scan_out_2_port_buffer sg13g2_buf_2 + PLACED ( 1020000 11340 ) N ;
END COMPONENTS
PINS 18 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 900000 360 ) N ;
    - fabric_clk + NET fabric_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 905000 360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 910000 360 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 915000 360 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 920000 360 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 925000 360 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 930000 360 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 935000 360 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 940000 360 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 945000 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 950000 360 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 955000 360 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 960000 360 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 965000 360 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 970000 360 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 975000 360 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 980000 360 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 985000 360 ) N ;
END PINS
NETS 14 ;
    - core_clk ( PIN core_clk ) ( u_rx_ingest.valid_q CLK ) ( u_rx_ingest.ready_q CLK ) ( u_poll_sched.next_q CLK ) ( u_cfg_cdc.u_sync_req.stage1_q CLK ) ( u_cfg_cdc.u_sync_req.stage2_q CLK ) ( u_gate_build.count_q CLK ) ;
    - fabric_clk ( PIN fabric_clk ) ( u_cfg_ahb.state_q CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_rx_ingest.valid_q SCD ) ;
    - u_rx_ingest.valid_q_q ( u_rx_ingest.valid_q Q ) ( u_rx_ingest.ready_q SCD ) ;
    - u_rx_ingest.ready_q_q ( u_rx_ingest.ready_q Q ) ( u_cfg_ahb.state_q SCD ) ;
    - u_cfg_ahb.state_q_q ( u_cfg_ahb.state_q Q ) ( scan_out_0_port_buffer A ) ;
    - scan_out[0] ( scan_out_0_port_buffer X ) ( PIN scan_out[0] ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_poll_sched.next_q SCD ) ;
    - u_poll_sched.next_q_q ( u_poll_sched.next_q Q ) ( u_cfg_cdc.u_sync_req.stage1_q SCD ) ;
    - u_cfg_cdc.u_sync_req.stage1_q_q ( u_cfg_cdc.u_sync_req.stage1_q Q ) ( scan_out_1_port_buffer A ) ;
    - scan_out[1] ( scan_out_1_port_buffer X ) ( PIN scan_out[1] ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_gate_build.count_q SCD ) ;
    - u_gate_build.count_q_q ( u_gate_build.count_q Q ) ( scan_out_2_port_buffer A ) ;
    - scan_out[2] ( scan_out_2_port_buffer X ) ( PIN scan_out[2] ) ;
END NETS
END DESIGN
