// -----------------------------------------------------------------------------
// report_sizer.sv : limited-service grant sizing and residuals
// -----------------------------------------------------------------------------
module report_sizer
(
    input  logic        clk,
    input  logic        rst_n,
    output logic        clk_en,

    // REPORT from rx_ingest, phase 3; fields held until the next accept
    input  logic        report_busy,
    input  logic        report_ok,
    input  logic [8:0]  report_llid,
    input  logic [63:0] report_queues,
    input  logic [15:0] report_rtt,
    input  logic [15:0] report_arrival,

    // rate class and SLA window from the capture rows, phase 3
    input  logic        rs_rate_10g,
    input  logic [15:0] sla_window,

    // settings: overhead plus REPORT time, per rate class
    input  logic [15:0] base_len_1g,
    input  logic [15:0] base_len_10g,

    // residual write, phase 0
    output logic        sz_qr_req,
    output logic [8:0]  sz_qr_addr,
    output logic [63:0] sz_qr_wdata,

    // slot A request
    output logic        sa_valid,
    output logic [8:0]  sa_llid,
    output logic [15:0] sa_len,
    output logic [15:0] sa_rtt,
    output logic        sa_rate_10g,
    output logic [15:0] sa_arrival,

    output logic        rpt_busy_b,
    output logic [8:0]  rpt_llid_b
);

    // -------------------------------------------------------------------------
    // Stage 1: caps, saturation and per-queue grants
    // -------------------------------------------------------------------------
    // With lim = 65535 - O - R and a(k) = lim - (c0 + .. + c(k-1)), queue i gets
    // all of ci while a(i+1) is not negative, else what is left of lim, a(i),
    // or nothing. A negative a4 is the saturation of the capped sum.
    logic [15:0] base_len;
    logic [15:0] limit;
    logic [15:0] queue [4];
    logic [15:0] capped [4];
    logic [18:0] left [5];
    logic [17:0] capped_sum;
    logic [15:0] grant_part [4];
    logic [15:0] grant_sum;

    assign base_len = rs_rate_10g ? base_len_10g : base_len_1g;
    assign limit    = ~base_len;

    assign queue[0] = report_queues[63:48];
    assign queue[1] = report_queues[47:32];
    assign queue[2] = report_queues[31:16];
    assign queue[3] = report_queues[15:0];

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            capped[i] = (queue[i] < sla_window) ? queue[i] : sla_window;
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
                grant_part[i] = capped[i];
            end else if (!left[i][18]) begin
                grant_part[i] = left[i][15:0];
            end else begin
                grant_part[i] = '0;
            end
        end
    end

    assign grant_sum = left[4][18] ? limit : capped_sum[15:0];

    logic        s1_valid;
    logic        s1_rate_10g;
    logic [15:0] s1_base_len;
    logic [15:0] s1_grant_sum;
    logic [15:0] s1_grant_part [4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
        end else begin
            s1_valid <= report_ok;
        end
    end

    always_ff @(posedge clk) begin
        if (report_ok) begin
            s1_rate_10g   <= rs_rate_10g;
            s1_base_len   <= base_len;
            s1_grant_sum  <= grant_sum;
            s1_grant_part <= grant_part;
        end
    end

    // -------------------------------------------------------------------------
    // Stage 2: residual write and slot A request
    // -------------------------------------------------------------------------
    assign sz_qr_req   = s1_valid;
    assign sz_qr_addr  = report_llid;
    assign sz_qr_wdata = {queue[0] - s1_grant_part[0],
                          queue[1] - s1_grant_part[1],
                          queue[2] - s1_grant_part[2],
                          queue[3] - s1_grant_part[3]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sa_valid <= 1'b0;
        end else begin
            sa_valid <= s1_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (s1_valid) begin
            sa_llid     <= report_llid;
            sa_len      <= s1_grant_sum + s1_base_len;
            sa_rtt      <= report_rtt;
            sa_rate_10g <= s1_rate_10g;
            sa_arrival  <= report_arrival;
        end
    end

    assign rpt_busy_b = s1_valid;
    assign rpt_llid_b = report_llid;

    assign clk_en = report_busy || s1_valid || sa_valid;

endmodule
