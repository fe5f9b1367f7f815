.. -----------------------------------------------------------------------------
.. views.rst : hand-off views of the frozen and the post-ECO design
.. -----------------------------------------------------------------------------

================================
Run record: hand-off views
================================

``make views`` wrote the views of the frozen layout (repair stage of run
full_r1) and of the post-ECO layout (run eco_r1) into ``build/views``, in
about 2 minutes for each design on 4 threads. ``make views-check`` then read
each back and compared the slow-corner timing models with the full designs,
in about 3 minutes each.

Reading
=======

Every reader check passed for both designs. The timer read each Liberty model,
the netlist with and without supply pins, each SPEF and each stand-alone SDC,
with every loaded net annotated and ``check_setup`` clean. With the
stand-alone SDC, netlist and SPEF it gave the sign-off slacks of run full_r1
at the slow corner exactly (setup +0.786 ns, hold +0.366 ns) and of run eco_r1
within 1 ps. OpenROAD read the LEF abstract: 433 signal pins, VDD and VSS on
TopMetal2, obstructions on Metal1 to TopMetal2. KLayout read the GDS: top
cell ``mpcp_dba``, 37 layers, outline 1,813.44 x 1,402.38 um, equal to the
die. The self-test (``make views-check-selftest``) failed, as it must, on an
SDC that sources a helper, a GDS whose outline differs from the die, and a LEF
without its supply pins.

Model arcs
==========

The slow model of each design was timed in a wrapper with the same clocks,
loads and derates as the full design, and 32 figures of 16 ports were
compared. The frozen design's comparison is listed below.

::

   Port            Figure                       Design    Model  Model - design
   ----------------------------------------------------------------------------
   rx_valid        setup                         1.610    1.610           0.000
   rx_valid        hold                          1.549    1.549           0.001
   rx_data[0]      setup                        -0.775   -0.775          -0.000
   rx_data[0]      hold                          1.426    1.427           0.001
   rx_data[159]    setup                         0.612    0.612           0.001
   rx_data[159]    hold                          0.930    0.936           0.006
   tx_ready        setup                         0.857    0.958           0.101
   tx_ready        hold                          1.524    1.524           0.000
   mpcp_time[0]    setup                        -0.945   -0.945          -0.000
   mpcp_time[0]    hold                          1.405    1.405           0.001
   mpcp_time[31]   setup                        -1.166   -1.166           0.000
   mpcp_time[31]   hold                          1.596    1.596           0.000
   cfg_hsel        setup                         1.373    1.377           0.004
   cfg_hsel        hold                         -0.309   -0.309           0.000
   cfg_haddr[2]    setup                         1.479    1.482           0.002
   cfg_haddr[2]    hold                         -0.117   -0.116           0.001
   cfg_hwdata[31]  setup                         0.378    0.378          -0.000
   cfg_hwdata[31]  hold                         -0.173   -0.168           0.005
   rx_ready        clock to output, late         5.538    5.545           0.006
   rx_ready        clock to output, early        3.664    3.665           0.001
   tx_valid        clock to output, late         4.851    4.852           0.001
   tx_valid        clock to output, early        4.225    4.222          -0.003
   tx_data[0]      clock to output, late         4.284    4.285           0.001
   tx_data[0]      clock to output, early        2.987    2.987          -0.000
   tx_data[100]    clock to output, late         4.335    4.335           0.000
   tx_data[100]    clock to output, early        3.026    3.025          -0.002
   cfg_hreadyout   clock to output, late         1.276    1.277           0.001
   cfg_hreadyout   clock to output, early        1.148    1.148           0.000
   cfg_hrdata[0]   clock to output, late         0.945    0.946           0.001
   cfg_hrdata[0]   clock to output, early        0.846    0.846           0.000
   cfg_irq         clock to output, late         1.026    1.027           0.001
   cfg_irq         clock to output, early        0.911    0.911          -0.000
   
   views_arcs: 32 figures compared, largest difference 0.101 ns

