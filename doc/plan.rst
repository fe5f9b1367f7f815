.. -----------------------------------------------------------------------------
.. plan.rst : block specification, floorplan and clocking
.. -----------------------------------------------------------------------------

========================================
mpcp_dba Design Specification
========================================

The block ``mpcp_dba`` is the MPCP discovery and DBA scheduler of one
10G-EPON OLT port, built on IHP SG13G2 for a core clock of 115 MHz
(8.695 ns). It holds about 31,000 standard cells and six single-port SRAMs of
512 words. The OLT chip carries four instances, one per PON port, so the block
is hardened and handed over as one flat macro.

Its ports, descriptors, registers and ordering rules are given in the mpcp_dba
Interface Specification. Times on the MPCP side are in time quanta (TQ,
16 ns).

1 Function and data flow
========================

A REPORT enters from the MAC receive path as a 160-bit descriptor. The ingest
unit accepts it, checks its LLID, forms the round-trip time and reads the
LLID's registration state and SLA word. The sizer caps each of the four queue
reports at the SLA window, adds the laser-on, synchronization and laser-off
overhead of the LLID's rate class and the time of one REPORT frame, and writes
back the residual reports. The allocator places the grant after the previous
burst plus guard and past any reserved window. The GATE builder converts the
start time to the ONU's time base and queues the 128-bit descriptor for the
MAC transmit path.

REGISTER_REQ and REGISTER_ACK descriptors take the same accept slot and go to
a four-entry registration queue. The registration controller opens discovery
windows, looks up ONU MAC addresses in a hashed address table, assigns LLIDs
and retires LLIDs that have gone silent. The poll scheduler grants registered
LLIDs from their stored residuals when they have not been granted for their
poll interval. Software configures the block over AHB-Lite on the 50 MHz
fabric clock, through a request and acknowledge bridge into the core clock.

The data flow of the core is drawn below. The memories are listed in
section 7.

.. code-block:: text

   rx_* --> rx_ingest --> report_sizer --> grant_merge --> grant_alloc --> gate_build --> tx_*
                |                             ^  ^  ^      resv_windows
                v                             |  |  |
        registration queue --> reg_ctrl ------+  |  |      registration, discovery
                               poll_sched -------+  |      polls
   cfg_* --> cfg_ahb --> cfg_cdc --> cfg_regs ------+      window bookings

2 Units
=======

Each unit is one module in its own file. The planned sizes at 16 reserved
windows are listed below.

==========================  =================================================  ===============
Unit                        Function                                           Planned cells
==========================  =================================================  ===============
``rx_ingest``               accept slot, decode, LLID range check,             1,800
                            round-trip time, SRAM requests
``report_sizer``            two stages: caps, sum, overhead, residuals         1,600
``poll_sched``              sweep of registered LLIDs, poll requests           900
``grant_merge``             slot B priority, transmit credits                  600
``grant_alloc``             next-free time, guard, lead, placement             2,500
``resv_windows``            sorted window table, insert, expiry,               6,500 to 9,600
                            per-entry compares
``gate_build``              ONU time base, eight-entry queue, transmit         3,200
                            register, late drop
``reg_ctrl``, ``mac_hash``  discovery timer, two MAC hashes, address table,    5,000
                            LLID search, REGISTER messages, silent sweep
``mem_sched``               frame counter, SRAM multiplexers, table clear      1,500
``cfg_regs``                core registers, indirect table access, counters    3,500
``cfg_ahb``, ``cfg_cdc``    AHB-Lite slave, clock-crossing bridge              1,200
wrappers                    ``sram_512x32``, ``sram_512x64`` with capture      3,200
                            rows, ``clock_gate``, ``sync_cell``,
                            ``reset_sync``
==========================  =================================================  ===============

The units add up to 31,500 to 34,600 cells, with about 5,500 flip-flops.
The window count ``RESERVED_WINDOWS`` moves the area most and may be set from
8 to 24. It was fixed after the first synthesis to bring the total nearest
31,000 cells. The first synthesis gave 34,099 logic cells at 16 windows, and
the window table cost about 660 cells a window, more than the planned 400 to
600. With 12 windows the block has 31,033 logic cells and with 11 it has
30,139, so ``RESERVED_WINDOWS`` is 12 (runs/rw-choice.rst).

3 Frame and SRAM ownership
==========================

3.1 Frame
---------

The core counts a frame of four cycles, phases 0 to 3. Edge E\ *p* ends a
phase-*p* cycle. The frame lasts 34.78 ns, or 2.17 TQ. Each SRAM is owned by
one user in each phase, so the REPORT path never waits for a memory and its
latency is a constant. An SRAM read is requested in a phase-*p* cycle, the
macro samples it at E\ *p*, and the capture row holds the word from E\ *p*\ +1,
so the word can be used in the phase-(*p*\ +2) cycle.

3.2 Phase ownership
-------------------

The owner of each SRAM in each phase is given below. ``mem_sched`` multiplexes
the requests by phase.

================  ==================  ============  ====================  ====================
SRAM              Phase 0             Phase 1       Phase 2               Phase 3
================  ==================  ============  ====================  ====================
``u_reg_state``   registration, else  ingest read   poll read             ingest write
                  configuration                                           (masked)
``u_sla``         configuration       ingest read   poll read             configuration
``u_queue_rpt``   sizer residual      poll read     registration clear,   poll residual
                  write                             else configuration    write
``u_grant_hist``  poll read           slot B grant  registration clear,   slot A grant
                                      write         else configuration    write
================  ==================  ============  ====================  ====================

The two address table ways are used by ``reg_ctrl`` in any phase. They are
lent to configuration reads while ``reg_ctrl`` is idle. When ``reg_ctrl``
assigns an LLID it takes the phase-2 slots of ``u_queue_rpt`` and
``u_grant_hist`` to clear that LLID's residual and grant history words.

3.3 Read-modify-write
---------------------

A read-modify-write of one word needs a read, a capture one edge later and a
write at the next owned slot. The poll and the silent sweep work this way.
The poll
reads ``u_queue_rpt`` at phase 1 and writes the new residuals at phase 3 of
the same frame, so the sizer's phase-0 write cannot fall between them. The
silent sweep reads ``u_reg_state`` at phase 0 and writes the raised silent
count at phase 0 of the next frame.

Where another unit writes the same LLID between such a read and its write,
the later operation is cancelled and retried at its next visit.
``mem_sched`` registers each write to ``u_reg_state`` and ``u_queue_rpt``
with its address for that comparison. A poll is not started while its LLID
has a REPORT between acceptance and its residual write. The outcome of each
pair of requests that can meet on one word is listed in the interface
specification, section 9.

The poll runs over three frames. In frame *k* it reads ``u_grant_hist`` at
phase 0 and ``u_reg_state`` and ``u_sla`` at phase 2. At phase 0 of frame
*k*\ +1 it claims slot B and a credit from ``grant_merge``, then reads and
writes the residuals. Its request is loaded into slot B at the end of phase 2
of frame *k*\ +2.

4 Pipeline timing
=================

4.1 REPORT schedule
-------------------

A REPORT follows the fixed schedule below. E0 is the edge at which it is
accepted.

=====  =====  ==============================================================
Edge   Phase  Action
=====  =====  ==============================================================
E0     0      descriptor registered in ``rx_ingest``
E1     1      ``u_reg_state`` and ``u_sla`` read, round-trip time registered
E2     2      SRAM words captured at the macro pins
E3     3      caps and residuals registered, round-trip time and silent
              count written
E4     0      grant length registered as the slot A request, residuals
              written
E5     1      allocator stage A, window compares registered
E6     2      allocator stage B, start and next-free time registered
E7     3      GATE loaded into the transmit register, grant history written
E8     0      earliest ``tx_valid`` and ``tx_ready`` handshake
=====  =====  ==============================================================

The latency from an accepted REPORT to its GATE is 8 cycles (69.6 ns) against
a limit of 10. The two spare cycles may only be used in ``gate_build``.

4.2 Cost of a further sizer stage
---------------------------------

The sizer has two stages, and its result meets the phase-0 load of slot A
at E4. A third sizer stage would register the length at E5, in phase 1.
Slot A is loaded only at phase-0 edges, so the request would wait for E8,
and the GATE would be handed over at E12, which breaks the limit of 10. The
residual write at phase 0 slips by a frame in the same way. A third stage is
possible only if the whole frame moves by one phase (slot A at phase 1, slot
B at phase 3 and the SRAM slots with them), which gives a latency of 9.

4.3 Longest paths
-----------------

The longest register-to-register paths are the two allocator stages. Stage A
takes the later of two 32-bit times and compares the result with each window
entry. Stage B picks the first qualifying entries by priority, selects a
32-bit time and adds three terms. Each must fit the period less the 0.26 ns
setup uncertainty and 5% derate, which is 8.695 - 0.26 - 0.43 = 8.00 ns at
the slow corner, with scan flip-flops and clock gate insertion delay
included. At the slow corner a 32-bit compare takes about 1.5 ns and a 16-bit
adder about 1.3 ns. To keep stage A short, ``grant_alloc`` holds a
registered copy of the current time plus the lead, so the stage does not start
from the distant time register at the north pins.

5 Grant allocator
=================

5.1 Two-cycle recurrence
------------------------

The allocator takes one request every two cycles in two stages. Slot A is
loaded at the end of phase 0 and carries REPORT grants. Slot B is loaded at
the end of phase 2 and serves registration messages, discovery windows,
software window bookings and polls, in that priority, so that a steady stream
of polls cannot hold back a registration.

Stage A reads the next-free time NF and the window table. Stage B writes NF
and is the only stage that changes the table. Both are written at the end of
stage B, which is the edge before the next request's stage A, so each request
sees NF and the table as left by the one before it. This loop of two cycles is
the only loop in the path, and it sets the rate of one REPORT and one slot B
request per frame.

5.2 Placement and compares
--------------------------

The placement rule is stated in the interface specification, section 4.2.
The candidate C is the later of NF and the current time plus ``LEAD``. The
first entry whose end plus ``GUARD`` lies after C is the entry that C meets.
The burst starts at C if it ends, with its guard, before that entry, and
otherwise at the end plus ``GUARD`` of the first entry from there on whose gap
holds the burst and two guards. The room test counts only for the first entry,
because C lies before it or inside its guard, and a later entry can take a
burst only after its end.

Stage A makes three compares for each entry:

- the entry's end plus ``GUARD`` lies after C,
- C + L + ``GUARD`` is at or before the entry's start,
- the gap from the entry's end to the next entry's start is at least
  L + 2 x ``GUARD`` (the gap after the last valid entry is unbounded).

Stage B picks the first entry of each kind and forms the start and the new NF.
The cost of the table is linear in ``RESERVED_WINDOWS``, about 400 to 600
cells a window.

5.3 Time range
--------------

Times are 32-bit MPCP times and wrap every 2^32 TQ (68.7 s). All compares
are made modulo 2^32 relative to the current time, which orders two times
correctly while both lie within 2^31 TQ (34.4 s) of it. Three rules keep
the stored times inside that range:

- Each slot B, with or without a request, raises NF to at least the current
  time plus ``LEAD`` and removes the windows whose end has passed. The NF
  register and this clamp run on the free-running core clock. The window
  table is clocked in the cycles where its registers can change: a request in
  stage A or B, an insert, and the removal of the earliest window once its end
  has passed, which is tested at every slot B. A core reset loads NF from the
  time register.
- A grant that would end more than 2^26 TQ (1.07 s) after the current time is
  refused and counted, and NF keeps its value. ``poll_sched`` makes no poll
  while NF lies beyond that horizon, and treats a last grant start more than
  2^26 TQ ahead of the current time as old.
- A software booking is refused when it is longer than 2^26 TQ or when its
  end lies more than 2^26 TQ after the current time.

The farthest stored time is then NF, at most 2^26 TQ plus one burst and its
guard (2^26 + 2^17 TQ) ahead, which is a thirty-second of the 2^31 TQ
range. A slot B passes every 2.17 TQ, so no expired window or stale NF stays
behind the current time for longer than that. NF reaches the horizon only if
the grants outrun the line by more than a second of traffic.

5.4 Reserved windows
--------------------

The window table holds ``RESERVED_WINDOWS`` entries, sorted by start and
disjoint. One entry is kept for discovery, and a booking that would take the
last free entry is refused. A discovery window is placed like a grant of
length ``DISC_LENGTH`` + ``DISC_RTT`` and inserted into the table without
moving NF. The GATE announces only ``DISC_LENGTH``. The extra ``DISC_RTT``
covers the arrival spread of ONUs whose round-trip time is not yet known. With
the reset values (1,024 TQ, 12,500 TQ for 20 km of fibre, and a period of
1,048,576 TQ) a discovery window reserves 13,524 TQ (216 us) every 16.8 ms,
or 1.3% of the upstream time.

