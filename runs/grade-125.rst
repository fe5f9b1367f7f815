.. -----------------------------------------------------------------------------
.. grade-125.rst : the 125 MHz grade of the compact derivative
.. -----------------------------------------------------------------------------

=========================================================
Run record: 125 MHz grade of the compact derivative
=========================================================

The grade ``mpcp_dba_compact_125`` is revision A of the compact derivative
closed at a core clock of 8.000 ns in revision A's die slot (specification,
section 18). Its runs are named compact_g1 to compact_g7. Each was made with
``make compact-125-size`` or ``make compact-125-global_route`` with 8
threads, except where the text gives another count; runs that changed a
setting on trial ran from a copy of the settings in a folder of their own.
Slacks are the flow's, from the sign-off extraction, at the slow corner with
5% OCV unless the text says otherwise. The last run, compact_g7, is the one
that ``make signoff-compact-125`` signed off.

Starting listing
================

Run compact_a7's sized layout, timed with the 8.000 ns clock
(``make compact-125-listing``, ``scripts/path_classes.tcl``), fails at 218
endpoints. Each endpoint is counted in the class of its worst path.

================================  =====  ==========  ==========
Class                             Count  Worst ns    TNS ns
================================  =====  ==========  ==========
gating checks of the unit gates   3      -0.406      -0.913
SRAM inputs                       33     -0.489      -9.083
capture rows to logic             33     -0.311      -4.158
allocator and reserved windows    127    -0.388      -19.620
ports                             6      -0.324      -1.434
other register paths              16     -0.360      -2.595
all                               218    -0.489      -37.803
================================  =====  ==========  ==========

The worst paths of the classes are listed in the specification, section
18.2. Two findings of the listing changed the plan. The worst path of
revision A at 115 MHz, +0.206 ns and -0.489 ns here, is a write path into
``u_queue_rpt``'s data from a configuration register through the sizer's
overhead sum, which sizes could not shorten; that is why the sizing stage
left revision A under its 0.30 ns stop, and only a netlist synthesized for a
shorter clock lifts it. The SRAM-to-capture arc of ``u_reg_state`` bit 0 had
0.040 ns, not about 2 ns: its capture row stood at the end of a 0.40 pF
route with a slew of 1.25 ns. The SRAM read access at the slow corner is
6.75 ns, so a capture lead of 0.5 ns leaves that arc about 1 ns less its
route.

What of this would lift revision A, which is not laid out again: its worst
path gains only from a netlist synthesized for a shorter clock, and its 7
gcell edges above capacity stand at the same macro corners as the grade's
first runs with revision A's settings (14 to 19 edges), which the partial
blockages at the corners and the move of the roots' cluster brought to 5 in
run compact_g7.

Attempts
========

compact_g1: synthesis for 8.000 ns, revision A's settings
---------------------------------------------------------

The netlist for 8.000 ns has 33,321 cells and 518,595 um2 of standard cells,
against 32,702 and 512,886 um2 at 8.695 ns, and synthesis meets its own
estimate with 0.03 ns. After the tree the worst setup slack was +0.380 ns.
Global routing stopped the run with 14 gcell edges above their adjusted
capacity against the flow's limit of 10: at the north-east corner of
``u_sla`` (x 878 to 893 um, y 583 to 626 um), at the north mouth of the
channel between the middle pair (x 425 to 461 um) and at the north-west
corner of ``u_reg_state`` beside the core edge.

In a copy with the limit raised (compact_g1x) the layout routed to the sized
stage with +0.099 ns of setup and 16 edges at the last global route. Its
registers' skew at the slow corner was 0.488 ns, over the clock check's
0.30 ns.

compact_g2: roots 48 um further east
------------------------------------

The roots' cluster at (960, 495) um stands in the corridor east of
``u_sla``, and the edges north of it carried its enable and clock nets. With
the roots at (1008, 495) um the global routes counted 5, 4 and 10 edges, the
last after the repair on the routes, and three of them lay just north of the
new cluster (x 986 um). The sized stage had +0.238 ns, but the registers'
skew was 0.327 ns: the poll scheduler's leaves in the receive channel (x 520
to 730 um, y 317 to 351 um) arrived at 2.91 ns, behind routes bent round
the crowded channel.

A trial of routability-driven global placement on compact_g1 (compact_g2r)
ended at 19 edges and was not taken further.

compact_g3: gate pitch, capture lead and register tree
------------------------------------------------------

The unit gates were set at 19.2 um in place of 9.6 um, the capture rows were
given their own root and a lead of 0.5 ns, and the register tree was built
to 0.15 ns of slew with sg13g2_buf_8 among its cells. The skew fell to
0.167 ns and the sized stage had +0.295 ns, with capture leads of 0.595 and
0.250 ns. Global routing counted 18, 8 and 18 edges, now also at both west
corners of ``u_reg_state`` (x 0 to 14 um).

compact_g4: partial blockages at five macro corners
---------------------------------------------------

Cells within 40 um (60 um north-east of ``u_sla``) of the five corners were
held to 40% of the area. Global routing counted 10, 6 and 8 edges, and the
sized stage had +0.260 ns, hold +0.109 ns at the fast corner and a skew of
0.184 ns. The same settings with the tree of release 1.3 (compact_g4t) had a
register latency of 3.15 ns and a skew of 0.326 ns, which settled the tree.

The sign-off of compact_g4 failed on two items:

::

    FAIL  clocks  fail port_skew/func/slow_1p08V_125C/core_clk: 0.51918 ns (at most 0.5),
          u_grant_hist.rdata[1]$_DFF_P_/CLK at 1.965, mean 2.484; 6 of 899 port registers over
    FAIL  goals   fail die_area_um2: 2.1233e+06 (at most 2.12e+06)

