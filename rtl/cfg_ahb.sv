// -----------------------------------------------------------------------------
// cfg_ahb.sv : AHB-Lite slave of the configuration port
// -----------------------------------------------------------------------------

module cfg_ahb (
    input  logic        fabric_clk,
    input  logic        fabric_rst_n,

    input  logic        cfg_hsel,
    input  logic [11:0] cfg_haddr,
    // NONSEQ and SEQ are handled alike, so cfg_htrans[0] is not read.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0]  cfg_htrans,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        cfg_hwrite,
    input  logic [2:0]  cfg_hsize,
    input  logic [31:0] cfg_hwdata,
    input  logic        cfg_hready,
    output logic        cfg_hreadyout,
    output logic [31:0] cfg_hrdata,
    output logic        cfg_hresp,

    output logic        fabric_start,
    output logic        fabric_write,
    output logic [9:0]  fabric_addr,
    output logic [31:0] fabric_wdata,
    input  logic        fabric_ack,
    input  logic [31:0] fabric_rdata,
    input  logic        fabric_err,
    input  logic        fabric_idle,
    input  logic        fabric_core_ready,
    input  logic        fabric_status_valid
);

    localparam logic [31:0] ID_VALUE = 32'h4D50_0100;

    // Bit 2 is high in every wait state, so it drives cfg_hreadyout low.
    typedef enum logic [2:0] {
        ST_READY  = 3'b000,
        ST_ERROR  = 3'b100,
        ST_STATUS = 3'b101,
        ST_START  = 3'b110,
        ST_WAIT   = 3'b111
    } state_t;

    state_t      state_q;
    state_t      state_d;
    logic        hresp_q;
    logic        hresp_d;
    logic [31:0] hrdata_q;
    logic [31:0] hrdata_d;
    logic        write_q;
    logic [9:0]  addr_q;
    logic        load_addr;

    // -------------------------------------------------------------------------
    // Address phase decode
    // -------------------------------------------------------------------------
    logic transfer;
    logic word_access;
    logic id_hit;
    logic status_hit;

    assign transfer    = cfg_hsel && cfg_htrans[1] && cfg_hready;
    assign word_access = (cfg_hsize == 3'b010) && (cfg_haddr[1:0] == 2'b00);
    assign id_hit      = (cfg_haddr[11:2] == 10'd0);
    assign status_hit  = (cfg_haddr[11:2] == 10'd1);

    // -------------------------------------------------------------------------
    // Transfer control
    // -------------------------------------------------------------------------
    // ID and STATUS are answered here with no wait state. Every other
    // address, unlisted ones included, goes over the bridge. A STATUS read
    // just after a fabric reset waits until the synchronized status is known.
    always_comb begin
        state_d      = state_q;
        hresp_d      = 1'b0;
        hrdata_d     = 32'd0;
        load_addr    = 1'b0;
        fabric_start = 1'b0;

        unique case (state_q)
            ST_READY: begin
                if (transfer) begin
                    if (!word_access) begin
                        state_d = ST_ERROR;
                        hresp_d = 1'b1;
                    end else if (id_hit) begin
                        if (!cfg_hwrite) begin
                            hrdata_d = ID_VALUE;
                        end
                    end else if (status_hit) begin
                        if (!cfg_hwrite && fabric_status_valid) begin
                            hrdata_d = {31'd0, fabric_core_ready};
                        end else if (!cfg_hwrite) begin
                            state_d = ST_STATUS;
                        end
                    end else if (fabric_status_valid && !fabric_core_ready) begin
                        state_d = ST_ERROR;
                        hresp_d = 1'b1;
                    end else begin
                        state_d   = ST_START;
                        load_addr = 1'b1;
                    end
                end
            end

            ST_STATUS: begin
                if (fabric_status_valid) begin
                    state_d  = ST_READY;
                    hrdata_d = {31'd0, fabric_core_ready};
                end
            end

            // The core half must be idle before a request is raised, which
            // after a fabric reset means that an access left behind has ended.
            ST_START: begin
                if (fabric_status_valid) begin
                    if (!fabric_core_ready) begin
                        state_d = ST_ERROR;
                        hresp_d = 1'b1;
                    end else if (fabric_idle) begin
                        state_d      = ST_WAIT;
                        fabric_start = 1'b1;
                    end
                end
            end

            ST_WAIT: begin
                if (fabric_ack) begin
                    if (fabric_err) begin
                        state_d = ST_ERROR;
                        hresp_d = 1'b1;
                    end else begin
                        state_d = ST_READY;
                        if (!write_q) begin
                            hrdata_d = fabric_rdata;
                        end
                    end
                end else if (!fabric_core_ready) begin
                    state_d = ST_ERROR;
                    hresp_d = 1'b1;
                end
            end

            ST_ERROR: begin
                state_d = ST_READY;
                hresp_d = 1'b1;
            end
        endcase
    end

    // -------------------------------------------------------------------------
    // Registers
    // -------------------------------------------------------------------------
    always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
        if (!fabric_rst_n) begin
            state_q  <= ST_READY;
            hresp_q  <= 1'b0;
            hrdata_q <= 32'd0;
        end else begin
            state_q  <= state_d;
            hresp_q  <= hresp_d;
            hrdata_q <= hrdata_d;
        end
    end

    always_ff @(posedge fabric_clk) begin
        if (load_addr) begin
            write_q <= cfg_hwrite;
            addr_q  <= cfg_haddr[11:2];
        end
    end

    // -------------------------------------------------------------------------
    // Outputs
    // -------------------------------------------------------------------------
    assign cfg_hreadyout = !state_q[2];
    assign cfg_hresp     = hresp_q;
    assign cfg_hrdata    = hrdata_q;

    assign fabric_write = write_q;
    assign fabric_addr  = addr_q;
    assign fabric_wdata = cfg_hwdata;

endmodule
