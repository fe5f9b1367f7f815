# -----------------------------------------------------------------------------
# clock_gates_open.sed : netlist edit that holds every clock gate open
# -----------------------------------------------------------------------------
# Each clock gate cell gets a constant enable, so nothing is gated in the
# idle run and the idle power check must fail on the ratio.
/^ *sg13g2_slgcp_1 /,/;/s/\.GATE([^)]*)/.GATE(1'b1)/
