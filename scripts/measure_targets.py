# ----------------------------------------------------------------------
# measure_targets.py              Layout targets that sign-off leaves unjudged
# ----------------------------------------------------------------------
import argparse
import os
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--partition", required=True, help="routed trg_quadrant database")
parser.add_argument("--top", required=True, help="placed or routed kylite_trg database")
args = parser.parse_args()

# ======================================================================
# Targets
# ======================================================================
# The outline is sized for 50% utilisation of the frozen design, and the
# routed partition must land within one point of it
utilisation_max = 51.0
utilisation_min = 49.0

# Corrected plan by kind (specification, section 10), each level's total
# within 10%
planned_kinds = {
    "partition": {"registers": 3818, "logic": 11440, "buffers": 3350, "clock": 930, "scan": 0},
    "top": {"registers": 3658, "logic": 4400, "buffers": 11990, "clock": 1410, "scan": 1},
}
planned_cells = {level: sum(kinds.values()) for level, kinds in planned_kinds.items()}
planned_cells["total"] = 4 * planned_cells["partition"] + planned_cells["top"]
cell_tolerance = 0.10

max_channel = 40.0
vertical_channel_min = 100.28
north_band_min = 99.88
register_band = 30.0

notch_width_share = 1 / 3
notch_height_share = 0.40
notch_tolerance = 0.01

partition_master = "trg_quadrant"
partitions = ["u_quad_nw", "u_quad_ne", "u_quad_sw", "u_quad_se"]
sram_master = "sky130_sram_1kbyte_1rw1r_32x256_8"
sram_count = 8

repeater = re.compile(r"__(buf|clkbuf|inv|clkinv|dlygate|clkdlybuf)[a-z0-9]*_[0-9]+$")
pass_through = re.compile(r"__(buf|clkbuf|dlygate|clkdlybuf)[a-z0-9]*_[0-9]+$")

rows = []


def judge(name, measured, limit, ok):
    rows.append((name, measured, limit, "PASS" if ok else "FAIL"))


def unmeasured(name, limit, reason):
    rows.append((name, f"not measured: {reason}", limit, "FAIL"))


def load(path):
    if not os.path.isfile(path):
        return None
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        return None
    return database.getChip().getBlock()


