.. -----------------------------------------------------------------------------
.. eco.rst : late kit update closed by ECO
.. -----------------------------------------------------------------------------

=======================================
Run record: ECO for the late kit update
=======================================

The kit update (``make kit-update``) banned 7 cells, found by query of the
Liberty: ``sg13g2_inv_1``, ``sg13g2_buf_1``, ``sg13g2_nand2_1``,
``sg13g2_nor2_1`` and the three ``sg13g2_dlygate4sd*`` cells. It raised the
Metal1 to Metal5 capacitance by 10% in the layer RC, the technology LEF and
838 entries of the extraction rules. ``make eco`` then ran on the frozen
routed database of run full_r1 (commit "Record the hold correlation and the
sign-off of the repaired frozen layout"), 8 threads.

Resize
======

Every banned instance was swapped for its drive-2 twin. The census of the
frozen design (``make census-frozen``) had found them in every region of the
core, 32 to 44% of the cells of each tile. Of the 13,823, 7,398 came from
synthesis, 5,625 from setup repair, 630 from the port and scan enable
buffers, 149 from design repair, 16 from hold repair and 5 from the clock
tree. None was a delay cell.

The swapped cells were legalized with every other cell locked. 6,035 of them
moved to a free place nearby, none far, and no macro, pin or outline moved.
The nets on every changed cell, 22,034 of 39,607, were routed again, with no
router violation. No room had to be made at the middle-band SRAM corners,
since the 53% starting utilization left free sites beside every swapped cell.

Repair
======

Timed with the updated rules at both corners, the resized design met setup
(+0.365 ns) and hold (+0.099 ns fast in the functional mode, +0.074 ns in
the shift mode). The swaps took 11 to 36 ps from the hold paths, within the
0.05 ns margin of the frozen design. No endpoint was under the margin, but
the repair also pads endpoints that meet it narrowly. It added 3 hold
buffers in the functional mode and 45 in the shift mode, all
``sg13g2_buf_2``, resized 25 cells, and routed 98 nets again. Design repair found only the SRAM outputs
over the platform Liberty's capacitance limit, which is written in the wrong
unit there and which sign-off reads correctly (its ``electrical`` check
passes).

Result
======

The figures before and after, from the flow's extracted timing and the whole
sign-off of the post-ECO layout (run eco_r1):

==========================  ==================  ==================  ==================
Figure                      Frozen (full_r1)    After resize        After repair
==========================  ==================  ==================  ==================
Banned cells                13,823              0                   0
Setup, slow                 +0.786 ns           +0.365 ns           +0.365 ns
Hold, fast, functional      +0.110 ns           +0.099 ns           +0.113 ns
Hold, fast, shift           +0.110 ns           +0.074 ns           +0.113 ns
Hold, slow                  +0.366 ns           +0.312 ns           +0.365 ns
Hold buffers (share)        81 (0.12%)          81                  129 (0.18%)
Standard-cell area          608,058 um2         641,365 um2         641,810 um2
Cells resized               --                  13,823              25
Cells added                 --                  0                   48
Nets routed again           --                  22,034              98
Router violations           0                   0                   0
Workload power              24.78 mW            --                  25.28 mW
==========================  ==================  ==================  ==================

The setup loss of 0.42 ns comes from the raised wire capacitance and the
doubled input capacitance of the drive-2 cells on the loads of the swapped
gates. The worst path moved from the ``u_reg_state`` read data to the path
that the sign-off report of run eco_r2 gives as ``u_queue_rpt.rdata[49]`` to
``u_queue_rpt.u_sram/A_DIN[15]`` (+0.365 ns). It is the loop from the read
data of ``u_queue_rpt`` back to its write data, the poll's write-back of the
residual, which reads the word in phase 1 and writes it in phase 3.

Sign-off of the post-ECO layout (run eco_r1) passed every check but
``record``, since runs/signoff.csv had no row for the ECO configuration yet.
The same run with ``--record`` (eco_r2) gave SIGNOFF PASS with 30 checks
passed and wrote the ECO's figures.
The ``frozen`` check passed on logic, ports, pins, pin order and outline, and
``make check-eco`` found no banned cell, 129 hold buffers at 0.18% of the
cell area, and every macro in its frozen place.

.. figure:: ../doc/layout_eco.png
   :width: 100%

   The post-ECO layout (``build/eco/gds/layout.png``, written by ``make eco``).
   The macros, pins and outline stand as in the frozen layout
   (``doc/layout.png``), and the routing differs only in the rerouted nets.