Six chains started or ended on capture rows, which are port registers of
``scan_in`` and ``scan_out`` and now lead by 0.52 ns. The floorplan had sized
the core from the larger netlist, 2,123,262 um2, and the floorplan check
could not read the partial blockages. Its power was 27.547 mW.

compact_g5: chain ends off the capture rows
-------------------------------------------

The stitching moved the nearest other flip-flop to each chain end that was
a capture row. Global routing counted 7, 6 and 10 edges. A trial that left
setup to the repair after routing instead of repairing it on the global
routes (compact_g5r) ended at 13 edges and was dropped.

compact_g6 and compact_g7: revision A's die slot
------------------------------------------------

compact_g6 (5 threads, to global route) fixed the core at revision A's 3,402
sites by 332 rows: 4, 3 and 5 edges, but the pin placer put 241 of the 433
pins elsewhere than in revision A. Two trials with denser blockages (80 um at
25% north-east of ``u_sla``, and all five at 25%) gave 4 and 8 edges and were
not taken. compact_g7 copies every pin from revision A's floorplan. Its
global routes counted 8, 5 and 5 edges, and its routed and sized layout
signed off:

::

    SIGNOFF PASS mpcp_dba_compact_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... die_area_um2=2.1121e+06 ... power_mw=27.622 period_ns=8 setup_slack_ns=0.27793 hold_slack_ns=0.10839

The five edges above capacity lie at the north-east corner of ``u_sla``
(x 878 to 893 um, y 590 to 612 um, two edges) and at the north mouth of the
channel between the middle pair (x 425 to 468 um, y 583 to 590 um, three),
each by one track.

Before and after
================

The class table of the grade (run compact_g7, ``make compact-125-listing``)
has no failing endpoint. The worst slack of each class is listed against
run compact_a7's layout at 8.000 ns.

================================  ==================  ===================
Class, worst slack                compact_a7 at 8 ns  compact_g7
================================  ==================  ===================
gating checks of the unit gates   -0.406 (3 failing)  +0.353
SRAM inputs                       -0.489 (33)         +0.278
SRAM to capture rows              +0.040              +0.377
capture rows to logic             -0.311 (33)         +0.35 (paths from
                                                      the capture rows)
allocator and reserved windows    -0.388 (127)        +0.329
ports                             -0.324 (6)          +0.540
other register paths              -0.360 (16)         +0.326
all                               -0.489 (218)        +0.278
================================  ==================  ===================

The figures of the two layouts are listed below. Powers come from the
project's power run at each design's own clock (``make idle-power``, typical
corner) and ``make power-split``.

=========================================  ======================  ======================
Figure                                     compact_a7 (8.695 ns)   compact_g7 (8.000 ns)
=========================================  ======================  ======================
setup, slow / fast corner                  +0.206 / +3.142 ns      +0.278 / +2.599 ns
hold, slow / fast corner                   +0.351 / +0.122 ns      +0.339 / +0.108 ns
sign-off setup / hold                      +0.206 / +0.122 ns      +0.278 / +0.108 ns
SRAM lead, slow / fast                     1.113 / 0.408 ns        1.077 / 0.417 ns
capture lead, slow / fast                  0.017 / 0.023 ns        0.536 / 0.223 ns
register skew, slow                        0.251 ns                0.238 ns
worst gating check of a unit gate          +0.289 ns               +0.353 ns
workload standard-cell power               19.201 mW               21.993 mW
of which clock network                     4.985 mW                6.559 mW
idle standard-cell power                   1.989 mW                2.363 mW
of which clock network                     0.630 mW                0.849 mW
idle share of full load                    10.36%                  10.75%
sign-off ``power_mw``                      24.37 mW                27.62 mW
cell area                                  652,092 um2             667,260 um2
hold buffers                               778, 1.08%              1,195, 1.62%
gcell edges above capacity                 7                       5
=========================================  ======================  ======================

No unit gate was moved, so the table of moved gates of the specification
(section 18.6) lists the gating checks of all 13 gates before and after.
Scaled to 125 MHz, run compact_a7's workload power would be 20.87 mW; the
grade's 21.99 mW is 1.12 mW more, of which 1.14 mW is the clock network
(the sharper tree's cells 3.33 mW against 2.32 mW scaled), while the
flip-flops and the combinational cells are within 0.03 mW of the scaled
figures.

Checks
======

Every own check of the grade passed on compact_g7 in the same make run as
its sign-off (``make signoff-compact-125``): the floorplan check with the
spares, spare gates and corner blockages (die 2,112,092 um2, 65.7% of the
core at floorplan); the clock check with the SRAM and capture leads; the
scan shift of the 8 chains; the four-state run on the RTL, the synthesized
and the routed netlist; the idle ratio of 10.75% at the 8.000 ns clock; no
banned cell; hold buffers 1.62% of the cell area; and equivalence of the
sized netlist with the RTL (``make compact-125-equiv-final``). The placed
netlist was proved equal to the RTL by ``make compact-125-equiv``.

What failed or went unchecked
=============================

- The congestion figures move by several edges with small changes of the
  layout (4 to 19 over the runs above), so the five of compact_g7 hold for
  that layout only.
- The capture lead costs 417 more hold buffers than revision A, and the
  grade's worst path, from a capture row into the sizer, carries one.
- The sharper tree takes 0.2 mW more than the 0.93 mW that the power goal
  allowed for it; the goal is met with 0.28 mW to spare.
- The runs at 5 and 7 threads (compact_g6 and the trials beside it) are not
  repeatable at the release's count of 8.
- The spare gates' gating checks cannot be timed while their enables are
  tied; their clock arrivals beside the unit gates stand in for them.
