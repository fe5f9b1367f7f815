# -----------------------------------------------------------------------------
# revb1024_reg_ctrl_restart_path.sed : second walk starts on the first walk's path
# -----------------------------------------------------------------------------
/^ *ST_RESTART: begin$/,/^ *end$/{/^ *walk_length <= '0;$/d}
