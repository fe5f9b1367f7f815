.. -----------------------------------------------------------------------------
.. release-1.1.rst : release 1.1 sign-off runs
.. -----------------------------------------------------------------------------

=========================
Run record: release 1.1
=========================

Release 1.1 holds the frozen design and the post-ECO design of release 1.0
and the compact derivative. One run from a clean checkout gave the release
verdicts and the figures of all three.

Clean checkout
==============

A fresh clone of commit "State release 1.1 in the README" was made beside the
project, with its build folder a link to an empty folder, and ran ``make
release`` (``make -k signoff`` with ``--release``, 8 threads). It rebuilt the
frozen design from synthesis, the kit update and the ECO, and the compact
derivative from synthesis, ran the three sign-off configurations and every
own check, and ended with exit 0 in 80 min 52 s of wall time.

An earlier clean clone ran the same targets as two makes side by side, the
frozen and post-ECO half at commit "Remove the cells that drive nothing
before legalizing the placement" and the compact half after the record of
the derivative's figures, and gave the same verdicts and figures in
47 min 38 s.

Every sign-off ran with ``--release``, so nothing could be open, and the
``lock`` check compared the locked limits. The verdict lines:

::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mpcp_dba: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mpcp_dba_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mpcp_dba_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check passed on the three designs:

::

   frozen:   floorplan PASS: 0 failed, clock groups: PASS, SCAN PASS 8 chains,
             routed: XSIM PASS, idle_power: PASS ratio 10.19%
   ECO:      banned_cells PASS (none of 7), hold_buffers PASS 0.18% against 8%,
             macros_unchanged PASS, floorplan PASS: 0 failed, clock groups: PASS,
             SCAN PASS 8 chains, routed: XSIM PASS, idle_power: PASS ratio 10.29%
   compact:  floorplan PASS: 0 failed (die 2,112,092 um2, 65.4%), clock groups: PASS,
             banned_cells PASS (none of 7), hold_buffers PASS 0.43% against 8%,
             SCAN PASS 8 chains, routed: XSIM PASS, idle_power: PASS ratio 10.84%

The figures came back as recorded, to the last digit printed.

=============================  ==============  ==============  ==============
Figure (clean checkout)        Frozen          Post-ECO        Compact
=============================  ==============  ==============  ==============
Setup, slow, functional        +0.7859 ns      +0.36513 ns     +0.17673 ns
Hold, fast, functional         +0.11023 ns     +0.11259 ns     +0.11205 ns
Hold, slow, functional         +0.36624 ns     +0.36478 ns     +0.35457 ns
Setup, slow, shift             +6.9712 ns      +6.9568 ns      +6.8085 ns
Hold, fast, shift              +0.11023 ns     +0.1126 ns      +0.11206 ns
Static drop, VDD               0.0745%         0.07675%        1.1501%
Workload power                 24.779 mW       25.277 mW       26.379 mW
Standard-cell area             608,058 um2     641,810 um2     643,609 um2
Die area                       2,543,132 um2   2,543,132 um2   2,112,092 um2
=============================  ==============  ==============  ==============

Other runs of the release
=========================

The kit's extra DRC rules ran once on each GDS with no marker
(runs/extra-drc.rst). ``make views`` and ``make views-check`` wrote and read
the views of the three designs in the working build folder
(runs/views.rst). The CI entry point ran from a clean clone of the release
commit (README).
