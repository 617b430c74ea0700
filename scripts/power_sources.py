# ----------------------------------------------------------------------
# power_sources.py                Supply pad feeds on the top's outer edges
# ----------------------------------------------------------------------
# Prints the [power] sources of signoff/kylite_trg.toml from the top's
# grid: one feed for every eighth strap of each net where a strap ends on
# an outer edge of the L, met5 on the west and east edges and met4 on the
# south and north edges. The notch's edges get none.
import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--every", type=int, default=8)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
core_lx, core_ly = core.xMin() / dbu, core.yMin() / dbu
core_ux, core_uy = core.xMax() / dbu, core.yMax() / dbu
edge_reach = 5.0

# ---- Straps by net, layer and edge -------------------------------------
feeds = {}
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    if net is None:
        sys.exit(f"power_sources: no net {net_name}")
    edges = {"west": [], "east": [], "south": [], "north": []}
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                continue
            layer = box.getTechLayer().getName()
            x0, y0, x1, y1 = box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu
            if layer == "met5" and x1 - x0 > y1 - y0:
                centre = round((y0 + y1) / 2, 2)
                if x0 <= core_lx + edge_reach:
                    edges["west"].append(("met5", round(x0 + 1.0, 2), centre))
                if x1 >= core_ux - edge_reach:
                    edges["east"].append(("met5", round(x1 - 1.0, 2), centre))
            elif layer == "met4" and y1 - y0 > x1 - x0:
                centre = round((x0 + x1) / 2, 2)
                if y0 <= core_ly + edge_reach:
                    edges["south"].append(("met4", centre, round(y0 + 1.5, 2)))
                if y1 >= core_uy - edge_reach:
                    edges["north"].append(("met4", centre, round(y1 - 1.5, 2)))
    points = []
    for edge in ("west", "east", "south", "north"):
        along = 2 if edge in ("west", "east") else 1
        straps = sorted(set(edges[edge]), key=lambda point: point[along])
        if not straps:
            sys.exit(f"power_sources: no {net_name} strap reaches the {edge} edge")
        points += straps[::args.every]
    feeds[net_name] = points

# ---- TOML --------------------------------------------------------------
for net_name, points in feeds.items():
    cells = [f'["{layer}", {x:.2f}, {y:.2f}]' for layer, x, y in points]
    lines = [", ".join(cells[index:index + 4]) for index in range(0, len(cells), 4)]
    print(f"sources.{net_name} = [")
    print(",\n".join("  " + line for line in lines))
    print("]")
