.. -----------------------------------------------------------------------------
.. setting-reads.rst : settings taken once for each request, in every design
.. -----------------------------------------------------------------------------

==========================================================================
Run record: settings taken once for each request, and the fabric reset
==========================================================================

The interface specification, section 9, has a setting written against work
in flight take effect for work that starts after the write; work already in
flight takes the old or the new value, never both. The RTL took four
settings at two pipeline stages of one request, an assertion stopped the
bench on a legal setting, and the functional constraints removed the
removal check of the fabric reset's release. This record gives the faults,
the cases that show them, the mends, and the layouts of the seven designs
built again from the mended RTL. Slacks are at the slow corner with 5% OCV
unless the text says otherwise.

Faults
======

=====  ========================================  ==============================================
Item   Fault                                     Effect at the ports
=====  ========================================  ==============================================
1      ``grant_alloc``: stage B formed the       A grant pushed past a window starts at its end
       pushed start from the live GUARD, while   plus the new GUARD, while NF and the stored
       NF and the stored window end used the     window end take the old one. With a GUARD raised
       GUARD registered in stage A               to more than twice the old, the next grant
                                                 overlaps the burst; a discovery window loses
                                                 part of its round-trip margin
2      ``report_sizer``: stage 1 limited G with  A limited grant leaves the 65,535 TQ slot:
       O + R, stage 2 added the O + R of the     53,215 or 12,319 TQ sent with OVERHEAD_1G
       next cycle                                changed, 253 TQ with REPORT_TIME changed
3      ``grant_merge`` summed DISC_LENGTH into   The discovery GATE announces one DISC_LENGTH
       the request at its slot B load;           while the table reserves the other
       ``grant_alloc`` read it again, live, for
       the GATE in stage B
3a     ``grant_alloc``: the NF raise that ends   NF up to 3 TQ short of a discovery window
       a slot B read LEAD one edge after stage   placed with the old LEAD, so a grant with
       A had placed the request with it          L + GUARD of at most 3 TQ can go before it
4      ``resv_windows``: the assertion           The bench stops at the first discovery window
       ``window_order`` required a non-zero      when DISC_LENGTH and DISC_RTT are both 0
       length
5      ``set_false_path -hold -from              The removal check of the synchronous release of
       [get_ports fabric_rst_n]`` with a reason  fabric_rst_n was not timed in the block or in the
       that named the assertion and a core       hand-off constraints
       side copy that does not exist
=====  ========================================  ==============================================

Item 3a was found by reading the allocator for every setting that stage A
and a later edge read. A reading of the allocator, the merge, the sizer, the
poll scheduler, the GATE builder and the registration controller for each
setting that they take found no other setting read at two edges of one
request; this is a finding by reading, not by a test. The design review
lists the six faults as DR-43 to DR-48.

Cases
=====

Each case is a sweep that steps the request, or the rise of ``tx_ready`` in
front of a request held for a credit, one core cycle at a time against one
write, from both halves of the core cycle. A probe line shows the step that
lands the write between the two stages. The sweeps are phases of the
released runs, since the sign-off command allows a bench twelve runs:

=====  ========================  =======  ==============================================
Item   Sweep                     Run      Input
=====  ========================  =======  ==============================================
1      GUARD slot A              windows  REPORTs of 370 TQ behind a booking just past
                                          NF, GUARD 0x20 to 0x80 and back
1      GUARD slot B              windows  a discovery window pushed past a booking,
                                          nine GATEs of 170 TQ held by ``tx_ready``
2      OVERHEAD_1G, REPORT_TIME  sizing   four reports of 0xFFFF against an SLA window
                                          of 0xFFFF at 1G; O of 36,896 and 49,216 TQ,
                                          then R of 1 and 255 TQ
3      DISC_LENGTH               races    DISC_RTT and DISC_LENGTH 0x40, nine GATEs
                                          held, DISC_LENGTH written to 0x1000
3a     LEAD                      races    LEAD lowered from 0x1000 to 0x400, grants of
                                          1 TQ and a GUARD of 1 TQ
4      empty windows             windows  DISC_LENGTH 0, DISC_RTT 0, DISC_PERIOD 300,
                                          REPORT traffic
=====  ========================  =======  ==============================================

``make bench-selftest`` applies ``tests/cases/settings_unmended.patch``, the
reverse of the RTL mend, to a copy of ``rtl/`` and runs windows, sizing and
races on it. Its run of commit "Bench self-test: require the later GUARD
slot B and DISC_LENGTH sweeps to fail too" gave:

