// -----------------------------------------------------------------------------
// reset_sync.sv : reset release synchronizer with scan bypass
// -----------------------------------------------------------------------------

module reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic scan_mode,
    output logic rst_n_out
);

    logic release_q;

    // Assertion passes at once, release after two edges of clk.
    sync_cell u_sync (
        .clk   (clk),
        .rst_n (rst_n_in),
        .d     (1'b1),
        .q     (release_q)
    );

    // Scan bypass
    assign rst_n_out = scan_mode ? rst_n_in : release_q;

endmodule
