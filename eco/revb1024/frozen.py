#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# frozen.py : the [frozen] table of revision B from the eco stage
# -----------------------------------------------------------------------------

import argparse
import sys

TITLE = "# Frozen start"
RULE = "# " + "-" * 77
PER_LINE = 6


def table(removed, flops, start):
    names = sorted(removed) + sorted(flops)
    lines = [
        RULE,
        TITLE,
        RULE,
        "# The removed cells are the dead gates of the old cones that the eco stage",
        "# swept, as it lists them in build/revb1024/flow/eco/removed_cells.txt, and the",
        "# added flip-flops are the new clock sinks of revision B's registers. The",
        "# names below are written in by eco/revb1024/frozen.py from those lists.",
        "[frozen]",
        f'start  = "{start}"',
        'keep   = ["placement", "ports", "pins", "pin_order", "outline", "clock_tree"]',
        'reason = "revision B is a functional ECO on the derivative\'s sized and routed layout: '
        'the old cones\' dead gates are removed and the held hashes and the second-search flag '
        'are new flip-flops on the reg_ctrl clock gate\'s leaves"',
        "except = [",
    ]
    for index in range(0, len(names), PER_LINE):
        lines.append("    " + ", ".join(f'"{name}"' for name in names[index:index + PER_LINE]) + ",")
    lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--removed", required=True, help="removed_cells.txt of the eco stage")
    parser.add_argument("--added", required=True, help="added_cells.txt of the eco stage")
    parser.add_argument("--start", required=True, help="the start DEF as the configuration names it")
    parser.add_argument("--toml", required=True)
    parser.add_argument("--write", action="store_true", help="write the table, else compare with it")
    arguments = parser.parse_args()

    # The lists hold the database's names, whose brackets are escaped.
    removed = [line.split()[0].replace("\\", "") for line in open(arguments.removed) if line.strip()]
    flops = [line.split()[0].replace("\\", "") for line in open(arguments.added)
             if line.strip() and line.split()[1].startswith("sg13g2_sdf")]
    if not removed and not flops:
        print("frozen: FAIL the eco stage lists no removed cell and no new flip-flop")
        return 1
    text = open(arguments.toml).read()
    if RULE + "\n" + TITLE + "\n" not in text:
        print(f"frozen: FAIL {arguments.toml} has no '{TITLE}' section")
        return 1
    head = text[:text.index(RULE + "\n" + TITLE + "\n")]
    wanted = head + table(removed, flops, arguments.start)
    if arguments.write:
        with open(arguments.toml, "w") as output:
            output.write(wanted)
        print(f"frozen: {len(removed)} removed cells and {len(flops)} new flip-flops written")
        return 0
    if wanted != text:
        print(f"frozen: FAIL the [frozen] table of {arguments.toml} is not that of the eco stage's lists "
              f"({len(removed)} removed cells, {len(flops)} new flip-flops)")
        return 1
    print(f"frozen: PASS {len(removed)} removed cells and {len(flops)} new flip-flops listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