5.5 Sizing limits
-----------------

The sum of the capped reports is limited so that the grant length, with its
overhead O and the REPORT time R, fits the 16-bit GATE length field. The
residuals are formed from what was granted, queue 0 first. R is added outside
the SLA cap, so an LLID that reports empty queues still gets time to send its
next REPORT, and its GATE asks for one.

6 Flow control
==============

The transmit queue has eight entries, and ``grant_merge`` holds one credit
for each. It admits a REPORT (``rx_ingest`` raises ``rx_ready``) or a slot B
request that will produce a descriptor only while a credit is free. Nothing
between the accept slot and the transmit queue ever stalls. The credit is
returned when the descriptor leaves the queue or when the work ends without
one.

At full rate with ``tx_ready`` high the credits do not throttle the receive
port. A REPORT holds its credit for at most 10 cycles, so no more than three
REPORT credits are out at a time. A slot B request holds its credit from the
claim to the handshake, at most 12 cycles at one request per frame, which is
three more. Six of the eight credits are therefore the most in use.

A GATE whose start is less than ``ONU_MIN_LEAD`` after the current time when
it reaches the transmit register is dropped and counted, because the ONU could
not use it. With the reset values a GATE leaves at E8 with a lead of about
1,020 TQ against a minimum of 256 TQ, so a GATE is dropped only after a
``tx_ready`` stall of about 768 TQ (12.3 us).

7 Memories
==========

7.1 Tables
----------

The six SRAMs are ``RM_IHPSG13_1P_512x32_c2_bm_bist`` (416.64 x 191.34 um)
and ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (784.48 x 191.34 um). Four are
addressed by the 9-bit LLID and the two address table ways by a 9-bit MAC
hash. Their words and users are listed below. The bit fields are given in the
interface specification, section 8.3.

==================  ======  =============================================  =============================
Instance            Macro   Word                                           Users
==================  ======  =============================================  =============================
``u_reg_state``     512x32  registered, pending, rate class, silent        ingest, poll, registration,
                            count, round-trip time, address table place    configuration
``u_sla``           512x32  SLA window, poll interval                      ingest (for the sizer), poll,
                                                                           configuration
``u_queue_rpt``     512x64  four 16-bit residual reports                   sizer, poll, registration,
                                                                           configuration
``u_grant_hist``    512x64  last grant start and length, arrival time      allocator, poll, registration,
                            of the last REPORT (masked writes)             configuration
``u_addr_way0``,    512x64  valid, LLID, MAC address                       registration, configuration
``u_addr_way1``
==================  ======  =============================================  =============================

7.2 Address table
-----------------

A MAC address has four places: both ways at its first hash and both ways at
a second, independent hash. An insert takes a free place, or else moves at
most 16 occupants to their other places and updates their place in
``u_reg_state``. An ONU that still finds no place is refused before any LLID
is taken, and the refusal is counted and raised as an interrupt. With 512
ONUs in 1,024 places the table is at most half full, and refusals are rare.

7.3 Capture rows and read margin
--------------------------------

Each wrapper captures the read data in a register row at the macro pins, with
no logic between. The row is clocked from the register leaves of the core
clock tree and the macro from the early SRAM branch (section 8.3). The
``A_BIST`` inputs are tied inactive, and ``A_DLY`` is tied high.

Both macros give their read data 6.45 ns after the clock at the slow corner.
The margin of the read path is worked out below.

=============================================  ==========
Term                                           ns
=============================================  ==========
clock period                                   8.695
setup uncertainty                              -0.26
5% derate, taken on the period                 -0.43
time available                                 8.00
macro clock-to-output, slow corner             -6.45
left for wire, capture setup and skew          1.55
early SRAM branch                              +1.0
read margin                                    2.55
=============================================  ==========

7.4 Table clear
---------------

After ``core_rst_n`` is released, ``mem_sched`` writes zeros to all words
of the six tables, one index per cycle, in 512 cycles (4.45 us). ``rx_ready``
stays low and configuration accesses to the core end with an error until the
clear has finished. Discovery stays off after a core reset until software
enables it, so that no ONU registers before its SLA word is written.

8 Clocks
========

8.1 Core clock
--------------

``core_clk`` enters at the south edge and feeds a root buffer at the centre
of the core. The clock gates (``clock_gate`` on ``sg13g2_slgcp_1``) stand
near the root, one for each unit subtree (``u_cg_<unit>``), one for the
core half of the configuration bridge (``u_cg_cfg_cdc``), one for the SRAM
capture rows (``u_cg_capture``) and one (``u_cg_sram``) for the SRAM clock
pins. A gate is enabled while its unit
holds any valid stage, queued descriptor, transmit valid or outstanding
credit, and one cycle ahead of new work by the upstream stage's valid, so
waking adds no latency and no held state is frozen.

With the PON dark and no ONU registered, only the frame counter, the time
register, the discovery and sweep timers, the poll sweep position, the NF
clamp, the gate enables, the synchronizers and the root stay clocked. The
SRAM address, data and mask pins follow a source only while it requests, so
the wide buses to the macros are still while nothing runs, and the poll sweep
reads no SRAM while no LLID holds the registered bit. The standard-cell power in that state
must be at most 15% of full load. The ``idle`` testbench run gives the
activity of that state, and the ``workload`` run that of full load.

8.2 Fabric clock and crossing
-----------------------------

``fabric_clk`` (50 MHz) is asynchronous to the core. It clocks ``cfg_ahb``
and the fabric half of ``cfg_cdc`` only. A four-phase request and acknowledge
pair crosses in each direction through two-flop synchronizers. The address,
data and response buses are held stable while the request is raised, and each
crossing wire is held under one core period. The core's reset and clear state
and the interrupt level reach the fabric side through synchronizers as well.

8.3 Early SRAM branch
---------------------

Hold at the macro inputs is the binding check of the SRAM interface. The data
and mask inputs (``A_DIN``, ``A_BM``) need about 1.05 ns of hold at the slow
corner, and the address and enables about 0.9 ns. At the fast corner all of
them need about 0.42 ns. The shortest path into a macro input is the
clock-to-output of a lightly loaded ``sg13g2_sdfrbpq_1``, about 0.27 ns at the
slow corner and 0.12 ns at the fast corner, or 0.26 ns and 0.11 ns after the
5% early derate. With the macro clock on time, such a path would miss by
up to 1.05 + 0.05 - 0.26 = 0.84 ns, on 694 data, mask and address pins.

The SRAM branch is therefore built about 1.0 ns earlier than the register
leaves at the slow corner, which is about 0.45 ns at the fast corner. The
resulting hold margins, before derate on the clock branches, are given below.
The required data delay is the hold time plus the 0.05 ns hold uncertainty,
less the early branch. All values are in ns.

======  =================  ======  =============  ==============  ===========  ======
Corner  Pins               Hold    Early branch   Required delay  Shortest     Margin
======  =================  ======  =============  ==============  ===========  ======
slow    A_DIN, A_BM        1.05    1.00           0.10            0.26         0.16
slow    A_ADDR, enables    0.90    1.00           -0.05           0.26         0.31
fast    all inputs         0.42    0.45           0.02            0.11         0.09
======  =================  ======  =============  ==============  ===========  ======

The 5% derate on the two branches, from the point where they divide, takes
about 0.05 ns for each nanosecond of their delay, and the router's hold repair
closes the rest with buffers of drive 2 or more. Delay cells are not used on
the macro inputs, because the late kit update bans them (section 13).

The early branch costs the same 1.0 ns of setup on the paths into the macros.
These paths are a register and the phase multiplexer of ``mem_sched``, and
the data and address setup times are below zero, so about 7 ns of the 8.00 ns
remain for them. On the read path the early branch adds to the margin, as
section 7.3 shows.

8.4 Hold margin after routing
-----------------------------

The routed design is timed with the parasitics that sign-off extracts, one
SPEF for each corner with the capacitance scaled by 1.12 at the slow corner
and 0.88 at the fast corner. A repair stage on the routed database then
pads every hold path in both modes to a slack of at least 0.05 ns at the fast
corner, with buffers of drive 2 or more.

The margin is chosen for the late kit update (section 13). Each banned cell is
replaced by its drive-2 equivalent, whose delay at the fast corner is 5 to
15 ps lower on a light load. The shortest hold paths have one to three such
cells, so the update can take up to about 0.04 ns from them. The extra 10% of
wire capacitance slows data and clock branches alike and moves hold little.
A margin of 0.05 ns keeps the frozen design's hold through the update, and
cost 64 buffers of 9.07 um2 on the frozen layout. The flow's figure agrees
with sign-off's within 4 ps on the worst 20 endpoints, so the margin is not
spent on the difference between them.

9 Resets and modes
==================

9.1 Resets
----------

Each reset is asserted asynchronously. ``core_rst_n`` is released through a
``reset_sync`` in the core domain. ``fabric_rst_n`` is the AHB reset, which
the fabric releases synchronously to ``fabric_clk``, so ``cfg_ahb`` uses it
directly and answers a transfer in the first cycle after its release. It
reaches only ``cfg_ahb`` and the fabric half of ``cfg_cdc``, and its release
is timed like the other AHB inputs. Control flip-flops (valids,
states, counters) have a reset, and wide data registers have none.

A core reset alone clears the core and its tables, holds ``rx_ready`` and
``tx_valid`` low, and ends configuration accesses to the core with the
two-cycle error response, while the fabric side keeps running. A fabric reset
alone clears the AHB slave and the fabric half of the bridge, and the core
keeps scheduling. Each half of the bridge resets only its flip-flops.

The fabric half learns through a synchronized status bit that the core is in
reset or clearing its tables, and then ends a waiting access with an error.
This status bit resets to busy. After a fabric reset the fabric half inserts
wait states until the core half has finished any access left from before the
reset, seen the request low and reported idle. The result of the old access is
discarded, and the first new access is then carried out.

9.2 Modes
---------

The block has two timing modes, listed below.

=======  ============================  ==========================  ==========================
Mode     Clocks                        ``scan_mode``, ``scan_en``  Effect
=======  ============================  ==========================  ==========================
func     core 8.695 ns, fabric 20 ns   0, 0                        normal operation
shift    both 40 ns (25 MHz)           1, 1                        chains shift, clock gates
                                                                   forced open, reset
                                                                   synchronizers bypassed
=======  ============================  ==========================  ==========================

10 Floorplan
============

10.1 Core size
--------------

The core is a rectangle 1.3 times as wide as it is high, at 53% starting
utilization counting standard cells and macros. Its size is derived below.
The standard-cell area is an estimate (5,500 scan flip-flops of
``sg13g2_sdfrbpq_1`` at 63.5 um2 and 26,000 other cells at about 10 um2), to
be replaced by the area of the first netlist with scan flip-flops.

==========================================================  ==================
Item                                                        Area, um2
==========================================================  ==================
four 512x64 macros, 784.48 x 191.34 um                      600,410
two 512x32 macros, 416.64 x 191.34 um                       159,440
macros                                                      759,850
standard cells (estimate, to be replaced)                   610,000
cells and macros                                            1,369,850
core at 53%                                                 2,584,620
==========================================================  ==================

At 1.3:1 the core is then sqrt(2,584,620 x 1.3) = 1,833 um wide and 1,410 um
high. Four instances take about 10.3 mm2 of the chip.

10.2 Macro bands
----------------

The SRAMs block Metal1 to Metal4 over their whole area, so signals can cross
them only on Metal5. They therefore stand in bands along the north and south
edges and in the west half of the middle, with their pin edges facing the
logic. The placement is listed below. Each macro keeps a 40 um halo.

==================  ============================  ===========  ================
Instance            Place                         Orientation  Pin edge faces
==================  ============================  ===========  ================
``u_addr_way0``     north-west corner             R0           south
``u_addr_way1``     north-east corner             R0           south
``u_queue_rpt``     south-west corner             MX           north
``u_grant_hist``    south-east corner             MX           north
``u_reg_state``     middle band, west             R0           south
``u_sla``           middle band, beside           R0           south
                    ``u_reg_state``
==================  ============================  ===========  ================

From the south edge up, the bands lie as follows. The south macros take 0 to
191 um. A channel of 230 um follows, up to 421 um, between the pins of
``u_queue_rpt`` and those of ``u_reg_state`` and ``u_sla``. The middle macros
take 421 to 613 um. The logic region above them runs to the north band at
1,219 um, which is 606 um high. Inside the channel the two halos leave 150 um,
or 39 rows of 3.78 um.

