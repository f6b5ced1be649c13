"""Hold a placed hpf layout and the flow settings to the floorplan and scan targets.

Run inside OpenROAD's Python:

    openroad -python -exit scripts/check_floorplan.py --design build/hpf/3_place.odb --settings flow/config.mk

A DEF needs its LEF files (--lef, repeated). A routed DEF can be given as
--routed too, which holds its signal wires to M2 to M7 and keeps them out of
the PLL keep-out. On a metal-only change (--changed) a spare whose output
alone drives a load is counted as logic. The share judges the spares left
free, and the distance items judge the groups as placed, which a metal-only
change cannot move, while the reach of the free spares is printed beside them.
Any input may be left out to check only the others. Every figure is printed,
and the exit code is 1 on any miss.
"""

import argparse
import os
import re
import sys

import numpy
import odb

# utilization: 52% at the outline, with +-5 points for a +-20% error in the
# standard-cell area that the outline was sized from
UTILIZATION_BAND = (47.0, 57.0)

# placed channel density: the plan aims at 50% once the SRAM hold buffers
# are in, which come with the clock tree, so placement may sit lower
CHANNEL_DENSITY_BAND = (25.0, 60.0)
# the lone column's channel has the width of a pair's but half its bank units,
# so its lower bound is half a pair's
LONE_CHANNEL_DENSITY_BAND = (12.5, 60.0)

# The east region holds no bank unit, and its north half only taps and
# spares, so it has a ceiling, the channels' own, and no floor.
EAST_REGION_DENSITY_BAND = (0.0, 60.0)

PLL_MASTER = "ctrl_pll"
PLL_KEEPOUT_UM = 5.0
KEEPOUT_LAYERS = ("M1", "M2", "M3", "M4", "M5")

BLOOM_CHANNEL_UM = 24.0
CT_CHANNEL_UM = 17.0
# A lone counter-table column faces east, and its channel and the east region
# share one room with no edge between them in the layout, so the east region's
# width is taken from the floorplan of that column.
LONE_EAST_REGION_UM = 24.8
BACK_TO_BACK_UM = 1.5
WIDTH_TOLERANCE_UM = 0.1
FIFO_WEST_LIMIT_UM = 30.0
# a gap under one row leaves no row to lack taps
ROW_HEIGHT_UM = 0.27
PLL_CLOCK_PIN_REACH_UM = 10.0

# Synchronizers are found by their two stages, meta_q and sync_q under one
# instance. A reset synchronizer's two asserting stages and every other first
# stage stay off the chains, however many synchronizers the release has.
STAGE_NAME = re.compile(r"^(?:(.*)\.)?(meta_q|sync_q)[^.]*$")
CHAIN_COUNT = 8

SPARE_PREFIX = "spare_"
# worst Manhattan distance from a logic cell to a spare group with the kinds
# that its fix needs: 20 um of tiling and 2 um for the group's own width
SPARE_DISTANCE_UM = 22.0
SPARE_SHARE_BAND = (1.0, 2.0)
# kinds a fix can take, by cell, and the kinds of each group
SPARE_KINDS = {"nand2": "NAND2x1", "nor2": "NOR2x1", "inv": "INVx1", "buf": "BUFx2", "aoi22": "AOI22x1",
               "ao22": "AO22x1", "ao21": "AO21x1", "flop": "SDFHx1"}
GROUP_CELLS = {"nand2a": "NAND2x1", "nand2b": "NAND2x1", "nor2a": "NOR2x1", "nor2b": "NOR2x1",
               "inva": "INVx1", "invb": "INVx1", "buf": "BUFx2", "aoi22": "AOI22x1", "ao22": "AO22x1",
               "ao21": "AO21x1", "tie": "TIELOx1", "flop": "SDFHx1"}
# reach of a metal-only change to a free spare, printed on a changed layout
CHANGE_REACH_UM = 40.0
LOGIC_TYPES = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW"}
TIE_TYPES = {"CORE_TIEHIGH", "CORE_TIELOW"}

HORIZONTAL = {"M4", "M6"}
VERTICAL = {"M5", "M7"}
ROUTING_LAYERS = {"MIN_ROUTING_LAYER": "M2", "MAX_ROUTING_LAYER": "M7"}

failures = []


def report(name, value, limit, passed):
    print(f"{'PASS' if passed else 'FAIL'}  {name:<44} {value:<24} {limit}")
    if not passed:
        failures.append(name)


