"""Check a Liberty timing model of hpf against the flat timing of the routed block.

    python3 scripts/check_block_model.py --liberty build/views/hpf_ss.lib --netlist build/final/hpf.v \
      --flat build/models/flat_func_ss.slack --flat-sdc build/models/flat_func_ss.sdc \
      --driver-lib KIT_INVBUF_RVT_SS.lib.gz --optimism 1 --pessimism 2 --skip "scan_in scan_out" \
      --work build/models/check_func_ss

One hpf instance is read from its model in a wrapper netlist of the same ports, and
timed in a fresh OpenSTA session. The core clock is defined at the instance's
core_clk_out pin and the other clocks at the wrapper's ports. The flat session's
constraints are applied as written, each port delay moved from its reference
register to the clock source of the wrapper: the core clock's delays by the
register's late arrival (maximum) or early arrival (minimum) less the mean latency
of core_clk_out, the others by the register's arrival from the clock port. The
derates apply to the board's driver alone, since the model holds its own. Every port's
worst setup and hold slack, by edge, may then lie above the flat session's by no more than
the optimism allowed and below it by no more than the pessimism allowed, and a side that
is timed in one session must be timed in the other.
"""

import argparse
import os
import re
import subprocess
import sys

FORWARDED_PIN = "core_clk_out"

WRAPPER_SCRIPT = """
read_liberty {driver_lib}
read_liberty {liberty}
read_verilog {netlist}
link_design hpf_wrapper
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
source {sdc}
set_propagated_clock [all_clocks]
source {port_slacks}
set out [open {result} w]
write_port_slacks $out [get_ports -filter "direction == input || direction == output" *]
close $out
"""

QUANTITIES = ("setup rise", "setup fall", "hold rise", "hold fall")


def read_flat(path):
    flat = {"figures": {}, "references": {}, "slacks": {}, "capacitances": {}, "clocks": {}}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("corner", "mode"):
            flat[words[0]] = words[1]
        elif words[0] == "figure":
            flat["figures"][words[1]] = float(words[2])
        elif words[0] == "reference":
            late_rise, early_rise, late_fall, early_fall = (float(word) for word in words[2:6])
            flat["references"][words[1]] = {"rise": (late_rise, early_rise), "fall": (late_fall, early_fall)}
        elif words[0] == "clock":
            flat["clocks"][words[1]] = [float(word) for word in words[2:]]
        elif words[0] == "slack":
            flat["slacks"][words[1]] = (words[2], words[3:7])
        elif words[0] == "capacitance":
            flat["capacitances"][words[1]] = float(words[2])
        else:
            sys.exit(f"{path}: cannot read '{line.strip()}'")
    for key in ("corner", "mode"):
        if key not in flat:
            sys.exit(f"{path}: no {key} line")
    if not flat["slacks"]:
        sys.exit(f"{path}: no port slacks")
    return flat


def netlist_ports(path):
    ports = []
    for line in open(path):
        match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", line)
        if match:
            ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
        elif ports and re.match(r"\s*(wire|assign|[A-Za-z]\w*\s+\w+\s*\()", line):
            break
    if not ports:
        sys.exit(f"{path}: no ports read")
    return ports


def write_wrapper(path, ports):
    names = [name for _, _, name in ports]
    with open(path, "w") as out:
        out.write(f"module hpf_wrapper ({', '.join(names)});\n")
        for direction, width, name in ports:
            out.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        out.write("  hpf u_hpf (" + ", ".join(f".{name}({name})" for name in names) + ");\n")
        out.write("endmodule\n")


def sdc_commands(path):
    """The written SDC as whole commands, continuation lines joined."""
    commands = []
    pending = ""
    for line in open(path):
        line = line.rstrip("\n")
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        commands.append(pending + line)
        pending = ""
    return commands


def without_pins(command):
    """The command with every pin or instance object taken out of its lists."""
    command = re.sub(r"\s*\[get_(pins|cells) \{[^}]*\}\]", "", command)
    command = re.sub(r"\[list\s*\]", "", command)
    return command


