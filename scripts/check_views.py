"""Check the block's hand-off abstract and timing models.

    python3 scripts/check_views.py --netlist build/views/hpf.v --def build/final/hpf.def \
      --tech-lef TECH.lef --lef build/views/hpf.lef \
      --liberty ss=build/views/hpf_ss.lib --liberty ff=build/views/hpf_ff.lib

The LEF is loaded in OpenROAD after the technology LEF. It must hold a pin for
every port of the netlist and, on each layer of the routed design's routing
blockages (the PLL keep-out), an obstruction that covers the blockage.

Each Liberty is loaded in OpenSTA. Every port of the netlist must be a pin of
the cell. An input must be constrained (setup or hold) or start an arc, and an
output must end an arc. The ports named by --untimed are exempt, since the modes
of the model hold them constant or leave them unclocked, and so are inputs that
drive nothing in the netlist. The forwarded clock (--forwarded) ends no arc and
must instead state its latency from the PLL output and the offset of the port
registers. With a slow (ss) and a fast (ff) model, every clock-to-output arc of
the fast one must be faster than the same arc of the slow one.
"""

import argparse
import os
import re
import subprocess
import sys
import tempfile

LEF_SCRIPT = """
read_lef {tech}
read_lef {lef}
set master [[ord::get_db] findMaster hpf]
if {{$master eq "NULL"}} {{
  puts "no-master"
  exit 1
}}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
foreach term [$master getMTerms] {{
  puts "pin [$term getName]"
}}
foreach box [$master getObstructions] {{
  puts "obs [[$box getTechLayer] getName] [expr {{[$box xMin] / double($dbu)}}] [expr {{[$box yMin] / double($dbu)}}] \\
    [expr {{[$box xMax] / double($dbu)}}] [expr {{[$box yMax] / double($dbu)}}]"
}}
"""

LIBERTY_SCRIPT = """
read_liberty {lib}
set cell [get_lib_cells */hpf]
if {{[llength $cell] != 1}} {{
  puts "no-cell"
  exit 1
}}
foreach pin [get_lib_pins -of_objects $cell] {{
  puts "pin [get_name $pin]"
}}
foreach arc_set [$cell timing_arc_sets] {{
  set from [$arc_set from]
  set to [$arc_set to]
  puts "arc [expr {{$from eq "NULL" ? "-" : [get_name $from]}}] [get_name $to] [$arc_set role]"
}}
"""


