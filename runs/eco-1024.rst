.. -----------------------------------------------------------------------------
.. eco-1024.rst : revision B of the 1,024-LLID derivative by ECO
.. -----------------------------------------------------------------------------

========================================================
Run record: revision B of the 1,024-LLID derivative
========================================================

Revision B of the derivative, ``mpcp_dba_1024_b``, is made by a functional
ECO on run llid_t6's sized and routed database (specification, section 20).
Its run is named llid_b1. It ran with ``make revb1024-layout`` with 8
threads in ``build/revb1024/flow``, and ``make signoff-revb1024`` signed it
off. Slacks are the flow's, from the sign-off extraction, at the slow corner
with 5% OCV unless the text says otherwise.

Search rule
===========

``make refusal-rate`` (1,000 fills from seed 1, 36 s) gave the refusals below
for the released rule and the candidates at 1,024 LLIDs.

=====================  =========  ==========================  ====================  ==============================
Rule                   Load       ONUs refused                Fills with a refusal  Nearest free place, refusals
=====================  =========  ==========================  ====================  ==============================
released               90%        11 of 922,000               11 of 1,000           --
released               100%       21 of 1,024,000 (0.0021%)   20 of 1,000           16 within 1 move, 5 within 2
distinct hashes        90%        3 of 922,000                3 of 1,000            --
distinct hashes        100%       7 of 1,024,000 (0.00068%)   7 of 1,000            6 within 1 move, 1 within 2
second search          100%       0 of 1,024,000              0 of 1,000            none refused
both                   100%       0 of 1,024,000              0 of 1,000            none refused
=====================  =========  ==========================  ====================  ==============================

Under the second search alone no load refused an ONU, and the second search
placed the 21 ONUs that the first refused. Distinct hashes alone left 7
refusals at movers with four distinct places all on the path, each with a
free place within two moves. Revision B takes the second search alone, so
``mac_hash`` is unchanged and the hash compare of the plan's first proposal
is not built. The longest relocation took 12 moves under every rule.

First synthesis
===============

Synthesis of revision B's patched RTL (``make revb1024-synth``) gave the
netlist below, against the derivative's first synthesis.

=============================  ==============  ==============
Figure                         Derivative      Revision B
=============================  ==============  ==============
cells                          33,287          33,727
logic cells                    31,884          32,284
flip-flops                     4,690           4,711
standard-cell area             521,147 um2     527,565 um2
=============================  ==============  ==============

The path from the address table's read data through the victim hash into
the mover's registers, timed on the synthesized netlists without wires
(``make revb1024-synth-path``), has 4.42 ns of slack on the derivative and
4.96 ns on revision B, so no compare is moved a cycle later.

Changed registers
=================

Synthesis restructures the logic throughout, and only 7,201 of about 31,000
structural net keys of the two netlists match, so ``eco/revb1024/cones.py``
compares the 15,805 compare points of the two synthesized netlists by
function, by random simulation and then a solver's proof of each point
(4 min 26 s). The sign-off's equivalence check on the start against revision
B's netlist names the same registers. The changed registers and the cells of
their fan-in cones in the two netlists are listed below.

=============================  ==========  =============  =============
Registers                      Bits        Cone before    Cone after
=============================  ==========  =============  =============
``path_index``                 160         225 to 233     228 to 242
``path_way``                   16          226 to 230     229 to 236
``mover_h0``, ``mover_h1``     20          302 to 316     320 to 342
``job_index``, ``job_way``     11          295 to 299     312 to 320
``aw_addr_q``                  10          181 to 190     203 to 221
``next_h0``, ``next_h1``       20          33 to 44       39 to 49
``walk_length``                5           224 to 230     235 to 247
``state``                      3           84 to 385      107 to 379
``aw0_req_q``, ``aw1_req_q``   2           419, 420       441, 444
``aw_idle``, ``aw_we_q``       2           580, 42        609, 50
``ev_reg_refused``             1           37             42
``u_cfg_ahb.hrdata_q[0]``      1           26             27
``held_h0``, ``held_h1``       20          new            62 to 73
``second_walk``                1           new            23
=============================  ==========  =============  =============

Nine compare points of the report sizer's sums were left undecided by the
solver and are taken as unchanged, since no change reaches that unit; the
sign-off's equivalence check proves them.

ECO stages
==========

The patch copies the changed cones into the routed database: 978 cells are
built, 600 nets of the layout are reused where a cone meets unchanged logic,
and 17 cones end in a swap of one pin. The old cones' dead gates are swept.
The new cells are placed in free sites next to their connections with every
start cell locked, the 21 new flip-flops are swapped for scan cells and
stitched into the seven ``core_clk`` chains, three a chain (665 and 666
cells, against 662 and 663; the ``fabric_clk`` chain keeps 108), and the changed nets are rerouted
incrementally. Repair then works on the new cells and changed nets only, with
the start cells and clock nets held and no delay cells. The stages are listed
below.

