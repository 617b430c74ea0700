#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_shift_bad.py               Damaged partition netlist for scan_shift
# ----------------------------------------------------------------------
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_shift  # noqa: E402

parser = argparse.ArgumentParser(description="Writes a trg_quadrant netlist with broken scan chains.")
parser.add_argument("--netlist", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

modules = scan_shift.read_netlist(args.netlist)
chains, faults = scan_shift.trace_level(modules, "trg_quadrant")
if faults or any(chain.error for chain in chains):
    sys.exit("scan_shift_bad: the netlist to damage must have four good chains")

with open(args.netlist) as source:
    text = source.read()


# Text span of one pin connection of an instance
def pin_span(name, pin):
    instance = re.search(r"(?<=\s)" + re.escape(name) + r"\s*\(", text)
    end = text.index(";", instance.end())
    connection = re.compile(r"\." + pin + r"\s*\(([^()]*)\)").search(text, instance.end(), end)
    return connection.span(1)


# ======================================================================
# Damage
# ======================================================================
# Flop 100 of chain 0 and flop 100 of chain 1 trade scan inputs, so that
# the two chains cross and each ends on the other's output.
first = chains[0].flops[100]
second = chains[1].flops[100]
first_span = pin_span(first, "SCD")
second_span = pin_span(second, "SCD")
first_net = text[slice(*first_span)]
second_net = text[slice(*second_span)]
edits = [(first_span, second_net), (second_span, first_net)]

# Flop 200 of chain 2 takes its scan input from a constant
edits.append((pin_span(chains[2].flops[200], "SCD"), "1'b0"))

# A clock gate whose registers all lie on chain 3 loses its test enable,
# which leaves the chain whole in the netlist and stops it only in shift
module = modules["trg_quadrant"]
netlist = scan_shift.Netlist(module, modules)
chain_three = set(chains[3].flops)
gate = None
for instance in module.instances:
    if "sdlclkp" not in instance.cell:
        continue
    nets = [netlist.pin_net(instance, "GCLK")]
    clocked = set()
    while nets:
        for load, pin in netlist.loads.get(nets.pop(), []):
            kind = netlist.kinds[load.name]
            if kind in ("buffer", "inverter") and pin == "A":
                nets.append(netlist.pin_net(load, "X" if kind == "buffer" else "Y"))
            elif pin == "CLK":
                clocked.add(load.name)
    if clocked and clocked <= chain_three:
        gate = instance.name
        break
if gate is None:
    sys.exit("scan_shift_bad: no clock gate serves chain 3 alone")
edits.append((pin_span(gate, "SCE"), "1'b0"))

for (start, end), value in sorted(edits, reverse=True):
    text = text[:start] + value + text[end:]

os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
with open(args.output, "w") as out:
    out.write(text)
print(f"scan_shift_bad: {first} and {second} swap SCD, {chains[2].flops[200]} SCD tied to 0, {gate} SCE tied to 0")
