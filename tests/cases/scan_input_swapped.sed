# -----------------------------------------------------------------------------
# scan_input_swapped.sed : netlist edit that feeds chain 3 from scan_in[2]
# -----------------------------------------------------------------------------
# The port buffer of scan_in[3] reads scan_in[2] instead, so chain 3 shifts
# the pattern of chain 2 and the shift check must fail there.
s/\.A(scan_in\[3\])/.A(scan_in[2])/
