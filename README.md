# mpcp_dba: MPCP discovery and DBA scheduler

`mpcp_dba` is the upstream scheduler of one 10G-EPON OLT port. It takes
REPORT, REGISTER_REQ and REGISTER_ACK descriptors from the MAC receive path,
sizes and places one grant for each REPORT past up to 12 reserved windows,
runs discovery, registers ONUs and retires silent ones, and hands GATE and
REGISTER descriptors to the MAC transmit path. Software configures it over
AHB-Lite. The block is about 31,000 standard cells and six single-port SRAMs
on IHP SG13G2, with a 115 MHz core clock and a 50 MHz configuration clock.
The OLT chip uses four copies, one per PON port.

The routed layout of the frozen design, 1,813.44 x 1,402.38 um:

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

## Status: release 1.6

Release 1.6 is signed off. Each of its seven designs gives **SIGNOFF PASS**
with the release bars of the sign-off command, with the `record` check and
every own check passing, in one `make release` from a clean checkout of
commit "Specify revision B of the 1,024-LLID derivative and record run
llid_b1" with no build folder, in 144 min 51 s (the release 1.6 record). Its
seven layouts are the same to the byte as the working build's. Between that
commit and the release commit "Record release 1.6 from one clean-checkout
make release" only documents changed. Nothing is open, and
`signoff/pending` is empty.

The table gives the specification's targets against the figures of each
design and the run that gave them. Slacks are at the slow corner with 5% OCV
and 115 MHz, the grade's at 125 MHz, and hold is also given at the fast
corner. The power figures
of the first two columns are those of the release 1.3 run. The verification
document gives the full table with each design's limits, checks and run
commits in section 4.3, and the known weaknesses in section 5.

| Target | Limit | Frozen | Post-ECO | Compact A | Compact B | 125 MHz grade | 1,024 LLIDs | 1,024 B | Check |
|---|---|---|---|---|---|---|---|---|---|
| Run | -- | full_r1 | eco_r2 | compact_a7 | compact_b3 | compact_g7 | llid_t6 | llid_b1 | -- |
| Logic cells (in all), 12 windows | about 31,000 | 31,006 (32,367) | same netlist | 31,179 (32,696) | A's cells | 31,900 (33,315) | 31,878 (33,281) | 32,278 (33,721) | synthesis |
| REPORT interval, cycles | at most 4 | 4.00 | 4.00 | 4.00 | 4.00 | 4.00 | 4.00 | 4.00 | bench |
| GATE interval, cycles | at most 4 | 4.00 | 4.00 | 4.00 | 4.00 | 4.00 | 4.00 | 4.00 | bench |
| REPORT to GATE, cycles | at most 10 | 8 | 8 | 8 | 8 | 8 | 8 | 8 | bench |
| Setup, ns | at least 0 | +0.786 | +0.365 | +0.206 | +0.206 | +0.278 | +0.270 | +0.179 | sign-off |
| Hold, fast / slow, ns | at least 0 | +0.110 / +0.366 | +0.113 / +0.365 | +0.122 / +0.351 | +0.121 / +0.351 | +0.108 / +0.339 | +0.104 / +0.318 | +0.093 / +0.256 | sign-off |
| Scan shift at 25 MHz, setup / hold, ns | at least 0 | +6.971 / +0.110 | +6.957 / +0.113 | +6.783 / +0.122 | +6.746 / +0.121 | +6.065 / +0.108 | +7.076 / +0.104 | +7.042 / +0.093 | sign-off |
| Static IR drop, VDD / VSS | at most 3% | 0.075 / 0.055% | 0.077 / 0.058% | 0.49 / 0.21% | 0.49 / 0.21% | 0.75 / 0.15% | 0.16 / 0.11% | 0.16 / 0.11% | sign-off |
| DRC (kit's extra rules once), LVS, router violations | none | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | sign-off, extra DRC run |
| Die area, um2 | at most 2,543,200 (compact 2,120,000, 1,024 LLIDs 2,800,000) | 2,543,132 | 2,543,132 | 2,112,092 | 2,112,092 | 2,112,092 | 2,796,941 | 2,796,941 | sign-off |
| Starting utilization, aspect ratio | 53% (compact about 65%), 1.3:1 | 53.0%, 1.30 | same outline | 65.4%, 1.30 | same outline | 65.7%, 1.30 | 70.7%, 1.30 | same outline | floorplan check |
| Spare cells, share and reach | about 1.5%, 180 um | -- | -- | 1.55%, 161.0 um | 19 of 588 used | 1.55%, 158.7 um | 1.47%, 169.6 um | none used or moved | floorplan check |
| Masks changed from revision A | Metal1 to Metal3, Via1, Via2 | -- | -- | -- | 37 nets | -- | -- | all, 1,453 cells added | sign-off |
| Workload cell power, mW | compact: 10% below compact_a1/b1 | 19.537 | 20.042 | 19.201 (-11.5%) | 19.383 (-10.7%) | 21.993 | 20.139 | 20.197 | power check |
| Idle cell power, mW | compact: 22% below compact_a1/b1 | 1.990 | 2.055 | 1.989 (-34.1%) | 1.990 (-34.0%) | 2.363 | 2.280 | 2.311 | power check |
| Idle share of full load | at most 15% | 10.18% | 10.25% | 10.36% | 10.26% | 10.75% | 11.32% | 11.44% | power check |
| Sign-off workload power, mW | goal 24.80, grade 27.9, 1,024 LLIDs 28.5 | 24.8 | 25.3 | 24.37 | 24.55 | 27.62 | 26.97 | 27.03 | sign-off |
| Line / branch coverage | at least 90% | 99.85 / 99.27% | 99.85 / 99.27% | 99.85 / 99.27% | 99.85 / 99.27% | 99.85 / 99.27% | 99.85 / 99.27% | 99.86 / 99.29% | sign-off |
| Mutants caught, all / control | 85 / 70% | 90 / 70% | 90 / 70% | 90 / 70% | 90 / 70% | 90 / 70% | 90 / 75% | 90 / 75% | sign-off |
| SRAM clock lead, slow / fast, ns | about 1.0 / 0.45 | 1.128 / 0.473 | 1.144 / 0.478 | 1.113 / 0.408 | 1.113 / 0.408 | 1.077 / 0.417 | 1.090 / 0.418 | 1.093 / 0.418 | clock check |
| Scan chains shifted bit for bit | 8 | 8 pass | 8 pass | 8 pass | 8 pass | 8 pass | 8 pass | 8 pass | scan simulation |
| No control output unknown after reset | none | pass | pass | pass | pass | pass | pass | pass | four-state simulation |
| Banned cells | none after the ECO | 13,823 | 0 | 0 | 0 | 0 | 0 | 0 | cell check |
| Hold buffers, share of cell area | under 8% | 0.12% | 0.18% | 1.08% | 1.08% | 1.62% | 0.46% | 0.45% | cell check |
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
section 4.2, lists it in full. A clean clone ran the CI entry point
(`.ci/run`) in 19 min 50 s on an otherwise idle machine. The layouts of both revisions B, the grade and the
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