The channel holds ``rx_ingest`` and ``report_sizer``, so the sizer receives
its three wide words from pin edges that face it. The two units are about
3,400 cells, or about 67,000 um2 at the block's mean of 19.7 um2 a cell. The
west half of the channel offers 150 x 917 = 137,000 um2 of rows, a local
utilization near 49%.

The middle macros fill the west half, with 833 um of macros and an 80 um
spacing for their halos within 917 um. The east half of the middle holds
``poll_sched``, ``grant_merge``, ``grant_alloc`` and ``resv_windows`` above the
pins of ``u_grant_hist``, with ``gate_build`` against the east edge.
``reg_ctrl`` and the configuration units stand below the north gap, near the
address table ways.

10.3 Pins
---------

The pins are placed by edge as listed below. The gaps between the corner
macros are 1,833 - 2 x 784.48 = 264 um on the north and the south edge. On
the east edge the pins keep out of the corner halos, which leaves
1,410 - 2 x (191.34 + 40) = 947 um. The pitch is the span divided
by the pin count.

======  ===============================================  =====  ===========================  =========
Edge    Ports                                            Pins   Span                         Pitch, um
======  ===============================================  =====  ===========================  =========
west    ``rx_valid``, ``rx_ready``, ``rx_data``          162    230 um channel               1.42
east    ``tx_valid``, ``tx_ready``, ``tx_data``          130    947 um between halos         7.28
north   ``mpcp_time``, ``cfg_*``, ``fabric_clk``,        121    264 um gap                   2.18
        ``fabric_rst_n``
south   ``core_clk``, ``core_rst_n``, ``scan_*``         20     264 um gap                   13.2
======  ===============================================  =====  ===========================  =========

The west pins are the densest. At three horizontal tracks (1.26 um) the 162
receive pins take 204 um of the 230 um channel. The other edges have room to
spare, and the transmit pins are kept near ``gate_build``.

10.4 Power grid
---------------

The standard cells take Metal1 rails along the rows. TopMetal1 straps run
vertically and TopMetal2 straps horizontally over the whole core. The SRAM
supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) run upright on Metal4, and a
macro grid of Metal5 straps crosses them and ties them to TopMetal1. The array
supply is joined to VDD. The block's supply pins are on TopMetal2. The static
drop must stay within 3% of the supply on each rail.

Signals route on Metal1 to Metal5. TopMetal1 and TopMetal2 carry only the
grid.

11 Scan
=======

All flip-flops are swapped for their scan equivalents after the floorplan, and
the chains are stitched by location after the first placement. There are eight
chains, seven on ``core_clk`` and one on ``fabric_clk``, on ``scan_in[7:0]``
and ``scan_out[7:0]`` (chain 7 is the fabric chain). No chain mixes the
clocks. No chain ends on the first stage of a synchronizer, so that no port is
driven by a node that can go metastable. A core chain holds about a seventh of
the core flip-flops, under 800, and a load of 800 bits at 25 MHz takes 32 us.

The scan ports are given 20% of the period of their chain's clock on each
side. A shift simulation through each chain checks the stitched netlist.

12 Figures and checks
=====================

The testbench prints three figures that the limits hold as goals. They are
listed below with the testbench run that prints them.

==================================  ==========  ====================================================  ======
Figure                              Run         Meaning                                               Limit
==================================  ==========  ====================================================  ======
``FIGURE report_interval_cycles``   workload    core cycles per accepted REPORT in steady state       4
``FIGURE gate_interval_cycles``     workload    core cycles per REPORT-driven GATE in steady state    4
``FIGURE report_to_gate_cycles``    latency     worst cycles from an accepted REPORT to its GATE,     10
                                                with no other traffic and ``tx_ready`` high
==================================  ==========  ====================================================  ======

The idle power ratio, the utilization and aspect ratio, the pin edges, the
scan chains and, after the ECO, the banned cells and the hold buffer area are
measured by the project's own scripts. Figures that rest on the SRAMs'
abstract or on typical-only views are marked as estimates where they are
reported.

13 Late kit update and ECO
==========================

After sign-off the foundry's kit update bans ``sg13g2_inv_1``,
``sg13g2_buf_1``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1`` and the delay cells
``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1`` and
``sg13g2_dlygate4sd3_1``. It also raises the capacitance of Metal1 to Metal5
by 10%. A script applies the update to a run-time copy of the installed kit.

The frozen design keeps its RTL and scripts, so that make rebuilds its
database. The ECO (``make eco``) is a sequence of script stages on the frozen
routed database, each saved with its DEF, netlist and reports in
``build/eco/flow``. The outline, pins and macros do not change. Any RTL or
test change would be a patch applied to a copy, and none is needed. The ECO
has its own sign-off configuration with the same limits and a frozen table
against the frozen database.

==============  =========================================================================
Stage           Steps
==============  =========================================================================
resize          load the frozen database with the updated views, swap each banned cell
                for the cell of the replacement map, legalize the swapped cells with the
                others locked, route the nets on every changed cell again, fill
resize (RC)     extract with the updated rules, time at the slow and fast corners
repair          repair slew and load, setup and hold (both modes, 0.05 ns at the fast
                corner) with allowed cells only, legalize, route the changed nets, fill
repair (RC)     extract with the updated rules, time at the slow and fast corners
GDS             merge the cell and SRAM layouts
==============  =========================================================================

No logic is rebuilt and no cell is moved for timing, so the post-ECO netlist
differs from the frozen one in cell sizes and buffers only.

No banned cell may remain, and hold buffers must stay under 8% of the cell
area. Hold buffers are the cells that hold repair inserted, in the frozen
flow and in the ECO together. Both repairs name them ``hold`` with a number,
and ``scripts/check_eco.py`` finds them by that name. The share is their
LEF area over the area of every placed standard cell of the post-ECO design,
without fill cells and without the six SRAMs. The swaps add 1.8 um2 for each
inverter or buffer and 3.6 um2 for each NAND or NOR gate, which the 53%
starting utilization absorbs. No delay cell stands in the frozen design, so
the ban leaves the macro hold repair in place.

14 Kit update
=============

14.1 Views
----------

The update is applied by ``eco/kit_update.py`` (``make kit-update``) to copies
of the views that the flow and the sign-off command read. These are the
platform's standard-cell Liberty at the slow (1.08 V, 125 C), typical
(1.20 V, 25 C) and fast (1.32 V, -40 C) corners, its technology LEF and layer
RC settings, and the OpenRCX rules of the sign-off extraction. The copies keep
the kit's file names and are written to ``build/eco/kit``, with the list of
banned cells and the replacement map that the ECO reads. The SRAM views are
not changed. The stage is redone when the content of a kit file or of the
script changes.

14.2 Banned cells
-----------------

The banned cells are found by query of each Liberty corner, and the corners
must agree. An inverter, buffer, two-input NAND or two-input NOR is a
combinational cell with one output whose function of its one or two inputs is
``!A``, ``A``, ``!(A&B)`` or ``!(A|B)``. Tristate, clock gate, filler, tie,
antenna and hold cells do not qualify. The cells of each function are ranked
by output resistance, the slope of the delay table against load at the
smallest input slew, and the weakest is banned. It must be the cell named
``_1``, or the update stops. The Liberty has no attribute for a delay cell.
The ``dlygate`` cells are buffers by function with the drive of
``sg13g2_buf_1``, and they are recognized by their ``DLY`` footprint, which
must agree with the name. Each banned cell keeps its timing and is marked
``dont_use``, so a netlist that holds it still times.

The cells found on the installed kit are listed below with their
replacements. Resistances and delays are at the slow corner. An inverter,
buffer or gate is replaced by the same function at the next drive. A delay
cell is replaced by a chain of ``sg13g2_buf_2`` (0.087 ns intrinsic delay)
that matches its intrinsic delay, or by an inverter pair where that fits
better. Hold is repaired with buffers of drive 2 or more.

========================  ===============================  ====================  ========================
Banned cell               Query                            Slow corner           Replacement
========================  ===============================  ====================  ========================
``sg13g2_inv_1``          weakest of 5 inverters           4.01 kohm             ``sg13g2_inv_2``
``sg13g2_buf_1``          weakest of 5 buffers             4.04 kohm             ``sg13g2_buf_2``
``sg13g2_nand2_1``        weakest of 2 two-input NANDs     5.55 kohm             ``sg13g2_nand2_2``
``sg13g2_nor2_1``         weakest of 2 two-input NORs      6.37 kohm             ``sg13g2_nor2_2``
``sg13g2_dlygate4sd1_1``  delay cell, footprint DLY1       0.196 ns intrinsic    3 x ``sg13g2_buf_2``
``sg13g2_dlygate4sd2_1``  delay cell, footprint DLY2       0.275 ns intrinsic    4 x ``sg13g2_buf_2``
``sg13g2_dlygate4sd3_1``  delay cell, footprint DLY4       0.554 ns intrinsic    7 x ``sg13g2_buf_2``
========================  ===============================  ====================  ========================

``make kit-update-selftest`` runs the update on a cut-down Liberty in which
the two NAND2 cells swap their delay tables, and the update must stop on the
disagreement between name and drive.

14.3 Capacitance
----------------

Every capacitance of a Metal1 to Metal5 wire is multiplied by 1.10.
Resistances, vias, TopMetal1 and TopMetal2 are unchanged. The values scaled in
each view are given below.

=======================  ==========================================  =================================
View                     Values scaled                               Example (Metal2)
=======================  ==========================================  =================================
Layer RC of the flow     5 layer capacitances, 2 wire averages       1.69121E-04 to 1.860331E-04 pF/um
                         (signal and clock, over Metal2 to Metal5)
Technology LEF           CPERSQDIST and EDGECAPACITANCE,             1.81E-05 to 1.991E-05 pF/um2
                         10 values
Extraction rules         838 coupling and fringe entries of the      2.56477e-05 to 2.821247e-05
                         OVER, UNDER and OVER-UNDER tables
=======================  ==========================================  =================================

The rules hold four columns in each table row. The spacing and the resistance
stay, and the coupling and fringe columns are scaled. The resistance tables
and the diagonal tables, which hold only zeros below TopMetal1, are unchanged.
The sign-off command forms its maximum and minimum RC corners by scaling the
one rules file (1.12 and 0.88), so both corners rise by 10%. The kit also
ships nominal, minimum and maximum rules of another origin in the same
format. Neither the flow nor the sign-off command reads them, so they are not
scaled.

Note that ``set_layer_rc`` replaces the LEF capacitance in the database, so
the flow's wire estimates follow the layer RC copy. The kit's Metal1 value
there is a placeholder of 1e-10 pF/um and stays negligible after scaling.

The routed frozen design was extracted once, outside the flow, with both rules files.
The wire capacitance of each of its 39,499 nets rose by a factor of 1.100
(457.7 pF to 503.5 pF in total), because its signals route only on Metal1 to
Metal5.

15 Compact derivative
=====================

15.1 Outline
------------

The compact derivative is the same block in a smaller outline, for a chip
that places four copies. It is laid out anew on the updated kit of sections
13 and 14, with the RTL, parameters (``RESERVED_WINDOWS`` = 12) and testbench
of release 1.0. The clocks, modes, port budgets, pin edges, IR-drop limit,
routing layers, latency, throughput and idle power ratio are those of the
block. Its own targets are a 1.3:1 die of at most 2,120,000 um2 and a
starting utilization of about 65%, counting the SRAMs, in place of the 53%
of the frozen design. No banned cell may appear, and hold buffers must stay
under 8% of the cell area. The frozen and post-ECO designs keep their
outline and targets.

The outline is derived from the first netlist on the updated kit, whose
Liberty marks the banned cells ``dont_use`` from synthesis on. Its figures
and the resulting core are listed below.

=============================================================  ==============
Item                                                           Value
=============================================================  ==============
cells of the netlist (logic cells without buffers and ties)    32,702 (31,185)
flip-flops                                                     4,608
standard-cell area as synthesized                              512,886 um2
standard-cell area with scan flip-flops                        579,911 um2
SRAM area                                                      759,849 um2
cells and macros                                               1,339,760 um2
utilization target                                             65.3%
core, 3,402 sites by 332 rows                                  1,632.96 x 1,254.96 um
utilization at the floorplan                                   65.4%
die, with the margins of release 1.0                           1,653.12 x 1,277.64 um
die area                                                       2,112,092 um2
=============================================================  ==============

