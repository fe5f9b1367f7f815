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

## Status

The design is routed to a merged GDS, and the whole sign-off run on it gives
**SIGNOFF PASS** (29 checks passed, 4 not applicable), with the project's own
checks passing as well. The RTL is frozen (runs/rtl-freeze.rst). The ECO for
the late kit update and the hand-off views have not been made yet. The table
gives each target against its result; figures marked *sign-off* are from the
whole run on the routed design of commit "Drive each scan output from a buffer
after its scan_mode gate; declare RTL freeze" with setup repair at placement
(runs/final-signoff.rst, runs/place-repair.rst).

| Target (specification) | Limit | Result | Run |
|---|---|---|---|
| Cells at the chosen `RESERVED_WINDOWS` = 12 | about 31,000 | 31,033 logic cells at the choice, 31,006 frozen | runs/rw-choice.rst |
| REPORT acceptance interval | at most 4 cycles | 4.00 | bench `workload` |
| GATE interval | at most 4 cycles | 4.00 | bench `workload` |
| REPORT to GATE latency | at most 10 cycles | 8 | bench `latency` |
| Setup, slow corner, 115 MHz, 5% OCV | slack at least 0 | +0.786 ns | sign-off |
| Hold, fast and slow corners | slack at least 0 | +0.017 ns, +0.190 ns | sign-off |
| Scan shift, 25 MHz, setup / hold | slack at least 0 | +6.971 / +0.017 ns | sign-off |
| Static IR drop per rail | at most 3% | 0.07% | sign-off |
| DRC, LVS, router violations | none | 0, clean, 0 | sign-off |
| Idle standard-cell power | at most 15% of full load | 10.19% (1.99 of 19.49 mW) | `make idle-power`, runs/idle-power.rst |
| Line and branch coverage | at least 90% | 99.85%, 99.27% | sign-off |
| Mutants caught, all and control | 85%, 70% | 90%, 70% | sign-off |
| Starting utilization | 53% | 53.0% | `make check-floorplan` |
| Aspect ratio | 1.3:1 | 1.30:1 (core 1,793.28 x 1,379.70 um) | `make check-floorplan` |
| SRAM clock lead, slow / fast | about 1.0 / 0.45 ns | 1.126 / 0.476 ns | `make check-clocks` |
| Scan chains | 8, shifted bit for bit | 8 pass | `make scan-sim` |

The IR drop is fed at the block's own supply pins on TopMetal2 and is the
block's share of the chip's drop.

## Tools

The sign-off command `signoff` of this machine is a required tool: only its
verdict SIGNOFF PASS signs the block off, and `signoff/mpcp_dba.toml`
configures it. Synthesis, place and route, simulation and equivalence use the
tools named in `tools/README.rst`, which also gives their versions and which
tool runs each step. Yosys, OpenROAD, Verilator and KLayout serve the rest.

`make signoff` rebuilds the layout and runs the whole sign-off, then the
project's own checks of what it does not measure: the floorplan and scan
plan, clock insertion and skew by group, the scan shift simulation, a
four-state simulation with no unknown control output after reset, and the
idle power ratio (`make -k signoff` runs them all).

## Test command

    make ci

This runs the sign-off function checks on the sources (locked limits, design
description, all testbench runs, coverage, mutants), the flow through placement with its
constraint, macro and supply checks, the early sign-off run on the placed
design, the floorplan and scan check with its self-test on bad inputs, and the
equivalence proof of the placed netlist against the RTL.

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | reference model and self-checking testbench |
| `model/` | Murphi models of registration and of the frame pipeline (`make model`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Tcl flow, one script per stage, and its settings |
| `tools/` | tool commands, synthesis script and versions |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and run records |
| `tests/cases/` | bad inputs that the project's checks must reject |

`make` rebuilds everything from synthesis to the GDS in `build/`; each stage is
redone when the content of its inputs changes.
