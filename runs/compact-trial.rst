.. -----------------------------------------------------------------------------
.. compact-trial.rst : trial floorplan of the compact derivative
.. -----------------------------------------------------------------------------

===========================================
Run record: compact derivative, first pass
===========================================

Run compact_t1 synthesized the block on the updated kit (``make
compact-synth``), derived the outline from its area and took the floorplan of
the specification, section 15, through placement, the clock tree and global
routing (``make compact-global-route``, 8 threads). Run compact_r1 is the same
floorplan taken on to routing, the repair stage and the GDS (``make
compact-gds``).

Netlist and outline
===================

The netlist on the updated kit holds no banned cell and is 6.0% larger in
area than that of release 1.0. The outline follows from it at 65.3%.

===============================  ===================  ===================
Figure                           Release 1.0          Compact derivative
===============================  ===================  ===================
Cells as synthesized             32,373               32,702
Cell area as synthesized         483,959 um2          512,886 um2
Cell area with scan flip-flops   551,033 um2          579,911 um2
Core                             1,793.28 x 1,379.70  1,632.96 x 1,254.96
Utilization at the floorplan     53.0%                65.4%
Die area                         2,543,132 um2        2,112,092 um2
Rows after the cuts              365                  219 (1.149 mm2)
===============================  ===================  ===================

A first target of 65.2% gave a die of 2,120,189 um2, over the goal by
189 um2, because the core is rounded up to whole rows. The target was raised
to 65.3%.

Placement
=========

The first placement put 121 north pins on one layer in a 65 um gap, which the
pin placer refused (PPL-0093, a group of 87 pins does not fit on one layer).
The north pins now use Metal2 and Metal4 at two tracks, ungrouped. The row
cut ignores placement blockages, so the rows of the pin gaps were removed by
width (40 um minimum).

The placed design met setup at the slow corner with +0.710 ns on the layout
tool's estimates. A first placement stage had reported -1.753 ns on a path
from ``u_sla.rdata[0]`` to ``u_poll_sched.window[10]`` in which a drive-1
NOR4 drove 0.127 pF. Its setup repair had rebuilt that cone of logic and left
its nets without wire estimates, so it saw the path met. The clock tree stage
repaired it (+0.782 ns), and the placement stage was left as it is.

Clock tree and global routing
=============================

The tree met the SRAM lead with 1.027 ns at the slow corner and 0.426 ns at
the fast corner. Global routing gave the figures below.

::

   setup_worst_slack_ns         -1.111
   hold_worst_fast_ns           -0.110
   overflow_edges                    9
   antenna_nets                      4

The worst setup path runs from the ``rx_valid`` port through a cone that the
repair had rebuilt, again without wire estimates for its new nets. The 9
gcell edges above their adjusted capacity (the flow's limit is 10) stand at
the north face of the middle pair and east of its north-east corner.

Congestion
==========

The congestion map of the routed trial layout (``make
congestion-map-compact``) had its heat where the picture below, made from
the released layout (run compact_r6, the pair 40 um apart), has it. Routing
demand is highest where the vertical routes between
the channel and the logic band turn round the north-east corner of the
middle pair, in the logic band above ``u_sla`` and in the east part of the
channel. In the trial the clock root and its gates stood at the core
centre, 47 um above that corner. Routed again globally, the design has no edge above its
adjusted capacity. The trial's 10 um spacing of the pair and the 10 um
between the pair and the die edge were used as routing passages (Metal4 at
97% and Metal2 at 99% of their tracks there).

.. figure:: ../doc/congestion_compact.png
   :width: 100%

The placed registers by unit of the released layout (run compact_r6) are
shown below; those of the trial stood in the same bands. ``poll_sched`` is split
between the channel, the east end of the pair and the logic band above
``u_reg_state``, beside ``mem_sched``. The residual write-back loop of
``u_queue_rpt`` keeps its read data register in the channel and meets its
budget (+0.470 ns after routing in run compact_r1, +0.177 ns in run
compact_r6), so no fence was added.

.. figure:: ../doc/units_compact.png
   :width: 100%

Routing and repair
==================

Detailed routing finished with no violation. Extracted as the sign-off
command extracts, the design after the hold repair alone missed setup by
0.209 ns on the enable of the SRAM clock gate. Its path starts at ``u_rx_ingest.is_report``, whose
drive-2 flip-flop drove 0.374 pF (1.19 ns of transition) to the gate at the
core centre. The repair stage was given a setup repair by sizing and
buffering, to a margin of 0.1 ns, ahead of its hold repair. The figures
before and after are given below.

=====================  ==============  ==============
Repair stage           Hold only       Setup and hold
=====================  ==============  ==============
Setup, slow            -0.209 ns       +0.312 ns
Hold, fast             +0.089 ns       +0.089 ns
Hold, slow             +0.355 ns       +0.355 ns
Shift hold, fast       +0.088 ns       +0.088 ns
Cells added            71              71
Router violations      0               0
Cell area              643,992 um2     644,012 um2
=====================  ==============  ==============

Not run in this record: the sign-off command. See runs/compact-signoff.rst.
