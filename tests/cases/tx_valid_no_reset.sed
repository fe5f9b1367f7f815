# -----------------------------------------------------------------------------
# tx_valid_no_reset.sed : RTL edit that takes the reset off tx_valid
# -----------------------------------------------------------------------------
# The transmit valid register keeps its clocked update but loses its reset
# value, so it starts unknown and stays so while nothing is sent.
/^ *tx_valid <= 1'b0;$/d
