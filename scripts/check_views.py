# ------------------------------------------------------------------
# check_views.py                    LEF view against GDS and netlist
# ------------------------------------------------------------------
import argparse
import filecmp
import json
import os
import re
import subprocess
import sys
import tempfile

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--layers", required=True, help="KLayout technology file with the GDS layer map")
parser.add_argument("--instances", nargs="*", default=[], help="CELL=COUNT placed in the top cell")
parser.add_argument("--outline", action="store_true", help="check the OVERLAP outline against the GDS")
parser.add_argument("--same", nargs=2, action="append", default=[], metavar=("USED", "VIEW"))
args = parser.parse_args()

failed = False


def report(passed, item, detail):
    global failed
    failed |= not passed
    print(f"{'PASS' if passed else 'FAIL'} {item:<28} {detail}")


def listed(names, limit=5):
    names = sorted(names)
    return " ".join(names[:limit]) + (f" and {len(names) - limit} more" if len(names) > limit else "")


# ==================================================================
# LEF abstract
# ==================================================================
# Pins with their direction, use and port shapes, and the obstruction
# polygons by layer, in microns
size = None
pins = {}
obstructions = {}
with open(args.lef) as lef:
    macro = None
    pin = None
    section = None
    layer = None
    for line in lef:
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro = words[1]
        elif macro != args.top:
            continue
        elif keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = pins.setdefault(words[1], {"direction": None, "use": "SIGNAL", "shapes": []})
            section = "pin"
        elif keyword == "OBS":
            section = "obstruction"
        elif keyword == "END" and len(words) == 1:
            if section == "obstruction":
                section = None
        elif keyword == "END" and pin is not None and words[1] in pins:
            pin = None
            section = None
        elif keyword == "DIRECTION" and section == "pin":
            pin["direction"] = words[1].lower()
        elif keyword == "USE" and section == "pin":
            pin["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword in ("RECT", "POLYGON"):
            values = [float(value) for value in words[1:]]
            if keyword == "RECT":
                x1, y1, x2, y2 = values
                values = [x1, y1, x2, y1, x2, y2, x1, y2]
            points = list(zip(values[0::2], values[1::2]))
            if section == "pin":
                pin["shapes"].append((layer, points))
            elif section == "obstruction":
                obstructions.setdefault(layer, []).append(points)

if size is None:
    report(False, "lef", f"no macro {args.top} in {args.lef}")
    sys.exit(1)
signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}

# ==================================================================
# Netlist ports
# ==================================================================
# Yosys reads the netlist without its cells, so that the top module's
# ports are all that is left to write.
with tempfile.TemporaryDirectory() as folder:
    ports_file = os.path.join(folder, "ports.json")
    subprocess.run(["yosys", "-q", "-p",
                    f"read_verilog {args.netlist}; select -module {args.top} x:* %n; delete; "
                    f"cd; select -clear; write_json {ports_file}"], check=True)
    with open(ports_file) as json_file:
        module = json.load(json_file)["modules"][args.top]

ports = {}
for name, port in module["ports"].items():
    width = len(port["bits"])
    net = module["netnames"].get(name, {})
    offset = int(net.get("offset", 0))
    upto = int(net.get("upto", 0))
    if width == 1 and "offset" not in net:
        ports[name] = port["direction"]
        continue
    for bit in range(width):
        index = offset + (width - 1 - bit if upto else bit)
        ports[f"{name}[{index}]"] = port["direction"]

# ---- LEF pins against netlist ports ------------------------------
only_lef = set(signal_pins) - set(ports)
only_netlist = set(ports) - set(signal_pins)
turned = {name for name in set(signal_pins) & set(ports) if signal_pins[name]["direction"] != ports[name]}
details = []
if only_lef:
    details.append(f"LEF only: {listed(only_lef)}")
if only_netlist:
    details.append(f"netlist only: {listed(only_netlist)}")
if turned:
    details.append(f"direction differs: {listed(turned)}")
report(not details, f"ports/{args.top}",
       "; ".join(details) or f"{len(signal_pins)} signal pins are the netlist's ports")

# ==================================================================
# GDS
# ==================================================================
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    report(False, f"gds/{args.top}", f"no cell {args.top} in {args.gds}")
    sys.exit(1)
microns = 1 / layout.dbu

# Layer names and numbers from the layer map, as "met2.pin : 69/16"
with open(args.layers) as technology:
    layer_map = dict(re.findall(r"'([\w.]+) : (\d+/\d+)'", technology.read()))
