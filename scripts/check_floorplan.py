#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_floorplan.py : placed layout held to the floorplan and scan plan
# -----------------------------------------------------------------------------

import argparse
import collections
import fnmatch
import glob
import math
import os
import re
import sys

import numpy

ORIENTATIONS = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
TOP_SIGNAL_LAYER = "Metal5"
UTILIZATION_TOLERANCE = 0.01
ASPECT_TOLERANCE = 0.01
LENGTH_TOLERANCE = 0.001
STRAP_LAYER = "TopMetal1"


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------
def tcl_words(text):
    """Words of a Tcl list, with a braced word kept whole."""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
        elif text[index] == "{":
            depth = 0
            start = index + 1
            while True:
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                if depth == 0:
                    break
                index += 1
            words.append(text[start:index])
            index += 1
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            words.append(text[start:index])
    return words


def read_settings(path):
    """Plain 'set name value' commands, after those of a sourced file; a
    braced value becomes a list of words."""
    text = re.sub(r"#[^\n]*", "", open(path).read())
    settings = {}
    for match in re.finditer(r"^source\s+(\S+)", text, re.M):
        settings.update(read_settings(match.group(1)))
    for match in re.finditer(r"^set\s+(\w+)\s+", text, re.M):
        name = match.group(1)
        value = tcl_words(text[match.end():])[0] if text[match.end()] == "{" else text[match.end():].split()[0]
        settings[name] = tcl_words(value) if text[match.end()] == "{" else value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    sites = {}
    for path in paths:
        macro = None
        site = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
            elif words[0] == "SITE" and len(words) == 2:
                site = words[1]
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if macro:
                    sizes[macro] = size
                elif site:
                    sites[site] = size
            elif words[0] == "END" and len(words) > 1 and words[1] in (macro, site):
                macro = None
                site = None
    return sizes, sites


def read_lef_pins(path):
    """Direction of each signal pin of each cell."""
    pins = {}
    supplies = set()
    macro = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) == 2:
            macro = words[1]
            pins[macro] = {}
        elif words[0] == "PIN" and len(words) == 2 and macro:
            pin = words[1]
        elif words[0] == "DIRECTION" and pin:
            pins[macro][pin] = words[1]
        elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
            supplies.add((macro, pin))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            macro = None
    for macro, pin in supplies:
        pins[macro].pop(pin, None)
    return pins


def read_def(path):
    text = open(path).read()
    layout = {"components": {}, "pins": {}, "nets": {}}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    layout["die"] = die

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        name, master = match.groups()
        name = name.replace("\\", "")
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", entry)
        layout["components"][name] = {
            "master": master,
            "status": place.group(1) if place else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
            "halo": [int(v) / units for v in halo.groups()] if halo else None,
        }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not match:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        layout["pins"][match.group(1)] = {
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
        }

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)", entry)
            if match:
                pins = [(instance.replace("\\", ""), pin)
                        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", entry)]
                layout["nets"][match.group(1).replace("\\", "")] = pins

    layout["rows"] = []
    layout["unread_rows"] = []
    for line in re.findall(r"^ROW\s[^;]*;", text, re.M):
        match = re.fullmatch(r"ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+"
                             r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?\s*;", line)
        if not match:
            layout["unread_rows"].append(line)
            continue
        name, site, x, y, columns, lines, step_x, step_y = match.groups()
        layout["rows"].append({
            "name": name, "site": site, "x": int(x) / units, "y": int(y) / units,
            "columns": int(columns or 1), "lines": int(lines or 1),
            "step_x": int(step_x or 0) / units, "step_y": int(step_y or 0) / units,
        })

    # Placement blockages. A partial one is kept apart with its percentage,
    # and a soft one is left unread, so that the items on blockages fail
    # rather than count it as a keep-out.
    layout["blockages"] = []
    layout["partial_blockages"] = []
    layout["unread_blockages"] = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            entry = " ".join(entry.split())
            if not entry or entry.startswith("- LAYER "):
                continue
            partial = re.fullmatch(r"- PLACEMENT \+ PARTIAL ([0-9.]+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            if partial:
                x0, y0, x1, y1 = [int(v) / units for v in partial.groups()[1:]]
                layout["partial_blockages"].append(((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)),
                                                    float(partial.group(1))))
                continue
            match = re.fullmatch(r"- PLACEMENT((?: RECT \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))+)", entry)
            if not match:
                layout["unread_blockages"].append(entry)
                continue
            for corners in re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(1)):
                x0, y0, x1, y1 = [int(v) / units for v in corners]
                layout["blockages"].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))

    # Supply stripes on the strap layer
    layout["straps"] = []
    layout["unread_straps"] = []
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    layout["special_nets"] = bool(section)
    if section:
        for entry in section.group(1).split(";"):
            match = re.match(r"\s*-\s+(\S+)", entry)
            if not match:
                continue
            net = match.group(1)
            use = re.search(r"\+ USE (\w+)", entry)
            use = use.group(1) if use else layout["pins"].get(net, {}).get("use")
            segments = re.split(r"\s(?:\+ (?:ROUTED|FIXED|COVER)|NEW)\s", entry)
            read = 0
            for segment in segments[1:]:
                words = segment.split(None, 2)
                if len(words) < 2 or words[0] != STRAP_LAYER or not words[1].isdigit():
                    continue
                width = int(words[1]) / units
                points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", words[2] if len(words) > 2 else "")
                if width == 0 and len(points) == 1:
                    read += 1
                    continue
                if width == 0 or len(points) < 2:
                    continue
                path = []
                for x, y in points:
                    x = path[-1][0] if x == "*" else int(x) / units
                    y = path[-1][1] if y == "*" else int(y) / units
                    path.append((x, y))
                for (x0, y0), (x1, y1) in zip(path, path[1:]):
                    if x0 == x1:
                        box = (x0 - width / 2, min(y0, y1), x0 + width / 2, max(y0, y1))
                    elif y0 == y1:
                        box = (min(x0, x1), y0 - width / 2, max(x0, x1), y0 + width / 2)
                    else:
                        break
                    layout["straps"].append({"net": net, "use": use, "box": box})
                else:
                    read += 1
            # Every mention of the strap layer must be a stripe or a via
            if entry.count(STRAP_LAYER) != read:
                layout["unread_straps"].append(f"{entry.count(STRAP_LAYER) - read} {STRAP_LAYER} shapes of {net}")
    return layout


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failures = 0
        self.not_applicable = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        if not passed:
            self.failures += 1

    def absent(self, name, detail):
        print(f"N/A   {name:<22} {detail}")
        self.not_applicable += 1


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grow(box, by):
    return (box[0] - by, box[1] - by, box[2] + by, box[3] + by)


def port_base(name):
    return re.sub(r"\[\d+\]$", "", name)


# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
REPEATER = re.compile(r"sg13g2_(buf|inv)_")
CLOCK_CELL_INPUT = {"GCLK": "CLK", "X": "A", "Y": "A"}