def um_box(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def overlap(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def kind(master):
    name = master.getName()
    if master.isBlock():
        return "macro"
    if master.getType() == "CORE_WELLTAP" or "__tapvpwrvgnd" in name:
        return "tap"
    if master.getType() == "CORE_SPACER" or re.search(r"__(fill|decap)_", name):
        return "fill"
    if master.getType() == "CORE_ANTENNACELL" or "__diode" in name:
        return "diode"
    if master.getType().startswith("CORE"):
        return "cell"
    return "other"


def cell_kind(inst):
    name = inst.getMaster().getName()
    if re.search(r"__(s?df|s?edf|dlx|dlr)", name):
        return "scan" if inst.getName().startswith("scan_lockup") else "registers"
    if re.search(r"__(clkbuf|clkinv|clkdlybuf|s?dlclkp)", name):
        return "clock"
    if re.search(r"__(buf|inv|dlygate|dlymetal)", name):
        return "buffers"
    return "logic"


def kinds(block):
    found = {}
    for inst in block.getInsts():
        if kind(inst.getMaster()) == "cell":
            group = cell_kind(inst)
            found[group] = found.get(group, 0) + 1
    return found


def breakdown(found, level):
    return ", ".join(f"{group} {found.get(group, 0)} of {planned}"
                     for group, planned in planned_kinds[level].items())


def census(block):
    counts = {}
    areas = {}
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        group = kind(master)
        counts[group] = counts.get(group, 0) + 1
        areas[group] = areas.get(group, 0.0) + master.getWidth() * master.getHeight()
        if group == "cell" and not inst.isPlaced():
            unplaced += 1
    return counts, areas, unplaced


def is_routed(block):
    nets = [net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")]
    return 2 * sum(net.getWire() is not None for net in nets) > len(nets)


def within(count, planned):
    return abs(count - planned) <= cell_tolerance * planned


def source_port(net):
    """Input port that drives a net through buffers only, if any."""
    for _ in range(50):
        if net is None:
            return None
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers or not pass_through.search(drivers[0].getInst().getMaster().getName()):
            return None
        net = drivers[0].getInst().findITerm("A").getNet()
    return None


def clock_gates(block, level):
    gates = [inst for inst in block.getInsts() if "dlclkp" in inst.getMaster().getName()]
    loose = []
    for inst in gates:
        enable = inst.findITerm("SCE")
        if enable is None or source_port(enable.getNet()) != "test_mode":
            loose.append(inst.getName())
    judge(f"{level} clock gates", f"{len(gates)} gates, {len(gates) - len(loose)} with SCE from test_mode"
          + (f", not {loose[:2]}" if loose else ""), "> 0, every SCE from test_mode", gates and not loose)


# ======================================================================
# Partition
# ======================================================================
partition = load(args.partition)
partition_cells = None
partition_size = None
if partition is None:
    for name in ("partition utilisation", "partition cells", "partition clock gates"):
        unmeasured(name, "", f"cannot read {args.partition}")
else:
    dbu = partition.getDbUnitsPerMicron()
    die = partition.getDieArea()
    partition_size = (die.dx(), die.dy())
    core = partition.getCoreArea()
    core_area = core.dx() * core.dy()
    counts, areas, unplaced = census(partition)
    limit = f"{utilisation_min:g} to {utilisation_max:g}%"
    if not is_routed(partition):
        unmeasured("partition utilisation", limit, "not routed, so not the frozen layout")
    else:
        share = {group: 100.0 * area / core_area for group, area in areas.items()}
        placed = share.get("cell", 0) + share.get("diode", 0) + share.get("tap", 0)
        judge("partition utilisation", f"{placed:.1f}% with taps ({share.get('cell', 0):.1f}% cells alone, "
              f"{placed + share.get('fill', 0):.1f}% with fill)", limit,
              utilisation_min <= placed <= utilisation_max)
    partition_cells = counts.get("cell", 0)
    judge("partition cells", f"{partition_cells} placed ({breakdown(kinds(partition), 'partition')}; "
          f"{counts.get('tap', 0)} taps, {counts.get('diode', 0)} diodes, "
          f"{counts.get('fill', 0)} fill apart)" + (f", {unplaced} unplaced" if unplaced else ""),
          f"{planned_cells['partition']} +- {cell_tolerance:.0%}",
          not unplaced and within(partition_cells, planned_cells["partition"]))
    clock_gates(partition, "partition")

# ======================================================================
# Top cells and macros
# ======================================================================
top = load(args.top)
if top is None:
    for name in ("top cells", "top macros", "cells across levels", "partition channels", "plain channels",
                 "vertical channel", "north band", "notch", "top supply straps", "top clock gates"):
        unmeasured(name, "", f"cannot read {args.top}")
else:
    dbu = top.getDbUnitsPerMicron()
    die = um_box(top.getDieArea(), dbu)
    counts, areas, unplaced = census(top)
    top_cells = counts.get("cell", 0)
    judge("top cells", f"{top_cells} placed ({breakdown(kinds(top), 'top')}; "
          f"{counts.get('tap', 0)} taps, {counts.get('diode', 0)} diodes, "
          f"{counts.get('fill', 0)} fill apart)" + (f", {unplaced} unplaced" if unplaced else ""),
          f"{planned_cells['top']} +- {cell_tolerance:.0%}",
          not unplaced and within(top_cells, planned_cells["top"]))

    macros = [inst for inst in top.getInsts() if inst.getMaster().isBlock()]
    srams = [inst for inst in macros if inst.getMaster().getName() == sram_master]
    quadrants = [inst for inst in macros if inst.getMaster().getName() == partition_master]
    others = [inst.getName() for inst in macros if inst not in srams and inst not in quadrants]
    master = top.getDataBase().findMaster(partition_master)
    abstract = (master.getWidth(), master.getHeight()) if master else None
    same_size = partition_size is not None and abstract is not None \
        and abs(abstract[0] - partition_size[0]) <= 1 and abs(abstract[1] - partition_size[1]) <= 1
    judge("top macros", f"{len(srams)} SRAMs, {len(quadrants)} partitions"
          + (f", abstract {abstract[0] / dbu:.2f} x {abstract[1] / dbu:.2f} um" if abstract else "")
          + (f", others {others[:2]}" if others else ""),
          f"{sram_count} SRAMs, 4 partitions of the partition's outline",
          len(srams) == sram_count and sorted(inst.getName() for inst in quadrants) == sorted(partitions)
          and not others and same_size)

    if partition_cells is None:
        unmeasured("cells across levels", f"{planned_cells['total']} +- {cell_tolerance:.0%}", "no partition count")
    else:
        total = top_cells + len(quadrants) * partition_cells
        judge("cells across levels", f"{total} ({top_cells} + {len(quadrants)} x {partition_cells}), "
              f"{len(srams)} SRAMs apart", f"{planned_cells['total']} +- {cell_tolerance:.0%}",
              len(quadrants) == 4 and within(total, planned_cells["total"]))

    # ==================================================================
    # Channels
    # ==================================================================
    boxes = {}
    for name in partitions:
        inst = top.findInst(name)
        if inst is not None:
            boxes[name] = um_box(inst.getBBox(), dbu)
    if len(boxes) < 4:
        for name in ("partition channels", "plain channels", "vertical channel", "north band"):
            unmeasured(name, "", f"only {sorted(boxes)} placed")
    else:
        nw, ne, sw, se = (boxes[name] for name in partitions)
        widths = {
            "NW-NE": ne[0] - nw[2],
            "SW-SE": se[0] - sw[2],
            "SW-NW": nw[1] - sw[3],
            "SE-NE": ne[1] - se[3],
        }
        judge("partition channels", ", ".join(f"{pair} {width:.2f}" for pair, width in widths.items()) + " um",
              f"0 to {max_channel:g} um", all(0 < width <= max_channel + 1e-6 for width in widths.values()))

        # Repeaters, the clock trunk and physical cells only
        cluster = (min(nw[0], sw[0]), min(sw[1], se[1]), max(ne[2], se[2]), max(nw[3], ne[3]))
        channels = [
            (min(nw[2], sw[2]), cluster[1], max(ne[0], se[0]), cluster[3]),
            (cluster[0], min(sw[3], se[3]), cluster[2], max(nw[1], ne[1])),
        ]
        inside = 0
        logic = []
        for inst in top.getInsts():
            if not inst.isPlaced() or not any(overlap(um_box(inst.getBBox(), dbu), box) for box in channels):
                continue
            inside += 1
            if kind(inst.getMaster()) == "cell" and not repeater.search(inst.getMaster().getName()):
                logic.append(f"{inst.getName()} ({inst.getMaster().getName().split('__')[-1]})")
        judge("plain channels", f"{inside} cells, {len(logic)} not repeaters" + (f" {logic[:2]}" if logic else ""),
              "repeaters, clock buffers, physical cells", not logic)

        # Arms: the nearest macro east of and above the cluster
        east = [um_box(inst.getBBox(), dbu) for inst in srams]
        east = [box for box in east if box[0] >= cluster[2] and overlap(box, (cluster[2], cluster[1], die[2], cluster[3]))]
        north = [um_box(inst.getBBox(), dbu) for inst in srams]
        north = [box for box in north if box[1] >= cluster[3] and overlap(box, (cluster[0], cluster[3], cluster[2], die[3]))]
        if east:
            width = min(box[0] for box in east) - cluster[2]
            judge("vertical channel", f"{width:.2f} um, cluster to east arm", f">= {vertical_channel_min:g} um",
                  width >= vertical_channel_min)
        else:
            unmeasured("vertical channel", f">= {vertical_channel_min:g} um", "no SRAM east of the cluster")
        if north:
            gap = min(box[1] for box in north) - cluster[3]
            judge("north band", f"{gap - register_band:.2f} um, cluster to north arm less its {register_band:g} um "
                  "register band", f">= {north_band_min:g} um", gap - register_band >= north_band_min)
        else:
            unmeasured("north band", f">= {north_band_min:g} um", "no SRAM above the cluster")

    # ==================================================================
    # Notch
    # ==================================================================
    # The hard placement blockage that holds the die's north-east corner
    corner = [um_box(blockage.getBBox(), dbu) for blockage in top.getBlockages()
              if not blockage.isSoft() and abs(blockage.getBBox().xMax() / dbu - die[2]) < 1
              and abs(blockage.getBBox().yMax() / dbu - die[3]) < 1]
    limit = f"{notch_width_share:.1%} x {notch_height_share:.0%} of the die +- {notch_tolerance:.0%}"
    if not corner:
        unmeasured("notch", limit, "no hard blockage at the north-east corner")
    else:
        notch = max(corner, key=lambda box: (box[2] - box[0]) * (box[3] - box[1]))
        width_share = (notch[2] - notch[0]) / (die[2] - die[0])
        height_share = (notch[3] - notch[1]) / (die[3] - die[1])
        judge("notch", f"{notch[2] - notch[0]:.1f} x {notch[3] - notch[1]:.1f} um, "
              f"{width_share:.1%} x {height_share:.1%} of the die", limit,
              abs(width_share - notch_width_share) <= notch_tolerance
              and abs(height_share - notch_height_share) <= notch_tolerance)

    # ==================================================================
    # Supply straps
    # ==================================================================
    layers = {}
    for supply in ("VDD", "VSS"):
        net = top.findNet(supply)
        found = set()
        if net is not None:
            for swire in net.getSWires():
                for box in swire.getWires():
                    if not box.isVia() and box.getTechLayer() is not None:
                        found.add(box.getTechLayer().getName())
        layers[supply] = found
    judge("top supply straps", ", ".join(f"{supply} {'+'.join(sorted(found)) or 'none'}" for supply, found in layers.items()),
          "met4 and met5 on both", all({"met4", "met5"} <= found for found in layers.values()))

    clock_gates(top, "top")

# ======================================================================
# Table
# ======================================================================
widths = [max(len(str(row[column])) for row in rows + [("Target", "Measured", "Limit", "")]) for column in range(3)]
print(f"{'Target':<{widths[0]}}  {'Measured':<{widths[1]}}  {'Limit':<{widths[2]}}  Verdict")
for name, measured, limit, verdict in rows:
    print(f"{name:<{widths[0]}}  {measured:<{widths[1]}}  {limit:<{widths[2]}}  {verdict}")
failed = sum(row[3] == "FAIL" for row in rows)
print(f"{len(rows) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
