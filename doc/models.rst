.. -----------------------------------------------------------------------------
.. models.rst : protocol models, their rules, runs and bench cases
.. -----------------------------------------------------------------------------

========================================
mpcp_dba Protocol Models
========================================

Two Murphi models check the protocol parts of ``mpcp_dba``. The registration
model (``model/registration.m``) holds the messages between ``reg_ctrl`` and
two ONUs, with the address table, the registration queue and the silent
sweep. The pipeline model (``model/pipeline.m``) holds the four-phase frame
cycle by cycle, with every table that a unit reads in one phase and writes in
a later one, and with the allocator's next-free loop and window table. Both
are checked by rumur, an explicit-state model checker, which explores every
reachable state at a small size where requests collide.

Each model stops at the first state that breaks a property and prints the
path to it. A message that a state does not expect stops the run as well,
because every pair of state and message is either handled by a stated rule or
written as an error. Cover points mark the cases the runs must reach, and a
cover point that is not reached fails the run.

``make model`` (or ``make -C model``) runs the three checks of section 4, and
``make -C model selftest`` runs each model with a planted fault and requires
the expected error. Both run outside CI, with the verifier compiled by
``cc -O2 -mcx16 -pthread`` and run on four threads, and each run is stopped
and failed after five minutes. The verifiers, their logs and full traces are
written to ``build/model``.

1 Registration model
====================

1.1 Structure
-------------

Two ONUs sit on their own downstream and upstream channels. A channel holds
frames in order and may lose any frame at any time. Time is counted in sweep
epochs. At each epoch the silent sweep visits every LLID, the quarantine
counts down, and each ONU counts its grant timeout. A frame still in flight
at an epoch must be delivered or lost within the next one, since a round trip
is far shorter than an epoch.

The OLT side follows the interface specification, sections 3.1 and 6:

- discovery GATE to both ONUs once in each epoch,
- REGISTER_REQ with the ONU's MAC address, looked up in the four places of the
  address table, with the relocation walk of section 6.3,
- REGISTER with the LLID, followed by the GATE for the REGISTER_ACK,
- REGISTER_ACK, which acknowledges or refuses,
- poll GATEs to registered LLIDs, answered by REPORTs,
- Deregistration sent by the silent sweep, and the quarantine after it,
- the registration queue in front of ``reg_ctrl``, which holds ``rx_ready``
  low when full.

The ONU side is the standard one. An ONU answers a discovery GATE when idle,
takes a REGISTER for its MAC while waiting for one, answers the GATE for its
LLID with a REGISTER_ACK (or a refusal) and then with REPORTs, and returns to
discovery on a Deregistration, on its grant timeout, or when no REGISTER
came within an epoch.

1.2 Sizes
---------

The sizes of the model are listed below beside those of the design.

==========================  ====================  ===========================
Item                        Model                 Design
==========================  ====================  ===========================
ONUs                        2 (MACs 3 and 0)      up to 512
MAC addresses in the table  4                     --
LLIDs                       3                     512
Address table               2 ways x 2 indexes    2 ways x 512 indexes
Relocation moves            2                     16
Registration queue          1 entry               4 entries
Frames in flight            2 down, 1 up per ONU  --
Silent limit                2 epochs              ``SILENT_LIMIT``
Quarantine                  2 epochs              ``SILENT_LIMIT`` rounds
ONU grant timeout           2 epochs              set by the ONU
==========================  ====================  ===========================

MACs 0, 1 and 2 hash to index 0 with both hashes, so they share two places
and refuse one another. MAC 3 has index 0 and index 1 and can be moved. MACs 1
and 2 belong to ONUs that have left the fibre. The model starts twice: once
with MAC 1 on LLID 2 in (way 1, index 0), which forces a relocation when both
ONUs register, and once with MACs 1 and 2 on LLIDs 1 and 2 filling index 0,
which refuses MAC 0 until the sweep has retired and released one of them.

1.3 Properties
--------------

The model holds the properties below. An invariant must hold in every reached
state, and a state with the liveness property must be reachable from every
reached state.

=============================================  =========  ==================================================
Property                                       Kind       Meaning
=============================================  =========  ==================================================
one place per MAC                              invariant  no MAC is in two places of the table
table place and LLID point at each other       invariant  a valid place names a used LLID whose state word
                                                          names that place, and the converse
one ONU per LLID                               invariant  two ONUs never hold the same LLID
a registered ONU holds its own LLID at the     invariant  the LLID of a registered ONU is pending,
OLT                                                       registered or quarantined, bound to its MAC
the OLT and the ONU name the same LLID         invariant  an LLID registered for a MAC is the one its ONU
                                                          holds
residual belongs to the LLID's owner           invariant  no LLID carries residuals of an earlier owner
every ONU can register                         liveness   both ONUs can reach registered, with the OLT
                                                          agreeing, from every state
registration descriptor accepted while         error      an accepted descriptor would be lost
``reg_ctrl`` is busy
deadlock                                       built in   every reached state has a step that changes it
=============================================  =========  ==================================================

Because frames are lost, the two views of a registration can differ until
the timers run. The invariants hold in every state, and agreement is shown as
the liveness property. Unexpected frames at the ONU and at ``reg_ctrl`` are
errors, and so is a REPORT from a free LLID.

1.4 Left out
------------

