.. -----------------------------------------------------------------------------
.. interface.rst : ports, descriptors, registers and ordering rules
.. -----------------------------------------------------------------------------

========================================
mpcp_dba Interface Specification
========================================

The block ``mpcp_dba`` schedules the upstream channel of one 10G-EPON OLT port.
It takes REPORT, REGISTER_REQ and REGISTER_ACK descriptors from the MAC receive
path, places one grant for each REPORT, runs discovery and registration, and
hands GATE and REGISTER descriptors to the MAC transmit path. Software
configures it over AHB-Lite. This document states what is seen at the ports
and registers, and is complete enough to verify the block from.

Times on the MPCP side are in time quanta (TQ, 16 ns). Cycles are ``core_clk``
cycles unless stated. A handshake happens at a rising edge of the port's clock
where both valid and ready are sampled high.

1 Ports
=======

The ports are listed below by interface. Every input is sampled on the rising
edge of its clock. Resets are asynchronous and active low.

==================  =====  ======  ==========  =========  ==================================
Port                Dir    Width   Clock       Edge       Function
==================  =====  ======  ==========  =========  ==================================
``core_clk``        in     1       --          south      core clock, 115 MHz
``core_rst_n``      in     1       --          south      core reset
``fabric_clk``      in     1       --          north      configuration clock, 50 MHz
``fabric_rst_n``    in     1       --          north      AHB reset
``rx_valid``        in     1       core_clk    west       receive descriptor valid
``rx_ready``        out    1       core_clk    west       receive descriptor accepted
``rx_data``         in     160     core_clk    west       receive descriptor
``tx_valid``        out    1       core_clk    east       transmit descriptor valid
``tx_ready``        in     1       core_clk    east       transmit descriptor taken
``tx_data``         out    128     core_clk    east       transmit descriptor
``mpcp_time``       in     32      core_clk    north      OLT MPCP time in TQ
``cfg_hsel``        in     1       fabric_clk  north      AHB-Lite select
``cfg_haddr``       in     12      fabric_clk  north      AHB-Lite byte address
``cfg_htrans``      in     2       fabric_clk  north      AHB-Lite transfer type
``cfg_hwrite``      in     1       fabric_clk  north      AHB-Lite write
``cfg_hsize``       in     3       fabric_clk  north      AHB-Lite size
``cfg_hwdata``      in     32      fabric_clk  north      AHB-Lite write data
``cfg_hready``      in     1       fabric_clk  north      AHB-Lite ready of the bus
``cfg_hreadyout``   out    1       fabric_clk  north      AHB-Lite ready of this slave
``cfg_hrdata``      out    32      fabric_clk  north      AHB-Lite read data
``cfg_hresp``       out    1       fabric_clk  north      AHB-Lite response, 1 is ERROR
``cfg_irq``         out    1       fabric_clk  north      interrupt, active high, level
``scan_en``         in     1       --          south      scan shift enable
``scan_mode``       in     1       --          south      scan test mode
``scan_in``         in     8       --          south      scan chain inputs
``scan_out``        out    8       --          south      scan chain outputs
==================  =====  ======  ==========  =========  ==================================

In functional mode ``scan_en`` and ``scan_mode`` are held at 0. The chains are
inserted after synthesis, so in the RTL ``scan_out`` is tied low and
``scan_in`` is unread.

``mpcp_time`` may advance by at most one per core cycle. It is registered at
the pin before any use. In this document *t(E)* is the value of ``mpcp_time``
sampled at edge *E*.

2 Descriptor formats
====================

2.1 Receive descriptor
----------------------

The receive descriptor is 160 bits wide. Its fields are given below, from the
most significant bit.

=============  =========  ===========================================
Bits           Field      Content
=============  =========  ===========================================
159:156        type       message type (table below)
155:144        flags      type-specific flags
143:128        llid       logical link identifier
127:96         arrival    OLT MPCP time at which the message arrived
95:64          timestamp  ONU timestamp carried by the message
63:0           payload    type-specific payload
=============  =========  ===========================================

The receive types and their payloads are as follows.

=========  ==============  ================================================
type       Message         Payload and flags
=========  ==============  ================================================
4'h3       REPORT          bits 63:48, 47:32, 31:16, 15:0: queue reports 0
                           to 3 in TQ. ``llid`` is the reporting LLID.
4'h4       REGISTER_REQ    bits 63:16: the ONU's MAC address. Payload bit
                           1: the ONU can transmit at 10 Gb/s (rate class
                           10G), otherwise rate class 1G. ``llid`` is
                           ignored.
4'h6       REGISTER_ACK    bits 63:16: the ONU's MAC address (echo, not
                           checked). Flag bit 0: 1 acknowledges, 0 refuses.
                           ``llid`` is the LLID being acknowledged.
others     --              dropped and counted in ``RX_DROPPED``
=========  ==============  ================================================