def check_chains(report, settings, placed, pin_net):
    """Each chain runs from scan_in[k] to scan_out[k] through the scan data
    pins, with buffers and pairs of inverters allowed between two stages, and
    an AND with scan_mode ahead of the output port."""
    components = placed["components"]
    nets = placed["nets"]
    scan_flops = {name for name, component in components.items() if component["master"].startswith("sg13g2_sdf")}

    def from_port(net, depth=0):
        """Input port that drives a net through buffers, if any."""
        for instance, pin in nets.get(net, []):
            if instance == "PIN":
                return pin
            master = components.get(instance, {}).get("master", "")
            stage = REPEATER.match(master)
            if stage and stage.group(1) == "buf" and pin == "X" and depth < 16:
                return from_port(pin_net.get((instance, "A"), ""), depth + 1)
        return None

    def following(net, inverted=False, seen=None):
        """Scan data pins and scan output ports that a net reaches through
        buffers and inverters, each with its polarity."""
        seen = seen or set()
        reached = []
        for instance, pin in nets.get(net, []):
            master = components.get(instance, {}).get("master", "")
            if instance == "PIN":
                if pin.startswith("scan_out["):
                    reached.append(("PIN", pin, inverted))
            elif pin == "SCD" and instance in scan_flops:
                reached.append((instance, pin, inverted))
            elif pin == "A" and master.startswith("sg13g2_and2") \
                    and from_port(pin_net.get((instance, "B"), "")) == "scan_mode":
                # The output gate that passes the chain only in scan mode
                output = pin_net.get((instance, "X"))
                if output and output not in seen:
                    seen.add(output)
                    reached += following(output, inverted, seen)
            elif pin == "A" and REPEATER.match(master):
                stage = REPEATER.match(master).group(1)
                output = pin_net.get((instance, "X" if stage == "buf" else "Y"))
                if output and output not in seen:
                    seen.add(output)
                    reached += following(output, inverted ^ (stage == "inv"), seen)
        return reached

    clock_of_net = {}

    def clock_port(net, depth=0):
        if net in clock_of_net:
            return clock_of_net[net]
        port = None
        for instance, pin in nets.get(net, []):
            if instance == "PIN":
                port = pin
                break
            if pin in CLOCK_CELL_INPUT and depth < 64:
                source = pin_net.get((instance, CLOCK_CELL_INPUT[pin]))
                if source:
                    port = clock_port(source, depth + 1)
                    break
        clock_of_net[net] = port
        return port

    plan = settings["scan_chain_plan"]
    planned_clocks = [clock for clock, count in zip(plan[0::2], plan[1::2]) for _ in range(int(count))]
    first_stage = settings["scan_sync_first_stage"][0]
    count = int(settings["scan_chain_count"])

    chains = []
    broken = []
    for index in range(count):
        start = None
        for net, pins in nets.items():
            if ("PIN", f"scan_in[{index}]") in pins:
                start = net
        chain = []
        reached = following(start) if start else []
        while True:
            if len(reached) != 1:
                broken.append(f"chain {index} splits or stops after {len(chain)} flip-flops ({len(reached)} next stages)")
                chain = None
                break
            instance, pin, inverted = reached[0]
            if inverted:
                broken.append(f"chain {index} is inverted ahead of {instance}")
                chain = None
                break
            if instance == "PIN":
                if pin != f"scan_out[{index}]":
                    broken.append(f"chain {index} ends at {pin}")
                    chain = None
                break
            if instance in chain or len(chain) > len(scan_flops):
                broken.append(f"chain {index} runs in a loop at {instance}")
                chain = None
                break
            chain.append(instance)
            reached = following(pin_net.get((instance, "Q"), ""))
        chains.append(chain)

    whole = [chain for chain in chains if chain]
    report.result("scan_chains", len(whole) == count and not broken,
                  f"{len(whole)} of {count} chains run from scan_in to scan_out"
                  + (f", {broken[0]}" if broken else ""))

    mixed = []
    wrong = []
    for index, chain in enumerate(chains):
        if not chain:
            continue
        clocks = {clock_port(pin_net.get((instance, "CLK"), "")) for instance in chain}
        if len(clocks) != 1:
            mixed.append(f"chain {index} on {sorted(str(clock) for clock in clocks)}")
        elif index < len(planned_clocks) and clocks != {planned_clocks[index]}:
            wrong.append(f"chain {index} on {clocks.pop()} against {planned_clocks[index]}")
    report.result("scan_clocks", whole and not mixed and not wrong,
                  f"each chain on one clock, as planned ({', '.join(plan[0::2])})"
                  + (f", {mixed[0]}" if mixed else "") + (f", {wrong[0]}" if wrong else ""))

    membership = {}
    for chain in whole:
        for instance in chain:
            membership[instance] = membership.get(instance, 0) + 1
    missing = sorted(scan_flops - set(membership))
    twice = sorted(instance for instance, times in membership.items() if times > 1)
    report.result("scan_membership", whole and not missing and not twice,
                  f"{len(membership)} of {len(scan_flops)} scan flip-flops on exactly one chain"
                  + (f", {len(missing)} on none such as {missing[0]}" if missing else "")
                  + (f", {len(twice)} on two such as {twice[0]}" if twice else ""))

    ends = [f"chain {index} {'starts' if position == 0 else 'ends'} on {chain[position]}"
            for index, chain in enumerate(chains) if chain
            for position in (0, -1) if fnmatch.fnmatchcase(chain[position], first_stage)]
    report.result("scan_chain_ends", whole and not ends,
                  "no synchronizer first stage at an end of a chain" + (f", {ends[0]}" if ends else ""))

    lengths = {}
    for index, chain in enumerate(chains):
        if chain and index < len(planned_clocks):
            lengths.setdefault(planned_clocks[index], []).append(len(chain))
    uneven = [f"{clock} {min(values)} to {max(values)}" for clock, values in lengths.items()
              if max(values) - min(values) > 1]
    report.result("scan_balance", whole and not uneven,
                  "chain lengths " + ", ".join(f"{clock} {sorted(set(values))}" for clock, values in lengths.items())
                  + (f", uneven on {uneven[0]}" if uneven else ""))


# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
SPARE = re.compile(r"(spare_\d+)_")
PHYSICAL = re.compile(r"sg13g2_(fill|decap)_")
REGISTER = re.compile(r"sg13g2_(s?df|dl[hl]|s?lgcp)")
SPARE_SETTINGS = ["spare_grid_origin", "spare_grid_pitch", "spare_max_distance", "spare_clock",
                  "spare_config_clocks", "spare_config_units", "spare_config_radius"]
GATE_PREFIX = "spare_cg_"
GATE_REACH = 20.0
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
GATE_SETTINGS = ["spare_gate_fabric_band", "spare_gate_cells", "spare_gate_row", "clock_root_location",
                 "spare_root_clearance", "dont_touch_instances", "dont_touch_nets"]


def words_of(value):
    return value.split() if isinstance(value, str) else value


