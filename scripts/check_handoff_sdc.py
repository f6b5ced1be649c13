"""Time the block from its hand-off views alone and compare it with the final timing.

    python3 scripts/check_handoff_sdc.py --netlist build/views/hpf.v --spef build/views/hpf.spef \\
      --def build/final/hpf.def --sdc-dir build/views --work build/checks/handoff_sdc

For each mode and corner, the final timing reads the routed DEF and the
project's SDC in OpenROAD, and the hand-off session reads the netlist and the
delivered SDC (hpf_MODE_CORNER.sdc) in a fresh OpenSTA. Both read the same
SPEF. The worst setup and hold slacks, and the worst slack through every port,
must agree within the tolerance, and the delivered SDC must read without a
message that the project's own SDC does not also give.
"""

import argparse
import concurrent.futures
import json
import math
import os
import re
import subprocess
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
SCRIPT = str(Path(__file__).resolve().with_name("handoff_timing.tcl"))
MESSAGE = re.compile(r"(?:\[(WARNING|ERROR) STA-(\d+)\]|(Warning|Error) (\d+):|(Error):)\s*(.*)")


def sdc_path(args, mode, corner):
    return Path(args.sdc_dir) / f"hpf_{mode}_{corner.lower()}.sdc"


def check_sdc_text(path):
    """Reasons why the file is no stand-alone SDC of ports and leaf pins."""
    if not path.is_file() or path.stat().st_size == 0:
        return [f"{path}: missing or empty"]
    text = path.read_text()
    problems = []
    if "create_clock" not in text:
        problems.append(f"{path}: no create_clock")
    for pattern, reason in ((r"^\s*source\b", "sources another file"),
                            (r"at_mean_arrival|mean_clock_arrival|clock_tree_built", "leaves a budget unresolved"),
                            (r"\[get_(cells|nets)\b", "names a cell or a net")):
        lines = [number for number, line in enumerate(text.splitlines(), 1) if re.search(pattern, line)]
        if lines:
            problems.append(f"{path}: {reason}, line {lines[0]}")
    return problems


def parse(log, code):
    found = {"code": code, "log": str(log), "setup": None, "hold": None, "ports": {},
             "messages": set(), "sdc_messages": set()}
    inside = False
    for line in open(log, errors="replace"):
        words = line.split()
        if line.startswith("sdc begin "):
            inside = True
        elif line.startswith("sdc end"):
            inside = False
        elif line.startswith("slack ") and len(words) == 3:
            found[words[1]] = float(words[2])
        elif line.startswith("port ") and len(words) == 4:
            found["ports"][words[1]] = (words[2], words[3])
        else:
            match = MESSAGE.search(line)
            if match:
                number = match.group(2) or match.group(4) or ""
                text = re.sub(r"^.*? line \d+, ", "", match.group(6)).strip()
                found["messages"].add((number, text))
                if inside:
                    found["sdc_messages"].add((number, text))
    return found


def session(kind, mode, corner, args):
    env = dict(os.environ, HANDOFF_MODE=mode, HANDOFF_CORNER=corner, HANDOFF_SPEF=args.spef)
    if kind == "final":
        env["HANDOFF_DEF"] = args.def_file
        command = ["openroad", "-no_init", "-threads", str(args.threads), "-exit", SCRIPT]
    else:
        env["HANDOFF_NETLIST"] = args.netlist
        env["HANDOFF_SDC"] = str(sdc_path(args, mode, corner))
        command = ["sta", "-no_init", "-threads", str(args.threads), "-exit", SCRIPT]
    log = Path(args.work) / f"{kind}_{mode}_{corner}.log"
    with open(log, "w") as handle:
        code = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT).returncode
    return parse(log, code)


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def agree(first, second, tolerance):
    a, b = number(first), number(second)
    if a is None or b is None:
        return False
    if math.isinf(a) or math.isinf(b):
        return a == b
    return abs(a - b) <= tolerance