Valid LLIDs are 0 to 511. A descriptor whose ``llid`` is 512 or more is
dropped and counted in ``RX_DROPPED``, except for REGISTER_REQ, whose ``llid``
is ignored. The round-trip time of a message is ``arrival - timestamp``
modulo 2^32, kept as its low 16 bits.

2.2 Transmit descriptor
-----------------------

The transmit descriptor is 128 bits wide.

=============  =========  ===========================================
Bits           Field      Content
=============  =========  ===========================================
127:124        type       4'h2 GATE or 4'h5 REGISTER
123:112        flags      see below
111:96         llid       destination LLID, 16'h7FFE for discovery
95:64          start      grant start time in the ONU's time base
63:48          length     grant length in TQ
47:0           mac        ONU MAC address (REGISTER), else zero
=============  =========  ===========================================

The flag bits of both transmit types are as follows. Unlisted bits are zero.

======  ==================  ================================================
Bit     Name                Meaning
======  ==================  ================================================
0       discovery           GATE opens a discovery window
1       force_report        the ONU must send a REPORT in this grant
3:2     kind                0 REPORT grant, 1 poll, 2 registration,
                            3 discovery
4       rate_10g            the LLID's rate class is 10G
5       deregister          REGISTER that deregisters the LLID
======  ==================  ================================================

The four kinds of transmit descriptor carry these fields.

==================  ======  =====  ======  =======================  ===================  =====
Descriptor          type    kind   llid    start                    length               mac
==================  ======  =====  ======  =======================  ===================  =====
REPORT grant        GATE    0      LLID    placed start - RTT       grant length         0
Poll grant          GATE    1      LLID    placed start - RTT       grant length         0
Discovery GATE      GATE    3      7FFE    placed start             ``DISC_LENGTH``      0
Registration        REG.    2      LLID    placed start - RTT       registration length  MAC
Deregistration      REG.    2      LLID    0                        0                    MAC
==================  ======  =====  ======  =======================  ===================  =====

``force_report`` is 1 on REPORT and poll grants. ``rate_10g``
is the LLID's rate class on every descriptor that names an LLID. The RTT used
for a REPORT grant is the one measured from that REPORT. Poll grants use the
stored RTT, and registration grants the RTT of the REGISTER_REQ. A
Registration descriptor stands for the REGISTER message followed by the GATE
for the ONU's REGISTER_ACK, which the MAC transmit path sends as two frames.

3 Receive path and grant sizing
===============================

3.1 Accepting descriptors
-------------------------

The core counts a frame of four cycles, phases 0 to 3. ``rx_ready`` is high
only in phase-0 cycles, so at most one descriptor is accepted per four cycles.
In a phase-0 cycle ``rx_ready`` is high when all of these hold:

- the core is out of reset and its table clear has finished (section 7),
- the transmit queue has a free credit (section 5.2),
- the registration queue has a free entry, counting REGISTER_REQ and
  REGISTER_ACK descriptors already accepted and not yet queued.

``rx_ready`` does not depend on ``rx_valid`` or ``rx_data``.

3.2 REPORT processing
---------------------

A REPORT from an LLID that is not registered (section 6) is dropped and
counted in ``RX_DROPPED``. Otherwise it clears the LLID's silent count, stores
its RTT, and is sized as follows. W is the LLID's SLA window (``u_sla``), q0
to q3 the queue reports, and the overhead O is the sum of the laser-on,
synchronization and laser-off times of the LLID's rate class
(``OVERHEAD_1G`` or ``OVERHEAD_10G``). R is the REPORT frame time of the rate
class (``REPORT_TIME``).

1. Each report is capped: ci = min(qi, W).
2. The capped sum S = c0 + c1 + c2 + c3 is limited: G = min(S, 65535 - O - R).
   Software must keep O + R below 65535.
3. The grant length is L = G + O + R.
4. G is given to the queues in order, queue 0 first:
   gi = min(ci, G - g0 - ... - g(i-1)).
5. The residuals ri = qi - gi are written to ``u_queue_rpt``.

The grant is placed by the allocator (section 4) and sent as a REPORT grant
GATE. The time of the last REPORT (low 16 bits of ``arrival``) and the
grant's placed start and length are written to ``u_grant_hist``. A placed
poll writes bits 63:16 of that word. Registration grants, discovery windows
and refused grants write no grant history.

3.3 Fixed schedule
------------------

A REPORT moves through the core on the schedule below. E0 is the edge at which
it is accepted. Nothing between acceptance and the transmit queue stalls.

=====  =====  ===================================================
Edge   Phase  Action
=====  =====  ===================================================
E0     0      descriptor registered
E1     1      ``u_reg_state`` and ``u_sla`` read; RTT registered
E2     2      SRAM read data captured
E3     3      caps and residuals registered; RTT and silent count
              written
E4     0      grant registered as the slot A request; residuals
              written
E5     1      allocator stage A
E6     2      allocator stage B: start and next-free registered
E7     3      GATE loaded into the transmit register; grant
              history written
E8     0      earliest ``tx_valid`` handshake
=====  =====  ===================================================

Without contention and with ``tx_ready`` high, the GATE is handed over 8
cycles after its REPORT was accepted. The limit is 10 cycles.

