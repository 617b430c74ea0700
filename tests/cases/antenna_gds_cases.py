#!/usr/bin/env python3
# ----------------------------------------------------------------------
# antenna_gds_cases.py            Small GDS cases for antenna_gds
# ----------------------------------------------------------------------
import argparse
import os

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--cells", required=True, help="standard cell GDS of the kit")
parser.add_argument("--out", required=True, help="folder to write the cases to")
args = parser.parse_args()

os.makedirs(args.out, exist_ok=True)

# ---- Layers ----------------------------------------------------------
MCON = (67, 44)
MET1 = (68, 20)
VIA = (68, 44)
MET2 = (69, 20)
VIA2 = (69, 44)
MET3 = (70, 20)
MET3_PIN = (70, 16)
VIA3 = (70, 44)
MET4 = (71, 20)

# ---- Placement in um -------------------------------------------------
# The inverter sits at the origin with its input A under a via stack up
# to met3. The diode sits 4 um to the left, its DIODE pin at the same
# height, so that met1 or met4 can reach it in a straight line.
INPUT_X = 0.445
PIN_Y = 1.19
DIODE_X = -4.0
DIODE_PIN_X = DIODE_X + 0.23
WIRE_WIDTH = 0.3


def box(cell, layout, layer, left, bottom, right, top):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(left, bottom, right, top))


def square(cell, layout, layer, x, y, size):
    box(cell, layout, layer, x - size / 2, y - size / 2, x + size / 2, y + size / 2)


def stack_to_met3(cell, layout, x):
    square(cell, layout, MCON, x, PIN_Y, 0.17)
    square(cell, layout, MET1, x, PIN_Y, 0.29)
    square(cell, layout, VIA, x, PIN_Y, 0.15)
    square(cell, layout, MET2, x, PIN_Y, 0.32)
    square(cell, layout, VIA2, x, PIN_Y, 0.20)
    square(cell, layout, MET3, x, PIN_Y, 0.40)


def write(name, length, pin_from=None, diode_join=None, gates=True, twice=False):
    layout = db.Layout()
    layout.read(args.cells)
    outer = layout.create_cell("antenna_" + name)
    top = outer
    half = WIRE_WIDTH / 2

    # Content in a block placed twice, the second mirrored, as the top
    # places its partitions
    if twice:
        top = layout.create_cell("antenna_" + name + "_block")
        outer.insert(db.DCellInstArray(top.cell_index(), db.DTrans(0, 0)))
        outer.insert(db.DCellInstArray(top.cell_index(), db.DTrans(db.DTrans.M0, 0, -10.0)))

    if gates:
        inverter = layout.cell("sky130_fd_sc_hd__inv_1")
        top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0, 0)))
        stack_to_met3(top, layout, INPUT_X)

    # Long met3 wire, drawn on the pin datatype beyond pin_from
    start = INPUT_X - 0.2
    if pin_from is None:
        box(top, layout, MET3, start, PIN_Y - half, INPUT_X + length, PIN_Y + half)
    else:
        box(top, layout, MET3, start, PIN_Y - half, INPUT_X + pin_from, PIN_Y + half)
        box(top, layout, MET3_PIN, INPUT_X + pin_from, PIN_Y - half, INPUT_X + length, PIN_Y + half)

    # Diode joined through met1, or through met4 only
    if diode_join:
        diode = layout.cell("sky130_fd_sc_hd__diode_2")
        top.insert(db.DCellInstArray(diode.cell_index(), db.DTrans(DIODE_X, 0)))
    if diode_join == "met1":
        square(top, layout, MCON, DIODE_PIN_X, PIN_Y, 0.17)
        box(top, layout, MET1, DIODE_PIN_X - 0.145, PIN_Y - 0.145, INPUT_X + 0.145, PIN_Y + 0.145)
    if diode_join == "met4":
        stack_to_met3(top, layout, DIODE_PIN_X)
        square(top, layout, VIA3, DIODE_PIN_X, PIN_Y, 0.20)
        square(top, layout, VIA3, INPUT_X, PIN_Y, 0.20)
        box(top, layout, MET4, DIODE_PIN_X - 0.2, PIN_Y - 0.2, INPUT_X + 0.2, PIN_Y + 0.2)

    options = db.SaveLayoutOptions()
    options.select_cell(outer.cell_index())
    layout.write(os.path.join(args.out, name + ".gds"), options)


# ---- Cases -----------------------------------------------------------
write("short", 20.0)
write("long", 300.0)
write("diode_met1", 300.0, diode_join="met1")
write("diode_met1_long", 450.0, diode_join="met1")
write("diode_met4", 300.0, diode_join="met4")
write("pin_datatype", 300.0, pin_from=20.0)
write("placed_twice", 300.0, twice=True)
write("no_gates", 300.0, gates=False)
