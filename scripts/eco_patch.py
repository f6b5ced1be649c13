"""Patch of a metal-only change, from the changed netlist onto the spare cells of the released layout."""

import argparse
import gzip
import json
import re
import sys
import zlib
from collections import defaultdict

import numpy as np

WORDS = 64
SCAN_PINS = {"SE", "SI"}
CONSTANT_INPUTS = {"scan_en": 0}
SPARE_KINDS = {
    "NAND2x1_ASAP7_75t_L": ("nand2a", "nand2b"),
    "NOR2x1_ASAP7_75t_L": ("nor2a", "nor2b"),
    "INVx1_ASAP7_75t_L": ("inva", "invb"),
    "BUFx2_ASAP7_75t_L": ("buf",),
    "AOI22x1_ASAP7_75t_L": ("aoi22",),
    "AO22x1_ASAP7_75t_L": ("ao22",),
    "AO21x1_ASAP7_75t_L": ("ao21",),
    "SDFHx1_ASAP7_75t_L": ("flop",),
}
SPARE_FLOP = "SDFHx1_ASAP7_75t_L"
SPARE_NAME = re.compile(r"^(spare_\w+?_\d+)_([a-z0-9]+)$")

# How far back from a differing point a rectification is looked for, in gates,
# and the largest fan-out cone that a candidate may have.
SEARCH_DEPTH = 6
CONE_LIMIT = 2000


class Stop(Exception):
    pass


# liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [m for m in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            cells[match.group(1)] = parse_cell(body)
    return cells


def parse_cell(body):
    cell = {"pins": {}, "sequential": bool(re.search(r"\b(ff|latch|statetable)\s*\(", body)),
            "clock_gate": bool(re.search(r"\bclock_gating_integrated_cell\s*:", body))}
    pins = list(re.finditer(r'\b(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)\s*\{', body))
    for index, match in enumerate(pins):
        end = pins[index + 1].start() if index + 1 < len(pins) else len(body)
        text = body[match.end():end]
        direction = re.search(r"\bdirection\s*:\s*(\w+)", text)
        function = re.search(r'(?<![\w])function\s*:\s*"([^"]*)"', text)
        cell["pins"][match.group(1)] = {
            "direction": direction.group(1) if direction else "internal",
            "function": function.group(1) if function else None,
            "clock": bool(re.search(r"\bclock\s*:\s*true", text)),
        }
    return cell


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&|+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = expression()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def xor_level():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def and_level():
        node = xor_level()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^", "'")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, xor_level())
        return node

    def expression():
        node = and_level()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, and_level())
        return node

    return expression()


def function_pins(node):
    if node[0] == "pin":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(function_pins(child) for child in node[1:]))


def python_text(node):
    kind = node[0]
    if kind == "pin":
        return "v_" + node[1]
    if kind == "const":
        return "ONES" if node[1] else "ZEROS"
    if kind == "not":
        return "~(" + python_text(node[1]) + ")"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return "(" + python_text(node[1]) + operator + python_text(node[2]) + ")"


def verilog_text(node, names):
    kind = node[0]
    if kind == "pin":
        return names[node[1]]
    if kind == "const":
        return "1'b1" if node[1] else "1'b0"
    if kind == "not":
        return "~(" + verilog_text(node[1], names) + ")"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return "(" + verilog_text(node[1], names) + " " + operator + " " + verilog_text(node[2], names) + ")"


class Library:
    def __init__(self, paths):
        self.cells = read_liberty(paths)
        self.compiled = {}

    def pin(self, cell, pin):
        pins = self.cells[cell]["pins"]
        return pins.get(pin) or pins.get(pin.split("[")[0], {})

    def direction(self, cell, pin):
        return self.pin(cell, pin).get("direction")

    def outputs(self, cell):
        return [name for name, pin in self.cells[cell]["pins"].items() if pin["direction"] == "output"]

    def is_logic(self, cell):
        # a cell whose every output has a function of its own inputs
        info = self.cells.get(cell)
        if info is None or info["sequential"]:
            return False
        outputs = self.outputs(cell)
        return bool(outputs) and all(info["pins"][name]["function"] for name in outputs)

    def is_flop(self, cell):
        info = self.cells.get(cell)
        return bool(info and info["sequential"] and not info["clock_gate"] and any(
            (pin["function"] or "").startswith("IQ") for pin in info["pins"].values() if pin["direction"] == "output"))

    def buffer(self, cell):
        # (input pin, inverted) of a buffer or inverter, else None
        if not self.is_logic(cell) or len(self.outputs(cell)) != 1:
            return None
        tree, inputs, _ = self.function(cell, self.outputs(cell)[0])
        if len(inputs) != 1:
            return None
        if tree == ("pin", inputs[0]):
            return inputs[0], False
        if tree == ("not", ("pin", inputs[0])):
            return inputs[0], True
        return None

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.compiled:
            tree = parse_function(self.cells[cell]["pins"][pin]["function"])
            inputs = sorted(function_pins(tree))
            code = "lambda {}: {}".format(", ".join("v_" + name for name in inputs) or "_=None", python_text(tree))
            self.compiled[key] = (tree, inputs, eval(code, {"ONES": ONES, "ZEROS": ZEROS}))
        return self.compiled[key]


ONES = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF), dtype=np.uint64)
ZEROS = np.zeros(WORDS, dtype=np.uint64)


# verilog netlists, flat

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|/\*.*?\*/|//[^\n]*|\S", re.S)


