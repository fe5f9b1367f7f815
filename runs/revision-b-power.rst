.. -----------------------------------------------------------------------------
.. revision-b-power.rst : revision B's workload power after the settings mend
.. -----------------------------------------------------------------------------

=====================================================================
Run record: revision B's workload power and its spare gate enables
=====================================================================

The plan, section 17.1, holds both revisions of the compact derivative to at
most 19.526 mW of workload standard-cell power in the project's power run
(``make idle-power``), 10% below run compact_b1. Revision B met it in
release 1.6 (run compact_b3, 19.383 mW) and missed it after the settings
mend (run compact_b4, 19.647 mW), while revision A met it (run compact_a8,
19.468 mW). This record gives the cause, the change, and the runs that show
the power check failing before it and passing after it. Slacks are at the
slow corner with 5% OCV unless the text says otherwise. Every run used 8
threads, in the build folder of runs full_r2 to llid_b2, on the layout of
run compact_a8, which was not laid out again.

The power check
===============

The power check printed the workload and idle standard-cell power and held
only the idle ratio; the targets were read off by hand. It now holds both
targets of section 17.1 on both revisions, given to it by ``flow/compact.mk``
(``scripts/idle_power.tcl``), and fails on a target that is not a positive
number of mW. Run on the inputs of runs compact_b4 and compact_a8, before the
change:

.. code-block:: text

   compact_b4  idle_power: FAIL workload standard cells 19.647 mW, the target is at most 19.526 mW
   compact_a8  idle_power: PASS ratio 11.45%, the limit is 15%; workload standard cells 19.468 mW,
               the target is at most 19.526 mW; idle standard cells 2.228 mW, the target is at
               most 2.352 mW

Cause
=====

``make power-split`` on run compact_b4's power run (``scripts/power_split.tcl``,
typical corner) divides the 19.647 mW by class and by clock subtree. The two
spare clock gates that clock revision B's new bits, ``spare_cg_ls`` and
``spare_cg_ln``, took the ``cfg_regs`` gate's enable, so their bands ran
whenever ``cfg_regs`` did, and the workload runs it in most cycles:

=====================================================  ==============  ==============
Part, workload (clock pins, tree cells, wiring)        compact_b4      compact_b7
=====================================================  ==============  ==============
subtree of ``spare_cg_ln`` (13 flip-flops)             0.061 mW        0.002 mW
subtree of ``spare_cg_ls`` (14 flip-flops)             0.052 mW        0.002 mW
spare flip-flops (internal, outputs) and clock pins    0.077 mW        0.002 mW
standard cells in all                                  19.647 mW       19.477 mW
=====================================================  ==============  ==============

Of the 27 flip-flops of the two bands, 25 are unused spares. The 48
flip-flops of the settings mend (runs/setting-reads.rst) take 0.221 mW on
both revisions; this 0.19 mW is revision B's alone.

Change
======

Only revision B's change list (``eco/revb/changes.txt``) changed; ``rtl/``,
the patches, revision A's layout and the other six designs did not. Each
spare gate now takes the ``cfg_regs`` gate's enable ANDed with the condition
under which its bit can take a new value, built from spare cells of cluster
``spare_15`` beside the conditions (plan, section 17.4; design review,
DR-49):

=========================  ===============================================  ============================
Gate                       Enable                                           Cells
=========================  ===============================================  ============================
``spare_cg_ls``            ``_10035_`` and (status write or                 ``spare_15_inv1``,
(``irq_status[6]``)        ``REG_COMPLETED``)                               ``spare_15_nor21``,
                                                                            ``spare_15_nor22``
``spare_cg_ln``            ``_10035_`` and enable write (``_09905_``)       ``spare_15_inv1``,
(``irq_enable[6]``)                                                         ``spare_15_inv3``,
                                                                            ``spare_15_nor20``
=========================  ===============================================  ============================

In every other cycle of the ``cfg_regs`` clock a bit's next value is its own,
so each register takes the values that revision B's RTL gives it. The
equivalence proof still clocks the two flip-flops from the ``cfg_regs`` gate's
output on its copy of the netlist (``eco/revb/equiv_clock.sed``). The check
that made that edit sound, ``eco/revb/gate_twins.py``, required each spare
gate's enable to be the ``cfg_regs`` enable net itself, and fails on run
compact_b7's layout at both enables; ``eco/revb/spare_gates.py`` takes its
place. It checks the cell, clock and test enable as before, and, for every
value of the inputs of the change's own logic, that a spare gate is open only
where the ``cfg_regs`` gate is, and that where the ``cfg_regs`` gate is open
and the spare gate shut, the flip-flop's D equals its Q. Its self-test fails
on revision A's layout at the hold of both flip-flops (gates shut, D tied
low), and on the final layout against the ``grant_alloc`` gate at both
enables.

Runs
====