def wrapper_sdc(commands, flat):
    forwarded = (flat["figures"]["core_clk_out_latency_max"] + flat["figures"]["core_clk_out_latency_min"]) / 2
    pin_clocks = {}
    generated = set()
    lines = []
    for command in commands:
        words = command.split()
        name = words[0]
        if name == "create_generated_clock":
            generated.add(words[words.index("-name") + 1])
            continue
        if name == "current_design":
            continue
        if name == "set_timing_derate":
            # the board's driver is derated as in the flat session, the model holds its own derates
            if "[get_" not in command:
                lines.append(command)
            continue
        if name == "create_clock":
            clock = words[words.index("-name") + 1]
            if "[get_pins" in command:
                pin_clocks[clock] = forwarded
                command = re.sub(r"\[get_pins \{[^}]*\}\]", f"[get_pins {{u_hpf/{FORWARDED_PIN}}}]", command)
            lines.append(command)
        elif name in ("set_clock_uncertainty", "set_propagated_clock"):
            if not any(re.search(rf"[ {{]{clock}[ }}]|{clock}$", command) for clock in generated):
                lines.append(command)
        elif name in ("set_input_delay", "set_output_delay"):
            match = re.match(r"(set_\w+_delay) (-?[\d.]+) -clock \[get_clocks \{(\w+)\}\] (.*)$", command)
            if not match:
                sys.exit(f"cannot read the port delay '{command}'")
            verb, value, clock, rest = match.groups()
            side = "max" if re.search(r"(^| )-max\b", rest) else "min" if re.search(r"(^| )-min\b", rest) else None
            if side is None:
                sys.exit(f"port delay without -max or -min: '{command}'")
            reference = re.search(r"-reference_pin \[get_pins \{([^}]+)\}\]", rest)
            arrival = 0.0
            if reference:
                if reference.group(1) not in flat["references"] or clock not in flat["clocks"]:
                    sys.exit(f"no arrival of the reference register {reference.group(1)} or no edges of {clock}")
                # the register's arrival holds the time of the edge that the budget counts from
                edge = "fall" if re.search(r"(^| )-clock_fall\b", rest) else "rise"
                late, early = flat["references"][reference.group(1)][edge]
                arrival = (late if side == "max" else early) - flat["clocks"][clock][0 if edge == "rise" else 1]
                rest = rest.replace(reference.group(0) + " ", "")
            # an input launched later arrives later, an output captured later leaves more time
            shift = arrival - pin_clocks.get(clock, 0.0)
            moved = float(value) + (shift if verb == "set_input_delay" else -shift)
            lines.append(f"{verb} {moved:.4f} -clock [get_clocks {{{clock}}}] {rest}")
        elif name in ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path"):
            # an exception whose -from, -to or -through named only pins inside the block goes
            reduced = without_pins(command)
            if not re.search(r"-(from|to|through)\s+(?!\[)", reduced):
                lines.append(reduced)
        elif name == "set_case_analysis":
            if "[get_ports" in command:
                lines.append(command)
        elif name in ("set_driving_cell", "set_load", "set_input_transition"):
            lines.append(command)
        else:
            sys.exit(f"the wrapper cannot take '{command[:80]}'")
    lines += ["set_timing_derate -cell_delay -early 1 [get_lib_cells */hpf]",
              "set_timing_derate -cell_delay -late 1 [get_lib_cells */hpf]"]
    return lines


def read_slacks(path):
    slacks = {}
    for line in open(path):
        words = line.split()
        if words and words[0] == "slack":
            slacks[words[1]] = (words[2], words[3:7])
    return slacks


