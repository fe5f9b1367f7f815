#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# views_check.py : content of the hand-off views
# -----------------------------------------------------------------------------

import argparse
import collections
import difflib
import re
import sys

import klayout.db as kdb

# GDS layers of IHP SG13G2 that a routed block must hold (layer, datatype)
REQUIRED_LAYERS = {
    "Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0),
    "Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0),
    "Metal3": (30, 0), "Via3": (49, 0), "Metal4": (50, 0), "Via4": (66, 0),
    "Metal5": (67, 0), "TopVia1": (125, 0), "TopMetal1": (126, 0),
    "TopVia2": (133, 0), "TopMetal2": (134, 0),
}

# Names of the sign-off command's SDC helpers, which a stand-alone SDC must
# not need
HELPERS = ("at_mean_arrival", "mean_clock_arrival", "clock_arrival", "clock_tree_built")

failures = 0


def report(item, passed, message):
    global failures
    print(f"{'PASS' if passed else 'FAIL'}  {item:<16} {message}")
    if not passed:
        failures += 1


def pairs(values, what):
    """NAME=VALUE arguments as a dictionary."""
    found = {}
    for value in values:
        name, _, rest = value.partition("=")
        if not rest:
            sys.exit(f"views_check: {what} wants NAME=VALUE, got {value}")
        found[name] = rest
    return found


def read_die(path):
    with open(path) as stream:
        fields = [field for line in stream if not line.startswith("#") for field in line.split()]
    if len(fields) != 5 or fields[0] != "die_um":
        sys.exit(f"views_check: no die line in {path}")
    return [float(value) for value in fields[1:]]


# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------
def check_gds(path, design, die):
    layout = kdb.Layout()
    layout.read(path)
    names = [cell.name for cell in layout.top_cells()]
    report("gds_top_cell", names == [design], f"top cells {names}")
    if names != [design]:
        return

    box = layout.top_cell().dbbox()
    found = [box.left, box.bottom, box.right, box.top]
    close = all(abs(a - b) < 2 * layout.dbu for a, b in zip(found, die))
    report("gds_bbox", close, f"bounding box {found}, die {die} um")

    layers = {(info.layer, info.datatype) for info in layout.layer_infos()}
    missing = [name for name, number in REQUIRED_LAYERS.items() if number not in layers]
    report("gds_layers", not missing,
           f"{len(layers)} layers" + (f", missing {' '.join(missing)}" if missing else ""))


# -----------------------------------------------------------------------------
# LEF, SDC, SPEF, Liberty, netlists
# -----------------------------------------------------------------------------
def check_lef(path, design, die):
    with open(path) as stream:
        text = stream.read()
    macro = re.search(rf"^MACRO\s+{re.escape(design)}\s*$", text, re.M)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    width, height = die[2] - die[0], die[3] - die[1]
    passed = bool(macro and size and abs(float(size.group(1)) - width) < 0.002
                  and abs(float(size.group(2)) - height) < 0.002)
    report("lef_size", passed,
           f"macro {design} {size.group(1)} x {size.group(2)} um" if size else f"no SIZE in {path}")


def check_sdc(mode, path):
    with open(path) as stream:
        text = stream.read()
    sourced = re.findall(r"^[ \t]*source[ \t]+\S+", text, re.M)
    helpers = sorted({name for name in HELPERS if name in text})
    clocks = re.findall(r"^create_clock\s", text, re.M)
    delays = re.findall(r"^set_(?:input|output)_delay\s", text, re.M)
    passed = not sourced and not helpers and clocks and delays
    message = f"{mode}: {len(clocks)} clocks, {len(delays)} port delays"
    if sourced or helpers:
        message += ", needs " + ", ".join(line.strip() for line in sourced + helpers)
    report("sdc_plain", passed, message)


def check_spef(corner, path, scale):
    unit = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^\*C_UNIT\s+(\S+)\s+PF\s*$", line)
            if match:
                unit = match.group(1)
                break
            if line.startswith("*D_NET"):
                break
    passed = unit is not None and abs(float(unit) - float(scale)) < 1e-9
    report("spef_scale", passed, f"{corner}: *C_UNIT {unit} PF, expected {scale}")


