.. -----------------------------------------------------------------------------
.. revision-b.rst : revision B of the compact derivative, a metal-only change
.. -----------------------------------------------------------------------------

=======================================================
Run record: revision B of the compact derivative
=======================================================

Revision B adds interrupt bit 6 REG_COMPLETED to ``IRQ_STATUS`` and
``IRQ_ENABLE`` and reads 0x4D50_0101 in ``ID`` (interface specification,
section 8.4). It is made from the routed and sized layout of revision A by a
change of Metal1, Via1, Metal2, Via2 and Metal3 alone (specification,
sections 16 and 17). In release 1.3 it is made again on the new base of
revision A, run compact_a7 (runs/power-recovery.rst): run compact_b3 built
it with ``make compact-b-layout`` and signed it off with ``make
signoff-compact-b``: the whole sign-off of
``signoff/mpcp_dba_compact_b.toml``, equivalence of its final netlist with
revision B's RTL, and the project's own checks. Release 1.2's revision B,
run compact_b1 on run compact_a1, is summed up at the end.

RTL and bench
=============

``eco/revb/rtl.patch`` widens ``irq_status``, ``irq_enable`` and the event
vector of ``cfg_regs`` to seven bits with ``ev_reg_completed`` as bit 6,
which also enters the ``irq`` term and, through ``irq_events`` and the
``irq`` comparison, the enable of the unit's clock gate. It raises ``ID`` to
0x4D50_0101 in ``cfg_ahb``. ``eco/revb/tb.patch`` adds the checks of bit 6
to the copy of the bench: set by a REGISTER_ACK that registers a pending
LLID and not by one that is dropped or refused, write-1 clear with an event
in the cycle of the clearing write, ``cfg_irq`` within five ``fabric_clk``
cycles with only bit 6 enabled and set, each reset alone in mid-traffic with
bit 6 set and an access in the first cycle after it, and ``ID``. make applies
both patches to a copy in ``build/revb/src``. ``make revb-bench-selftest``
runs the patched bench on revision A's RTL and on revision A's ``cfg_regs``
with only ``ID`` raised, and both fail where they must.

Change list
===========

The change list ``eco/revb/changes.txt`` gives each edit as ``disconnect
INSTANCE PIN`` or ``connect INSTANCE PIN NET``, with the names of revision
A's routed and sized DEF. It was mapped from the synthesized fan-in cones of
the changed registers of revision B's RTL onto the gates that revision A
already has for bits 0 to 5 and onto spare cells, and remapped for each new
base: the names that synthesis gives (``_07766_``, ``_08580_``, ``_11531_``
and the others) stayed, and the nets of buffers that placement and repair
add were found again by their loads (``net4182`` and ``net6638``, the read
selects of bits 0 to 5, kept their names; the reset leaves changed).

=============================  =========================================================
New function                   Spare cells
=============================  =========================================================
``irq_status[6]``              ``spare_15_sdfrbp0`` (core_clk), ``spare_15_inv0``,
                               ``spare_15_nand20``, ``spare_15_nand21``,
                               ``spare_15_inv2``, ``spare_15_nand22``
``irq_enable[6]``              ``spare_23_sdfrbp0`` (core_clk), ``spare_23_mux20``
``irq`` and the clock gate's   ``spare_23_a21oi0``, ``spare_23_inv0``, onto the ``D`` of
enable                         ``irq`` and one input of the enable's comparison
read data bit 6                ``spare_24_nand20``, ``spare_24_nand21``,
                               ``spare_24_nand22``, ``spare_24_nor20``, ``spare_24_inv0``
``ID`` bit 0 (fabric half)     ``spare_23_nor20``, ``spare_23_inv1``
clock of the two flip-flops    ``spare_cg_ls`` (band of ``spare_15``) and ``spare_cg_ln``
                               (band of ``spare_23``), enables moved from their
                               tie-low cells to ``_07771_``, the enable of the
                               ``cfg_regs`` clock gate beside them at the root
=============================  =========================================================

The two flip-flops take the core reset of ``cfg_regs`` from the leaf net of
its buffer tree nearest to them with room under the fanout limit of 8, as
``eco/revb/reset_leaves.py`` lists them (``net14248``, 5 loads, 17 um from
``spare_15``; ``net6308``, 6 loads, 80 um from ``spare_23``, whose two
nearer leaves drive 8). The apply stage disconnected 37 pins, connected 52,
created 15 nets and touched 37. It uses 19 of the 588 spare cells and 2 of
the 5 spare clock gates: 2 of the 56 flip-flops and 15 gates in clusters
``spare_15``, ``spare_23`` and ``spare_24`` among the configuration units.
The two flip-flops keep their scan connections and stay in chains of
``core_clk``. No cell is added, removed, moved or resized.

The new bits are clocked as revision B's RTL has them: by a gate whose
enable is that of the ``cfg_regs`` clock gate, so they run exactly when the
unit's gated clock runs, and the other spare flip-flops of the two bands
(12 and 11 more) run with them. In release 1.2 the two flip-flops sat on the
ungated ``core_clk`` tree, which cost their clock power in idle. The
enable's clock gating check at the two spare gates is timed by the sign-off
like that of the unit gate.

