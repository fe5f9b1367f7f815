#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# clock_picture.py : routed clock tree by clock gate, as SVG
# -----------------------------------------------------------------------------

import argparse
import re
import sys

# Cells that pass a clock on: master, clock input, outputs
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate)\w*$")
GATE = re.compile(r"sg13g2_s?lgcp\w*$")
DIODE = re.compile(r"sg13g2_antenna")
FOLLOW = [(REPEATER, "A", ("X", "Y")), (GATE, "CLK", ("GCLK",))]

# class      colour      legend
CLASSES = [
    ("ungated", "#3c3c3c", "ungated tree"),
    ("unit",    "#1f77b4", "unit clock gates"),
    ("sram",    "#ff7f00", "SRAM branch"),
    ("spare",   "#e4007c", "spare clock gates"),
    ("capture", "#d62728", "capture rows' subtree"),
]
CLASS_COLOUR = {kind: colour for kind, colour, _ in CLASSES}
WIRE_WIDTH = {"ungated": 1.0, "unit": 1.0, "sram": 2.0, "spare": 2.0, "capture": 2.0}

# One cool colour per unit gate, so that orange and magenta stay with the
# SRAM branch and the spare gates.
UNIT_COLOURS = ["#1f77b4", "#2ca02c", "#9467bd", "#17becf", "#8c564b", "#bcbd22",
                "#5254a3", "#6baed6", "#74c476", "#b59ddb", "#637939", "#0b6e6e"]

MACRO_FILL = "#d2d2d2"
MACRO_EDGE = "#808080"
ROOT_COLOUR = "#000000"
DRAWING_WIDTH = 1000
SIDE_WIDTH = 400
TITLE_HEIGHT = 34
CAPTION_HEIGHT = 58
INSET_MARGIN = 18.0


# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise ValueError(f"no {name} section in {path}")
    return match.group(1)


def read_def(path):
    text = open(path).read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not (design and units and die):
        raise ValueError(f"no DESIGN, UNITS or DIEAREA in {path}")
    units = int(units.group(1))
    die = [int(value) / units for value in die.groups()]

    components = {}
    for entry in section(text, "COMPONENTS", path).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[name] = (master, int(x) / units, int(y) / units, orient)

    nets = {}
    for statement in section(text, "NETS", path).split(";"):
        statement = statement.strip()
        if statement.startswith("-"):
            nets[statement.split(None, 2)[1]] = statement
    return design.group(1), units, die, components, nets


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", open(path).read(),
                                              re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def connections(statement):
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+", 1)[0])


