# ----------------------------------------------------------------------
# check_floorplan_top.py          Placed top against its floorplan targets
# ----------------------------------------------------------------------
import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--config", required=True)
args = parser.parse_args()

# ======================================================================
# Targets
# ======================================================================
settings = {}
with open(args.config) as config:
    for line in config:
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)

notch = [float(value) for value in settings["TOP_NOTCH"].split()]
max_channel = float(settings["TOP_CHANNEL"])
legal_orients = {"R0", "MX", "MY", "R180"}
partition_orients = {"u_quad_nw": "R0", "u_quad_ne": "MY", "u_quad_sw": "MX", "u_quad_se": "R180"}
west_ports = ["pix_*"]
south_ports = ["trig_*", "apb_*", "clk", "rst_n", "pclk", "presetn", "scan_*", "test_mode"]
notch_layers = ["met1", "met2", "met3", "met4", "met5"]
signal_layers = ["met1", "met2", "met3", "met4"]
driver_reach = 30.0
chain_reach = 20.0
clock_reach = 60.0

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

passed = 0
failed = 0


def report(ok, item, detail):
    global passed, failed
    if ok:
        passed += 1
    else:
        failed += 1
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")


def um(box):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def overlap(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def matches(name, patterns):
    return any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in patterns)


die = um(block.getDieArea())
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]

