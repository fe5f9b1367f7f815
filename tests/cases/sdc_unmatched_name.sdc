# -----------------------------------------------------------------------------
# sdc_unmatched_name.sdc : a false path whose port does not exist
# -----------------------------------------------------------------------------

source constraints/mpcp_dba.func.sdc

# A misspelt port name, as left behind by a renamed bus.
set_false_path -setup -to [get_ports tx_dat[*]]
