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

The design is routed to a merged GDS. It is **not signed off**: the items
still open are listed in `signoff/pending` with their figures, and the table
below gives each target against its latest result.

| Target (specification) | Limit | Result | Run |
|---|---|---|---|
| Cells at the chosen `RESERVED_WINDOWS` = 12 | about 31,000 | 31,033 logic cells | synthesis, runs/rw-choice.rst |
| REPORT acceptance interval | at most 4 cycles | 4.00 | bench `workload` |
| GATE interval | at most 4 cycles | 4.00 | bench `workload` |
| REPORT to GATE latency | at most 10 cycles | 8 | bench `latency` |
| Setup, slow corner, 115 MHz | slack at least 0 | +0.875 ns | route-12, runs/first-route.rst |
| Hold, fast corner | slack at least 0 | +0.072 ns | route-12 |
| Starting utilization | 53% | 53.0% | `make check-floorplan` |
| Aspect ratio | 1.3:1 | 1.299 | `make check-floorplan` |
| Router violations | 0 | 0 | route-12 |

## Tools

The sign-off command `signoff` of this machine is a required tool: only its
verdict SIGNOFF PASS signs the block off, and `signoff/mpcp_dba.toml`
configures it. Synthesis, place and route, simulation and equivalence use the
tools named in `tools/README.rst`, which also gives their versions and which
tool runs each step. Yosys, OpenROAD, Verilator and KLayout serve the rest.

## Test command

    make ci

This runs the sign-off function checks on the sources (locked limits, design
description, all testbench runs, mutants), the flow through placement with its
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
