.. -----------------------------------------------------------------------------
.. clean-rebuild.rst : make signoff from a clean checkout
.. -----------------------------------------------------------------------------

=========================================
Run record: rebuild from a clean checkout
=========================================

The signed-off figures must come back from the committed files alone. A fresh
clone of main at commit "Take the locked outline goal" was given an empty
build folder (a link to a new folder) and ran ``make signoff THREADS=8``
without ``--record``, so the sign-off command's ``record`` check held every
main figure to ``runs/signoff.csv``.

The run rebuilt synthesis, every layout stage, the GDS and the whole sign-off,
then the project's own checks, in 36 min 38 s of wall time (140 min of CPU),
while other runs shared the machine. Its verdict lines:

::

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mpcp_dba: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS: 0 failed                                   (floorplan and scan plan)
   clock groups: PASS
   SCAN PASS 8 chains, 1288 shifts
   routed: XSIM PASS 1549 core and 674 fabric edges, no control output unknown
   idle_power: PASS ratio 10.19%, the limit is 15%

Every figure equals the recorded one, to the last digit printed (setup
+0.78589 ns, hold +0.017485 ns, power 24.776 mW, cell area 607,480 um2). The
new goal on the die area passed at 2,543,132 um2. The ``lock`` check had no
copy of the locked limits to compare outside the project's own checkout,
which CI covers.

The same run is repeated on the released design, both configurations, in the
release record.
