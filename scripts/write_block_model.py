"""Write the Liberty timing model of hpf for one corner from the arcs that
scripts/block_model.tcl measured on the routed layout, one file for each mode.

    python3 scripts/write_block_model.py --func func_ss.arcs --shift shift_ss.arcs \
      --shift-ports "scan_in scan_out" --kit-lib KIT_SS.lib.gz --output hpf_ss.lib
"""

import argparse
import gzip
import re
import sys
import textwrap

CHECK_TYPES = {"setup": "setup_rising", "hold": "hold_rising", "recovery": "recovery_rising",
               "removal": "removal_rising"}
RELATED_PIN = {"core_clk": "core_clk_out"}


def read_arcs(path):
    arcs = {"ports": {}, "timed": {}, "values": {}, "figures": {}, "index": {}, "transitions": {}, "loads": {},
            "board": {}}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind in ("corner", "mode"):
            arcs[kind] = words[1]
        elif kind == "index":
            arcs["index"][words[1]] = [float(word) for word in words[2:]]
        elif kind == "port":
            name, direction, role, late, early = words[1:6]
            arcs["ports"][name] = (direction, role, (float(late), float(early)))
        elif kind == "figure":
            arcs["figures"][words[1]] = float(words[2])
        elif kind == "timed":
            name, clock, role, bound, early = words[1:6]
            arcs["timed"][name] = {"clock": clock, "role": role, "bound": bound == "bound", "early": early == "early"}
        elif kind == "value":
            name, quantity, row, column, rise, fall = words[1:7]
            arcs["values"].setdefault((name, quantity), {})[(int(row), int(column))] = (rise, fall)
        elif kind == "transition":
            name, side, rise, fall = words[1:5]
            arcs["transitions"][(name, side)] = (float(rise), float(fall))
        elif kind == "load":
            arcs["loads"][words[1]] = float(words[2])
        elif kind == "board":
            name, quantity, rise, fall = words[1:5]
            arcs["board"][(name, quantity)] = (rise, fall)
        else:
            sys.exit(f"{path}: cannot read '{line.strip()}'")
    for key in ("corner", "mode"):
        if key not in arcs:
            sys.exit(f"{path}: no {key} line")
    if not arcs["ports"] or not arcs["timed"]:
        sys.exit(f"{path}: no ports or no timed ports")
    return arcs


def base_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def bus_of(port):
    match = re.match(r"(.+)\[\d+\]$", port)
    return match.group(1) if match else None


def bus_bits(ports):
    buses = {}
    for name in ports:
        if bus_of(name):
            buses.setdefault(bus_of(name), []).append(int(re.search(r"\[(\d+)\]$", name).group(1)))
    return buses


def kit_conditions(path):
    opener = gzip.open if path.endswith(".gz") else open
    text = opener(path, "rt").read(200000)
    conditions = {}
    for key in ("nom_process", "nom_temperature", "nom_voltage"):
        match = re.search(rf"{key}\s*:\s*([-\d.]+)", text)
        if not match:
            sys.exit(f"{path}: no {key}")
        conditions[key] = float(match.group(1))
    return conditions


def points(values, edge, two_dimensional, size):
    """Values of one edge, rounded as written, or None where that edge is never timed."""
    rows = [[values.get((row, column), ("-", "-"))[edge] for column in range(size)]
            for row in (range(size) if two_dimensional else [1])]
    flat = [value for row in rows for value in row]
    if all(value == "-" for value in flat):
        return None
    if any(value == "-" or not re.fullmatch(r"-?\d+(\.\d+)?(e[-+]?\d+)?", value) for value in flat):
        sys.exit(f"some points of an arc are missing or not numbers: {flat}")
    return [[round(float(value), 2) for value in row] for row in rows]


def segment(axis, value):
    """The pair of index points that the timer interpolates or extrapolates between."""
    position = 0
    while position < len(axis) - 2 and value > axis[position + 1]:
        position += 1
    return position, (value - axis[position]) / (axis[position + 1] - axis[position])


