.. -----------------------------------------------------------------------------
.. verification.rst : testbench, models and their results
.. -----------------------------------------------------------------------------

========================================
mpcp_dba Verification
========================================

The block is verified by a self-checking top-level testbench written from the
interface specification, by two Murphi models of its protocols, and by the
checks of the sign-off command on the RTL and the netlists. The layouts are
signed off by that command and by the project's own checks of the targets
that it does not measure. This document gives what each covers, what was run,
the results of each design and what is still weak.

1 Testbench
===========

1.1 Structure
-------------

The testbench (``tb/``) drives every port of ``mpcp_dba`` and checks every
transmit descriptor against a transaction-level reference model
(``tb/mpcp_dba_ref.sv``), which was written from the interface specification
before the RTL. Software is modelled by an AHB-Lite master, ONUs by objects
that answer GATEs with REPORTs and discovery with REGISTER_REQ and
REGISTER_ACK. The scoreboard also checks that ``tx_data`` holds while
``tx_valid`` waits and is zero while ``tx_valid`` is low, that no grant comes
within the guard of another burst or of a window, that ``cfg_hrdata`` is zero
outside read data phases, and the counters and interrupt bits at the end of
every run. A watchdog ends a hung run with BENCH FAIL.

1.2 Runs
--------

The twelve runs are selected by ``+test=NAME`` and are listed below.

================  ================================================================
Run               Content
================  ================================================================
workload          sustained REPORTs from many LLIDs with polls and discovery;
                  the figures report_interval_cycles and gate_interval_cycles;
                  the activity for power
latency           isolated REPORTs after idle with ``tx_ready`` high; the figure
                  report_to_gate_cycles
registration      discovery, registration, re-registration, MACs that share a
                  first hash, relocation walks, refusals, retirement, quarantine
                  and reuse of an LLID
windows           software bookings and every refusal, bookings ahead of every
                  kept window (section 2.4), a full table with the
                  discovery entry kept, the guard after a window end; GUARD
                  written against a REPORT grant pushed past a booking and
                  against a discovery window held in slot B for a credit;
                  discovery windows of no length (DISC_LENGTH and DISC_RTT 0)
sizing            saturation of the grant length, residuals queue 0 first, both
                  rate classes, empty queues; OVERHEAD_1G and REPORT_TIME
                  written between the sizer's stages of a limited grant
wrap              traffic across the 32-bit time wrap, a core reset above 2^31,
                  the horizon refusal
backpressure      long ``tx_ready`` stalls, credits, late GATEs dropped
reset_core        core reset alone in mid-traffic, accesses in the first cycle
                  after the release, discovery off after reset
reset_fabric      fabric reset alone in mid-traffic, an old core access left in
                  the bridge
idle              dark PON, no ONU registered, discovery enabled; the window for
                  the idle power figure
races             read-modify-write races of the sweep, polls and REPORTs on one
                  LLID, registration descriptors while the controller is busy;
                  LEAD written against a discovery request's slot B, DISC_LENGTH
                  written against a discovery request held for a credit
registers         reset values, access rules and the register map
================  ================================================================

Every counterexample of the protocol models (bench cases T-1 to T-18 of the
protocol models document) and every finding of the design review has a named
directed case in one of these runs.

The write sweeps step the request, or the rise of ``tx_ready`` in front of a
request held for a credit, one core cycle at a time against one write of the
setting, from both halves of the core cycle, so that some steps land the
write between two stages of the request at 8.695 and at 8.000 ns. The
scoreboard accepts work in flight placed or sized with the old or the new
value, never with a mix (interface specification, section 9). A probe line
(``PROBE ... sweep reached its case``) shows each sweep landing a write
between the two stages. ``make bench-selftest`` applies
``tests/cases/settings_unmended.patch``, which gives back the RTL's reading of
each setting at two stages, to a copy of ``rtl/`` and requires windows,
sizing and races to fail after their probe lines: windows at the GUARD sweeps
of slot A and slot B and at the window order assertion of the empty windows,
sizing at the OVERHEAD_1G sweep, races at the LEAD and DISC_LENGTH sweeps.

1.3 Results
-----------

The results below are from the sign-off of run full_r2 on the RTL of commit
"Take each setting once for each request in the allocator and the sizer"
with the testbench of commit "Fold the five new cases into the twelve
released bench runs".

=============================  ==============  ==============
Figure                         Result          Bar
=============================  ==============  ==============
Runs passing                   12 of 12        all
All runs together              about 30 s      40 s
report_interval_cycles         4.00            at most 4
gate_interval_cycles           4.00            at most 4
report_to_gate_cycles          8               at most 10
Line coverage                  99.85%          90%
Branch coverage                99.27%          90%
Mutants caught, all            27 of 30        26 of 30
Mutants caught, control        15 of 20        14 of 20
=============================  ==============  ==============

The time of all runs together is the sum of the twelve runs' wall times in
that sign-off, on a machine shared with another sign-off.

