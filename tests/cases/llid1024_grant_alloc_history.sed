# -----------------------------------------------------------------------------
# llid1024_grant_alloc_history.sed : grant history address bit 9 at 0
# -----------------------------------------------------------------------------
s/^\( *\)assign al_gh_addr  = place_llid;$/\1assign al_gh_addr  = {1'b0, place_llid[8:0]};/