def check_spares(report, settings, placed, sizes, cell_sizes, macro_sizes, pins, core, sites, row_height, pin_net,
                 routed=False, decided=None):
    components = placed["components"]
    nets = placed["nets"]
    missing = [name for name in SPARE_SETTINGS if name not in settings]
    if missing:
        report.result("spare_settings", False, f"no {', '.join(missing)} in the settings")
        return

    # Planned cluster
    rows = settings["spare_cluster_rows"]
    rows = [row.split() for row in ([rows] if isinstance(rows, str) else rows)]
    planned = collections.Counter(master for row in rows for master in row)
    dont_use = words_of(settings.get("dont_use_cells", []))
    banned = sorted(master for master in planned if any(fnmatch.fnmatchcase(master, cell) for cell in dont_use))
    unknown = sorted(master for master in planned if master not in cell_sizes)
    width = max(sum(cell_sizes.get(master, (0, 0))[0] for master in row) for row in rows)
    height = len(rows) * row_height
    planned_flops = sum(count for master, count in planned.items() if REGISTER.match(master))

    # Clusters by name, each with its cells and its centre
    members = {}
    for name in components:
        match = SPARE.match(name)
        if match:
            members.setdefault(match.group(1), []).append(name)
    faults = []
    centres = {}
    for cluster, names in sorted(members.items()):
        masters = collections.Counter(components[name]["master"] for name in names)
        if masters != planned:
            extra = sorted((masters - planned).elements())
            lacking = sorted((planned - masters).elements())
            faults.append(f"{cluster} has {len(names)} cells" + (f", extra {extra}" if extra else "")
                          + (f", lacking {lacking}" if lacking else ""))
        for tie in ("sg13g2_tiehi", "sg13g2_tielo"):
            if masters[tie] != 1:
                faults.append(f"{cluster} has {masters[tie]} {tie}")
        bad = sorted(master for master in masters if any(fnmatch.fnmatchcase(master, cell) for cell in dont_use))
        if bad:
            faults.append(f"{cluster} uses banned {bad}")
        boxes = [box_of(components[name], sizes) for name in names
                 if components[name]["x"] is not None and components[name]["master"] in sizes]
        if len(boxes) != len(names):
            faults.append(f"{cluster} has {len(names) - len(boxes)} unplaced or unknown cells")
        if boxes:
            centres[cluster] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                                (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)

    # Grid points inside the core, and those whose rows have room for a
    # cluster centred on them clear of every macro halo, blockage and the
    # clearance around the clock roots
    origin_x, origin_y = [float(value) for value in words_of(settings["spare_grid_origin"])]
    pitch_x, pitch_y = [float(value) for value in words_of(settings["spare_grid_pitch"])]
    columns = [origin_x + index * pitch_x for index in range(math.ceil((core[0] - origin_x) / pitch_x),
                                                              math.floor((core[2] - origin_x) / pitch_x) + 1)]
    levels = [origin_y + index * pitch_y for index in range(math.ceil((core[1] - origin_y) / pitch_y),
                                                             math.floor((core[3] - origin_y) / pitch_y) + 1)]
    if "spare_grid_rows" in settings:
        levels = [y for y in (float(value) for value in words_of(settings["spare_grid_rows"])) if core[1] <= y <= core[3]]
    points = [(x, y) for y in levels for x in columns]

    halo = float(settings["macro_halo"])
    keepouts = [grow(box_of(component, sizes), halo) for component in components.values()
                if component["master"] in macro_sizes and component["x"] is not None] + placed["blockages"]
    if "spare_root_clearance" in settings and "clock_root_location" in settings:
        root_x, root_y = [float(value) for value in words_of(settings["clock_root_location"])]
        clear_x, clear_y = [float(value) for value in words_of(settings["spare_root_clearance"])]
        keepouts.append((root_x - clear_x, root_y - clear_y, root_x + clear_x, root_y + clear_y))
    row_boxes = []
    for row in placed["rows"]:
        if row["site"] in sites:
            site_width, site_height = sites[row["site"]]
            row_boxes.append((row["x"], row["y"], row["x"] + (row["columns"] - 1) * row["step_x"] + site_width,
                              row["y"] + (row["lines"] - 1) * row["step_y"] + site_height))

    def free(x, y):
        box = (x - width / 2, y - height / 2, x + width / 2, y + height / 2)
        if any(overlaps(box, keepout) for keepout in keepouts):
            return False
        reach = box[1]
        for low, high in sorted((row[1], row[3]) for row in row_boxes if row[0] <= box[0] + LENGTH_TOLERANCE
                                and row[2] >= box[2] - LENGTH_TOLERANCE and row[1] < box[3] and row[3] > box[1]):
            if low > reach + LENGTH_TOLERANCE:
                break
            reach = max(reach, high)
        return reach >= box[3] - LENGTH_TOLERANCE

    free_points = [point for point in points if free(*point)]
    at_point = {}
    for cluster, centre in centres.items():
        if points:
            at_point.setdefault(min(points, key=lambda point: math.dist(point, centre)), []).append(cluster)
    empty = [point for point in free_points if point not in at_point]
    crowded = [clusters for clusters in at_point.values() if len(clusters) > 1]
    elsewhere = [clusters[0] for point, clusters in at_point.items() if point not in free_points]
    unread = placed["unread_blockages"] + placed["unread_rows"]
    report.result("spare_clusters", members and points and not faults and not banned and not unknown
                  and not empty and not crowded and not unread,
                  f"{len(members)} clusters of {sum(planned.values())} cells on {len(free_points) - len(empty)} "
                  f"of {len(free_points)} free grid points, of {len(points)} in the core"
                  + (f", {len(empty)} empty, first at ({empty[0][0]:.2f}, {empty[0][1]:.2f})" if empty else "")
                  + (f", {len(crowded)} shared, first by {' and '.join(crowded[0])}" if crowded else "")
                  + (f", {len(elsewhere)} by grid points without room, first {elsewhere[0]}" if elsewhere else "")
                  + (f", {len(faults)} faults, first {faults[0]}" if faults else "")
                  + (f", planned cells banned {banned}" if banned else "")
                  + (f", planned cells not in the kit {unknown}" if unknown else "")
                  + (f", {len(unread)} DEF statements not read" if unread else ""))

    # A cluster stands on the row stack nearest its grid point, so its centre
    # is at most half a row above or below the point. Across, the point must
    # stay inside the cluster, within half its width.
    tolerance_x = width / 2
    tolerance_y = row_height / 2
    moved = []
    loose = []
    for point, clusters in at_point.items():
        for cluster in clusters:
            x, y = centres[cluster]
            if abs(x - point[0]) > tolerance_x + LENGTH_TOLERANCE or abs(y - point[1]) > tolerance_y + LENGTH_TOLERANCE:
                moved.append((math.dist((x, y), point), f"{cluster} at ({x:.2f}, {y:.2f}), "
                              f"{math.dist((x, y), point):.2f} um off ({point[0]:.2f}, {point[1]:.2f})"))
            loose += [name for name in members[cluster] if components[name]["status"] != "FIXED"]
    moved.sort(reverse=True)
    report.result("spare_grid", centres and points and not moved and not loose,
                  f"{len(centres) - len(moved)} of {len(centres)} clusters within {tolerance_x:.2f} um across "
                  f"and {tolerance_y:.2f} um up or down of their grid points"
                  + (f", {len(moved)} farther, the worst {moved[0][1]}" if moved else "")
                  + (f", {len(loose)} cells not FIXED such as {loose[0]}" if loose else
                     ", every cell FIXED" if centres else ", no cluster"))

    # Area, against the standard cells without fill
    spare_area = sum(cell_sizes[component["master"]][0] * cell_sizes[component["master"]][1]
                     for name, component in components.items()
                     if SPARE.match(name) and component["master"] in cell_sizes)
    cell_area = sum(cell_sizes[component["master"]][0] * cell_sizes[component["master"]][1]
                    for component in components.values()
                    if component["master"] in cell_sizes and not PHYSICAL.match(component["master"]))
    share = spare_area / cell_area if cell_area else 0.0
    report.result("spare_area", spare_area > 0,
                  f"{spare_area:,.1f} um2 in {sum(len(names) for names in members.values())} spare cells, "
                  f"{100 * share:.2f}% of {cell_area:,.0f} um2 of standard cells")

    # Distance from every placed cell to the nearest cluster
    limit = float(settings["spare_max_distance"])
    names = [name for name, component in components.items()
             if component["x"] is not None and component["master"] in cell_sizes
             and not PHYSICAL.match(component["master"]) and not SPARE.match(name)]
    if names and centres:
        boxes = numpy.array([box_of(components[name], sizes) for name in names])
        cells = (boxes[:, :2] + boxes[:, 2:]) / 2
        clusters = sorted(centres)
        targets = numpy.array([centres[cluster] for cluster in clusters])
        distances = numpy.hypot(cells[:, None, 0] - targets[None, :, 0], cells[:, None, 1] - targets[None, :, 1])
        nearest = distances.argmin(axis=1)
        reach = distances[numpy.arange(len(names)), nearest]
        worst = int(reach.argmax())
        report.result("spare_distance", reach[worst] <= limit,
                      f"largest distance {reach[worst]:.1f} um, from {names[worst]} to {clusters[nearest[worst]]}, "
                      f"over {len(names):,} placed cells, against at most {limit:g} um")
    else:
        report.result("spare_distance", False, f"{len(names)} placed cells and {len(centres)} clusters")

    # Clocks of the spare flip-flops, through the spare clock gates where
    # the settings plan them
    spare_clock = settings["spare_clock"]
    config_clocks = sorted(words_of(settings["spare_config_clocks"]))
    config_units = words_of(settings["spare_config_units"])
    radius = float(settings["spare_config_radius"])
    # The flow chooses them from the registers of global placement, which
    # later placement moves, so the rule is judged where it was applied.
    chosen_from = decided["components"] if decided else components
    registers = [(name, component) for name, component in chosen_from.items()
                 if REGISTER.match(component["master"]) and component["x"] is not None
                 and not SPARE.match(name) and not name.startswith(GATE_PREFIX)]
    if registers:
        boxes = numpy.array([box_of(component, sizes) for _, component in registers])
        register_centres = (boxes[:, :2] + boxes[:, 2:]) / 2
        in_config = numpy.array([any(fnmatch.fnmatchcase(name, unit) for unit in config_units)
                                 for name, _ in registers])
    else:
        register_centres = numpy.zeros((0, 2))
        in_config = numpy.zeros(0, dtype=bool)

    # Spare clock gates, where the settings plan them
    gates = None
    problem = None
    if "spare_gate_bands" in settings:
        gates, problem = planned_gates(settings, spare_clock, config_clocks)
    gate_of_net = {}
    for gate in gates or []:
        net = pin_net.get((gate["name"], "GCLK"))
        if net:
            gate_of_net[net] = gate
    fabric_gates = [gate for gate in gates or [] if gate["clock"] != spare_clock]
    point_of = {cluster: point for point, clusters in at_point.items() for cluster in clusters}

    def port_on(net):
        ports = [pin for instance, pin in nets.get(net, []) if instance == "PIN"]
        return ports[0] if len(ports) == 1 else None

    def row_gate(cluster):
        """Spare clock gate of the grid row that holds a cluster."""
        for gate in gates:
            if gate["y"] is not None and cluster in point_of \
                    and abs(gate["y"] - point_of[cluster][1]) <= row_height / 2:
                return gate
        return None

    flops = 0
    config = []
    served = collections.Counter()
    wrong = [problem] if problem else []
    for cluster, names in sorted(members.items()):
        clocks = []
        for name in sorted(names):
            if not REGISTER.match(components[name]["master"]):
                continue
            flops += 1
            net = pin_net.get((name, "CLK"))
            gate = gate_of_net.get(net)
            if gate is None and routed:
                source, inverted = buffered_source(net, placed, pin_net)
                gate = None if inverted else gate_of_net.get(source)
            if gate:
                served[gate["name"]] += 1
                clocks.append(gate["clock"])
                wanted = row_gate(cluster) if gate["clock"] == spare_clock else fabric_gates[0]
                if wanted is None:
                    wrong.append(f"{name} on {gate['name']}, but the grid row of {cluster} has no spare clock gate")
                elif gate is not wanted:
                    wrong.append(f"{name} on {gate['name']}, not on {wanted['name']} of its band")
                continue
            port = port_on(net)
            clocks.append(port or f"{net or 'no net'} (no clock port)")
            if gates is not None:
                wrong.append(f"{name} CLK on " + (f"the ungated tree of {port}" if port else net or "no net")
                             + ", not on a spare clock gate")
        among = False
        if cluster in centres:
            near = numpy.hypot(*(register_centres - numpy.array(centres[cluster])).T) <= radius
            among = bool(near.any() and 2 * in_config[near].sum() > near.sum())
        wanted = config_clocks if among else [spare_clock] * planned_flops
        if among:
            config.append(cluster)
        if sorted(clocks) != wanted:
            wrong.append(f"{cluster} on {sorted(clocks)} against {wanted}"
                         + (" among the configuration units" if among else ""))

    # Nothing but spare flip-flops behind a spare gate
    for net, gate in sorted(gate_of_net.items()):
        reached = tree_pins(net, placed, pin_net) if routed else nets.get(net, [])
        others = [f"{instance} {pin}" for instance, pin in reached
                  if (instance in components or instance == "PIN") and (instance, pin) != (gate["name"], "GCLK")
                  and not (SPARE.match(instance) and REGISTER.match(components[instance]["master"]) and pin == "CLK")]
        if others:
            wrong.append(f"{net} of {gate['name']} also reaches {len(others)} other pins such as {others[0]}")

    if gates is None:
        rule = " on their clock ports"
    else:
        rule = " on the spare clock gates of their bands and clocks, none on an ungated tree"
    report.result("spare_clocks", members and not wrong,
                  f"{flops} spare flip-flops"
                  + (f", {len(wrong)} faults, first {wrong[0]}" if wrong else rule if members else ", no cluster")
                  + f", {len(config)} of {len(members)} clusters among the configuration units with "
                  + " and ".join(config_clocks) + (f" ({', '.join(config)})" if config else ""))

    # Reset and data of the spare flip-flops
    def tie_net(cluster, master, pin):
        ties = [name for name in members[cluster] if components[name]["master"] == master]
        return pin_net.get((ties[0], pin)) if len(ties) == 1 else None

    wrong = []
    for cluster, names in sorted(members.items()):
        high = tie_net(cluster, "sg13g2_tiehi", "L_HI")
        low = tie_net(cluster, "sg13g2_tielo", "L_LO")
        for name in sorted(names):
            if not REGISTER.match(components[name]["master"]):
                continue
            if high is None or pin_net.get((name, "RESET_B")) != high:
                wrong.append(f"{name} RESET_B on {pin_net.get((name, 'RESET_B')) or 'no net'}, "
                             f"not the tie-high net {high}")
            if low is None or pin_net.get((name, "D")) != low:
                wrong.append(f"{name} D on {pin_net.get((name, 'D')) or 'no net'}, not the tie-low net {low}")
    report.result("spare_flop_ties", members and not wrong,
                  f"{flops} spare flip-flops"
                  + (f", {len(wrong)} faults, first {wrong[0]}" if wrong else
                     " with reset on their cluster's tie-high net and data on its tie-low net" if members
                     else ", no cluster"))

    # Gate inputs on the tie nets, outputs open but the flip-flops' Q
    inputs = 0
    wrong = []
    for cluster, names in sorted(members.items()):
        ties = {tie_net(cluster, "sg13g2_tiehi", "L_HI"), tie_net(cluster, "sg13g2_tielo", "L_LO")} - {None}
        for name in sorted(names):
            master = components[name]["master"]
            if master not in pins:
                wrong.append(f"{name} of unknown cell {master}")
                continue
            flop = REGISTER.match(master)
            for pin, direction in sorted(pins[master].items()):
                net = pin_net.get((name, pin))
                if direction == "INPUT" and not flop:
                    inputs += 1
                    if net not in ties:
                        wrong.append(f"{name} {pin} on {net or 'no net'}, not a tie net of {cluster}")
                elif direction == "OUTPUT" and not master.startswith("sg13g2_tie") and not (flop and pin == "Q"):
                    if net is not None and len(nets.get(net, [])) > 1:
                        wrong.append(f"{name} {pin} drives {net}")
    report.result("spare_ties", members and not wrong,
                  f"{inputs} spare gate inputs"
                  + (f", {len(wrong)} faults, first {wrong[0]}" if wrong else
                     " on their cluster's tie nets, no output connected but the flip-flops' Q" if members
                     else ", no cluster"))

    check_spare_gates(report, settings, placed, sizes, pins, pin_net, gates, problem, served, row_height, routed)


