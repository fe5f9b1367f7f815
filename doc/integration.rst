.. -----------------------------------------------------------------------------
.. integration.rst : notes for integrating the block into the OLT chip
.. -----------------------------------------------------------------------------

========================================
mpcp_dba Integration Notes
========================================

The OLT chip carries one ``mpcp_dba`` block for each PON port, four in all.
Each instance is a hardened macro of 1,813.44 x 1,402.38 um (2.54 mm2) with
six SRAMs inside, so the four take about 10.2 mm2. The instances share nothing inside
the block. Each instance has MAC receive and transmit ports, an MPCP time
input, an AHB-Lite slave with a 4 KB address window and an interrupt.

The compact derivative is the same block in a smaller outline,
1,653.12 x 1,277.64 um (2.11 mm2), laid out on the updated kit, so the four
instances take about 8.4 mm2. Its ports, function and timing budgets are
those of the block. Where it differs, this document says so.

The 1,024-LLID derivative serves 1,024 LLIDs a port on 1,024-word SRAMs, in
an outline of 1,907.04 x 1,466.64 um (2.80 mm2), so four instances take about
11.2 mm2. Its ports, clocks and timing budgets are those of the block, and
the registers that differ are listed in section 8.5 of the interface
specification and in section 9.3 below.

The ports, registers and ordering rules are given in the mpcp_dba Interface
Specification, and the internal design in the mpcp_dba Design
Specification.

1 Clocks
========

The block has two clock inputs, listed below.

==============  =========  ==========  ====================================================
Clock           Frequency  Pin edge    Ports timed on it
==============  =========  ==========  ====================================================
``core_clk``    115 MHz    south       ``rx_*``, ``tx_*``, ``mpcp_time``, scan chains 0 to 6
``fabric_clk``  50 MHz     north       ``cfg_*``, scan chain 7
==============  =========  ==========  ====================================================

The two clocks are asynchronous to each other, and the block assumes no phase
relation between them. The crossing between them is inside the block.

The MAC receive and transmit ports and ``mpcp_time`` must be synchronous to
the ``core_clk`` that reaches the block. A MAC or an MPCP time counter that
runs on another clock crosses into ``core_clk`` at the chip level.
``mpcp_time`` may advance by at most one per core cycle, and its 32 bits are
registered once at the pin and used together, so a counter kept on another
clock must cross in a form that never shows a torn value (Gray code, for
example). Where the chip derives a clock by division, the divided clock
itself, or its phase, is connected to the block's clock pin, so that the
block's port budgets count from the edge that launches and captures the data.

The four instances may share one ``core_clk`` tree and one ``fabric_clk``
tree. The port budgets below count from the clock edge as it arrives at the
block's registers, which is the mean insertion delay of the block's tree.
The Liberty view gives that delay for each corner, and the chip's tree must
be balanced to it.

2 Resets
========

2.1 Behaviour
-------------

Both resets are active low and asserted asynchronously. They can be used
together or each alone, in any order. The effect of each reset alone is given
below.

==================  ==================================  ==================================  ==========================
Reset               Core side                           Fabric side                         Ports
==================  ==================================  ==================================  ==========================
``core_rst_n``      cleared, all six tables cleared     keeps running, ``ID`` and           ``rx_ready`` and
                    after the release (512 cycles)      ``STATUS`` answered, core           ``tx_valid`` low until the
                                                        registers answer ERROR              table clear has finished
``fabric_rst_n``    keeps scheduling and keeps its      AHB slave and the fabric half of    MAC ports unaffected
                    registers                           the bridge cleared
==================  ==================================  ==================================  ==========================

A core reset ends all registrations, so all ONUs must register again after
software has enabled discovery. It also withdraws ``tx_valid`` without a
handshake, and the MAC transmit path must discard a descriptor that was
offered and not taken. No descriptor is accepted on the receive port while the
core is in reset or clearing its tables.

2.2 Timing of the releases
--------------------------