def net_key(name, index=None):
    name = name[1:] if name.startswith("\\") else name
    return name if index is None else "{}[{}]".format(name, index)


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            tokens = [t for t in TOKEN.findall(handle.read()) if not t.startswith(("//", "/*"))]
        self.instances = {}
        self.inputs = []
        self.outputs = []
        self.aliases = {}
        buses = {}
        position = 0

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        def reference():
            token = take()
            if token == "{":
                raise Stop("{}: a concatenation outside a pin is not read".format(path))
            if re.match(r"\d+'", token):
                return "1'b1" if token.endswith("1") else "1'b0"
            name = net_key(token)
            if position < len(tokens) and tokens[position] == "[":
                take()
                index = take()
                take()
                return net_key(name, index)
            return name

        while position < len(tokens):
            token = take()
            if token == "module":
                while take() != ";":
                    pass
            elif token in ("input", "output", "inout", "wire"):
                width = None
                if tokens[position] == "[":
                    take()
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                    width = (high, low)
                names = []
                while True:
                    names.append(net_key(take()))
                    if take() == ";":
                        break
                for name in names:
                    bits = [name] if width is None else [
                        net_key(name, i) for i in range(min(width), max(width) + 1)]
                    if width is not None:
                        buses[name] = width
                    if token == "input":
                        self.inputs += bits
                    elif token == "output":
                        self.outputs += bits
            elif token == "assign":
                left = reference()
                take()
                right = reference()
                take()
                self.aliases[left] = right
            elif token == "endmodule":
                break
            else:
                cell = token
                name = net_key(take())
                take()
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        take()
                        continue
                    take()
                    pin = take()
                    take()
                    if tokens[position] == ")":
                        take()
                        continue
                    if tokens[position] == "{":
                        take()
                        bits = []
                        while True:
                            bits.append(reference())
                            if take() == "}":
                                break
                        for index, bit in enumerate(reversed(bits)):
                            pins["{}[{}]".format(pin, index)] = bit
                    else:
                        pins[pin] = reference()
                    take()
                take()
                take()
                self.instances[name] = (cell, pins)

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net


def register_key(name):
    # RTL register behind an instance, without the mapped flop's suffix or a tree copy's number
    name = re.sub(r"_copy\d+$", "", name)
    return re.sub(r"\$_[A-Za-z0-9]+_[A-Za-z0-9]*_$", "", name)


def random_words(key):
    seed = zlib.crc32(key.encode())
    return np.random.default_rng(seed).integers(0, 2**64, size=WORDS, dtype=np.uint64)


def pin_state(cell, pin):
    # QN of a flop is the complement of the state that D loads, so both netlists share one word per register
    return "Q" if pin == "QN" else pin


class Simulation:
    """Random words on every register output, input port and macro output, and the logic evaluated on them.

    A register's words are keyed by its RTL name, so that the released and the changed netlist
    share them; state_names gives the key of an instance that stands for another register.
    """

    def __init__(self, netlist, library, state_names=None):
        self.netlist = netlist
        self.library = library
        self.values = {"1'b0": ZEROS, "1'b1": ONES}
        self.driver = {}
        self.loads = defaultdict(list)
        self.sources = set()
        self.order = []
        state_names = state_names or {}
        for name in netlist.inputs:
            self.values[name] = ZEROS if name in CONSTANT_INPUTS else random_words("port " + name)
            self.sources.add(name)
        logic = []
        for name, (cell, pins) in netlist.instances.items():
            if cell not in library.cells:
                raise Stop("cell {} of {} is in no Liberty file".format(cell, name))
            for pin, net in pins.items():
                net = netlist.resolve(net)
                if library.direction(cell, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            if library.is_logic(cell):
                logic.append(name)
                continue
            key = state_names.get(name, register_key(name))
            for pin in pins:
                if library.direction(cell, pin) == "output":
                    net = netlist.resolve(pins[pin])
                    self.values[net] = random_words("state {}/{}".format(key, pin_state(cell, pin)))
                    if pin_state(cell, pin) != pin:
                        self.values[net] = ~self.values[net]
                    self.sources.add(net)
        self.evaluate(logic)

    def evaluate(self, logic):
        netlist = self.netlist
        waiting = {}
        ready = []
        for name in logic:
            cell, pins = netlist.instances[name]
            count = 0
            for pin, net in pins.items():
                if self.library.direction(cell, pin) != "output":
                    net = netlist.resolve(net)
                    if net not in self.values and net in self.driver:
                        count += 1
            waiting[name] = count
            if count == 0:
                ready.append(name)
        while ready:
            name = ready.pop()
            self.order.append(name)
            cell, pins = netlist.instances[name]
            for pin in self.library.outputs(cell):
                if pin not in pins:
                    continue
                _, inputs, function = self.library.function(cell, pin)
                arguments = [self.value(pins.get(i)) for i in inputs]
                net = netlist.resolve(pins[pin])
                self.values[net] = function(*arguments) if arguments else function()
                for load, load_pin in self.loads[net]:
                    if load in waiting and self.library.direction(netlist.instances[load][0], load_pin) != "output":
                        waiting[load] -= 1
                        if waiting[load] == 0:
                            ready.append(load)
        if len(self.order) != len(logic):
            raise Stop("{} logic cells lie on a loop".format(len(logic) - len(self.order)))

    def value(self, net):
        if net is None:
            return ZEROS
        net = self.netlist.resolve(net)
        if net not in self.values:
            self.values[net] = random_words("undriven " + net)
        return self.values[net]

    def known(self, net):
        return net in self.driver or net in self.sources


class Engine:
    """The simulated netlist again, with some input pins forced to other words."""

    def __init__(self, simulation):
        self.simulation = simulation
        self.netlist = simulation.netlist
        self.library = simulation.library
        self.rank = {name: index for index, name in enumerate(simulation.order)}

    def cone(self, starts, limit=None):
        # logic fed from the given cells, themselves included, in evaluation order, or None past the limit
        seen = set()
        stack = [name for name in starts if name in self.rank]
        seen.update(stack)
        while stack:
            if limit is not None and len(seen) > limit:
                return None
            name = stack.pop()
            cell, pins = self.netlist.instances[name]
            for pin in self.library.outputs(cell):
                if pin not in pins:
                    continue
                for load, _ in self.simulation.loads[self.netlist.resolve(pins[pin])]:
                    if load in self.rank and load not in seen:
                        seen.add(load)
                        stack.append(load)
        return sorted(seen, key=self.rank.get)

    def cone_nets(self, starts):
        nets = set()
        for name in self.cone(starts):
            cell, pins = self.netlist.instances[name]
            nets.update(self.netlist.resolve(pins[p]) for p in self.library.outputs(cell) if p in pins)
        return nets

    def run(self, forced, limit=None):
        # net words that change when the pins in forced see the given words, or None past the limit
        gates = self.cone({name for name, _ in forced}, limit)
        if gates is None:
            return None
        values = {}
        for name in gates:
            cell, pins = self.netlist.instances[name]
            for pin in self.library.outputs(cell):
                if pin not in pins:
                    continue
                _, inputs, function = self.library.function(cell, pin)
                arguments = [forced[(name, i)] if (name, i) in forced else self.lookup(values, pins.get(i))
                             for i in inputs]
                values[self.netlist.resolve(pins[pin])] = function(*arguments) if arguments else function()
        return values

    def lookup(self, values, net):
        if net is None:
            return ZEROS
        net = self.netlist.resolve(net)
        return values[net] if net in values else self.simulation.value(net)


ONES = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF), dtype=np.uint64)
ZEROS = np.zeros(WORDS, dtype=np.uint64)


