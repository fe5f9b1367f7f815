.. -----------------------------------------------------------------------------
.. final-signoff.rst : whole sign-off of the frozen design
.. -----------------------------------------------------------------------------

=========================================
Run record: sign-off of the frozen design
=========================================

The frozen RTL was laid out by ``make gds`` and given to the whole sign-off
run with ``--record``, which wrote runs/signoff.csv. The run before it, on
the same RTL, failed two checks:

::

   FAIL  electrical   fail port_buffers: 8 ports meet logic with no buffer or
                      pad between: scan_out[0], scan_out[1], ...
   FAIL  mutants      fail control: 65 % (at least 70), 13 of 20 caught

The AND with ``scan_mode`` that keeps each scan output at 0 in functional
mode drove its port directly, so a buffer was put between them. The idle
power changes had moved the mutant draw, and a new registration case now
catches a relocation walk that reads the address table after its refusal.

The verdict lines of the passing run follow.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  placement    3 of 3 items passed, 38 s
   PASS  grid         7 of 7 items passed, 89 s
   PASS  antenna      1 of 1 items passed, 96 s
   PASS  bench        16 of 16 items passed, 97 s
   PASS  crossings    7 of 7 items passed, 111 s
   PASS  equiv        6 of 6 items passed, 135 s
   PASS  parasitics   3 of 3 items passed, 168 s
   PASS  electrical   19 of 19 items passed, 168 s
   PASS  slack        39 of 39 items passed, 175 s
   PASS  corners      12 of 12 items passed, 181 s
   PASS  macros       11 of 11 items passed, 208 s
   PASS  coverage     3 of 3 items passed, 239 s
   PASS  constrained  19 of 19 items passed, 386 s
   PASS  clocks       16 of 16 items passed, 390 s
   PASS  exceptions   3 of 3 items passed, 394 s
   PASS  gatesim      24 of 24 items passed, 394 s
   PASS  sdc          21 of 21 items passed, 400 s
   PASS  power        4 of 4 items passed, 484 s
   PASS  rtl          6 of 6 items passed, 528 s
   PASS  routing      6 of 6 items passed, 538 s
   PASS  ir           2 of 2 items passed, 552 s
   PASS  mutants      2 of 2 items passed, 576 s
   PASS  lvs          11 of 11 items passed, 707 s
   PASS  drc          3 of 3 items passed, 736 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mpcp_dba: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its main figures are below.

===============================  ==================  ==================
Figure                           slow                fast
===============================  ==================  ==================
Setup slack, func                +0.355 ns           +3.318 ns
Hold slack, func                 +0.234 ns           +0.061 ns
Setup slack, shift               +7.010 ns           --
Hold slack, shift                --                  +0.061 ns
===============================  ==================  ==================

The die is 1,813.44 x 1,402.38 um (2,543,132 um2) and the core 1,793.28 x
1,379.70 um (2,474,188 um2). Cell area is 607,731 um2 after the tree and
repairs, 55.3% of the core with the SRAMs. Power on the workload is 24.6 mW,
static IR drop 0.06%, clock skew 0.127 ns. The kit's extra DRC rules were not
run (``[decks] extra_rules = false``).
