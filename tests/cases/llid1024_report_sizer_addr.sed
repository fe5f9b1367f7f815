# -----------------------------------------------------------------------------
# llid1024_report_sizer_addr.sed : residual address bit 9 at 0
# -----------------------------------------------------------------------------
s/^\( *\)assign sz_qr_addr  = report_llid;$/\1assign sz_qr_addr  = {1'b0, report_llid[8:0]};/
