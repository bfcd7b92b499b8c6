#!/usr/bin/env python3
"""Scan shift simulation of a gate netlist.

The check has two parts. The trace follows every chain in the netlist, from
scan_in[i] through buffers and inverters to the SI pin of a scan flop, from
that flop's QN on to the next SI, until it reaches scan_out[i], and so gives
each chain's length (its number of scan flops) and its parity (the number of
inverting stages, flops and inverters, modulo two). The simulation then holds
scan_en (and scan_mode, where the level has it) at 1, runs the clocks, shifts
a pseudo-random stream into every chain at once and checks that each
scan_out[i] delivers the stream delayed by the traced length, inverted where
the traced parity is odd. A chain that cannot be traced, a scan flop on no
chain, a mismatch, and an unknown value on a scan_out after its chain is
flushed are failures; so is a missing tool, a time-out or an unparsed line.

  scan_sim.py run --level slice_engine --netlist build/slice_engine/6_final.v --out DIR
  scan_sim.py run --level slice_compounder --netlist TOP.v --module-netlist ENGINE.v --out DIR
  scan_sim.py bad --netlist ENGINE.v --out DIR

The kit's verilog models have the _R threshold flavour only, and no delay.
The simulation therefore reads a copy of the netlist in which each cell type
X_ASAP7_75t_L, _SL or _R becomes the kit's model X_ASAP7_75t_R, and each flop
type X becomes X_scansim: a wrapper, written next to the bench, around the
kit's model with a delay of 50 ps on its output, so that the zero-delay
clock tree of the netlist cannot race the data it clocks. Nothing else of
the netlist changes. Before the netlist runs, a small bench checks the
wrapped scan flop and the kit's clock gate on their own: shift (also with D
unknown), capture and a gated clock.

Icarus is the default simulator: it is four-state, so an unknown value on a
scan_out shows, and it compiles the top level with its four engines in about
a minute. Verilator (--sim verilator) is two-state and needed about seven
minutes to build one engine; at the top level its conversion had not ended
after half an hour.

The bad command writes two broken copies of a good netlist and requires the
check to fail on each, on the chains that were broken: the SI connections
of a flop on one chain and one on another swapped (the trace must fail on
both chains), and the scan enable of a flop tied low (the trace passes and
the simulation must fail on that flop's chain).
"""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

