#!/usr/bin/env python3
# ----------------------------------------------------------------------
# mutant_equivalence.py           Formal check of partition mutants
# ----------------------------------------------------------------------
import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

root = Path(__file__).resolve().parent.parent
cases = root / "tests/cases/mutants"

parser = argparse.ArgumentParser()
parser.add_argument("names", nargs="*", help="rows of the mutant table to run, default all")
parser.add_argument("--list", default=str(cases / "mutants.txt"), help="mutant table")
parser.add_argument("--out", default="build/mutant_equivalence", help="work folder")
parser.add_argument("--timeout", type=int, default=3600, help="seconds for each proof")
parser.add_argument("--search", type=int, default=20, help="cycles searched for a difference first")
parser.add_argument("--jobs", type=int, default=1, choices=(1, 2, 3), help="proofs run at once")
args = parser.parse_args()

gold_files = [
    "rtl/common/trg_pkg.sv",
    "rtl/common/trg_clock_gate.sv",
    "rtl/top/trg_ingress.sv",
    "rtl/quadrant/trg_line_buffer.sv",
    "rtl/quadrant/trg_patch_queue.sv",
    "rtl/quadrant/trg_patch_lane.sv",
    "rtl/quadrant/trg_state_buffer.sv",
    "rtl/quadrant/trg_cand_sorter.sv",
    "rtl/quadrant/trg_word_pipe.sv",
    "rtl/quadrant/trg_quadrant.sv",
]
quadrant_files = [name for name in gold_files if name.startswith("rtl/quadrant/")]
world = "quadrant_world"
gate_cell = "sky130_fd_sc_hd__sdlclkp_4"


def fail(message):
    print(f"MUTANT EQUIVALENCE FAIL {message}")
    sys.exit(1)


def run(command, log, cwd=root, timeout=None):
    with open(log, "w") as handle:
        handle.write(" ".join(str(part) for part in command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


# ======================================================================
# Mutant table
# ======================================================================
# name  claim  steps  free. Every mutant is first searched for a
# difference at the world's outputs over --search cycles, which a mutant
# that differs must show. An equivalent mutant must then pass a k-induction
# of at most the given steps. An unproven mutant must do neither, so that
# a proof or a difference found later changes its row. free lists the
# partition's signals, as dotted suffixes with * allowed, that the mutant
# may change.
claims = ("equivalent", "differs", "unproven")
rows = []
for number, line in enumerate(Path(args.list).read_text().splitlines(), 1):
    fields = line.split("#", 1)[0].split()
    if not fields:
        continue
    if len(fields) != 4 or fields[1] not in claims or not fields[2].isdigit():
        fail(f"{args.list} line {number}: '{line}'")
    free = [] if fields[3] == "-" else fields[3].split(",")
    rows.append({"name": fields[0], "claim": fields[1], "steps": int(fields[2]), "free": free})

if args.names:
    unknown = set(args.names) - {row["name"] for row in rows}
    if unknown:
        fail(f"no row for {', '.join(sorted(unknown))}")
    rows = [row for row in rows if row["name"] in args.names]
if not rows:
    fail("no mutant to check")


# ======================================================================
# Clock gates as enables
# ======================================================================
# Every gate latches enable or test_mode while clk is low, so a flop on its
# output loads at a clk edge exactly when that OR was high before the
# edge. Each such flop is moved onto clk with the OR as its enable, which
# leaves one clock for the proof.
def binary_cell(kind, a, b, y):
    return {
        "hide_name": 1, "type": kind, "attributes": {},
        "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1",
                       "Y_WIDTH": "1"},
        "port_directions": {"A": "input", "B": "input", "Y": "output"},
        "connections": {"A": a, "B": b, "Y": y},
    }


def ungate(module):
    cells = module["cells"]
    next_bit = 1 + max(bit for net in module["netnames"].values()
                       for bit in net["bits"] if isinstance(bit, int))
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] != gate_cell:
            continue
        pins = cell["connections"]
        cells[name] = binary_cell("$or", pins["GATE"], pins["SCE"], [next_bit])
        gates[pins["GCLK"][0]] = (pins["CLK"][0], next_bit)
        next_bit += 1

    moved = 0
    for name, cell in list(cells.items()):
        pins = cell["connections"]
        clock = pins.get("CLK")
        if not clock or clock[0] not in gates:
            continue
        if cell["type"] not in ("$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe"):
            fail(f"gated cell {name} of type {cell['type']}")
        source, enable = gates[clock[0]]
        pins["CLK"] = [source]
        if "EN" not in pins:
            cell["type"] += "e"
            cell["parameters"]["EN_POLARITY"] = "1"
            cell["port_directions"]["EN"] = "input"
            pins["EN"] = [enable]
        else:
            if int(cell["parameters"]["EN_POLARITY"], 2) != 1:
                fail(f"low enable on gated cell {name}")
            cells[f"$ungate_and_{next_bit}"] = binary_cell("$and", pins["EN"], [enable], [next_bit])
            pins["EN"] = [next_bit]
            next_bit += 1
        moved += 1

    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if pin != "CLK" and cell["port_directions"].get(pin) == "input" and \
                    any(bit in gates for bit in bits):
                fail(f"gated clock used as data at {name}.{pin}")
    return len(gates), moved