================  ======  =========================================================
Stage             Time    Result
================  ======  =========================================================
synth             50 s    33,727 cells
compare           266 s   251 changed registers, 21 new, patched layout proved at
                          314 points against revision B's netlist
eco               11 s    1,005 cells added (978, 6 scan-enable leaf buffers, 21 tie
                          cells), 627 removed, 1,752 nets rerouted, no router
                          violation or antenna fault; setup -3.309 ns
eco_repair        13 s    448 buffers added, 36 patch cells resized, 767 nets
                          rerouted, no hold repair needed
final             10 s    a second round on the first round's extraction: 4 cells
                          resized, 9 nets rerouted; setup +0.177 ns
================  ======  =========================================================

Each stage's extraction and timing took about 30 s. A rebuild from an empty
folder reproduced the final DEF byte for byte in about 7.5 minutes. An
earlier version moved 10 start cells by one site in the repair's own
legalization, which locking the start cells during repair cured.

The eco stage's 222 failing endpoints ran from the registration queue's
head into the mover's registers and the address table's address
(``queue_head[0]`` to ``mover_h1[6]``, -3.309 ns), on new cells placed
across the middle pair of macros. The setup slack by path class before and
after the repair, against run llid_t6's, is listed below.

==================  ===============  ============================  ==============
Class               llid_t6, sized   llid_b1, eco (222 failing)    llid_b1, final
==================  ===============  ============================  ==============
gating_unit         +0.357           +0.135                        +0.316
sram_write          +0.268           +0.186                        +0.177
capture_read        +0.341           +0.340                        +0.338
allocator           +0.314           +0.312                        +0.312
port                +0.894           +0.887                        +0.886
other               +0.398           -3.309                        +0.309
==================  ===============  ============================  ==============

The sram_write class lost 0.09 ns on a path from ``base_len_10g[1]`` to
``u_queue_rpt`` that the ECO did not touch, through the rerouted wiring
beside it, and still meets.

Sign-off
========

``make signoff-revb1024`` ran the sign-off and every own check. The sign-off
passed every check, ``frozen`` with the figures below, and failed only
``record`` until its figures were recorded (``signoff run --record``).

=============================  ==============  ==============
Frozen figure                  llid_b1         Allowed
=============================  ==============  ==============
cells added                    1,453           --
cells removed                  627             listed under except
cells resized                  0               --
cells moved                    0               none
nets rerouted                  3,965           --
=============================  ==============  ==============

The sign-off counts 3,965 nets with changed wiring, against the 2,200 that
the ECO's stages rerouted on purpose, because the router also rewires
neighbours of a rerouted net. The figures of revision B against run llid_t6
are listed below.

=========================================  ==================  ==================
Figure                                     llid_t6             llid_b1
=========================================  ==================  ==================
setup, sign-off                            +0.270 ns           +0.179 ns
hold, fast / slow                          +0.104 / +0.318 ns  +0.093 / +0.257 ns
scan shift setup, flow                     +7.076 ns           +7.042 ns
``power_mw``                               26.97               27.03
idle share of full load                    11.32%              11.44%
static drop, VDD                           0.163%              0.163%
die area                                   2,796,941 um2       2,796,941 um2
logic cells, sign-off                      31,878              32,278
register skew, slow / fast                 0.176 / 0.079 ns    0.258 / 0.099 ns
SRAM lead, slow / fast                     1.090 / 0.418 ns    1.093 / 0.418 ns
hold buffers, share and under 0.30 ns      0.46%, 0 of 335     0.45%, 0 of 335
read arcs                                  pass                pass
scan chains shifted                        8                   8
final netlist against the RTL              equivalent          equivalent
=========================================  ==================  ==================

The register skew rose because the 21 new flip-flops hang on existing
``reg_ctrl`` leaves, which the ECO may not rebuild, and stays under the
clock check's 0.30 ns. The own checks passed: the floorplan check on the
routed layout with its spare items (``--routed``, the passage density not
applicable after placement), the clock check, the read arcs, the banned
cells and hold buffers, the frozen table against the ECO's lists, the scan
shift of the 8 chains on the final netlist and its new chain list, the
four-state run, the idle power, and the proof of the final netlist against
revision B's RTL, whose self-test finds the derivative's routed netlist
different from it. ``doc/eco_1024_changes.png`` shows the removed and added
cells and the rerouted nets over the derivative's layout.

Not checked
===========

The passage east of the middle pair is held in global placement only, and
the ECO's cells are placed after it, so its density is not judged on
revision B. Three core chains carry 1.0 to 1.4 mm of extra scan wire to the
new flip-flops. Two stamp names of the ECO's first version clashed with the
flow's and the post-ECO design's, and one run rewrote the post-ECO design's
resize stage in its own folder; that stage was rebuilt by its own make and
its content hash equals its recorded stamp.