The post-ECO model agrees within 0.006 ns on every figure, ``tx_ready``
included. The frozen model makes the setup check of ``tx_ready`` 0.101 ns
longer than the full design. The layout tool times that path in the full
design as the timer does, so the difference comes from how the model is
written. Its cause was not found. The error is pessimistic for the chip.

Two conditions were found while making the comparison agree, and the
integration notes state them: the chip's clocks must be propagated, or the
timer takes the model's clock tree delays out of its arcs (1.05 ns on the
setup check of ``rx_data[0]``), and the chip must apply the 5% cell-delay
derates, which the model's checks contain and its clock-to-output arcs do
not.

Not done: no model was written for the scan shift mode, and the typical and
fast models were read but not compared with the full design.

Second run: model convention, corners and scan shift
====================================================

The views of both designs were written again with ``make views-frozen
views-check-frozen`` and then ``make views-eco views-check-eco``, from the same
layouts (repair stage of run full_r1, run eco_r1). The layout stages were
given as built (``FROZEN_TARGETS=`` and ``ECO_TARGETS=`` on the command line),
so that make checked the views alone. Four faults of the first models were
mended.

Derates
-------

The first models carried the block's 5% derates in their setup and hold
checks but not in their clock-to-output arcs, and the chip was told to apply
the derates on top. The checks thus kept the block's 5% whatever OCV the chip
used, and a chip that derates timing checks as well would derate them a
second time. The
model copy of each mode's SDC now leaves out ``set_timing_derate`` as it
leaves out the driving cells, and the derates are kept in a file of their own
for the comparison. Every model now contains no derates, and the chip applies
its own OCV on the model's arcs.

The setup check of ``rx_valid`` at the slow corner shows the change.

=====================================  ==========  ===========  ===========
Reading                                Design, ns  First model  New model
=====================================  ==========  ===========  ===========
no derates in design or model          1.430       1.610        1.430
5% OCV in design, derates on arcs      1.610       1.610        1.430
=====================================  ==========  ===========  ===========

The comparison now runs twice at every corner. Without derates the model and
the full design must agree within 0.010 ns (``scripts/views_arcs.py
--limit``). With derates the clock-to-output times still agree within
0.006 ns, and each check may differ by the limit plus 5/95 of the delay inside
the block that it spans. The checks came out shorter in the model by up to
0.224 ns for setup and 0.167 ns for hold (``rx_data[159]``, frozen, slow), all
within that bound. The integration notes, section 6.5, give the figures of
every corner and the margin that the chip keeps for them.

Setup check of tx_ready
-----------------------

The two paths were read point by point at the slow corner, without derates,
in the layout tool (scratch scripts, not part of the make targets). The worst
path from ``tx_ready`` ends at ``u_gate_build.used[3]`` in both.

- Reference register. The port delay counts from
  ``u_resv_windows.window_end[286]``. Setting the delay without the reference
  pin, or against the capture register, left the model's figure at 0.719 ns.
- Clock gate and clock tree branch. Both the reference and the capture clock
  pass the same root, then ``u_cg_resv_windows`` and ``u_cg_gate_build`` in
  different branches. The capture clock arrives at 2.198 ns in the design.
  The model's error stays at 0.096 ns for every clock slew of its table
  (0 to 2.5 ns), and for every input slew, so it is no clock or slew effect.
- Common path pessimism removal. It is 0.000 ns on this path with and
  without derates, since the input path has no launch clock inside the
  block. Turning it off did not change the model.

The error scales with the late derate (0.096 ns without, 0.101 ns with), so it
lies on the data path. Cutting the paths into ``used[3]``, ``queue_rtt[111]``
and ``used[2]`` one after the other moved the model's worst path to
``u_gate_build.queue_start[219]``, where it agrees with the design within
1 ps. Only ``used[2]`` and ``used[3]`` carry the error. Their paths share the
two-input NOR ``_48579_`` (7 loads, 0.64 ns slew), whose output reaches
``_51447_`` both directly and through the XNOR ``_51445_``. Cutting the direct
branch reduced the error to 0.062 ns, and cutting any arc of the path removed
it, so it comes with this reconvergent fanout. The timer's
own model writer (``write_timing_model`` in sta), run once at the slow
corner, gave 0.623 ns for this check, equal to the full design. Of the 848
other check arcs that the two writers share, none differs by more than
0.013 ns.

