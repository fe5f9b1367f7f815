// -----------------------------------------------------------------------------
// xsim_tb.sv : control outputs known after reset, in four states
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module xsim_tb;

    localparam real CORE_PERIOD   = 8.695;
    localparam real FABRIC_PERIOD = 20.0;
    localparam int  SETTLE_CYCLES = 4;
`ifdef XSIM_CORE_CYCLES
    localparam int  CORE_CYCLES   = `XSIM_CORE_CYCLES;
`else
    localparam int  CORE_CYCLES   = 1500;
`endif
    localparam int  OUTPUTS       = 7;

    // -------------------------------------------------------------------------
    // Design with idle inputs
    // -------------------------------------------------------------------------
    // Every input but the clocks and resets is 0, and the AHB bus is idle
    // with HREADY high.
    logic core_clk     = 1'b0;
    logic fabric_clk   = 1'b0;
    logic core_rst_n;
    logic fabric_rst_n;

    always #(CORE_PERIOD / 2.0)   core_clk   = ~core_clk;
    always #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;

    wire         rx_ready;
    wire         tx_valid;
    wire [127:0] tx_data;
    wire         cfg_hreadyout;
    wire [31:0]  cfg_hrdata;
    wire         cfg_hresp;
    wire         cfg_irq;
    wire [7:0]   scan_out;

    mpcp_dba dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .fabric_clk    (fabric_clk),
        .fabric_rst_n  (fabric_rst_n),
        .rx_valid      (1'b0),
        .rx_ready      (rx_ready),
        .rx_data       (160'd0),
        .tx_valid      (tx_valid),
        .tx_ready      (1'b0),
        .tx_data       (tx_data),
        .mpcp_time     (32'd0),
        .cfg_hsel      (1'b0),
        .cfg_haddr     (12'd0),
        .cfg_htrans    (2'd0),
        .cfg_hwrite    (1'b0),
        .cfg_hsize     (3'd0),
        .cfg_hwdata    (32'd0),
        .cfg_hready    (1'b1),
        .cfg_hreadyout (cfg_hreadyout),
        .cfg_hrdata    (cfg_hrdata),
        .cfg_hresp     (cfg_hresp),
        .cfg_irq       (cfg_irq),
        .scan_en       (1'b0),
        .scan_mode     (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    // -------------------------------------------------------------------------
    // Samples
    // -------------------------------------------------------------------------
    // Each output is sampled at the rising edge of its own clock. scan_out[6:0]
    // ends the core chains and scan_out[7] the fabric chain.
    string       names   [OUTPUTS] = '{"rx_ready", "tx_valid", "scan_out[6:0]", "cfg_hreadyout",
                                       "cfg_hresp", "cfg_irq", "scan_out[7]"};
    int unsigned unknown [OUTPUTS];
    int unsigned core_samples   = 0;
    int unsigned fabric_samples = 0;
    int unsigned printed        = 0;
    bit          checking       = 1'b0;
    bit          ready_seen     = 1'b0;

    task automatic sample(int output_index, logic [7:0] value);
        if ($isunknown(value)) begin
            if (printed < 10) $display("XSIM %t: %s is %b", $realtime, names[output_index], value);
            printed++;
            unknown[output_index]++;
        end
    endtask

    always @(posedge core_clk) begin
        if (checking) begin
            core_samples++;
            sample(0, 8'(rx_ready));
            sample(1, 8'(tx_valid));
            sample(2, 8'(scan_out[6:0]));
            if (rx_ready === 1'b1) ready_seen = 1'b1;
        end
    end

    always @(posedge fabric_clk) begin
        if (checking) begin
            fabric_samples++;
            sample(3, 8'(cfg_hreadyout));
            sample(4, 8'(cfg_hresp));
            sample(5, 8'(cfg_irq));
            sample(6, 8'(scan_out[7]));
        end
    end

    // -------------------------------------------------------------------------
    // Reset sequence
    // -------------------------------------------------------------------------
    // Both resets fall from unknown before the first clock edge. The fabric
    // reset is released just after a falling edge of fabric_clk, as the AHB
    // fabric does, and the core reset off both clocks. Each domain is then
    // reset alone while the other one's outputs stay under check.
    initial begin
        int unsigned failed;

        $timeformat(-9, 3, " ns", 12);
        #0.1;
        core_rst_n   = 1'b0;
        fabric_rst_n = 1'b0;

        repeat (3) @(negedge fabric_clk);
        #1.0 fabric_rst_n = 1'b1;
        repeat (5) @(posedge core_clk);
        #3.1 core_rst_n = 1'b1;

        repeat (SETTLE_CYCLES) @(posedge fabric_clk);
        repeat (SETTLE_CYCLES) @(posedge core_clk);
        checking = 1'b1;

        // Core reset alone
        repeat (CORE_CYCLES / 2) @(posedge core_clk);
        if (!ready_seen) $display("XSIM no rx_ready after the first core reset");
        failed = ready_seen ? 0 : 1;
        ready_seen = 1'b0;
        #2.3 core_rst_n = 1'b0;
        repeat (3) @(posedge core_clk);
        #1.7 core_rst_n = 1'b1;

        // Fabric reset alone
        repeat (40) @(posedge core_clk);
        @(negedge fabric_clk);
        #1.0 fabric_rst_n = 1'b0;
        repeat (2) @(negedge fabric_clk);
        #1.0 fabric_rst_n = 1'b1;

        // Verdict
        repeat (CORE_CYCLES / 2) @(posedge core_clk);
        if (!ready_seen) begin
            $display("XSIM no rx_ready after the core reset alone");
            failed++;
        end
        foreach (unknown[index]) begin
            if (unknown[index] != 0) begin
                $display("XSIM %s unknown at %0d sampled edges", names[index], unknown[index]);
                failed++;
            end
        end
        if (failed == 0)
            $display("XSIM PASS %0d core and %0d fabric edges, no control output unknown",
                     core_samples, fabric_samples);
        else
            $display("XSIM FAIL %0d findings", failed);
        $finish;
    end

endmodule
