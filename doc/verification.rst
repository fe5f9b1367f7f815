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

2 Weaknesses
============

2.1 Surviving mutants
---------------------

Nine mutants survive the draw of the frozen RTL, three of the 30 over all
modules and six of the 20 in control logic. Each was examined, and no test at
the ports can show it, for the reason given.

=========================================  ==============================================
Mutant                                     Reason it cannot be seen at the ports
=========================================  ==============================================
``in_reset`` stuck at 0 (top)              It keeps the gated clocks running during reset
                                           only; every register that an output depends
                                           on has an asynchronous reset.
reset of ``reg_ctrl.rs_addr_q`` lost       The address is used only while its request
                                           flag, which is reset, is high.
``poll_sched`` round flag cleared at the   The flag that stops the poll sweep's SRAM
wrong phase, or in every frame (two        reads then stays high longer. That costs
mutants)                                   power only.
``reg_ctrl.on_path`` loaded in every       The mover and path do not change between the
state                                      two states where it differs.
``reg_ctrl.job_rtt`` loaded while idle     Every job that uses it loads it when popped.
reset of ``reg_ctrl.discovery_enable_q``   The core clock runs through the reset, while
lost                                       ``CTRL`` holds the enable at 0, so the flop is
                                           0 at the release.
``cfg_regs.ind_busy`` stuck at 0           The bridge cannot start a new access before
                                           the indirect command has ended.
``reg_ctrl`` move write not marking its    Every path to the move write clears the flag
request as not cancellable                 before it, so the mutant holds the same value.
=========================================  ==============================================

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