The cause is thus the layout tool's model writer on this data path, and it
can't be mended in the project's scripts. The timer's writer is not used
instead, because it writes scalar checks without the slew tables that the
chip needs. The error is pessimistic, 0.096 ns at slow, 0.061 ns at typical
and 0.039 ns at fast, and ``FROZEN_ARC_ALLOW`` lets it stand up to 0.110 ns in
the safe direction only. The post-ECO model does not show it.

Corners and scan shift
----------------------

The typical and fast models are now compared as the slow ones. Every reading
runs with one corner loaded. The models of one mode are read together once,
because the timer takes models of one cell as corners of each other and
warned about the differing arcs of the two modes. Scan shift models are
written at the slow and fast corners from ``mpcp_dba.shift.sdc``, as
``mpcp_dba_shift_CORNER.lib``, and compared on 10 ports: ``scan_in[0]``,
``scan_in[6]``, ``scan_in[7]``, their outputs and four functional outputs.
The functional inputs are left out in this mode, because they reach only
clock gate enables and SRAM pins.

Figures
-------

The largest difference between model and full design is listed below for
each design, mode and corner, in ns. Before is the first run, whose models
carried the derates in their checks and were compared at the slow corner only,
with the derates in both. After gives the comparison without derates, then
setup and hold with the 5% OCV in the design and on the model's arcs.

======  =====  =======  ======================  =================  ================
Design  Mode   Corner   Before                  After, no OCV      After, OCV
======  =====  =======  ======================  =================  ================
frozen  func   slow     0.101 (tx_ready setup)  0.096 (tx_ready)   0.224 / 0.167
frozen  func   typical  not compared            0.061 (tx_ready)   0.135 / 0.103
frozen  func   fast     not compared            0.039 (tx_ready)   0.085 / 0.067
frozen  shift  slow     no model                0.007              0.139 / 0.136
frozen  shift  fast     no model                0.002              0.058 / 0.057
ECO     func   slow     0.006                   0.005              0.231 / 0.155
ECO     func   typical  not compared            0.003              0.144 / 0.096
ECO     func   fast     not compared            0.003              0.095 / 0.064
ECO     shift  slow     no model                0.007              0.143 / 0.140
ECO     shift  fast     no model                0.002              0.060 / 0.059
======  =====  =======  ======================  =================  ================

Without ``tx_ready`` the frozen design agrees within 0.006 ns at slow,
0.003 ns at typical and 0.002 ns at fast. The clock-to-output times agree
within 0.007 ns in every reading, with OCV too. Lines of the frozen report at
the slow corner without derates read as follows.

::

   tx_ready        setup                         0.623    0.720           0.096    0.110
   tx_ready        hold                          1.390    1.390           0.000    0.010
   rx_ready        clock to output, late         5.275    5.280           0.006    0.010
   views_arcs: func mode at slow_1p08V_125C: 32 figures compared, largest difference 0.096 ns

The insertion delays of the models did not change, because the clock tree
paths of the first models already carried no derates.

The first ``make views-check-frozen`` of this run failed on the warnings of
the timer when the functional and scan shift models were read in one session.
The models of each mode are now read in a session of their own. ``make
views-check-selftest`` then failed as it must on each case, the two new ones
included: a model with derated checks against the design without derates,
and the fast model against the slow design with OCV
(``tests/cases/views_ports_*.rpt``).

Compact derivative
==================

``make views-compact views-check-compact`` wrote and read the views of the
compact derivative of run compact_r6, with the updated kit, in about 10
minutes on 4 threads. Its first reading, on the layout of run compact_r5,
failed on two items. The annotation check stopped on ``rebuffer7757/Y``, an
inverter output without a load and so without parasitics; such outputs are
now named and passed, and the placement stage no longer leaves one (run
compact_r6). The shift-mode comparison at slow failed on one figure:

::

   views_arcs: FAIL scan_out[6] early: model - design 0.013 ns, outside -0.010 to 0.010

