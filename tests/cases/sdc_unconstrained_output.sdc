# -----------------------------------------------------------------------------
# sdc_unconstrained_output.sdc : tx_valid left without an output delay
# -----------------------------------------------------------------------------

source constraints/mpcp_dba.func.sdc

unset_output_delay -clock core_clk [get_ports tx_valid]
