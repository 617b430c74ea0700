#!/usr/bin/env python3
# ----------------------------------------------------------------------
# xsim.py                         Four-state reset simulation of the netlists
# ----------------------------------------------------------------------
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("top_netlist", help="synthesised kylite_trg netlist")
parser.add_argument("quadrant_netlist", help="trg_quadrant netlist, placed four times")
parser.add_argument("--out", default="build/xsim/run", help="folder for the build and the log")
parser.add_argument("--timeout", type=int, default=600, help="seconds for compile and run each")
args = parser.parse_args()


def fail(message):
    print(f"XSIM FAIL {message}")
    sys.exit(1)


# ======================================================================
# Inputs
# ======================================================================
here = Path(__file__).resolve().parent
pdk_root = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
cell_models = pdk_root / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
sram_name = "sky130_sram_1kbyte_1rw1r_32x256_8"
sram_model = pdk_root / f"sky130A/libs.ref/sky130_sram_macros/verilog/{sram_name}.v"

sources = [
    here / "xsim_tb.v",
    cell_models / "primitives.v",
    cell_models / "sky130_fd_sc_hd.v",
    sram_model,
    Path(args.quadrant_netlist),
    Path(args.top_netlist),
]
for source in sources:
    if not source.is_file():
        fail(f"missing input {source}")
for tool in ("iverilog", "vvp"):
    if shutil.which(tool) is None:
        fail(f"{tool} not found")

top_text = Path(args.top_netlist).read_text()
if not re.search(r"^module\s+kylite_trg\b", top_text, re.M):
    fail(f"{args.top_netlist} holds no module kylite_trg")
quadrant_text = Path(args.quadrant_netlist).read_text()
if not re.search(r"^module\s+trg_quadrant\b", quadrant_text, re.M):
    fail(f"{args.quadrant_netlist} holds no module trg_quadrant")

out = Path(args.out).resolve()
out.mkdir(parents=True, exist_ok=True)

# ======================================================================
# SRAM model
# ======================================================================
# The kit's model names its memory array in a $display before declaring
# it, which Icarus rejects. A copy in the build folder declares the array
# first and is otherwise the kit's model, X windows on dout included.
sram_text = sram_model.read_text()
array = re.search(r"^\s*reg\s*\[DATA_WIDTH-1:0\]\s*mem\s*\[0:RAM_DEPTH-1\];\s*\n", sram_text, re.M)
first_block = re.search(r"^\s*reg\s+csb0_reg;", sram_text, re.M)
if array is None or first_block is None or first_block.start() > array.start():
    fail(f"{sram_model} no longer has the layout that the copy is made from")
sram_text = sram_text[:array.start()] + sram_text[array.end():]
sram_text = sram_text[:first_block.start()] + array.group(0) + sram_text[first_block.start():]
sram_copy = out / f"{sram_name}.v"
sram_copy.write_text(sram_text)
sources[sources.index(sram_model)] = sram_copy

# ======================================================================
# SRAM messages off
# ======================================================================
# The kit's model prints every read and write. One defparam per instance
# of the top netlist turns that off, and an SRAM count other than eight
# means the netlist is not the one this bench was written for.
srams = re.findall(rf"^\s*{sram_name}\s+(\\\S+\s|\w+)\s*\(", top_text, re.M)
if len(srams) != 8:
    fail(f"expected 8 instances of {sram_name} in the top netlist, found {len(srams)}")
with open(out / "sram_quiet.vh", "w") as quiet:
    for instance in srams:
        quiet.write(f"  defparam dut.{instance.strip()} .VERBOSE = 0;\n")

# ======================================================================
# Compile
# ======================================================================
# FUNCTIONAL selects the kit's models without timing checks, whose delayed
# nets Icarus leaves undriven. UNIT_DELAY gives every flop and latch 1 ns
# from clock to output, so a zero-delay clock tree inside the partition cannot
# race the data launched at the top.
started = time.monotonic()
image = out / "xsim.vvp"
compile_command = [
    "iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1",
    "-s", "xsim_tb", "-I", str(out), "-o", str(image),
] + [str(source) for source in sources]
try:
    compiled = subprocess.run(compile_command, capture_output=True, text=True, timeout=args.timeout)
except subprocess.TimeoutExpired:
    fail(f"compile ran past {args.timeout} s")
(out / "compile.log").write_text(compiled.stdout + compiled.stderr)
if compiled.returncode != 0:
    print((compiled.stdout + compiled.stderr)[-3000:])
    fail(f"iverilog exit {compiled.returncode}, see {out / 'compile.log'}")

# Icarus pads or cuts a port connection of the wrong width with only a
# warning, which would hide a top netlist built for another CAND_DEPTH
mismatches = [line for line in compiled.stderr.splitlines() if re.search(r"warning: Port .* expects", line)]
if mismatches:
    print("\n".join(mismatches[:8]))
    fail(f"{len(mismatches)} port width mismatches between the netlists")
compile_seconds = time.monotonic() - started

# ======================================================================
# Run
# ======================================================================
started = time.monotonic()
try:
    ran = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True,
                         timeout=args.timeout, cwd=out)
except subprocess.TimeoutExpired:
    fail(f"simulation ran past {args.timeout} s")
run_seconds = time.monotonic() - started
log = ran.stdout + ran.stderr
(out / "sim.log").write_text(log)

for line in log.splitlines():
    if line.startswith("XSIM"):
        print(line)
print(f"XSIM TIME compile {compile_seconds:.0f} s, run {run_seconds:.0f} s")

if ran.returncode != 0:
    fail(f"vvp exit {ran.returncode}, see {out / 'sim.log'}")
verdicts = [line for line in log.splitlines() if line.startswith(("XSIM PASS", "XSIM FAIL"))]
if len(verdicts) != 1:
    fail(f"no verdict from the bench, see {out / 'sim.log'}")
if not verdicts[0].startswith("XSIM PASS"):
    sys.exit(1)