def run_tool(command, script):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    try:
        result = subprocess.run(command + [handle.name], capture_output=True, text=True)
    finally:
        os.unlink(handle.name)
    if result.returncode != 0:
        sys.exit(f"{command[0]} failed:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return result.stdout.splitlines()


def netlist_ports(path):
    ports = {}
    for line in open(path):
        match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
        if match:
            direction, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
        elif re.match(r"\s*(wire|assign|[A-Za-z]\w*\s+\w+\s*\()", line) and ports:
            break
    return ports


def unconnected_inputs(path, ports):
    """Inputs that no instance pin of the netlist connects to."""
    text = open(path).read()
    body = text[text.find(";", text.find("module")):]
    connected = set()
    for expression in re.findall(r"\.\w+\s*\(([^()]*)\)", body):
        for name in re.findall(r"\\?[\w$.]+(?:\s*\[\d+\])?", expression):
            connected.add(re.sub(r"\s+", "", name))
    return {port for port, direction in ports.items() if direction == "input" and port not in connected}


def routing_blockages(path):
    blockages = []
    inside = False
    for line in open(path):
        words = line.split()
        if words[:1] == ["BLOCKAGES"]:
            inside = True
        elif words[:2] == ["END", "BLOCKAGES"]:
            break
        elif inside and words[:2] == ["-", "LAYER"]:
            numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
            blockages.append((words[2], *numbers[:4]))
    return blockages


def def_units(path):
    for line in open(path):
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            return int(match.group(1))
    sys.exit(f"{path}: no UNITS")


def check_lef(args, ports):
    failures = []
    lines = run_tool(["openroad", "-no_init", "-exit"], LEF_SCRIPT.format(tech=args.tech_lef, lef=args.lef))
    pins = {line.split()[1] for line in lines if line.startswith("pin ")}
    obstructions = [line.split()[1:] for line in lines if line.startswith("obs ")]
    missing = sorted(set(ports) - pins)
    if missing:
        failures.append(f"LEF: {len(missing)} ports have no pin, first {missing[:5]}")

    dbu = def_units(args.def_file)
    blockages = routing_blockages(args.def_file)
    if not blockages:
        failures.append(f"{args.def_file}: no routing blockages to look for")
    for layer, x1, y1, x2, y2 in blockages:
        box = [x1 / dbu, y1 / dbu, x2 / dbu, y2 / dbu]
        covered = any(obs[0] == layer and float(obs[1]) <= box[0] + 1e-6 and float(obs[2]) <= box[1] + 1e-6
                      and float(obs[3]) >= box[2] - 1e-6 and float(obs[4]) >= box[3] - 1e-6
                      for obs in obstructions)
        if not covered:
            failures.append(f"LEF: no obstruction on {layer} covers the blockage {box}")
    print(f"LEF: {len(pins)} pins ({len(ports)} signal ports), {len(obstructions)} obstructions, "
          f"{len(blockages)} routing blockages looked for")
    return failures


def check_liberty(name, path, ports, untimed, unconnected, forwarded):
    failures = []
    lines = run_tool(["sta", "-no_init", "-exit"], LIBERTY_SCRIPT.format(lib=path))
    pins = {line.split()[1] for line in lines if line.startswith("pin ")}
    arcs = [line.split(None, 3)[1:] for line in lines if line.startswith("arc ")]
    missing = sorted(set(ports) - pins)
    if missing:
        failures.append(f"{name}: {len(missing)} ports are not pins of the cell, first {missing[:5]}")

    constrained = {to for source, to, role in arcs if role in ("setup", "hold", "recovery", "removal")}
    arc_starts = {source for source, to, role in arcs if role not in ("setup", "hold", "recovery", "removal")}
    arc_ends = {to for source, to, role in arcs if source != to}
    bare = []
    for port, direction in sorted(ports.items()):
        if re.sub(r"\[\d+\]$", "", port) in untimed or port in untimed or port in unconnected or port == forwarded:
            continue
        if direction == "input" and port not in constrained and port not in arc_starts:
            bare.append(port)
        elif direction == "output" and port not in arc_ends:
            bare.append(port)
    if bare:
        groups = sorted({re.sub(r"\[\d+\]$", "", port) for port in bare})
        failures.append(f"{name}: {len(bare)} ports have no arc or check: {' '.join(groups)}")

    attributes = forwarded_attributes(path, forwarded)
    for attribute in ("latency_from_pll_max", "latency_from_pll_min", "port_register_offset"):
        if attribute not in attributes:
            failures.append(f"{name}: {forwarded} states no {attribute}")
    timed = sum(1 for port, direction in ports.items()
                if (port in constrained or port in arc_starts if direction == "input" else port in arc_ends))
    print(f"{name}: {len(pins)} pins, {len(arcs)} arc sets, {timed} of {len(ports)} ports timed, "
          f"{len(unconnected)} unconnected inputs, {forwarded} "
          + " ".join(f"{key} {value}" for key, value in sorted(attributes.items())))
    return failures


def forwarded_attributes(path, forwarded):
    """The latency attributes in the pin group of the forwarded clock."""
    text = open(path).read()
    start = re.search(rf'pin\s*\(\s*"?{re.escape(forwarded)}"?\s*\)\s*\{{', text)
    if not start:
        return {}
    depth, end = 1, start.end()
    while depth and end < len(text):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        end += 1
    return dict(re.findall(r"\b(latency_from_pll_\w+|port_register_\w+)\s*:\s*([-\d.]+)", text[start.end():end]))


def clock_to_output(path):
    """Largest table value of each clock-to-output arc, by output pin and clock."""
    delays = {}
    pin = None
    for block in re.split(r"\n\s*(?=pin\s*\(|timing\s*\(\s*\))", open(path).read()):
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', block)
        if match:
            pin = match.group(1)
            continue
        if pin and re.match(r"timing\s*\(\s*\)", block) and re.search(r"timing_type : (rising|falling)_edge", block):
            related = re.search(r'related_pin : "([^"]+)"', block).group(1)
            values = [float(value)
                      for table in re.findall(r"cell_(?:rise|fall)\s*\(\w+\)\s*\{\s*values\s*\(([^)]*)\)", block)
                      for value in re.findall(r"-?\d+(?:\.\d+)?", table)]
            if values:
                delays[(pin, related)] = max(delays.get((pin, related), 0.0), max(values))
    return delays


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--untimed", default="ref_clk test_clk test_mode scan_en")
    parser.add_argument("--forwarded", default="core_clk_out")
    args = parser.parse_args()

    ports = netlist_ports(args.netlist)
    if not ports:
        sys.exit(f"{args.netlist}: no ports read")
    untimed = set(args.untimed.split())
    unconnected = unconnected_inputs(args.netlist, ports)
    failures = check_lef(args, ports)
    models = dict(item.split("=", 1) for item in args.liberty)
    for name, path in models.items():
        failures += check_liberty(name, path, ports, untimed, unconnected, args.forwarded)

    if "ss" in models and "ff" in models:
        slow = clock_to_output(models["ss"])
        fast = clock_to_output(models["ff"])
        if not slow:
            failures.append("ss: no clock-to-output arcs to compare")
        if set(slow) != set(fast):
            failures.append(f"ss and ff differ in their clock-to-output arcs ({len(slow)} and {len(fast)})")
        slower = [key for key in slow if key in fast and fast[key] >= slow[key]]
        if slower:
            failures.append(f"ff is not faster than ss on {len(slower)} clock-to-output arcs, first {slower[:3]}")
        if slow:
            ratio = sorted(fast[key] / slow[key] for key in slow if key in fast)
            print(f"clock to output: {len(slow)} arcs, ff/ss from {ratio[0]:.2f} to {ratio[-1]:.2f}, "
                  f"largest {max(slow.values()):.1f} ps at ss and {max(fast.values()):.1f} ps at ff")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("PASS views")


if __name__ == "__main__":
    main()
