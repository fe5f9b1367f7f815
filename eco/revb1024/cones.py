#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cones.py : changed register cones and the patch that copies them
# -----------------------------------------------------------------------------
# Synthesis of revision B restructures logic far from the change, so the two
# netlists are compared by function, not by structure. Registers, clock
# gates, macro pins, ports and ties are the leaves, named by instance, and
# every net is simulated on random words of its leaves; unequal words show a
# change, and equal words are proved equal by an SMT solver. The patch then
# takes from the layout every net of revision B that it already has, swaps
# single pins of the old cones where simulation shows that this serves, and
# copies the rest of each changed cone from revision B's netlist. The patched
# layout is proved equal to revision B at every point that it touches.

import argparse
import collections
import copy
import hashlib
import os
import random
import re
import subprocess
import sys
import types

SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl|s?lgcp)")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
TIES = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}
SCAN_PINS = ("SCD", "SCE")
TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|[()\[\]{},;.:]")


# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
def read_directions(paths):
    directions = collections.defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 2 and words[0] == "PIN" and macro:
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                    pin = None
                elif len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return directions


# -----------------------------------------------------------------------------
# Flat gate-level Verilog
# -----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.directions = directions
        self.ports = {}
        self.ranges = {}
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        statement = []
        for token in TOKEN.findall(text):
            if token == ";":
                self.statement(statement)
                statement = []
            elif token == "endmodule":
                break
            else:
                statement.append(token)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if self.direction(master, pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def direction(self, master, pin):
        try:
            return self.directions[master][pin]
        except KeyError:
            raise ValueError(f"{self.path}: no direction for {master} {pin}")

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def statement(self, tokens):
        if not tokens or tokens[0] == "module":
            return
        if tokens[0] == "assign":
            raise ValueError(f"{self.path}: assign statements are not read")
        if tokens[0] in ("input", "output", "inout", "wire"):
            position = 1
            bits = None
            if tokens[1] == "[":
                high, low = int(tokens[2]), int(tokens[4])
                bits = range(high, low - 1, -1) if high >= low else range(high, low + 1)
                position = 6
            for token in tokens[position:]:
                if token == ",":
                    continue
                name = self.name(token)
                if bits is not None:
                    self.ranges[name] = list(bits)
                if tokens[0] != "wire":
                    for bit in ([f"{name}[{index}]" for index in bits] if bits is not None else [name]):
                        self.ports[bit] = tokens[0]
            return
        master, instance = tokens[0], self.name(tokens[1])
        pins = {}
        position = 3
        while position < len(tokens) and tokens[position] == ".":
            pin = tokens[position + 1]
            depth = 0
            start = position + 3
            end = start
            while tokens[end] != ")" or depth:
                depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                end += 1
            bits = self.expression(tokens[start:end])
            if len(bits) == 1 and pin in self.directions.get(master, {}):
                pins[pin] = bits[0]
            elif bits:
                for index, net in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = net
            position = end + 2
        self.cells[instance] = (master, pins)

    def expression(self, tokens):
        bits = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in "{},":
                position += 1
                continue
            if "'" in token:
                width, value = token.split("'")
                digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:]
                digits = digits.zfill(int(width))[-int(width):]
                bits.extend(f"const{digit}" for digit in digits)
                position += 1
                continue
            name = self.name(token)
            if position + 1 < len(tokens) and tokens[position + 1] == "[":
                bits.append(f"{name}[{tokens[position + 2]}]")
                position += 4
            elif name in self.ranges:
                bits.extend(f"{name}[{index}]" for index in self.ranges[name])
                position += 1
            else:
                bits.append(name)
                position += 1
        return bits

    def is_macro(self, master):
        return not master.startswith("sg13g2_")

    def inputs(self, instance):
        master, pins = self.cells[instance]
        return {pin: net for pin, net in pins.items() if self.direction(master, pin) != "OUTPUT"}


def register_name(instance):
    return instance.split("$")[0]


# -----------------------------------------------------------------------------
# Cell functions
# -----------------------------------------------------------------------------
FUNCTION_TOKEN = re.compile(r"[A-Za-z_]\w*|[01]|[!()*+^&|']")


