# -----------------------------------------------------------------------------
# equiv_swapped_outputs.sed : netlist edit that swaps two output drivers
# -----------------------------------------------------------------------------
# The port buffers of tx_valid and rx_ready change places, which the
# equivalence check must find.
s/\.X(tx_valid)/.X(swapped_output)/
s/\.X(rx_ready)/.X(tx_valid)/
s/\.X(swapped_output)/.X(rx_ready)/