The model leaves out the timing within an epoch, the contents of the REGISTER
(sync time, rate class, RTT), ONU-initiated deregistration, software access
to the address table, and the order of the sweep within an epoch. ONU
reboots are represented by the grant timeout and by REGISTER_REQs from a MAC
that is still registered, both of which the model reaches. The hashes are
replaced by the fixed indexes above.

2 Pipeline model
================

2.1 Structure
-------------

The model steps one core clock edge at a time. Each edge is one rule for its
phase, and the environment chooses at each edge whether ``mpcp_time``
advances, which REPORT is accepted at phase 0, what ``reg_ctrl`` does at
phase 0, whether the poll sweep visits, and whether software books a window
or writes a residual. The time register advances at most once in two edges,
because a TQ (16 ns) is longer than a cycle (8.7 ns).

Every time is held as its offset from the allocator's copy of the current
time, modulo the time range, so the design's compares relative to the
current time become signed compares. A stored time that runs more than half
the range away from the current time reads wrongly, as it would in the
design.

The units and table accesses follow the design specification, sections 3 to
5, and the interface specification, sections 3, 4 and 6.5:

- REPORT path: accept at E0, ``u_reg_state`` read at E1, silent count cleared
  by the masked write at E3, residual write to ``u_queue_rpt`` and slot A load
  at E4, stage A at E5, stage B at E6, grant history write at E7,
- poll: grant history read at phase 0 and ``u_reg_state`` read at phase 2 of
  one frame, ``u_queue_rpt`` read at phase 1 and written back at phase 3 of the
  next, then a slot B request,
- silent sweep: ``u_reg_state`` read at phase 0, written at phase 0 of the
  next frame,
- ``reg_ctrl`` at phase 0: assignment, renewal (REGISTER sent again to a
  known MAC), acknowledge, refusal, with the residual and grant history clear
  in the phase-2 slots of the assignment frame and a registration request for
  slot B,
- slot B priority: registration, discovery, software booking, poll,
- allocator: candidate C, entry j, room and gap tests, the horizon, NF update
  at stage B, the NF raise and window expiry at every slot B,
- window table: sorted insert of discovery windows and software bookings,
  one entry kept for discovery.

2.2 Sizes
---------

Two LLIDs together with window bookings exceed the five-minute limit (an
earlier version had not finished after ten minutes and 39 million states), so
the model runs at two sizes, set by the constant ``SIZE``. Size 1 has two
LLIDs and no window bookings, and checks the read-modify-write races across
LLIDs. Size 2 has one LLID with discovery
windows and software bookings, and checks placement. Placement uses only the
length and time of a request, not its LLID, and the races do not depend on
the window contents, so the two sizes together cover the design's rules. The
scaled values are listed below.

==========================  ===============  ===============  ================
Item                        Size 1           Size 2           Design
==========================  ===============  ===============  ================
LLIDs                       2                1                512
Window entries              2, unused        2                12
Time range                  32               32               2^32 TQ
Horizon                     8                8                2^26 TQ
``GUARD``                   1                1                64 TQ
``LEAD``                    1                1                1,024 TQ
Grant length                1 or 2           1 or 2           O + R + G
Discovery window            --               2                1,024 + 12,500
Software booking            --               2, at 1 to 8     any
Silent limit                2 visits         2 visits         ``SILENT_LIMIT``
==========================  ===============  ===============  ================

The horizon plus a guard and the longest burst stays below half the time
range, as in the design. A REPORT carries either an empty queue or a backlog
of twice the SLA window, so the residual is 0 or one window.

2.3 Properties
--------------

The model holds the properties below. They are checked at every edge, and at
stage B for each placed grant or window.

=================================================  =========  ==================================================
Property                                           Kind       Meaning
=================================================  =========  ==================================================
interval starts in the past                        assert     a placed start lies at or after the current time
interval overlaps an earlier burst plus guard      assert     each burst starts at least ``GUARD`` after the
                                                              end of the previous one (order and overlap)
interval overlaps a reserved window plus guard     assert     no burst or window comes within ``GUARD`` of a
                                                              window in the table
window expired while a burst could still reach     assert     a removed window's end plus ``GUARD`` is at or
its guard                                                     before the current time plus ``LEAD``
passed window left in the table                    assert     no window stays after its end
grant issued to an LLID that has changed owner     assert     no grant is placed for an earlier owner
poll grant for an LLID that is not registered      assert     ownership of polls
registration grant for an LLID that is not         assert     ownership of registration grants
pending
REPORT grant for a free LLID                       assert     ownership of REPORT grants
grant history of a reassigned LLID written for     assert     no grant history of an earlier owner survives the
its old owner                                                 clear
poll committed on a superseded residual            assert     a poll writes back and grants only from the latest
                                                              residual (no residual lost, no double grant)
sweep overwrote a newer ingest write               assert     the sweep never undoes a REPORT's silent count
                                                              clear
next-free stays within the horizon                 invariant  NF is at most a frame behind the current time and
                                                              at most horizon plus guard ahead
windows are sorted and disjoint                    invariant  the table order and the guard between windows
every slot B request is served                     liveness   no request waits for slot B for ever (deadlock)
deadlock                                           built in   every reached state has a step that changes it
=================================================  =========  ==================================================

2.4 Left out
------------