layer_names = {number: name for name, number in layer_map.items()}


def layer_index(name, purpose):
    number, datatype = layer_map[f"{name}.{purpose}"].split("/")
    return layout.layer(int(number), int(datatype))


def box(points):
    xs = [round(x * microns) for x, _ in points]
    ys = [round(y * microns) for _, y in points]
    return db.Box(min(xs), min(ys), max(xs), max(ys))


# ---- LEF pin shapes against GDS pin shapes and labels ------------
pin_layers = sorted({layer for pin in pins.values() for layer, _ in pin["shapes"]})
gds_pins = {}
gds_labels = {}
for layer in pin_layers:
    shapes = top.shapes(layer_index(layer, "pin"))
    gds_pins[layer] = {shape.bbox() for shape in shapes.each() if not shape.is_text()}
    gds_labels[layer] = [(shape.text_string, shape.text_pos) for shape in top.shapes(layer_index(layer, "label")).each()
                         if shape.is_text()]

unmatched = []
unlabelled = []
lef_boxes = {layer: set() for layer in pin_layers}
for name, pin in pins.items():
    labelled = False
    for layer, points in pin["shapes"]:
        rectangle = box(points)
        lef_boxes[layer].add(rectangle)
        if rectangle not in gds_pins[layer]:
            unmatched.append(f"{name}@{layer}")
        labelled |= any(text == name and rectangle.contains(position) for text, position in gds_labels[layer])
    if not labelled:
        unlabelled.append(name)
extra = [f"{layer}:{shape}" for layer in pin_layers for shape in gds_pins[layer] - lef_boxes[layer]]
details = []
if unmatched:
    details.append(f"no GDS pin shape for {listed(unmatched)}")
if unlabelled:
    details.append(f"no GDS label for {listed(unlabelled)}")
if extra:
    details.append(f"GDS pin shapes outside the LEF: {listed(extra)}")
shape_count = sum(len(pin["shapes"]) for pin in pins.values())
report(not details, f"pins/{args.top}",
       "; ".join(details) or f"{shape_count} LEF pin shapes of {len(pins)} pins are GDS pin shapes with labels")

# ---- Placed cells ------------------------------------------------
if args.instances:
    placed = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        placed[name] = placed.get(name, 0) + instance.size()
    for entry in args.instances:
        name, count = entry.split("=")
        found = placed.get(name, 0)
        report(found == int(count), f"instances/{name}", f"{found} placed in {args.top}, {count} expected")

# ---- Outline -----------------------------------------------------
# The OVERLAP polygon gives the outline, every layer's obstruction must
# follow it, and the GDS must leave the rest of the SIZE rectangle empty.
if args.outline:
    overlap = obstructions.get("OVERLAP", [])
    details = []
    if len(overlap) != 1:
        details.append(f"{len(overlap)} OVERLAP polygons, 1 expected")
    else:
        outline = db.Region(db.Polygon([db.Point(round(x * microns), round(y * microns)) for x, y in overlap[0]]))
        bounding = db.Box(0, 0, round(size[0] * microns), round(size[1] * microns))
        if outline.bbox() != bounding:
            details.append(f"OVERLAP spans {outline.bbox()}, SIZE {bounding}")
        for layer, polygons in obstructions.items():
            region = db.Region()
            for points in polygons:
                region.insert(db.Polygon([db.Point(round(x * microns), round(y * microns)) for x, y in points]))
            if not (region ^ outline).is_empty():
                details.append(f"{layer} obstruction differs from the outline")
        outside = (db.Region(bounding) - outline).sized(-1)
        used = []
        for index in layout.layer_indexes():
            shapes = db.Region(db.RecursiveShapeIterator(layout, top, index, outside, True)) & outside
            if not shapes.is_empty():
                number = f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}"
                name = f" {layer_names[number]}" if number in layer_names else ""
                used.append(f"{number}{name} ({shapes.count()} polygons)")
        if used:
            details.append(f"GDS shapes outside the outline on {listed(used, 10)}")
    report(not details, f"outline/{args.top}",
           "; ".join(details) or "OVERLAP polygon and obstructions on every layer follow the L, and the GDS keeps out of the notch")

# ==================================================================
# Views that a level was built on
# ==================================================================
for used, view in args.same:
    same = filecmp.cmp(used, view, shallow=False)
    report(same, f"same/{os.path.basename(view)}",
           f"{used} {'is' if same else 'differs from'} the handed-off view")

sys.exit(1 if failed else 0)
