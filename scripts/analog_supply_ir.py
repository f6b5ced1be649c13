"""Write the analog-supply IR report from a sign-off run's own drop analysis.

    python3 scripts/analog_supply_ir.py --run build/signoff/hpf --output doc/analog_supply_ir.rst

The run's ir/VDDA.voltage.csv and ir/VSSA.voltage.csv give the voltage at
each pin of each net, and ir/VDDA.log and ir/VSSA.log the power drawn on it.
The exit code is 1 when a file is missing or unreadable or when a drop is over
the limit; the report is written in every case.
"""

import argparse
import csv
import datetime
import hashlib
import json
import re
import subprocess
import sys
import textwrap
import tomllib
from pathlib import Path

NETS = {"VDDA": "power", "VSSA": "ground"}


def worst_drop(path, kind, supply):
    rows = list(csv.DictReader(open(path)))
    if not rows:
        raise ValueError(f"{path} has no rows")
    worst = None
    for row in rows:
        volts = float(row["Voltage"])
        if not -1e-6 <= volts <= supply + 1e-6:
            raise ValueError(f"{path}: {volts} V lies outside 0 to {supply} V")
        drop = supply - volts if kind == "power" else volts
        if worst is None or drop > worst[0]:
            worst = (drop, row)
    return worst[0], worst[1], len(rows)


def drawn_current(path, supply):
    """The current of the analysis, from the power that the drop solver put on the net."""
    match = re.search(r"Total power\s*:\s*(\S+)\s*W", open(path).read())
    if not match:
        raise ValueError(f"{path} gives no total power")
    return float(match.group(1)) / supply


def git(folder, *words):
    result = subprocess.run(["git", "-C", str(folder), *words], capture_output=True)
    return result.stdout if result.returncode == 0 else None


def matches(folder, commit, inputs):
    """True when every input of the run that the commit holds has the recorded content."""
    held = 0
    for path, digest in inputs.items():
        content = git(folder, "show", f"{commit}:{path}")
        if content is None:
            continue
        held += 1
        if hashlib.sha256(content).hexdigest() != digest:
            return False
    return held > 0


def run_commit(run):
    """The commit whose files the run read: the checkout that holds the run, or else this one's history."""
    report = run / "report.json"
    if not report.exists():
        return None, "the run has no report.json, so its commit is unknown"
    inputs = json.load(open(report)).get("inputs", {})
    if not inputs:
        return None, "the run's report.json lists no inputs, so its commit is unknown"
    home = git(run.resolve(), "rev-parse", "HEAD")
    if home and matches(run.resolve(), home.decode().strip(), inputs):
        return home.decode().strip()[:7], "the checkout that holds the run"
    for commit in (git(".", "rev-list", "--max-count=200", "HEAD") or b"").decode().split():
        if matches(".", commit, inputs):
            return commit[:7], "the newest commit of this checkout whose files match the run's inputs"
    return None, "no commit holds the files that the run read"


def configured(config):
    included = tomllib.load(open(config, "rb")).get("include", [])
    return [tomllib.load(open(path, "rb")) for path in [config] + ([included] if isinstance(included, str) else included)]


def feed_points(config, net):
    return [point for table in configured(config) for point in table.get("power", {}).get("sources", {}).get(net, [])]


def pll_power_mw(config):
    for table in configured(config):
        power = table.get("power", {}).get("macro_mw", {}).get("ctrl_pll")
        if power is not None:
            return power
    return None


