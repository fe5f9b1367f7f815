.. -----------------------------------------------------------------------------
.. design_review.rst : design review findings, fixes and coverage
.. -----------------------------------------------------------------------------

========================================
mpcp_dba Design Review
========================================

The plan was reviewed before design work, from the requirements and the plan
alone, by working concrete cases through it. The findings (DR-1 to DR-16) and
six cases found in a second reading of the plan (R2-1 to R2-6) are listed
below with their fixes and the runs that cover them. The runs are those of the
top-level testbench (``tb/mpcp_dba_tb.sv``) and the protocol models
``model/registration.m`` and ``model/pipeline.m``.

.. list-table::
   :header-rows: 1
   :widths: 6 36 7 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - After an idle spell one REPORT finds allocator stage B and
       ``gate_build`` gated off. The GATE repeats on ``tx_valid``, and
       returned credits are missed until ``rx_ready`` stays low.
     - serious
     - A clock gate is enabled while its unit holds a valid stage, queued
       descriptor, transmit valid or outstanding credit, and one cycle ahead
       by the upstream valid.
     - ``latency``, ``backpressure``, and every testbench run on the
       synthesized and routed netlists (sign-off ``gatesim``, runs full_r1
       and eco_r1). Four-state run (``make xsim``).
   * - DR-2
     - A core reset with the time at 0x9000_0000 sets NF to 0, which reads
       as 30 s ahead. Passed windows are not expired without a request.
     - serious
     - Each slot B raises NF to the current time plus the lead and expires
       passed windows. A core reset loads NF from the time register.
     - ``wrap``, ``model/pipeline.m``
   * - DR-3
     - The silent sweep's write-back overwrites a REPORT's clear of the
       silent count and retires an LLID with a GATE in flight. A poll's late
       write-back loses the sizer's residual, and the LLID is granted twice.
     - serious
     - The poll reads and writes the residuals at phases 1 and 3 of one
       frame. An operation whose word was written in between is cancelled
       and retried, and a poll waits while its LLID has a REPORT in flight.
     - ``races``, ``model/pipeline.m``
   * - DR-4
     - Windows [1000,1100) and [1100,1600), C = 992, L = 50, guard 4. The
       room test passes at the second window, and the burst [992,1042)
       overlaps the first.
     - serious
     - The room test counts only for the first entry that C meets. Later
       entries take a burst only after their end.
     - ``windows`` with these numbers, the overlap assertion on every grant,
       ``model/pipeline.m``
   * - DR-5
     - With one hash and two ways, a third MAC on a full set is refused at
       every discovery window. At 128 ONUs two fills in three lock an ONU
       out.
     - serious
     - Two independent hashes with two ways each, up to 16 relocations, and
       a counted refusal before any LLID is taken.
     - ``registration`` with MACs that collide in the first hash,
       ``model/registration.m``
   * - DR-6
     - W = 20,000 TQ and four reports of 25,000 TQ. The sum of 80,000 plus
       overhead wraps to 14,564 in 16 bits, while the residuals record
       80,000 as granted.
     - serious
     - The sum saturates at the length field less the overhead, and the
       residuals follow what was granted, queue 0 first.
     - ``sizing`` with these numbers
   * - DR-7
     - A third sizer stage registers the length in phase 1. Slot A loads at
       E8 and the GATE leaves at E12, over the limit of 10.
     - serious
     - Spare cycles go only to ``gate_build``. A third sizer stage needs the
       frame moved by one phase.
     - ``latency`` (``FIGURE report_to_gate_cycles``, limit 10)
   * - DR-8
     - With the SRAM branch 0.4 ns early, registers driving ``A_DIN`` and
       ``A_BM`` miss the 1.05 ns hold at the slow corner by about 0.49 ns on
       694 pins, and the kit update bans the delay cells that would fix it.
     - serious
     - The SRAM branch is built about 1.0 ns early at the slow corner
       (0.45 ns at the fast corner). No delay cells on SRAM inputs.
     - Whole sign-off of the frozen layout (run full_r1): hold +0.366 ns
       slow, +0.110 ns fast; SRAM lead 1.128 / 0.473 ns (``make
       check-clocks``). Post-ECO: run eco_r1, hold buffers 0.18% of the cell
       area (``make check-eco``).
   * - DR-9
     - A transfer in the first cycle after ``fabric_rst_n`` rises meets a
       slave still held by its synchronizer and is answered OKAY. A reset
       across the bridge clears held buses in the middle of a core write.
     - serious
     - ``cfg_ahb`` uses the AHB reset directly, each bridge half resets only
       itself, and the core's state reaches the fabric half as a
       synchronized status bit. Waiting accesses end with ERROR.
     - ``reset_core``, ``reset_fabric``, sign-off ``crossings`` (runs
       full_r1 and eco_r1).
   * - DR-10
     - Software fills all 16 entries, and the next discovery insert pushes
       out a software window.
     - minor
     - One entry is kept for discovery.
     - ``windows`` (full table)
   * - DR-11
     - With ``tx_ready`` low for longer than the lead, GATEs whose start has
       passed are still sent.
     - minor
     - Such GATEs are dropped at the transmit register and counted.
     - ``backpressure``
   * - DR-12
     - After a core reset discovery restarts while all SLA words are zero.
     - minor
     - Discovery stays off until software enables it.
     - ``reset_core``
   * - DR-13
     - The allocator only writes ``u_grant_hist``, so a grant count there
       cannot be incremented.
     - minor
     - The word holds the last grant and the last REPORT's arrival time,
       written with masks.
     - ``workload`` (poll grants checked against the reference model)
   * - DR-14
     - ONU B gets LLID 5 and is first polled from ONU A's leftover
       residuals.
     - minor
     - ``reg_ctrl`` clears the LLID's residual and grant history words at
       assignment.
     - ``registration`` (retire, then register again to the same LLID)
   * - DR-15
     - 5,500 scan flip-flops take 349,000 um2, so 560,000 um2 of standard
       cells leaves 8.3 um2 for each other cell.
     - minor
     - About 610,000 um2 and a core of about 1,833 x 1,410 um, derived
       again from the first netlist with scan flip-flops.
     - First synthesis, and the floorplan check on the placed design
   * - DR-16
     - Three chained 32-bit carry paths after the distant time register
       exceed the period. The shallow form costs about 600 cells a window.
     - minor
     - 400 to 600 cells a window in the budget, and a registered copy of
       the current time plus the lead beside the allocator.
     - Placed timing at the slow corner, routed setup +0.786 ns (run
       full_r1)
   * - R2-1
     - Guard 64, window [10000,20000) and C = 20,001. The window does not
       end after C, so the burst starts at 20,001 with no guard after the
       window.
     - serious
     - The first entry is the one whose end plus guard lies after C, and
       the burst then starts at its end plus guard (20,064).
     - ``windows`` with these numbers, ``model/pipeline.m``
   * - R2-2
     - A discovery window reserves only its GATE length, so a REGISTER_REQ
       from an ONU at 20 km, up to 12,500 TQ later, lands in time granted to
       a registered ONU.
     - serious
     - The table reserves ``DISC_LENGTH`` + ``DISC_RTT``, and the GATE
       announces ``DISC_LENGTH``.
     - ``windows``
   * - R2-3
     - An ONU that reports empty queues gets only its laser and sync
       overhead, has no time to send a REPORT and is retired as silent.
     - serious
     - The REPORT time of the rate class is added outside the SLA cap and
       inside the saturation limit, and the GATE sets ``force_report``.
     - ``sizing`` (empty queues)
   * - R2-4
     - A REGISTER_ACK that arrives while ``reg_ctrl`` is busy with a
       REGISTER_REQ can neither wait nor be refused, and is lost.
     - serious
     - A four-entry registration queue stands in front of ``reg_ctrl``, and
       ``rx_ready`` needs a free entry, counting descriptors in flight.
     - ``races``, ``model/registration.m``
   * - R2-5
     - After a fabric reset the late acknowledge of an old access in the
       core half completes a new write with OKAY, and the write is never
       made.
     - serious
     - After a fabric reset the slave inserts wait states until the core
       half has ended the old access and reports idle. The status bit
       resets to busy.
     - ``reset_fabric``
   * - R2-6
     - At full rate with grants of 1,000 TQ, NF gains about 998 TQ per
       REPORT and is 2^31 TQ ahead after about 75 ms. It then reads as past,
       and new grants overlap grants already sent.
     - serious
     - A grant that would end more than 2^26 TQ ahead is refused and
       counted, with NF unchanged. No poll is made while NF lies beyond that
       horizon.
     - ``wrap``, ``model/pipeline.m``