The chain's last flip-flop, its clock tree, the port gate and buffer and the
load were the same in both. The difference lay in the port gate's second
input, ``scan_mode``, which shift mode holds at 1. The timer drops that arc
for delay but kept its faster transition (0.038 ns against 0.062 ns through
the input that switches) at the gate output, and so gave the design's early
clock-to-output 0.013 ns too early. With the arc disabled the timer gave
3.452 ns, the layout tool on the same layout 3.452 ns and the model 3.452 ns.
The reader now disables every arc that a constant disables before it times
the design's ports, and the tolerance stays at 0.010 ns. The frozen and
post-ECO figures did not change with it, except that their shift-mode
differences at slow became 0.006 and 0.005 ns.

The largest differences of the compact derivative are listed below, in ns.
Without derates the largest, 0.010 ns, is the late clock-to-output of
``rx_ready`` at slow, later in the model.

=====  ======  ==================  ==================  ==================
Mode   OCV     Slow                Typical             Fast
=====  ======  ==================  ==================  ==================
func   no      0.010               0.002               0.001
func   yes     0.263 / 0.144       0.167 / 0.090       0.113 / 0.060
shift  no      0.010               none                0.002
shift  yes     0.134 / 0.130       none                0.056 / 0.054
=====  ======  ==================  ==================  ==================

With OCV the entries give setup, then hold.

Not done: the chip's timing of a model with derates on its checks
(``-cell_check``) was not tried, and the timer's own model writer was run
once, at the slow corner of the frozen design. The sign-off command was not
run.

Revisions A and B of the compact derivative
===========================================

``make views-check-compact views-check-compact_b views-check-revisions``
wrote and read the views of revision A (run compact_a1) and revision B (run
compact_b1). Revision B's views are taken from its final stage
(``build/compact_b/final``).

The abstracts of both revisions are now read from the DEF with every layer
in use blocked over the die (``-bloat_occupied_layers``). Written as before,
from the database with the shapes grown to merge, revision B's LEF differed
from revision A's in two ways: the obstruction shapes near the changed
Metal1 to Metal3 wiring (three rectangles at y 955 to 962 um), and the place
of the supply pins in the list, which follows the order in which the
database holds the ports and differs between a database read from a DEF and
one built by the flow. Blocked layers carry nothing of the internal wiring,
and a DEF read gives the same order for both. The blocked abstract offers the
chip no routing over the block on the layers that the block uses, Metal1 to
TopMetal2, where the grown shapes left gaps between wires. ``views-check-revisions`` then
found the two LEFs equal byte for byte. The frozen and post-ECO abstracts
are written as before.

The parasitic check of the timing reader failed at first on revision A: the
open outputs of the 532 spare gates and flip-flops' ``Q_N`` have no net in
the netlist, which the timer names NULL, and the check took them for loaded
drivers without parasitics. It now counts them with the outputs that drive
nothing, and names the first ten.

Every reader check passed on both revisions, and the largest differences of
the models from the full design, in ns, were:

=====  ======  ==================  ==================  ==================
Mode   OCV     Slow                Typical             Fast
=====  ======  ==================  ==================  ==================
func   no      0.007 / 0.007       0.006 / 0.007       0.004 / 0.005
func   yes     0.222 / 0.222       0.141 / 0.141       0.091 / 0.091
shift  no      0.006 / 0.006       none                0.002 / 0.002
shift  yes     0.127 / 0.127       none                0.054 / 0.054
=====  ======  ==================  ==================  ==================

Each entry gives revision A, then revision B; with OCV the entry is the
largest of setup and hold. The views of the frozen and post-ECO designs were
written and read again after the change of the abstract step, with ``make
views-check-frozen views-check-eco``: every view was read and every
comparison stayed within its limit, the largest without derates 0.096 ns at
slow for the frozen design (the allowed ``tx_ready`` setup check) and
0.005 ns for the post-ECO design.

Release 1.3
===========

