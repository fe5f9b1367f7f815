.. -----------------------------------------------------------------------------
.. release.rst : release 1.0 sign-off runs
.. -----------------------------------------------------------------------------

=========================
Run record: release 1.0
=========================

Release 1.0 holds the frozen design and the post-ECO design. Two kinds of run
were made on it.

Release bars
============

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

Clean checkout
==============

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
