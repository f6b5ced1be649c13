#!/usr/bin/env python3
"""Resolution time constant and metastability window of flop cells, from the kit's transistor netlists."""

import argparse
import concurrent.futures
import csv
import math
import os
import re
import string
import subprocess
import sys

import numpy

# offsets in ps, positive with the input ahead of the clock
SEARCH_LOW = -100.0
SEARCH_HIGH = 150.0
NOMINAL_OFFSET = 120.0
BISECTION_LIMIT = 1e-7
SWEEP_DECADES = (-6.0, 1.0)
SWEEP_PER_DECADE = 4

# exponential region: offsets above the floor that the bisection and the solver leave, and
# delays at least FIT_GROWTH tau over nominal; points off the line by more than
# FIT_OUTLIER times the median residual are left out
FIT_FLOOR = 1e-5
FIT_GROWTH = 4.0
FIT_OUTLIER = 4.0

# largest time steps in ps, the later ones for runs that fail on the first, and the time
# after which a run counts as failed, in s
MAX_STEPS = (0.25, 0.2, 0.3)
RUN_LIMIT = 300

# clock edges in ps
FIRST_EDGE = 30.0
FALLING_EDGE = 150.0
TEST_EDGE = 350.0
STOP = 800.0


def kit_cells(netlist, cells, output):
    """Copy the named cells with their parasitic subcircuits, in the form that ngspice's OSDI loader takes."""
    keep = False
    lines = []
    with open(netlist) as source:
        for line in source:
            match = re.match(r"\.subckt\s+(\S+)", line, re.I)
            if match:
                name = match.group(1)
                keep = any(name == cell or name.startswith(f"PM_{cell}%") for cell in cells)
            if keep:
                # BSIM-CMG takes fins, not width, and the OSDI devices must start with N
                text = re.sub(r"\s\$\S*", "", line.rstrip("\n"))
                if re.match(r"M\d", text):
                    text = "N" + re.sub(r"\sW=\S+", "", text)
                lines.append(text)
            if re.match(r"\.ends", line, re.I):
                keep = False
    missing = [cell for cell in cells if not any(re.match(rf"\.subckt\s+{re.escape(cell)}\s", text, re.I) for text in lines)]
    if missing:
        sys.exit(f"metastability: {', '.join(missing)} not in {netlist}")
    with open(output, "w") as file:
        file.write("\n".join(lines) + "\n")


def cell_pins(cells_file, cell):
    with open(cells_file) as file:
        for line in file:
            match = re.match(rf"\.subckt\s+{re.escape(cell)}\s+(.*)", line, re.I)
            if match:
                return match.group(1).split()
    sys.exit(f"metastability: no subcircuit {cell}")


def ramp(points, supply, slew):
    """PWL text for full-swing ramps whose 10-90% time is slew, each centred on its time."""
    full = slew / 0.8
    level, text = points[0][1], []
    text.append(f"0 {level * supply}")
    for time, value in points[1:]:
        text.append(f"{time - full / 2:.12f}p {level * supply}")
        text.append(f"{time + full / 2:.12f}p {value * supply}")
        level = value
    return " ".join(text)


