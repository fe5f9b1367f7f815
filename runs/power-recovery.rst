.. -----------------------------------------------------------------------------
.. power-recovery.rst : power recovery of the compact derivative, revision A
.. -----------------------------------------------------------------------------

==============================================================
Run record: power recovery of the compact derivative
==============================================================

Revision A of the compact derivative was laid out again with the three
measures of the specification, section 17: spare clock gates, a register
tree of smaller buffers and a sizing stage after routing. The base is run
compact_a1 of release 1.2. Every figure below names its run; every layout
run but compact_a2x used ``make compact-gds`` with 8 threads, the count of
the release. Powers come from the project's power run (``make idle-power``,
typical corner, the bench's workload and idle windows on the routed netlist
with the routed parasitics) and their split from ``make power-split``; both
read the power report at six digits.

Base: run compact_a1
====================

Run compact_a1 was built again from the commit "Record release 1.2 from one
clean-checkout make release" in a separate work tree with an empty build
folder, and its power run read 21.696 mW at the workload and 3.016 mW in
idle, 13.90%. At the three digits of release 1.2 the same run reads 21.69 mW
and 13.91%, as released. Its split (specification, section 17.2):

=============================================  ==========  ==========
Class, run compact_a1                          Workload    Idle
=============================================  ==========  ==========
flip-flops                                     11.723 mW   1.234 mW
combinational cells                            2.768 mW    0.407 mW
clock network                                  7.205 mW    1.375 mW
- flip-flop clock pins                         1.113 mW    0.119 mW
- tree buffers and gates                       4.207 mW    0.898 mW
- clock wiring                                 1.885 mW    0.358 mW
total                                          21.696 mW   3.016 mW
spare flip-flops, of the total                 0.269 mW    0.267 mW
spare flip-flops' clock pins, of the total     0.026 mW    0.026 mW
=============================================  ==========  ==========

Attempts
========

compact_a2: spare gates, failed at global routing
-------------------------------------------------

The five spare gates with their tie cells and OR gates in the row two rows
above the roots, every spare flip-flop on the gate of its band, the tree
otherwise as in compact_a1. Global routing left 13 gcell edges above their
adjusted capacity, against the flow's limit of 10, at the mouth of the
channel north of the middle pair (x 424 to 468 um, y 576 to 597 um); the run
stopped there. Its congestion report went with the machine it ran on, so the
nets over those edges were not read. The next measure's tree has no
sg13g2_buf_8 at its leaves, and its runs had 3 to 7 edges; the limit was
left at 10.

compact_a2x: the same layout for the measure's figures
------------------------------------------------------

To give the first measure its own figures, the layout of compact_a2 was run
on to the repair stage with the overflow limit eased to 20, in a folder of
its own and with 4 threads. It is not a candidate for release. Workload
power fell by 1.457 mW, against 0.57 to 1.3 mW expected: the spare
flip-flops and their pins by 0.293 mW, the ungated ``core_clk`` tree by
0.502 mW (1.100 to 0.598 mW), and the unit gates' subtrees by another
0.55 mW, where the tree stage chose 99 leaf sg13g2_buf_8 instead of 217.
That last part is the tree stage's own response to the changed sinks and
was not expected from the split. Idle power fell by 0.780 mW, within the
expected range.

compact_a3: spare gates and the register tree
---------------------------------------------

The leaves built to 0.18 ns of slew at the slow corner from sg13g2_buf_2
and sg13g2_buf_4 alone (``clock_max_slew``, ``clock_tree_cells``), chosen in
three trials at the tree stage on the base with the spare gates (4 threads,
estimated wires, clock group power at the slow corner): the slew limit alone 7.84 to
7.39 mW, without sg13g2_buf_16 7.10 mW, without sg13g2_buf_8 too 6.65 mW.
Global routing 6 edges. The clock network fell from 5.913 to 5.053 mW, as
expected; the flip-flops' power stayed at 11.45 mW, so the slower edges cost
nothing there. The register latency at the slow corner rose from 2.21 to
2.74 ns on average, and the worst setup path moved to a clock gating check.

The sizing stage of this run called the repair's power recovery with a setup
margin of 0.30 ns. With the worst slack at 0.188 ns it made no cell
smaller: that call gives nothing away while any path is under its margin.

compact_a4: the stage's own sizing
----------------------------------