# ======================================================================
# Notch keep-out
# ======================================================================
blocked = [um(blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
report(any(covers(box, notch) for box in blocked), "notch/placement", "hard placement blockage over the notch")

for layer in notch_layers:
    boxes = [um(obstruction.getBBox()) for obstruction in block.getObstructions()
             if obstruction.getBBox().getTechLayer() and obstruction.getBBox().getTechLayer().getName() == layer]
    report(any(covers(box, notch) for box in boxes), f"notch/obstruction/{layer}", "routing obstruction over the notch")

inside = [inst.getName() for inst in block.getInsts() if inst.isPlaced() and overlap(um(inst.getBBox()), notch)]
report(not inside, "notch/instances", f"{len(inside)} placed instances in the notch {inside[:3]}")

rows = [row.getName() for row in block.getRows() if overlap(um(row.getBBox()), notch)]
report(not rows, "notch/rows", f"{len(rows)} rows in the notch")

shapes = 0
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if overlap(um(box), notch):
                shapes += 1
    # dbWire.getBBox returns an optional that the Python binding cannot open
    wire = net.getWire()
    if wire:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        segment = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(segment):
                if overlap(um(segment.shape), notch):
                    shapes += 1
report(shapes == 0, "notch/wires", f"{shapes} wire shapes in the notch")

pins = [bterm.getName() for bterm in block.getBTerms() for bpin in bterm.getBPins()
        for box in bpin.getBoxes() if overlap(um(box), notch)]
report(not pins, "notch/pins", f"{len(pins)} pins in the notch")

# ======================================================================
# Macros
# ======================================================================
for inst in macros:
    orient = inst.getOrient()
    report(orient in legal_orients, f"orientation/{inst.getName()}", orient)
    box = um(inst.getBBox())
    report(covers(die, box) and not overlap(box, notch), f"outline/{inst.getName()}", "inside the die and outside the notch")

for index, first in enumerate(macros):
    for second in macros[index + 1:]:
        if overlap(um(first.getBBox()), um(second.getBBox())):
            report(False, "overlap", f"{first.getName()} and {second.getName()}")

# ======================================================================
# Partition cluster
# ======================================================================
partitions = {}
for name, orient in partition_orients.items():
    inst = block.findInst(name)
    if inst is None:
        report(False, f"partition/{name}", "not found")
        continue
    partitions[name] = um(inst.getBBox())
    report(inst.getOrient() == orient, f"partition/{name}", f"{inst.getOrient()}, planned {orient}")

if len(partitions) == 4:
    nw, ne, sw, se = (partitions[name] for name in ["u_quad_nw", "u_quad_ne", "u_quad_sw", "u_quad_se"])
    channels = {
        "NW to NE": ne[0] - nw[2],
        "SW to SE": se[0] - sw[2],
        "SW to NW": nw[1] - sw[3],
        "SE to NE": ne[1] - se[3],
    }
    for pair, width in channels.items():
        report(0 < width <= max_channel + 1e-6, f"channel/{pair}", f"{width:.2f} um, at most {max_channel:g}")
    centre_x = (sw[2] + se[0]) / 2
    centre_y = (sw[3] + nw[1]) / 2
    for name in partition_orients:
        inst = block.findInst(name)
        clock = inst.findITerm("clk")
        box = um(clock.getBBox())
        distance = abs((box[0] + box[2]) / 2 - centre_x) + abs((box[1] + box[3]) / 2 - centre_y)
        report(distance <= clock_reach, f"clock/{name}", f"clock pin {distance:.1f} um from the cluster centre")
    cluster = (nw[0], sw[1], ne[2], ne[3])
    report(not overlap(cluster, notch), "cluster/notch", "cluster wholly outside the notch")

# ======================================================================
# Pin sides
# ======================================================================
def side(box):
    distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    return min(distances, key=distances.get)


wrong = []
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    planned = "west" if matches(name, west_ports) else "south" if matches(name, south_ports) else None
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if planned is None or side(um(box)) != planned:
                wrong.append(f"{name} ({side(um(box))})")
report(not wrong, "pins/sides", f"{len(wrong)} ports off their edge {wrong[:4]}")

outside = [bterm.getName() for bterm in block.getBTerms() for bpin in bterm.getBPins()
           for box in bpin.getBoxes() if not covers(die, um(box))]
report(not outside, "pins/inside", f"{len(outside)} pin shapes not wholly inside the die {outside[:3]}")

clock = block.findBTerm("clk")
if clock and len(partitions) == 4:
    box = um(clock.getBPins()[0].getBoxes()[0])
    east_arm = min(um(inst.getBBox())[0] for inst in macros if um(inst.getBBox())[0] > se[2])
    channel_lx, channel_ux = se[2], east_arm
    report(channel_lx <= box[0] and box[2] <= channel_ux, "pins/clk",
           f"clk at x = {box[0]:.1f} um, below the vertical channel from {channel_lx:.1f} to {channel_ux:.1f} um")

# ======================================================================
# Routing layers
# ======================================================================
report(settings.get("MAX_ROUTING_LAYER") in signal_layers, "layers/signal",
       f"MAX_ROUTING_LAYER = {settings.get('MAX_ROUTING_LAYER')}, met5 left to power")
met5_pins = [bterm.getName() for bterm in block.getBTerms() for bpin in bterm.getBPins()
             for box in bpin.getBoxes() if box.getTechLayer().getName() == "met5" and bterm.getSigType() not in ("POWER", "GROUND")]
report(not met5_pins, "layers/pins", f"{len(met5_pins)} signal pins on met5")
signal_met5 = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        signal_met5 += sum(1 for box in swire.getWires() if box.getTechLayer() and box.getTechLayer().getName() == "met5")
    if net.getWire():
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        segment = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(segment):
                if not segment.shape.isVia() and segment.layer.getName() == "met5":
                    signal_met5 += 1
report(signal_met5 == 0, "layers/met5", f"{signal_met5} signal shapes on met5")
for supply in ("VDD", "VSS"):
    net = block.findNet(supply)
    straps = 0 if net is None else sum(1 for swire in net.getSWires() for box in swire.getWires()
                                       if box.getTechLayer() and box.getTechLayer().getName() == "met5")
    report(straps > 0, f"layers/{supply}", f"{straps} met5 shapes")

# ======================================================================
# SRAM pin drivers
# ======================================================================
def driver_of(iterm):
    net = iterm.getNet()
    if net is None:
        return None
    drivers = [other for other in net.getITerms() if other.isOutputSignal()]
    return drivers[0] if drivers else None


def spacing(first, second):
    a = um(first.getBBox())
    b = um(second.getBBox())
    return abs((a[0] + a[2]) / 2 - (b[0] + b[2]) / 2) + abs((a[1] + a[3]) / 2 - (b[1] + b[3]) / 2)


far = []
chains = []
count = 0
registers = set()
for inst in macros:
    if not inst.getMaster().getName().startswith("sky130_sram"):
        continue
    for iterm in inst.getITerms():
        name = iterm.getMTerm().getName()
        if iterm.getNet() is None or not re.match(r"(addr[01]|wmask0)", name):
            continue
        final = driver_of(iterm)
        if final is None:
            continue
        count += 1
        master = final.getInst().getMaster().getName()
        if spacing(iterm, final) > driver_reach or not master.endswith("clkinv_16"):
            far.append(f"{inst.getName()}/{name} {master} {spacing(iterm, final):.0f} um")
        if not name.startswith("addr"):
            continue

        # Address pins: register, inv_16 and clkinv_16, each next to the next
        inverter = driver_of(final.getInst().findITerm("A"))
        register = driver_of(inverter.getInst().findITerm("A")) if inverter else None
        if inverter is None or not inverter.getInst().getMaster().getName().endswith("__inv_16") \
                or register is None or not re.search(r"__s?dfxtp_", register.getInst().getMaster().getName()) \
                or register.getInst().getName() in registers \
                or spacing(inverter, final.getInst().findITerm("A")) > chain_reach \
                or spacing(register, inverter.getInst().findITerm("A")) > chain_reach:
            chains.append(f"{inst.getName()}/{name}")
            continue
        registers.add(register.getInst().getName())
report(count > 0 and not far, "sram/drivers", f"{count} pins, {len(far)} without a clkinv_16 within {driver_reach:g} um {far[:3]}")
report(len(registers) > 0 and not chains, "sram/chains",
       f"{len(registers)} address pins with their own register and inv_16 within {chain_reach:g} um, {len(chains)} without {chains[:3]}")

# ======================================================================
# Scan chains
# ======================================================================
# Each scan_out port is traced back, through buffers, along the scan
# inputs of the top's registers to the partition chain that the RTL
# wires to it. The registers' clock is traced to its port through
# buffers, inverters, clock gates and the lockup latch's own clock.
def is_scan_flop(inst):
    return inst.getMaster().findMTerm("SCD") is not None


def source_of(net):
    """Driving ITerm of a net, past buffers and delay cells."""
    while net is not None:
        driver = driver_of_net(net)
        if driver is None:
            return None
        master = driver.getInst().getMaster().getName()
        if re.search(r"__(clk)?(buf|dlygate|clkdlybuf)", master) and driver.getInst().findITerm("A"):
            net = driver.getInst().findITerm("A").getNet()
            continue
        return driver
    return None


def driver_of_net(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    return drivers[0] if drivers else None


def clock_port(inst):
    pin = inst.findITerm("CLK") or inst.findITerm("GATE_N")
    net = pin.getNet() if pin else None
    for _ in range(200):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = driver_of_net(net)
        if driver is None:
            return None
        nxt = driver.getInst().findITerm("A") or driver.getInst().findITerm("CLK")
        net = nxt.getNet() if nxt else None
    return None


expected = {}
for quadrant_index, quadrant in enumerate(["u_quad_nw", "u_quad_ne", "u_quad_sw", "u_quad_se"]):
    expected[2 * quadrant_index] = (quadrant, "scan_out[1]")
    expected[2 * quadrant_index + 1] = (quadrant, "scan_out[3]")

visited = set()
broken = []
lengths = []
for chain in range(8):
    port = block.findBTerm(f"scan_out[{chain}]")
    iterm = source_of(port.getNet()) if port and port.getNet() else None
    members = []
    while iterm is not None:
        inst = iterm.getInst()
        if is_scan_flop(inst):
            scan_in = inst.findITerm("SCD").getNet()
        elif "__dlxtn_" in inst.getMaster().getName():
            scan_in = inst.findITerm("D").getNet()
        else:
            break
        members.append(inst)
        iterm = source_of(scan_in) if scan_in else None
    start = (iterm.getInst().getName(), iterm.getMTerm().getName()) if iterm else None
    if start != expected[chain]:
        broken.append(f"scan_out[{chain}] starts at {start}")
    if members and re.search(r"meta", members[0].getName()):
        broken.append(f"scan_out[{chain}] ends on the first stage {members[0].getName()}")
    clocks = []
    for inst in reversed(members):
        clock = clock_port(inst)
        if not clocks or clocks[-1] != clock:
            clocks.append(clock)
    if len(clocks) > 2 or (len(clocks) == 2 and not any("__dlxtn_" in inst.getMaster().getName() for inst in members)):
        broken.append(f"scan_out[{chain}] changes clock without a lockup latch {clocks}")
    visited.update(inst.getName() for inst in members if is_scan_flop(inst))
    lengths.append(len([inst for inst in members if is_scan_flop(inst)]))

flops = [inst.getName() for inst in block.getInsts() if is_scan_flop(inst)]
plain = [inst.getName() for inst in block.getInsts()
         if re.search(r"__(e?df[a-z]+)_[0-9]+$", inst.getMaster().getName()) and not is_scan_flop(inst)]
missing = [name for name in flops if name not in visited]
report(not broken, "scan/chains", f"segments of {lengths} registers {broken[:3]}")
report(not missing and not plain, "scan/registers",
       f"{len(visited)} of {len(flops)} scan flops in a chain, {len(plain)} plain flops {missing[:2]}{plain[:2]}")

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
