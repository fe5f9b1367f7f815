.. -----------------------------------------------------------------------------
.. runs.rst : table of the implementation runs
.. -----------------------------------------------------------------------------

============================
mpcp_dba Implementation Runs
============================

Each run that reached a stage of the flow is listed below with the figures of
its last stage. Slacks are at the slow corner (1.08 V, 125 C) with 5% OCV and
the specification's uncertainty, except hold at fast, which is at the fast
corner (1.32 V, -40 C). Overflow counts global-route edges above their
adjusted capacity. The records named in the last column give the cause, the
fix and the figures before and after.

.. list-table::
   :header-rows: 1
   :widths: 10 12 9 9 9 9 9 7 11 15

   * - Run
     - Stage reached
     - WNS ns
     - TNS ns
     - Hold slow ns
     - Hold fast ns
     - Overflow
     - DRC
     - Cell area um2
     - Record
   * - trial-16
     - placement, ideal clocks
     - 0.000 (+0.393)
     - 0.000
     - --
     - --
     - --
     - --
     - 522,753 (synthesis)
     - rw-choice.rst
   * - windows
     - synthesis at 16, 12, 11
     - --
     - --
     - --
     - --
     - --
     - --
     - 483,281 at 12
     - rw-choice.rst
   * - cts-split
     - clock tree
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - clock-tree.rst
   * - cts-balanced
     - clock tree
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - clock-tree.rst
   * - grt-stock
     - global route
     - --
     - --
     - --
     - --
     - about 680 edges
     - --
     - --
     - global-route.rst
   * - route-12
     - detailed route, GDS
     - 0.000 (+0.875)
     - 0.000
     - +0.252
     - +0.072
     - 0
     - 0
     - 607,715
     - first-route.rst
   * - signoff-1
     - whole sign-off
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - first-signoff.rst (netlist reader failed, then structure, crossings)
   * - signoff-2
     - whole sign-off
     - 0.000 (+0.514)
     - 0.000
     - +0.259
     - +0.063
     - 0
     - 0
     - 604,825
     - first-signoff.rst
   * - route-power
     - detailed route, GDS
     - 0.000 (+0.867)
     - 0.000
     - +0.245
     - +0.063
     - 0
     - 0
     - 609,305
     - idle-power.rst
   * - signoff-3
     - whole sign-off
     - 0.000 (+0.699)
     - 0.000
     - --
     - +0.046
     - 0
     - 0
     - 609,300
     - final-signoff.rst (scan output buffers, control mutants)
   * - freeze
     - whole sign-off, PASS
     - 0.000 (+0.355)
     - 0.000
     - +0.234
     - +0.061
     - 0
     - 0
     - 607,731
     - final-signoff.rst
   * - place-repair
     - whole sign-off, PASS
     - 0.000 (+0.786)
     - 0.000
     - +0.190
     - +0.017
     - 0
     - 0
     - 607,477
     - place-repair.rst, final-signoff.rst
   * - clean-1
     - whole sign-off from a clean clone, PASS
     - 0.000 (+0.786)
     - 0.000
     - +0.190
     - +0.017
     - 5
     - 0
     - 607,477
     - clean-rebuild.rst
   * - repair
     - repair after route, whole sign-off, PASS
     - 0.000 (+0.786)
     - 0.000
     - +0.366
     - +0.110
     - 5
     - 0
     - 608,058
     - hold-correlation.rst
   * - eco_r1
     - post-ECO, whole sign-off, all checks but record
     - 0.000 (+0.365)
     - 0.000
     - +0.365
     - +0.113
     - --
     - 0
     - 641,810
     - eco.rst
   * - eco_r2
     - post-ECO, whole sign-off, PASS
     - 0.000 (+0.365)
     - 0.000
     - +0.365
     - +0.113
     - --
     - 0
     - 641,810
     - eco.rst
   * - release
     - both designs, release bars and clean-checkout make signoff, PASS
     - 0.000 (+0.786 / +0.365)
     - 0.000
     - +0.366 / +0.365
     - +0.110 / +0.113
     - 5 / --
     - 0
     - 608,058 / 641,810
     - release.rst
   * - compact_t1
     - compact, global route
     - -1.111
     - -5.596
     - +0.094
     - -0.110
     - 9
     - --
     - 643,348
     - compact-trial.rst
   * - compact_r1
     - compact, whole sign-off, FAIL electrical
     - 0.000 (+0.313)
     - 0.000
     - +0.354
     - +0.087
     - 9
     - 0
     - 644,012
     - compact-signoff.rst
   * - compact_r2
     - compact, repair and own checks, FAIL clock skew
     - 0.000 (+0.109)
     - 0.000
     - +0.333
     - +0.099
     - 6
     - 0
     - 642,000
     - compact-signoff.rst
   * - compact_r3
     - compact, global route stopped
     - --
     - --
     - --
     - --
     - 12
     - --
     - --
     - compact-signoff.rst
   * - compact_r4
     - compact, whole sign-off, FAIL port buffer
     - 0.000 (+0.361)
     - 0.000
     - +0.348
     - +0.114
     - 8
     - 0
     - 645,055
     - compact-signoff.rst
   * - compact_r5
     - compact, whole sign-off, PASS
     - 0.000 (+0.161)
     - 0.000
     - +0.348
     - +0.113
     - 5
     - 0
     - 642,633
     - compact-signoff.rst
   * - compact_r6
     - compact, whole sign-off, PASS
     - 0.000 (+0.177)
     - 0.000
     - +0.355
     - +0.112
     - 6
     - 0
     - 643,609
     - compact-signoff.rst
   * - release-1.1
     - three designs, release bars from a clean checkout, PASS
     - 0.000 (+0.786 / +0.365 / +0.177)
     - 0.000
     - +0.366 / +0.365 / +0.355
     - +0.110 / +0.113 / +0.112
     - 5 / -- / 6
     - 0
     - 608,058 / 641,810 / 643,609
     - release-1.1.rst
   * - compact_a1
     - revision A with spare cells, whole sign-off, PASS
     - 0.000 (+0.373)
     - 0.000
     - +0.309
     - +0.096
     - 5
     - 0
     - 654,490
     - revision-a.rst
   * - compact_b1
     - revision B, metal-only change, whole sign-off, PASS
     - 0.000 (+0.373)
     - 0.000
     - +0.309
     - +0.096
     - --
     - 0
     - 654,490
     - revision-b.rst
   * - release-1.2
     - four designs, release bars from a clean checkout, PASS
     - 0.000 (+0.786 / +0.365 / +0.373 / +0.373)
     - 0.000
     - +0.366 / +0.365 / +0.309 / +0.309
     - +0.110 / +0.113 / +0.096 / +0.096
     - 5 / -- / 5 / --
     - 0
     - 608,058 / 641,809 / 654,490 / 654,490
     - release-1.2.rst
   * - compact_a2
     - global route, stopped: 13 gcell edges over the limit of 10
     - --
     - --
     - --
     - --
     - 13
     - --
     - --
     - power-recovery.rst
   * - compact_a2x
     - repair, limit eased to 20, 4 threads, for figures only
     - 0.000 (+0.147)
     - 0.000
     - +0.348
     - +0.116
     - 13
     - 0
     - 651,673
     - power-recovery.rst
   * - compact_a3
     - GDS, spare gates and small-buffer tree
     - 0.000 (+0.188)
     - 0.000
     - +0.296
     - +0.118
     - 6
     - 0
     - 650,638
     - power-recovery.rst
   * - compact_a4
     - size, own sizing (second run)
     - 0.000 (+0.253)
     - 0.000
     - +0.301
     - +0.120
     - 6
     - 0
     - 647,951
     - power-recovery.rst
   * - compact_a5
     - GDS, as compact_a4 in build/compact; sign-off port_buffers failed
     - 0.000 (+0.253)
     - 0.000
     - +0.301
     - +0.120
     - 6
     - 0
     - 647,951
     - power-recovery.rst
   * - compact_a6
     - GDS, port buffers held; sign-off constrained failed
     - 0.000 (+0.106)
     - 0.000
     - +0.344
     - +0.120
     - 3
     - 0
     - 647,919
     - power-recovery.rst
   * - compact_a7
     - GDS and sign-off, spare flip-flops timed, PASS
     - 0.000 (+0.206)
     - 0.000
     - +0.351
     - +0.122
     - 7
     - 0
     - 652,092
     - power-recovery.rst
   * - compact_b2
     - revision B on compact_a6, branches routed after four rounds
     - 0.000 (+0.100)
     - 0.000
     - +0.344
     - +0.120
     - --
     - 0
     - 647,919
     - revision-b.rst
   * - compact_b3
     - revision B on compact_a7, final stage and sign-off, PASS
     - 0.000 (+0.206)
     - 0.000
     - +0.351
     - +0.121
     - --
     - 0
     - 652,092
     - revision-b.rst
   * - release-1.3
     - four designs, release bars from a clean checkout, PASS
     - 0.000 (+0.786 / +0.365 / +0.206 / +0.206)
     - 0.000
     - +0.366 / +0.365 / +0.351 / +0.351
     - +0.110 / +0.113 / +0.122 / +0.121
     - 5 / -- / 7 / --
     - 0
     - 608,058 / 641,810 / 652,092 / 652,092
     - release-1.3.rst
   * - compact_g1
     - grade, synthesis for 8.000 ns, stopped at global route
     - 0.000 (+0.380)
     - 0.000
     - +0.293
     - +0.100
     - 14
     - --
     - 657,188
     - grade-125.rst
   * - compact_g1x
     - compact_g1 with the overflow limit raised, sized
     - 0.000 (+0.099)
     - 0.000
     - +0.316
     - +0.119
     - 16
     - --
     - 660,204
     - grade-125.rst
   * - compact_g2
     - roots 48 um east, sized, register skew 0.327 ns
     - 0.000 (+0.238)
     - 0.000
     - +0.326
     - +0.113
     - 10
     - --
     - 662,171
     - grade-125.rst
   * - compact_g2r
     - routability-driven placement, global route
     - --
     - --
     - --
     - --
     - 19
     - --
     - 661,383
     - grade-125.rst
   * - compact_g3
     - gate pitch, capture lead, 0.15 ns tree, sized
     - 0.000 (+0.295)
     - 0.000
     - +0.351
     - +0.114
     - 18
     - --
     - 668,574
     - grade-125.rst
   * - compact_g4
     - corner blockages, sized, sign-off FAIL (port skew, die area)
     - 0.000 (+0.260)
     - 0.000
     - +0.316
     - +0.109
     - 8
     - 0
     - 666,536
     - grade-125.rst
   * - compact_g4t
     - compact_g4 with the 1.3 tree, repaired, skew 0.326 ns
     - 0.000 (+0.095)
     - 0.000
     - +0.351
     - +0.120
     - 6
     - --
     - 674,765
     - grade-125.rst
   * - compact_g5
     - chain ends off the capture rows, sized
     - 0.000 (+0.319)
     - 0.000
     - +0.306
     - +0.108
     - 10
     - --
     - 668,625
     - grade-125.rst
   * - compact_g5r
     - setup left to the route repair, global route
     - --
     - --
     - --
     - --
     - 13
     - --
     - --
     - grade-125.rst
   * - compact_g6
     - revision A's core size, global route, 5 threads
     - --
     - --
     - +0.268
     - +0.094
     - 5
     - --
     - 670,726
     - grade-125.rst
   * - compact_g7
     - revision A's core and pins, GDS and sign-off, PASS
     - 0.000 (+0.278)
     - 0.000
     - +0.339
     - +0.108
     - 5
     - 0
     - 667,260
     - grade-125.rst
   * - release-1.4
     - five designs, release bars from a clean checkout, PASS
     - 0.000 (+0.786 / +0.365 / +0.206 / +0.206 / +0.278)
     - 0.000
     - +0.366 / +0.365 / +0.351 / +0.351 / +0.339
     - +0.110 / +0.113 / +0.122 / +0.121 / +0.108
     - 5 / -- / 7 / -- / 5
     - 0
     - 608,058 / 641,810 / 652,092 / 652,092 / 667,260
     - release-1.4.rst
   * - llid_p0
     - 1,024-LLID floorplan, released RTL on 1,024-word macros, global route
     - 0.000 (+0.427)
     - 0.000
     - +0.133
     - +0.030
     - 0
     - --
     - 647,509
     - derivative-1024.rst
   * - llid_t1
     - patched RTL, passage held to 45%, sized, register skew 0.364 ns
     - 0.000 (+0.275)
     - 0.000
     - +0.311
     - +0.107
     - 2
     - --
     - 661,661
     - derivative-1024.rst
   * - llid_t2
     - llid_t1 with corner blockages at u_sla, global route, 4 threads
     - 0.000 (+0.112)
     - 0.000
     - +0.202
     - +0.037
     - 1
     - --
     - 659,770
     - derivative-1024.rst
   * - llid_t3
     - 0.15 ns tree, roots (1248, 720) um, sized, floorplan check FAIL
     - 0.000 (+0.295)
     - 0.000
     - +0.302
     - +0.107
     - 2
     - --
     - 660,418
     - derivative-1024.rst
   * - llid_t4
     - passage held in global placement only, sized, spare distance FAIL
     - 0.000 (+0.231)
     - 0.000
     - +0.305
     - +0.112
     - 1
     - --
     - 661,220
     - derivative-1024.rst
   * - llid_t5
     - spare columns moved east, sized, spare distance FAIL
     - 0.000 (+0.548)
     - 0.000
     - +0.316
     - +0.104
     - 0
     - --
     - 658,925
     - derivative-1024.rst
   * - llid_t6
     - spare rows listed, roots (1267, 720) um, GDS and sign-off, PASS
     - 0.000 (+0.270)
     - 0.000
     - +0.318
     - +0.104
     - 0
     - 0
     - 661,430
     - derivative-1024.rst
   * - llid_b1
     - functional ECO on llid_t6 (revision B), final stage, GDS and sign-off,
       PASS
     - 0.000 (+0.179)
     - 0.000
     - +0.256
     - +0.093
     - --
     - 0
     - 671,722
     - eco-1024.rst
   * - release-1.5
     - six designs, release bars from a clean checkout, PASS
     - 0.000 (+0.786 / +0.365 / +0.206 / +0.206 / +0.278 / +0.270)
     - 0.000
     - +0.366 / +0.365 / +0.351 / +0.351 / +0.339 / +0.318
     - +0.110 / +0.113 / +0.122 / +0.121 / +0.108 / +0.104
     - 5 / -- / 7 / -- / 5 / 0
     - 0
     - 608,058 / 641,810 / 652,092 / 652,092 / 667,260 / 661,430
     - release-1.5.rst
   * - release-1.6
     - seven designs, release bars from a clean checkout, PASS
     - 0.000 (+0.786 / +0.365 / +0.206 / +0.206 / +0.278 / +0.270 / +0.179)
     - 0.000
     - +0.366 / +0.365 / +0.351 / +0.351 / +0.339 / +0.318 / +0.256
     - +0.110 / +0.113 / +0.122 / +0.121 / +0.108 / +0.104 / +0.093
     - 5 / -- / 7 / -- / 5 / 0 / --
     - 0
     - 608,058 / 641,810 / 652,092 / 652,092 / 667,260 / 661,430 / 671,722
     - release-1.6.rst
   * - full_r2
     - frozen design from the mended RTL, released core, GDS and sign-off, PASS
     - 0.000 (+0.427)
     - 0.000
     - +0.333
     - +0.113
     - 2
     - 0
     - 611,226
     - setting-reads.rst
   * - eco_r3
     - kit update and ECO on full_r2, GDS and sign-off, PASS
     - 0.000 (+0.296)
     - 0.000
     - +0.313
     - +0.111
     - --
     - 0
     - 645,139
     - setting-reads.rst
   * - compact_a8
     - revision A from the mended RTL, released core, 40% corner boxes, port buffer held, GDS and sign-off, PASS
     - 0.000 (+0.276)
     - 0.000
     - +0.333
     - +0.107
     - 7
     - 0
     - 652,531
     - setting-reads.rst
   * - compact_b4
     - revision B on compact_a8, change list remapped, final stage, GDS and sign-off, PASS
     - 0.000 (+0.276)
     - 0.000
     - +0.333
     - +0.108
     - --
     - 0
     - 652,531
     - setting-reads.rst
   * - compact_g8
     - grade from the mended RTL, four north corners held to 30%, GDS and sign-off, FAIL on power_mw (27.934 mW)
     - 0.000 (+0.094)
     - 0.000
     - --
     - +0.108
     - 7
     - 0
     - 668,759
     - setting-reads.rst
   * - compact_g9
     - grade from the mended RTL, u_reg_state's north corners held to 30%, GDS and sign-off, PASS
     - 0.000 (+0.245)
     - 0.000
     - +0.300
     - +0.115
     - 5
     - 0
     - 671,627
     - setting-reads.rst
   * - llid_t7
     - derivative from the mended RTL, passage held after stitching, GDS and sign-off, PASS
     - 0.000 (+0.322)
     - 0.000
     - +0.321
     - +0.099
     - 0
     - 0
     - 665,322
     - setting-reads.rst
   * - llid_b2
     - functional ECO on llid_t7 (revision B), final stage, GDS and sign-off, PASS
     - 0.000 (+0.324)
     - 0.000
     - +0.266
     - +0.087
     - --
     - 0
     - 672,134
     - setting-reads.rst
   * - compact_b5
     - revision B on compact_a8 with narrowed spare gate enables, branch routing stopped on 8 violations
     - --
     - --
     - --
     - --
     - --
     - 8
     - 652,531
     - revision-b-power.rst
   * - compact_b6
     - the same with NOR gates for the status enable, final stage, GDS and sign-off, FAIL on fanout (_09905_, 9)
     - 0.000 (+0.281)
     - 0.000
     - +0.333
     - +0.108
     - --
     - 0
     - 652,531
     - revision-b-power.rst
   * - compact_b7
     - the same with the enable multiplexer on the inverted enable write, final stage, GDS and sign-off, PASS
     - 0.000 (+0.281)
     - 0.000
     - +0.333
     - +0.108
     - --
     - 0
     - 652,531
     - revision-b-power.rst

