.. -----------------------------------------------------------------------------
.. revision-a.rst : spare cells in the compact derivative (revision A)
.. -----------------------------------------------------------------------------

==========================================================
Run record: revision A of the compact derivative, spares
==========================================================

Revision A is the compact derivative of release 1.1 with 28 spare-cell
clusters in its base (specification, section 16). Run compact_a1 took it
from synthesis to the GDS with ``make compact-gds`` (8 threads) and through
the whole sign-off of ``signoff/mpcp_dba_compact.toml`` and the project's
own checks with ``make signoff-compact``. The layout was built twice from the
same commit, once when the clusters were added and once on a new machine
with an empty build folder, and both builds gave the figures below to the
last digit.

Changes to the flow
===================

- ``flow/spares.tcl``, sourced at the end of global placement, finds the
  rows, macro halos, blockages and the area of the clock roots by query,
  places the clusters on their grid points, fixes them and connects their
  pins (specification, section 16.5).
- Every stage sets ``dont_touch`` on the cells and nets of the settings'
  lists (``dont_touch_instances``, ``dont_touch_nets``) when it loads its
  database, and the removal of cells without a load in the placement stage
  skips held cells. The spare flip-flops are not held.
- The placement stage read the frozen design's settings and layer RC
  whatever the design, so release 1.1's derivative was placed with the
  frozen design's list of cells not to use (the updated kit's Liberty keeps
  the banned cells out in any case) and with the kit's original layer RC,
  whose Metal1 to Metal5 capacitance is 10% below the updated kit's. The
  stage now reads the settings file and layer RC of the design that it
  builds, which revision A needs for its spare-cell settings. The frozen
  design reads the same files as before, and its sign-off with this change
  gave SIGNOFF PASS with ``record`` 22 of 22 against its released figures.

Spare cells
===========

The floorplan check on the placed layout of run compact_a1:

::

   PASS  spare_clusters    28 clusters of 21 cells on 28 of 28 free grid points, of 48 in the core
   PASS  spare_grid        28 of 28 clusters within 15.84 um across and 1.89 um up or down of their grid points, every cell FIXED
   PASS  spare_area        9,855.8 um2 in 588 spare cells, 1.56% of 632,086 um2 of standard cells
   PASS  spare_distance    largest distance 160.5 um, from rebuffer9918 to spare_13, over 37,870 placed cells, against at most 180 um
   PASS  spare_clocks      56 spare flip-flops on their clock ports with reset tied high and data tied low, 5 of 28 clusters among the configuration units with core_clk and fabric_clk (spare_15, spare_16, spare_23, spare_24, spare_25)
   PASS  spare_ties        952 spare gate inputs on their cluster's tie nets, no output connected but the flip-flops' Q

The share is 1.56% of the placed standard-cell area and 1.51% of the routed
one (654,490 um2). The self-test ``make compact-check-floorplan-selftest``
removes one cluster, moves one off its grid point and miswires two, and the
check fails at ``spare_clusters``, ``spare_grid``, ``spare_clocks`` and
``spare_ties``.

Figures
=======

Run compact_a1 is compared below with run compact_r6 of release 1.1
(runs/compact-signoff.rst). Slacks are the sign-off's, the SRAM figures the
project's clock check on the routed stage.

=============================  ==================  ==================
Figure                         compact_r6          compact_a1
=============================  ==================  ==================
Global route, edges over       6                   5
Setup, slow                    +0.177 ns           +0.373 ns
Hold, fast / slow              +0.112 / +0.355 ns  +0.096 / +0.309 ns
Scan shift setup / hold        +6.809 / +0.112 ns  +6.875 / +0.096 ns
SRAM pin spread, slow / fast   0.085 / --          0.018 / 0.016 ns
SRAM lead, slow / fast         0.950 / 0.392 ns    1.033 / 0.444 ns
Cell area                      643,609 um2         654,490 um2
Hold buffers                   302, 0.43%          271, 0.38%
Idle power ratio               10.84%              13.91%
=============================  ==================  ==================

The idle power ratio rose by 3.1 points. The 56 spare flip-flops sit on the
ungated trees of their clocks, so their clock pins and the buffers that
serve them toggle in the idle window as in the workload; the limit is 15%.

Finding: the SRAM clock spread of release 1.1
=============================================

The SRAM clock-pin spread at the slow corner went from 0.010 ns in run
compact_r5 to 0.085 ns in run compact_r6, and the lead from 1.024 to
0.950 ns, where the only change was the removal of two inverters without a
load (``rebuffer3483``, ``rebuffer7757``). The clock tree reports of both
runs give the cause:

- After the tree stage both runs had the same tree: the same buffers in the
  same places, a planned spread of 0.012 ns and a lead of 1.006 ns at the
  slow corner. The tree is not the cause.