The model leaves out the contents of ``u_sla`` (a fixed SLA window of one
unit) and of ``u_grant_hist``, whose accesses are kept but whose poll interval
test is replaced by a free choice at each visit, which covers every interval.
It leaves out the four queues of a REPORT (one queue is kept), the 16-bit
length saturation, the RTT, the transmit queue and its credits (``tx_ready``
is always high), the late drop in ``gate_build``, the configuration bridge,
and the address table. Software books one window at a time, and the
discovery timer does not fire while a booking waits, since the discovery
period is far longer than a frame.

3 Rules settled by the models
=============================

Each rule below was needed for a model to pass, or was confirmed by a planted
fault that breaks it. The faults are listed in section 4.2.

.. list-table::
   :header-rows: 1
   :widths: 6 64 30

   * - Rule
     - Statement
     - Source
   * - M-1
     - A REGISTER_REQ from a MAC found in the address table is answered with
       the LLID that the MAC holds, whether that LLID is pending, registered or
       quarantined. The LLID becomes pending with a silent count of 0 and keeps
       its residuals. A second REGISTER for the same LLID is therefore harmless
       to an ONU that has already taken the first.
     - Interface Specification, 6.3 step 1
   * - M-2
     - The relocation path is searched before any occupant moves, and the
       moves are made from the free end of the path back to the new MAC's
       place. Every occupant holds exactly one place at all times, and a
       refused REGISTER_REQ leaves the table as it was.
     - DR-5, fault ``reg-forward-relocation``
   * - M-3
     - A REGISTER_REQ refused for want of a place or of a free LLID is answered
       with nothing. No refusal form of REGISTER is sent, and the ONU retries
       in a later discovery window.
     - Interface Specification, 6.3 step 3
   * - M-4
     - A retired LLID stays bound to its MAC and place for a quarantine
       longer than the ONU's grant timeout plus the delivery time of a GATE
       placed before the retirement. A REGISTER_REQ from that MAC during the
       quarantine takes the LLID back. The model passes with a quarantine equal
       to the ONU timeout, counted from the retirement, and fails one epoch
       shorter.
     - faults ``reg-no-quarantine``, ``reg-short-quarantine``
   * - M-5
     - A REGISTER_ACK that refuses a pending LLID retires it into quarantine
       and sends a Deregistration, instead of freeing it. A refusal can be
       older than a later REGISTER for the same MAC that the ONU has accepted.
     - fault ``reg-refusal-frees``
   * - M-6
     - A REPORT from an LLID that is pending or quarantined is dropped and
       counted and changes no state. It arrives when a REPORT was in flight
       at the retirement, or when the ONU took a GATE of a repeated REGISTER
       as an ordinary grant because its REGISTER_ACK was lost.
     - Interface Specification, 3.2
   * - M-7
     - ``rx_ready`` is high only while the registration queue has a free
       entry, so no registration descriptor is lost while ``reg_ctrl`` is busy.
     - R2-4, fault ``reg-no-queue``
   * - M-8
     - An assigned LLID's residual and grant history words are cleared in the
       phase-2 slots of the assignment frame, before its first grant.
     - DR-14, fault ``reg-no-clear``
   * - M-9
     - Entry j is the first window whose end plus ``GUARD`` is after C. The room
       test counts only for entry j.
     - DR-4, R2-1, faults ``pipe-end-before-guard``, ``pipe-room-every-entry``
   * - M-10
     - A software booking is refused when it starts before C, that is before NF
       taken after this slot B's raise. NF alone can lag the current time by
       up to a frame.
     - fault ``pipe-booking-next-free``
   * - M-11
     - ``LEAD`` must not be set below ``GUARD``. A window is removed once its
       end has passed, and with a smaller lead a burst could then be placed
       within the guard after it.
     - fault ``pipe-lead-below-guard``
   * - M-12
     - A grant that would end more than the horizon after the current time is
       refused and NF keeps its value.
     - R2-6, fault ``pipe-no-horizon``
   * - M-13
     - A poll is cancelled by a write of its residuals between its read and its
       write-back, and by a REPORT of its LLID accepted at the edge that opens
       its residual frame.
     - DR-3, faults ``pipe-poll-after-write``, ``pipe-poll-beside-report``
   * - M-14
     - The silent sweep's write is cancelled by the ingest's masked write of the
       same LLID between the sweep's read and its write.
     - DR-3, fault ``pipe-sweep-over-ingest``
   * - M-15
     - A poll whose request has not yet been placed is dropped when its LLID's
       state word is rewritten by retirement, refusal, assignment or renewal,
       also after its residual write-back.
     - fault ``pipe-poll-after-retire``
   * - M-16
     - A REPORT whose E1 read found its LLID registered is granted, even when a
       REGISTER_REQ from the same MAC makes the LLID pending before E6. The
       ONU ignores that GATE, and no other ONU can hold the LLID.
     - pipeline model, size 1
   * - M-17
     - At most one registration descriptor is in flight, and a refused
       discovery window waits for the next discovery period, so a software
       booking waits at most one frame for slot B and no stored time goes
       stale.
     - Interface Specification, 4.1 and 6.2

Four of these rules were first found to differ from the interface
specification and are now part of it: M-5 (a refusing REGISTER_ACK retires
the LLID, section 6.3), M-11 (``LEAD`` at or above ``GUARD``, section 4.2),
M-15 (a written-back poll is dropped when its LLID's state changes before its
slot B, section 6.5) and M-16 (a REPORT that read the LLID as registered is
granted, section 9).

4 Runs
======

4.1 Checks
----------

