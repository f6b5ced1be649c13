#!/usr/bin/env python3
import argparse
import collections
import csv
import gzip
import hashlib
import json
import os
import re
import sys
import tomllib

TOLERANCE_MW = 0.01
UNITS = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}
LIBERTY_TOKEN = re.compile(
    r'(\w+)\s*\(([^()]*)\)\s*\{'
    r'|(\})'
    r'|(\w+)\s*:\s*("[^"]*"|[^;{}\n]*?)\s*;'
    r'|(\w+)\s*\(((?:[^()"]|"[^"]*")*)\)\s*;?')
ACTIVITY = re.compile(r'^set "::so::activity\(((?:[^\\"]|\\.)+)\)" \{(\S+) (\S+)\}\s*$')


class Failure(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is not a number")


def read_text(path):
    if not os.path.isfile(path):
        raise Failure(f"missing file {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


def unit_value(text, where):
    match = re.fullmatch(r'\s*"?\s*([\d.eE+-]+)\s*([fpnum]?)\s*[A-Za-z]+\s*"?\s*', text)
    if not match:
        raise Failure(f"{where}: unit '{text}' is not understood")
    return float(match.group(1)) * UNITS[match.group(2)]


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.function = None
        self.clock = False
        self.internal = []


class Cell:
    def __init__(self, name, library):
        self.name = name
        self.library = library
        self.pins = {}
        self.buses = {}
        self.sequential = set()
        self.clock_gate = False

    def pin(self, name):
        if name in self.pins:
            return self.pins[name]
        return self.buses.get(re.sub(r"\[\d+\]$", "", name))

    def outputs(self):
        return [pin for pin in self.pins.values() if pin.direction == "output"]


class Library:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.templates = {}
        self.energy_unit = None
        self.time_unit = None
        self.parse(read_text(path))

    def parse(self, text):
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        stack = []
        cell = pin = power = None
        template = None
        voltage = capacitance = None
        for match in LIBERTY_TOKEN.finditer(text):
            group, argument, close, key, value, complex_key, complex_value = match.groups()
            if group:
                name = argument.strip().strip('"')
                stack.append(group)
                if group == "cell":
                    cell = Cell(name, self)
                    self.cells[name] = cell
                elif group in ("pin", "bus") and cell and len(stack) == 3:
                    pin = Pin(name)
                    (cell.pins if group == "pin" else cell.buses)[name] = pin
                elif group in ("ff", "latch", "statetable") and cell:
                    cell.sequential.add(group)
                elif group == "internal_power" and pin:
                    power = {"when": None, "related": None}
                    pin.internal.append(power)
                elif group in ("rise_power", "fall_power") and power is not None:
                    power[group] = {"template": name}
                elif group.endswith("_template") and len(stack) == 2:
                    template = {"variables": []}
                    self.templates[name] = template
            elif close:
                if not stack:
                    raise Failure(f"{self.path}: unbalanced braces")
                ended = stack.pop()
                if ended == "cell":
                    cell = None
                elif ended in ("pin", "bus") and len(stack) == 2:
                    pin = None
                elif ended == "internal_power":
                    power = None
                elif ended.endswith("_template") and len(stack) == 1:
                    template = None
            elif key:
                value = value.strip().strip('"')
                if len(stack) == 1 and key == "voltage_unit":
                    voltage = unit_value(value, self.path)
                elif len(stack) == 1 and key == "time_unit":
                    self.time_unit = unit_value(value, self.path)
                elif template is not None and key.startswith("variable_"):
                    template["variables"].append(value)
                elif power is not None and key in ("when", "related_pin"):
                    power["when" if key == "when" else "related"] = value
                elif pin and stack[-1] in ("pin", "bus"):
                    if key == "direction":
                        pin.direction = value
                    elif key == "function":
                        pin.function = value
                    elif key == "clock":
                        pin.clock = value == "true"
                elif cell and stack[-1] == "cell" and key == "clock_gating_integrated_cell":
                    cell.clock_gate = True
            elif complex_key:
                if len(stack) == 1 and complex_key == "capacitive_load_unit":
                    scale, unit = [part.strip() for part in complex_value.split(",")]
                    capacitance = number(scale, self.path) * {"ff": 1e-15, "pf": 1e-12}[unit.lower()]
                elif power is not None and stack[-1] in ("rise_power", "fall_power"):
                    table = power[stack[-1]]
                    table[complex_key] = [number(item, f"{self.path} {table['template']}")
                                          for item in re.findall(r"[^\s,\"\\]+", complex_value)]
        if stack:
            raise Failure(f"{self.path}: ends inside a '{stack[-1]}' group")
        if not self.cells:
            raise Failure(f"{self.path}: no cells")
        if voltage and capacitance:
            self.energy_unit = capacitance * voltage * voltage


def read_report(run):
    path = os.path.join(run, "report.json")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except FileNotFoundError:
        raise Failure(f"missing file {path}")
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: {error}")
    try:
        check = report["checks"]["power"]
        power_mw = float(check["figures"]["power_mw"]["value"])
        total = next(item["text"] for item in check["items"] if item["name"] == "total")
    except (KeyError, TypeError, ValueError, StopIteration):
        raise Failure(f"{path}: no power check with a power_mw figure and a total item")
    match = re.search(r"mode (\S+), corner (\S+)$", total)
    if not match:
        raise Failure(f"{path}: the power total '{total}' names no mode and corner")
    return report, power_mw, match.group(1), match.group(2)


def liberty_paths(run):
    path = os.path.join(run, "power", "power.tcl")
    match = re.search(r"^set ::so::libs \[list (.*)\]$", read_text(path), re.M)
    if not match:
        raise Failure(f"{path}: no list of Liberty files")
    paths = re.findall(r'"([^"]+)"', match.group(1))
    # the run's own copies of the macro views sit beside the table, wherever the run was made
    local = os.path.join(run, "power")
    return [os.path.join(local, os.path.basename(path)) if re.fullmatch(r"macro\d+\.lib", os.path.basename(path))
            else path for path in paths]


def read_instances(path):
    rows = {}
    if not os.path.isfile(path):
        raise Failure(f"missing file {path}")
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: unexpected header {header}")
        for line_number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            where = f"{path} line {line_number}"
            if len(fields) != 6:
                raise Failure(f"{where}: {len(fields)} fields, not 6")
            internal, switching, leakage, total = (number(field, where) for field in fields[2:])
            if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
                raise Failure(f"{where}: total is not the sum of its parts")
            if fields[0] in rows:
                raise Failure(f"{where}: {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage)
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def read_activity(path):
    rates = {}
    applied = False
    for line_number, line in enumerate(read_text(path).splitlines(), 1):
        if applied:
            continue
        match = ACTIVITY.match(line)
        if match:
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            rates[name] = number(match.group(2), f"{path} line {line_number}")
        elif line.startswith("foreach {objects setter}"):
            applied = True
        else:
            raise Failure(f"{path} line {line_number}: not an activity setting: {line[:80]}")
    if not applied:
        raise Failure(f"{path}: ends before the activities are applied")
    return rates


def read_def(path):
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            if section is None:
                if line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = re.match(r"\s*- (\S+) (\S+)", line)
                if match:
                    components[match.group(1).replace("\\", "")] = match.group(2)
                continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                text = "".join(statement)
                statement = []
                match = re.match(r"\s*- (\S+)", text)
                if not match:
                    raise Failure(f"{path}: unreadable net statement {text[:80]}")
                head = text.split("+", 1)
                pins = [(inst.replace("\\", ""), pin.replace("\\", ""))
                        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0][match.end():])]
                use = re.search(r"\+\s*USE\s+(\w+)", text)
                nets[match.group(1)] = (pins, use.group(1) if use else "SIGNAL")
    if not components or not nets:
        raise Failure(f"{path}: no components or no nets")
    return components, nets


def table_value(library, table, slew, where):
    values = table.get("values")
    if not values:
        raise Failure(f"{where}: table without values")
    if max(values) == min(values):
        return values[0]
    variables = library.templates.get(table["template"], {}).get("variables", [])
    index = table.get("index_1")
    if variables != ["input_transition_time"] or not index or len(index) != len(values):
        raise Failure(f"{where}: table is neither flat nor indexed by input slew alone")
    if slew is None:
        raise Failure(f"{where}: table is not flat and no slew is known")
    slew *= 1e-9 / library.time_unit
    for low in range(len(index) - 1):
        if slew <= index[low + 1] or low == len(index) - 2:
            break
    high = low + 1
    fraction = (slew - index[low]) / (index[high] - index[low])
    return values[low] + fraction * (values[high] - values[low])


def read_slews(path):
    slews = {}
    for line in read_text(path).splitlines():
        fields = line.split("\t")
        if fields[0] == "register" and len(fields) == 8:
            slews[fields[1].replace("\\", "").replace("/", ".")] = (
                number(fields[6], path), number(fields[7], path))
    if not slews:
        raise Failure(f"{path}: no clock pin slews")
    return slews


def macro_loads(path, seen=None):
    seen = seen or set()
    if path in seen:
        raise Failure(f"{path}: included twice")
    seen.add(path)
    try:
        with open(path, "rb") as stream:
            data = tomllib.load(stream)
    except FileNotFoundError:
        raise Failure(f"missing file {path}")
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{path}: {error}")
    loads = {}
    includes = data.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        for cell, value in macro_loads(include, seen).items():
            loads[cell] = loads.get(cell, 0.0) + value
    for cell, value in data.get("power", {}).get("macro_mw", {}).items():
        loads[cell] = loads.get(cell, 0.0) + float(value)
    return loads


def classify_cell(cell):
    if cell.clock_gate:
        return "clock gate"
    if cell.sequential & {"ff", "latch"}:
        return "register"
    if cell.sequential:
        raise Failure(f"{cell.name} has a state table but is neither a clock gate nor a register")
    outputs = cell.outputs()
    inputs = [pin for pin in cell.pins.values() if pin.direction == "input"]
    if len(outputs) == 1 and len(inputs) == 1 and outputs[0].function:
        function = outputs[0].function.replace(" ", "").strip("()")
        if function == inputs[0].name:
            return "buffer"
        if function in (f"!{inputs[0].name}", f"{inputs[0].name}'"):
            return "inverter"
    return "logic gate"


def clock_network(components, nets, cells, macro_cells):
    # drivers and loads of each net
    drives = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for net, (pins, use) in nets.items():
        for inst, pin_name in pins:
            if inst == "PIN":
                continue
            cell = cells.get(components.get(inst))
            pin = cell.pin(pin_name) if cell else None
            if pin and pin.direction == "output":
                drives[inst].append((net, use))
            else:
                loads[net].append((inst, pin_name))

    # clock tree: clock gates, and every other cell that drives a net the layout marks USE CLOCK
    kinds = {}
    for name, cell_name in components.items():
        cell = cells.get(cell_name)
        if cell_name in macro_cells:
            kinds[name] = "macro"
        elif cell is None:
            kinds[name] = "physical"
        else:
            kind = classify_cell(cell)
            clocked = any(use == "CLOCK" for _, use in drives[name])
            if kind == "clock gate" or (kind != "register" and clocked):
                kinds[name] = "tree " + kind
            else:
                kinds[name] = "register" if kind == "register" else "logic"
    return kinds, drives, loads


def reaches_macro_clock(inst, drives, loads, kinds, cells, components):
    frontier = [net for net, _ in drives[inst]]
    seen = set(frontier)
    while frontier:
        net = frontier.pop()
        for load, pin_name in loads[net]:
            if kinds.get(load) == "macro":
                pin = cells[components[load]].pin(pin_name)
                if pin and pin.clock:
                    return True
            elif kinds.get(load) in ("tree buffer", "tree inverter"):
                for driven, _ in drives[load]:
                    if driven not in seen:
                        seen.add(driven)
                        frontier.append(driven)
    return False


def breakdown(args):
    report, power_mw, mode, corner = read_report(args.run)

    digest = hashlib.sha256()
    with open(args.layout, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() not in report.get("inputs", {}).values():
        raise Failure(f"{args.layout} is not a layout that the run {args.run} read")

    cells = {}
    macro_cells = set()
    for path in liberty_paths(args.run):
        library = Library(path)
        for name, cell in library.cells.items():
            cells.setdefault(name, cell)
            if re.fullmatch(r"macro\d+\.lib", os.path.basename(path)):
                macro_cells.add(name)
    if not macro_cells:
        raise Failure(f"the run {args.run} read no macro views")

    instances = read_instances(os.path.join(args.run, "power", "instances.tsv"))
    components, nets = read_def(args.layout)
    missing = sorted(set(components) - set(instances))
    extra = sorted(set(instances) - set(components))
    if missing:
        raise Failure(f"{len(missing)} instances of the layout are not in the power table, such as {missing[0]}")
    if extra:
        raise Failure(f"{len(extra)} instances of the power table are not in the layout, such as {extra[0]}")
    for name, (cell, *_) in instances.items():
        if components[name] != cell:
            raise Failure(f"{name} is {cell} in the power table and {components[name]} in the layout")

    kinds, drives, loads = clock_network(components, nets, cells, macro_cells)

    # macro clock pins, from Liberty energy and the workload's toggle rates
    activity = read_activity(os.path.join(args.run, "activity", "activity.tcl"))
    slews = None
    clock_pin_w = collections.defaultdict(float)
    clock_pins = collections.Counter()
    for name, kind in kinds.items():
        if kind != "macro":
            continue
        cell = cells[instances[name][0]]
        for pin in (pin for pin in cell.pins.values() if pin.clock and pin.direction == "input"):
            where = f"{cell.library.path} {cell.name}/{pin.name}"
            key = f"{name}.{pin.name}"
            if key not in activity:
                raise Failure(f"the activity file has no toggle rate for the macro clock pin {key}")
            clock_pins[name] += 1
            if not pin.internal:
                continue
            if len(pin.internal) > 1 or pin.internal[0]["when"] or pin.internal[0]["related"]:
                raise Failure(f"{where}: conditional or related internal power is not handled")
            if cell.library.energy_unit is None:
                raise Failure(f"{cell.library.path}: no voltage or capacitance unit for its energy")
            energy = 0.0
            for side, position in (("rise_power", 0), ("fall_power", 1)):
                table = pin.internal[0].get(side)
                if table is None:
                    raise Failure(f"{where}: no {side} table")
                slew = None
                if max(table.get("values", [0])) != min(table.get("values", [0])):
                    if slews is None:
                        slews = read_slews(args.slews or os.path.join(args.run, "timing", mode, corner, "sta.tsv"))
                    if key not in slews:
                        raise Failure(f"no slew for {key} in the {mode} {corner} timing run")
                    slew = slews[key][position]
                energy += table_value(cell.library, table, slew, where)
            # each transition is a rise or a fall, so the pin draws the mean of the two energies at its toggle rate
            clock_pin_w[name] += activity[key] * energy / 2 * cell.library.energy_unit

    groups = collections.OrderedDict((group, [0, 0.0]) for group in (
        "macro clock pins", "other macro pins", "clock tree", "memory clock gates",
        "registers", "other logic", "leakage", "constant macro loads"))
    clock_kinds = collections.Counter()
    physical = 0
    for name, kind in kinds.items():
        cell_name, internal, switching, leakage = instances[name]
        dynamic = internal + switching
        groups["leakage"][0] += 1
        groups["leakage"][1] += leakage
        if kind == "physical":
            if dynamic or leakage:
                raise Failure(f"{name} ({cell_name}) has no Liberty view but draws power")
            physical += 1
        elif kind == "macro":
            clock = clock_pin_w[name]
            if clock > internal * (1 + 1e-6):
                raise Failure(f"{name}: its clock pins take {clock * 1e3:.4f} mW, "
                              f"more than its internal power of {internal * 1e3:.4f} mW")
            groups["macro clock pins"][0] += clock_pins[name]
            groups["macro clock pins"][1] += clock
            groups["other macro pins"][0] += 1
            groups["other macro pins"][1] += dynamic - clock
        elif kind.startswith("tree "):
            clock_kinds[kind[5:]] += 1
            groups["clock tree"][0] += 1
            groups["clock tree"][1] += dynamic
            if kind == "tree clock gate" and reaches_macro_clock(name, drives, loads, kinds, cells, components):
                groups["memory clock gates"][0] += 1
                groups["memory clock gates"][1] += dynamic
        elif kind == "register":
            groups["registers"][0] += 1
            groups["registers"][1] += dynamic
        elif kind == "logic":
            groups["other logic"][0] += 1
            groups["other logic"][1] += dynamic
        else:
            raise Failure(f"{name} ({cell_name}) is not classified")

    constant = macro_loads(args.limits)
    for cell in constant:
        if cell not in macro_cells:
            raise Failure(f"{args.limits}: power.macro_mw names {cell}, which is no macro of the run")
    for name, kind in kinds.items():
        if kind == "macro":
            groups["constant macro loads"][0] += 1
            groups["constant macro loads"][1] += constant.get(instances[name][0], 0.0) * 1e-3

    rows = [(group, count, watts * 1e3) for group, (count, watts) in groups.items()]
    total_mw = sum(mw for group, _, mw in rows if group != "memory clock gates")
    if abs(total_mw - power_mw) > TOLERANCE_MW:
        raise Failure(f"the groups add up to {total_mw:.3f} mW and the run reports {power_mw:.3f} mW")
    return rows, total_mw, power_mw, clock_kinds, physical


def write(args, rows, total_mw, power_mw, clock_kinds, physical):
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "power_breakdown.csv"), "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["group", "part_of", "count", "power_mw", "share_pct"])
        for group, count, mw in rows:
            writer.writerow([group, "clock tree" if group == "memory clock gates" else "",
                             count, f"{mw:.4f}", f"{100 * mw / power_mw:.2f}"])
        writer.writerow(["total", "", "", f"{total_mw:.4f}", f"{100 * total_mw / power_mw:.2f}"])
        writer.writerow(["reported", args.run, "", f"{power_mw:.4f}", "100.00"])

    kinds = ", ".join(f"{count} {kind}s" for kind, count in sorted(clock_kinds.items()))
    lines = [
        "Power breakdown",
        "===============",
        "",
        f"Run {args.run} reports power_mw = {power_mw:.3f} mW.",
        f"The clock tree holds every clock gate and every other non-register cell that drives a net"
        f" marked USE CLOCK in {args.layout} ({kinds}).",
        f"Memory clock gates are the clock gates that reach a macro clock pin through clock buffers"
        f" and inverters. {physical} physical cells without a Liberty view draw no power.",
        "Count is the number of instances, and of pins for the macro clock pins.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Group",
        "     - Count",
        "     - mW",
        "     - Share",
    ]
    for group, count, mw in rows + [("total", "", total_mw)]:
        label = f"clock tree: {group}" if group == "memory clock gates" else group
        lines += [f"   * - {label}", f"     - {count}".rstrip(), f"     - {mw:.3f}", f"     - {100 * mw / power_mw:.1f} %"]
    with open(os.path.join(args.out, "power_breakdown.rst"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="split a sign-off power run into groups of cells")
    parser.add_argument("--run", required=True, help="sign-off run folder, holding report.json, power/ and activity/")
    parser.add_argument("--limits", required=True, help="limits file with power.macro_mw")
    parser.add_argument("--layout", required=True, help="the DEF that the run read")
    parser.add_argument("--slews", help="timing table with the clock pin slews (default: the run's own)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        result = breakdown(args)
    except (Failure, OSError) as error:
        print(f"power breakdown: FAIL {error}", file=sys.stderr)
        return 1
    write(args, *result)
    print(f"power breakdown: PASS, groups add up to {result[1]:.3f} mW against {result[2]:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
