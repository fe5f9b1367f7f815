// -----------------------------------------------------------------------------
// power_window_tb.sv : testbench run with activity over a window
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module power_window_tb;

    mpcp_dba_tb bench ();

    // Without +activity the run goes to its end as usual. With it, the
    // activity of the design is written from +from_ns on, and the run stops
    // at +to_ns, so that the file covers exactly that window.
    initial begin
        string   file;
        realtime from_ns;
        realtime to_ns;

        if ($value$plusargs("activity=%s", file)) begin
            if (!$value$plusargs("from_ns=%f", from_ns) || !$value$plusargs("to_ns=%f", to_ns)
                || to_ns <= from_ns) begin
                $display("POWER FAIL the activity window needs +from_ns and +to_ns");
                $finish;
            end
            #(from_ns);
            $dumpfile(file);
            $dumpvars(0, bench.dut);
            #(to_ns - from_ns);
            $display("POWER window %0.0f to %0.0f ns written", from_ns, to_ns);
            $finish;
        end
    end

endmodule
