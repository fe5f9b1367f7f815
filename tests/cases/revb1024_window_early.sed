# -----------------------------------------------------------------------------
# revb1024_window_early.sed : core status judged after the address phase
# -----------------------------------------------------------------------------
s/^\( *\)end else if (fabric_status_valid && !fabric_core_ready) begin$/\1end else if (1'b0) begin/
