# -----------------------------------------------------------------------------
# revb1024_reg_ctrl_victim_order.sed : second walk's displaced places in the first order
# -----------------------------------------------------------------------------
0,/^\( *\)if (second_walk) begin$/s//\1if (1'b0) begin/
