#!/usr/bin/env python3
# ------------------------------------------------------------------
# flat_timing.py                    Flat timing runs and budget report
# ------------------------------------------------------------------
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref"
CELL_LIB = PDK / "sky130_fd_sc_hd/lib"
SRAM_LIB = PDK / "sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"
CORNERS = {"slow": "ss_100C_1v60", "fast": "ff_n40C_1v95"}
MODES = ["func", "shift", "capture"]
INSTANCES = ["u_quad_nw", "u_quad_ne", "u_quad_sw", "u_quad_se"]

# Black boxes that carry no timing
PHYSICAL = re.compile(r"module sky130_fd_sc_hd__(tapvpwrvgnd|fill|decap|fakediode)\w* not found")


class Failure(Exception):
    pass


def env_or(name, default):
    return os.environ.get(name, default)


def arguments():
    parser = argparse.ArgumentParser(description="Flat timing of kylite_trg with trg_quadrant in all four placements")
    parser.add_argument("--top-netlist", default=env_or("FLAT_TOP_NETLIST", "build/signoff/kylite_trg/layout/final.v"))
    for corner, name in CORNERS.items():
        parser.add_argument(f"--top-spef-{corner}",
                            default=env_or(f"FLAT_TOP_SPEF_{corner.upper()}", f"build/signoff/kylite_trg/parasitics/{name}.spef"))
        parser.add_argument(f"--part-spef-{corner}",
                            default=env_or(f"FLAT_PART_SPEF_{corner.upper()}", f"build/signoff/trg_quadrant/parasitics/{name}.spef"))
    parser.add_argument("--part-netlist", default=env_or("FLAT_PART_NETLIST", "build/signoff/trg_quadrant/layout/final.v"))
    parser.add_argument("--top-odb", default=env_or("FLAT_TOP_ODB", ""),
                        help="development run: write the top netlist and placement estimates from this database")
    parser.add_argument("--top-views", default=env_or("FLAT_TOP_VIEWS", "build/kylite_trg/views"))
    parser.add_argument("--out", default=env_or("FLAT_OUT", "build/flat"))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--unannotated-limit", type=int, default=int(env_or("FLAT_UNANNOTATED_LIMIT", "0")))
    parser.add_argument("--jobs", type=int, default=2)
    return parser.parse_args()


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Failure(f"missing input {path}")
    return path.resolve()


# ==================================================================
# Development top from a database
# ==================================================================
def export_top(args, out):
    """Netlist and placement estimates of a top that has no routing yet."""
    folder = out / "top"
    folder.mkdir(parents=True, exist_ok=True)
    views = Path(args.top_views)
    libs = [CELL_LIB / "sky130_fd_sc_hd__ss_100C_1v60.lib",
            need(views / "sky130_sram_1kbyte_1rw1r_32x256_8.lib"),
            need(views / "trg_quadrant_slow.lib")]
    script = folder / "export.tcl"
    script.write_text("".join(f"read_liberty {lib}\n" for lib in libs) +
                      f"read_db {need(args.top_odb)}\n"
                      f"source {os.environ.get('FLOW_HOME', '/opt/orfs/flow')}/platforms/sky130hd/setRC.tcl\n"
                      f"write_verilog {folder}/kylite_trg.v\n"
                      f"estimate_parasitics -placement -spef_file {folder}/kylite_trg.spef\n")
    with open(folder / "export.log", "w") as log:
        result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(script)],
                                stdout=log, stderr=subprocess.STDOUT)
    if result.returncode or "Error" in (folder / "export.log").read_text():
        raise Failure(f"export of {args.top_odb} failed, see {folder}/export.log")
    args.top_netlist = str(folder / "kylite_trg.v")
    for corner in CORNERS:
        setattr(args, f"top_spef_{corner}", str(folder / "kylite_trg.spef"))


# ==================================================================
# Timer runs
# ==================================================================
def check_log(log, limit_name):
    text = log.read_text(errors="replace")
    problems = []
    diodes = 0
    for line in text.splitlines():
        if line.startswith("Error") or "error" in line and line.startswith("Tcl"):
            problems.append(line)
        elif line.startswith("Warning 198") and not PHYSICAL.search(line):
            problems.append(line)
        elif line.startswith("Warning 200") or line.startswith("Warning 201"):
            problems.append(line)
        elif re.match(r"Warning 16\d\d", line):
            if re.search(r"\bANTENNA_\d+(:DIODE)?\b", line):
                diodes += 1
            else:
                problems.append(line)
    if problems:
        shown = "\n  ".join(problems[:8])
        raise Failure(f"{limit_name}: {len(problems)} errors or link and parasitic warnings in {log}:\n  {shown}")
    return diodes


