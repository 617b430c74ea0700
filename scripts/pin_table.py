#!/usr/bin/env python3
# ------------------------------------------------------------------
# pin_table.py                      Partition pin order from its abstract
# ------------------------------------------------------------------
import argparse
import os
import re
import sys
import textwrap
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

parser = argparse.ArgumentParser()
parser.add_argument("lef", help="abstract of trg_quadrant")
parser.add_argument("--run", required=True, help="run that wrote the abstract")
parser.add_argument("--output", help="RST file to write, only when every check passes")
parser.add_argument("--check", action="store_true", help="fail if --output differs from what would be written")
parser.add_argument("--tracks", default=str(FLOW_HOME / "platforms/sky130hd/make_tracks.tcl"))
parser.add_argument("--quadrant-config", default=str(ROOT / "flow/trg_quadrant/config.mk"))
parser.add_argument("--top-config", default=str(ROOT / "flow/kylite_trg/config.mk"))
args = parser.parse_args()

# ======================================================================
# Placements in the top
# ======================================================================
# Each orientation maps an R0 edge to the edge of the placed instance.
# Order along north and south runs west to east, along east and west
# south to north, in the partition and in the top alike.
ORIENTS = {"u_quad_nw": "R0", "u_quad_ne": "MY", "u_quad_sw": "MX", "u_quad_se": "R180"}
EDGE_MAP = {
    "R0":   {"north": "north", "east": "east", "south": "south", "west": "west"},
    "MY":   {"north": "north", "east": "west", "south": "south", "west": "east"},
    "MX":   {"north": "south", "east": "east", "south": "north", "west": "west"},
    "R180": {"north": "south", "east": "west", "south": "north", "west": "east"},
}
FLIPS_X = {"R0": False, "MY": True, "MX": False, "R180": True}
FLIPS_Y = {"R0": False, "MY": False, "MX": True, "R180": True}
EDGES = ["north", "east", "south", "west"]

# Neighbours, the exchange group between them and the mirror that
# relates them: about the vertical channel, the horizontal channel or
# the cluster centre
NEIGHBOURS = [
    ("u_quad_nw", "u_quad_ne", "xh", "x"),
    ("u_quad_sw", "u_quad_se", "xh", "x"),
    ("u_quad_nw", "u_quad_sw", "xv", "y"),
    ("u_quad_ne", "u_quad_se", "xv", "y"),
    ("u_quad_nw", "u_quad_se", "xd", "xy"),
    ("u_quad_ne", "u_quad_sw", "xd", "xy"),
]
EXCHANGE = ["xh", "xv", "xd"]

# ======================================================================
# Inputs
# ======================================================================
DBU = 1000


def to_dbu(text):
    return round(float(text) * DBU)


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


# Track offset and pitch per layer, for x and for y
tracks = {}
with open(args.tracks) as track_file:
    for line in track_file:
        fields = line.split()
        if len(fields) >= 10 and fields[0] == "make_tracks":
            values = dict(zip(fields[2::2], fields[3::2]))
            tracks[fields[1]] = {
                "x": (to_dbu(values["-x_offset"]), to_dbu(values["-x_pitch"])),
                "y": (to_dbu(values["-y_offset"]), to_dbu(values["-y_pitch"])),
            }

# Abstract: outline and the first shape of every signal pin
width = height = None
pins = []
name = use = layer = None
shape = None
with open(args.lef) as lef:
    for line in lef:
        fields = line.replace(";", " ").split()
        if not fields:
            continue
        if fields[0] == "SIZE":
            width, height = to_dbu(fields[1]), to_dbu(fields[3])
        elif fields[0] == "PIN":
            name, use, layer, shape = fields[1], "SIGNAL", None, None
        elif fields[0] == "USE" and name:
            use = fields[1]
        elif fields[0] == "LAYER" and name and shape is None:
            layer = fields[1]
        elif fields[0] == "RECT" and name and shape is None:
            shape = [to_dbu(value) for value in fields[1:5]]
        elif fields[0] == "END" and len(fields) > 1 and fields[1] == name:
            if use == "SIGNAL":
                pins.append({"name": name, "layer": layer, "shape": shape})
            name = None
if width is None or not pins:
    sys.exit(f"pin_table: no macro outline or no signal pin in {args.lef}")

