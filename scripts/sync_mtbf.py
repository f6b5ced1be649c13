#!/usr/bin/env python3
"""Failure rate of every synchronizer from its settling time, less the jitter of its clock, and the characterization
of its first stage."""

import argparse
import csv
import math
import sys

SECONDS_PER_YEAR = 365.25 * 24 * 3600
FIT_HOURS = 1e9


def read_rows(path):
    with open(path) as file:
        return list(csv.DictReader(line for line in file if not line.startswith("#")))


def number(row, key, where):
    try:
        value = float(row[key])
    except (KeyError, TypeError, ValueError):
        raise LookupError(f"{where}: no figure {key}")
    if not math.isfinite(value):
        raise LookupError(f"{where}: {key} is {row[key]}")
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synchronizers", required=True)
    parser.add_argument("--settle", required=True, help="settling times of the final layout")
    parser.add_argument("--characterization", required=True)
    parser.add_argument("--jitter", required=True, help="period jitter of each capture clock, peak to peak")
    parser.add_argument("--target-fit", type=float, default=0.01, help="limit on the block's total, failures in 1e9 hours")
    parser.add_argument("--min-r2", type=float, default=0.995)
    parser.add_argument("--max-rms", type=float, default=0.15, help="fit residual, as a share of tau")
    parser.add_argument("--min-points", type=int, default=6)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    try:
        synchronizers = read_rows(options.synchronizers)
        settle = {row["name"]: row for row in read_rows(options.settle)}
        characterization = read_rows(options.characterization)
        jitters = {row["clock"]: row for row in read_rows(options.jitter)}
    except OSError as error:
        sys.exit(f"mtbf: FAIL cannot read {error.filename}")
    cells = {}
    for row in characterization:
        cells.setdefault(row["cell"], {})[row["event"]] = row

    problems = []

    # fit quality of every characterized cell
    fits = {}
    for cell, events in sorted(cells.items()):
        for event, row in sorted(events.items()):
            where = f"{cell} {event}"
            try:
                tau = number(row, "tau_ps", where)
                window = number(row, "window_ps", where)
                nominal = number(row, "nominal_ps", where)
                r2 = number(row, "r2", where)
                rms = number(row, "rms_ps", where)
                points = number(row, "fit_points", where)
            except LookupError as error:
                problems.append(str(error))
                continue
            if tau <= 0 or window <= 0:
                problems.append(f"{where}: tau {tau} ps and window {window} ps must be positive")
            elif r2 < options.min_r2 or rms > options.max_rms * tau or points < options.min_points:
                problems.append(f"{where}: poor fit, r2 {r2:.6f}, rms {rms:.3f} ps for tau {tau:.3f} ps, "
                                f"{points:.0f} points (limits {options.min_r2}, {options.max_rms} tau, {options.min_points})")
            else:
                fits[(cell, event)] = (tau, window, nominal)

    # jitter of every capture clock, or none where the specification states none
    clock_jitter = {}
    for clock in sorted({row["clock"] for row in settle.values()}):
        if clock not in jitters:
            problems.append(f"{clock}: no entry in {options.jitter}")
            continue
        row = jitters[clock]
        if (row.get("jitter_ps") or "").strip() == "":
            clock_jitter[clock] = None
            print(f"mtbf: {clock} jitter none taken off ({row.get('basis', '')})")
            continue
        try:
            jitter = number(row, "jitter_ps", clock)
        except LookupError as error:
            problems.append(str(error))
            continue
        if jitter < 0:
            problems.append(f"{clock}: negative jitter {jitter} ps")
            continue
        clock_jitter[clock] = jitter
        print(f"mtbf: {clock} jitter {jitter:g} ps taken off every settling time ({row.get('basis', '')})")

    # each synchronizer at the worst edge of its first stage
    lines = []
    total = 0.0
    for sync in synchronizers:
        name = sync["name"]
        try:
            if name not in settle:
                raise LookupError(f"{name}: no settling time")
            layout = settle[name]
            settle_time = number(layout, "settle_ps", name)
            clock_to_q = number(layout, "clock_to_q_ps", name)
            period = number(layout, "period_ps", name)
            rate = number(sync, "rate_mhz", name) * 1e6
            if layout["clock"] not in clock_jitter:
                raise LookupError(f"{name}: no jitter for {layout['clock']}")
            jitter = clock_jitter[layout["clock"]]
            available = settle_time - (jitter or 0.0)
            cell = layout["first_cell"]
            events = ["reset_release"] if sync["event"] == "reset_release" else ["data_rise", "data_fall"]
            worst = None
            for event in events:
                if (cell, event) not in fits:
                    raise LookupError(f"{name}: no good characterization of {cell} for {event}")
                # The window counts from the simulated clock to output, so where that is slower than
                # the timer's the difference comes off the settling time.
                tau, window, nominal = fits[(cell, event)]
                resolve = available - max(0.0, nominal - clock_to_q)
                failures = window * 1e-12 * (1e12 / period) * rate * math.exp(-resolve / tau)
                if worst is None or failures > worst[0]:
                    worst = (failures, event, tau, window, resolve)
        except LookupError as error:
            problems.append(str(error))
            continue
        if available <= 0:
            problems.append(f"{name}: no settling time left ({settle_time} ps less {jitter or 0.0} ps of jitter)")
            continue
        failures, event, tau, window, resolve = worst
        total += failures
        mtbf = 1.0 / failures if failures > 0 else math.inf
        lines.append((name, cell, event, jitter, settle_time, resolve, tau, window, 1e6 / period, rate / 1e6, mtbf,
                      mtbf / SECONDS_PER_YEAR, failures * 3600 * FIT_HOURS))

    total_fit = total * 3600 * FIT_HOURS
    with open(options.output, "w") as file:
        file.write(f"# generated by scripts/sync_mtbf.py from {options.settle}, {options.characterization} "
                   f"and {options.jitter}\n")
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(["name", "first_cell", "edge", "jitter_ps", "settle_ps", "resolve_ps", "tau_ps", "window_ps",
                         "clock_mhz", "rate_mhz", "mtbf_s", "mtbf_years", "fit"])
        for line in lines:
            jitter = "none stated" if line[3] is None else f"{line[3]:.4g}"
            writer.writerow([line[0], line[1], line[2], jitter] + [f"{value:.4g}" for value in line[4:]])
        mtbf_total = 1.0 / total if total > 0 else math.inf
        writer.writerow(["total", "", "", "", "", "", "", "", "", "", f"{mtbf_total:.4g}",
                         f"{mtbf_total / SECONDS_PER_YEAR:.4g}", f"{total_fit:.4g}"])

    for line in lines:
        jitter = "none" if line[3] is None else f"{line[3]:4g} ps"
        print(f"mtbf: {line[0]:24s} settle {line[4]:8.2f} ps  jitter {jitter:>7s}  resolve {line[5]:8.2f} ps  "
              f"tau {line[6]:6.3f} ps  window {line[7]:8.3g} ps  {line[11]:9.3g} years  {line[12]:9.3g} FIT")
    print(f"mtbf: block total {total_fit:.3g} FIT against {options.target_fit} FIT")
    if len(lines) != len(synchronizers):
        problems.append(f"{len(synchronizers) - len(lines)} of {len(synchronizers)} synchronizers have no figure")
    elif not total_fit < options.target_fit:
        problems.append(f"the block's synchronizers fail {total_fit:.3g} times in 1e9 hours, "
                        f"over the target of {options.target_fit}")
    for problem in problems:
        print(f"mtbf: FAIL {problem}")
    if problems:
        sys.exit(1)
    print("mtbf: PASS")


if __name__ == "__main__":
    main()
