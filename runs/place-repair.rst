.. -----------------------------------------------------------------------------
.. place-repair.rst : setup repair at placement
.. -----------------------------------------------------------------------------

=====================================
Run record: setup repair at placement
=====================================

After the scan outputs gained their gate and buffer, the placement stage read
a worst setup slack of -0.584 ns at the slow corner with ideal clocks, TNS
-6.856 ns, against the aim of no worse than -0.43 ns (5% of the period). The
worst paths ran from the frame phase register to the poll scheduler's window
registers:

::

   u_mem_sched.phase[1]$_DFF_PP0_/Q (sg13g2_sdfrbpq_2)      0.413
   _34133_/Y (sg13g2_nand3_1)   slew 1.424   0.105 pF      2.760
   _34134_/Y (sg13g2_nor2_1)    slew 1.253   0.088 pF      4.269
   ...
   u_poll_sched.window[15]$_DFFE_PP_/D                      8.520  (required 7.936)

Drive-1 gates drove long wires with slews of 1.2 to 1.4 ns. Design repair
fixes only slew and capacitance limits, which these met, and the stage had no
setup repair; the clock tree stage repaired the paths later, so the routed
design met timing. The placement stage now runs setup repair after design
repair.

=======================  ==================  ==================
Figure                   Before              After
=======================  ==================  ==================
Placed WNS, slow         -0.584 ns           -0.015 ns
Placed TNS, slow         -6.856 ns           -0.021 ns
Routed worst setup       +0.586 ns           +0.846 ns
Routed hold, fast        +0.077 ns           +0.035 ns
Cell area, routed        607,739 um2         607,497 um2
=======================  ==================  ==================

The routed figures are the flow's own, before sign-off extraction. The
whole sign-off of the new layout gave setup +0.786 ns at the slow corner and
hold +0.017 ns at the fast corner.