``core_rst_n`` can be released at any time. It passes a two-stage synchronizer
inside the block and has no timing relation to the clock. ``core_clk`` must
run for the release to take effect. ``STATUS.core_ready`` rises after the
synchronizer and the table clear, about 514 core cycles (4.5 us) after the
release.

``fabric_rst_n`` is the AHB reset and must be released synchronously to
``fabric_clk``, like the other AHB inputs. It reaches only the AHB slave and
the fabric half of the bridge, with no synchronizer, and its release is timed
with the budgets of the AHB inputs (section 3). The slave answers a transfer in the first cycle after the
release. If an access from before the reset is still open in the core half of
the bridge, the first new access is held with ``cfg_hreadyout`` low until
that access has ended.

At power-on both resets are held low while the clocks start. They may then be
released in either order.

3 Port budgets
==============

The port budgets at the slow corner are listed below. An input budget is the
time after the clock edge by which the chip delivers the input at the pin. An
output budget is the time before the next clock edge that the chip needs from
the pin onward. The last column is what the block keeps of the period.

=================  ======================================  ==========  =========  ==========  ====================
Interface          Ports                                   Clock       Input, ns  Output, ns  Left to the block, ns
=================  ======================================  ==========  =========  ==========  ====================
MAC receive        ``rx_valid``, ``rx_data`` in,           core_clk    3.5        3.5         5.2
                   ``rx_ready`` out
MAC transmit       ``tx_ready`` in, ``tx_valid``,          core_clk    3.9        3.9         4.8
                   ``tx_data`` out
MPCP time          ``mpcp_time`` in                        core_clk    4.3        none        4.4
Configuration      ``cfg_*``, ``fabric_rst_n`` release     fabric_clk  11         9           9.0 in, 11.0 out
=================  ======================================  ==========  =========  ==========  ====================

The minimum delays are zero on every port. Each input is timed with a
``sg13g2_buf_2`` driving it and each output with a 20 fF load. A bus that
feeds several instances, such as one ``mpcp_time`` bus for all four, gets a
driver of that strength for each instance. The uncertainties are 0.26 ns for
setup and 0.05 ns for hold on ``core_clk``, and 0.6 ns and 0.05 ns on
``fabric_clk``.

4 Pins and abstract
===================

The pins lie on the edges below. Their exact places are in the LEF.

=====  ============================================================  =========================================
Edge   Ports                                                         Place
=====  ============================================================  =========================================
west   ``rx_valid``, ``rx_ready``, ``rx_data[159:0]``                230 um channel, 191 to 421 um from the
                                                                     south edge
east   ``tx_valid``, ``tx_ready``, ``tx_data[127:0]``                between the corner macros
north  ``mpcp_time[31:0]``, ``cfg_*``, ``fabric_clk``,               264 um gap at the middle of the edge
       ``fabric_rst_n``
south  ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_mode``,     264 um gap at the middle of the edge
       ``scan_in[7:0]``, ``scan_out[7:0]``
=====  ============================================================  =========================================

In the compact derivative the receive pins take the 198 um channel from
202.68 to 400.68 um, and the north and south pins the 63.68 um gaps between
the corner SRAMs, the north ones on Metal2 and Metal4 alternately and not in
bus order. The LEF gives every place.

Signals inside the block use Metal1 to Metal5, and TopMetal1 and TopMetal2
carry its power grid, so chip signals are routed around the block. The LEF
abstract gives the antenna gate and metal areas of each signal pin (217
inputs carry a gate area). A chip flow that reads them checks the nets across
the block's edge. One that does not places an antenna diode
(``sg13g2_antennanp``) beside each block input and beside each gate that a
block output drives.

In the 1,024-LLID derivative the receive pins take the 207.9 um channel from
347.80 to 555.66 um, and the north and south pins the 317.60 um gaps between
the corner SRAMs. Its LEF comes from its own views (``make views-llid1024``).

The 125 MHz grade of the compact derivative has revision A's outline, pins
and obstructions, but the antenna figures of its pins follow its own wiring,
so the chip's antenna check reads the LEF of the grade that it carries.