The windows run then took the bookings ahead of every kept window of
section 2.4 (commits "Book windows ahead of every kept window in the windows
run, and plant the fault it catches" and "Move the bookings ahead of every
kept window after the windows run's write sweeps"). The seven designs were
built again with 8 threads in a build folder that started empty, from the
sources of the first of these commits (the second changes only the bench
and documents), and ``make signoff`` of each, with the bench of the second,
gave **SIGNOFF PASS**, without ``--record``. Every figure that
``runs/signoff.csv`` holds for them was the same to its recorded digits, so
the figures of the table above and those of section 4.3 stand; the frozen
design's ``faults`` check, which plants the fault of section 2.4, passed,
and every own check passed. The windows run took 3.0 s in Verilator against
2.8 s before.

1.4 Netlists
------------

The sign-off command runs the twelve runs on the synthesized netlist and on
the routed netlist of each design (``gatesim``, 24 items), and all passed in
runs full_r2 (frozen) and eco_r3 (post-ECO). The project's own checks add a
shift of every scan chain bit for bit (``make scan-sim``) and a four-state
run of the RTL, the synthesized and the routed netlist in which no control
output may be unknown after reset (``make xsim``). Both passed on both
designs. The bench with the probes of section 2.1 runs on the RTL only.

1.5 Revision B of the compact derivative
----------------------------------------

Revision B's RTL and bench are the copies that ``eco/revb/rtl.patch`` and
``eco/revb/tb.patch`` make of ``rtl/`` and ``tb/`` (specification, section
16). The patched bench keeps every run and check of the locked bench and
adds, within the existing runs, the checks of interrupt bit 6 and of the
revision in ``ID``: bit 6 set by a REGISTER_ACK that registers a pending
LLID, and not by one that is dropped or refused; write-1 clear, and an event
in the cycle of the clearing write leaving it set; ``cfg_irq`` within five
``fabric_clk`` cycles with only bit 6 enabled and set; each reset alone in
mid-traffic with bit 6 set, and an access in the first cycle after the
reset ends; and ``ID`` reading 0x4D50_0101. The checks of bit 6 lie in the
runs ``registration``, ``reset_core``, ``reset_fabric`` and ``registers``,
and those of ``ID`` in ``registers`` and ``reset_fabric``.

``make revb-bench-selftest`` runs the patched bench on revision A's RTL,
which must fail at ``ID`` in the ``registers`` and ``reset_fabric`` runs,
and on revision A's ``cfg_regs`` with only ``ID`` raised, which must fail at
REG_COMPLETED in the runs that check it. Both fail as they must.

The sign-off of revision B (run compact_b7, runs/revision-b-power.rst) ran the
patched bench on its RTL, its synthesized netlist and its final routed
netlist:

=============================  ==============  ==============
Figure                         Result          Bar
=============================  ==============  ==============
Runs passing                   12 of 12        all
Line coverage                  99.85%          90%
Branch coverage                99.27%          90%
Mutants caught, all            27 of 30        26 of 30
Mutants caught, control        14 of 20        14 of 20
=============================  ==============  ==============

The nine surviving mutants are the eight of section 2.1 and number 106, in
the same units and lines; no mutant of the new logic survived.

1.6 The 1,024-LLID derivative
-----------------------------

The derivative's RTL and bench are the copies that ``llid1024/rtl.patch``
and ``llid1024/tb.patch`` make of ``rtl/`` and ``tb/`` (specification,
section 19). The patched reference model follows the 1,024 LLIDs, the 10-bit
hashes, the state word with its 15-bit round-trip time and the 1,024-word
clear, and the waits of the released runs follow the longer poll and sweep
rounds. The runs that only 1,024 LLIDs reach are added within the twelve
runs, as listed below.

================  ===============================================================
Run               Added cases
================  ===============================================================
``latency``       four pairs of LLIDs L and L + 512, registered one, the other or
                  both with different settings, each table word read back after
                  REPORTs to all eight; LLIDs 1,024 and above dropped; round-trip
                  times of 32,767 TQ kept and of 32,768 TQ, 65,636 TQ and a
                  negative time dropped, for a REPORT and a REGISTER_REQ
``sizing``        polls of LLIDs 700 and 1,023 in two rounds, their twins 512
                  lower not polled
``races``         the silent sweep retiring LLIDs 1,000 and 1,023 while their
                  twins keep reporting
``registers``     indirect access at 0, 1, 511, 512, 513, 1,022 and 1,023 in all
                  six tables, ``IND_SELECT`` and ``DISC_RTT`` widths
``registration``  the refusal when all 1,024 LLIDs are taken
``reset_core``    520 ONUs registered, the clear of all 1,024 words after a core
                  reset in traffic, core accesses at the last and the first
                  fabric edge around the end of the clear
``reset_fabric``  a quarter of the traffic from LLID 1,023
================  ===============================================================

``make llid1024-bench-selftest`` builds 22 mutants of the patched RTL and
each must fail the runs named for it: index bit 9 held at 0 in the memory
scheduler's clear and SRAM addresses, the registration controller's free,
sweep, bucket, clear and table indexes, the poll sweep, the indirect access,
the receive LLID, the sizer, slot B, the allocator's history and the GATE's
LLID field, the round-trip bound off by one either way, and a hash chunk of
nine bits. All 22 fail as they must. ``make llid1024-probes-selftest`` runs
the eight probe cases of section 2.1 on the patched RTL and probes, and each
ends on its assertion.

The sign-off of run llid_t7 (runs/setting-reads.rst) ran the patched bench
on its RTL, its synthesized netlist and its sized netlist:

=============================  ==============  ==============
Figure                         Result          Bar
=============================  ==============  ==============
Runs passing                   12 of 12        all
Line coverage                  99.85%          90%
Branch coverage                99.27%          90%
Mutants caught, all            27 of 30        26 of 30
Mutants caught, control        15 of 20        14 of 20
=============================  ==============  ==============

The surviving mutants are those of section 2.1 in the same units, and no
mutant of the widened logic survived. The bench accepts either response to a
core access at the first fabric edge after the clear ends, because the
specification lets the fabric side see the end through the status
synchronizer, and requires OKAY once ``STATUS.core_ready`` reads 1.

1.7 Revision B of the 1,024-LLID derivative
-------------------------------------------

Revision B's bench is the derivative's, patched by
``eco/revb1024/window.patch`` and ``eco/revb1024/tb.patch`` after the
derivative's patches (specification, section 20). The reference model takes
revision B's search, and the cases below are added within the twelve runs.

================  ===============================================================
Run               Added cases
================  ===============================================================
``registration``  the released chain of nine buckets, with the MAC of 12 moves
                  placed by its first walk and the MAC of 18 moves refused after
                  both walks; the first 840 MACs of a model fill
                  (``tests/cases/revb1024_fill_seed1.txt``) and ONU 841, which
                  only the second walk places (way 1, index 573), with every
                  changed place read back; ONU 841's second REGISTER_REQ behind
                  a queued renewal of another MAC, found with its LLID (design
                  review, DR-39); the fill's two MACs with h0 = h1 found again;
                  four MACs on one pair of indexes and a fifth, refused after
                  both walks with ``REG_REFUSED`` raised by one and the table
                  unchanged, and its retry; a second walk whose mover finds only
                  way 1 at its h0 free, after a quarantine and a sweep round
``backpressure``  six REGISTER_REQs at the longest walks (a first walk that fails
                  after 16 steps and a second that places after 16 moves) among
                  REPORTs: each job within 225 cycles, the ``rx_ready`` gap
                  within 228 cycles, each answer within 1,141 cycles
``reset_core``    a core reset in the middle of a second walk, an access at the
                  first fabric edge after the release, the empty table, no
                  REGISTER, then the same fill and placement again; the
                  first-access window after the clear (specification, section
                  7.1): ERROR at fabric edges 1 and 2, either at 3 and 4, OKAY
                  from edge 5
``reset_fabric``  a fabric reset cutting an address table read held in the core
                  during a second walk, and the same read after the release
================  ===============================================================

``make refusal-fill-check`` holds the fill's file to the model's trace. ``make
revb1024-window-a`` runs the derivative's bench with the window patch alone
on the derivative's RTL, so both revisions are held to the window; the
512-LLID designs' locked bench does not check it. ``make
revb1024-bench-selftest`` fails the bench on 12 cases: revision A's RTL at
the ID, revision A with only the ID raised (registration, backpressure,
reset_core, reset_fabric), the reverse order dropped, the victim order or
the free order alone reversed, the restart dropped, a restart that keeps the
old path, a restart from the queue head's hashes, the refusal counted after
the first walk, the second-walk flag kept into the next job, and the window
one edge early or eight core cycles late. All 12 fail as they must.

``make revb1024-function`` ran the sign-off's function checks on revision
B's configuration:

=============================  ==============  ==============
Figure                         Result          Bar
=============================  ==============  ==============
Runs passing                   12 of 12        all
Line coverage                  99.86%          90%
Branch coverage                99.29%          90%
Mutants caught, all            27 of 30        26 of 30
Mutants caught, control        15 of 20        14 of 20
Longest ``rx_ready`` gap       224 cycles      228 cycles
Acceptance to REGISTER         1,122 cycles    1,141 cycles
=============================  ==============  ==============

The surviving mutants are those of section 2.1. The one mutant drawn in the
new logic, the restart case of the state machine, was caught by the
registration run. The two resets in the middle of a second walk are timed
from the acceptance of the request (110 and 90 cycles), so a change of the
walk's timing could move them out of the walk without a run failing. The
free-order mutant is caught by the backpressure and reset runs only.
Revision B's protocol model is described in the protocol models document,
section 7.

2 Weaknesses of the testbench
=============================

2.1 Surviving mutants
---------------------

Eight mutants survive the draw of the frozen RTL in run full_r2, three of
the 30 over all modules and five of the 20 in control logic. None of them
changes what the runs see at the ports. Each changes a register, an enable or
a clock gate, and each is caught by an assertion bound into the unit concerned
(``tb/mpcp_dba_probes.sv``). The assertions state the behaviour that the plan
and the comments of the RTL give, and are listed below.

===============================  ============  ==================================================
Assertion                        Unit          Intended behaviour
===============================  ============  ==================================================
``unit_clocks_in_reset``         top           Every gated unit clock pulses at each core clock
                                               edge while the core is in reset.
``request_reset_values``         reg_ctrl      The state word request, its address included,
                                               holds its reset values while the core is in reset.
``discovery_reset_values``       reg_ctrl      The discovery timer's copy of the enable is clear
                                               from the assertion of the core reset on.
``round_flag_falls_at_visit``    poll_sched    The round flag falls only at a registering write,
                                               or at phase 0 of a claim frame whose visit found
                                               the registered bit.
``round_flag_follows_visit``     poll_sched    Such a visit always clears the round flag.
``round_flag_rises_at_end``      poll_sched    The round flag rises only at the end of a round.
``on_path_held``                 reg_ctrl      The places on the relocation path are taken in the
                                               first cycle of a walk step and held until the next.
``job_rtt_held``                 reg_ctrl      The job's round-trip time changes only when the
                                               registration queue is popped.
``access_started_once``          cfg_regs      An access starts once for each request, and not
                                               again while its answer is due, as it is for the
                                               whole of an indirect command.
===============================  ============  ==================================================

The assertions are compiled only by the testbench's own make file
(``make -f tests/bench.mk bench`` in Verilator, ``bench-sim`` in the
simulator), where all twelve runs pass with them. They are kept out of the
bench of the design description, which the sign-off command also runs on the
netlists and which must not reach inside the design. The sign-off mutant check
simulates a flattened netlist that keeps none of the probed names, so it still
counts the eight mutants as survivors, and the figures of section 1.3 stand.

Each mutant was first applied by hand to a copy of the RTL, and the twelve runs
were made on it in Verilator and in the simulator. ``make probes-selftest``
(in CI) applies each of the eight as a sed script of ``tests/cases`` to a copy
of the RTL and requires one run to fail on the named assertion. The table gives the number of
the mutant in the draw, the assertion that fails, and the runs that fail in
Verilator.

======  ==========================================  =============================  ============================
Number  Mutant                                      Assertion                      Failing runs
======  ==========================================  =============================  ============================
11      ``in_reset`` stuck at 0 (top)               ``unit_clocks_in_reset``       all twelve
23      reset of ``reg_ctrl.rs_addr_q`` lost        ``request_reset_values``       reset_core
30      ``poll_sched`` round flag judged at         ``round_flag_follows_visit``,  workload, sizing, wrap,
        phases 1 to 3 of the claim frame            ``round_flag_falls_at_visit``  reset_fabric, races
100     ``poll_sched`` round flag judged at         ``round_flag_falls_at_visit``  workload, wrap,
        phase 0 of every frame                                                     reset_fabric, races
93      ``reg_ctrl.on_path`` loaded in every        ``on_path_held``               registration
        state
94      ``reg_ctrl.job_rtt`` loaded while idle      ``job_rtt_held``               workload, registration,
                                                                                   reset_core, reset_fabric,
                                                                                   races
97      reset of ``reg_ctrl.discovery_enable_q``    ``discovery_reset_values``     reset_core
        lost
98      ``cfg_regs.ind_busy`` stuck at 0            ``access_started_once``        all but idle
======  ==========================================  =============================  ============================

The simulator fails the same runs, except that the two lost resets fail in
every run, because their flip-flops are unknown in the power-on reset. In
Verilator, which starts from zeros, they fail only in the reset_core run, whose
core reset is asserted in mid-traffic with discovery enabled. The discovery
timer's copy of the enable then holds its old value until the first clock edge
of the reset, and the request address holds its last value through the whole
reset.

Mutant number 106 leaves ``reg_ctrl.rs_cancellable`` unchanged at the move
write. It is equivalent, and the sign-off's proof now shows it, so run
full_r2 counts it with the equivalent mutants and not as a survivor; on
revision B of the compact derivative, whose RTL is patched, the proof does
not end and it stays a survivor. The flag is set
only in the check state of a read-modify-write, and is cleared by the search
read of a state word when a request looks for a free LLID. Every move write
follows such a read within the same request, and nothing sets the flag in
between, so the flag is clear at every move write with or without the
mutant. All twelve runs pass with the mutant applied, in both simulators.

2.2 Branches not covered
------------------------

Five branches are not reached, and none is excluded. Two drop events that fall
in different frame phases can never coincide (``cfg_regs``), counter saturation
needs 2^32 events, an acknowledge cancelled by a software write in the same
frame cannot be timed from the ports, the default state of ``reg_ctrl`` is
unreachable, and the scan bypass of ``reset_sync`` is held off in functional
mode.

2.3 Poll dropped after a change of owner
----------------------------------------

A poll that has written back its residuals is dropped when its LLID's state
word is written before its slot B (rule M-15 of the protocol models). The
``races`` run was run against the RTL of the poll scheduler from before the
rule, and failed with a poll grant for an LLID that was no longer registered.
The case is timed by the bench from the sweep's schedule, so a change of the
sweep's timing can move it out of the window where the rule matters.

2.4 A one-line fault outside the mutant draw
--------------------------------------------

Before the case below was added, every run passed on the RTL with this
one-line fault of ``rtl/resv_windows.sv``: the head entry's form given to
entry 1 instead of entry 0 (``if (i == 1) begin : g_head``). Entry 0 then
takes the form of the middle entries, which acts as the head's, since an
entry takes its lower neighbour only when the insert lands below it. Entry
1 takes the head's form and no longer takes entry 0 when a window is
inserted at entry 0 with no expiry in the same update, so the old entry 0 is
lost while the count still rises. Every booking of the windows run lay after
the windows kept at the time, and no run reached that insert.

The windows run now waits, after its write sweeps, until the table is
empty, then freezes the time, takes the candidate T, and books
[T+2000, T+2400) into an empty table, then [T+1000, T+1400) and
[T+200, T+600) ahead of the kept windows. It then requires a booking on each
of the three windows to be refused as an overlap, a REPORT grant whose
candidate T+1100 lies inside the window that moved up to start at
T+1400+GUARD, and ``WINDOWS_USED`` to read 0 once the time has passed all
three.

On the RTL with the fault, the windows run fails in Verilator at the
``table_count`` assertion of ``resv_windows`` at the first insert ahead of a
kept window, and in the simulator at the same assertion. With the RTL's
assertions off (``+verilator+noassert``) it fails at the ports of
``mpcp_dba``: ``BOOK_STATUS`` answers accepted for the booking on the window
kept through two bookings ahead of it and for the one kept through one, the
scoreboard rejects the REPORT grant placed inside the lost window, and
``WINDOWS_USED`` reads 2 against 0 after the windows' ends. The 1,024-LLID
derivative, whose patches leave ``resv_windows`` as it is, failed the same
way with its patched RTL and bench in a run made by hand, with the same
first error.

``make faults-selftest`` (in CI, ``tests/faults.mk``) applies the fault as
``tests/cases/fault_window_head_moved.patch`` to a copy of ``rtl/`` and
requires the windows run, with the RTL's assertions off, to fail with that
first error. The frozen design's sign-off configuration plants the same
patch as a fault whose windows run must fail (the sign-off's ``faults``
check). Both were run with the bench from before the case and both failed:
the self-test because the windows run passed, the sign-off check because no
item of the windows run went from pass to fail.

The fault changes the constant that a generate condition compares with its
index, which is settled when the design is elaborated. By the sign-off's
description of its draw, which changes the RTL as Yosys reads it, such a
fault is not drawn; this is reasoning from that description, not a run.
Other generate conditions and constant indices of the RTL were not
searched for faults of the same kind.

3 Protocol models
=================

The registration and pipeline models, their sizes, rules and results are
described in the protocol models document, and revision B's registration
model in its section 7. ``make model`` runs the four checks outside CI, and
``make -C model selftest`` runs the planted faults of both registration
models and of the pipeline model.

4 Sign-off
==========

4.1 Sign-off runs and own checks
--------------------------------

``make signoff`` rebuilds the seven designs from synthesis and runs the
sign-off command on the configuration of each, all on the locked limits. It then runs
the project's own checks of what the command does not measure. On every
design these are the floorplan and scan plan, clock insertion and skew by
group, the scan shift simulation, a four-state simulation in which no control
output may be unknown after reset, and the idle power ratio. The other own
checks run on the designs listed below.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Own check
     - Designs
   * - Banned cells and hold-buffer share
     - post-ECO, revisions A and B, 125 MHz grade, 1,024 LLIDs and its
       revision B
   * - Capture lead
     - 125 MHz grade
   * - Workload and idle standard-cell power against the targets of the
       plan, section 17.1, with the idle power ratio
     - revisions A and B
   * - Read arcs from the macro pins to the capture rows, hold buffers on
       paths short of setup slack
     - 1,024 LLIDs and its revision B
   * - Macros' places
     - post-ECO, revision B
   * - Final netlist proved equal to revision B's RTL (the compact
       derivative's with the spare gate check of the proof's clock edit),
       self-tests of the change stages
     - revision B, and the 1,024-LLID derivative's revision B (with the
       frozen table against the ECO's lists)
   * - The testbench's self-test on mutants and the probe cases
     - 1,024 LLIDs (moved from CI)

