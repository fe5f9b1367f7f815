# -----------------------------------------------------------------------------
# probe_discovery_enable_no_reset.sed : rtl/reg_ctrl.sv, discovery_enable_q never reset
# -----------------------------------------------------------------------------
/^            discovery_enable_q <= 1'b0;$/d
/^            discovery_enable_q <= discovery_enable;$/d
/^    \/\/ The period restarts from the time of each request/i\
    always_ff @(posedge clk_free) begin\
        discovery_enable_q <= discovery_enable;\
    end\