5 Power
=======

The block has one supply, VDD and VSS, with the SRAM array supply joined to
VDD inside. Its supply pins are straps on TopMetal2, and the chip's grid
joins them on that layer.

The static IR drop of the block is held to 3% of the supply on each rail,
counted from its TopMetal2 pins to its cells. This is the block's share.
The drops of the levels add, so the chip's grid and package must hold their
own drop to the block's pins within what the chip's total budget leaves. With
a total of 5%, for example, the chip may lose 2% up to each instance. At the
workload's power the block's own static drop is 0.069% on VDD and 0.062% on
VSS in the frozen design (run full_r2), and 0.072% and 0.066% after the ECO
(run eco_r3), with the supply held ideal at its TopMetal2 pins. The compact
derivative's grid has half as many straps. The drops of the other designs
are listed below, with what a chip total of 3% leaves the chip on VDD.

=========================  ===========  ======  ======  ==================
Design                     Run          VDD     VSS     Left to the chip
=========================  ===========  ======  ======  ==================
Compact, revision A        compact_a8   0.77%   0.17%   2.23%
Compact, revision B        compact_b7   0.77%   0.17%   2.23%
Compact, 125 MHz grade     compact_g9   1.00%   0.16%   2.00%
1,024 LLIDs                llid_t7      0.12%   0.13%   2.88%
1,024 LLIDs, revision B    llid_b2      0.12%   0.13%   2.88%
=========================  ===========  ======  ======  ==================

The compact derivative's drop leaves the chip less of a shared budget than
the frozen design's. Its highest drop on VDD, and the grade's, lies at the
north edge of ``u_reg_state``, near its west end.

6 Hand-off views
================

The block is handed over as the views below for each of its seven designs:
the frozen design, the design after the ECO that applies the late kit
update, revisions A and B of the compact derivative, its 125 MHz grade, and
revisions A and B of the 1,024-LLID derivative. ``make views`` writes them
(GDS, LEF, Liberty of both modes, netlists, SPEF, SDC) from the last layout
stage of each design into ``build/views/frozen``, ``build/views/eco``,
``build/views/compact``, ``build/views/compact_b``,
``build/views/compact_125``, ``build/views/llid1024`` and
``build/views/revb1024``. ``make views-check`` reads each view back with the
tool that integration uses: the timer for the Liberty, SPEF, netlist and SDC
files, OpenROAD for the LEF and KLayout for the GDS. It also compares the
timing models with the full designs (section 6.5), the LEFs of the compact
derivative's revision B and of the grade with its revision A's, and the LEF
of the 1,024-LLID derivative's revision B with its revision A's (section 9). The views of the ECO design
are made with the updated kit, so their parasitics carry the raised Metal1 to
Metal5 capacitance and their netlist holds no banned cell. The views of the
derivatives are made with the updated kit too.

6.1 Files
---------

Each folder contains the files listed below. CORNER stands for one of the
corners of section 6.2.

=========================  ======================================================
File                       Content
=========================  ======================================================
``mpcp_dba.gds``           routed block with the standard cells and SRAMs merged in
``mpcp_dba.lef``           abstract with the pins and their antenna figures,
                           obstructions on Metal1 to TopMetal2, supply pins on
                           TopMetal2
``mpcp_dba.v``             Verilog netlist with the scan chains, no fill cells
``mpcp_dba.pg.v``          the same netlist with its VDD and VSS connections
``mpcp_dba_CORNER.lib``    timing model of the block as the cell ``mpcp_dba``,
                           functional mode
``mpcp_dba_shift_CORNER``  timing model of the scan shift mode, slow and fast
``.lib``                   corners only
``mpcp_dba_CORNER.spef``   parasitics of the routed block
``mpcp_dba.func.sdc``      constraints of the functional mode
``mpcp_dba.shift.sdc``     constraints of the scan shift mode
=========================  ======================================================

6.2 Corners
-----------

