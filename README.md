# mpcp_dba: MPCP discovery and DBA scheduler

`mpcp_dba` is the upstream scheduler of one 10G-EPON OLT port. It takes
REPORT, REGISTER_REQ and REGISTER_ACK descriptors from the MAC receive path,
sizes and places one grant for each REPORT past up to 12 reserved windows,
runs discovery, registers ONUs and retires silent ones, and hands GATE and
REGISTER descriptors to the MAC transmit path. Software configures it over
AHB-Lite. The block is about 31,000 standard cells and six single-port SRAMs
on IHP SG13G2, with a 115 MHz core clock and a 50 MHz configuration clock.
The OLT chip uses four copies, one per PON port.

The routed layout of the frozen design (run full_r2), 1,813.44 x 1,402.38 um:

![Routed layout](doc/layout.png)

## Designs

The repository builds the seven designs listed below. Each has its own
sign-off configuration on the locked limits, and the grade and both
revisions of the 1,024-LLID derivative also have design descriptions of
their own.

| Design | Sign-off configuration | Layout target |
|---|---|---|
| Frozen design of release 1.0 | `signoff/mpcp_dba.toml` | `make` |
| The same after the ECO for the late kit update | `signoff/mpcp_dba_eco.toml` | `make eco` |
| Compact derivative, revision A, with the power measures of release 1.3 | `signoff/mpcp_dba_compact.toml` | `make compact-gds` |
| Compact derivative, revision B, revision A changed on five metal masks | `signoff/mpcp_dba_compact_b.toml` | `make compact-b-layout` |
| 125 MHz grade of the compact derivative | `signoff/mpcp_dba_compact_125.toml`, `designs/mpcp_dba_compact_125.json` | `make compact-125-gds` |
| 1,024-LLID derivative, on its own locked limits | `signoff/mpcp_dba_1024.toml`, `designs/mpcp_dba_1024.json` | `make llid1024-gds` |
| 1,024-LLID derivative, revision B, a functional ECO on its routed layout | `signoff/mpcp_dba_1024_b.toml`, `designs/mpcp_dba_1024_b.json` | `make revb1024-layout` |

The RTL and testbench of the compact derivative's revision B, of the
1,024-LLID derivative and of its revision B are patches that make applies
to copies of `rtl/` and `tb/`, which stay as released. What each derivative changes for software and for the chip is
given in the integration notes, section 9.

## Status: working build after the settings mend, not a release

The seven designs of the working build are laid out from RTL in which each
request takes each setting once (interface specification, section 9), with
the release of fabric_rst_n timed like the other AHB inputs (runs full_r2 to
llid_b2, runs/setting-reads.rst). Revision B of the compact derivative was
then laid out again on the same revision A, with spare gates that run its
two new bits only in the cycles in which they can change, and meets the
plan's workload standard-cell power target (run compact_b7,
runs/revision-b-power.rst). Each design gives **SIGNOFF PASS** with the
`record` check, and every own check passes; all but revision B were laid out
in a build that started empty, from the sources of commit "Hold the grade's
u_sla corners to 40% again". With the windows run's bookings ahead of every
kept window (verification document, section 2.4), all seven were built
again and gave SIGNOFF PASS with the same figures. No clean-checkout `make release` has been run
on these layouts, so release 1.6 remains the last release. The scripts and
patches of the post-ECO design and of both revisions B all run on the new
layouts. The spare gate twin check `eco/revb/gate_twins.py` stays in the
tree outside the build and CI: revision B's proof no longer rests on it,
and it runs at commit "Give the CI time of a clean clone with the new bench
runs: 28 min 35 s".

The table gives the specification's targets against the figures of each
design and the run that gave them. Slacks are at the slow corner with 5% OCV
and 115 MHz, the grade's at 125 MHz, and hold is also given at the fast
corner. The verification document gives the full table with each design's
limits, checks and run commits in section 4.3, and the known weaknesses in
section 5.