The protocol models found four more faults in the plan as first specified.
They changed the architecture, so they are listed below in the same form. The
model rules are those of the protocol models document.

.. list-table::
   :header-rows: 1
   :widths: 6 36 7 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M-4
     - A retired LLID was freed at once. An ONU that missed its
       Deregistration keeps sending in grants for an LLID that another ONU
       then gets.
     - serious
     - A retired LLID stays quarantined, bound to its MAC, for
       ``SILENT_LIMIT`` further sweep visits before it is freed.
     - ``registration``, ``races``, ``model/registration.m``
       (``reg-no-quarantine``)
   * - M-5
     - A refusing REGISTER_ACK that answers an earlier REGISTER frees an
       LLID that the ONU has meanwhile accepted in a later REGISTER.
     - serious
     - A refusal retires the LLID: a Deregistration is sent and the LLID is
       quarantined.
     - ``registration`` (T-6), ``model/registration.m``
       (``reg-refusal-frees``)
   * - M-11
     - With ``LEAD`` below ``GUARD`` a window is removed while a burst can
       still be placed inside its guard.
     - minor
     - Software keeps ``LEAD`` at or above ``GUARD`` (interface
       specification, section 4.2).
     - ``windows`` (T-12 at ``LEAD`` = ``GUARD``), ``model/pipeline.m``
   * - M-15
     - A poll that has written back its residuals is granted after its LLID
       was retired or made pending by a new REGISTER_REQ.
     - serious
     - Such a poll is dropped without a grant when the LLID's state word is
       written before its slot B.
     - ``races``, ``model/pipeline.m`` (``pipe-poll-after-retire``)

