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
}
SPARE_NAME = re.compile(r"^(spare_\w+?_\d+)_([a-z0-9]+)$")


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
    cell = {"pins": {}, "sequential": bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))}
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


def random_words(key):
    seed = zlib.crc32(key.encode())
    return np.random.default_rng(seed).integers(0, 2**64, size=WORDS, dtype=np.uint64)


class Simulation:
    """Random words on every register output, input port and macro output, and the logic evaluated on them."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.values = {"1'b0": ZEROS, "1'b1": ONES}
        self.driver = {}
        self.loads = defaultdict(list)
        self.sources = set()
        for name in netlist.inputs:
            self.values[name] = ZEROS if name in CONSTANT_INPUTS else random_words("port " + name)
            self.sources.add(name)
        logic = []
        for name, (cell, pins) in netlist.instances.items():
            info = library.cells.get(cell)
            if info is None:
                raise Stop("cell {} of {} is in no Liberty file".format(cell, name))
            for pin, net in pins.items():
                net = netlist.resolve(net)
                direction = library.direction(cell, pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            if library.is_logic(cell):
                logic.append(name)
            else:
                for pin in pins:
                    if library.direction(cell, pin) == "output":
                        net = netlist.resolve(pins[pin])
                        self.values[net] = random_words("state {}/{}".format(name, pin_state(cell, pin)))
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
        done = 0
        while ready:
            name = ready.pop()
            done += 1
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
        if done != len(logic):
            raise Stop("{} logic cells lie on a loop".format(len(logic) - done))

    def value(self, net):
        if net is None:
            return ZEROS
        net = self.netlist.resolve(net)
        if net not in self.values:
            self.values[net] = random_words("undriven " + net)
        return self.values[net]


def pin_state(cell, pin):
    # QN of a flop is the complement of the state that D loads, so both netlists share one word per register
    return "Q" if pin == "QN" else pin


def compare_points(netlist, library):
    points = {}
    for name, (cell, pins) in netlist.instances.items():
        if library.is_logic(cell):
            continue
        for pin, net in pins.items():
            attributes = library.pin(cell, pin)
            if attributes.get("direction") == "input" and not attributes.get("clock") and pin not in SCAN_PINS:
                points[(name, pin)] = net
    for port in netlist.outputs:
        if not port.startswith("scan_out"):
            points[("port", port)] = port
    return points


# cone

def signature(words):
    return words.tobytes()


def cone(arguments):
    library = Library(arguments.liberty)
    released = Netlist(arguments.released)
    changed = Netlist(arguments.changed)
    old = Simulation(released, library)
    new = Simulation(changed, library)

    old_points = compare_points(released, library)
    new_points = compare_points(changed, library)
    missing = sorted("{}/{}".format(*p) for p in new_points if p not in old_points and p[0] != "port")
    if missing:
        raise Stop("the changed netlist has {} register or macro pins that the released one lacks, first {}; "
                   "a new register needs a spare flop on the clock tree, which this stage does not connect"
                   .format(len(missing), missing[0]))
    differing = []
    for point, net in sorted(new_points.items()):
        if point not in old_points:
            continue
        if signature(new.value(net)) != signature(old.value(old_points[point])):
            differing.append(point)
    if not differing:
        raise Stop("the changed netlist equals the released one at every register, macro and output")

    table = {}
    for net, words in old.values.items():
        if net in ("1'b0", "1'b1") or (net not in old.driver and net not in old.sources):
            continue
        table.setdefault(signature(words), []).append(net)

    def matches(words):
        if not words.any() or not (~words).any():
            return [], False
        direct = table.get(signature(words))
        if direct:
            return direct, False
        return table.get(signature(~words), []), True

    gates = []
    boundary = {}
    visited = set()

    def walk(net):
        net = changed.resolve(net)
        if net in visited or net in ("1'b0", "1'b1"):
            return
        visited.add(net)
        words = new.value(net)
        candidates, inverted = matches(words)
        if candidates:
            boundary[net] = (candidates, inverted)
            return
        if net not in new.driver:
            raise Stop("net {} of the changed netlist has no match in the released one".format(net))
        instance, _ = new.driver[net]
        cell, pins = changed.instances[instance]
        if not library.is_logic(cell):
            raise Stop("{} ({}) of the changed netlist has no match in the released one".format(instance, cell))
        gates.append(instance)
        for pin, input_net in pins.items():
            if library.direction(cell, pin) != "output":
                walk(input_net)

    for point in differing:
        walk(new_points[point])

    sinks = {}
    for point in differing:
        name, pin = point
        sinks["{}/{}".format(name, pin)] = changed.resolve(new_points[point])
    write_cone(arguments, changed, library, gates, boundary, sinks, released)


def verilog_name(net):
    return "\\{} ".format(net)


def write_cone(arguments, changed, library, gates, boundary, sinks, released):
    inputs = {}
    lines = []
    for index, (net, (candidates, inverted)) in enumerate(sorted(boundary.items())):
        port = "in_{}".format(index)
        inputs[port] = {"candidates": sorted(candidates), "inverted": inverted, "net": net}
        lines.append("  assign {} = {}{};".format(verilog_name(net), "~" if inverted else "", port))
    for gate in gates:
        cell, pins = changed.instances[gate]
        for pin in library.outputs(cell):
            if pin not in pins or changed.resolve(pins[pin]) in boundary:
                continue
            tree, pin_names, _ = library.function(cell, pin)
            names = {p: verilog_name(changed.resolve(pins[p])) if p in pins else "1'b0" for p in pin_names}
            lines.append("  assign {} = {};".format(verilog_name(changed.resolve(pins[pin])), verilog_text(tree, names)))
    outputs = {}
    for index, (sink, net) in enumerate(sorted(sinks.items())):
        port = "out_{}".format(index)
        outputs[port] = {"sink": sink, "old_net": released.resolve(old_point_net(released, sink))}
        lines.append("  assign {} = {};".format(port, verilog_name(net) if net not in ("1'b0", "1'b1") else net))
    wires = sorted({changed.resolve(n) for n in boundary} | {
        changed.resolve(changed.instances[g][1][p]) for g in gates
        for p in library.outputs(changed.instances[g][0]) if p in changed.instances[g][1]})
    with open(arguments.cone, "w") as handle:
        handle.write("// generated by scripts/eco_patch.py cone\n")
        handle.write("module eco_patch ({});\n".format(", ".join(list(inputs) + list(outputs))))
        for port in inputs:
            handle.write("  input {};\n".format(port))
        for port in outputs:
            handle.write("  output {};\n".format(port))
        for wire in wires:
            handle.write("  wire {};\n".format(verilog_name(wire)))
        handle.write("\n".join(lines) + "\nendmodule\n")
    with open(arguments.ports, "w") as handle:
        json.dump({"inputs": inputs, "outputs": outputs}, handle, indent=1, sort_keys=True)
    print("eco: {} points differ from the released netlist".format(len(sinks)))
    for sink in sorted(sinks):
        print("eco:   {}".format(sink))
    print("eco: {} gates of the changed netlist are new, {} nets of the released one feed them"
          .format(len(gates), len(boundary)))


def old_point_net(released, sink):
    name, pin = sink.rsplit("/", 1)
    if name == "port":
        return pin
    return released.instances[name][1][pin]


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


def spares(arguments):
    library = Library(arguments.liberty)
    released = Netlist(arguments.released)
    mapped = Netlist(arguments.mapped)
    with open(arguments.ports) as handle:
        ports = json.load(handle)

    old = Simulation(released, library)
    places = read_def_components(arguments.defile)
    sizes = read_lef_sizes(arguments.lef)

    def centre(instance):
        master, x, y = places[instance]
        width, height = sizes.get(master, (0.0, 0.0))
        return (x + width / 2, y + height / 2)

    def net_place(net):
        if net in old.driver:
            instance = old.driver[net][0]
            if instance in places:
                return centre(instance)
        return None

    # released nets that feed the patch: of equal candidates, the one driven nearest the sinks
    sink_places = [centre(o["sink"].rsplit("/", 1)[0]) for o in ports["outputs"].values()
                   if not o["sink"].startswith("port/")]
    middle = (sum(p[0] for p in sink_places) / len(sink_places), sum(p[1] for p in sink_places) / len(sink_places))
    feeds = {}
    for port, entry in ports["inputs"].items():
        choices = [(distance(net_place(n), middle), n) for n in entry["candidates"] if net_place(n) is not None]
        if not choices:
            raise Stop("no driver of {} in the released layout".format(entry["candidates"][0]))
        feeds[port] = min(choices)[1]

    # free spares: every input on the group's tie net and the output open
    free = defaultdict(list)
    for name, (cell, pins) in released.instances.items():
        match = SPARE_NAME.match(name)
        if not match or cell not in SPARE_KINDS:
            continue
        tie = match.group(1) + "_low"
        outputs = library.outputs(cell)
        if any(p in pins for p in outputs):
            continue
        if all(pins.get(p) == tie for p in pins):
            free[cell].append(name)

    # gates of the mapped patch, nets named by what they join
    net_of = {}
    for port in ports["inputs"]:
        net_of[port] = feeds[port]
    gates = []
    for name, (cell, pins) in mapped.instances.items():
        if cell not in SPARE_KINDS:
            raise Stop("the patch needs {} ({}), which no spare group holds".format(cell, name))
        gates.append(name)
    drivers = {}
    for name in gates:
        cell, pins = mapped.instances[name]
        for pin in library.outputs(cell):
            drivers[mapped.resolve(pins[pin])] = name
    sinks_of = defaultdict(list)
    for port, entry in ports["outputs"].items():
        sinks_of[mapped.resolve(port)].append(entry)

    def released_net(net):
        net = mapped.resolve(net)
        if net in ports["inputs"]:
            return feeds[net]
        if net in ("1'b0", "1'b1"):
            raise Stop("the patch ties a spare input to a constant, which it does not do")
        return None

    # gates from the sinks backwards, so that each sees the places of its loads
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

    for port in ports["outputs"]:
        net = mapped.resolve(port)
        if net in drivers:
            visit(drivers[net])
    unused = [g for g in gates if g not in seen]
    if unused:
        raise Stop("gates {} of the mapped patch drive no output".format(", ".join(unused)))

    chosen = {}
    rows = []
    report = []
    taken = set()
    for name in order:
        cell, pins = mapped.instances[name]
        known = []
        for pin, net in pins.items():
            net = mapped.resolve(net)
            if library.direction(cell, pin) == "output":
                for entry in sinks_of.get(net, []):
                    known.append(centre(entry["sink"].rsplit("/", 1)[0]))
                for other, (_, other_pins) in mapped.instances.items():
                    if other in chosen and any(mapped.resolve(n) == net for n in other_pins.values()):
                        known.append(centre(chosen[other]))
            else:
                feed = released_net(net)
                if feed is not None and net_place(feed) is not None:
                    known.append(net_place(feed))
        anchor = (sum(p[0] for p in known) / len(known), sum(p[1] for p in known) / len(known)) if known else middle
        options = sorted((distance(centre(s), anchor), s) for s in free[cell] if s not in taken)
        if not options or options[0][0] > arguments.reach:
            nearest = "none is free" if not options else "the nearest free one is {} at {:.1f} um".format(
                options[0][1], options[0][0])
            raise Stop("cannot map the change onto spares: no free {} within {:.1f} um of ({:.1f}, {:.1f}), {}"
                       .format(cell, arguments.reach, anchor[0], anchor[1], nearest))
        reach, spare = options[0]
        taken.add(spare)
        chosen[name] = spare
        report.append((spare, cell, anchor, reach))

    # connections: each spare pin onto its net, then each sink onto the patch output
    def patch_net(net):
        net = mapped.resolve(net)
        feed = released_net(net)
        if feed is not None:
            return feed
        return chosen[drivers[net]] + "_y"

    for name in order:
        cell, pins = mapped.instances[name]
        for pin, net in sorted(pins.items()):
            rows.append((chosen[name], pin, patch_net(net)))
    for port, entry in sorted(ports["outputs"].items()):
        net = mapped.resolve(port)
        target = patch_net(net) if net in drivers else released_net(net)
        if target is None:
            raise Stop("output {} of the mapped patch is driven by nothing".format(port))
        name, pin = entry["sink"].rsplit("/", 1)
        if name == "port":
            raise Stop("the change reaches output {}, whose port buffer this stage does not reconnect".format(pin))
        rows.append((name, pin, target))

    with open(arguments.patch, "w") as handle:
        handle.write("# generated by scripts/eco_patch.py spares\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    print("eco: {} spare cells used, reach at most {:.1f} um".format(len(chosen), arguments.reach))
    for spare, cell, anchor, reach in report:
        print("eco:   {:<28} {:<20} {:5.1f} um from ({:.1f}, {:.1f})".format(spare, cell, reach, *anchor))
    for port in sorted(feeds):
        print("eco:   {} from released net {}".format(port, feeds[port]))


def distance(a, b):
    if a is None or b is None:
        return float("inf")
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("cone", help="the logic that differs from the released netlist, as a module")
    first.add_argument("--liberty", nargs="+", required=True)
    first.add_argument("--released", required=True)
    first.add_argument("--changed", required=True)
    first.add_argument("--cone", required=True)
    first.add_argument("--ports", required=True)
    second = commands.add_parser("spares", help="the mapped patch placed on free spares, as connections")
    second.add_argument("--liberty", nargs="+", required=True)
    second.add_argument("--released", required=True)
    second.add_argument("--def", dest="defile", required=True)
    second.add_argument("--lef", nargs="+", required=True)
    second.add_argument("--mapped", required=True)
    second.add_argument("--ports", required=True)
    second.add_argument("--patch", required=True)
    second.add_argument("--reach", type=float, required=True)
    arguments = parser.parse_args()
    try:
        {"cone": cone, "spares": spares}[arguments.command](arguments)
    except Stop as stop:
        print("eco: " + str(stop))
        sys.exit(1)


if __name__ == "__main__":
    main()