# ======================================================================
# One mutant
# ======================================================================
def elaborate(work, mutant_files):
    (work / "cells.v").write_text(
        f"(* blackbox *)\nmodule {gate_cell} (input CLK, input GATE, input SCE, output GCLK);\n"
        "endmodule\n")
    sources = " ".join([str(root / source) for source in gold_files] +
                       [str(path) for path in mutant_files] + [str(cases / f"{world}.sv")])
    steps = []
    for mutant, name in ((0, "gold"), (1, "gate")):
        steps += [
            f"read_verilog -lib {work / 'cells.v'}",
            f"read_slang --top {world} -G MUTANT={mutant} --ignore-assertions --ignore-timing "
            f"--single-unit {sources}",
            f"hierarchy -top {world}",
            "proc",
            "flatten",
            "memory_map",
            "opt_clean",
            f"rename {world} {name}",
        ]
        if name == "gold":
            steps.append("design -stash gold")
    steps += ["design -copy-from gold gold", f"write_json {work / 'read.json'}"]
    (work / "read.ys").write_text("\n".join(steps) + "\n")
    return run(["yosys", "-q", "-s", str(work / "read.ys")], work / "read.log") == 0


def first_difference(vcd):
    # Signals of both designs that differ first in a counterexample
    names, values, time_now = {}, {}, None
    for line in vcd.read_text().splitlines():
        line = line.strip()
        if line.startswith("$var"):
            parts = line.split()
            names[parts[3]] = parts[4].lstrip("\\")
        elif line.startswith("#"):
            time_now = int(line[1:])
        elif time_now is not None and line:
            if line[0] == "b":
                value, code = line[1:].split()
            else:
                value, code = line[0], line[1:]
            values.setdefault(names[code], []).append((time_now, value))
    found = []
    for name, gold in values.items():
        if not name.endswith("_gold") or name[:-5] + "_gate" not in values:
            continue
        gate = dict(values[name[:-5] + "_gate"])
        for moment, value in gold:
            if gate.get(moment, value) != value:
                found.append((moment, name[:-5]))
                break
    found.sort()
    return [f"{name} in cycle {moment}" for moment, name in found[:6]]


