"""Hold every clock gate of a layout to the scan enable: its SE pin must be
driven from the scan_en port through buffers and inverters alone, with an
even number of inverters.

Run inside OpenROAD's Python:

    openroad -python -exit scripts/check_gate_scan_enable.py --design build/ct8_lp/final/hpf.def \
        --lef tech.lef --lef cells.lef ... --memory-gates 18

In shift mode a gate whose SE is not scan_en can hold its clock, so a memory
or register behind it misses the shift edges. Each gate is traced from its SE
pin back through buffer and inverter cells to a port; an odd number of
inverters, any other cell, a tie, a second driver or no driver is a miss, and
so is a port other than scan_en.
The gates that drive a macro clock pin alone are counted as memory gates and
their count is held to --memory-gates when it is given. Every gate is printed
with the stages of its path, the whole path on a miss, and the exit code is 1
on any miss.
"""

import argparse
import sys

import odb

SCAN_ENABLE_PORT = "scan_en"
GATE_PREFIX = "ICG"
GATE_ENABLE_PIN = "SE"
GATE_OUTPUT_PIN = "GCLK"
# the kit's buffers (HB are its hold buffers) and inverters (CKINV its clock inverters)
BUFFER_PREFIXES = ("BUF", "HB")
INVERTER_PREFIXES = ("INV", "CKINV")
BUFFER_INPUT_PIN = "A"
MACRO_PREFIX = "fake"
MAX_DEPTH = 64


def load(args):
    db = odb.dbDatabase.create()
    if args.design.endswith(".odb"):
        odb.read_db(db, args.design)
    else:
        for lef in args.lef:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), args.design)
    return db.getChip().getBlock()


def trace(net):
    """Path from a net back to its source, and the miss if there is one."""
    path = []
    inversions = 0
    for _ in range(MAX_DEPTH):
        path.append(net.getName())
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(ports) + len(drivers) != 1:
            return path, f"net {net.getName()} has {len(ports)} input ports and {len(drivers)} cell drivers"
        if ports:
            name = ports[0].getName()
            if name != SCAN_ENABLE_PORT:
                return path, f"reaches port {name}"
            path.append(f"port {name}")
            if inversions % 2:
                return path, f"{inversions} inverters, so SE is the inverse of {name}"
            return path, None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        path.append(f"{inst.getName()} ({master})")
        if master.startswith(INVERTER_PREFIXES):
            inversions += 1
        elif not master.startswith(BUFFER_PREFIXES):
            return path, f"driven by {master}, not a buffer or an inverter"
        source = inst.findITerm(BUFFER_INPUT_PIN)
        if source is None or source.getNet() is None:
            return path, f"buffer {inst.getName()} has no input net"
        net = source.getNet()
    return path, f"more than {MAX_DEPTH} stages"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True, help="DEF or ODB of the layout")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, repeated, for a DEF")
    parser.add_argument("--memory-gates", type=int, help="number of gates that must drive a macro clock pin alone")
    args = parser.parse_args()

    block = load(args)
    gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(GATE_PREFIX)]
    misses = 0
    memory_gates = 0
    for inst in sorted(gates, key=lambda i: i.getName()):
        output = inst.findITerm(GATE_OUTPUT_PIN)
        loads = []
        if output is not None and output.getNet() is not None:
            loads = [iterm for iterm in output.getNet().getITerms() if iterm.isInputSignal() or iterm.isClocked()]
            loads = [iterm for iterm in loads if iterm.getInst() != inst]
        is_memory = len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith(MACRO_PREFIX)
        memory_gates += is_memory
        kind = f"memory gate of {loads[0].getInst().getName()}" if is_memory else f"gate of {len(loads)} loads"
        enable = inst.findITerm(GATE_ENABLE_PIN)
        if enable is None or enable.getNet() is None:
            path, miss = [], "SE pin unconnected"
        else:
            path, miss = trace(enable.getNet())
        misses += miss is not None
        verdict = "FAIL" if miss else "PASS"
        if miss:
            route = " <- ".join(path) + f"; {miss}"
        else:
            cells = [step for step in path if step.endswith(")")]
            inverters = sum(step.rsplit("(", 1)[1].startswith(INVERTER_PREFIXES) for step in cells)
            route = f"{SCAN_ENABLE_PORT} through {len(cells) - inverters} buffers and {inverters} inverters"
        print(f"{verdict}  {inst.getName()} ({inst.getMaster().getName()}), {kind}: SE from {route}")

    failed = False
    print(f"{'PASS' if gates else 'FAIL'}  clock_gates {len(gates)} (> 0)")
    failed |= not gates
    print(f"{'PASS' if misses == 0 else 'FAIL'}  gates_with_scan_enable_on_se {len(gates) - misses} of {len(gates)} (all)")
    failed |= misses != 0
    if args.memory_gates is not None:
        ok = memory_gates == args.memory_gates
        print(f"{'PASS' if ok else 'FAIL'}  memory_gates {memory_gates} (== {args.memory_gates})")
        failed |= not ok
    sys.exit(1 if failed else 0)


main()
