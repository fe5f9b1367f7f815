# -----------------------------------------------------------------------------
# wiring.py : DEF net wiring and LEF via shapes
# -----------------------------------------------------------------------------

import itertools
import re

TOKEN = re.compile(r"[()]|[^\s()]+")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
BLOCKS = ("LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "SITE", "MACRO")
CHANGE_LAYERS = {"Metal1", "Via1", "Metal2", "Via2", "Metal3"}


# -----------------------------------------------------------------------------
# Technology
# -----------------------------------------------------------------------------
class Technology:
    """Routing layer widths and the shapes of the LEF's fixed vias, in DEF
    units. Vias that a DEF generates are known by their layers only."""

    def __init__(self, lef_path, units):
        self.order = []
        self.kind = {}
        self.width = {}
        self.vias = {}
        self.via_layers = {}
        self.grid = 1
        block = None
        via_layer = None
        with open(lef_path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words or words[0].startswith("#"):
                    continue
                keyword = words[0].upper()
                if block is None:
                    if keyword == "MANUFACTURINGGRID":
                        self.grid = round(float(words[1]) * units)
                    elif keyword in BLOCKS and len(words) >= 2:
                        block = (keyword, words[1])
                        if keyword == "LAYER":
                            self.order.append(words[1])
                        elif keyword == "VIA":
                            self.vias[words[1]] = []
                    elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                        block = (keyword, keyword)
                    continue
                if keyword == "END" and words[1:2] == [block[1]]:
                    block = None
                elif block[0] == "LAYER" and keyword == "TYPE":
                    self.kind[block[1]] = words[1]
                elif block[0] == "LAYER" and keyword == "WIDTH" and len(words) == 2:
                    self.width.setdefault(block[1], round(float(words[1]) * units))
                elif block[0] == "VIA" and keyword == "LAYER":
                    via_layer = words[1]
                elif block[0] == "VIA" and keyword == "RECT":
                    box = [round(float(value) * units) for value in words[1:5]]
                    self.vias[block[1]].append((via_layer, tuple(box)))
        for name, shapes in self.vias.items():
            self.via_layers[name] = sorted({layer for layer, _ in shapes}, key=self.level)

    def level(self, layer):
        return self.order.index(layer)

    def read_def_vias(self, text):
        """Layers of the vias that the DEF's own VIAS section defines."""
        section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
        for entry in (section.group(1).split(";") if section else []):
            name = re.match(r"\s*-\s+(\S+)", entry)
            layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)
            if name and layers:
                self.via_layers[name.group(1)] = list(layers.groups())

    def other_metal(self, via, layer):
        """The metal layer that a path continues on after a via."""
        if via not in self.via_layers:
            raise ValueError(f"no definition of via {via}")
        layers = self.via_layers[via]
        if layer not in (layers[0], layers[-1]):
            raise ValueError(f"via {via} does not touch {layer}")
        return layers[-1] if layer == layers[0] else layers[0]


def read_rules(text):
    """Widths by layer of each non-default rule of the DEF."""
    rules = {}
    section = re.search(r"^NONDEFAULTRULES \d+ ;(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if name:
            rules[name.group(1)] = {layer: int(width) for layer, width in
                                    re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", entry)}
    return rules


def units_of(text):
    return int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))


# -----------------------------------------------------------------------------
# Pieces of wiring
# -----------------------------------------------------------------------------
class Piece:
    """One segment, via or patch of a regular net's wiring."""

    def __init__(self, kind, layer, points, taper, name=None, offsets=None):
        self.kind = kind
        self.layer = layer
        self.points = points
        self.taper = taper
        self.name = name
        self.offsets = offsets

    def text(self):
        prefix = " ".join([self.layer] + self.taper)
        x, y = self.points[0][:2]
        if self.kind == "via":
            return f"{prefix} ( {x} {y} ) {self.name}"
        if self.kind == "rect":
            return f"{prefix} ( {x} {y} ) RECT ( {' '.join(str(value) for value in self.offsets)} )"
        points = []
        for index, point in enumerate(self.points):
            coordinates = [str(value) for value in point[:2]]
            if index > 0:
                coordinates = ["*" if point[axis] == self.points[0][axis] else coordinates[axis] for axis in (0, 1)]
            points.append("( " + " ".join(coordinates + [str(value) for value in point[2:]]) + " )")
        return f"{prefix} {' '.join(points)}"

    def shapes(self, technology, widths):
        """Rectangles by layer; a wire extends half its width past its ends
        unless its point gives the extension."""
        x, y = self.points[0][:2]
        if self.kind == "via":
            if not technology.vias.get(self.name):
                raise ValueError(f"no LEF shapes for via {self.name}")
            return [(layer, (x + box[0], y + box[1], x + box[2], y + box[3]))
                    for layer, box in technology.vias[self.name]]
        if self.kind == "rect":
            return [(self.layer, (x + self.offsets[0], y + self.offsets[1], x + self.offsets[2], y + self.offsets[3]))]
        width = technology.width[self.layer] if self.taper else widths.get(self.layer, technology.width[self.layer])
        (x1, y1, *extension1), (x2, y2, *extension2) = self.points
        if x1 != x2 and y1 != y2:
            raise ValueError(f"diagonal wire {self.text()}")
        start = extension1[0] if extension1 else width // 2
        end = extension2[0] if extension2 else width // 2
        if (x1, y1) > (x2, y2):
            start, end = end, start
        xl, xh, yl, yh = min(x1, x2), max(x1, x2), min(y1, y2), max(y1, y2)
        if y1 == y2 and x1 != x2:
            return [(self.layer, (xl - start, yl - width // 2, xh + end, yh + width // 2))]
        if x1 == x2 and y1 != y2:
            return [(self.layer, (xl - width // 2, yl - start, xh + width // 2, yh + end))]
        half = max(width // 2, start, end)
        return [(self.layer, (x1 - half, y1 - half, x1 + half, y1 + half))]


def parse_wiring(tokens, technology):
    """Pieces of the path elements in tokens (after ROUTED, up to the next
    '+' or the end), each element opened by a layer name."""
    pieces = []
    elements = [[]]
    for token in tokens:
        if token == "NEW":
            elements.append([])
        else:
            elements[-1].append(token)
    for element in elements:
        layer = element[0]
        taper = []
        index = 1
        if element[index:index + 1] == ["TAPER"]:
            taper, index = ["TAPER"], index + 1
        elif element[index:index + 1] == ["TAPERRULE"]:
            taper, index = element[index:index + 2], index + 2
        last = None
        while index < len(element):
            token = element[index]
            if token == "(":
                close = element.index(")", index)
                values = element[index + 1:close]
                point = [int(last[axis]) if value == "*" else int(value) for axis, value in enumerate(values[:2])]
                point += [int(value) for value in values[2:]]
                if last is not None:
                    pieces.append(Piece("wire", layer, [tuple(last), tuple(point)], taper))
                last = point
                index = close + 1
            elif token == "RECT":
                close = element.index(")", index)
                offsets = tuple(int(value) for value in element[index + 2:close])
                pieces.append(Piece("rect", layer, [tuple(last)], taper, offsets=offsets))
                index = close + 1
            elif token in ("MASK", "VIRTUAL", "STYLE") or last is None:
                raise ValueError(f"unsupported wiring '{' '.join(element)}'")
            else:
                pieces.append(Piece("via", layer, [tuple(last[:2])], taper, name=token))
                layer = technology.other_metal(token, layer)
                index += 1
    return pieces


class Net:
    """A statement of the NETS section: name, pins, other properties and
    the wiring as pieces."""

    def __init__(self, statement, technology):
        tokens = TOKEN.findall(statement)
        if tokens[:1] != ["-"] or len(tokens) < 2:
            raise ValueError(f"cannot read net '{statement.strip()[:60]}'")
        self.name = tokens[1]
        self.pins = []
        self.properties = []
        self.pieces = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            close = tokens.index(")", index)
            self.pins.append(tuple(tokens[index + 1:index + 3]))
            index = close + 1
        while index < len(tokens):
            if tokens[index] != "+":
                raise ValueError(f"net {self.name}: cannot read '{' '.join(tokens[index:index + 6])}'")
            end = index + 1
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            if tokens[index + 1] in WIRING:
                if tokens[index + 1] != "ROUTED":
                    raise ValueError(f"net {self.name}: {tokens[index + 1]} wiring is not handled")
                self.pieces += parse_wiring(tokens[index + 2:end], technology)
            else:
                self.properties.append(" ".join(tokens[index:end]))
            index = end

    def rule(self):
        for words in (item.split() for item in self.properties):
            if words[1] == "NONDEFAULTRULE":
                return words[2]
        return None

    def text(self, pieces=None):
        """The statement as a DEF writes it, without the indent of its first
        line and the closing ';'."""
        pieces = self.pieces if pieces is None else pieces
        words = [f"- {self.name}"] + [f"( {instance} {pin} )" for instance, pin in self.pins] + self.properties
        lines = [" ".join(words)]
        for index, piece in enumerate(pieces):
            lines.append(f"      {'+ ROUTED' if index == 0 else 'NEW'} {piece.text()}")
        return "\n".join(lines) + " "


# -----------------------------------------------------------------------------
# Sections
# -----------------------------------------------------------------------------
def nets_section(text):
    """Span of the NETS section's body and its statements, each without
    its ';' and with the line break ahead of it."""
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
    if not match:
        raise ValueError("no NETS section")
    statements = match.group(2).split(";")
    if statements[-1] != "\n":
        raise ValueError("NETS ends without ';'")
    statements = statements[:-1]
    if len(statements) != int(match.group(1)):
        raise ValueError(f"NETS declares {match.group(1)} nets, {len(statements)} read")
    return match.start(2), match.end(2), statements


def nets_body(statements):
    """Inverse of nets_section for the body."""
    return "".join(statement + ";" for statement in statements) + "\n"


def statement_name(statement):
    return statement.split(None, 2)[1]


def read_touched(path):
    """Touched nets of the apply stage: for each net its status and its
    pins (kept, added, removed), each with its shapes."""
    nets = {}
    pin = None
    with open(path) as listing:
        for number, line in enumerate(listing, start=1):
            words = line.split()
            if not words:
                continue
            if words[0] == "net" and len(words) == 3:
                net = nets.setdefault(words[2], {"status": words[1], "pins": []})
            elif words[0] == "pin" and len(words) == 4:
                pin = {"status": words[1], "instance": words[2], "pin": words[3], "shapes": []}
                net["pins"].append(pin)
            elif words[0] == "shape" and len(words) == 6:
                pin["shapes"].append((words[1], tuple(int(value) for value in words[2:])))
            else:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
    return nets


# -----------------------------------------------------------------------------
# Connectivity
# -----------------------------------------------------------------------------
def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def adjacency(shapes):
    """Nodes that touch on a shared layer, from each node's shapes."""
    neighbours = [set() for _ in shapes]
    for first, second in itertools.combinations(range(len(shapes)), 2):
        if any(layer == other and touches(box, other_box)
               for layer, box in shapes[first] for other, other_box in shapes[second]):
            neighbours[first].add(second)
            neighbours[second].add(first)
    return neighbours


def groups(nodes, neighbours):
    """Connected groups among the nodes."""
    left = set(nodes)
    found = []
    while left:
        stack = [left.pop()]
        found.append(set(stack))
        while stack:
            for other in neighbours[stack.pop()] & left:
                left.discard(other)
                found[-1].add(other)
                stack.append(other)
    return found


def components(nodes, neighbours):
    return len(groups(nodes, neighbours))
