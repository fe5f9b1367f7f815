// -----------------------------------------------------------------------------
// scan_shift_tb.sv : shift test of every scan chain
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int  CHAINS       = 8;
    localparam real SHIFT_PERIOD = 40.0;

    // -------------------------------------------------------------------------
    // Chain lengths and patterns
    // -------------------------------------------------------------------------
    // Each chain gets a random pattern of its own, so that a chain fed from
    // another chain's input fails as well.
    int unsigned length  [CHAINS];
    bit          pattern [CHAINS][$];
    int unsigned longest = 0;
    int unsigned seed    = 1;

    initial begin
        void'($value$plusargs("seed=%d", seed));
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) || length[chain] == 0) begin
                $display("SCAN FAIL no length for chain %0d", chain);
                $finish;
            end
            if (length[chain] > longest) longest = length[chain];
        end
        void'($urandom(seed));
        for (int chain = 0; chain < CHAINS; chain++)
            for (int unsigned bit_index = 0; bit_index < length[chain]; bit_index++)
                pattern[chain].push_back(1'($urandom));
    end

    // -------------------------------------------------------------------------
    // Design in shift mode
    // -------------------------------------------------------------------------
    // Both clocks run in phase at the shift period. The resets stay released,
    // since scan_mode takes the reset synchronizers out of their path.
    logic       core_clk   = 1'b0;
    logic       fabric_clk = 1'b0;
    logic [7:0] scan_in    = '0;
    wire  [7:0] scan_out;

    always #(SHIFT_PERIOD / 2.0) core_clk   = ~core_clk;
    always #(SHIFT_PERIOD / 2.0) fabric_clk = ~fabric_clk;

    mpcp_dba dut (
        .core_clk      (core_clk),
        .core_rst_n    (1'b1),
        .fabric_clk    (fabric_clk),
        .fabric_rst_n  (1'b1),
        .rx_valid      (1'b0),
        .rx_ready      (),
        .rx_data       (160'd0),
        .tx_valid      (),
        .tx_ready      (1'b0),
        .tx_data       (),
        .mpcp_time     (32'd0),
        .cfg_hsel      (1'b0),
        .cfg_haddr     (12'd0),
        .cfg_htrans    (2'd0),
        .cfg_hwrite    (1'b0),
        .cfg_hsize     (3'd0),
        .cfg_hwdata    (32'd0),
        .cfg_hready    (1'b1),
        .cfg_hreadyout (),
        .cfg_hrdata    (),
        .cfg_hresp     (),
        .cfg_irq       (),
        .scan_en       (1'b1),
        .scan_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // -------------------------------------------------------------------------
    // Shift and compare
    // -------------------------------------------------------------------------
    // Inputs change and outputs are read at the falling edge. After rising
    // edge N the last flip-flop of a chain of length L holds the bit that was
    // driven ahead of edge N - L + 1.
    int unsigned mismatches [CHAINS];
    int unsigned first_bad  [CHAINS];

    initial begin
        int unsigned edges;
        int unsigned failed;

        @(negedge core_clk);
        edges = 0;
        while (edges < 2 * longest) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (edges >= length[chain] && edges < 2 * length[chain]
                    && scan_out[chain] !== pattern[chain][edges - length[chain]]) begin
                    if (mismatches[chain] == 0) first_bad[chain] = edges - length[chain];
                    mismatches[chain]++;
                end
                scan_in[chain] = edges < length[chain] ? pattern[chain][edges] : 1'($urandom);
            end
            @(negedge core_clk);
            edges++;
        end

        // Verdict
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (mismatches[chain] == 0) begin
                $display("SCAN chain %0d: %0d flip-flops, %0d bits out as shifted in", chain,
                         length[chain], length[chain]);
            end else begin
                $display("SCAN chain %0d: %0d flip-flops, %0d of %0d bits wrong, first at bit %0d",
                         chain, length[chain], mismatches[chain], length[chain], first_bad[chain]);
                failed++;
            end
        end
        if (failed == 0) $display("SCAN PASS %0d chains, %0d shifts", CHAINS, edges);
        else $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
        $finish;
    end

endmodule
