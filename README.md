# mpcp_dba: MPCP discovery and DBA scheduler

`mpcp_dba` is the upstream scheduler of one 10G-EPON OLT port. It takes
REPORT, REGISTER_REQ and REGISTER_ACK descriptors from the MAC receive path,
sizes and places one grant for each REPORT past up to 12 reserved windows,
runs discovery, registers ONUs and retires silent ones, and hands GATE and
REGISTER descriptors to the MAC transmit path. Software configures it over
AHB-Lite. The block is about 31,000 standard cells and six single-port SRAMs
on IHP SG13G2, with a 115 MHz core clock and a 50 MHz configuration clock.
The OLT chip uses four copies, one per PON port.

![Routed layout](doc/layout.png)

The compact derivative, the same block in a 17% smaller outline on the
updated kit, with 28 spare-cell clusters in its base (revision A,
specification, sections 15 and 16):

![Routed layout of the compact derivative, revision A](doc/layout_compact.png)

Revision B of the derivative adds interrupt bit 6 REG_COMPLETED and raises
the revision in `ID` by a change of Metal1, Via1, Metal2, Via2 and Metal3
alone on revision A's routed layout. Its changed nets, with the spare cells
that it uses:

![Changed nets of revision B](doc/revb_changes.png)

## Status: Release 1.5

Release 1.5 adds a derivative with 1,024 LLIDs per port, `mpcp_dba_1024`
(specification, section 19; runs/derivative-1024.rst): every LLID-indexed
table on a 1,024-word SRAM (two RM_IHPSG13_1P_1024x32_c2_bm_bist, four
RM_IHPSG13_1P_1024x64_c2_bm_bist), a 10-bit index, 10-bit address table
hashes, a 15-bit round-trip time in the state word with the drop of a time
that does not fit, and `ID` 0x4D50_0200, at 115 MHz on the updated kit in a
die of 1,907.04 x 1,466.64 um. Its RTL and testbench are patches in
`llid1024/` that make applies to copies of the released `rtl/` and `tb/`,
which stay as released. Its floorplan keeps revision A's bands with the
taller macros, holds the passage east of the middle pair to 45% of cells in
global placement, puts two spare rows in each pin gap and takes the grade's
register tree; no gcell edge is over capacity. Release 1.5 is the commit
"Record release 1.5 from one clean-checkout make release" (section Releases
below). Each of its six designs gives **SIGNOFF PASS** with the release bars
of the sign-off command, with the `record` check and every own check
passing, in one `make release` (`make -k signoff` with the release bars)
from a clean checkout of commit "Give release 1.5 in the README: the
1,024-LLID derivative's column, what differs for software, its weaknesses
and the empty pending list" with an empty build folder, in 90 min 1 s, and
its six layouts are the same to the byte as the working build's
(runs/release-1.5.rst). Between that commit and the release only documents
changed. The designs are:

- the frozen design of release 1.0 (`signoff/mpcp_dba.toml`),
- the same design after the ECO for the late kit update
  (`signoff/mpcp_dba_eco.toml`),
- revision A of the compact derivative with the power measures of release
  1.3 (`signoff/mpcp_dba_compact.toml`),
- revision B of the compact derivative, revision A changed on five metal
  masks (`signoff/mpcp_dba_compact_b.toml`), whose RTL and testbench are
  patches in `eco/revb` applied to copies,
- the 125 MHz grade of the compact derivative
  (`signoff/mpcp_dba_compact_125.toml`, design description
  `designs/mpcp_dba_compact_125.json`),
- the 1,024-LLID derivative (`signoff/mpcp_dba_1024.toml` on its own
  locked limits, design description `designs/mpcp_dba_1024.json`).

