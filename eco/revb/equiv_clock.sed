# equiv_clock.sed : the clock of revision B's two new flip-flops for the
# equivalence proof of the final netlist, edited on a copy. Each takes its
# clock from the spare gate of its band, whose enable is that of the cfg_regs
# clock gate; the proof takes it from that gate's output _00364_ instead, so
# that both designs clock the bits from one gate. eco/revb/gate_twins.py
# shows on the final DEF that each spare gate is a twin of the cfg_regs gate
# (same cell, one enable net, clock and test enable from the same ports
# through buffers and inverters) and that these lines touch nothing else.
/ spare_15_sdfrbp0 (/,/;/ s/\.CLK([^)]*)/.CLK(_00364_)/
/ spare_23_sdfrbp0 (/,/;/ s/\.CLK([^)]*)/.CLK(_00364_)/
