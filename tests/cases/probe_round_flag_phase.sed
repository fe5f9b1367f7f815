# -----------------------------------------------------------------------------
# probe_round_flag_phase.sed : rtl/poll_sched.sv, round flag judged at phases 1 to 3
# -----------------------------------------------------------------------------
s/^\( *end else if (claim_frame && phase \)== \(PHASE_0 && visit_reads && rs_rdata\[RS_REGISTERED\]) begin\)$/\1!= \2/
