#!/usr/bin/env python3
"""Write design.json from the RTL folder and the bench's run list.

With --source, the RTL and bench are those of a changed copy (rtl/ and tb/ under that folder,
inside the project), and the file is written where --out says. With --banks, the copy's package
is rewritten to that number of counter-table banks first, so that synthesis, the bench, its model
and the proofs all read the same count; the package of rtl/ itself is never rewritten.
"""
import argparse
import json
import os
import pathlib

root = pathlib.Path(__file__).resolve().parent.parent
parser = argparse.ArgumentParser()
parser.add_argument("--source", default=".")
parser.add_argument("--out", default="design.json")
parser.add_argument("--banks", type=int)
parser.add_argument("--flow-config", default="flow/config.mk")
parser.add_argument("--sdc", default="constraints/hpf_func.sdc")
parser.add_argument("--reference-period-ns", type=float, default=10,
                    help="ref_clk period; the bench clocks the core at a tenth of it")
arguments = parser.parse_args()
source = pathlib.Path(os.path.normpath(root / arguments.source))
prefix = source.relative_to(root)


if arguments.banks is not None:
    if source == root:
        parser.error("--banks rewrites the package of a copy, so it needs --source")
    if arguments.banks not in (6, 8):
        parser.error("the tag width is defined for 6 and 8 counter-table banks only")
    package = source / "rtl" / "hpf_pkg.sv"
    line = "  localparam int unsigned CT_BANKS = 6;\n"
    text = package.read_text()
    if text.count(line) != 1:
        raise SystemExit(f"{package}: the bank count line is not there exactly once")
    package.write_text(text.replace(line, f"  localparam int unsigned CT_BANKS = {arguments.banks};\n"))


def name(path):
    return str(prefix / path.relative_to(source))


packages = [name(source / "rtl" / "hpf_pkg.sv"), name(source / "rtl" / "hpf_hash_pkg.sv")]
rtl = packages + sorted(name(p) for p in (source / "rtl").glob("*.sv") if name(p) not in packages)
reference = arguments.reference_period_ns
if reference == int(reference):
    reference = int(reference)
runs = [line.split("#")[0].strip() for line in (source / "tb" / "runs.txt").read_text().splitlines()]
design = {
    "top": "hpf",
    "files": rtl,
    "inc": [],
    "clocks": [
        {"port": "ref_clk", "period_ns": reference, "target_ns": reference},
        {"port": "ring_clk", "period_ns": 5, "target_ns": 5},
        {"port": "test_clk", "period_ns": None, "target_ns": 10},
    ],
    "reset": {"port": "core_rst_n", "active": "low", "sync": False},
    "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": False}],
    "bench": {
        "top": "hpf_tb",
        "files": sorted(name(p) for p in (source / "tb").glob("*.sv") if p.name.endswith("_pkg.sv"))
        + sorted(name(p) for p in (source / "tb").glob("*.sv") if not p.name.endswith("_pkg.sv")),
        "inc": [],
        "data": [],
        "seconds": 40,
        "timescale": "1ns/1ps",
        "plusargs": [run for run in runs if run],
    },
    "spec": "doc/spec.rst",
    "model": name(source / "tb" / "hpf_model_pkg.sv"),
    "macros": ["fakeram_256x64", "fakeram_256x128", "fakeregfile_32x46", "ctrl_pll"],
    "platform": "asap7",
    "flow": {"config": arguments.flow_config, "sdc": [arguments.sdc]},
    "goal": {"figure": "bench_cycles_per_page", "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}
(root / arguments.out).write_text(json.dumps(design, indent=2) + "\n")
