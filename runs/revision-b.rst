.. -----------------------------------------------------------------------------
.. revision-b.rst : revision B of the compact derivative, a metal-only change
.. -----------------------------------------------------------------------------

=======================================================
Run record: revision B of the compact derivative
=======================================================

Revision B adds interrupt bit 6 REG_COMPLETED to ``IRQ_STATUS`` and
``IRQ_ENABLE`` and reads 0x4D50_0101 in ``ID`` (interface specification,
section 8.4). It is made from the routed layout of revision A (run
compact_a1, runs/revision-a.rst) by a change of Metal1, Via1, Metal2, Via2
and Metal3 alone (specification, section 16). Run compact_b1 built it with
``make compact-b-layout`` and signed it off with ``make signoff-compact-b``:
the whole sign-off of ``signoff/mpcp_dba_compact_b.toml``, equivalence of
its final netlist with revision B's RTL, and the project's own checks.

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
A's routed DEF. It was mapped from the synthesized fan-in cones of the
changed registers of revision B's RTL onto the gates that revision A already
has for bits 0 to 5 and onto spare cells:

=============================  =========================================================
New function                   Spare cells
=============================  =========================================================
``irq_status[6]``              ``spare_15_sdfrbp0`` (core_clk), ``spare_15_inv0``,
                               ``spare_15_nand20``, ``spare_15_a21oi0``, ``spare_15_inv1``
``irq_enable[6]``              ``spare_23_sdfrbp0`` (core_clk), ``spare_23_mux20``
``irq`` and the clock gate's   ``spare_23_a21oi0``, ``spare_23_inv0``, onto the ``D`` of
enable                         ``irq`` and one input of the enable's comparison
read data bit 6                ``spare_24_nand20``, ``spare_24_nand21``,
                               ``spare_24_nand22``, ``spare_24_nor20``, ``spare_24_inv0``
``ID`` bit 0 (fabric half)     ``spare_23_nor20``, ``spare_23_inv1``
=============================  =========================================================

The apply stage disconnected 34 pins, connected 48, created 14 nets and
touched 33. It uses 16 of the 588 spare cells: 2 of the 56 flip-flops and 14
of the 476 gates, in clusters ``spare_15``, ``spare_23`` and ``spare_24``
among the configuration units; 572 are left, 25 clusters untouched. The two
flip-flops keep their scan connections, take the core reset net in place of
the tie-high and their new ``D``, and stay in chains of ``core_clk``. No
cell is added, removed, moved or resized.

The two new flip-flops sit on the ungated ``core_clk`` tree, while
revision B's RTL puts bit 6 behind the gated clock of ``cfg_regs``. Their
next-state logic holds the bit whenever there is no write and no event, and
the gate is open in every cycle with a write or an event, so the two agree;
equivalence below proves it for the whole netlist.

Routing
=======

The stages of ``eco/revb/layout.mk`` each save their result in
``build/compact_b``:

====================  ===========================================================
Stage                 Run compact_b1
====================  ===========================================================
``apply``             34 pins disconnected, 48 connected, 14 nets created,
                      33 nets touched
``cut``               139 wiring pieces removed from 8 nets, only on Metal1 to
                      Metal3, where a pin left the net
``branches``          31 branches with 69 pins and 12 taps on kept wiring;
                      39,749 nets held as special wiring, 190 blockages
``route_branches``    31 branches routed on Metal1 to Metal3, 0 violations,
                      0 unrouted
``splice``            31 branches merged; every touched net in one piece with
                      its pins
``final``             93,095 cells as in revision A, 0 router violations,
                      0 antenna nets, 0 unrouted nets
====================  ===========================================================

The branches add 3,394 um of wire (Metal2 1,492 um, Metal3 1,900 um,
Metal1 3 um) and 234 vias (Via1 50, Via2 184); the cut removed 299 um and
56 vias. The picture shows the touched nets over the cells of the
configuration area: revision A's wiring kept in grey, the new branches by
layer, and the spare cells used.

.. image:: ../doc/revb_changes.png

