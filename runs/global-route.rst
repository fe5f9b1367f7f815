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