def check(row):
    name = row["name"]
    work = (root / args.out / name).resolve()
    shutil.rmtree(work, ignore_errors=True)
    (work / "mutant").mkdir(parents=True)
    patch = cases / f"{name}.patch"
    if not patch.is_file():
        return "error", f"no patch {patch.relative_to(root)}"

    # Patched copy with its modules renamed
    for source in quadrant_files:
        target = work / "mutant" / source
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(root / source, target)
    status = run(["patch", "-p1", "--no-backup-if-mismatch", "-i", str(patch)], work / "patch.log",
                 cwd=work / "mutant")
    if status != 0:
        return "error", f"patch does not apply, see {work / 'patch.log'}"
    mutant_files = [work / "mutant" / source for source in quadrant_files]
    modules = set()
    for path in mutant_files:
        modules |= set(re.findall(r"^module\s+(\w+)", path.read_text(), re.M))
    pattern = re.compile(r"\b(" + "|".join(sorted(modules)) + r")\b")
    changed = 0
    for source, path in zip(quadrant_files, mutant_files):
        renamed = pattern.sub(r"mutant_\1", path.read_text())
        changed += renamed != pattern.sub(r"mutant_\1", (root / source).read_text())
        path.write_text(renamed)
    if changed == 0:
        return "error", "patch changes nothing"

    if not elaborate(work, mutant_files):
        return "error", f"elaboration failed, see {work / 'read.log'}"
    netlist = json.loads((work / "read.json").read_text())
    for top in ("gold", "gate"):
        gate_count, moved = ungate(netlist["modules"][top])
        if gate_count == 0 or moved == 0:
            return "error", f"no clock gate found in {top}"
    del netlist["modules"][gate_cell]

    (work / "ungated.json").write_text(json.dumps(netlist))

    # Invariants that the world states as lemma_* must hold in both designs.
    # They strengthen the induction, and the search leaves them out.
    lemmas = 0
    for top in ("gold", "gate"):
        module = netlist["modules"][top]
        for wire, net in list(module["netnames"].items()):
            if not wire.startswith("lemma_"):
                continue
            for index, bit in enumerate(net["bits"]):
                module["cells"][f"$lemma_{wire}_{index}"] = {
                    "hide_name": 1, "type": "$assert", "attributes": {"keep": "1"}, "parameters": {},
                    "port_directions": {"A": "input", "EN": "input"},
                    "connections": {"A": [bit], "EN": ["1"]},
                }
                lemmas += 1
    if lemmas == 0:
        return "error", "the world states no invariant"
    (work / "lemmas.json").write_text(json.dumps(netlist))

    # Signals left free, by the partition's own names
    wires = set(netlist["modules"]["gold"]["netnames"]) & set(netlist["modules"]["gate"]["netnames"])
    free = set()
    for suffix in row["free"]:
        expression = re.compile(r"(^|\.)" + re.escape(suffix).replace(r"\*", ".*") + r"(\[\d+\])*$")
        matched = {wire for wire in wires if expression.search(wire)}
        if not matched:
            return "error", f"free signal {suffix} matches nothing"
        free |= matched
    ports = free & set(netlist["modules"]["gold"]["ports"])
    if ports:
        return "error", f"free signals include outputs of the world: {', '.join(sorted(ports))}"
    (work / "free.txt").write_text("".join(f"{wire}\n" for wire in sorted(free)))

    # Search for a difference at the outputs alone
    search = [
        f"read_json {work / 'ungated.json'}",
        "async2sync",
        "opt_clean",
        "cd gold",
        "rename -hide w:* x:* %d",
        "cd gate",
        "rename -hide w:* x:* %d",
        "cd",
        "equiv_make -make_assert gold gate equiv",
        "hierarchy -top equiv",
        "opt_clean",
        f"sat -tempinduct -tempinduct-baseonly -prove-asserts -set-init-zero -maxsteps {args.search} "
        f"-dump_vcd {work / 'difference.vcd'} equiv",
    ]
    (work / "search.ys").write_text("\n".join(search) + "\n")
    start = time.time()
    status = run(["yosys", "-s", str(work / "search.ys")], work / "search.log", timeout=args.timeout)
    text = (work / "search.log").read_text()
    if status is None:
        return "error", f"search not finished in {args.timeout} s"
    if "model found for base case: FAIL!" in text:
        cycle = re.findall(r"\[base case (\d+)\]", text)[-1]
        return "differs", f"outputs differ in cycle {cycle}, {time.time() - start:.0f} s"
    if status != 0:
        return "error", f"search failed, see {work / 'search.log'}"
    if row["claim"] == "differs":
        return "undecided", f"no difference within {args.search} cycles"

    # Induction whose invariant is that every other signal of the same name
    # is equal in both designs
    steps = [
        f"read_json {work / 'lemmas.json'}",
        "async2sync",
        "opt_clean",
        f"equiv_make -make_assert -blacklist {work / 'free.txt'} gold gate equiv",
        "hierarchy -top equiv",
        "opt_clean",
        "stat",
        f"sat -tempinduct -prove-asserts -set-init-zero -maxsteps {row['steps']} "
        f"-dump_vcd {work / 'counterexample.vcd'} equiv",
    ]
    (work / "proof.ys").write_text("\n".join(steps) + "\n")
    start = time.time()
    status = run(["yosys", "-s", str(work / "proof.ys")], work / "proof.log", timeout=args.timeout)
    seconds = time.time() - start
    text = (work / "proof.log").read_text()
    if status is None:
        return "undecided", f"no result in {seconds:.0f} s"
    if "Induction step proven: SUCCESS!" in text:
        return "equivalent", f"induction of {row['steps']} steps or fewer, {len(free)} free signals, " \
            f"{seconds:.0f} s"
    if "model found for base case: FAIL!" in text:
        # Names of the first signals apart, from the same search
        cycle = re.findall(r"\[base case (\d+)\]", text)[-1]
        (work / "trace.ys").write_text("\n".join(steps[:-1] + [
            f"sat -tempinduct -tempinduct-baseonly -prove-asserts -set-init-zero -maxsteps {cycle} "
            f"-show-public -dump_vcd {work / 'counterexample.vcd'} equiv"]) + "\n")
        run(["yosys", "-s", str(work / "trace.ys")], work / "trace.log", timeout=args.timeout)
        failing = first_difference(work / "counterexample.vcd") \
            if (work / "counterexample.vcd").is_file() else []
        return "undecided", f"invariant broken in cycle {cycle}: {', '.join(failing) or 'no trace'}, " \
            f"{seconds:.0f} s"
    if "Reached maximum number of time steps" in text:
        return "undecided", f"induction not closed within {row['steps']} steps, {seconds:.0f} s"
    return "error", f"no verdict in {work / 'proof.log'}"


# ======================================================================
# Verdict
# ======================================================================
verdicts = {"equivalent": "equivalent", "differs": "differs", "undecided": "unproven"}
with ThreadPoolExecutor(max_workers=args.jobs) as pool:
    results = list(pool.map(check, rows))

failures = 0
for row, (verdict, detail) in zip(rows, results):
    good = verdicts.get(verdict) == row["claim"]
    failures += not good
    print(f"{'ok  ' if good else 'FAIL'} {row['name']:28s} claimed {row['claim']:10s} {verdict}: {detail}")

if failures:
    fail(f"{failures} of {len(rows)} mutants not as claimed")
counts = ", ".join(f"{sum(row['claim'] == claim for row in rows)} {claim}" for claim in claims)
print(f"MUTANT EQUIVALENCE PASS {len(rows)} mutants as claimed: {counts}")