Routing
=======

The stages of ``eco/revb/layout.mk`` each save their result in
``build/compact_b``:

====================  ===========================================================
Stage                 Run compact_b3
====================  ===========================================================
``apply``             37 pins disconnected, 52 connected, 15 nets created,
                      37 nets touched
``cut``               171 wiring pieces removed from 10 nets, only on Metal1 to
                      Metal3, where a pin left the net
``branches``          35 branches with 79 pins and 14 taps on kept wiring;
                      40,734 nets held as special wiring, 202 blockages
``route_branches``    35 branches routed on Metal1 to Metal3, 0 violations,
                      0 unrouted
``splice``            35 branches merged; every touched net in one piece with
                      its pins
``final``             95,182 cells as in revision A, 0 router violations,
                      0 antenna nets, 0 unrouted nets
====================  ===========================================================

The branches add 3,543 um of wire (Metal2 1,486 um, Metal3 2,051 um,
Metal1 5 um) and 251 vias (Via1 65, Via2 186); the cut removed 270 um and
81 vias. The picture shows the touched nets over the cells of the
configuration area and the clock roots: revision A's wiring kept in grey,
the new branches by layer, and the spare cells used.

.. image:: ../doc/revb_changes.png

Run compact_b2, the same change on the base of run compact_a6, needed
four rounds of the stages before its branches routed clean, each with a
cause read from the router's report:

- 3 violations: a Metal2 piece under the minimum area on ``spare_15_lo``,
  where the cut had taken the Metal2 wire between a Via1 and a Via2 stacked
  at one point and left their two enclosures alone, and a sliver under the
  minimum width on ``spare_cg_ls_lo`` at the gate's enable pin. The cut now
  takes out a via whose metal on one layer meets only other vias once a
  neighbour went, and takes out whole a net of at most four kept pins whose
  wiring lies on Metal1 to Metal3 alone; the branch stage joins the parts
  again. A first form that took out every such net, the clusters' tie nets
  of some 30 pins among them, crowded the cluster with branches and left 7.
- 7 violations at the ``B1`` pin of ``spare_15_a21oi0``, which the event's
  branch could reach on Metal1 only, under a held Metal2 trunk of
  ``_12860_``; with ``spare_15_a21oi1`` in its place, the tie-low of the
  freed neighbour pin had to reach the same pin and failed alike. The next
  state of ``irq_status[6]`` is now built of ``spare_15_nand21``,
  ``spare_15_inv2`` and ``spare_15_nand22``, away from that pin, and the
  round routed 34 branches with no violation.
- A stage that failed after writing its database left it behind, and the
  next make took it as up to date; the Makefile now deletes a failed stage's
  output.

Revision A was then laid out again (run compact_a7, for the timing of the
spare flip-flops), the change list was remapped once more, and run
compact_b3 routed at the first attempt.

The router's wiring check of the merged layout (``detailed_route
-check_only`` in the final stage) found 163 faults in the first run of the
stages of release 1.2: each branch that joined kept wiring ended on the wire's end
extension, beside its centre line, which the check takes for no joint, so
the whole branch counted as loose. The branch stage now puts its taps on the
centre line of a kept wire, and the splice leaves out the part of a branch
that runs along a kept wire of its own layer, which left 2 and then 0
faults. Those runs are the check's failure on a bad input.

Figures
=======

The figures of revision B beside revision A's, from the sign-off runs
(``report.json`` of each) and the project's own checks:

=============================  ==================  ==================
Figure                         compact_a7          compact_b3
=============================  ==================  ==================
Setup, slow, functional        +0.2061 ns          +0.2064 ns
Hold, fast / slow, functional  +0.1218 / +0.3510   +0.1214 / +0.3510
Scan shift setup, slow         +6.7828 ns          +6.7461 ns
SRAM pin spread, slow / fast   0.031 / 0.026 ns    0.031 / 0.026 ns
SRAM lead, slow / fast         1.113 / 0.408 ns    1.113 / 0.408 ns
Static drop, VDD / VSS         0.49% / 0.21%       0.49% / 0.21%
Workload power, sign-off       24.367 mW           24.545 mW
Clock power, sign-off          4.870 mW            4.980 mW
Workload std. cells (power)    19.201 mW           19.383 mW
Idle std. cells (power run)    1.989 mW            1.990 mW
Idle power ratio               10.36%              10.26%
Cell area                      652,092 um2         652,092 um2
Hold buffers                   778, 1.08%          778, 1.08%
Wire length                    2,901,507 um        2,904,780 um
Vias                           321,230             321,400
Router violations, DRC, LVS    0, 0, clean         0, 0, clean
=============================  ==================  ==================

Against run compact_b1 of release 1.2, whose power run reads 21.697 mW at
the workload and 3.017 mW in idle (rebuilt from release 1.2's commit in a
work tree of its own), revision B has 10.7% less workload power and 34.0%
less idle power: both targets of the specification, section 17.1, are met.
Its workload power is 0.18 mW above revision A's, since the other spare
flip-flops of the two bands, 25 of them, and their subtrees now run with the
``cfg_regs`` clock.

