# -----------------------------------------------------------------------------
# llid1024_poll_sched_history.sed : poll's grant history address bit 9 at 0
# -----------------------------------------------------------------------------
s/^\( *\)assign poll_gh_addr  = index;$/\1assign poll_gh_addr  = {1'b0, index[8:0]};/
