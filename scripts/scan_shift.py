#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : shift simulation through every scan chain
# ============================================================================

import argparse
import fnmatch
import random
import re
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", nargs="+", required=True)
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--model", nargs="*", default=[])
parser.add_argument("--gate-model", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--chains", type=int, default=8)
parser.add_argument("--clocks", nargs="+", default=["core_clk", "apb_pclk"])
parser.add_argument("--held-high", nargs="*", default=["scan_en", "test_mode", "rst_n", "core_rst_n", "apb_presetn"])
parser.add_argument("--unchained", nargs="*", default=[])
parser.add_argument("--max-spread", type=int, default=-1)
parser.add_argument("--flush", type=int, default=128)
parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
parser.add_argument("--timeout", type=int, default=3600)
args = parser.parse_args()

work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)
failures = 0


def verdict(name, passed, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
    if not passed:
        failures += 1


def finish():
    print(f"scan: {'FAIL' if failures else 'PASS'} ({failures} failures)")
    sys.exit(1 if failures else 0)


for path in args.netlist + args.liberty + args.model + [args.gate_model]:
    if not Path(path).is_file():
        verdict("inputs", False, f"{path} is missing")
if failures:
    finish()

# ----------------------------------------------------------------------------
# Cell models from the kit's Liberty
# ----------------------------------------------------------------------------

# Yosys builds a model from every cell's function, ff and latch groups. The
# clock gates are described by a state table, which it skips, so each one
# used is the project's ICGx1 model under its own name.
cell_models = work / "cells.v"
result = subprocess.run(
    ["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {' '.join(args.liberty)}; write_verilog -noattr {cell_models}"],
    capture_output=True, text=True)
if result.returncode != 0 or not cell_models.is_file():
    verdict("cell models", False, f"yosys read_liberty failed: {result.stderr.strip()[-300:]}")
    finish()

# ----------------------------------------------------------------------------
# Structural netlist reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+) | (?P<line>//[^\n]*) | (?P<block>/\*.*?\*/) | (?P<attr>\(\*.*?\*\)) |
    (?P<escaped>\\\S+) | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+) |
    (?P<name>[A-Za-z_][A-Za-z0-9_$]*) | (?P<punct>[()\[\]{},;.:=#@*~&|^!?+\-<>/%'"`$])
    """, re.S | re.X)


def tokens(text):
    out = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "line", "block", "attr"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        out.append(value)
    return out


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def parse_range(items, position):
    if position < len(items) and items[position] == "[":
        close = items.index("]", position)
        msb, lsb = int(items[position + 1]), int(items[position + 3])
        return (msb, lsb), close + 1
    return None, position


def parse_constant(text):
    if "'" not in text:
        value = int(text)
        return ["1'b1" if value >> index & 1 else "1'b0" for index in range(31, -1, -1)]
    width, rest = text.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    width = int(width) if width else 32
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        value = int(digits)
        return ["1'b1" if value >> index & 1 else "1'b0" for index in range(width - 1, -1, -1)]
    bits = []
    for digit in digits:
        if digit in "xz":
            bits.extend([f"1'b{digit}"] * per_digit)
        else:
            bits.extend("1'b1" if int(digit, 16) >> index & 1 else "1'b0" for index in range(per_digit - 1, -1, -1))
    bits = bits[-width:]
    return ["1'b0"] * (width - len(bits)) + bits


def expression(module, items, position):
    item = items[position]
    if item == "{":
        bits = []
        position += 1
        if items[position + 1] == "{":
            count = int(items[position])
            inner, position = expression(module, items, position + 1)
            position += 1
            return inner * count, position
        while True:
            part, position = expression(module, items, position)
            bits.extend(part)
            if items[position] == ",":
                position += 1
                continue
            return bits, position + 1
    if item[0].isdigit() or item[0] == "'":
        return parse_constant(item), position + 1
    if position + 1 < len(items) and items[position + 1] == "[":
        close = items.index("]", position + 1)
        inside = items[position + 2:close]
        if len(inside) == 1:
            return [f"{item}[{int(inside[0])}]"], close + 1
        msb, lsb = int(inside[0]), int(inside[2])
        step = -1 if msb >= lsb else 1
        return [f"{item}[{index}]" for index in range(msb, lsb + step, step)], close + 1
    return module.bits(item), position + 1


def parse(text, modules, ports_only):
    items = tokens(text)
    position = 0
    while position < len(items):
        if items[position] != "module":
            position += 1
            continue
        module = Module(items[position + 1])
        position += 2
        if items[position] == "#":
            depth = 0
            while True:
                depth += items[position] == "("
                depth -= items[position] == ")"
                position += 1
                if depth == 0 and items[position - 1] == ")":
                    break
        # Header, plain or ANSI
        statement = []
        if items[position] == "(":
            position += 1
            direction = None
            width = None
            while items[position] != ")":
                item = items[position]
                if item in ("input", "output", "inout"):
                    direction, width = item, None
                elif item in ("wire", "logic", "reg", "signed"):
                    pass
                elif item == "[":
                    width, position = parse_range(items, position)
                    continue
                elif item != ",":
                    module.ports.append(item)
                    if direction:
                        module.direction[item] = direction
                        if width:
                            module.ranges[item] = width
                position += 1
            position += 1
        position += 1
        # Body
        while items[position] != "endmodule":
            start = position
            while items[position] != ";" and items[position] != "endmodule":
                position += 1
            statement = items[start:position]
            if items[position] == ";":
                position += 1
            if not statement:
                continue
            keyword = statement[0]
            if keyword in ("input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1"):
                index = 1
                while index < len(statement) and statement[index] in ("wire", "reg", "logic", "signed"):
                    index += 1
                width, index = parse_range(statement, index)
                for name in statement[index:]:
                    if name == ",":
                        continue
                    if name == "=":
                        break
                    if width:
                        module.ranges[name] = width
                    if keyword in ("input", "output", "inout"):
                        module.direction[name] = keyword
            elif ports_only:
                continue
            elif keyword == "assign":
                equal = statement.index("=")
                left, _ = expression(module, statement, 1)
                right, _ = expression(module, statement, equal + 1)
                module.assigns.extend(zip(left, right))
            elif len(statement) > 2 and statement[1] != "=" and re.match(r"[A-Za-z_]", keyword):
                index = 1
                if statement[index] == "#":
                    depth = 0
                    while True:
                        depth += statement[index] == "("
                        depth -= statement[index] == ")"
                        index += 1
                        if depth == 0 and statement[index - 1] == ")":
                            break
                name = statement[index]
                index += 2
                pins = {}
                while index < len(statement) and statement[index] == ".":
                    pin = statement[index + 1]
                    if statement[index + 3] == ")":
                        pins[pin] = []
                        index += 4
                    else:
                        bits, index = expression(module, statement, index + 3)
                        pins[pin] = bits
                        index += 1
                    if index < len(statement) and statement[index] == ",":
                        index += 1
                module.instances.append((keyword, name, pins))
        modules[module.name] = module
        position += 1


designs = {}
for path in args.netlist:
    parse(Path(path).read_text(), designs, ports_only=False)
models = {}
for path in [str(cell_models)] + args.model + [args.gate_model]:
    parse(Path(path).read_text(), models, ports_only=True)

if args.top not in designs:
    verdict("netlist", False, f"module {args.top} is not in {' '.join(args.netlist)}")
    finish()

# ----------------------------------------------------------------------------
# Missing models
# ----------------------------------------------------------------------------

used = set()
for module in designs.values():
    used.update(cell for cell, _, _ in module.instances if cell not in designs)
gate_template = Path(args.gate_model).read_text()
gate_modules = {}
parse(gate_template, gate_modules, ports_only=True)
gate_name = next(iter(gate_modules))
extra = []
for cell in sorted(used - set(models)):
    if cell.startswith("ICG"):
        extra.append(gate_template.replace(gate_name, cell))
        models[cell] = models[gate_name]
    elif all(not pins for module in designs.values() for kind, _, pins in module.instances if kind == cell):
        extra.append(f"module {cell};\nendmodule\n")
        models[cell] = Module(cell)
    else:
        verdict("models", False, f"no simulation model for {cell}")
if failures:
    finish()
(work / "cells_extra.v").write_text("\n".join(extra))

# ----------------------------------------------------------------------------
# Flat connectivity
# ----------------------------------------------------------------------------

parent = []


def new_net():
    parent.append(len(parent))
    return len(parent) - 1


def find(net):
    while parent[net] != net:
        parent[net] = parent[parent[net]]
        net = parent[net]
    return net


constants = {"1'b0": new_net(), "1'b1": new_net(), "1'bx": new_net(), "1'bz": new_net()}
leaves = []


def flatten(module, prefix, bound):
    nets = dict(bound)

    def net(bit):
        if bit in constants:
            return constants[bit]
        if bit not in nets:
            nets[bit] = new_net()
        return nets[bit]

    for left, right in module.assigns:
        a, b = find(net(left)), find(net(right))
        if a != b:
            parent[a] = b
    for cell, name, pins in module.instances:
        path = prefix + name
        if cell in designs:
            child = designs[cell]
            binding = {}
            for pin, bits in pins.items():
                for bit, child_bit in zip(bits, child.bits(pin)):
                    binding[child_bit] = net(bit)
            flatten(child, path + "/", binding)
        else:
            leaves.append((path, cell, {pin: [net(bit) for bit in bits] for pin, bits in pins.items()}))


top = designs[args.top]
top_nets = {}
for port in top.ports:
    for bit in top.bits(port):
        top_nets[bit] = new_net()
flatten(top, "", top_nets)

drivers = {}
for index, (path, cell, pins) in enumerate(leaves):
    for pin, bits in pins.items():
        if models[cell].direction.get(pin) == "output":
            for bit in bits:
                drivers.setdefault(find(bit), []).append((index, pin))
for port in top.ports:
    if top.direction.get(port) == "input":
        for bit in top.bits(port):
            drivers.setdefault(find(top_nets[bit]), []).append((-1, bit))
for value, net in constants.items():
    drivers.setdefault(find(net), []).append((-2, value))

# ----------------------------------------------------------------------------
# Chains in the netlist
# ----------------------------------------------------------------------------

# From each scan_out back to its scan_in through SI, buffers, inverters and
# lockup latches. SDFH gives QN only, so every flip-flop inverts as well.
FLOP = re.compile(r"^(DFF|SDF)")
SCAN_FLOP = re.compile(r"^SDF")
chains = {}
for chain in range(args.chains):
    output = f"scan_out[{chain}]"
    if output not in top_nets:
        verdict(f"chain {chain}", False, f"{args.top} has no port {output}")
        continue
    net = find(top_nets[output])
    flops, latches, inversions, seen = [], 0, 0, set()
    problem = None
    while True:
        if net in seen:
            problem = "loops"
            break
        seen.add(net)
        source = drivers.get(net, [])
        if len(source) != 1:
            problem = f"net has {len(source)} drivers"
            break
        index, pin = source[0]
        if index == -1:
            if pin != f"scan_in[{chain}]":
                problem = f"starts at port {pin}"
            break
        if index == -2:
            problem = f"tied to {pin}"
            break
        path, cell, pins = leaves[index]
        if SCAN_FLOP.match(cell) and pin == "QN":
            flops.append(path)
            inversions += 1
            net = find(pins["SI"][0]) if pins.get("SI") else None
        elif re.match(r"^(BUF|HB)", cell):
            net = find(pins["A"][0])
        elif cell.startswith("INV"):
            inversions += 1
            net = find(pins["A"][0])
        elif re.match(r"^(DLL|DHL)", cell):
            latches += 1
            net = find(pins["D"][0])
        else:
            problem = f"broken at {path} ({cell} pin {pin})"
            break
        if net is None:
            problem = f"{path} has SI open"
            break
    flops.reverse()
    if problem:
        verdict(f"chain {chain}", False, f"{problem} after {len(flops)} flip-flops")
    else:
        chains[chain] = (len(flops), inversions % 2, flops)
        verdict(f"chain {chain}", True,
                f"{len(flops)} flip-flops, {latches} lockup latches, {'inverting' if inversions % 2 else 'not inverting'}")

# Every flip-flop on exactly one chain, the reset synchronisers aside
all_flops = [path for path, cell, _ in leaves if FLOP.match(cell)]
chained = [flop for _, _, flops in chains.values() for flop in flops]
duplicates = len(chained) - len(set(chained))
outside = sorted(set(all_flops) - set(chained))
exempt = [flop for flop in outside if any(fnmatch.fnmatch(flop, pattern) for pattern in args.unchained)]
missing = [flop for flop in outside if flop not in exempt]
verdict("every flip-flop in a chain", not missing and not duplicates and len(chains) == args.chains,
        f"{len(all_flops)} flip-flops, {len(set(chained))} in chains, {len(exempt)} exempt as reset synchronisers, "
        f"{len(missing)} outside, {duplicates} on two chains" + (f" (first {missing[0]})" if missing else ""))

if args.max_spread >= 0 and chains:
    lengths = [length for length, _, _ in chains.values()]
    verdict("chain lengths", max(lengths) - min(lengths) <= args.max_spread,
            f"{min(lengths)} to {max(lengths)}, at most {args.max_spread} apart")

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def signal(port):
    return "port_" + re.sub(r"\W", "_", port)


def bit_expression(bit):
    for port in top.ports:
        if port == bit:
            return signal(port)
        if port in top.ranges and bit.startswith(port + "["):
            return f"{signal(port)}[{bit[len(port) + 1:-1]}]"
    raise KeyError(bit)


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


longest = max([length for length, _, _ in chains.values()] + [0])
cycles = longest + args.flush
random.seed(1)
pattern = [[random.getrandbits(1) for _ in range(args.chains)] for _ in range(cycles)]
(work / "pattern.mem").write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in pattern))

lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
connections = []
for port in top.ports:
    width = top.ranges.get(port)
    declared = f"[{width[0]}:{width[1]}] " if width else ""
    kind = "reg" if top.direction.get(port) == "input" else "wire"
    lines.append(f"  {kind} {declared}{signal(port)};")
    connections.append(f"    .{escape(port)}({signal(port)})")
lines.append(f"  {escape(args.top)} dut (\n" + ",\n".join(connections) + "\n  );")
lines += [f"  reg [{args.chains - 1}:0] pattern [0:{cycles - 1}];", "  reg clock;", "  integer cycle;"]
lines += ["  initial clock = 0;", "  always #5 clock = ~clock;"]
for port in top.ports:
    if top.direction.get(port) != "input":
        continue
    for bit in top.bits(port):
        name = bit.split("[")[0]
        if name in args.clocks:
            lines.append(f"  always @(clock) {bit_expression(bit)} = clock;")
lines += ["  initial begin", f"    $readmemb(\"{(work / 'pattern.mem').resolve()}\", pattern);"]
for port in top.ports:
    if top.direction.get(port) != "input":
        continue
    for bit in top.bits(port):
        name = bit.split("[")[0]
        if name in args.clocks:
            lines.append(f"    {bit_expression(bit)} = 0;")
        elif name == "scan_in":
            continue
        else:
            lines.append(f"    {bit_expression(bit)} = {1 if name in args.held_high else 0};")
lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
for chain in range(args.chains):
    lines.append(f"      {bit_expression(f'scan_in[{chain}]')} = pattern[cycle][{chain}];")
outputs = ", ".join(bit_expression(f"scan_out[{chain}]") for chain in reversed(range(args.chains)))
lines += ["      #4;", f"      $display(\"OUT %0d %b\", cycle, {{{outputs}}});", "      #6;", "    end"]
lines += ["    $display(\"SCAN DONE\");", "    $finish;", "  end", "endmodule", ""]
(work / "scan_shift_tb.v").write_text("\n".join(lines))

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Both clocks run from one 10 ns waveform in shift, with scan_en and
# test_mode at 1. Every other input is held at 0 and the resets released.
sources = [str(work / "scan_shift_tb.v"), str(cell_models), str(work / "cells_extra.v"),
           *args.model, args.gate_model, *args.netlist]
if args.simulator == "icarus":
    image = work / "scan_shift.vvp"
    build = ["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb", *sources]
    run = ["vvp", "-n", str(image)]
else:
    # Verilator has two states, so unknown flip-flops start random instead
    build = ["verilator", "--binary", "--timing", "-j", "3", "-O1", "--x-initial", "unique", "--x-assign", "unique",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
             "--top-module", "scan_shift_tb", "-Mdir", str(work / "verilator"), "-o", "scan_shift", *sources]
    run = [str(work / "verilator" / "scan_shift"), "+verilator+rand+reset+2", "+verilator+seed+7"]
result = subprocess.run(build, capture_output=True, text=True)
(work / "build.log").write_text(result.stdout + result.stderr)
if result.returncode != 0:
    verdict("simulation", False, f"{build[0]} failed, see {work / 'build.log'}")
    finish()
try:
    result = subprocess.run(run, capture_output=True, text=True, timeout=args.timeout)
except subprocess.TimeoutExpired:
    verdict("simulation", False, f"the simulation ran past {args.timeout} s")
    finish()
(work / "simulation.log").write_text(result.stdout + result.stderr)
observed = {}
for line in result.stdout.splitlines():
    fields = line.split()
    if len(fields) == 3 and fields[0] == "OUT":
        observed[int(fields[1])] = fields[2][::-1]
if "SCAN DONE" not in result.stdout or len(observed) != cycles:
    verdict("simulation", False, f"stopped after {len(observed)} of {cycles} cycles, see {work / 'simulation.log'}")
    finish()

# Each chain must give its input back after exactly its length, inverted
# or not as the netlist says, with no unknown bit once it is flushed
for chain in range(args.chains):
    stream = [observed[cycle][chain] for cycle in range(cycles)]
    window = range(cycles - args.flush, cycles)
    found = [(delay, invert) for delay in range(cycles - args.flush + 1) for invert in (0, 1)
             if all(stream[cycle] == str(pattern[cycle - delay][chain] ^ invert) for cycle in window)]
    seen = f"observed {found[0][0]} cycles{', inverted' if found[0][1] else ''}" if found else "no delay matches"
    if chain not in chains:
        verdict(f"shift {chain}", False, f"no chain in the netlist, {seen}")
        continue
    length, invert, _ = chains[chain]
    bad = [cycle for cycle in range(length, cycles) if stream[cycle] != str(pattern[cycle - length][chain] ^ invert)]
    verdict(f"shift {chain}", not bad,
            f"expected {length} cycles{', inverted' if invert else ''}, {seen}"
            + (f", {len(bad)} wrong bits from cycle {bad[0]}" if bad else ""))

finish()
