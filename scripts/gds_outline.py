# ----------------------------------------------------------------------
# gds_outline.py                  L outline on the top's GDS
# ----------------------------------------------------------------------
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--config", required=True)
parser.add_argument("--boundary", default="235/4", help="die boundary layer")
parser.add_argument("input")
parser.add_argument("output")
args = parser.parse_args()

settings = {}
with open(args.config) as config:
    for line in config:
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)

layout = db.Layout()
layout.read(args.input)
if len(layout.top_cells()) != 1:
    sys.exit(f"gds_outline: {args.input} has {len(layout.top_cells())} top cells, 1 expected")
top = layout.top_cell()

die = db.DBox(*[float(value) for value in settings["DIE_AREA"].split()]).to_itype(layout.dbu)
notch = db.DBox(*[float(value) for value in settings["TOP_NOTCH"].split()]).to_itype(layout.dbu)
outline = db.Region(die) - db.Region(notch)


def layer(text):
    number, datatype = text.split("/")
    return layout.layer(int(number), int(datatype))


# ======================================================================
# Die boundary
# ======================================================================
boundary = top.shapes(layer(args.boundary))
spans = top.bbox_per_layer(layer(args.boundary))
if boundary.is_empty():
    sys.exit(f"gds_outline: no die boundary on {args.boundary} in {top.name}")
if spans != die:
    sys.exit(f"gds_outline: die boundary on {args.boundary} spans {spans}, DIE_AREA {die}")
boundary.clear()
boundary.insert(outline)

# ======================================================================
# Notch check
# ======================================================================
inside = db.Region(notch)
found = []
for index in layout.layer_indexes():
    shapes = db.RecursiveShapeIterator(layout, top, index, notch, True)
    polygons = (db.Region(shapes) & inside).count()
    labels = db.Texts(shapes).interacting(db.Region(notch.enlarged(-1, -1))).count()
    if polygons or labels:
        found.append(f"{layout.get_info(index)} ({polygons} polygons, {labels} labels)")
for entry in sorted(found):
    print(f"FAIL notch {entry}")
if found:
    sys.exit(f"gds_outline: shapes inside the notch on {len(found)} layers, {args.output} not written")

layout.write(args.output)
print(f"gds_outline: {args.boundary} is the L outline, notch empty, {args.output}")
