# -----------------------------------------------------------------------------
# changes.txt : revision B connections on revision A's spare cells
# -----------------------------------------------------------------------------
# One edit a line: "disconnect INSTANCE PIN" or "connect INSTANCE PIN NET".
# Names as in revision A's routed and sized DEF. Nets named revb_* are new. The logic
# follows the synthesized fan-in cones of revision B's changed registers, on
# the gates that revision A already has for bits 0 to 5. A flip-flop taken
# keeps its output net (spare_NN_qM), which carries the scan chain on.

# Both flip-flops take the core reset of cfg_regs from the leaf net of its
# buffer tree nearest to them that has room under the fanout limit of 8
# (eco/revb/reset_leaves.py): net6164 (6 loads, the nearest 34 um from
# spare_15) and net6304 (7 loads, 83 um from spare_23). The two leaves
# nearest to spare_23, net6219 and net6232, already drive 8.

# The spare clock gates of the two flip-flops' bands, spare_cg_ls (spare_15)
# and spare_cg_ln (spare_23), take the enable of the cfg_regs clock gate,
# _10035_, ANDed with the condition under which the new bit can change, in
# place of their tie-low cells. Each bit is then clocked only in a cycle in
# which the RTL's gated clock of cfg_regs runs and the bit may take a new
# value; in every other cycle of that clock its next value is its own, so the
# register holds what the RTL gives it, and the other spare flip-flops of the
# band stay dark. The AND gates are built in spare_15, beside the two
# conditions, from the inverted enable and NOR gates of the cluster's top
# row, which leave its AND-OR-invert gates and their tie-low wiring as they
# are:
#   status gate = _10035_ & (status write | ev_reg_completed)
#               = ~(~_10035_ | ~(status write | ev_reg_completed))
#   enable gate = _10035_ & enable write = ~(~_10035_ | ~_09905_)
disconnect spare_15_inv1 A
connect    spare_15_inv1 A _10035_
connect    spare_15_inv1 Y revb_unit_enable_n
disconnect spare_15_nor21 A
disconnect spare_15_nor21 B
connect    spare_15_nor21 A revb_status_write
connect    spare_15_nor21 B u_reg_ctrl.ev_reg_completed
connect    spare_15_nor21 Y revb_status_idle
disconnect spare_15_nor22 A
disconnect spare_15_nor22 B
connect    spare_15_nor22 A revb_unit_enable_n
connect    spare_15_nor22 B revb_status_idle
connect    spare_15_nor22 Y revb_status_gate
disconnect spare_15_inv3 A
connect    spare_15_inv3 A _09905_
connect    spare_15_inv3 Y revb_enable_write_n
disconnect spare_15_nor20 A
disconnect spare_15_nor20 B
connect    spare_15_nor20 A revb_unit_enable_n
connect    spare_15_nor20 B revb_enable_write_n
connect    spare_15_nor20 Y revb_enable_gate
disconnect spare_cg_ls GATE
connect    spare_cg_ls GATE revb_status_gate
disconnect spare_cg_ln GATE
connect    spare_cg_ln GATE revb_enable_gate

# irq_status[6] on spare_15's core_clk flip-flop
#   next = (irq_status[6] & ~(status write & cr_wdata[6])) | ev_reg_completed
#        = ~(~(irq_status[6] & keep) & ~ev_reg_completed)
#   _13308_ is the inverted status write of bits 0 to 5. The OR is built of
#   NAND gates and an inverter, not of the cluster's AND-OR-invert gates: on
#   an earlier base a Metal2 trunk ran over the B1 pin of spare_15_a21oi0,
#   and the branch router found no way into it, neither for the event nor
#   for the pin's tie-low once its neighbour spare_15_a21oi1 was taken.
disconnect spare_15_inv0 A
connect    spare_15_inv0 A _13308_
connect    spare_15_inv0 Y revb_status_write
disconnect spare_15_nand20 A
disconnect spare_15_nand20 B
connect    spare_15_nand20 A revb_status_write
connect    spare_15_nand20 B u_cfg_cdc.cr_wdata_q\[6\]
connect    spare_15_nand20 Y revb_status_keep
disconnect spare_15_nand21 A
disconnect spare_15_nand21 B
connect    spare_15_nand21 A spare_15_q0
connect    spare_15_nand21 B revb_status_keep
connect    spare_15_nand21 Y revb_status_held_n
disconnect spare_15_inv2 A
connect    spare_15_inv2 A u_reg_ctrl.ev_reg_completed
connect    spare_15_inv2 Y revb_status_event_n
disconnect spare_15_nand22 A
disconnect spare_15_nand22 B
connect    spare_15_nand22 A revb_status_held_n
connect    spare_15_nand22 B revb_status_event_n
connect    spare_15_nand22 Y revb_status_next
disconnect spare_15_sdfrbp0 D
disconnect spare_15_sdfrbp0 RESET_B
connect    spare_15_sdfrbp0 D revb_status_next
connect    spare_15_sdfrbp0 RESET_B net6164

