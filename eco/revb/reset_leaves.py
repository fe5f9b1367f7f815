#!/usr/bin/env python3
"""Leaf nets of a register's reset buffer tree, nearest first, for a change list.

A spare flip-flop that a change takes into use needs the reset of the unit
that it joins. The reset must come from a leaf net of that unit's buffer tree
(a net that drives no further buffer) with room under the fanout limit, so
that no buffer is added. This lists the leaf nets of the tree that drives the
reset pin of REGISTER, for each spare flip-flop given, by the Manhattan
distance from the flip-flop to the nearest load of the net, and marks the
nets that have room.

    python3 eco/revb/reset_leaves.py --def build/compact/size/mpcp_dba.def \
        --register 'u_cfg_regs.irq_status\\[1\\]$_DFF_PP0_' \
        --flop spare_15_sdfrbp0 --flop spare_23_sdfrbp0

It reads the components and nets of the DEF only and exits 1 if a name is
not found.
"""

import argparse
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "GCLK", "L_HI", "L_LO"}
PLACE = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PIN = re.compile(r"\(\s*([^\s()]+)\s+([^\s()]+)\s*\)")


def read_def(path):
    """Cells with their masters and places, and each net's cell pins."""
    masters, places, nets = {}, {}, {}
    section, net, units = None, None, 1000
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("COMPONENTS"):
                section = "components"
            elif text.startswith("NETS"):
                section = "nets"
            elif text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
            elif section == "components" and text.startswith("- "):
                match = PLACE.match(line)
                fields = text.split()
                masters[fields[1]] = fields[2]
                if match:
                    places[fields[1]] = (int(match.group(3)) / units, int(match.group(4)) / units)
            elif section == "nets":
                if text.startswith("- "):
                    net = text.split()[1]
                    nets[net] = []
                    text = text[len("- " + net):]
                if net is None:
                    continue
                # Routing points are numbers or '*'; cell pins are names.
                head = text.split("+", 1)[0] if not text.startswith("+") else ""
                for cell, pin in PIN.findall(head):
                    if cell in masters or cell == "PIN":
                        nets[net].append((cell, pin))
                if text.endswith(";"):
                    net = None
    return masters, places, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--register", required=True, help="a register on the reset tree")
    parser.add_argument("--flop", action="append", required=True, help="a spare flip-flop to serve")
    parser.add_argument("--fanout", type=int, default=8, help="the fanout limit (8)")
    parser.add_argument("--count", type=int, default=6, help="nets listed for each flip-flop")
    args = parser.parse_args()

    masters, places, nets = read_def(args.def_path)
    net_of, driver = {}, {}
    for net, pins in nets.items():
        for cell, pin in pins:
            net_of[(cell, pin)] = net
            if pin in OUTPUT_PINS:
                driver[net] = cell

    register = args.register.replace("\\\\", "\\")
    if (register, "RESET_B") not in net_of:
        print(f"reset_leaves: FAIL no reset pin on {register}")
        return 1
    for flop in args.flop:
        if flop not in places:
            print(f"reset_leaves: FAIL no placed cell {flop}")
            return 1

    def is_buffer(cell):
        return masters.get(cell, "").startswith("sg13g2_buf")

    # Up the tree to the first net not driven by a buffer, then down again.
    root = net_of[(register, "RESET_B")]
    while root in driver and is_buffer(driver[root]):
        root = net_of.get((driver[root], "A"))
    tree, index = [root], 0
    while index < len(tree):
        for cell, pin in nets[tree[index]]:
            if pin == "A" and is_buffer(cell) and (cell, "X") in net_of:
                tree.append(net_of[(cell, "X")])
        index += 1
    print(f"reset_leaves: tree of {root}, {len(tree)} nets")

    for flop in args.flop:
        x, y = places[flop]
        rows = []
        for net in tree:
            loads = [(cell, pin) for cell, pin in nets[net] if pin not in OUTPUT_PINS and cell != "PIN"]
            if not loads or any(is_buffer(cell) for cell, _ in loads):
                continue
            distance = min(abs(places[c][0] - x) + abs(places[c][1] - y) for c, _ in loads if c in places)
            rows.append((distance, len(loads), net))
        rows.sort()
        print(f"{flop} at ({x:.2f}, {y:.2f})")
        for distance, count, net in rows[: args.count]:
            room = "room" if count < args.fanout else "full"
            print(f"  {net:<16} {count} loads  {room}  nearest load {distance:.0f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