The closure of the frozen design and the kit update brought the findings
below. They changed the flow, not the architecture.

.. list-table::
   :header-rows: 1
   :widths: 6 36 7 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C-1
     - The route stage read hold at the fast corner up to 18 ps better than
       sign-off (+0.035 against +0.017 ns). It used the layout tool's own
       extraction at nominal capacitance, with the cut resistances of the
       wire estimates (2 ohm for 20), and the ECO would have steered by it.
     - serious
     - Routed stages are extracted as sign-off extracts (OpenROAD, LEF
       values, capacitance x1.12 slow and x0.88 fast). A repair stage on the
       routed database pads hold to 0.05 ns at the fast corner.
     - runs/hold-correlation.rst: within 3.6 ps of sign-off on the worst 20
       endpoints. Run full_r1: hold +0.110 ns fast.
   * - C-2
     - The kit's extra DRC rules had never been run on the GDS, and the
       specification allows no DRC waiver.
     - minor
     - ``make drc-extra-frozen`` and ``make drc-extra-eco`` run them once on
       each GDS.
     - runs/extra-drc.rst
   * - C-3
     - Nine mutants survived the bench, which sees only the ports. Eight
       change a register, an enable or a clock gate.
     - minor
     - Bench assertions bound into the RTL units see the eight. The ninth
       (``rs_cancellable`` at the move write) is equivalent.
     - ``tests/bench.mk`` with ``tb/mpcp_dba_probes.sv``, ``make
       probes-selftest``; verification document, section 2.1
   * - C-4
     - The frozen design holds 13,823 cells that the kit update bans
       (5,901 ``inv_1``, 3,397 ``buf_1``, 3,135 ``nand2_1``, 1,390
       ``nor2_1``), 14.7% of the standard-cell area, in every region of the
       core. No delay cell is placed.
     - serious
     - The ECO resizes each in place to its drive-2 twin and legalizes the
       swapped cells with the others locked.
     - ``make census-frozen``; ``make check-eco`` (none left, run eco_r1)
   * - C-5
     - The vertical passages beside the middle-band SRAMs carry Metal2 at
       96 to 98% of their tracks and Metal4 at 88 to 91%. Global route
       counts 5 edges above their adjusted capacity, under the limit of 10.
     - minor
     - None in the frozen floorplan. A wider channel between ``u_reg_state``
       and ``u_sla`` would remove it.
     - runs/global-route.rst, ``make congestion-map``

