// -----------------------------------------------------------------------------
// sram_1024x32.sv : 1024x32 single-port SRAM with read capture row
// -----------------------------------------------------------------------------

module sram_1024x32 (
    input  logic        clk_mem,
    input  logic        clk_cap,
    input  logic        en,
    input  logic        we,
    input  logic [9:0]  addr,
    input  logic [31:0] wdata,
    input  logic [31:0] wmask,
    output logic [31:0] rdata
);

    logic [31:0] dout;

    // -------------------------------------------------------------------------
    // Macro
    // -------------------------------------------------------------------------
    // A_REN is low during writes, so a write does not pass its word through to
    // A_DOUT. The BIST port is unused and held inactive.
    RM_IHPSG13_1P_1024x32_c2_bm_bist u_sram (
        .A_CLK       (clk_mem),
        .A_MEN       (en),
        .A_WEN       (we),
        .A_REN       (en & ~we),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_BM        (wmask),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (10'd0),
        .A_BIST_DIN  ('0),
        .A_BIST_BM   ('0)
    );

    // -------------------------------------------------------------------------
    // Capture row
    // -------------------------------------------------------------------------
    always_ff @(posedge clk_cap) begin
        rdata <= dout;
    end

endmodule