The checks were run with Rumur v2025.02.02-1 on four threads. The results of
the run recorded here are listed below. Run times are wall times on a shared
machine and vary by about a factor of two.

======================  ====  ===========  ============  ==========  ========
Check                   Size  States       Rules fired   Time, s     Result
======================  ====  ===========  ============  ==========  ========
``registration``        --    5,804,014    22,808,779    110         pass
``pipeline-llids``      1     2,644,232    20,218,520    53          pass
``pipeline-windows``    2     2,527,822    15,975,306    63          pass
======================  ====  ===========  ============  ==========  ========

Every cover point was reached, among them a relocation, both kinds of
refusal, REGISTER_REQs from pending, registered and quarantined MACs, a
refusal ACK, REPORTs from pending and quarantined LLIDs, a full registration
queue while ``reg_ctrl`` was busy, bursts placed before a window, in the gap
between two windows and past two windows, refusals at the horizon, window
expiry, the NF raise, sweep writes cancelled by the ingest, polls cancelled by
a clear and by a REPORT, and polls dropped on a state change.

4.2 Self-test
-------------

Each planted fault is set by a constant (``BUG``, ``QUARANTINE`` or
``GUARD``) in a copy of the model. ``make -C model selftest`` requires each
copy to stop with the error listed below, and fails otherwise.

===========================  =======================  ========================================================
Fault                        Setting                  Error found
===========================  =======================  ========================================================
``reg-forward-relocation``   ``BUG`` 1                table place and LLID point at each other
``reg-no-quarantine``        ``BUG`` 2                a registered ONU holds its own LLID at the OLT
``reg-no-queue``             ``BUG`` 3                registration descriptor accepted while reg_ctrl is busy
``reg-no-clear``             ``BUG`` 4                residual belongs to the LLID's owner
``reg-refusal-frees``        ``BUG`` 5                a registered ONU holds its own LLID at the OLT
``reg-short-quarantine``     ``QUARANTINE`` 1         a registered ONU holds its own LLID at the OLT
``pipe-end-before-guard``    ``SIZE`` 2, ``BUG`` 1    interval overlaps a reserved window plus guard
``pipe-room-every-entry``    ``SIZE`` 2, ``BUG`` 5    interval overlaps a reserved window plus guard
``pipe-booking-next-free``   ``SIZE`` 2, ``BUG`` 7    interval starts in the past
``pipe-lead-below-guard``    ``SIZE`` 2, ``GUARD`` 2  window expired while a burst could still reach its guard
``pipe-poll-after-write``    ``SIZE`` 1, ``BUG`` 2    poll committed on a superseded residual
``pipe-poll-beside-report``  ``SIZE`` 1, ``BUG`` 8    poll committed on a superseded residual
``pipe-no-horizon``          ``SIZE`` 1, ``BUG`` 3    next-free stays within the horizon
``pipe-sweep-over-ingest``   ``SIZE`` 1, ``BUG`` 4    sweep overwrote a newer ingest write
``pipe-poll-after-retire``   ``SIZE`` 1, ``BUG`` 6    poll grant for an LLID that is not registered
===========================  =======================  ========================================================

``pipe-lead-below-guard`` does not always stop on its listed error. In two of
three self-test runs on one or two threads made with revision B's model, it
stopped on a write of an out-of-range value into ``last_finish`` (rule
"phase 3 edge") before the state search reached the listed invariant, so
``make -C model selftest`` failed on it. Both errors come from the planted
guard. The expected error is left as it is and the self-test's failure is
a known miss.

5 Counterexamples
=================

The traces below are shortened to the steps that matter. The full traces are
written by the self-test to ``build/model/<fault>.log``. In the pipeline
traces times are offsets from the current time in model units (one unit
stands for ``GUARD``), and E0 is the acceptance edge of the REPORT concerned.

5.1 Registration
----------------

**reg-forward-relocation.** MACs 1 and 2 hold index 0 on LLIDs 1 and 2.
ONU MAC 0, whose four places are all at index 0, sends a REGISTER_REQ.

1. The walk puts MAC 0 in MAC 1's place and MAC 1 in MAC 2's place, and
   stops at the limit of two moves with MAC 2 left over.
2. The REGISTER_REQ is refused, but MAC 2 has lost its place while LLID 2 is
   still registered and names it, and LLID 0 stands in a place although its
   state word is free.

**reg-no-quarantine.** ONU MAC 0 holds LLID 0.

1. A poll GATE reaches the ONU, but its REPORT is still upstream at the
   second epoch boundary, so the sweep retires LLID 0.
2. Without quarantine LLID 0 is free at once while the ONU is registered on
   it, and the next REGISTER_REQ from another MAC would take it.

**reg-no-queue.** Both ONUs answer one discovery GATE.

1. The REGISTER_REQ of ONU MAC 3 is accepted and ``reg_ctrl`` starts on it.
2. The REGISTER_REQ of ONU MAC 0 is accepted in a later slot while
   ``reg_ctrl`` is busy, and with no queue it is lost.

**reg-no-clear.** ONU MAC 3 registers on LLID 0 and a REPORT leaves a
residual. Its REPORTs stop, the sweep retires LLID 0, and the quarantine
ends. ONU MAC 0 then registers and is given LLID 0, which still holds MAC 3's
residual.

**reg-refusal-frees.** ONU MAC 0 sends a REGISTER_REQ that stays in flight
across an epoch, so the ONU times out and sends a second one.

