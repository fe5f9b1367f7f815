# -----------------------------------------------------------------------------
# revb1024_reg_ctrl_first_refusal.sed : refusal counted when the first walk fails
# -----------------------------------------------------------------------------
s/^\( *ev_reg_refused   <= \)(walk_refuse & second_walk) | search_refuse;$/\1walk_refuse | search_refuse;/