The netlist is 6.0% larger in area than that of release 1.0 (483,959 um2),
because the drive-1 inverter, buffer, NAND2 and NOR2 are out of use. A
target of 65.2% gave a die of 2,120,189 um2, just over the goal, so 65.3%
is used. The die is 17.0% smaller than that of release 1.0.

15.2 Bands and unit regions
---------------------------

The bands of release 1.0 are kept and shrunk. From the south edge of the core
they lie as listed below (core coordinates, the core starting at 11.34 um).

===========  ========================================================  ==================
Band         Macros                                                    Height, um
===========  ========================================================  ==================
south        ``u_queue_rpt`` (south-west), ``u_grant_hist``            191.34
             (south-east), MX, pins facing north
channel      none                                                      198.00
middle       ``u_reg_state`` and ``u_sla`` at the west edge, R0,       191.34
             pins facing south, 40.32 um apart
logic        none                                                      481.50
north        ``u_addr_way0`` (north-west), ``u_addr_way1``             191.34
             (north-east), R0, pins facing south
===========  ========================================================  ==================

No fence is used, and the units are placed by connectivity. In the routed
derivative (run compact_r1) the placed registers stand as follows.
``rx_ingest`` and ``report_sizer`` take the west part of the channel, between
the pins of ``u_queue_rpt`` and those of the middle pair, with a few
registers above the pair. ``poll_sched`` is split: some of its registers
stand in the channel, the others beside ``mem_sched`` in the logic band above
``u_reg_state`` and at the east end of the pair. The read data registers of
the SRAM wrappers stand at their macros' pin edges. ``grant_merge`` and ``grant_alloc`` take the
corridor east of the pair, ``resv_windows`` the east part of the logic band,
and ``gate_build`` the east part of the channel and middle band above the
pins of ``u_grant_hist``. ``reg_ctrl`` and the configuration units take the
logic band under the address table ways.

