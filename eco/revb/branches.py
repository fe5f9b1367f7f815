#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# branches.py : scratch DEF of the new branches, other wiring held
# -----------------------------------------------------------------------------

import argparse
import re
import sys

import wiring


# -----------------------------------------------------------------------------
# Branches
# -----------------------------------------------------------------------------
def gap(first, second):
    return max(0, second[0] - first[2], first[0] - second[2]) + max(0, second[1] - first[3], first[1] - second[3])


def tap_square(pieces, focus, technology, widths):
    """Layer and square of a Metal2 or Metal3 wire of the pieces where it
    comes nearest to the focus, or None where they have none. The square's
    centre lies on the wire's centre line, between its end points, since the
    router ends the branch there, and a joint on a wire's end extension
    alone is no joint to the wiring check. The centre is also held on the
    manufacturing grid, or the router ends the branch a grid step beside the
    centre line."""
    best = None
    for piece in pieces:
        if piece.kind != "wire" or piece.layer not in ("Metal2", "Metal3"):
            continue
        [(layer, (xl, yl, xh, yh))] = piece.shapes(technology, widths)
        half = min(xh - xl, yh - yl) // 2
        if 2 * half < technology.width[layer]:
            continue
        (x1, y1, *_), (x2, y2, *_) = piece.points
        for box in focus:
            x = min(max((box[0] + box[2]) // 2, min(x1, x2)), max(x1, x2))
            y = min(max((box[1] + box[3]) // 2, min(y1, y2)), max(y1, y2))
            x, y = (round(value / technology.grid) * technology.grid for value in (x, y))
            if best is None or gap((x, y, x, y), box) < best[0]:
                best = (gap((x, y, x, y), box), layer, (x - half, y - half, x + half, y + half))
    return best and best[1:]


def terminals(net, pins, technology, widths):
    """One terminal for each part that a touched net's wiring and kept pins
    form: a square of its Metal2 or Metal3 metal nearest to the new and lost
    pins, or else its kept pin nearest to them."""
    kept = [pin for pin in pins if pin["status"] == "kept"]
    focus = [box for pin in pins if pin["status"] != "kept" for _, box in pin["shapes"]]
    shapes = [piece.shapes(technology, widths) for piece in net.pieces] + [pin["shapes"] for pin in kept]
    found = []
    for group in wiring.groups(range(len(shapes)), wiring.adjacency(shapes)):
        tap = tap_square([net.pieces[index] for index in group if index < len(net.pieces)], focus, technology, widths)
        if tap:
            found.append(("tap", tap))
            continue
        group_pins = [kept[index - len(net.pieces)] for index in group if index >= len(net.pieces)]
        nearest = min(group_pins, key=lambda pin: min(gap(box, other) for _, box in pin["shapes"] for other in focus))
        found.append(("pin", nearest))
    return found


# -----------------------------------------------------------------------------
# Held wiring
# -----------------------------------------------------------------------------
# Special wiring has no end extension and no patch form of its own, so each
# piece is written as the rectangle that it covers. A rectangle needs one
# even side, so an odd one is given as two that overlap.
def rect_wiring(layer, box):
    xl, yl, xh, yh = box
    if (xh - xl) % 2 and (yh - yl) % 2:
        return [f"+ ROUTED + RECT {layer} ( {xl} {yl} ) ( {xh - 1} {yh} )",
                f"+ ROUTED + RECT {layer} ( {xl + 1} {yl} ) ( {xh} {yh} )"]
    return [f"+ ROUTED + RECT {layer} ( {xl} {yl} ) ( {xh} {yh} )"]


def special_wiring(piece, technology, widths):
    if piece.kind == "via":
        x, y = piece.points[0]
        return [f"NEW {piece.layer} 0 ( {x} {y} ) {piece.name}"]
    [(layer, (xl, yl, xh, yh))] = piece.shapes(technology, widths)
    if piece.kind == "rect":
        return rect_wiring(layer, (xl, yl, xh, yh))
    horizontal = xh - xl >= yh - yl
    if (yl + yh if horizontal else xl + xh) % 2:
        raise ValueError(f"no special wire for '{piece.text()}'")
    if horizontal:
        return [f"NEW {layer} {yh - yl} ( {xl} {(yl + yh) // 2} ) ( {xh} {(yl + yh) // 2} )"]
    return [f"NEW {layer} {xh - xl} ( {(xl + xh) // 2} {yl} ) ( {(xl + xh) // 2} {yh} )"]


def net_statement(name, pins, use, paths):
    words = [f"- {name}"] + [f"( {instance} {pin} )" for instance, pin in pins] + ([use] if use else [])
    lines = ["    " + " ".join(words)]
    paths = sorted(paths, key=lambda path: path.startswith("+"))
    for index, path in enumerate(paths):
        if index == 0 and path.startswith("NEW"):
            path = "+ ROUTED" + path[3:]
        lines.append(f"      {path}")
    return "\n".join(lines) + " ;\n"


def split_held(pieces, pins, technology, widths):
    """Paths of a branch net's held wiring, and blockages in place of the
    pieces on its pins outside the branch. Those pins are left off the net,
    and the router would take the net's own wiring on them for shorts and
    too small areas. The pieces are those that touch the pins or join them
    on Metal1. Blockages stand for their shapes on Metal1, the pins' layers
    and cut layers, so that the net keeps no shape that touches a blockage
    on its own layer, and special rectangles for the rest."""
    shapes = [piece.shapes(technology, widths) for piece in pieces]
    pin_shapes = [shape for pin in pins for shape in pin["shapes"]]
    reach = list(pin_shapes)
    blocked = set()
    changed = True
    while changed:
        changed = False
        for index, piece_shapes in enumerate(shapes):
            if index not in blocked and any(layer == other and wiring.touches(box, other_box)
                                            for layer, box in piece_shapes for other, other_box in reach):
                blocked.add(index)
                reach += [(layer, box) for layer, box in piece_shapes if layer == "Metal1"]
                changed = True

    paths = []
    blockages = []
    pin_layers = {layer for layer, _ in pin_shapes} | {"Metal1"}
    for index, piece in enumerate(pieces):
        if index not in blocked:
            paths += special_wiring(piece, technology, widths)
            continue
        for layer, box in shapes[index]:
            if layer in pin_layers or technology.kind[layer] == "CUT":
                blockages.append(f"    - LAYER {layer} RECT ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} ) ;\n")
            else:
                paths += rect_wiring(layer, box)
    return paths, blockages


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--branches", required=True, help="branch list for the route and splice stages")
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    technology = wiring.Technology(arguments.lef, wiring.units_of(text))
    technology.read_def_vias(text)
    rules = wiring.read_rules(text)
    touched = wiring.read_touched(arguments.touched)
    start, end, statements = wiring.nets_section(text)

    # nets
    branches = {}
    taps = {}
    held = []
    regular = []
    blockages = []
    for statement in statements:
        net = wiring.Net(statement, technology)
        widths = rules.get(net.rule(), {})
        use = " ".join(item for item in net.properties if item.startswith("+ USE"))
        pins = touched[net.name]["pins"] if net.name in touched else []
        kept = [pin for pin in pins if pin["status"] == "kept"]

        added = [(pin["instance"], pin["pin"]) for pin in pins if pin["status"] == "added"]
        parts = terminals(net, pins, technology, widths) if added or kept else []
        if len(added) + len(parts) < 2:
            paths = [path for piece in net.pieces for path in special_wiring(piece, technology, widths)]
            held.append(net_statement(net.name, net.pins, use, paths))
            continue

        # A part of the held wiring is joined through a block pin of the
        # scratch DEF alone, because its own pins rarely have room for a
        # second via beside the one that they carry.
        branch = added
        for kind, terminal in parts:
            if kind == "pin":
                branch.append((terminal["instance"], terminal["pin"]))
                continue
            layer, (xl, yl, xh, yh) = terminal
            name = f"revb_tap_{len(taps) + 1}"
            half = (xh - xl) // 2
            taps[("PIN", name)] = (f"    - {name} + NET {net.name} + DIRECTION INOUT + USE SIGNAL\n"
                                   f"      + LAYER {layer} ( {-half} {-half} ) ( {half} {half} )\n"
                                   f"      + FIXED ( {xl + half} {yl + half} ) N ;\n")
            branch.append(("PIN", name))
        branches[net.name] = branch

        # The held wiring keeps the net's name, so that the router takes it
        # as the branch's own, but none of its pins.
        outside = [pin for pin in kept if (pin["instance"], pin["pin"]) not in branch]
        paths, net_blockages = split_held(net.pieces, outside, technology, widths)
        held.append(net_statement(net.name, [], use, paths))
        blockages += net_blockages
        regular.append(net_statement(net.name, branch, use, []))
    missing = {name for name, net in touched.items() if any(pin["status"] == "added" for pin in net["pins"])}
    missing -= {wiring.statement_name(statement) for statement in statements}
    if missing:
        raise ValueError(f"no net {sorted(missing)[0]} in {arguments.def_file}")

    # scratch DEF
    ports = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS\n", text, re.M | re.S)
    blocked = re.search(r"^BLOCKAGES (\d+) ;\n(.*?)^END BLOCKAGES\n", text, re.M | re.S)
    special = re.search(r"^SPECIALNETS (\d+) ;\n(.*?)^END SPECIALNETS\n", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;\n", text, re.M)
    if not (ports and blocked and special and nets) or not \
            ports.end() <= blocked.start() < blocked.end() <= special.start() < special.end() <= nets.start():
        raise ValueError("no PINS, BLOCKAGES, SPECIALNETS and NETS sections in that order")
    with open(arguments.out, "w") as out:
        out.write(text[:ports.start()])
        out.write(f"PINS {int(ports.group(1)) + len(taps)} ;\n{ports.group(2)}")
        out.write("".join(taps.values()) + "END PINS\n")
        out.write(text[ports.end():blocked.start()])
        out.write(f"BLOCKAGES {int(blocked.group(1)) + len(blockages)} ;\n{blocked.group(2)}")
        out.write("".join(blockages) + "END BLOCKAGES\n")
        out.write(text[blocked.end():special.start()])
        out.write(f"SPECIALNETS {int(special.group(1)) + len(held)} ;\n{special.group(2)}")
        out.write("".join(held) + "END SPECIALNETS\n")
        out.write(text[special.end():nets.start()])
        out.write(f"NETS {len(regular)} ;\n" + "".join(regular))
        out.write(text[end:])
    with open(arguments.branches, "w") as out:
        for name, pins in branches.items():
            out.write(f"net {name}\n")
            for instance, pin in pins:
                out.write(f"tap {pin}\n" if (instance, pin) in taps else f"pin {instance} {pin}\n")
    print(f"branches: {len(branches)} branches with {sum(map(len, branches.values()))} pins and {len(taps)} taps, "
          f"{len(held)} nets held as special wiring, {len(blockages)} blockages")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        sys.exit(f"branches: {error}")