def base_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--flat-sdc", required=True)
    parser.add_argument("--driver-lib", required=True, help="the kit Liberty that holds the board's driver")
    parser.add_argument("--optimism", type=float, required=True, help="ps of model slack above the flat slack")
    parser.add_argument("--pessimism", type=float, required=True, help="ps of model slack below the flat slack")
    parser.add_argument("--skip", default="", help="ports (bus names) that this mode leaves to another")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    flat = read_flat(args.flat)
    for name in ("core_clk_out_latency_max", "core_clk_out_latency_min"):
        if name not in flat["figures"]:
            sys.exit(f"{args.flat}: no figure {name}")
    ports = netlist_ports(args.netlist)
    netlist = os.path.join(args.work, "wrapper.v")
    sdc = os.path.join(args.work, "wrapper.sdc")
    result = os.path.join(args.work, "wrapper.slack")
    script = os.path.join(args.work, "wrapper.tcl")
    write_wrapper(netlist, ports)
    with open(sdc, "w") as out:
        out.write("\n".join(wrapper_sdc(sdc_commands(args.flat_sdc), flat)) + "\n")
    with open(script, "w") as out:
        out.write(WRAPPER_SCRIPT.format(driver_lib=args.driver_lib, liberty=os.path.abspath(args.liberty),
                                        netlist=netlist, sdc=sdc, result=result,
                                        port_slacks=os.path.join(os.path.dirname(os.path.abspath(__file__)), "port_slacks.tcl")))
    if os.path.exists(result):
        os.unlink(result)
    run = subprocess.run(["sta", "-no_init", "-exit", script], capture_output=True, text=True)
    with open(os.path.join(args.work, "wrapper.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    errors = [line for line in (run.stdout + run.stderr).splitlines() if re.match(r"(Error|\[ERROR)", line)]
    if run.returncode != 0 or errors or not os.path.exists(result):
        sys.exit(f"the wrapper session failed:\n" + "\n".join(errors or (run.stdout + run.stderr).splitlines()[-10:]))
    wrapper = read_slacks(result)

    skipped = set(args.skip.split())
    failures = []
    optimistic = {}
    pessimistic = {}
    compared = 0
    untimed = 0
    for port, (direction, flat_values) in sorted(flat["slacks"].items()):
        if base_name(port) in skipped or port in skipped:
            continue
        if port not in wrapper:
            failures.append(f"{port}: not a port of the wrapper")
            continue
        model_values = wrapper[port][1]
        if all(value == "-" for value in flat_values + model_values):
            untimed += 1
            continue
        compared += 1
        for quantity, flat_value, model_value in zip(QUANTITIES, flat_values, model_values):
            if (flat_value == "-") != (model_value == "-") or (flat_value == "INF") != (model_value == "INF"):
                failures.append(f"{port} {quantity}: flat {flat_value}, model {model_value}")
                continue
            if flat_value in ("-", "INF"):
                continue
            difference = float(model_value) - float(flat_value)
            group = f"{direction} {quantity.split()[0]}"
            if group not in optimistic or difference > optimistic[group][0]:
                optimistic[group] = (difference, port, quantity)
            if group not in pessimistic or difference < pessimistic[group][0]:
                pessimistic[group] = (difference, port, quantity)
            if difference > args.optimism:
                failures.append(f"{port} {quantity}: flat {float(flat_value):.2f} ps, model {float(model_value):.2f} ps, "
                                f"{difference:.2f} ps optimistic, {args.optimism:g} ps allowed")
            elif difference < -args.pessimism:
                failures.append(f"{port} {quantity}: flat {float(flat_value):.2f} ps, model {float(model_value):.2f} ps, "
                                f"{-difference:.2f} ps pessimistic, {args.pessimism:g} ps allowed")
    if compared == 0:
        failures.append("no port was compared")

    print(f"model {args.liberty} against the flat {flat['mode']} timing at {flat['corner']}: {compared} ports compared, "
          f"{untimed} untimed in both, {len(skipped)} port groups left to another mode")
    # model slack less flat slack, so the most optimistic arc has the largest difference
    for group in sorted(optimistic):
        high, high_port, high_quantity = optimistic[group]
        low, low_port, low_quantity = pessimistic[group]
        print(f"  {group:<13} most optimistic {high:+6.2f} ps at {high_port} ({high_quantity}), "
              f"most pessimistic {low:+6.2f} ps at {low_port} ({low_quantity})")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"FAIL ... {len(failures) - 20} more")
    if failures:
        sys.exit(1)
    print(f"PASS model at most {args.optimism:g} ps optimistic and {args.pessimism:g} ps pessimistic against the flat timing")


if __name__ == "__main__":
    main()