def compare_points(netlist, library):
    # register and macro inputs, clocks and scan pins left out, and the output ports
    points = {}
    for name, (cell, pins) in netlist.instances.items():
        if library.is_logic(cell) or SPARE_NAME.match(name):
            continue
        for pin, net in pins.items():
            attributes = library.pin(cell, pin)
            if attributes.get("direction") == "input" and not attributes.get("clock") and pin not in SCAN_PINS:
                points[(name, pin)] = netlist.resolve(net)
    for port in netlist.outputs:
        if not port.startswith("scan_out"):
            points[("port", port)] = netlist.resolve(port)
    return points


def point_key(point):
    name, pin = point
    return point if name == "port" else (register_key(name), pin)


def keyed_points(netlist, library):
    keyed = {}
    for point, net in compare_points(netlist, library).items():
        keyed.setdefault(point_key(point), []).append((point, net))
    return keyed


def signature(words):
    return words.tobytes()


def constant(words):
    return not words.any() or not (~words).any()


# cone

def clock_root(netlist, simulation, library, net):
    # the first cell above a clock pin that is no buffer or inverter, and the inversions on the way
    inverted = False
    for _ in range(64):
        net = netlist.resolve(net)
        if net not in simulation.driver:
            return ("port", net), inverted
        name, pin = simulation.driver[net]
        cell, pins = netlist.instances[name]
        buffer = library.buffer(cell)
        if buffer is None:
            return (name, pin), inverted
        net = pins[buffer[0]]
        inverted ^= buffer[1]
    raise Stop("the clock above {} runs through more than 64 buffers".format(net))


def new_registers(changed, new, library, released):
    old_keys = {register_key(n) for n, (c, _) in released.instances.items() if not library.is_logic(c)}
    registers = {}
    for name, (cell, pins) in changed.instances.items():
        key = register_key(name)
        if library.is_logic(cell) or key in old_keys:
            continue
        if not library.is_flop(cell):
            raise Stop("{} ({}) of the changed netlist is new and no flop, which no spare can stand for".format(name, cell))
        inputs = sorted(p for p in library.cells[cell]["pins"] if library.direction(cell, p) == "input")
        outputs = [p for p in library.outputs(cell) if p in pins]
        if inputs != ["CLK", "D"] or outputs not in (["QN"], ["Q"]):
            raise Stop("the new register {} is a {} with inputs {}, which a spare {} cannot stand for"
                       .format(key, cell, ", ".join(inputs), SPARE_FLOP))
        (root, root_pin), inverted = clock_root(changed, new, library, pins["CLK"])
        if root != "port" and library.cells[changed.instances[root][0]]["clock_gate"]:
            raise Stop("the new register {} is clocked behind the clock gate {}; a spare flop is joined only "
                       "to a clock tree without a gate".format(key, root))
        if root != "port" and root not in released.instances:
            raise Stop("the clock of the new register {} comes from {}, which the released netlist lacks"
                       .format(key, root))
        registers[key] = {"instance": name, "cell": cell, "output": outputs[0],
                          "clock_root": root_pin if root == "port" else "{}/{}".format(root, root_pin),
                          "clock_inverted": inverted}
    return registers


