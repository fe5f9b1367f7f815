.. -----------------------------------------------------------------------------
.. first-route.rst : first routed design at 12 windows
.. -----------------------------------------------------------------------------

=================================
Run record: first routed design
=================================

The RTL at 12 reserved windows was taken from synthesis to a merged GDS by
``make gds``. The stages gave the figures below (slow corner for setup, both
corners for hold, TNS 0.000 at every stage).

==============  ==============  ===============  =========  =====  ==============
Stage           Worst setup ns  Hold slow/fast   Overflow   DRC    Cell area um2
==============  ==============  ===============  =========  =====  ==============
synthesis       --              --               --         --     483,281
placement       +0.491          --               --         --     591,812
clock tree      +0.896          +0.330 / +0.101  --         --     607,684
global route    +0.877          +0.289 / +0.093  0 edges    --     607,690
detailed route  +0.875          +0.252 / +0.072  --         0      607,715
==============  ==============  ===============  =========  =====  ==============

The placed and routed netlists were proved equal to the RTL with scan held
off. A sign-off run limited to placement, grid, macros, antenna, electrical,
slack, clocks and routing passed on this design, with setup +0.806 ns at the
slow corner and hold +0.047 ns at the fast corner. DRC and LVS had passed on
the previous netlist (16 windows) and were not repeated on this one with
``--only``. The hold margin at the fast corner is thin against the flow's
0.1 ns repair margin.