def parse_function(text):
    tokens = FUNCTION_TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            node = ("!", factor())
        elif token == "(":
            node = expression()
            take()
        elif token in ("0", "1"):
            node = ("c", int(token))
        else:
            node = ("v", token)
        while peek() == "'":
            take()
            node = ("!", node)
        return node

    def exclusive():
        nodes = [factor()]
        while peek() == "^":
            take()
            nodes.append(factor())
        return nodes[0] if len(nodes) == 1 else ("^", nodes)

    def product():
        nodes = [exclusive()]
        while peek() is not None and peek() not in (")", "+", "|"):
            if peek() in ("*", "&"):
                take()
            nodes.append(exclusive())
        return nodes[0] if len(nodes) == 1 else ("&", nodes)

    def expression():
        nodes = [product()]
        while peek() in ("+", "|"):
            take()
            nodes.append(product())
        return nodes[0] if len(nodes) == 1 else ("|", nodes)

    return expression()


def read_functions(path):
    functions = collections.defaultdict(dict)
    cell = pin = None
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                functions[cell][pin] = parse_function(match.group(1))
    return functions


def evaluate(node, values, mask):
    kind = node[0]
    if kind == "v":
        return values[node[1]]
    if kind == "c":
        return mask if node[1] else 0
    if kind == "!":
        return mask ^ evaluate(node[1], values, mask)
    result = evaluate(node[1][0], values, mask)
    for item in node[1][1:]:
        value = evaluate(item, values, mask)
        result = result & value if kind == "&" else result | value if kind == "|" else result ^ value
    return result


def smt_text(node, terms):
    kind = node[0]
    if kind == "v":
        return terms[node[1]]
    if kind == "c":
        return "true" if node[1] else "false"
    if kind == "!":
        return f"(not {smt_text(node[1], terms)})"
    operator = {"&": "and", "|": "or", "^": "xor"}[kind]
    return f"({operator} {' '.join(smt_text(item, terms) for item in node[1])})"


def leaf_of(netlist, net):
    """The leaf that NET is, or None for a net driven by logic."""
    if net in ("const0", "const1"):
        return ("const", int(net[-1]))
    if net not in netlist.driver:
        return ("port", net) if netlist.ports.get(net) == "input" else ("open", net)
    instance, pin = netlist.driver[net]
    master = netlist.cells[instance][0]
    if master in TIES:
        return ("const", TIES[master])
    if SEQUENTIAL.match(master) or netlist.is_macro(master):
        return ("leaf", register_name(instance), pin)
    return None


def postorder(netlist, nets, done):
    """Nets of the cones of NETS that are not in DONE, each after its inputs."""
    order = []
    stack = [(net, False) for net in nets]
    while stack:
        net, expanded = stack.pop()
        if net in done:
            continue
        if expanded or leaf_of(netlist, net) is not None:
            done.add(net)
            order.append(net)
            continue
        stack.append((net, True))
        instance = netlist.driver[net][0]
        stack.extend((source, False) for source in netlist.inputs(instance).values() if source not in done)
    return order


# -----------------------------------------------------------------------------
# Simulation and proof
# -----------------------------------------------------------------------------
# Each leaf takes the same random word in every netlist, so nets with unequal
# words differ, and nets with equal words are proved equal by the solver.
class Simulation:
    def __init__(self, netlist, functions, width):
        self.netlist = netlist
        self.functions = functions
        self.mask = (1 << width) - 1
        self.width = width
        self.values = {}
        self.done = set()

    def leaf_value(self, leaf):
        if leaf[0] == "const":
            return self.mask if leaf[1] else 0
        return random.Random(repr(leaf)).getrandbits(self.width)

    def value(self, net):
        for current in postorder(self.netlist, [net], self.done):
            leaf = leaf_of(self.netlist, current)
            if leaf is not None:
                self.values[current] = self.leaf_value(leaf)
                continue
            instance, pin = self.netlist.driver[current]
            master = self.netlist.cells[instance][0]
            inputs = {name: self.values[source] for name, source in self.netlist.inputs(instance).items()}
            self.values[current] = evaluate(self.functions[master][pin], inputs, self.mask)
        return self.values[net]