4 Grant placement
=================

4.1 Requests and slots
----------------------

The allocator takes one request every two cycles, in two stages. Slot A is
loaded at the end of phase 0 and belongs to REPORT grants. Slot B is loaded
at the end of phase 2 and is shared in this fixed priority: registration and
deregistration messages, discovery windows, software window bookings, polls.
A lower-priority request waits while a higher one is pending, even while that
one waits for a credit. At most one registration or deregistration
descriptor is in flight at a time. A poll reserves its slot B and its credit
one frame ahead, and only when two credits are free, so that one remains for
a REPORT accepted in the same frame.

4.2 Placement rule
------------------

All time compares are modulo 2^32, relative to the current time. Software
must keep ``LEAD`` at or above ``GUARD``: a window is removed once its end has
passed, so a smaller lead could place a burst inside the guard after it. NF is the
next-free time, ``GUARD`` the guard time and ``LEAD`` the lead. The reserved
windows are held sorted by start and disjoint, each as [start, end). For a
request of length L whose stage A ends at edge S:

1. The candidate is C = later of NF and t(S - 2) + ``LEAD``. For a REPORT
   grant, S is E5, so the time sampled at E3 is used.
2. Entry j is the first window whose end + ``GUARD`` is after C.
3. If there is no such entry, or C + L + ``GUARD`` is at or before the start
   of entry j, the grant starts at C.
4. Otherwise it starts at end(m) + ``GUARD`` for the first entry m at or
   after j whose gap to the next entry holds the burst:
   start(m+1) - end(m) >= L + 2 x ``GUARD``. The gap after the last valid
   entry is unbounded.
5. NF becomes start + L + ``GUARD``.

Every burst is therefore at least ``GUARD`` away from every other burst and
every window. A grant whose end (start + L) would lie more than 2^26 TQ
(1.07 s) after the current time, taken as the time register during stage A,
is refused: nothing is sent, NF is unchanged,
``GRANTS_REFUSED`` counts it and the interrupt bit GRANT_REFUSED is set.
This holds for every placed request, discovery windows included.

Every slot B, whether or not it holds a request, ends at a phase-0 edge E.
At that edge NF is raised to at least t(E - 2) + ``LEAD``, and the earliest
window is removed if t(E - 1) is at or after its end. A core reset loads NF
from the time register. Together these keep every stored time
within 2^31 TQ of the current time.

4.3 Reserved windows
--------------------

The table holds ``RESERVED_WINDOWS`` entries (12 in this build). One entry is
kept for discovery: a software booking is refused when it would leave no free
entry.

A discovery window is placed like a grant of length ``DISC_LENGTH`` +
``DISC_RTT`` and inserted into the table with that length, without moving NF.
The discovery GATE announces only ``DISC_LENGTH``. With both settings at 0
the window is empty, and it is placed, stored and removed like any other. The extra ``DISC_RTT``
covers the spread of arrival times of ONUs whose round-trip time is not yet
known. When the table is full the discovery window is skipped and counted in
``DISC_SKIPPED``.

A software booking gives [``BOOK_START``, ``BOOK_END``). It is refused, and
``BOOK_STATUS`` and ``BOOK_REFUSED`` say so, when any of these hold:

- ``BOOK_END`` is not after ``BOOK_START``, or ``BOOK_END`` lies more than
  2^26 TQ after the current time,
- ``BOOK_START`` is before NF, taken after the raise of this slot B,
- the interval widened by ``GUARD`` on each side overlaps a window,
- it would take the last free entry.

5 Transmit path
===============

5.1 Transmit queue
------------------

Placed descriptors enter an eight-entry queue in placement order, followed by
the transmit register that drives ``tx_valid`` and ``tx_data``, so that nine
descriptors can be held while ``tx_ready`` is low. Deregistration descriptors
are not placed and do not move NF. Once
``tx_valid`` is high, ``tx_data`` holds until the handshake. While ``tx_valid``
is low, ``tx_data`` is zero. When a GATE or
Registration descriptor is about to be loaded into the transmit register and
its placed start (OLT time) is less than ``ONU_MIN_LEAD`` after the current
time, it is dropped instead, counted in ``GATES_LATE``, and the interrupt bit GATE_LATE is
set. A descriptor already in the transmit register is never dropped, and
neither is a Deregistration.

5.2 Credits
-----------

A credit is taken for each accepted receive descriptor and for each slot B
request that produces a transmit descriptor. It is returned when the
descriptor leaves the queue, or when the work ends without one (a dropped
REPORT, a registration descriptor, a refused grant, a late drop). Eight
credits exist, one per queue entry, so the queue never overflows and nothing
upstream of it ever waits.

6 Registration
==============

6.1 LLID state
--------------

Each LLID is free, pending (REGISTER sent, REGISTER_ACK awaited) or
registered. Only a registered LLID is granted for REPORTs and polls. The
state word is listed in section 8.3.

6.2 Discovery
-------------