``make -k signoff`` runs every check even after one has failed, and ``make
release`` runs it with the release bars of the sign-off command. The hand-off
views are written and read back by their own targets (integration notes,
section 6), which ``make release`` does not run.

4.2 Continuous integration
--------------------------

``make ci``, which the CI entry point ``.ci/run`` calls, runs the checks
listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Design
     - Checks
   * - all
     - the sign-off function checks on the sources (locked limits, design
       description, all testbench runs, coverage, mutants), the testbench
       with the probes bound into the RTL and their mutant self-test, the
       one-line faults that the bench must show at the ports (``make
       faults-selftest``, section 2.4), and the bench self-test of the
       write sweeps on the RTL before the mend (``make bench-selftest``)
   * - frozen, revision A, 125 MHz grade
     - the flow through placement with its constraint, macro and supply
       checks (revision A with its spare cells, the grade with its 8.000 ns
       clock), the early sign-off run on the placed design, the floorplan and
       scan check with the spare-cell items and the grade's corner blockages,
       their self-tests, and the equivalence proof of the placed netlist
       against the RTL
   * - revision B
     - the patches applied, and the sign-off's ``design`` and ``bench``
       checks on its configuration
   * - 1,024 LLIDs
     - the patches applied, the flow through placement with the early
       sign-off, the floorplan check and its self-test (the held passage),
       and the equivalence of the placed netlist with the patched RTL
   * - 1,024 LLIDs, revision B
     - revision B's patches applied after the derivative's, the sign-off's
       function checks on its configuration (locked limits, design, bench,
       coverage, mutants), the bench's self-test on 12 cases, the
       derivative's bench held to the first-access window, and the model
       fill of the bench held to the model's trace
   * - documents
     - every document under ``doc/`` and ``runs/`` built with docutils without
       a warning, and every Markdown table of the README with as many cells in
       each row as in its header (``make check-docs``)