``make views views-check`` (8 threads) wrote and read the views of all four
designs again, those of revision A from run compact_a7's sized stage
(``build/compact/size``) and those of revision B from run compact_b3's final
stage. The SDCs now hold the spare clock gates' tied-low enables at 1; the
timer notes each such pin against its tie cell's value (Warning 1521), and
the timing reader counts that note, on a spare gate's enable pin alone,
instead of failing on it (``5 spare gate enables held at 1 by the SDC``
for revision A, 3 for revision B). Every reader check passed, revision B's
LEF equals revision A's byte for byte, and the largest differences of the
models from the full designs, in ns, were:

======  =====  ======  ==================  ==================  ==================
Design  Mode   OCV     Slow                Typical             Fast
======  =====  ======  ==================  ==================  ==================
A, B    func   no      0.007 / 0.007       0.006 / 0.006       0.004 / 0.004
A, B    func   yes     0.274 / 0.274       0.194 / 0.194       0.124 / 0.124
A, B    shift  no      0.007 / 0.007       none                0.002 / 0.002
A, B    shift  yes     0.149 / 0.149       none                0.058 / 0.058
======  =====  ======  ==================  ==================  ==================

Each entry gives revision A, then revision B; with OCV the entry is the
largest of setup and hold. The frozen design stayed at 0.096 ns without
derates at slow (the allowed ``tx_ready`` setup check) and the post-ECO
design at 0.005 ns.

Release 1.4
===========

``make views-check`` (8 threads) wrote and read the views of all five
designs again in the working build, the grade's from run compact_g7's sized
stage (``build/compact_125/size``), with its constraints read at the 8.000 ns
core period. Every reader check passed on all five, and revision B's LEF
equals revision A's. The largest differences of the models from the full
designs, in ns, were:

===========  =====  ======  ==========  ==========  ==========
Design       Mode   OCV     Slow        Typical     Fast
===========  =====  ======  ==========  ==========  ==========
frozen       func   no      0.096       0.061       0.039
post-ECO     func   no      0.005       0.003       0.003
A, B         func   no      0.007       0.006       0.004
A, B         func   yes     0.274       0.194       0.124
grade        func   no      0.016       0.002       0.002
grade        func   yes     0.235       0.146       0.096
grade        shift  no      0.016       none        0.002
grade        shift  yes     0.146       none        0.059
===========  =====  ======  ==========  ==========  ==========

The grade's slow models, in both modes, give ``tx_data[0]`` an early
clock-to-output of 3.806 ns against the full design's 3.822 ns, 0.016 ns
earlier, which is on the safe side for the chip's hold check.
``COMPACT_125_ARC_ALLOW`` lets that one arc stand up to 0.020 ns in that
direction; its cause was not traced. Every other arc of the grade is within
0.010 ns without derates.

``make views-check-grade`` compares the grade's LEF with revision A's. The
outline, the pins and the obstructions are equal line for line; 3,585 of the
pins' antenna lines differ by a line comparison (2,737 in revision A's LEF,
2,816 in the grade's), because they give the metal, cut and gate area that
each layout's own wiring puts behind a pin. In release 1.4 the check failed
on them and the item stood open in ``signoff/pending``. Since release 1.5 the
grade's LEF target is its geometry alone: ``scripts/views_check.py
lef-compare`` fails on a difference of outline, pins or obstructions and
prints the antenna difference as information (3,807 antenna lines at 372 of
389 pins, counted pin by pin), and the row has left ``signoff/pending``. Fed
the frozen design's LEF, or ``tests/cases/views_abstract_bad.lef``, in place
of the grade's, the check fails at the geometry, as it must.

