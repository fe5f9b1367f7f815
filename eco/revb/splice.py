#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# splice.py : routed branches merged into the cut DEF
# -----------------------------------------------------------------------------

import argparse
import sys

import wiring


def clip(piece, old):
    """A branch wire less the part that runs along an old wire of its layer,
    on the old wire's centre line: None where nothing is left, the piece as
    it is where the two do not share a centre line."""
    if piece.kind != "wire" or old.kind != "wire" or piece.layer != old.layer:
        return piece
    (x1, y1, *_), (x2, y2, *_) = piece.points
    (xa, ya, *_), (xb, yb, *_) = old.points
    if y1 == y2 == ya == yb and x1 != x2 and xa != xb:
        axis = 0
    elif x1 == x2 == xa == xb and y1 != y2 and ya != yb:
        axis = 1
    else:
        return piece
    low, high = sorted((piece.points[0][axis], piece.points[1][axis]))
    old_low, old_high = sorted((old.points[0][axis], old.points[1][axis]))
    if old_low <= low and high <= old_high:
        return None
    if old_low <= low < old_high < high:
        low = old_high
    elif low < old_low < high <= old_high:
        high = old_low
    else:
        return piece
    ends = sorted(piece.points, key=lambda point: point[axis])
    start = list(ends[0][:2]) if ends[0][axis] == low else [low if axis == 0 else x1, low if axis == 1 else y1]
    end = list(ends[1][:2]) if ends[1][axis] == high else [high if axis == 0 else x1, high if axis == 1 else y1]
    return wiring.Piece("wire", piece.layer, [tuple(start), tuple(end)], piece.taper)


def clipped(piece, old_pieces):
    for old in old_pieces:
        piece = clip(piece, old)
        if piece is None:
            return None
    return piece


def read_branches(path):
    """Pins of each branch, with the block pins that stand for its held
    wiring in the scratch DEF alone."""
    branches = {}
    with open(path) as listing:
        for number, line in enumerate(listing, start=1):
            words = line.split()
            if words[:1] == ["net"] and len(words) == 2:
                branch = branches.setdefault(words[1], {"pins": [], "taps": []})
            elif words[:1] == ["pin"] and len(words) == 3:
                branch["pins"].append(tuple(words[1:]))
            elif words[:1] == ["tap"] and len(words) == 2:
                branch["taps"].append(("PIN", words[1]))
            elif words:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
    return branches


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="cut DEF")
    parser.add_argument("--routed", required=True, help="routed scratch DEF")
    parser.add_argument("--branches", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    routed = open(arguments.routed).read()
    technology = wiring.Technology(arguments.lef, wiring.units_of(text))
    technology.read_def_vias(text)
    rules = wiring.read_rules(text)
    branches = read_branches(arguments.branches)
    touched = wiring.read_touched(arguments.touched)

    # -------------------------------------------------------------------------
    # Routed branches
    # -------------------------------------------------------------------------
    # Each branch must come back with exactly its pins, on the five layers of
    # the change, with the LEF's vias.
    added = {}
    for statement in wiring.nets_section(routed)[2]:
        net = wiring.Net(statement, technology)
        if net.name not in branches:
            raise ValueError(f"routed net {net.name} is no branch")
        expected = branches[net.name]["pins"] + branches[net.name]["taps"]
        if sorted(net.pins) != sorted(expected):
            raise ValueError(f"{net.name}: routed with pins {net.pins}, the branch has {expected}")
        shapes = [piece.shapes(technology, {}) for piece in net.pieces]
        layers = {layer for piece in shapes for layer, _ in piece}
        if not layers <= wiring.CHANGE_LAYERS:
            raise ValueError(f"{net.name}: branch on {', '.join(sorted(layers - wiring.CHANGE_LAYERS))}")
        added[net.name] = net.pieces
    if set(added) != set(branches):
        raise ValueError(f"branch {sorted(set(branches) - set(added))[0]} is not routed")

    # -------------------------------------------------------------------------
    # Splice
    # -------------------------------------------------------------------------
    start, end, statements = wiring.nets_section(text)
    report = []
    for position, statement in enumerate(statements):
        name = wiring.statement_name(statement)
        if name not in added:
            continue
        net = wiring.Net(statement, technology)
        missing = set(branches[name]["pins"]) - set(net.pins)
        if missing:
            raise ValueError(f"{name}: the cut DEF has no pin {' '.join(sorted(missing)[0])}")
        # A branch that starts on the held wiring between two tracks can
        # begin with a short wire along that wiring to its first via. That
        # part adds no metal, and the wiring check counts it as an overlap,
        # so it is left out.
        added[name] = [piece for piece in (clipped(piece, net.pieces) for piece in added[name]) if piece]
        # The branches were routed with the default widths.
        if net.rule():
            for piece in added[name]:
                piece.taper = ["TAPER"]
        # The whole net must now be in one piece with every pin that it has.
        pins = [pin["shapes"] for pin in touched[name]["pins"] if pin["status"] != "removed"]
        shapes = [piece.shapes(technology, rules.get(net.rule(), {})) for piece in net.pieces + added[name]]
        if wiring.components(range(len(shapes) + len(pins)), wiring.adjacency(shapes + pins)) != 1:
            raise ValueError(f"{name}: the net is not in one piece with its pins after the splice")
        indent = statement[:len(statement) - len(statement.lstrip())]
        statements[position] = indent + net.text(net.pieces + added[name])

        counts = {}
        for piece in added.pop(name):
            key = piece.name if piece.kind == "via" else f"{piece.layer} {piece.kind}"
            counts[key] = counts.get(key, 0) + 1
        report.append(f"net {name}: " + ", ".join(f"{count} {key}" for key, count in sorted(counts.items())))
    if added:
        raise ValueError(f"no net {sorted(added)[0]} in {arguments.def_file}")

    with open(arguments.out, "w") as out:
        out.write(text[:start] + wiring.nets_body(statements) + text[end:])
    with open(arguments.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print(f"splice: {len(branches)} branches merged")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        sys.exit(f"splice: {error}")