The compact derivative (specification, section 15) was reviewed in the same
way before its layout. Its findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 36 7 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-17
     - Cells and macros take 64.9% of the planned core. At 53% the core
       would be 2,518,600 um2, larger than release 1.0, so a floorplan check
       at 53% fails every smaller outline.
     - major
     - The outline (at most 2,120,000 um2) and a starting utilization of
       about 65% are the derivative's own targets, and the floorplan check
       holds each design to its own settings file.
     - ``make compact-check-floorplan`` (65.4%, die 2,112,092 um2), in CI;
       sign-off goal ``die_area_um2`` of ``mpcp_dba_compact``
   * - DR-18
     - ``poll_sched`` in the logic band would route its residual
       read-modify-write on ``u_queue_rpt`` around the middle pair. The plan
       also named a worst path through the sizer that the sign-off report
       gives as ``u_queue_rpt.rdata[49]`` to ``u_queue_rpt.u_sram/A_DIN[15]``.
     - major
     - Units stand by the SRAMs they read. The worst paths are taken from
       the derivative's own reports, and the write-back loop gets a budget
       from the SRAM lead (specification, section 15.6). The ECO record
       names the path as the report gives it.
     - Routed timing at the slow corner with the loop read out
       (``sram_loops.rpt``, +0.176 ns, run compact_r6)
   * - DR-19
     - The middle band east of the pair (150,500 um2) cannot hold the
       11,200 to 13,500 cells of the allocator and its neighbours.
     - medium
     - No unit is held to a band. The allocator spreads from the channel
       to the north band east of the pair. The corridor east of the pair
       is 739 um wide (about 1,540 tracks on each of Metal2 and Metal4), and
       the pair's spacing of 40 um adds 84 tracks on each.
     - Trial placement and ``make congestion-map-compact``
       (``doc/congestion_compact.png``), runs compact_t1 and compact_r6
   * - DR-20
     - With 20 um halos the rows in each pin gap are about 24 um wide with
       their rails cut on both sides, and a 100.8 um strap pitch can miss
       them, while the placer pulls pin registers into them.
     - medium
     - A placement blockage over each pin gap, and rows under 40 um
       removed. Every remaining row is crossed by a strap of each net.
     - ``make compact-check-floorplan`` (``pin_gap_blockage``,
       ``gap_keepout``, ``rows_strapped``, 219 of 219 rows), its self-test
       case ``floorplan_compact_bad``, and the sign-off grid checks of
       ``mpcp_dba_compact``

Revision B of the compact derivative, a change of the metal masks alone on a
base with spare cells (specification, section 16), was reviewed in the same
way before its layout. Its findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 36 7 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-21
     - A revision field of revision A held at 0x00 would stand on
       ``sg13g2_tielo`` outputs, and no Metal1 edit at a tielo gives a 1, so
       revision B could not read 0x01. The field would also have needed a
       wrapper in the RTL of release 1.0.
     - serious
     - No tie-cell field in the base. Revision B sets bit 0 of ``ID`` with
       spare gates and a cluster's tie cells, in the same change as interrupt
       bit 6, and every cluster holds one ``sg13g2_tiehi`` and one
       ``sg13g2_tielo``.
     - ``ID`` read as 0x4D50_0101 by revision B's testbench on its RTL and
       netlists, and as 0x4D50_0100 by revision A's locked testbench.
       Equivalence of revision B's netlist (runs/revision-b.rst)
   * - DR-22
     - The change adds branches to long nets (``cr_wdata[6]``, the event,
       the address decode, the ``irq`` input and the clock enable cone). The
       router's incremental mode destroys and reroutes each touched net on
       Metal2 to Metal5, moves neighbours and clock trunks whatever their
       wire type, and stops when the top layer is lowered on a routed
       database.
     - serious
     - The touched nets keep their wiring. Only the new branches are routed,
       in a separate session on revision A's DEF with every other net and
       the kept wiring held as special wiring and routing limited to Metal2
       and Metal3, and are merged into the patched DEF.
     - Sign-off frozen check of revision B, which holds the base layers
       and Via3 and every layer above it (runs/revision-b.rst)
   * - DR-23
     - Bit 6 and its enable are ``core_clk`` registers in ``cfg_regs``, but
       the clusters by the configuration units had only ``fabric_clk``
       flip-flops. On a 330 um grid the nearest ``core_clk`` pair could be
       233 um away in a straight line, and 330 um as routed on Metal2 and
       Metal3.
     - minor
     - A cluster among the configuration units carries one flip-flop on each
       clock. The grid pitch is 204.12 by 222.0 um, which puts every placed
       cell within about 151 um of a cluster (limit 180 um).
     - ``make compact-check-floorplan`` (``spare_clusters``,
       ``spare_area``, ``spare_distance``, ``spare_clocks``) and its
       self-test case ``spares_bad``. Revision B's sign-off timing
   * - DR-24
     - By the kit's LEF sizes the planned cluster is 344.6 um2, and 22
       clusters take 7,581 um2, 1.18% of 643,609 um2 of standard cells,
       against the 6,400 um2 and 1% that the plan stated.
     - minor
     - 28 clusters of 351.99 um2 with a tiehi and a tielo each, 9,855.8 um2
       or 1.5%, inside the unchanged outline.
     - ``make compact-check-floorplan`` (``spare_clusters``,
       ``spare_area``), and the sign-off goal ``die_area_um2`` of
       ``mpcp_dba_compact``
   * - DR-25
     - The plan chose the revision by a define in ``rtl/`` and edited the
       testbench in place, while an ECO's RTL or test change must be a patch
       applied to a copy, so that the frozen design's RTL stays as released.
     - serious
     - ``rtl/`` and ``tb/`` stay as in release 1.0, with the testbench
       locked. Revision B's changes are a patch in ``eco/revb``, which make
       applies to a copy, and revision B's sign-off configuration names the
       copy.
     - The lock check of every design, and the record check of the frozen
       and post-ECO designs, in one clean-checkout ``make signoff``
       (runs/release-1.2.rst)

