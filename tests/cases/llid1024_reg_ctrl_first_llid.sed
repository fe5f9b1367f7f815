# -----------------------------------------------------------------------------
# llid1024_reg_ctrl_first_llid.sed : first bucket's LLID bit 9 at 0
# -----------------------------------------------------------------------------
s/^\( *\)found_first_llid <= match_w0 ? aw0_rdata\[57:48\] : aw1_rdata\[57:48\];$/\1found_first_llid <= match_w0 ? {1'b0, aw0_rdata[56:48]} : {1'b0, aw1_rdata[56:48]};/