.. code-block:: text

   windows: failed as it must, at the GUARD slot A sweep, and again at the
            GUARD slot B sweep: ERROR at 597880.4 ns: REPORT grant accepted at cycle 68746
   sizing: failed as it must, at the OVERHEAD_1G sweep: ERROR at 348061.7 ns: REPORT grant accepted at cycle 40018
   races: failed as it must, at the LEAD sweep and again at the DISC_LENGTH
          sweep: ERROR at 1081830.2 ns: REPORT grant accepted at cycle 124398

and windows then stopped at ``resv_windows.sv:273: Assertion failed in
...window_order``, the empty windows' case. The same three runs pass on the
mended RTL, in the sign-off's bench and in ``make probes``. The sizing run on
the unmended copy stops at the bench's limit of 25 errors inside the
OVERHEAD_1G sweep, so the self-test does not reach its REPORT_TIME sweep. One
run by hand on that copy, with the limit raised in a copy of the bench, reached
it (``PROBE REPORT_TIME sweep reached its case at 400307.3 ns``) and failed
there, with residuals of ``a021ffffffffffff`` against ``a11fffffffffffff``
among the errors; that run is not part of CI.

Mends
=====

- ``grant_alloc`` registers GUARD with the other stage A values
  (``lookup_guard``) and forms the pushed start from it.
- ``report_sizer`` registers the base O + R with the stage 1 results
  (``s1_base_len``) and forms L from that register.
- A discovery request carries DISC_RTT in its RTT field from the slot B
  load, and the GATE announces the placed length less it.
  ``grant_alloc`` no longer reads DISC_LENGTH.
- The NF raise that ends a slot B takes stage A's LEAD (``lead_last``).
- ``window_order`` checks the order of the windows without their length.
- fabric_rst_n has the AHB inputs' budgets in both modes: 11 ns for recovery
  and a minimum delay of zero for removal. core_rst_n keeps its exceptions,
  each with its reason.

The 1,024-LLID derivative's RTL and bench patches are rebased on the mend;
revision B of the compact derivative and of the 1,024-LLID derivative patch
none of the mended lines.

Layouts
=======

Every design was laid out again from the mended RTL. The first layouts of
the mend showed the faults below, each mended in the flow or the settings
before the runs of the table.

- The floorplan sized each core from the netlist's area, so the frozen die
  grew to 2,545,825 um2 and the compact derivative's to 2,121,397 um2, over
  their limits. Both cores are now given in sites and rows as released
  (3736 x 365 and 3402 x 332), as the grade and the 1,024-LLID derivative
  already gave theirs.
- Revision A's placement left 11 gcell edges above their adjusted capacity,
  over the flow's limit of 10, at the north corners of the middle pair.
  Partial blockages of 40% at those corners were added.
- The grade left 11 edges at the same four corners with its 40% boxes; held
  to 30%, it left 7.
- On revision A, setup repair in placement drove the core reset synchronizer
  straight from core_rst_n, and the electrical check failed on port buffers.
  The repair stage now puts a held buffer on any input that reaches logic
  other than buffers and antenna diodes.
- The 1,024-LLID derivative's placement after scan stitching spread cells
  into the passage east of ``u_sla`` (51.1% against the check's limit); the
  passage is now held for that placement too (26.4%). Its floorplan check
  judged the spare clusters' clocks on the placed registers, where the flow
  chooses them at global placement, and failed at spare_12; it now judges
  them on the global stage.
- Revision B of the compact derivative was carried to the new revision A:
  the change list names the new layout's anchor nets (``eco/revb/anchors.py``
  shows their logic), and branch taps are rounded to the manufacturing grid,
  since one tap fell 5 nm off it.

Runs
====

The seven designs were then laid out again from an empty build folder with
8 threads (runs full_r2 to llid_b2 of the table of runs) and signed off with
``make -k signoff-DESIGN SIGNOFF_FLAGS=--record``. The first sign-off of the
grade, run compact_g8, failed on its power goal:

.. code-block:: text

   FAIL  goals        6 of 7 items passed, 0 s
           fail power_mw: 27.934 (at most 27.9)

The power report of that run against release 1.6's grade, rebuilt from its
commit in a work tree and put through the sign-off's power check alone
(27.622 mW, as recorded), put 0.240 mW of the 0.312 mW rise in the 48 new
flip-flops (``lookup_guard``, ``lead_last`` and ``s1_base_len``), which are
clocked in every cycle of the workload. Its congestion map had the 7 edges
above capacity at the north mouth of the channel between the pair and at the
west corner of u_reg_state, none at the corners of u_sla. Those two corners
went back to 40%, as before the mend, and run compact_g9 passed with 5
edges, 3 of them at the north-east corner of u_sla.

The last line of each sign-off was:

.. code-block:: text

   SIGNOFF PASS mpcp_dba: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mpcp_dba_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS mpcp_dba_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mpcp_dba_compact_b: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS mpcp_dba_compact_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mpcp_dba_1024: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mpcp_dba_1024_b: 30 passed; not applicable: rebuilt, levels, faults, record

