#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_shift.py                   Scan shift simulation of every chain
# ----------------------------------------------------------------------
import argparse
import os
import random
import re
import subprocess
import sys
import time

KIT_CELLS = "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
CELL_PREFIX = "sky130_fd_sc_hd__"
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "HI", "LO", "COUT", "SUM", "dout0", "dout1"}

LEVELS = {
    "partition": {"module": "trg_quadrant", "clocks": ["clk"], "resets": ["rst_n"]},
    "top": {"module": "kylite_trg", "clocks": ["clk", "pclk"], "resets": ["rst_n", "presetn"]},
}

# ======================================================================
# Netlist reader
# ======================================================================
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[^\s]")
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for token in TOKEN.findall(text):
        if token.startswith("\\") and SIMPLE_NAME.match(token[1:]):
            token = token[1:]
        tokens.append(token)
    return tokens


def constant_bits(token):
    width, value = token.split("'")
    base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        return ["const:x"] * int(width or 1)
    number = int(digits, base)
    width = int(width) if width else max(1, number.bit_length())
    return [f"const:{(number >> bit) & 1}" for bit in reversed(range(width))]


def bit_range(msb, lsb):
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise ValueError(f"netlist: expected '{expected}', found '{token}'")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def number_range(self):
        self.take("[")
        msb = int(self.take())
        lsb = msb
        if self.peek() == ":":
            self.take()
            lsb = int(self.take())
        self.take("]")
        return msb, lsb

    # Bits of an expression, most significant first
    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            msb, lsb = self.number_range()
            return [f"{token}[{bit}]" for bit in bit_range(msb, lsb)]
        if token in module.ranges:
            return [f"{token}[{bit}]" for bit in bit_range(*module.ranges[token])]
        return [token]

    def declaration(self, module, kind):
        span = None
        if self.peek() == "[":
            span = self.number_range()
        while True:
            name = self.take()
            if span:
                module.ranges[name] = span
            if kind != "wire":
                module.directions[name] = kind
            if self.take() == ";":
                return

    def instance(self, module, cell):
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, pins))

    def module(self):
        module = Module(self.take())
        self.take("(")
        while True:
            token = self.take()
            if token == ")":
                break
            if token != ",":
                module.ports.append(token)
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.aliases += zip(left, right)
            elif token in ("supply0", "supply1", "tri", "reg"):
                self.skip_statement()
            else:
                self.instance(module, token)


def read_netlist(path):
    with open(path) as source:
        parser = Parser(tokenize(source.read()))
    modules = {}
    while parser.peek() is not None:
        if parser.take() == "module":
            module = parser.module()
            modules[module.name] = module
    return modules


def port_bits(module, port):
    if port in module.ranges:
        return [f"{port}[{bit}]" for bit in bit_range(*module.ranges[port])]
    return [port]


# ======================================================================
# Chain trace
# ======================================================================
def cell_kind(instance, modules):
    if instance.cell in modules:
        return "partition"
    if not instance.cell.startswith(CELL_PREFIX):
        return "other"
    base = re.sub(r"_\d+$", "", instance.cell[len(CELL_PREFIX):])
    if base.startswith(("sdf", "sedf")):
        return "scan_flop"
    if base.startswith(("df", "edf")):
        return "flop"
    if base.startswith("dlx"):
        return "latch"
    pins = set(instance.pins)
    if pins == {"A", "X"}:
        return "buffer"
    if pins == {"A", "Y"}:
        return "inverter"
    return "other"


