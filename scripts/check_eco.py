#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_eco.py : banned cells, hold buffer area and macros after the ECO
# -----------------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import sys

ITEMS = ["banned_cells", "hold_buffers", "macros_unchanged"]
HOLD_PATTERN = r"^(eco_)?hold_?\d+$"
HOLD_LIMIT = 0.08
DELAY_CELLS = "sg13g2_dlygate*"
FILL_CELLS = ["sg13g2_fill_*", "sg13g2_decap_*"]
PLACED = ("PLACED", "FIXED", "FIRM", "COVER")
ROTATED = ("W", "E", "FW", "FE")
MACRO_KEYS = ("master", "status", "x", "y", "orient")
SHOWN_NAMES = 3

# Census groups by instance name, the first match wins. None stands for the
# hold pattern of the command line.
NAME_GROUPS = [
    ("synthesis _N_", r"^_\d+_$"),
    ("hold", None),
    ("rebuffer", r"^rebuffer\d+$"),
    ("remap", r"^remap\d+$"),
    ("design repair", r"^(fanout|max_cap|load_slew|max_length|split)\d+$"),
    ("clock tree", r"^(clkbuf|clkload|cts)_|_register_delay\d+$"),
    ("port buffers", r"^(input|output)\d+$|_port_(buffer|gate)\d*$"),
    ("scan enable", r"^scan_en_buf_"),
    ("module cells", r"\."),
    ("other", r""),
]


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------
def environment(name):
    if not os.environ.get(name):
        raise ValueError(f"{name} is not set")
    return os.environ[name]


class Library:
    """LEF sizes, classes and sites. A master that the files read so far do
    not hold is looked up as MASTER.lef in the view folders, in order."""

    def __init__(self, files, folders):
        self.sizes = {}
        self.classes = {}
        self.sites = {}
        self.folders = folders
        for path in files:
            self.read(path)

    def read(self, path):
        macro = None
        site = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = words[1]
                elif words[0] == "SITE" and len(words) == 2 and macro is None:
                    site = words[1]
                elif words[0] == "CLASS" and len(words) >= 2 and macro:
                    self.classes.setdefault(macro, words[1])
                elif words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if macro:
                        self.sizes.setdefault(macro, size)
                    elif site:
                        self.sites.setdefault(site, size)
                elif words[0] == "END" and words[1:] and words[1] in (macro, site):
                    macro = None
                    site = None

    def known(self, master):
        if master not in self.sizes:
            for folder in self.folders:
                path = os.path.join(folder, master + ".lef")
                if os.path.exists(path):
                    self.read(path)
                    break
        return master in self.sizes

    def require(self, masters, where):
        unknown = sorted(master for master in set(masters) if not self.known(master))
        if unknown:
            raise ValueError(f"{where}: no LEF for {', '.join(unknown[:SHOWN_NAMES])}"
                             + (f" and {len(unknown) - SHOWN_NAMES} more" if len(unknown) > SHOWN_NAMES else ""))

    def area(self, master):
        width, height = self.sizes[master]
        return width * height

    def is_macro(self, master):
        return self.classes.get(master) == "BLOCK"

    def is_standard(self, master):
        return self.classes.get(master) == "CORE" and not any(
            fnmatch.fnmatchcase(master, pattern) for pattern in FILL_CELLS)


def library_of(arguments):
    platform = os.path.join(environment("FLOW_HOME"), "platforms", "ihp-sg13g2", "lef")
    kit = os.path.join(environment("PDK_ROOT"), "ihp-sg13g2", "libs.ref")
    files = (arguments.lef or []) + [os.path.join(platform, "sg13g2_stdcell.lef")]
    folders = [platform, os.path.join(kit, "sg13g2_stdcell", "lef"), os.path.join(kit, "sg13g2_sram", "lef")]
    return Library(files, folders)


def read_def(path):
    """Units, die, rows and components. Reading stops at the end of
    COMPONENTS, so the routing of a large DEF is never parsed."""
    units = None
    die = None
    rows = []
    declared = None
    entries = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if words[:1] and words[0].startswith("#"):
                continue
            if entries is not None:
                if words[:2] == ["END", "COMPONENTS"]:
                    break
                entries.append(line)
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif words[:1] == ["ROW"] and len(words) >= 13:
                rows.append(words)
            elif words[:1] == ["COMPONENTS"]:
                declared = int(words[1])
                entries = []
        else:
            raise ValueError(f"{path}: no COMPONENTS section")
    if not units or not die or len(die) < 4:
        raise ValueError(f"{path}: no UNITS or DIEAREA ahead of COMPONENTS")

    xs = [value / units for value in die[0::2]]
    ys = [value / units for value in die[1::2]]
    layout = {"path": path, "die": (min(xs), min(ys), max(xs), max(ys)), "rows": [], "components": {}}
    for words in rows:
        layout["rows"].append({"site": words[2], "x": int(words[3]) / units, "y": int(words[4]) / units,
                               "count": int(words[7]), "step": int(words[11]) / units})

    for entry in "".join(entries).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not match:
            if entry.strip():
                raise ValueError(f"{path}: cannot read component '{entry.strip()[:60]}'")
            continue
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        halo = re.search(r"\+\s*HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", entry)
        layout["components"][match.group(1).replace("\\", "")] = {
            "master": match.group(2),
            "status": place.group(1) if place else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
            "halo": [int(value) / units for value in halo.groups()] if halo else [0.0] * 4,
        }
    if len(layout["components"]) != declared:
        raise ValueError(f"{path}: COMPONENTS declares {declared}, {len(layout['components'])} read")
    return layout


