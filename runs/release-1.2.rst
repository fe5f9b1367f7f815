.. -----------------------------------------------------------------------------
.. release-1.2.rst : release 1.2 sign-off runs
.. -----------------------------------------------------------------------------

=========================
Run record: release 1.2
=========================

Release 1.2 holds the frozen design and the post-ECO design of release 1.0,
and revisions A and B of the compact derivative. One run from a clean
checkout gave the release verdicts and the figures of all four.

Clean checkout
==============

A fresh clone of commit "Record the views of both revisions of the
derivative and the one abstract that they share" was made beside the
project, with its build folder a link to an empty folder, and ran ``make
release`` (``make -k signoff`` with ``--release``, 8 threads). It rebuilt the
frozen design from synthesis, the kit update and the ECO, revision A from
synthesis, and revision B from its patched sources and revision A's routed
layout, ran the four sign-off configurations and every own check, and ended
with exit 0 in 112 min 42 s of wall time. The kit's extra DRC rules
on revision B's GDS and the views of the frozen and post-ECO designs ran in
the project's working build at the same time.

A first clean clone, made in a folder away from the project, was stopped
after the frozen design: there the sign-off command found no locked limits
to compare with and gave ``lock`` as not applicable.

Every sign-off ran with ``--release``, so nothing could be open, and the
``lock`` check compared the locked limits. The verdict lines:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mpcp_dba: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 372 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mpcp_dba_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mpcp_dba_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       13 of 13 items passed, 343 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mpcp_dba_compact_b: 31 passed; not applicable: rebuilt, levels, faults

Every own check passed on the four designs:

::

   frozen:      floorplan PASS: 0 failed, clock groups: PASS, SCAN PASS 8 chains,
                routed: XSIM PASS, idle_power: PASS ratio 10.19%
   ECO:         banned_cells PASS (none of 7), hold_buffers PASS 0.18% against 8%,
                macros_unchanged PASS, floorplan PASS: 0 failed, clock groups: PASS,
                SCAN PASS 8 chains, routed: XSIM PASS, idle_power: PASS ratio 10.29%
   revision A:  floorplan PASS: 0 failed (with the spare-cell items), clock groups: PASS,
                banned_cells PASS (none of 7), hold_buffers PASS 0.38% against 8%,
                SCAN PASS 8 chains, routed: XSIM PASS, idle_power: PASS ratio 13.91%
   revision B:  equivalence of the final netlist with revision B's RTL: EQUIVALENT (exit 0),
                banned_cells PASS (none of 7), hold_buffers PASS 0.38% against 8%,
                macros_unchanged PASS, clock groups: PASS, revb-apply-selftest and
                revb-splice-selftest refused as they must, SCAN PASS 8 chains,
                routed: XSIM PASS, idle_power: PASS ratio 13.91%

The figures came back as recorded, to the last digit printed.

=============================  ==============  ==============  ==============  ==============
Figure (clean checkout)        Frozen          Post-ECO        Revision A      Revision B
=============================  ==============  ==============  ==============  ==============
Setup, slow, functional        +0.78590 ns     +0.36513 ns     +0.37287 ns     +0.37286 ns
Hold, fast, functional         +0.11023 ns     +0.11259 ns     +0.09581 ns     +0.09583 ns
Hold, slow, functional         +0.36624 ns     +0.36478 ns     +0.30854 ns     +0.30854 ns
Setup, slow, scan shift        +6.9712 ns      +6.9568 ns      +6.8754 ns      +6.8531 ns
Static drop, VDD               0.0745%         0.0767%         1.0005%         1.0005%
Workload power                 24.779 mW       25.277 mW       26.944 mW       26.945 mW
Cell area                      608,058 um2     641,809 um2     654,490 um2     654,490 um2
Wire length                    2,919,503 um    2,932,620 um    2,890,242 um    2,893,337 um
Idle power ratio               10.19%          10.29%          13.91%          13.91%
=============================  ==============  ==============  ==============  ==============

Between the commit of the clean checkout and the release commit only
documents changed: this record, the README, runs/runs.rst, runs/views.rst,
runs/extra-drc.rst and runs/revision-a.rst.

Release 1.1's derivative
========================

A clone of the tag ``v1.1`` ran ``make compact-gds`` (8 threads) with an
empty build folder and ended with exit 0 in 5 min 29 s. Its routed stage gave
the figures of run compact_r6: setup +0.176 ns and hold +0.112 ns at the fast
corner in the flow's timing, 643,609 um2 of cells, and an SRAM clock spread of
0.085 ns with a lead of 0.950 ns at the slow corner. The sign-off of that
layout was not run again.
