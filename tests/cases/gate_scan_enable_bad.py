"""Write a bad input for the clock-gate scan-enable check: a copy of a layout
with the SE pin of its first memory gate moved to another net.

    openroad -python -exit tests/cases/gate_scan_enable_bad.py --design final.def --lef ... \
        --case enable|inverted --out bad.def

enable:   SE on the gate's own enable net, so the gate holds its clock in
          shift whenever the memory is not selected.
inverted: SE on the output of the first inverter below the scan_en port, so
          the gate sees the inverse of scan_en.
"""

import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--case", choices=("enable", "inverted"), required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
for lef in args.lef:
    odb.read_lef(db, lef)
odb.read_def(db.getTech(), args.design)
block = db.getChip().getBlock()


def memory_gate():
    for inst in sorted(block.getInsts(), key=lambda i: i.getName()):
        if not inst.getMaster().getName().startswith("ICG"):
            continue
        net = inst.findITerm("GCLK").getNet()
        loads = [iterm for iterm in net.getITerms() if iterm.getInst() != inst]
        if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith("fake"):
            return inst
    sys.exit("no memory gate in the layout")


def first_inverter_output():
    # breadth-first from the scan_en port through buffers to the first inverter
    nets = [block.findBTerm("scan_en").getNet()]
    seen = set()
    while nets:
        net = nets.pop(0)
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            output = [t for t in inst.getITerms() if t.isOutputSignal()]
            if not output or output[0].getNet() is None:
                continue
            if master.startswith("INV"):
                return output[0].getNet()
            if master.startswith("BUF"):
                nets.append(output[0].getNet())
    sys.exit("no inverter below scan_en")


gate = memory_gate()
se = gate.findITerm("SE")
target = gate.findITerm("ENA").getNet() if args.case == "enable" else first_inverter_output()
print(f"{args.case}: {gate.getName()} SE from {se.getNet().getName()} to {target.getName()}")
se.disconnect()
se.connect(target)
odb.write_def(block, args.out)