The power recovery of the compact derivative (specification, section 17)
was reviewed in the same way, from the split of run compact_a1, before its
layout runs.

.. list-table::
   :header-rows: 1
   :widths: 6 36 7 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-26
     - Gating the spare flip-flops removes about 3.4% of run compact_a1's
       full load F from both runs, leaving idle at about 0.105 F and full
       load at about 0.966 F. A further 10% cut of full load, mostly in logic
       that is dark in idle, takes it to about 0.90 F, and an idle ratio
       target of 11% fails at 11.6% although idle power fell.
     - serious
     - Both power targets in mW against run compact_a1: workload
       standard-cell power at least 10% below, idle at least 22% below. The
       ratio keeps the specification's limit of 15% and is reported after
       each measure.
     - The project's power run on both revisions, with its figures after
       each measure (runs/power-recovery.rst)
   * - DR-27
     - A sizing stage that stopped at the repair margin of 0.10 ns would
       leave no room for a metal-only fix: revision B taps the event, the
       register write strobe and data bit 6, the ``irq`` input, the
       ``cfg_regs`` gate enable and the read multiplexer, each with a new
       branch of up to about 250 um of Metal2 and Metal3, about 50 fF and
       0.15 to 0.3 ns at the slow corner on a drive-2 output, and can resize
       nothing.
     - medium
     - The sizing stage makes no cell smaller below 0.30 ns of setup slack at
       the slow corner; revision B is made again on the sized base in the
       same release.
     - Revision B's sign-off on the sized base, and the worst setup slack
       of its touched nets in its run record (runs/revision-b.rst)
   * - DR-28
     - Once revision B puts a band's spare gate on the ``cfg_regs`` enable, a
       later fix that needs a spare flip-flop of that band for another
       unit's register would be clocked only when ``cfg_regs`` runs; a
       second enable or a free-running clock needs a logic cell or a
       tie-high at the root, and the nearest cluster is up to about 180 um
       away.
     - minor
     - Beside each spare gate stand its own tie-low and tie-high and one
       spare ``sg13g2_or2_2`` with its inputs tied low.
     - The spare-gate items of the floorplan check (``spare_gates``,
       ``spare_gate_enables``: cells present, held, within 20 um of their
       gate) and its self-test case ``spares_bad``

The 125 MHz grade of the compact derivative (specification, section 18) was
reviewed in the same way, from revision A's records at 115 MHz, before its
layout runs.