class Netlist:
    """Connectivity of one module, with its nets merged over assignments."""

    def __init__(self, module, modules):
        self.modules = modules
        self.parent = {}
        for left, right in module.aliases:
            self.parent[self.find(left)] = self.find(right)
        self.loads = {}
        self.kinds = {}
        for instance in module.instances:
            kind = cell_kind(instance, modules)
            self.kinds[instance.name] = kind
            child = modules.get(instance.cell)
            for pin, bits in instance.pins.items():
                names = port_bits(child, pin) if child else [pin]
                for name, bit in zip(names, bits):
                    output = child.directions.get(re.sub(r"\[\d+\]$", "", name)) == "output" if child \
                        else pin in OUTPUT_PINS
                    if not output:
                        self.loads.setdefault(self.find(bit), []).append((instance, name))
        self.outputs = {self.find(bit): bit for bit in port_bits(module, "scan_out")}

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def pin_net(self, instance, name):
        child = self.modules.get(instance.cell)
        if child:
            pin = re.sub(r"\[\d+\]$", "", name)
            bits = instance.pins.get(pin, [])
            names = port_bits(child, pin)
            return self.find(bits[names.index(name)]) if len(bits) == len(names) else None
        bits = instance.pins.get(name, [])
        return self.find(bits[0]) if bits else None

    # Scan successors of a net, found through buffers and inverters
    def successors(self, net):
        found = []
        queue = [(self.find(net), 0)]
        seen = set()
        while queue:
            net, inverted = queue.pop()
            if net in seen or net.startswith("const:"):
                continue
            seen.add(net)
            if net in self.outputs:
                found.append(("port", self.outputs[net], None, inverted))
            for instance, pin in self.loads.get(net, []):
                kind = self.kinds[instance.name]
                if kind == "scan_flop" and pin == "SCD":
                    found.append(("flop", instance, "Q", inverted))
                elif kind == "latch" and pin == "D":
                    found.append(("latch", instance, "Q", inverted))
                elif kind == "partition" and pin.startswith("scan_in["):
                    found.append(("partition", instance, pin, inverted))
                elif kind == "buffer" and pin == "A":
                    queue.append((self.pin_net(instance, "X"), inverted))
                elif kind == "inverter" and pin == "A":
                    queue.append((self.pin_net(instance, "Y"), 1 - inverted))
        return found


class Chain:
    def __init__(self, start):
        self.start = start
        self.end = None
        self.flops = []
        self.latches = []
        self.partitions = []
        self.length = 0
        self.inverted = 0
        self.error = None


# Follows a chain from an input port until it reaches an output port.
# partition_chains maps each partition scan input to its own chain.
def trace(netlist, start, partition_chains):
    chain = Chain(start)
    net = netlist.find(start)
    visited = set()
    while True:
        links = netlist.successors(net)
        if not links:
            chain.error = f"broken after {chain.length} flops: net {net} reaches no scan input"
            return chain
        if len(links) > 1:
            names = [link[1] if link[0] == "port" else link[1].name for link in links]
            chain.error = f"fork after {chain.length} flops: net {net} reaches {names}"
            return chain
        kind, item, pin, inverted = links[0]
        chain.inverted ^= inverted
        if kind == "port":
            chain.end = item
            return chain
        if item.name in visited and kind != "partition":
            chain.error = f"loop at {item.name}"
            return chain
        visited.add(item.name)
        if kind == "partition":
            inner = partition_chains.get(pin)
            if inner is None or inner.error:
                chain.error = f"{item.name} {pin} has no complete chain"
                return chain
            chain.partitions.append((item.name, pin))
            chain.length += inner.length
            chain.inverted ^= inner.inverted
            net = netlist.pin_net(item, inner.end)
        else:
            if kind == "flop":
                chain.flops.append(item.name)
                chain.length += 1
            else:
                chain.latches.append(item.name)
            net = netlist.pin_net(item, pin)
        if net is None:
            chain.error = f"{item.name} {pin} is not connected"
            return chain


def trace_level(modules, name):
    """Chains of a module, and its own faults of coverage."""
    module = modules[name]
    netlist = Netlist(module, modules)
    faults = []

    partition_chains = {}
    for child_name in {instance.cell for instance in module.instances if instance.cell in modules}:
        child_chains, child_faults = trace_level(modules, child_name)
        faults += [f"{child_name}: {fault}" for fault in child_faults]
        for chain in child_chains:
            partition_chains[chain.start] = chain

    starts = sorted(port_bits(module, "scan_in"), key=lambda bit: int(re.sub(r"\D", "", bit) or 0))
    chains = [trace(netlist, bit, partition_chains) for bit in starts]

    # Every scan flop and every partition chain exactly once
    scan_flops = {instance.name for instance in module.instances if netlist.kinds[instance.name] == "scan_flop"}
    plain_flops = [instance.name for instance in module.instances if netlist.kinds[instance.name] == "flop"]
    if plain_flops:
        faults.append(f"{len(plain_flops)} flops without scan, {plain_flops[:3]}")
    on_chain = [flop for chain in chains for flop in chain.flops]
    missing = scan_flops - set(on_chain)
    if len(on_chain) != len(set(on_chain)):
        faults.append("a scan flop is on two chains")
    if missing and all(not chain.error for chain in chains):
        faults.append(f"{len(missing)} scan flops on no chain, {sorted(missing)[:3]}")
    partitions = [instance.name for instance in module.instances if netlist.kinds[instance.name] == "partition"]
    used = [entry for chain in chains for entry in chain.partitions]
    for partition in partitions:
        for pin in partition_chains:
            if used.count((partition, pin)) != 1 and all(not chain.error for chain in chains):
                faults.append(f"{partition} {pin} is on {used.count((partition, pin))} chains")
    return chains, faults