The stage was rewritten (specification, section 17.5): sizes up on the
paths under 0.30 ns, then each cell made smaller where each of its pins
keeps 0.32 ns. A first run stopped on the stage's own check, setup from
0.236 to 0.206 ns after the hold repair that follows the sizing. With the
hold repair's own setup margin set to 0.30 ns, the second run made 695
cells smaller and 12 larger, with setup at 0.253 ns.

compact_a5: the same in the derivative's own folder
---------------------------------------------------

The layout of compact_a4 rebuilt in ``build/compact``, with the same DEF to
the byte. Sizing saved 0.071 mW at the workload and 0.023 mW in idle, in
line with the expected gain under 0.1 mW. Its sign-off run of the slack
and electrical groups failed one item: ``port_buffers``, scan_in[7] meeting
a flip-flop without a buffer. With the spare flip-flops on their gates,
chain 7 begins at spare_15's flip-flop, and setup repair at placement took
the chain's port buffer out.

compact_a6: held port buffers
-----------------------------

The scan inputs' port buffers are held by the settings
(``scan_in_*_port_buffer*``). A first run of compact_a6 also reordered the
spare gate's cells (OR gate, tie-low, gate, tie-high) for the pin access of
revision B; it left 11 gcell edges above capacity and stopped, and the order
was put back, since the branch stage's fix (runs/revision-b.rst) made it
needless. The second run left 3 edges and reached the GDS. Its sizing stage
made 441 cells smaller and 9 larger. The worst setup path was the enable of
the ``reg_ctrl`` clock gate, about 30 levels of logic from the unit's
registers and a long wire to the gate at the root, which the repair left at
0.101 ns and sizes could not lift; between compact_a5 and compact_a6 that
path moved from above 0.25 ns to 0.106 ns with the placement alone.

Its sign-off failed two checks. ``record`` compares with release 1.2's
figures and is written again for this release. ``constrained`` found 29
scan inputs untimed in both modes, all fed by spare flip-flops: the timer
takes a clock gate's output as constant when its enable pin is, whatever its
test enable (``GATE`` 0 and ``SCE`` 1 gave ``GCLK`` 0 in its own logic
simulation), so the spare flip-flops had no clock in shift mode either, and
the flow had timed none of these paths. The views' check failed on the same
28 endpoints in functional mode.

compact_a7: the release layout
------------------------------

Both SDCs set the spare gates' enables that are still on their tie-low nets
to 1 (``constraints/mpcp_dba.func.sdc`` and ``mpcp_dba.shift.sdc``, with
their reasons): in shift mode that is the value that the gates' latches hold
from ``scan_en``, and in functional mode it times the spare flip-flops as if
their gates were open, which adds checks on paths that do not switch and
times the paths that a change will use. The flow now repairs hold on these
paths: 778 hold buffers against 478, 1.08% of the cell area. Global routing
left 7 gcell edges above their adjusted capacity; the sizing stage made 716
cells smaller and 10 larger, and the setup slack at the slow corner is
0.206 ns.

Figures by measure
==================

Layout figures from each run's last stage (setup at the slow corner; the
flow's reports give no setup at the fast corner, which the sign-off gives
for the release layout below), powers from the power run.

==============================  ===========  ===========  ===========  ===========  ===========
Figure                          compact_a1   compact_a2x  compact_a3   compact_a5   compact_a7
                                (base)       gates        + tree       + sizing     release
==============================  ===========  ===========  ===========  ===========  ===========
workload std. cells, mW         21.696       20.239       19.326       19.255       19.201
idle std. cells, mW             3.016        2.236        2.150        2.127        1.989
clock network, workload, mW     7.205        5.913        5.053        5.053        4.985
idle ratio                      13.90%       11.05%       11.12%       11.05%       10.36%
setup, slow, ns                 +0.371       +0.147       +0.188       +0.253       +0.206
hold, slow / fast, ns           0.309/0.112  0.348/0.116  0.296/0.118  0.301/0.120  0.351/0.122
SRAM lead, slow / fast, ns      1.033/0.444  1.023/0.438  1.095/0.394  1.095/0.394  1.113/0.408
SRAM spread, slow / fast, ns    0.018/0.016  0.012/0.009  0.033/0.026  0.027/0.024  0.031/0.026
cell area, um2                  654,490      651,673      650,638      647,951      652,092
hold buffers                    271          --           --           580          778
gcell edges over capacity       5            13           6            6            7
==============================  ===========  ===========  ===========  ===========  ===========