class Rectifier:
    """Released pins that take a net of the changed netlist, so that every compare point agrees with it."""

    def __init__(self, released, placed, changed, library, old, new):
        self.released = released
        self.placed = placed
        self.library = library
        self.old = old
        self.new = new
        self.engine = Engine(old)
        self.points = compare_points(released, library)
        changed_points = keyed_points(changed, library)
        self.targets = {}
        for point, net in self.points.items():
            key = point_key(point)
            if key in changed_points:
                self.targets[point] = new.value(changed_points[key][0][1])
            else:
                self.targets[point] = old.value(net)
        self.point_loads = defaultdict(list)
        for point, net in self.points.items():
            if point[0] != "port":
                self.point_loads[net].append(point)
        self.clock_nets = set()
        for name, (cell, pins) in released.instances.items():
            for pin, net in pins.items():
                if library.pin(cell, pin).get("clock"):
                    self.clock_nets.add(released.resolve(net))
        names = [n for n in new.values if n not in ("1'b0", "1'b1") and new.known(n) and not constant(new.values[n])]
        self.names = names
        self.matrix = np.stack([new.values[n] for n in names])
        self.forced = {}

    def movable(self, name, pin):
        if name == "port" or SPARE_NAME.match(name) or pin in SCAN_PINS:
            return False
        cell, _ = self.released.instances[name]
        if self.library.pin(cell, pin).get("clock"):
            return False
        base = re.sub(r"_copy\d+$", "", name)
        return name in self.placed.instances or (base != name and base in self.placed.instances)

    def point_value(self, point, values, forced):
        if point in forced:
            return forced[point]
        return self.engine.lookup(values, self.points[point])

    def differing(self):
        forced = self.forced_words(self.forced)
        values = self.engine.run(forced)
        return [p for p in self.points if not np.array_equal(self.point_value(p, values, forced), self.targets[p])]

    def forced_words(self, forced):
        return {pin: (~self.new.values[net] if inverted else self.new.values[net]) for pin, (net, inverted) in forced.items()}

    def candidates(self, differing):
        found = set()
        for point in differing:
            name, pin = point
            if self.movable(name, pin) and point not in self.forced:
                found.add(frozenset([point]))
            net = self.points[point]
            frontier = [(net, 0)]
            seen = {net}
            while frontier:
                net, depth = frontier.pop()
                if net not in self.clock_nets and net not in ("1'b0", "1'b1"):
                    loads = [load for load in self.old.loads[net] if load[1] not in SCAN_PINS]
                    if loads and all(self.movable(*load) and load not in self.forced for load in loads):
                        found.add(frozenset(loads))
                if depth >= SEARCH_DEPTH or net not in self.old.driver:
                    continue
                driver, _ = self.old.driver[net]
                cell, pins = self.released.instances[driver]
                if not self.library.is_logic(cell):
                    continue
                for input_pin, input_net in pins.items():
                    if self.library.direction(cell, input_pin) == "output":
                        continue
                    if self.movable(driver, input_pin) and (driver, input_pin) not in self.forced:
                        found.add(frozenset([(driver, input_pin)]))
                    input_net = self.released.resolve(input_net)
                    if input_net not in seen:
                        seen.add(input_net)
                        frontier.append((input_net, depth + 1))
        return found

    def evaluate(self, pins, differing):
        base = self.forced_words(self.forced)
        outcomes = []
        for words in (ZEROS, ONES):
            forced = dict(base)
            forced.update({pin: words for pin in pins})
            values = self.engine.run(forced, CONE_LIMIT)
            if values is None:
                return None
            outcomes.append((forced, values))
        reached = set(p for p in pins if p in self.points)
        for net in outcomes[0][1]:
            reached.update(self.point_loads.get(net, ()))
        good = []
        for forced, values in outcomes:
            fine = ONES
            for point in reached:
                fine = fine & ~(self.point_value(point, values, forced) ^ self.targets[point])
            good.append(fine)
        if (~good[0] & ~good[1]).any():
            return None
        care = good[0] ^ good[1]
        covered = [p for p in reached if p in differing]
        if not covered or not care.any():
            return None
        wanted = good[1] & ~good[0]
        matches = self.matches(wanted, care)
        if not matches:
            return None
        return {"pins": pins, "covered": covered, "matches": matches}

    def matches(self, wanted, care):
        found = []
        for inverted, words in ((False, wanted), (True, ~wanted)):
            rows = np.flatnonzero(~(((self.matrix ^ words) & care).any(axis=1)))
            for row in rows:
                exact = np.array_equal(self.matrix[row], words)
                found.append((not exact, inverted, self.names[row]))
        return sorted(found)

    def alternatives(self, pins):
        # the nets of the changed netlist that could serve these pins, the other pins as they are
        saved = {pin: self.forced.pop(pin) for pin in pins}
        result = self.evaluate(frozenset(pins), set(self.points))
        self.forced.update(saved)
        return result["matches"] if result else [(False,) + saved[pins[0]][::-1]]

    def solve(self, logic, built):
        # greedy, by points mended for each moved pin, then points mended, then new gates
        built = set(built)
        for _ in range(40):
            differing = self.differing()
            if not differing:
                return
            best = None
            for pins in sorted(self.candidates(differing), key=sorted):
                result = self.evaluate(pins, set(differing))
                if result is None:
                    continue
                cost = None
                for inexact, inverted, net in result["matches"][:20]:
                    found = logic.needed(net)
                    if found is not None and (cost is None or (len(found - built), inexact) < cost[:2]):
                        cost = (len(found - built), inexact, inverted, net, found)
                if cost is None:
                    continue
                rank = (-len(result["covered"]) / len(pins), -len(result["covered"]), cost[0], cost[1], sorted(pins))
                if best is None or rank < best[0]:
                    best = (rank, pins, cost)
            if best is None:
                first = sorted(differing)[0]
                raise Stop("no released net or pin near {}/{} can take the change alone; {} points differ"
                           .format(first[0], first[1], len(differing)))
            _, pins, (_, _, inverted, net, found) = best
            for pin in pins:
                self.forced[pin] = (net, inverted)
            built |= found
        raise Stop("the change did not settle after 40 rectifications")


class ChangedCone:
    """The new gates of the changed netlist behind a net, down to released nets and new registers."""

    def __init__(self, changed, library, new, registers):
        self.changed = changed
        self.library = library
        self.new = new
        self.table = {}
        self.flop_outputs = {}
        for key, register in registers.items():
            pins = changed.instances[register["instance"]][1]
            self.flop_outputs[changed.resolve(pins[register["output"]])] = key

    def use(self, old, early, excluded):
        # released nets that keep their words after the patch, and in the placed netlist too
        self.table = {}
        for net, words in old.values.items():
            if net in ("1'b0", "1'b1") or not old.known(net) or net in excluded:
                continue
            if constant(words) or (net in old.driver and SPARE_NAME.match(old.driver[net][0])):
                continue
            if net not in early.values or not np.array_equal(early.values[net], words):
                continue
            self.table.setdefault(signature(words), []).append(net)

    def walk(self, net, gates, boundary, visited):
        changed = self.changed
        net = changed.resolve(net)
        if net in visited or net in ("1'b0", "1'b1") or net in self.flop_outputs:
            return
        visited.add(net)
        words = self.new.value(net)
        if not constant(words):
            for inverted, found in ((False, self.table.get(signature(words))),
                                    (True, self.table.get(signature(~words)))):
                if found:
                    boundary[net] = (found, inverted)
                    return
        if net not in self.new.driver:
            raise Stop("net {} of the changed netlist has no match in the released one".format(net))
        instance, _ = self.new.driver[net]
        cell, pins = changed.instances[instance]
        if not self.library.is_logic(cell):
            raise Stop("{} ({}) of the changed netlist has no match in the released one".format(instance, cell))
        gates.append(instance)
        for pin, input_net in pins.items():
            if self.library.direction(cell, pin) != "output":
                self.walk(input_net, gates, boundary, visited)

    def needed(self, net):
        gates = []
        try:
            self.walk(net, gates, {}, set())
        except Stop:
            return None
        return set(gates)