.. list-table::
   :header-rows: 1
   :widths: 6 36 7 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-29
     - The failing read paths start at the capture rows, which the register
       leaves clock (run compact_r5's worst, ``u_sla.rdata[6]`` to
       ``u_poll_sched.window[12]``, +0.161 ns at 8.695 ns, is -0.534 ns at
       8.000 ns), so no SRAM clock lies on them. The ``u_queue_rpt``
       write-back loop gains only from a smaller lead on that macro, which
       fast-corner hold bounds at about 0.36 ns against 0.408 ns now: 0.13
       to 0.16 ns at the slow corner, so the loop stays near -0.36 ns.
     - serious
     - The capture rows' subtree gets a root of its own and leads the
       register leaves by 0.5 ns at the slow corner, taken from the
       SRAM-to-capture arc; the SRAM leads stay; the hold paths from the
       capture rows are repaired at the fast corner. The specification
       gives the lead's range at both corners.
     - The grade's clock check (capture lead 0.40 to 0.70 ns slow, 0.15 to
       0.35 ns fast, and its self-test case), its sign-off setup and hold,
       and the listing by class before and after (runs/grade-125.rst)
   * - DR-30
     - Run compact_a7's 24.37 mW scaled to 125 MHz is 26.49 mW, so a goal of
       26.96 mW leaves 0.47 mW; giving back the 0.3 ns of register latency
       that the 1.3 tree cost undoes its 0.86 mW saving, 0.93 mW at 125 MHz,
       and 26.49 + 0.93 = 27.42 mW fails the goal before any cell grows.
     - serious
     - The ``power_mw`` goal is 27.9 mW: the scaled power, the tree's cost
       and 0.5 mW for larger cells. Each measure states its power cost with
       its expected gain.
     - The sign-off's ``power_mw`` goal in the grade's configuration, and
       the power split of the grade (runs/grade-125.rst)
   * - DR-31
     - A path across two unit gates shares only about 0.28 ns of tree; at
       2.53 ns of mean register latency, 5% OCV on 2.25 ns of unshared tree
       on each side costs 0.225 ns. A path of 7.20 ns of clock-to-output and
       logic and 0.10 ns of setup fits a budget of 7.34 ns, yet its slack is
       8.000 - 0.26 - 1.05 x 7.20 - 0.225 - 0.10 = -0.145 ns.
     - medium
     - The stage budget is 7.52 ns of derated path, about 7.16 ns at
       nominal delay, and the expected gains are derived from it.
     - The listing by class at 8.000 ns and the grade's sign-off setup
   * - DR-32
     - If the ``reg_ctrl`` gate, compact_a7's worst gating check at 8.000 ns,
       moves down into its unit's subtree while the spare gates of its bands
       stay at the roots, a later fix that gives a spare gate that enable
       meets the check that failed at the root, plus a branch of several
       hundred um back to the root, against the 250 um that the 0.30 ns stop
       allows for.
     - medium
     - Each spare gate stands at the tree level of the unit gates of its
       band, beside the moved gate of the unit with the most flip-flops in
       its band, where a gate moves.
     - The spare-gate items of the floorplan check, and the gating checks
       and clock arrivals of the unit and spare gates in the grade's listing
   * - DR-33
     - Revision B's proof found no relation between the registers in four
       jobs of 900 to 1,800 s when one ``cfg_regs`` gate of the reference
       faced three gates on one enable in the final netlist; cloning the
       ``reg_ctrl`` gate into one gate per region gives the same shape, and
       the grade's final-netlist proof fails the same way.
     - medium
     - A gate is moved in preference to cloning; a cloned gate gets
       revision B's proof (a twin check of every clone on the final DEF, and
       the proof on a copy whose registers take the first clone's output).
     - The grade's final-netlist equivalence proof (``make
       compact-125-equiv-final``)

The 1,024-LLID derivative (specification, section 19) was reviewed in the
same way before its RTL and layout.

.. list-table::
   :header-rows: 1
   :widths: 6 36 7 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-34
     - A parameter ``LLID_COUNT`` in ``rtl/`` that chose the SRAM wrappers
       by a generate branch would put each SRAM under a new scope
       (``u_queue_rpt`` becomes ``g_512.u_queue_rpt``). The 512-LLID
       netlists of the five released designs would change their names, so
       the constraints of the SRAM lead and the capture rows and the flow's
       macro queries would match nothing, the equivalence proof would pair
       no macros, and the frozen design's RTL, which must rebuild its
       database, would change.
     - serious
     - ``rtl/`` and ``tb/`` stay as released and the testbench stays
       locked. The derivative's RTL and testbench changes are patches that
       make applies to copies, as for revision B, and the 1,024-word
       wrappers are files of their own.
     - The lock check, the ``record`` check of the five released designs
       and the byte comparison of their layouts in one clean-checkout
       ``make release``, and CI applying the derivative's patches before its
       function checks
   * - DR-35
     - Revision B's patch changes ``ID`` from 0x4D50_0100 to 0x4D50_0101. A
       derivative that rewrote that line in ``rtl/`` (0x4D50_0200) would
       leave the hunk without its old line, ``patch`` would reject it and
       revision B would fail in ``make signoff``.
     - medium
     - Each patch applies to its own copy of the released sources, so
       revision B's and the derivative's never meet.
     - CI applying revision B's patches with its ``design`` and ``bench``
       checks, and revision B's sign-off in the release run
   * - DR-36
     - The pin gaps open only onto the north and south edges, so every wire
       between the receive channel and the logic band passes the 1,035 um
       by 336 um east of the middle pair. Placing ``grant_merge``,
       ``grant_alloc``, ``resv_windows`` and ``gate_build`` (about 14,000
       cells, 235,000 um2) there fills 68% of it before any passing wire,
       where revision A already had 7 to 11 gcell edges over capacity and
       the roots' cluster stands.
     - medium
     - Units are placed from the first netlist's areas, the allocator group
       spreads over the east parts of the three bands, and the first 250 um
       east of the middle pair is held to 45% of cells, with its Metal2 and
       Metal4 tracks counted against the wires crossing it. The grade's
       corner blockages and root placement are available, and a split
       middle pair is allowed if the trial needs it.
     - The trial's global route (congestion map, the passage's tracks
       against its crossing wires, gcell edges over capacity) and the unit
       picture
   * - DR-37
     - A die of 1,908 x 1,468 um is 2,800,944 um2, over the goal of
       2,800,000 um2.
     - minor
     - A core of 3,931 sites by 382 rows (1,886.88 x 1,443.96 um) gives a
       die of 1,907.04 x 1,466.64 um, 2,796,941 um2 at 1.3003:1.
     - The sign-off's ``die_area_um2`` goal and the floorplan check's aspect
       ratio and utilization
   * - DR-38
     - Three macro bands of 336.46 um, a channel of 170 um, a logic band of
       190 um and four halos of 20 um make 1,449.4 um against a core of
       1,445 um.
     - minor
     - The channel and the logic band share what the macro bands leave:
       207.9 um and 223.0 um between the macros, 167.9 um and 183.0 um of
       rows inside the halos.
     - The floorplan check (macros, halos and rows inside the core) and the
       trial placement