def corner_conditions(corner):
    """Voltage and temperature in a corner name such as fast_1p32V_m40C."""
    match = re.search(r"(\d+)p(\d+)V_(m?)(\d+)C$", corner)
    if not match:
        sys.exit(f"views_check: no voltage and temperature in corner {corner}")
    voltage = float(f"{match.group(1)}.{match.group(2)}")
    temperature = -float(match.group(4)) if match.group(3) else float(match.group(4))
    return voltage, temperature


def clock_tree_delay(text, clock):
    """First late clock tree delay of the clock pin."""
    start = text.find(f'pin("{clock}")')
    if start < 0:
        return None
    pattern = r"timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\([^)]*\)\s*\{\s*values\(\"([-0-9.eE+]+)"
    match = re.search(pattern, text[start:])
    return float(match.group(1)) if match else None


def check_liberty(models, design, clock, mode):
    """Models of one mode, from the slowest corner to the fastest. The
    functional models carry no mode in their library name."""
    prefix = design if mode == "func" else f"{design}_{mode}"
    delays = []
    for corner, path in models.items():
        with open(path) as stream:
            text = stream.read()
        library = re.search(r"^library\s*\(\s*\"?([^\")\s]+)", text, re.M)
        cell = re.search(rf"\bcell\s*\(\s*\"?{re.escape(design)}\"?\s*\)", text)
        voltage = re.search(r"nom_voltage\s*:\s*([-0-9.]+)", text)
        temperature = re.search(r"nom_temperature\s*:\s*([-0-9.]+)", text)
        expected = corner_conditions(corner)
        passed = bool(library and library.group(1) == f"{prefix}_{corner}" and cell and voltage
                      and temperature and abs(float(voltage.group(1)) - expected[0]) < 1e-6
                      and abs(float(temperature.group(1)) - expected[1]) < 1e-6)
        report("liberty_corner", passed,
               f"{mode} {corner}: library {library.group(1) if library else None}, "
               f"{voltage.group(1) if voltage else None} V, {temperature.group(1) if temperature else None} C")
        delays.append((corner, clock_tree_delay(text, clock)))

    # Each model must hold its own corner's delays: the clock tree gets
    # faster from the slow corner to the fast one.
    values = [delay for _, delay in delays]
    ordered = None not in values and all(a > b for a, b in zip(values, values[1:]))
    report("liberty_order", ordered,
           f"{mode}: {clock} clock tree delay " + ", ".join(f"{corner} {delay}" for corner, delay in delays))


def check_netlist(path, design, supplies, fill):
    with open(path) as stream:
        text = stream.read()
    module = re.search(rf"^module\s+{re.escape(design)}\s*\(", text, re.M)
    fills = len(re.findall(rf"^\s*{fill}\w*\s", text, re.M))
    ports = set(re.findall(r"^\s*inout\s+(\w+)\s*;", text, re.M))
    passed = bool(module) and fills == 0 and (ports == {"VDD", "VSS"} if supplies else not ports)
    report("netlist", passed,
           f"{path}: {fills} fill cells, supply ports {' '.join(sorted(ports)) or 'none'}")


# -----------------------------------------------------------------------------
# LEF of another layout in the same die slot
# -----------------------------------------------------------------------------
def antenna_lines(lines):
    """ANTENNA lines of each pin, as a multiset of stripped lines."""
    found = collections.defaultdict(collections.Counter)
    pin = None
    for line in lines:
        fields = line.split()
        if fields[:1] == ["PIN"] and len(fields) > 1:
            pin = fields[1]
        elif fields[:1] == ["END"] and fields[1:2] == [pin]:
            pin = None
        elif "ANTENNA" in line:
            found[pin][line.strip()] += 1
    return found