def cone(arguments):
    library = Library(arguments.liberty)
    released = Netlist(arguments.released)
    placed = Netlist(arguments.placed)
    changed = Netlist(arguments.changed)
    old = Simulation(released, library)
    early = Simulation(placed, library)
    new = Simulation(changed, library)

    registers = new_registers(changed, new, library, released)
    old_keys = set(keyed_points(released, library))
    for key in keyed_points(changed, library):
        if key not in old_keys and key[0] not in registers:
            raise Stop("the changed netlist has {}/{}, which the released one lacks and no spare can give"
                       .format(*key))

    rectifier = Rectifier(released, placed, changed, library, old, new)
    differing = rectifier.differing()
    if not differing and not registers:
        raise Stop("the changed netlist equals the released one at every register, macro and output")
    logic = ChangedCone(changed, library, new, registers)
    logic.use(old, early, rectifier.clock_nets)
    built = set()
    for register in registers.values():
        found = logic.needed(changed.instances[register["instance"]][1]["D"])
        built |= found or set()
    rectifier.solve(logic, built)

    # Each group of pins takes, of the nets that serve it, the one that adds the fewest new gates,
    # with only the released nets that the patch leaves as they are.
    moved = {name for name, _ in rectifier.forced}
    logic.use(old, early, rectifier.engine.cone_nets(moved) | rectifier.clock_nets)
    built = set()
    for register in registers.values():
        net = changed.instances[register["instance"]][1]["D"]
        found = logic.needed(net)
        if found is None:
            logic.walk(net, [], {}, set())
        built |= found
    groups = defaultdict(list)
    for pin, source in rectifier.forced.items():
        groups[source].append(pin)
    for source, pins in sorted(groups.items(), key=lambda item: sorted(item[1])):
        best = None
        for inexact, inverted, net in rectifier.alternatives(sorted(pins)):
            found = logic.needed(net)
            if found is None:
                continue
            rank = (len(found - built), inexact, inverted, net)
            if best is None or rank < best[0]:
                best = (rank, net, inverted, found)
        if best is None:
            logic.walk(source[0], [], {}, set())
            raise Stop("no net of the changed netlist serves {}/{}".format(*sorted(pins)[0]))
        _, net, inverted, found = best
        for pin in pins:
            rectifier.forced[pin] = (net, inverted)
        built |= found
    if rectifier.differing():
        raise Stop("the chosen nets of the changed netlist do not agree at every compare point")

    gates = []
    boundary = {}
    visited = set()
    outputs = {}
    for pin, (net, inverted) in sorted(rectifier.forced.items()):
        outputs.setdefault((net, inverted), []).append("{}/{}".format(*pin))
    for net, inverted in sorted(outputs):
        logic.walk(net, gates, boundary, visited)
    for key in sorted(registers):
        logic.walk(changed.instances[registers[key]["instance"]][1]["D"], gates, boundary, visited)

    write_cone(arguments, changed, library, gates, boundary, outputs, registers)
    print("eco: {} points differ from the released netlist, {} new registers".format(len(differing), len(registers)))
    for (net, inverted), sinks in sorted(outputs.items()):
        print("eco:   {} pins take {}{} of the changed netlist: {}".format(
            len(sinks), "the inverse of " if inverted else "", net, ", ".join(sinks)))
    for key, register in sorted(registers.items()):
        print("eco:   new register {} ({}), clocked from {}".format(key, register["cell"], register["clock_root"]))
    print("eco: {} gates of the changed netlist are new, {} nets of the released one feed them"
          .format(len(gates), len(boundary)))


def verilog_name(net):
    return "\\{} ".format(net)


def write_cone(arguments, changed, library, gates, boundary, outputs, registers):
    inputs = {}
    lines = []
    for index, (net, (candidates, inverted)) in enumerate(sorted(boundary.items())):
        port = "in_{}".format(index)
        inputs[port] = {"candidates": sorted(candidates), "inverted": inverted, "net": net}
        lines.append("  assign {} = {}{};".format(verilog_name(net), "~" if inverted else "", port))
    # the port of a new register is its spare's QN, the complement of the state
    flops = {}
    for index, key in enumerate(sorted(registers)):
        register = registers[key]
        register["q"] = "q_{}".format(index)
        register["d"] = "d_{}".format(index)
        cell, pins = changed.instances[register["instance"]]
        net = changed.resolve(pins[register["output"]])
        flops[register["q"]] = net
        lines.append("  assign {} = {}{};".format(verilog_name(net), "~" if register["output"] == "Q" else "",
                                                  register["q"]))
    for gate in gates:
        cell, pins = changed.instances[gate]
        for pin in library.outputs(cell):
            if pin not in pins or changed.resolve(pins[pin]) in boundary:
                continue
            tree, pin_names, _ = library.function(cell, pin)
            names = {p: verilog_name(changed.resolve(pins[p])) if p in pins else "1'b0" for p in pin_names}
            lines.append("  assign {} = {};".format(verilog_name(changed.resolve(pins[pin])), verilog_text(tree, names)))
    ports_out = {}
    for index, ((net, inverted), sinks) in enumerate(sorted(outputs.items())):
        port = "out_{}".format(index)
        ports_out[port] = {"sinks": sinks, "net": net, "inverted": inverted}
        lines.append("  assign {} = {}{};".format(port, "~" if inverted else "", verilog_name(net)))
    for key in sorted(registers):
        register = registers[key]
        net = changed.resolve(changed.instances[register["instance"]][1]["D"])
        lines.append("  assign {} = {};".format(register["d"], verilog_name(net) if net not in ("1'b0", "1'b1") else net))
    wires = sorted({changed.resolve(n) for n in boundary} | set(flops.values()) | {
        changed.resolve(changed.instances[g][1][p]) for g in gates
        for p in library.outputs(changed.instances[g][0]) if p in changed.instances[g][1]})
    port_names = list(inputs) + list(flops) + list(ports_out) + [registers[k]["d"] for k in sorted(registers)]
    with open(arguments.cone, "w") as handle:
        handle.write("// generated by scripts/eco_patch.py cone\n")
        handle.write("module eco_patch ({});\n".format(", ".join(port_names)))
        for port in list(inputs) + list(flops):
            handle.write("  input {};\n".format(port))
        for port in list(ports_out) + [registers[k]["d"] for k in sorted(registers)]:
            handle.write("  output {};\n".format(port))
        for wire in wires:
            handle.write("  wire {};\n".format(verilog_name(wire)))
        handle.write("\n".join(lines) + "\nendmodule\n")
    with open(arguments.ports, "w") as handle:
        json.dump({"inputs": inputs, "outputs": ports_out, "registers": registers}, handle, indent=1, sort_keys=True)


