.. -----------------------------------------------------------------------------
.. release-1.5.rst : release 1.5 sign-off runs
.. -----------------------------------------------------------------------------

=========================
Run record: release 1.5
=========================

Release 1.5 holds the five designs of release 1.4 and the 1,024-LLID
derivative (specification, section 19). One run from a clean checkout gave
the release verdicts and the figures of all six.

Clean checkout
==============

A fresh clone of commit "Give release 1.5 in the README: the 1,024-LLID
derivative's column, what differs for software, its weaknesses and the empty
pending list" was made beside the project, with no build folder, and ran
``make release`` (``make -k signoff`` with ``--release``, 8 threads). It
rebuilt the frozen design from synthesis, the kit update and the ECO,
revision A from synthesis, revision B from its patched sources and revision
A's sized layout, the grade from synthesis with revision A's floorplan for
its pins, and the derivative from its patched sources, ran the six sign-off
configurations and every own check, and ended with exit 0 in 90 min 1 s of
wall time. The kit's extra DRC rules on the derivative ran in the project's
working build while it started (runs/extra-drc.rst).

The six routed layouts of the clean checkout are the same to the byte as
those of the working build: the frozen and post-ECO repaired DEFs, revision
A's, the grade's and the derivative's sized DEFs and revision B's final DEF.
The working build's layouts of the five released designs are those that
release 1.4 compared with its own clean checkout, and the derivative's is
run llid_t6's. The GDS files have the same size and the same records; they
differ only in the time stamps of the library and structure headers.

Every sign-off ran with ``--release``, so nothing could be open, and the
``lock`` check compared the locked limits, the derivative's own among them.
The verdict lines:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mpcp_dba: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 165 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mpcp_dba_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mpcp_dba_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       13 of 13 items passed, 156 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mpcp_dba_compact_b: 31 passed; not applicable: rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mpcp_dba_compact_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mpcp_dba_1024: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check passed on the six designs. Those of the five designs of
release 1.4 gave the lines of runs/release-1.4.rst, and those of the
derivative these:

::

   1,024 LLIDs: floorplan PASS: 0 failed (with passage_density), clock groups: PASS,
                sram_arcs: PASS 6 macros against 0.30 ns and 150 um,
                equivalence of the sized netlist: EQUIVALENT (exit 0),
                banned_cells PASS (none of 7), hold_buffers PASS 0.46% against 8%,
                hold buffers on paths under 0.30 ns: 0 of 335, SCAN PASS 8 chains,
                routed: XSIM PASS, idle_power: PASS ratio 11.32%

The figures came back as recorded: the ``record`` check passed on all six
designs, the derivative against those of run llid_t6.

=============================  ============  ============  ============  ============  ============  ============
Figure (clean checkout)        Frozen        Post-ECO      Revision A    Revision B    Grade         1,024 LLIDs
=============================  ============  ============  ============  ============  ============  ============
Core clock                     8.695 ns      8.695 ns      8.695 ns      8.695 ns      8.000 ns      8.695 ns
Setup, slow, functional        +0.78590 ns   +0.36513 ns   +0.20611 ns   +0.20640 ns   +0.27793 ns   +0.26957 ns
Hold, fast, functional         +0.11023 ns   +0.11259 ns   +0.12177 ns   +0.12135 ns   +0.10839 ns   +0.10399 ns
Hold, slow, functional         +0.36624 ns   +0.36478 ns   +0.35101 ns   +0.35102 ns   +0.33872 ns   +0.31844 ns
Setup, slow, scan shift        +6.9712 ns    +6.9568 ns    +6.7828 ns    +6.7461 ns    +6.0648 ns    +7.0758 ns
Static drop, VDD               0.0745%       0.07675%      0.49275%      0.49308%      0.75092%      0.16317%
Workload power, sign-off       24.779 mW     25.277 mW     24.367 mW     24.545 mW     27.622 mW     26.973 mW
Clock power, sign-off          5.847 mW      6.021 mW      4.870 mW      4.980 mW      6.431 mW      5.628 mW
Cell area                      608,058 um2   641,810 um2   652,092 um2   652,092 um2   667,260 um2   661,430 um2
Wire length                    2,919,503 um  2,932,620 um  2,901,507 um  2,904,780 um  3,016,032 um  2,866,350 um
Idle power ratio               10.18%        10.25%        10.36%        10.26%        10.75%        11.32%
=============================  ============  ============  ============  ============  ============  ============

Open
====

Nothing is open: ``signoff/pending`` is empty.

Between the commit of the clean checkout and the release commit only
documents changed: this record, the README, the table of runs, the record of
the extra DRC rules, the integration notes and the specification. ``make
release`` runs no target of the views, and ``make views-llid1024`` and
``make views-check-llid1024`` ran in the working build on run llid_t6's
layout (runs/views.rst).