The self-tests of the floorplan, constraint, clock (with the capture lead),
document, ECO, kit update and refusal-rate checks run on bad inputs.

A clean clone of commit "Specify the 1,024-LLID derivative and review it
(DR-34 to DR-38)" ran the CI entry point in 17 min 22 s while the
derivative's sign-off and views shared the machine. One of commit "Record
release 1.5 from one clean-checkout make release" ran it in 18 min 9 s on an
otherwise idle machine. With revision B of the derivative's function checks
in place of the derivative's, a clean clone of commit "Name run llid_b1 and
its commit among the runs of the verification document's results" ran it in
19 min 50 s on an otherwise idle machine, and clean clones of earlier
commits of release 1.6 in 21 min 4 s and 21 min 26 s while the release run
shared the machine. With the bench self-test and the longer runs of the
write sweeps, a clean clone of commit "Show the layouts of runs full_r2,
eco_r3, compact_a8, compact_g9 and llid_t7" ran it in 28 min 35 s on an
otherwise idle machine, over the 20 minutes that CI aims at, and in
34 min 34 s and 68 min 9 s while extra DRC runs, the views and sign-offs
shared the machine. The bench's runs take about 30 s together against
about 12 s before, and the sign-off's mutant check repeats them. With the
bookings ahead of every kept window and ``make faults-selftest``, a clean
clone of commit "Move the bookings ahead of every kept window after the
windows run's write sweeps" ran it in 25 min 29 s while two sign-offs shared
the machine. The
layouts of both revisions B, the grade and the 1,024-LLID derivative, and
the derivative's bench self-tests, run in ``make signoff``.