The middle pair stands 40.32 um apart, which is two halos and holds no
rows. Vertical routes between the channel and the logic band pass through
that spacing (84 tracks on each of Metal2 and Metal4) or east of the pair,
in a corridor from 903.7 um (the pair's east halo) to the east edge of the
core, 739 um or about 1,540 tracks on each of those layers. A first spacing
of 10 um left the north-east corner of the pair as the one crowded place of
the die (runs/compact-signoff.rst).

15.3 Pin gaps
-------------

The corner macros leave a gap of 1,632.96 - 2 x 784.48 = 64.0 um in the
north and south bands (63.68 um between the macros on the site grid). The
pins are placed as listed below.

======  =====================================  =====  ====================  ==================  ===========
Edge    Ports                                  Pins   Span                  Layers              Spacing
======  =====================================  =====  ====================  ==================  ===========
west    ``rx_*``                               162    198 um channel        Metal3              2 tracks
east    ``tx_*``                               130    830.8 um              Metal3              2 tracks
north   ``mpcp_time``, ``cfg_*``,              121    63.68 um gap          Metal2 and Metal4   2 tracks
        ``fabric_clk``, ``fabric_rst_n``
south   ``core_clk``, ``core_rst_n``,          20     63.68 um gap          Metal2 and Metal4   2 tracks
        ``scan_*``
======  =====================================  =====  ====================  ==================  ===========

The north gap offers 132 tracks on each vertical layer, and 121 pins at two
tracks take 61 on each layer. A placement keeps the pins of a group in bus
order only on one layer, so the north pins are not grouped. The 162
receive pins take 136 um of the 198 um channel.

15.4 Halo and blockages
-----------------------

Every macro keeps a 20 um halo, in place of 40 um. The rows between the halos
in a pin gap would be 23.7 um wide, with their Metal1 rails cut at both
ends, and a TopMetal1 strap could miss them. Each pin gap therefore gets a
placement blockage from the core edge to the inner face of the corner
macros (63.68 x 192.78 um north and 63.68 x 191.34 um south), and rows
narrower than 40 um are removed, which takes exactly the rows of the gaps.
The floorplan check holds every remaining row to a TopMetal1 strap of each
supply net, and no cell to a blockage.

15.5 Power grid
---------------

The grid keeps its layers: Metal1 rails, Metal5 straps over the SRAMs, and
TopMetal1 and TopMetal2 straps of 2.2 um. The core strap pitch is widened
from 50.4 um to 100.8 um (offset 25.2 um), which halves the via stacks from
TopMetal1 down to the rails and returns their Metal2 to Metal5 tracks. With
the gap rows removed, every row is at least 40 um long and is crossed by a
strap of each net. The static drop of release 1.0 was 0.075%. That of the
derivative is 1.15% on VDD and 0.20% on VSS (run compact_r6), under half of
the 3% limit. It peaks at the west edge of the core just above ``u_reg_state``,
the point farthest from the supply pins along the wider straps.

15.6 Clocks and the read-modify-write loop
------------------------------------------

The clock structure is that of release 1.0: root buffers with the clock
gates around them, and the SRAM clock pins ahead of the registers that
capture their read data by about 1.0 ns at the slow corner and 0.45 ns at the
fast corner. The roots do not stand at the core centre (826.5, 638.8 um),
which lies 47 um above the north-east corner of the middle pair. From there
the clock routes to the SRAM pins in the channel (``u_queue_rpt``,
``u_reg_state`` and ``u_sla``) run round that corner, and in run compact_r2
they arrived 0.3 ns later than those of the other three SRAMs, against a
skew of 0.015 ns planned by the tree. The roots stand instead in the
corridor east of the pair, level with the middle band, at (960.0, 495.0 um),
from where every SRAM clock pin is reached without a detour round a macro.

The worst loop through an SRAM is the poll's write-back of the residual, from
the read data register of ``u_queue_rpt`` back to its ``A_DIN`` pins in one
cycle. Its budget at the slow corner is derived below from the routed
derivative (run compact_r6), where it is the worst setup path of the
block. The capture is the SRAM clock pin, which leads the launching register
by the SRAM lead.

=============================================  ==========
Item                                           ns
=============================================  ==========
period                                         8.695
setup uncertainty                              -0.260
common path pessimism removed                  +0.028
SRAM lead of this register and macro           -1.128
SRAM setup time (negative)                     +0.774
time for clock-to-output, logic and wires      8.109
clock-to-output of the read data register      0.890
subtraction, saturation and write data         7.044
slack                                          0.176
=============================================  ==========

The loop has no spare stage, so its wires are budgeted at the slack. The read
data register and the subtraction stand in the channel within 200 um of the
``u_queue_rpt`` pin edge. Its longest wire is the output of the read data
register (0.24 pF, fanout 6), which costs 0.89 ns with the register's
clock-to-output. A placement that moved ``poll_sched`` above the
middle pair would add at least 2 x 191 um of detour around it.

15.7 Trial
----------

The trial ran synthesis, the floorplan above, placement, the clock tree and
global routing (run compact_t1). The placed registers and the congestion map
of the routed design are shown in ``doc/units_compact.png`` and
``doc/congestion_compact.png``. Routing demand is highest east of the middle
pair's north-east corner, where the vertical routes between the channel and
the logic band turn, and in the logic band above ``u_sla``. Global routing
left 9 gcell edges above their adjusted capacity (the flow's limit is 10), all
at the pair's north face and north-east corner. Timing at global routing was
-1.111 ns at the slow corner, on an input path of ``rx_valid`` through a
rebuilt cone, and after routing and extraction the worst path was the enable
of the SRAM clock gate (-0.209 ns), whose launching register drove 0.37 pF.
The post-route repair stage therefore repairs load, slew and setup by sizing
and buffering, to a setup margin of 0.1 ns, before the hold repair. Runs
compact_r2 to compact_r6 then moved the clock roots and widened the pair's
spacing, as described above, gave back a port buffer that placement had taken
out, and removed two cells that drove nothing (runs/compact-signoff.rst).

15.8 Settings and figures
-------------------------

The derivative has its own settings file, ``flow/settings_compact.tcl``, and
build folder, ``build/compact``, and shares the flow scripts. Its settings
differ from those of the frozen design as listed below.

==========================  ==============  ==============
Setting                     Frozen          Derivative
==========================  ==============  ==============
core utilization            0.53            0.653
die area limit              none            2,120,000 um2
macro halo                  40 um           20 um
receive channel             230 um          200 um
middle pair spacing         80 um           40 um
clock root place            core centre     960.0, 495.0 um
pin gap blockages           none            north, south
row minimum width           none            40 um
vertical pin layers         Metal2          Metal2, Metal4
pin spacing                 3 tracks        2 tracks
north pins grouped          yes             no
strap pitch and offset      50.4, 12.6 um   100.8, 25.2 um
cells out of use            delay cells     banned cells
route setup repair margin   none            0.1 ns
kit                         installed       updated
==========================  ==============  ==============

15.9 Figures
------------

The derivative's sign-off (run compact_r6) and own checks gave the figures
below, at the specification's corners, modes, OCV and uncertainty.

=========================================  ==========================
Figure                                     Compact derivative
=========================================  ==========================
die                                        2,112,092 um2
utilization at the floorplan               65.4%
setup, slow corner                         +0.177 ns
hold, fast / slow corner                   +0.112 / +0.355 ns
scan shift setup / hold                    +6.809 / +0.112 ns
gcell edges above capacity, global route   6
router violations, DRC, LVS                0, 0, clean
static drop, VDD / VSS                     1.15% / 0.20%
standard-cell area                         643,609 um2
hold buffers                               302, 0.43% of the area
banned cells                               none
SRAM lead, slow / fast                     0.950 / 0.392 ns
idle power ratio                           10.84%
workload power                             26.4 mW
=========================================  ==========================

16 Spare cells and revision B
=============================

16.1 Revisions
--------------

The compact derivative carries spare cells in its base, so that a late logic
fix can be made on the metal masks alone. The base with its spare cells is
revision A, whose RTL and testbench are those of release 1.0. Revision B adds
interrupt bit 6 REG_COMPLETED and raises the revision in ``ID`` (interface
specification, section 8.4) by a change of five metal masks on the routed
database of revision A. Its RTL and test changes are a patch in ``eco/revb``,
which make applies to a copy. The frozen and post-ECO designs have no spare
cells and stay as released.

16.2 Cluster mix
----------------

The mix of a cluster follows the cell statistics of the control units
(``cfg_regs``, ``cfg_ahb``, ``cfg_cdc``, ``reg_ctrl`` and ``poll_sched``) in
the synthesized netlist of the derivative, where late fixes are expected.
Synthesis keeps the unit prefix on register names (``u_cfg_regs.*``) but
numbers most gates, so each gate is counted with the unit that owns most of
the registers its output reaches through other gates. Of the 11,092 gates so
counted with the control units, 89% reach registers of their own unit alone.
The classes are compared below with the 19 cells of a cluster besides its two
tie cells. The four clock gates of these units are left out.

===================================================  ======  ======  ===========  ======
Class of the control logic                           Cells   Share   Cluster      Share
===================================================  ======  ======  ===========  ======
flip-flop                                            1,987   15.2%   2 sdfrbp_1   10.5%
AND-OR-invert (a21oi, a21o, a22oi, a221oi, o21ai)    4,317   33.0%   2 a21oi_2    10.5%
multiplexer                                          7       0.1%    2 mux2_2     10.5%
NAND, AND                                            2,424   18.5%   4 nand2_2    21.1%
NOR, OR                                              1,404   10.7%   4 nor2_2     21.1%
inverter                                             983     7.5%    4 inv_2      21.1%
buffer                                               885     6.8%    none         0
XOR, XNOR                                            1,072   8.2%    1 xor2_1     5.3%
total                                                13,079  100%    19           100%
===================================================  ======  ======  ===========  ======

The two-input NAND, the two-input NOR and the inverter take 12 of the 19
cells, more than their classes' shares, because a change rebuilds the wider
gates, the AND and OR gates and the gates with an inverted input from them.
The AND-OR-invert gates, a third of the control logic, mostly form the load
and clear selects of registers and counters and the read multiplexer of
``cfg_regs``. The class is served by two ``sg13g2_mux2_2``, each a two-way
select in one cell, and two ``sg13g2_a21oi_2``, the smallest AND-OR-invert
gate. Buffers carry no function and are left out. Two flip-flops a cluster, 56 in all, leave room
for changes that add register bits, as revision B adds two. The inverter,
NAND2 and NOR2 are of drive 2, because the kit update bans those of drive 1
(section 14.2).

16.3 Cluster and area
---------------------

A cluster is three rows of about 31 um, listed below from the bottom, and
takes 31.68 x 11.34 um.

=====  ======================================================  ==========
Row    Cells                                                   Width, um
=====  ======================================================  ==========
1      ``sg13g2_sdfrbp_1``, two ``sg13g2_mux2_2``,              30.72
       ``sg13g2_tiehi``
2      ``sg13g2_sdfrbp_1``, two ``sg13g2_a21oi_2``,             31.68
       ``sg13g2_xor2_1``, ``sg13g2_tielo``
3      four each of ``sg13g2_nand2_2``, ``sg13g2_nor2_2`` and   30.72
       ``sg13g2_inv_2``
=====  ======================================================  ==========

By the kit's LEF sizes a cluster is 351.99 um2, and the 28 clusters take
9,855.8 um2. That is 1.5% of the standard-cell area of the derivative without
spare cells (643,609 um2, run compact_r6) and of revision A's routed
standard-cell area (654,490 um2, run compact_a1), and it fits in the
unchanged outline.

16.4 Grid
---------

The clusters stand on a grid with its origin at (112.14, 72.0) um in die
coordinates and a pitch of 204.12 um across and 222.0 um up. The columns are
the centres of eight equal strips of the 1,632.96 um core, and the rows fall
in the receive channel, in the middle band just above the clock gates at the
roots, and in the two halves of the logic band. A grid point gets a cluster
where three consecutive rows hold the footprint, centred on the point and on
the site grid, clear of every macro halo and blockage and of the area of the
clock roots and unit clock gates (40 um either side of the root location and
12 um above and below it). The grid rows and their clusters are listed below.

==========  ===============================  ==============================
y, um       Band                             Clusters
==========  ===============================  ==============================
72          south SRAMs                      none
294         receive channel                  8
516         middle band                      4, on the points east of the pair
738         logic band, south half           8
960         logic band, north half           8
1,182       north SRAMs                      none
==========  ===============================  ==============================

Half the pitches are 102.06 um across and 111.0 um up, so a cell between two
rows of clusters lies about 151 um from the nearest one. The south edge of
the logic band lies 125 um below the row at 738 um, and there the distance
reaches about 161 um. The floorplan check measures the distance from the
centre of every placed standard cell to the centre of the nearest cluster,
and the largest is 160.5 um (run compact_a1) against the limit of 180 um.

Five clusters lie among the configuration units, where most registers within
120 um belong to ``u_cfg_*``. Each of them carries one flip-flop on
``core_clk`` and one on ``fabric_clk``, because a fix there may fall in
either half of the bridge. Every other cluster carries two on ``core_clk``.
This gives 51 spare flip-flops on ``core_clk`` and 5 on ``fabric_clk``.

16.5 Connections and scan
-------------------------

The clusters are created, placed and fixed by a script after the first
global placement, before the scan stitch and legalization. The connections
of their cells are listed below.

==============================  ======================================================
Pin                             Net
==============================  ======================================================
flip-flop ``CLK``               the net of the spare clock gate of its band and
                                clock (section 17.4); up to release 1.2 the clock
                                port's net, on the ungated tree of its clock
flip-flop ``RESET_B``           the cluster's tie-high net, reset inactive
flip-flop ``D``                 the cluster's tie-low net
flip-flop ``SCE``               the scan enable tree
flip-flop ``SCD``, ``Q``        the scan chain of its clock
gate inputs                     the cluster's tie-low net
gate outputs                    open
==============================  ======================================================

The spare gates, the tie cells and the tie nets are held (dont_touch) by
every stage from a list in the settings, so that the removal of unloaded
cells and every repair leave them alone. The flip-flops and the spare clock
gates are not held, because the tree builder stops at a held clock pin. The tie-low net of a cluster has
36 loads, but the fanout limit does not apply to the tie cells' constant
outputs.

The spare flip-flops are stitched by location into the chains of their clock
like every other scan flip-flop, 51 into the seven core chains and 5 into the
fabric chain. A change moves the ``D`` and ``RESET_B`` of a flip-flop that
it takes, but not its scan connections, so the flip-flop stays testable.

16.6 Masks
----------

Revision B may change five masks and holds every other layer, as listed
below. No cell is added, removed, moved or resized, fill cells included, so
the base layers stay as in revision A.

=========================================================  ==============
Layers                                                     Revision B
=========================================================  ==============
base layers, from the wells to ``Cont``                    held
``Metal1``, ``Via1``, ``Metal2``, ``Via2``, ``Metal3``     may change
``Via3``, ``Metal4``, ``Via4``, ``Metal5``, ``TopVia1``,   held
``TopMetal1``, ``TopVia2``, ``TopMetal2``
=========================================================  ==============

16.7 Change of revision B
-------------------------

The change is mapped from the synthesized fan-in cones of the changed
registers of revision B's RTL onto spare cells and the clusters' tie cells,
and written as a list of connections. The cones are those of
``irq_status[6]``, ``irq_enable[6]``, ``irq``, the enable of the ``cfg_regs``
clock gate and bit 6 of the read data in the core, and bit 0 of ``ID`` in the
fabric half. The two spare clock gates that clock the new bits take the
``cfg_regs`` gate's enable ANDed with a status write or ``REG_COMPLETED``
for ``irq_status[6]``, and with an enable write for ``irq_enable[6]``
(section 17.4). The registers of ``cfg_regs`` run on that gated clock, so an
enabled bit 6 set alone would never raise ``irq`` if the enable did not take
it.

The router's incremental mode reroutes whole nets and moves neighbours and
clock trunks, so it cannot hold the upper masks. The touched nets therefore
keep their wiring, and wiring that joins a pin which leaves a net is cut back
on Metal1 to Metal3 only. The new branches alone are routed, in a separate
router session on revision A's DEF, with every other net and the kept wiring
held as special wiring and routing limited to Metal2 and Metal3, with
Metal1 only where a pin is reached. A branch that joins kept wiring ends on
the kept wire's centre line. The branches are then merged into the patched
DEF, and the router's own check of the merged layout must find no fault. Setup and hold are closed with spare cells and wiring alone, since no
cell can be added for hold.

Revision B is judged by the sign-off frozen check against the routed DEF of
revision A, with the base layers, ports, pins, pin order and outline kept and
Via3 and every layer above it held. Its netlist is proved equal to the RTL
of revision B, and it is held to every target of the compact derivative.

17 Power recovery of the compact derivative
===========================================

17.1 Purpose and targets
------------------------

Revision A of release 1.2 (run compact_a1) clocks its 56 spare flip-flops on
the ungated trees, and its clock network takes a third of its standard-cell
power. The derivative is laid out again with three measures, without a change
to the RTL, the testbench or the function: the spare flip-flops behind spare
clock gates, a register tree of smaller buffers, and a sizing stage after
routing. Revision B is then made again on the new base by the same change.

The targets are in mW against run compact_a1, from the project's power run
(``make idle-power``: the bench's workload and idle windows simulated on the
routed netlist and timed at the typical corner with the routed parasitics),
each on both revisions:

=================================================  ==================  ==================
Figure                                             Run compact_a1      Target
=================================================  ==================  ==================
workload standard-cell power                       21.696 mW           at most 19.526 mW
                                                                       (10% below)
idle standard-cell power                           3.016 mW            at most 2.352 mW
                                                                       (22% below)
idle power as a share of full load                 13.90%              at most 15%
sign-off ``power_mw`` (SRAMs and standard cells)   26.944 mW           at most 24.80 mW
every other target of sections 15 and 16           met                 met
=================================================  ==================  ==================

The power run reads the power report at six digits; at the three of release
1.2 run compact_a1 read 21.69 mW and 13.91%. The sign-off goal is the SRAMs'
5.514 mW of the sign-off of run compact_a1 and 90% of its 21.430 mW of
standard cells. The ratio is reported after each measure but is not a target
in itself: the measures that cut workload power act mostly on logic that is
dark in idle, so the ratio can rise while both powers fall (design review,
DR-26).

17.2 Split of run compact_a1
----------------------------

``make power-split`` divides the standard-cell power of the same two runs by
class, from the power of each instance and net (``scripts/power_split.tcl``,
typical corner). A clock cell is a cell whose output is a clock net; its
switching power is divided in proportion to the capacitance on its output net
between the flip-flops' clock pins, the tree's own input pins and the wire.

=============================================  ==========  ======  ==========  ======
Class, run compact_a1                          Workload            Idle
=============================================  ==========  ======  ==========  ======
flip-flops (internal, leakage, outputs)        11.723 mW   54.0%   1.234 mW    40.9%
combinational cells                            2.768 mW    12.8%   0.407 mW    13.5%
clock network                                  7.205 mW    33.2%   1.375 mW    45.6%
- flip-flop clock pins                         1.113 mW    5.1%    0.119 mW    3.9%
- tree buffers and gates                       4.207 mW    19.4%   0.898 mW    29.8%
- clock wiring                                 1.885 mW    8.7%    0.358 mW    11.9%
total                                          21.696 mW   100%    3.016 mW    100%
of which the 56 spare flip-flops and pins      0.295 mW    1.4%    0.293 mW    9.7%
=============================================  ==========  ======  ==========  ======

In idle the unit gates are shut, and almost all of the 1.375 mW of clock
power is the ungated trees: the ungated ``core_clk`` tree with 1.100 mW
(0.095 clock pins, 0.684 tree cells, 0.321 wiring) for 192 flip-flops, 51 of
them spare, and the ``fabric_clk`` tree with 0.183 mW for 107, 5 of them
spare. The spare flip-flops lie in 28 clusters over the whole core, so the
ungated ``core_clk`` tree reaches every part of the die for them. Of the
tree's 4.207 mW at the workload, the sg13g2_buf_16 and sg13g2_buf_8 take
4.72 mW of tree cells and wiring together (86 and 331 of the 892 buffers),
the sg13g2_buf_4 at the leaves 1.11 mW. The tree stage builds the leaves to
the libraries' own slew of 84 ps, against the sign-off's clock slew limit of
150 ps at the typical corner, where run compact_a1 reaches 57 ps.

17.3 Measures and their expected gains
--------------------------------------

Each gain below was derived from the split before the layout runs.

Spare clock gates. The spare flip-flops and their clock pins stop switching
in both runs: 0.295 mW at the workload and 0.293 mW in idle. The part of the
ungated tree that reaches them lies behind the spare gates and goes dark too:
by their share of the ungated flip-flops (51 of 192, 5 of 107) that is
0.27 mW, and at most the whole of the ungated ``core_clk`` tree's cells and
wiring that serve no unit flip-flop, about 1.0 mW. The expected gain is 0.57
to 1.3 mW in both runs, 2.6 to 6% of the workload and 19 to 43% of idle.

Register tree. The buffers and gates of the tree and its wiring take
6.09 mW at the workload. The leaves are built to 0.18 ns of slew at the slow
corner (about 0.12 ns at the typical corner, under the sign-off limit of
0.15 ns) and from sg13g2_buf_2 and sg13g2_buf_4 alone; the levels above the
gates, the SRAM branch and the roots are as before. In trials at the tree
stage (estimated wires, clock group power at the slow corner, base with the
spare gates) the slew alone took the clock network from 7.84 to 7.39 mW,
without sg13g2_buf_16 to 7.10 mW and without sg13g2_buf_8 as well to 6.65 mW,
15% less. The expected gain is 15% of the clock network after the first
measure, about 0.9 mW at the workload, and less in idle, where only the
ungated trees run. The slower edges may raise the flip-flops' internal power,
and a deeper tree adds latency under the gates, which the clock gating checks
of the unit gates' enables pay in full.

Sizing. Of the 31,000 logic cells of run compact_a1, 1,446 off the clock
network have a smaller size of the same function in use (the kit update bans
sg13g2_inv_1, sg13g2_buf_1, sg13g2_nand2_1 and sg13g2_nor2_1, the smallest of
the most used functions), 231 of them sg13g2_sdfrbpq_2. With the
combinational cells at 2.77 mW, the expected gain is under 0.1 mW: sizing is
kept for the cells that the repairs made larger than their paths need, not
for its power.

17.4 Spare clock gates
----------------------

The five spare gates stand in the row two rows above the clock roots, each
with its own tie-low, tie-high and spare OR gate beside it
(``flow/spares.tcl``, ``spare_gate_*`` in the settings):

================  ==============  ======  ===================  ================  ==========  ======================  ======================  ====================
Gate              Clock           Band    Enable (``GATE``)    Test enable       Flip-flops  Tie-low                 Tie-high                Spare OR
================  ==============  ======  ===================  ================  ==========  ======================  ======================  ====================
``spare_cg_rx``   ``core_clk``    294 um  ``spare_cg_rx_lo``   ``scan_en`` tree  16          ``spare_cg_rx_tielo``   ``spare_cg_rx_tiehi``   ``spare_cg_rx_or2``
``spare_cg_mid``  ``core_clk``    516 um  ``spare_cg_mid_lo``  ``scan_en`` tree  8           ``spare_cg_mid_tielo``  ``spare_cg_mid_tiehi``  ``spare_cg_mid_or2``
``spare_cg_ls``   ``core_clk``    738 um  ``spare_cg_ls_lo``   ``scan_en`` tree  14          ``spare_cg_ls_tielo``   ``spare_cg_ls_tiehi``   ``spare_cg_ls_or2``
``spare_cg_ln``   ``core_clk``    960 um  ``spare_cg_ln_lo``   ``scan_en`` tree  13          ``spare_cg_ln_tielo``   ``spare_cg_ln_tiehi``   ``spare_cg_ln_or2``
``spare_cg_fab``  ``fabric_clk``  fabric  ``spare_cg_fab_lo``  ``scan_en`` tree  5           ``spare_cg_fab_tielo``  ``spare_cg_fab_tiehi``  ``spare_cg_fab_or2``
================  ==============  ======  ===================  ================  ==========  ======================  ======================  ====================

The bands are the grid rows of the clusters: receive channel (294 um),
middle band (516 um), and the logic band's south (738 um) and north (960 um)
halves. All cells are ``sg13g2_slgcp_1``, ``sg13g2_tielo``, ``sg13g2_tiehi``
and ``sg13g2_or2_2``. The enable is tied low, so the subtree behind a gate
is dark in every functional mode; the test enable takes the scan enable like
the 13 unit gates, so the spare flip-flops shift with their chains. The tie
cells, the OR gates and the tie nets are held by every stage; the gates are
left free, since the tree builder stops at a held clock pin, and the tree
stage balances each gate's subtree like any other gated branch. A change that
takes a spare flip-flop moves its band's gate enable from the tie-low to the
enable that the RTL gives the register: the enable of its unit's gate ANDed
with the condition under which the register can take a new value, so that
the band runs only in those cycles (design review, DR-49). Revision B builds
both ANDs from spare cells of cluster ``spare_15``, beside the conditions, and
runs the two enables from there to the gates. A second enable or a
free-running clock takes the spare OR gate or the tie-high, within 20 um of
the gate (design review, DR-28).

The floorplan check reports the gates with the clusters (``spare_gates``,
``spare_gate_enables``, ``spare_clocks``), and its self-test fails on a gate
whose enable is not its tie-low and on a spare flip-flop put back on the
ungated tree.

The timer takes a clock gate's output as constant when its enable pin is,
whatever its test enable. Both SDCs therefore set the enables that are still
on their tie-low nets to 1: in shift mode that is what the gates' latches
hold, and in functional mode it times the spare flip-flops as if their gates
were open, on the safe side. A gate whose enable a change has moved is timed
by that enable. The equivalence proof of revision B, which finds no partner
in the RTL for the spare gates, clocks the new flip-flops from the
``cfg_regs`` gate on its copy of the netlist, after a check that each spare
gate used gives its flip-flop the values that the ``cfg_regs`` gate would:
the same cell with the same clock and test enable, open only where that gate
is, and shut only where the flip-flop's next value is its own
(``eco/revb/spare_gates.py``).

17.5 Sizing stage
-----------------

The stage ``size`` (``flow/size.tcl``) follows the repair after routing and
has its own database; the GDS, the clock check, the derivative's checks and
revision B start from it, and ``make compact-equiv-final`` proves its netlist
equal to the RTL. It first takes the paths under 0.30 ns of setup slack at
the slow corner up by sizes alone, then makes each cell off the clock network
smaller, the cells with most slack first, where every pin of the cell keeps
0.32 ns, the worst slack does not fall and the output slew stays under the
larger of its value before and 0.30 ns. Hold is repaired again in both modes
to the routed design's margin of 0.05 ns without taking setup below 0.30 ns,
and the changed nets are routed again.

The stop is 0.30 ns, not the repair margin of 0.10 ns, because a later
metal-only fix such as revision B adds up to about 250 um of Metal2 and
Metal3 to each net that it taps, about 50 fF and 0.15 to 0.3 ns on a drive-2
output at the slow corner, and can resize nothing (design review, DR-27).
The 0.02 ns above it covers the rerouting of the changed nets. A path that
the repair left under 0.30 ns and that sizes cannot lift stays where it was:
the stage makes nothing smaller on it.

18 Faster grade of the compact derivative
=========================================

18.1 Purpose and targets
------------------------

The 125 MHz grade is revision A of the compact derivative closed at a core
clock of 8.000 ns on the updated kit, with revision A's function, outline,
pins and macro places, so that one die slot takes either grade. It is a
design of its own, ``mpcp_dba_compact_125``, built in ``build/compact_125``
(``flow/compact_125.mk``). The RTL and the testbench are those of release
1.3 with ``RESERVED_WINDOWS`` = 12, and no RTL change is made for the grade.
The netlist is synthesized afresh for 8.000 ns. Level, clock, mode and port
names are unchanged. Both constraint files take the core period from
``CORE_PERIOD_NS``, which only the grade's flow and sign-off configuration
set, so the four released designs keep 8.695 ns.

The targets of the grade are listed below against revision A at 115 MHz.

==========================================  =============================  ==================================
Figure                                      Revision A (run compact_a7)    Grade
==========================================  =============================  ==================================
core clock, functional mode                 8.695 ns                       8.000 ns, uncertainty 0.26 ns
                                                                           setup and 0.05 ns hold, 5% OCV
fabric clock, scan shift                    20 ns, 40 ns                   unchanged
port budgets                                specification, in ns           unchanged in ns
setup and hold, both corners and modes      met                            met
REPORT and GATE interval, latency           4, 4 and 8 cycles              unchanged: 32 ns, 32 ns, 64 ns
outline, pins, macro places                 2,112,092 um2, 1.3:1           unchanged, LEF equal to
                                                                           revision A's in outline, pins
                                                                           and obstructions
spares                                      28 clusters, 5 spare gates     unchanged in kind and place rules
sign-off ``power_mw`` at the workload       24.37 mW                       at most 27.9 mW
idle power as a share of full load          10.36%                         at most 15%
static IR drop, banned cells, hold buffers  met                            3% share, none, under 8%
gcell edges over capacity                   7                              fewer than 10, each named
==========================================  =============================  ==================================

The power goal is run compact_a7's 24.37 mW scaled by 125/115 to 26.49 mW,
plus 0.93 mW for a register tree of release 1.2's latency (the 0.86 mW that
the tree of release 1.3 saved, at 125 MHz) and 0.5 mW for larger cells:
27.92 mW, taken as 27.9 mW (design review, DR-30).

18.2 Starting point by path class
---------------------------------

Before any new layout, the sized layout of run compact_a7 was timed with the
8.000 ns clock and the flow's extraction, which is the sign-off's
(``make compact-125-listing``, ``scripts/path_classes.tcl``). Each failing
endpoint is put in the class of its worst path. The classes and their counts
at the slow corner are listed below.

================================  =====  ==========  ==========  ==============================================
Class                             Count  Worst ns    TNS ns      Worst path
================================  =====  ==========  ==========  ==============================================
gating checks of the unit gates   3      -0.406      -0.913      ``u_mem_sched.phase[1]`` to ``u_cg_sram``
SRAM inputs                       33     -0.489      -9.083      ``u_cfg_regs.base_len_10g[1]`` to
                                                                 ``u_queue_rpt`` ``A_DIN[12]``
capture rows to logic             33     -0.311      -4.158      ``u_sla.rdata[30]`` to
                                                                 ``u_report_sizer.s1_grant_sum[12]``
allocator and reserved windows    127    -0.388      -19.620     ``u_grant_alloc.next_free[28]`` to
                                                                 ``u_resv_windows.room_before_q[0]``
ports                             6      -0.324      -1.434      ``rx_valid`` to ``u_rx_ingest.payload[32]``
other register paths              16     -0.360      -2.595      ``now[7]`` to ``u_poll_sched.elapsed[31]``
all                               218    -0.489      -37.803
================================  =====  ==========  ==========  ==============================================

The failing gating checks are those of ``u_cg_sram`` (-0.406 ns),
``u_cg_reg_ctrl`` (-0.317 ns) and ``u_cg_rx_ingest`` (-0.190 ns). The
``u_queue_rpt`` write-back loop (+0.359 ns at 8.695 ns, -0.336 ns at
8.000 ns) has its endpoints in the SRAM input class, where a path from
``u_cfg_regs`` is worse. The SRAM-to-capture arc is not the 2 ns that a
read access of 6.75 ns at the slow corner and the SRAM lead suggest: the
worst, ``u_reg_state`` ``A_DOUT[0]`` to its capture row, had 0.040 ns,
because a 0.40 pF route from the pin edge left a slew of 1.25 ns.

Revision A's worst path at 115 MHz, +0.206 ns, is the SRAM input path at the
head of this listing. It runs from a configuration register through the
sizer's overhead sum into the write data of ``u_queue_rpt``, which is clocked
1.1 ns before the registers, and most of its delay is in cells that sizes
alone could not shorten further, so the sizing stage left it under its
0.30 ns stop. A netlist synthesized for a shorter clock restructures that
sum, which only a new synthesis and layout of revision A would bring.
Revision A's 7 gcell edges above capacity (11 in one run) stand at the
north-east corner of ``u_sla`` and the north mouth of the channel between
the middle pair, where the wires round the corners meet the cells beside
them and, north-east of ``u_sla``, the enable and clock nets of the roots'
cluster; the grade's partial blockages and the move of the cluster
(section 18.4) answer both.

18.3 Stage budget
-----------------

A register-to-register path across two unit gates shares about 0.28 ns of
tree, and 5% OCV on the 2.25 ns of unshared tree on each side costs about
0.225 ns. A stage therefore has 8.000 - 0.26 - 0.225 = 7.52 ns of derated
path, about 7.16 ns at nominal delay, at run compact_a7's mean register
latency of 2.53 ns (design review, DR-31).

18.4 Measures and their expected gains
--------------------------------------

The first three measures were derived from the listing before the layout
runs; the placement measures were derived from the global routes of the
first attempts (runs/grade-125.rst).

Synthesis for 8.000 ns. Synthesis at 8.695 ns met its own estimate with
0.001 ns to spare, so the logic classes (allocator, other register paths,
ports, SRAM inputs and the three gating checks, 185 endpoints down to
-0.489 ns) need about 0.7 ns of logic that the repairs cannot find by sizes
alone. The netlist for 8.000 ns meets its estimate with 0.03 ns and has
33,321 cells and 518,595 um2 of standard cells, against 32,702 and
512,886 um2: 1.1% more area, about 0.1 mW.

Capture lead. The capture rows' gate ``u_cg_capture`` gets its own root
beside the register root, its subtree is built with the register trees'
settings, and buffers ahead of the SRAM root, the capture root or the
register root set both leads at the slow corner. A lead of 0.5 ns gives the
capture-row class (33 endpoints, -0.311 ns) and the ``u_queue_rpt``
write-back loop (-0.336 ns) 0.5 ns less 5% OCV, about +0.16 ns each,
and takes 0.5 ns from the SRAM-to-capture arc. The hold paths from the
capture rows into the sizer, the poll scheduler and the SRAM inputs lose the
fast corner's lead, about 0.2 ns, and take hold buffers; the expected cost is
a few hundred sg13g2_buf_2, under 0.2 mW and under 1% of the area.

Register tree. The leaf slew and the buffer sizes are chosen from the clock
groups of the routed attempts. With the tree of release 1.3 (0.18 ns,
sg13g2_buf_2 and sg13g2_buf_4) the poll scheduler's leaves in the receive
channel arrived 0.33 ns after the earliest registers once routed, over the
0.30 ns that the clock check allows. A slew of 0.15 ns at the slow corner
with sg13g2_buf_8 among the tree's cells gives a shorter subtree under each
unit gate, which adds its gain to every gating check, and keeps the skew to
about 0.18 ns. Its power cost is at most the 0.93 mW that the goal allows for
the tree. The register latency itself is set by the SRAM lead: the SRAM
branch's own latency plus the 1.0 ns lead, so the register root takes delay
buffers whatever the tree.

Gate moves. A unit gate is moved down its subtree only where its gating
check at the root needs it. After synthesis for 8.000 ns every check at the
root met it: ``u_cg_reg_ctrl``'s was +0.32 ns in the first layouts and
+0.353 ns in the grade's, at or above the 0.30 ns that a metal-only fix
needs, so no gate is moved (table in 18.6) and the
equivalence proof of the final netlist keeps one gate for each enable
(design review, DR-33).

Roots and corners. The roots' cluster stands 48 um further east than revision
A's, at (1008, 495) um, with the unit gates at a pitch of 19.2 um in place of
9.6 um, so that the mouth of the channel north-east of ``u_sla`` keeps its
tracks for the wires round the corner; the spare clusters keep 64 um clear of
it. Cells at five macro corners of the middle pair (north-east and
north-west of ``u_sla``, north-east, north-west and south-west of
``u_reg_state``) are held to 40% of partial blockages, 40 um or 60 um on a
side (``corner_density_boxes``). Neither costs power beyond a few
micrometres of wire.

Die slot. The floorplan would size the core from the netlist's area, and
the grade's larger netlist gave a die of 2,123,262 um2, over the 2,120,000
um2 of the specification and not revision A's. The grade takes revision A's
core of 3,402 sites by 332 rows (``core_size``) and copies each of its 433
pins from revision A's floorplan, layer and place (``pin_source_def``), so
the outline, the pins and the macro places are revision A's, and so are
the LEF's outline, pins and obstructions, which are the grade's LEF target.
The LEF's antenna figures of each pin (the metal, cut and gate area behind
it) follow the grade's own wiring and are the grade's own, so the chip's
antenna check reads the LEF of the grade that it carries.

