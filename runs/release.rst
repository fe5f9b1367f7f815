.. -----------------------------------------------------------------------------
.. release.rst : release 1.0 sign-off runs and older releases
.. -----------------------------------------------------------------------------

=========================
Run record: release 1.0
=========================

Release 1.0 holds the frozen design and the post-ECO design. Two kinds of run
were made on it. Sections 3 and 4 give how this and the later releases are
checked out and rebuilt.

1 Release bars
==============

``make release`` ran the sign-off command with ``--release`` on both
configurations, in the project's working build folder at commit "Record the
passing sign-off of the post-ECO design and state release 1.0 in the README".
Nothing was open, and both passed, each with its ``record`` check holding the
figures to runs/signoff.csv. The release leaves the kit's extra DRC rules out
at this size, and they were run separately (runs/extra-drc.rst).

::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mpcp_dba: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mpcp_dba_eco: 31 passed; not applicable: rebuilt, levels, faults

2 Clean checkout
================

A fresh clone of the same commit, with an empty build folder, ran ``make -k
signoff THREADS=8``. It rebuilt the frozen design from synthesis, the kit
update and the ECO, ran both sign-off configurations and every own check, in
67 min 10 s of wall time (308 min of CPU) while other runs shared the machine.
Its verdict lines:

::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mpcp_dba: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mpcp_dba_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

   frozen:  floorplan PASS: 0 failed, clock groups: PASS, SCAN PASS 8 chains,
            routed: XSIM PASS, idle_power: PASS ratio 10.19%
   ECO:     banned_cells PASS (none of 7), hold_buffers PASS 0.18% against 8%,
            macros_unchanged PASS, floorplan PASS: 0 failed, clock groups: PASS,
            SCAN PASS 8 chains, routed: XSIM PASS, idle_power: PASS ratio 10.29%

The ``lock`` check had no copy of the locked limits outside the project's own
checkout, and compared nothing there. Every figure of the README's table
came back to the last digit printed.

=============================  ====================  ====================
Figure (clean checkout)        Frozen                Post-ECO
=============================  ====================  ====================
Setup, slow, functional        +0.7859 ns            +0.36513 ns
Hold, fast, functional         +0.11023 ns           +0.11259 ns
Hold, slow, functional         +0.36624 ns           +0.36478 ns
Setup / hold, shift            +6.9712 / +0.11023    +6.9568 / +0.1126
Standard-cell area             608,060 um2           641,810 um2
Workload power                 24.779 mW             25.277 mW
SRAM lead, slow / fast         1.128 / 0.473 ns      1.144 / 0.478 ns
Idle power ratio               10.19%                10.29%
=============================  ====================  ====================

The same commit passed CI (``.ci/run`` from a fresh clone) in 13 min 50 s.

3 Releases by title
===================

A fresh clone has no tags, so each release is named by the title of its
record commit and checked out by that title, for example with ``git checkout
':/^Record release 1.2 from'``. ``:/`` takes the newest commit whose message
matches, so each record title is unique in the history. In a fresh clone
made before the record commit of release 1.4, this checked out the record
commits of releases 1.0 to 1.3 (runs/release-1.4.rst).

4 Older releases rebuilt
========================

The released sources stay as they were. ``rtl/`` and ``tb/`` are those of
release 1.0, and ``eco/revb/rtl.patch`` and ``eco/revb/tb.patch`` those of
release 1.2. The five designs of release 1.4 build and sign off exactly as
released: the sign-off's ``record`` check holds their figures to
runs/signoff.csv, and the release run of release 1.5 compared their layouts
to the byte with those of release 1.4 (runs/release-1.5.rst).

The compact derivative of release 1.1, without spare cells, and release 1.2's
revisions A and B are built from their release commits. The release is
checked out by its title (``git checkout ':/^Record release 1.1 from'``), and
``make compact-gds`` and ``make signoff-compact`` build and sign off the
derivative. A clone of release 1.1 rebuilt its layout with the figures of
its run compact_r6 (runs/release-1.2.rst). A work tree of release 1.2 rebuilt
run compact_a1 for the base figures of release 1.3 (runs/power-recovery.rst),
with ``make compact-gds`` and ``make compact-b-layout`` (runs/release-1.3.rst).