The worst setup slack through the 37 touched nets at the slow corner is
1.713 ns, on ``u_cfg_cdc.cr_wdata_q[6]`` towards ``base_len_1g[15]`` of
``cfg_regs`` (``make compact-b-touched-slack``, report
``build/compact_b/final/touched_slack.rpt``); the new nets of the status bit
keep 3.875 ns, the read data's 2.804 ns and more, and the enable net
``_07771_`` of the clock gates 1.872 ns. Seven tie nets carry no timed path.
The worst path of the design, +0.206 ns, is one of revision A's.

Sign-off
========

The run of record, compact_b3, is ``make signoff-compact-b-block`` with
``--record``, which wrote revision B's rows of runs/signoff.csv:

::

   PASS  electrical   19 of 19 items passed, 174 s
   PASS  slack        39 of 39 items passed, 185 s
   PASS  equiv        6 of 6 items passed, 226 s
   PASS  constrained  19 of 19 items passed, 413 s
   PASS  frozen       13 of 13 items passed, 423 s
   PASS  rtl          6 of 6 items passed, 569 s
   PASS  ir           2 of 2 items passed, 633 s
   PASS  lvs          11 of 11 items passed, 767 s
   PASS  drc          3 of 3 items passed, 778 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mpcp_dba_compact_b: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check compared the final DEF with revision A's routed and sized
DEF of run compact_a7. Every held item and layer reports no change, so the
masks that differ are Metal1, Via1, Metal2, Via2 and Metal3 alone, on the
37 touched nets:

::

   base_layers 0 changes, ports 0 changes, pins 0 changes, pin_order 0 changes,
   outline 0 changes, layer/Via3 0 changes, layer/Metal4 0 changes,
   layer/Via4 0 changes, layer/Metal5 0 changes, layer/TopVia1 0 changes,
   layer/TopMetal1 0 changes, layer/TopVia2 0 changes, layer/TopMetal2 0 changes

The sign-off's ``equiv`` check compared the final netlist with the
synthesized revision B and its ``rtl`` check with revision B's RTL; both
passed.

The project's own proof with the equivalence tool, ``make compact-b-equiv``,
found no relation between the registers in four jobs of 900 to 1,800 s:
without and with the reset named, with the library's clock gates read as
enables and with copies of clock gates allowed. Its diagnosis named the
spare gates as registers without a partner: the reference has one
``cfg_regs`` clock gate, the final netlist that gate and two spare gates
with the same enable. The proof now runs on a copy of the netlist in which
the two new flip-flops take their clock from the ``cfg_regs`` gate's output
(``eco/revb/equiv_clock.sed``), and ``eco/revb/gate_twins.py`` shows on the
final DEF that the edit is sound: each spare gate is the same cell as the
``cfg_regs`` gate, its enable is on the same net, and its clock and test
enable come from the same ports through buffers and inverters, so its output
is the same clock. The check fails on revision A's layout, where the spare
gates' enables are on their tie-low nets (``revb-gate-twins-selftest``). The
proof then passed in 95 s:

::

   gate_twins: PASS 0 faults
   Verdict: EQUIVALENT (exit 0) ... registers free (not paired one to one),
            assuming inputs held at constants: scan_en=0, scan_mode=0

Every other own check passed:

::

   PASS  banned_cells     no instance of the 7 banned cells among 95,182 components
   PASS  hold_buffers     778 hold buffers (sg13g2_buf_2 778), 7,058.0 of 652,091.7 um2, 1.08% against 8%
   PASS  macros_unchanged die (0 0 1653.12 1277.64) as at the start, and the six SRAMs
   clock groups: PASS
   revb-apply-selftest: refused as it must
   revb-splice-selftest: refused as it must
   revb-gate-twins-selftest: failed as it must
   touched_slack: worst 1.713 ns through u_cfg_cdc.cr_wdata_q\[6\], 37 nets
   SCAN PASS 8 chains, 1302 shifts
   routed: XSIM PASS 1549 core and 674 fabric edges, no control output unknown
   idle_power: PASS ratio 10.26%, the limit is 15%

The scan shift runs on revision A's chain order, in which ``spare_15_sdfrbp0``
and ``spare_23_sdfrbp0`` stay; both shifted bit for bit with their new
``D``, reset and clock.

Release 1.2: run compact_b1
===========================

In release 1.2 revision B was made on run compact_a1 with the two new
flip-flops on the ungated ``core_clk`` tree and the status bit's next state
on ``spare_15_a21oi0`` and ``spare_15_inv1``; its first sign-off failed the
fanout limit on the reset leaf ``net6439`` (10 loads), and the run of record
took the reset from two other leaves. It gave SIGNOFF PASS with setup
+0.373 ns, hold +0.096 ns at the fast corner, 26.945 mW of workload power
and an idle ratio of 13.91%, and ``make compact-b-equiv`` proved its final
netlist equal to revision B's RTL. It stays buildable from release 1.2's
commit (README, section Releases).