class Case:
    def __init__(self, row, setup):
        self.name = f"{row['cell']}_{row['event']}"
        self.cell = row["cell"]
        self.event = row["event"]
        self.clock_slew = float(row["clock_slew_ps"])
        self.input_slew = float(row["input_slew_ps"])
        self.load = float(row["load_ff"])
        self.reltol = row["reltol"]
        self.setup = setup
        self.folder = os.path.join(setup.work, self.name)
        os.makedirs(self.folder, exist_ok=True)
        self.runs = 0

    def deck(self, offset, max_step):
        setup = self.setup
        supply = setup.supply
        clock = [(0, 0), (FIRST_EDGE, 1), (FALLING_EDGE, 0), (TEST_EDGE, 1)]
        start = TEST_EDGE - offset
        connections = {"VSS": "vss", "VDD": "vdd", "CLK": "clk", "QN": "qn", "SE": "vss", "SI": "vss", "SETN": "vdd"}
        if self.event == "reset_release":
            # D is tied high and RESETN released near the edge; QN falls once the release is taken
            connections.update({"D": "vdd", "RESETN": "in"})
            wave, qn_edge = [(0, 0), (start, 1)], "fall"
        elif self.event == "data_rise":
            connections.update({"D": "in", "RESETN": "vdd"})
            wave, qn_edge = [(0, 0), (start, 1)], "fall"
        elif self.event == "data_fall":
            connections.update({"D": "in", "RESETN": "vdd"})
            wave, qn_edge = [(0, 1), (start, 0)], "rise"
        else:
            sys.exit(f"metastability: unknown event {self.event}")
        pins = cell_pins(setup.cells_file, self.cell)
        instance = "xdut " + " ".join(connections[pin] for pin in pins) + f" {self.cell}"
        values = {
            "cell": self.cell,
            "event": self.event.replace("_", " "),
            "corner": setup.corner,
            "cells": setup.cells_file,
            "models": setup.models,
            "temperature": setup.temperature,
            "supply": supply,
            "edge": f"{TEST_EDGE}p",
            "clock_wave": ramp(clock, supply, self.clock_slew),
            "offset": f"{offset:.9f}p",
            "input_wave": ramp(wave, supply, self.input_slew),
            "instance": instance,
            "reltol": self.reltol,
            "load": f"{self.load}f",
            "step": "0.1p",
            "stop": f"{STOP}p",
            "final": f"{STOP - 20}p",
            "max_step": f"{max_step}p",
            "half": supply / 2,
            "window": f"{(FALLING_EDGE + TEST_EDGE) / 2}p",
        }
        return string.Template(setup.template).substitute(values), qn_edge

    def run(self, offset):
        """Whether the new value is taken, and the time from the clock to the last crossing of QN in ps."""
        self.runs += 1
        path = os.path.join(self.folder, f"run{self.runs}.sp")

        # A run that stops on a too small time step, or stalls, is tried again on another grid.
        for max_step in MAX_STEPS:
            text, qn_edge = self.deck(offset, max_step)
            with open(path, "w") as file:
                file.write(text)
            try:
                result = subprocess.run(["ngspice", "-b", os.path.basename(path)], cwd=self.folder,
                                        capture_output=True, text=True, timeout=RUN_LIMIT)
            except subprocess.TimeoutExpired:
                log = f"no result after {RUN_LIMIT} s at a largest step of {max_step} ps"
                continue
            log = result.stdout + result.stderr
            final = re.search(r"^qn_final\s*=\s*(\S+)", log, re.M)
            if result.returncode == 0 and final and "Timestep too small" not in log:
                break
        else:
            with open(path[:-3] + ".log", "w") as file:
                file.write(log)
            raise RuntimeError(f"metastability: ngspice failed on {path}")
        os.remove(path)
        high = float(final.group(1)) > self.setup.supply / 2
        taken = high if qn_edge == "rise" else not high
        delay = re.search(r"^clock_to_q\s*=\s*(\S+)", log, re.M)
        return taken, float(delay.group(1)) * 1e12 if delay else None

    def characterize(self):
        taken, nominal = self.run(NOMINAL_OFFSET)
        if not taken or self.run(SEARCH_LOW)[0]:
            raise RuntimeError(f"metastability: {self.name} does not change over {SEARCH_LOW} to {SEARCH_HIGH} ps")

        # bisection on the offset that divides capture from miss
        low, high = SEARCH_LOW, SEARCH_HIGH
        while high - low > BISECTION_LIMIT:
            middle = (low + high) / 2
            if self.run(middle)[0]:
                high = middle
            else:
                low = middle

        # Both sides are swept, because a cell can take the new value at once and lose it again
        # when its master resolves the other way, which only the miss side shows.
        points = []
        count = int((SWEEP_DECADES[1] - SWEEP_DECADES[0]) * SWEEP_PER_DECADE) + 1
        for exponent in numpy.linspace(SWEEP_DECADES[0], SWEEP_DECADES[1], count):
            distance = 10.0 ** exponent
            for side, offset in (("capture", high + distance), ("miss", low - distance)):
                delay = self.run(offset)[1]
                if delay is not None:
                    points.append((side, distance, delay))
        return {"metastable": high, "low": low, "nominal": nominal, "points": points, "runs": self.runs}


