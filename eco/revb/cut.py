#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cut.py : old nets' wiring trimmed back from their lost pins
# -----------------------------------------------------------------------------

import argparse
import itertools
import sys

import wiring

# Most kept pins of a net that is routed again whole
WHOLE_NET_PINS = 4


# -----------------------------------------------------------------------------
# Cut of one net
# -----------------------------------------------------------------------------
def covered(index, held, shapes, removed, count):
    """A piece next to a held one (Via3 and up) may only go where its shapes
    on their shared layers lie inside another remaining piece, so that the
    held piece keeps the metal area that it had."""
    layers = {layer for node in held for layer, _ in shapes[node]}
    others = [shape for node in range(count) if node != index and node not in removed for shape in shapes[node]]
    return all(any(layer == other and inside(box, other_box) for other, other_box in others)
               for layer, box in shapes[index] if layer in layers)


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def prune(removed, neighbours, lost_nodes, held, patches, shapes, count):
    """Pieces are pruned leaf by leaf: a piece goes when it touches a lost
    pin or a removed piece, and what else it touches still touches each
    other without it."""
    changed = True
    while changed:
        changed = False
        for index in range(count):
            if index in removed or index in held or index in patches:
                continue
            touching = neighbours[index]
            if not touching & (removed | lost_nodes):
                continue
            rest = touching - removed - lost_nodes - patches
            if not all(second in neighbours[first] for first, second in itertools.combinations(rest, 2)):
                continue
            if touching & held and not covered(index, touching & held, shapes, removed, count):
                continue
            removed.add(index)
            changed = True


def cut_net(net, pins, technology, widths):
    """Indices of the pieces to remove, and the number of parts that the
    net's remaining wiring and pins form. Pieces with a shape on Via3 or
    above are held."""
    pieces = net.pieces
    kept = [pin for pin in pins if pin["status"] == "kept"]
    lost = [pin for pin in pins if pin["status"] == "removed"]
    shapes = [piece.shapes(technology, widths) for piece in pieces] + [pin["shapes"] for pin in kept + lost]
    neighbours = wiring.adjacency(shapes)
    kept_nodes = set(range(len(pieces), len(pieces) + len(kept)))
    lost_nodes = set(range(len(pieces) + len(kept), len(shapes)))
    if pieces and wiring.components(range(len(shapes)), neighbours) != 1:
        raise ValueError(f"{net.name}: the wiring of revision A is not read as one piece")

    patches = {index for index, piece in enumerate(pieces) if piece.kind == "rect"}
    held = {index for index, piece in enumerate(pieces)
            if not {layer for layer, _ in shapes[index]} <= wiring.CHANGE_LAYERS}
    removed = set()

    # A small net whose wiring lies on Metal1 to Metal3 alone is taken out
    # whole and routed again from its kept pins, since trimming it can leave
    # a stub under the minimum width beside a pin, which the branch router
    # holds and cannot mend (seen on the tie-low net of a spare clock gate).
    # A cluster's tie nets, with some 30 pins, are trimmed: routed whole,
    # their branches crowd the cluster's own.
    if lost_nodes and not held and len(kept) <= WHOLE_NET_PINS:
        removed = set(range(len(pieces)))
        return removed, wiring.components(sorted(kept_nodes), neighbours)

    prune(removed, neighbours, lost_nodes, held, patches, shapes, len(pieces))

    # Wiring that still touches a lost pin, or covers it on Metal2 where the
    # pin's new via must land, goes too, although the net needs it. The
    # parts that this leaves are joined again by the branch stage.
    lost_boxes = [box for node in lost_nodes for _, box in shapes[node]]
    blocking = {index for index in range(len(pieces)) if index not in removed | patches and (
        neighbours[index] & lost_nodes or any(layer == "Metal2" and wiring.touches(box, pin_box)
                                              for layer, box in shapes[index] for pin_box in lost_boxes))}
    for index in blocking & held:
        raise ValueError(f"{net.name}: '{pieces[index].text()}' on a held layer touches a lost pin")
    removed |= blocking
    prune(removed, neighbours, lost_nodes, held, patches, shapes, len(pieces))

    # Patches only serve the pieces that they overlap, so they follow them,
    # and one that touches a lost pin goes in any case.
    for index in patches - held:
        touching = neighbours[index] - patches
        served = touching - kept_nodes - lost_nodes
        if touching & lost_nodes or (touching & removed and served <= removed):
            removed.add(index)

    # A via that lost a neighbour and whose metal on one of its layers now
    # meets no wire, patch or pin there, only other vias, would leave that
    # metal under the minimum area: it goes, and the part that it served is
    # joined again by a branch.
    lonely = lonely_vias(pieces, shapes, neighbours, removed, held, kept_nodes)
    while lonely:
        removed |= lonely
        prune(removed, neighbours, lost_nodes, held, patches, shapes, len(pieces))
        lonely = lonely_vias(pieces, shapes, neighbours, removed, held, kept_nodes)

    left = [index for index in range(len(pieces)) if index not in removed]
    return removed, wiring.components(left + sorted(kept_nodes), neighbours)


def lonely_vias(pieces, shapes, neighbours, removed, held, kept_nodes):
    """Vias off the held layers next to a removed piece with a metal shape
    that touches no remaining wire or patch and no kept pin on its layer."""
    staying = [index for index in range(len(pieces)) if index not in removed and pieces[index].kind != "via"]
    staying += sorted(kept_nodes)
    found = set()
    for index, piece in enumerate(pieces):
        if piece.kind != "via" or index in removed or index in held or not neighbours[index] & removed:
            continue
        for layer, box in shapes[index]:
            if not layer.startswith("Metal"):
                continue
            if not any(other == layer and wiring.touches(box, other_box)
                       for node in staying for other, other_box in shapes[node]):
                found.add(index)
                break
    return found


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    technology = wiring.Technology(arguments.lef, wiring.units_of(text))
    technology.read_def_vias(text)
    rules = wiring.read_rules(text)
    touched = wiring.read_touched(arguments.touched)
    start, end, statements = wiring.nets_section(text)

    trimmed = {name for name, net in touched.items() if any(pin["status"] == "removed" for pin in net["pins"])}
    left = set(trimmed)
    report = []
    total = 0
    for position, statement in enumerate(statements):
        name = wiring.statement_name(statement)
        if name not in left:
            continue
        left.discard(name)
        net = wiring.Net(statement, technology)
        widths = rules.get(net.rule(), {})
        removed, parts = cut_net(net, touched[name]["pins"], technology, widths)
        kept = [piece for index, piece in enumerate(net.pieces) if index not in removed]
        indent = statement[:len(statement) - len(statement.lstrip())]
        statements[position] = indent + net.text(kept)
        total += len(removed)

        report.append(f"net {name}: {len(removed)} of {len(net.pieces)} pieces removed, {parts} parts left")
        for pin in touched[name]["pins"]:
            if pin["status"] == "removed":
                report.append(f"  lost pin  {pin['instance']} {pin['pin']}")
        for index in sorted(removed):
            report.append(f"  removed   {net.pieces[index].text()}")
    if left:
        raise ValueError(f"no net {sorted(left)[0]} in {arguments.def_file}")

    with open(arguments.out, "w") as out:
        out.write(text[:start] + wiring.nets_body(statements) + text[end:])
    with open(arguments.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print(f"cut: {total} pieces removed from {len(trimmed)} nets")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        sys.exit(f"cut: {error}")