The router's wiring check of the merged layout (``detailed_route
-check_only`` in the final stage) found 163 faults in the first run of the
stages: each branch that joined kept wiring ended on the wire's end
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
Figure                         compact_a1          compact_b1
=============================  ==================  ==================
Setup, slow, functional        +0.3729 ns          +0.3729 ns
Hold, fast / slow, functional  +0.0958 / +0.3085   +0.0958 / +0.3085
Scan shift setup, slow         +6.8754 ns          +6.8531 ns
SRAM pin spread, slow / fast   0.018 / 0.016 ns    0.018 / 0.016 ns
SRAM lead, slow / fast         1.033 / 0.444 ns    1.033 / 0.444 ns
Static drop, VDD / VSS         1.00% / 0.18%       1.00% / 0.18%
Workload power                 26.944 mW           26.945 mW
Clock power                    7.077 mW            7.078 mW
Idle power ratio               13.91%              13.91%
Cell area                      654,490 um2         654,490 um2
Hold buffers                   271, 0.38%          271, 0.38%
Wire length                    2,890,242 um        2,893,337 um
Vias                           312,731             312,909
Router violations, DRC, LVS    0, 0, clean         0, 0, clean
=============================  ==================  ==================

The worst functional paths are those of revision A. In shift mode the worst
setup path of revision B ends at ``u_cfg_ahb.hrdata_q[0]``, the read data
bit that now takes ``ID`` bit 0 through ``spare_23_nor20`` and
``spare_23_inv1`` from about 100 um away (+6.853 ns, against +6.875 ns for
revision A's worst, ``u_cfg_cdc.req_wdata_q[12]`` to
``u_cfg_cdc.cr_wdata_q[12]``). The wire grows by 3,095 um and the vias by
178, of 2.89 m and 312,731.

Sign-off
========

The first sign-off run of the layout failed one class:

::

   FAIL  electrical   13 of 19 items passed, 284 s
     fail fanout/func/slow_1p08V_125C: 1 pins over; worst rebuffer6439/X 10 (at most 8)

The change list had put both new flip-flops' resets on ``net6439``, the leaf
of the core reset tree nearest to them, which already drove 8 loads. They
now take the reset from two other leaves of the same tree with room under
the limit (``net6366``, 6 loads, and ``net6331``, 4 loads), and the stages
were run again from the apply stage. The run of record, compact_b1, is
``make signoff-compact-b`` with ``--record``, which wrote revision B's rows
of runs/signoff.csv:

::

   PASS  electrical   19 of 19 items passed, 186 s
   PASS  slack        39 of 39 items passed, 192 s
   PASS  equiv        6 of 6 items passed, 310 s
   PASS  frozen       13 of 13 items passed, 521 s
   PASS  rtl          6 of 6 items passed, 766 s
   PASS  ir           2 of 2 items passed, 770 s
   PASS  lvs          11 of 11 items passed, 1202 s
   PASS  drc          3 of 3 items passed, 1273 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mpcp_dba_compact_b: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check compared the final DEF with revision A's routed DEF. Every
held item and layer reports no change, so the masks that differ are Metal1,
Via1, Metal2, Via2 and Metal3 alone, on the 33 touched nets:

::

   base_layers 0 changes, ports 0 changes, pins 0 changes, pin_order 0 changes,
   outline 0 changes, layer/Via3 0 changes, layer/Metal4 0 changes,
   layer/Via4 0 changes, layer/Metal5 0 changes, layer/TopVia1 0 changes,
   layer/TopMetal1 0 changes, layer/TopVia2 0 changes, layer/TopMetal2 0 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 33

The sign-off's ``equiv`` check compared the final netlist with the
synthesized revision B and its ``rtl`` check with revision B's RTL; both
passed. ``make compact-b-equiv`` proved the final netlist equal to revision
B's RTL with the equivalence tool as well, and ``make
compact-b-equiv-selftest`` found revision A's routed netlist different from
revision B's RTL, at ``cfg_hrdata[0]``:

::

   Verdict: EQUIVALENT (exit 0) ... registers free (not paired one to one),
            assuming inputs held at constants: scan_en=0, scan_mode=0
   Found difference for PO: cfg_hrdata[0] (index 0)
   equiv: the edited netlist differs, as it must

Every own check passed:

::

   PASS  banned_cells     no instance of the 7 banned cells among 93,095 components
   PASS  hold_buffers     271 hold buffers, 2,491.2 of 654,490.4 um2, 0.38% against 8%
   PASS  macros_unchanged die (0 0 1653.12 1277.64) as at the start, and the six SRAMs
   clock groups: PASS
   revb-apply-selftest: refused as it must
   revb-splice-selftest: refused as it must
   SCAN PASS 8 chains, 1302 shifts
   routed: XSIM PASS 1549 core and 674 fabric edges, no control output unknown
   idle_power: PASS ratio 13.91%, the limit is 15%

The scan shift runs on revision A's chain order, in which ``spare_15_sdfrbp0``
and ``spare_23_sdfrbp0`` stay; both shifted bit for bit with their new
``D`` and reset. The kit's extra DRC rules were run once on the GDS of
revisions A and B (runs/extra-drc.rst).