4.3 Results by design
---------------------

The figures of each design come from the runs listed below, laid out in a
build that started empty, from the sources of commit "Hold the grade's
u_sla corners to 40% again", and signed off with ``--record``
(runs/setting-reads.rst). Revision B of the compact derivative was then laid
out again in the same build, on the same revision A, with its spare gates'
new enables (run compact_b7, runs/revision-b-power.rst). They have not been through a clean-checkout
``make release``; release 1.6's figures are given in its record
(runs/release-1.6.rst).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Design
     - Run
     - Record
   * - frozen
     - full_r2
     - runs/setting-reads.rst
   * - post-ECO
     - eco_r3
     - runs/setting-reads.rst
   * - compact, revision A
     - compact_a8
     - runs/setting-reads.rst
   * - compact, revision B
     - compact_b7
     - runs/revision-b-power.rst
   * - compact, 125 MHz grade
     - compact_g9
     - runs/setting-reads.rst
   * - 1,024 LLIDs
     - llid_t7
     - runs/setting-reads.rst
   * - 1,024 LLIDs, revision B
     - llid_b2
     - runs/setting-reads.rst

Each target, its limit, the figure of each design and the check or record
that gives it are listed below.

.. list-table::
   :header-rows: 1
   :widths: 13 9 9 9 9 9 9 9 9 15

   * - Target (specification)
     - Limit
     - Frozen
     - Post-ECO
     - Compact, revision A
     - Compact, revision B
     - Compact, 125 MHz grade
     - 1,024 LLIDs
     - 1,024 LLIDs, revision B
     - Check or record
   * - Cells at ``RESERVED_WINDOWS`` = 12
     - about 31,000
     - 31,163 logic cells (32,490 in all)
     - same netlist
     - 31,235 logic cells (32,646 in all), 588 spare cells and 5 spare clock gates
     - revision A's cells
     - 31,976 logic cells (33,210 in all), 588 spare cells and 5 spare clock gates
     - 31,819 logic cells (33,177 in all), 567 spare cells and 8 spare clock gates; ceiling 64,000
     - 32,641 logic cells (34,071 in all) after the ECO, which removed 674 cells and added 21 flip-flops; spares as revision A's
     - synthesis, sign-off ``synth_cells``
   * - REPORT acceptance interval
     - at most 4 cycles
     - 4.00
     - 4.00
     - 4.00
     - 4.00
     - 4.00 (32 ns)
     - 4.00
     - 4.00
     - bench ``workload``
   * - GATE interval
     - at most 4 cycles
     - 4.00
     - 4.00
     - 4.00
     - 4.00
     - 4.00 (32 ns)
     - 4.00
     - 4.00
     - bench ``workload``
   * - REPORT to GATE latency
     - at most 10 cycles
     - 8
     - 8
     - 8
     - 8
     - 8 (64 ns)
     - 8
     - 8
     - bench ``latency``
   * - Setup, slow corner, 115 MHz (grade: 125 MHz), 5% OCV
     - slack at least 0
     - +0.427 ns
     - +0.296 ns
     - +0.276 ns
     - +0.281 ns
     - +0.245 ns at 125 MHz
     - +0.322 ns
     - +0.324 ns
     - sign-off
   * - Hold, fast / slow corner
     - slack at least 0
     - +0.113 / +0.333 ns
     - +0.111 / +0.313 ns
     - +0.107 / +0.333 ns
     - +0.108 / +0.333 ns
     - +0.115 / +0.300 ns
     - +0.099 / +0.321 ns
     - +0.087 / +0.266 ns
     - sign-off
   * - Scan shift, 25 MHz, setup / hold
     - slack at least 0
     - +6.531 / +0.113 ns
     - +6.753 / +0.111 ns
     - +6.969 / +0.107 ns
     - +6.822 / +0.108 ns
     - +6.265 / +0.115 ns
     - +6.877 / +0.099 ns
     - +6.881 / +0.087 ns
     - sign-off
   * - Removal of fabric_rst_n's release, fast / slow corner (integration notes, section 2.2)
     - slack at least 0
     - +0.158 / +0.473 ns
     - +0.159 / +0.477 ns
     - +0.116 / +0.403 ns
     - +0.116 / +0.402 ns
     - +0.283 / +0.820 ns
     - +0.110 / +0.368 ns
     - +0.110 / +0.367 ns
     - sign-off, both modes
   * - Static IR drop, VDD / VSS
     - at most 3%
     - 0.069% / 0.062%
     - 0.072% / 0.066%
     - 0.77% / 0.17%
     - 0.77% / 0.17%
     - 1.00% / 0.16%
     - 0.12% / 0.13%
     - 0.12% / 0.13%
     - sign-off
   * - DRC, LVS, router violations
     - none
     - 0, clean, 0
     - 0, clean, 0
     - 0, clean, 0
     - 0, clean, 0
     - 0, clean, 0
     - 0, clean, 0
     - 0, clean, 0
     - sign-off
   * - Die area
     - at most 2,543,200 um2 (compact: 2,120,000; 1,024 LLIDs: 2,800,000)
     - 2,543,132 um2
     - 2,543,132 um2
     - 2,112,092 um2
     - 2,112,092 um2
     - 2,112,092 um2, revision A's outline
     - 2,796,941 um2 (goal at most 2,800,000)
     - revision A's outline
     - sign-off
   * - Starting utilization, aspect ratio
     - 53% (compact: about 65%), 1.3:1
     - 53.1%, 1.30:1
     - unchanged outline
     - 65.5%, 1.30:1
     - unchanged outline
     - 65.7% in revision A's core, 1.30:1
     - 70.8% (about 68% planned), 1.30:1
     - revision A's
     - ``make check-floorplan``, ``make compact-check-floorplan``, ``make compact-125-check-floorplan``, ``make llid1024-check-floorplan``
   * - Spare cells
     - about 1.5% of cell area, every cell within about 180 um
     - --
     - --
     - 28 clusters, 9,855.8 um2 (1.54%), 158.7 um; 5 spare clock gates
     - 24 of 588 used, 2 of 5 spare gates
     - 28 clusters, 9,855.8 um2 (1.53%), 159.5 um; 5 spare clock gates
     - 27 clusters, 9,503.8 um2 (1.47%), 169.6 um; 8 spare clock gates
     - revision A's, none used or moved
     - ``make compact-check-floorplan``, ``make compact-125-check-floorplan``, ``make llid1024-check-floorplan``
   * - Masks changed from revision A
     - Metal1 to Metal3, Via1, Via2
     - --
     - --
     - --
     - 42 nets on Metal1 to Metal3; base layers and Via3 to TopMetal2 unchanged
     - --
     - --
     - functional ECO on all layers, base layers included
     - sign-off ``frozen``
   * - Workload standard-cell power (compact: at least 10% below runs compact_a1 and compact_b1, 21.696 and 21.697 mW)
     - compact: at most 19.526 mW
     - 20.068 mW
     - 20.601 mW
     - 19.468 mW (-10.3%)
     - 19.477 mW (-10.2%)
     - 22.247 mW at 125 MHz
     - 20.617 mW
     - 20.694 mW
     - ``make idle-power``
   * - Idle standard-cell power (compact: at least 22% below runs compact_a1 and compact_b1, 3.016 and 3.017 mW)
     - compact: at most 2.352 mW
     - 2.263 mW
     - 2.343 mW
     - 2.228 mW (-26.1%)
     - 2.228 mW (-26.1%)
     - 2.623 mW at 125 MHz
     - 2.434 mW
     - 2.494 mW
     - ``make idle-power``
   * - Idle power as a share of full load
     - at most 15%
     - 11.28%
     - 11.37%
     - 11.45%
     - 11.44%
     - 11.79%
     - 11.80%
     - 12.05%
     - ``make idle-power``
   * - Sign-off workload power, goal (compact)
     - at most 24.80 mW
     - 25.28 mW
     - 25.81 mW
     - 24.57 mW (clock 4.96 mW)
     - 24.58 mW (clock 4.96 mW)
     - 27.86 mW (clock 6.26 mW), goal at most 27.9 mW
     - 27.42 mW (clock 5.83 mW, SRAMs 7.39 mW), goal at most 28.5 mW
     - 27.50 mW (clock 5.84 mW, SRAMs 7.39 mW), goal at most 28.5 mW
     - sign-off ``power_mw``
   * - Line and branch coverage
     - at least 90%
     - 99.85%, 99.27%
     - 99.85%, 99.27%
     - 99.85%, 99.27%
     - 99.85%, 99.27%
     - 99.85%, 99.27%
     - 99.85%, 99.27%
     - 99.86%, 99.28%
     - sign-off
   * - Mutants caught, all and control
     - 85%, 70%
     - 90%, 75%
     - 90%, 75%
     - 90%, 75%
     - 90%, 70%
     - 90%, 75%
     - 90%, 75%
     - 90%, 75%
     - sign-off
   * - SRAM clock lead, slow / fast
     - about 1.0 / 0.45 ns
     - 1.036 / 0.425 ns
     - 1.046 / 0.428 ns
     - 1.046 / 0.373 ns
     - 1.046 / 0.373 ns
     - 1.031 / 0.404 ns; capture rows 0.554 / 0.225 ns (0.40 to 0.70 / 0.15 to 0.35 ns)
     - 1.066 / 0.408 ns
     - 1.077 / 0.412 ns
     - ``make check-clocks``, ``make compact-125-check-clocks``, ``make llid1024-check-clocks``
   * - Scan chains
     - 8, shifted bit for bit
     - 8 pass
     - 8 pass
     - 8 pass
     - 8 pass, with the two used spare flip-flops
     - 8 pass
     - 8 pass
     - 8 pass
     - ``make scan-sim``
   * - No control output unknown after reset
     - none
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - ``make xsim``
   * - Banned cells
     - none after the ECO, none in the compact netlist
     - 13,603 (before the ECO)
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - ``make check-eco``, ``make compact-check-cells``, ``make compact-b-check-cells``, ``make compact-125-check-cells``, ``make llid1024-check-cells``
   * - Hold buffers
     - under 8% of cell area
     - 0.13% (87 cells)
     - 0.21% (150 cells)
     - 0.66% (476 cells)
     - 0.66% (476 cells)
     - 1.95% (1,440 cells)
     - 0.45% (330 cells)
     - 0.45% (331 cells)
     - ``make check-eco``, ``make compact-check-cells``, ``make compact-b-check-cells``, ``make compact-125-check-cells``, ``make llid1024-check-cells``
   * - Equivalence of the layout netlist with the RTL
     - proved
     - placed netlist
     - --
     - placed and final (sized) netlist
     - final netlist against revision B's RTL, the new flip-flops clocked from the ``cfg_regs`` gate on the proof's copy, its spare gates checked against that gate (``eco/revb/spare_gates.py``)
     - placed and final (sized) netlist
     - placed and final (sized) netlist against the patched RTL
     - final netlist against revision B's synthesized netlist and RTL
     - ``make equiv``, ``make compact-equiv``, ``make compact-equiv-final``, ``make compact-b-equiv``, ``make compact-125-equiv``, ``make compact-125-equiv-final``, ``make llid1024-equiv``, ``make llid1024-equiv-final``
   * - Worst setup slack through revision B's touched nets, slow corner
     - room for a metal-only fix (DR-27)
     - --
     - --
     - --
     - +0.427 ns
     - --
     - --
     - --
     - ``make compact-b-touched-slack``
   * - Outline, pins and macros through the ECO
     - unchanged
     - --
     - unchanged
     - --
     - unchanged
     - revision A's
     - own outline
     - revision A's, ``[frozen]`` placement, pins, pin order, outline and clock tree
     - sign-off ``frozen``, ``make check-eco``

