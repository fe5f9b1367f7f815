.. -----------------------------------------------------------------------------
.. release-1.3.rst : release 1.3 sign-off runs
.. -----------------------------------------------------------------------------

=========================
Run record: release 1.3
=========================

Release 1.3 holds the frozen design and the post-ECO design of release 1.0,
and revisions A and B of the compact derivative with the power recovery of
the specification, section 17. One run from a clean checkout gave the
release verdicts and the figures of all four.

Clean checkout
==============

A fresh clone of commit "List the sizing stage, the final-netlist proof, the
power split and the touched-net slack in the tools' steps" was made beside
the project, with its build folder a link to an empty folder, and ran ``make
release`` (``make -k signoff`` with ``--release``, 8 threads). It rebuilt the
frozen design from synthesis, the kit update and the ECO, revision A from
synthesis, and revision B from its patched sources and revision A's routed
and sized layout, ran the four sign-off configurations and every own check,
and ended with exit 0 in 92 min 41 s of wall time. The views of the four
designs and the kit's extra DRC rules on revisions A and B ran in the
project's working build at the same time (runs/views.rst,
runs/extra-drc.rst). The layouts of the clean checkout are the same to the
byte as those of the working build (the frozen routed DEF, revision A's sized
DEF and revision B's final DEF compared).

Every sign-off ran with ``--release``, so nothing could be open, and the
``lock`` check compared the locked limits. The verdict lines:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mpcp_dba: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 270 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mpcp_dba_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mpcp_dba_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       13 of 13 items passed, 207 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mpcp_dba_compact_b: 31 passed; not applicable: rebuilt, levels, faults

Every own check passed on the four designs:

::

   frozen:      floorplan PASS: 0 failed, clock groups: PASS, SCAN PASS 8 chains,
                routed: XSIM PASS, idle_power: PASS ratio 10.18%
   ECO:         banned_cells PASS (none of 7), hold_buffers PASS 0.18% against 8%,
                macros_unchanged PASS, floorplan PASS: 0 failed, clock groups: PASS,
                SCAN PASS 8 chains, routed: XSIM PASS, idle_power: PASS ratio 10.25%
   revision A:  floorplan PASS: 0 failed (with the spare-cell and spare-gate items),
                clock groups: PASS, equivalence of the sized netlist: EQUIVALENT (exit 0),
                banned_cells PASS (none of 7), hold_buffers PASS 1.08% against 8%,
                SCAN PASS 8 chains, routed: XSIM PASS, idle_power: PASS ratio 10.36%
   revision B:  gate_twins: PASS 0 faults, equivalence of the final netlist with
                revision B's RTL: EQUIVALENT (exit 0), banned_cells PASS (none of 7),
                hold_buffers PASS 1.08% against 8%, macros_unchanged PASS,
                clock groups: PASS, revb-apply-selftest and revb-splice-selftest refused
                as they must, revb-gate-twins-selftest failed as it must,
                touched_slack: worst 1.713 ns through u_cfg_cdc.cr_wdata_q[6], 37 nets,
                SCAN PASS 8 chains, routed: XSIM PASS, idle_power: PASS ratio 10.26%

The figures came back as recorded: the ``record`` check passed on all four
designs, the frozen and post-ECO designs against their figures of release
1.0 and the derivative against those of runs compact_a7 and compact_b3.

=============================  ==============  ==============  ==============  ==============
Figure (clean checkout)        Frozen          Post-ECO        Revision A      Revision B
=============================  ==============  ==============  ==============  ==============
Setup, slow, functional        +0.78590 ns     +0.36513 ns     +0.20611 ns     +0.20640 ns
Hold, fast, functional         +0.11023 ns     +0.11259 ns     +0.12177 ns     +0.12135 ns
Hold, slow, functional         +0.36624 ns     +0.36478 ns     +0.35101 ns     +0.35102 ns
Setup, slow, scan shift        +6.9712 ns      +6.9568 ns      +6.7828 ns      +6.7461 ns
Static drop, VDD               0.0745%         0.07675%        0.49275%        0.49308%
Workload power, sign-off       24.779 mW       25.277 mW       24.367 mW       24.545 mW
Clock power, sign-off          5.847 mW        6.021 mW        4.870 mW        4.980 mW
Cell area                      608,058 um2     641,810 um2     652,092 um2     652,092 um2
Wire length                    2,919,503 um    2,932,620 um    2,901,507 um    2,904,780 um
Idle power ratio               10.18%          10.25%          10.36%          10.26%
=============================  ==============  ==============  ==============  ==============

The power run now reads its report at six digits, so the idle ratios of the
frozen and post-ECO designs read 10.18% and 10.25% where release 1.2's three
digits gave 10.19% and 10.29%; their layouts and sign-off figures are those
of release 1.0.

Between the commit of the clean checkout and the release commit the views'
timing check learnt to count the spare gates' held enables as a note
(commit "Let the views' timing check take the spare gates' held enables as
noted, not as a fault"), which no target of ``make release`` runs, and
documents changed: this record, the README, runs/runs.rst,
runs/power-recovery.rst, runs/revision-b.rst, runs/views.rst,
runs/extra-drc.rst and the specification.

Releases by title
=================

A fresh clone has no tags. In a fresh clone of the project the command
``git checkout ':/^Record release 1.2 from'`` and its like for releases 1.0
and 1.1 checked out the record commits of those releases (fe9fd18, e8c76bd
and 7c68483), as the README's table of releases gives them, and after the record commit
of this release a second fresh clone found it by its title too
(``git checkout ':/^Record release 1.3 from'``, commit 238f21a). Release 1.2's
revisions A and B were built again from its commit in a work tree of their
own (``make compact-gds`` and ``make compact-b-layout``, 4 threads) for the
base figures of this release: runs compact_a1 and compact_b1 read 21.696
and 21.697 mW at the workload and 3.016 and 3.017 mW in idle
(runs/power-recovery.rst). Their sign-off was not run again.