# ======================================================================
# Testbench
# ======================================================================
def write_dut(path, module, level):
    setting = LEVELS[level]
    lines = [f"  {module.name} dut ("]
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        width = len(port_bits(module, port))
        if port in setting["clocks"]:
            value = "clock"
        elif port in setting["resets"] or port in ("scan_en", "test_mode"):
            value = "1'b1"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif direction == "input":
            value = f"{width}'d0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    lines.append(",\n".join(connections))
    lines.append("  );")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def run(command, log_path, cwd, commands=None):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, input=commands, text=True, stdout=log, stderr=subprocess.STDOUT,
                                    cwd=cwd)
        except FileNotFoundError:
            sys.exit(f"scan_shift: FAIL, no {command[0]} on the path")
    return result.returncode


# ======================================================================
# Result
# ======================================================================
# A match must hold over this many cycles after the flush, which leaves a
# chance of 2^-128 that a wrong delay matches random data
MIN_COMPARE = 128


def delay_of(source, sink):
    """Smallest delay at which sink repeats source exactly, or None."""
    cycles = len(sink)
    for delay in range(cycles - MIN_COMPARE + 1):
        if sink[delay:] == source[:cycles - delay]:
            return delay
    return None


def describe(sink, expected):
    start = expected
    if start is None:
        start = next((cycle for cycle, value in enumerate(sink) if value in "01"), None)
    if start is None:
        return "unknown in every cycle"
    tail = sink[start:]
    unknown = [cycle for cycle, value in enumerate(tail, start) if value not in "01"]
    if unknown:
        return f"{len(unknown)} unknown bits from cycle {start} on, the first at cycle {unknown[0]}"
    if tail and len(set(tail)) == 1:
        return f"constant {tail[0]} from cycle {start} on"
    return f"no scan_in pattern from cycle {start} on"


