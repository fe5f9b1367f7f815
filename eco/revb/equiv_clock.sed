# equiv_clock.sed : the clock of revision B's two new flip-flops for the
# equivalence proof of the final netlist, edited on a copy. Each takes its
# clock from the spare gate of its band, whose enable is that of the cfg_regs
# clock gate ANDed with the condition under which the bit can change; the
# proof takes it from that gate's output _00364_ instead, so that both designs
# clock the bits from one gate. eco/revb/spare_gates.py shows on the final DEF
# that the edit is sound (each spare gate the same cell with the same clock
# and test enable, open only where the cfg_regs gate is, and shut only where
# the flip-flop's next value is its own) and that these lines touch nothing
# else.
/ spare_15_sdfrbp0 (/,/;/ s/\.CLK([^)]*)/.CLK(_00364_)/
/ spare_23_sdfrbp0 (/,/;/ s/\.CLK([^)]*)/.CLK(_00364_)/
