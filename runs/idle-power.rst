.. -----------------------------------------------------------------------------
.. idle-power.rst : idle power ratio runs
.. -----------------------------------------------------------------------------

=============================
Run record: idle power ratio
=============================

The specification holds standard-cell power with the PON dark and no ONU
registered to at most 15% of full load. ``make idle-power`` simulates the
routed netlist on the testbench's ``idle`` and ``workload`` runs, reads the
activity of each run's window with the extracted parasitics at the typical
corner, and divides the standard-cell power of the two. SRAM power is left
out. The simulation has no delays, so glitch power is not counted in either
run.

First measurement
=================

The first routed design at 12 windows gave 8.18 mW idle against 24.98 mW of
workload, a ratio of 32.75%. The per-instance power of the idle run put
4.2 mW of the 8.3 mW in ``u_resv_windows`` and its clock subtree: its clock
gate was open 76% of the idle window, because the table was kept clocked
while it held an entry and the idle run keeps a discovery window in the table
most of the time. The next shares were repair buffers on the SRAM pin buses
(about 1.1 mW), the root of the clock tree (0.9 mW) and the bridge's core half
(0.8 mW).

Changes
=======

Each change keeps the interface specification as it is.

================================================  ==================  ===================
Change                                            Idle before, mW     Idle after, mW
================================================  ==================  ===================
Window table clocked only for a request, an       4.31                0.08
insert or an expiry, not while it holds an entry
SRAM address, data and mask pins follow a         1.11                0.05
source only while it requests
Bridge core-side payload and response registers   0.84                0.23
behind their own clock gate
Discovery timer base on the unit's gated clock    0.40                0.21
Poll sweep reads no SRAM while no LLID is         --                  --
registered
================================================  ==================  ===================

The per-change figures come from the instance breakdown of two flow runs, not
from a run for each change. The last change shows only with polling enabled,
which the idle run did not have at first.

Result
======

With all changes, the routed design gave 2.03 mW idle against 19.69 mW of
workload, 10.29%. The idle run was then changed to keep polling and the
silent sweep enabled, as software leaves them on a dark PON. On the same
routed design it gave 2.076 mW idle against 19.690 mW of workload, a ratio of
10.55% against the limit of 15%:

::

   idle_power: workload standard cells   19.690 mW, SRAMs    5.510 mW
   idle_power: idle     standard cells    2.076 mW, SRAMs    0.004 mW
   idle_power: PASS ratio 10.55%, the limit is 15%

The idle run's discovery period of 0x1000 TQ keeps a window in the table
about 75% of the time, against about 1.3% at the reset value, so the figure
is an upper bound for longer periods.

The largest remaining idle shares are the next-free register and its clamp in
``grant_alloc`` (0.68 mW), which must run every slot B, the time register
(0.23 mW), the bridge's synchronizers and fabric-side registers (0.43 mW) and
the discovery and sweep timers (0.19 mW).