Functional models and parasitics are given at the corners below, and scan
shift models at the slow and fast corners. The parasitics of all
three come from one extraction with the kit's OpenRCX rules (the updated
rules for the ECO design), as in sign-off, and the capacitance unit of each
SPEF file scales it for its corner.

===================  ===============  ===============  ==================
Corner               Standard cells   SRAMs            SPEF capacitance
===================  ===============  ===============  ==================
``slow_1p08V_125C``  1.08 V, 125 C    1.08 V, 125 C    1.12 PF
``typ_1p20V_25C``    1.20 V, 25 C     1.20 V, 25 C     1 PF
``fast_1p32V_m40C``  1.32 V, -40 C    1.32 V, -55 C    0.88 PF
===================  ===============  ===============  ==================

6.3 Constraints
---------------

The SDC files hold the block's own constraints of each mode with every port
budget written as a number. Each port delay counts from a reference register
whose clock arrival is nearest the mean arrival of its clock (section 3),
chosen on the routed design at the slow corner. The files source no other
file. Read with the netlist and SPEF, they give the block's sign-off slacks
at the slow corner, and the same within 4 ps at the typical and fast corners.

6.4 Timing models
-----------------

Each model is written with only its own corner loaded, from the constraints
of its mode without the driving cells of the inputs. It contains the setup
and hold checks of the inputs, the clock-to-output arcs, the minimum period
and pulse width of each clock, and the insertion delay of each clock as its
minimum and maximum clock tree paths. The functional models are written from
``mpcp_dba.func.sdc`` and the scan shift models from ``mpcp_dba.shift.sdc``,
in which the scan inputs and outputs carry the chain timing.

The models contain no derates. The chip applies its own OCV derates on the
arcs of the model as on its own cells, early and late, and its clocks must be
propagated. With ideal clocks the timer takes the model's clock tree delays
out of its arcs.

The insertion delays of the models, for a clock edge of zero slew at the pin,
are listed below as minimum and maximum in ns. The minimum of ``core_clk`` is
that of the SRAMs, which are clocked early. The scan shift models give the
same delays as the functional ones.

======  ==============  ==============  ==============  ==============
Design  Clock           Slow            Typical         Fast
======  ==============  ==============  ==============  ==============
frozen  ``core_clk``    0.936 / 2.068   0.617 / 1.316   0.432 / 0.902
frozen  ``fabric_clk``  0.355 / 0.364   0.228 / 0.236   0.159 / 0.166
ECO     ``core_clk``    0.964 / 2.120   0.634 / 1.351   0.444 / 0.924
ECO     ``fabric_clk``  0.359 / 0.369   0.230 / 0.239   0.161 / 0.168
======  ==============  ==============  ==============  ==============

6.5 Accuracy of the models
--------------------------

``make views-check`` times 16 ports of the full design in functional mode at
each corner, and 10 ports in scan shift mode at the slow and fast corners,
with the constraints that the models were written from. It times each model
in a wrapper with the same clocks and loads, and compares the setup and hold
checks of the inputs and the clock-to-output times of the outputs. Each
comparison is made twice: without derates in either, and with the block's 5%
OCV in the full design and the same derates on the model's arcs.

Without derates the model and the full design must agree within 0.010 ns.
The largest differences are listed below, in ns.

=========  =====  ===================  ===================  ===================
Design     Mode   Slow                 Typical              Fast
=========  =====  ===================  ===================  ===================
frozen     func   0.007 (0.033)        0.002 (0.020)        0.002 (0.015)
frozen     shift  0.002                none                 0.001
ECO        func   0.006 (0.032)        0.003 (0.019)        0.001 (0.014)
ECO        shift  0.006                none                 0.001
compact A  func   0.006                0.003                0.002
compact A  shift  0.006                none                 0.002
compact B  func   0.006                0.003                0.002
compact B  shift  0.006                none                 0.002
grade      func   0.004                0.004                0.003
grade      shift  0.004                none                 0.001
1,024      func   0.005                0.004                0.003
1,024      shift  0.005                none                 0.001
1,024 B    func   0.005                0.002                0.001
1,024 B    shift  0.005                none                 0.001
=========  =====  ===================  ===================  ===================

