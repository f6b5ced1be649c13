#!/usr/bin/env python3
"""Print a trace of the crossing proof as one row per solver step, and list its core resets."""
import argparse
import sys

# core and ring are the clock edges of the step, the flops show their value after it
COLUMNS = [
    ("core", "core_rise"),
    ("ring", "ring_rise"),
    ("rst", "rst_q"),
    ("req", "u_crossing_ring.req_q"),
    ("req_m", "u_crossing_core.u_req_sync.meta_q"),
    ("req_s", "u_crossing_core.u_req_sync.sync_q"),
    ("ack", "u_crossing_core.ack_q"),
    ("ack_m", "u_crossing_ring.u_ack_sync.meta_q"),
    ("ack_s", "u_crossing_ring.u_ack_sync.sync_q"),
    ("pend", "u_crossing_core.reset_pending_q"),
    ("xrst", "u_crossing_core.crossing_reset_q"),
    ("xrst_m", "u_crossing_ring.u_reset_sync.meta_q"),
    ("xrst_s", "u_crossing_ring.u_reset_sync.sync_q"),
    ("seen", "u_crossing_ring.seen_q"),
    ("seen_m", "u_crossing_core.u_seen_sync.meta_q"),
    ("seen_s", "u_crossing_core.u_seen_sync.sync_q"),
    ("early", None),
    ("load", "core_load"),
    ("copy", "ring_copy"),
    ("stats", "ring_stats_load"),
    ("armed", "armed"),
    ("wait", "waiting"),
    ("rings", "release_ring_edges"),
    ("cores", "release_core_edges"),
]

# first flops that take the new value of a source changing at the same edge
EARLY = [("q", "req_early"), ("a", "ack_early"), ("r", "reset_early"), ("s", "seen_early")]


def read_vcd(path):
    codes = {}
    scope = []
    values = {}
    steps = {}
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                name = ".".join(scope[1:] + [words[4]]) if scope else words[4]
                codes.setdefault(words[3], []).append(name)
            elif words[0].startswith("#"):
                if "smt_step" in values:
                    steps[int(values["smt_step"], 2)] = dict(values)
            elif words[0][0] in "01xz" and len(words) == 1:
                for name in codes.get(words[0][1:], []):
                    values[name] = words[0][0]
            elif words[0][0] == "b":
                for name in codes.get(words[1], []):
                    values[name] = words[0][1:]
    if "smt_step" not in values:
        raise ValueError(f"{path}: no solver steps")
    steps[int(values["smt_step"], 2)] = dict(values)
    return [steps[step] for step in sorted(steps)]


def cell(row, name):
    value = row.get(name)
    if value is None:
        return "-"
    if len(value) > 1 and set(value) <= {"0", "1"}:
        return str(int(value, 2))
    return value


def resets(rows):
    """Core resets as (asserting step, release step, ring edges from one to the other)."""
    found = []
    start = None
    for step, row in enumerate(rows):
        if step == 0 and row.get("rst_q") == "1":
            start = 0
        if step == 0 or row.get("core_rise") != "1":
            continue
        before = rows[step - 1].get("rst_q")
        if before == "0" and row.get("rst_q") == "1":
            start = step
        elif before == "1" and row.get("rst_q") == "0" and start is not None:
            edges = sum(rows[index].get("ring_rise") == "1" for index in range(start + 1, step + 1))
            found.append((start, step, edges))
            start = None
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd")
    parser.add_argument("--first", type=int, default=0, help="first step printed")
    args = parser.parse_args()

    try:
        rows = read_vcd(args.vcd)
    except (OSError, ValueError) as error:
        print(error, file=sys.stderr)
        return 1

    print(" ".join(f"{label:>6}" for label, _ in COLUMNS) + "    step")
    for step, row in enumerate(rows):
        if step < args.first:
            continue
        cells = []
        for label, name in COLUMNS:
            if name is None:
                cells.append("".join(letter if row.get(early) == "1" else "." for letter, early in EARLY))
            else:
                cells.append(cell(row, name))
        print(" ".join(f"{value:>6}" for value in cells) + f"  {step:6d}")

    print()
    for start, end, edges in resets(rows):
        print(f"core reset asserted at step {start}, released at step {end}, {edges} ring edges")
    return 0


if __name__ == "__main__":
    sys.exit(main())
