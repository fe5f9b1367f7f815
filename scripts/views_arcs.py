#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# views_arcs.py : port timing of the model against the full design
# -----------------------------------------------------------------------------

import argparse
import re
import sys

LINE = re.compile(r"^\s*(-?\d+\.\d+)?\s+(-?\d+\.\d+)\s+(?:[\^v]\s+)?(.*)$")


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
    """Times of one path: launch and capture edges, port time, uncertainty, slack."""
    edges = []
    port = uncertainty = slack = None
    for line in lines:
        match = LINE.match(line)
        if not match:
            continue
        delay, time, text = match.groups()
        time = float(time)
        if re.match(r"clock \S+ \((rise|fall) edge\)$", text):
            edges.append(time)
        elif re.search(r"\((in|out)\)$", text):
            port = time
        elif text == "clock uncertainty":
            uncertainty = float(delay)
        elif text.startswith("slack"):
            slack = time
    if len(edges) != 2 or port is None or slack is None:
        return None
    return {"launch": edges[0], "capture": edges[1], "port": port,
            "uncertainty": uncertainty or 0.0, "slack": slack}


def arc(key, lines):
    """The port's own figure: setup or hold constraint, or clock to output."""
    name, direction, delay = key
    times = figures(lines)
    if times is None:
        return None
    if direction == "input" and delay == "max":
        return "setup", (times["capture"] + times["uncertainty"] - times["port"]
                         - times["slack"])
    if direction == "input":
        return "hold", (times["port"] - times["slack"] - times["capture"]
                        - times["uncertainty"])
    kind = "clock to output, late" if delay == "max" else "clock to output, early"
    return kind, times["port"] - times["launch"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="report of the full design")
    parser.add_argument("--model", required=True, help="report of the model in its wrapper")
    parser.add_argument("--corner", required=True)
    arguments = parser.parse_args()

    design = reports(arguments.design)
    model = reports(arguments.model)
    if not design:
        fail(f"no port in {arguments.design}")
    if set(design) != set(model):
        fail("the two reports cover different ports")

    print(f"Port timing of the model against the full design at {arguments.corner}, in ns.")
    print("Uncertainty is left out of both, and the ports are timed from the clock edge at")
    print("the block's clock pin.")
    print()
    header = f"{'Port':<16}{'Figure':<26}{'Design':>9}{'Model':>9}{'Model - design':>16}"
    print(header)
    print("-" * len(header))
    largest = 0.0
    for key in design:
        expected = arc(key, design[key])
        found = arc(key, model[key])
        if expected is None or found is None:
            fail(f"{key[0]} {key[2]}: no complete path in the reports")
        difference = found[1] - expected[1]
        largest = max(largest, abs(difference))
        print(f"{key[0]:<16}{expected[0]:<26}{expected[1]:>9.3f}{found[1]:>9.3f}{difference:>16.3f}")
    print()
    print(f"views_arcs: {len(design)} figures compared, largest difference {largest:.3f} ns")


if __name__ == "__main__":
    main()