The five designs of release 1.4 build and sign off exactly as released: the
sign-off's `record` check holds their figures to runs/signoff.csv, and the
release run compares their layouts to the byte with those of release 1.4.
`rtl/` and `tb/` are those of release 1.0, and `eco/revb/rtl.patch` and
`eco/revb/tb.patch` those of release 1.2. The
figures of the first two columns come from the runs full_r1 (commit "Time
routed stages with the sign-off extraction and repair hold after routing")
and eco_r2 (commit "Close the kit update by ECO on the frozen routed
database") of release 1.0, those of revision A from run compact_a7 (commit
"Time the spare flip-flops of the derivative as if their gates were open"),
those of revision B from run compact_b3 (commit "Make revision B again on
the sized base, with its spare gates on the cfg_regs enable"), those of
the grade from run compact_g7 (commit "Add the 125 MHz grade of the compact
derivative, mpcp_dba_compact_125") and those of the 1,024-LLID derivative
from run llid_t6 (commit "Lay out the 1,024-LLID derivative in a 1,907 x
1,467 um die and sign off its layout (run llid_t6)"); the power run's figures
of the first two columns are those of the release 1.3 run.

| Target (specification) | Limit | Frozen | Post-ECO | Compact, revision A | Compact, revision B | Compact, 125 MHz grade | 1,024 LLIDs | Run |
|---|---|---|---|---|---|---|---|---|
| Cells at `RESERVED_WINDOWS` = 12 | about 31,000 | 31,006 logic cells (32,367 in all) | same netlist | 31,179 logic cells (32,696 in all), 588 spare cells and 5 spare clock gates | revision A's cells | 31,900 logic cells (33,315 in all), 588 spare cells and 5 spare clock gates | 31,878 logic cells (33,281 in all), 567 spare cells and 8 spare clock gates; ceiling 64,000 | runs/rtl-freeze.rst, runs/compact-trial.rst, runs/revision-a.rst, runs/grade-125.rst, runs/derivative-1024.rst |
| REPORT acceptance interval | at most 4 cycles | 4.00 | 4.00 | 4.00 | 4.00 | 4.00 (32 ns) | 4.00 | bench `workload` |
| GATE interval | at most 4 cycles | 4.00 | 4.00 | 4.00 | 4.00 | 4.00 (32 ns) | 4.00 | bench `workload` |
| REPORT to GATE latency | at most 10 cycles | 8 | 8 | 8 | 8 | 8 (64 ns) | 8 | bench `latency` |
| Setup, slow corner, 115 MHz (grade: 125 MHz), 5% OCV | slack at least 0 | +0.786 ns | +0.365 ns | +0.206 ns | +0.206 ns | +0.278 ns at 125 MHz | +0.270 ns | sign-off |
| Hold, fast / slow corner | slack at least 0 | +0.110 / +0.366 ns | +0.113 / +0.365 ns | +0.122 / +0.351 ns | +0.121 / +0.351 ns | +0.108 / +0.339 ns | +0.104 / +0.318 ns | sign-off |
| Scan shift, 25 MHz, setup / hold | slack at least 0 | +6.971 / +0.110 ns | +6.957 / +0.113 ns | +6.783 / +0.122 ns | +6.746 / +0.121 ns | +6.065 / +0.108 ns | +7.076 / +0.104 ns | sign-off |
| Static IR drop, VDD / VSS | at most 3% | 0.075% / 0.055% | 0.077% / 0.058% | 0.49% / 0.21% | 0.49% / 0.21% | 0.75% / 0.15% | 0.16% / 0.11% | sign-off |
| DRC (with the kit's extra rules once), LVS, router violations | none | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | sign-off, runs/extra-drc.rst |
| Die area | at most 2,543,200 um2 (compact: 2,120,000; 1,024 LLIDs: 2,800,000) | 2,543,132 um2 | 2,543,132 um2 | 2,112,092 um2 | 2,112,092 um2 | 2,112,092 um2, revision A's outline | 2,796,941 um2 (goal at most 2,800,000) | sign-off |
| Starting utilization, aspect ratio | 53% (compact: about 65%), 1.3:1 | 53.0%, 1.30:1 | unchanged outline | 65.4%, 1.30:1 | unchanged outline | 65.7% in revision A's core, 1.30:1 | 70.7% (about 68% planned), 1.30:1 | `make check-floorplan`, `make compact-check-floorplan`, `make compact-125-check-floorplan`, `make llid1024-check-floorplan` |
| Spare cells | about 1.5% of cell area, every cell within about 180 um | -- | -- | 28 clusters, 9,855.8 um2 (1.55%), 161.0 um; 5 spare clock gates | 19 of 588 used, 2 of 5 spare gates | 28 clusters, 9,855.8 um2 (1.55%), 158.7 um; 5 spare clock gates | 27 clusters, 9,503.8 um2 (1.47%), 169.6 um; 8 spare clock gates | `make compact-check-floorplan`, runs/revision-b.rst, `make compact-125-check-floorplan`, `make llid1024-check-floorplan` |
| Masks changed from revision A | Metal1 to Metal3, Via1, Via2 | -- | -- | -- | 37 nets on Metal1 to Metal3; base layers and Via3 to TopMetal2 unchanged | -- | -- | sign-off `frozen` |
| Workload standard-cell power (compact: at least 10% below runs compact_a1 and compact_b1, 21.696 and 21.697 mW) | -- | 19.537 mW | 20.042 mW | 19.201 mW (-11.5%) | 19.383 mW (-10.7%) | 21.993 mW at 125 MHz | 20.139 mW | `make idle-power` |
| Idle standard-cell power (compact: at least 22% below runs compact_a1 and compact_b1, 3.016 and 3.017 mW) | -- | 1.990 mW | 2.055 mW | 1.989 mW (-34.1%) | 1.990 mW (-34.0%) | 2.363 mW at 125 MHz | 2.280 mW | `make idle-power` |
| Idle power as a share of full load | at most 15% | 10.18% | 10.25% | 10.36% | 10.26% | 10.75% | 11.32% | `make idle-power` |
| Sign-off workload power, goal (compact) | at most 24.80 mW | 24.8 mW | 25.3 mW | 24.37 mW (clock 4.87 mW) | 24.55 mW (clock 4.98 mW) | 27.62 mW (clock 6.43 mW), goal at most 27.9 mW | 26.97 mW (clock 5.63 mW, SRAMs 7.39 mW), goal at most 28.5 mW | sign-off `power_mw` |
| Line and branch coverage | at least 90% | 99.85%, 99.27% | 99.85%, 99.27% | 99.85%, 99.27% | 99.85%, 99.27% | 99.85%, 99.27% | 99.85%, 99.27% | sign-off |
| Mutants caught, all and control | 85%, 70% | 90%, 70% | 90%, 70% | 90%, 70% | 90%, 70% | 90%, 70% | 90%, 75% | sign-off |
| SRAM clock lead, slow / fast | about 1.0 / 0.45 ns | 1.128 / 0.473 ns | 1.144 / 0.478 ns | 1.113 / 0.408 ns | 1.113 / 0.408 ns | 1.077 / 0.417 ns; capture rows 0.536 / 0.223 ns (0.40 to 0.70 / 0.15 to 0.35 ns) | 1.090 / 0.418 ns; read arcs within 0.152 ns and 136.1 um | `make check-clocks`, `make compact-125-check-clocks`, `make llid1024-check-clocks`, `make llid1024-sram-arcs` |
| Scan chains | 8, shifted bit for bit | 8 pass | 8 pass | 8 pass | 8 pass, with the two used spare flip-flops | 8 pass | 8 pass | `make scan-sim` |
| No control output unknown after reset | none | pass | pass | pass | pass | pass | pass | `make xsim` |
| Banned cells | none after the ECO, none in the compact netlist | 13,823 (before the ECO) | 0 | 0 | 0 | 0 | 0 | `make check-eco`, `make compact-check-cells`, `make compact-b-check-cells`, `make compact-125-check-cells`, `make llid1024-check-cells` |
| Hold buffers | under 8% of cell area | 0.12% (81 cells) | 0.18% (129 cells) | 1.08% (778 cells) | 1.08% (778 cells) | 1.62% (1,195 cells) | 0.46% (335 cells), none on a path under 0.30 ns of setup | `make check-eco`, `make compact-check-cells`, `make compact-b-check-cells`, `make compact-125-check-cells`, `make llid1024-check-cells` |
| Equivalence of the layout netlist with the RTL | proved | placed netlist | -- | placed and final (sized) netlist | final netlist against revision B's RTL, the new flip-flops clocked from the `cfg_regs` gate on the proof's copy, its spare gates checked as twins of that gate | placed and final (sized) netlist | placed and final (sized) netlist against the patched RTL | `make equiv`, `make compact-equiv`, `make compact-equiv-final`, `make compact-b-equiv` (with `revb-gate-twins`), `make compact-125-equiv`, `make compact-125-equiv-final`, `make llid1024-equiv`, `make llid1024-equiv-final` |
| Worst setup slack through revision B's touched nets, slow corner | room for a metal-only fix (DR-27) | -- | -- | -- | +1.713 ns | -- | -- | `make compact-b-touched-slack` |
| Outline, pins and macros through the ECO | unchanged | -- | unchanged | -- | unchanged | revision A's; LEF equal in outline, pins and obstructions, its target; the pins' antenna figures are its own | own outline; LEF read back | sign-off `frozen`, `make check-eco`, `make views-check-grade` |

The IR drop is fed at the block's own supply pins on TopMetal2 and is the
block's share of the chip's drop. Every power target of the compact
derivative is met on both revisions, and every target and goal of the
125 MHz grade and of the 1,024-LLID derivative is met. `signoff/pending` is
empty: the grade's LEF target is its outline, pins and obstructions, which
equal revision A's (specification, section 18.4).

The kit's extra DRC rules (862 rules) were run once on each GDS with no
marker, for the derivative on those of release 1.3 too (runs/extra-drc.rst).

What differs for software on the 1,024-LLID derivative (interface
specification, section 8.5): `ID` reads 0x4D50_0200; LLIDs 0 to 1,023 are
valid; `IND_SELECT` takes a 10-bit index; `DISC_RTT` holds 15 bits; the
state word keeps the round-trip time in bits 25:11, the address table way in
bit 10 and the index in bits 9:0; the address table's LLID field is bits
57:48 and its hashes are 10 bits; a REPORT or REGISTER_REQ whose round-trip
time is 32,768 TQ or more is dropped and counted in `RX_DROPPED`;
`SWEEP_FRAMES` resets to 0x0200, which keeps the silent time and the
quarantine; the table clear after a core reset takes 1,024 cycles and the
poll round twice as long. Every other port and register is the same.

What differs between the revisions, for the chip: `ID` reads 0x4D50_0100 on
revision A and 0x4D50_0101 on revision B, and only revision B has bit 6
REG_COMPLETED in `IRQ_STATUS` and `IRQ_ENABLE` (interface specification,
section 8.4). Both have the same outline, pins and abstract view (`make
views-check-revisions` finds the LEFs equal). The 125 MHz grade has revision
A's function and registers, so its `ID` also reads 0x4D50_0100: software
cannot tell the grades apart, and the chip must record which grade it
carries. Its LEF has revision A's outline, pins and obstructions (`make
views-check-grade`); the antenna figures of its pins are its own, and the
chip's antenna check must read the LEF of the grade that it carries.

Weaknesses found and kept: the north-east corner of the compact derivative's
middle pair is its most crowded place, with 7 gcell edges above their
adjusted capacity at global routing of revision A against the flow's limit
of 10 (runs/power-recovery.rst), and a small change of the cells at the
clock roots moved it to 11 in one run; the vertical passages beside the
frozen design's middle-band SRAMs carry Metal2 at 96 to 98% of their tracks
(runs/global-route.rst); the window table costs about 660 cells a window;
the idle run uses a discovery period of 0x1000 TQ, so its power ratio is an
upper bound; the frozen slow model makes the setup check of `tx_ready`
0.096 ns longer than the full design, an error of the layout tool's model
writer that is on the safe side (doc/integration.rst, section 6.5); the
compact derivative's static drop leaves the chip less of a shared 3% budget
than the frozen design's; the derivative's worst setup slack, 0.206 ns, is
under the 0.30 ns that the sizing stage keeps, on paths that the repair left
there and that sizes could not lift, and the smaller tree buffers lengthen
the register clock by about 0.3 ns at the slow corner, which every clock
gating check pays (runs/power-recovery.rst); the timer takes a clock gate's
output as constant when its enable is, whatever its test enable, so both
SDCs set the spare gates' tied-low enables to 1 and time the spare
flip-flops as if their gates were open, which in functional mode times
paths that do not switch and cost 300 hold buffers; a detour of one clock
net after the tree stage can move the SRAM clock spread by 0.1 ns, which
only the routed report shows (runs/revision-a.rst); in revision B the other
spare flip-flops of the two bands run with the `cfg_regs` clock, which
costs 0.18 mW at the workload against revision A. Of the 125 MHz grade
(runs/grade-125.rst): revision A's worst path is a write path into
`u_queue_rpt` through the sizer's overhead sum that sizes could not lift,
which only a new synthesis for a shorter clock shortens; the gcell edges
above capacity moved between 4 and 19 with small changes of the layout, so
the grade's 5 hold for its own layout; the capture lead costs 417 hold
buffers more than revision A, and the grade's worst path, from a capture row
into the sizer, carries one; the sharper register tree takes about 0.2 mW
more than the power goal allowed for it; its static drop on VDD, 0.75%, is
the derivative's highest, at the north-west corner of `u_reg_state`. Of the
1,024-LLID derivative (runs/derivative-1024.rst): the address table refuses
about 2 ONUs in 100,000 at full load at both sizes, at a mover whose four
places are all on the search path (most often a MAC whose two hashes are
equal), though a free place lies within two moves, and the refused ONU is
refused again until a retirement changes the table; the passage east of the
middle pair is held only in global placement, so its placed share (43.3%) is
checked and its routed one is not; the cells and macros fill 70.7% of the
core against the 68% planned, since the plan's estimate left out the scan
flip-flops; the first route of each run missed setup by up to 0.47 ns
before the repair. The released layouts hold one clock net (two on the
grade) from a root buffer to a clock gate without `USE CLOCK`; the
derivative marks every clock net, and the released layouts are not made
again for it.

## Releases

A fresh clone has no tags, so each release is named by the title of its
record commit, and checked out by that title:

    git checkout ':/^Record release 1.2 from'

`:/` takes the newest commit whose message matches, so each title below is
unique in the history. This was run in a fresh clone for releases 1.0 to 1.3
before the record commit of release 1.4 (runs/release-1.4.rst).

| Release | Commit title | Designs | Record |
|---|---|---|---|
| 1.0 | Record release 1.0: release bars and a clean-checkout make signoff pass on both designs | frozen, post-ECO | runs/release.rst |
| 1.1 | Record release 1.1 from one clean-checkout make release | frozen, post-ECO, compact derivative without spares | runs/release-1.1.rst |
| 1.2 | Record release 1.2 from one clean-checkout make release | frozen, post-ECO, compact revisions A and B with spare cells | runs/release-1.2.rst |
| 1.3 | Record release 1.3 from one clean-checkout make release | frozen, post-ECO, compact revisions A and B with power recovery | runs/release-1.3.rst |
| 1.4 | Record release 1.4 from one clean-checkout make release | frozen, post-ECO, compact revisions A and B, 125 MHz grade of the compact derivative | runs/release-1.4.rst |
| 1.5 | Record release 1.5 from one clean-checkout make release | the five designs of release 1.4 and the 1,024-LLID derivative | runs/release-1.5.rst |

## Tools

The sign-off command `signoff` of this machine is a required tool: only its
verdict SIGNOFF PASS signs the block off. `signoff/mpcp_dba.toml` configures
it for the frozen design, `signoff/mpcp_dba_eco.toml` for the post-ECO
design, `signoff/mpcp_dba_compact.toml` for revision A of the compact
derivative, `signoff/mpcp_dba_compact_b.toml` for its revision B,
`signoff/mpcp_dba_compact_125.toml` for its 125 MHz grade and
`signoff/mpcp_dba_1024.toml` for the 1,024-LLID derivative, all on the locked
limits. Synthesis, place and route, simulation and equivalence use the
tools named in `tools/README.rst`, which also gives their versions and which
tool runs each step. Yosys, OpenROAD (extraction of the routed stages, views,
congestion maps), OpenSTA, Verilator and KLayout serve the rest, and
ImageMagick writes the congestion and unit pictures.

`make signoff` rebuilds the six designs from synthesis and runs their
sign-off configurations, then the project's own checks of what the command
does not measure: the floorplan and scan plan, clock insertion and skew by
group, the scan shift simulation, a four-state simulation with no unknown
control output after reset, the idle power ratio and, for the ECO and the
compact derivative and its grade, the banned cells and the hold-buffer
share, for the grade the capture lead, for the 1,024-LLID derivative the
read arcs from the macro pins to the capture rows and the hold buffers on
paths short of setup slack, and for the ECO and revision B the macros'
places. For revision B it also proves the
final netlist equal to revision B's RTL and runs the self-tests of the
change stages. `make -k signoff` runs them all, and `make release` runs it
with the release bars. `make views` writes the hand-off views of the six
designs (GDS, LEF, Liberty of both modes, netlists, SPEF, SDC) and `make
views-check` reads them back, compares the models with the full designs and
compares revision B's LEF and the grade's with revision A's.

The compact derivative of release 1.1, without spare cells, and release
1.2's revisions A and B are built from their release commits (section
Releases: `git checkout ':/^Record release 1.1 from'`, then `make
compact-gds` and `make signoff-compact`); a clone of release 1.1 rebuilt its
layout with the figures of its run compact_r6 (runs/release-1.2.rst), and a
work tree of release 1.2 rebuilt run compact_a1 for the base figures of
release 1.3 (runs/power-recovery.rst).

## Test command

    make ci

This runs the sign-off function checks on the sources (locked limits, design
description, all testbench runs, coverage, mutants), the testbench with the
probes bound into the RTL and their mutant self-test, and for the frozen
design, revision A of the compact derivative and its 125 MHz grade the flow
through placement with its constraint, macro and supply checks (the
derivative's with its spare cells, the grade's with its 8.000 ns clock), the
early sign-off run on the placed design, the floorplan and scan check with
the spare-cell items, the grade's corner blockages and their self-tests,
and the equivalence proof of the placed netlist against the RTL. For
revision B it applies the patches and runs the sign-off's `design` and
`bench` checks on its configuration. For the 1,024-LLID derivative it
applies the patches, runs the sign-off's function checks on its
configuration (design, bench, coverage, mutants), the bench's self-test on
22 mutants of the patched RTL and the probe cases on it, and the flow
through placement with the floorplan check and its self-test (the held
passage) and the equivalence of the placed netlist with the patched RTL.
Every document under `doc/` and `runs/` must build with docutils without a
warning and every Markdown table of the README must have as many cells in
each row as in its header (`make check-docs`). The self-tests of the
floorplan, constraint, clock (with the capture lead), document, ECO, kit
update and refusal-rate checks run on bad inputs. A clean clone of commit
"Specify the 1,024-LLID derivative and review it (DR-34 to DR-38)" ran the
CI entry point (`.ci/run`, which calls it) in 17 min 22 s while the
derivative's sign-off and views shared the machine, and one of commit
"Record release 1.5 from one clean-checkout make release" in 18 min 9 s on
an otherwise idle machine, under the 20 minutes that CI aims at, so the
derivative's placement stays in it. Revision B's
layout, which needs revision A's routed layout, and the layouts of the grade
and the 1,024-LLID derivative run in `make signoff`.

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | reference model, self-checking testbench and probes |
| `model/` | Murphi models of registration and of the frame pipeline (`make model`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `designs/` | design descriptions of the 125 MHz grade and the 1,024-LLID derivative |
| `llid1024/` | the 1,024-LLID derivative's RTL and testbench patches, its 1,024-word SRAM wrappers and function checks |
| `flow/` | Tcl flow, one script per stage, and the settings of each design |
| `eco/` | kit update script and ECO stages (`make kit-update`, `make eco`); `eco/revb/` revision B's patches, change list and stages (`make compact-b-layout`) |
| `tools/` | tool commands, synthesis script and versions |
| `scripts/` | the project's own checks, views and pictures |
| `signoff/` | sign-off configurations and locked limits |
| `doc/` | specification, interface, integration notes, verification, design review |
| `runs/` | table of runs and run records |
| `tests/cases/` | bad inputs that the project's checks must reject |

`make` rebuilds the frozen design from synthesis to the GDS in `build/`,
`make eco` the post-ECO design from it, `make compact-gds` revision A of the
compact derivative in `build/compact`, `make compact-b-layout` revision B
from revision A's routed layout in `build/compact_b`, and `make
compact-125-gds` the 125 MHz grade in `build/compact_125`, and `make
llid1024-gds` the 1,024-LLID derivative in `build/llid1024/flow` from its
patched sources in `build/llid1024/src`; each stage is redone when the
content of its inputs changes. Run one make at a time on a build folder.