def fit(points, nominal):
    """Least squares of t = t0 - tau ln(d / 1 ps), d the distance from the metastable offset,
    on the later side at each distance, over the exponential region."""
    latest = {}
    for side, distance, delay in points:
        latest[distance] = max(delay, latest.get(distance, delay))
    distances = numpy.array(sorted(latest))
    delays = numpy.array([latest[distance] for distance in distances])
    logs = numpy.log(distances)

    above = distances >= FIT_FLOOR
    estimate = -numpy.polyfit(logs[above & (distances <= 1e-2)], delays[above & (distances <= 1e-2)], 1)[0]
    chosen = above & (delays - nominal >= FIT_GROWTH * estimate)
    slope, intercept = numpy.polyfit(logs[chosen], delays[chosen], 1)
    residual = delays - (slope * logs + intercept)
    limit = max(FIT_OUTLIER * numpy.median(numpy.abs(residual[chosen])), 0.5)
    kept = chosen & (numpy.abs(residual) <= limit)
    slope, intercept = numpy.polyfit(logs[kept], delays[kept], 1)
    residual = delays[kept] - (slope * logs[kept] + intercept)
    spread = delays[kept] - delays[kept].mean()
    tau = -slope
    return {
        "tau_ps": tau,
        "t0_ps": intercept,
        "window_ps": 2.0 * math.exp((intercept - nominal) / tau),
        "fit_first_ps": distances[kept].min(),
        "fit_last_ps": distances[kept].max(),
        "fit_points": int(kept.sum()),
        "outliers": int(chosen.sum() - kept.sum()),
        "rms_ps": float(numpy.sqrt(numpy.mean(residual ** 2))),
        "worst_ps": float(numpy.max(numpy.abs(residual))),
        "r2": float(1 - numpy.sum(residual ** 2) / numpy.sum(spread ** 2)),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", required=True, help="cells, events, slews and loads (csv)")
    parser.add_argument("--template", required=True)
    parser.add_argument("--netlist", required=True, help="the kit's cell netlist")
    parser.add_argument("--models", required=True)
    parser.add_argument("--osdi", required=True)
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--supply", type=float, default=0.63)
    parser.add_argument("--temperature", type=float, default=100.0)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--points", help="every simulated point (csv)")
    parser.add_argument("--output", required=True)
    setup = parser.parse_args()

    with open(setup.cases) as file:
        rows = list(csv.DictReader(row for row in file if not row.startswith("#")))
    with open(setup.template) as file:
        setup.template = file.read()
    os.makedirs(setup.work, exist_ok=True)
    setup.work = os.path.abspath(setup.work)
    setup.cells_file = os.path.join(setup.work, "cells.sp")
    kit_cells(setup.netlist, sorted({row["cell"] for row in rows}), setup.cells_file)

    # the kit's models need the compiled BSIM-CMG module in every run folder
    cases = [Case(row, setup) for row in rows]
    for case in cases:
        with open(os.path.join(case.folder, ".spiceinit"), "w") as file:
            file.write(f"osdi {os.path.abspath(setup.osdi)}\n")
    with concurrent.futures.ThreadPoolExecutor(max_workers=setup.jobs) as pool:
        try:
            results = list(pool.map(Case.characterize, cases))
        except RuntimeError as error:
            sys.exit(str(error))

    columns = ["cell", "event", "clock_slew_ps", "input_slew_ps", "load_ff", "reltol", "metastable_offset_ps",
               "bracket_ps", "nominal_ps", "tau_ps", "t0_ps", "window_ps", "fit_first_ps", "fit_last_ps",
               "fit_points", "outliers", "rms_ps", "worst_ps", "r2", "runs"]
    heading = (f"# generated by scripts/metastability.py from {setup.netlist} and {setup.models}\n"
               f"# at {setup.supply} V and {setup.temperature:g} C; clock to the last crossing of QN, t = t0 - tau ln(d / 1 ps)\n"
               f"# for d the distance from the metastable offset,\n"
               f"# window = 2 ps exp((t0 - nominal) / tau)\n")
    with open(setup.output, "w") as file:
        file.write(heading)
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(columns)
        for case, result in zip(cases, results):
            figures = fit(result["points"], result["nominal"])
            row = {"cell": case.cell, "event": case.event, "clock_slew_ps": case.clock_slew,
                   "input_slew_ps": case.input_slew, "load_ff": case.load, "reltol": case.reltol,
                   "metastable_offset_ps": f"{result['metastable']:.10f}",
                   "bracket_ps": result["metastable"] - result["low"],
                   "nominal_ps": result["nominal"], "runs": result["runs"], **figures}
            writer.writerow([format_value(row[column]) for column in columns])
            print(f"{case.name}: tau {figures['tau_ps']:.3f} ps, window {figures['window_ps']:.3g} ps, "
                  f"fit {figures['fit_first_ps']:.3g} to {figures['fit_last_ps']:.3g} ps over {figures['fit_points']} points, "
                  f"rms {figures['rms_ps']:.3f} ps, r2 {figures['r2']:.6f}")
    if setup.points:
        with open(setup.points, "w") as file:
            file.write(heading)
            writer = csv.writer(file, lineterminator="\n")
            writer.writerow(["cell", "event", "side", "distance_ps", "clock_to_q_ps"])
            for case, result in zip(cases, results):
                for side, distance, delay in sorted(result["points"]):
                    writer.writerow([case.cell, case.event, side, f"{distance:.6g}", f"{delay:.4f}"])


def format_value(value):
    if isinstance(value, str) or isinstance(value, int):
        return value
    return f"{value:.10g}" if abs(value) < 1e-3 or abs(value) > 1e4 else f"{value:.6g}"


if __name__ == "__main__":
    main()