The IR drop is fed at the block's own supply pins on TopMetal2 and is the
block's share of the chip's drop (integration notes, section 5). Every target
and goal is met except revision B's workload standard-cell power, which
misses the plan's target by 0.121 mW and is listed in ``signoff/pending``.

The kit's extra DRC rules (862 rules) were run once on the GDS of each of
these runs with no marker (runs/extra-drc.rst).

5 Known weaknesses of the designs
=================================

The weaknesses below were found and kept. Each gives the record that
describes it, where there is one.

5.1 Every design
----------------

- The idle run uses a discovery period of 0x1000 TQ, so the idle power ratio
  of each design is an upper bound.
- The window table costs about 660 cells a window.
- The 48 flip-flops that hold GUARD, LEAD and the sizer's base for one
  request are clocked in every cycle of the workload and take 0.220 to
  0.225 mW of the sign-off's workload power at 115 MHz and 0.242 mW in the
  grade (runs/setting-reads.rst).
- The released layouts hold one clock net (two on the 125 MHz grade) from a
  root buffer to a clock gate without ``USE CLOCK``. The 1,024-LLID
  derivative marks every clock net, and the released layouts are not made
  again for it.

5.2 Frozen and post-ECO designs
-------------------------------

- The vertical passages beside the frozen design's middle-band SRAMs carry
  Metal2 at 96 to 98% of their tracks (runs/global-route.rst).
