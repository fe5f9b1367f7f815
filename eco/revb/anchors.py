#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# anchors.py : the change list's anchor nets, shown by their logic
# -----------------------------------------------------------------------------
"""Checks the anchor nets of revision B's change list on revision A's DEF.

Each anchor is given as ROLE=NAME. A net's logic is evaluated from the
Liberty functions of its cone, back to flip-flop outputs and ports, for
every value of its inputs, and compared with the role's RTL expression.
The clock gate and the last stage of the read multiplexer are checked by
their connections.

    python3 eco/revb/anchors.py --def build/compact/size/mpcp_dba.def \\
        --liberty build/eco/kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib \\
        --anchor gate_enable=_10035_ --anchor gate_clock=_00364_ \\
        --anchor status_write_n=_13308_ --anchor enable_write=_09905_ \\
        --anchor irq_next=_09998_ --anchor irq_compare=_37953_ \\
        --anchor status_select=net7430 --anchor enable_select=net4311 \\
        --anchor read_last_stage=_38940_ --anchor id_select=_10540_ \\
        --anchor id_bit_next=_27918_

It prints one line per anchor and a closing PASS or FAIL line, and exits 1
on any fault.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from reset_leaves import read_def  # noqa: E402

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
STATE_CELLS = ("sg13g2_sdf", "sg13g2_df", "sg13g2_dl", "sg13g2_sdl", "sg13g2_slgcp", "sg13g2_lgcp")
BATCH = 20

REGS = "u_cfg_regs"
CDC = "u_cfg_cdc"
AHB = "u_cfg_ahb"


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
def read_functions(path):
    """Output pin functions of each cell in a Liberty file."""
    functions, cell, pin = {}, None, None
    with open(path) as stream:
        for line in stream:
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                functions[cell] = {}
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell:
                text = match.group(1).replace("!", " ~").replace("*", " & ").replace("+", " | ")
                functions[cell][pin] = re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", text)
    return functions


class Netlist:
    def __init__(self, def_path, liberty):
        self.masters, _, self.nets = read_def(def_path)
        self.functions = read_functions(liberty)
        self.pins, self.driver = {}, {}
        for net, pins in self.nets.items():
            for cell, pin in pins:
                self.pins.setdefault(cell, {})[pin] = net
                if pin in OUTPUT_PINS and cell != "PIN":
                    self.driver[net] = (cell, pin)

    def is_leaf(self, net, free):
        source = self.driver.get(net)
        return net in free or source is None or self.masters[source[0]].startswith(STATE_CELLS)

    def support(self, net, free=()):
        """Flip-flop outputs, ports and free nets that a net's logic reads."""
        found, seen, stack = set(), set(), [net]
        while stack:
            name = stack.pop()
            if name in seen:
                continue
            seen.add(name)
            if self.is_leaf(name, free):
                found.add(name)
                continue
            cell = self.driver[name][0]
            if self.masters[cell].startswith("sg13g2_tie"):
                continue
            stack.extend(n for p, n in self.pins[cell].items() if p not in OUTPUT_PINS)
        return found

    def value(self, net, values, mask, memo):
        if net in values:
            return values[net]
        if net not in memo:
            cell, out = self.driver[net]
            master = self.masters[cell]
            if master.startswith("sg13g2_tie"):
                memo[net] = mask if out == "L_HI" else 0
            else:
                pins = {p: self.value(n, values, mask, memo)
                        for p, n in self.pins[cell].items() if p not in OUTPUT_PINS}
                memo[net] = eval(self.functions[master][out]) & mask
        return memo[net]


class Recorder(dict):
    """Names that an expression reads, each read as 0."""

    def __missing__(self, key):
        self[key] = 0
        return 0


def same_logic(netlist, net, expected, free=()):
    """Whether a net equals an expression of leaf names for every input value.
    Up to BATCH inputs are evaluated at once as bits of one integer, and the
    rest in a loop."""
    recorder = Recorder()
    expected(recorder, 1)
    names = sorted(netlist.support(net, free) | set(recorder))
    batch, rest = names[:BATCH], names[BATCH:]
    size = 1 << len(batch)
    mask = (1 << size) - 1
    values = {}
    for index, name in enumerate(batch):
        period, pattern = 1 << (index + 1), 0
        ones = ((1 << (1 << index)) - 1) << (1 << index)
        for start in range(0, size, period):
            pattern |= ones << start
        values[name] = pattern
    for count in range(1 << len(rest)):
        for index, name in enumerate(rest):
            values[name] = mask if (count >> index) & 1 else 0
        if netlist.value(net, values, mask, {}) != expected(values, mask) & mask:
            return False, len(names)
    return True, len(names)


# -----------------------------------------------------------------------------
# Expressions of revision A's RTL
# -----------------------------------------------------------------------------
def bit(name, index):
    return f"{name}\\[{index}\\]"


def word_is(values, mask, word):
    result = mask
    for index in range(10):
        level = values[bit(f"{CDC}.cr_addr_q", index)]
        result &= level if (word >> index) & 1 else ~level
    return result