1. ``reg_ctrl`` answers the first: LLID 0 is pending, REGISTER and GATE go out.
2. The ONU refuses LLID 0 and returns to discovery. The second REGISTER_REQ is
   already queued ahead of the refusal.
3. ``reg_ctrl`` answers the second REGISTER_REQ with LLID 0 again. The ONU,
   waiting after a third discovery GATE, takes it and acknowledges.
4. ``reg_ctrl`` then processes the refusal and frees LLID 0, while the ONU is
   registered on it. The acknowledge that follows is dropped.

**reg-short-quarantine.** ONU MAC 0 holds LLID 0. Its REPORT is lost and the
sweep retires LLID 0, but a poll GATE placed before the retirement is still
queued ahead of the Deregistration. The ONU takes the GATE and restarts its
grant timeout. With a quarantine of one epoch LLID 0 is free at the next
epoch while the ONU is still registered on it.

Four cases found while the model was written were settled by rules rather
than planted faults:

- a REGISTER from an earlier REGISTER_REQ reached the ONU after it had sent a
  second one and taken the first answer (M-1),
- a REPORT from a poll GATE placed before the retirement reached the OLT after
  it (M-6),
- an ONU whose REGISTER_ACK was lost answered the GATE of a repeated REGISTER
  with a REPORT while its LLID was pending (M-6),
- a Deregistration from the sweep reached an ONU that was waiting for the
  GATE of a repeated REGISTER, and the ONU returned to discovery.

5.2 Pipeline
------------

**pipe-end-before-guard.** Software books [1, 3) with the line idle, and the
window is inserted at the next slot B. Time advances to make it [-1, 1). A
registration grant of length 1 then has C = 1. With the end compared alone
(R2-1), no window ends after C, and the burst is placed at 1, directly at the
window's end with no guard.

**pipe-room-every-entry.** Software books [2, 4), and a discovery window of
length 2 is placed after it at [5, 7). A registration grant of length 1 then
has C = 1. The room before the first window fails, its gap to the second (1) is less than L + 2 guards (3), but the
room before the second window passes. The room test of the rule before DR-4
places the burst at 1, ending at the first window's start with no guard. The
burst must start at 8.

**pipe-booking-next-free.** Software books [1, 3) at phase 1, and time
advances at that edge and again at stage A. At stage A the booking starts at 0
and NF, raised at the last phase 0, is also 0, so the booking is not before NF
and is accepted, although it lies before C = 1. At stage B it starts in the
past.

**pipe-lead-below-guard.** With ``GUARD`` 2 and ``LEAD`` 1 a window ending at
0 is removed at slot B, while C = 1 lies within its guard. The next burst can
start at 1.

**pipe-poll-after-write.** LLID 1 is registered. A poll reads its residual at
phase 1, software writes the residual at phase 2, and without the cancel the
poll writes back its own value at phase 3 over the software write.

**pipe-poll-beside-report.** LLID 0 is registered and its poll reads the state
word in frame k. At the edge that opens frame k+1 a REPORT of LLID 0 is
accepted. The poll reads the old residual at phase 1 and commits at phase 3,
granting data that the REPORT also reports, whose residual write follows at
E4.

**pipe-no-horizon.** With time standing still, a registration grant, a REPORT
grant and further grants advance NF to 3, 5, 7 and 10, beyond the horizon of 8
plus a guard. Past half the time range NF would read as past and the raise
would set it back over issued bursts.

**pipe-sweep-over-ingest.** LLID 0 is registered with a silent count of 0. The
sweep reads the word at the same edge as a REPORT of LLID 0 is accepted. The
ingest clears the count at E3, and without the cancel the sweep writes 1 at
the next phase 0, undoing the clear.

**pipe-poll-after-retire.** LLID 1 is assigned and acknowledged. A poll of
LLID 1 reads the state word at phase 2 of frame k. At phase 0 of frame k+1,
the edge at which the poll moves on to its residual read, a REGISTER_REQ from
LLID 1's MAC makes the LLID pending again, and its registration request takes
slot B in that frame. Without the drop the poll writes back at phase 3, is
loaded into slot B in frame k+2, and its grant is placed at phase 0 of frame
k+3 for an LLID that is not registered. An earlier run of the same fault
reached the same end through the silent sweep, which retired the LLID at
phase 0 of frame k+2 after the poll's write-back.

A first version of the pipeline model found one more case, settled as M-16:
a REPORT of LLID 0 passed its E1 read while registered, a renewal made LLID 0
pending at E4, and the REPORT's grant was placed at E6.

6 Bench test cases
==================

Each counterexample above becomes a directed test of the top-level testbench.
The cases are listed below with the LLIDs, times and order they need and the
outcome they must check. Times are in TQ with the reset values (``GUARD`` 64,
``LEAD`` 1,024), and t is ``mpcp_time``. MACs that share a hash index are
built from the hash definition of the interface specification, section 6.3:
A = 0x0000_0000_0005, B = 0x0000_0003_FFFA and C = 0x0000_07FC_01FA all have
both hashes equal to 5, and D = 0x0000_0000_0204 has hashes 5 and 6.

