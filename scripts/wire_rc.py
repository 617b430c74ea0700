# ----------------------------------------------------------------------
# wire_rc.py                      Layer and wire RC fitted to extraction
# ----------------------------------------------------------------------
# Runs under openroad -python, which prints its own messages on standard
# output, so the Tcl goes to a file and the fit's figures to standard
# output.
import argparse
import re
import textwrap

import numpy
import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--spef", action="append", required=True, metavar="CORNER=FILE")
parser.add_argument("--platform-rc", required=True)
parser.add_argument("--run", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--min-length", type=float, default=20.0)
args = parser.parse_args()

METALS = ["met1", "met2", "met3", "met4", "met5"]
CUTS = ["mcon", "via", "via2", "via3", "via4"]

# A layer or cut with less than this share of the routed length or of
# the vias keeps the platform's value.
MIN_SHARE = 0.01


def plain(name):
    return name.replace("\\", "")


# ======================================================================
# Extracted nets
# ======================================================================
# Total capacitance includes coupling, as the timer grounds it. The
# resistors of a net form a tree, so their sum is its wire and via
# resistance.
def read_spef(path):
    names = {}
    nets = {}
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            word = fields[0]
            if word == "*NAME_MAP":
                section = "map"
            elif word == "*D_NET":
                net = nets.setdefault(plain(names.get(fields[1], fields[1])), [float(fields[2]), 0.0])
                section = None
            elif word == "*RES":
                section = "res"
            elif word in ("*CAP", "*CONN", "*END"):
                section = None
            elif section == "map" and len(fields) == 2 and word.startswith("*"):
                names[word] = fields[1]
            elif section == "res" and len(fields) == 4:
                net[1] += float(fields[3])
    return nets


corners = [entry.split("=", 1) for entry in args.spef]
extracted = {corner: read_spef(path) for corner, path in corners}

# ======================================================================
# Routed nets
# ======================================================================
tech = Tech()
design = Design(tech)
design.readDb(args.odb)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
steiner_builder = design.getSteinerTreeBuilder()

via_cuts = {}


def cut_layer(via):
    name = via.getName()
    if name not in via_cuts:
        cuts = [box.getTechLayer().getName() for box in via.getBoxes()
                if box.getTechLayer() is not None and box.getTechLayer().getType() == "CUT"]
        via_cuts[name] = (cuts[0], len(cuts))
    return via_cuts[name]


def routed_shapes(wire):
    lengths = dict.fromkeys(METALS, 0.0)
    vias = dict.fromkeys(CUTS, 0.0)
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                layer, cuts = cut_layer(via)
                vias[layer] += 1.0 / cuts
                continue
            layer = item.getTechLayer().getName()
            if layer in lengths:
                box = item.getBox()
                lengths[layer] += (max(box.dx(), box.dy()) - min(box.dx(), box.dy())) / dbu
    return lengths, vias


# The placement estimate builds the same tree on the pins' centres.
def steiner_length(net):
    xs, ys = [], []
    driver = 0
    for iterm in net.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        found, x, y = iterm.getAvgXY()
        if not found:
            continue
        if iterm.isOutputSignal():
            driver = len(xs)
        xs.append(x)
        ys.append(y)
    for bterm in net.getBTerms():
        found, x, y = bterm.getFirstPinLocation()
        if not found:
            continue
        if bterm.getIoType() == "INPUT":
            driver = len(xs)
        xs.append(x)
        ys.append(y)
    if len(xs) < 2:
        return 0.0, len(xs)
    return steiner_builder.makeSteinerTree(xs, ys, driver).length / dbu, len(xs)


names = []
rows = []
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    name = plain(net.getName())
    if wire is None or any(name not in nets for nets in extracted.values()):
        continue
    lengths, vias = routed_shapes(wire)
    steiner, pins = steiner_length(net)
    names.append(name)
    rows.append((net.getSigType() == "CLOCK", pins, steiner,
                 [lengths[layer] for layer in METALS], [vias[cut] for cut in CUTS]))

clock = numpy.array([row[0] for row in rows])
pins = numpy.array([row[1] for row in rows], dtype=float)
steiner = numpy.array([row[2] for row in rows])
lengths = numpy.array([row[3] for row in rows])
vias = numpy.array([row[4] for row in rows])
routed = lengths.sum(axis=1)

used = routed >= args.min_length
fitted_metals = [layer for i, layer in enumerate(METALS) if lengths[used, i].sum() >= MIN_SHARE * routed[used].sum()]
fitted_cuts = [cut for i, cut in enumerate(CUTS) if vias[used, i].sum() >= MIN_SHARE * vias[used].sum()]
metal_columns = [METALS.index(layer) for layer in fitted_metals]
cut_columns = [CUTS.index(cut) for cut in fitted_cuts]

# ======================================================================
# Platform values
# ======================================================================
platform = {}
with open(args.platform_rc) as source:
    for line in source:
        found = re.match(r"set_layer_rc\s+-(layer|via)\s+(\S+)(.*)", line)
        if found:
            values = dict(re.findall(r"-(capacitance|resistance)\s+(\S+)", found.group(3)))
            platform[found.group(2)] = {key: float(value) for key, value in values.items()}


# ======================================================================
# Fit
# ======================================================================
def weighted_fit(matrix, target):
    weight = 1.0 / target
    solution, *_ = numpy.linalg.lstsq(matrix * weight[:, None], target * weight, rcond=None)
    error = (matrix @ solution - target) / target
    return solution, float(numpy.sqrt(numpy.mean(error ** 2)))


def fit_corner(corner):
    capacitance = numpy.array([extracted[corner][name][0] for name in names])
    resistance = numpy.array([extracted[corner][name][1] for name in names])

    # Capacitance per um of each layer and a share per pin for the access
    # stubs, weighted to relative error. The pin share has no place in
    # set_layer_rc and is only reported.
    capacitance_fit, capacitance_error = weighted_fit(
        numpy.column_stack([lengths[used][:, metal_columns], pins[used]]), capacitance[used])
    resistance_fit, resistance_error = weighted_fit(
        numpy.column_stack([lengths[used][:, metal_columns], vias[used][:, cut_columns]]), resistance[used])
    layer_rc = {}
    for i, layer in enumerate(fitted_metals):
        layer_rc[layer] = {"capacitance": capacitance_fit[i], "resistance": resistance_fit[i] * 1e-3}
    for i, cut in enumerate(fitted_cuts):
        layer_rc[cut] = {"resistance": resistance_fit[len(fitted_metals) + i] * 1e-3}

    # Extracted totals against the Steiner length through the origin, so
    # that the long nets, whose slew the estimate is for, weigh most.
    wire_rc = {}
    for kind, members in (("signal", ~clock), ("clock", clock)):
        chosen = members & (steiner >= args.min_length)
        square = (steiner[chosen] ** 2).sum()
        wire_rc[kind] = {
            "nets": int(chosen.sum()),
            "capacitance": (capacitance[chosen] * steiner[chosen]).sum() / square,
            "resistance": (resistance[chosen] * steiner[chosen]).sum() / square * 1e-3,
            "detour": routed[chosen].sum() / steiner[chosen].sum(),
        }

    print(f"---- {corner} ----")
    print(f"capacitance fit rms {capacitance_error:.3f}, pin share {capacitance_fit[-1] * 1e3:.4f} fF")
    print(f"resistance fit rms {resistance_error:.3f}")
    print(f"{'layer':6s} {'length um':>11s} {'C fF/um':>8s} {'platform':>8s} {'R ohm/um':>9s} {'platform':>8s}")
    for i, layer in enumerate(METALS):
        if layer in layer_rc:
            fit, base = layer_rc[layer], platform.get(layer, {})
            print(f"{layer:6s} {lengths[used, i].sum():11.0f} {fit['capacitance'] * 1e3:8.4f}"
                  f" {base.get('capacitance', 0) * 1e3:8.4f} {fit['resistance'] * 1e3:9.4f}"
                  f" {base.get('resistance', 0) * 1e3:8.4f}")
    for i, cut in enumerate(CUTS):
        if cut in layer_rc:
            print(f"{cut:6s} {vias[used, i].sum():11.0f} {'':8s} {'':8s} {layer_rc[cut]['resistance'] * 1e3:9.3f}"
                  f" {platform.get(cut, {}).get('resistance', 0) * 1e3:8.3f}")
    for kind, fit in wire_rc.items():
        print(f"{kind:6s} {fit['nets']} nets, routed/Steiner {fit['detour']:.3f},"
              f" C {fit['capacitance'] * 1e3:.4f} fF/um, R {fit['resistance'] * 1e3:.4f} ohm/um")
    return layer_rc, wire_rc


print(f"{len(names)} nets matched, {int(used.sum())} of {args.min_length:g} um and longer fitted")
fits = {corner: fit_corner(corner) for corner, _ in corners}

# ======================================================================
# Tcl
# ======================================================================
# The first corner's values are set for every corner. A later corner's
# replace them only where the session defines that corner, so that the
# file can be sourced with one corner too.
def corner_lines(corner, option, indent):
    layer_rc, wire_rc = fits[corner]
    lines = []
    for layer in METALS:
        values = layer_rc.get(layer, platform.get(layer))
        lines.append(f"{indent}set_layer_rc -layer {layer:4s}{option} -capacitance {values['capacitance']:.4E}"
                     f" -resistance {values['resistance']:.4E}")
    lines.append("")
    for cut in CUTS:
        values = layer_rc.get(cut, platform.get(cut))
        lines.append(f"{indent}set_layer_rc -via {cut:4s}{option} -resistance {values['resistance']:.4E}")
    lines.append("")
    lines.append(f"{indent}# Per Steiner um, for the placement estimate")
    for kind, fit in wire_rc.items():
        lines.append(f"{indent}set_wire_rc -{kind:6s}{option} -resistance {fit['resistance']:.4E}"
                     f" -capacitance {fit['capacitance']:.4E}")
    return lines


corner_names = [corner for corner, _ in corners]
kept = [name for name in METALS + CUTS if name not in fitted_metals + fitted_cuts]
rule = "# " + "=" * 70
note = (f"Fitted on {int(used.sum())} routed nets of {args.min_length:g} um and longer. Capacitance is in"
        f" pF/um and resistance in kohm/um.")
if kept:
    note += f" {' and '.join(kept)} carry no signal wires and keep the platform's values."
lines = [
    f"# Generated by scripts/wire_rc.py from run {args.run}'s extraction at the"
    f" {' and '.join(corner_names)} corner{'s' if len(corners) > 1 else ''}",
    "# " + "-" * 70,
    f"# {'wire_rc.tcl':32s}Layer and wire RC from extraction",
    "# " + "-" * 70,
] + ["# " + line for line in textwrap.wrap(note, 70)]
for index, corner in enumerate(corner_names):
    lines += ["", rule, f"# {corner.capitalize()} corner", rule]
    if index == 0:
        lines += corner_lines(corner, "", "")
    else:
        lines.append("# Only where the session defines the corner")
        lines.append(f"if {{[sta::find_scene {corner}] ne \"NULL\"}} {{")
        lines += corner_lines(corner, f" -corner {corner}", "  ")
        lines.append("}")
with open(args.output, "w") as output:
    output.write("\n".join(lines) + "\n")
