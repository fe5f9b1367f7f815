# -----------------------------------------------------------------------------
# revb1024_reg_ctrl_free_order.sed : second walk's free places in the first order
# -----------------------------------------------------------------------------
/^ *assign place_free /,/^ *assign match_w0 /s/^\( *\)if (second_walk) begin$/\1if (1'b0) begin/