def read_facts(path):
    if not path.is_file():
        raise Failure(f"no results in {path}")
    facts = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        facts.setdefault(fields[0], []).append(fields[1:])
    if "finished" not in facts:
        raise Failure(f"run ended early, {path} is incomplete")
    return facts


def sta(env, log):
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(["sta", "-no_splash", "-exit", str(ROOT / "scripts/flat_timing.tcl")],
                                env=env, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode:
        raise Failure(f"sta stopped with status {result.returncode}, see {log}")
    return time.time() - start


def run_case(args, out, corner, mode):
    folder = out / f"{corner}_{mode}"
    folder.mkdir(parents=True, exist_ok=True)
    libs = [CELL_LIB / f"sky130_fd_sc_hd__{CORNERS[corner]}.lib", SRAM_LIB]
    base = dict(os.environ, FLAT_ROOT=str(ROOT), FLAT_LIBS=" ".join(str(need(lib)) for lib in libs),
                FLAT_PART_NETLIST=str(need(args.part_netlist)),
                FLAT_PART_SPEF=str(need(getattr(args, f"part_spef_{corner}"))))

    alone = dict(base, FLAT_ROLE="partition", FLAT_OUT=str(folder / "partition"),
                 FLAT_SDC=str(need(ROOT / f"constraints/trg_quadrant/{mode}.sdc")))
    seconds = sta(alone, folder / "partition.log")
    check_log(folder / "partition.log", "partition alone")
    part_facts = read_facts(folder / "partition/facts.tsv")
    reference = [row[1] for row in part_facts.get("reference", []) if row[0] == "clk"]
    if not reference:
        raise Failure(f"no reference register in {folder}/partition/facts.tsv")

    flat = dict(base, FLAT_ROLE="flat", FLAT_OUT=str(folder / "flat"),
                FLAT_SDC=str(need(ROOT / f"constraints/kylite_trg/{mode}.sdc")),
                FLAT_TOP_NETLIST=str(need(args.top_netlist)),
                FLAT_TOP_SPEF=str(need(getattr(args, f"top_spef_{corner}"))),
                FLAT_PART_REFERENCE=reference[0], FLAT_PART_PORTS=str(folder / "partition/ports.tsv"))
    seconds += sta(flat, folder / "flat.log")
    diodes = check_log(folder / "flat.log", "flat")
    facts = read_facts(folder / "flat/facts.tsv")
    unannotated = int(facts["unannotated"][0][0])
    if unannotated > args.unannotated_limit:
        raise Failure(f"{corner} {mode}: {unannotated} loaded nets without parasitics "
                      f"(limit {args.unannotated_limit}): {facts['unannotated'][0][1]}")
    return write_report(args, folder, corner, mode, facts, diodes, seconds)


# ==================================================================
# Budget table
# ==================================================================
def budgets(sdc):
    found = {}
    pattern = re.compile(r"^set_(input|output)_delay\s+(-?[\d.]+)\s+(.*)\[get_ports \{([^}]+)\}\]\s*$")
    for line in sdc.read_text().splitlines():
        match = pattern.match(line)
        if not match:
            continue
        direction, value, options, port = match.groups()
        sides = [side for side in ("max", "min") if f"-{side}" in options.split()] or ["max", "min"]
        for side in sides:
            found.setdefault(port, {})[side] = float(value)
    if not found:
        raise Failure(f"no port delays read from {sdc}")
    return found


def table(path):
    lines = path.read_text().splitlines()
    if len(lines) < 2:
        raise Failure(f"empty port table {path}")
    header = lines[0].split("\t")
    rows = [dict(zip(header, line.split("\t"))) for line in lines[1:]]
    if any(len(row) != len(header) for row in rows):
        raise Failure(f"malformed port table {path}")
    return rows


def number(text):
    return None if text in ("NA", "", None) else float(text)


def stem(port):
    return re.sub(r"\[\d+\]$", "", port)


def outside_delays(row, alone, budget):
    """The port delays that flat timing leaves the partition, in the SDC's own terms."""
    late, early = number(row["ref_late"]), number(row["ref_early"])
    alone_late, alone_early = number(alone["ref_late"]), number(alone["ref_early"])
    if row["direction"] == "input":
        pairs = (("arrival_max", late, alone_late, 1), ("arrival_min", early, alone_early, 1))
    else:
        pairs = (("required_max", late, alone_late, -1), ("required_min", early, alone_early, -1))
    result = []
    for (key, reference, alone_reference, sign), side in zip(pairs, ("max", "min")):
        flat, model = number(row[key]), number(alone[key])
        if None in (flat, model, reference, alone_reference) or side not in budget:
            result.append(None)
        else:
            result.append(budget[side] + sign * ((flat - reference) - (model - alone_reference)))
    return result


def span(values, digits=2):
    values = [value for value in values if value is not None]
    if not values:
        return "-"
    low, high = min(values), max(values)
    return f"{low:.{digits}f}" if abs(high - low) < 0.005 else f"{low:.{digits}f}..{high:.{digits}f}"


def write_report(args, folder, corner, mode, facts, diodes, seconds):
    sdc_budgets = budgets(folder / "partition/constraints.sdc")
    alone = {row["leaf"]: row for row in table(folder / "partition/ports.tsv")}
    groups = {}
    for row in table(folder / "flat/ports.tsv"):
        instance, leaf = row["instance"], row["leaf"].split("/", 1)[1]
        if leaf not in alone:
            raise Failure(f"{row['leaf']} has no counterpart in the partition run")
        budget = sdc_budgets.get(row["port"], {})
        delay_max, delay_min = outside_delays(row, alone[leaf], budget)
        group = groups.setdefault(stem(row["port"]), {"direction": row["direction"], "budget": [], "by": {}})
        if budget:
            group["budget"].append((budget.get("max"), budget.get("min")))
        entry = group["by"].setdefault(instance, {"max": [], "min": [], "top": [], "part": [], "skew": []})
        entry["max"].append(delay_max)
        entry["min"].append(delay_min)
    for row in table(folder / "flat/clocks.tsv"):
        entry = groups.get(row["group"], {}).get("by", {}).get(row["instance"])
        if entry is None:
            continue
        launch, capture = number(row["launch_clock"]), number(row["capture_clock"])
        top, part = (launch, capture) if row["direction"] == "input" else (capture, launch)
        entry["top"].append(top)
        entry["part"].append(part)
        entry["skew"].append(None if None in (launch, capture) else capture - launch)

    over = []
    budget_lines = []
    clock_lines = []
    worst_margin = None
    worst_skew = 0.0
    for name in sorted(groups, key=lambda item: (groups[item]["direction"], item)):
        group = groups[name]
        if not group["budget"]:
            continue
        budget_max = max(value for value, _ in group["budget"] if value is not None)
        budget_min = min(value for _, value in group["budget"] if value is not None)
        cells = []
        flags = []
        for instance in INSTANCES:
            entry = group["by"].get(instance)
            if not entry:
                cells.append(f"{'-':>13}")
                continue
            highs = [value for value in entry["max"] if value is not None]
            lows = [value for value in entry["min"] if value is not None]
            high = max(highs) if highs else None
            low = min(lows) if lows else None
            text = f"{high:6.2f}" if high is not None else f"{'-':>6}"
            text += f" {low:6.2f}" if low is not None else f" {'-':>6}"
            cells.append(text)
            for margin in ([budget_max - high] if high is not None else []) + ([low - budget_min] if low is not None else []):
                worst_margin = margin if worst_margin is None else min(worst_margin, margin)
            if high is not None and high > budget_max + 0.0005:
                flags.append(f"{instance[-2:].upper()} setup")
            if low is not None and low < budget_min - 0.0005:
                flags.append(f"{instance[-2:].upper()} hold")
            skews = [value for value in entry["skew"] if value is not None]
            if skews:
                worst_skew = max(worst_skew, max(abs(value) for value in skews))
            clock_lines.append(f"{name:<16} {group['direction']:<6} {instance:<10} {span(entry['top']):>13} "
                               f"{span(entry['part']):>13} {span(entry['skew']):>13}")
        flag = "OVER " + ", ".join(flags) if flags else ""
        if flags:
            over.append(f"{name} ({', '.join(flags)})")
        budget_lines.append(f"{name:<16} {group['direction']:<6} {budget_max:6.2f} {budget_min:6.2f}  "
                            + "  ".join(cells) + f"  {flag}")

    setup, hold = float(facts["worst_max"][0][0]), float(facts["worst_min"][0][0])
    tns_setup, tns_hold = float(facts["tns_max"][0][0]), float(facts["tns_min"][0][0])
    reference = facts.get("reference", [["", ""]])
    lines = [
        f"Flat timing of kylite_trg with trg_quadrant in four placements",
        f"Corner {corner} ({CORNERS[corner]}), mode {mode}, {seconds:.0f} s",
        "",
        f"Top netlist         {args.top_netlist}",
        f"Top parasitics      {getattr(args, f'top_spef_{corner}')}",
        f"Partition netlist   {args.part_netlist}",
        f"Partition SPEF      {getattr(args, f'part_spef_{corner}')}",
        f"SRAM Liberty        {SRAM_LIB.name} (typical only, timing across its pins is an estimate)",
        "",
        "Slack, ns              setup      hold",
        f"worst               {setup:8.3f}  {hold:8.3f}",
        f"total negative      {tns_setup:8.3f}  {tns_hold:8.3f}",
        "",
        f"Loaded nets without parasitics: {facts['unannotated'][0][0]} (limit {args.unannotated_limit})",
        f"Antenna diode pins in the SPEF and not in the netlist: {diodes}",
        f"Top reference registers: " + ", ".join(f"{row[0]} {row[1]}" for row in reference),
        "",
        "Port budgets",
        "The partition's port delays as flat timing finds them, in the partition SDC's own terms: the",
        "delay outside the pin, from the clock at the partition's reference register, that would give",
        "the arrival (input) or required time (output) seen at the leaf pins beside the port. Each",
        "instance column gives the worst bit, setup then hold. A setup figure above the budget, or a",
        "hold figure below it, is over budget.",
        "",
        f"{'port':<16} {'dir':<6} {'budget':>6} {'':>6}  " + "  ".join(f"{name:>13}" for name in INSTANCES),
        f"{'':<16} {'':<6} {'max':>6} {'min':>6}  " + "  ".join(f"{'max':>6} {'min':>6}" for _ in INSTANCES),
        *budget_lines,
        "",
        "Clock at the port registers",
        "Mean clock arrival, ns, at the register on the top's side and on the partition's side of",
        "the worst setup path through each port, and capture minus launch.",
        "",
        f"{'port':<16} {'dir':<6} {'instance':<10} {'top':>13} {'partition':>13} {'skew':>13}",
        *clock_lines,
        "",
        f"Ports over budget: {len(over)}" + (": " + "; ".join(over) if over else ""),
        "",
        "Clock arrival by sink group",
        "Mean of early and late arrival, ns, at the register and SRAM clock pins of each group.",
        "",
        f"{'group':<16} {'sinks':>6} {'min':>8} {'mean':>8} {'max':>8} {'spread':>8}",
        *sink_group_lines(folder / "flat/sink_groups.tsv"),
        "",
    ]
    (folder / "report.txt").write_text("\n".join(lines))
    return {"corner": corner, "mode": mode, "setup": setup, "hold": hold, "tns_setup": tns_setup,
            "tns_hold": tns_hold, "over": len(over), "margin": worst_margin, "skew": worst_skew, "seconds": seconds}


def sink_group_lines(path):
    arrivals = {}
    for row in table(path):
        value = number(row["arrival"])
        if value is not None:
            arrivals.setdefault(row["group"], []).append(value)
    if not arrivals:
        raise Failure(f"no clock sinks in {path}")
    lines = []
    for group in sorted(arrivals):
        values = arrivals[group]
        lines.append(f"{group:<16} {len(values):6d} {min(values):8.3f} {sum(values) / len(values):8.3f} "
                     f"{max(values):8.3f} {max(values) - min(values):8.3f}")
    return lines


# ==================================================================
# Main
# ==================================================================
def main():
    args = arguments()
    os.chdir(ROOT)
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    try:
        if args.top_odb:
            export_top(args, out)
        cases = [(corner, mode) for corner in args.corners for mode in args.modes]
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = [pool.submit(run_case, args, out, corner, mode) for corner, mode in cases]
            results = [future.result() for future in futures]
    except Failure as failure:
        print(f"flat_timing: FAIL {failure}", file=sys.stderr)
        return 1

    lines = [f"{'corner':<6} {'mode':<8} {'setup':>8} {'TNS':>9} {'hold':>8} {'TNS':>9} {'over':>5} "
             f"{'margin':>7} {'skew':>6} {'time':>5}"]
    failed = False
    for result in results:
        margin = "-" if result["margin"] is None else f"{result['margin']:.2f}"
        lines.append(f"{result['corner']:<6} {result['mode']:<8} {result['setup']:8.3f} {result['tns_setup']:9.3f} "
                     f"{result['hold']:8.3f} {result['tns_hold']:9.3f} {result['over']:5d} {margin:>7} "
                     f"{result['skew']:6.2f} {result['seconds']:5.0f}")
        failed |= result["setup"] < 0 or result["hold"] < 0 or result["over"] > 0
    lines.append("")
    lines.append("FLAT TIMING " + ("FAIL" if failed else "PASS"))
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 2 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