- The frozen slow model makes the setup check of ``tx_ready`` 0.096 ns longer
  than the full design. This is an error of the layout tool's model writer,
  and it is on the safe side (integration notes, section 6.5).

5.3 Compact derivative
----------------------

- The north corners of the middle pair are the most crowded places, with 7
  gcell edges above their adjusted capacity at global routing of revision A
  (run compact_a8) against the flow's limit of 10, under partial blockages of
  40% at four corners. Without them the mended RTL gave 11.
- Its static drop leaves the chip less of a shared 3% budget than the frozen
  design's (integration notes, section 5).
- The worst setup slack, 0.276 ns, is under the 0.30 ns that the sizing stage
  keeps, on paths that the repair left there and that sizes could not lift.
  The smaller tree buffers lengthen the register clock by about 0.3 ns at the
  slow corner, which every clock gating check pays (runs/power-recovery.rst).
- The timer takes a clock gate's output as constant when its enable is,
  whatever its test enable. Both SDCs therefore set the spare gates' tied-low
  enables to 1 and time the spare flip-flops as if their gates were open. In
  functional mode this times paths that do not switch, and it cost 300 hold
  buffers.
- A detour of one clock net after the tree stage can move the SRAM clock
  spread by 0.1 ns, which only the routed report shows
  (runs/revision-a.rst).
