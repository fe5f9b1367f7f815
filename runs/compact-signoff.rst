.. -----------------------------------------------------------------------------
.. compact-signoff.rst : full passes and closure of the compact derivative
.. -----------------------------------------------------------------------------

===============================================
Run record: compact derivative, sign-off passes
===============================================

Each run below took the compact derivative from synthesis to the GDS with
``make compact-gds`` (8 threads), and runs compact_r1, compact_r4, compact_r5
and compact_r6 through the whole sign-off of ``signoff/mpcp_dba_compact.toml``
and the project's own checks. Run compact_r1 follows the trial of
runs/compact-trial.rst.

Run compact_r1: first sign-off
==============================

The sign-off command failed two classes in ``electrical`` and the
``record`` check, which had no row for the configuration yet. Every other
check passed: setup +0.313 ns and hold +0.087 ns in both modes, DRC with no
marker, LVS clean, static drop 0.92% of VDD, 26.5 mW at the workload.

::

   FAIL  electrical   16 of 19 items passed
     fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_grant_merge.sb_rtt[4]$_DFF_P_/Q 320.3 fF (at most 300)
     fail port_buffers: 1 ports meet logic with no buffer or pad between: tx_ready

The buffer of ``tx_ready`` was inserted with every other port buffer and
taken out again during timing-driven global placement, which sizes the design
as it goes; the frozen design keeps all of its buffers there. The placement
stage now checks every switching input after global placement and inserts a
lost buffer again. The load of ``sb_rtt[4]`` is a routed wire that no stage
after the clock tree repairs, so the post-route setup repair of the
derivative starts with a design repair of load and slew.

Run compact_r2: clock skew at the SRAMs
=======================================

With both fixes the sign-off's electrical items passed and setup was
+0.109 ns after the repair stage, with hold +0.099 ns at the fast corner.
The project's clock check failed on the spread of the six SRAM clock pins at
the slow corner:

::

   FAIL  skew slow  sram_clock_pins   0.310 ns against 0.30 (insertion 1.302 to 1.612 ns)

The tree had planned a spread of 0.015 ns. The late pins were those of
``u_queue_rpt``, ``u_reg_state`` and ``u_sla``, all in the channel, at about
1.53 ns against 1.24 ns for the address table ways. The roots stood at the
core centre, 47 um above the north-east corner of the middle pair, and the
clock routes to the channel ran round that corner, which the tree's
estimates do not see. The roots were moved into the corridor east of the
pair, level with the middle band (run compact_r3).

Run compact_r3: congestion at the pair
======================================

With the roots moved the tree planned a spread of 0.028 ns, but global
routing ended with 12 gcell edges above their adjusted capacity, over the
flow's limit of 10, and the flow stopped. The edges lay where they lay in
every earlier run: in the column just above the north-east corner of the
middle pair (x 835 to 857 um, y 590 to 720 um) and at the north mouths of the
10 um passages beside and between the pair. Vertical routes between the
channel and the logic band west of the corridor all turn there.

The spacing of the pair was widened from 10 um to 40 um (two halos, still
without rows), which opens a passage of about 83 tracks on each vertical
layer between ``u_reg_state`` and ``u_sla`` for the routes of ``reg_ctrl``
and the configuration units to the channel (run compact_r4).

Run compact_r4: port buffer
===========================

Global routing left 8 gcell edges above their adjusted capacity and met
setup (+0.142 ns), and the routed design met setup by +0.361 ns and hold by
+0.114 ns at the fast corner. The SRAM clock pins spread by 0.011 ns at the
slow corner, with a lead of 1.019 ns, and every own check passed. The
sign-off failed one item:

::

   FAIL  electrical   18 of 19 items passed
     fail port_buffers: 1 ports meet logic with no buffer or pad between: tx_ready

The buffer that the placement stage had inserted again was taken out by the
repair of the clock tree stage. It is now kept from later repairs
(``dont_touch``). The stage stamps hash the DEF of each stage, and
``dont_touch`` is held only in the database, so the later stages of the
working build were started again by hand; a clean build runs them all.

Run compact_r5: sign-off
========================

