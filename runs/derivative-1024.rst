.. -----------------------------------------------------------------------------
.. derivative-1024.rst : the 1,024-LLID derivative
.. -----------------------------------------------------------------------------

==============================================
Run record: derivative with 1,024 LLIDs
==============================================

The derivative ``mpcp_dba_1024`` is the block with 1,024-word tables
(specification, section 19). Its runs are named llid_p0 and llid_t1 to
llid_t6. Each ran with ``make llid1024-gds`` or up to the global route with 8
threads, except where the text gives another count; a run that tried a
setting ran from a copy of the settings in a folder of its own. Slacks are the
flow's, from the sign-off extraction, at the slow corner with 5% OCV unless
the text says otherwise. Run llid_t6 is the one that ``make signoff-llid1024``
signed off.

First synthesis
===============

Synthesis of the patched RTL at 8.695 ns (``make llid1024-synth``) met its
own estimate and gave the netlist below, against revision A's.

=============================  ==============  ==============
Figure                         Revision A      Derivative
=============================  ==============  ==============
cells                          32,702          33,287
logic cells                    31,185          31,884
flip-flops                     4,608           4,690
standard-cell area             512,886 um2     521,147 um2
with scan flip-flops           579,900 um2     589,364 um2
=============================  ==============  ==============

The netlist is flat, so units are named only on their registers. The
placed registers by unit are: ``reg_ctrl`` 909, configuration units 1,023,
``resv_windows`` 786, ``gate_build`` 693, ``grant_alloc`` 399,
``rx_ingest`` 146, ``report_sizer`` 141, ``grant_merge`` 103,
``poll_sched`` 100 and ``mem_sched`` 36 (``doc/units_1024.png``). The
wider index added 82 flip-flops: 44 in ``reg_ctrl``, 33 in ``rx_ingest``,
which now holds the 32-bit arrival and timestamp, 3 in ``mem_sched`` and one
each in ``poll_sched`` and ``gate_build``.

Floorplan and trial
===================

llid_p0: a netlist of the released RTL with the 1,024-word macros behind
9-bit addresses, made before the patch, placed and routed globally in the
derivative's floorplan (a core of 3,931 sites by 382 rows, revision A's bands
with a receive channel of 210 um, open pin gaps). Setup +0.427 ns and hold
+0.030 ns at the global route, no gcell edge over capacity. The placer put
``resv_windows`` and ``grant_alloc`` east of the middle pair, ``gate_build``
in the east of the channel, and the configuration units and ``reg_ctrl``
in the first 250 um east of the pair, at 60% of its area. The bands route,
so the middle pair is not split.

llid_t1: the patched RTL, with the passage east of the pair held to 45% in
global placement and the roots at (1248, 720) um. At the global route, setup
+0.386 ns, hold +0.038 ns, 2 gcell edges over capacity by the router and none
by the congestion map. The map's hot spots were the halo strip east of
``u_sla`` and its north-east and south-east corners, where the wires of the
west units round the pair. Routed, setup was -0.468 ns; the repair took it to
+0.190 ns and the sizing to +0.275 ns. The clock check failed: the register
leaves spread 0.364 ns at the slow corner against 0.30 ns, with the receive
ingest's leaves at the west end of the channel the latest (3.12 ns), about
1,000 um from the roots.

llid_t2: llid_t1 with the grade's partial blockages at the north-east and
south-east corners of ``u_sla`` (60 um, 40%), 4 threads, to the global
route. One edge over capacity and setup +0.112 ns, 0.27 ns below llid_t1's.
Since the map had shown no edge over capacity without them, the corner
blockages were left out.