The figure in parentheses is the hold check of ``rx_valid`` in the frozen
and post-ECO models, which the models make longer than the full design. The
model writer of the layout tool gives the input a hold requirement 0.033 ns
above the timer's at the slow corner. The error is on the safe side, and
``make views-check`` allows it up to 0.040 ns in that direction only. The
figures are those of the views of runs full_r2 to llid_b2.

With derates the clock-to-output times of the model agree with the full
design as closely as without them, because the chip's derates act on the
model's arcs as the block's act on its paths. The setup and hold checks of
the model do not carry the derates on the data path and clock tree inside
the block, so the chip sees each check shorter than the full design does.
The difference is bounded by 5/95 of the delay inside the block (data path
plus capture clock insertion) and was at most as listed below, in ns.

=========  =====  ===================  ===================  ===================
Design     Mode   Slow                 Typical              Fast
=========  =====  ===================  ===================  ===================
frozen     func   0.222 / 0.124        0.139 / 0.081        0.091 / 0.053
frozen     shift  0.128 / 0.125        none                 0.054 / 0.054
ECO        func   0.220 / 0.126        0.138 / 0.079        0.090 / 0.054
ECO        shift  0.132 / 0.129        none                 0.056 / 0.055
compact A  func   0.274 / 0.165        0.168 / 0.101        0.108 / 0.065
compact A  shift  0.170 / 0.167        none                 0.065 / 0.066
compact B  func   0.274 / 0.165        0.168 / 0.101        0.108 / 0.065
compact B  shift  0.170 / 0.167        none                 0.065 / 0.066
grade      func   0.243 / 0.169        0.151 / 0.105        0.097 / 0.070
grade      shift  0.155 / 0.152        none                 0.063 / 0.063
1,024      func   0.250 / 0.155        0.154 / 0.096        0.099 / 0.062
1,024      shift  0.143 / 0.140        none                 0.057 / 0.056
1,024 B    func   0.250 / 0.155        0.154 / 0.096        0.099 / 0.062
1,024 B    shift  0.143 / 0.140        none                 0.057 / 0.056
=========  =====  ===================  ===================  ===================

The compact derivative's largest difference without derates, 0.006 ns, is
the late clock-to-output of ``rx_ready`` at the slow corner. For the
comparison the full design is timed with the arcs that a constant disables
(such as the ``scan_mode`` input of each scan output gate in shift mode) taken
out. The timer otherwise keeps the transition of such an input, and a chip's
flat timing of the netlist gave the early clock-to-output of ``scan_out[6]``
of the compact derivative 0.013 ns earlier than the model in release 1.6's
layout, which is on the safe side for hold.

Each entry gives setup, then hold. The chip must keep that much margin on
the paths into the block's inputs, or time them with the full netlist and
SPEF, which carry the block's own OCV.

6.6 Frozen and post-ECO views
-----------------------------

The two sets have the same outline, pins, pin order, macros, scan chains and
logic, which the sign-off command's frozen check holds. They differ as listed
below. Either set can be placed in the chip, and the chip's timing must be
closed with the set that it tapes out.

=========================  =======================  =========================
Item                       Frozen                   Post-ECO
=========================  =======================  =========================
Standard cells (area)      611,226 um2              645,139 um2
Banned cells               13,603                   none
Hold buffers               87                       150
``core_clk`` insertion     0.936 / 2.068 ns slow    0.964 / 2.120 ns slow
Wire capacitance           kit                      Metal1 to Metal5 +10%
=========================  =======================  =========================

7 Scan and test mode
====================

Each instance has eight scan chains. Chains 0 to 6 are on ``core_clk`` and
chain 7 on ``fabric_clk``, and no chain mixes the clocks. The chains are
stitched by location, so their order follows the layout. The netlist gives
each chain's length.

The pins are used as listed below.