Revision B of the 1,024-LLID derivative (specification, section 20) was
reviewed in the same way before its RTL and layout. The review assumed both
candidate changes of section 20.2. The model then chose the second search
alone, and the entries below are given for that choice.

.. list-table::
   :header-rows: 1
   :widths: 6 36 7 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-39
     - At the pop the mover's registers take the queue head's hashes and the
       head moves on. The first step overwrites both with the first
       occupant's hashes, and the path store keeps only the new MAC's places
       that are on the path. A restart that reloads the mover as the idle
       state does takes the next queued MAC's hashes. If a place of that MAC
       is free, MAC A is written there with a new LLID, sits at none of its
       own places, and its next REGISTER_REQ takes a second LLID, so the
       table holds A twice.
     - serious
     - The new MAC's two hashes are held at the pop (``held_h0`` and
       ``held_h1``, 20 flip-flops) and reload the mover in the restart
       state. The second search adds at most 17 search steps and one hint
       read.
     - The testbench's fill whose first search dead-ends and whose second
       places the ONU, followed by a second REGISTER_REQ of that MAC, which
       must be found with its LLID, and revision B's registration model
       with its planted restart fault
   * - DR-40
     - Synthesis maps plain flip-flops, and the flow swaps in scan cells
       after the floorplan and stitches them after global placement. The
       search flag and the held hashes therefore arrive as plain
       flip-flops: the floorplan check's scan-cell item fails on them, and a
       scan cell left unstitched fails the scan shift simulation's count
       against the chain list.
     - medium
     - Every added flip-flop is swapped for its scan cell and stitched into
       a ``core_clk`` chain with the chain lengths within one. The chain
       list is written again and the scan shift simulation runs on the final
       netlist.
     - Revision B's floorplan check and the scan shift simulation on its
       final netlist
   * - DR-41
     - The released registration model gives its MACs one index for both
       hashes and bounds the walk at two moves. It has no second search, so
       it cannot reach a first search that dead-ends and a second that
       places the ONU, and its covers say nothing of the restart.
     - medium
     - The released model stays as revision A's. Revision B gets a model of
       its own at the smallest size at which the first search dead-ends and
       the second succeeds, with planted faults of its own, and its run time
       and any cut are recorded.
     - ``make model`` with both models and their planted faults
   * - DR-42
     - CI took 8 min 43 s at release 1.4 and 18 min 9 s at release 1.5, so
       the derivative's items cost about 9 min 26 s and about 1 min 51 s was
       left under 20 minutes. Revision B's bench, coverage and mutants need
       several minutes more.
     - medium
     - Revision B's function checks take the place of the released
       derivative's in CI. The derivative's patches and bench are released,
       and its function checks and bench self-tests move to ``make
       signoff``. CI still applies the derivative's patch, on which revision
       B's applies.
     - The CI time from a clean checkout in the README

