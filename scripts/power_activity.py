#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_activity.py : cell pin activity of a testbench run's window
# -----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

TOKEN = re.compile(r"\(|\)|[^\s()]+")
SCOPE = "power_window_tb/bench/dut"


class ActivityError(Exception):
    pass


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
def plain(name):
    """Net name without escapes, as both the netlist and the dump give it."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_netlist(path):
    """Port bits, and the pin to net map of every cell."""
    text = re.sub(r"//[^\n]*", "", open(path).read())
    ports = []
    for msb, lsb, name in re.findall(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;",
                                     text, re.M):
        if msb:
            step = 1 if int(lsb) <= int(msb) else -1
            ports += [f"{name}[{bit}]" for bit in range(int(lsb), int(msb) + step, step)]
        else:
            ports.append(plain(name))

    cells = []
    body = text[text.index(";", text.index("module")) + 1:]
    for statement in body.split(";"):
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        pins = {}
        for pin, bus, net in re.findall(r"\.(\w+)\s*\(\s*(?:\{([^}]*)\}|(\\\S+\s|[^()\s]+))\s*\)",
                                        match.group(3)):
            if not bus:
                pins[pin] = plain(net)
                continue
            # A bus of a macro pin, most significant bit first
            bits = re.findall(r"\\\S+\s|[^,\s]+", bus)
            for index, bit in enumerate(bits):
                if not re.match(r"\d+'[bh]", bit):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = plain(bit)
        cells.append((plain(match.group(2)), pins))
    if not cells:
        raise ActivityError(f"{path}: no cells")
    return ports, cells


# -----------------------------------------------------------------------------
# Dumps
# -----------------------------------------------------------------------------
def read_saif(path):
    """Nested lists of a SAIF file."""
    text = re.sub(r"//[^\n]*", "", open(path).read())
    stack = [[]]
    for token in TOKEN.findall(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) == 1:
                raise ActivityError(f"{path}: unbalanced parentheses")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    files = [item for item in stack[0] if isinstance(item, list) and item and item[0] == "SAIFILE"]
    if len(stack) != 1 or len(files) != 1:
        raise ActivityError(f"{path}: not one whole SAIFILE")
    return files[0]


def design_nets(path):
    """Duration, and the low time, high time and toggles of each design net."""
    tree = read_saif(path)
    durations = [int(item[1]) for item in tree if isinstance(item, list) and item[0] == "DURATION"]
    if not durations:
        raise ActivityError(f"{path}: no DURATION")
    node = tree
    for name in SCOPE.split("/"):
        found = [item for item in node if isinstance(item, list) and len(item) > 1
                 and item[0] == "INSTANCE" and plain(item[1]) == name]
        if not found:
            raise ActivityError(f"{path}: no instance {name} on the path {SCOPE}")
        node = found[0]
    nets = {}
    for item in node:
        if isinstance(item, list) and item and item[0] == "NET":
            for entry in item[1:]:
                values = {field[0]: int(field[1]) for field in entry[1:]}
                nets[plain(entry[0])] = (values.get("T0", 0), values.get("T1", 0), values.get("TC", 0))
    return durations[0], nets


# The dump starts at the window's start and counts the time before it as
# low. T1 is therefore right, T0 is too long by the start time, and a net
# that is high at the start gets one toggle too many. A dump of one
# picosecond at the start tells which nets are high there.
def window_activity(window_path, start_path, start_ps, end_ps):
    duration, nets = design_nets(window_path)
    _, start_nets = design_nets(start_path)
    if duration != end_ps:
        raise ActivityError(f"{window_path}: ends at {duration} ps, not at {end_ps} ps")
    activity = {}
    for name, (low, high, toggles) in nets.items():
        if low + high != duration or low < start_ps:
            raise ActivityError(f"{window_path}: {name} has state times {low} and {high}")
        high_at_start = start_nets.get(name, (0, 0, 0))[1] > 0
        if high_at_start and toggles == 0:
            raise ActivityError(f"{window_path}: {name} is high at the start but never rises")
        activity[name] = (low - start_ps, high, toggles - int(high_at_start))
    return activity


# Cell pins carry the activity, because the timer annotates the nets of a
# dump only where they are ports. Port names keep their escaped brackets,
# pin names of cells and macros are plain bus bits.
def pin_activity(cells, activity):
    """Activity of every connected cell pin, and the pins that have none."""
    pins = []
    missing = []
    for instance, connections in cells:
        values = []
        for pin, net in sorted(connections.items()):
            if net in activity:
                values.append((pin, activity[net]))
            else:
                missing.append(f"{instance}/{pin}")
        pins.append((instance, values))
    return pins, missing


def write_saif(path, top, length_ps, ports, pins, activity):
    def entry(name, values, indent):
        return f"{indent}({name} (T0 {values[0]}) (T1 {values[1]}) (TC {values[2]}))\n"

    with open(path, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n')
        out.write('(PROGRAM_NAME "power_activity.py")\n(DIVIDER / )\n(TIMESCALE 1 ps)\n')
        out.write(f"(DURATION {length_ps})\n(INSTANCE {top}\n (NET\n")
        for port in ports:
            if port in activity:
                out.write(entry(re.sub(r"([\[\]])", r"\\\1", port), activity[port], "  "))
        out.write(" )\n")
        for instance, values in pins:
            if values:
                lines = "".join(entry(pin, value, "   ") for pin, value in values)
                out.write(f" (INSTANCE {instance}\n  (NET\n{lines}  )\n )\n")
        out.write(")\n)\n")


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
def run_bench(command, log_path):
    with open(log_path, "w") as log:
        subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, check=False)
    return open(log_path).read()


def figure(log, name, log_path):
    found = re.findall(rf"^FIGURE {name} (\S+)$", log, re.M)
    if len(found) != 1:
        raise ActivityError(f"{log_path}: no single FIGURE {name}")
    return float(found[0])


def main():
    parser = argparse.ArgumentParser(description="Activity of the window of one testbench run")
    parser.add_argument("--bench", required=True, help="gate-level testbench binary")
    parser.add_argument("--run", required=True, help="testbench run, as +test= takes it")
    parser.add_argument("--window", required=True, help="FIGURE prefix of the window, e.g. idle")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--options", default="", help="more plusargs of every run")
    parser.add_argument("--top", default="mpcp_dba")
    args = parser.parse_args()

    base = [args.bench, f"+test={args.run}"] + args.options.split()
    prefix = f"{args.folder}/{args.run}"
    if os.path.exists(f"{prefix}.saif"):
        os.remove(f"{prefix}.saif")
    try:
        # Whole run, for its verdict and its window
        log = run_bench(base, f"{prefix}.log")
        if not re.search(r"^BENCH PASS$", log, re.M) or re.search(r"^BENCH FAIL", log, re.M):
            raise ActivityError(f"{prefix}.log: the gate-level run did not pass")
        start_ns = figure(log, f"{args.window}_start_ns", f"{prefix}.log")
        end_ns = figure(log, f"{args.window}_end_ns", f"{prefix}.log")

        # Dumps of the window and of its first picosecond
        for dump, stop_ns in (("window", end_ns), ("start", start_ns + 0.001)):
            log = run_bench(base + [f"+activity={prefix}_{dump}.saif", f"+from_ns={start_ns:.3f}",
                                    f"+to_ns={stop_ns:.3f}"], f"{prefix}_{dump}.log")
            if not re.search(r"^POWER window", log, re.M):
                raise ActivityError(f"{prefix}_{dump}.log: no activity written")

        start_ps = round(start_ns * 1000)
        end_ps = round(end_ns * 1000)
        ports, cells = read_netlist(args.netlist)
        activity = window_activity(f"{prefix}_window.saif", f"{prefix}_start.saif", start_ps, end_ps)
    except (OSError, ActivityError) as error:
        print(f"power_activity: FAIL {error}")
        return 1

    pins, missing = pin_activity(cells, activity)
    for name in missing[:10]:
        print(f"power_activity: no activity for {name}")
    if missing:
        print(f"power_activity: FAIL {len(missing)} cell pins without activity")
        return 1
    write_saif(f"{prefix}.saif", args.top, end_ps - start_ps, ports, pins, activity)
    print(f"power_activity: {args.run} from {start_ns:.0f} to {end_ns:.0f} ns, {len(activity)} nets, "
          f"{sum(len(values) for _, values in pins)} cell pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