=================  =========  =========  ====================================================
Mode               scan_mode  scan_en    Notes
=================  =========  =========  ====================================================
functional         0          0          both pins tied or driven low by the chip
shift              1          1          both clocks at 25 MHz (40 ns), clock gates forced
                                         open, reset synchronizers bypassed
=================  =========  =========  ====================================================

The scan inputs and outputs are given 20% of their chain's clock period on
each side (8 ns at 40 ns). With ``scan_mode`` high the resets act directly,
so the tester controls them from ``core_rst_n`` and ``fabric_rst_n``. The
chains of the four instances can be concatenated at the chip or taken to
separate tester channels. A concatenated chain joins only chains of one clock.

8 Software start-up
===================

After the resets, software brings each instance into service in the order
below. ``ID`` and ``STATUS`` answer at once, while the other registers end
with ERROR until the core has cleared its tables.

====  ==================================================================================
Step  Action
====  ==================================================================================
1     Read ``STATUS`` until ``core_ready`` is 1 (about 4.5 us after the core reset ends).
2     Write the settings that differ from their reset values: ``GUARD``, ``LEAD``,
      ``ONU_MIN_LEAD``, ``OVERHEAD_1G``, ``OVERHEAD_10G``, ``REPORT_TIME``,
      ``REG_LENGTH``, ``DISC_PERIOD``, ``DISC_LENGTH``, ``DISC_RTT`` and ``SWEEP``.
3     Write the SLA word of each LLID that can be assigned, through ``IND_SELECT``
      (table 1 and the LLID), ``IND_DATA_LO`` (window in bits 31:16, poll interval in
      bits 15:0) and a write of 2 to ``IND_CMD``.
4     Write ``IRQ_ENABLE``.
5     Write ``CTRL`` with ``discovery_enable``, ``poll_enable`` and ``sweep_enable``.
====  ==================================================================================

LLIDs are assigned lowest first, so the SLA words of all 512 LLIDs are
normally written. That takes three AHB writes per LLID, 1,536 in all. On the
1,024-LLID derivative ``core_ready`` rises about 8.9 us after the core reset
ends, and its 1,024 SLA words take 3,072 writes. The
write to ``IND_CMD`` completes only when the table access has been made.

Discovery must stay off until step 5, because an ONU that registers earlier
is granted with an SLA window of zero. After a core reset alone the settings
return to their reset values and all LLIDs are free, so software repeats the
sequence from step 1. It sees the reset as ``STATUS.core_ready`` at 0 or as
ERROR responses from core registers. A fabric reset alone leaves the core and
its settings as they were, and software only resumes its accesses.

9 Derivatives, revisions and grade
==================================

9.1 Revisions of the compact derivative
---------------------------------------

The compact derivative is the block in a 17% smaller outline on the updated
kit, with 28 spare-cell clusters in its base (revision A, specification,
sections 15 and 16). Its routed layout is shown below.

.. figure:: layout_compact.png
   :alt: Routed layout of the compact derivative, revision A

   Routed layout of the compact derivative, revision A

Revision B adds interrupt bit 6 REG_COMPLETED and raises the revision in
``ID``, by a change of Metal1, Via1, Metal2, Via2 and Metal3 alone on
revision A's routed layout. Its RTL and testbench are patches in
``eco/revb`` that make applies to copies of the released sources. Its
changed nets, with the spare cells that it uses, are shown below.

.. figure:: revb_changes.png
   :alt: Changed nets of revision B

   Changed nets of revision B

The two revisions differ for the chip as listed below (interface
specification, section 8.4).

=============================  ===========  ======================================
Item                           Revision A   Revision B
=============================  ===========  ======================================
``ID``                         0x4D50_0100  0x4D50_0101
Interrupt bit 6 REG_COMPLETED  absent       in ``IRQ_STATUS`` and ``IRQ_ENABLE``
=============================  ===========  ======================================

Both revisions have the same outline, pins and abstract view, and ``make
views-check-revisions`` finds their LEFs equal.

