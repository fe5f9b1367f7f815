// -----------------------------------------------------------------------------
// cfg_cdc.sv : request and acknowledge bridge between fabric and core
// -----------------------------------------------------------------------------

module cfg_cdc (
    input  logic        fabric_clk,
    input  logic        fabric_rst_n,
    input  logic        fabric_start,
    input  logic        fabric_write,
    input  logic [9:0]  fabric_addr,
    input  logic [31:0] fabric_wdata,
    output logic        fabric_ack,
    output logic [31:0] fabric_rdata,
    output logic        fabric_err,
    output logic        fabric_idle,
    output logic        fabric_core_ready,
    output logic        fabric_status_valid,
    output logic        cfg_irq,

    input  logic        clk_free,
    input  logic        clk,
    input  logic        rst_n,
    output logic        clk_en,
    input  logic        init_done,
    input  logic        irq,
    output logic        cr_req,
    output logic        cr_write,
    output logic [11:0] cr_addr,
    output logic [31:0] cr_wdata,
    input  logic        cr_ack,
    input  logic [31:0] cr_rdata,
    input  logic        cr_err
);

    // =========================================================================
    // Fabric half
    // =========================================================================

    logic        req_q;
    logic        req_write_q;
    logic [9:0]  req_addr_q;
    logic [31:0] req_wdata_q;
    logic [2:0]  status_age_q;

    logic        ack_q;
    logic        idle_q;
    logic        ready_q;
    logic [31:0] resp_rdata_q;
    logic        resp_err_q;

    // -------------------------------------------------------------------------
    // Request
    // -------------------------------------------------------------------------
    // The request falls on the acknowledge, or when the core is reset while it
    // waits. In the second case the core half may still see it and answer, so
    // the next request waits for fabric_idle.
    always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
        if (!fabric_rst_n) begin
            req_q <= 1'b0;
        end else if (fabric_start) begin
            req_q <= 1'b1;
        end else if (fabric_ack || !fabric_core_ready) begin
            req_q <= 1'b0;
        end
    end

    // The payload has no reset, so a request that a fabric reset leaves
    // behind is still carried out by the core half with its own address and
    // data. It is loaded only with a new request.
    always_ff @(posedge fabric_clk) begin
        if (fabric_start) begin
            req_write_q <= fabric_write;
            req_addr_q  <= fabric_addr;
            req_wdata_q <= fabric_wdata;
        end
    end

    // -------------------------------------------------------------------------
    // Core status, acknowledge and interrupt
    // -------------------------------------------------------------------------
    sync_cell u_sync_ack (
        .clk   (fabric_clk),
        .rst_n (fabric_rst_n),
        .d     (ack_q),
        .q     (fabric_ack)
    );

    sync_cell u_sync_idle (
        .clk   (fabric_clk),
        .rst_n (fabric_rst_n),
        .d     (idle_q),
        .q     (fabric_idle)
    );

    sync_cell u_sync_ready (
        .clk   (fabric_clk),
        .rst_n (fabric_rst_n),
        .d     (ready_q),
        .q     (fabric_core_ready)
    );

    sync_cell u_sync_irq (
        .clk   (fabric_clk),
        .rst_n (fabric_rst_n),
        .d     (irq),
        .q     (cfg_irq)
    );

    // The status is judged from the third edge after a fabric reset. The
    // synchronizers need two, and the third covers a request that the reset
    // cut short while the core half was still taking it in.
    always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
        if (!fabric_rst_n) begin
            status_age_q <= 3'b000;
        end else begin
            status_age_q <= {status_age_q[1:0], 1'b1};
        end
    end

    assign fabric_status_valid = status_age_q[2];

    // Response registers of the core half, read while fabric_ack is high
    assign fabric_rdata = resp_rdata_q;
    assign fabric_err   = resp_err_q;

    // =========================================================================
    // Core half
    // =========================================================================

    logic        req_sync;
    logic        busy_q;
    logic        take;
    logic        cr_write_q;
    logic [9:0]  cr_addr_q;
    logic [31:0] cr_wdata_q;

    sync_cell u_sync_req (
        .clk   (clk_free),
        .rst_n (rst_n),
        .d     (req_q),
        .q     (req_sync)
    );

    // -------------------------------------------------------------------------
    // Four-phase handshake
    // -------------------------------------------------------------------------
    assign take = req_sync && ready_q && !busy_q && !ack_q;

    always_ff @(posedge clk_free or negedge rst_n) begin
        if (!rst_n) begin
            busy_q <= 1'b0;
        end else if (take) begin
            busy_q <= 1'b1;
        end else if (cr_ack) begin
            busy_q <= 1'b0;
        end
    end

    // An access left behind by a fabric reset finds the request already low,
    // so its acknowledge lasts one cycle and the fabric half never uses it.
    always_ff @(posedge clk_free or negedge rst_n) begin
        if (!rst_n) begin
            ack_q <= 1'b0;
        end else if (busy_q && cr_ack) begin
            ack_q <= 1'b1;
        end else if (!req_sync) begin
            ack_q <= 1'b0;
        end
    end

    // -------------------------------------------------------------------------
    // Status
    // -------------------------------------------------------------------------
    // idle_q falls one cycle before ack_q can rise and rises one cycle after
    // ack_q falls, so the fabric never sees an idle core half together with
    // an acknowledge. It is also low while the core is in reset or clearing.
    always_ff @(posedge clk_free or negedge rst_n) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
            idle_q  <= 1'b0;
        end else begin
            ready_q <= init_done;
            idle_q  <= ready_q && !req_sync && !busy_q && !ack_q;
        end
    end

    // -------------------------------------------------------------------------
    // Payload capture and response
    // -------------------------------------------------------------------------
    // These registers load only when an access is taken or answered, so they
    // run on the gated clock, which is enabled from the take to the answer.
    assign clk_en = take | busy_q;

    always_ff @(posedge clk) begin
        if (take) begin
            cr_write_q <= req_write_q;
            cr_addr_q  <= req_addr_q;
            cr_wdata_q <= req_wdata_q;
        end
    end

    always_ff @(posedge clk) begin
        if (busy_q && cr_ack) begin
            resp_rdata_q <= cr_rdata;
            resp_err_q   <= cr_err;
        end
    end

    assign cr_req   = busy_q;
    assign cr_write = cr_write_q;
    assign cr_addr  = {cr_addr_q, 2'b00};
    assign cr_wdata = cr_wdata_q;

    // -------------------------------------------------------------------------
    // Checks
    // -------------------------------------------------------------------------
    // A new payload is loaded only while no request is raised, and the core
    // half never holds a request and its acknowledge at once.
    always_comb begin
        if (fabric_rst_n) begin
            assert (!(fabric_start && req_q));
        end
    end

    always_comb begin
        if (rst_n) begin
            assert (!(busy_q && ack_q));
        end
    end

endmodule