# spares

def read_def_components(path, names=None):
    places = {}
    units = 1000
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    if names is None or name in names or name.startswith("spare_"):
                        places[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    return places


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


class Wiring:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in netlist.instances.items():
            for pin, net in pins.items():
                net = netlist.resolve(net)
                if library.direction(cell, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def mean(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def distance(a, b):
    if a is None or b is None:
        return float("inf")
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def clock_leaves(released, wiring, library, root):
    # leaf nets below the root through buffers alone, with their flops, a clock gate ending its branch
    name, pin = root.rsplit("/", 1) if "/" in root else ("port", root)
    start = released.resolve(root if name == "port" else released.instances[name][1][pin])
    leaves = []
    stack = [(start, 0, False)]
    while stack:
        net, depth, inverted = stack.pop()
        flops = []
        for load, load_pin in wiring.loads[net]:
            cell, pins = released.instances[load]
            buffer = library.buffer(cell)
            if buffer is not None and load_pin == buffer[0]:
                output = library.outputs(cell)[0]
                if output in pins:
                    stack.append((released.resolve(pins[output]), depth + 1, inverted ^ buffer[1]))
            elif library.is_flop(cell) and library.pin(cell, load_pin).get("clock") and not SPARE_NAME.match(load):
                flops.append(load)
        if depth > 0 and flops and not inverted:
            leaves.append((net, wiring.driver[net][0], flops))
    return leaves


def patched_netlist(netlist, rows, skip_copies):
    instances = dict(netlist.instances)
    for row in rows:
        name, pin, net = row[:3]
        if pin == "CLK" and len(row) > 3:
            continue
        if name not in instances:
            if skip_copies and re.search(r"_copy\d+$", name) and re.sub(r"_copy\d+$", "", name) in instances:
                continue
            raise Stop("the patch names {}, which a netlist it is made for lacks".format(name))
        cell, pins = instances[name]
        pins = dict(pins)
        pins[pin] = net
        instances[name] = (cell, pins)
    copy = Netlist.__new__(Netlist)
    copy.instances = instances
    copy.inputs = netlist.inputs
    copy.outputs = netlist.outputs
    copy.aliases = netlist.aliases
    return copy


def check_patch(label, netlist, original, new, changed, library, rows, registers, flops):
    # every compare point of the patched netlist against the changed one, and each spare flop's D
    # against its register's
    state_names = {flops[key]: key for key in flops}
    patched = Simulation(patched_netlist(netlist, rows, label == "placed"), library, state_names)
    changed_points = keyed_points(changed, library)
    original_points = compare_points(netlist, library)
    wrong = []
    count = 0
    for point, net in compare_points(patched.netlist, library).items():
        key = point_key(point)
        if key in changed_points:
            target = new.value(changed_points[key][0][1])
        else:
            target = original.value(original_points[point])
        count += 1
        if not np.array_equal(patched.value(net), target):
            wrong.append("{}/{}".format(*point))
    for key, register in registers.items():
        count += 1
        flop_d = patched.netlist.instances[flops[key]][1]["D"]
        if not np.array_equal(patched.value(flop_d), new.value(changed.instances[register["instance"]][1]["D"])):
            wrong.append("{} ({})".format(flops[key], key))
    if wrong:
        raise Stop("the patched {} netlist differs from the changed one at {} points, first {}"
                   .format(label, len(wrong), ", ".join(sorted(wrong)[:3])))
    return count


def spares(arguments):
    library = Library(arguments.liberty)
    released = Netlist(arguments.released)
    placed = Netlist(arguments.placed)
    changed = Netlist(arguments.changed)
    mapped = Netlist(arguments.mapped)
    with open(arguments.ports) as handle:
        ports = json.load(handle)
    registers = ports["registers"]
    q_ports = {r["q"]: key for key, r in registers.items()}
    d_ports = {r["d"]: key for key, r in registers.items()}

    wiring = Wiring(released, library)
    places = read_def_components(arguments.defile)
    sizes = read_lef_sizes(arguments.lef)

    def centre(instance):
        if instance not in places:
            return None
        master, x, y = places[instance]
        width, height = sizes.get(master, (0.0, 0.0))
        return (x + width / 2, y + height / 2)

    def net_place(net):
        if net in wiring.driver:
            return centre(wiring.driver[net][0])
        return None

    def sink_places(port):
        return [centre(s.rsplit("/", 1)[0]) for s in ports["outputs"][port]["sinks"]]

    # mapped patch, the driver, readers and end ports of each net
    drivers = {}
    readers = defaultdict(list)
    for name, (cell, pins) in mapped.instances.items():
        if cell not in SPARE_KINDS or cell == SPARE_FLOP:
            raise Stop("the patch needs {} ({}), which no spare group holds as a gate".format(cell, name))
        for pin, net in pins.items():
            net = mapped.resolve(net)
            if library.direction(cell, pin) == "output":
                drivers[net] = name
            else:
                readers[net].append(name)
    ends = defaultdict(list)
    for port in list(ports["outputs"]) + list(d_ports):
        ends[mapped.resolve(port)].append(port)

    def forward(net, found=None):
        found = set() if found is None else found
        net = mapped.resolve(net)
        found.update(ends.get(net, ()))
        for name in readers.get(net, ()):
            cell, pins = mapped.instances[name]
            for pin in library.outputs(cell):
                if pin in pins and mapped.resolve(pins[pin]) not in found:
                    found.add(mapped.resolve(pins[pin]))
                    forward(pins[pin], found)
        return {end for end in found if end in ports["outputs"] or end in d_ports}

    def backward(net, found=None):
        found = set() if found is None else found
        net = mapped.resolve(net)
        if net in ports["inputs"] or net in q_ports:
            found.add(net)
        elif net in drivers:
            cell, pins = mapped.instances[drivers[net]]
            for pin, input_net in pins.items():
                input_net = mapped.resolve(input_net)
                if library.direction(cell, pin) != "output" and input_net not in found:
                    found.add(input_net)
                    backward(input_net, found)
        elif net in ("1'b0", "1'b1"):
            raise Stop("the patch ties a spare input to a constant, which it does not do")
        return {end for end in found if end in ports["inputs"] or end in q_ports}

    everything = [p for port in ports["outputs"] for p in sink_places(port) if p is not None]
    middle = mean(everything) if everything else None

    # released nets that feed the patch, of equal candidates the one driven nearest the pins it serves
    feeds = {}
    for port, entry in ports["inputs"].items():
        served = [p for out in sorted(forward(port)) if out in ports["outputs"] for p in sink_places(out) if p is not None]
        target = mean(served) if served else middle
        choices = [(distance(net_place(n), target), n) for n in entry["candidates"] if net_place(n) is not None]
        if not choices:
            raise Stop("no driver of {} in the released layout".format(entry["candidates"][0]))
        feeds[port] = min(choices)[1]

    # free spares, every input on the group's tie net and the output open
    free = defaultdict(list)
    for name, (cell, pins) in released.instances.items():
        match = SPARE_NAME.match(name)
        if not match or cell not in SPARE_KINDS:
            continue
        tie = match.group(1) + "_low"
        if any(p in pins for p in library.outputs(cell)):
            continue
        if all(released.resolve(pins.get(p, "")) == tie for p in library.cells[cell]["pins"]
               if library.direction(cell, p) == "input"):
            free[cell].append(name)
    taken = set()
    report = []

    def take(cell, anchor, what):
        options = sorted((distance(centre(s), anchor), s) for s in free[cell] if s not in taken)
        if not options or options[0][0] > arguments.reach:
            nearest = "none is free" if not options else "the nearest free one is {} at {:.1f} um".format(
                options[0][1], options[0][0])
            raise Stop("cannot map the change onto spares: no free {} for {} within {:.1f} um of ({:.1f}, {:.1f}), {}"
                       .format(cell, what, arguments.reach, anchor[0], anchor[1], nearest))
        reach, spare = options[0]
        taken.add(spare)
        report.append({"spare": spare, "cell": cell, "for": what, "anchor": anchor, "distance": reach})
        return spare

    # spare flops first, each at the centre of the released cells and flops it connects to through the patch
    def flop_ends(key):
        register = registers[key]
        known = []
        total = 0
        for end in sorted(forward(register["q"])):
            if end in ports["outputs"]:
                places_here = [p for p in sink_places(end) if p is not None]
                known += places_here
                total += len(places_here)
            else:
                total += 1
                if d_ports[end] in flops:
                    known.append(centre(flops[d_ports[end]]))
        for end in sorted(backward(register["d"])):
            total += 1
            if end in q_ports:
                if q_ports[end] in flops:
                    known.append(centre(flops[q_ports[end]]))
            elif net_place(feeds[end]) is not None:
                known.append(net_place(feeds[end]))
        return known, total

    def nearest_flop(key, known):
        anchor = mean(known) if known else middle
        if anchor is None:
            raise Stop("the new register {} connects to no placed cell".format(key))
        options = sorted((distance(centre(s), anchor), s) for s in free[SPARE_FLOP]
                         if s not in flops.values() or flops.get(key) == s)
        return anchor, options

    flops = {}
    pending = set(registers)
    while pending:
        best = None
        for key in sorted(pending):
            known, total = flop_ends(key)
            rank = (len(known) / max(total, 1), len(known))
            if best is None or rank > best[0]:
                best = (rank, key, known)
        _, key, known = best
        anchor, options = nearest_flop(key, known)
        if options:
            flops[key] = options[0][1]
        pending.discard(key)

    # Registers that connect to one another move again, each to the spare nearest the centre of its
    # ends with the others in place, until none moves.
    for _ in range(20):
        moves = 0
        for key in sorted(registers):
            own = flops.pop(key, None)
            anchor, options = nearest_flop(key, flop_ends(key)[0])
            if options:
                flops[key] = options[0][1]
            moves += flops.get(key) != own
        if not moves:
            break
    for key in sorted(registers):
        anchor, options = nearest_flop(key, flop_ends(key)[0])
        if not options or options[0][0] > arguments.reach:
            nearest = "none is free" if not options else "the nearest free one is {} at {:.1f} um".format(
                options[0][1], options[0][0])
            raise Stop("cannot map the change onto spares: no free {} for {} within {:.1f} um of ({:.1f}, {:.1f}), {}"
                       .format(SPARE_FLOP, key, arguments.reach, anchor[0], anchor[1], nearest))
        taken.add(flops[key])
        report.append({"spare": flops[key], "cell": SPARE_FLOP, "for": key, "anchor": anchor,
                       "distance": distance(centre(flops[key]), anchor)})

    # gates from the ends backwards, so that each sees the places of its loads
    order = []
    seen = set()

    def visit(name):
        if name in seen:
            return
        seen.add(name)
        order.append(name)
        cell, pins = mapped.instances[name]
        for pin, net in pins.items():
            if library.direction(cell, pin) != "output" and mapped.resolve(net) in drivers:
                visit(drivers[mapped.resolve(net)])

    for port in list(ports["outputs"]) + sorted(d_ports):
        net = mapped.resolve(port)
        if net in drivers:
            visit(drivers[net])
    unused = [g for g in mapped.instances if g not in seen]
    if unused:
        raise Stop("gates {} of the mapped patch drive no output".format(", ".join(unused)))

    chosen = {}
    for name in order:
        cell, pins = mapped.instances[name]
        known = []
        for pin, net in pins.items():
            net = mapped.resolve(net)
            if library.direction(cell, pin) == "output":
                for end in ends.get(net, ()):
                    if end in ports["outputs"]:
                        known += [p for p in sink_places(end) if p is not None]
                    else:
                        known.append(centre(flops[d_ports[end]]))
                for other in readers.get(net, ()):
                    if other in chosen:
                        known.append(centre(chosen[other]))
            elif net in ports["inputs"] and net_place(feeds[net]) is not None:
                known.append(net_place(feeds[net]))
            elif net in q_ports:
                known.append(centre(flops[q_ports[net]]))
        chosen[name] = take(cell, mean(known) if known else middle, name)

    # hold pads, spare buffers in front of a spare flop's data pin, each the free one nearest the flop
    pads = {}
    for entry in arguments.pad:
        name, count = entry.split("=")
        if name not in flops.values():
            raise Stop("a pad is asked for {}, which the patch does not use as a flop".format(name))
        pads[name] = [take("BUFx2_ASAP7_75t_L", centre(name), "hold pad of " + name) for _ in range(int(count))]

    # clock of each spare flop, the nearest leaf net of its register's tree
    clocks = {}
    for key, register in sorted(registers.items()):
        if register["clock_inverted"]:
            raise Stop("the new register {} takes an inverted clock, which no leaf of a tree gives".format(key))
        here = centre(flops[key])
        options = []
        for net, driver, sinks in clock_leaves(released, wiring, library, register["clock_root"]):
            reach = min(distance(here, centre(s)) for s in sinks)
            options.append((reach, net, driver, len(sinks)))
        if not options:
            raise Stop("the tree of {} has no leaf net for the new register {}".format(register["clock_root"], key))
        clocks[key] = min(options)

    # connections, each spare pin onto its net, then each sink onto the patch output
    def patch_net(net):
        net = mapped.resolve(net)
        if net in ports["inputs"]:
            return feeds[net]
        if net in q_ports:
            return flops[q_ports[net]] + "_qn"
        if net in drivers:
            return chosen[drivers[net]] + "_y"
        raise Stop("net {} of the mapped patch is driven by nothing".format(net))

    rows = []
    for name in order:
        cell, pins = mapped.instances[name]
        for pin, net in sorted(pins.items()):
            rows.append((chosen[name], pin, patch_net(net)))
    for key, register in sorted(registers.items()):
        net = patch_net(register["d"])
        for pad in pads.get(flops[key], []):
            rows.append((pad, "A", net))
            rows.append((pad, "Y", pad + "_y"))
            net = pad + "_y"
        rows.append((flops[key], "D", net))
        rows.append((flops[key], "CLK", clocks[key][1], register["clock_root"]))
        rows.append((flops[key], "QN", flops[key] + "_qn"))
    for port, entry in sorted(ports["outputs"].items()):
        target = patch_net(port)
        for sink in entry["sinks"]:
            rows.append(tuple(sink.rsplit("/", 1)) + (target,))

    # the patch on the released and the placed netlist against the changed one, before any layout
    old = Simulation(released, library)
    new = Simulation(changed, library)
    checked = check_patch("released", released, old, new, changed, library, rows, registers, flops)
    check_patch("placed", placed, Simulation(placed, library), new, changed, library, rows, registers, flops)

    with open(arguments.patch, "w") as handle:
        handle.write("# generated by scripts/eco_patch.py spares\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    # Names for the equivalence check: each spare flop and each register that the changed synthesis
    # calls otherwise takes the changed netlist's name, so that the checker pairs them.
    names = {flops[key]: register["instance"] for key, register in registers.items()}
    changed_names = {register_key(n): n for n, (c, _) in changed.instances.items() if library.is_flop(c)}
    for name, (cell, _) in placed.instances.items():
        other = changed_names.get(register_key(name))
        if library.is_flop(cell) and other is not None and other != name:
            names[name] = other
    with open(arguments.names, "w") as handle:
        handle.write("# generated by scripts/eco_patch.py spares\n")
        for name in sorted(names):
            handle.write("{}\t{}\n".format(name, names[name]))

    summary = {"spares": report, "feeds": feeds, "pads": pads,
               "clocks": {key: {"spare": flops[key], "net": net, "driver": driver, "sinks": count, "distance": reach}
                          for key, (reach, net, driver, count) in clocks.items()}}
    with open(arguments.summary, "w") as handle:
        json.dump(summary, handle, indent=1, sort_keys=True)

    print("eco: {} spare cells used, reach at most {:.1f} um".format(len(report), arguments.reach))
    for entry in report:
        print("eco:   {:<28} {:<20} {:5.1f} um from ({:.1f}, {:.1f}) for {}".format(
            entry["spare"], entry["cell"], entry["distance"], entry["anchor"][0], entry["anchor"][1], entry["for"]))
    for port in sorted(feeds):
        print("eco:   {} from released net {}".format(port, feeds[port]))
    for key, (reach, net, driver, count) in sorted(clocks.items()):
        print("eco:   clock of {} from leaf net {} ({} with {} flops), {:.1f} um to its nearest flop".format(
            flops[key], net, driver, count, reach))
    if registers:
        print("eco: SE and SI of the spare flops stay on their groups' tie nets, so no scan chain changes")
    print("eco: the patched released and placed netlists equal the changed one at {} points in {} random states"
          .format(checked, WORDS * 64))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("cone", help="the logic that differs from the released netlist, as a module")
    first.add_argument("--liberty", nargs="+", required=True)
    first.add_argument("--released", required=True)
    first.add_argument("--placed", required=True)
    first.add_argument("--changed", required=True)
    first.add_argument("--cone", required=True)
    first.add_argument("--ports", required=True)
    second = commands.add_parser("spares", help="the mapped patch placed on free spares, as connections")
    second.add_argument("--liberty", nargs="+", required=True)
    second.add_argument("--released", required=True)
    second.add_argument("--placed", required=True)
    second.add_argument("--changed", required=True)
    second.add_argument("--def", dest="defile", required=True)
    second.add_argument("--lef", nargs="+", required=True)
    second.add_argument("--mapped", required=True)
    second.add_argument("--ports", required=True)
    second.add_argument("--patch", required=True)
    second.add_argument("--summary", required=True)
    second.add_argument("--names", required=True)
    second.add_argument("--reach", type=float, required=True)
    second.add_argument("--pad", nargs="*", default=[], help="FLOP=COUNT, spare buffers in front of a spare flop")
    arguments = parser.parse_args()
    try:
        {"cone": cone, "spares": spares}[arguments.command](arguments)
    except Stop as stop:
        print("eco: " + str(stop))
        sys.exit(1)


if __name__ == "__main__":
    main()