WNS is the worst negative slack, 0.000 when every path meets timing. The
worst slack itself is given in parentheses. The place-repair row was entered
with no overflow. The clean rebuild of the same flow (clean-1) counts 5 gcell
edges above their adjusted capacity at global route, each by one track, under
the flow's limit of 10 (runs/global-route.rst), and so does every later run.

The compact rows give the figures of the derivative's own runs. The run
compact_t1 stopped at global route, where the slacks are the layout tool's
estimates, and the hold at fast was repaired after routing. The run
compact_r3 stopped on 12 gcell edges above their adjusted capacity.

Runs compact_b1 to compact_b7 have no global route of their own: their
branches were routed in a scratch session on revision A's layout
(runs/revision-b.rst). The DRC column of run compact_b5 counts the branch
router's violations in that session. Run compact_a2x ran with 4 threads in a folder of its
own; every other compact run used 8.

The compact_g rows are the 125 MHz grade's, timed with its 8.000 ns clock.
Their overflow is that of the last global route of the stage. Runs
compact_g1x to compact_g5r ran with 7 or 8 threads in folders of their own,
and compact_g6 with 5; compact_g1 and compact_g7 ran in the grade's folder
with 8. Run compact_g7 is the grade of release 1.4.

The llid rows are the 1,024-LLID derivative's. Their overflow is that of the
flow's last global route; the congestion map of llid_t6's routed layout has
none either. Runs llid_p0 and llid_t2 ran in folders of their own, llid_t2
with 4 threads; every other llid run used 8 threads in the derivative's
folder. Run llid_t6 is the
derivative of release 1.5. Run llid_b1 is the derivative's revision B, made
by a functional ECO on llid_t6's sized layout with 8 threads in
``build/revb1024/flow``. Its overflow is not listed, since its changed
nets were routed incrementally on the routed layout, where the router
reported no violation. Its eco stage had -3.309 ns of setup slack before the
repair (runs/eco-1024.rst).

Runs full_r2 to llid_b2 are the seven designs built again from the RTL in
which each request takes each setting once. Each ran with 8 threads from an
empty build folder in its design's own folder and was signed off with
``--record``. Run compact_g8's record was replaced by compact_g9's, and its
slow-corner hold was not kept. Run compact_g9 was first made in a folder of
its own as a trial and is the same to the byte.
