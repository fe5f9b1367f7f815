#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spare_gates.py : the spare clock gates of revision B against the unit gate
# -----------------------------------------------------------------------------
"""Checks that the proof may clock revision B's new flip-flops from a unit gate.

Revision B clocks each of its two new flip-flops from the spare clock gate
of its band. The equivalence proof of the final netlist clocks them from the
cfg_regs clock gate's output instead (eco/revb/equiv_clock.sed). The edit is
sound when each flip-flop, under its spare gate, takes the same values at
the same edges as it would under the unit gate: the spare gate must be the
same cell with the same clock and test enable, and its enable must be open
only where the unit gate's is, and shut only where the flip-flop's next value
is its own. This check reads the final DEF and passes only if

- the unit gate and every spare gate named are the same cell,
- their CLK pins reach one clock port, and their SCE pins one scan enable
  port, through buffers and inverters alone, with numbers of inversions of
  the same parity,
- each flip-flop named takes its clock from its spare gate's output through
  buffers alone, and the edit file rewires exactly these flip-flops to the
  unit gate's output net,
- for every value of the inputs of the change's own logic (the nets that
  cells named spare_* drive, back to nets that other cells drive, to
  flip-flop outputs and ports, with the unit gate's enable and the
  flip-flop's output taken as inputs too): the spare gate's enable is 1 only
  where the unit gate's enable is 1, and where the unit gate's enable is 1
  and the spare gate's is 0, the flip-flop's D equals its Q.

The last item takes the inputs as free, which covers every value that the
rest of the design can give them.

    python3 eco/revb/spare_gates.py --def build/compact_b/final/mpcp_dba.def \\
        --liberty build/eco/kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib \\
        --unit u_cg_cfg_regs.u_cell --edit eco/revb/equiv_clock.sed \\
        --pair spare_cg_ls:spare_15_sdfrbp0 --pair spare_cg_ln:spare_23_sdfrbp0

It prints one line per item and a closing PASS or FAIL line, and exits 1 on
any fault, or on a name or net that it cannot find.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from anchors import OUTPUT_PINS, STATE_CELLS, Netlist  # noqa: E402

CHANGE_CELLS = "spare_"
MAX_INPUTS = 16


def trace(netlist, ports, pin):
    """The port that a pin's net comes from through buffers and inverters,
    and the number of inversions, or None and a reason why there is none."""
    inversions = 0
    net = netlist.pins.get(pin[0], {}).get(pin[1])
    for _ in range(64):
        if net is None:
            return None, f"{pin[0]}/{pin[1]} is not connected"
        if net in ports:
            return net, inversions
        source = netlist.driver.get(net)
        if source is None:
            return None, f"net {net} has no driver"
        cell = source[0]
        master = netlist.masters.get(cell, "")
        if master.startswith("sg13g2_inv_"):
            inversions += 1
        elif not master.startswith("sg13g2_buf_"):
            return None, f"net {net} is driven by {cell} ({master}), not a buffer or inverter"
        net = netlist.pins[cell].get("A")
    return None, f"{pin[0]}/{pin[1]} passes more than 64 cells"


def inputs_of(netlist, nets, given):
    """The inputs of the change's own logic that drives the nets: nets in
    given, and nets that no combinational cell of the change drives."""
    found, seen, stack = set(), set(), list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        source = netlist.driver.get(net)
        if net in given or source is None or not source[0].startswith(CHANGE_CELLS) \
                or netlist.masters[source[0]].startswith(STATE_CELLS):
            found.add(net)
            continue
        if netlist.masters[source[0]].startswith("sg13g2_tie"):
            continue
        stack.extend(n for p, n in netlist.pins[source[0]].items() if p not in OUTPUT_PINS)
    return found


def patterns(names):
    """Every value of the names at once, one bit of an integer for each."""
    size = 1 << len(names)
    values = {}
    for index, name in enumerate(names):
        period, pattern = 1 << (index + 1), 0
        ones = ((1 << (1 << index)) - 1) << (1 << index)
        for start in range(0, size, period):
            pattern |= ones << start
        values[name] = pattern
    return values, (1 << size) - 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--unit", required=True, help="the unit clock gate")
    parser.add_argument("--edit", required=True, help="the sed file of the equivalence proof")
    parser.add_argument("--pair", action="append", required=True, help="SPARE_GATE:FLIP_FLOP")
    args = parser.parse_args()

    netlist = Netlist(args.def_path, args.liberty)
    masters, pins = netlist.masters, netlist.pins
    ports = {net for net, connected in netlist.nets.items() if any(cell == "PIN" for cell, _ in connected)}
    faults = []

    def item(name, ok, text):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<14} {text}")
        if not ok:
            faults.append(name)

    if args.unit not in masters:
        print(f"spare_gates: FAIL no cell {args.unit}")
        return 1
    unit_out = pins[args.unit].get("GCLK")
    unit_enable = pins[args.unit].get("GATE")
    if unit_out is None or unit_enable is None:
        print(f"spare_gates: FAIL {args.unit} has no GCLK or GATE net")
        return 1
    unit = {pin: trace(netlist, ports, (args.unit, pin)) for pin in ("CLK", "SCE")}
    for pin, (port, inv) in unit.items():
        if port is None:
            print(f"spare_gates: FAIL {args.unit} {pin}: {inv}")
            return 1

    rewired = {}
    with open(args.edit) as stream:
        for line in stream:
            match = re.match(r"^/ (\S+) \(/,/;/ s/\\\.CLK\(\[\^\)\]\*\)/\.CLK\((\S+)\)/\s*$", line.strip())
            if match:
                rewired[match.group(1)] = match.group(2)
            elif line.strip() and not line.startswith("#"):
                print(f"spare_gates: FAIL cannot read the edit line '{line.strip()}'")
                return 1

    flops = []
    for pair in args.pair:
        gate, flop = pair.split(":")
        flops.append(flop)
        for name in (gate, flop):
            if name not in masters:
                print(f"spare_gates: FAIL no cell {name}")
                return 1
        item("cell", masters[gate] == masters[args.unit],
             f"{gate} is {masters[gate]}, {args.unit} is {masters[args.unit]}")
        for pin in ("CLK", "SCE"):
            port, inv = trace(netlist, ports, (gate, pin))
            ok = port is not None and port == unit[pin][0] and inv % 2 == unit[pin][1] % 2
            item(pin.lower(), ok, f"{gate} {pin} from {port} with {inv} inversions, "
                 f"{args.unit} {pin} from {unit[pin][0]} with {unit[pin][1]}, an even difference")

        # The flip-flop's clock, back through buffers to the spare gate
        net = pins[flop].get("CLK")
        reached = False
        for _ in range(32):
            source = netlist.driver.get(net)
            if source is None:
                break
            cell, out = source
            if cell == gate and out == "GCLK":
                reached = True
                break
            if not masters.get(cell, "").startswith("sg13g2_buf_"):
                break
            net = pins[cell].get("A")
        item("flop_clock", reached, f"{flop} CLK {'from' if reached else 'not from'} {gate} GCLK through buffers")
        item("edit", rewired.get(flop) == unit_out,
             f"{flop} CLK rewired to {rewired.get(flop)}, {args.unit} GCLK is {unit_out}")

        # The enable against the unit gate's, and the flip-flop's hold
        enable, data, state = pins[gate].get("GATE"), pins[flop].get("D"), pins[flop].get("Q")
        if None in (enable, data, state):
            item("enable", False, f"{gate} GATE, {flop} D or {flop} Q is not connected")
            continue
        names = sorted(inputs_of(netlist, [enable, data], {unit_enable, state}) | {unit_enable, state})
        if len(names) > MAX_INPUTS:
            item("enable", False, f"{len(names)} inputs, more than {MAX_INPUTS}: {', '.join(names)}")
            continue
        values, mask = patterns(names)
        memo = {}
        spare_open = netlist.value(enable, values, mask, memo)
        next_value = netlist.value(data, values, mask, memo)
        unit_open = values[unit_enable]
        item("enable", spare_open & ~unit_open & mask == 0,
             f"{gate} GATE ({enable}) is 1 only where {args.unit} GATE ({unit_enable}) is 1, "
             f"over {len(names)} inputs: {', '.join(names)}")
        item("hold", unit_open & ~spare_open & (next_value ^ values[state]) & mask == 0,
             f"where {unit_enable} is 1 and {enable} is 0, {flop} D ({data}) equals its Q ({state})")

    extra = sorted(set(rewired) - set(flops))
    item("edit_scope", not extra, f"the edit rewires {sorted(rewired)}, the pairs name {sorted(flops)}")

    print(f"spare_gates: {'FAIL' if faults else 'PASS'} {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