quadrant_settings = read_settings(args.quadrant_config)
planned = [to_dbu(value) for value in quadrant_settings["DIE_AREA"].split()]
planned_width, planned_height = planned[2] - planned[0], planned[3] - planned[1]
top_settings = read_settings(args.top_config)
channel = float(top_settings["TOP_CHANNEL"])

# ======================================================================
# Checks
# ======================================================================
checks = []


def check(ok, item, detail):
    checks.append((item, "PASS" if ok else "FAIL", detail))
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")


def um(value):
    return f"{value / DBU:.2f}"


def split_name(pin_name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", pin_name)
    if match:
        return match.group(1), int(match.group(2))
    return pin_name, None


# Edge, coordinate along it and track of every pin
stray = []
off_track = []
for pin in pins:
    x1, y1, x2, y2 = pin["shape"]
    if y2 == height:
        pin["edge"] = "north"
    elif y1 == 0:
        pin["edge"] = "south"
    elif x2 == width:
        pin["edge"] = "east"
    elif x1 == 0:
        pin["edge"] = "west"
    else:
        stray.append(pin["name"])
        continue
    axis = "x" if pin["edge"] in ("north", "south") else "y"
    pin["along"] = (x1 + x2) // 2 if axis == "x" else (y1 + y2) // 2
    pin["base"], pin["bit"] = split_name(pin["name"])
    offset, pitch = tracks[pin["layer"]][axis]
    pin["pitch"] = pitch
    pin["track"], remainder = divmod(pin["along"] - offset, pitch)
    if remainder:
        off_track.append(pin["name"])
check(not stray, "edges", f"{len(pins) - len(stray)} of {len(pins)} signal pins on an edge"
      + (f", not: {' '.join(stray[:6])}" if stray else ""))
check(not off_track, "tracks", "every edge pin on a track of its layer"
      + (f", not: {' '.join(off_track[:6])}" if off_track else ""))
pins = [pin for pin in pins if "edge" in pin]

# Mirrored copies stay on the top's tracks only if the outline is a
# whole number of pitches across the mirror
across_x = tracks["met2"]["x"][1]
across_y = tracks["met3"]["y"][1]
check(width % across_x == 0 and height % across_y == 0, "outline",
      f"{um(width)} um = {width / across_x:g} met2 pitches, {um(height)} um = {height / across_y:g} met3 pitches")

# Exchange pairs: input bit k one track from output bit k, on one edge
# and one layer
by_name = {pin["name"]: pin for pin in pins}
for group in EXCHANGE:
    broken = []
    count = 0
    for pin in pins:
        if not pin["name"].startswith(f"{group}_in_"):
            continue
        partner = by_name.get(pin["name"].replace("_in_", "_out_", 1))
        count += 1
        if partner is None:
            broken.append(f"{pin['name']} without output")
        elif partner["edge"] != pin["edge"] or partner["layer"] != pin["layer"] \
                or abs(partner["track"] - pin["track"]) != 1:
            broken.append(f"{pin['name']} {abs(partner['along'] - pin['along']) / DBU:g} um from its output")
    outputs = sum(1 for pin in pins if pin["name"].startswith(f"{group}_out_"))
    if outputs != count:
        broken.append(f"{outputs} outputs against {count} inputs")
    check(count and not broken, f"pairs {group}", f"{count} inputs, each one track from its output"
          + (f", not: {'; '.join(broken[:4])}" if broken else ""))

# Each instance in a cluster frame whose origin lies on both track
# grids, with the channels that macro_place.tcl snaps to the pitches
channel_x = int(channel * DBU // across_x) * across_x
channel_y = int(channel * DBU // across_y) * across_y
origins = {
    "u_quad_nw": (0, height + channel_y),
    "u_quad_ne": (width + channel_x, height + channel_y),
    "u_quad_sw": (0, 0),
    "u_quad_se": (width + channel_x, 0),
}
# Cluster centre, doubled as the pin centres are
cluster_x = 2 * width + channel_x
cluster_y = 2 * height + channel_y


def placed(pin, instance):
    orient = ORIENTS[instance]
    origin_x, origin_y = origins[instance]
    x1, y1, x2, y2 = pin["shape"]
    centre_x = x1 + x2
    centre_y = y1 + y2
    if FLIPS_X[orient]:
        centre_x = 2 * width - centre_x
    if FLIPS_Y[orient]:
        centre_y = 2 * height - centre_y
    return (2 * origin_x + centre_x, 2 * origin_y + centre_y)


# Every pin of all four placements on the top's tracks
off_grid = []
for instance, orient in ORIENTS.items():
    for pin in pins:
        x2, y2 = placed(pin, instance)
        axis = "x" if EDGE_MAP[orient][pin["edge"]] in ("north", "south") else "y"
        offset, pitch = tracks[pin["layer"]][axis]
        coordinate = (x2 if axis == "x" else y2)
        if coordinate % 2 or (coordinate // 2 - offset) % pitch:
            off_grid.append(f"{instance}/{pin['name']}")
check(not off_grid, "placed tracks", "every pin of the four placements on a track of the top"
      + (f", not: {' '.join(off_grid[:4])}" if off_grid else ""))

# Facing: an output mirrored onto the neighbour lands one track along
# the edge from the neighbour's input bit of the same name
for first, second, group, mirror in NEIGHBOURS:
    faults = []
    count = 0
    for sender, receiver in ((first, second), (second, first)):
        for pin in pins:
            if not pin["name"].startswith(f"{group}_out_"):
                continue
            partner = by_name.get(pin["name"].replace("_out_", "_in_", 1))
            if partner is None:
                faults.append(f"{sender}/{pin['name']} without input")
                continue
            count += 1
            out_x, out_y = placed(pin, sender)
            if "x" in mirror:
                out_x = 2 * cluster_x - out_x
            if "y" in mirror:
                out_y = 2 * cluster_y - out_y
            in_x, in_y = placed(partner, receiver)
            edge = EDGE_MAP[ORIENTS[receiver]][partner["edge"]]
            across, along = (out_y - in_y, out_x - in_x) if edge in ("north", "south") else (out_x - in_x, out_y - in_y)
            if across or abs(along) != 2 * partner["pitch"]:
                faults.append(f"{sender}/{pin['name']} {abs(along) / 2 / DBU:g} um along, {abs(across) / 2 / DBU:g} um across")
    short = {"u_quad_nw": "NW", "u_quad_ne": "NE", "u_quad_sw": "SW", "u_quad_se": "SE"}
    check(count and not faults, f"facing {short[first]}-{short[second]}",
          f"{count} {group} outputs, each one track from the neighbour's input"
          + (f", not: {'; '.join(faults[:3])}" if faults else ""))

failed = any(result == "FAIL" for _, result, _ in checks)
if failed or not args.output:
    sys.exit(1 if failed else 0)

# ======================================================================
# Rows: buses in ranges
# ======================================================================
# A row is a run of pins along one edge that repeats a cycle of one or
# two buses, each bit one above the last and each cycle the same number
# of tracks on, as the exchange pairs alternate input and output.
def run_length(edge_pins, start, period):
    cycle = edge_pins[start:start + period]
    if len(cycle) < period or any(pin["bit"] is None for pin in cycle):
        return 1
    if len({pin["base"] for pin in cycle}) < period or len({pin["layer"] for pin in cycle}) > 1:
        return 1
    end = start + period
    stride = None
    while end < len(edge_pins):
        pin = edge_pins[end]
        earlier = edge_pins[end - period]
        if pin["base"] != earlier["base"] or pin["bit"] != earlier["bit"] + 1 or pin["layer"] != earlier["layer"]:
            break
        step = pin["track"] - earlier["track"]
        if stride is not None and step != stride:
            break
        stride = step
        end += 1
    length = end - start
    return length - length % period if length >= 2 * period else 1


def bus_range(members):
    first, last = members[0], members[-1]
    if first["bit"] is None or first is last:
        return f"``{first['name']}``"
    return f"``{first['base']}[{first['bit']}:{last['bit']}]``"


rows = []
for edge in EDGES:
    edge_pins = sorted((pin for pin in pins if pin["edge"] == edge), key=lambda pin: pin["along"])
    index = 0
    while index < len(edge_pins):
        period = 1
        length = run_length(edge_pins, index, 1)
        paired = run_length(edge_pins, index, 2)
        if paired > length:
            period, length = 2, paired
        members = edge_pins[index:index + length]
        names = ", ".join(bus_range(members[offset::period]) for offset in range(period))
        steps = sorted({later["track"] - earlier["track"] for earlier, later in zip(members, members[1:])})
        first, last = members[0], members[-1]
        if length == 1:
            order, track, position, step = str(index), str(first["track"]), um(first["along"]), ""
        else:
            order = f"{index} to {index + length - 1}"
            track = f"{first['track']} to {last['track']}"
            position = f"{um(first['along'])} to {um(last['along'])}"
            step = ", ".join(str(value) for value in steps)
        rows.append([edge, order, names, first["layer"], track, step, position])
        index += length


def table(header, body):
    widths = [max(len(str(row[column])) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * size for size in widths)
    lines = [rule, "  ".join(cell.ljust(size) for cell, size in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(size) for cell, size in zip(row, widths)).rstrip() for row in body]
    lines.append(rule)
    return "\n".join(lines)


# ======================================================================
# Document
# ======================================================================
lef_path = Path(args.lef).resolve()
build = (ROOT / "build").resolve()
source = f"build/{lef_path.relative_to(build)}" if lef_path.is_relative_to(build) else lef_path.name
size = f"{um(width)} x {um(height)} um"
counts = {edge: sum(1 for pin in pins if pin["edge"] == edge) for edge in EDGES}

outline = ""
if (width, height) != (planned_width, planned_height):
    outline = (f" The partition's flow settings give an outline of {um(planned_width)} x "
               f"{um(planned_height)} um, so these positions belong to the abstract of run {args.run} "
               "and not to that outline.")

mapping = []
for edge in EDGES:
    cells = [edge]
    for orient in ("R0", "MY", "MX", "R180"):
        target = EDGE_MAP[orient][edge]
        flipped = FLIPS_X[orient] if edge in ("north", "south") else FLIPS_Y[orient]
        cells.append(f"{target}, {'reversed' if flipped else 'kept'}")
    mapping.append(cells)

def paragraph(words):
    return textwrap.fill(" ".join(words.split()), width=72)


pins_text = paragraph(f"""
The pins of ``trg_quadrant`` are listed from the abstract of run
{args.run}, whose outline is {size}.{outline} Edges are those of the
R0 placement (NW). The order index counts along each edge from its west
end (north and south) or its south end (east and west), from 0. Track
indices count the layer's routing tracks from the partition's origin,
and positions are pin centres along the edge. A bus range is written
in the order along the edge, and where two buses alternate, as every
exchange input and output pair does, the row names both and gives the
track steps between neighbouring pins. The north edge holds
{counts['north']} pins, the east {counts['east']}, the south
{counts['south']} and the west {counts['west']}. The supply straps are
not listed. The pins are given in the following table.""")

placements_text = paragraph("""
The top places the partition four times. A mirror about the vertical
axis (MY) swaps east and west and reverses the order along north and
south, and a mirror about the horizontal axis (MX) swaps north and south
and reverses the order along east and west. R180 does both. The edge
that each R0 edge becomes, and whether its order is kept or reversed in
the top's own direction, are given in the following table.""")

checks_text = paragraph("""
The script checks the abstract before it writes this file and writes
nothing when a check fails. The facing checks place the four copies
with the top's channels snapped to the met2 and met3 pitches and mirror
every exchange output onto the neighbour. The results are given in the
following table.""")

text = f"""..
   ----------------------------------------------------------------------
   pin_order.rst                     Partition pin order by edge
   ----------------------------------------------------------------------
   Generated by scripts/pin_table.py from {source}
   (run {args.run}); do not edit.

==================================
Kylite-TRG partition pin order
==================================

1 Pins by edge
==============

{pins_text}

{table(["Edge", "Order", "Pins", "Layer", "Tracks", "Step", "Position (um)"], rows)}

2 Placements
============

{placements_text}

{table(["R0 edge", "R0 (NW)", "MY (NE)", "MX (SW)", "R180 (SE)"], mapping)}

3 Checks
========

{checks_text}

{table(["Check", "Result", "Detail"], [list(row) for row in checks])}
"""

output = Path(args.output)
if args.check:
    if not output.exists() or output.read_text() != text:
        sys.exit(f"pin_table: {args.output} differs from the table of {source}")
    print(f"pin_table: {args.output} is up to date")
else:
    output.write_text(text)
    print(f"pin_table: wrote {args.output}")