# irq_enable[6] on spare_23's core_clk flip-flop
#   next = enable write ? cr_wdata[6] : irq_enable[6], _09905_ the enable write
#   The multiplexer selects on the inverted enable write of the spare gate's
#   enable, revb_enable_write_n, so that _09905_ takes one new load and stays
#   within the fanout limit of 8.
disconnect spare_23_mux20 A0
disconnect spare_23_mux20 A1
disconnect spare_23_mux20 S
connect    spare_23_mux20 A0 u_cfg_cdc.cr_wdata_q\[6\]
connect    spare_23_mux20 A1 spare_23_q0
connect    spare_23_mux20 S revb_enable_write_n
connect    spare_23_mux20 X revb_enable_next
disconnect spare_23_sdfrbp0 D
disconnect spare_23_sdfrbp0 RESET_B
connect    spare_23_sdfrbp0 D revb_enable_next
connect    spare_23_sdfrbp0 RESET_B net6304

# irq and the clock gate's enable: _09998_ is the OR of bits 0 to 5, which
# feeds the irq flip-flop and the comparison with irq in the enable (_37953_)
disconnect spare_23_a21oi0 A1
disconnect spare_23_a21oi0 A2
disconnect spare_23_a21oi0 B1
connect    spare_23_a21oi0 A1 spare_15_q0
connect    spare_23_a21oi0 A2 spare_23_q0
connect    spare_23_a21oi0 B1 _09998_
connect    spare_23_a21oi0 Y revb_irq_next_n
disconnect spare_23_inv0 A
connect    spare_23_inv0 A revb_irq_next_n
connect    spare_23_inv0 Y revb_irq_next
disconnect u_cfg_regs.irq$_DFF_PP0_ D
connect    u_cfg_regs.irq$_DFF_PP0_ D revb_irq_next
disconnect _37953_ B
connect    _37953_ B revb_irq_next

# Bit 6 of the read data: the status and enable read selects of bits 0 to 5
# (net7430, net4311) with the new bits, ORed into input A of the read
# multiplexer's last stage, the four-input NOR _38940_
disconnect spare_24_nand20 A
disconnect spare_24_nand20 B
connect    spare_24_nand20 A net7430
connect    spare_24_nand20 B spare_15_q0
connect    spare_24_nand20 Y revb_read_status_n
disconnect spare_24_nand21 A
disconnect spare_24_nand21 B
connect    spare_24_nand21 A net4311
connect    spare_24_nand21 B spare_23_q0
connect    spare_24_nand21 Y revb_read_enable_n
disconnect spare_24_nand22 A
disconnect spare_24_nand22 B
connect    spare_24_nand22 A revb_read_status_n
connect    spare_24_nand22 B revb_read_enable_n
connect    spare_24_nand22 Y revb_read_bit
disconnect spare_24_nor20 A
disconnect spare_24_nor20 B
connect    spare_24_nor20 A _10978_
connect    spare_24_nor20 B revb_read_bit
connect    spare_24_nor20 Y revb_read_n
disconnect spare_24_inv0 A
connect    spare_24_inv0 A revb_read_n
connect    spare_24_inv0 Y revb_read
disconnect _38940_ A
connect    _38940_ A revb_read

# ID bit 0 in the fabric half: _10540_ selects the ID word, as for bit 8,
# which it reaches through the buffer rebuffer14529 (net13308)
disconnect spare_23_nor20 A
disconnect spare_23_nor20 B
connect    spare_23_nor20 A _27918_
connect    spare_23_nor20 B _10540_
connect    spare_23_nor20 Y revb_id_bit_n
disconnect spare_23_inv1 A
connect    spare_23_inv1 A revb_id_bit_n
connect    spare_23_inv1 Y revb_id_bit
disconnect u_cfg_ahb.hrdata_q\[0\]$_DFF_PN0_ D
connect    u_cfg_ahb.hrdata_q\[0\]$_DFF_PN0_ D revb_id_bit
