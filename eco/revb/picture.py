#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# picture.py : revision B's changed nets on the layout, as SVG
# -----------------------------------------------------------------------------
# The window holds every touched net. Cells are drawn as outlines, the spare
# cells that the change uses filled; the wiring of the touched nets is drawn
# as revision A has it and revision B adds and removes it, by layer.

import argparse
import re
import sys

import wiring

LAYER_COLOURS = {"Metal1": "#1f77b4", "Via1": "#000000", "Metal2": "#d62728", "Via2": "#000000",
                 "Metal3": "#2ca02c"}
KEPT = "#909090"
REMOVED = "#ff9900"
MARGIN = 15.0


def read_components(text, units, sizes):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    cells = []
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match and match.group(2) in sizes:
            name, master, x, y, orient = match.groups()
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            cells.append((name, master, int(x) / units, int(y) / units, width, height))
    return cells


def read_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", open(path).read(),
                                              re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def net_pieces(text, names, technology):
    rules = wiring.read_rules(text)
    found = {}
    for statement in wiring.nets_section(text)[2]:
        if wiring.statement_name(statement) in names:
            net = wiring.Net(statement, technology)
            widths = rules.get(net.rule(), {})
            found[net.name] = {piece.text(): piece.shapes(technology, widths) for piece in net.pieces}
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="revision A's routed DEF")
    parser.add_argument("--after", required=True, help="revision B's DEF")
    parser.add_argument("--touched", required=True)
    parser.add_argument("--lef", required=True, nargs="+", help="technology LEF first, then cell LEFs")
    parser.add_argument("--title", default="")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    before_text = open(arguments.before).read()
    after_text = open(arguments.after).read()
    units = wiring.units_of(after_text)
    technology = wiring.Technology(arguments.lef[0], units)
    technology.read_def_vias(before_text)
    technology.read_def_vias(after_text)
    touched = wiring.read_touched(arguments.touched)
    before = net_pieces(before_text, set(touched), technology)
    after = net_pieces(after_text, set(touched), technology)
    missing = set(touched) - set(after)
    if missing:
        raise ValueError(f"no net {sorted(missing)[0]} in {arguments.after}")

    # Shapes by kind: kept (in both), added (revision B only), removed
    drawn = []
    for name, pieces in after.items():
        old = before.get(name, {})
        for text, shapes in pieces.items():
            drawn += [("kept" if text in old else "added", layer, box) for layer, box in shapes]
        for text, shapes in old.items():
            if text not in pieces:
                drawn += [("removed", layer, box) for layer, box in shapes]
    # A spare cell is used where the change gives one of its pins a net.
    used_cells = {pin["instance"] for net in touched.values() for pin in net["pins"] if pin["status"] == "added"}
    boxes = [box for _, _, box in drawn] + [box for net in touched.values() for pin in net["pins"]
                                            for _, box in pin["shapes"]]
    if not boxes:
        raise ValueError("nothing to draw")
    left = min(box[0] for box in boxes) / units - MARGIN
    bottom = min(box[1] for box in boxes) / units - MARGIN
    right = max(box[2] for box in boxes) / units + MARGIN
    top = max(box[3] for box in boxes) / units + MARGIN

    width = 1000
    scale = width / (right - left)
    height = round((top - bottom) * scale)

    def x_of(value):
        return (value - left) * scale

    def y_of(value):
        return height - (value - bottom) * scale

    def rect(box, **style):
        xl, yl, xh, yh = (value / units for value in box)
        attributes = " ".join(f'{key.replace("_", "-")}="{value}"' for key, value in style.items())
        return (f'<rect x="{x_of(xl):.2f}" y="{y_of(yh):.2f}" width="{max((xh - xl) * scale, 0.6):.2f}" '
                f'height="{max((yh - yl) * scale, 0.6):.2f}" {attributes}/>')

    legend_width = 260
    lines = [f'<svg xmlns="http://www.w3.org/2000/svg" font-family="DejaVu Sans" width="{width + legend_width}" '
             f'height="{max(height, 300)}">',
             f'<rect x="0" y="0" width="{width + legend_width}" height="{max(height, 300)}" fill="white"/>',
             f'<rect x="0" y="0" width="{width}" height="{height}" fill="#fbfbfb" stroke="black"/>',
             f'<clipPath id="window"><rect x="0" y="0" width="{width}" height="{height}"/></clipPath>',
             '<g clip-path="url(#window)">']

    # cells
    cells = read_components(after_text, units, read_sizes(arguments.lef[1:]))
    used = 0
    for name, master, x, y, cell_width, cell_height in cells:
        if x > right or y > top or x + cell_width < left or y + cell_height < bottom:
            continue
        box = [round(value * units) for value in (x, y, x + cell_width, y + cell_height)]
        if name.startswith("spare_") and name in used_cells:
            lines.append(rect(box, fill="#ffe08a", stroke="#b8860b", stroke_width="0.8"))
            used += 1
        elif name.startswith("spare_"):
            lines.append(rect(box, fill="#fff6d8", stroke="#d8c48a", stroke_width="0.5"))
        elif master.startswith("RM_IHPSG13"):
            lines.append(rect(box, fill="#dde4ef", stroke="#8899bb", stroke_width="0.8"))
        elif not master.startswith("sg13g2_fill") and not master.startswith("sg13g2_decap"):
            lines.append(rect(box, fill="#ececec", stroke="#d4d4d4", stroke_width="0.3"))

    # wiring: kept below, removed and added on top, metal above vias
    order = {"kept": 0, "removed": 1, "added": 2}
    for kind, layer, box in sorted(drawn, key=lambda item: (order[item[0]], technology.level(item[1]))):
        if technology.kind.get(layer) == "CUT":
            if kind == "added":
                lines.append(rect(box, fill="black"))
            continue
        if kind == "kept":
            lines.append(rect(box, fill=KEPT, fill_opacity="0.7"))
        elif kind == "removed":
            lines.append(rect(box, fill="none", stroke=REMOVED, stroke_width="1.2", stroke_dasharray="3,2"))
        else:
            lines.append(rect(box, fill=LAYER_COLOURS.get(layer, "#9467bd"), fill_opacity="0.85"))

    lines.append("</g>")

    # legend
    entries = [("rect", KEPT, "revision A wiring kept"), ("dash", REMOVED, "revision A wiring removed"),
               ("rect", LAYER_COLOURS["Metal1"], "new Metal1"), ("rect", LAYER_COLOURS["Metal2"], "new Metal2"),
               ("rect", LAYER_COLOURS["Metal3"], "new Metal3"), ("rect", "#000000", "new Via1, Via2"),
               ("rect", "#ffe08a", "spare cell used"), ("rect", "#fff6d8", "spare cell left"),
               ("rect", "#ececec", "other cell"), ("rect", "#dde4ef", "SRAM")]
    x0 = width + 14
    lines.append(f'<text x="{x0}" y="22" font-size="13">{arguments.title}</text>')
    lines.append(f'<text x="{x0}" y="40" font-size="11">{len(touched)} nets, {used} spare cells used</text>')
    lines.append(f'<text x="{x0}" y="56" font-size="11">{right - left:.0f} x {top - bottom:.0f} um</text>')
    for index, (shape, colour, label) in enumerate(entries):
        y = 80 + 20 * index
        if shape == "dash":
            lines.append(f'<rect x="{x0}" y="{y}" width="14" height="10" fill="none" stroke="{colour}" '
                         f'stroke-width="1.2" stroke-dasharray="3,2"/>')
        else:
            lines.append(f'<rect x="{x0}" y="{y}" width="14" height="10" fill="{colour}" stroke="#666666" '
                         f'stroke-width="0.5"/>')
        lines.append(f'<text x="{x0 + 20}" y="{y + 9}" font-size="11">{label}</text>')
    lines.append("</svg>")

    with open(arguments.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"picture: {len(touched)} nets, {sum(1 for item in drawn if item[0] == 'added')} new shapes, "
          f"window {right - left:.0f} x {top - bottom:.0f} um")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        sys.exit(f"picture: {error}")
