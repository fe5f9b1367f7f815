# -----------------------------------------------------------------------------
# revb1024_reg_ctrl_head_hashes.sed : second walk from the queue head's hashes
# -----------------------------------------------------------------------------
s/^\( *mover_h0    <= \)held_h0;$/\1head_h0;/
s/^\( *mover_h1    <= \)held_h1;$/\1head_h1;/
s/^\( *aw_addr_q <= \)held_h0;$/\1head_h0;/