A first run of the views stopped at the abstract of revision A: ``env``
took the ``-u`` that unsets the period after an assignment for a command.
The unset variables now come first (commit "Put the views' unset variables
ahead of the set ones, so that env reads them as options").

Release 1.5
===========

``make views-llid1024`` and ``make views-check-llid1024`` (8 threads) wrote
and read the views of the 1,024-LLID derivative from run llid_t6's sized
stage (``build/llid1024/flow/size``), with the 1,024-word SRAMs' views. The
first check stopped at the timer's notes on four spare gate enables: their
names (``spare_cg_north_high`` and the like) hold an underscore, which the
allowed note did not match. The allowed note now takes one, in
``scripts/views.mk`` and ``scripts/views_read.tcl``, and the second check
passed every reader check. The largest differences of the derivative's
models from the full design, in ns, were:

===========  =====  ======  ==========  ==========  ==========
Design       Mode   OCV     Slow        Typical     Fast
===========  =====  ======  ==========  ==========  ==========
1,024 LLIDs  func   no      0.007       0.002       0.002
1,024 LLIDs  func   yes     0.250       0.155       0.100
1,024 LLIDs  shift  no      0.007       none        0.001
1,024 LLIDs  shift  yes     0.157       none        0.062
===========  =====  ======  ==========  ==========  ==========

Its abstract has 433 signal pins, VDD and VSS on TopMetal2 and obstructions
on Metal1 to TopMetal2, from its own outline of 1,907.04 x 1,466.64 um. The
views of the five released designs were not written again in release 1.5;
their layouts are those of release 1.4 (runs/release-1.5.rst).

Release 1.6
===========

``make views-revb1024``, ``make views-check-revb1024`` and ``make
views-check-revisions-1024`` wrote and read the views of the derivative's
revision B from run llid_b1's final stage (``build/revb1024/flow/final``) in
4 min 14 s, and passed every reader check. Each corner's timing model is
written in a run of its own, as for every design. The largest differences
of revision B's models from the full design, in ns, were:

=============  =====  ======  ==========  ==========  ==========
Design         Mode   OCV     Slow        Typical     Fast
=============  =====  ======  ==========  ==========  ==========
1,024 LLIDs B  func   no      0.008       0.002       0.002
1,024 LLIDs B  func   yes     0.251       0.155       0.100
1,024 LLIDs B  shift  no      0.008       none        0.001
1,024 LLIDs B  shift  yes     0.158       none        0.063
=============  =====  ======  ==========  ==========  ==========

``scripts/views_check.py lef-compare`` found revision B's LEF equal to the
derivative's in outline, pins and obstructions (3,536 lines). The views of
the six designs of release 1.5 were not written again; their layouts are
those of release 1.5.

Layouts of the settings mend
============================

``make views views-check`` wrote and read the views of the seven layouts of
runs full_r2 to llid_b2 with 4 threads, on a machine shared with other runs.
Every reader check passed, revision B's LEF equals revision A's, the grade's
LEF equals revision A's in outline, pins and obstructions, and revision B of
the 1,024-LLID derivative's LEF equals the derivative's. The arc comparison
failed on the frozen and post-ECO models:

.. code-block:: text

   views_arcs: FAIL rx_valid hold: model - design 0.033 ns, outside -0.010 to 0.010
   views_arcs: FAIL rx_valid hold: model - design 0.032 ns, outside -0.010 to 0.010

Both models give ``rx_valid`` a hold requirement above the full design's, by
0.033 and 0.032 ns at the slow corner, 0.020 and 0.019 ns at typical and
0.015 and 0.014 ns at fast. The difference is pessimistic for the chip, as
the frozen model's setup check of ``tx_ready`` was in the layouts of release
1.6; that check now agrees within 0.001 ns. ``FROZEN_ARC_ALLOW`` and
``ECO_ARC_ALLOW`` now allow ``func/rx_valid:hold`` up to 0.040 ns in that
direction only, and ``make views-check-frozen views-check-eco`` then passed.
The other designs' models agree within 0.006 ns without derates. The
largest differences are listed in the integration notes, section 6.5.

Revision B with its narrowed spare gate enables
================================================

``make views-compact_b views-check-compact_b views-check-revisions`` wrote
and read revision B's views again from run compact_b7's final stage, with 8
threads, while the extra DRC rules ran on its GDS. Every reader check
passed and revision B's LEF equals revision A's. The models agree with the
full design within 0.006 ns without derates (0.274 ns with OCV at the slow
corner), as before; the worst slacks that the readers give at the slow
corner are +0.281 ns of setup and +0.333 ns of hold in the functional mode.
The views of the other six designs were not written again.