llid_t3: the grade's register tree (0.15 ns, ``sg13g2_buf_8``). A first
try with the roots at (1184, 720) um stopped in placement: the spare clock
gates beside the roots lay under the passage's blockage, and the detailed
placer refuses fixed cells under any blockage. With the roots back at
(1248, 720) um: sized setup +0.295 ns, hold +0.107 ns, register skew
0.285 ns. The floorplan check failed five items: the planned utilization
(the settings still gave revision A's 65.3%, against 70.7% measured), a
halo test that took cells abutting a halo for cells inside it, the
passage's blockage unknown to the corner-box item, the grid point in the
passage left without a cluster for the same reason as the spare gates, and
a cell 286.8 um from the nearest cluster.

llid_t4: the passage is held in global placement only and its blockage is
removed before the spares and the detailed placement; the floorplan check
measures the placed cells' share there instead (43.8%), spares.tcl lets a
cluster stand in a partial blockage, and the halo test allows for rounding.
Sized setup +0.231 ns, hold +0.112 ns, register skew 0.186 ns. One item
failed: a tie cell at the east core edge stood 254.9 um from a cluster,
because the last column of the grid (1,882 um) had no room for a cluster
32 um wide.

llid_t5: the grid's columns moved 80 um east to 125.4 um. Sized setup
+0.548 ns, hold +0.104 ns. 184 cells stood farther than 180 um from a
cluster, most of them the north pins' input buffers at the top of the north
pin gap, 190 um above the gap's grid row, and 15 at the east edge between two
grid rows. A cluster among the configuration units also took two core_clk
flip-flops where the check, on the moved cells, expected one on each clock.

llid_t6: the grid's rows listed (``spare_grid_rows``): two in each pin gap
(95 and 260 um, 1,195 and 1,370 um) and one in the channel, the middle band
and the logic band; nine columns at 209.25 um from 116 um, one in the middle
of the pin gaps and the last 107 um from the east edge; one spare clock gate
for each row; the roots at (1267, 720) um, midway between two columns. At
the global route, setup +0.566 ns, hold +0.071 ns, no edge over capacity.
Routed +0.268 ns before any repair; the repair added 192 cells on 385 nets.
Sized: setup +0.268 ns, hold +0.103 ns fast and +0.318 ns slow, register skew
0.176 ns. The floorplan, clock, cell and read-arc checks pass, and no cell
stands farther than 169.6 um from a cluster.

Paths by class
==============

The failing endpoints by class (``scripts/path_classes.tcl``) at the first
route of llid_t6 and at its end, each class with its worst slack up to 1 ns,
are listed below. No endpoint failed at either stage.

=================================  ===============  ===============
Class                              Routed, ns       Sized, ns
=================================  ===============  ===============
gating checks of the unit gates    +0.581           +0.357
SRAM inputs                        +0.268           +0.268
capture rows to logic              +0.381           +0.341
allocator and reserved windows     +0.493           +0.314
ports                              above 1          +0.894
other register paths               +0.636           +0.398
=================================  ===============  ===============

The worst path at both stages is an SRAM input path, as in revision A. The
sizing stage stops at 0.30 ns and makes paths above it smaller, which brought
the allocator and gating classes down towards it.

Figures
=======

The figures of run llid_t6 are listed below. The sign-off's are from ``make
signoff-llid1024``, the power split from ``make power-split`` and ``make
idle-power`` on its layout.

===========================================  ==========================================
Figure                                       Run llid_t6
===========================================  ==========================================
setup, func, slow corner                     +0.270 ns
hold, func, fast / slow corner               +0.104 / +0.318 ns
scan shift, setup / hold fast                +7.076 / +0.104 ns
SRAM lead, slow / fast                       1.090 / 0.418 ns
register skew, slow / fast                   0.176 / 0.079 ns
read arcs, wire and buffers (worst)          0.152 ns, ``u_queue_rpt``, 100.1 um
read arcs, longest reach                     136.1 um, ``u_sla``
read arcs, worst setup slack                 +1.252 ns, ``u_grant_hist``
sign-off ``power_mw``                        26.973 mW (goal at most 28.5): SRAMs 7.39,
                                             clock 5.63 mW
workload, standard cells / SRAMs             20.139 / 7.566 mW
clock network at the workload                5.740 mW, 28.5% of the standard cells
idle, standard cells / SRAMs                 2.280 / 0.006 mW
idle share of full load                      11.32%
cell area                                    661,430 um2
hold buffers                                 335, 3,039 um2, 0.46%
hold buffers on paths under 0.30 ns          0
gcell edges over capacity                    0
static drop, VDD / VSS                       0.163% / 0.110% of the supply
===========================================  ==========================================

The sign-off run with ``--record`` (``make signoff-llid1024-block
SIGNOFF_FLAGS=--record``) ended:

::

   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS mpcp_dba_1024: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its worst setup path runs from ``u_poll_sched.window[13]`` into
``u_queue_rpt``'s write data, and its worst hold path at the fast corner from
``cfg_hwdata[20]`` into the core half of the bridge. Coverage is 99.85% of
lines and 99.27% of branches, and the mutant draw caught 27 of 30 (90%) and
15 of 20 control mutants (75%). The project's own checks pass: floorplan
with the passage and the spare items, clocks, read arcs, scan shift of the
8 chains, the four-state run with a window of 3,000 core cycles, the idle
share, banned cells, hold buffers, and the equivalence of the placed and the
sized netlists with the patched RTL.

Clock nets of the released layouts
==================================

The derivative marks every net from the clock ports through buffers,
inverters and gate clock pins as a clock net. Traced the same way, the
released layouts hold these nets without ``USE CLOCK``:

=========================  ==========================================================
Design                     Nets without ``USE CLOCK``
=========================  ==========================================================
frozen, post-ECO           ``core_clk_sram_root_net13375``
revision A, revision B     ``core_clk_sram_root_net12351``
125 MHz grade              ``core_clk_sram_root_net12279``, ``core_clk_capture_root_net12280``
=========================  ==========================================================

Each is the net from a root buffer to the SRAM gate or the capture gate,
a few tens of micrometres at the roots. As signal nets they were routed
without the clock nets' layer range (Metal3 and up) and rules, and the power
split counts their switching in the signal share, not in the clock network's.
Their wires were extracted and timed as routed, so the sign-off's timing of
the released designs stands. The released layouts are not made again for
it.

What failed or went unchecked
=============================

- The first route of each run missed setup by up to 0.47 ns (llid_t1) before
  the repair, on the wider die's longer paths; llid_t6 routed with +0.268 ns.
  The listing by class needs extracted routes, so it was made on llid_t6's
  first route and end; llid_t1's route was not listed by class, and its
  layout was not kept.
- The passage's blockage serves global placement only, so later repairs
  may add cells there; the placed share is checked (43.3%), the routed one
  is not.
- The grade's corner blockages were judged on llid_t2 at 4 threads, which the
  release's 8 threads do not repeat.
- The address table refuses about 2 ONUs in 100,000 at full load at both
  sizes, at movers whose four places are all on the search path, though a
  free place lay within two moves; the rule is the released one.
- The bench's eight surviving mutants of the sign-off draw are those of the
  released design; each fails its probe on the derivative
  (``make llid1024-probes-selftest``).
