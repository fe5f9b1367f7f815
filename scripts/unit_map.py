#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# unit_map.py : placed registers coloured by unit, as SVG
# -----------------------------------------------------------------------------

import argparse
import re
import sys

# unit            colour
UNITS = [
    ("u_rx_ingest",    "#1f77b4"),
    ("u_report_sizer", "#ff7f0e"),
    ("u_poll_sched",   "#d62728"),
    ("u_mem_sched",    "#8c564b"),
    ("u_grant_merge",  "#9467bd"),
    ("u_grant_alloc",  "#e377c2"),
    ("u_resv_windows", "#2ca02c"),
    ("u_gate_build",   "#17becf"),
    ("u_reg_ctrl",     "#bcbd22"),
    ("u_cfg_",         "#7f7f7f"),
]
OTHER = "#000000"


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"unit_map: no COMPONENTS in {path}")
    components = []
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    blockages = [[int(value) / units for value in box] for box in re.findall(
        r"- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
    return die, components, blockages


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", open(path).read(),
                                              re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    die, components, blockages = read_def(arguments.layout)
    sizes = macro_sizes(arguments.macro_lef)
    scale = 900.0 / (die[2] - die[0])
    width = 900
    height = round((die[3] - die[1]) * scale)
    legend = 22 * (len(UNITS) + 2)

    def x_of(value):
        return (value - die[0]) * scale

    def y_of(value):
        return height - (value - die[1]) * scale

    lines = [f'<svg xmlns="http://www.w3.org/2000/svg" font-family="DejaVu Sans" width="{width + 200}" height="{max(height, legend)}">',
             f'<rect x="0" y="0" width="{width + 200}" height="{max(height, legend)}" fill="white"/>',
             f'<rect x="0" y="0" width="{width}" height="{height}" fill="#f4f4f4" stroke="black"/>']

    counts = {unit: 0 for unit, _ in UNITS}
    macros = 0
    for name, master, x, y, orient in components:
        if master in sizes:
            macro_width, macro_height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                macro_width, macro_height = macro_height, macro_width
            lines.append(f'<rect x="{x_of(x):.1f}" y="{y_of(y + macro_height):.1f}" width="{macro_width * scale:.1f}" '
                         f'height="{macro_height * scale:.1f}" fill="#c8c8c8" stroke="black"/>')
            lines.append(f'<text x="{x_of(x) + 4:.1f}" y="{y_of(y + macro_height) + 14:.1f}" font-size="12">'
                         f'{name.split(".")[0]}</text>')
            macros += 1
            continue
        if not re.match(r"sg13g2_s?df", master):
            continue
        colour = OTHER
        for unit, unit_colour in UNITS:
            if name.startswith(unit):
                colour = unit_colour
                counts[unit] += 1
                break
        lines.append(f'<circle cx="{x_of(x):.1f}" cy="{y_of(y):.1f}" r="1.3" fill="{colour}"/>')
    for box in blockages:
        lines.append(f'<rect x="{x_of(box[0]):.1f}" y="{y_of(box[3]):.1f}" width="{(box[2] - box[0]) * scale:.1f}" '
                     f'height="{(box[3] - box[1]) * scale:.1f}" fill="none" stroke="red" stroke-dasharray="4,2"/>')
    for index, (unit, colour) in enumerate(UNITS):
        top = 10 + 22 * index
        lines.append(f'<rect x="{width + 10}" y="{top}" width="14" height="14" fill="{colour}"/>')
        lines.append(f'<text x="{width + 30}" y="{top + 12}" font-size="13">{unit.rstrip("_")} ({counts[unit]})</text>')
    lines.append(f'<text x="{width + 10}" y="{10 + 22 * len(UNITS) + 12}" font-size="12">{arguments.title}</text>')
    lines.append("</svg>")

    if macros == 0:
        sys.exit("unit_map: no macro of the LEF files stands in the layout")
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"unit_map: {sum(counts.values())} registers of {len(UNITS)} units, {macros} macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())
