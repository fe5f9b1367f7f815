.. -----------------------------------------------------------------------------
.. release-1.6.rst : release 1.6 sign-off runs
.. -----------------------------------------------------------------------------

=========================
Run record: release 1.6
=========================

Release 1.6 holds the six designs of release 1.5 and revision B of the
1,024-LLID derivative (specification, section 20). One run from a clean
checkout gave the release verdicts and the figures of all seven.

Clean checkout
==============

A fresh clone of commit "Specify revision B of the 1,024-LLID derivative and
record run llid_b1" was made beside the project, with no build folder, and
ran ``make release`` (``make -k signoff`` with ``--release``, 8 threads). It
rebuilt the six designs of release 1.5 as that release did, and revision B
of the derivative from its patched sources and the derivative's sized
layout, ran the seven sign-off configurations and every own check, and ended
with exit 0 in 144 min 51 s of wall time. Two CI runs of clean clones and the
kit's extra DRC rules on revision B shared the machine during it, so the run
took longer than release 1.5's 90 minutes.

The seven routed layouts of the clean checkout are the same to the byte as
those of the working build: the frozen and post-ECO repaired DEFs, revision
A's, the grade's and the derivative's sized DEFs, and the final DEFs of the
compact derivative's revision B and of the 1,024-LLID derivative's revision
B. The working build's layouts of the six designs of release 1.5 are those
that release 1.5 compared with its own clean checkout, and revision B's is
run llid_b1's. The GDS files have the same size and the same records.

Every sign-off ran with ``--release``, so nothing could be open, and the
``lock`` check compared the locked limits. The verdict lines:

::

   SIGNOFF PASS mpcp_dba: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mpcp_dba_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS mpcp_dba_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mpcp_dba_compact_b: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS mpcp_dba_compact_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mpcp_dba_1024: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mpcp_dba_1024_b: 31 passed; not applicable: rebuilt, levels, faults

The ``record`` check passed on every design, 24 of 24 items on revision B
of the derivative against run llid_b1's figures. Every own check passed on
the seven designs. Those of the six designs of release 1.5 gave the lines of
runs/release-1.5.rst, and the derivative's bench self-test, which moved from
CI to ``make signoff``, failed all 22 cases as it must and the probe cases
ended on their assertions. Those of revision B of the derivative gave these:

::

   floorplan (routed): PASS: 0 failed, 1 not applicable (passage_density),
   clock groups: PASS, sram_arcs: PASS 6 macros against 0.30 ns and 150 um,
   equivalence of the final netlist with revision B's RTL: EQUIVALENT (exit 0),
   banned_cells PASS (none of 7), hold_buffers PASS 0.45% against 8%,
   hold buffers on paths under 0.30 ns: 0 of 335,
   frozen: PASS 627 removed cells and 21 new flip-flops listed,
   SCAN PASS 8 chains, 1332 shifts, routed: XSIM PASS, idle_power: PASS ratio 11.44%

The figures of the clean checkout are listed below.

=============================  ============  ============  ============  ============  ============  ============  ============
Figure (clean checkout)        Frozen        Post-ECO      Revision A    Revision B    Grade         1,024 LLIDs   1,024 B
=============================  ============  ============  ============  ============  ============  ============  ============
Core clock                     8.695 ns      8.695 ns      8.695 ns      8.695 ns      8.000 ns      8.695 ns      8.695 ns
Setup, slow, functional        +0.78590 ns   +0.36513 ns   +0.20611 ns   +0.20640 ns   +0.27793 ns   +0.26957 ns   +0.17873 ns
Hold, fast, functional         +0.11023 ns   +0.11259 ns   +0.12177 ns   +0.12135 ns   +0.10839 ns   +0.10399 ns   +0.09285 ns
Hold, slow, functional         +0.36624 ns   +0.36478 ns   +0.35101 ns   +0.35102 ns   +0.33872 ns   +0.31844 ns   +0.25645 ns
Setup, slow, scan shift        +6.9712 ns    +6.9568 ns    +6.7828 ns    +6.7461 ns    +6.0648 ns    +7.0758 ns    +7.0423 ns
Static drop, VDD               0.0745%       0.07675%      0.49275%      0.49308%      0.75092%      0.16317%      0.16342%
Workload power, sign-off       24.779 mW     25.277 mW     24.367 mW     24.545 mW     27.622 mW     26.973 mW     27.034 mW
Clock power, sign-off          5.847 mW      6.021 mW      4.870 mW      4.980 mW      6.431 mW      5.628 mW      5.655 mW
Cell area                      608,058 um2   641,810 um2   652,092 um2   652,092 um2   667,260 um2   661,430 um2   671,722 um2
Wire length                    2,919,503 um  2,932,620 um  2,901,507 um  2,904,780 um  3,016,032 um  2,866,350 um  3,118,736 um
Idle power ratio               10.18%        10.25%        10.36%        10.26%        10.75%        11.32%        11.44%
=============================  ============  ============  ============  ============  ============  ============  ============

Open
====

Nothing is open: ``signoff/pending`` is empty.

Between the commit of the clean checkout and the release commit only
documents changed: this record, the README, the table of runs, the
verification document, the views record, the record of the extra DRC rules,
the integration notes, the design review and the tools' README. ``make
release`` runs no target of the views, and ``make views-revb1024``, ``make
views-check-revb1024`` and ``make views-check-revisions-1024`` ran in the
working build on run llid_b1's layout (runs/views.rst).
