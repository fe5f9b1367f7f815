# -----------------------------------------------------------------------------
# llid1024_reg_ctrl_table_index.sed : address table index bit 9 at 0
# -----------------------------------------------------------------------------
s/^\( *\)assign rc_aw0_addr  = aw_addr_q;$/\1assign rc_aw0_addr  = {1'b0, aw_addr_q[8:0]};/
s/^\( *\)assign rc_aw1_addr  = aw_addr_q;$/\1assign rc_aw1_addr  = {1'b0, aw_addr_q[8:0]};/
