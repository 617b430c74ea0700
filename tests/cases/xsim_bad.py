#!/usr/bin/env python3
# ----------------------------------------------------------------------
# xsim_bad.py                     Missing resets that xsim must catch
# ----------------------------------------------------------------------
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="synthesised kylite_trg netlist")
parser.add_argument("damaged", help="copy to write")
parser.add_argument("--damage", choices=["pready", "core_reset"], required=True)
args = parser.parse_args()

# pready: the register that drives apb_pready loses its reset. It holds its
# value while the APB state machine is idle, so it stays unknown. In a
# routed netlist an output buffer stands between it and the port, so it is
# also found by name.
# core_reset: both flops of the clk reset synchroniser lose their reset, so
# the clk domain is never reset and trig_valid stays unknown. Tying the
# reset of the trig_valid register alone would not do, because that
# register loads a reset value on the first clk edge inside the reset.
if args.damage == "pready":
    wanted = re.compile(r"\.Q\(apb_pready\)|^\s*sky130_fd_sc_hd__s?df\w+\s+\\u_apb\.apb_pready\$", re.M)
    expected = 1
else:
    wanted = re.compile(r"^\s*sky130_fd_sc_hd__s?df\w+\s+\\u_core_reset\.(meta|held)\S*\s", re.M)
    expected = 2

text = open(args.netlist).read()
cell = re.compile(r"^\s*sky130_fd_sc_hd__s?df\w+\s+(\\\S+\s|\w+)\s*\(.*?\);", re.M | re.S)

damaged = 0
pieces = []
last = 0
for match in cell.finditer(text):
    block = match.group(0)
    if not wanted.search(block):
        continue
    tied, count = re.subn(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", block)
    if count != 1:
        sys.exit(f"xsim_bad: {match.group(1).strip()} has no single RESET_B pin")
    print(f"xsim_bad: RESET_B of {match.group(1).strip()} tied to 1")
    pieces.append(text[last:match.start()])
    pieces.append(tied)
    last = match.end()
    damaged += 1
pieces.append(text[last:])

if damaged != expected:
    sys.exit(f"xsim_bad: {damaged} registers matched the {args.damage} damage, expected {expected}")

with open(args.damaged, "w") as out:
    out.write("".join(pieces))
