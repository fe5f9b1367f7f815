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

## Status: Release 1.0

Release 1.0 is the commit tagged `v1.0`. Both the frozen design and the
design after the ECO for the late kit update give **SIGNOFF PASS**, and the
project's own checks pass on both. The RTL is frozen (runs/rtl-freeze.rst).
The figures below come from the whole sign-off runs full_r1 (frozen layout of
commit "Time routed stages with the sign-off extraction and repair hold after
routing") and eco_r2 (post-ECO layout of commit "Close the kit update by ECO on
the frozen routed database"). `make signoff` from a clean checkout of commit
"Record the passing sign-off of the post-ECO design and state release 1.0 in
the README" rebuilt both designs and gave every figure again, and `make
release` passed the release bars on both (runs/release.rst).

| Target (specification) | Limit | Frozen | Post-ECO | Run |
|---|---|---|---|---|
| Cells at the chosen `RESERVED_WINDOWS` = 12 | about 31,000 | 31,006 logic cells (32,367 in all) | same netlist | runs/rtl-freeze.rst |
| REPORT acceptance interval | at most 4 cycles | 4.00 | 4.00 | bench `workload` |
| GATE interval | at most 4 cycles | 4.00 | 4.00 | bench `workload` |
| REPORT to GATE latency | at most 10 cycles | 8 | 8 | bench `latency` |
| Setup, slow corner, 115 MHz, 5% OCV | slack at least 0 | +0.786 ns | +0.365 ns | sign-off |
| Hold, fast / slow corner | slack at least 0 | +0.110 / +0.366 ns | +0.113 / +0.365 ns | sign-off |
| Scan shift, 25 MHz, setup / hold | slack at least 0 | +6.971 / +0.110 ns | +6.957 / +0.113 ns | sign-off |
| Static IR drop, VDD / VSS | at most 3% | 0.075% / 0.055% | 0.077% / 0.058% | sign-off |
| DRC (with the kit's extra rules once), LVS, router violations | none | 0, clean, 0 | 0, clean, 0 | sign-off, runs/extra-drc.rst |
| Die area (outline goal) | at most 2,543,200 um2 | 2,543,132 um2 | 2,543,132 um2 | sign-off |
| Idle standard-cell power | at most 15% of full load | 10.19% | 10.29% | `make idle-power` |
| Line and branch coverage | at least 90% | 99.85%, 99.27% | 99.85%, 99.27% | sign-off |
| Mutants caught, all and control | 85%, 70% | 90%, 70% | 90%, 70% | sign-off |
| Starting utilization, aspect ratio | 53%, 1.3:1 | 53.0%, 1.30:1 | unchanged outline | `make check-floorplan` |
| SRAM clock lead, slow / fast | about 1.0 / 0.45 ns | 1.128 / 0.473 ns | 1.144 / 0.478 ns | `make check-clocks` |
| Scan chains | 8, shifted bit for bit | 8 pass | 8 pass | `make scan-sim` |
| No control output unknown after reset | none | pass | pass | `make xsim` |
| Banned cells after the ECO | none | 13,823 (before the ECO) | 0 | `make check-eco` |
| Hold buffers after the ECO | under 8% of cell area | 0.12% (81 cells) | 0.18% (129 cells) | `make check-eco` |
| Outline, pins and macros through the ECO | unchanged | -- | unchanged | sign-off `frozen`, `make check-eco` |

The IR drop is fed at the block's own supply pins on TopMetal2 and is the
block's share of the chip's drop. Workload power is 24.8 mW frozen and
25.3 mW post-ECO. Nothing is open: signoff/pending is not needed.

Weaknesses found and kept: the vertical passages beside the middle-band SRAMs
carry Metal2 at 96 to 98% of their tracks (runs/global-route.rst); the
window table costs about 660 cells a window; the idle run uses a discovery
period of 0x1000 TQ, so its power ratio is an upper bound; the frozen slow
model makes the setup check of `tx_ready` 0.101 ns longer than the full
design (doc/integration.rst, section 6.5).

## Tools

The sign-off command `signoff` of this machine is a required tool: only its
verdict SIGNOFF PASS signs the block off. `signoff/mpcp_dba.toml` configures
it for the frozen design and `signoff/mpcp_dba_eco.toml` for the post-ECO
design, both on the locked limits. Synthesis, place and route, simulation and
equivalence use the tools named in `tools/README.rst`, which also gives their
versions and which tool runs each step. Yosys, OpenROAD (extraction of the
routed stages, views, congestion map), OpenSTA, Verilator and KLayout serve
the rest, and ImageMagick reduces the congestion pictures.

`make signoff` rebuilds both designs from synthesis and runs both sign-off
configurations, then the project's own checks of what the command does not
measure: the floorplan and scan plan, clock insertion and skew by group, the
scan shift simulation, a four-state simulation with no unknown control
output after reset, the idle power ratio and, for the ECO, the banned cells,
the hold-buffer share and the macros' places (`make -k signoff` runs them
all). `make views` writes the hand-off views of both designs (GDS, LEF,
Liberty at three corners, netlists, SPEF, SDC) and `make views-check` reads
them back.

## Test command

    make ci

This runs the sign-off function checks on the sources (locked limits, design
description, all testbench runs, coverage, mutants), the testbench with the
probes bound into the RTL and their mutant self-test, the flow through
placement with its constraint, macro and supply checks, the early sign-off
run on the placed design, the floorplan and scan check and the ECO and kit
update checks with their self-tests on bad inputs, and the equivalence proof
of the placed netlist against the RTL.

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | reference model, self-checking testbench and probes |
| `model/` | Murphi models of registration and of the frame pipeline (`make model`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Tcl flow, one script per stage, and its settings |
| `eco/` | kit update script and ECO stages (`make kit-update`, `make eco`) |
| `tools/` | tool commands, synthesis script and versions |
| `scripts/` | the project's own checks, views and pictures |
| `signoff/` | sign-off configurations and locked limits |
| `doc/` | specification, interface, integration notes, verification, design review |
| `runs/` | table of runs and run records |
| `tests/cases/` | bad inputs that the project's checks must reject |

`make` rebuilds the frozen design from synthesis to the GDS in `build/`, and
`make eco` the post-ECO design from it; each stage is redone when the content
of its inputs changes. Run one make at a time on a build folder.
