// -----------------------------------------------------------------------------
// mem_sched.sv : frame counter, SRAM slot multiplexers, table clear
// -----------------------------------------------------------------------------
module mem_sched
(
    input  logic        clk_free,
    input  logic        clk,
    input  logic        rst_n,

    output logic [1:0]  phase,
    output logic        init_done,
    output logic        clk_en,
    output logic        sram_clk_en,
    output logic        capture_clk_en,

    // reg_ctrl, phase 0 of u_reg_state, phase 2 clears, address table
    input  logic        rc_rs_req,
    input  logic        rc_rs_we,
    input  logic [8:0]  rc_rs_addr,
    input  logic [31:0] rc_rs_wdata,
    input  logic [31:0] rc_rs_wmask,
    input  logic        rc_qr_clr,
    input  logic        rc_gh_clr,
    input  logic [8:0]  rc_clr_addr,
    input  logic        rc_aw0_req,
    input  logic        rc_aw0_we,
    input  logic [8:0]  rc_aw0_addr,
    input  logic [63:0] rc_aw0_wdata,
    input  logic        rc_aw1_req,
    input  logic        rc_aw1_we,
    input  logic [8:0]  rc_aw1_addr,
    input  logic [63:0] rc_aw1_wdata,
    input  logic        aw_idle,

    // rx_ingest, phase 1 reads and phase 3 masked write
    input  logic        ing_rs_req,
    input  logic        ing_rs_we,
    input  logic [8:0]  ing_rs_addr,
    input  logic [31:0] ing_rs_wdata,
    input  logic [31:0] ing_rs_wmask,
    input  logic        ing_sla_req,
    input  logic [8:0]  ing_sla_addr,

    // report_sizer, phase 0 residual write
    input  logic        sz_qr_req,
    input  logic [8:0]  sz_qr_addr,
    input  logic [63:0] sz_qr_wdata,

    // poll_sched
    input  logic        poll_gh_req,
    input  logic [8:0]  poll_gh_addr,
    input  logic        poll_rs_req,
    input  logic [8:0]  poll_rs_addr,
    input  logic        poll_sla_req,
    input  logic [8:0]  poll_sla_addr,
    input  logic        poll_qr_req,
    input  logic        poll_qr_we,
    input  logic [8:0]  poll_qr_addr,
    input  logic [63:0] poll_qr_wdata,

    // grant_alloc, slot B write at phase 1 and slot A write at phase 3
    input  logic        al_gh_req,
    input  logic [8:0]  al_gh_addr,
    input  logic [63:0] al_gh_wdata,
    input  logic [63:0] al_gh_wmask,

    // cfg_regs indirect access
    input  logic        cfg_mem_req,
    input  logic [2:0]  cfg_mem_table,
    input  logic        cfg_mem_we,
    input  logic [8:0]  cfg_mem_addr,
    input  logic [63:0] cfg_mem_wdata,
    output logic        cfg_mem_ack,

    // SRAM wrapper pins
    output logic        rs_en,
    output logic        rs_we,
    output logic [8:0]  rs_addr,
    output logic [31:0] rs_wdata,
    output logic [31:0] rs_wmask,
    output logic        sla_en,
    output logic        sla_we,
    output logic [8:0]  sla_addr,
    output logic [31:0] sla_wdata,
    output logic [31:0] sla_wmask,
    output logic        qr_en,
    output logic        qr_we,
    output logic [8:0]  qr_addr,
    output logic [63:0] qr_wdata,
    output logic [63:0] qr_wmask,
    output logic        gh_en,
    output logic        gh_we,
    output logic [8:0]  gh_addr,
    output logic [63:0] gh_wdata,
    output logic [63:0] gh_wmask,
    output logic        aw0_en,
    output logic        aw0_we,
    output logic [8:0]  aw0_addr,
    output logic [63:0] aw0_wdata,
    output logic [63:0] aw0_wmask,
    output logic        aw1_en,
    output logic        aw1_we,
    output logic [8:0]  aw1_addr,
    output logic [63:0] aw1_wdata,
    output logic [63:0] aw1_wmask,

    // write observations for read-modify-write cancellation
    output logic        rs_registering,
    output logic        rs_wr_seen,
    output logic [8:0]  rs_wr_seen_addr,
    output logic        qr_wr_seen,
    output logic [8:0]  qr_wr_seen_addr
);

    localparam logic [1:0] PHASE_0 = 2'd0;
    localparam logic [1:0] PHASE_1 = 2'd1;
    localparam logic [1:0] PHASE_2 = 2'd2;
    localparam logic [1:0] PHASE_3 = 2'd3;

    localparam logic [2:0] TABLE_REG_STATE  = 3'd0;
    localparam logic [2:0] TABLE_SLA        = 3'd1;
    localparam logic [2:0] TABLE_QUEUE_RPT  = 3'd2;
    localparam logic [2:0] TABLE_GRANT_HIST = 3'd3;
    localparam logic [2:0] TABLE_ADDR_WAY0  = 3'd4;
    localparam logic [2:0] TABLE_ADDR_WAY1  = 3'd5;

    // -------------------------------------------------------------------------
    // Frame counter
    // -------------------------------------------------------------------------
    always_ff @(posedge clk_free or negedge rst_n) begin
        if (!rst_n) begin
            phase <= PHASE_0;
        end else begin
            phase <= phase + 2'd1;
        end
    end

    // -------------------------------------------------------------------------
    // Table clear after reset
    // -------------------------------------------------------------------------
    logic [8:0] clear_index;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_index <= '0;
            init_done   <= 1'b0;
        end else if (!init_done) begin
            clear_index <= clear_index + 9'd1;
            init_done   <= &clear_index;
        end
    end

    // -------------------------------------------------------------------------
    // Configuration slot grant
    // -------------------------------------------------------------------------
    logic cfg_slot_free;

    // cfg_regs answers tables 6 and 7 with an error and never requests them.
    always_comb begin
        case (cfg_mem_table)
            TABLE_REG_STATE:  cfg_slot_free = (phase == PHASE_0) && !rc_rs_req;
            TABLE_SLA:        cfg_slot_free = (phase == PHASE_0) || (phase == PHASE_3);
            TABLE_QUEUE_RPT:  cfg_slot_free = (phase == PHASE_2) && !rc_qr_clr;
            TABLE_GRANT_HIST: cfg_slot_free = (phase == PHASE_2) && !rc_gh_clr;
            TABLE_ADDR_WAY0:  cfg_slot_free = aw_idle && !rc_aw0_req;
            default:          cfg_slot_free = aw_idle && !rc_aw1_req;
        endcase
    end

    assign cfg_mem_ack = cfg_mem_req && cfg_slot_free;

    logic cfg_rs;
    logic cfg_sla;
    logic cfg_qr;
    logic cfg_gh;
    logic cfg_aw0;
    logic cfg_aw1;

    assign cfg_rs  = cfg_mem_ack && (cfg_mem_table == TABLE_REG_STATE);
    assign cfg_sla = cfg_mem_ack && (cfg_mem_table == TABLE_SLA);
    assign cfg_qr  = cfg_mem_ack && (cfg_mem_table == TABLE_QUEUE_RPT);
    assign cfg_gh  = cfg_mem_ack && (cfg_mem_table == TABLE_GRANT_HIST);
    assign cfg_aw0 = cfg_mem_ack && (cfg_mem_table == TABLE_ADDR_WAY0);
    assign cfg_aw1 = cfg_mem_ack && (cfg_mem_table == TABLE_ADDR_WAY1);

    // -------------------------------------------------------------------------
    // u_reg_state: reg_ctrl or cfg, ingest read, poll read, ingest write
    // -------------------------------------------------------------------------
    // A source drives the address, data and mask pins only with its request.
    // Otherwise the pins keep one default source, so that the wide buses to
    // the macros do not toggle with the phase while the core is idle.
    always_comb begin
        rs_en    = 1'b0;
        rs_we    = 1'b0;
        rs_addr  = ing_rs_addr;
        rs_wdata = ing_rs_wdata;
        rs_wmask = ing_rs_wmask;
        if (!init_done) begin
            rs_en    = 1'b1;
            rs_we    = 1'b1;
            rs_addr  = clear_index;
            rs_wdata = '0;
            rs_wmask = '1;
        end else begin
            case (phase)
                PHASE_0: begin
                    if (rc_rs_req) begin
                        rs_en    = 1'b1;
                        rs_we    = rc_rs_we;
                        rs_addr  = rc_rs_addr;
                        rs_wdata = rc_rs_wdata;
                        rs_wmask = rc_rs_wmask;
                    end else if (cfg_rs) begin
                        rs_en    = 1'b1;
                        rs_we    = cfg_mem_we;
                        rs_addr  = cfg_mem_addr;
                        rs_wdata = cfg_mem_wdata[31:0];
                        rs_wmask = '1;
                    end
                end
                PHASE_2: begin
                    rs_en = poll_rs_req;
                    if (poll_rs_req) begin
                        rs_addr = poll_rs_addr;
                    end
                end
                default: begin
                    rs_en = ing_rs_req;
                    rs_we = ing_rs_we;
                end
            endcase
        end
    end

    // -------------------------------------------------------------------------
    // u_sla: cfg, ingest read, poll read, cfg
    // -------------------------------------------------------------------------
    always_comb begin
        sla_en    = 1'b0;
        sla_we    = 1'b0;
        sla_addr  = cfg_mem_addr;
        sla_wdata = cfg_mem_wdata[31:0];
        sla_wmask = '1;
        if (!init_done) begin
            sla_en    = 1'b1;
            sla_we    = 1'b1;
            sla_addr  = clear_index;
            sla_wdata = '0;
        end else begin
            case (phase)
                PHASE_1: begin
                    sla_en = ing_sla_req;
                    if (ing_sla_req) begin
                        sla_addr = ing_sla_addr;
                    end
                end
                PHASE_2: begin
                    sla_en = poll_sla_req;
                    if (poll_sla_req) begin
                        sla_addr = poll_sla_addr;
                    end
                end
                default: begin
                    sla_en = cfg_sla;
                    sla_we = cfg_mem_we;
                end
            endcase
        end
    end

    // -------------------------------------------------------------------------
    // u_queue_rpt: sizer write, poll read, reg_ctrl clear or cfg, poll write
    // -------------------------------------------------------------------------
    always_comb begin
        qr_en    = 1'b0;
        qr_we    = 1'b0;
        qr_addr  = poll_qr_addr;
        qr_wdata = poll_qr_wdata;
        qr_wmask = '1;
        if (!init_done) begin
            qr_en    = 1'b1;
            qr_we    = 1'b1;
            qr_addr  = clear_index;
            qr_wdata = '0;
        end else begin
            case (phase)
                PHASE_0: begin
                    if (sz_qr_req) begin
                        qr_en    = 1'b1;
                        qr_we    = 1'b1;
                        qr_addr  = sz_qr_addr;
                        qr_wdata = sz_qr_wdata;
                    end
                end
                PHASE_2: begin
                    if (rc_qr_clr) begin
                        qr_en    = 1'b1;
                        qr_we    = 1'b1;
                        qr_addr  = rc_clr_addr;
                        qr_wdata = '0;
                    end else if (cfg_qr) begin
                        qr_en    = 1'b1;
                        qr_we    = cfg_mem_we;
                        qr_addr  = cfg_mem_addr;
                        qr_wdata = cfg_mem_wdata;
                    end
                end
                default: begin
                    qr_en = poll_qr_req;
                    qr_we = poll_qr_we;
                end
            endcase
        end
    end

    // -------------------------------------------------------------------------
    // u_grant_hist: poll read, slot B write, reg_ctrl clear or cfg, slot A write
    // -------------------------------------------------------------------------
    always_comb begin
        gh_en    = 1'b0;
        gh_we    = 1'b0;
        gh_addr  = al_gh_addr;
        gh_wdata = al_gh_wdata;
        gh_wmask = al_gh_wmask;
        if (!init_done) begin
            gh_en    = 1'b1;
            gh_we    = 1'b1;
            gh_addr  = clear_index;
            gh_wdata = '0;
            gh_wmask = '1;
        end else begin
            case (phase)
                PHASE_0: begin
                    gh_en = poll_gh_req;
                    if (poll_gh_req) begin
                        gh_addr = poll_gh_addr;
                    end
                end
                PHASE_2: begin
                    if (rc_gh_clr) begin
                        gh_en    = 1'b1;
                        gh_we    = 1'b1;
                        gh_addr  = rc_clr_addr;
                        gh_wdata = '0;
                        gh_wmask = '1;
                    end else if (cfg_gh) begin
                        gh_en    = 1'b1;
                        gh_we    = cfg_mem_we;
                        gh_addr  = cfg_mem_addr;
                        gh_wdata = cfg_mem_wdata;
                        gh_wmask = '1;
                    end
                end
                default: begin
                    gh_en = al_gh_req;
                    gh_we = 1'b1;
                end
            endcase
        end
    end

    // -------------------------------------------------------------------------
    // Address table ways: reg_ctrl at any phase, cfg reads while it is idle
    // -------------------------------------------------------------------------
    always_comb begin
        aw0_en    = 1'b0;
        aw0_we    = 1'b0;
        aw0_addr  = rc_aw0_addr;
        aw0_wdata = rc_aw0_wdata;
        aw0_wmask = '1;
        if (!init_done) begin
            aw0_en    = 1'b1;
            aw0_we    = 1'b1;
            aw0_addr  = clear_index;
            aw0_wdata = '0;
        end else if (rc_aw0_req) begin
            aw0_en = 1'b1;
            aw0_we = rc_aw0_we;
        end else if (cfg_aw0) begin
            aw0_en   = 1'b1;
            aw0_addr = cfg_mem_addr;
        end
    end

    always_comb begin
        aw1_en    = 1'b0;
        aw1_we    = 1'b0;
        aw1_addr  = rc_aw1_addr;
        aw1_wdata = rc_aw1_wdata;
        aw1_wmask = '1;
        if (!init_done) begin
            aw1_en    = 1'b1;
            aw1_we    = 1'b1;
            aw1_addr  = clear_index;
            aw1_wdata = '0;
        end else if (rc_aw1_req) begin
            aw1_en = 1'b1;
            aw1_we = rc_aw1_we;
        end else if (cfg_aw1) begin
            aw1_en   = 1'b1;
            aw1_addr = cfg_mem_addr;
        end
    end

    // -------------------------------------------------------------------------
    // Clock enables
    // -------------------------------------------------------------------------
    logic any_access;
    logic any_read;
    logic capture_pending;

    assign any_access = rs_en | sla_en | qr_en | gh_en | aw0_en | aw1_en;
    assign any_read   = (rs_en & ~rs_we) | (sla_en & ~sla_we) | (qr_en & ~qr_we)
                                        | (gh_en & ~gh_we) | (aw0_en & ~aw0_we) | (aw1_en & ~aw1_we);

    // The capture rows load one edge after the macro clock that read the word.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_pending <= 1'b0;
        end else begin
            capture_pending <= any_read;
        end
    end

    assign sram_clk_en    = any_access;
    assign capture_clk_en = capture_pending;
    assign clk_en         = any_access | capture_pending | rs_wr_seen | qr_wr_seen;

    // -------------------------------------------------------------------------
    // Write observations
    // -------------------------------------------------------------------------
    // A state word write that sets the registered bit, for the poll sweep
    assign rs_registering = init_done && rs_en && rs_we && rs_wmask[31] && rs_wdata[31];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rs_wr_seen <= 1'b0;
            qr_wr_seen <= 1'b0;
        end else begin
            rs_wr_seen <= rs_en & rs_we;
            qr_wr_seen <= qr_en & qr_we;
        end
    end

    always_ff @(posedge clk) begin
        if (rs_en & rs_we) begin
            rs_wr_seen_addr <= rs_addr;
        end
        if (qr_en & qr_we) begin
            qr_wr_seen_addr <= qr_addr;
        end
    end

    // -------------------------------------------------------------------------
    // Checks
    // -------------------------------------------------------------------------
    // A request outside its owner's phase would be dropped by the multiplexers.
    ingest_in_phase: assert property (@(posedge clk_free)
        !((ing_rs_req && phase[0] == 1'b0) || (ing_sla_req && phase != PHASE_1)));
    sizer_in_phase:  assert property (@(posedge clk_free)
        !(sz_qr_req && phase != PHASE_0));
    poll_in_phase:   assert property (@(posedge clk_free)
        !((poll_gh_req && phase != PHASE_0) || (poll_rs_req && phase != PHASE_2)
          || (poll_sla_req && phase != PHASE_2) || (poll_qr_req && phase[0] == 1'b0)));
    alloc_in_phase:  assert property (@(posedge clk_free)
        !(al_gh_req && phase[0] == 1'b0));
    rc_in_phase:     assert property (@(posedge clk_free)
        !((rc_rs_req && phase != PHASE_0) || ((rc_qr_clr || rc_gh_clr) && phase != PHASE_2)));

endmodule
