#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# views_arcs.py : port timing of the model against the full design
# -----------------------------------------------------------------------------

import argparse
import re
import sys

LINE = re.compile(r"^\s*(-?\d+\.\d+)?\s+(-?\d+\.\d+)\s+(?:[\^v]\s+)?(.*)$")

# Short names of the figures, and the sign of a pessimistic difference
FIGURES = {
    "setup": ("setup", 1),
    "hold": ("hold", 1),
    "late": ("clock to output, late", 1),
    "early": ("clock to output, early", -1),
}


def fail(message):
    print(f"views_arcs: FAIL {message}")
    sys.exit(1)


def reports(path):
    """Split a file of report_checks runs into {(port, direction, delay): lines}."""
    found = {}
    key = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("views_port "):
                name, direction, delay = line.split()[1:4]
                key = (name, direction, delay)
                found[key] = []
            elif key:
                found[key].append(line.rstrip("\n"))
    return found


def figures(lines):
    """Times of one path: clock edges and clock network delays, port time,
    data arrival, uncertainty and slack."""
    edges = []
    networks = []
    port = arrival = uncertainty = slack = None
    for line in lines:
        match = LINE.match(line)
        if not match:
            continue
        delay, time, text = match.groups()
        time = float(time)
        if re.match(r"clock \S+ \((rise|fall) edge\)$", text):
            edges.append(time)
        elif text.startswith("clock network delay"):
            networks.append(float(delay))
        elif re.search(r"\((in|out)\)$", text) and port is None:
            port = time
        elif text == "data arrival time" and arrival is None:
            arrival = time
        elif text == "clock uncertainty":
            uncertainty = float(delay)
        elif text.startswith("slack"):
            slack = time
    if len(edges) != 2 or len(networks) != 2 or None in (port, arrival, slack):
        return None
    return {"launch": edges[0], "capture": edges[1], "launch_clock": networks[0],
            "capture_clock": networks[1], "port": port, "arrival": arrival,
            "uncertainty": uncertainty or 0.0, "slack": slack}


def arc(key, lines):
    """The port's own figure, and the delay inside the block that it spans:
    data path and capture clock for a check, launch clock and data path for
    an output."""
    name, direction, delay = key
    times = figures(lines)
    if times is None:
        return None
    if direction == "input":
        inside = times["arrival"] - times["port"] + times["capture_clock"]
        if delay == "max":
            return "setup", (times["capture"] + times["uncertainty"] - times["port"]
                             - times["slack"]), inside
        return "hold", (times["port"] - times["slack"] - times["capture"]
                        - times["uncertainty"]), inside
    inside = times["port"] - times["launch"]
    return ("late" if delay == "max" else "early"), inside, inside


def allowances(values):
    """PORT:FIGURE:NS arguments as {(port, figure): ns}."""
    found = {}
    for value in values:
        parts = value.rsplit(":", 2)
        if len(parts) != 3 or parts[1] not in FIGURES:
            fail(f"--allow wants PORT:FIGURE:NS with FIGURE one of {' '.join(FIGURES)}, got {value}")
        found[(parts[0], parts[1])] = float(parts[2])
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="report of the full design")
    parser.add_argument("--model", required=True, help="report of the model in its wrapper")
    parser.add_argument("--title", required=True, help="mode and corner of the reports")
    parser.add_argument("--limit", type=float, required=True,
                        help="largest difference in ns, beyond the derate allowance")
    parser.add_argument("--derate", type=float, default=0.0,
                        help="OCV of the full design, left out of the model's checks")
    parser.add_argument("--allow", nargs="*", default=[], metavar="PORT:FIGURE:NS",
                        help="known pessimistic differences of the model")
    arguments = parser.parse_args()

    design = reports(arguments.design)
    model = reports(arguments.model)
    allowed = allowances(arguments.allow)
    if not design:
        fail(f"no port in {arguments.design}")
    if set(design) != set(model):
        fail("the two reports cover different ports")

    derated = arguments.derate > 0
    print(f"Port timing of the model against the full design, {arguments.title}, in ns.")
    if derated:
        print(f"The full design carries its {arguments.derate:.0%} OCV, and the model in its wrapper the")
        print("same derates on its arcs. Bound is the limit plus the derate on the delay")
        print("inside the block.")
    else:
        print("Neither carries derates.")
    print("Uncertainty is left out of both, and the ports are timed from the clock edge at")
    print("the block's clock pin.")
    print()
    header = f"{'Port':<16}{'Figure':<26}{'Design':>9}{'Model':>9}{'Model - design':>16}{'Bound':>9}"
    print(header)
    print("-" * len(header))
    largest = 0.0
    failures = []
    for key in design:
        expected = arc(key, design[key])
        found = arc(key, model[key])
        if expected is None or found is None:
            fail(f"{key[0]} {key[2]}: no complete path in the reports")
        figure, value, inside = expected
        difference = found[1] - value
        bound = arguments.limit
        if derated:
            bound += arguments.derate / (1.0 - arguments.derate) * inside
        extra = allowed.pop((key[0], figure), 0.0)
        low, high = -bound, bound
        if FIGURES[figure][1] > 0:
            high += extra
        else:
            low -= extra
        largest = max(largest, abs(difference))
        print(f"{key[0]:<16}{FIGURES[figure][0]:<26}{value:>9.3f}{found[1]:>9.3f}{difference:>16.3f}"
              f"{max(-low, high):>9.3f}")
        if not low <= difference <= high:
            failures.append(f"{key[0]} {figure}: model - design {difference:.3f} ns, "
                            f"outside {low:.3f} to {high:.3f}")
    print()
    for port, figure in allowed:
        failures.append(f"{port} {figure}: allowed, but not compared")
    for message in failures:
        print(f"views_arcs: FAIL {message}")
    if failures:
        sys.exit(1)
    print(f"views_arcs: {arguments.title}: {len(design)} figures compared, "
          f"largest difference {largest:.3f} ns")


if __name__ == "__main__":
    main()