def load(args, path):
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    else:
        for lef in args.lef:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    return db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def intersection(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def is_flop(master):
    return any(pin.getName() in ("CLK",) for pin in master.getMTerms()) and any(
        pin.getName() in ("QN", "Q") for pin in master.getMTerms()) and not master.getName().startswith(("ICG", "DLL", "DHL"))


def is_asynchronous(master):
    return any(pin.getName() in ("RESETN", "SETN") for pin in master.getMTerms())


def check_utilization(block, core):
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller():
            continue
        used += area(box_um(block, inst.getBBox()))
    utilization = 100.0 * used / area(core)
    report("utilization_pct", f"{utilization:.1f}", f"{UTILIZATION_BAND[0]} to {UTILIZATION_BAND[1]}",
           UTILIZATION_BAND[0] <= utilization <= UTILIZATION_BAND[1])


def keepout_box(block, pll):
    pll_box = box_um(block, pll.getBBox())
    return (pll_box[0] - PLL_KEEPOUT_UM, pll_box[1] - PLL_KEEPOUT_UM,
            pll_box[2] + PLL_KEEPOUT_UM, pll_box[3] + PLL_KEEPOUT_UM)


def check_keepout(block, core, pll):
    pll_box = box_um(block, pll.getBBox())
    keepout = keepout_box(block, pll)
    inside = keepout[0] >= core[0] and keepout[1] >= core[1] and keepout[2] <= core[2] + 1e-3 and keepout[3] <= core[3] + 1e-3
    report("pll_keepout_inside_core", "yes" if inside else "no", "yes", inside)

    cells = [inst.getName() for inst in block.getInsts()
             if inst != pll and overlaps(box_um(block, inst.getBBox()), keepout)]
    report("cells_in_pll_keepout", len(cells), 0, not cells)

    # The clearance is the gap between the boxes, negative where they overlap,
    # so a macro that only touches the keep-out fails too.
    nearest = (float("inf"), "none")
    for inst in block.getInsts():
        if inst == pll or not inst.getMaster().isBlock():
            continue
        box = box_um(block, inst.getBBox())
        clearance = max(keepout[0] - box[2], box[0] - keepout[2], keepout[1] - box[3], box[1] - keepout[3])
        nearest = min(nearest, (clearance, inst.getName()))
    print(f"      nearest macro to the pll keep-out: {nearest[1]}")
    report("macro_clearance_to_pll_keepout_um", f"{nearest[0]:.3f}", "more than 0", nearest[0] > 1e-6)

    hard = any(not blockage.isSoft() and box_um(block, blockage.getBBox()) == keepout
               or not blockage.isSoft() and intersection(box_um(block, blockage.getBBox()), keepout) == keepout
               for blockage in block.getBlockages())
    report("pll_keepout_placement_blockage", "yes" if hard else "no", "yes", hard)

    covered = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if intersection(box_um(block, box), keepout) == keepout:
            covered.add(box.getTechLayer().getName())
    missing = [layer for layer in KEEPOUT_LAYERS if layer not in covered]
    report("pll_keepout_routing_obstructions", ",".join(missing) or "all", "M1 to M5", not missing)

    shapes = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                else:
                    layers = {box.getTechLayer().getName()}
                if layers & set(KEEPOUT_LAYERS) and overlaps(box_um(block, box), keepout):
                    shapes += 1
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() in KEEPOUT_LAYERS and overlaps(box_um(block, box), keepout):
                    shapes += 1
    report("m1_m5_supply_and_pin_shapes_in_pll_keepout", shapes, 0, shapes == 0)

    near_corner = core[2] - pll_box[2] <= PLL_KEEPOUT_UM + 0.5 and core[3] - pll_box[3] <= PLL_KEEPOUT_UM + 0.5
    report("pll_north_east_corner", f"{core[2] - pll_box[2]:.2f},{core[3] - pll_box[3]:.2f}",
           f"<= {PLL_KEEPOUT_UM + 0.5} from east and north", near_corner)
    return keepout


def macro_columns(block):
    columns = {}
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name.startswith("fakeram_"):
            box = box_um(block, inst.getBBox())
            columns.setdefault(round(box[0], 3), []).append((inst, box))
    return [columns[x] for x in sorted(columns)]


def macro_rows(columns):
    rows = []
    for low, high in sorted(box[1::2] for column in columns for _, box in column):
        if rows and low <= rows[-1][1] + 1e-3:
            rows[-1][1] = max(rows[-1][1], high)
        else:
            rows.append([low, high])
    return rows


def bank_kind(inst):
    name = inst.getName()
    if re.search(r"u_bloom_s1_b\\?\[", name):
        return "s1"
    if re.search(r"u_bloom_s2_b\\?\[", name):
        return "s2"
    if re.search(r"u_ct_b\\?\[", name):
        return "ct"
    return "unknown"


def check_macros(block, core):
    columns = macro_columns(block)
    kinds = []
    for column in columns:
        found = {bank_kind(inst) for inst, _ in column}
        kinds.append(found.pop() if len(found) == 1 else "mixed")
    expected = ["s1", "s2"] + ["ct"] * (len(columns) - 2)
    report("macro_columns_west_to_east", " ".join(kinds), " ".join(expected), kinds == expected)

    orientations = []
    for index, column in enumerate(columns):
        wanted = "MY" if index % 2 == 0 else "R0"
        found = {inst.getOrient() for inst, _ in column}
        orientations.append("/".join(sorted(found)))
        if found != {wanted}:
            report(f"column_{index}_orientation", "/".join(sorted(found)), wanted, False)
    report("macro_orientations", " ".join(orientations), "MY R0 alternating, pins facing channels",
           all(o == ("MY" if i % 2 == 0 else "R0") for i, o in enumerate(orientations)))

    for index in range(len(columns) - 1):
        gap = columns[index + 1][0][1][0] - columns[index][0][1][2]
        if index % 2 == 0:
            wanted = BLOOM_CHANNEL_UM if index == 0 else CT_CHANNEL_UM
            name = "bloom_channel_um" if index == 0 else f"ct_channel_{index // 2}_um"
        else:
            wanted = BACK_TO_BACK_UM
            name = f"back_to_back_{index // 2}_um"
        report(name, f"{gap:.3f}", f"{wanted} +- {WIDTH_TOLERANCE_UM}", abs(gap - wanted) <= WIDTH_TOLERANCE_UM)
    lone = lone_channel(columns, core)
    if lone:
        name, left, right = lone
        width = right - left
        report(f"{name}_um", f"{width:.3f}", f"{CT_CHANNEL_UM} +- {WIDTH_TOLERANCE_UM}",
               abs(width - CT_CHANNEL_UM) <= WIDTH_TOLERANCE_UM)

    flush = all(min(box[1] for _, box in column) - core[1] < ROW_HEIGHT_UM for column in columns)
    report("south_row_flush_with_core", "yes" if flush else "no", "yes", flush)

    rows = macro_rows(columns)
    south_top = rows[0][1]
    north_bottom = rows[1][0] if len(rows) > 1 else rows[0][1]
    fixed = all(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
                for column in columns for inst, _ in column)
    report("macros_fixed", "yes" if fixed else "no", "yes", fixed)

    fifo = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeregfile_32x46"]
    if len(fifo) == 1:
        box = box_um(block, fifo[0].getBBox())
        placed = box[1] >= south_top and box[3] <= north_bottom and box[0] - core[0] <= FIFO_WEST_LIMIT_UM
        report("fifo_in_middle_band_west", f"x {box[0]:.1f} y {box[1]:.1f}",
               f"y {south_top:.1f} to {north_bottom:.1f}, x within {FIFO_WEST_LIMIT_UM} of west", placed)
        report("fifo_orientation", fifo[0].getOrient(), "R0", fifo[0].getOrient() == "R0")
    else:
        report("fifo_instances", len(fifo), 1, False)
    return columns, south_top, north_bottom


def lone_channel(columns, core):
    """The channel east of a last column that faces east, up to the east region."""
    if len(columns) % 2 == 0 or {inst.getOrient() for inst, _ in columns[-1]} != {"MY"}:
        return None
    left = columns[-1][0][1][2]
    return (f"ct_channel_{(len(columns) - 1) // 2}", left, core[2] - LONE_EAST_REGION_UM)


def east_region(columns, core):
    """The room along the core's east edge, beyond the last column and any lone channel."""
    lone = lone_channel(columns, core)
    return (lone[2] if lone else max(box[2] for _, box in columns[-1]), core[2])


def check_channels(block, columns, core):
    cells = [box_um(block, inst.getBBox()) for inst in block.getInsts()
             if inst.getMaster().isCore() and not inst.getMaster().isFiller()]
    blocked = [box_um(block, blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
    spans = []
    for index in range(0, len(columns) - 1, 2):
        name = "bloom" if index == 0 else f"ct_{index // 2}"
        spans.append((name, columns[index][0][1][2], columns[index + 1][0][1][0]))
    spans = [span + (CHANNEL_DENSITY_BAND,) for span in spans]
    lone = lone_channel(columns, core)
    if lone:
        spans.append((lone[0].replace("_channel", ""), lone[1], lone[2], LONE_CHANNEL_DENSITY_BAND))
    east = east_region(columns, core)
    print(f"      east region x {east[0]:.3f} to {east[1]:.3f}, {east[1] - east[0]:.3f} um")
    spans.append(("east_region", east[0], east[1], EAST_REGION_DENSITY_BAND))
    for name, left, right, band in spans:
        for row, (low, high) in zip(("south", "north"), macro_rows(columns)):
            region = (left, low, right, high)
            used = sum(area(intersection(cell, region)) for cell in cells if overlaps(cell, region))
            free = area(region) - sum(area(intersection(box, region)) for box in blocked if overlaps(box, region))
            density = 100.0 * used / free
            label = f"{name}_{row}" if name == "east_region" else f"channel_{name}_{row}"
            report(f"{label}_density_pct", f"{density:.1f}",
                   f"{band[0]} to {band[1]}" if band[0] else f"at most {band[1]}", band[0] <= density <= band[1])


def pin_boxes(block, bterm):
    return [(box.getTechLayer().getName(), box_um(block, box)) for bpin in bterm.getBPins() for box in bpin.getBoxes()]


def side(die, box):
    distances = {"west": box[0] - die[0], "south": box[1] - die[1], "east": die[2] - box[2], "north": die[3] - box[3]}
    return min(distances, key=distances.get)


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def check_pins(block, die, keepout, south_top, north_bottom):
    rules = [
        (r"^(snoop|promo)_", "west", HORIZONTAL),
        (r"^rbus_in_", "north", VERTICAL),
        (r"^rbus_out_", "south", VERTICAL),
        (r"^(ring_|scan_in|scan_out)", "south", VERTICAL),
        (r"^(ref_clk|core_clk_out|core_rst_n|test_clk|test_mode|scan_en)$", "east", HORIZONTAL),
    ]
    placed = {}
    wrong = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = pin_boxes(block, bterm)
        if not boxes:
            wrong.append(f"{name} unplaced")
            continue
        layer, box = boxes[0]
        placed[name] = (layer, box)
        base = re.sub(r"\[\d+\]$", "", name)
        for pattern, wanted_side, layers in rules:
            if re.search(pattern, base):
                found = side(die, box)
                if found != wanted_side or layer not in layers:
                    wrong.append(f"{name} {found} {layer}")
                break
        else:
            wrong.append(f"{name} has no rule")
    report("pins_on_their_edge_and_layer", len(wrong), 0, not wrong)
    for item in wrong[:10]:
        print(f"      {item}")

    centre = {name: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for name, (_, box) in placed.items()}
    west = [n for n in placed if re.match(r"(snoop|promo)_", n)]
    in_band = all(south_top <= centre[n][1] <= north_bottom for n in west)
    report("west_pins_in_middle_band", "yes" if in_band else "no", f"y {south_top:.1f} to {north_bottom:.1f}", in_band)

    straight = 0
    order_breaks = 0
    previous = None
    bus = sorted((n for n in placed if n.startswith("rbus_in_")),
                 key=lambda n: (["data", "tag", "poison", "valid"].index(re.sub(r"rbus_in_(\w+?)(\[.*)?$", r"\1", n)), bit_index(n)))
    for name in bus:
        twin = name.replace("rbus_in_", "rbus_out_")
        if twin not in placed or abs(centre[twin][0] - centre[name][0]) > 1e-3 or placed[twin][0] != placed[name][0]:
            straight += 1
        if previous is not None and centre[name][0] <= previous:
            order_breaks += 1
        previous = centre[name][0]
    report("bus_bits_not_straight", straight, 0, straight == 0)
    report("bus_bits_out_of_order", order_breaks, 0, order_breaks == 0)
    span = [centre[n][0] for n in bus]
    clear = bool(span) and max(span) < keepout[0]
    report("bus_span_um", f"{min(span):.1f} to {max(span):.1f}" if span else "none", f"west of {keepout[0]:.1f}", clear)

    south_east = [centre[n][0] for n in placed if re.match(r"(ring_|scan_in|scan_out)", n)]
    east_of_bus = bool(span) and bool(south_east) and min(south_east) > max(span)
    report("ring_scan_pins_east_of_bus", "yes" if east_of_bus else "no", "yes", east_of_bus)

    for name in ("ref_clk", "core_clk_out"):
        if name in centre:
            distance = keepout[1] - centre[name][1]
            report(f"{name}_below_pll_keepout_um", f"{distance:.2f}", f"0 to {PLL_CLOCK_PIN_REACH_UM}",
                   0 <= distance <= PLL_CLOCK_PIN_REACH_UM)


def clock_root(inst):
    net = inst.findITerm("CLK").getNet()
    while net is not None:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return net.getName()
        source = drivers[0].getInst()
        master = source.getMaster().getName()
        if master.startswith("ICG"):
            net = source.findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|CKINV|HB)", master):
            net = source.findITerm("A").getNet()
        else:
            return source.getName()
    return "none"


def scan_sinks(net, seen):
    sinks = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if pin == "SI" or (master.startswith("DLL") and pin == "D"):
            sinks.append(inst)
        elif re.match(r"(BUF|INV|HB)", master) and inst.getName() not in seen:
            seen.add(inst.getName())
            output = [i for i in inst.getITerms() if i.isOutputSignal()][0].getNet()
            if output is not None:
                sinks.extend(scan_sinks(output, seen))
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
            sinks.append(bterm)
    return sinks


def check_chains(block):
    flops = [inst for inst in block.getInsts() if is_flop(inst.getMaster()) and not is_spare(inst)]
    on_chain = set()
    lengths = []
    crossings_without_latch = 0
    broken = []
    for chain in range(CHAIN_COUNT):
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        net = scan_in.getNet() if scan_in else None
        length = 0
        previous_root = None
        latched = False
        while net is not None:
            sinks = scan_sinks(net, set())
            if len(sinks) != 1:
                broken.append(f"chain {chain} after {length} flops: {len(sinks)} scan sinks")
                break
            sink = sinks[0]
            if isinstance(sink, odb.dbBTerm):
                if sink.getName() != f"scan_out[{chain}]":
                    broken.append(f"chain {chain} ends at {sink.getName()}")
                break
            master = sink.getMaster().getName()
            if master.startswith("DLL"):
                latched = True
                net = sink.findITerm("Q").getNet()
                continue
            root = clock_root(sink)
            if previous_root is not None and root != previous_root and not latched:
                crossings_without_latch += 1
            previous_root = root
            latched = False
            on_chain.add(sink.getName())
            length += 1
            net = sink.findITerm("QN").getNet()
        else:
            broken.append(f"chain {chain} missing")
        lengths.append(length)
    report("scan_chains_complete", len(broken), 0, not broken)
    for item in broken:
        print(f"      {item}")
    report("scan_chain_lengths", " ".join(map(str, lengths)), "max - min <= 1", max(lengths) - min(lengths) <= 1)
    report("tree_crossings_without_lockup", crossings_without_latch, 0, crossings_without_latch == 0)

    # synchronizers of the layout, by instance, with the flops of each stage
    stages = {}
    for inst in flops:
        match = STAGE_NAME.match(inst.getName())
        if match:
            stages.setdefault(match.group(1) or "", {}).setdefault(match.group(2), []).append(inst)
    resets = sorted(name for name, found in stages.items()
                    if any(is_asynchronous(inst.getMaster()) for stage_flops in found.values() for inst in stage_flops))
    plain = sorted(name for name in stages if name not in resets)
    print(f"      synchronizers: {' '.join(plain) or 'none'}")
    print(f"      reset synchronizers: {' '.join(resets) or 'none'}")

    def complete(name, asynchronous):
        found = stages[name]
        return all(len(found.get(stage, [])) == 1 and is_asynchronous(found[stage][0].getMaster()) == asynchronous
                   for stage in ("meta_q", "sync_q"))

    incomplete = [name for name in resets if not complete(name, True)] + \
        [name for name in plain if not complete(name, False)]
    for name in incomplete:
        print(f"      {name}: stages {' '.join(inst.getName() for found in stages[name].values() for inst in found)}")

    asynchronous = [inst.getName() for inst in flops if is_asynchronous(inst.getMaster())]
    first_stages = [stages[name]["meta_q"][0].getName() for name in plain if "meta_q" in stages[name]]
    report("reset_synchronizer_flops", len(asynchronous), f"{2 * len(resets)}, two in each of {len(resets)}",
           len(asynchronous) == 2 * len(resets) and not set(resets) & set(incomplete))
    report("synchronizer_first_stages", len(first_stages), f"{len(plain)}, one in each of {len(plain)}",
           len(first_stages) == len(plain) and not set(plain) & set(incomplete))
    for name in asynchronous + first_stages:
        print(f"      off chain: {name}")
    excluded = set(asynchronous) | set(first_stages)
    off = [inst.getName() for inst in flops if inst.getName() not in on_chain and inst.getName() not in excluded]
    wrongly_on = [name for name in excluded if name in on_chain]
    report("flops_off_chain", len(off), 0, not off)
    for name in off[:10]:
        print(f"      {name}")
    report("synchronizer_flops_on_chain", len(wrongly_on), 0, not wrongly_on)


def check_adjacent_pairs(block, table, clock):
    """Synchronizer pairs of one clock placed side by side, with no cell between the stages."""
    rows = [line for line in open(table) if line.strip() and not line.startswith("#")]
    header = rows[0].strip().split(",")
    pairs = [dict(zip(header, row.strip().split(","))) for row in rows[1:]]
    pairs = [pair for pair in pairs if pair["clock"] == clock]
    report("adjacent_pairs_in_table", len(pairs), f"at least 1 of {clock}", len(pairs) > 0)
    fillers = ("FILLER", "TAPCELL", "DECAP", "FILL")
    apart = []
    widest = 0.0
    for pair in pairs:
        first = block.findInst(pair["first"])
        second = block.findInst(pair["second"])
        if first is None or second is None:
            apart.append(f"{pair['name']}: no instance {pair['first']} or {pair['second']}")
            continue
        a = box_um(block, first.getBBox())
        b = box_um(block, second.getBBox())
        if abs(a[1] - b[1]) > 1e-6:
            apart.append(f"{pair['name']}: stages in rows at y {a[1]:.3f} and {b[1]:.3f}")
            continue
        gap = (min(a[2], b[2]), a[1], max(a[0], b[0]), a[3])
        widest = max(widest, gap[2] - gap[0])
        between = [inst.getName() for inst in block.getInsts()
                   if inst not in (first, second) and not inst.getMaster().getName().startswith(fillers)
                   and overlaps(box_um(block, inst.getBBox()), (gap[0] - 1e-6, gap[1], gap[2] + 1e-6, gap[3]))
                   and gap[2] - gap[0] > 1e-6]
        if between:
            apart.append(f"{pair['name']}: {' '.join(between)} between the stages")
    report("synchronizer_pairs_apart", len(apart), f"0 of {len(pairs)}", not apart)
    for item in apart:
        print(f"      {item}")
    print(f"      widest gap between the stages of a pair: {widest:.3f} um")


def is_spare(inst):
    return inst.getName().startswith(SPARE_PREFIX)


def centre(block, inst):
    box = box_um(block, inst.getBBox())
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def tie_net(cells):
    for inst in cells:
        if inst.getMaster().getType() in TIE_TYPES:
            for iterm in inst.getITerms():
                if iterm.isOutputSignal() and iterm.getNet() is not None:
                    return iterm.getNet()
    return None


def drivers(net):
    return [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] + \
        [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]


def spare_state(inst, tied):
    """free, used (its output alone drives a load) or miswired."""
    inputs = [iterm for iterm in inst.getITerms()
              if iterm.isInputSignal() and iterm.getSigType() not in ("POWER", "GROUND")]
    outputs = [iterm for iterm in inst.getITerms()
               if iterm.isOutputSignal() and iterm.getSigType() not in ("POWER", "GROUND")]
    loaded = [iterm.getNet() for iterm in outputs if iterm.getNet() is not None
              and (len(iterm.getNet().getITerms()) > 1 or iterm.getNet().getBTerms())]
    on_tie = all(tied is not None and iterm.getNet() == tied and len(drivers(tied)) == 1 for iterm in inputs)
    if on_tie and not loaded:
        return "free"
    driven = all(iterm.getNet() is not None and drivers(iterm.getNet()) for iterm in inputs)
    if loaded and driven and all(len(drivers(net)) == 1 for net in loaded):
        return "used"
    return "miswired"


def check_spares(block, changed, omitted):
    groups = {}
    logic = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() not in LOGIC_TYPES:
            continue
        if is_spare(inst):
            groups.setdefault(inst.getName().rsplit("_", 1)[0], []).append(inst)
        else:
            logic.append(inst)
    report("spare_groups", len(groups), "at least 1", len(groups) > 0)

    # A spare that a metal-only change has connected is logic from then on. It
    # can serve no later fix, so it is left out of the share and the reach.
    free = {}
    used = []
    untied = []
    driven = []
    for name, cells in groups.items():
        ties = [inst for inst in cells if inst.getMaster().getType() in TIE_TYPES]
        tied = tie_net(cells)
        free[name] = list(ties)
        for inst in cells:
            if inst in ties:
                continue
            state = spare_state(inst, tied)
            if state == "free":
                free[name].append(inst)
            elif state == "used" and changed:
                used.append(inst)
            else:
                for iterm in inst.getITerms():
                    net = iterm.getNet()
                    pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
                    if iterm.getSigType() in ("POWER", "GROUND"):
                        continue
                    if iterm.isInputSignal() and (net is None or net != tied or len(drivers(net)) != 1):
                        untied.append(pin)
                    elif iterm.isOutputSignal() and net is not None and (len(net.getITerms()) > 1 or net.getBTerms()):
                        driven.append(pin)
    logic.extend(used)

    report("spare_inputs_not_tied", len(untied), 0, not untied)
    for item in untied[:10]:
        print(f"      {item}")
    report("spare_outputs_connected", len(driven), 0, not driven)
    for item in driven[:10]:
        print(f"      {item}")
    print(f"      {len(used)} spares in use by the change, counted as logic: "
          + (" ".join(sorted(inst.getName() for inst in used)) or "none"))

    spares = sum(len(cells) for cells in free.values())
    share = 100.0 * spares / max(1, spares + len(logic))
    print(f"      {spares} free spare cells beside {len(logic)} logic cells")
    report("spare_cell_share_pct", f"{share:.2f}", f"{SPARE_SHARE_BAND[0]} to {SPARE_SHARE_BAND[1]}",
           SPARE_SHARE_BAND[0] <= share <= SPARE_SHARE_BAND[1])

    # Each logic cell is measured to the nearest group of its kind, a flop to
    # a group's spare flop and any other cell to a group's gates. The rule
    # holds the groups' placement, so a change is judged as placed, and the
    # reach of the spares it left free is printed for the next change.
    places = {"gate": [], "flop": []}
    placed = {"gate": [], "flop": []}
    lacking = {"gate": [], "flop": []}
    for name, cells in groups.items():
        points = [centre(block, inst) for inst in cells]
        middle = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        for kind in ("gate", "flop"):
            if any(is_flop(inst.getMaster()) == (kind == "flop") and inst.getMaster().getType() not in TIE_TYPES
                   for inst in cells):
                placed[kind].append(middle)
            if any(is_flop(inst.getMaster()) == (kind == "flop") and inst.getMaster().getType() not in TIE_TYPES
                   for inst in free[name]):
                places[kind].append(middle)
            elif any(is_flop(inst.getMaster()) == (kind == "flop") for inst in cells):
                lacking[kind].append(name)
    for kind in ("gate", "flop"):
        cells = [inst for inst in logic if is_flop(inst.getMaster()) == (kind == "flop")]
        worst = (0.0, None)
        as_placed = 0.0
        for inst in cells:
            x, y = centre(block, inst)
            distance = min((abs(x - gx) + abs(y - gy) for gx, gy in places[kind]), default=float("inf"))
            if distance > worst[0]:
                worst = (distance, inst)
            as_placed = max(as_placed, min((abs(x - gx) + abs(y - gy) for gx, gy in placed[kind]), default=float("inf")))
        where = ""
        if worst[1] is not None and places[kind]:
            x, y = centre(block, worst[1])
            where = f" at {worst[1].getName()} ({x:.1f}, {y:.1f})"
        print(f"      {len(cells)} {kind} cells, {len(placed[kind])} groups with a spare {kind}")
        if lacking[kind]:
            print(f"      groups without a free spare {kind}: {' '.join(sorted(lacking[kind]))}")
            print(f"      {worst[0]:.1f} um to the nearest free spare {kind}{where}, not judged")
        report(f"spare_{kind}_distance_um", f"{as_placed:.1f}", f"at most {SPARE_DISTANCE_UM}",
               bool(cells) and as_placed <= SPARE_DISTANCE_UM)

    # group contents, less the kinds that the settings leave out
    wanted = {kind: cell for kind, cell in GROUP_CELLS.items() if kind not in omitted}
    odd = []
    for name, cells in sorted(groups.items()):
        found = {inst.getName()[len(name) + 1:]: inst.getMaster().getName() for inst in cells}
        if set(found) != set(wanted) or any(not found[kind].startswith(wanted[kind] + "_") for kind in found):
            odd.append(name)
    print(f"      {len(wanted)} cells a group: {' '.join(sorted(wanted))}")
    report("spare_groups_with_wrong_cells", len(odd), 0, not odd)
    for name in odd[:10]:
        print(f"      {name}")

    # Every logic cell, a flop too, is measured to the nearest free spare of
    # each kind, since a fix may need any kind anywhere. A changed layout is
    # judged as placed, so there the reach is only printed.
    points = numpy.array([centre(block, inst) for inst in logic]).reshape(-1, 2)
    for kind, cell in SPARE_KINDS.items():
        kind_points = numpy.array([centre(block, inst) for cells in free.values() for inst in cells
                                   if inst.getMaster().getName().startswith(cell + "_")]).reshape(-1, 2)
        reach, where = float("inf"), ""
        if len(kind_points) and len(points):
            nearest = numpy.abs(points[:, None, :] - kind_points[None, :, :]).sum(axis=2).min(axis=1)
            worst = int(nearest.argmax())
            reach = float(nearest[worst])
            where = f" at {logic[worst].getName()} ({points[worst][0]:.1f}, {points[worst][1]:.1f})"
        print(f"      {len(kind_points)} free spare {kind} cells, worst{where}")
        if changed:
            print(f"      spare_free_{kind}_reach_um {reach:.1f}, not judged on a changed layout"
                  f" (a change reaches {CHANGE_REACH_UM} um)")
        else:
            report(f"spare_free_{kind}_reach_um", f"{reach:.1f}", f"at most {SPARE_DISTANCE_UM}",
                   reach <= SPARE_DISTANCE_UM)


def wire_shapes(block, wire):
    """Each segment and via of a routed wire, as its layer names and box in um."""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            box = tuple(microns(block, v) for v in (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                yield {via.getBottomLayer().getName(), via.getTopLayer().getName()}, box
            else:
                yield {shape.getTechLayer().getName()}, box


def check_routed(block):
    pll = [inst for inst in block.getInsts() if inst.getMaster().getName() == PLL_MASTER]
    report("routed_pll_instances", len(pll), 1, len(pll) == 1)
    keepout = keepout_box(block, pll[0]) if pll else None

    # A via from M1 to M2 is how a wire reaches a cell pin, so only segments count on M1.
    on_m1 = []
    near_pll = []
    routed = 0
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        routed += 1
        for layers, box in wire_shapes(block, wire):
            if layers == {"M1"} and net.getSigType() not in ("POWER", "GROUND"):
                on_m1.append(net.getName())
            if keepout and layers & set(KEEPOUT_LAYERS) and overlaps(box, keepout):
                near_pll.append(net.getName())
    print(f"      {routed} nets with routed wires")
    report("routed_nets", routed, "at least 1", routed > 0)
    report("signal_segments_on_m1", len(on_m1), 0, not on_m1)
    for name in sorted(set(on_m1))[:10]:
        print(f"      {name}")
    report("m1_m5_wires_in_pll_keepout", len(near_pll), 0, not near_pll)
    for name in sorted(set(near_pll))[:10]:
        print(f"      {name}")


def read_settings(path, values=None):
    """Assignments of a settings file and of the files it includes, later ones winning."""
    values = {} if values is None else values
    here = os.path.dirname(path)
    for line in open(path):
        include = re.match(r"\s*-?include\s+(.*?)\s*$", line)
        if include:
            name = include.group(1).replace("$(dir $(lastword $(MAKEFILE_LIST)))", here + os.sep)
            if "$" in name or not os.path.isfile(name):
                sys.exit(f"floorplan check: cannot follow the include of {include.group(1)} in {path}")
            read_settings(name, values)
            continue
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def check_settings(values):
    for name, wanted in ROUTING_LAYERS.items():
        found = values.get(name, "unset")
        report(name, found, wanted, found == wanted)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", help="placed layout, .odb or .def")
    parser.add_argument("--lef", action="append", default=[], help="LEF for a DEF, in order: technology first")
    parser.add_argument("--settings", help="flow settings (make syntax)")
    parser.add_argument("--routed", help="routed layout, .def, often the same as --design")
    parser.add_argument("--changed", action="store_true",
                        help="the layout is a metal-only change, whose connected spares count as logic")
    args = parser.parse_args(sys.argv[1:])
    if not args.design and not args.settings and not args.routed:
        parser.error("give --design, --settings, --routed or several")

    settings = read_settings(args.settings) if args.settings else {}
    if args.settings:
        check_settings(settings)

    if args.design:
        block = load(args, args.design)
        die = box_um(block, block.getDieArea())
        core = box_um(block, block.getCoreArea())
        print(f"      die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um")
        pll = [inst for inst in block.getInsts() if inst.getMaster().getName() == PLL_MASTER]
        report("pll_instances", len(pll), 1, len(pll) == 1)
        check_utilization(block, core)
        keepout = check_keepout(block, core, pll[0]) if pll else (0, 0, 0, 0)
        columns, south_top, north_bottom = check_macros(block, core)
        check_channels(block, columns, core)
        check_spares(block, args.changed, settings.get("HPF_SPARE_OMIT", "").split())
        check_pins(block, die, keepout, south_top, north_bottom)
        check_chains(block)
        if settings.get("HPF_ADJACENT_SYNCHRONIZERS"):
            root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
            table = settings["HPF_ADJACENT_SYNCHRONIZERS"].replace("$(HPF_ROOT)", root)
            check_adjacent_pairs(block, table, settings.get("HPF_ADJACENT_CLOCK", ""))

    if args.routed:
        check_routed(block if args.routed == args.design else load(args, args.routed))

    print(f"floorplan check: {'FAIL' if failures else 'PASS'} ({len(failures)} misses)")
    sys.exit(1 if failures else 0)


main()
