.. -----------------------------------------------------------------------------
.. global-route.rst : global route layer adjustment runs
.. -----------------------------------------------------------------------------

===========================
Run record: global route
===========================

With layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, about
2,100 tracks on about 680 gcell edges were over their adjusted capacity,
mostly on Metal2. The congestion map put them at the corners of the
middle-band SRAMs: the 80 um channel between ``u_reg_state`` and ``u_sla`` and
the 10 um strip at the west core edge.

The router accepts edges above their adjusted capacity while free tracks
remain, so these did not stop the stage. The global route stage now counts
such edges from the router's congestion report and stops above 10
(``route_overflow_limit`` in ``flow/settings.tcl``).

With adjustments of 0.15, 0.15, 0.10 and 0.10 on Metal2 to Metal5 the routed
run had no edge over capacity, and earlier runs at these settings had 3 to 4,
each by one track at the same SRAM corners. Removing the cause needs a wider
channel between the two middle-band SRAMs or the west pins kept clear of the
``u_reg_state`` halo. That floorplan change has not been made.

Congestion of the frozen layout
-------------------------------

``make congestion-map`` reads the routed DEF of the frozen layout (repair
stage), removes its detailed wires in memory and routes it globally again in
OpenROAD with the flow's routing layers and layer adjustments, on 4 threads.
This route of the final netlist and placement had no gcell edge above its
adjusted capacity. The target draws OpenROAD's routing congestion heat map
over the whole die and over the middle band, and copies the two pictures to
``doc/congestion.png`` and ``doc/congestion_sram.png``. Both are generated
files and are made again only by that target.

.. figure:: ../doc/congestion.png
   :width: 100%

   Routing congestion of the frozen layout, from the global route of
   ``make congestion-map`` on the repair-stage DEF.

.. figure:: ../doc/congestion_sram.png
   :width: 100%

   The middle band with ``u_reg_state`` (west) and ``u_sla``, from the same
   run.

The map gives each gcell the share of tracks taken in its busier direction.
Tracks taken by blockages and by the layer adjustments count as used, so the
SRAMs read as full because the router finds no free track over them. At the
middle band the pictures show the following. The 80 um channel between
``u_reg_state`` and ``u_sla`` is nearly as dark as the SRAMs over its whole
height and width (93 to 96% in most gcells), and the red runs a gcell or two
past the north-east and south-east corners of ``u_reg_state``. Along the east
edge of ``u_sla`` a band about 60 um wide, the halo and a little more, reads
80 to 95% over the full height and turns west along the north edge of
``u_sla`` at its north-east corner. The 10 um strip between the die edge and
``u_reg_state`` is a thin dark line. Away from these corners the halo rows
directly north and south of both SRAMs are blue to green, so the load lies in
the vertical passages. The logic north of the band has scattered orange and
red patches, none as dark as the passages.

The share of the tracks that the wires take in the gcells beside the corners
is given below, from the table that the target writes
(``build/congestion/sram_corners.txt``). Tracks are those left after
blockages and the layer adjustments, which a second route without the signal
nets gives. The ends of the channel reach one halo (40 um) past the SRAM
corners, and the east passage is the 40 um east of ``u_sla``. A gcell is full
when its wires take every track left.

=====================  =======  =======  =======  =======  ==============  ==============
Region                 Metal2   Metal3   Metal4   Metal5   Full on Metal2  Full on Metal4
=====================  =======  =======  =======  =======  ==============  ==============
West strip             98.0%    6.1%     90.9%    0.5%     54 of 56        27 of 56
Channel                95.6%    4.2%     88.2%    1.2%     246 of 336      83 of 336
North end of channel   35.6%    43.1%    36.9%    20.2%    3 of 127        2 of 138
South end of channel   52.8%    50.5%    36.8%    18.5%    15 of 127       3 of 127
East of ``u_sla``      81.9%    12.8%    90.8%    1.3%     27 of 168       74 of 168
=====================  =======  =======  =======  =======  ==============  ==============

The SRAMs close Metal2 and Metal4 and TopMetal1 carries only the grid, so a
vertical route across the band passes through the west strip or the channel,
or goes round ``u_sla`` to the east. The three passages carry their vertical
layers at 82 to 98% of the tracks left, with most channel and west strip
gcells full on Metal2, and none is over its capacity. The global route stage
of the flow run that made this layout counted 5 edges above their adjusted
capacity (limit 10), each vertical and by one track, at x 432 to 439 um and
497 to 504 um between y 598 and 619 um, in the channel just below the SRAM
tops.

The map shows global routes, not the detailed wires of the layout, and comes
from OpenROAD's global router rather than the layout tool's. In the gcell
rows along the SRAM edges the second route can reserve one or two tracks
more than the first (82 Metal2 gcells of the die show fewer tracks used than
reserved, and count no wires), so the wires there may be understated by up to
two tracks. No map was made of the post-ECO layout.
