# -----------------------------------------------------------------------------
# views_sdc_helper.sdc : a view SDC that still sources the mode's constraints
# -----------------------------------------------------------------------------

source constraints/mpcp_dba.func.sdc

set_false_path -hold -to [get_pins {u_gate_build.missing_q/D}]