9.2 The 125 MHz grade
---------------------

The 125 MHz grade is the compact derivative laid out for an 8.000 ns core
clock in revision A's outline (specification, section 18). It has revision
A's function and registers, so its ``ID`` also reads 0x4D50_0100. Software
cannot tell the grades apart, and the chip must record which grade it
carries. Its LEF has revision A's outline, pins and obstructions (``make
views-check-grade``). The antenna figures of its pins are its own, so the
chip's antenna check must read the LEF of the grade that it carries.

9.3 The 1,024-LLID derivative
-----------------------------

The 1,024-LLID derivative, ``mpcp_dba_1024`` (specification, section 19),
keeps every LLID-indexed table on a 1,024-word SRAM (two
RM_IHPSG13_1P_1024x32_c2_bm_bist, four RM_IHPSG13_1P_1024x64_c2_bm_bist).
It has a 10-bit index, 10-bit address table hashes, and a 15-bit round-trip
time in the state word, and it drops a time that does not fit. It runs at
115 MHz on the updated kit in a die of 1,907.04 x 1,466.64 um. Its RTL and
testbench are patches in ``llid1024/`` that make applies to copies of the
released ``rtl/`` and ``tb/``, which stay as released. Its floorplan keeps
revision A's bands with the taller macros, holds the passage east of the
middle pair to 45% of cells in global placement, puts two spare rows in each
pin gap and takes the grade's register tree. No gcell edge is over capacity.

What differs for software is listed below (interface specification, section
8.5). Every other port and register is the same as on the block.

==========================================  ==================================================
Register or behaviour                       1,024-LLID derivative
==========================================  ==================================================
``ID``                                      reads 0x4D50_0200
Valid LLIDs                                 0 to 1,023
``IND_SELECT``                              takes a 10-bit index
``DISC_RTT``                                holds 15 bits
State word                                  round-trip time in bits 25:11, address table way
                                            in bit 10, index in bits 9:0
Address table                               LLID field in bits 57:48, 10-bit hashes
Round-trip time of 32,768 TQ or more        the REPORT or REGISTER_REQ is dropped and counted
                                            in ``RX_DROPPED``
``SWEEP_FRAMES``                            resets to 0x0200, which keeps the silent time and
                                            the quarantine
Table clear after a core reset              1,024 cycles
Poll round                                  twice as long as on the block
==========================================  ==================================================

9.4 Revision B of the 1,024-LLID derivative
-------------------------------------------

Revision B of the derivative, ``mpcp_dba_1024_b`` (specification, section
20), makes a second search of the address table in the reverse order when
the first fails, so that an ONU that the released rule refuses with a free
place one or two moves away is placed. It is made from the derivative's
routed layout by a functional ECO that keeps its outline, pins, macros,
power grid, clock tree and spare cells. Its LEF equals the derivative's in
outline, pins and obstructions (``make views-check-revisions-1024``), so the
chip places either revision in the same slot. The pins' antenna figures
follow the rerouted wiring behind them and are taken from revision B's own
LEF. Its RTL and testbench are patches in ``eco/revb1024/`` that make applies
after the derivative's patches. What differs for software is listed below
(interface specification, section 8.6). Every other port and register is
the same as on the derivative.

==========================================  ==================================================
Register or behaviour                       Revision B of the derivative
==========================================  ==================================================
``ID``                                      reads 0x4D50_0201
Address table search                        a failed search is made again from the new MAC's
                                            places with every mover's places in the reverse
                                            order, and only a second failure refuses the ONU
``REG_REFUSED`` and its interrupt bit       count a failed second search
Longest registration job                    225 cycles (1.96 us) against 149
``rx_ready`` low behind a full              at most 228 cycles against 152
registration queue
Refusals at full load, 1,000 random fills   none, against 21 of 1,024,000 ONUs
==========================================  ==================================================

Software that retried a refused ONU needs no change. A refusal on revision B
means that neither search found a place, which the refusal-rate model did
not meet in 1,000 fills at any load.
