#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# kit_update.py : late kit update applied to a copy of the kit
# -----------------------------------------------------------------------------

import argparse
import math
import os
import re
import sys

CAP_SCALE = 1.10
SCALED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
RELATIVE_TOLERANCE = 1e-6


class KitError(Exception):
    pass


# -----------------------------------------------------------------------------
# Liberty reader
# -----------------------------------------------------------------------------
LIBERTY_TOKEN = re.compile(r'(?P<space>\s+|\\\n|\\(?=\s))|(?P<comment>/\*.*?\*/)|(?P<string>"(?:[^"\\\n]|\\.)*")'
                           r'|(?P<mark>[(){}:;,])|(?P<word>[^\s(){}:;,"\\]+)|(?P<bad>.)', re.S)


class Group:
    def __init__(self, kind, arguments, offset):
        self.kind = kind
        self.arguments = arguments
        self.offset = offset
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.arguments[0] if self.arguments else ""


def unquote(text):
    return text[1:-1] if len(text) >= 2 and text[0] == '"' and text[-1] == '"' else text


class LibertyReader:
    def __init__(self, path):
        self.path = path
        with open(path) as stream:
            self.text = stream.read()
        self.tokens = []
        for match in LIBERTY_TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind == "bad":
                self.fail(match.start(), f"cannot read '{match.group()}'")
            if kind in ("word", "string", "mark"):
                self.tokens.append((kind, match.group(), match.start()))
        self.position = 0

    def fail(self, offset, message):
        line = self.text.count("\n", 0, offset) + 1
        raise KitError(f"{self.path}:{line}: {message}")

    def take(self):
        if self.position >= len(self.tokens):
            self.fail(len(self.text), "unexpected end of file")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def expect(self, text):
        token = self.take()
        if token[1] != text:
            self.fail(token[2], f"expected '{text}', found '{token[1]}'")
        return token

    def read(self):
        kind, text, offset = self.take()
        if text != "library":
            self.fail(offset, "the file does not start with a library group")
        library = self.statement(text, offset)
        if not isinstance(library, Group) or self.position != len(self.tokens):
            self.fail(offset, "the library is not one group")
        return library

    # One statement: name : value ; or name ( arguments ) ; or a group
    def statement(self, name, offset):
        kind, text, where = self.take()
        if text == ":":
            values = []
            while True:
                kind, text, where = self.take()
                if text == ";":
                    break
                if text in ("{", "}", "("):
                    self.fail(where, f"attribute {name} has no ';'")
                values.append(text)
            if not values:
                self.fail(where, f"attribute {name} has no value")
            return (name, unquote(" ".join(values)))
        if text != "(":
            self.fail(where, f"expected ':' or '(' after {name}")
        arguments = []
        while True:
            kind, text, where = self.take()
            if text == ")":
                break
            if text != ",":
                arguments.append(unquote(text))
        kind, text, where = self.take()
        if text == ";":
            return (name, arguments)
        if text != "{":
            self.fail(where, f"{name} ( ) is followed by '{text}'")
        group = Group(name, arguments, where)
        while True:
            kind, text, where = self.take()
            if text == "}":
                return group
            if kind != "word":
                self.fail(where, f"unexpected '{text}' in {name} ({', '.join(arguments)})")
            item = self.statement(text, where)
            if isinstance(item, Group):
                group.groups.append(item)
            elif isinstance(item[1], list):
                group.complex[item[0]] = item[1]
            else:
                group.attributes[item[0]] = item[1]


