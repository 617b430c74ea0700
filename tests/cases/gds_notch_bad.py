#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gds_notch_bad.py                Small GDS cases for gds_outline
# ----------------------------------------------------------------------
import argparse
import os
import re

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--config", required=True)
parser.add_argument("--out", required=True, help="folder to write the cases to")
args = parser.parse_args()

settings = {}
with open(args.config) as config:
    for line in config:
        match = re.match(r"\s*(?:export\s+)?(DIE_AREA|TOP_NOTCH)\s*=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = [float(value) for value in match.group(2).split()]

die_lx, die_ly, die_ux, die_uy = settings["DIE_AREA"]
notch_lx, notch_ly, notch_ux, notch_uy = settings["TOP_NOTCH"]
os.makedirs(args.out, exist_ok=True)


def write(name, boundary=True, notch_metal=False):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("kylite_trg")
    if boundary:
        top.shapes(layout.layer(235, 4)).insert(db.DBox(die_lx, die_ly, die_ux, die_uy))

    # met1 and its label up to the notch's west and south edges
    met1 = layout.layer(68, 20)
    top.shapes(met1).insert(db.DBox(notch_lx - 10, notch_ly + 50, notch_lx, notch_ly + 51))
    top.shapes(met1).insert(db.DBox(notch_lx + 50, notch_ly - 10, notch_lx + 51, notch_ly))
    top.shapes(layout.layer(68, 5)).insert(db.DText("edge", notch_lx - 5, notch_ly + 50.5))

    # met1 wire 20 um into the notch
    if notch_metal:
        top.shapes(met1).insert(db.DBox(notch_lx - 10, notch_ly + 100, notch_lx + 20, notch_ly + 101))
    layout.write(os.path.join(args.out, name + ".gds"))


write("clean")
write("notch_metal", notch_metal=True)
write("no_boundary", boundary=False)
print(f"gds_notch_bad: clean, notch_metal and no_boundary in {args.out}")
