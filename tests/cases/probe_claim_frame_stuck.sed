# -----------------------------------------------------------------------------
# probe_claim_frame_stuck.sed : rtl/poll_sched.sv, claim_frame of the round flag stuck at 1
# -----------------------------------------------------------------------------
s/^\( *end else if (\)claim_frame\( && phase == PHASE_0 && visit_reads && rs_rdata\[RS_REGISTERED\]) begin\)$/\11'b1\2/
