.. -----------------------------------------------------------------------------
.. verification.rst : testbench, models and their results
.. -----------------------------------------------------------------------------

========================================
mpcp_dba Verification
========================================

The block is verified by a self-checking top-level testbench written from the
interface specification, by two Murphi models of its protocols, and by the
checks of the sign-off command on the RTL and the netlists. This document
gives what each covers, what was run and what is still weak.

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
windows           software bookings and every refusal, a full table with the
                  discovery entry kept, the guard after a window end
sizing            saturation of the grant length, residuals queue 0 first, both
                  rate classes, empty queues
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
                  LLID, registration descriptors while the controller is busy
registers         reset values, access rules and the register map
================  ================================================================

Every counterexample of the protocol models (bench cases T-1 to T-18 of the
protocol models document) and every finding of the design review has a named
directed case in one of these runs.

1.3 Results
-----------

The results below are from sign-off runs on the frozen RTL (commit "Cut idle
power from 32.75% to about 10% of full load") with the testbench of commit
"Show a refused relocation walk that delays a software read".

=============================  ==============  ==============
Figure                         Result          Bar
=============================  ==============  ==============
Runs passing                   12 of 12        all
All runs together              about 12 s      40 s
report_interval_cycles         4.00            at most 4
gate_interval_cycles           4.00            at most 4
report_to_gate_cycles          8               at most 10
Line coverage                  99.85%          90%
Branch coverage                99.27%          90%
Mutants caught, all            27 of 30        26 of 30
Mutants caught, control        14 of 20        14 of 20
=============================  ==============  ==============

1.4 Netlists
------------

The sign-off command runs the twelve runs on the synthesized netlist and on
the routed netlist of each design (``gatesim``, 24 items), and all passed in
runs full_r1 (frozen) and eco_r2 (post-ECO). The project's own checks add a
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

The sign-off of revision B (run compact_b1, runs/revision-b.rst) ran the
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

The surviving mutants are the nine of section 2.1, in the same units and
lines; no mutant of the new logic survived.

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

The sign-off of run llid_t6 (runs/derivative-1024.rst) ran the patched bench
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

2 Weaknesses
============

2.1 Surviving mutants
---------------------

Nine mutants survive the draw of the frozen RTL, three of the 30 over all
modules and six of the 20 in control logic. None of them changes what the runs
see at the ports. Eight of them change a register, an enable or a clock gate,
and each of these is caught by an assertion bound into the unit concerned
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
counts the nine mutants as survivors, and the figures of section 1.3 stand.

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

The ninth mutant (number 106) leaves ``reg_ctrl.rs_cancellable`` unchanged at
the move write. It stays a survivor, because it is equivalent. The flag is set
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

3 Protocol models
=================

The registration and pipeline models, their sizes, rules and results are
described in the protocol models document. ``make model`` runs them outside CI.