def run_note(run, net):
    report = run / "report.json"
    if not report.exists():
        return None
    notes = json.load(open(report)).get("checks", {}).get("ir", {}).get("notes", [])
    for note in notes:
        for part in re.split(r"[:;] ", note):
            if part.startswith(net + " "):
                return part
    return None


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="out folder of the sign-off run")
    parser.add_argument("--config", default="signoff/hpf.toml")
    parser.add_argument("--output", default="doc/analog_supply_ir.rst")
    parser.add_argument("--supply-v", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, default=2.0)
    args = parser.parse_args()
    run = Path(args.run)
    limit_mv = 10.0 * args.limit_pct * args.supply_v

    results = []
    errors = []
    for net, kind in NETS.items():
        path = run / "ir" / f"{net}.voltage.csv"
        try:
            drop, row, count = worst_drop(path, kind, args.supply_v)
        except (OSError, KeyError, ValueError) as error:
            errors.append(f"{net}: {error}")
            results.append((net, None, None, 0, None, None))
            continue
        written = datetime.datetime.fromtimestamp(path.stat().st_mtime).strftime("%Y-%m-%d %H:%M")
        try:
            current_ma = 1e3 * drawn_current(run / "ir" / f"{net}.log", args.supply_v)
        except (OSError, ValueError) as error:
            errors.append(f"{net}: {error}")
            current_ma = None
        results.append((net, 1e3 * drop, row, count, written, current_ma))

    for net, drop_mv, row, count, _, _ in results:
        if drop_mv is None:
            print(f"FAIL  {net} no drop analysis")
            continue
        passed = drop_mv <= limit_mv
        print(f"{'PASS' if passed else 'FAIL'}  {net} worst drop {drop_mv:.3f} mV, "
              f"{100.0 * drop_mv / (1e3 * args.supply_v):.3f}% of {args.supply_v:g} V, at most {args.limit_pct:g}% "
              f"({limit_mv:.1f} mV), at {row['Instance']}/{row['Terminal']} over {count} pins")
        if not passed:
            errors.append(f"{net}: {drop_mv:.3f} mV over {limit_mv:.1f} mV")
    for error in errors:
        print(f"      {error}")

    result_rows = []
    for net, drop_mv, row, count, _, current_ma in results:
        current = "missing" if current_ma is None else f"{current_ma:.2f}"
        if drop_mv is None:
            result_rows.append((f"``{net}``", "missing", "", f"{args.limit_pct:g}", current, "", "fail"))
        else:
            result_rows.append((f"``{net}``", f"{drop_mv:.3f}", f"{100.0 * drop_mv / (1e3 * args.supply_v):.3f}",
                                f"{args.limit_pct:g}", current,
                                f"``{row['Instance']}/{row['Terminal']}`` ({float(row['X location']):g}, "
                                f"{float(row['Y location']):g})",
                                "pass" if drop_mv <= limit_mv else "fail"))

    feed_rows = []
    notes = []
    for net in NETS:
        note = run_note(run, net)
        if note:
            notes.append(f"The run fed {note.replace(net, f'``{net}``', 1)}.")
        for layer, x, y in feed_points(args.config, net):
            feed_rows.append((f"``{net}``", layer, f"{x:.3f}", f"{y:.3f}"))

    written = sorted({result[4] for result in results if result[4]})
    commit, source = run_commit(run)
    power = pll_power_mw(args.config)
    drawn = f"draws {power:g} mW in the analysis" if power is not None else "is fed"
    lines = [
        f".. generated by scripts/analog_supply_ir.py from {run}; edit the script, not this file",
        "",
        "Analog-supply IR drop",
        "=====================",
        "",
        textwrap.fill(
            f"The PLL (``u_pll``) {drawn} from ``VDDA`` and ``VSSA``. They reach it from two dedicated bumps "
            "through their own M8 and M9 straps and never join the core grid. The static drop on each must "
            f"stay within {args.limit_pct:g}% of {args.supply_v:g} V ({limit_mv:.1f} mV). The figures are read from "
            "the sign-off run's own drop analysis, whose M8 and M9 resistances are those of the sign-off command, "
            "because the technology LEF gives those layers none.", 100),
        "",
        "Results",
        "-------",
        "",
        table(("Net", "Worst drop (mV)", "Share of supply (%)", "Limit (%)", "Current (mA)", "Pin and place (um)",
               "Result"),
              result_rows),
        "",
    ]
    if errors:
        lines += ["The report is incomplete or over the limit:", ""] + [f"* {error}" for error in errors] + [""]
    lines += ["Feed points", "-----------", ""]
    if feed_rows:
        lines += [f"The sign-off configuration (``{args.config}``) places the sources below.", "",
                  table(("Net", "Layer", "x (um)", "y (um)"), feed_rows), ""]
    else:
        lines += [f"The sign-off configuration (``{args.config}``) names no sources for these nets.", ""]
    if notes:
        lines += [textwrap.fill(" ".join(notes), 100), ""]
    lines += [
        "Run",
        "---",
        "",
        textwrap.fill(f"The voltages were read from ``{run}/ir`` (files written {', '.join(written) or 'never'}). "
                      "The current is the power that the analysis put on each net, divided by the supply.", 100),
        "",
        textwrap.fill(f"The run read the files of commit {commit} ({source})." if commit
                      else f"The run's commit is not known: {source}.", 100),
        "",
    ]
    Path(args.output).write_text("\n".join(lines))
    print(f"wrote {args.output}")
    print(f"analog supply ir: {'FAIL' if errors else 'PASS'}")
    sys.exit(1 if errors else 0)


main()