| Target | Limit | Frozen | Post-ECO | Compact A | Compact B | 125 MHz grade | 1,024 LLIDs | 1,024 B | Check |
|---|---|---|---|---|---|---|---|---|---|
| Run | -- | full_r2 | eco_r3 | compact_a8 | compact_b7 | compact_g9 | llid_t7 | llid_b2 | -- |
| Logic cells (in all), 12 windows | about 31,000 | 31,163 (32,490) | same netlist | 31,235 (32,646) | A's cells | 31,976 (33,210) | 31,819 (33,177) | 32,641 (34,071) | synthesis |
| REPORT interval, cycles | at most 4 | 4.00 | 4.00 | 4.00 | 4.00 | 4.00 | 4.00 | 4.00 | bench |
| GATE interval, cycles | at most 4 | 4.00 | 4.00 | 4.00 | 4.00 | 4.00 | 4.00 | 4.00 | bench |
| REPORT to GATE, cycles | at most 10 | 8 | 8 | 8 | 8 | 8 | 8 | 8 | bench |
| Setup, ns | at least 0 | +0.427 | +0.296 | +0.276 | +0.281 | +0.245 | +0.322 | +0.324 | sign-off |
| Hold, fast / slow, ns | at least 0 | +0.113 / +0.333 | +0.111 / +0.313 | +0.107 / +0.333 | +0.108 / +0.333 | +0.115 / +0.300 | +0.099 / +0.321 | +0.087 / +0.266 | sign-off |
| Scan shift at 25 MHz, setup / hold, ns | at least 0 | +6.531 / +0.113 | +6.753 / +0.111 | +6.969 / +0.107 | +6.822 / +0.108 | +6.265 / +0.115 | +6.877 / +0.099 | +6.881 / +0.087 | sign-off |
| Removal of fabric_rst_n's release, fast / slow, ns | at least 0 | +0.158 / +0.473 | +0.159 / +0.477 | +0.116 / +0.403 | +0.116 / +0.402 | +0.283 / +0.820 | +0.110 / +0.368 | +0.110 / +0.367 | sign-off |
| Static IR drop, VDD / VSS | at most 3% | 0.069 / 0.062% | 0.072 / 0.066% | 0.77 / 0.17% | 0.77 / 0.17% | 1.00 / 0.16% | 0.12 / 0.13% | 0.12 / 0.13% | sign-off |
| DRC (kit's extra rules once), LVS, router violations | none | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | sign-off |
| Die area, um2 | at most 2,543,200 (compact 2,120,000, 1,024 LLIDs 2,800,000) | 2,543,132 | 2,543,132 | 2,112,092 | 2,112,092 | 2,112,092 | 2,796,941 | 2,796,941 | sign-off |
| Starting utilization, aspect ratio | 53% (compact about 65%), 1.3:1 | 53.1%, 1.30 | same outline | 65.5%, 1.30 | same outline | 65.7%, 1.30 | 70.8%, 1.30 | same outline | floorplan check |
| Spare cells, share and reach | about 1.5%, 180 um | -- | -- | 1.54%, 158.7 um | 24 of 588 used | 1.53%, 159.5 um | 1.47%, 169.6 um | none used or moved | floorplan check |
| Masks changed from revision A | Metal1 to Metal3, Via1, Via2 | -- | -- | -- | 42 nets | -- | -- | all, ECO on the routed layout | sign-off |
| Workload cell power, mW | compact: at most 19.526 (10% below compact_a1/b1) | 20.068 | 20.601 | 19.468 (-10.3%) | 19.477 (-10.2%) | 22.247 | 20.617 | 20.694 | power check |
| Idle cell power, mW | compact: at most 2.352 (22% below compact_a1/b1) | 2.263 | 2.343 | 2.228 (-26.1%) | 2.228 (-26.1%) | 2.623 | 2.434 | 2.494 | power check |
| Idle share of full load | at most 15% | 11.28% | 11.37% | 11.45% | 11.44% | 11.79% | 11.80% | 12.05% | power check |
| Sign-off workload power, mW | goal 24.80, grade 27.9, 1,024 LLIDs 28.5 | 25.28 | 25.81 | 24.57 | 24.58 | 27.86 | 27.42 | 27.50 | sign-off |
| Line / branch coverage | at least 90% | 99.85 / 99.27% | 99.85 / 99.27% | 99.85 / 99.27% | 99.85 / 99.27% | 99.85 / 99.27% | 99.85 / 99.27% | 99.86 / 99.28% | sign-off |
| Mutants caught, all / control | 85 / 70% | 90 / 75% | 90 / 75% | 90 / 75% | 90 / 70% | 90 / 75% | 90 / 75% | 90 / 75% | sign-off |
| SRAM clock lead, slow / fast, ns | about 1.0 / 0.45 | 1.036 / 0.425 | 1.046 / 0.428 | 1.046 / 0.373 | 1.046 / 0.373 | 1.031 / 0.404 | 1.066 / 0.408 | 1.077 / 0.412 | clock check |
| Scan chains shifted bit for bit | 8 | 8 pass | 8 pass | 8 pass | 8 pass | 8 pass | 8 pass | 8 pass | scan simulation |
| No control output unknown after reset | none | pass | pass | pass | pass | pass | pass | pass | four-state simulation |
| Banned cells | none after the ECO | 13,603 | 0 | 0 | 0 | 0 | 0 | 0 | cell check |
| Hold buffers, share of cell area | under 8% | 0.13% | 0.21% | 0.66% | 0.66% | 1.95% | 0.45% | 0.45% | cell check |
| Layout netlist equal to the RTL | proved | placed | -- | placed, final | final | placed, final | placed, final | final | equivalence |
| Outline, pins and macros through the ECO | unchanged | -- | unchanged | -- | unchanged | A's | own | unchanged | sign-off, views |

## Releases

A fresh clone has no tags, so each release is named by the title of its
record commit and checked out by that title, for example with
`git checkout ':/^Record release 1.2 from'`. Each release has a run record
named after it. How the releases are checked out and older designs rebuilt
is given in the release 1.0 record, sections 3 and 4.

| Release | Commit title | Designs |
|---|---|---|
| 1.0 | Record release 1.0: release bars and a clean-checkout make signoff pass on both designs | frozen, post-ECO |
| 1.1 | Record release 1.1 from one clean-checkout make release | frozen, post-ECO, compact derivative without spares |
| 1.2 | Record release 1.2 from one clean-checkout make release | frozen, post-ECO, compact revisions A and B with spare cells |
| 1.3 | Record release 1.3 from one clean-checkout make release | frozen, post-ECO, compact revisions A and B with power recovery |
| 1.4 | Record release 1.4 from one clean-checkout make release | those of release 1.3 and the 125 MHz grade of the compact derivative |
| 1.5 | Record release 1.5 from one clean-checkout make release | those of release 1.4 and the 1,024-LLID derivative |
| 1.6 | Record release 1.6 from one clean-checkout make release | those of release 1.5 and the 1,024-LLID derivative's revision B |

## Tools

The sign-off command `signoff` of this machine is a required tool: only its
verdict SIGNOFF PASS signs the block off. It reads the configurations of
section Designs. `make signoff` rebuilds the seven designs from synthesis,
runs their sign-off and then the project's own checks of what the command
does not measure (verification document, section 4.1). `make -k signoff`
runs them all, and `make release` runs it with the release bars. `make
views` writes the hand-off views and `make views-check` reads them back
(integration notes, section 6).

Synthesis, place and route, simulation and equivalence use the tools named
in [tools/README.rst](tools/README.rst), which also gives their versions and
which tool runs each step. Yosys, OpenROAD (extraction of the routed stages,
views, congestion maps), OpenSTA, Verilator and KLayout serve the rest, and
ImageMagick writes the congestion and unit pictures.

## Test command

    make ci

This runs the sign-off function checks on the sources and the testbench
with its probes, the flow through placement with the early sign-off, the
floorplan check and the placed netlist's equivalence proof for the frozen
design, revision A, the grade and the 1,024-LLID derivative, and revision
B's function checks for both derivatives, with the self-tests of the
project's checks and the document check. The verification document,
section 4.2, lists it in full. A clean clone of commit "Show the layouts of
runs full_r2, eco_r3, compact_a8, compact_g9 and llid_t7" ran the CI entry
point (`.ci/run`) in 28 min 35 s on an otherwise idle machine, over the 20
minutes that CI aims at. The layouts of both revisions B, the grade and the
1,024-LLID derivative run in `make signoff`, as do the 1,024-LLID
derivative's bench self-tests.

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | reference model, self-checking testbench and probes |
| `model/` | Murphi models of registration (revision A's and the 1,024-LLID derivative's revision B's) and of the frame pipeline (`make model`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `designs/` | design descriptions of the 125 MHz grade and both revisions of the 1,024-LLID derivative |
| `llid1024/` | the 1,024-LLID derivative's RTL and testbench patches, its 1,024-word SRAM wrappers and function checks |
| `flow/` | Tcl flow, one script per stage, and the settings of each design |
| `eco/` | kit update script and ECO stages (`make kit-update`, `make eco`); `eco/revb/` the compact derivative's revision B (patches, change list, stages); `eco/revb1024/` the 1,024-LLID derivative's revision B (patches, ECO stages, checks) |
| `tools/` | tool commands, synthesis script and versions |
| `scripts/` | the project's own checks, views and pictures |
| `signoff/` | sign-off configurations and locked limits |
| `doc/` | specification, [interface](doc/interface.rst), [integration notes](doc/integration.rst), [verification](doc/verification.rst), design review |
| `runs/` | [table of runs](runs/runs.rst) and run records, among them [release 1.0](runs/release.rst) |
| `tests/cases/` | bad inputs that the project's checks must reject |
| `build/` | build folders: the frozen design in `build/`, the others in `build/eco`, `build/compact`, `build/compact_b`, `build/compact_125`, `build/llid1024/flow` and `build/revb1024/flow` (patched sources in `build/llid1024/src` and `build/revb1024/src`) |

Each stage is redone when the content of its inputs changes. Run one make
at a time on a build folder.