class Solver:
    """Equivalence queries of nets of several netlists, answered in one run of
    the SMT solver."""

    run_count = 0

    def __init__(self, functions, folder):
        self.functions = functions
        self.folder = folder
        self.lines = ["(set-option :timeout 30000)"]
        self.leaves = {}
        self.defined = collections.defaultdict(set)
        self.queries = []

    def leaf_term(self, leaf):
        if leaf[0] == "const":
            return "true" if leaf[1] else "false"
        if leaf not in self.leaves:
            self.leaves[leaf] = f"|{' '.join(str(item) for item in leaf)}|"
            self.lines.append(f"(declare-const {self.leaves[leaf]} Bool)")
        return self.leaves[leaf]

    def term(self, prefix, netlist, net):
        for current in postorder(netlist, [net], self.defined[prefix]):
            leaf = leaf_of(netlist, current)
            name = f"|{prefix}:{current}|"
            if leaf is not None:
                self.lines.append(f"(define-fun {name} () Bool {self.leaf_term(leaf)})")
                continue
            instance, pin = netlist.driver[current]
            master = netlist.cells[instance][0]
            terms = {input_pin: f"|{prefix}:{source}|" for input_pin, source in netlist.inputs(instance).items()}
            self.lines.append(f"(define-fun {name} () Bool {smt_text(self.functions[master][pin], terms)})")
        return f"|{prefix}:{net}|"

    def ask(self, first, second):
        self.queries.append((first, second))

    def run(self, threads):
        """Answers in the order asked, the queries dealt out to THREADS runs of
        the solver that share the definitions."""
        if not self.queries:
            return []
        base = os.path.join(self.folder, f"proof_{Solver.run_count}")
        Solver.run_count += 1
        definitions = "\n".join(self.lines) + "\n"
        digest = hashlib.sha256((definitions + repr(self.queries) + str(threads)).encode()).hexdigest()
        cache = os.path.join(self.folder, f"answers_{digest[:16]}.txt")
        if os.path.exists(cache):
            return open(cache).read().split()
        runs = []
        for index in range(threads):
            path = f"{base}_{index}.smt2"
            with open(path, "w") as output:
                output.write(definitions)
                for first, second in self.queries[index::threads]:
                    output.write(f"(push 1)(assert (not (= {first} {second})))(check-sat)(pop 1)\n")
            runs.append(subprocess.Popen(["z3", "-smt2", path], stdout=subprocess.PIPE, stderr=subprocess.PIPE,
                                         text=True))
        answers = [None] * len(self.queries)
        for index, run in enumerate(runs):
            output, errors = run.communicate()
            words = output.split()
            if len(words) != len(self.queries[index::threads]):
                raise ValueError(f"the solver gave {len(words)} answers to {len(self.queries[index::threads])} "
                                 f"queries: {errors.strip()[:200]}")
            answers[index::threads] = words
        with open(cache, "w") as output:
            output.write("\n".join(answers) + "\n")
        return answers


# -----------------------------------------------------------------------------
# Compare points: register, clock gate and macro inputs, and output ports
# -----------------------------------------------------------------------------
def compare_points(netlist):
    points = {}
    for instance, (master, pins) in netlist.cells.items():
        if not (SEQUENTIAL.match(master) or netlist.is_macro(master)):
            continue
        for pin, net in netlist.inputs(instance).items():
            if pin in SCAN_PINS and not master.endswith("gcp_1"):
                continue
            points[(register_name(instance), pin)] = (instance, net)
    for port, direction in netlist.ports.items():
        if direction == "output":
            points[("port", port)] = ("port", port)
    return points


def cone_cells(netlist, nets):
    seen = set()
    cells = set()
    stack = [net for net in nets if net]
    while stack:
        net = stack.pop()
        if net in seen or net not in netlist.driver:
            continue
        seen.add(net)
        instance, _ = netlist.driver[net]
        master = netlist.cells[instance][0]
        if SEQUENTIAL.match(master) or netlist.is_macro(master) or master in TIES:
            continue
        cells.add(instance)
        stack.extend(netlist.inputs(instance).values())
    return cells


