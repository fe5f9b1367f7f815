.. -----------------------------------------------------------------------------
.. release-1.4.rst : release 1.4 sign-off runs
.. -----------------------------------------------------------------------------

=========================
Run record: release 1.4
=========================

Release 1.4 holds the four designs of release 1.3 and the 125 MHz grade of
the compact derivative (specification, section 18). One run from a clean
checkout gave the release verdicts and the figures of all five.

Clean checkout
==============

A fresh clone of commit "Give release 1.4 in the README: the grade's column,
its weaknesses, the tools and the CI time" was made beside the project, with
an empty build folder, and ran ``make release`` (``make -k signoff`` with
``--release``, 8 threads). It rebuilt the frozen design from synthesis, the
kit update and the ECO, revision A from synthesis, revision B from its
patched sources and revision A's sized layout, and the grade from synthesis
with revision A's floorplan for its pins, ran the five sign-off
configurations and every own check, and ended with exit 0 in 95 min 6 s of
wall time. The views of the five designs and the kit's extra DRC rules on the
grade ran in the project's working build while it ran (runs/views.rst,
runs/extra-drc.rst). The five layouts of the clean checkout are the same to
the byte as those of the working build (the frozen and post-ECO routed DEFs,
revision A's and the grade's sized DEFs and revision B's final DEF compared),
and the sign-off figures of the four designs of release 1.3 below equal those
of its record to every digit given there.

Every sign-off ran with ``--release``, so nothing could be open, and the
``lock`` check compared the locked limits. The verdict lines:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mpcp_dba: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 304 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mpcp_dba_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mpcp_dba_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       13 of 13 items passed, 169 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mpcp_dba_compact_b: 31 passed; not applicable: rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mpcp_dba_compact_125: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check passed on the five designs:

::

   frozen:      floorplan PASS: 0 failed, clock groups: PASS, SCAN PASS 8 chains,
                routed: XSIM PASS, idle_power: PASS ratio 10.18%
   ECO:         banned_cells PASS (none of 7), hold_buffers PASS 0.18% against 8%,
                macros_unchanged PASS, floorplan PASS: 0 failed, clock groups: PASS,
                SCAN PASS 8 chains, routed: XSIM PASS, idle_power: PASS ratio 10.25%
   revision A:  floorplan PASS: 0 failed, clock groups: PASS, equivalence of the
                sized netlist: EQUIVALENT (exit 0), banned_cells PASS (none of 7),
                hold_buffers PASS 1.08% against 8%, SCAN PASS 8 chains,
                routed: XSIM PASS, idle_power: PASS ratio 10.36%
   revision B:  gate_twins: PASS 0 faults, equivalence of the final netlist with
                revision B's RTL: EQUIVALENT (exit 0), banned_cells PASS (none of 7),
                hold_buffers PASS 1.08% against 8%, macros_unchanged PASS,
                clock groups: PASS, revb-apply-selftest and revb-splice-selftest refused
                as they must, revb-gate-twins-selftest failed as it must,
                touched_slack: worst 1.713 ns through u_cfg_cdc.cr_wdata_q[6], 37 nets,
                SCAN PASS 8 chains, routed: XSIM PASS, idle_power: PASS ratio 10.26%
   grade:       floorplan PASS: 0 failed (with the corner_boxes item), clock groups:
                PASS (capture lead 0.536 ns slow, 0.223 ns fast), equivalence of the
                sized netlist: EQUIVALENT (exit 0), banned_cells PASS (none of 7),
                hold_buffers PASS 1.62% against 8%, SCAN PASS 8 chains,
                routed: XSIM PASS, idle_power: PASS ratio 10.75%

The figures came back as recorded: the ``record`` check passed on all five
designs, the grade against those of run compact_g7.

=============================  ============  ============  ============  ============  ============
Figure (clean checkout)        Frozen        Post-ECO      Revision A    Revision B    Grade
=============================  ============  ============  ============  ============  ============
Core clock                     8.695 ns      8.695 ns      8.695 ns      8.695 ns      8.000 ns
Setup, slow, functional        +0.78590 ns   +0.36513 ns   +0.20611 ns   +0.20640 ns   +0.27793 ns
Hold, fast, functional         +0.11023 ns   +0.11259 ns   +0.12177 ns   +0.12135 ns   +0.10839 ns
Hold, slow, functional         +0.36624 ns   +0.36478 ns   +0.35101 ns   +0.35102 ns   +0.33872 ns
Setup, slow, scan shift        +6.9712 ns    +6.9568 ns    +6.7828 ns    +6.7461 ns    +6.0648 ns
Static drop, VDD               0.0745%       0.07675%      0.49275%      0.49308%      0.75092%
Workload power, sign-off       24.779 mW     25.277 mW     24.367 mW     24.545 mW     27.622 mW
Clock power, sign-off          5.847 mW      6.021 mW      4.870 mW      4.980 mW      6.431 mW
Cell area                      608,058 um2   641,810 um2   652,092 um2   652,092 um2   667,260 um2
Wire length                    2,919,503 um  2,932,620 um  2,901,507 um  2,904,780 um  3,016,032 um
Idle power ratio               10.18%        10.25%        10.36%        10.26%        10.75%
=============================  ============  ============  ============  ============  ============

Open
====

The grade's LEF equals revision A's in outline, pins and obstructions, and
3,585 antenna lines of its pins differ (``make views-check-grade``,
runs/views.rst). That item stands in ``signoff/pending`` under a key of the
project's own checks, which no sign-off configuration reads as one of its
checks: with that row in place, ``signoff run
signoff/mpcp_dba_compact_125.toml --release`` in the working build gave
``SIGNOFF PASS mpcp_dba_compact_125: 30 passed`` with ``record`` 22 of 22.

Between the commit of the clean checkout and the release commit the views'
command line was mended (``env`` options ahead of its assignments), the
grade's LEF check was split into geometry and antenna figures with its
pending row, and documents changed: this record, the README, runs/views.rst,
runs/extra-drc.rst and the specification. ``make release`` runs no target
of the views.

Releases by title
=================

In a fresh clone of the project made before this record commit, ``git
checkout ':/^Record release 1.0'`` and its like for releases 1.1 to 1.3
checked out fe9fd18, e8c76bd, 7c68483 and 238f21a, the record commits that
the README's table of releases gives.