One risk was left to the trial. The hash compare of distinct hashes would add
about four gate levels to h1's bit 0 on the path from the address table's
capture rows through the victim hash into the mover's registers, a class at
+0.341 ns after sizing in run llid_t6. The model chose the second search
alone (specification, section 20.2), so the compare is not built and
``mac_hash`` is unchanged. The path was timed on both synthesized netlists
without wires (``make revb1024-synth-path``): 4.42 ns of slack on the
derivative and 4.96 ns on revision B. After the ECO the capture-read class
is at +0.338 ns and the class that holds the mover's registers at +0.309 ns
(run llid_b1, runs/eco-1024.rst).

Six faults of the released RTL and constraints were later shown by concrete
cases against the interface specification (sections 3.2, 4.2, 4.3 and 9,
integration notes section 2.2). They hold for every design built from the
RTL, and each was mended in the RTL, the derivatives' patches or the
constraints, and every design laid out again.

.. list-table::
   :header-rows: 1
   :widths: 6 36 7 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-43
     - A REPORT pushed past a window while GUARD is written from 0x20 to
       0x80 between its stages A and B starts at the window's end + 0x80,
       but NF becomes the end + 0x20 + L + 0x20, so the next grant starts
       64 TQ before the burst ends. A slot B request overlaps the next grant
       the same way.
     - serious
     - Stage B takes GUARD from stage A's registers, with the other sums
       that hold it.
     - ``windows``, GUARD sweeps in slots A and B
   * - DR-44
     - A limited 1G grant with ``OVERHEAD_1G`` written between the sizer's
       stage 1 and the slot A load is sent as 53,215 or 12,319 TQ, and as
       253 TQ with ``REPORT_TIME`` written from 1 to 255, not 65,535.
     - serious
     - O + R is registered with the stage 1 results and added from there.
     - ``sizing``, OVERHEAD_1G and REPORT_TIME sweeps
   * - DR-45
     - A discovery request held for a credit while ``DISC_LENGTH`` is
       written from 0x40 to 0x1000 announces 0x1000 TQ and reserves 0x80, or
       announces 0x40 and reserves 0x1040. The next grant starts inside the
       announced window.
     - serious
     - The request carries ``DISC_RTT`` in its RTT field, and the GATE
       announces the placed length less it. The derivative's 15-bit RTT
       holds it too.
     - ``races``, DISC_LENGTH sweep
   * - DR-46
     - ``LEAD`` lowered by a write between the stage A of a discovery
       request and the NF raise that ends its slot B places the window with
       the old value and raises NF with the new one. NF then stays up to
       3 TQ short of the window's start, so a REPORT grant with L +
       ``GUARD`` of at most 3 TQ goes out ahead of the window, which neither
       value alone gives.
     - minor
     - The raise takes the ``LEAD`` of the slot's stage A.
     - ``races``, LEAD sweep
   * - DR-47
     - ``DISC_LENGTH`` and ``DISC_RTT`` of 0 insert an empty discovery
       window, and the order assertion of the window table fails on it.
     - minor
     - The assertion keeps its order part and allows an empty window.
     - ``windows``, empty discovery windows
   * - DR-48
     - A false path removed the hold check from ``fabric_rst_n``, and with
       it the removal check of its synchronous release, in the constraints
       that the hand-off SDC is written from.
     - medium
     - The release is timed like the other AHB inputs, 11 ns for recovery
       and a minimum delay of zero for removal, in both modes.
     - Sign-off slack (recovery and removal) of every design

The power run of revision B after that mend showed one fault of revision B's
change (specification, section 17.4), which was mended in its change list
alone, on the same revision A.

.. list-table::
   :header-rows: 1
   :widths: 6 36 7 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-49
     - Revision B put the spare gates of two bands on the ``cfg_regs``
       gate's enable, so the 25 unused spare flip-flops of those bands and
       their subtrees ran whenever ``cfg_regs`` did: 0.18 mW at the
       workload, which with the mend's 48 flip-flops took revision B to
       19.647 mW against its target of 19.526 mW (run compact_b4).
     - medium
     - Each spare gate takes that enable ANDed with the condition under
       which its bit can change: a status write or ``REG_COMPLETED`` for
       ``irq_status[6]``, an enable write for ``irq_enable[6]``, built from
       spare cells.
     - The power check's targets on revision B (``make idle-power``), the
       spare gate check of the proof's clock edit and its self-test
       (``revb-spare-gates``, ``revb-spare-gates-selftest``)
