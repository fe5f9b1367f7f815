# -----------------------------------------------------------------------------
# revb1024_reg_ctrl_restart.sed : a failed walk refused at once, as in revision A
# -----------------------------------------------------------------------------
s/^\( *state_next = \)second_walk ? ST_IDLE : ST_RESTART;$/\1ST_IDLE;/
s/^\( *ev_reg_refused   <= \)(walk_refuse & second_walk) | search_refuse;$/\1walk_refuse | search_refuse;/