KIT = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
KIT_MODELS = [
    "verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v",
    "verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "verilog/stdcell/asap7sc7p5t_OA_RVT_TT_201020.v",
    "verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
SRAM_MODEL = "tb/models/fakeram_256x64.sv"
CELL_TYPE = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(L|SL|R)$")
BUFFER = re.compile(r"^(BUFx\d+f?|HB\d+xp67)$")
INVERTER = re.compile(r"^(INVx\d+|INVxp\d+|CKINVDCx\d+(p\d+)?)$")
SCAN_FLOP = re.compile(r"^SDFHx\d+$")
CLOCK_GATE = re.compile(r"^ICGx\d+$")
FLOP_DELAY_NS = 0.05
PERIOD_NS = 10.0
# the second clock runs at the same period, a quarter period later
PHASES_NS = {"clk": 0.0, "apb_clk": 2.5}
EXTRA_BITS = 128
SEED = 20261220


class CheckError(Exception):
    pass


# ---------------------------------------------------------------- netlist

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<line_comment>//[^\n]*)
  | (?P<block_comment>/\*.*?\*/)
  | (?P<directive>`[^\n]*)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[(){}\[\],;.:=#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

SKIPPED = {"space", "line_comment", "block_comment", "directive", "attribute"}


def tokenize(text, path):
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "other":
            raise CheckError(f"{path}:{line}: unexpected character {value!r}")
        if kind not in SKIPPED:
            tokens.append((kind, value, line, match.start(), match.end()))
        line += value.count("\n")
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # names in header order
        self.directions = {}     # name -> input/output/inout
        self.ranges = {}         # name -> (msb, lsb) or None
        self.instances = []      # (type, name, {pin: [bit, ...]}, start, end)
        self.assigns = []        # ([lhs bits], [rhs bits])

    def bits(self, name):
        span = self.ranges.get(name)
        if span is None:
            return [name]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.tokens = tokenize(self.text, path)
        self.pos = 0

    def error(self, message):
        line = self.tokens[min(self.pos, len(self.tokens) - 1)][2] if self.tokens else 0
        raise CheckError(f"{self.path}:{line}: {message}")

    def peek(self, offset=0):
        index = self.pos + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None, 0, 0, 0)

    def take(self, value=None):
        token = self.peek()
        if token[0] is None:
            self.error("unexpected end of file")
        if value is not None and token[1] != value:
            self.error(f"expected {value!r}, found {token[1]!r}")
        self.pos += 1
        return token

    def identifier(self):
        kind, value, *_ = self.take()
        if kind == "name":
            return value
        if kind == "escaped":
            return value
        self.error(f"expected a name, found {value!r}")

    def number(self):
        kind, value, *_ = self.take()
        if kind != "number" or not value.isdigit():
            self.error(f"expected an index, found {value!r}")
        return int(value)

    def parse(self):
        modules = {}
        while self.peek()[0] is not None:
            if self.peek()[1] != "module":
                self.error(f"expected module, found {self.peek()[1]!r}")
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        if self.peek()[1] == "#":
            self.error("parameterized modules are not supported")
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in ("input", "output", "inout"):
                    self.error("ANSI port declarations are not supported")
                module.ports.append(self.identifier())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            kind, value, *_ = self.peek()
            if value == "endmodule":
                self.take()
                self.check_names(module)
                return module
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif value == "assign":
                self.assign(module)
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                self.error(f"unparsed statement starting with {value!r}")

    def check_names(self, module):
        """An instance may not share its name with a net of its module: the
        simulators reject such a netlist."""
        clashes = sorted({instance[1] for instance in module.instances} & set(module.ranges))
        if clashes:
            raise CheckError(f"{self.path}: {len(clashes)} instances of {module.name} have the name of "
                             f"a net, which is not legal verilog: {', '.join(clashes[:4])}")

    def declaration(self, module):
        keyword = self.take()[1]
        if self.peek()[1] in ("wire", "reg", "logic"):
            self.take()
        span = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.identifier()
            if keyword in ("input", "output", "inout"):
                module.directions[name] = keyword
                module.ranges[name] = span
            elif name not in module.ranges or span is not None:
                module.ranges[name] = span
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def expression(self, module):
        """A connection as a list of bit names, most significant first."""
        kind, value, *_ = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "number":
            self.take()
            match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)", value)
            if not match:
                return ["1'b" + value]
            width = int(match.group(1) or 32)
            base = {"b": 2, "o": 8, "h": 16, "d": 10}[match.group(2).lower()]
            digits = match.group(3).replace("_", "")
            if re.search(r"[xXzZ?]", digits):
                if base != 2:
                    self.error(f"unsupported constant {value}")
                bits = list(digits.rjust(width, "0"))[-width:]
                return ["1'b" + bit.lower() for bit in bits]
            number = int(digits, base)
            return ["1'b" + str((number >> i) & 1) for i in range(width - 1, -1, -1)]
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            if self.peek()[1] == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def assign(self, module):
        self.take("assign")
        while True:
            lhs = self.expression(module)
            self.take("=")
            rhs = self.expression(module)
            if len(lhs) != len(rhs):
                self.error("assignment of unequal widths")
            module.assigns.append((lhs, rhs))
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module):
        start = self.peek()[3]
        cell = self.identifier()
        if self.peek()[1] == "#":
            self.error(f"parameters on instance of {cell} are not supported")
        name = self.identifier()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            if self.peek()[1] == ")":
                bits = []
            else:
                bits = self.expression(module)
            self.take(")")
            pins[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
            elif self.peek()[1] != ")":
                self.error(f"expected ',' or ')' in the pins of {name}")
        self.take(")")
        end = self.take(";")[4]
        module.instances.append((cell, name, pins, start, end))


def parse_file(path):
    return Parser(path).parse()


def kit_models():
    """Pin directions of the kit's cells, by base name, and the names of
    the cells that store state on a clock edge."""
    directions = {}
    flops = set()
    for relative in KIT_MODELS:
        path = os.path.join(KIT, relative)
        if not os.path.isfile(path):
            raise CheckError(f"kit model {path} not found")
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.M | re.S):
            name, header, body = match.groups()
            parsed = CELL_TYPE.match(name)
            if not parsed or parsed.group(2) != "R":
                continue
            base = parsed.group(1)
            ports = [port.strip() for port in header.split(",")]
            pins = {}
            for keyword, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for pin in names.split(","):
                    pins[pin.strip()] = keyword
            if set(pins) != set(ports):
                raise CheckError(f"kit model {name}: cannot read its pin directions")
            directions[base] = (ports, pins)
            if re.search(r"\baltos_dff", body):
                flops.add(base)
    if not directions:
        raise CheckError("no cell models read from the kit")
    return directions, flops


def sram_directions():
    with open(SRAM_MODEL) as handle:
        text = handle.read()
    pins = {}
    for keyword, name in re.findall(r"(input|output)\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", text):
        pins[name] = keyword
    return pins


# ---------------------------------------------------------------- flattening

class Design:
    """The level flattened into nets, with leaf cells and their pins."""

    def __init__(self, modules, top, kit):
        self.kit_pins, self.kit_flops = kit
        self.sram_pins = sram_directions()
        self.parent = []
        self.net_index = {}
        self.cells = []            # (path, cell type, base, {pin: net id})
        self.module_count = {}
        if top not in modules:
            raise CheckError(f"module {top} not found in the netlist")
        top_module = modules[top]
        self.top = top_module
        self.port_bits = {}
        for port in top_module.ports:
            if port not in top_module.directions:
                raise CheckError(f"port {port} of {top} has no direction")
            for bit in top_module.bits(port):
                self.port_bits[bit] = (top_module.directions[port], self.net(bit))
        self.expand(modules, top_module, "", {})
        self.finish()

    def net(self, key):
        index = self.net_index.get(key)
        if index is None:
            index = len(self.parent)
            self.parent.append(index)
            self.net_index[key] = index
        return index

    def find(self, index):
        parent = self.parent
        root = index
        while parent[root] != root:
            root = parent[root]
        while parent[index] != root:
            parent[index], index = root, parent[index]
        return root

    def union(self, a, b):
        a = self.find(a)
        b = self.find(b)
        if a != b:
            self.parent[max(a, b)] = min(a, b)

    def expand(self, modules, module, prefix, bindings):
        self.module_count[module.name] = self.module_count.get(module.name, 0) + 1

        def local(bit):
            if bit.startswith("1'b"):
                return None
            key = prefix + bit
            index = self.net(key)
            if bit in bindings:
                self.union(index, bindings[bit])
            return index

        for lhs, rhs in module.assigns:
            for left, right in zip(lhs, rhs):
                a = local(left)
                b = local(right)
                if a is not None and b is not None:
                    self.union(a, b)
        for cell, name, pins, _start, _end in module.instances:
            path = prefix + name
            if cell in modules:
                child = modules[cell]
                child_bindings = {}
                for pin, bits in pins.items():
                    if pin not in child.directions:
                        raise CheckError(f"{path}: {cell} has no port {pin}")
                    port_bits = child.bits(pin)
                    if bits and len(bits) != len(port_bits):
                        raise CheckError(f"{path}: {len(bits)} bits on port {pin} of {len(port_bits)}")
                    for port_bit, bit in zip(port_bits, bits):
                        index = local(bit)
                        if index is not None:
                            child_bindings[port_bit] = index
                self.expand(modules, child, path + "/", child_bindings)
                continue
            parsed = CELL_TYPE.match(cell)
            if parsed:
                base = parsed.group(1)
                if base not in self.kit_pins:
                    raise CheckError(f"{path}: no kit model for cell {cell}")
                known = self.kit_pins[base][1]
            elif cell == "fakeram_256x64":
                base = cell
                known = None
            else:
                raise CheckError(f"{path}: unknown cell or module {cell}")
            connections = {}
            for pin, bits in pins.items():
                if known is not None:
                    if pin not in known:
                        raise CheckError(f"{path}: {cell} has no pin {pin}")
                    if len(bits) > 1:
                        raise CheckError(f"{path}: {len(bits)} bits on pin {pin}")
                    if bits:
                        index = local(bits[0])
                        if index is not None:
                            connections[pin] = index
                else:
                    for offset, bit in enumerate(bits):
                        index = local(bit)
                        if index is not None:
                            connections[f"{pin}[{len(bits) - 1 - offset}]"] = index
            self.cells.append((path, cell, base, connections))

    def finish(self):
        """Loads and drivers by net root."""
        self.loads = {}
        self.drivers = {}
        for number, (path, cell, base, connections) in enumerate(self.cells):
            if base == "fakeram_256x64":
                for pin, index in connections.items():
                    root = self.find(index)
                    direction = self.sram_pins.get(pin.split("[")[0], "input")
                    table = self.drivers if direction == "output" else self.loads
                    table.setdefault(root, []).append((number, pin))
                continue
            directions = self.kit_pins[base][1]
            for pin, index in connections.items():
                root = self.find(index)
                table = self.drivers if directions[pin] == "output" else self.loads
                table.setdefault(root, []).append((number, pin))
        self.output_ports = {}
        self.input_ports = {}
        for bit, (direction, index) in self.port_bits.items():
            root = self.find(index)
            if direction == "output":
                self.output_ports.setdefault(root, []).append(bit)
            else:
                self.input_ports.setdefault(root, []).append(bit)

    def port(self, bit):
        if bit not in self.port_bits:
            raise CheckError(f"the level has no port {bit}")
        return self.find(self.port_bits[bit][1])

    def pin(self, number, pin):
        index = self.cells[number][3].get(pin)
        return None if index is None else self.find(index)


# ---------------------------------------------------------------- trace

class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inverters = 0
        self.buffers = 0
        self.clock = None
        self.error = None

    @property
    def length(self):
        return len(self.flops)

    @property
    def parity(self):
        return (self.length + self.inverters) % 2

    def scope(self, design):
        """The instance of the level that holds all the chain's flops, or
        'own' where they are the level's own."""
        scopes = {design.cells[number][0].split("/")[0] if "/" in design.cells[number][0] else "own"
                  for number in self.flops}
        return scopes.pop() if len(scopes) == 1 else "mixed"


def scan_width(design):
    """Chain i runs from scan_in[i] to scan_out[i]; both are vectors [n:0]."""
    widths = []
    for name in ("scan_in", "scan_out"):
        span = design.top.ranges.get(name)
        if name not in design.top.directions:
            raise CheckError(f"the level has no {name} port")
        if span is None or span[1] != 0 or span[0] < 0:
            raise CheckError(f"{name} is not a vector [n:0]")
        widths.append(span[0] + 1)
    if widths[0] != widths[1]:
        raise CheckError(f"scan_in has {widths[0]} bits and scan_out {widths[1]}")
    return widths[0]


def next_stage(design, root, chain):
    """From a net through buffers and inverters to the one SI pin or
    scan_out port it reaches: (kind, target, inverters, buffers, net)."""
    found = {}
    queue = [(root, 0, 0)]
    seen = {root}
    while queue:
        net, inverters, buffers = queue.pop()
        for bit in design.output_ports.get(net, []):
            if bit.startswith("scan_out["):
                found[("out", bit)] = (inverters, buffers)
        for number, pin in design.loads.get(net, []):
            base = design.cells[number][2]
            if pin == "SI" and SCAN_FLOP.match(base):
                found[("flop", number)] = (inverters, buffers)
            elif pin == "A" and (BUFFER.match(base) or INVERTER.match(base)):
                out = design.pin(number, "Y")
                if out is None or out in seen:
                    continue
                seen.add(out)
                if INVERTER.match(base):
                    queue.append((out, inverters + 1, buffers))
                else:
                    queue.append((out, inverters, buffers + 1))
    if not found:
        return None
    if len(found) > 1:
        names = []
        for kind, target in found:
            names.append(target if kind == "out" else design.cells[target][0] + "/SI")
        raise CheckError(f"chain {chain.index}: net after {describe(design, chain)} reaches "
                         f"{len(found)} scan inputs: {', '.join(sorted(names)[:4])}")
    (kind, target), (inverters, buffers) = next(iter(found.items()))
    return kind, target, inverters, buffers


def describe(design, chain):
    if not chain.flops:
        return f"scan_in[{chain.index}]"
    return f"flop {len(chain.flops)} ({design.cells[chain.flops[-1]][0]})"


def clock_port(design, root, memo):
    path = []
    for _ in range(64):
        if root in memo:
            result = memo[root]
            break
        path.append(root)
        ports = design.input_ports.get(root)
        if ports:
            result = ports[0]
            break
        drivers = design.drivers.get(root, [])
        if len(drivers) != 1:
            result = None
            break
        number, _pin = drivers[0]
        base = design.cells[number][2]
        if CLOCK_GATE.match(base):
            root = design.pin(number, "CLK")
        elif BUFFER.match(base) or INVERTER.match(base):
            root = design.pin(number, "A")
        else:
            result = None
            break
        if root is None:
            result = None
            break
    else:
        result = None
    for net in path:
        memo[net] = result
    return result


def trace(design):
    width = scan_width(design)
    chains = []
    owner = {}
    memo = {}
    for index in range(width):
        chain = Chain(index)
        chains.append(chain)
        try:
            root = design.port(f"scan_in[{index}]")
            while True:
                step = next_stage(design, root, chain)
                if step is None:
                    raise CheckError(f"chain {index}: the net after {describe(design, chain)} "
                                     f"reaches no SI pin and no scan_out port")
                kind, target, inverters, buffers = step
                chain.inverters += inverters
                chain.buffers += buffers
                if kind == "out":
                    if target != f"scan_out[{index}]":
                        raise CheckError(f"chain {index}: ends at {target} after {describe(design, chain)}")
                    break
                if target in owner:
                    other = owner[target]
                    where = "itself" if other == index else f"chain {other}"
                    raise CheckError(f"chain {index}: {design.cells[target][0]} after "
                                     f"{describe(design, chain)} is already on {where}")
                owner[target] = index
                chain.flops.append(target)
                root = design.pin(target, "QN")
                if root is None:
                    raise CheckError(f"chain {index}: {design.cells[target][0]}/QN is not connected")
            if not chain.flops:
                raise CheckError(f"chain {index}: scan_in[{index}] reaches scan_out[{index}] through no scan flop")
            clocks = set()
            for number in chain.flops:
                net = design.pin(number, "CLK")
                port = clock_port(design, net, memo) if net is not None else None
                if port is None:
                    raise CheckError(f"chain {index}: no clock port found behind {design.cells[number][0]}/CLK")
                clocks.add(port)
            if len(clocks) != 1:
                raise CheckError(f"chain {index}: flops on clocks {', '.join(sorted(clocks))}")
            chain.clock = clocks.pop()
        except CheckError as error:
            chain.error = str(error)
    flops = [number for number, cell in enumerate(design.cells) if SCAN_FLOP.match(cell[2])]
    unchained = [design.cells[number][0] for number in flops if number not in owner]
    return chains, len(flops), unchained


# ---------------------------------------------------------------- bench

def cell_wrappers(design, path):
    """A wrapper for each flop type of the netlist, on the kit's model, with
    a delay on its output."""
    lines = ["// flop wrappers of the scan shift simulation, written by scripts/scan_sim.py",
             "`timescale 1ns/1ps"]
    for base in sorted({cell[2] for cell in design.cells if cell[2] in design.kit_flops} | {"SDFHx1"}):
        ports, pins = design.kit_pins[base]
        outputs = [port for port in ports if pins[port] == "output"]
        lines.append(f"module {base}_scansim ({', '.join(ports)});")
        for port in ports:
            lines.append(f"  {pins[port]} {port};")
        for port in outputs:
            lines.append(f"  wire {port}_kit;")
        connections = ", ".join(f".{port}({port}_kit)" if port in outputs else f".{port}({port})" for port in ports)
        lines.append(f"  {base}_ASAP7_75t_R u_kit ({connections});")
        for port in outputs:
            lines.append(f"  assign #({FLOP_DELAY_NS}) {port} = {port}_kit;")
        lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def renamed_copy(source, target, expected, flops):
    """The netlist with each kit cell type X_ASAP7_75t_L, _SL or _R renamed
    to the kit's model X_ASAP7_75t_R, or to the wrapper X_scansim where X
    is a flop."""
    with open(source) as handle:
        text = handle.read()
    pattern = re.compile(r"^(\s*)([A-Za-z0-9]+)_ASAP7_75t_(?:L|SL|R)(\s+)", re.M)

    def rename(match):
        base = match.group(2)
        suffix = "_scansim" if base in flops else "_ASAP7_75t_R"
        return match.group(1) + base + suffix + match.group(3)

    text, count = pattern.subn(rename, text)
    if count != expected:
        raise CheckError(f"{source}: renamed {count} cell instances, the parser read {expected}")
    with open(target, "w") as handle:
        handle.write(text)


def write_bench(design, chains, length, path, stim_path, samples_path):
    top = design.top
    width = len(chains)
    clocks = sorted({chain.clock for chain in chains})
    for clock in clocks:
        if clock not in PHASES_NS:
            raise CheckError(f"no phase set for clock {clock}")
    lines = [
        "// scan shift bench, written by scripts/scan_sim.py",
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        f"  localparam int N = {length};",
        f"  reg [{width - 1}:0] stim [0:N-1];",
        "  integer fd;",
        f"  integer done = 0;",
    ]
    for clock in clocks:
        lines.append(f"  reg {clock} = 1'b0;")
    for chain in chains:
        lines.append(f"  reg si_{chain.index} = 1'b0;")
    lines.append(f"  wire [{width - 1}:0] scan_out;")
    connections = []
    for port in top.ports:
        direction = top.directions[port]
        span = top.ranges.get(port)
        size = 1 if span is None else abs(span[0] - span[1]) + 1
        if port == "scan_in":
            value = "{" + ", ".join(f"si_{i}" for i in range(width - 1, -1, -1)) + "}"
        elif port == "scan_out":
            value = "scan_out"
        elif direction != "input":
            value = ""
        elif port in clocks:
            value = port
        elif port in ("scan_en", "scan_mode") or port.endswith("rst_n"):
            value = f"{size}'b" + "1" * size
        else:
            value = f"{size}'b0"
        connections.append(f"    .{port}({value})")
    lines.append(f"  {top.name} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("  initial begin")
    lines.append(f"    $readmemb(\"{stim_path}\", stim);")
    lines.append(f"    fd = $fopen(\"{samples_path}\", \"w\");")
    lines.append("  end")
    half = PERIOD_NS / 2
    for number, clock in enumerate(clocks):
        own = [chain for chain in chains if chain.clock == clock]
        lines.append(f"  // {clock}: period {PERIOD_NS} ns, first rising edge at {PHASES_NS[clock] + half} ns")
        lines.append("  initial begin")
        if PHASES_NS[clock]:
            lines.append(f"    #({PHASES_NS[clock]});")
        lines.append(f"    forever begin #({half}) {clock} = 1'b1; #({half}) {clock} = 1'b0; end")
        lines.append("  end")
        lines.append("  initial begin : shift_" + clock)
        lines.append("    integer m;")
        lines.append("    #1;")
        for chain in own:
            lines.append(f"    si_{chain.index} = stim[0][{chain.index}];")
        lines.append("    for (m = 1; m <= N; m = m + 1) begin")
        lines.append(f"      @(negedge {clock});")
        lines.append(f"      $fwrite(fd, \"{number} %0d %b\\n\", m, scan_out);")
        lines.append("      if (m < N) begin")
        for chain in own:
            lines.append(f"        si_{chain.index} = stim[m][{chain.index}];")
        lines.append("      end")
        lines.append("    end")
        lines.append("    done = done + 1;")
        lines.append(f"    if (done == {len(clocks)}) begin")
        lines.append("      $fclose(fd);")
        lines.append("      $display(\"SCAN SHIFT DONE at %0t\", $time);")
        lines.append("      $finish;")
        lines.append("    end")
        lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return clocks


def write_stimulus(chains, length, path):
    generator = random.Random(SEED)
    width = len(chains)
    stream = [[generator.getrandbits(1) for _ in range(width)] for _ in range(length)]
    with open(path, "w") as handle:
        for row in stream:
            handle.write("".join(str(row[i]) for i in range(width - 1, -1, -1)) + "\n")
    return stream


# ---------------------------------------------------------------- simulation

def run_logged(command, log, timeout, what):
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            process = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{what} timed out after {timeout} s (log {log})")
    seconds = time.monotonic() - start
    if process.returncode != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-15:]
        raise CheckError(f"{what} failed with exit {process.returncode} (log {log}):\n  " + "\n  ".join(tail))
    return seconds


def simulate(args, files, out, timeout, top="scan_shift_tb", marker="SCAN SHIFT DONE"):
    """Compile and run a bench; the log names start with the bench's name."""
    times = {}
    deadline = time.monotonic() + timeout
    compile_log = os.path.join(out, f"{top}.compile.log")
    sim_log = os.path.join(out, f"{top}.sim.log")
    if args.sim == "icarus":
        for tool in ("iverilog", "vvp"):
            if not shutil.which(tool):
                raise CheckError(f"{tool} not found")
        image = os.path.join(out, f"{top}.vvp")
        command = ["iverilog", "-g2012", "-o", image, "-s", top] + files
        times["compile"] = run_logged(command, compile_log, max(1, int(deadline - time.monotonic())), "iverilog")
        command = ["vvp", "-n", image]
        times["run"] = run_logged(command, sim_log, max(1, int(deadline - time.monotonic())), "vvp")
    else:
        if not shutil.which("verilator"):
            raise CheckError("verilator not found")
        obj = os.path.join(out, f"{top}.obj")
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--x-initial", "unique", "--x-assign", "unique", "-j", str(args.jobs),
                   "--top-module", top, "--Mdir", obj, "-o", "sim"] + files
        times["compile"] = run_logged(command, compile_log, max(1, int(deadline - time.monotonic())), "verilator")
        command = [os.path.join(obj, "sim"), "+verilator+rand+reset+2", f"+verilator+seed+{SEED % 100000}"]
        times["run"] = run_logged(command, sim_log, max(1, int(deadline - time.monotonic())), "simulation")
    with open(sim_log) as handle:
        text = handle.read()
    if marker not in text:
        failures = [line for line in text.splitlines() if "FAIL" in line][:5]
        raise CheckError(f"{top} ended without {marker!r} (log {sim_log})"
                         + "".join(f"\n  {line}" for line in failures))
    return times


MODEL_BENCH = """// the cell models of the scan path, written by scripts/scan_sim.py
`timescale 1ns/1ps
module scan_model_tb;
  reg clk = 1'b0;
  reg d = 1'b0;
  reg se = 1'b1;
  reg si = 1'b0;
  reg ena = 1'b0;
  wire qn;
  wire gclk;
  integer errors = 0;
  ICGx1_ASAP7_75t_R u_icg (.GCLK(gclk), .ENA(ena), .SE(se), .CLK(clk));
  SDFHx1_scansim u_flop (.QN(qn), .D(d), .SE(se), .SI(si), .CLK(gclk));
  task step(input expected, input [8*40-1:0] what);
    begin
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      if (qn !== expected) begin
        errors = errors + 1;
        $display("MODEL FAIL %0s: QN=%b, expected %b", what, qn, expected);
      end
    end
  endtask
  initial begin
    // shift: the clock gate passes the clock on SE alone, the flop takes SI inverted
    si = 1'b1; d = 1'b0; step(1'b0, "shift SI=1, D=0");
    si = 1'b0; d = 1'b1; step(1'b1, "shift SI=0, D=1");
    si = 1'b1; d = 1'bx; step(1'b0, "shift SI=1, D unknown");
    // capture: the flop takes D inverted
    se = 1'b0; ena = 1'b1; si = 1'b1; d = 1'b0; step(1'b1, "capture D=0, SI=1");
    si = 1'b0; d = 1'b1; step(1'b0, "capture D=1, SI=0");
    // gated: ENA and SE low, the flop holds
    ena = 1'b0; d = 1'b0; step(1'b0, "clock gated, D=0");
    if (errors == 0) $display("MODEL PASS");
    $finish;
  end
endmodule
"""


def model_check(args, out, wrappers):
    """The kit's clock gate and the wrapped scan flop, on their own: shift,
    capture and a gated clock."""
    bench = os.path.join(out, "scan_model_tb.sv")
    with open(bench, "w") as handle:
        handle.write(MODEL_BENCH)
    files = [bench, wrappers] + [os.path.join(KIT, model) for model in KIT_MODELS]
    simulate(args, files, out, 600, top="scan_model_tb", marker="MODEL PASS")
    print("models: SDFHx1 and ICGx1 of the kit shift, capture and gate as expected")


def compare(chains, clocks, stream, length, samples_path):
    width = len(chains)
    samples = {}
    with open(samples_path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit() \
                    or len(fields[2]) != width or not re.fullmatch(r"[01xzXZ]+", fields[2]):
                raise CheckError(f"{samples_path}:{number}: unparsed sample line {line.strip()!r}")
            samples[(int(fields[0]), int(fields[1]))] = fields[2].lower()
    results = []
    for chain in chains:
        domain = clocks.index(chain.clock)
        compared = mismatches = unknown = 0
        first = None
        for m in range(chain.length, length + 1):
            value = samples.get((domain, m))
            if value is None:
                raise CheckError(f"chain {chain.index}: no sample after edge {m}")
            bit = value[width - 1 - chain.index]
            expected = stream[m - chain.length][chain.index] ^ chain.parity
            compared += 1
            if bit in "xz":
                unknown += 1
                first = first or (m, bit, expected)
            elif int(bit) != expected:
                mismatches += 1
                first = first or (m, bit, expected)
        results.append((chain, compared, mismatches, unknown, first))
    return results


# ---------------------------------------------------------------- commands

def run(args):
    start = time.monotonic()
    out = args.out
    os.makedirs(out, exist_ok=True)
    for stale in ("samples.txt", "scan_shift_tb.sim.log", "scan_model_tb.sim.log"):
        if os.path.exists(os.path.join(out, stale)):
            os.remove(os.path.join(out, stale))
    for path in [args.netlist] + (args.module_netlist or []) + [SRAM_MODEL]:
        if not os.path.isfile(path):
            raise CheckError(f"{path} not found")
    kit = kit_models()
    modules = {}
    sources = []
    for path in (args.module_netlist or []) + [args.netlist]:
        parsed = parse_file(path)
        for name, module in parsed.items():
            if name in modules:
                raise CheckError(f"module {name} defined twice")
            modules[name] = module
        sources.append((path, sum(1 for module in parsed.values()
                                  for instance in module.instances if CELL_TYPE.match(instance[0]))))
    design = Design(modules, args.level, kit)
    parse_seconds = time.monotonic() - start
    hierarchy = ", ".join(f"{name} x{count}" for name, count in sorted(design.module_count.items()))
    print(f"scan shift simulation of {args.level}: {len(design.cells)} cells ({hierarchy}), "
          f"read in {parse_seconds:.1f} s")

    chains, flop_count, unchained = trace(design)
    failures = [chain.error for chain in chains if chain.error]
    if unchained:
        failures.append(f"{len(unchained)} of {flop_count} scan flops are on no chain, "
                        f"such as {', '.join(unchained[:3])}")
    print(f"trace: {len(chains)} chains, {sum(c.length for c in chains)} of {flop_count} scan flops on chains "
          f"(listed in {out}/chains.txt)")
    write_chains(design, chains, os.path.join(out, "chains.txt"))
    others = {}
    for cell in design.cells:
        if cell[2] in design.kit_flops and not SCAN_FLOP.match(cell[2]):
            others[cell[1]] = others.get(cell[1], 0) + 1
    if others:
        print("not scanned: " + ", ".join(f"{count} {name}" for name, count in sorted(others.items())))
    if failures:
        print_table(chains, None, design)
        for failure in failures:
            print(f"FAIL {failure}")
        print(f"SCAN SIM FAIL: {args.level}, the trace failed")
        return 1

    if args.trace_only:
        print_table(chains, None, design)
        print(f"SCAN TRACE PASS: {args.level}, {len(chains)} chains traced, not simulated")
        return 0

    length = max(chain.length for chain in chains) + EXTRA_BITS
    bench = os.path.join(out, "scan_shift_tb.sv")
    stim_path = os.path.join(out, "stimulus.mem")
    samples_path = os.path.join(out, "samples.txt")
    wrappers = os.path.join(out, "cells_scansim.v")
    stream = write_stimulus(chains, length, stim_path)
    clocks = write_bench(design, chains, length, bench, stim_path, samples_path)
    cell_wrappers(design, wrappers)
    copies = []
    for path, count in sources:
        copy = os.path.join(out, os.path.basename(os.path.dirname(os.path.abspath(path))) + "_" + os.path.basename(path))
        renamed_copy(path, copy, count, design.kit_flops)
        copies.append(copy)
    files = [bench, wrappers] + copies + [SRAM_MODEL] + [os.path.join(KIT, model) for model in KIT_MODELS]
    print(f"simulation: {args.sim}, {length} shift cycles on {', '.join(clocks)}, "
          f"scan_en=1" + (", scan_mode=1" if "scan_mode" in design.top.directions else ""))
    model_check(args, out, wrappers)
    times = simulate(args, files, out, args.timeout)
    results = compare(chains, clocks, stream, length, samples_path)
    failed = print_table(chains, results, design)
    total = time.monotonic() - start
    print(f"times: read and trace {parse_seconds:.1f} s, compile {times['compile']:.1f} s, "
          f"simulation {times['run']:.1f} s, total {total:.1f} s")
    if args.sim == "verilator":
        print("note: verilator is two-state, so no unknown value can be seen on scan_out")
    if failed:
        print(f"SCAN SIM FAIL: {args.level}, {failed} of {len(chains)} chains failed")
        return 1
    print(f"SCAN SIM PASS: {args.level}, {len(chains)} chains")
    return 0


def write_chains(design, chains, path):
    with open(path, "w") as handle:
        for chain in chains:
            if chain.error:
                handle.write(f"chain {chain.index}: {chain.error}\n")
                continue
            handle.write(f"chain {chain.index}: clock {chain.clock}, length {chain.length}, parity {chain.parity}, "
                         f"{chain.inverters} inverters, {chain.buffers} buffers\n")
            for position, number in enumerate(chain.flops, 1):
                handle.write(f"  {position} {design.cells[number][0]}\n")


def print_table(chains, results, design):
    print(f"{'chain':>5} {'in':>9} {'clock':>8} {'length':>6} {'parity':>6} {'inv':>3} {'buf':>3} "
          f"{'compared':>8} {'wrong':>5} {'x':>5}  result")
    failed = 0
    rows = results or [(chain, None, None, None, None) for chain in chains]
    for chain, compared, mismatches, unknown, first in rows:
        if chain.error:
            print(f"{chain.index:>5} {'-':>9} {'-':>8} {'-':>6} {'-':>6} {'-':>3} {'-':>3} {'-':>8} {'-':>5} {'-':>5}  "
                  f"FAIL chain {chain.index} not traced")
            failed += 1
            continue
        head = (f"{chain.index:>5} {chain.scope(design):>9} {chain.clock:>8} {chain.length:>6} {chain.parity:>6} "
                f"{chain.inverters:>3} {chain.buffers:>3}")
        if compared is None:
            print(f"{head} {'-':>8} {'-':>5} {'-':>5}  traced")
            continue
        if mismatches or unknown:
            m, bit, expected = first
            verdict = (f"FAIL chain {chain.index}: first bad bit after edge {m}, "
                       f"scan_out[{chain.index}]={bit}, expected {expected}")
            failed += 1
        else:
            verdict = "PASS"
        print(f"{head} {compared:>8} {mismatches:>5} {unknown:>5}  {verdict}")
    return failed


def mutate(source, target, edits):
    """Copy of a netlist with the pins of some instances reconnected:
    edits maps an instance name to {pin: new connection text}."""
    modules = parse_file(source)
    with open(source) as handle:
        text = handle.read()
    spans = []
    for module in modules.values():
        for cell, name, pins, start, end in module.instances:
            if name in edits:
                spans.append((start, end, name))
    if len(spans) != len(edits):
        raise CheckError("instances to edit not found in the netlist")
    for start, end, name in sorted(spans, reverse=True):
        statement = text[start:end]
        for pin, connection in edits[name].items():
            statement, count = re.subn(r"\.%s\s*\(([^()]*)\)" % re.escape(pin),
                                       lambda _match: f".{pin}({connection})", statement)
            if count != 1:
                raise CheckError(f"pin {pin} of {name} not found")
        text = text[:start] + statement + text[end:]
    with open(target, "w") as handle:
        handle.write(text)


def bad(args):
    """Two broken copies of a level netlist, each of which must fail: one
    with the SI connections of a flop on chain A and one on chain B
    swapped, which the trace must reject on both chains, and one with the
    scan enable of a flop on chain C tied low, which traces and must fail
    in the simulation on chain C."""
    os.makedirs(args.out, exist_ok=True)
    kit = kit_models()
    modules = parse_file(args.netlist)
    design = Design(modules, args.level, kit)
    chains, _count, _unchained = trace(design)
    for chain in chains:
        if chain.error:
            raise CheckError(f"the netlist given to break is not good: {chain.error}")
    a, b, c = args.swap_chains + [args.se_chain]
    for index in (a, b, c):
        if index >= len(chains):
            raise CheckError(f"the level has no chain {index}")
    flop_a = chains[a].flops[chains[a].length // 2]
    flop_b = chains[b].flops[chains[b].length // 2]
    flop_c = chains[c].flops[chains[c].length // 2]
    name_a = design.cells[flop_a][0]
    name_b = design.cells[flop_b][0]
    name_c = design.cells[flop_c][0]
    si_text = {}
    with open(args.netlist) as handle:
        text = handle.read()
    for name in (name_a, name_b):
        match = None
        for module in modules.values():
            for cell, instance, pins, start, end in module.instances:
                if instance == name:
                    match = re.search(r"\.SI\s*\(([^()]*)\)", text[start:end])
        if match is None:
            raise CheckError(f"SI of {name} not found")
        # kept with its trailing space, which ends an escaped name
        si_text[name] = match.group(1)

    cases = [
        ("swap", {name_a: {"SI": si_text[name_b]}, name_b: {"SI": si_text[name_a]}}, [a, b],
         f"SI of {name_a} (chain {a}) and {name_b} (chain {b}) swapped"),
        ("se_low", {name_c: {"SE": "1'b0"}}, [c],
         f"SE of {name_c} (chain {c}, flop {chains[c].length // 2 + 1} of {chains[c].length}) tied to 0"),
    ]
    status = 0
    for label, edits, expected, what in cases:
        folder = os.path.join(args.out, label)
        os.makedirs(folder, exist_ok=True)
        netlist = os.path.join(folder, os.path.basename(args.netlist))
        mutate(args.netlist, netlist, edits)
        print(f"bad netlist {label}: {what}")
        command = [sys.executable, os.path.abspath(__file__), "run", "--level", args.level,
                   "--netlist", netlist, "--out", folder, "--sim", args.sim,
                   "--timeout", str(args.timeout), "--jobs", str(args.jobs)]
        process = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        lines = process.stdout.splitlines()
        with open(os.path.join(folder, "check.log"), "w") as handle:
            handle.write(process.stdout)
        for line in lines:
            if "FAIL" in line or line.startswith("times"):
                print("  " + line)
        verdict = [line for line in lines if line.startswith("SCAN SIM ")]
        named = all(any(re.search(rf"FAIL chain {index}\b", line) for line in lines) for index in expected)
        others = [line for line in lines if re.search(r"FAIL chain (\d+)", line)
                  and int(re.search(r"FAIL chain (\d+)", line).group(1)) not in expected]
        if process.returncode == 1 and verdict and verdict[-1].startswith("SCAN SIM FAIL") and named and not others:
            print(f"  the check fails on chain {' and '.join(map(str, expected))} as expected")
        else:
            print(f"  the check did not fail as expected on chain {' and '.join(map(str, expected))} "
                  f"(exit {process.returncode}, log {folder}/check.log)")
            status = 1
    print("SCAN SIM BAD PASS: both broken netlists fail" if status == 0 else "SCAN SIM BAD FAIL")
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("run", "bad"):
        command = commands.add_parser(name)
        command.add_argument("--level", default="slice_engine")
        command.add_argument("--netlist", required=True)
        command.add_argument("--out", required=True)
        command.add_argument("--sim", choices=("icarus", "verilator"), default="icarus")
        command.add_argument("--timeout", type=int, default=3600)
        command.add_argument("--jobs", type=int, default=4)
        if name == "run":
            command.add_argument("--module-netlist", action="append",
                                 help="netlist of a module that the level instantiates")
            command.add_argument("--trace-only", action="store_true",
                                 help="trace the chains and stop before the simulation")
        else:
            command.add_argument("--swap-chains", type=int, nargs=2, default=[2, 5])
            command.add_argument("--se-chain", type=int, default=3)
    args = parser.parse_args()
    try:
        return run(args) if args.command == "run" else bad(args)
    except CheckError as error:
        print(f"FAIL {error}")
        print("SCAN SIM FAIL: the check could not run to its end")
        return 1


if __name__ == "__main__":
    sys.exit(main())