While ``CTRL.discovery_enable`` is 1, the core requests a discovery window at
once and then every ``DISC_PERIOD`` TQ, measured on ``mpcp_time`` from the
previous request. A request that has not been taken when the next falls due
is merged into it, and clearing ``discovery_enable`` withdraws a request not
yet taken. Discovery
is off after every core reset, so that no ONU registers before software has
written its SLA.

6.3 Address table
-----------------

A MAC address M has four places: both ways at hash h0(M) and both ways at
hash h1(M). With the 9-bit chunks c_k = M[9k+8:9k] for k = 0 to 4 and
c_5 = {6'b0, M[47:45]}, h0 is the XOR of all c_k and h1 is the XOR of
rotl9(c_k, k), where rotl9 rotates a 9-bit value left by k places.

A REGISTER_REQ is processed whether or not discovery is enabled. The
requests are taken in order from the four-entry registration queue:

1. If M is found in any of its places, the REGISTER is sent again with the
   LLID that M already holds, and no new LLID is taken. That LLID's state
   word is rewritten as pending, with the rate class and RTT of this
   REGISTER_REQ and a silent count of 0. Its residuals and grant history are
   kept.
2. Otherwise M needs a place. The places are tried in the order (way 0, h0),
   (way 1, h0), (way 0, h1), (way 1, h1). If all are taken, occupants are
   moved to their other places, at most 16 moves. Each mover takes the
   first free one of its four places, in the order above. Otherwise it
   displaces the occupant of the first of its places that is not already on
   the path. The search fails after 16 moves, or when all four places of a
   mover are on the path. The whole path is found before any entry moves,
   and the moves are then made from its free end, so a refused search leaves
   the table as it was.
3. If no place is found, the ONU is refused: no LLID is taken, nothing is
   sent, ``REG_REFUSED`` counts it and the interrupt bit REG_REFUSED is set.
   The ONU retries in a later discovery window.
4. Otherwise the lowest-numbered free LLID is taken and becomes pending, its
   residual and grant history words are cleared, and a Registration
   descriptor is sent with a grant of ``REG_LENGTH`` TQ plus the overhead of
   the ONU's rate class. Software must keep ``REG_LENGTH`` plus the overhead
   of either rate class at or below 65535.

When no LLID is free the ONU is refused as in step 3.

A REGISTER_ACK that acknowledges a pending LLID makes it registered, clears
its silent count, keeps the rate class and RTT of the REGISTER_REQ, and is
counted in ``REG_COMPLETED``. One that refuses retires the LLID as the silent sweep does (section 6.4): a
Deregistration is sent and the LLID is quarantined, because the refusal may
answer an earlier REGISTER while the ONU has already accepted a later one for
the same LLID.
A REGISTER_ACK for an LLID that is not pending is dropped and counted in
``RX_DROPPED``.

6.4 Silent sweep and retirement
-------------------------------

While ``CTRL.sweep_enable`` is 1, the sweep visits one LLID every
``SWEEP_FRAMES`` frames, in index order over all 512 LLIDs. At each visit of
a pending or registered LLID its silent count rises by one. A REPORT clears
it. The visit that would raise the count to ``SILENT_LIMIT`` or above
retires the LLID: it leaves the registered and pending states, a Deregistration
descriptor is sent, ``LLIDS_RETIRED`` counts it and the interrupt bit
LLID_RETIRED is set. A ``SILENT_LIMIT`` of 0 acts as 1, and a
``SWEEP_FRAMES`` below 2 acts as 2. A visit that is cancelled (section 9)
waits for the next round. A visit that falls due during a registration job
waits for it, and visits that fall due meanwhile are merged into it, so under
registration load the round and the quarantine last longer. Cleared and set
again, the sweep goes on at the next LLID, and a visit already under way may
still be made.

A retired LLID is not free at once. It stays quarantined, bound to its MAC
address and address table place, for ``SILENT_LIMIT`` further visits of the
sweep, and is then freed and its place released. An ONU that missed its
Deregistration therefore stops using the LLID, by its own grant timeout,
before the LLID can be given to another ONU. A REGISTER_REQ from the MAC of a
quarantined LLID re-registers it to the same LLID as in section 6.3, step 1.
The quarantine is held in the state word as registered 0, pending 0 and a
non-zero silent count, so a word written so by software is quarantined too.
Retirement leaves a count of 1, and the visit that finds the count at or
above ``SILENT_LIMIT`` releases the LLID. A REGISTER_ACK for a quarantined
LLID is dropped and counted in ``RX_DROPPED``. A release sends nothing and
counts nothing. The quarantine lasts at least ``SILENT_LIMIT`` x 512 x
``SWEEP_FRAMES`` frames (about 128 ms with the reset values), and software
must keep it longer than the ONUs' own grant timeout plus the time by which
a GATE is placed ahead, so that no ONU still holds a grant for the LLID when
it is freed.

A released LLID has its state word zeroed. Its address table place is cleared
if it still names the LLID. The Deregistration carries the MAC held at the
place that the state word names, or zero if that place does not name the
LLID.

6.5 Polling
-----------

While ``CTRL.poll_enable`` is 1, the poll sweep visits the LLIDs in index
order, one per two frames. Cleared and set again, the poll sweep goes on at
the next LLID, and a visit already under way may still be made. A registered
LLID with a non-zero poll interval is polled when its last grant started at
least 64 x interval TQ ago. A last start more than 2^26 TQ ahead of the
current time counts as old. A poll is not made while NF lies more than 2^26 TQ
ahead, nor while the LLID has a REPORT between acceptance and its residual
write.

A poll is sized from the stored residuals exactly as a REPORT is from its
queue reports (section 3.2), writes the new residuals back, and is sent as a
poll grant. The age is measured against the time at phase 2 of the frame that
reads the grant history. A poll whose slot B cannot be reserved skips the
LLID until the next round. A poll is cancelled by a REPORT of its LLID
accepted before its residual write-back, and by a write of its LLID's state
word or residuals in that time. Once the residuals are written back the poll
is committed, but it is still dropped, without a grant, when its LLID's
state word is written before its slot B (a retirement, a REGISTER_REQ from
its MAC, or a configuration write).

7 Resets
========

7.1 Core reset
--------------

``core_rst_n`` low clears the core and holds ``rx_ready`` and ``tx_valid``
low. The release passes a two-stage synchronizer. The core then clears all
six tables, one word per cycle in 512 cycles, before ``rx_ready`` can rise.
Configuration registers return to their reset values. Until the clear has
finished, every AHB access to a core register ends with an ERROR response.
The fabric side keeps running. After the clear ``STATUS.core_ready`` reads 1.

The clear ends at the ``core_clk`` edge that writes its last word, the
514th edge after the release with 512 LLIDs (4.47 us) and the 1,026th with
1,024 LLIDs (8.92 us). The end reaches the AHB side through a core register
and a two-stage ``fabric_clk`` synchronizer. The response to a core access
is therefore set by the rising ``fabric_clk`` edge at which its address
phase is sampled, counted from the end of the clear, as listed below. The
window is the same for both LLID counts.

======================  ==========================================
Address phase at edge   Response
======================  ==========================================
before the end, 1, 2    ERROR
3 or 4                  ERROR or OKAY, set by the phase of the two
                        clocks and by the synchronizer
5 and later             OKAY, with the usual wait states
======================  ==========================================

Edge 5 lies more than 80 ns after the end of the clear. ``STATUS.core_ready``
is taken from the same synchronized bit, so it reads 1 at exactly the edges
at which a core access ends with OKAY, and stays 1 until the next core reset.

7.2 Fabric reset
----------------

``fabric_rst_n`` is the AHB reset, released synchronously to ``fabric_clk``.
It clears the AHB slave and the fabric half of the bridge only. The core keeps
scheduling and keeps its registers. A transfer in the first cycle after the
release is answered. If the core half still holds an access started before the
reset, the new access waits (``cfg_hreadyout`` low) until the core half has
finished it and returned to idle, and its result is discarded.

8 Registers
===========

8.1 Access rules
----------------

Registers are 32 bits wide at word addresses. Only word transfers
(``cfg_hsize`` = 2) with ``cfg_haddr[1:0]`` = 0 are supported. Others end with
the two-cycle ERROR response and no wait state before it. BUSY transfers are
taken as IDLE and SEQ as NONSEQ.

``ID`` and ``STATUS`` are answered by the fabric side with no wait state, and
writes to them are ignored. In the first three ``fabric_clk`` cycles after a
fabric reset the synchronized core status is not yet known, so an access then
waits up to three cycles.

Every other address, listed or not, is in the core. Its access waits for the
bridge, about five wait states alone and seven or eight back to back. It ends
with ERROR when the core is seen in reset or clearing its tables before the
access is passed to it, or when the core is reset while the access waits,
unless the core has already made the access. Such an access may end OKAY, a
read with the word as it was before the reset, and the reset then clears what
it wrote. An unlisted core address reads 0 and ignores writes.

``cfg_hrdata`` is zero except in the last cycle of the data phase of a read
that ends with OKAY.

8.2 Register map
----------------

The registers are listed below. Counters are 32 bits, stop at all ones, and
are cleared by a write of any value; a counter written in the cycle of an
event reads that event. Interrupt status bits are cleared by writing 1; an
event in the same cycle wins. ``BOOK_START`` and ``BOOK_END`` may be written
while a booking is busy, and the order is then free. A new booking clears the
accepted and refused bits of ``BOOK_STATUS``. Bits outside a register's
fields read 0 and ignore writes. Write-only registers read 0.

=======  ================  ====  ============  =========================================
Offset   Name              Acc.  Reset         Fields
=======  ================  ====  ============  =========================================
0x000    ID                RO    0x4D50_0100   31:8 block and version, 7:0 revision
                                               (0x4D50_0101 on revision B, section 8.4)
0x004    STATUS            RO    --            0: core_ready
0x010    CTRL              RW    0x0000_0000   0: discovery_enable, 1: poll_enable,
                                               2: sweep_enable
0x014    GUARD             RW    0x0000_0040   15:0 guard time, TQ
0x018    LEAD              RW    0x0000_0400   15:0 lead, TQ
0x01C    ONU_MIN_LEAD      RW    0x0000_0100   15:0 minimum lead at the ONU, TQ
0x020    OVERHEAD_1G       RW    0x0040_2020   7:0 laser on, 15:8 laser off, 31:16 sync
0x024    OVERHEAD_10G      RW    0x0080_2020   7:0 laser on, 15:8 laser off, 31:16 sync
0x028    REPORT_TIME       RW    0x0000_052A   7:0 rate class 1G, 15:8 rate class 10G
0x02C    REG_LENGTH        RW    0x0000_0100   15:0 registration grant, TQ
0x030    DISC_PERIOD       RW    0x0010_0000   31:0 discovery period, TQ
0x034    DISC_LENGTH       RW    0x0000_0400   15:0 discovery GATE length, TQ
0x038    DISC_RTT          RW    0x0000_30D4   15:0 largest round-trip time, TQ
0x03C    SWEEP             RW    0x0007_0400   15:0 SWEEP_FRAMES, 18:16 SILENT_LIMIT
0x040    BOOK_START        RW    0             31:0 booking start, TQ
0x044    BOOK_END          RW    0             31:0 booking end, TQ
0x048    BOOK_CMD          WO    --            0: write 1 to request; ignored while busy
0x04C    BOOK_STATUS       RO    0             0: busy, 1: accepted, 2: refused
0x050    IND_SELECT        RW    0             8:0 index, 18:16 table
0x054    IND_CMD           WO    --            0: read, 1: write
0x058    IND_DATA_LO       RW    0             31:0 data bits 31:0
0x05C    IND_DATA_HI       RW    0             31:0 data bits 63:32
0x060    WINDOWS_USED      RO    0             5:0 valid entries in the window table
0x080    RX_REPORTS        RC    0             REPORTs whose grant was placed
0x084    RX_DROPPED        RC    0             receive descriptors dropped
0x088    GATES_SENT        RC    0             transmit descriptors handed over
0x08C    GATES_LATE        RC    0             descriptors dropped as late
0x090    GRANTS_REFUSED    RC    0             grants beyond the horizon
0x094    REG_REFUSED       RC    0             ONUs refused
0x098    REG_COMPLETED     RC    0             registrations acknowledged
0x09C    LLIDS_RETIRED     RC    0             LLIDs retired by sweep or refusal
0x0A0    DISC_SKIPPED      RC    0             discovery windows skipped
0x0A4    BOOK_REFUSED      RC    0             software bookings refused
0x0A8    POLLS_SENT        RC    0             poll grants placed
0x0C0    IRQ_STATUS        W1C   0             6:0 interrupt status, table below
                                               (bit 6 on revision B, section 8.4)
0x0C4    IRQ_ENABLE        RW    0             6:0 enables, same bits as IRQ_STATUS
                                               (bit 6 on revision B, section 8.4)
=======  ================  ====  ============  =========================================

The interrupt bits are listed below. Each is set by the same event as the
counter named beside it. Bit 6 exists only on revision B of the compact
derivative (section 8.4).

=====  ===============  =============================
Bit    Name             Set by the event counted in
=====  ===============  =============================
0      REG_REFUSED      ``REG_REFUSED``
1      BOOK_REFUSED     ``BOOK_REFUSED``
2      GRANT_REFUSED    ``GRANTS_REFUSED``
3      GATE_LATE        ``GATES_LATE``
4      LLID_RETIRED     ``LLIDS_RETIRED``
5      DISC_SKIPPED     ``DISC_SKIPPED``
6      REG_COMPLETED    ``REG_COMPLETED``, revision B
=====  ===============  =============================

``cfg_irq`` is high while any enabled status bit is set. It rises no later
than five ``fabric_clk`` cycles after the core cycle of the event. After a
write that leaves no enabled bit set, ``cfg_irq`` is low in the last cycle of
that write.

8.3 Indirect table access
-------------------------

``IND_SELECT`` names a table (0 ``u_reg_state``, 1 ``u_sla``, 2 ``u_queue_rpt``,
3 ``u_grant_hist``, 4 ``u_addr_way0``, 5 ``u_addr_way1``) and an index. A write
of 1 to ``IND_CMD`` reads the word into ``IND_DATA_HI`` and ``IND_DATA_LO``.
A write of 2 writes them to the word, whole. A 32-bit table uses
``IND_DATA_LO`` alone, and a read of it leaves ``IND_DATA_HI`` unchanged. A
write of 3 acts as a read. A write of 0 does nothing and ends OKAY with any
table. A read, a write or a 3 with table 6 or 7 ends with ERROR. The AHB
write to ``IND_CMD``
completes only when the access has been made. The address table is read only:
a write command to it ends with ERROR. Reads of the address table are made
between two jobs of the registration controller (section 9).

The words of the tables are as follows.

===============  =========  ==========================================
Table            Bits       Field
===============  =========  ==========================================
u_reg_state      31         registered
                 30         pending
                 29         rate class, 1 is 10G
                 28:26      silent count
                 25:10      round-trip time, TQ
                 9          address table way
                 8:0        address table index
u_sla            31:16      SLA window W, TQ
                 15:0       poll interval, units of 64 TQ, 0 is off
u_queue_rpt      63:0       residuals r0 (63:48) to r3 (15:0)
u_grant_hist     63:32      start of the last grant, OLT time
                 31:16      length of the last grant
                 15:0       low 16 bits of the last REPORT's arrival
u_addr_way0/1    63         valid
                 56:48      LLID
                 47:0       MAC address
===============  =========  ==========================================

8.4 Revisions of the compact derivative
---------------------------------------

The compact derivative, the same block in a smaller outline, exists in two
revisions. Revision A, like the frozen and post-ECO designs, has the register
map of release 1.0. Revision B is made from revision A by a change of the
metal masks alone. The revisions differ only as listed below.

======================  ===============================  ===================================
Item                    Revision A, frozen, post-ECO     Revision B
======================  ===============================  ===================================
``ID``                  0x4D50_0100                      0x4D50_0101
``IRQ_STATUS`` bit 6    reads 0, writes ignored          REG_COMPLETED, cleared by writing 1
``IRQ_ENABLE`` bit 6    reads 0, writes ignored          enable of REG_COMPLETED
``cfg_irq``             any enabled bit of 0 to 5        any enabled bit of 0 to 6
======================  ===============================  ===================================

On revision B, bit 6 of ``IRQ_STATUS`` is set in the core cycle in which a
REGISTER_ACK makes a pending LLID registered (section 6.3), which is the event
that ``REG_COMPLETED`` counts. It is cleared by a write of 1 like bits 0 to 5,
and an event in the cycle of the clearing write leaves it set. ``cfg_irq``
follows bit 6 with the same delay as the other bits, no later than five
``fabric_clk`` cycles after the event. Software therefore learns of a new
registration without polling the counter. The ports, their timing and every
other register are the same in both revisions.

8.5 The 1,024-LLID derivative
-----------------------------

The 1,024-LLID derivative is the same block with every LLID-indexed table
1,024 words deep, for ports that carry more LLIDs than ONUs. Its tables are
two 1024x32 SRAMs (``u_reg_state``, ``u_sla``) and four 1024x64 SRAMs
(``u_queue_rpt``, ``u_grant_hist``, ``u_addr_way0``, ``u_addr_way1``). It
differs from the 512-LLID designs only as listed below.

========================================  ==============================  =====================================
Item                                      512 LLIDs                       1,024 LLIDs
========================================  ==============================  =====================================
valid LLIDs                               0 to 511                        0 to 1,023
``ID``                                    0x4D50_0100 (0x4D50_0101 on     0x4D50_0200
                                          revision B)
``IND_SELECT`` index                      bits 8:0                        bits 9:0
``DISC_RTT``                              bits 15:0                       bits 14:0, bits 31:15 read 0
``u_reg_state`` round-trip time           bits 25:10, 16 bits             bits 25:11, 15 bits
``u_reg_state`` address table way         bit 9                           bit 10
``u_reg_state`` address table index       bits 8:0                        bits 9:0
address table LLID field                  bits 56:48                      bits 57:48
address table hashes                      9 bits (section 6.3)            10 bits, below
``SWEEP_FRAMES`` reset value              0x0400                          0x0200
round-trip time that does not fit         kept as its low 16 bits         message dropped, below
table clear after a core reset            512 cycles, 4.45 us             1,024 cycles, 8.90 us
silent sweep round at reset values        512 x 1,024 frames, 18.2 ms     1,024 x 512 frames, 18.2 ms
poll round                                1,024 frames, 35.6 us           2,048 frames, 71.2 us
========================================  ==============================  =====================================

With the 10-bit chunks c_k = M[10k+9:10k] for k = 0 to 3 and
c_4 = {2'b0, M[47:40]}, h0 is the XOR of all c_k and h1 is the XOR of
rotl10(c_k, k), where rotl10 rotates a 10-bit value left by k places. The
order of places, the bound of 16 moves and the search before any move are
those of section 6.3.

A REPORT or REGISTER_REQ whose round-trip time, ``arrival - timestamp``
modulo 2^32, is 32,768 TQ or more is dropped and counted in ``RX_DROPPED``.
It changes no table, takes no LLID or registration queue entry and sends
nothing. A REPORT so dropped is still an accepted REPORT of its LLID, so it
cancels a poll of that LLID in flight (section 6.5). A wrapped time would
place the ONU's burst over another's. The largest time kept, 32,767 TQ
(524 us), is 2.6 times the 12,500 TQ of 20 km that ``DISC_RTT`` holds after
reset. The GATE's start is the placed start less the 15-bit time.

The silent sweep and the quarantine keep their times at the reset values,
since ``SWEEP_FRAMES`` is halved where the round is twice as long. The
quarantine lasts ``SILENT_LIMIT`` x 1,024 x ``SWEEP_FRAMES`` frames. The poll
round and the free-LLID search visit twice as many words. Every other port,
register, field, timing and rule is the same in both designs.

8.6 Revision B of the 1,024-LLID derivative
-------------------------------------------

Revision B of the derivative changes the address table's search (section
6.3), so that an ONU whose first search ends at a mover with all its places
on the path, while a free place lies one or two moves away, is placed. A
search that fails, after 16 moves or at a mover whose four places
are all on the path, is made once more from the new MAC's places, with every
mover's places taken in the reverse order, (way 1, h1), (way 0, h1),
(way 1, h0), (way 0, h0), both for the first free place and for the first
place not already on the path. Only if the second search fails too is the
ONU refused as in step 3 of section 6.3. A failed search moves nothing and
takes no LLID, so the second search starts from the same table and takes
the same free LLID. The revisions differ only as listed below.

==================================  ==================================  ==================================
Item                                Revision A (``mpcp_dba_1024``)      Revision B (``mpcp_dba_1024_b``)
==================================  ==================================  ==================================
``ID``                              0x4D50_0200                         0x4D50_0201
hashes h0 and h1                    section 8.5                         the same, h1 may equal h0
search order of every mover         (way 0, h0), (way 1, h0),           the same in the first search,
                                    (way 0, h1), (way 1, h1)            reversed in the second
search after a failed search        none, the ONU is refused            one more, from the new MAC's
                                                                        places
``REG_REFUSED`` counts              a failed search                     a failed second search
longest registration job            149 cycles (1.30 us)                225 cycles (1.96 us)
longest ``rx_ready`` gap, full      152 cycles                          228 cycles (1.98 us)
registration queue
acceptance to REGISTER, queue full  761 cycles (6.6 us)                 1,141 cycles (9.9 us)
refusals, 1,000 random fills of     21 of 1,024,000 (0.0021%)           none
1,024 ONUs (plan, section 20.2)
==================================  ==================================  ==================================

A registration job is timed from its pop off the registration queue to the
pop of the next job, with the free-LLID search ending at its first read, the
transmit queue ready and no sweep visit between the jobs. Its longest case
is a search of 16 moves that places the ONU after 16 moves on revision A,
and on revision B a first search that fails after 16 moves followed by a
second that places the ONU after 16 moves. The second search adds 17 search
steps of four cycles, the restart cycle and one read at the free-LLID hint,
76 cycles in all. Each further word that the free-LLID search reads adds 8
cycles. With the four-entry registration queue full, ``rx_ready`` stays low
for at most one job rounded up to the next phase-0 cycle, and a
REGISTER_REQ accepted behind four queued ones is answered within five jobs
and 16 cycles. The table's contents differ from revision A's only after a
failed first search. Every other port, register, field, timing and rule is
the same in both revisions.

9 Ordering rules
================

Where two requests can meet on one address or resource, the outcome is given
below. The order is free only where the table says so.

========================================  ===========================================
Requests                                  Outcome
========================================  ===========================================
Silent sweep read-modify-write of an      The REPORT's write wins. The sweep's write
LLID against a REPORT's write of its      is cancelled and the LLID is visited again
state (silent count clear)                at the next round; it is not retired.
Poll read-modify-write of residuals       Cannot interleave: the sizer writes at
against the sizer's residual write        phase 0, the poll reads at phase 1 and
                                          writes at phase 3 of one frame. A poll is
                                          not started while its LLID has a REPORT
                                          in flight.
Poll read-modify-write against a          The poll is cancelled and the LLID is
configuration or registration write of    polled again at its next visit.
its residuals or registration state
REPORT read of registration state         A write at phase 0 is seen by a read at
against a registration or configuration   phase 1 of the same frame.
write of it
Slot A against slot B                     Each request sees NF and the window table
                                          as left by the one before it, in the order
                                          slot B, slot A, slot B.
Window insert against expiry              Passed windows are removed first, then the
                                          insert is made.
Two slot B requests at once               Fixed priority (section 4.1).
Configuration write of a setting          Takes effect for work that starts after the
(GUARD, LEAD, SLA word) against work      write has completed. Work already in flight
in flight                                 takes the old or the new value of each
                                          setting, never both.
Software read of the address table        Made between two jobs of the registration
against registration                      controller: it waits for the end of the job
                                          in progress, and is made before the next
                                          queued job starts.
Silent sweep visit against a              Made one after the other by the
registration job (request, acknowledge    registration controller, never
or relocation) of the same LLID           interleaved.
REPORT against a REGISTER_REQ from the    A REPORT that read the LLID as registered
same MAC                                  at E1 is granted, even if the REGISTER_REQ
                                          makes the LLID pending before the GATE is
                                          sent.
Configuration write of a grant history    The order is free.
word against the history write of a
grant for the same LLID
========================================  ===========================================
