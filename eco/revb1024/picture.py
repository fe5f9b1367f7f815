#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# picture.py : revision B's changed cells and nets over the layout, as SVG
# -----------------------------------------------------------------------------
# The whole die is drawn. Macros are grey, the cells that the change removed
# are drawn where the derivative had them, the added ones where revision B
# has them, and the rerouted nets with revision B's wiring by layer.

import argparse
import re
import sys

LAYER_COLOURS = {"Metal1": "#1f77b4", "Metal2": "#d62728", "Metal3": "#2ca02c", "Metal4": "#9467bd",
                 "Metal5": "#ff7f0e"}
REMOVED = "#000000"
ADDED = "#00a0a0"
WIDTH_PX = 1100
LEGEND_PX = 90


def read_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", open(path).read(),
                                              re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise ValueError(f"no {name} section")
    return match.group(1)


def read_layout(path):
    text = open(path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text,
                                                       re.M).groups()]
    cells = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            cells[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    return text, units, die, cells


def wiring(text, units, names):
    """Segments of the named nets by layer, in um"""
    found = {}
    for statement in section(text, "NETS").split(";\n"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match or match.group(1).replace("\\", "") not in names:
            continue
        for layer, points in re.findall(r"(?:ROUTED|NEW) (Metal\d)\s*((?:\( [-\d*]+ [-\d*]+(?: [-\d]+)? \)\s*)+)",
                                        statement):
            previous = None
            for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)", points):
                x = previous[0] if x == "*" else int(x) / units
                y = previous[1] if y == "*" else int(y) / units
                if previous is not None and (x, y) != previous:
                    found.setdefault(layer, []).append((previous, (x, y)))
                previous = (x, y)
    return found


def names_of(path):
    return {line.split()[0].replace("\\", "") for line in open(path) if line.strip()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="the derivative's routed DEF")
    parser.add_argument("--after", required=True, help="revision B's final DEF")
    parser.add_argument("--removed", required=True, help="cells the change removed")
    parser.add_argument("--nets", nargs="+", required=True, help="lists of the rerouted nets")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    _, _, die, before = read_layout(arguments.before)
    text, units, _, after = read_layout(arguments.after)
    removed = names_of(arguments.removed)
    nets = set()
    for path in arguments.nets:
        nets |= names_of(path)
    added = [name for name, cell in after.items() if name not in before and not cell[0].startswith("sg13g2_fill")]
    missing = sorted(name for name in removed if name not in before)
    if missing:
        raise ValueError(f"removed cells not in the derivative's layout: {', '.join(missing[:3])}")
    segments = wiring(text, units, nets)

    scale = (WIDTH_PX - 20) / (die[2] - die[0])
    height = (die[3] - die[1]) * scale + 20

    def x_of(value):
        return 10 + (value - die[0]) * scale

    def y_of(value):
        return height - 10 - (value - die[1]) * scale

    svg = [f'<svg xmlns="http://www.w3.org/2000/svg" font-family="DejaVu Sans" width="{WIDTH_PX}" height="{height + LEGEND_PX:.0f}">',
           f'<rect width="100%" height="100%" fill="white"/>',
           f'<rect x="{x_of(die[0]):.1f}" y="{y_of(die[3]):.1f}" width="{(die[2] - die[0]) * scale:.1f}" '
           f'height="{(die[3] - die[1]) * scale:.1f}" fill="none" stroke="black"/>']

    # Macros
    for name, (master, x, y, orient) in after.items():
        if master.startswith("RM_IHPSG13") and master in sizes:
            width, tall = sizes[master]
            svg.append(f'<rect x="{x_of(x):.1f}" y="{y_of(y + tall):.1f}" width="{width * scale:.1f}" '
                       f'height="{tall * scale:.1f}" fill="#d9d9d9" stroke="#a0a0a0"/>')

    # Rerouted nets
    for layer in sorted(segments):
        colour = LAYER_COLOURS.get(layer, "#808080")
        path = " ".join(f"M{x_of(a[0]):.1f} {y_of(a[1]):.1f}L{x_of(b[0]):.1f} {y_of(b[1]):.1f}"
                        for a, b in segments[layer])
        svg.append(f'<path d="{path}" stroke="{colour}" stroke-width="0.6" fill="none" opacity="0.8"/>')

    # Cells
    for names, cells, colour in ((removed, before, REMOVED), (added, after, ADDED)):
        for name in sorted(names):
            master, x, y, _ = cells[name]
            width, tall = sizes.get(master, (1.0, 3.78))
            svg.append(f'<rect x="{x_of(x) - 1:.1f}" y="{y_of(y + tall) - 1:.1f}" width="{width * scale + 2:.1f}" '
                       f'height="{tall * scale + 2:.1f}" fill="{colour}"/>')

    # Legend
    top = height + 18
    svg.append(f'<text x="10" y="{top:.0f}" font-size="15">{arguments.title}</text>')
    entries = [(REMOVED, f"{len(removed)} cells removed"), (ADDED, f"{len(added)} cells added")]
    entries += [(LAYER_COLOURS[layer], f"{layer}") for layer in sorted(segments) if layer in LAYER_COLOURS]
    for index, (colour, label) in enumerate(entries):
        left = 10 + index * 150
        svg.append(f'<rect x="{left}" y="{top + 16:.0f}" width="14" height="14" fill="{colour}"/>')
        svg.append(f'<text x="{left + 20}" y="{top + 28:.0f}" font-size="13">{label}</text>')
    svg.append(f'<text x="10" y="{top + 58:.0f}" font-size="13">'
               f'{len(nets)} nets routed again, drawn with their new wiring; macros in grey</text>')
    svg.append("</svg>")
    with open(arguments.output, "w") as output:
        output.write("\n".join(svg) + "\n")
    print(f"picture: {len(removed)} removed and {len(added)} added cells, {len(nets)} nets, "
          f"{sum(len(value) for value in segments.values())} wire segments")


if __name__ == "__main__":
    try:
        main()
    except ValueError as error:
        print(f"picture: FAIL {error}")
        sys.exit(1)