def wire_segments(statement, units):
    routing = re.search(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", statement)
    if not routing:
        return None
    segments = []
    for piece in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", statement[routing.start():]):
        piece = re.sub(r"RECT\s*\([^)]*\)", "", piece)
        last = None
        for virtual, x, y in re.findall(r"(VIRTUAL\s*)?\(\s*(\S+)\s+(\S+)(?:\s+-?\d+)?\s*\)", piece):
            point = (last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units)
            if last and not virtual and point != last:
                segments.append((last, point))
            last = point
    return segments


# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
def gate_class(name, capture_gate=None):
    if name == capture_gate:
        return "capture"
    if name == "u_cg_sram.u_cell":
        return "sram"
    if re.fullmatch(r"u_cg_\w+\.u_cell", name):
        return "unit"
    if name.startswith("spare_cg_"):
        return "spare"
    raise ValueError(f"clock gate {name} is neither a unit, SRAM nor spare gate")


def trace(ports, components, nets, capture_gate=None):
    pins = {name: connections(statement) for name, statement in nets.items()}
    net_of = {pin: name for name, connected in pins.items() for pin in connected}

    # Each net takes the class of the nearest clock gate above it.
    tree = {}
    queue = []
    for port in ports:
        if ("PIN", port) not in net_of:
            raise ValueError(f"no net on the clock port {port}")
        queue.append((net_of[("PIN", port)], ("PIN", port), "ungated", None))
    while queue:
        name, driver, kind, gate = queue.pop()
        if name in tree:
            raise ValueError(f"clock net {name} is reached twice")
        loads = [pin for pin in pins[name] if pin != driver]
        entry = {"kind": kind, "gate": gate, "driver": driver, "loads": loads, "sinks": 0, "next": []}
        tree[name] = entry
        for instance, pin in loads:
            if instance == "PIN":
                entry["sinks"] += 1
                continue
            master = components[instance][0] if instance in components else ""
            outputs = [output for pattern, clock_pin, outputs in FOLLOW if pattern.match(master) and pin == clock_pin
                       for output in outputs if (instance, output) in net_of]
            if outputs:
                next_kind, next_gate = (gate_class(instance, capture_gate), instance) if GATE.match(master) else (kind, gate)
                for output in outputs:
                    queue.append((net_of[(instance, output)], (instance, output), next_kind, next_gate))
                    entry["next"].append((instance, net_of[(instance, output)]))
            elif not DIODE.match(master):
                entry["sinks"] += 1
    if not any(entry["loads"] for entry in tree.values()):
        raise ValueError(f"the clock ports {' '.join(ports)} drive nothing")
    return tree


# The root buffers are the trunk from each clock port down to the first net
# that fans out to more than two loads.
def root_buffers(tree, gates):
    found = []
    trunk = [name for name, entry in tree.items() if entry["driver"][0] == "PIN"]
    while trunk:
        for instance, output in tree[trunk.pop()]["next"]:
            if instance in gates:
                continue
            found.append(instance)
            if len(tree[output]["loads"]) <= 2:
                trunk.append(output)
    return found


# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------
# The SVG is kept to filled shapes, since the converter to PNG draws no
# strokes of paths and no rotated text.
def clip(segment, box):
    (x1, y1), (x2, y2) = segment
    left, bottom, right, top = box
    if x1 == x2 and left <= x1 <= right:
        low, high = max(min(y1, y2), bottom), min(max(y1, y2), top)
        return ((x1, low), (x1, high)) if low < high else None
    if y1 == y2 and bottom <= y1 <= top:
        low, high = max(min(x1, x2), left), min(max(x1, x2), right)
        return ((low, y1), (high, y1)) if low < high else None
    return None


class Frame:
    def __init__(self, box, left, top, width):
        self.box = box
        self.left = left
        self.top = top
        self.scale = width / (box[2] - box[0])
        self.width = width
        self.height = (box[3] - box[1]) * self.scale

    def x(self, value):
        return self.left + (value - self.box[0]) * self.scale

    def y(self, value):
        return self.top + self.height - (value - self.box[1]) * self.scale

    def contains(self, x, y):
        return self.box[0] <= x <= self.box[2] and self.box[1] <= y <= self.box[3]

    # Each segment as a bar of the given width in pixels, square at the ends
    def bars(self, segments, width):
        half = width / 2
        pieces = []
        for (x1, y1), (x2, y2) in segments:
            x1, y1, x2, y2 = self.x(x1), self.y(y1), self.x(x2), self.y(y2)
            length = max(((x2 - x1) ** 2 + (y2 - y1) ** 2) ** 0.5, 1e-9)
            along_x, along_y = (x2 - x1) / length * half, (y2 - y1) / length * half
            if length < 1e-6:
                along_x, along_y = half, 0.0
            across_x, across_y = -along_y, along_x
            corners = [(x1 - along_x + across_x, y1 - along_y + across_y),
                       (x2 + along_x + across_x, y2 + along_y + across_y),
                       (x2 + along_x - across_x, y2 + along_y - across_y),
                       (x1 - along_x - across_x, y1 - along_y - across_y)]
            pieces.append("M" + "L".join(f"{x:.1f} {y:.1f}" for x, y in corners) + "z")
        return "".join(pieces)

    def box_outline(self, box, fill, edge, edge_width):
        left, top = self.x(box[0]), self.y(box[3])
        width, height = (box[2] - box[0]) * self.scale, (box[3] - box[1]) * self.scale
        return (f'<rect x="{left:.1f}" y="{top:.1f}" width="{width:.1f}" height="{height:.1f}" fill="{edge}"/>'
                f'<rect x="{left + edge_width:.1f}" y="{top + edge_width:.1f}" width="{width - 2 * edge_width:.1f}" '
                f'height="{height - 2 * edge_width:.1f}" fill="{fill}"/>')


def shape(center_x, center_y, kind, size, fill):
    half = size / 2
    if kind == "square":
        points = [(-half, -half), (half, -half), (half, half), (-half, half)]
    elif kind == "diamond":
        points = [(0, -half * 1.4), (half * 1.4, 0), (0, half * 1.4), (-half * 1.4, 0)]
    else:
        points = [(0, -half * 1.2), (half * 1.1, half * 0.9), (-half * 1.1, half * 0.9)]
    text = " ".join(f"{center_x + x:.1f},{center_y + y:.1f}" for x, y in points)
    return f'<polygon points="{text}" fill="{fill}"/>'


# A marker is its shape over a black one a little larger, as its outline.
def marker(center_x, center_y, kind, size, fill):
    if fill == ROOT_COLOUR:
        return shape(center_x, center_y, kind, size, fill)
    return shape(center_x, center_y, kind, size + 2.4, "black") + shape(center_x, center_y, kind, size, fill)


def gate_shape(kind):
    return "diamond" if kind == "spare" else "square"


def short_name(gate):
    return gate.replace("\\", "").replace(".u_cell", "").replace("u_cg_", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "fabric_clk"])
    parser.add_argument("--title", default="")
    parser.add_argument("--capture-gate", help="clock gate whose subtree leads, drawn as a class of its own")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    design, units, die, components, nets = read_def(arguments.layout)
    if not any("+ USE CLOCK" in statement for statement in nets.values()):
        raise ValueError(f"no clock net (USE CLOCK) in {arguments.layout}")
    sizes = macro_sizes(arguments.macro_lef)
    tree = trace(arguments.clocks, components, nets, arguments.capture_gate)

    # wiring
    unrouted = []
    for name, entry in tree.items():
        entry["segments"] = wire_segments(nets[name], units)
        if entry["segments"] is None:
            entry["segments"] = []
            unrouted.append(name)
        entry["length"] = sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in entry["segments"])
    if len(unrouted) == len(tree):
        raise ValueError(f"no clock net of {arguments.layout} is routed")

    # gates and their colours
    gates = sorted({entry["gate"] for entry in tree.values() if entry["gate"]})
    classes = [entry for entry in CLASSES if entry[0] != "capture" or arguments.capture_gate]
    gate_kind = {gate: gate_class(gate, arguments.capture_gate) for gate in gates}
    unit_gates = [gate for gate in gates if gate_kind[gate] == "unit"]
    gate_colour = {gate: CLASS_COLOUR[gate_kind[gate]] for gate in gates}
    for index, gate in enumerate(unit_gates):
        gate_colour[gate] = UNIT_COLOURS[index % len(UNIT_COLOURS)]
    order = [kind for kind, _, _ in classes]
    gate_number = {gate: index + 1 for index, gate in
                   enumerate(sorted(gates, key=lambda gate: (order.index(gate_kind[gate]), gate)))}
    roots = root_buffers(tree, set(gates))
    placed_gates = [gate for gate in gates if gate in components]
    if not placed_gates:
        raise ValueError("no clock gate is placed")

    def colour_of(entry):
        return gate_colour[entry["gate"]] if entry["gate"] else CLASS_COLOUR["ungated"]

    # figures by class and by gate
    figures = {kind: {"nets": 0, "length": 0.0, "sinks": 0, "gates": 0} for kind, _, _ in classes}
    by_gate = {gate: {"nets": 0, "length": 0.0, "sinks": 0} for gate in gates}
    for entry in tree.values():
        for total in [figures[entry["kind"]]] + ([by_gate[entry["gate"]]] if entry["gate"] else []):
            total["nets"] += 1
            total["length"] += entry["length"]
            total["sinks"] += entry["sinks"]
    for gate in gates:
        figures[gate_kind[gate]]["gates"] += 1
    unreached = sorted(name for name, statement in nets.items() if "+ USE CLOCK" in statement and name not in tree)
    unmarked = sorted(name for name in tree if "+ USE CLOCK" not in nets[name])

    # frames
    die_frame = Frame(die, 10, TITLE_HEIGHT, DRAWING_WIDTH)
    picture_width = 10 + DRAWING_WIDTH + SIDE_WIDTH
    picture_height = round(TITLE_HEIGHT + die_frame.height + CAPTION_HEIGHT)
    side = 10 + DRAWING_WIDTH + 18
    inset_width = SIDE_WIDTH - 30
    # A fifth class lengthens the legend, so the inset gives way to it.
    inset_height = 230 - 45 * (len(classes) - 4)
    xs = [components[gate][1] for gate in placed_gates]
    ys = [components[gate][2] for gate in placed_gates]
    span = max(max(xs) - min(xs), (max(ys) - min(ys)) * inset_width / inset_height) + 2 * INSET_MARGIN
    center_x, center_y = (max(xs) + min(xs)) / 2, (max(ys) + min(ys)) / 2
    window = (center_x - span / 2, center_y - span * inset_height / inset_width / 2,
              center_x + span / 2, center_y + span * inset_height / inset_width / 2)
    inset_frame = Frame(window, side, picture_height - CAPTION_HEIGHT - inset_height, inset_width)

    lines = [f'<svg xmlns="http://www.w3.org/2000/svg" font-family="DejaVu Sans" width="{picture_width}" '
             f'height="{picture_height}">',
             f'<rect x="0" y="0" width="{picture_width}" height="{picture_height}" fill="white"/>',
             f'<text x="10" y="23" font-size="17" font-weight="bold">'
             f'{", ".join(part for part in (design + " clock tree", arguments.title) if part)}</text>',
             die_frame.box_outline(die, "#f7f7f7", "black", 1.2)]

    # macros
    macros = 0
    for name, (master, x, y, orient) in sorted(components.items()):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        lines.append(die_frame.box_outline((x, y, x + width, y + height), MACRO_FILL, MACRO_EDGE, 1.0))
        lines.append(f'<text x="{die_frame.x(x) + 5:.1f}" y="{die_frame.y(y + height) + 15:.1f}" font-size="13" '
                     f'fill="#404040">{name.replace(chr(92), "").split(".")[0]}</text>')
        macros += 1
    if macros == 0:
        raise ValueError("no macro of the LEF files stands in the layout")

    # Wires by class, the small classes on top. A net without wiring goes
    # straight from its driver to each load.
    def draw_wires(frame, clipped):
        drawn = []
        for kind, _, _ in classes:
            width = WIRE_WIDTH[kind] * (1.5 if clipped else 1.0)
            edge = (width / 2 + 1.0) / frame.scale
            inner = (frame.box[0] + edge, frame.box[1] + edge, frame.box[2] - edge, frame.box[3] - edge)
            bars = {}
            for name, entry in sorted(tree.items(), key=lambda item: item[1]["gate"] or ""):
                if entry["kind"] != kind:
                    continue
                segments = entry["segments"]
                if not segments and name in unrouted:
                    ends = [components[instance][1:3] for instance, _ in [entry["driver"]] + entry["loads"]
                            if instance in components]
                    segments = [(ends[0], end) for end in ends[1:]]
                if clipped:
                    segments = [piece for piece in (clip(segment, inner) for segment in segments) if piece]
                bars.setdefault(colour_of(entry), []).extend(segments)
            for colour, segments in bars.items():
                if segments:
                    drawn.append(f'<path d="{frame.bars(segments, width)}" fill="{colour}"/>')
        return drawn

    def draw_markers(frame, size, clipped):
        drawn = []
        for instance in roots:
            x, y = components[instance][1:3]
            if not clipped or frame.contains(x, y):
                drawn.append(marker(frame.x(x), frame.y(y), "triangle", size, ROOT_COLOUR))
        for gate in placed_gates:
            x, y = components[gate][1:3]
            if not clipped or frame.contains(x, y):
                drawn.append(marker(frame.x(x), frame.y(y), gate_shape(gate_kind[gate]), size, gate_colour[gate]))
        return drawn

    lines += draw_wires(die_frame, False)
    lines += draw_markers(die_frame, 6, False)
    for left, top, width, height in [(window[0], window[3], span, 0), (window[0], window[1], span, 0),
                                     (window[0], window[3], 0, window[3] - window[1]),
                                     (window[2], window[3], 0, window[3] - window[1])]:
        lines.append(f'<rect x="{die_frame.x(left) - 0.6:.1f}" y="{die_frame.y(top) - 0.6:.1f}" '
                     f'width="{width * die_frame.scale + 1.2:.1f}" height="{height * die_frame.scale + 1.2:.1f}" '
                     f'fill="black"/>')

    # legend
    y = TITLE_HEIGHT + 14

    def text(x, y, content, size=11, anchor="start", weight="normal"):
        return (f'<text x="{x:.1f}" y="{y:.1f}" font-size="{size}" text-anchor="{anchor}" '
                f'font-weight="{weight}">{content}</text>')

    lines.append(text(side, y, "class: gates, nets, wire length, sinks", 12, weight="bold"))
    y += 22
    for kind, colour, label in classes:
        total = figures[kind]
        lines.append(f'<rect x="{side}" y="{y - 8}" width="22" height="5" fill="{colour}"/>')
        lines.append(text(side + 30, y, label, 12))
        y += 15
        gate_count = "" if kind == "ungated" else f"{total['gates']} gate{'' if total['gates'] == 1 else 's'}, "
        lines.append(text(side + 30, y, f"{gate_count}{total['nets']} nets, {total['length'] / 1000:.2f} mm, "
                                        f"{total['sinks']} sinks"))
        y += 19
        members = [gate for gate in gates if gate_kind[gate] == kind]
        if members:
            for gate in sorted(members, key=gate_number.get):
                lines.append(f'<rect x="{side + 30}" y="{y - 8}" width="16" height="5" fill="{gate_colour[gate]}"/>')
                lines.append(text(side + 52, y, f"{gate_number[gate]:2d}  {short_name(gate)}"))
                lines.append(text(side + SIDE_WIDTH - 40, y, f"{by_gate[gate]['nets']} nets, "
                                                             f"{by_gate[gate]['sinks']} sinks", anchor="end"))
                y += 14
            y += 6
    y += 2
    for kind, fill, label in [("square", UNIT_COLOURS[0], "unit or SRAM clock gate"),
                              ("diamond", CLASS_COLOUR["spare"], "spare clock gate"),
                              ("triangle", ROOT_COLOUR, "root buffer, trunk from each clock port")]:
        lines.append(marker(side + 11, y - 4, kind, 8, fill))
        lines.append(text(side + 30, y, label))
        y += 17
    lines.append(f'<rect x="{side + 4}" y="{y - 10}" width="14" height="10" fill="{MACRO_EDGE}"/>'
                 f'<rect x="{side + 5}" y="{y - 9}" width="12" height="8" fill="{MACRO_FILL}"/>')
    lines.append(text(side + 30, y, "SRAM macro"))

    # roots, enlarged
    lines.append(text(side, inset_frame.top - 8, f"clock gates, {span:.0f} x {window[3] - window[1]:.0f} um "
                                                 f"(black box), by number", 12))
    lines.append(inset_frame.box_outline(window, "#f7f7f7", "black", 1.0))
    lines += draw_wires(inset_frame, True)
    lines += draw_markers(inset_frame, 9, True)
    for gate in placed_gates:
        x, y_gate = components[gate][1:3]
        label_x, label_y = inset_frame.x(x), inset_frame.y(y_gate) - 9
        lines.append(f'<rect x="{label_x - 7:.1f}" y="{label_y - 9:.1f}" width="14" height="11" fill="white"/>')
        lines.append(text(label_x, label_y, str(gate_number[gate]), 10, "middle", "bold"))

    # caption
    caption_top = TITLE_HEIGHT + die_frame.height + 18
    caption = [f"Each clock net is drawn as its routed wire segments (DEF NETS, every layer), traced from "
               f"{' and '.join(arguments.clocks)} through buffers, inverters and clock gates, and coloured by "
               f"the nearest clock gate above it.",
               "Sinks are register clock pins and SRAM A_CLK pins. Markers stand at the cells' origins."]
    if unmarked:
        caption[-1] += (f" Traced nets without USE CLOCK: {len(unmarked)} "
                        f"({', '.join(name.replace(chr(92), '') for name in unmarked[:3])}"
                        f"{', ...' if len(unmarked) > 3 else ''}).")
    if unreached:
        caption.append(f"{len(unreached)} nets marked USE CLOCK are not reached from the clock ports and are "
                       f"not drawn.")
    if unrouted:
        caption.append(f"{len(unrouted)} clock nets without wiring are drawn as straight lines from driver "
                       f"to loads.")
    for index, content in enumerate(caption):
        lines.append(text(10, caption_top + 16 * index, content))
    lines.append("</svg>")

    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    for kind, _, label in classes:
        total = figures[kind]
        print(f"clock_picture: {label:18} {total['gates']:3d} gates {total['nets']:5d} nets "
              f"{total['length']:10.1f} um {total['sinks']:6d} sinks")
    if unmarked:
        print(f"clock_picture: {len(unmarked)} traced nets without USE CLOCK, first {unmarked[0]}")
    if unrouted:
        print(f"clock_picture: {len(unrouted)} clock nets without wiring, drawn from driver to loads")
    if unreached:
        print(f"clock_picture: {len(unreached)} nets marked USE CLOCK are not reached from "
              f"{' '.join(arguments.clocks)}, first {unreached[0]}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        sys.exit(f"clock_picture: {error}")
