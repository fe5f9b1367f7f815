// -----------------------------------------------------------------------------
// poll_sched.sv : poll sweep over registered LLIDs
// -----------------------------------------------------------------------------
module poll_sched (
    input  logic        clk_free,
    input  logic        clk,
    input  logic        rst_n,
    input  logic [1:0]  phase,
    input  logic        init_done,
    input  logic [31:0] now,
    output logic        clk_en,

    // settings
    input  logic        poll_enable,
    input  logic [15:0] base_len_1g,
    input  logic [15:0] base_len_10g,

    // u_grant_hist read at phase 0, u_reg_state and u_sla at phase 2
    output logic        poll_gh_req,
    output logic [8:0]  poll_gh_addr,
    output logic        poll_rs_req,
    output logic [8:0]  poll_rs_addr,
    output logic        poll_sla_req,
    output logic [8:0]  poll_sla_addr,
    // Only the last grant start of the history word is used.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0] gh_rdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0] rs_rdata,
    input  logic [31:0] sla_rdata,

    // u_queue_rpt read at phase 1 and write at phase 3 of the next frame
    output logic        poll_qr_req,
    output logic        poll_qr_we,
    output logic [8:0]  poll_qr_addr,
    output logic [63:0] poll_qr_wdata,
    input  logic [63:0] qr_rdata,

    // a state word write that sets the registered bit, in its own cycle
    input  logic        rs_registering,

    // writes by other units, seen one cycle after their edge
    input  logic        rs_wr_seen,
    input  logic [8:0]  rs_wr_seen_addr,
    input  logic        qr_wr_seen,
    input  logic [8:0]  qr_wr_seen_addr,

    // REPORTs between acceptance and residual write
    input  logic        rpt_busy_a,
    input  logic [8:0]  rpt_llid_a,
    input  logic        rpt_busy_b,
    input  logic [8:0]  rpt_llid_b,

    // slot B claim and request
    input  logic        nf_far,
    output logic        poll_claim,
    input  logic        poll_claim_ok,
    output logic        poll_valid,
    output logic [8:0]  poll_llid,
    output logic [15:0] poll_len,
    output logic [15:0] poll_rtt,
    output logic        poll_rate_10g
);

    localparam logic [1:0] PHASE_0 = 2'd0;
    localparam logic [1:0] PHASE_1 = 2'd1;
    localparam logic [1:0] PHASE_2 = 2'd2;
    localparam logic [1:0] PHASE_3 = 2'd3;

    // u_reg_state word
    localparam int RS_REGISTERED = 31;
    localparam int RS_RATE_10G   = 29;
    localparam int RS_RTT_MSB    = 25;
    localparam int RS_RTT_LSB    = 10;

    // -------------------------------------------------------------------------
    // Sweep
    // -------------------------------------------------------------------------
    // A visit takes two frames: the read frame and the claim frame. The claimed
    // poll is offered to slot B at phase 2 of the following read frame. The
    // sweep starts and stops only at frame boundaries, so that every claim
    // rests on the three reads of its own read frame. The sweep position runs
    // on the free clock, so that it moves on while the reads are skipped.
    logic       running;
    logic       claim_frame;
    logic [8:0] index;

    always_ff @(posedge clk_free or negedge rst_n) begin
        if (!rst_n) begin
            running     <= 1'b0;
            claim_frame <= 1'b0;
            index       <= '0;
        end else if (phase == PHASE_3) begin
            running <= poll_enable && init_done;
            if (claim_frame) begin
                claim_frame <= 1'b0;
                index       <= index + 9'd1;
            end else begin
                claim_frame <= running;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Registered LLIDs
    // -------------------------------------------------------------------------
    // A visit can claim only a registered LLID. While no state word holds the
    // registered bit, the visits skip their reads and the gated clock stays
    // off. The flag rises with every write that sets the bit, which is made at
    // phase 0 and so never between a visit's first read and its state read.
    // It falls at the end of a round in which no such write was made and
    // every visit that read found the bit clear.
    logic read_frame;
    logic visit_start;
    logic visit_reads;
    logic registered_any;
    logic round_clean;
    logic round_end;

    assign read_frame  = running && !claim_frame;
    assign visit_start = read_frame && (phase == PHASE_0);
    assign round_end   = claim_frame && (phase == PHASE_3) && (index == 9'd511);

    always_ff @(posedge clk_free or negedge rst_n) begin
        if (!rst_n) begin
            visit_reads    <= 1'b0;
            registered_any <= 1'b0;
            round_clean    <= 1'b1;
        end else begin
            if (visit_start) begin
                visit_reads <= registered_any || rs_registering;
            end

            if (rs_registering) begin
                registered_any <= 1'b1;
            end else if (round_end && round_clean) begin
                registered_any <= 1'b0;
            end

            if (rs_registering) begin
                round_clean <= 1'b0;
            end else if (round_end) begin
                round_clean <= 1'b1;
            end else if (claim_frame && phase == PHASE_0 && visit_reads && rs_rdata[RS_REGISTERED]) begin
                round_clean <= 1'b0;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Read frame
    // -------------------------------------------------------------------------
    logic [31:0] elapsed;

    assign poll_gh_req   = visit_start && (registered_any || rs_registering);
    assign poll_gh_addr  = index;
    assign poll_rs_req   = read_frame && (phase == PHASE_2) && visit_reads;
    assign poll_rs_addr  = index;
    assign poll_sla_req  = read_frame && (phase == PHASE_2) && visit_reads;
    assign poll_sla_addr = index;

    always_ff @(posedge clk) begin
        if (read_frame && phase == PHASE_2) begin
            elapsed <= now - gh_rdata[63:32];
        end
    end

    // -------------------------------------------------------------------------
    // Claim at phase 0 of the claim frame
    // -------------------------------------------------------------------------
    // The last grant is old enough when it started at least 64 x interval TQ
    // ago. A start up to 2^26 TQ ahead is a grant still to come, and one
    // further ahead counts as old.
    logic [15:0] interval;
    logic        start_ahead;
    logic        interval_passed;
    logic        busy;

    assign interval        = sla_rdata[15:0];
    assign start_ahead     = (elapsed[31:26] == 6'b111111) && (elapsed != 32'd0);
    assign interval_passed = (elapsed[31:22] != 10'd0) || (elapsed[21:0] >= {interval, 6'd0});

    assign busy = (rpt_busy_a && rpt_llid_a == index) || (rpt_busy_b && rpt_llid_b == index);

    assign poll_claim = claim_frame && (phase == PHASE_0) && visit_reads && poll_enable && !nf_far
                     && rs_rdata[RS_REGISTERED] && (interval != 16'd0)
                     && !start_ahead && interval_passed && !busy;

    // -------------------------------------------------------------------------
    // Claimed poll
    // -------------------------------------------------------------------------
    // live is set by the claim and falls when the poll is offered or cancelled.
    // A write to the LLID's state or residuals by another unit, or a REPORT of
    // the LLID, between the claim and the residual write-back cancels it.
    // After the write-back the residuals stay as written, but a write of the
    // state word before the slot B load still drops the poll, because the
    // LLID may have been retired or handed to a renewed registration.
    logic        live;
    logic        write_back;
    logic        state_written;
    logic        cancel;
    logic        drop;
    logic [15:0] window;

    assign state_written = rs_wr_seen && rs_wr_seen_addr == poll_llid;

    assign cancel = (rpt_busy_a && rpt_llid_a == poll_llid)
                 || (rpt_busy_b && rpt_llid_b == poll_llid)
                 || state_written
                 || (phase == PHASE_3 && qr_wr_seen && qr_wr_seen_addr == poll_llid);

    assign drop = claim_frame ? cancel : state_written;

    assign write_back = live && claim_frame && (phase == PHASE_3) && !cancel;
    assign poll_valid = live && !claim_frame && (phase == PHASE_2);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            live <= 1'b0;
        end else if (poll_claim && poll_claim_ok) begin
            live <= 1'b1;
        end else if (drop) begin
            live <= 1'b0;
        end else if (poll_valid) begin
            live <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (poll_claim && poll_claim_ok) begin
            poll_llid     <= index;
            poll_rtt      <= rs_rdata[RS_RTT_MSB:RS_RTT_LSB];
            poll_rate_10g <= rs_rdata[RS_RATE_10G];
            window        <= sla_rdata[31:16];
        end
    end

    // -------------------------------------------------------------------------
    // Residual read-modify-write
    // -------------------------------------------------------------------------
    // The poll is sized from the stored residuals as the sizer sizes a REPORT.
    // The new residuals are formed directly, without the per-queue grants, to
    // fit the read, capture and write in one frame: with a(k) = lim - (c0 +
    // .. + c(k-1)), queue i keeps ri - ci while a(i+1) is not negative, ri -
    // a(i) while only a(i) is not negative, and ri otherwise.
    logic [15:0] limit;
    logic [15:0] base;
    logic [15:0] residual [4];
    logic [16:0] over_window [4];
    logic [15:0] capped [4];
    logic [15:0] kept [4];
    logic [18:0] left [5];
    logic [17:0] capped_sum;
    logic [15:0] new_residual [4];

    assign base  = poll_rate_10g ? base_len_10g : base_len_1g;
    assign limit = ~base;

    assign residual[0] = qr_rdata[63:48];
    assign residual[1] = qr_rdata[47:32];
    assign residual[2] = qr_rdata[31:16];
    assign residual[3] = qr_rdata[15:0];

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            over_window[i] = {1'b0, residual[i]} - {1'b0, window};
            capped[i]      = over_window[i][16] ? residual[i] : window;
            kept[i]        = over_window[i][16] ? 16'd0 : over_window[i][15:0];
        end
    end

    assign capped_sum = {2'b00, capped[0]} + {2'b00, capped[1]} + {2'b00, capped[2]} + {2'b00, capped[3]};

    assign left[0] = {3'b000, limit};
    assign left[1] = {3'b000, limit} - {3'b000, capped[0]};
    assign left[2] = {3'b000, limit} - ({3'b000, capped[0]} + {3'b000, capped[1]});
    assign left[3] = {3'b000, limit} - ({3'b000, capped[0]} + {3'b000, capped[1]} + {3'b000, capped[2]});
    assign left[4] = {3'b000, limit} - {1'b0, capped_sum};

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            if (!left[i+1][18]) begin
                new_residual[i] = kept[i];
            end else if (!left[i][18]) begin
                new_residual[i] = residual[i] - left[i][15:0];
            end else begin
                new_residual[i] = residual[i];
            end
        end
    end

    assign poll_qr_req   = (live && claim_frame && phase == PHASE_1) || write_back;
    assign poll_qr_we    = phase == PHASE_3;
    assign poll_qr_addr  = poll_llid;
    assign poll_qr_wdata = {new_residual[0], new_residual[1], new_residual[2], new_residual[3]};

    always_ff @(posedge clk) begin
        if (write_back) begin
            poll_len <= left[4][18] ? 16'hFFFF : capped_sum[15:0] + base;
        end
    end

    assign clk_en = live || (visit_reads && (read_frame || claim_frame));

    // -------------------------------------------------------------------------
    // Invariants
    // -------------------------------------------------------------------------
    // Every registered word that a visit reads was written with the flag set.
    registered_seen: assert property (@(posedge clk_free)
        !(claim_frame && phase == PHASE_0 && visit_reads && rs_rdata[RS_REGISTERED] && !registered_any));

endmodule