def lookup(rows, first_axis, second_axis, first, second):
    """The value a timer reads from a table, linear in each variable and beyond its ends."""
    if first_axis is None:
        column, fraction = segment(second_axis, second)
        row = rows[0]
        return row[column] + fraction * (row[column + 1] - row[column])
    row, row_fraction = segment(first_axis, first)
    column, column_fraction = segment(second_axis, second)
    near = rows[row][column] + column_fraction * (rows[row][column + 1] - rows[row][column])
    far = rows[row + 1][column] + column_fraction * (rows[row + 1][column + 1] - rows[row + 1][column])
    return near + row_fraction * (far - near)


def table(rows):
    if rows is None:
        return None
    return ['"' + ", ".join(f"{value:.2f}" for value in row) + '"' for row in rows]


def table_group(name, template, rows):
    joined = ", \\\n          ".join(rows)
    return f"{name} ({template}) {{\n  values ({joined});\n}}\n"


def timing_group(related, timing_type, tables, early=False):
    text = f'timing () {{\n  related_pin : "{related}";\n  timing_type : {timing_type};\n'
    if early:
        text += '  sdf_cond : "1\'b1";\n'
    for name, template, rows in tables:
        if rows is not None:
            text += textwrap.indent(table_group(name, template, rows), "  ")
    return text + "}\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--func", required=True)
    parser.add_argument("--shift", required=True)
    parser.add_argument("--shift-ports", required=True, help="ports (bus names) that take their arcs from shift mode")
    parser.add_argument("--kit-lib", required=True, help="a kit Liberty of the corner, for its conditions")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    func = read_arcs(args.func)
    shift = read_arcs(args.shift)
    if func["corner"] != shift["corner"] or func["mode"] != "func" or shift["mode"] != "shift":
        sys.exit("the arcs must be one func and one shift measurement of one corner")
    if func["index"] != shift["index"]:
        sys.exit("the two measurements have different table indices")
    corner = func["corner"]
    shift_ports = set(args.shift_ports.split())
    conditions = kit_conditions(args.kit_lib)
    index = func["index"]
    size = len(index["transition"])
    if any(len(values) != size for values in index.values()):
        sys.exit("the tables must be square")

    def source(port):
        return shift if base_name(port) in shift_ports or port in shift_ports else func

    missing = [name for name in shift_ports if not any(base_name(port) == name for port in shift["timed"])]
    if missing:
        sys.exit(f"{args.shift}: no timed port for {' '.join(missing)}")

    clock_ports = {name for arcs in (func, shift) for name, (direction, role, _) in arcs["ports"].items()
                   if role == "clock" and direction == "input"}
    figures = func["figures"]
    for name in ("die_area", "core_clk_out_latency_max", "core_clk_out_latency_min", "core_clk_register_latency"):
        if name not in figures:
            sys.exit(f"{args.func}: no figure {name}")
    forwarded = (figures["core_clk_out_latency_max"] + figures["core_clk_out_latency_min"]) / 2

    def index_text(values):
        return ", ".join(f"{value:g}" for value in values)

    out = open(args.output, "w")
    out.write(f"/* hpf at {corner}, written by scripts/write_block_model.py from the routed layout.\n"
              " Arcs of the core_clk ports count from the core_clk_out pin. The timing groups with an\n"
              " sdf_cond hold the early delays. Each table reads the routed timing at the board's driver\n"
              " and load of the block's constraints. */\n")
    out.write(f"library (hpf_{corner.lower()}) {{\n")
    out.write("""  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;
""")
    for key, value in conditions.items():
        out.write(f"  {key} : {value:g};\n")
    voltage = conditions["nom_voltage"]
    for supply, level in (("VDD", voltage), ("VSS", 0), ("VDDA", voltage), ("VSSA", 0)):
        out.write(f"  voltage_map ({supply}, {level:g});\n")
    out.write("""  define (latency_from_pll_max, pin, float);
  define (latency_from_pll_min, pin, float);
  define (port_register_latency, pin, float);
  define (port_register_offset, pin, float);
""")
    out.write(f"""  lu_table_template (check_by_transition) {{
    variable_1 : constrained_pin_transition;
    index_1 ("{index_text(index['transition'])}");
  }}
  lu_table_template (check_by_transitions) {{
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("{index_text(index['clock_transition'])}");
    index_2 ("{index_text(index['transition'])}");
  }}
  lu_table_template (delay_by_load) {{
    variable_1 : total_output_net_capacitance;
    index_1 ("{index_text(index['load'])}");
  }}
  lu_table_template (delay_by_transition_load) {{
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("{index_text(index['clock_transition'])}");
    index_2 ("{index_text(index['load'])}");
  }}
""")
    ranges = sorted({(max(bits), min(bits)) for bits in bus_bits(func["ports"]).values()})
    for high, low in ranges:
        out.write(f"  type (bus_{high}_{low}) {{\n    base_type : array;\n    data_type : bit;\n"
                  f"    bit_width : {high - low + 1};\n    bit_from : {high};\n    bit_to : {low};\n    downto : true;\n  }}\n")
    out.write("  cell (hpf) {\n")
    out.write(f"    area : {figures['die_area']:.2f};\n")
    out.write("    interface_timing : true;\n    is_macro_cell : true;\n    dont_touch : true;\n    dont_use : true;\n")
    for supply, kind in (("VDD", "primary_power"), ("VSS", "primary_ground"),
                         ("VDDA", "primary_power"), ("VSSA", "primary_ground")):
        out.write(f"    pg_pin ({supply}) {{\n      voltage_name : {supply};\n      pg_type : {kind};\n    }}\n")

    moves = []

    def moved(arcs, name, quantity, values, edge, related, first, second):
        """The table of one edge moved onto the arc at the board's point."""
        rows = points(values, edge, related is not None, size)
        board = arcs["board"].get((name, quantity), ("-", "-"))[edge]
        if rows is None or board == "-":
            if rows is not None or board != "-":
                sys.exit(f"{name} {quantity}: timed at the table's points or at the board's point, not both")
            return None
        if related is None:
            read = lookup(rows, None, index[second[0]], None, second[1])
        else:
            read = lookup(rows, index["clock_transition"], index[second[0]], first, second[1])
        offset = float(board) - read
        moves.append((abs(offset), offset, name, quantity))
        return [[round(value + offset, 2) for value in row] for row in rows]

    def pin_transition(arcs, name, side, edge):
        if (name, side) not in arcs["transitions"]:
            sys.exit(f"{name}: no {side} transition at the board's point")
        return arcs["transitions"][(name, side)][edge]

    def pin_group(name, direction, capacitance):
        arcs = source(name)
        text = f"pin ({name}) {{\n"
        if not bus_of(name):
            text += f"  direction : {direction};\n"
        late, early = capacitance
        text += f"  capacitance : {late:.4f};\n"
        # the kit's pins are lighter in an early analysis, and the board's driver must see the same
        if direction == "input":
            for edge in ("rise", "fall"):
                text += f"  {edge}_capacitance : {late:.4f};\n  {edge}_capacitance_range ({early:.4f}, {late:.4f});\n"
        if name in clock_ports or name == "core_clk_out":
            text += "  clock : true;\n"
        if name == "core_clk_out":
            text += f"  latency_from_pll_max : {figures['core_clk_out_latency_max']:.2f};\n"
            text += f"  latency_from_pll_min : {figures['core_clk_out_latency_min']:.2f};\n"
            text += f"  port_register_latency : {figures['core_clk_register_latency']:.2f};\n"
            text += f"  port_register_offset : {figures['core_clk_register_latency'] - forwarded:.2f};\n"
        elif name in clock_ports:
            for figures_of in (func["figures"], shift["figures"]):
                if f"{name}_register_latency" in figures_of:
                    text += f"  port_register_latency : {figures_of[name + '_register_latency']:.2f};\n"
                    for side in ("min", "max"):
                        rows = [f'"{figures_of[name + "_tree_" + side]:.2f}"']
                        text += textwrap.indent(f"timing () {{\n  timing_type : {side}_clock_tree_path;\n"
                                                "  timing_sense : positive_unate;\n"
                                                + textwrap.indent(table_group("cell_rise", "scalar", rows), "  ")
                                                + "}\n", "  ")
                    break
        timed = arcs["timed"].get(name)
        if timed:
            related = RELATED_PIN.get(timed["clock"], timed["clock"])
            two_dimensional = related != "core_clk_out"
            values = arcs["values"]
            clock_pin = related if two_dimensional else None
            if direction == "input":
                template = "check_by_transitions" if two_dimensional else "check_by_transition"
                for quantity in (timed["role"], "hold") if timed["early"] else (timed["role"],):
                    found = values.get((name, quantity))
                    if not found:
                        sys.exit(f"{name}: no {quantity} values")
                    # a setup-like check takes the late data and the early clock, a hold the reverse
                    data_side, clock_side = ("min", "max") if quantity == "hold" else ("max", "min")
                    tables = []
                    for edge, group in ((0, "rise_constraint"), (1, "fall_constraint")):
                        first = pin_transition(arcs, clock_pin, clock_side, 0) if clock_pin else None
                        second = ("transition", pin_transition(arcs, name, data_side, edge))
                        tables.append((group, template, table(moved(arcs, name, quantity, found, edge, clock_pin,
                                                                    first, second))))
                    text += textwrap.indent(timing_group(related, CHECK_TYPES[quantity], tables), "  ")
            else:
                template = "delay_by_transition_load" if two_dimensional else "delay_by_load"
                for side in ("max", "min") if timed["early"] else ("max",):
                    delays = values.get((name, f"delay_{side}"))
                    slews = values.get((name, f"slew_{side}"))
                    if not delays or not slews:
                        sys.exit(f"{name}: no delay_{side} or slew_{side} values")
                    if name not in arcs["loads"]:
                        sys.exit(f"{name}: no board load")
                    first = pin_transition(arcs, clock_pin, side, 0) if clock_pin else None
                    second = ("load", arcs["loads"][name])
                    text += textwrap.indent(timing_group(related, "rising_edge", [
                        ("cell_rise", template,
                         table(moved(arcs, name, f"delay_{side}", delays, 0, clock_pin, first, second))),
                        ("rise_transition", template, table(points(slews, 0, two_dimensional, size))),
                        ("cell_fall", template,
                         table(moved(arcs, name, f"delay_{side}", delays, 1, clock_pin, first, second))),
                        ("fall_transition", template, table(points(slews, 1, two_dimensional, size)))],
                        early=side == "min"), "  ")
        return text + "}\n", timed is not None

    # buses
    # Bits of a bus stand in a bus group, so that a netlist that connects the whole bus finds them.
    signals = [(name, item) for name, item in func["ports"].items() if item[0] in ("input", "output")]
    groups = {}
    for name, item in signals:
        groups.setdefault(bus_of(name) or name, []).append((name, item))
    timed_count = 0
    for base, members in groups.items():
        if not bus_of(members[0][0]):
            text, timed = pin_group(members[0][0], members[0][1][0], members[0][1][2])
            timed_count += timed
            out.write(textwrap.indent(text, "    "))
            continue
        bits = [int(re.search(r"\[(\d+)\]$", name).group(1)) for name, _ in members]
        text = f"bus ({base}) {{\n  bus_type : bus_{max(bits)}_{min(bits)};\n  direction : {members[0][1][0]};\n"
        for name, item in sorted(members, key=lambda member: -int(re.search(r"\[(\d+)\]$", member[0]).group(1))):
            body, timed = pin_group(name, item[0], item[2])
            timed_count += timed
            text += textwrap.indent(body, "  ")
        out.write(textwrap.indent(text + "}\n", "    "))
    out.write("  }\n}\n")
    out.close()
    print(f"{args.output}: {timed_count} ports timed at {corner}, core_clk_out {forwarded:.1f} ps after the pll output, "
          f"port registers {figures['core_clk_register_latency'] - forwarded:.1f} ps after core_clk_out")
    if moves:
        _, offset, name, quantity = max(moves)
        print(f"  tables moved onto the board's point by up to {offset:+.2f} ps ({name} {quantity}), "
              f"{len(moves)} tables")


if __name__ == "__main__":
    main()