# -----------------------------------------------------------------------------
# Liberty functions
# -----------------------------------------------------------------------------
# Precedence as OpenSTA reads it: OR, then AND, then XOR, then NOT.
FUNCTION_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][A-Za-z0-9_\[\]\.]*)|(?P<constant>[01])|(?P<mark>[!'*&|+^()]))")


class FunctionParser:
    def __init__(self, text, where):
        self.where = where
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = FUNCTION_TOKEN.match(text, position)
            if not match or match.end() == position:
                raise KitError(f"{where}: cannot read function '{text}'")
            self.tokens.append(match.group(match.lastgroup))
            position = match.end()
        self.position = 0
        self.names = set()

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        if token is None:
            raise KitError(f"{self.where}: function ends early")
        self.position += 1
        return token

    def parse(self):
        tree = self.parse_or()
        if self.peek() is not None:
            raise KitError(f"{self.where}: unexpected '{self.peek()}' in function")
        return tree

    def parse_or(self):
        tree = self.parse_and()
        while self.peek() in ("|", "+"):
            self.take()
            tree = ("or", tree, self.parse_and())
        return tree

    # Juxtaposed terms are an AND as well.
    def parse_and(self):
        tree = self.parse_xor()
        while self.peek() is not None and self.peek() not in ("|", "+", ")", "'", "^"):
            if self.peek() in ("*", "&"):
                self.take()
            tree = ("and", tree, self.parse_xor())
        return tree

    def parse_xor(self):
        tree = self.parse_not()
        while self.peek() == "^":
            self.take()
            tree = ("xor", tree, self.parse_not())
        return tree

    def parse_not(self):
        token = self.take()
        if token == "!":
            tree = ("not", self.parse_not())
        elif token == "(":
            tree = self.parse_or()
            if self.take() != ")":
                raise KitError(f"{self.where}: unbalanced parentheses in function")
        elif token in ("0", "1"):
            tree = ("constant", token == "1")
        elif re.match(r"[A-Za-z_]", token):
            self.names.add(token)
            tree = ("name", token)
        else:
            raise KitError(f"{self.where}: unexpected '{token}' in function")
        while self.peek() == "'":
            self.take()
            tree = ("not", tree)
        return tree


def evaluate(tree, values):
    operator = tree[0]
    if operator == "name":
        return values[tree[1]]
    if operator == "constant":
        return tree[1]
    if operator == "not":
        return not evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if operator == "and":
        return left and right
    if operator == "or":
        return left or right
    return left != right


def truth_table(tree, inputs):
    rows = []
    for index in range(2 ** len(inputs)):
        values = {name: bool(index >> bit & 1) for bit, name in enumerate(inputs)}
        rows.append(int(evaluate(tree, values)))
    return tuple(rows)


# -----------------------------------------------------------------------------
# Cells of the kit
# -----------------------------------------------------------------------------
def numbers(text, where):
    try:
        return [float(value) for value in text.replace("\\", " ").split(",") if value.strip()]
    except ValueError:
        raise KitError(f"{where}: cannot read the numbers '{text}'")


class Cell:
    def __init__(self, group, templates, library_path):
        self.name = group.name()
        self.group = group
        self.where = f"{library_path}: cell {self.name}"
        self.footprint = group.attributes.get("cell_footprint", "")
        self.dont_use = group.attributes.get("dont_use", "false")
        pins = group.children("pin")
        self.inputs = sorted(pin.name() for pin in pins if pin.attributes.get("direction") == "input")
        self.outputs = [pin for pin in pins if pin.attributes.get("direction") == "output"]
        self.inouts = [pin for pin in pins if pin.attributes.get("direction") == "inout"]
        self.sequential = any(group.children(kind) for kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank"))
        self.clock_gate = "clock_gating_integrated_cell" in group.attributes
        self.function = None
        self.table = None
        if len(self.outputs) == 1 and "function" in self.outputs[0].attributes:
            self.function = self.outputs[0].attributes["function"]
            parser = FunctionParser(self.function, self.where)
            tree = parser.parse()
            if parser.names <= set(self.inputs):
                self.table = truth_table(tree, self.inputs)
        self.resistance, self.intrinsic = self.drive(templates)

    # A plain combinational gate: one output, a function of its inputs only,
    # no tristate, and no clock gate, filler, decap, antenna, tie or hold cell.
    def combinational(self):
        return (self.table is not None and self.inputs and not self.sequential and not self.clock_gate
                and not self.inouts and "three_state" not in self.outputs[0].attributes
                and self.group.attributes.get("is_filler_cell") != "true"
                and self.group.attributes.get("is_decap_cell") != "true")

    # Drive as the output resistance, the slope of delay against load at the
    # smallest input slew, in kohm (ns / pF). The intrinsic delay is the table's
    # first entry. Both are means over the arcs and the two edges.
    def drive(self, templates):
        slopes = []
        firsts = []
        for pin in self.outputs:
            for timing in pin.children("timing"):
                if timing.attributes.get("timing_type", "combinational") != "combinational":
                    continue
                for table in timing.groups:
                    if table.kind not in ("cell_rise", "cell_fall"):
                        continue
                    template = templates.get(table.name())
                    if template is None:
                        raise KitError(f"{self.where}: no template {table.name()}")
                    variables = [template.attributes.get(f"variable_{axis}") for axis in (1, 2)]
                    indices = []
                    for axis in (1, 2):
                        key = f"index_{axis}"
                        source = table.complex.get(key, template.complex.get(key))
                        if source is None:
                            raise KitError(f"{self.where}: {table.kind} has no {key}")
                        indices.append(numbers(",".join(source), self.where))
                    values = [numbers(row, self.where) for row in table.complex.get("values", [])]
                    if len(values) != len(indices[0]) or any(len(row) != len(indices[1]) for row in values):
                        raise KitError(f"{self.where}: {table.kind} does not match its indices")
                    if variables == ["input_net_transition", "total_output_net_capacitance"]:
                        loads, delays = indices[1], values[0]
                    elif variables == ["total_output_net_capacitance", "input_net_transition"]:
                        loads, delays = indices[0], [row[0] for row in values]
                    else:
                        raise KitError(f"{self.where}: {table.kind} has the axes {variables}")
                    slopes.append((delays[-1] - delays[0]) / (loads[-1] - loads[0]))
                    firsts.append(delays[0])
        if not slopes:
            return None, None
        return sum(slopes) / len(slopes), sum(firsts) / len(firsts)


def read_cells(path):
    library = LibertyReader(path).read()
    templates = {group.name(): group for group in library.children("lu_table_template")}
    cells = {}
    for group in library.children("cell"):
        cell = Cell(group, templates, path)
        cells[cell.name] = cell
    if not cells:
        raise KitError(f"{path}: no cells")
    return library, cells


# -----------------------------------------------------------------------------
# Banned cells
# -----------------------------------------------------------------------------
FAMILIES = [
    ("inverter", "!A", 1, (1, 0)),
    ("buffer", "A", 1, (0, 1)),
    ("two-input NAND", "!(A&B)", 2, (1, 1, 1, 0)),
    ("two-input NOR", "!(A|B)", 2, (1, 0, 0, 0)),
]

HOLD_BUFFER_MIN_DRIVE = 2


def drive_suffix(name):
    match = re.search(r"_(\d+)$", name)
    return int(match.group(1)) if match else None


# Delay cells. The kit's Liberty has no attribute that marks a delay cell.
# sg13g2_dlygate4sd1_1, sd2_1 and sd3_1 are buffers by function (X = A) and
# timing type, with the output drive of sg13g2_buf_1. They differ from it in
# footprint (DLY1, DLY2, DLY4 in the platform's copy, dlygate4sd1 to sd3 in the
# PDK's), twice the area and 2.6 to 7.3 times the intrinsic delay. A cell is a
# delay cell when its footprint or its name family starts with dly, and the two
# must agree. They are taken out before the buffers are ranked, or the slowest
# one would rank as the weakest buffer.
def is_delay_cell(cell):
    by_footprint = cell.footprint.upper().startswith("DLY")
    by_name = re.search(r"(^|_)dly", cell.name) is not None
    if by_footprint != by_name:
        raise KitError(f"{cell.where}: footprint '{cell.footprint}' and name disagree on a delay cell")
    return by_footprint


def find_banned(cells):
    banned = {}
    replacements = {}
    delay_cells = sorted(name for name, cell in cells.items() if is_delay_cell(cell))
    if not delay_cells:
        raise KitError("no delay cell found")
    candidates = [cell for cell in cells.values() if cell.combinational() and cell.name not in delay_cells]

    # Weakest of each family
    buffers = None
    for family, function, input_count, table in FAMILIES:
        members = [cell for cell in candidates if len(cell.inputs) == input_count and cell.table == table]
        if len(members) < 2:
            raise KitError(f"{len(members)} {family} cells ({function}) with a drive, at least two are needed")
        if any(cell.resistance is None for cell in members):
            raise KitError(f"{family}: a cell has no delay table")
        members.sort(key=lambda cell: -cell.resistance)
        weakest = members[0]
        named = [cell.name for cell in members if drive_suffix(cell.name) == 1]
        if named != [weakest.name]:
            raise KitError(f"{family} ({function}): name and query disagree, the weakest drive is {weakest.name}"
                           f" ({weakest.resistance:.2f} kohm) and the drive-1 names are {named or 'none'}")
        if members[1].resistance >= weakest.resistance:
            raise KitError(f"{family}: {weakest.name} and {members[1].name} have the same drive")
        banned[weakest.name] = (f"{family} {function}, {input_count} input{'s' * (input_count > 1)},"
                                f" weakest of {len(members)} at {weakest.resistance:.2f} kohm")
        replacements[weakest.name] = (members[1].name, 1)
        if family == "buffer":
            buffers = members

    # Delay cells, each replaced by a chain of the weakest buffer of drive 2 or
    # more, as long as matches its intrinsic delay
    holders = [cell for cell in buffers if (drive_suffix(cell.name) or 0) >= HOLD_BUFFER_MIN_DRIVE]
    holder = holders[0]
    for name in delay_cells:
        cell = cells[name]
        if cell.intrinsic is None:
            raise KitError(f"{cell.where}: no delay table")
        banned[name] = (f"delay cell, footprint {cell.footprint}, function {cell.function},"
                        f" intrinsic delay {cell.intrinsic:.3f} ns")
        replacements[name] = (holder.name, max(1, math.ceil(cell.intrinsic / holder.intrinsic)))
    return banned, replacements


# -----------------------------------------------------------------------------
# Liberty output
# -----------------------------------------------------------------------------
def write_liberty(path, output, library, cells, banned):
    with open(path) as stream:
        text = stream.read()
    inserts = []
    for name in banned:
        cell = cells[name]
        if cell.dont_use == "true":
            continue
        if "dont_use" in cell.group.attributes:
            raise KitError(f"{cell.where}: dont_use is '{cell.dont_use}'")
        brace = cell.group.offset
        line_start = text.rfind("\n", 0, brace) + 1
        indent = re.match(r"[ \t]*", text[line_start:]).group()
        line_end = text.find("\n", brace)
        inserts.append((line_end, f"\n{indent}  dont_use : true;"))
    header = library.offset
    header = text.rfind("\n", 0, text.rfind("library", 0, header)) + 1
    inserts.append((header, "/* Kit update: banned cells set dont_use by eco/kit_update.py */\n"))
    for offset, insert in sorted(inserts, reverse=True):
        text = text[:offset] + insert + text[offset:]
    with open(output, "w") as stream:
        stream.write(text)
    return len(inserts) - 1


def check_liberty(path, output, cells, banned):
    _, written = read_cells(output)
    if sorted(written) != sorted(cells):
        raise KitError(f"{output}: the cells differ from {path}")
    for name, cell in written.items():
        expected = "true" if name in banned else cells[name].dont_use
        if cell.dont_use != expected:
            raise KitError(f"{output}: {name} has dont_use {cell.dont_use}, not {expected}")


# -----------------------------------------------------------------------------
# Scaled numbers
# -----------------------------------------------------------------------------
# Scientific notation is kept where the kit uses it.
def scaled_text(text):
    value = float(text) * CAP_SCALE
    if "E" in text or "e" in text:
        mantissa, exponent = f"{value:.6e}".split("e")
        mantissa = mantissa.rstrip("0").rstrip(".")
        letter = "E" if "E" in text else "e"
        return f"{mantissa}{letter}{exponent}"
    return f"{value:.7g}"


# Rewrites words of a line, keeping its spacing.
def replace_words(line, changes):
    parts = re.split(r"(\s+)", line)
    word = -1
    for index, part in enumerate(parts):
        if part and not part.isspace():
            word += 1
            if word in changes:
                parts[index] = changes[word]
    return "".join(parts)


# Every changed word of the written copy must be its original times 1.10, at
# the places that were meant to change, and every other line must be equal.
def check_scaled(original, written, expected, path):
    if len(original) != len(written):
        raise KitError(f"{path}: line count changed")
    changed = 0
    for number, (old, new) in enumerate(zip(original, written)):
        old_words, new_words = old.split(), new.split()
        if len(old_words) != len(new_words):
            raise KitError(f"{path}:{number + 1}: words changed")
        for index, (before, after) in enumerate(zip(old_words, new_words)):
            if before == after:
                continue
            if (number, index) not in expected:
                raise KitError(f"{path}:{number + 1}: '{before}' changed where nothing should")
            if not math.isclose(float(after), float(before) * CAP_SCALE, rel_tol=RELATIVE_TOLERANCE):
                raise KitError(f"{path}:{number + 1}: {after} is not {before} x {CAP_SCALE}")
            changed += 1
    if changed != sum(1 for place in expected if float(original[place[0]].split()[place[1]]) != 0.0):
        raise KitError(f"{path}: {changed} values changed, not as many as planned")
    return changed


def write_lines(path, header, lines):
    with open(path, "w") as stream:
        stream.write(header)
        stream.writelines(lines)


# -----------------------------------------------------------------------------
# Layer RC of the flow
# -----------------------------------------------------------------------------
def scale_layer_rc(path, output):
    with open(path) as stream:
        lines = stream.readlines()
    written = list(lines)
    expected = set()
    report = []
    layers = []
    wires = []
    for number, line in enumerate(lines):
        words = line.split()
        if not words or words[0].startswith("#") or "-capacitance" not in words:
            continue
        place = words.index("-capacitance") + 1
        if place >= len(words):
            raise KitError(f"{path}:{number + 1}: no value after -capacitance")
        if words[0] == "set_layer_rc" and "-layer" in words:
            layer = words[words.index("-layer") + 1]
            if layer not in SCALED_LAYERS:
                continue
            layers.append(layer)
            quantity = (layer, "set_layer_rc capacitance pF/um")
        elif words[0] == "set_wire_rc":
            kind = next((word for word in words[1:] if word in ("-signal", "-clock")), "-signal")
            wires.append(kind)
            quantity = ("Metal2-5", f"set_wire_rc {kind} capacitance pF/um")
        else:
            raise KitError(f"{path}:{number + 1}: cannot place '{line.strip()}'")
        new = scaled_text(words[place])
        written[number] = replace_words(line, {place: new})
        expected.add((number, place))
        report.append((*quantity, words[place], new))
    if sorted(layers) != SCALED_LAYERS:
        raise KitError(f"{path}: layer capacitance found for {sorted(layers)}, not {SCALED_LAYERS}")
    if not wires:
        raise KitError(f"{path}: no set_wire_rc capacitance")
    check_scaled(lines, written, expected, path)
    write_lines(output, "# Metal1 to Metal5 capacitance scaled by 1.10 for the kit update (eco/kit_update.py)\n",
                written)
    return report


# -----------------------------------------------------------------------------
# Technology LEF
# -----------------------------------------------------------------------------
def scale_tech_lef(path, output):
    with open(path) as stream:
        lines = stream.readlines()
    written = list(lines)
    expected = set()
    report = []
    routing = []
    layer = None
    found = {name: [] for name in SCALED_LAYERS}
    for number, line in enumerate(lines):
        words = line.split("#")[0].split()
        if len(words) == 2 and words[0] == "LAYER":
            layer = words[1]
            continue
        if layer is None:
            continue
        if words == ["END", layer]:
            layer = None
            continue
        if words[:2] == ["TYPE", "ROUTING"]:
            routing.append(layer)
        if layer not in SCALED_LAYERS:
            continue
        if words[:2] == ["CAPACITANCE", "CPERSQDIST"] and len(words) >= 4:
            place, quantity = 2, "CPERSQDIST pF/um2"
        elif words[:1] == ["EDGECAPACITANCE"] and len(words) >= 3:
            place, quantity = 1, "EDGECAPACITANCE pF/um"
        elif "CAPACITANCE" in " ".join(words):
            raise KitError(f"{path}:{number + 1}: cannot read '{line.strip()}'")
        else:
            continue
        new = scaled_text(words[place])
        written[number] = replace_words(line, {place: new})
        expected.add((number, place))
        found[layer].append(quantity)
        report.append((layer, quantity, words[place], new))
    if routing[:len(SCALED_LAYERS)] != SCALED_LAYERS:
        raise KitError(f"{path}: the lowest routing layers are {routing[:len(SCALED_LAYERS)]}")
    for name, quantities in found.items():
        if sorted(quantities) != ["CPERSQDIST pF/um2", "EDGECAPACITANCE pF/um"]:
            raise KitError(f"{path}: {name} has the capacitance values {quantities}")
    check_scaled(lines, written, expected, path)
    write_lines(output, "# Metal1 to Metal5 capacitance scaled by 1.10 for the kit update (eco/kit_update.py)\n",
                written)
    return report, routing


# -----------------------------------------------------------------------------
# Extraction rules
# -----------------------------------------------------------------------------
# OpenRCX pattern rules number the routing layers from 1 (Metal1) to 7
# (TopMetal2). Each table starts with "Metal N KIND ...", then "DIST count C
# width W" and C rows of four columns. In the capacitance tables (OVER, UNDER,
# DIAGUNDER, "OVER m UNDER n") the columns are the spacing to the neighbour in
# um, the coupling and the fringe capacitance per um (the fringe includes the
# area term), and the resistance per um. In RESOVER tables the first two
# columns are spacings and the last the resistance, so those stay. Only the
# second and third columns of capacitance tables of Metal 1 to 5 are scaled.
# The kit's ihp-sg13g2.{nom,min,max}.magic.rules are in the same format, but
# neither the flow nor the sign-off command reads them, so they are not written.
RULE_HEADER = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)$")
RULE_TABLE = re.compile(r"^Metal (\d+) (?:(RESOVER|OVER|UNDER|DIAGUNDER) \d+|OVER \d+ UNDER \d+)$")
RULE_DIST = re.compile(r"^DIST count (\d+) width \S+$")
RULE_OTHER = re.compile(r"^(Extraction Rules for OpenRCX|DIAGMODEL ON|LayerCount \d+|DensityRate .*|DensityModel \d+"
                        r"|END DensityModel \d+|WIDTH Table \d+ entries:.*|END DIST)$")


def scale_rules(path, output, routing):
    with open(path) as stream:
        lines = stream.readlines()
    written = list(lines)
    expected = set()
    counts = {}
    tables = {}
    samples = {}
    layer_count = None
    table = None
    rows_left = 0
    for number, line in enumerate(lines):
        text = line.strip()
        where = f"{path}:{number + 1}"
        if rows_left:
            columns = text.split()
            if len(columns) != 4 or not all(re.fullmatch(r"-?[0-9.]+(?:[eE][-+]?[0-9]+)?", word) for word in columns):
                raise KitError(f"{where}: '{text}' is not a table row of four numbers")
            rows_left -= 1
            layer, kind, title = table
            if kind == "RESOVER" or layer > len(SCALED_LAYERS):
                continue
            changes = {index: scaled_text(columns[index]) for index in (1, 2) if float(columns[index]) != 0.0}
            written[number] = replace_words(line, changes)
            expected.update((number, index) for index in (1, 2))
            key = (routing[layer - 1], kind)
            counts[key] = counts.get(key, 0) + len(changes)
            if key not in samples and 2 in changes:
                samples[key] = f"{title} fringe at {columns[0]} um {columns[2]} -> {changes[2]}"
            continue
        if not text:
            continue
        header = RULE_HEADER.match(text)
        start = RULE_TABLE.match(text)
        dist = RULE_DIST.match(text)
        if text.startswith("LayerCount"):
            layer_count = int(text.split()[1])
            if layer_count != len(routing):
                raise KitError(f"{where}: LayerCount {layer_count}, but the technology LEF has"
                               f" {len(routing)} routing layers")
        if header:
            table = None
        elif start:
            kind = start.group(2) or "OVERUNDER"
            table = (int(start.group(1)), kind, text)
            if not 1 <= table[0] <= (layer_count or 0):
                raise KitError(f"{where}: layer {table[0]} outside LayerCount {layer_count}")
            if kind != "RESOVER" and table[0] <= len(SCALED_LAYERS):
                key = (routing[table[0] - 1], kind)
                tables[key] = tables.get(key, 0) + 1
                counts.setdefault(key, 0)
        elif dist:
            if table is None:
                raise KitError(f"{where}: a table without its 'Metal N ...' line")
            rows_left = int(dist.group(1))
        elif not RULE_OTHER.match(text):
            raise KitError(f"{where}: cannot read '{text}'")
    if rows_left:
        raise KitError(f"{path}: the last table is cut short")
    for name in SCALED_LAYERS:
        for kind in ("OVER", "UNDER"):
            if not counts.get((name, kind)):
                raise KitError(f"{path}: no {kind} capacitance scaled on {name}")
    changed = check_scaled(lines, written, expected, path)
    write_lines(output, "", written)
    return counts, tables, samples, changed


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layer-rc", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        for folder in ("lib", "lef"):
            os.makedirs(os.path.join(arguments.out, folder), exist_ok=True)

        # Query at every corner
        libraries = []
        answer = None
        for path in arguments.liberty:
            library, cells = read_cells(path)
            banned, replacements = find_banned(cells)
            if answer is None:
                answer = (banned, replacements, library.name())
                for name, reason in banned.items():
                    print(f"banned    {name:22s} {reason}")
            elif sorted(banned) != sorted(answer[0]) or replacements.keys() != answer[1].keys() or any(
                    replacements[name][0] != answer[1][name][0] for name in replacements):
                raise KitError(f"{path}: the banned cells differ from those of {arguments.liberty[0]}")
            libraries.append((path, library, cells))
        banned, replacements, reference = answer

        # Liberty copies
        for path, library, cells in libraries:
            output = os.path.join(arguments.out, "lib", os.path.basename(path))
            inserted = write_liberty(path, output, library, cells, banned)
            check_liberty(path, output, cells, banned)
            print(f"liberty   {os.path.basename(path):40s} {len(cells)} cells, dont_use added to {inserted}"
                  f", {len(banned)} banned")

        # RC of the flow, LEF and extraction rules
        rc_report = scale_layer_rc(arguments.layer_rc,
                                   os.path.join(arguments.out, os.path.basename(arguments.layer_rc)))
        lef_report, routing = scale_tech_lef(arguments.tech_lef,
                                             os.path.join(arguments.out, "lef", os.path.basename(arguments.tech_lef)))
        counts, tables, samples, changed = scale_rules(
            arguments.rules, os.path.join(arguments.out, os.path.basename(arguments.rules)), routing)
        for layer, quantity, old, new in rc_report + lef_report:
            print(f"scaled    {layer:9s} {quantity:40s} {old:>12s} -> {new}")
        for (layer, kind), count in sorted(counts.items()):
            sample = samples.get((layer, kind), "every value is zero in the kit")
            print(f"scaled    {layer:9s} rules {kind:10s} {tables[(layer, kind)]:2d} tables {count:4d} values"
                  f"   {sample}")
        print(f"scaled    {len(rc_report)} layer RC values, {len(lef_report)} LEF values, {changed} rule values"
              f" of {', '.join(SCALED_LAYERS)}")

        # Lists for the ECO
        with open(os.path.join(arguments.out, "banned_cells.txt"), "w") as stream:
            stream.write(f"# cells banned by the kit update, found in {reference} by eco/kit_update.py\n")
            stream.writelines(f"{name}\n" for name in banned)
        with open(os.path.join(arguments.out, "replacements.txt"), "w") as stream:
            stream.write("# banned_cell  replacement_cell  cells_in_series  (eco/kit_update.py)\n")
            for name, (replacement, series) in replacements.items():
                stream.write(f"{name:24s} {replacement:16s} {series}\n")
                print(f"replace   {name:22s} -> {replacement} x {series}")
    except (OSError, ValueError, KitError) as error:
        print(f"kit_update: FAIL {error}")
        return 1

    print(f"kit_update: PASS {len(banned)} cells banned, kit written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