.. list-table::
   :header-rows: 1
   :widths: 8 18 46 28

   * - Case
     - From
     - Stimulus and order
     - Expected
   * - T-1
     - ``reg-forward-relocation``
     - Register A and B (LLIDs 0 and 1, both at index 5). Send a
       REGISTER_REQ from C.
     - C refused: no descriptor, ``REG_REFUSED`` +1. Address table and the
       place fields of LLIDs 0 and 1 read back unchanged.
   * - T-2
     - ``reg-forward-relocation``, relocation
     - Register D (LLID 0, placed at way 0, index 5), then A (LLID 1, way 1,
       index 5). Send a REGISTER_REQ from B.
     - B registered on LLID 2 at way 0, index 5. D moved to index 6, and the
       place field of LLID 0 names it.
   * - T-3
     - ``reg-no-quarantine``, ``reg-short-quarantine``
     - Register ONU A on LLID 0, then stop its REPORTs until the sweep retires
       LLID 0; drop the Deregistration. Register B during the quarantine.
       Then send a REGISTER_REQ from A during the quarantine.
     - B gets LLID 1, never 0. A gets LLID 0 back with the same residuals.
       Without A's request, LLID 0 is released after ``SILENT_LIMIT`` further
       visits and only then given to a new MAC.
   * - T-4
     - ``reg-no-queue``
     - While ``reg_ctrl`` relocates (as in T-2), offer six REGISTER_REQ and
       REGISTER_ACK descriptors back to back.
     - ``rx_ready`` low while the queue holds four. Every REGISTER_REQ gets its
       REGISTER, every acknowledge is counted.
   * - T-5
     - ``reg-no-clear``
     - ONU A on LLID 0 reports 500 TQ in queue 0 with an SLA window of 200.
       Retire LLID 0, let the quarantine end, register B, which takes LLID 0.
     - ``u_queue_rpt`` and ``u_grant_hist`` of LLID 0 read 0 after the
       assignment. The first poll of LLID 0 has length O + R.
   * - T-6
     - ``reg-refusal-frees``
     - Receive REGISTER_REQ(A), REGISTER_REQ(A), REGISTER_ACK(LLID 0,
       refuse), REGISTER_ACK(LLID 0, acknowledge), in that order. Then
       REGISTER_REQ(B).
     - Two REGISTERs for LLID 0. After the refusal LLID 0 is quarantined and a
       Deregistration for A is sent; the acknowledge is dropped
       (``RX_DROPPED`` +1). B gets LLID 1, not 0.
   * - T-7
     - M-1 and M-6
     - ONU A registered on LLID 0 sends a REGISTER_REQ, then a REPORT of
       LLID 0, then a second REGISTER_REQ, then REGISTER_ACK(LLID 0).
     - Both requests answered with LLID 0. The REPORT is dropped
       (``RX_DROPPED`` +1) with no GATE. LLID 0 registered after the
       acknowledge, ``REG_COMPLETED`` +1.
   * - T-8
     - M-6
     - Poll LLID 0 at its last visit before retirement and deliver its REPORT
       after the retiring visit.
     - REPORT dropped and counted, no GATE, LLID 0 stays quarantined.
   * - T-9
     - ``pipe-end-before-guard``
     - Book [20,000, 30,000). With the line idle, accept a REPORT of a
       registered LLID when t(E3) = 28,976 + d, for each d from 0 to 63, so
       that C = 30,000 + d.
     - Each GATE starts at 30,064 or later.
   * - T-10
     - ``pipe-room-every-entry``
     - Book [T + 64, T + 300) and [T + 364, T + 600). With the line idle,
       accept a REPORT with empty queues at 1G (L = O + R = 170) when
       t(E3) = T - 1,024, so that C = T.
     - The grant starts at T + 664. The same test with the values of DR-4
       (windows [1,000, 1,100) and [1,100, 1,600), C = 992, L = 50,
       ``GUARD`` 4) starts at 1,604.
   * - T-11
     - ``pipe-booking-next-free``
     - With the line idle, book [s, s + 500) with s from t + 1,018 to
       t + 1,023 at the booking command, one booking each, so that the start
       lies between the unraised NF and C.
     - Every booking refused, ``BOOK_REFUSED`` +1 each, no window inserted.
   * - T-12
     - ``pipe-lead-below-guard``
     - Write ``GUARD`` 2,048 and ``LEAD`` 1,024. Book [T, T + 1,000), then
       place a REPORT grant with t(E3) = T + 1,001.
     - If M-11 is kept as a software rule, the test checks that the
       specification states it. If the design enforces it, the grant starts
       at T + 3,048 or later.
   * - T-13
     - ``pipe-poll-after-write``
     - LLID 7 registered with residual 500 in queue 0 and a due poll. Write
       its ``u_queue_rpt`` word by indirect access so that the write lands in
       the poll's residual frame. Also as an assertion on every poll.
     - The poll is cancelled: no poll GATE at that visit, and the word holds
       the software value.
   * - T-14
     - ``pipe-poll-beside-report``
     - LLID 3 registered with residual 300, SLA window 100, poll due. Accept a
       REPORT of LLID 3 at the phase-0 edge that opens the poll's residual
       frame.
     - No poll GATE at that visit. The REPORT's GATE and residuals are those
       of the REPORT alone.
   * - T-15
     - ``pipe-no-horizon``
     - Hold ``mpcp_time``. Send about 1,100 REPORTs of one LLID with an SLA
       window of 65,535 and four reports of 65,535 TQ, so that each grant is
       65,535 TQ long.
     - Grants ending beyond t + 2^26 refused (``GRANTS_REFUSED``, interrupt
       GRANT_REFUSED). NF never beyond t + 2^26 + 65,535 + 64. No poll while
       NF is beyond the horizon.
   * - T-16
     - ``pipe-sweep-over-ingest``
     - ``SWEEP_FRAMES`` 2. LLID 9 registered with silent count
       ``SILENT_LIMIT`` - 1. Accept a REPORT of LLID 9 at each phase-0 edge
       from two frames before to two frames after the sweep's read of LLID 9,
       one run each.
     - LLID 9 is not retired (``LLIDS_RETIRED`` unchanged), its silent count
       reads 0.
   * - T-17
     - ``pipe-poll-after-retire``
     - ``SWEEP_FRAMES`` 2. LLID 5 registered with silent count
       ``SILENT_LIMIT`` - 1 and a due poll. Place the poll's visit at each
       frame offset from the sweep's retiring visit of LLID 5, one run each.
       Repeat with a REGISTER_REQ from LLID 5's MAC in place of the
       retirement.
     - No poll GATE for LLID 5 after the retirement or the REGISTER_REQ. One
       Deregistration, or one Registration descriptor.
   * - T-18
     - M-16
     - Accept a REPORT of LLID 2 and, one frame later, have a REGISTER_REQ from
       LLID 2's MAC processed.
     - The REPORT's GATE is sent, then the REGISTER for LLID 2.

