#!/usr/bin/env python3
"""Checks that spare clock gates are twins of a unit clock gate.

Revision B clocks its two new flip-flops from the spare gates of their
bands, whose enable it moved to the enable net of the cfg_regs clock gate.
The equivalence proof of the final netlist takes the two flip-flops' clock
from the cfg_regs gate's output instead (eco/revb/equiv_clock.sed), which
holds only if each spare gate computes the same clock as that gate. This
check reads the final DEF and passes only if

- the unit gate and every spare gate named are the same cell,
- their GATE pins are on one net,
- their CLK pins reach one clock port, and their SCE pins one scan enable
  port, through buffers and inverters alone, with numbers of inversions of
  the same parity,
- each flip-flop named takes its clock from its spare gate's output through
  buffers alone, and the edit file rewires exactly these flip-flops to the
  unit gate's output net.

    python3 eco/revb/gate_twins.py --def build/compact_b/final/mpcp_dba.def \
        --unit u_cg_cfg_regs.u_cell --edit eco/revb/equiv_clock.sed \
        --pair spare_cg_ls:spare_15_sdfrbp0 --pair spare_cg_ln:spare_23_sdfrbp0

It prints one line per item and a closing PASS or FAIL line, and exits 1 on
any fault, or on a name or net that it cannot find.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from reset_leaves import read_def  # noqa: E402

OUTPUTS = {"X": "A", "Y": "A"}


def trace(pin, masters, net_of, driver_pin, ports):
    """The port that a pin's net comes from through buffers and inverters,
    and the number of inversions, or a reason why there is none."""
    inversions = 0
    net = net_of.get(pin)
    for _ in range(64):
        if net is None:
            return None, f"{pin[0]}/{pin[1]} is not connected"
        if net in ports:
            return net, inversions
        source = driver_pin.get(net)
        if source is None:
            return None, f"net {net} has no driver"
        cell, out = source
        master = masters.get(cell, "")
        if master.startswith("sg13g2_inv_"):
            inversions += 1
        elif not master.startswith("sg13g2_buf_"):
            return None, f"net {net} is driven by {cell} ({master}), not a buffer or inverter"
        net = net_of.get((cell, OUTPUTS.get(out, "A")))
    return None, f"{pin[0]}/{pin[1]} passes more than 64 cells"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--unit", required=True, help="the unit clock gate")
    parser.add_argument("--edit", required=True, help="the sed file of the equivalence proof")
    parser.add_argument("--pair", action="append", required=True, help="SPARE_GATE:FLIP_FLOP")
    args = parser.parse_args()

    masters, _, nets = read_def(args.def_path)
    net_of, driver_pin, ports = {}, {}, set()
    for net, pins in nets.items():
        for cell, pin in pins:
            if cell == "PIN":
                ports.add(net)
                continue
            net_of[(cell, pin)] = net
            if pin in ("X", "Y", "Q", "GCLK", "L_HI", "L_LO"):
                driver_pin[net] = (cell, pin)

    faults = []

    def item(name, ok, text):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<14} {text}")
        if not ok:
            faults.append(name)

    if args.unit not in masters:
        print(f"gate_twins: FAIL no cell {args.unit}")
        return 1
    unit_out = net_of.get((args.unit, "GCLK"))
    unit = {pin: trace((args.unit, pin), masters, net_of, driver_pin, ports) for pin in ("CLK", "SCE")}
    for pin, (port, inv) in unit.items():
        if port is None:
            print(f"gate_twins: FAIL {args.unit} {pin}: {inv}")
            return 1

    rewired = {}
    with open(args.edit) as stream:
        for line in stream:
            match = re.match(r"^/ (\S+) \(/,/;/ s/\\\.CLK\(\[\^\)\]\*\)/\.CLK\((\S+)\)/\s*$", line.strip())
            if match:
                rewired[match.group(1)] = match.group(2)
            elif line.strip() and not line.startswith("#"):
                print(f"gate_twins: FAIL cannot read the edit line '{line.strip()}'")
                return 1

    flops = []
    for pair in args.pair:
        gate, flop = pair.split(":")
        flops.append(flop)
        for name in (gate, flop):
            if name not in masters:
                print(f"gate_twins: FAIL no cell {name}")
                return 1
        item("cell", masters[gate] == masters[args.unit],
             f"{gate} is {masters[gate]}, {args.unit} is {masters[args.unit]}")
        same_gate = net_of.get((gate, "GATE")) == net_of.get((args.unit, "GATE")) is not None
        item("enable", same_gate,
             f"{gate} GATE on {net_of.get((gate, 'GATE'))}, {args.unit} GATE on {net_of.get((args.unit, 'GATE'))}")
        for pin in ("CLK", "SCE"):
            port, inv = trace((gate, pin), masters, net_of, driver_pin, ports)
            ok = port is not None and port == unit[pin][0] and inv % 2 == unit[pin][1] % 2
            item(pin.lower(), ok, f"{gate} {pin} from {port} with {inv} inversions, "
                 f"{args.unit} {pin} from {unit[pin][0]} with {unit[pin][1]}, an even difference")
        # The flip-flop's clock, back through buffers to the spare gate
        net = net_of.get((flop, "CLK"))
        reached = False
        for _ in range(32):
            source = driver_pin.get(net)
            if source is None:
                break
            cell, out = source
            if cell == gate and out == "GCLK":
                reached = True
                break
            if not masters.get(cell, "").startswith("sg13g2_buf_"):
                break
            net = net_of.get((cell, "A"))
        item("flop_clock", reached, f"{flop} CLK {'from' if reached else 'not from'} {gate} GCLK through buffers")
        item("edit", rewired.get(flop) == unit_out,
             f"{flop} CLK rewired to {rewired.get(flop)}, {args.unit} GCLK is {unit_out}")
    extra = sorted(set(rewired) - set(flops))
    item("edit_scope", not extra, f"the edit rewires {sorted(rewired)}, the pairs name {sorted(flops)}")

    print(f"gate_twins: {'FAIL' if faults else 'PASS'} {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