def start(values, mask):
    busy = values[f"{REGS}.ind_state\\[0\\]"] | values[f"{REGS}.ind_state\\[1\\]"]
    return values[f"{CDC}.busy_q"] & ~values[f"{REGS}.cr_ack"] & ~busy & mask


def write(values, mask):
    return start(values, mask) & values[f"{CDC}.cr_write_q"]


def irq_next(values, mask):
    result = 0
    for index in range(6):
        result |= values[bit(f"{REGS}.irq_status", index)] & values[bit(f"{REGS}.irq_enable", index)]
    return result


def id_select(values, mask):
    result = values["cfg_hsel"] & values["cfg_htrans[1]"] & values["cfg_hready"] & ~values["cfg_hwrite"]
    result &= ~values["cfg_hsize[2]"] & values["cfg_hsize[1]"] & ~values["cfg_hsize[0]"]
    for index in range(12):
        result &= ~values[f"cfg_haddr[{index}]"]
    for index in range(3):
        result &= ~values[bit(f"{AHB}.state_q", index)]
    return result & mask


LOGIC = {
    "status_write_n": lambda v, m: ~(write(v, m) & word_is(v, m, 0x030)),
    "enable_write":   lambda v, m: write(v, m) & word_is(v, m, 0x031),
    "irq_next":       irq_next,
    "status_select":  lambda v, m: word_is(v, m, 0x030),
    "enable_select":  lambda v, m: word_is(v, m, 0x031),
    "id_select":      id_select,
}


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--anchor", action="append", required=True, help="ROLE=NAME")
    args = parser.parse_args()

    netlist = Netlist(args.def_path, args.liberty)
    anchors = dict(item.split("=", 1) for item in args.anchor)
    pins, masters, nets = netlist.pins, netlist.masters, netlist.nets
    faults = []

    def item(role, ok, text):
        print(f"{'PASS' if ok else 'FAIL'}  {role:<16} {anchors.get(role, '-'):<10} {text}")
        if not ok:
            faults.append(role)

    def loads(net):
        return [(c, p) for c, p in nets.get(net, []) if p not in OUTPUT_PINS and c != "PIN"]

    for role, name in anchors.items():
        if role not in LOGIC and role not in ("gate_enable", "gate_clock", "irq_compare",
                                              "read_last_stage", "id_bit_next"):
            print(f"anchors: FAIL no role {role}")
            return 1
        if name not in nets and name not in masters:
            item(role, False, "no such net or cell")

    # Logic of the nets
    for role, expected in LOGIC.items():
        name = anchors.get(role)
        if name is None or name not in nets:
            continue
        ok, count = same_logic(netlist, name, expected)
        item(role, ok, f"{'equals' if ok else 'differs from'} the RTL term over {count} inputs, "
             f"{len(loads(name))} loads")

    # The cfg_regs clock gate
    gate = f"u_cg_{REGS[2:]}.u_cell"
    for role, pin in (("gate_enable", "GATE"), ("gate_clock", "GCLK")):
        if role in anchors:
            item(role, pins.get(gate, {}).get(pin) == anchors[role], f"the {pin} net of {gate}")

    # irq's next value beside irq in the enable's comparison
    if "irq_compare" in anchors and "irq_next" in anchors:
        cell = anchors["irq_compare"]
        connected = pins.get(cell, {})
        next_net = anchors["irq_next"]
        ok = connected.get("B") == next_net and f"{REGS}.irq" in connected.values() \
            and (f"{REGS}.irq$_DFF_PP0_", "D") in loads(next_net)
        item("irq_compare", ok, f"{masters.get(cell)} with B on {next_net} and irq, "
             f"{next_net} also on the D of irq")

    # The last stage of the read multiplexer of bit 6
    if "read_last_stage" in anchors:
        cell = anchors["read_last_stage"]
        inputs = [n for p, n in sorted(pins.get(cell, {}).items()) if p not in OUTPUT_PINS]
        flop = f"{REGS}.cr_rdata\\[6\\]$_DFFE_PP_"
        data = pins.get(flop, {}).get("D")
        held = f"{REGS}.cr_rdata\\[6\\]"

        def read_bit(values, mask):
            terms = 0
            for net in inputs:
                terms |= values[net]
            read = start(values, mask) & ~values[f"{CDC}.cr_write_q"] & terms
            return read | (~start(values, mask) & values[held])

        ok, count = same_logic(netlist, data, read_bit, free=set(inputs)) if data else (False, 0)
        item("read_last_stage", ok, f"{masters.get(cell)} on {', '.join(inputs)}: the D of cr_rdata[6] "
             f"{'is' if ok else 'is not'} the OR of its inputs at a read start, over {count} inputs")

    # hrdata_q[0]'s next value
    if "id_bit_next" in anchors:
        flop = f"{AHB}.hrdata_q\\[0\\]$_DFF_PN0_"
        item("id_bit_next", pins.get(flop, {}).get("D") == anchors["id_bit_next"], f"the D net of {flop}")

    print(f"anchors: {'FAIL' if faults else 'PASS'} {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