7 Revision B registration model
===============================

7.1 Structure
-------------

Revision B of the 1,024-LLID derivative has its own registration model,
``model/registration_b.m``. The released model stays as revision A's model.
The new model is the released registration model with revision B's address
table search. A search that ends at the move bound, or at a mover whose places
are all on the path, is made once more from the new MAC. The second search
takes every mover's places in the reverse order, (way 1, h1), (way 0, h1),
(way 1, h0), (way 0, h0), both for the first free place and for the first
place not on the path. It starts from the new MAC's own hashes, which are held
for the restart. Each search finds its whole path before anything moves. A
failed search therefore leaves the table and the LLIDs as they were, and only
the search that succeeds moves occupants, from the free end of its path. The
ONU is refused when both searches fail. The lookup, the first search, the
channels, the ONUs, the registration queue, the silent sweep and the
quarantine are those of the released model. Both searches together are one
step of ``reg_ctrl``, as the single search is in the released model.

7.2 Size and hashes
-------------------

The model is run at the smallest size at which the first search ends without
a place and the second search places the ONU. A new MAC with four distinct
places reaches a dead end only when four other MACs hold them, which gives
five MACs and five LLIDs. A new MAC with h0 = h1 has two places, but with four
MACs in all its second search fails whenever its first does. The free place
that the second search reaches must lie at an index that no mover of the
first search has, so three indexes are needed, and five MACs on two indexes
do not reach the case. A bound of one or two moves reaches only the dead end at the
bound. Three moves is the smallest bound at which the first search also ends
at a closed mover, which is where every refusal of the refusal-rate run ended.
The model is therefore run with a bound of three. The sizes are listed below
beside those of the design.

==========================  =====================  ===========================
Item                        Model                  Design
==========================  =====================  ===========================
ONUs                        2 (MACs 0 and 4)       up to 1,024
MAC addresses in the table  5                      --
LLIDs                       5                      1,024
Address table               2 ways x 3 indexes     2 ways x 1,024 indexes
Relocation moves            3 in each search       16 in each search
Registration queue          1 entry                4 entries
Frames in flight            2 down, 1 up per ONU   --
Silent limit                2 epochs               ``SILENT_LIMIT``
Quarantine                  2 epochs               ``SILENT_LIMIT`` rounds
ONU grant timeout           2 epochs               set by the ONU
==========================  =====================  ===========================

The hashes are fixed indexes, listed below. MAC 1 has h0 = h1 and so has two
places only. No MAC other than MAC 4 reaches index 2, so a search that reaches
MAC 4 always finds a free place there.

=====  ====  ====  ==================================================
MAC    h0    h1    Role
=====  ====  ====  ==================================================
0      0     1     ONU on port 0, the new MAC of the dead end
1      0     0     departed ONU
2      0     1     departed ONU
3      1     0     departed ONU
4      1     2     ONU on port 1, with an entry from an earlier
                   registration that its ONU has dropped
=====  ====  ====  ==================================================

The model has three start states. Each fills the four places of MAC 0 with
MACs 1 to 4, whose LLIDs are quarantined in their last epoch. The places and
the two searches of MAC 0's first REGISTER_REQ are listed below, with the LLID
of each entry in parentheses.

=====  ===========  ===========  ===========  ===========  ==========================  ==========================
Start  Way 0,       Way 1,       Way 0,       Way 1,       First search                Second search
       index 0      index 0      index 1      index 1
=====  ===========  ===========  ===========  ===========  ==========================  ==========================
1      MAC 1 (2)    MAC 3 (4)    MAC 2 (3)    MAC 4 (1)    move bound, after MACs 1,   MAC 4 moved to way 1,
                                                           3 and 2                     index 2, MAC 0 placed at
                                                                                       way 1, index 1
2      MAC 2 (3)    MAC 1 (2)    MAC 3 (4)    MAC 4 (1)    closed mover, MAC 1 with    as in start 1
                                                           both places on the path
3      MAC 2 (3)    MAC 1 (2)    MAC 4 (1)    MAC 3 (4)    closed mover, MAC 1         move bound, after MACs 3,
                                                                                       1 and 2, ONU refused