def compare_lef(reference_path, path):
    """The outline, pins and obstructions must equal the reference's. The
    pins' antenna figures follow each layout's own wiring behind the pins, so
    their difference is only counted. Comment lines, which name the writer,
    are not compared."""
    with open(reference_path) as stream:
        reference = stream.read().splitlines()
    with open(path) as stream:
        lines = stream.read().splitlines()

    reference_geometry = [line for line in reference if "ANTENNA" not in line and not line.startswith("#")]
    geometry = [line for line in lines if "ANTENNA" not in line and not line.startswith("#")]
    equal = reference_geometry == geometry
    if equal:
        report("lef_geometry", True, f"outline, pins and obstructions equal {reference_path}, "
               f"{len(geometry)} lines")
    else:
        changes = [line for line in difflib.unified_diff(reference_geometry, geometry, lineterm="", n=0)
                   if line[:1] in "+-" and line[:3] not in ("+++", "---")]
        report("lef_geometry", False, f"outline, pins or obstructions differ from {reference_path}, "
               f"{len(changes)} lines changed")
        for line in changes[:10]:
            print(f"      {line}")

    reference_antenna = antenna_lines(reference)
    antenna = antenna_lines(lines)
    pins = sorted(set(reference_antenna) | set(antenna), key=str)
    differing = 0
    differing_pins = 0
    for pin in pins:
        count = sum(((reference_antenna[pin] - antenna[pin]) + (antenna[pin] - reference_antenna[pin])).values())
        differing += count
        differing_pins += count > 0
    print(f"INFO  {'lef_antenna':<16} {differing:,} antenna lines differ at {differing_pins} of {len(pins)} pins "
          f"({sum(sum(c.values()) for c in reference_antenna.values()):,} in the reference, "
          f"{sum(sum(c.values()) for c in antenna.values()):,} here), information only")


def compare_main(arguments):
    parser = argparse.ArgumentParser(prog="views_check.py lef-compare")
    parser.add_argument("--reference", required=True, help="LEF whose outline, pins and obstructions must be kept")
    parser.add_argument("--lef", required=True)
    arguments = parser.parse_args(arguments)

    compare_lef(arguments.reference, arguments.lef)
    print(f"views_check: {'FAIL' if failures else 'PASS'}" + (f" at {failures} items" if failures else ""))
    sys.exit(1 if failures else 0)


def main():
    if sys.argv[1:2] == ["lef-compare"]:
        compare_main(sys.argv[2:])

    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--die", required=True, help="die line written with the abstract")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--supply-netlist", required=True)
    parser.add_argument("--sdc", nargs="+", required=True, metavar="MODE=FILE")
    parser.add_argument("--spef", nargs="+", required=True, metavar="CORNER=FILE")
    parser.add_argument("--scale", nargs="+", required=True, metavar="CORNER=SCALE")
    parser.add_argument("--liberty", nargs="+", required=True, metavar="[MODE:]CORNER=FILE",
                        help="models from the slowest corner to the fastest, functional where no mode is named")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--fill", default="sg13g2_fill_")
    arguments = parser.parse_args()

    die = read_die(arguments.die)
    check_gds(arguments.gds, arguments.design, die)
    check_lef(arguments.lef, arguments.design, die)
    for mode, path in pairs(arguments.sdc, "--sdc").items():
        check_sdc(mode, path)
    scales = pairs(arguments.scale, "--scale")
    for corner, path in pairs(arguments.spef, "--spef").items():
        if corner not in scales:
            sys.exit(f"views_check: no scale for corner {corner}")
        check_spef(corner, path, scales[corner])
    modes = {}
    for name, path in pairs(arguments.liberty, "--liberty").items():
        mode, _, corner = name.rpartition(":")
        modes.setdefault(mode or "func", {})[corner] = path
    for mode, models in modes.items():
        check_liberty(models, arguments.design, arguments.clock, mode)
    check_netlist(arguments.netlist, arguments.design, False, arguments.fill)
    check_netlist(arguments.supply_netlist, arguments.design, True, arguments.fill)

    print(f"views_check: {'FAIL' if failures else 'PASS'}" + (f" at {failures} items" if failures else ""))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
