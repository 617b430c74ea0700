# ----------------------------------------------------------------------
# quadrant_power_sources.py       Partition feed points from the top grid
# ----------------------------------------------------------------------
# Prints the [power] sources of signoff/trg_quadrant.toml: one feed at
# every crossing of a partition met4 strap with a top met5 strap of the
# same net, in the coordinates of the NW placement (R0), where the top's
# macro grid puts a via stack.
import argparse
import os
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, help="top database with its power grid")
parser.add_argument("--partition", required=True, help="partition database with its power grid")
parser.add_argument("--instance", default="u_quad_nw")
args = parser.parse_args()


def read(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def straps(block, layer_name, net_name, vertical):
    dbu = block.getDbUnitsPerMicron()
    found = []
    net = block.findNet(net_name)
    if net is None:
        sys.exit(f"quadrant_power_sources: no net {net_name} in {block.getName()}")
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != layer_name:
                continue
            width, height = box.getDX(), box.getDY()
            if vertical and height > width:
                found.append(((box.xMin() + box.xMax()) / 2 / dbu, box.yMin() / dbu, box.yMax() / dbu))
            elif not vertical and width > height:
                found.append(((box.yMin() + box.yMax()) / 2 / dbu, box.xMin() / dbu, box.xMax() / dbu))
    return found


top = read(args.top)
partition = read(args.partition)
inst = top.findInst(args.instance)
if inst is None or inst.getOrient() != "R0":
    sys.exit(f"quadrant_power_sources: {args.instance} missing or not in R0")
top_dbu = top.getDbUnitsPerMicron()
origin_x, origin_y = (value / top_dbu for value in inst.getLocation())
die = partition.getDieArea()
part_dbu = partition.getDbUnitsPerMicron()
width, height = die.dx() / part_dbu, die.dy() / part_dbu

for net_name in ("VDD", "VSS"):
    verticals = sorted({round(x, 2) for x, low, high in straps(partition, "met4", net_name, True)
                        if high - low > height / 2})
    rows = sorted({round(y - origin_y, 2) for y, low, high in straps(top, "met5", net_name, False)
                   if origin_y < y < origin_y + height and low <= origin_x and high >= origin_x + width})
    if not verticals or not rows:
        sys.exit(f"quadrant_power_sources: no {net_name} crossings")
    cells = [f'["met4", {x:.2f}, {y:.2f}]' for x in verticals for y in rows]
    lines = [", ".join(cells[index:index + 4]) for index in range(0, len(cells), 4)]
    print(f"sources.{net_name} = [")
    print(",\n".join("  " + line for line in lines))
    print("]")

# Skip the bindings' teardown, which prints to stdout
sys.stdout.flush()
os._exit(0)
