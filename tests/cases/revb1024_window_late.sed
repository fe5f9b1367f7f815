# -----------------------------------------------------------------------------
# revb1024_window_late.sed : core status eight core cycles late
# -----------------------------------------------------------------------------
/^ *logic        ready_q;$/a\    logic [7:0]  ready_delay;
s/^\( *\)ready_q <= 1'b0;$/\1ready_q     <= 1'b0;\n\1ready_delay <= '0;/
s/^\( *\)ready_q <= init_done;$/\1ready_q     <= ready_delay[7];\n\1ready_delay <= {ready_delay[6:0], init_done};/