Chain ends. A scan chain's first and last flip-flops are port registers,
which the sign-off holds within 0.5 ns of the mean clock arrival. The
stitching by place started and ended six chains on capture rows, 0.52 ns
early. The stitching moves the nearest other flip-flop of the chain to each
end where the end is a capture row (``scan_end_free_gates``).

Sizes. The repair after routing takes setup to 0.1 ns and the sizing stage
lifts paths toward 0.30 ns by sizes and makes cells smaller only above it,
as on revision A.

18.5 Capture lead
-----------------

The capture rows are the 320 flip-flops behind ``u_cg_capture``, which take
the read data of the six SRAMs. They lead the mean of the register leaves by
0.5 ns at the slow corner, within 0.05 ns when the tree is built. The clock
check (``make compact-125-check-clocks``) holds the lead of the routed and
sized layout to the range below. The lower bound keeps most of the gain of
the capture-row class; the upper bound keeps the SRAM-to-capture arc, which
has about 1 ns at 8.000 ns after the lead less the route from the pin edge,
and bounds the hold buffers behind the capture rows.

=========  =========  ============
Corner     Nominal    Range
=========  =========  ============
slow       0.50 ns    0.40 to 0.70 ns
fast       0.22 ns    0.15 to 0.35 ns
=========  =========  ============