- The removal changed the placement of a few cells near the old inverters,
  and with it the routes that global routing and the post-route repair gave
  to the nets near the north mouth of the 40 um passage between
  ``u_reg_state`` and ``u_sla``, which is the most crowded part of the
  middle band.
- In run compact_r6 the router took the SRAM branch of the core tree
  (``clknet_1_0__f__00367_``, driven by an ``sg13g2_inv_16`` at
  (663.84, 612.36) um) round the east end of ``u_sla`` instead of through
  that passage. The net grew from 1,524 um to 2,144 um of wire.
- Five of the six SRAM clock pins on that net arrived 0.092 to 0.100 ns
  later at the slow corner, and ``u_addr_way0`` 0.025 ns later. The spread
  grew by that delay, and the lead, measured from the SRAMs' mean arrival
  to the registers', fell by the mean of it.

The spread is part of the hold budget of every path into an SRAM input,
since the latest SRAM pin meets the earliest register. At the fast corner
the worst hold slack into an SRAM fell from 0.194 ns (compact_r5) to
0.137 ns (compact_r6), still positive. A detour on one clock net can thus
move the spread by 0.1 ns after the tree stage has planned it, and only the
routed report shows it.

Revision A's tree is judged against this. Run compact_a1 has a spread of
0.018 ns at the slow corner and 0.016 ns at the fast corner, with leads of
1.033 and 0.444 ns; its SRAM branch takes the passage again. The project's
clock check (``make check-clocks`` on the routed stage) judges the spread of
the six SRAM pins at each corner and the lead, and passed on run compact_a1.

Finding: stage stamps and properties held only in the database
==============================================================

A stage stamp hashes the stage's input files, its command and the tool
versions. In release 1.1 the placement stage set ``dont_touch`` on the
re-inserted port buffer in the database alone, so a change of that choice
did not change any later stage's inputs, and run compact_r4 restarted the
later stages by hand (runs/compact-signoff.rst).

Every stage now sets the held cells and nets again from the settings' lists
when it loads its database (``hold_listed`` in ``flow/setup.tcl``). The
settings file is an input of every stage's stamp, so a change of a list
redoes every stage from the floorplan on, and a stage never relies on a
property that an earlier stage left in the database.

One working-build run showed it, on a copy of run compact_a1's build folder
with a settings file that adds ``scan_in_*_port_buffer`` to
``dont_touch_instances``:

::

   === changed list
   synth: inputs changed
   floorplan: inputs changed
   scan: inputs changed
   pdn: inputs changed
   global: inputs changed
   stitch: inputs changed
   place: inputs changed
   === same list
   === list restored
   floorplan: inputs changed
   scan: inputs changed
   pdn: inputs changed
   global: inputs changed
   stitch: inputs changed
   place: inputs changed

The first call changed the list, the second called make again with the
same list and redid nothing, and the third restored the committed settings
and redid every stage from the floorplan on. Synthesis was redone in the
first call too, because its stamp holds its command line, which names the
build folder of the copy. The run went to placement only. It is a
demonstration, not a committed test of the build scripts.

Sign-off
========

``make signoff-compact`` on the layout of run compact_a1, in the working
build of commit "Record revision B's sign-off figures (run compact_b1) and
the layout pictures of both revisions", compared the figures with the rows
of runs/signoff.csv that run compact_a1 had written:

::

   PASS  slack        39 of 39 items passed, 142 s
   PASS  electrical   19 of 19 items passed, 139 s
   PASS  ir           2 of 2 items passed, 762 s
   PASS  lvs          11 of 11 items passed, 1048 s
   PASS  drc          3 of 3 items passed, 1159 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mpcp_dba_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The sign-off gives setup +0.3729 ns at the slow corner and hold +0.0958 ns
at the fast corner and +0.3085 ns at the slow corner in both modes, a static
drop of 1.00% of VDD and 0.18% of VSS, 26.94 mW at the workload, line and
branch coverage of 99.85% and 99.27%, and 27 of 30 and 14 of 20 mutants
caught. Every own check passed:

::

   PASS: 0 failed                       (floorplan, with the spare-cell items)
   clock groups: PASS                   (spread and lead of the SRAM pins)
   PASS  banned_cells    no instance of the 7 banned cells among 93,095 components
   PASS  hold_buffers    271 hold buffers, 2,491.2 of 654,490.4 um2, 0.38% against 8%
   SCAN PASS 8 chains, 1302 shifts
   routed: XSIM PASS 1549 core and 674 fabric edges, no control output unknown
   idle_power: PASS ratio 13.91%, the limit is 15%

The scan shift takes 1,302 shifts, twice the longest chain: the seven core
chains hold 651 flip-flops each and the fabric chain 107, the 56 spare
flip-flops among them, against 1,288 shifts in the frozen design.