def read_banned(path, library):
    """One cell name a line, or a pattern such as sg13g2_dlygate*. Each must
    name a cell of the library, so that a misspelt name cannot pass."""
    if path is None:
        raise ValueError("no banned list given (--banned)")
    names = []
    with open(path) as listing:
        for number, line in enumerate(listing, start=1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if not re.fullmatch(r"[\w*?]+", text):
                raise ValueError(f"{path}:{number}: cannot read '{text}'")
            names.append(text)
    if not names:
        raise ValueError(f"{path}: no banned cell listed")
    unknown = [name for name in names if not fnmatch.filter(library.sizes, name)]
    if unknown:
        raise ValueError(f"{path}: not in the library: {', '.join(unknown)}")
    return names


def message(error):
    if isinstance(error, OSError) and error.filename:
        return f"{error.filename}: {error.strerror.lower()}"
    return str(error)


def banned_test(banned):
    cache = {}

    def test(master):
        if master not in cache:
            cache[master] = any(fnmatch.fnmatchcase(master, pattern) for pattern in banned)
        return cache[master]
    return test


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        if not passed:
            self.failures += 1


def box_of(component, library):
    width, height = library.sizes[component["master"]]
    if component["orient"] in ROTATED:
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def microns(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


# -----------------------------------------------------------------------------
# Items
# -----------------------------------------------------------------------------
def check_banned(report, layout, banned):
    is_banned = banned_test(banned)
    found = {}
    for name, component in layout["components"].items():
        if is_banned(component["master"]):
            found.setdefault(component["master"], []).append(name)
    if not found:
        report.result("banned_cells", True, f"no instance of the {len(banned)} banned cells among "
                      f"{len(layout['components']):,} components")
    for master in sorted(found):
        names = found[master]
        report.result("banned_cells", False, f"{len(names):,} {master}, such as "
                      + ", ".join(names[:SHOWN_NAMES]))


def cell_area(layout, library, hold):
    """Hold buffer count, area and masters, the standard-cell area and the
    macro count. Fill and decap cells and the macros are left out."""
    library.require((component["master"] for component in layout["components"].values()), layout["path"])
    count = 0
    hold_area = 0.0
    total = 0.0
    masters = {}
    macros = 0
    for name, component in layout["components"].items():
        master = component["master"]
        if component["status"] not in PLACED:
            continue
        if library.is_macro(master):
            macros += 1
        if not library.is_standard(master):
            continue
        area = library.area(master)
        total += area
        if hold.search(name):
            count += 1
            hold_area += area
            masters[master] = masters.get(master, 0) + 1
    if total == 0:
        raise ValueError(f"{layout['path']}: no placed standard cell")
    return count, hold_area, total, masters, macros


def check_hold(report, layout, library, hold, limit):
    count, hold_area, total, masters, macros = cell_area(layout, library, hold)
    share = hold_area / total
    kinds = ", ".join(f"{master} {number}" for master, number in sorted(masters.items()))
    report.result("hold_buffers", share < limit,
                  f"{count:,} hold buffer{'' if count == 1 else 's'}" + (f" ({kinds})" if kinds else "")
                  + f", {hold_area:,.1f} of {total:,.1f} um2 standard-cell area"
                  + f" without fill and {macros} macros, {100 * share:.2f}% against {100 * limit:g}%")


def check_macros(report, start, final, library):
    def macros(layout):
        library.require((component["master"] for component in layout["components"].values()), layout["path"])
        return {name: component for name, component in layout["components"].items()
                if library.is_macro(component["master"])}

    before = macros(start)
    after = macros(final)
    if not before:
        report.result("macros_unchanged", False, f"no macro in {start['path']}")

    def place(component):
        if component["status"] is None:
            return f"{component['master']} unplaced"
        return (f"{component['master']} {component['status']} at ({microns(component['x'])},"
                f" {microns(component['y'])}) {component['orient']}")

    for name in sorted(set(before) | set(after)):
        if name not in after:
            report.result("macros_unchanged", False, f"{name} is missing, {place(before[name])} at the start")
        elif name not in before:
            report.result("macros_unchanged", False, f"{name} is new, {place(after[name])}")
        elif [before[name][key] for key in MACRO_KEYS] != [after[name][key] for key in MACRO_KEYS]:
            report.result("macros_unchanged", False, f"{name} {place(after[name])}, {place(before[name])} at the start")
        else:
            report.result("macros_unchanged", True, f"{name} {place(after[name])} as at the start")

    outline = " ".join(microns(value) for value in final["die"])
    if final["die"] == start["die"]:
        report.result("macros_unchanged", True, f"die ({outline}) as at the start")
    else:
        report.result("macros_unchanged", False, f"die ({outline}), ("
                      + " ".join(microns(value) for value in start["die"]) + ") at the start")


# -----------------------------------------------------------------------------
# Census
# -----------------------------------------------------------------------------
def core_of(layout, library):
    """Outline of the rows, or the die where the DEF has no rows."""
    rows = [row for row in layout["rows"] if row["site"] in library.sites]
    if not rows:
        return layout["die"]
    return (min(row["x"] for row in rows),
            min(row["y"] for row in rows),
            max(row["x"] + row["count"] * row["step"] for row in rows),
            max(row["y"] + library.sites[row["site"]][1] for row in rows))


def table(header, rows):
    widths = [max(len(str(line[column])) for line in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                       for column, (cell, width) in enumerate(zip(line, widths))).rstrip()
             for line in [header] + rows]
    rule = "  ".join("-" * width for width in widths)
    return [rule, lines[0], rule] + lines[1:] + [rule]


def census(layout, banned_path, banned, library, hold, grid, near):
    components = layout["components"]
    library.require((component["master"] for component in components.values()), layout["path"])
    is_banned = banned_test(banned)
    masters = sorted({master for master in library.sizes if is_banned(master)}
                     | set(fnmatch.filter(library.sizes, DELAY_CELLS)))
    found = {name: component for name, component in components.items() if component["master"] in masters}
    present = [master for master in masters if any(component["master"] == master for component in found.values())]
    short = {master: master.replace("sg13g2_", "") for master in masters}

    count, hold_area, total, _, macros = cell_area(layout, library, hold)
    banned_area = sum(library.area(component["master"]) for component in found.values())
    cells = sum(1 for component in components.values()
                if component["status"] in PLACED and library.is_standard(component["master"]))
    lines = [f"Banned cell census of {layout['path']}",
             f"Written by scripts/check_eco.py --census, banned list {banned_path}",
             "",
             f"Standard cells:  {cells:,} placed, {total:,.1f} um2 (fill, decap and {macros} macros left out)",
             f"Banned cells:    {len(found):,} placed, {banned_area:,.1f} um2, "
             f"{100 * banned_area / total:.2f}% of the standard-cell area",
             f"Hold buffers:    {count:,}, {hold_area:,.1f} um2, {100 * hold_area / total:.3f}%"
             f" (names matching {hold.pattern})",
             ""]

    # By master
    rows = []
    added_total = 0.0
    for master in masters:
        number = sum(1 for component in found.values() if component["master"] == master)
        twin = re.sub(r"_1$", "_2", master)
        if twin != master and twin in library.sizes:
            added = number * (library.area(twin) - library.area(master))
            added_total += added
            rows.append([master, f"{number:,}", f"{number * library.area(master):,.1f}", twin, f"{added:,.1f}"])
        else:
            rows.append([master, f"{number:,}", f"{number * library.area(master):,.1f}", "none", "--"])
    rows.append(["total", f"{len(found):,}", f"{banned_area:,.1f}", "", f"{added_total:,.1f}"])
    lines += ["1 By master (area added by a swap to drive 2)", ""]
    lines += table(["master", "instances", "area um2", "drive-2 twin", "added um2"], rows) + [""]

    # By instance name
    groups = [(label, hold if pattern is None else re.compile(pattern)) for label, pattern in NAME_GROUPS]
    counts = {label: {master: 0 for master in present} for label, _ in groups}
    for name, component in found.items():
        label = next(label for label, pattern in groups if pattern.search(name))
        counts[label][component["master"]] += 1
    rows = [[label] + [f"{counts[label][master]:,}" for master in present]
            + [f"{sum(counts[label].values()):,}"] for label, _ in groups if sum(counts[label].values())]
    rows.append(["total"] + [f"{sum(counts[label][master] for label in counts):,}" for master in present]
                + [f"{len(found):,}"])
    lines += ["2 By instance name", ""]
    lines += table(["group"] + [short[master] for master in present] + ["total"], rows) + [""]

    # By region of the core
    core = core_of(layout, library)
    width = (core[2] - core[0]) / grid
    height = (core[3] - core[1]) / grid
    tiles = [[0] * grid for _ in range(grid)]
    logic = [[0] * grid for _ in range(grid)]

    def tile_of(component):
        box = box_of(component, library)
        column = int(((box[0] + box[2]) / 2 - core[0]) // width)
        row = int((core[3] - (box[1] + box[3]) / 2) // height)
        return min(max(row, 0), grid - 1), min(max(column, 0), grid - 1)

    for name, component in components.items():
        if component["status"] in PLACED and library.is_standard(component["master"]):
            row, column = tile_of(component)
            logic[row][column] += 1
            if name in found:
                tiles[row][column] += 1
    header = ["y um \\ x um"] + [f"{core[0] + column * width:.0f}-{core[0] + (column + 1) * width:.0f}"
                                 for column in range(grid)]
    rows = [[f"{core[3] - (row + 1) * height:.0f}-{core[3] - row * height:.0f}"]
            + [f"{tiles[row][column]:,} ({100 * tiles[row][column] / max(logic[row][column], 1):.0f}%)"
               for column in range(grid)] for row in range(grid)]
    lines += [f"3 By region: {grid} x {grid} tiles of the core, north row first, banned cells"
              " (share of the tile's standard cells)", ""]
    lines += table(header, rows) + [""]

    # Beside the macros
    rows = []
    for name, component in sorted(components.items()):
        if not library.is_macro(component["master"]) or component["status"] not in PLACED:
            continue
        box = box_of(component, library)
        left, bottom, right, top = component["halo"]
        reach = (box[0] - left - near, box[1] - bottom - near, box[2] + right + near, box[3] + top + near)
        beside = {master: 0 for master in present}
        for cell in found.values():
            if cell["status"] not in PLACED:
                continue
            cell_box = box_of(cell, library)
            x = (cell_box[0] + cell_box[2]) / 2
            y = (cell_box[1] + cell_box[3]) / 2
            if reach[0] <= x <= reach[2] and reach[1] <= y <= reach[3]:
                beside[cell["master"]] += 1
        rows.append([name, component["orient"], f"{max(left, bottom, right, top):g}"]
                    + [f"{beside[master]:,}" for master in present] + [f"{sum(beside.values()):,}"])
    lines += [f"4 Within {near:g} um of each macro's keep-out", ""]
    lines += table(["macro", "orient", "halo um"] + [short[master] for master in present] + ["total"], rows)
    return lines


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="final", required=True, help="DEF after the ECO, or the DEF of the census")
    parser.add_argument("--frozen", help="routed DEF at the start of the ECO")
    parser.add_argument("--banned", help="banned cells, one name a line")
    parser.add_argument("--items", nargs="+", choices=ITEMS, default=ITEMS)
    parser.add_argument("--hold-pattern", default=HOLD_PATTERN, help="regexp on the hold buffers' instance names")
    parser.add_argument("--hold-limit", type=float, default=HOLD_LIMIT, help="share of the standard-cell area")
    parser.add_argument("--lef", action="append", help="LEF files ahead of the platform's views")
    parser.add_argument("--census", action="store_true", help="count the banned cells of --def instead")
    parser.add_argument("--grid", type=int, default=4)
    parser.add_argument("--near", type=float, default=20.0, help="band beyond a macro's keep-out, um")
    parser.add_argument("--output", help="census file")
    arguments = parser.parse_args()

    report = Report()
    try:
        library = library_of(arguments)
        hold = re.compile(arguments.hold_pattern)
    except (OSError, ValueError, re.error) as error:
        report.result("inputs", False, message(error))
        return 1

    layouts = {}

    def layout(path):
        if path is None:
            raise ValueError("no start DEF given (--frozen)")
        if path not in layouts:
            layouts[path] = read_def(path)
        return layouts[path]

    if arguments.census:
        try:
            lines = census(layout(arguments.final), arguments.banned, read_banned(arguments.banned, library),
                           library, hold, arguments.grid, arguments.near)
        except (OSError, ValueError) as error:
            report.result("census", False, message(error))
            return 1
        text = "\n".join(lines) + "\n"
        if arguments.output:
            with open(arguments.output, "w") as output:
                output.write(text)
            print("\n".join(lines[3:6]))
            print(f"census: written to {arguments.output}")
        else:
            print(text, end="")
        return 0

    for item in ITEMS:
        if item not in arguments.items:
            continue
        try:
            if item == "banned_cells":
                check_banned(report, layout(arguments.final), read_banned(arguments.banned, library))
            elif item == "hold_buffers":
                check_hold(report, layout(arguments.final), library, hold, arguments.hold_limit)
            else:
                check_macros(report, layout(arguments.frozen), layout(arguments.final), library)
        except (OSError, ValueError) as error:
            report.result(item, False, message(error))

    print(f"{'FAIL' if report.failures else 'PASS'}: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