=====  ===========  ===========  ===========  ===========  ==========================  ==========================

The entries are released at the first epoch, and MAC 4's entry holds LLID 1,
the LLID that its ONU takes again after a release. A first version, with the
entries registered one epoch before retirement and MAC 4 on LLID 4, reached
21,074,181 states in 692 s on two threads. A dead end arises only while the
start entries fill MAC 0's places, and a longer stay brings back only the same
tables, so the shorter start loses no search.

7.3 Properties
--------------

The model holds every invariant and the liveness property of the released
registration model, among them that a table place and its LLID point at each
other, that a registered ONU holds its own LLID at the OLT, and that no MAC is
held in two places. It adds the checks below. The cover points must be
reached, or the run fails.

============================================================  =========  ========================================
Check                                                         Kind       Meaning
============================================================  =========  ========================================
a MAC's next REGISTER_REQ finds it with its LLID              assert     at every REGISTER_REQ whose MAC is held
                                                                         anywhere in the table, the lookup of its
                                                                         four places finds that entry
second search after a dead end                                cover      a first search ends without a place
first search ends at the move bound, second places the ONU    cover      start 1
first search ends at a closed mover, second places the ONU    cover      start 2
REGISTER_REQ finds a MAC placed by the second search          cover      the lookup after a second-search
                                                                         placement
refused for lack of a place                                   cover      both searches fail (start 3)
============================================================  =========  ========================================

The invariant on the table place and its LLID is checked ahead of the one on
a MAC held twice, so that a fault that breaks both is always named by the
first.

7.4 Run
-------

The run below was made by ``make -C model`` with Rumur v2025.02.02-1 on two
threads (``THREADS=2``), with the released checks in the same run for
comparison. The Makefile runs four threads. Run times are wall times on a
shared machine.

======================  ===========  ============  ==========  ========
Check                   States       Rules fired   Time, s     Result
======================  ===========  ============  ==========  ========
``registration``        5,804,014    22,808,779    147         pass
``registration-b``      4,943,551    19,434,934    153         pass
``pipeline-llids``      2,644,232    20,218,520    70          pass
``pipeline-windows``    2,527,822    15,975,306    72          pass
======================  ===========  ============  ==========  ========

About 45 s of the 153 s of ``registration-b`` are the liveness check after
the state search. Every cover point was reached. The run is well inside the
five-minute limit, so nothing is cut.

7.5 Planted faults
------------------

Each fault is set by ``BUG`` in a copy of the model. Two of them break no
property, because the refused ONU registers once the entries are released, so
their runs must instead end with a named cover point not reached. ``make -C
model selftest`` requires each run to stop as listed below.

===========================  ==========  =====================================================================
Fault                        Setting     Error found
===========================  ==========  =====================================================================
``regb-restart-queue-head``  ``BUG`` 1   a MAC's next REGISTER_REQ finds it with its LLID
``regb-restart-same-order``  ``BUG`` 2   cover "first search ends at the move bound, second places the ONU"
                                         not hit
``regb-no-second-search``    ``BUG`` 3   cover "second search after a dead end" not hit
``regb-move-during-walk``    ``BUG`` 4   table place and LLID point at each other
===========================  ==========  =====================================================================

**regb-restart-queue-head.** The second search reloads its mover from the
queue head. In start 2 both ONUs answer a discovery GATE. ``reg_ctrl`` takes
MAC 0's REGISTER_REQ, and MAC 4's is queued behind it. The first search ends
at the closed MAC 1, and the second starts from MAC 4's hashes, finds way 1,
index 2 free and writes MAC 0 there with LLID 0. MAC 0's ONU takes the
REGISTER, its GATE is lost, and the ONU times out. Its next REGISTER_REQ looks
in its own four places and misses the entry, so it would take a second LLID.
The run stopped after 63,387 states.

**regb-restart-same-order.** The second search takes the places in the first
search's order and ends at the same dead end. MAC 0 is refused in starts 1
and 2 until the entries are released, and then registers. The run completes
with 2,301,123 states, and neither placement by a second search is reached.

**regb-no-second-search.** A dead end refuses the ONU at once, as in revision
A. The run completes with the same 2,301,123 states, since a second search in
the same order finds nothing new. It differs from the previous fault by the
cover point of the second search itself.

**regb-move-during-walk.** The first search moves each occupant as it goes.
In start 2 it puts MAC 0 at way 0, index 0 and MAC 2 at way 1, index 0, and
then ends at the closed MAC 1, which has lost its place while LLID 2 still
names it. The run stopped after 81 states.

7.6 Left out
------------

Both searches are one step of ``reg_ctrl``, so the model leaves out the
search's cycles (up to 17 more search steps, about 68 cycles), the registers
that hold the hashes, ``rx_ready`` through the four-entry queue, and a reset
during a second search. The bench covers these. The free-LLID search is made
once. Its second pass in the design reads a hint that nothing can change
between the two searches. Distinct hashes, which revision B does not take, are
not modelled. The first search never moves an occupant in this model, and
every placement by a second search moves one occupant (MAC 4). The released
model covers the first search's moves, which revision B keeps. With five LLIDs
for five MACs, no ONU is refused for want of an LLID, a case that the released
model covers. Paths are at most three moves long against 16 in the design, and
the hashes are replaced by the fixed indexes above.
