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

A passing run followed (SIGNOFF PASS, figures 0.355 ns setup and 0.061 ns
hold). The placement stage then gained setup repair (runs/place-repair.rst),
and the design was laid out and signed off again with ``--record``. The
verdict lines of that run follow.

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  placement    3 of 3 items passed, 32 s
   PASS  bench        16 of 16 items passed, 41 s
   PASS  grid         7 of 7 items passed, 49 s
   PASS  antenna      1 of 1 items passed, 70 s
   PASS  crossings    7 of 7 items passed, 107 s
   PASS  parasitics   3 of 3 items passed, 114 s
   PASS  electrical   19 of 19 items passed, 117 s
   PASS  slack        39 of 39 items passed, 121 s
   PASS  corners      12 of 12 items passed, 122 s
   PASS  equiv        6 of 6 items passed, 130 s
   PASS  macros       11 of 11 items passed, 131 s
   PASS  coverage     3 of 3 items passed, 142 s
   PASS  constrained  19 of 19 items passed, 274 s
   PASS  clocks       16 of 16 items passed, 277 s
   PASS  exceptions   3 of 3 items passed, 278 s
   PASS  sdc          21 of 21 items passed, 280 s
   PASS  gatesim      24 of 24 items passed, 308 s
   PASS  power        4 of 4 items passed, 415 s
   PASS  rtl          6 of 6 items passed, 416 s
   PASS  mutants      2 of 2 items passed, 427 s
   PASS  routing      6 of 6 items passed, 462 s
   PASS  ir           2 of 2 items passed, 473 s
   PASS  lvs          11 of 11 items passed, 650 s
   PASS  drc          3 of 3 items passed, 679 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mpcp_dba: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its main figures are below.

===============================  ==================  ==================
Figure                           slow                fast
===============================  ==================  ==================
Setup slack, func                +0.786 ns           +3.264 ns
Hold slack, func                 +0.190 ns           +0.017 ns
Setup slack, shift               +6.971 ns           --
Hold slack, shift                --                  +0.017 ns
===============================  ==================  ==================

The die is 1,813.44 x 1,402.38 um (2,543,132 um2) and the core 1,793.28 x
1,379.70 um (2,474,188 um2). Cell area is 607,477 um2 after the tree and
repairs, 55.3% of the core with the SRAMs. Power on the workload is 24.8 mW,
static IR drop 0.07%, clock skew 0.101 ns. The hold slack at the fast corner
is thin. The kit's extra DRC rules were not run
(``[decks] extra_rules = false``).