# -----------------------------------------------------------------------------
# Spare clock gates
# -----------------------------------------------------------------------------
def planned_gates(settings, spare_clock, config_clocks):
    """Spare clock gates of the settings, each with its band, clock, grid row
    and cells under the names that the spares script gives them, or the
    reason why the settings cannot give them."""
    missing = [name for name in GATE_SETTINGS if name not in settings]
    if missing:
        return [], f"no {', '.join(missing)} in the settings"
    plan = words_of(settings["spare_gate_bands"])
    try:
        rows = [(band, float(y)) for band, y in zip(plan[0::2], plan[1::2])]
    except ValueError:
        rows = []
    if not rows or len(plan) % 2:
        return [], f"spare_gate_bands '{' '.join(plan)}' is not a list of bands and grid rows"
    fabric = [clock for clock in config_clocks if clock != spare_clock]
    if len(fabric) != 1:
        return [], f"spare_config_clocks {config_clocks} give no single clock beside {spare_clock}"
    cells = words_of(settings["spare_gate_cells"])
    if sum(1 for master in cells if CLOCK_GATE.match(master)) != 1 \
            or cells.count("sg13g2_tielo") != 1 or cells.count("sg13g2_tiehi") != 1:
        return [], f"spare_gate_cells {cells} without exactly one clock gate, tie-low and tie-high"

    gates = []
    fabric_band = settings["spare_gate_fabric_band"]
    for band, clock, y in [(band, spare_clock, y) for band, y in rows] + [(fabric_band, fabric[0], None)]:
        prefix = GATE_PREFIX + band
        gate = {"band": band, "clock": clock, "y": y, "name": prefix, "cells": {}, "logic": []}
        for master in cells:
            kind = re.sub(r"_\d+$", "", re.sub(r"^sg13g2_", "", master))
            name = prefix if CLOCK_GATE.match(master) else f"{prefix}_{kind}"
            gate["cells"][name] = master
            if master == "sg13g2_tielo":
                gate["tielo"] = name
            elif master == "sg13g2_tiehi":
                gate["tiehi"] = name
            elif not CLOCK_GATE.match(master):
                gate["logic"].append(name)
        gates.append(gate)
    return gates, None