Against run compact_a1, run compact_a7 has 11.5% less workload power
(target at least 10%: at most 19.526 mW) and 34.1% less idle power (target
at least 22%: at most 2.352 mW), with an idle ratio of 10.36% (limit 15%).
Between compact_a5 and compact_a7 the held port buffers, the timing of the
spare flip-flops and the placement that followed from them differ; the
0.05 mW at the workload and 0.14 mW in idle between them are of these, not
of a measure. Run compact_a6 (19.213 mW, 2.051 mW, 10.67%) lies between.

Split of run compact_a7
=======================

=============================================  ==========  ==========
Class, run compact_a7                          Workload    Idle
=============================================  ==========  ==========
flip-flops                                     11.446 mW   0.966 mW
combinational cells                            2.771 mW    0.394 mW
clock network                                  4.985 mW    0.630 mW
- flip-flop clock pins                         1.087 mW    0.093 mW
- tree buffers and gates                       2.138 mW    0.321 mW
- clock wiring                                 1.759 mW    0.216 mW
total                                          19.201 mW   1.989 mW
spare flip-flops, of the total                 0.002 mW    0.000 mW
=============================================  ==========  ==========

The tree has 1,043 buffers (636 sg13g2_buf_2, 394 sg13g2_buf_4, 4
sg13g2_buf_8, 6 sg13g2_buf_16 and 3 inverters above the gates) and 18 gates,
against 892 buffers in compact_a1. The picture shows it over the floorplan,
with the ungated tree, the unit gates' subtrees, the SRAM branch and the
spare gates' subtrees told apart (``make doc/clock_compact.png``):

.. image:: ../doc/clock_compact.png

Sign-off of run compact_a7
==========================

``make signoff-compact`` with ``--record`` wrote revision A's rows of
runs/signoff.csv and ran every own check:

::

   PASS  slack        39 of 39 items passed, 152 s
   PASS  constrained  19 of 19 items passed, 327 s
   PASS  power        4 of 4 items passed
   PASS  lvs          11 of 11 items passed, 659 s
   PASS  drc          3 of 3 items passed, 672 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS mpcp_dba_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   floorplan: PASS: 0 failed (spare_gates, spare_gate_enables, spare_clocks among them)
   spares_bad: failed as it must
   clock groups: PASS (lead 1.113 / 0.408 ns, SRAM spread 0.031 / 0.026 ns)
   equiv (placed and sized netlists): EQUIVALENT (exit 0)
   banned_cells PASS, hold_buffers PASS 1.08% against 8%
   SCAN PASS 8 chains, 1302 shifts; routed: XSIM PASS
   idle_power: PASS ratio 10.36%, the limit is 15%

The sign-off gives 24.367 mW of workload power (goal at most 24.80 mW),
4.870 mW of it in the clock network against 7.077 mW for run compact_a1,
setup +0.206 ns at the slow corner and +3.138 ns at the fast one, hold
+0.122 ns at the fast corner and +0.351 ns at the slow one, a clock slew of
103 ps against the limit of 150 ps, and a static drop of 0.49% on VDD and
0.21% on VSS.

What stays open or unchecked
============================

- The worst setup slack of run compact_a7 is 0.206 ns at the slow corner,
  under the 0.30 ns that the sizing stage keeps: paths that the repair left
  under 0.30 ns and that sizes could not lift stay where they were, and a
  fix that taps their cones has less room than DR-27 asks. Revision B's
  touched nets keep at least 1.713 ns (runs/revision-b.rst).
- The register latency grew by about 0.3 to 0.5 ns at the slow corner with
  the smaller buffers (2.53 ns on average in compact_a7, 2.25 ns in
  compact_a1); every clock gating check pays it. The SRAM clock lead at the
  fast corner, 0.408 ns in compact_a7, is within 0.35 to 0.60 ns but further
  from the planned 0.45 ns than in compact_a1 (0.444 ns).
- The spare flip-flops are timed in functional mode as if their gates were
  open, which their gates are not; that times paths that do not switch, on
  the safe side, and cost 300 hold buffers (0.4% of the cell area).
- compact_a2x ran with 4 threads and an eased overflow limit; its figures
  show the first measure and are not a layout of the release.
- The three tree-stage trials were judged on estimated wires at the slow
  corner; only compact_a3 and later were measured by the power run.