The record check is not applicable because ``--record`` writes the figures
instead of comparing them. The figures below are those of the sign-off of
each run, against release 1.6 (runs/release-1.6.rst). Slacks are the worst of the functional mode.

================  ===========  ===========  ===========  ===========  ===========  ===========  ===========
Figure            full_r2      eco_r3       compact_a8   compact_b4   compact_g9   llid_t7      llid_b2
================  ===========  ===========  ===========  ===========  ===========  ===========  ===========
Setup, slow       +0.427 ns    +0.296 ns    +0.276 ns    +0.276 ns    +0.245 ns    +0.322 ns    +0.324 ns
(release 1.6)     +0.786 ns    +0.365 ns    +0.206 ns    +0.206 ns    +0.278 ns    +0.270 ns    +0.179 ns
Hold, fast        +0.113 ns    +0.111 ns    +0.107 ns    +0.108 ns    +0.115 ns    +0.099 ns    +0.087 ns
(release 1.6)     +0.110 ns    +0.113 ns    +0.122 ns    +0.121 ns    +0.108 ns    +0.104 ns    +0.093 ns
Power, sign-off   25.283 mW    25.805 mW    24.572 mW    24.747 mW    27.862 mW    27.424 mW    27.503 mW
(release 1.6)     24.779 mW    25.277 mW    24.367 mW    24.545 mW    27.622 mW    26.973 mW    27.034 mW
Cell area, um2    611,226      645,139      652,531      652,531      671,627      665,322      672,134
(release 1.6)     608,058      641,810      652,092      652,092      667,260      661,430      671,722
Wire, um          2,875,071    2,894,602    3,004,555    3,007,823    3,049,440    2,966,926    3,128,618
(release 1.6)     2,919,503    2,932,620    2,901,507    2,904,780    3,016,032    2,866,350    3,118,736
Removal of        +0.158 /     +0.159 /     +0.116 /     +0.116 /     +0.283 /     +0.110 /     +0.110 /
fabric_rst_n,     +0.473 ns    +0.477 ns    +0.403 ns    +0.403 ns    +0.820 ns    +0.368 ns    +0.367 ns
fast / slow
================  ===========  ===========  ===========  ===========  ===========  ===========  ===========

The removal check of fabric_rst_n's release is met in both modes of every
design, with the same slack in shift as in the functional mode; release 1.6
did not time it. Every design passed the sign-off with ``--record`` and all
its own checks: floorplan and spares, clocks, scan shift, four-state
simulation, the idle ratio, cells and hold buffers, equivalence, and the
change stages of both revisions B (``eco/revb/anchors.py`` on the new anchor
nets, touched-net slack +0.979 ns; the ECO of the 1,024-LLID derivative's
revision B with its frozen table of 674 removed cells and 21 new flip-flops).

The layout pictures of the frozen, post-ECO, revision A, grade and 1,024-LLID
layouts in ``doc/`` are those that ``make`` wrote for these runs
(``build/*/gds/layout.png``).

Open
====

- Revision B of the compact derivative draws 19.647 mW of workload
  standard-cell power in ``make idle-power`` against the plan's target of
  19.526 mW, 10% below run compact_b1. Revision A draws 19.468 mW and meets
  it. The 48 new flip-flops take 0.221 mW of the sign-off's workload power at
  115 MHz on both revisions. The miss is listed in ``signoff/pending``; the
  sign-off goal of 24.80 mW is met (24.747 mW).
- Every design's sign-off power rose against release 1.6, by 0.20 to
  0.53 mW. The new flip-flops take 0.220 to 0.225 mW of it at 115 MHz and
  0.242 mW in the grade; the rest follows from each new layout.
- The bench self-test does not reach the sizing run's REPORT_TIME sweep on
  the unmended RTL; the run by hand above did.
- CI took 28 min 35 s from a clean clone on an otherwise idle machine, over
  the 20 minutes that it aims at (verification document, section 4.2).
- The empty windows have no probe line; their case is shown by the window
  order assertion on the unmended RTL.
- The hand-off views of the seven layouts were written and read back
  (runs/views.rst). The frozen and post-ECO models give ``rx_valid`` a hold
  requirement 0.033 and 0.032 ns above the full design's, on the safe side,
  which the views check now allows up to 0.040 ns.
- The kit's extra DRC rules (862 rules) ran once on each of the seven GDS
  files with no marker (runs/extra-drc.rst). Seven of them at once with CI
  and the views ran the machine out of memory, and the operating system
  killed the checks of the frozen, post-ECO and 1,024-LLID revision B
  layouts; run again three at a time, they passed.