The SRAM leads of section 15 stay: 1.0 ns at the slow corner, 0.90 to
1.20 ns, and 0.35 to 0.60 ns at the fast corner.

18.6 Clock gates
----------------

The gating checks of the 13 unit gates at the slow corner are listed below,
before (run compact_a7's layout at 8.000 ns) and after (run compact_g7, the
grade), with the clock arrival of each gate in the grade. No gate is moved,
so no level of a unit's subtree is left ungated and no idle power is spent
on it.

=============================  ==========  ==========  ============
Gate                           Before ns   After ns    Clock ns
=============================  ==========  ==========  ============
``u_cg_reg_ctrl``              -0.317      +0.353      1.112
``u_cg_sram``                  -0.406      +0.360      0.548
``u_cg_mem_sched``             +0.139      +0.364      1.538
``u_cg_rx_ingest``             -0.190      +0.384      1.247
``u_cg_grant_merge``           +0.374      +1.293      1.401
``u_cg_report_sizer``          +1.796      +1.487      1.222
``u_cg_resv_windows``          +1.761      +1.805      1.112
``u_cg_capture``               +1.305      +1.935      0.530
``u_cg_poll_sched``            +2.563      +2.096      1.385
``u_cg_cfg_regs``              +1.250      +2.530      1.112
``u_cg_gate_build``            +2.576      +2.622      1.349
``u_cg_grant_alloc``           +1.837      +3.083      1.219
``u_cg_cfg_cdc``               +1.972      +3.562      1.558
=============================  ==========  ==========  ============

The five spare gates stay with the unit gates at the roots, at the tree level
of the unit gates of their bands, two rows above the roots' row. Their
enables are tied, so they have no check of their own; their clocks arrive at
0.56 ns (``spare_cg_fab``) and 1.52 to 1.75 ns (the four ``core_clk``
gates), no earlier than the unit gates beside them (1.11 to 1.56 ns). A later fix that gives a
spare gate a unit's enable therefore meets that unit's check at the root or
a better one, less the enable's new branch of a few tens of micrometres
inside the cluster (design review, DR-32). An enable ANDed with the
register's own condition, as revision B's are (section 17.4), is formed in a
cluster and runs from there to the gate: on revision B it runs about 480 um
and leaves the gating check +0.427 ns at 115 MHz (run compact_b7).

19 Derivative with 1,024 LLIDs
==============================

19.1 Purpose and targets
------------------------

The 1,024-LLID derivative ``mpcp_dba_1024`` is the block with every
LLID-indexed table 1,024 words deep, for line cards whose ports carry several
LLIDs per ONU. ``u_reg_state`` and ``u_sla`` are
``RM_IHPSG13_1P_1024x32_c2_bm_bist``, and ``u_queue_rpt``,
``u_grant_hist``, ``u_addr_way0`` and ``u_addr_way1`` are
``RM_IHPSG13_1P_1024x64_c2_bm_bist``. Function, pipeline, clocks, modes,
port names and budgets are those of release 1.0 except as section 8.5 of the
interface specification lists. It is laid out on the updated kit with
revision A's spare rules, spare gates and power measures, in
``build/llid1024/flow`` (``flow/llid1024.mk``), and signs off with
``signoff/mpcp_dba_1024.toml`` on limits of its own: a ceiling of 64,000
cells and a die of at most 2,800,000 um2.

The targets of the derivative are listed below against revision A.

==========================================  =============================  ==================================
Figure                                      Revision A (run compact_a7)    1,024-LLID derivative
==========================================  =============================  ==================================
LLIDs                                       512, 0 to 511                  1,024, 0 to 1,023
SRAM read access, slow corner               6.42 ns                        7.27 ns, input timing unchanged
core clock, port budgets, modes             8.695 ns, specification        unchanged
REPORT and GATE interval, latency           4, 4 and 8 cycles              at most 4, 4 and 10 (8 expected)
outline                                     2,112,092 um2, 1.3:1           at most 2,800,000 um2, 1.3:1
starting utilization, counting macros       65.4%                          about 68% planned
logic cells at ``RESERVED_WINDOWS`` = 12    31,179                         about 31,500
spares                                      28 clusters, 1.55%, 161 um     about 1.5%, within about 180 um,
                                                                           one spare gate per grid row
sign-off ``power_mw`` at the workload       24.37 mW                       at most 28.5 mW
idle share, static drop                     met                            at most 15%, 3% per rail
banned cells, hold buffers                  met                            none, under 8% of cell area
``ID``                                      0x4D50_0100                    0x4D50_0200
gcell edges over capacity                   7                              fewer than 10, each named
==========================================  =============================  ==================================

19.2 RTL of the derivative
--------------------------

The released ``rtl/`` is shared by the five released designs and stays as
it is. The derivative's RTL is ``llid1024/rtl.patch``, which make applies to
a copy of ``rtl/`` in ``build/llid1024/src``, with the wrappers
``llid1024/sram_1024x32.sv`` and ``llid1024/sram_1024x64.sv`` beside it
(design review, DR-34). Revision B's patch applies to a copy of its own
(DR-35). The patch changes what follows from the number of LLIDs, as listed
below, and nothing else. Instance and register names are unchanged, so the
constraints of the SRAM lead and the capture rows match both RTLs.

===========================================  ================  ================
Item                                         512 LLIDs         1,024 LLIDs
===========================================  ================  ================
LLID index in every unit and SRAM address    9 bits            10 bits
LLID check of a receive descriptor           bits 143:137 = 0  bits 143:138 = 0
hashes h0 and h1                             9 bits            10 bits
address table LLID field                     bits 56:48        bits 57:48
``IND_SELECT`` index                         bits 8:0          bits 9:0
free-LLID hint, group flags of 32 LLIDs      10 bits, 16       11 bits, 32
silent sweep and poll positions              9 bits            10 bits
table clear counter                          9 bits            10 bits
round-trip time, state word and descriptors  16 bits           15 bits
arrival and timestamp held at acceptance     16 bits each      32 bits each
``DISC_RTT``                                 16 bits           15 bits
``SWEEP_FRAMES`` reset value                 0x0400            0x0200
``ID``                                       0x4D50_0100       0x4D50_0200
===========================================  ================  ================

19.3 State word and round-trip time
-----------------------------------

The state word of ``u_reg_state`` is full at 512 LLIDs: registered,
pending, rate class, a 3-bit silent count, a 16-bit round-trip time, the
address table way and a 9-bit index make 32 bits. The 10-bit index takes one
bit from the round-trip time, which is kept in bits 25:11 as 15 bits, up to
32,767 TQ (524 us). That is 2.6 times the 12,500 TQ of 20 km that
``DISC_RTT`` holds after reset, so no ONU within the PON's reach is lost.
``rx_ingest`` now holds the whole 32-bit arrival and timestamp and subtracts
them. A REPORT or REGISTER_REQ whose time is 32,768 TQ or more is dropped and
counted in ``RX_DROPPED``, since a wrapped time would place that ONU's burst
over another's. A REGISTER_REQ so dropped takes no queue entry. A REPORT so
dropped still makes its phase-1 reads and cancels a poll of its LLID in
flight, like any accepted REPORT (specification, section 6.5), which keeps
the 32-bit subtraction off the phase-1 paths to the SRAM pins. A 1024x64
macro for ``u_reg_state`` would keep 16 bits at about 124,000 um2 more of
die and is not used.

19.4 Sweeps, clear and search
-----------------------------

Every sweep and search over the LLIDs visits twice as many words. The figures
at the reset values are listed below for both counts, with a frame of four
core cycles (34.78 ns).

=================================  =============================  =============================
Sweep                              512 LLIDs                      1,024 LLIDs
=================================  =============================  =============================
table clear after a core reset     512 cycles, 4.45 us            1,024 cycles, 8.90 us
silent sweep round                 512 x 1,024 frames, 18.2 ms    1,024 x 512 frames, 18.2 ms
quarantine, ``SILENT_LIMIT`` = 7   7 rounds, 127.7 ms             7 rounds, 127.7 ms
poll round                         1,024 frames, 35.6 us          2,048 frames, 71.2 us
free-LLID search, worst case       512 words read                 1,024 words read
=================================  =============================  =============================

The halved ``SWEEP_FRAMES`` keeps the silent time and the quarantine as
they are. The search reads ``u_reg_state`` upward from the hint below which
every LLID is taken, and skips each group of 32 LLIDs that it has found full
in one step.

19.5 Hashes and refusal rate
----------------------------

h0 and h1 are 10 bits wide (specification, section 8.5), so 1,024 ONUs have
2,048 places, the same load as 512 ONUs in 1,024. ``make refusal-rate`` fills
a model of the table with ONUs of random MAC addresses, 1,000 fills of each
size from seed 1, checks the model's hashes against 512 vectors from the
simulator on the released and the patched ``mac_hash``, and checks every
entry of every fill (``scripts/refusal_rate.py``). Its self-test fails it on a
wrong hash vector and on a bad table. The refusals up to each load are
listed below.

=====  ======  =====  ==========================  ====================
LLIDs  Load    ONUs   ONUs refused                Fills with a refusal
=====  ======  =====  ==========================  ====================
512    50%     256    1 of 256,000                1 of 1,000
512    100%    512    27 of 512,000 (0.0053%)     26 of 1,000
1,024  50%     512    0 of 512,000                0 of 1,000
1,024  75%     768    2 of 768,000                2 of 1,000
1,024  90%     922    11 of 922,000               11 of 1,000
1,024  100%    1,024  21 of 1,024,000 (0.0021%)   20 of 1,000
=====  ======  =====  ==========================  ====================

No search reached the 16-move bound, and the longest relocation took 12
moves. Every refusal ended at a mover whose four places were all on the path,
14 of the 21 at 1,024 LLIDs at a MAC whose h0 equals its h1 and so has two
places only. A refused ONU is refused again on a retry until a retirement
changes the table, although a free place lay within one or two moves of
each. The rule of section 6.3 is kept as released, and the rate is given to
software as a property of both designs.