===========  ==============================================================================
Run          What happened
===========  ==============================================================================
compact_b5   Enables built with ``spare_15_a21oi1``. The branch stage left 8 violations
             (shorts and spacing on Metal1 at x = 730 um) on the cluster's tie-low net,
             which had to reach ``spare_15_a21oi0`` past its taken neighbour; the stage
             stopped before the splice.
compact_b6   The status enable built from two NOR gates of the cluster's top row,
             leaving both AND-OR-invert gates on their tie-low wiring: 40 branches, no
             violation. Power run: 19.477 mW at the workload, PASS. Sign-off FAIL on
             ``electrical``: ``_09905_`` drove 9 loads against the fanout limit of 8.
compact_b7   ``irq_enable[6]``'s multiplexer selects on the inverted enable write from
             ``spare_15_inv3`` with its data inputs swapped, so ``_09905_`` takes one
             new load (8). SIGNOFF PASS, every own check passes.
===========  ==============================================================================

The sign-off of run compact_b7 was ``make signoff-compact-b-block
SIGNOFF_FLAGS=--record``, which wrote revision B's rows of runs/signoff.csv:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed (run compact_b6)
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst _37859_/X 9 (at most 8)
   PASS  electrical   19 of 19 items passed, 185 s (run compact_b7)
   PASS  slack        42 of 42 items passed, 192 s
   PASS  equiv        6 of 6 items passed, 274 s
   PASS  frozen       13 of 13 items passed, 491 s
   PASS  power        4 of 4 items passed, 714 s
   PASS  rtl          6 of 6 items passed, 771 s
   SIGNOFF PASS mpcp_dba_compact_b: 30 passed; not applicable: rebuilt, levels, faults, record

The own checks of run compact_b7, from ``make signoff-compact-b``'s list:

.. code-block:: text

   idle_power: PASS ratio 11.44%, the limit is 15%; workload standard cells 19.477 mW,
               the target is at most 19.526 mW; idle standard cells 2.228 mW, the target
               is at most 2.352 mW
   anchors: PASS 0 faults
   spare_gates: PASS 0 faults
   Verdict: EQUIVALENT (exit 0) ... registers free (not paired one to one),
            assuming inputs held at constants: scan_en=0, scan_mode=0
   clock groups: PASS
   touched_slack: worst 0.427 ns through _10035_, 42 nets
   revb-apply-selftest: refused as it must
   revb-splice-selftest: refused as it must
   revb-spare-gates-selftest: failed as it must
   revb-anchors-selftest: failed as it must
   SCAN PASS 8 chains, 1316 shifts
   routed: XSIM PASS 1549 core and 674 fabric edges, no control output unknown

The cell check (banned cells, hold buffers 0.66%, macros unchanged) passed.
The worst slack through a touched net is now the clock gating check at
``spare_cg_ln``'s enable, +0.427 ns from ``u_gate_build.ev_gate_late``
through ``_10035_`` and the AND in ``spare_15``, whose output runs about
480 um to the gate (run compact_b4: +0.979 ns).

Figures
=======

From the sign-off runs (``report.json`` of each) and the project's own checks:

==========================================  ==================  ==================
Figure                                      compact_b4          compact_b7
==========================================  ==================  ==================
Workload std. cells (power run)             19.647 mW, FAIL     19.477 mW, PASS
Idle std. cells (power run)                 2.228 mW            2.228 mW
Idle power ratio                            11.34%              11.44%
Workload power, sign-off                    24.747 mW           24.580 mW
Setup, slow, functional                     +0.276 ns           +0.281 ns
Hold, fast / slow, functional               +0.108 / +0.333 ns  +0.108 / +0.333 ns
Scan shift setup, slow                      +6.822 ns           +6.822 ns
Removal of fabric_rst_n, fast / slow        +0.116 / +0.403 ns  +0.116 / +0.402 ns
Static drop, VDD / VSS                      0.77% / 0.17%       0.77% / 0.17%
Cell area                                   652,531 um2         652,531 um2
Wire length                                 3,007,823 um        3,009,204 um
Nets changed from revision A                37                  42
Worst slack through a touched net           +0.979 ns           +0.427 ns
==========================================  ==================  ==================

Revision B's workload power is 0.009 mW above revision A's (run compact_a8),
and 0.049 mW under the target. Only one change was tried, and it met the
target.

The kit's extra DRC rules (862) ran once on run compact_b7's GDS with no
marker in 32.3 min (runs/extra-drc.rst), and revision B's views were written
and read back (runs/views.rst). A clean clone of commit "Record run
compact_b7: revision B at 19.477 mW of workload power, signed off" ran the
CI entry point with exit status 0 in 36 min 28 s, beside the extra DRC run.

Not run
=======

- No other design was laid out or signed off again, since neither ``rtl/``
  nor any patch changed; their runs are those of runs/setting-reads.rst.
- No clean-checkout ``make release`` was run.
- ``eco/revb/gate_twins.py`` stays in the tree but is no longer run by the
  build or CI; it ran on revision B up to run compact_b4, at commit "Give
  the CI time of a clean clone with the new bench runs: 28 min 35 s".
