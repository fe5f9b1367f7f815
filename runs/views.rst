.. -----------------------------------------------------------------------------
.. views.rst : hand-off views of the frozen and the post-ECO design
.. -----------------------------------------------------------------------------

================================
Run record: hand-off views
================================

``make views`` wrote the views of the frozen layout (repair stage of run
full_r1) and of the post-ECO layout (run eco_r1) into ``build/views``, in
about 2 minutes for each design on 4 threads. ``make views-check`` then read
each back and compared the slow-corner timing models with the full designs,
in about 3 minutes each.

Reading
=======

Every reader check passed for both designs. The timer read each Liberty model,
the netlist with and without supply pins, each SPEF and each stand-alone SDC,
with every loaded net annotated and ``check_setup`` clean. With the
stand-alone SDC, netlist and SPEF it gave the sign-off slacks of run full_r1
at the slow corner exactly (setup +0.786 ns, hold +0.366 ns) and of run eco_r1
within 1 ps. OpenROAD read the LEF abstract: 433 signal pins, VDD and VSS on
TopMetal2, obstructions on Metal1 to TopMetal2. KLayout read the GDS: top
cell ``mpcp_dba``, 37 layers, outline 1,813.44 x 1,402.38 um, equal to the
die. The self-test (``make views-check-selftest``) failed, as it must, on an
SDC that sources a helper, a GDS whose outline differs from the die, and a LEF
without its supply pins.

Model arcs
==========

The slow model of each design was timed in a wrapper with the same clocks,
loads and derates as the full design, and 32 figures of 16 ports were
compared. The frozen design's comparison is listed below.

::

   Port            Figure                       Design    Model  Model - design
   ----------------------------------------------------------------------------
   rx_valid        setup                         1.610    1.610           0.000
   rx_valid        hold                          1.549    1.549           0.001
   rx_data[0]      setup                        -0.775   -0.775          -0.000
   rx_data[0]      hold                          1.426    1.427           0.001
   rx_data[159]    setup                         0.612    0.612           0.001
   rx_data[159]    hold                          0.930    0.936           0.006
   tx_ready        setup                         0.857    0.958           0.101
   tx_ready        hold                          1.524    1.524           0.000
   mpcp_time[0]    setup                        -0.945   -0.945          -0.000
   mpcp_time[0]    hold                          1.405    1.405           0.001
   mpcp_time[31]   setup                        -1.166   -1.166           0.000
   mpcp_time[31]   hold                          1.596    1.596           0.000
   cfg_hsel        setup                         1.373    1.377           0.004
   cfg_hsel        hold                         -0.309   -0.309           0.000
   cfg_haddr[2]    setup                         1.479    1.482           0.002
   cfg_haddr[2]    hold                         -0.117   -0.116           0.001
   cfg_hwdata[31]  setup                         0.378    0.378          -0.000
   cfg_hwdata[31]  hold                         -0.173   -0.168           0.005
   rx_ready        clock to output, late         5.538    5.545           0.006
   rx_ready        clock to output, early        3.664    3.665           0.001
   tx_valid        clock to output, late         4.851    4.852           0.001
   tx_valid        clock to output, early        4.225    4.222          -0.003
   tx_data[0]      clock to output, late         4.284    4.285           0.001
   tx_data[0]      clock to output, early        2.987    2.987          -0.000
   tx_data[100]    clock to output, late         4.335    4.335           0.000
   tx_data[100]    clock to output, early        3.026    3.025          -0.002
   cfg_hreadyout   clock to output, late         1.276    1.277           0.001
   cfg_hreadyout   clock to output, early        1.148    1.148           0.000
   cfg_hrdata[0]   clock to output, late         0.945    0.946           0.001
   cfg_hrdata[0]   clock to output, early        0.846    0.846           0.000
   cfg_irq         clock to output, late         1.026    1.027           0.001
   cfg_irq         clock to output, early        0.911    0.911          -0.000
   
   views_arcs: 32 figures compared, largest difference 0.101 ns

The post-ECO model agrees within 0.006 ns on every figure, ``tx_ready``
included. The frozen model makes the setup check of ``tx_ready`` 0.101 ns
longer than the full design. The layout tool times that path in the full
design as the timer does, so the difference comes from how the model is
written. Its cause was not found. The error is pessimistic for the chip.

Two conditions were found while making the comparison agree, and the
integration notes state them: the chip's clocks must be propagated, or the
timer takes the model's clock tree delays out of its arcs (1.05 ns on the
setup check of ``rx_data[0]``), and the chip must apply the 5% cell-delay
derates, which the model's checks contain and its clock-to-output arcs do
not.

Not done: no model was written for the scan shift mode, and the typical and
fast models were read but not compared with the full design.