- Revision B's spare gate enables are formed in cluster ``spare_15`` and run
  about 480 um to the gates at the clock roots on Metal2 and Metal3. The
  clock gating check at ``spare_cg_ln``'s enable is the worst slack through
  a touched net, +0.427 ns, and a later metal-only fix that adds to that
  path has that much room.
- Revision B's workload standard-cell power, 19.477 mW, is 0.049 mW under
  the plan's target of 19.526 mW.

5.4 125 MHz grade
-----------------

The weaknesses of the grade are described in runs/grade-125.rst.

- Revision A's worst path is a write path into ``u_queue_rpt`` through the
  sizer's overhead sum that sizes could not lift. Only a new synthesis for a
  shorter clock shortens it.
- The gcell edges above capacity moved between 4 and 19 with small changes of
  the layout, so the grade's 5 (run compact_g9) hold for its own layout only.
- Its sign-off power, 27.862 mW, is 0.038 mW under the goal of 27.9 mW.
- The capture lead costs hold buffers: the grade has 1,440 against revision
  A's 476 (runs compact_g9 and compact_a8). Its worst path, +0.245 ns, runs
  from the receive payload into the sizer's stage 1.
- The sharper register tree takes about 0.2 mW more than the power goal
  allowed for it.
- Its static drop on VDD, 1.00%, is the highest of the designs, at the
  north edge of ``u_reg_state``, near its west end.

5.5 1,024-LLID derivative
-------------------------

The weaknesses of the 1,024-LLID derivative are described in
runs/derivative-1024.rst.

- The address table refuses about 2 ONUs in 100,000 at full load at both
  sizes, at a mover whose four places are all on the search path (most often
  a MAC whose two hashes are equal), though a free place lies within two
  moves. The refused ONU is refused again until a retirement changes the
  table. Revision B of the derivative removes these refusals (section 5.6),
  and the 512-LLID designs keep the rule.
- The passage east of the middle pair is held in global placement and in
  the placement after stitching, so its placed share (26.4%) is checked and
  its routed one is not.
- The cells and macros fill 70.8% of the core against the 68% planned, since
  the plan's estimate left out the scan flip-flops.
- The first route of each run missed setup by up to 0.47 ns before the
  repair.

5.6 Revision B of the 1,024-LLID derivative
-------------------------------------------

The weaknesses of revision B are described in runs/eco-1024.rst.

- The refusal rate of the second search is zero in 1,000 fills of one seed
  at every load. A refusal after both searches remains possible, and the
  bench makes one with five MACs on one pair of indexes.
- The ECO copied whole cones, since synthesis restructured the changed
  logic: 1,453 cells were added and 627 removed, and 3,965 nets were rewired,
  where the plan expected a few hundred cells. The sram_write class lost
  0.09 ns on a path beside the rerouted wiring and still meets.
- The 21 new flip-flops hang on existing ``reg_ctrl`` clock leaves, so the
  register skew rose from 0.176 to 0.258 ns at the slow corner, under the
  clock check's 0.30 ns.
- Three core chains carry 1.0 to 1.4 mm of extra scan wire to the new
  flip-flops.
- The two resets in the middle of a second walk are timed from the
  acceptance of the request, and a change of the walk's timing could move
  them out of the walk without a run failing.
- The 512-LLID designs' locked bench does not check the first-access window
  of the interface specification, section 7.1.
