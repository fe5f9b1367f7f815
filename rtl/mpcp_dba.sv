// -----------------------------------------------------------------------------
// mpcp_dba.sv : MPCP discovery and DBA scheduler top level
// -----------------------------------------------------------------------------
module mpcp_dba #(
    parameter int RESERVED_WINDOWS = 12
) (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         fabric_clk,
    input  logic         fabric_rst_n,

    // MAC receive
    input  logic         rx_valid,
    output logic         rx_ready,
    input  logic [159:0] rx_data,

    // MAC transmit
    output logic         tx_valid,
    input  logic         tx_ready,
    output logic [127:0] tx_data,

    input  logic [31:0]  mpcp_time,

    // AHB-Lite configuration
    input  logic         cfg_hsel,
    input  logic [11:0]  cfg_haddr,
    input  logic [1:0]   cfg_htrans,
    input  logic         cfg_hwrite,
    input  logic [2:0]   cfg_hsize,
    input  logic [31:0]  cfg_hwdata,
    input  logic         cfg_hready,
    output logic         cfg_hreadyout,
    output logic [31:0]  cfg_hrdata,
    output logic         cfg_hresp,
    output logic         cfg_irq,

    // scan; scan_in is read only by the chains stitched after synthesis
    input  logic         scan_en,
    input  logic         scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]   scan_out
);

    assign scan_out = 8'd0;

    // -------------------------------------------------------------------------
    // Core reset and time register
    // -------------------------------------------------------------------------
    logic        rst_n;
    logic [31:0] now;

    reset_sync u_reset_sync_core (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (rst_n)
    );

    always_ff @(posedge core_clk) begin
        now <= mpcp_time;
    end

    // -------------------------------------------------------------------------
    // Clock gates
    // -------------------------------------------------------------------------
    // One gate per unit, enabled while the unit holds work and one cycle ahead
    // of new work. The SRAM clock pins and the capture rows have gates of
    // their own, because the rows load one edge after the macro reads.
    // Every gate is also open while the core is in reset, so that the reset
    // values are clocked in even where a simulator sees no falling edge of
    // the reset.
    logic clk_mem_sched;
    logic clk_sram;
    logic clk_capture;
    logic clk_rx_ingest;
    logic clk_report_sizer;
    logic clk_poll_sched;
    logic clk_grant_merge;
    logic clk_grant_alloc;
    logic clk_resv_windows;
    logic clk_gate_build;
    logic clk_reg_ctrl;
    logic clk_cfg_regs;
    logic clk_cfg_cdc;

    logic en_mem_sched;
    logic en_sram;
    logic en_capture;
    logic en_rx_ingest;
    logic en_report_sizer;
    logic en_poll_sched;
    logic en_grant_merge;
    logic en_grant_alloc;
    logic en_resv_windows;
    logic en_gate_build;
    logic en_reg_ctrl;
    logic en_cfg_regs;
    logic en_cfg_cdc;
    logic in_reset;

    assign in_reset = !rst_n;

    clock_gate u_cg_mem_sched     (.clk(core_clk), .en(en_mem_sched | in_reset),     .test_en(scan_en), .gclk(clk_mem_sched));
    clock_gate u_cg_sram          (.clk(core_clk), .en(en_sram | in_reset),          .test_en(scan_en), .gclk(clk_sram));
    clock_gate u_cg_capture       (.clk(core_clk), .en(en_capture | in_reset),       .test_en(scan_en), .gclk(clk_capture));
    clock_gate u_cg_rx_ingest     (.clk(core_clk), .en(en_rx_ingest | in_reset),     .test_en(scan_en), .gclk(clk_rx_ingest));
    clock_gate u_cg_report_sizer  (.clk(core_clk), .en(en_report_sizer | in_reset),  .test_en(scan_en), .gclk(clk_report_sizer));
    clock_gate u_cg_poll_sched    (.clk(core_clk), .en(en_poll_sched | in_reset),    .test_en(scan_en), .gclk(clk_poll_sched));
    clock_gate u_cg_grant_merge   (.clk(core_clk), .en(en_grant_merge | in_reset),   .test_en(scan_en), .gclk(clk_grant_merge));
    clock_gate u_cg_grant_alloc   (.clk(core_clk), .en(en_grant_alloc | in_reset),   .test_en(scan_en), .gclk(clk_grant_alloc));
    clock_gate u_cg_resv_windows  (.clk(core_clk), .en(en_resv_windows | in_reset),  .test_en(scan_en), .gclk(clk_resv_windows));
    clock_gate u_cg_gate_build    (.clk(core_clk), .en(en_gate_build | in_reset),    .test_en(scan_en), .gclk(clk_gate_build));
    clock_gate u_cg_reg_ctrl      (.clk(core_clk), .en(en_reg_ctrl | in_reset),      .test_en(scan_en), .gclk(clk_reg_ctrl));
    clock_gate u_cg_cfg_regs      (.clk(core_clk), .en(en_cfg_regs | in_reset),      .test_en(scan_en), .gclk(clk_cfg_regs));
    clock_gate u_cg_cfg_cdc       (.clk(core_clk), .en(en_cfg_cdc | in_reset),       .test_en(scan_en), .gclk(clk_cfg_cdc));

    // -------------------------------------------------------------------------
    // Nets between units
    // -------------------------------------------------------------------------
    logic [1:0]  phase;
    logic        init_done;

    // settings
    logic        discovery_enable;
    logic        poll_enable;
    logic        sweep_enable;
    logic [15:0] guard;
    logic [15:0] lead;
    logic [15:0] onu_min_lead;
    logic [15:0] ovh_1g;
    logic [15:0] ovh_10g;
    logic [15:0] base_len_1g;
    logic [15:0] base_len_10g;
    logic [15:0] reg_length;
    logic [31:0] disc_period;
    logic [15:0] disc_length;
    logic [15:0] disc_rtt;
    logic [15:0] sweep_frames;
    logic [2:0]  silent_limit;

    // SRAM pins and capture rows
    logic        rs_en;
    logic        rs_we;
    logic [8:0]  rs_addr;
    logic [31:0] rs_wdata;
    logic [31:0] rs_wmask;
    logic [31:0] rs_rdata;
    logic        sla_en;
    logic        sla_we;
    logic [8:0]  sla_addr;
    logic [31:0] sla_wdata;
    logic [31:0] sla_wmask;
    logic [31:0] sla_rdata;
    logic        qr_en;
    logic        qr_we;
    logic [8:0]  qr_addr;
    logic [63:0] qr_wdata;
    logic [63:0] qr_wmask;
    logic [63:0] qr_rdata;
    logic        gh_en;
    logic        gh_we;
    logic [8:0]  gh_addr;
    logic [63:0] gh_wdata;
    logic [63:0] gh_wmask;
    logic [63:0] gh_rdata;
    logic        aw0_en;
    logic        aw0_we;
    logic [8:0]  aw0_addr;
    logic [63:0] aw0_wdata;
    logic [63:0] aw0_wmask;
    logic [63:0] aw0_rdata;
    logic        aw1_en;
    logic        aw1_we;
    logic [8:0]  aw1_addr;
    logic [63:0] aw1_wdata;
    logic [63:0] aw1_wmask;
    logic [63:0] aw1_rdata;

    // SRAM users
    logic        rc_rs_req;
    logic        rc_rs_we;
    logic [8:0]  rc_rs_addr;
    logic [31:0] rc_rs_wdata;
    logic [31:0] rc_rs_wmask;
    logic        rc_qr_clr;
    logic        rc_gh_clr;
    logic [8:0]  rc_clr_addr;
    logic        rc_aw0_req;
    logic        rc_aw0_we;
    logic [8:0]  rc_aw0_addr;
    logic [63:0] rc_aw0_wdata;
    logic        rc_aw1_req;
    logic        rc_aw1_we;
    logic [8:0]  rc_aw1_addr;
    logic [63:0] rc_aw1_wdata;
    logic        aw_idle;
    logic        ing_rs_req;
    logic        ing_rs_we;
    logic [8:0]  ing_rs_addr;
    logic [31:0] ing_rs_wdata;
    logic [31:0] ing_rs_wmask;
    logic        ing_sla_req;
    logic [8:0]  ing_sla_addr;
    logic        sz_qr_req;
    logic [8:0]  sz_qr_addr;
    logic [63:0] sz_qr_wdata;
    logic        poll_gh_req;
    logic [8:0]  poll_gh_addr;
    logic        poll_rs_req;
    logic [8:0]  poll_rs_addr;
    logic        poll_sla_req;
    logic [8:0]  poll_sla_addr;
    logic        poll_qr_req;
    logic        poll_qr_we;
    logic [8:0]  poll_qr_addr;
    logic [63:0] poll_qr_wdata;
    logic        al_gh_req;
    logic [8:0]  al_gh_addr;
    logic [63:0] al_gh_wdata;
    logic [63:0] al_gh_wmask;
    logic        cfg_mem_req;
    logic [2:0]  cfg_mem_table;
    logic        cfg_mem_we;
    logic [8:0]  cfg_mem_addr;
    logic [63:0] cfg_mem_wdata;
    logic        cfg_mem_ack;
    logic        rs_registering;
    logic        rs_wr_seen;
    logic [8:0]  rs_wr_seen_addr;
    logic        qr_wr_seen;
    logic [8:0]  qr_wr_seen_addr;

    // receive path
    logic        credit_ok;
    logic        rx_accept;
    logic        credit_release;
    logic [2:0]  regq_free;
    logic        regq_push;
    logic        regq_type;
    logic [8:0]  regq_llid;
    logic [47:0] regq_mac;
    logic [15:0] regq_rtt;
    logic        regq_rate_10g;
    logic        regq_ack;
    logic        report_ok;
    logic [8:0]  report_llid;
    logic [63:0] report_queues;
    logic [15:0] report_rtt;
    logic [15:0] report_arrival;
    logic        rpt_busy_a;
    logic [8:0]  rpt_llid_a;
    logic        rpt_busy_b;
    logic [8:0]  rpt_llid_b;

    // slot A and slot B
    logic        sa_valid;
    logic [8:0]  sa_llid;
    logic [15:0] sa_len;
    logic [15:0] sa_rtt;
    logic        sa_rate_10g;
    logic [15:0] sa_arrival;
    logic        rg_req_valid;
    logic        rg_req_ready;
    logic        rg_req_kind;
    logic [8:0]  rg_req_llid;
    logic [15:0] rg_req_len;
    logic [15:0] rg_req_rtt;
    logic        rg_req_rate_10g;
    logic [47:0] rg_req_mac;
    logic        disc_req_valid;
    logic        disc_req_ready;
    logic        book_req;
    logic [31:0] book_start;
    logic [31:0] book_end;
    logic        book_done;
    logic        book_refused;
    logic        nf_far;
    logic        poll_claim;
    logic        poll_claim_ok;
    logic        poll_valid;
    logic [8:0]  poll_llid;
    logic [15:0] poll_len;
    logic [15:0] poll_rtt;
    logic        poll_rate_10g;
    logic        sb_valid;
    logic [2:0]  sb_kind;
    logic [8:0]  sb_llid;
    logic [16:0] sb_len;
    logic [15:0] sb_rtt;
    logic        sb_rate_10g;
    logic [47:0] rg_mac;

    // allocator, window table and transmit path
    logic        win_active;
    logic [28:0] win_after_bound;
    logic [28:0] win_room_bound;
    logic [17:0] win_gap_need;
    logic        win_use_candidate;
    logic [31:0] win_end;
    logic        win_full;
    logic        win_last_free;
    logic        win_insert;
    logic [28:0] win_insert_start;
    logic [31:0] win_insert_end;
    logic [5:0]  windows_used;
    logic        place_valid;
    logic [2:0]  place_kind;
    logic [8:0]  place_llid;
    logic [31:0] place_start;
    logic [15:0] place_length;
    logic [15:0] place_rtt;
    logic        place_rate_10g;
    logic        alloc_release;
    logic        alloc_rg_end;
    logic        gate_release;
    logic        gate_rg_end;

    // events and configuration bridge
    logic        ev_rx_report;
    logic        ev_rx_dropped;
    logic        ev_ack_dropped;
    logic        ev_gate_sent;
    logic        ev_gate_late;
    logic        ev_grant_refused;
    logic        ev_reg_refused;
    logic        ev_reg_completed;
    logic        ev_llid_retired;
    logic        ev_disc_skipped;
    logic        ev_book_refused;
    logic        ev_poll_sent;
    logic        irq;
    logic        cr_req;
    logic        cr_write;
    logic [11:0] cr_addr;
    logic [31:0] cr_wdata;
    logic        cr_ack;
    logic [31:0] cr_rdata;
    logic        cr_err;
    logic        fabric_start;
    logic        fabric_write;
    logic [9:0]  fabric_addr;
    logic [31:0] fabric_wdata;
    logic        fabric_ack;
    logic [31:0] fabric_rdata;
    logic        fabric_err;
    logic        fabric_idle;
    logic        fabric_core_ready;
    logic        fabric_status_valid;

    // -------------------------------------------------------------------------
    // SRAMs
    // -------------------------------------------------------------------------
    sram_512x32 u_reg_state (
        .clk_mem (clk_sram),
        .clk_cap (clk_capture),
        .en      (rs_en),
        .we      (rs_we),
        .addr    (rs_addr),
        .wdata   (rs_wdata),
        .wmask   (rs_wmask),
        .rdata   (rs_rdata)
    );

    sram_512x32 u_sla (
        .clk_mem (clk_sram),
        .clk_cap (clk_capture),
        .en      (sla_en),
        .we      (sla_we),
        .addr    (sla_addr),
        .wdata   (sla_wdata),
        .wmask   (sla_wmask),
        .rdata   (sla_rdata)
    );

    sram_512x64 u_queue_rpt (
        .clk_mem (clk_sram),
        .clk_cap (clk_capture),
        .en      (qr_en),
        .we      (qr_we),
        .addr    (qr_addr),
        .wdata   (qr_wdata),
        .wmask   (qr_wmask),
        .rdata   (qr_rdata)
    );

    sram_512x64 u_grant_hist (
        .clk_mem (clk_sram),
        .clk_cap (clk_capture),
        .en      (gh_en),
        .we      (gh_we),
        .addr    (gh_addr),
        .wdata   (gh_wdata),
        .wmask   (gh_wmask),
        .rdata   (gh_rdata)
    );

    sram_512x64 u_addr_way0 (
        .clk_mem (clk_sram),
        .clk_cap (clk_capture),
        .en      (aw0_en),
        .we      (aw0_we),
        .addr    (aw0_addr),
        .wdata   (aw0_wdata),
        .wmask   (aw0_wmask),
        .rdata   (aw0_rdata)
    );

    sram_512x64 u_addr_way1 (
        .clk_mem (clk_sram),
        .clk_cap (clk_capture),
        .en      (aw1_en),
        .we      (aw1_we),
        .addr    (aw1_addr),
        .wdata   (aw1_wdata),
        .wmask   (aw1_wmask),
        .rdata   (aw1_rdata)
    );

    // -------------------------------------------------------------------------
    // Frame counter and SRAM slots
    // -------------------------------------------------------------------------
    mem_sched u_mem_sched (
        .clk_free         (core_clk),
        .clk              (clk_mem_sched),
        .rst_n            (rst_n),
        .phase            (phase),
        .init_done        (init_done),
        .clk_en           (en_mem_sched),
        .sram_clk_en      (en_sram),
        .capture_clk_en   (en_capture),
        .rc_rs_req        (rc_rs_req),
        .rc_rs_we         (rc_rs_we),
        .rc_rs_addr       (rc_rs_addr),
        .rc_rs_wdata      (rc_rs_wdata),
        .rc_rs_wmask      (rc_rs_wmask),
        .rc_qr_clr        (rc_qr_clr),
        .rc_gh_clr        (rc_gh_clr),
        .rc_clr_addr      (rc_clr_addr),
        .rc_aw0_req       (rc_aw0_req),
        .rc_aw0_we        (rc_aw0_we),
        .rc_aw0_addr      (rc_aw0_addr),
        .rc_aw0_wdata     (rc_aw0_wdata),
        .rc_aw1_req       (rc_aw1_req),
        .rc_aw1_we        (rc_aw1_we),
        .rc_aw1_addr      (rc_aw1_addr),
        .rc_aw1_wdata     (rc_aw1_wdata),
        .aw_idle          (aw_idle),
        .ing_rs_req       (ing_rs_req),
        .ing_rs_we        (ing_rs_we),
        .ing_rs_addr      (ing_rs_addr),
        .ing_rs_wdata     (ing_rs_wdata),
        .ing_rs_wmask     (ing_rs_wmask),
        .ing_sla_req      (ing_sla_req),
        .ing_sla_addr     (ing_sla_addr),
        .sz_qr_req        (sz_qr_req),
        .sz_qr_addr       (sz_qr_addr),
        .sz_qr_wdata      (sz_qr_wdata),
        .poll_gh_req      (poll_gh_req),
        .poll_gh_addr     (poll_gh_addr),
        .poll_rs_req      (poll_rs_req),
        .poll_rs_addr     (poll_rs_addr),
        .poll_sla_req     (poll_sla_req),
        .poll_sla_addr    (poll_sla_addr),
        .poll_qr_req      (poll_qr_req),
        .poll_qr_we       (poll_qr_we),
        .poll_qr_addr     (poll_qr_addr),
        .poll_qr_wdata    (poll_qr_wdata),
        .al_gh_req        (al_gh_req),
        .al_gh_addr       (al_gh_addr),
        .al_gh_wdata      (al_gh_wdata),
        .al_gh_wmask      (al_gh_wmask),
        .cfg_mem_req      (cfg_mem_req),
        .cfg_mem_table    (cfg_mem_table),
        .cfg_mem_we       (cfg_mem_we),
        .cfg_mem_addr     (cfg_mem_addr),
        .cfg_mem_wdata    (cfg_mem_wdata),
        .cfg_mem_ack      (cfg_mem_ack),
        .rs_en            (rs_en),
        .rs_we            (rs_we),
        .rs_addr          (rs_addr),
        .rs_wdata         (rs_wdata),
        .rs_wmask         (rs_wmask),
        .sla_en           (sla_en),
        .sla_we           (sla_we),
        .sla_addr         (sla_addr),
        .sla_wdata        (sla_wdata),
        .sla_wmask        (sla_wmask),
        .qr_en            (qr_en),
        .qr_we            (qr_we),
        .qr_addr          (qr_addr),
        .qr_wdata         (qr_wdata),
        .qr_wmask         (qr_wmask),
        .gh_en            (gh_en),
        .gh_we            (gh_we),
        .gh_addr          (gh_addr),
        .gh_wdata         (gh_wdata),
        .gh_wmask         (gh_wmask),
        .aw0_en           (aw0_en),
        .aw0_we           (aw0_we),
        .aw0_addr         (aw0_addr),
        .aw0_wdata        (aw0_wdata),
        .aw0_wmask        (aw0_wmask),
        .aw1_en           (aw1_en),
        .aw1_we           (aw1_we),
        .aw1_addr         (aw1_addr),
        .aw1_wdata        (aw1_wdata),
        .aw1_wmask        (aw1_wmask),
        .rs_registering   (rs_registering),
        .rs_wr_seen       (rs_wr_seen),
        .rs_wr_seen_addr  (rs_wr_seen_addr),
        .qr_wr_seen       (qr_wr_seen),
        .qr_wr_seen_addr  (qr_wr_seen_addr)
    );

    // -------------------------------------------------------------------------
    // Receive path and sizing
    // -------------------------------------------------------------------------
    rx_ingest u_rx_ingest (
        .clk            (clk_rx_ingest),
        .rst_n          (rst_n),
        .phase          (phase),
        .init_done      (init_done),
        .clk_en         (en_rx_ingest),
        .rx_valid       (rx_valid),
        .rx_ready       (rx_ready),
        .rx_data        (rx_data),
        .credit_ok      (credit_ok),
        .rx_accept      (rx_accept),
        .credit_release (credit_release),
        .regq_free      (regq_free),
        .regq_push      (regq_push),
        .regq_type      (regq_type),
        .regq_llid      (regq_llid),
        .regq_mac       (regq_mac),
        .regq_rtt       (regq_rtt),
        .regq_rate_10g  (regq_rate_10g),
        .regq_ack       (regq_ack),
        .ing_rs_req     (ing_rs_req),
        .ing_rs_we      (ing_rs_we),
        .ing_rs_addr    (ing_rs_addr),
        .ing_rs_wdata   (ing_rs_wdata),
        .ing_rs_wmask   (ing_rs_wmask),
        .ing_sla_req    (ing_sla_req),
        .ing_sla_addr   (ing_sla_addr),
        .rs_rdata       (rs_rdata),
        .report_ok      (report_ok),
        .report_llid    (report_llid),
        .report_queues  (report_queues),
        .report_rtt     (report_rtt),
        .report_arrival (report_arrival),
        .rpt_busy_a     (rpt_busy_a),
        .rpt_llid_a     (rpt_llid_a),
        .ev_rx_dropped  (ev_rx_dropped)
    );

    report_sizer u_report_sizer (
        .clk            (clk_report_sizer),
        .rst_n          (rst_n),
        .clk_en         (en_report_sizer),
        .report_busy    (rpt_busy_a),
        .report_ok      (report_ok),
        .report_llid    (report_llid),
        .report_queues  (report_queues),
        .report_rtt     (report_rtt),
        .report_arrival (report_arrival),
        .rs_rate_10g    (rs_rdata[29]),
        .sla_window     (sla_rdata[31:16]),
        .base_len_1g    (base_len_1g),
        .base_len_10g   (base_len_10g),
        .sz_qr_req      (sz_qr_req),
        .sz_qr_addr     (sz_qr_addr),
        .sz_qr_wdata    (sz_qr_wdata),
        .sa_valid       (sa_valid),
        .sa_llid        (sa_llid),
        .sa_len         (sa_len),
        .sa_rtt         (sa_rtt),
        .sa_rate_10g    (sa_rate_10g),
        .sa_arrival     (sa_arrival),
        .rpt_busy_b     (rpt_busy_b),
        .rpt_llid_b     (rpt_llid_b)
    );

    poll_sched u_poll_sched (
        .clk_free        (core_clk),
        .clk             (clk_poll_sched),
        .rst_n           (rst_n),
        .phase           (phase),
        .init_done       (init_done),
        .now             (now),
        .clk_en          (en_poll_sched),
        .poll_enable     (poll_enable),
        .base_len_1g     (base_len_1g),
        .base_len_10g    (base_len_10g),
        .poll_gh_req     (poll_gh_req),
        .poll_gh_addr    (poll_gh_addr),
        .poll_rs_req     (poll_rs_req),
        .poll_rs_addr    (poll_rs_addr),
        .poll_sla_req    (poll_sla_req),
        .poll_sla_addr   (poll_sla_addr),
        .gh_rdata        (gh_rdata),
        .rs_rdata        (rs_rdata),
        .sla_rdata       (sla_rdata),
        .poll_qr_req     (poll_qr_req),
        .poll_qr_we      (poll_qr_we),
        .poll_qr_addr    (poll_qr_addr),
        .poll_qr_wdata   (poll_qr_wdata),
        .qr_rdata        (qr_rdata),
        .rs_registering  (rs_registering),
        .rs_wr_seen      (rs_wr_seen),
        .rs_wr_seen_addr (rs_wr_seen_addr),
        .qr_wr_seen      (qr_wr_seen),
        .qr_wr_seen_addr (qr_wr_seen_addr),
        .rpt_busy_a      (rpt_busy_a),
        .rpt_llid_a      (rpt_llid_a),
        .rpt_busy_b      (rpt_busy_b),
        .rpt_llid_b      (rpt_llid_b),
        .nf_far          (nf_far),
        .poll_claim      (poll_claim),
        .poll_claim_ok   (poll_claim_ok),
        .poll_valid      (poll_valid),
        .poll_llid       (poll_llid),
        .poll_len        (poll_len),
        .poll_rtt        (poll_rtt),
        .poll_rate_10g   (poll_rate_10g)
    );

    // -------------------------------------------------------------------------
    // Allocator
    // -------------------------------------------------------------------------
    grant_merge u_grant_merge (
        .clk             (clk_grant_merge),
        .rst_n           (rst_n),
        .phase           (phase),
        .clk_en          (en_grant_merge),
        .disc_length     (disc_length),
        .disc_rtt        (disc_rtt),
        .credit_ok       (credit_ok),
        .rx_accept       (rx_accept),
        .credit_release  (credit_release),
        .rg_req_valid    (rg_req_valid),
        .rg_req_ready    (rg_req_ready),
        .rg_req_kind     (rg_req_kind),
        .rg_req_llid     (rg_req_llid),
        .rg_req_len      (rg_req_len),
        .rg_req_rtt      (rg_req_rtt),
        .rg_req_rate_10g (rg_req_rate_10g),
        .rg_req_mac      (rg_req_mac),
        .disc_req_valid  (disc_req_valid),
        .disc_req_ready  (disc_req_ready),
        .book_req        (book_req),
        .poll_claim      (poll_claim),
        .poll_claim_ok   (poll_claim_ok),
        .poll_valid      (poll_valid),
        .poll_llid       (poll_llid),
        .poll_len        (poll_len),
        .poll_rtt        (poll_rtt),
        .poll_rate_10g   (poll_rate_10g),
        .sb_valid        (sb_valid),
        .sb_kind         (sb_kind),
        .sb_llid         (sb_llid),
        .sb_len          (sb_len),
        .sb_rtt          (sb_rtt),
        .sb_rate_10g     (sb_rate_10g),
        .rg_mac          (rg_mac),
        .alloc_release   (alloc_release),
        .alloc_rg_end    (alloc_rg_end),
        .gate_release    (gate_release),
        .gate_rg_end     (gate_rg_end)
    );

    grant_alloc u_grant_alloc (
        .clk               (clk_grant_alloc),
        .clk_free          (core_clk),
        .rst_n             (rst_n),
        .phase             (phase),
        .now               (now),
        .clk_en            (en_grant_alloc),
        .guard             (guard),
        .lead              (lead),
        .book_start        (book_start),
        .book_end          (book_end),
        .sa_valid          (sa_valid),
        .sa_llid           (sa_llid),
        .sa_len            (sa_len),
        .sa_rtt            (sa_rtt),
        .sa_rate_10g       (sa_rate_10g),
        .sa_arrival        (sa_arrival),
        .sb_valid          (sb_valid),
        .sb_kind           (sb_kind),
        .sb_llid           (sb_llid),
        .sb_len            (sb_len),
        .sb_rtt            (sb_rtt),
        .sb_rate_10g       (sb_rate_10g),
        .win_active        (win_active),
        .win_after_bound   (win_after_bound),
        .win_room_bound    (win_room_bound),
        .win_gap_need      (win_gap_need),
        .win_use_candidate (win_use_candidate),
        .win_end           (win_end),
        .win_full          (win_full),
        .win_last_free     (win_last_free),
        .win_insert        (win_insert),
        .win_insert_start  (win_insert_start),
        .win_insert_end    (win_insert_end),
        .place_valid       (place_valid),
        .place_kind        (place_kind),
        .place_llid        (place_llid),
        .place_start       (place_start),
        .place_length      (place_length),
        .place_rtt         (place_rtt),
        .place_rate_10g    (place_rate_10g),
        .al_gh_req         (al_gh_req),
        .al_gh_addr        (al_gh_addr),
        .al_gh_wdata       (al_gh_wdata),
        .al_gh_wmask       (al_gh_wmask),
        .alloc_release     (alloc_release),
        .alloc_rg_end      (alloc_rg_end),
        .book_done         (book_done),
        .book_refused      (book_refused),
        .nf_far            (nf_far),
        .ev_grant_refused  (ev_grant_refused),
        .ev_poll_sent      (ev_poll_sent),
        .ev_book_refused   (ev_book_refused),
        .ev_disc_skipped   (ev_disc_skipped)
    );

    resv_windows #(
        .RESERVED_WINDOWS (RESERVED_WINDOWS)
    ) u_resv_windows (
        .clk               (clk_resv_windows),
        .rst_n             (rst_n),
        .phase             (phase),
        .now               (now),
        .clk_en            (en_resv_windows),
        .win_active        (win_active),
        .win_after_bound   (win_after_bound),
        .win_room_bound    (win_room_bound),
        .win_gap_need      (win_gap_need),
        .win_use_candidate (win_use_candidate),
        .win_end           (win_end),
        .win_full          (win_full),
        .win_last_free     (win_last_free),
        .win_insert        (win_insert),
        .win_insert_start  (win_insert_start),
        .win_insert_end    (win_insert_end),
        .windows_used      (windows_used)
    );

    gate_build u_gate_build (
        .clk            (clk_gate_build),
        .rst_n          (rst_n),
        .now            (now),
        .onu_min_lead   (onu_min_lead),
        .clk_en         (en_gate_build),
        .place_valid    (place_valid),
        .place_kind     (place_kind),
        .place_llid     (place_llid),
        .place_start    (place_start),
        .place_length   (place_length),
        .place_rtt      (place_rtt),
        .place_rate_10g (place_rate_10g),
        .rg_mac         (rg_mac),
        .tx_valid       (tx_valid),
        .tx_ready       (tx_ready),
        .tx_data        (tx_data),
        .gate_release   (gate_release),
        .gate_rg_end    (gate_rg_end),
        .ev_gate_sent   (ev_gate_sent),
        .ev_gate_late   (ev_gate_late)
    );

    // A REPORT grant has been placed when the allocator writes both the grant
    // and the arrival fields of the history word. A refused one writes only
    // the arrival.
    assign ev_rx_report = al_gh_req & al_gh_wmask[16] & al_gh_wmask[0];

    // -------------------------------------------------------------------------
    // Registration
    // -------------------------------------------------------------------------
    reg_ctrl u_reg_ctrl (
        .clk              (clk_reg_ctrl),
        .clk_free         (core_clk),
        .rst_n            (rst_n),
        .phase            (phase),
        .now              (now),
        .clk_en           (en_reg_ctrl),
        .discovery_enable (discovery_enable),
        .sweep_enable     (sweep_enable),
        .reg_length       (reg_length),
        .ovh_1g           (ovh_1g),
        .ovh_10g          (ovh_10g),
        .disc_period      (disc_period),
        .sweep_frames     (sweep_frames),
        .silent_limit     (silent_limit),
        .regq_push        (regq_push),
        .regq_type        (regq_type),
        .regq_llid        (regq_llid),
        .regq_mac         (regq_mac),
        .regq_rtt         (regq_rtt),
        .regq_rate_10g    (regq_rate_10g),
        .regq_ack         (regq_ack),
        .regq_free        (regq_free),
        .rc_rs_req        (rc_rs_req),
        .rc_rs_we         (rc_rs_we),
        .rc_rs_addr       (rc_rs_addr),
        .rc_rs_wdata      (rc_rs_wdata),
        .rc_rs_wmask      (rc_rs_wmask),
        .rs_rdata         (rs_rdata),
        .rs_wr_seen       (rs_wr_seen),
        .rs_wr_seen_addr  (rs_wr_seen_addr),
        .rc_qr_clr        (rc_qr_clr),
        .rc_gh_clr        (rc_gh_clr),
        .rc_clr_addr      (rc_clr_addr),
        .rc_aw0_req       (rc_aw0_req),
        .rc_aw0_we        (rc_aw0_we),
        .rc_aw0_addr      (rc_aw0_addr),
        .rc_aw0_wdata     (rc_aw0_wdata),
        .rc_aw1_req       (rc_aw1_req),
        .rc_aw1_we        (rc_aw1_we),
        .rc_aw1_addr      (rc_aw1_addr),
        .rc_aw1_wdata     (rc_aw1_wdata),
        .aw0_rdata        (aw0_rdata),
        .aw1_rdata        (aw1_rdata),
        .aw_idle          (aw_idle),
        .rg_req_valid     (rg_req_valid),
        .rg_req_ready     (rg_req_ready),
        .rg_req_kind      (rg_req_kind),
        .rg_req_llid      (rg_req_llid),
        .rg_req_len       (rg_req_len),
        .rg_req_rtt       (rg_req_rtt),
        .rg_req_rate_10g  (rg_req_rate_10g),
        .rg_req_mac       (rg_req_mac),
        .disc_req_valid   (disc_req_valid),
        .disc_req_ready   (disc_req_ready),
        .ev_reg_refused   (ev_reg_refused),
        .ev_reg_completed (ev_reg_completed),
        .ev_llid_retired  (ev_llid_retired),
        .ev_ack_dropped   (ev_ack_dropped)
    );

    // -------------------------------------------------------------------------
    // Configuration
    // -------------------------------------------------------------------------
    cfg_ahb u_cfg_ahb (
        .fabric_clk          (fabric_clk),
        .fabric_rst_n        (fabric_rst_n),
        .cfg_hsel            (cfg_hsel),
        .cfg_haddr           (cfg_haddr),
        .cfg_htrans          (cfg_htrans),
        .cfg_hwrite          (cfg_hwrite),
        .cfg_hsize           (cfg_hsize),
        .cfg_hwdata          (cfg_hwdata),
        .cfg_hready          (cfg_hready),
        .cfg_hreadyout       (cfg_hreadyout),
        .cfg_hrdata          (cfg_hrdata),
        .cfg_hresp           (cfg_hresp),
        .fabric_start        (fabric_start),
        .fabric_write        (fabric_write),
        .fabric_addr         (fabric_addr),
        .fabric_wdata        (fabric_wdata),
        .fabric_ack          (fabric_ack),
        .fabric_rdata        (fabric_rdata),
        .fabric_err          (fabric_err),
        .fabric_idle         (fabric_idle),
        .fabric_core_ready   (fabric_core_ready),
        .fabric_status_valid (fabric_status_valid)
    );

    cfg_cdc u_cfg_cdc (
        .fabric_clk          (fabric_clk),
        .fabric_rst_n        (fabric_rst_n),
        .fabric_start        (fabric_start),
        .fabric_write        (fabric_write),
        .fabric_addr         (fabric_addr),
        .fabric_wdata        (fabric_wdata),
        .fabric_ack          (fabric_ack),
        .fabric_rdata        (fabric_rdata),
        .fabric_err          (fabric_err),
        .fabric_idle         (fabric_idle),
        .fabric_core_ready   (fabric_core_ready),
        .fabric_status_valid (fabric_status_valid),
        .cfg_irq             (cfg_irq),
        .clk_free            (core_clk),
        .clk                 (clk_cfg_cdc),
        .rst_n               (rst_n),
        .clk_en              (en_cfg_cdc),
        .init_done           (init_done),
        .irq                 (irq),
        .cr_req              (cr_req),
        .cr_write            (cr_write),
        .cr_addr             (cr_addr),
        .cr_wdata            (cr_wdata),
        .cr_ack              (cr_ack),
        .cr_rdata            (cr_rdata),
        .cr_err              (cr_err)
    );

    cfg_regs u_cfg_regs (
        .clk              (clk_cfg_regs),
        .rst_n            (rst_n),
        .clk_en           (en_cfg_regs),
        .cr_req           (cr_req),
        .cr_write         (cr_write),
        .cr_addr          (cr_addr),
        .cr_wdata         (cr_wdata),
        .cr_ack           (cr_ack),
        .cr_rdata         (cr_rdata),
        .cr_err           (cr_err),
        .discovery_enable (discovery_enable),
        .poll_enable      (poll_enable),
        .sweep_enable     (sweep_enable),
        .guard            (guard),
        .lead             (lead),
        .onu_min_lead     (onu_min_lead),
        .ovh_1g           (ovh_1g),
        .ovh_10g          (ovh_10g),
        .base_len_1g      (base_len_1g),
        .base_len_10g     (base_len_10g),
        .reg_length       (reg_length),
        .disc_period      (disc_period),
        .disc_length      (disc_length),
        .disc_rtt         (disc_rtt),
        .sweep_frames     (sweep_frames),
        .silent_limit     (silent_limit),
        .book_req         (book_req),
        .book_start       (book_start),
        .book_end         (book_end),
        .book_done        (book_done),
        .book_refused     (book_refused),
        .windows_used     (windows_used),
        .ev_rx_report     (ev_rx_report),
        .ev_rx_dropped    (ev_rx_dropped),
        .ev_ack_dropped   (ev_ack_dropped),
        .ev_gate_sent     (ev_gate_sent),
        .ev_gate_late     (ev_gate_late),
        .ev_grant_refused (ev_grant_refused),
        .ev_reg_refused   (ev_reg_refused),
        .ev_reg_completed (ev_reg_completed),
        .ev_llid_retired  (ev_llid_retired),
        .ev_disc_skipped  (ev_disc_skipped),
        .ev_book_refused  (ev_book_refused),
        .ev_poll_sent     (ev_poll_sent),
        .irq              (irq),
        .cfg_mem_req      (cfg_mem_req),
        .cfg_mem_table    (cfg_mem_table),
        .cfg_mem_we       (cfg_mem_we),
        .cfg_mem_addr     (cfg_mem_addr),
        .cfg_mem_wdata    (cfg_mem_wdata),
        .cfg_mem_ack      (cfg_mem_ack),
        .rs_rdata         (rs_rdata),
        .sla_rdata        (sla_rdata),
        .qr_rdata         (qr_rdata),
        .gh_rdata         (gh_rdata),
        .aw0_rdata        (aw0_rdata),
        .aw1_rdata        (aw1_rdata)
    );

endmodule
