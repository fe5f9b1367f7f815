# -----------------------------------------------------------------------------
# probe_ind_busy_stuck.sed : rtl/cfg_regs.sv, ind_busy stuck at 0
# -----------------------------------------------------------------------------
s/^    assign ind_busy    = ind_state != IND_IDLE;$/    assign ind_busy    = 1'b0;/
