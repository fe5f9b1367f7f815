# -----------------------------------------------------------------------------
# mpcp_dba.modes.toml : modes of the 115 MHz designs
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mpcp_dba.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mpcp_dba.shift.sdc"]