# -----------------------------------------------------------------------------
# Rectification
# -----------------------------------------------------------------------------
class Rectifier:
    """Input pins of the layout's old cones whose net, swapped for another of
    the same simulated words where it matters, gives the changed compare
    points beyond the pin that it serves revision B's function and leaves the
    unchanged ones as they were. A changed point beyond it that the swap does
    not serve takes a copy of its cone. Simulation finds the swaps and the
    solver proves the result."""

    def __init__(self, layout, after, functions, simulations, points, changed, exact, max_cone):
        self.layout = layout
        self.functions = functions
        self.after = after
        self.layout_simulation, self.after_simulation = simulations
        self.mask = self.layout_simulation.mask
        self.max_cone = max_cone
        self.exact = exact
        layout_points, after_points = points
        self.points_on = collections.defaultdict(list)
        for point, (instance, net) in layout_points.items():
            if point in after_points:
                self.points_on[net].append(point)
        self.mismatch = {}
        for point in changed:
            if point in layout_points:
                value = self.layout_simulation.value(layout_points[point][1])
                self.mismatch[point] = value ^ self.after_simulation.value(after_points[point][1])

    def combinational(self, instance):
        master = self.layout.cells[instance][0]
        return not (SEQUENTIAL.match(master) or self.layout.is_macro(master) or master in TIES)

    def output(self, instance):
        return self.output_pin(instance)[1]

    def output_pin(self, instance):
        master, pins = self.layout.cells[instance]
        return [(pin, net) for pin, net in pins.items() if self.layout.direction(master, pin) == "OUTPUT"][0]

    def fanout(self, net):
        cone = {net}
        stack = [net]
        while stack:
            current = stack.pop()
            for instance, _ in self.layout.loads[current]:
                if self.combinational(instance):
                    output = self.output(instance)
                    if output not in cone:
                        cone.add(output)
                        stack.append(output)
                        if len(cone) > self.max_cone:
                            return None
        return cone

    def flipped(self, instance, pin, cone):
        """Words of the nets of CONE with PIN of INSTANCE inverted"""
        simulation = self.layout_simulation
        values = {}
        master = self.layout.cells[instance][0]
        output_pin, output = self.output_pin(instance)
        inputs = {name: simulation.value(net) for name, net in self.layout.inputs(instance).items()}
        inputs[pin] ^= self.mask
        values[output] = evaluate(self.functions[master][output_pin], inputs, self.mask)
        order = postorder_within(self.layout, cone, output)
        for net in order:
            if net == output:
                continue
            driver, driver_pin = self.layout.driver[net]
            driver_master = self.layout.cells[driver][0]
            words = {name: values.get(source, simulation.value(source))
                     for name, source in self.layout.inputs(driver).items()}
            values[net] = evaluate(self.functions[driver_master][driver_pin], words, self.mask)
        return values

    def analyse(self, instance, pin):
        """(fixed points, required word, care mask, cone) or None"""
        cone = self.fanout(self.output(instance))
        if cone is None:
            return None
        values = self.flipped(instance, pin, cone)
        need = forbid = care = 0
        fixed = []
        for net in cone:
            for point in self.points_on.get(net, []):
                observed = values[net] ^ self.layout_simulation.value(net)
                wrong = self.mismatch.get(point)
                if wrong is None:
                    forbid |= observed
                    care |= observed
                elif not wrong & ~observed & self.mask:
                    need |= wrong & observed
                    forbid |= ~wrong & observed & self.mask
                    care |= observed
                    fixed.append(point)
        if not fixed or need & forbid:
            return None
        word = self.layout_simulation.value(self.layout.cells[instance][1][pin]) ^ need
        return fixed, word, care, cone

    def search(self, word, care, cone, after_nets, layout_nets):
        """A net with WORD under CARE: a layout net off CONE, else the cheapest
        net of revision B"""
        if care == self.mask:
            for net in self.exact.get(word, []):
                if net not in cone:
                    return ("layout", net)
        for net, value in layout_nets:
            if not (value ^ word) & care and net not in cone:
                return ("layout", net)
        for net, value in after_nets:
            if not (value ^ word) & care:
                return ("after", net)
        return None


def postorder_within(netlist, cone, start):
    """Nets of CONE in an order in which each comes after those of its
    inputs that are in CONE"""
    order = []
    done = set()
    for root in cone:
        stack = [(root, False)]
        while stack:
            net, expanded = stack.pop()
            if net in done:
                continue
            if expanded or net == start:
                done.add(net)
                order.append(net)
                continue
            stack.append((net, True))
            instance = netlist.driver[net][0]
            stack.extend((source, False) for source in netlist.inputs(instance).values()
                         if source in cone and source not in done)
    return order