The Murphi models of ``model/`` do not depend on the LLID count: they are
written at the smallest sizes at which requests collide (two ONUs, four MACs,
three LLIDs and two indexes by two ways with two moves; two LLIDs or one LLID
and two windows). They cover the registration messages, relocation,
quarantine and the ordering of grants, polls and sweeps for both designs, and
not the derivative's index width, sweep lengths or 15-bit round-trip time,
which its testbench covers.

19.6 Area and floorplan
-----------------------

The first synthesis of the patched RTL at 8.695 ns gave 33,287 cells, 31,884
of them logic cells, 4,690 flip-flops and 521,147 um2 of standard cells,
against revision A's 32,702 cells and 512,886 um2 (1.6% more area). The
area as laid out is listed below.

=================================================  =============
Item                                               Area, um2
=================================================  =============
four 1024x64 SRAMs, 784.48 x 336.46 um             1,055,785
two 1024x32 SRAMs, 416.64 x 336.46 um              280,365
standard cells at the floorplan, with scan cells   589,364
cells and macros                                   1,925,514
core, 1,886.88 x 1,443.96 um                       2,724,579
die, 1,907.04 x 1,466.64 um (1.3003:1)             2,796,941
rows for standard cells                            1,221,376
standard cells after routing and sizing            661,430
=================================================  =============

The cells and macros fill 70.7% of the core at the floorplan, above the 68%
planned, because the plan's estimate left out the scan flip-flops. The local
density is 48.3% at the start of placement and 54.2% after routing, against
56% in revision A.

The bands keep revision A's order and orientations. The south pair stands
at the core's south corners and the north pair at its north corners, 784 um
wide with a pin gap of 317.6 um between them that holds rows and takes no
blockage. The middle pair stands against the west edge 555.66 um up, with a
spacing of 40.32 um. Between the macros the receive channel is 207.9 um and
the logic band 223.0 um, 167.9 um and 183.0 um of rows inside the halos
(DR-38). East of the middle pair 993 um of the middle band is the only
passage between the two logic bands (DR-36). Global placement holds its
first 250 um, from the halo of ``u_sla`` eastward over the band and its
halos, to 45% of cells. The placer then puts the allocator group east of it:
``resv_windows`` and ``grant_alloc`` in the east of the middle and logic
bands, ``gate_build`` in the east of the receive channel by the transmit
pins (``doc/units_1024.png``). The placed cells fill 43.3% of the passage.
At the middle of the band its vertical tracks and the wires crossing them
at the final global route are listed below (``make congestion-map-1024``).

=========  ======  =====  =====
Layer      Tracks  Wires  Use
=========  ======  =====  =====
Metal2     412     280    68.0%
Metal4     443     207    46.7%
=========  ======  =====  =====

No gcell edge is over capacity at the trial's global route or at the
final one. The grade's corner blockages were tried at the north-east and
south-east corners of ``u_sla``, the two hot spots of the trial's map, and
left out, since the map had no edge over capacity without them
(runs/derivative-1024.rst). The middle pair is not split.

Spare clusters stand on nine columns at 209.25 um, one of them in the middle
of the pin gaps and the last 107 um from the east edge, and on seven grid
rows (``spare_grid_rows``): two in each 336 um tall pin gap, and one in the
receive channel, the middle band and the logic band. The 27 clusters hold
567 cells and 9,504 um2, 1.47% of the standard-cell area, and no placed cell
is more than 169.6 um from one. Each grid row has its spare clock gate at the
roots, eight gates with the fabric clock's. The roots stand at (1267, 720)
um, east of the passage and midway between two spare columns.

19.7 Read arcs and clocks
-------------------------

The 1,024-word macros have the 512-word macros' input timing and a read
access 0.85 ns longer at the slow corner. With the SRAM lead of 1.0 ns the
arc from a macro to its capture row has about 8.695 - 0.26 - 1.05 x 7.27 -
0.10 + 1.0 = 1.70 ns for wire and skew, against about 2.6 ns with the
512-word macros, so the capture rows stand at the macro pins. The
specification bounds each arc: the capture flip-flop of every data output
stands within 150 um of its pin, the wire and buffers between them take at
most 0.30 ns at the slow corner, and the arc meets setup
(``scripts/sram_arcs.tcl``, ``make llid1024-sram-arcs``, whose self-test
fails it at 0.05 ns). No capture lead is used at 115 MHz.

The register tree is the grade's: a slew of 0.15 ns at the slow corner with
``sg13g2_buf_8`` among its cells. With revision A's tree the receive
ingest's leaves at the west end of the channel, about 1,000 um from the
roots, came 0.36 ns after the earliest registers once routed, over the
0.30 ns that the clock check allows. Every net of the clock network is
marked as a clock net (``clock_mark_every_net``), the roots' own nets
included. Hold repair first keeps its buffers off paths with less than
0.30 ns of setup slack and then repairs what is left (``hold_setup_guard``);
``make llid1024-hold-setup`` lists the hold buffers on such paths.

19.8 Power goal
---------------

The sign-off ``power_mw`` holds the SRAMs and the standard cells. Run
compact_a7's 24.37 mW is about 5.51 mW of SRAMs and 18.86 mW of standard
cells. The 1,024-word macros' typical Liberty gives about 35% more energy an
access (a 64-bit read 91.8 pJ against 68.9 pJ, a write 110.9 pJ against
80.0 pJ, and the 32-bit macros alike) and twice the leakage, which stays
under 1 uW a macro, so the SRAMs take about 7.44 mW at the same workload. The
standard cells take about 5% more on the longer clock and signal wires of a
die 33% larger, about 19.80 mW, so the derivative is expected at about
27.2 mW. The goal of 28.5 mW leaves about 5% for the tree and the sizes that
timing asks on the larger die. The idle share stays at most 15%, from the
project's power run at the derivative's workload and idle windows. Run
llid_t6 gave 26.97 mW at sign-off, 7.39 mW of SRAMs and 19.58 mW of standard
cells, and an idle share of 11.32% (runs/derivative-1024.rst).

20 Revision B of the 1,024-LLID derivative
==========================================

20.1 Purpose
------------

The refusal-rate run of the released derivative (section 19.5) refuses 21 of
1,024,000 ONUs at full load. Each refusal ends at a mover whose four places
are all on the search path, 14 of the 21 at a MAC whose h0 equals its h1,
while a free place lies within one or two moves. The search is
deterministic, so a refused ONU is refused again on every retry until a
retirement changes the table, and in the field an ONU cannot join a full
PON. Revision B of the derivative, ``mpcp_dba_1024_b`` with ``ID``
0x4D50_0201, removes these refusals by a functional ECO on the released
derivative's routed database (run llid_t6), which keeps its closure,
outline, pins, macros, power grid, clock tree and spare cells. It signs off
with ``signoff/mpcp_dba_1024_b.toml`` on the derivative's locked limits. The
derivative's revision A and the five other designs stay as released, and the
512-LLID designs keep the released rule, whose rate stays a documented
property (section 19.5).

20.2 Search rule chosen in the model
------------------------------------

Two changes were candidates. With distinct hashes, an h1 equal to h0 is
taken as h0 XOR 1, so that every MAC has four distinct places. With a second
search, a search that fails is made once more from the start with every
mover's places taken in the reverse order, (way 1, h1), (way 0, h1),
(way 1, h0), (way 0, h0), both for the first free place and for the first
place not on the path, and only a second failure refuses the ONU.
``make refusal-rate`` measured each alone and both together, 1,000 fills of
1,024 ONUs from seed 1, and after every refusal a breadth-first search of at
most 16 moves looked for a free place that the rule missed. The refusals are
listed below.

=========================  ====================  =========================  ==========================
Rule at 1,024 LLIDs        ONUs refused at 90%   ONUs refused at full load  nearest free place
=========================  ====================  =========================  ==========================
released (revision A)      11 of 922,000         21 of 1,024,000            1 move (16), 2 moves (5)
distinct hashes            3 of 922,000          7 of 1,024,000             1 move (6), 2 moves (1)
second search              0                     0                          none refused
both                       0                     0                          none refused
=========================  ====================  =========================  ==========================

No load up to full refused an ONU under the second search, which placed all
21 ONUs that the first search refused. Distinct hashes alone left 7
refusals, each at a mover with four distinct places all on the path and a
free place within one or two moves, which is a failure of the rule and not
of the table. Revision B therefore takes the second search alone, the
smallest set that gives no refusal, and ``mac_hash`` is unchanged. The
hash compare, and its four gate levels on the victim hash's path into the
mover's registers, are not built.

The second search starts in a restart state that loads the mover's
registers from the new MAC's two hashes, held at the pop (``held_h0``,
``held_h1``), since the first step overwrites the mover's hashes and the
queue head has moved on (design review, DR-39). A flag (``second_walk``)
reverses the priority of the four places in the choice of the free place
and of the victim, so the mover's registers, the path store and the
addresses keep their order and the victim hash's path is unchanged. A
failed search changes neither the table nor the free-LLID hint, so the
second search passes the free-LLID search again with one read at the hint.
Everything else is revision A's: an insert with a free place among its four
takes the first in the released order, and the table differs from revision
A's only after a failed first search. The new state is the last of the
state enumeration, so the codes of the others are kept.

20.3 Registration time
----------------------

A registration job is timed from its pop off the registration queue to the
pop of the next job, with the free-LLID search ending at its first read, the
transmit queue ready and no sweep visit between the jobs. On revision A the
longest job is a search that places the ONU after 16 moves, 149 cycles. On
revision B it is a first search that fails after 16 moves and a second that
places the ONU after 16 moves. The second search adds the restart cycle, 17
search steps of four cycles and one read at the free-LLID hint, 76 cycles,
so the longest job takes 225 cycles (1.96 us). Each further word that the
free-LLID search reads adds 8 cycles, on both revisions.

``rx_ready`` counts the registration queue's entries, so a full queue holds
it low for at most one job, rounded up to the next phase-0 cycle: 228 cycles
(1.98 us) against 152 on revision A. A REGISTER_REQ accepted behind four
queued ones is answered within five jobs and 16 cycles, 1,141 cycles
(9.9 us). Refusals that need the second search are rare (21 in 1,024,000
ONUs at full load), so a burst of such searches is a worst case for
``rx_ready`` and not a load that discovery meets. Revision B's testbench
measured 224 and 1,122 cycles in a burst of six REGISTER_REQs at the longest
walks (verification, section 1.7).

20.4 ECO
--------

No tool computes a functional patch. Revision B's RTL is synthesized on the
updated kit as the derivative's is, and ``eco/revb1024/cones.py`` compares
the two synthesized netlists by function, compare point by compare point,
since synthesis restructures the logic throughout. The changed registers'
fan-in cones are copied into the released routed database, the old cones'
dead gates are swept, and the new cells are placed in free sites next to
their connections with every start cell locked. The new flip-flops are
swapped for scan cells and stitched into the ``core_clk`` chains with the
lengths within one, and the chain list is written again. Only the nets whose
pins changed are rerouted, and timing and hold are then repaired on the
changed cells and nets, with the start cells held and no delay cells. The
spare cells and spare clock gates are neither used nor moved. The sign-off
holds the result to its start with ``[frozen]`` (placement, with the removed
cells listed, ports, pins, pin order, outline and the clock tree, with the
new flip-flops listed), proves it equal to revision B's synthesized netlist,
and the project's own proof shows it equal to revision B's RTL. Run llid_b1
(runs/eco-1024.rst) changed 251 registers and added 21, added 1,453 cells,
removed 627, moved none and rewired 3,965 nets, and signed off with setup
+0.179 ns and hold +0.093 ns.

20.5 Targets
------------

The targets of revision B are listed below with run llid_b1's figures.

================================  =====================================  ==============================
Item                              Target                                 Run llid_b1
================================  =====================================  ==============================
refusals at 1,024 ONUs, 1,000     none at any load up to full, or the    none (section 20.2)
fills per load                    rate left with its cause
sign-off                          SIGNOFF PASS in both modes on the      PASS
                                  derivative's locked limits, with
                                  ``[frozen]``
layout                            no start cell moved; outline, pins,    none moved, 627 removed
                                  macros, grid, clock tree and spares    and listed
                                  as released
setup and hold, both corners      at least 0                             +0.179 ns, +0.093 ns
and modes
``power_mw``                      at most 28.5 mW                        27.03 mW
idle share                        at most 15%                            11.44%
banned cells, hold buffers        none, under 8% of cell area            none, 0.45%
floorplan, clock and read-arc     pass                                   pass
checks
equivalence                       final netlist equal to revision B's    equivalent
                                  RTL
throughput, latency               one REPORT and one GATE every four     4.00, 4.00 and 8 cycles
                                  cycles, at most 10 cycles
CI                                at most about 20 minutes               README
================================  =====================================  ==============================