Run compact_r5 gave SIGNOFF PASS (29 checks passed) and its figures were
written to runs/signoff.csv with ``--record``. Its figures are listed below
beside those of run compact_r1.

=============================  ==================  ==================
Figure                         compact_r1          compact_r5
=============================  ==================  ==================
Global route, edges over       9                   5
Setup, slow                    +0.313 ns           +0.161 ns
Hold, fast / slow              +0.087 / +0.354 ns  +0.113 / +0.348 ns
Scan shift setup / hold        +6.849 / +0.087 ns  +6.862 / +0.113 ns
SRAM pin spread, slow          0.099 ns            0.010 ns
SRAM lead, slow / fast         1.011 / 0.435 ns    1.024 / 0.438 ns
Residual write-back loop       +0.470 ns           +0.483 ns
Static drop, VDD / VSS         0.92% / --          1.00% / 0.18%
Cell area                      644,012 um2         642,633 um2
Hold buffers                   --                  205, 0.30% of area
Workload power                 26.5 mW             26.4 mW
Idle power ratio               --                  10.84%
Sign-off                       FAIL (electrical)   PASS
=============================  ==================  ==================

The sign-off report gives the worst setup path of run compact_r5 as
``u_sla.rdata[6]`` to ``u_poll_sched.window[12]`` (+0.161 ns), the poll's
window decode from the SLA word, which the post-route repair took to its
0.1 ns margin and not further. In run compact_r1 it was ``u_sla.rdata[18]``
to ``u_report_sizer.s1_grant_sum[9]`` (+0.313 ns), the sizer's sum. The static drop of VDD peaks at the west edge of the
core just above ``u_reg_state`` (12 mV at (49.6, 612.6) um), the point
farthest from the supply pins along the widened straps. It is a third of the
limit of 3%, and the chip has that much less for its own share than with the
release 1.0 grid (0.075%).

Every own check passed on run compact_r5: the floorplan check (65.4%, die
2,112,092 um2, 219 rows strapped), the clock check, no banned cell, the scan
shift of all 8 chains, the four-state run and the idle power ratio.

Run compact_r6: cells without a load
====================================

The views of run compact_r5 showed an inverter, ``rebuffer7757``, whose
output drove nothing. The first placement had buffered the scan inputs of
two flip-flops (``rebuffer3483`` and ``rebuffer7757``), and stitching then
gave those inputs the chain's nets. The placement stage now removes every
combinational cell that drives nothing; the frozen design has none there
(its placed DEF is unchanged). Run compact_r6 gave SIGNOFF PASS (29 checks
passed) and its figures replaced those of run compact_r5 in
runs/signoff.csv.

=============================  ==================  ==================
Figure                         compact_r5          compact_r6
=============================  ==================  ==================
Global route, edges over       5                   6
Setup, slow                    +0.161 ns           +0.177 ns
Hold, fast / slow              +0.113 / +0.348 ns  +0.112 / +0.355 ns
Scan shift setup / hold        +6.862 / +0.113 ns  +6.809 / +0.112 ns
SRAM pin spread, slow          0.010 ns            0.085 ns
SRAM lead, slow / fast         1.024 / 0.438 ns    0.950 / 0.392 ns
Residual write-back loop       +0.483 ns           +0.177 ns
Static drop, VDD / VSS         1.00% / 0.18%       1.15% / 0.20%
Cell area                      642,633 um2         643,609 um2
Hold buffers                   205, 0.30%          302, 0.43%
Workload power                 26.4 mW             26.4 mW
Idle power ratio               10.84%              10.84%
=============================  ==================  ==================

The worst setup path of run compact_r6 is the residual write-back loop, as
the sign-off report gives it: ``u_queue_rpt.rdata[49]`` to
``u_queue_rpt.u_sram/A_DIN[15]`` (+0.177 ns), the same endpoint as in the
post-ECO design. Its budget is in the specification, section 15.6. Every own
check passed: floorplan, clocks (lead 0.950 and 0.392 ns, inside 0.90 to 1.20
and 0.35 to 0.60), no banned cell among 93,501 components, hold buffers 0.43%
of the cell area, scan shift of all 8 chains, the four-state run and the idle
power ratio.