def buffered_source(net, placed, pin_net):
    """Net ahead of the buffers and inverters that drive a net, and whether
    they invert it."""
    components = placed["components"]
    inverted = False
    for _ in range(64):
        drivers = []
        for instance, pin in placed["nets"].get(net, []):
            stage = REPEATER.match(components.get(instance, {}).get("master", ""))
            if stage and pin == ("X" if stage.group(1) == "buf" else "Y"):
                drivers.append((instance, stage.group(1)))
        if len(drivers) != 1:
            break
        instance, stage = drivers[0]
        inverted ^= stage == "inv"
        net = pin_net.get((instance, "A"))
    return net, inverted


def tree_pins(net, placed, pin_net):
    """Pins that a net reaches through the buffers and inverters of a clock
    tree, the repeaters' own input pins left out."""
    components = placed["components"]
    reached = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        for instance, pin in placed["nets"].get(current, []):
            stage = REPEATER.match(components.get(instance, {}).get("master", ""))
            if stage and pin == "A":
                output = "X" if stage.group(1) == "buf" else "Y"
                pending.append(pin_net.get((instance, output)))
            elif not (stage and pin in ("X", "Y")):
                reached.append((instance, pin))
    return reached


def check_spare_gates(report, settings, placed, sizes, pins, pin_net, gates, problem, served, row_height,
                      routed=False):
    components = placed["components"]
    nets = placed["nets"]
    present = sorted(name for name in components if name.startswith(GATE_PREFIX))
    if gates is None:
        for item in ("spare_gates", "spare_gate_enables"):
            if present:
                report.result(item, False, f"{len(present)} cells such as {present[0]} in the layout, "
                              "but no spare_gate_bands in the settings")
            else:
                report.absent(item, "no spare_gate_bands in the settings, so no spare clock gates to check")
        return
    if problem:
        for item in ("spare_gates", "spare_gate_enables"):
            report.result(item, False, problem)
        return

    # Cells, hold and place
    root_x, root_y = [float(value) for value in words_of(settings["clock_root_location"])]
    clear_x, clear_y = [float(value) for value in words_of(settings["spare_root_clearance"])]
    root_area = (root_x - clear_x, root_y - clear_y, root_x + clear_x, root_y + clear_y)
    gate_row = (round(root_y / row_height) + int(settings["spare_gate_row"])) * row_height
    held_cells = words_of(settings["dont_touch_instances"])
    held_nets = words_of(settings["dont_touch_nets"])

    def held(name, patterns):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)

    def placed_box(name):
        component = components.get(name)
        if component is None or component["x"] is None or component["master"] not in sizes:
            return None
        return box_of(component, sizes)

    planned = {name for gate in gates for name in gate["cells"]}
    faults = [f"{name} is not planned" for name in present if name not in planned]
    listed = []
    for gate in gates:
        name = gate["name"]
        for cell, master in gate["cells"].items():
            component = components.get(cell)
            if component is None:
                faults.append(f"no {cell}")
                continue
            if component["master"] != master:
                faults.append(f"{cell} is {component['master']}, not {master}")
            if component["status"] != "FIXED":
                faults.append(f"{cell} is {component['status'] or 'unplaced'}, not FIXED")
            if cell != name and not held(cell, held_cells):
                faults.append(f"{cell} matches no pattern of dont_touch_instances {held_cells}")
        for tie, pin in ((gate["tielo"], "L_LO"), (gate["tiehi"], "L_HI")):
            net = pin_net.get((tie, pin))
            if net is None:
                faults.append(f"{tie} {pin} on no net")
            elif not held(net, held_nets):
                faults.append(f"{net} matches no pattern of dont_touch_nets {held_nets}")

        box = placed_box(name)
        if box is not None:
            inside = box[0] >= root_area[0] - LENGTH_TOLERANCE and box[1] >= root_area[1] - LENGTH_TOLERANCE \
                and box[2] <= root_area[2] + LENGTH_TOLERANCE and box[3] <= root_area[3] + LENGTH_TOLERANCE
            if not inside:
                faults.append(f"{name} at ({box[0]:.2f}, {box[1]:.2f}) outside the clock root area "
                              f"({root_area[0]:.2f}, {root_area[1]:.2f}) to ({root_area[2]:.2f}, {root_area[3]:.2f})")
            if abs(box[1] - gate_row) > LENGTH_TOLERANCE:
                faults.append(f"{name} on the row at {box[1]:.2f} um, not at {gate_row:.2f} um")
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            for cell in gate["cells"]:
                other = placed_box(cell)
                if cell == name or other is None:
                    continue
                distance = math.dist(centre, ((other[0] + other[2]) / 2, (other[1] + other[3]) / 2))
                if abs(other[1] - box[1]) > LENGTH_TOLERANCE or distance > GATE_REACH:
                    faults.append(f"{cell} {distance:.2f} um from {name}"
                                  + (", on another row" if abs(other[1] - box[1]) > LENGTH_TOLERANCE else ""))
        elif name in components:
            faults.append(f"{name} unplaced or of unknown cell")
        if not served[name]:
            faults.append(f"{name} serves no spare flip-flop")
        listed.append(f"{name} on {gate['clock']}"
                      + (f" for the row at {gate['y']:g} um" if gate["y"] is not None else "")
                      + f", {served[name]} flip-flops")
    report.result("spare_gates", not faults,
                  f"{len(gates)} spare clock gates ({'; '.join(listed)})"
                  + (f", {len(faults)} faults, first {faults[0]}" if faults else
                     f", each FIXED in the clock root area with its tie cells and OR gate on its row within "
                     f"{GATE_REACH:g} um, all held by the settings' patterns but the gates, which are left free "
                     f"for the tree builder"))

    # Enables, clocks and tie nets
    def named(source):
        net, inverted = source
        port = [pin for instance, pin in nets.get(net, []) if instance == "PIN"]
        if net is None:
            return "no net"
        return ("inverted " if inverted else "") + (f"port {port[0]}" if len(port) == 1 else f"net {net}")

    port_nets = {pin: net for net, net_pins in nets.items() for instance, pin in net_pins if instance == "PIN"}
    unit_gates = sorted(name for name, component in components.items()
                        if CLOCK_GATE.match(component["master"]) and not name.startswith("spare_"))
    sources = {buffered_source(pin_net.get((name, "SCE")), placed, pin_net) for name in unit_gates}
    unit_source = next(iter(sources)) if len(sources) == 1 else None
    wrong = []
    if unit_source is None or unit_source[0] is None:
        wrong.append(f"{len(unit_gates)} unit clock gates with {len(sources)} test enable sources"
                     + (", none on a net" if unit_source else ""))
    for gate in gates:
        name = gate["name"]
        if name not in components:
            wrong.append(f"no {name}")
            continue
        low = pin_net.get((gate["tielo"], "L_LO"))
        high = pin_net.get((gate["tiehi"], "L_HI"))
        net = pin_net.get((name, "GATE"))
        if low is None or net != low:
            wrong.append(f"{name} GATE on {net or 'no net'}, not on its tie-low net {low}")
        source = buffered_source(pin_net.get((name, "SCE")), placed, pin_net)
        if unit_source is None or source != unit_source:
            wrong.append(f"{name} SCE from {named(source)}, not as at the unit clock gates")
        net = pin_net.get((name, "CLK"))
        if routed and net is not None:
            source, inverted = buffered_source(net, placed, pin_net)
            net = net if inverted else source
        if net is None or net != port_nets.get(gate["clock"]):
            wrong.append(f"{name} CLK on {net or 'no net'}, not on the net of port {gate['clock']}")
        for cell in gate["logic"]:
            master = components.get(cell, {}).get("master")
            if master not in pins:
                wrong.append(f"{cell} of unknown cell {master}")
                continue
            for pin, direction in sorted(pins[master].items()):
                net = pin_net.get((cell, pin))
                if direction == "INPUT" and (low is None or net != low):
                    wrong.append(f"{cell} {pin} on {net or 'no net'}, not on the tie-low net {low}")
                elif direction == "OUTPUT" and net is not None and len(nets.get(net, [])) > 1:
                    wrong.append(f"{cell} {pin} drives {net}")
        if high is not None and len(nets.get(high, [])) > 1:
            wrong.append(f"tie-high net {high} has {len(nets[high]) - 1} loads")
    report.result("spare_gate_enables", not wrong,
                  f"{len(gates)} spare clock gates"
                  + (f", {len(wrong)} faults, first {wrong[0]}" if wrong else
                     f" with GATE on their own tie-low nets, SCE from {named(unit_source)} through buffers as at "
                     f"the {len(unit_gates)} unit clock gates, CLK on their clock ports' nets, OR inputs tied low, "
                     "OR outputs and tie-high nets unloaded"))


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF of the scan netlist before placement")
    parser.add_argument("--placed", required=True, help="placed DEF")
    parser.add_argument("--decided", help="DEF on which the flow chose the spare clusters' clocks "
                                          "(the global stage); the placed DEF if not given")
    parser.add_argument("--routed", action="store_true",
                        help="the placed DEF is routed: clocks are traced through the tree, and the passage "
                             "density, held only in global placement, is not judged")
    arguments = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    cell_sizes, sites = read_lef_sizes([os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")])
    macro_sizes, _ = read_lef_sizes(glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_*.lef")))
    sizes = {**cell_sizes, **macro_sizes}
    site_width, row_height = sites["CoreSite"]

    settings = read_settings(arguments.settings)
    report = Report()

    for path in (arguments.floorplan, arguments.placed):
        if not os.path.exists(path):
            report.result("inputs", False, f"{path} is missing")
            return 1
    floorplan = read_def(arguments.floorplan)
    placed = read_def(arguments.placed)

    # Core outline
    die = placed["die"]
    margin_x = int(settings["core_margin_sites"]) * site_width
    margin_y = int(settings["core_margin_rows"]) * row_height
    core = (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]

    aspect = core_width / core_height
    target = float(settings["core_aspect"])
    report.result("aspect", abs(aspect - target) <= ASPECT_TOLERANCE,
                  f"core {core_width:.2f} x {core_height:.2f} um, {aspect:.3f}:1 against {target}:1")

    # Die area, held to a limit only where the settings give one
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    if "die_area_limit_um2" in settings:
        try:
            limit = float(settings["die_area_limit_um2"])
        except ValueError:
            limit = None
        report.result("die_area", limit is not None and die_area <= limit,
                      f"die {die_area:,.0f} um2 against at most "
                      + (f"{limit:,.0f} um2" if limit is not None else f"'{settings['die_area_limit_um2']}'"))
    else:
        report.result("die_area", True, f"die {die_area:,.0f} um2, no limit in the settings")

    # Utilization of the scan netlist and macros before placement
    area = 0.0
    unknown = set()
    for component in floorplan["components"].values():
        if component["master"] in sizes:
            width, height = sizes[component["master"]]
            area += width * height
        else:
            unknown.add(component["master"])
    utilization = area / (core_width * core_height)
    target = float(settings["core_utilization"])
    report.result("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE and not unknown,
                  f"{100 * utilization:.1f}% of the core at floorplan against {100 * target:g}%"
                  + (f", unknown masters {sorted(unknown)}" if unknown else ""))

    # Macros: place, orientation, keep-out
    halo = float(settings["macro_halo"])
    plan = settings["macro_plan"]
    macro_boxes = {}
    macro_places = {}
    for wrapper, place, orientation in zip(plan[0::3], plan[1::3], plan[2::3]):
        names = [name for name in placed["components"]
                 if re.fullmatch(re.escape(wrapper) + r"[./]u_sram", name)]
        if len(names) != 1:
            report.result("macro_present", False, f"{wrapper}: {len(names)} SRAM instances")
            continue
        name = names[0]
        component = placed["components"][name]
        if component["status"] not in ("FIXED", "FIRM"):
            report.result("macro_fixed", False, f"{name} is {component['status']}")
        expected = ORIENTATIONS[orientation]
        report.result("macro_orientation", component["orient"] == expected,
                      f"{name} {component['orient']} against {expected} ({orientation})")
        box = box_of(component, sizes)
        macro_boxes[name] = box
        macro_places[name] = place
        inside = box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3]
        report.result("macro_inside_core", inside, f"{name} at ({box[0]:.2f}, {box[1]:.2f})")

        edges = {"north": abs(core[3] - box[3]) < row_height, "south": abs(box[1] - core[1]) < row_height,
                 "west": abs(box[0] - core[0]) < site_width, "east": abs(core[2] - box[2]) < row_height}
        wanted = {"north_west": ("north", "west"), "north_east": ("north", "east"),
                  "south_west": ("south", "west"), "south_east": ("south", "east"),
                  "middle_west": ("west",), "middle_second": ()}.get(place)
        if wanted is None:
            report.result("macro_place", False, f"{name}: unknown place {place}")
        else:
            report.result("macro_place", all(edges[edge] for edge in wanted),
                          f"{name} {place}, against the {' and '.join(wanted) or 'middle band'} core edge")

        declared = component["halo"]
        report.result("macro_halo", declared is not None and min(declared) >= halo,
                      f"{name} halo {declared} against {halo} um")

    # Two halos between macros, or the planned spacing of the middle pair,
    # which is all keep-out when it is under two halos
    pair_spacing = min(2 * halo, float(settings.get("middle_pair_spacing", 2 * halo)))
    close = []
    pair_gaps = []
    names = sorted(macro_boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            near, far = macro_boxes[first], macro_boxes[second]
            gap = max(far[0] - near[2], near[0] - far[2], far[1] - near[3], near[1] - far[3])
            middle_pair = {macro_places[first], macro_places[second]} == {"middle_west", "middle_second"}
            least = pair_spacing if middle_pair else 2 * halo
            if middle_pair:
                pair_gaps.append(gap)
            if gap < 0:
                close.append(f"{first} and {second} overlap")
            elif gap < least - LENGTH_TOLERANCE:
                close.append(f"{first} and {second} {gap:.2f} um apart against {least:.2f} um")
    report.result("macro_spacing", len(names) > 1 and not close,
                  f"{len(close)} of {len(names) * (len(names) - 1) // 2} macro pairs closer than "
                  f"{2 * halo:.2f} um, or {pair_spacing:.2f} um for the middle pair"
                  + (f" (at {pair_gaps[0]:.2f} um)" if pair_gaps else "")
                  + (f", first {close[0]}" if close else ""))

    intruders = []
    for name, component in placed["components"].items():
        if name in macro_boxes or component["x"] is None or component["master"] not in sizes:
            continue
        box = box_of(component, sizes)
        for macro, macro_box in macro_boxes.items():
            if overlaps(box, grow(macro_box, halo - LENGTH_TOLERANCE)):
                intruders.append(f"{name} in the keep-out of {macro}")
    report.result("macro_keepout", not intruders,
                  f"{len(intruders)} cells within {halo} um of a macro" + (f", first {intruders[0]}" if intruders else ""))

    # Pin gap blockages
    unread = placed["unread_blockages"]
    blockages = placed["blockages"]
    gaps = settings.get("pin_gap_blockages", [])
    gaps = gaps.split() if isinstance(gaps, str) else gaps
    corners = {place: macro_boxes[name] for name, place in macro_places.items()}
    if not gaps:
        report.result("pin_gap_blockage", not unread, "no pin gap blockage in the settings"
                      + (f", {len(unread)} DEF statements not read, first '{unread[0]}'" if unread else ""))
    for gap in gaps:
        west = corners.get(f"{gap}_west")
        east = corners.get(f"{gap}_east")
        if gap not in ("north", "south") or not west or not east:
            report.result("pin_gap_blockage", False, f"{gap} pin gap has no pair of corner macros")
            continue
        if gap == "north":
            wanted = (west[2], min(west[1], east[1]), east[0], core[3])
        else:
            wanted = (west[2], core[1], east[0], max(west[3], east[3]))
        covered = any(box[0] <= wanted[0] + LENGTH_TOLERANCE and box[1] <= wanted[1] + LENGTH_TOLERANCE
                      and box[2] >= wanted[2] - LENGTH_TOLERANCE and box[3] >= wanted[3] - LENGTH_TOLERANCE
                      for box in blockages)
        report.result("pin_gap_blockage", covered and not unread,
                      f"{gap} pin gap ({wanted[0]:.2f}, {wanted[1]:.2f}) to ({wanted[2]:.2f}, {wanted[3]:.2f}) "
                      + ("covered by a placement blockage" if covered else "without a placement blockage")
                      + (f", {len(unread)} DEF statements not read, first '{unread[0]}'" if unread else ""))

    # No standard cell over a placement blockage
    blocked = []
    for name, component in placed["components"].items():
        if component["x"] is None or component["master"] not in cell_sizes:
            continue
        box = box_of(component, sizes)
        for blockage in blockages:
            if overlaps(box, blockage):
                blocked.append(f"{name} at ({box[0]:.2f}, {box[1]:.2f})")
    report.result("gap_keepout", not blocked and not unread,
                  f"{len(blocked)} cells over {len(blockages)} placement blockages"
                  + (f", first {blocked[0]}" if blocked else "")
                  + (f", {len(unread)} DEF statements not read" if unread else ""))

    # Partial blockages at macro corners, one for each entry of the settings,
    # and the passage beside the middle pair where the settings hold one
    boxes = words_of(settings.get("corner_density_boxes", []))
    passage = words_of(settings.get("passage_density_box", []))
    partial = placed["partial_blockages"]
    if boxes or passage or partial:
        wanted = []
        for index in range(0, len(boxes), 5):
            macro, corner, width, height, percent = boxes[index:index + 5]
            wanted.append(f"{macro} {corner} {float(percent):g}%")
        listed = sorted(float(value) for value in boxes[4::5])
        found = sorted(percent for _, percent in partial)
        report.result("corner_boxes", len(boxes) % 5 == 0 and found == listed,
                      f"{len(partial)} partial blockages at {', '.join(f'{value:g}%' for value in found) or 'none'} "
                      f"against {len(wanted)} in the settings ({'; '.join(wanted) or 'none'})")

    # Passage east of a macro, held only in global placement: the placed
    # cells there must fill no more than the settings' share.
    if passage and arguments.routed:
        report.absent("passage_density", "held only in global placement, so judged on the placed layout only")
    elif passage:
        name, width, percent = passage[0], float(passage[1]), float(passage[2])
        macro = next((box for macro, box in macro_boxes.items() if macro.startswith(f"{name}.")), None)
        if macro is None:
            report.result("passage_density", False, f"no macro {name} for the passage")
        else:
            area_box = (macro[2] + halo, macro[1] - halo, macro[2] + halo + width, macro[3] + halo)
            filled = 0.0
            for component in placed["components"].values():
                if component["x"] is None or component["master"] not in cell_sizes:
                    continue
                box = box_of(component, sizes)
                middle = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                if area_box[0] <= middle[0] < area_box[2] and area_box[1] <= middle[1] < area_box[3]:
                    filled += (box[2] - box[0]) * (box[3] - box[1])
            share = 100 * filled / ((area_box[2] - area_box[0]) * (area_box[3] - area_box[1]))
            report.result("passage_density", share <= percent,
                          f"cells fill {share:.1f}% of the passage east of {name}, ({area_box[0]:.2f}, {area_box[1]:.2f}) "
                          f"to ({area_box[2]:.2f}, {area_box[3]:.2f}), against at most {percent:g}%")

    # Rows and straps
    straps = {"POWER": [], "GROUND": []}
    for strap in placed["straps"]:
        if strap["use"] in straps:
            straps[strap["use"]].append(strap)
    supply_nets = {use: sorted({strap["net"] for strap in shapes}) or [use.lower()] for use, shapes in straps.items()}
    unread = placed["unread_rows"] + placed["unread_straps"]
    bare = []
    for row in placed["rows"]:
        if row["site"] not in sites:
            bare.append(f"{row['name']} on unknown site {row['site']}")
            continue
        width, height = sites[row["site"]]
        box = (row["x"], row["y"], row["x"] + (row["columns"] - 1) * row["step_x"] + width,
               row["y"] + (row["lines"] - 1) * row["step_y"] + height)
        missing = [use for use, shapes in straps.items() if not any(overlaps(strap["box"], box) for strap in shapes)]
        if missing:
            bare.append(f"{row['name']} at ({box[0]:.2f}, {box[1]:.2f}), {box[2] - box[0]:.2f} um wide, "
                        f"without {' or '.join('/'.join(supply_nets[use]) for use in missing)}")
    report.result("rows_strapped", placed["rows"] and placed["special_nets"] and not bare and not unread,
                  f"{len(placed['rows']) - len(bare)} of {len(placed['rows'])} rows crossed by {STRAP_LAYER} "
                  f"straps of {' and '.join('/'.join(nets) for nets in supply_nets.values())}"
                  + (", no SPECIALNETS" if not placed["special_nets"] else "")
                  + (f", first {bare[0]}" if bare else "")
                  + (f", {len(unread)} DEF statements not read, first '{unread[0]}'" if unread else ""))

    # Pins by edge
    def edge_of(pin):
        if pin["x"] is None:
            return None
        distances = {"left": pin["x"] - die[0], "right": die[2] - pin["x"],
                     "bottom": pin["y"] - die[1], "top": die[3] - pin["y"]}
        return min(distances, key=distances.get)

    signal_pins = {name: pin for name, pin in placed["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supply_pins = {name: pin for name, pin in placed["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    pin_plan = settings["pin_plan"]
    wanted_edge = {}
    for edge, bases in zip(pin_plan[0::2], pin_plan[1::2]):
        for base in bases.split():
            wanted_edge[base] = edge
    for edge in sorted(set(pin_plan[0::2])):
        bases = [base for base, wanted in wanted_edge.items() if wanted == edge]
        pins = {name: pin for name, pin in signal_pins.items() if port_base(name) in bases}
        missing = [base for base in bases if not any(port_base(name) == base for name in pins)]
        wrong = [name for name, pin in pins.items() if edge_of(pin) != edge]
        report.result("pin_side", not missing and not wrong,
                      f"{len(pins)} pins on the {edge} edge"
                      + (f", missing {missing}" if missing else "")
                      + (f", {len(wrong)} elsewhere such as {sorted(wrong)[0]}" if wrong else ""))
    unplanned = [name for name in signal_pins if port_base(name) not in wanted_edge]
    report.result("pin_plan", not unplanned, f"{len(unplanned)} signal pins without an edge in the plan"
                  + (f", such as {unplanned[0]}" if unplanned else ""))
    bad_layers = sorted({pin["layer"] for pin in signal_pins.values() if pin["layer"] not in SIGNAL_LAYERS})
    report.result("pin_layers", not bad_layers, f"signal pins on {bad_layers or 'signal layers only'}")
    supply_layer = settings["supply_pin_layer"]
    supply_layers = sorted({pin["layer"] for pin in supply_pins.values()})
    report.result("supply_pins", bool(supply_pins) and supply_layers == [supply_layer],
                  f"{len(supply_pins)} supply pins on {supply_layers}, against {supply_layer}")

    # Routing layers
    low = settings["min_routing_layer"]
    high = settings["max_routing_layer"]
    report.result("routing_layers", low in SIGNAL_LAYERS and high == TOP_SIGNAL_LAYER
                  and SIGNAL_LAYERS.index(low) <= SIGNAL_LAYERS.index(high),
                  f"signals on {low} to {high}, allowed Metal1 to {TOP_SIGNAL_LAYER}")

    # Scan
    flip_flops = [component for component in placed["components"].values()
                  if re.match(r"sg13g2_s?df", component["master"])]
    plain = [component for component in flip_flops if component["master"].startswith("sg13g2_df")]
    report.result("scan_cells", flip_flops and not plain,
                  f"{len(flip_flops) - len(plain)} of {len(flip_flops)} flip-flops are scan cells")

    # The enable reaches every scan flip-flop through buffers and pairs of
    # inverters alone.
    pin_net = {}
    for net, pins in placed["nets"].items():
        for pin in pins:
            pin_net[pin] = net
    scan_enable = settings["scan_enable_port"]
    reached = {(scan_enable, 0)}
    frontier = [(scan_enable, 0)]
    while frontier:
        net, inverted = frontier.pop()
        for instance, pin in placed["nets"].get(net, []):
            master = placed["components"].get(instance.replace("\\", ""), {}).get("master", "")
            if pin != "A" or not re.match(r"sg13g2_(buf|inv)_", master):
                continue
            output = pin_net.get((instance, "Y" if "_inv_" in master else "X"))
            state = (output, inverted ^ ("_inv_" in master))
            if output and state not in reached:
                reached.add(state)
                frontier.append(state)
    true_nets = {net for net, inverted in reached if not inverted}
    enabled = sum(1 for component_pin, net in pin_net.items() if component_pin[1] == "SCE" and net in true_nets
                  and placed["components"].get(component_pin[0].replace("\\", ""), {}).get("master", "").startswith("sg13g2_sdf"))
    report.result("scan_enable", flip_flops and enabled == len(flip_flops),
                  f"{scan_enable} reaches {enabled} of {len(flip_flops)} scan flip-flops through buffers")

    check_chains(report, settings, placed, pin_net)

    if "spare_cluster_rows" in settings:
        pins = read_lef_pins(os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"))
        decided = read_def(arguments.decided) if arguments.decided else None
        check_spares(report, settings, placed, sizes, cell_sizes, macro_sizes, pins, core, sites, row_height, pin_net,
                     arguments.routed, decided)

    print(f"{'FAIL' if report.failures else 'PASS'}: {report.failures} failed"
          + (f", {report.not_applicable} not applicable" if report.not_applicable else ""))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