def compare(mode, corner, final, handoff, tolerance):
    failures = []
    for name, result in (("final", final), ("hand-off", handoff)):
        if result["code"] != 0:
            failures.append(f"the {name} session exited {result['code']}, see {result['log']}")
        if result["setup"] is None or result["hold"] is None:
            failures.append(f"the {name} session gave no slack, see {result['log']}")
        if not result["ports"]:
            failures.append(f"the {name} session gave no port slack, see {result['log']}")
    if failures:
        return failures

    for side in ("setup", "hold"):
        if not abs(final[side] - handoff[side]) <= tolerance:
            failures.append(f"{side} {handoff[side]:.4f} ps against {final[side]:.4f} ps in the final timing")

    new = sorted(handoff["sdc_messages"] - final["messages"])
    if new:
        failures.append(f"{len(new)} messages reading the SDC, first: {new[0][0]} {new[0][1]}")

    missing = sorted(set(handoff["ports"]) - set(final["ports"]))
    if missing:
        failures.append(f"{len(missing)} ports of the netlist are not in the layout, first {missing[:3]}")
    untimed = sorted(port for port, slacks in final["ports"].items()
                     if port not in handoff["ports"] and any(not math.isinf(number(s) or 0.0) for s in slacks))
    if untimed:
        failures.append(f"{len(untimed)} timed ports of the layout are not in the netlist, first {untimed[:3]}")
    apart = [port for port in sorted(set(handoff["ports"]) & set(final["ports"]))
             if not all(agree(a, b, tolerance) for a, b in zip(handoff["ports"][port], final["ports"][port]))]
    if apart:
        port = apart[0]
        failures.append(f"{len(apart)} ports differ in slack, first {port}: setup and hold "
                        f"{' '.join(handoff['ports'][port])} against {' '.join(final['ports'][port])} ps")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sdc-dir", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--mode", action="append", choices=MODES)
    parser.add_argument("--corner", action="append", choices=CORNERS)
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    parser.add_argument("--signoff", help="report.json of a sign-off run, whose slacks are printed beside")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    modes = args.mode or list(MODES)
    corners = args.corner or list(CORNERS)
    Path(args.work).mkdir(parents=True, exist_ok=True)

    problems = []
    for path in (args.netlist, args.spef, args.def_file):
        if not Path(path).is_file():
            problems.append(f"{path}: missing")
    for mode in modes:
        for corner in corners:
            problems += check_sdc_text(sdc_path(args, mode, corner))
    if problems:
        for problem in problems:
            print(f"FAIL  {problem}")
        print("handoff sdc: FAIL")
        sys.exit(1)

    signoff = {}
    if args.signoff:
        signoff = json.load(open(args.signoff)).get("figures", {})

    cases = [(mode, corner) for mode in modes for corner in corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = {(kind, mode, corner): pool.submit(session, kind, mode, corner, args)
                for mode, corner in cases for kind in ("final", "handoff")}
        results = {key: run.result() for key, run in runs.items()}

    failed = 0
    print(f"{'':5} {'mode':5} {'corner':6} {'setup final':>11} {'hand-off':>9} {'hold final':>10} {'hand-off':>9} "
          f"{'ports':>5}" + (f" {'sign-off setup':>14} {'hold':>7}" if args.signoff else ""))
    for mode, corner in cases:
        final = results[("final", mode, corner)]
        handoff = results[("handoff", mode, corner)]
        failures = compare(mode, corner, final, handoff, args.tolerance_ps)
        failed += bool(failures)
        row = f"{'FAIL' if failures else 'PASS':5} {mode:5} {corner:6}"
        if final["setup"] is not None and handoff["setup"] is not None:
            row += (f" {final['setup']:11.4f} {handoff['setup']:9.4f} {final['hold']:10.4f} {handoff['hold']:9.4f}"
                    f" {len(handoff['ports']):5}")
        if args.signoff:
            setup = signoff.get(f"setup_slack_{mode}_{corner}_ns")
            hold = signoff.get(f"hold_slack_{mode}_{corner}_ns")
            row += (f" {1e3 * setup:14.1f} {1e3 * hold:7.1f}" if setup is not None and hold is not None
                    else "   not in the report")
        print(row)
        for failure in failures:
            print(f"      {failure}")
    print(f"slacks in ps, hand-off within {args.tolerance_ps:g} ps of the final timing; logs in {args.work}")
    print(f"handoff sdc: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