def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of a netlist.")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--netlist", help="netlist of the level")
    parser.add_argument("--odb", help="database of the level, written to a netlist first")
    parser.add_argument("--partition-netlist", help="netlist of trg_quadrant, for the top")
    parser.add_argument("--sram-model", help="SRAM model for the top, by default a stub with unknown outputs")
    parser.add_argument("--build", default="build/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--extra", type=int, default=256, help="cycles shifted beyond the longest chain")
    args = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    setting = LEVELS[args.level]
    build = os.path.abspath(os.path.join(args.build, args.level))
    os.makedirs(build, exist_ok=True)
    started = time.time()

    # Netlists
    netlist_path = args.netlist
    if args.odb:
        netlist_path = os.path.join(build, f"{setting['module']}.v")
        commands = f"read_db {os.path.abspath(args.odb)}\nwrite_verilog {netlist_path}\nexit\n"
        if os.path.exists(netlist_path):
            os.remove(netlist_path)
        status = run(["openroad", "-no_init", "-no_splash", "-threads", "1"],
                     os.path.join(build, "write_netlist.log"), build, commands)
        if status != 0 or not os.path.exists(netlist_path):
            sys.exit(f"scan_shift: FAIL, openroad wrote no netlist from {args.odb}")
    if not netlist_path:
        sys.exit("scan_shift: FAIL, give --netlist or --odb")
    sources = [netlist_path]
    if args.level == "top":
        if not args.partition_netlist:
            sys.exit("scan_shift: FAIL, the top needs --partition-netlist")
        sources.append(args.partition_netlist)
        sources.append(args.sram_model or os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                       "scan_shift_sram.v"))
    for path in sources:
        if not os.path.isfile(path):
            sys.exit(f"scan_shift: FAIL, no file {path}")

    modules = {}
    for path in sources[:2]:
        modules.update(read_netlist(path))
    if setting["module"] not in modules:
        sys.exit(f"scan_shift: FAIL, {netlist_path} has no module {setting['module']}")
    top = modules[setting["module"]]

    # Expected lengths from the scan connections of the netlist
    chains, faults = trace_level(modules, top.name)
    count = len(chains)
    for index, chain in enumerate(chains):
        if not chain.error and chain.end != f"scan_out[{index}]":
            chain.error = f"ends at {chain.end}"
        if not chain.error and chain.inverted:
            chain.error = "inverts the data"
    longest = max([chain.length for chain in chains if not chain.error] or [0])
    flops = sum(1 for instance in top.instances if cell_kind(instance, modules) == "scan_flop")
    cycles = max(longest, flops // max(count, 1)) + args.extra

    # Pattern, one random bit a chain and cycle
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in range(count)] for _ in range(cycles)]
    pattern_path = os.path.join(build, "pattern.hex")
    with open(pattern_path, "w") as out:
        for bits in pattern:
            out.write(f"{sum(bit << index for index, bit in enumerate(bits)):x}\n")

    # Compile and run
    write_dut(os.path.join(build, "scan_shift_dut.vh"), top, args.level)
    cells = os.path.join(pdk, KIT_CELLS)
    testbench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.v")
    compiled = os.path.join(build, "scan_shift.vvp")
    response_path = os.path.join(build, "response.txt")
    for stale in (compiled, response_path):
        if os.path.exists(stale):
            os.remove(stale)

    # UNIT_DELAY puts 1 ns on the kit's flops and latches and none on the
    # clock tree's buffers, so that no shift edge races through two flops
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1",
                       f"-DSCAN_CHAINS={count}", f"-DSCAN_CYCLES={cycles}", "-I", build,
                       "-s", "scan_shift_tb", "-o", compiled,
                       os.path.join(cells, "primitives.v"), os.path.join(cells, "sky130_fd_sc_hd.v"),
                       *[os.path.abspath(path) for path in sources], testbench]
    if run(compile_command, os.path.join(build, "compile.log"), build) != 0:
        sys.exit(f"scan_shift: FAIL, iverilog stopped, see {build}/compile.log")
    compile_seconds = time.time() - started
    if run(["vvp", "-n", compiled, f"+pattern={pattern_path}", f"+response={response_path}"],
           os.path.join(build, "simulate.log"), build) != 0:
        sys.exit(f"scan_shift: FAIL, vvp stopped, see {build}/simulate.log")
    with open(response_path) as source:
        response = [line.strip() for line in source if line.strip()]
    if len(response) != cycles or any(len(line) != count for line in response):
        sys.exit(f"scan_shift: FAIL, the simulation recorded {len(response)} of {cycles} cycles")
    seconds = time.time() - started

    # Each scan_out against its own scan_in
    inputs = ["".join(str(bits[index]) for bits in pattern) for index in range(count)]
    outputs = ["".join(line[count - 1 - index] for line in response) for index in range(count)]
    report = [f"scan shift {args.level} {netlist_path}",
              f"{flops} scan flops in {top.name}, {cycles} shift cycles, seed {args.seed}", "",
              f"{'chain':<6}{'expected':>9}{'measured':>9}{'known':>7}  {'result':<7}detail"]
    failures = list(faults)
    for index, chain in enumerate(chains):
        measured = delay_of(inputs[index], outputs[index])
        known = next((cycle for cycle, value in enumerate(outputs[index]) if value in "01"), None)
        expected = None if chain.error else chain.length
        if measured is None:
            shifted = describe(outputs[index], expected)
            for other in range(count):
                crossed = delay_of(inputs[other], outputs[index])
                if other != index and crossed is not None:
                    shifted = f"carries scan_in[{other}] after {crossed} cycles"
        else:
            shifted = f"shifts in {measured} cycles"
        if chain.error:
            detail = f"netlist: {chain.error}; simulation: {shifted}"
        elif measured != expected:
            detail = f"simulation: {shifted}, the netlist has {expected} flops"
        else:
            detail = " + ".join([f"{name} {pin}" for name, pin in chain.partitions] +
                                [f"{len(chain.flops)} flops"] + [f"latch {name}" for name in chain.latches])
        passed = not chain.error and measured == expected
        if not passed:
            failures.append(f"chain {index}: {detail}")
        report.append(f"{index:<6}{'-' if expected is None else expected:>9}{'-' if measured is None else measured:>9}"
                      f"{'-' if known is None else known:>7}  {'PASS' if passed else 'FAIL':<7}{detail}")
    report += [""] + [f"FAIL {fault}" for fault in faults]
    report.append(f"compile {compile_seconds:.0f} s, total {seconds:.0f} s")
    verdict = "PASS" if not failures else f"FAIL, {len(failures)} faults"
    report.append(f"scan_shift: {verdict}")

    text = "\n".join(report)
    print(text)
    with open(os.path.join(build, "report.txt"), "w") as out:
        out.write(text + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