def rectify(arguments, functions, netlists, simulations, changed, points, patch, rejected):
    """Pin swaps that serve changed points, with disjoint cones, best first"""
    before, after, layout = netlists
    layout_points, after_points = points
    layout_cells = cone_cells(layout, [layout_points[point][1] for point in changed if point in layout_points])
    after_cone = cone_cells(after, [after_points[point][1] for point in changed])
    layout_simulation, after_simulation = simulations
    rectifier = Rectifier(layout, after, functions, simulations, points, changed, patch.by_value, arguments.max_cone)

    # Cells of a copy of each revision B net: none where the layout has its
    # words, else its driver and the copies of its inputs
    cost = {}
    after_nets = {after.cells[instance][1][pin] for instance in after_cone
                  for pin in after.cells[instance][1] if after.direction(after.cells[instance][0], pin) == "OUTPUT"}
    for net in postorder(after, sorted(after_nets), set()):
        value = after_simulation.value(net)
        if leaf_of(after, net) is not None or value in patch.by_value:
            cost[net] = 0
            continue
        instance = after.driver[net][0]
        inputs = [cost.get(source, 0) for source in after.inputs(instance).values()]
        cost[net] = min(1000, sum(inputs) + (0 if BUFFER.match(after.cells[instance][0]) else 1))
    after_words = sorted(((cost[net], net, after_simulation.value(net)) for net in after_nets))
    after_words = [(net, value) for _, net, value in after_words]
    layout_words = [(rectifier.output(instance), layout_simulation.value(rectifier.output(instance)))
                    for instance in sorted(layout_cells)]

    found = []
    for instance in sorted(layout_cells):
        for pin in sorted(layout.inputs(instance)):
            result = rectifier.analyse(instance, pin)
            if result is None:
                continue
            fixed, word, care, cone = result
            source = rectifier.search(word, care, cone, after_words, layout_words)
            if source is None:
                continue
            price = 0 if source[0] == "layout" else cost.get(source[1], 0)
            found.append((-len(fixed), price, instance, pin, source, fixed, cone))

    swaps = []
    taken = set()
    served = set()
    for _, price, instance, pin, source, fixed, cone in sorted(found, key=lambda entry: entry[:4]):
        if (instance, pin) in rejected or set(fixed) & rejected or cone & taken or served & set(fixed):
            continue
        if source[0] == "layout" and source[1] in taken:
            continue
        swaps.append((instance, pin, source, fixed, cone))
        taken |= cone
        served |= set(fixed)
    swaps = [swap for swap in swaps if not (swap[2][0] == "layout" and swap[2][1] in taken)]
    return swaps, taken


def patched_netlist(layout, lines):
    """A copy of the layout's netlist with the patch's connections"""
    patched = copy.copy(layout)
    patched.cells = {name: (master, dict(pins)) for name, (master, pins) in layout.cells.items()}
    for line in lines:
        words = line.split()
        if words[0] == "cell":
            patched.cells[words[1]] = (words[2], {})
        elif words[0] == "connect":
            patched.cells[words[1]][1][words[2]] = words[3]
    patched.driver = {}
    patched.loads = collections.defaultdict(list)
    for name, (master, pins) in patched.cells.items():
        for pin, net in pins.items():
            if patched.direction(master, pin) == "OUTPUT":
                patched.driver[net] = (name, pin)
            else:
                patched.loads[net].append((name, pin))
    return patched


# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------
class Patch:
    """Cells and nets of revision B that the layout lacks. A net of revision B
    that a layout net equals is taken from the layout, at the nearest net of
    that function with room once the new cells are placed (buffered copies of
    one net count as one). Any other net gets a copy of its driver."""

    def __init__(self, new, layout, simulations, solver, proved, new_registers, by_value, tainted):
        self.new = new
        self.layout = layout
        self.new_simulation, self.layout_simulation = simulations
        self.solver = solver
        self.proved = proved
        self.new_registers = new_registers
        self.by_value = by_value
        self.tainted = tainted
        self.built = {}
        self.lines = []
        self.cells = collections.Counter()
        self.names = set(layout.cells) | set(layout.driver) | set(layout.loads)
        self.reused = set()

    def unique(self, name):
        if name in self.names:
            raise ValueError(f"the name {name} is already in the layout")
        self.names.add(name)
        return name

    def root(self, net):
        while net in self.layout.driver:
            instance = self.layout.driver[net][0]
            if not BUFFER.match(self.layout.cells[instance][0]):
                break
            net = self.layout.inputs(instance)["A"]
        return net

    def tied(self, net):
        leaf = leaf_of(self.layout, self.root(net))
        return leaf is not None and leaf[0] == "const"

    def candidates(self, net, clock):
        value = self.new_simulation.value(net)
        nets = [other for other in self.by_value.get(value, []) if other not in self.tainted]
        clocked = [other for other in nets if any(pin == "CLK" for _, pin in self.layout.loads[other])]
        if clock:
            nets = clocked
        else:
            nets = [other for other in nets if other not in clocked]
            if value in (0, self.new_simulation.mask):
                nets = [other for other in nets if self.tied(other)]
            nets = [other for other in nets if not self.layout.ports.get(other)] or nets
        groups = collections.defaultdict(list)
        for other in nets:
            groups[self.root(other)].append(other)
        leaf = leaf_of(self.new, net)
        for root, members in sorted(groups.items()):
            pair = (net, root)
            if leaf is not None and leaf_of(self.layout, root) == leaf:
                return sorted(members)
            if leaf is not None or leaf_of(self.layout, root) is not None:
                continue
            if pair not in self.proved:
                self.proved[pair] = None
                self.solver.ask(self.solver.term("after", self.new, net), self.solver.term("layout", self.layout, root))
            if self.proved[pair]:
                return sorted(members)
        return []

    def source(self, net, clock=False):
        """Layout nets that can feed a load of the revision B net NET: a list
        of existing nets, or one new net."""
        while net in self.new.driver and BUFFER.match(self.new.cells[self.new.driver[net][0]][0]):
            net = self.new.inputs(self.new.driver[net][0])["A"]
        if net in self.built:
            return [self.built[net]]
        found = self.candidates(net, clock)
        if found:
            self.reused.add(self.root(found[0]))
            return found
        if net not in self.new.driver:
            raise ValueError(f"{net} has no driver and no match in the layout")
        instance, pin = self.new.driver[net]
        master = self.new.cells[instance][0]
        if SEQUENTIAL.match(master) or self.new.is_macro(master) or master in TIES:
            if instance not in self.new_registers:
                raise ValueError(f"{instance} {pin} ({master}) has no match in the layout")
            return [self.register_output(instance, pin)]
        name = self.unique("eco_" + instance.strip("_").replace(".", "_"))
        output = self.unique("eco_net_" + net.strip("_").replace(".", "_"))
        self.built[net] = output
        self.lines.append(f"net {output}")
        self.lines.append(f"cell {name} {master}")
        self.cells[master] += 1
        self.lines.append(f"connect {name} {pin} {output}")
        for input_pin, input_net in sorted(self.new.inputs(instance).items()):
            self.lines.append(f"connect {name} {input_pin} {' '.join(self.source(input_net))}")
        return [output]

    def register_output(self, instance, pin):
        net = self.new.cells[instance][1][pin]
        if net not in self.built:
            self.built[net] = self.unique(net)
            self.lines.append(f"net {net}")
        return self.built[net]

    def add_register(self, instance):
        master, pins = self.new.cells[instance]
        self.unique(instance)
        self.lines.append(f"cell {instance} {master}")
        self.cells[master] += 1
        for pin, net in sorted(pins.items()):
            if self.new.direction(master, pin) == "OUTPUT":
                self.lines.append(f"connect {instance} {pin} {self.register_output(instance, pin)}")
        for pin, net in sorted(self.new.inputs(instance).items()):
            self.lines.append(f"connect {instance} {pin} {' '.join(self.source(net, clock=(pin == 'CLK')))}")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def build_patch(arguments, functions, netlists, simulations, changed, new_registers, points, rejected):
    before, after, layout = netlists
    after_points, layout_points = points
    patterns = [re.compile(pattern.replace("*", ".*") + "$") for pattern in arguments.exclude]

    def excluded(net):
        driver = layout.driver.get(net)
        return (any(pattern.match(net) for pattern in patterns)
                or (driver is not None and any(pattern.match(driver[0]) for pattern in patterns)))

    by_value = collections.defaultdict(list)
    for net in layout.driver:
        if not excluded(net):
            by_value[simulations[2].value(net)].append(net)
    swaps, tainted = rectify(arguments, functions, netlists, (simulations[2], simulations[1]), changed,
                             (layout_points, after_points), types.SimpleNamespace(by_value=by_value), rejected)
    served = {point for swap in swaps for point in swap[3]}

    # A pass takes what the solver has not answered yet as unproved and asks
    # it, so the next pass builds with the answers. The last pass asks nothing.
    new_names = {register_name(instance) for instance in new_registers}
    proved = {}
    for _ in range(4):
        solver = Solver(functions, arguments.folder)
        patch = Patch(after, layout, (simulations[1], simulations[2]), solver, proved, new_registers, by_value, tainted)
        for instance in sorted(new_registers):
            patch.add_register(instance)
        for instance, pin, source, fixed, cone in swaps:
            nets = [source[1]] if source[0] == "layout" else patch.source(source[1])
            patch.lines.append(f"connect {instance} {pin} {' '.join(nets)}")
        reconnected = 0
        for point in changed:
            if point[0] in new_names or point in served:
                continue
            layout_instance, layout_net = layout_points[point]
            instance, net = after_points[point]
            sources = patch.source(net, clock=(point[1] == "CLK"))
            if layout_net in sources:
                continue
            patch.lines.append(f"connect {layout_instance} {point[1]} {' '.join(sources)}")
            reconnected += 1
        asked = list(solver.queries)
        answers = solver.run(arguments.threads)
        pending = [pair for pair, answer in proved.items() if answer is None]
        for pair, answer in zip(pending, answers):
            proved[pair] = answer == "unsat"
        if not asked:
            return patch, reconnected, swaps, tainted
    raise ValueError("the patch still asked the solver after four passes")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="the derivative's synthesized netlist")
    parser.add_argument("--after", required=True, help="revision B's synthesized netlist")
    parser.add_argument("--layout", required=True, help="netlist of the start database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--exclude", nargs="*", default=[], help="net and driver name patterns the patch may not join")
    parser.add_argument("--width", type=int, default=4096, help="random patterns of the simulation")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--max-cone", type=int, default=3000, help="largest fanout cone of a swapped pin")
    parser.add_argument("--changed-units", nargs="*", default=[],
                        help="units of the RTL change; an undecided point elsewhere stands as unchanged")
    parser.add_argument("--folder", required=True, help="folder of the patch, the report and the proofs")
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    functions = read_functions(arguments.liberty)
    netlists = [Netlist(path, directions) for path in (arguments.before, arguments.after, arguments.layout)]
    before, after, layout = netlists
    simulations = [Simulation(netlist, functions, arguments.width) for netlist in netlists]

    # Compare points: unequal words are changes, equal words are proved.
    before_points, after_points, layout_points = [compare_points(netlist) for netlist in netlists]
    removed = sorted(point for point in before_points if point not in after_points)
    if removed:
        raise ValueError(f"compare points of the derivative gone in revision B: {removed[:5]}")
    changed = []
    solver = Solver(functions, arguments.folder)
    asked = []
    for point, (instance, net) in sorted(after_points.items()):
        if point not in before_points:
            changed.append(point)
            continue
        old = before_points[point][1]
        if simulations[0].value(old) != simulations[1].value(net):
            changed.append(point)
            continue
        solver.ask(solver.term("before", before, old), solver.term("after", after, net))
        asked.append(point)
    answers = solver.run(arguments.threads)
    unproved = [point for point, answer in zip(asked, answers)
                if answer == "sat" or (answer != "unsat" and point[0].split(".")[0] in arguments.changed_units)]
    proved_equal = answers.count("unsat")
    undecided_kept = len(asked) - proved_equal - len(unproved)
    with open(os.path.join(arguments.folder, "unproved.txt"), "w") as output:
        for point, answer in zip(asked, answers):
            if answer != "unsat":
                output.write(f"{answer:8} {point[0]} {point[1]}\n")
    changed = sorted(changed + unproved)
    for point in changed:
        if point[0] == "port":
            raise ValueError(f"output port {point[1]} changed, which the patch does not handle")
    new_registers = {after_points[point][0] for point in changed if point not in layout_points}
    if not all(register_name(instance) == point[0] for point in changed if point not in layout_points
               for instance in [after_points[point][0]]):
        raise ValueError("a new compare point is not on a new register")

    # Proof of the patched layout: every changed point and every point beyond
    # a swapped pin against revision B. A swap under a point that fails is
    # given up, and its points take copies of their cones.
    rejected = set()
    for _ in range(6):
        patch, reconnected, swaps, tainted = build_patch(arguments, functions, netlists, simulations, changed,
                                                         new_registers, (after_points, layout_points), rejected)
        patched = patched_netlist(layout, patch.lines)
        patched_points = compare_points(patched)
        checked = sorted(set(changed) | {point for point, (instance, net) in patched_points.items()
                                         if net in tainted and point in after_points})
        solver = Solver(functions, arguments.folder)
        for point in checked:
            solver.ask(solver.term("patched", patched, patched_points[point][1]),
                       solver.term("after", after, after_points[point][1]))
        answers = solver.run(arguments.threads)
        failed = {point for point, answer in zip(checked, answers) if answer != "unsat"}
        if not failed:
            break
        for instance, pin, source, fixed, cone in swaps:
            if failed & set(fixed) or any(layout_points.get(point, (None, None))[1] in cone for point in failed):
                rejected.add((instance, pin))
                rejected |= set(fixed)
        print(f"cones: {len(failed)} points failed the proof, their swaps given up")
    else:
        raise ValueError(f"the patched layout differs from revision B at {len(failed)} points: {sorted(failed)[:6]}")

    with open(os.path.join(arguments.folder, "patch.txt"), "w") as output:
        output.write("# Revision B's patch on the derivative's layout, written by eco/revb1024/cones.py\n")
        output.write("\n".join(patch.lines) + "\n")

    # Report
    registers = collections.defaultdict(list)
    for point in changed:
        registers[after_points[point][0]].append(point[1])
    report_path = os.path.join(arguments.folder, "registers.rpt")
    with open(report_path, "w") as report:
        report.write("Compare points of revision B whose function differs from the derivative's, by register,\n")
        report.write("with the cells of each register's cone in the two synthesized netlists\n\n")
        report.write(f"{'register':48} {'pins':14} {'before':>8} {'after':>8}\n")
        for instance, pins in sorted(registers.items()):
            nets = [net for pin, net in after.inputs(instance).items() if pin != "CLK"]
            cone_after = len(cone_cells(after, nets))
            if instance in new_registers:
                cone_before = "new"
            else:
                old = before_points[(register_name(instance), pins[0])][0]
                cone_before = len(cone_cells(before, [net for pin, net in before.inputs(old).items() if pin != "CLK"]))
            report.write(f"{instance:48} {','.join(pins):14} {cone_before:>8} {cone_after:>8}\n")
        report.write("\n")
        report.write(f"{'compare_points':24} {len(after_points):8d}\n")
        report.write(f"{'points_proved_equal':24} {proved_equal:8d}\n")
        report.write(f"{'points_changed_by_proof':24} {len(unproved):8d}\n")
        report.write(f"{'points_undecided_kept':24} {undecided_kept:8d}\n")
        report.write(f"{'changed_registers':24} {len(registers) - len(new_registers):8d}\n")
        report.write(f"{'new_registers':24} {len(new_registers):8d}\n")
        report.write(f"{'pins_swapped':24} {len(swaps):8d}\n")
        report.write(f"{'points_served_by_swaps':24} {sum(len(swap[3]) for swap in swaps):8d}\n")
        report.write(f"{'register_pins_reconnected':24} {reconnected:8d}\n")
        report.write(f"{'points_proved_patched':24} {len(checked):8d}\n")
        report.write(f"{'layout_nets_reused':24} {len(patch.reused):8d}\n")
        report.write(f"{'cells_built':24} {sum(patch.cells.values()):8d}\n")
        for master, count in sorted(patch.cells.items()):
            report.write(f"  {master:22} {count:8d}\n")
    print(open(report_path).read(), end="")


if __name__ == "__main__":
    try:
        main()
    except ValueError as error:
        print(f"cones: FAIL {error}")
        sys.exit(1)
