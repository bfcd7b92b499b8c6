import argparse
import glob
import gzip
import json
import math
import os
import random
import re
import subprocess
import sys

import odb
import openroad

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import b1_gates  # noqa: E402

# The cone of each changed register, from B1's RTL of the changed module,
# mapped onto spare cells of A0's routed database. The module is synthesized
# with flow/synth.tcl and the spare groups' gates alone; that mapping is for
# delay and adds inverters around every two-input gate, so its cone is mapped
# again for area by abc on the same gates, and the two cones are proved equal
# by SAT. A gate whose function and inputs an A0 cell already has is taken
# from that cell. Every other gate goes to the free spare cell of its type
# nearest to the mean place of its drivers and of the pins it feeds. A
# changed register that A0 feeds through hold or repair buffers takes its
# new input at the head of that chain, so that the buffers stay in its path.
# The edits are written as a plan that flow/b1_eco.tcl applies.

LIB_DIR = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
LVT_LIBS = [
    "asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
]
SPARE_TYPES = sorted(gate for gate in b1_gates.SPARE_GATES if not gate.startswith("TIE"))
INPUT_PINS = ("A", "B", "A1", "A2", "B1", "B2", "C")
SYMMETRIC = {"NAND2", "NOR2", "XOR2"}


BUFFERS = {"BUF", "HB1", "HB2", "HB3", "HB4"}


def function_of(master):
    """NAND2x1_ASAP7_75t_L, NAND2xp5_ASAP7_75t_R and NAND2x1p5_ASAP7_75t_SL are all NAND2."""
    match = re.match(r"^(.+?)x(p?\d+\w*)_ASAP7_75t_[A-Z]+$", master)
    return match.group(1) if match else master


def plain(name):
    return name.replace("\\", "")


# cone extraction and the area mapping

def cone_cells(netlist, pattern):
    """The changed registers and the cells of their fan-in cone."""
    cells, drivers, aliases = netlist
    roots = sorted(name for name, (kind, _) in cells.items()
                   if b1_gates.SEQUENTIAL.match(kind) and re.match(pattern, b1_gates.base_name(name)))
    _, found = b1_gates.cone(netlist, pattern, True)
    return roots, found


def resolve(netlist, net):
    _, drivers, aliases = netlist
    while net in aliases and net not in drivers:
        net = aliases[net]
    return net


def write_cone(netlist, roots, found, path):
    """The cone as a module whose inputs are the register outputs and ports it reads."""
    cells, drivers, _ = netlist
    names = {}

    def local(net):
        net = resolve(netlist, net)
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    inputs = {}
    outputs = {}
    body = []
    for name in sorted(found):
        kind, pins = cells[name]
        ports = []
        for pin, net in sorted(pins.items()):
            net = resolve(netlist, net)
            if pin not in b1_gates.OUTPUT_PINS:
                driver = drivers.get(net)
                if driver is None or driver not in found:
                    if driver is None:
                        source = ("port", net)
                    else:
                        source = ("register", b1_gates.base_name(driver),
                                  next(p for p, n in cells[driver][1].items() if n == net))
                    inputs[local(net)] = source
            ports.append(f".{pin}({local(net)})")
        body.append(f"  {kind} c{len(body)} ({', '.join(ports)});")
    for root in roots:
        net = resolve(netlist, cells[root][1]["D"])
        if drivers.get(net) not in found:
            driver = drivers.get(net)
            source = ("port", net) if driver is None else \
                ("register", b1_gates.base_name(driver), next(p for p, n in cells[driver][1].items() if n == net))
            inputs[local(net)] = source
        outputs[f"d{len(outputs)}"] = (b1_gates.base_name(root), local(net))
    lines = ["module b1_cone ("]
    lines.append(",\n".join([f"  input {name}" for name in sorted(inputs)] +
                            [f"  output {name}" for name in outputs]))
    lines.append(");")
    lines += [f"  wire {name};" for name in sorted(set(names.values()) - set(inputs))]
    lines += body
    lines += [f"  assign {port} = {net};" for port, (_, net) in outputs.items()]
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return inputs, outputs


def yosys(script, log):
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-q", "-l", log + ".full", "-p", script],
                                stdout=handle, stderr=subprocess.STDOUT)
    if status.returncode != 0:
        raise SystemExit(f"b1_map: yosys failed, see {log}.full")


def map_for_area(cone_path, folder, dont_use, words=False):
    """abc's area mapping of the cone on the spare gates, proved equal to the cone.
    words: the cone is written with operators, not gates."""
    libs = [os.path.join(LIB_DIR, name) for name in LVT_LIBS]
    functional = "; ".join(f"read_liberty -ignore_miss_func {lib}" for lib in libs)
    script = os.path.join(folder, "area.abc")
    with open(script, "w") as handle:
        handle.write("strash\ndch\namap\ntopo\nstime -p\n")
    mapped = os.path.join(folder, "cone_mapped.v")
    liberty = " ".join(f"-liberty {lib}" for lib in libs)
    excluded = " ".join(f"-dont_use {cell}" for cell in dont_use)
    yosys(f"{functional}; read_verilog {cone_path}; hierarchy -top b1_cone; flatten; "
          f"hierarchy -top b1_cone; {'proc; opt; techmap; opt; ' if words else ''}opt_clean; abc -script {script} {liberty} {excluded}; "
          f"opt_clean -purge; write_verilog -noattr {mapped}", os.path.join(folder, "map.log"))
    # the mapped cone against the synthesized one
    yosys(f"{functional}; read_verilog {cone_path}; rename b1_cone gold; read_verilog {mapped}; "
          f"rename b1_cone gate; flatten gold gate; "
          f"miter -equiv -flatten -make_outputs gold gate miter; hierarchy -top miter; "
          f"sat -verify -prove trigger 0 miter", os.path.join(folder, "prove.log"))
    return mapped


def read_mapped(path):
    """Cells (kind, pins) and output aliases of the mapped cone."""
    text = open(path).read()
    cells = []
    for kind, body in re.findall(r"^\s*(\w+_ASAP7_75t_\w)\s+\S+\s*\((.*?)\);", text, re.M | re.S):
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body))
        cells.append((kind, pins))
    assigns = dict((left.strip(), right.strip()) for left, right in
                   re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?);", text, re.M))
    for kind, _ in cells:
        if kind not in SPARE_TYPES:
            raise SystemExit(f"b1_map: the mapped cone holds {kind}, which no spare group has")
    if any(re.match(r"\d+'", value) for value in assigns.values()):
        raise SystemExit("b1_map: the mapped cone drives a constant")
    return cells, assigns


# the routed database

class Layout:
    def __init__(self, path):
        self.tech = openroad.Tech()
        self.design = openroad.Design(self.tech)
        self.design.readDb(path)
        self.block = self.design.getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.by_plain = {}
        self.by_base = {}
        for inst in self.block.getInsts():
            key = plain(inst.getName())
            self.by_plain[key] = inst
            self.by_base.setdefault(key.split("$")[0], []).append(inst)
        self.free = self.free_spares()

    def free_spares(self):
        """Spare gates: dont_touch, every input on a tie cell's net, output open."""
        free = {}
        for inst in self.block.getInsts():
            master = inst.getMaster().getName()
            if master not in SPARE_TYPES or not inst.isDoNotTouch():
                continue
            tied = True
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                net = iterm.getNet()
                if iterm.isOutputSignal():
                    tied &= net is None or len(net.getITerms()) + len(net.getBTerms()) <= 1
                elif net is None or not any(other.getInst().getMaster().getName().startswith("TIE")
                                            for other in net.getITerms() if other.isOutputSignal()):
                    tied = False
            if tied:
                free.setdefault(master, []).append(inst)
        return free

    def register(self, prefix, name):
        """A register of the module instance at prefix, by its synthesized name."""
        matches = self.by_base.get(f"{prefix}.{name}", [])
        if len(matches) != 1:
            return None
        return matches[0]

    def center(self, inst):
        box = inst.getBBox()
        return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)

    def forward_registers(self, net, depth=4):
        """Registers whose D pin a net reaches through logic."""
        found = set()
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, level = stack.pop()
            if net is None or net.getName() in seen or level > depth:
                continue
            seen.add(net.getName())
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                if b1_gates.SEQUENTIAL.match(master):
                    if iterm.getMTerm().getName() == "D":
                        found.add(inst)
                    continue
                for out in inst.getITerms():
                    if out.isOutputSignal():
                        stack.append((out.getNet(), level + 1))
        return found

    def existing_gate(self, kind, inputs):
        """An A0 cell of the same function on the same input nets; its output net."""
        function = function_of(kind)
        first = next(iter(inputs.values()))
        for iterm in first.getITerms():
            inst = iterm.getInst()
            if function_of(inst.getMaster().getName()) != function or inst.isDoNotTouch():
                continue
            pins = {term.getMTerm().getName(): term.getNet() for term in inst.getITerms()
                    if term.isInputSignal()}
            wanted = {pin: net.getName() for pin, net in inputs.items()}
            have = {pin: net.getName() if net else None for pin, net in pins.items()}
            if have == wanted or (function in SYMMETRIC and sorted(have.values()) == sorted(wanted.values())):
                out = next(term for term in inst.getITerms() if term.isOutputSignal())
                if out.getNet() is not None:
                    return inst, out.getNet()
        return None, None

    def take_spare(self, kind, anchor):
        """The free spare of that type nearest to the anchor."""
        spares = self.free.get(kind, [])
        if not spares:
            raise SystemExit(f"b1_map: no free spare {kind} left")
        best = min(spares, key=lambda inst: math.dist(self.center(inst), anchor))
        spares.remove(best)
        return best, math.dist(self.center(best), anchor) / self.dbu

    def driver(self, net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm.getInst()
        return None

    def load_pin(self, iterm):
        """The pin that takes a changed register's new input: its D pin, or the
        input of the buffer chain (hold or repair buffers) that alone feeds it,
        so that the chain's delay stays in the path."""
        buffers = []
        while True:
            net = iterm.getNet()
            if net is None:
                break
            loads = [term for term in net.getITerms() if term.isInputSignal()]
            driver = self.driver(net)
            if (len(loads) != 1 or len(net.getBTerms()) or driver is None or driver.isDoNotTouch()
                    or function_of(driver.getMaster().getName()) not in BUFFERS):
                break
            buffers.append(driver)
            iterm = next(term for term in driver.getITerms() if term.isInputSignal())
        return iterm, buffers


def module_prefixes(layout, inputs):
    """Instances of the changed module: prefixes under which all input registers stand."""
    registers = [source for source in inputs.values() if source[0] == "register"]
    if not registers:
        raise SystemExit("b1_map: the cone reads no register, so its instances cannot be found")
    name = registers[0][1]
    prefixes = sorted({key[:key.rindex("." + name)] for key in layout.by_plain
                       if re.search(re.escape("." + name) + r"(\$|$)", key)})
    return [prefix for prefix in prefixes
            if all(layout.register(prefix, source[1]) for source in registers)]


def map_instance(layout, prefix, change, cone, a0_roots, plan, report):
    inputs, outputs, cells, assigns = cone
    # register outputs and the changed registers in this instance
    nets = {}
    places = {}
    for local, source in inputs.items():
        if source[0] != "register":
            raise SystemExit(f"b1_map: {prefix}: the cone reads port {source[1]}; only register inputs are handled")
        inst = layout.register(prefix, source[1])
        net = inst.findITerm(source[2]).getNet()
        if net is None:
            raise SystemExit(f"b1_map: {prefix}: {source[1]}/{source[2]} drives no net")
        nets[local] = net
        places[local] = layout.center(inst)
    targets = {}
    for port, (root, _) in outputs.items():
        inst = layout.register(prefix, root)
        if inst is None:
            # a register named after a module port takes the name of the
            # register it feeds: found as the one register that A0's cone of
            # it reaches from the same input registers
            sources = a0_roots.get(root)
            if not sources:
                raise SystemExit(f"b1_map: {prefix}: register {root} is not in the database and A0 has no cone for it")
            reached = None
            for name, pin in sources:
                found = layout.forward_registers(layout.register(prefix, name).findITerm(pin).getNet())
                reached = found if reached is None else reached & found
            if not reached or len(reached) != 1:
                raise SystemExit(f"b1_map: {prefix}: {len(reached or [])} registers match {root}")
            inst = reached.pop()
        pin, buffers = layout.load_pin(inst.findITerm("D"))
        targets[port] = (inst, pin, buffers)
    by_net = {}
    for port, net in assigns.items():
        by_net.setdefault(net, []).append(port)

    # gates in order of their inputs, each on the nearest free spare of its
    # type to the mean place of its drivers and of the pins it feeds
    pending = list(cells)
    used = []
    reused = []
    while pending:
        progress = False
        for cell in list(pending):
            kind, pins = cell
            ins = {pin: net for pin, net in pins.items() if pin in INPUT_PINS}
            if not all(net in nets for net in ins.values()):
                continue
            out_pin, out_net = next((pin, net) for pin, net in pins.items() if pin not in INPUT_PINS)
            db_inputs = {pin: nets[net] for pin, net in ins.items()}
            inst, existing = None, None
            # a net that the ECO makes has no A0 load to reuse
            if not any(isinstance(net, str) for net in db_inputs.values()):
                inst, existing = layout.existing_gate(kind, db_inputs)
            if existing is not None:
                nets[out_net] = existing
                places[out_net] = layout.center(inst)
                reused.append(f"{plain(inst.getName())} ({inst.getMaster().getName()})")
            else:
                points = [places[net] for net in ins.values()]
                for port in [out_net] + by_net.get(out_net, []):
                    if port in targets:
                        points.append(layout.center(targets[port][1].getInst()))
                anchor = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
                spare, distance = layout.take_spare(kind, anchor)
                name = f"{re.sub(r'[^A-Za-z0-9]+', '_', prefix)}_b1_n{len(used)}"
                plan.append(f"net {name}")
                for pin, net in db_inputs.items():
                    plan.append(f"connect {spare.getName()} {pin} {net if isinstance(net, str) else net.getName()}")
                plan.append(f"connect {spare.getName()} {out_pin} {name}")
                nets[out_net] = name
                places[out_net] = layout.center(spare)
                used.append((spare, kind, distance))
            pending.remove(cell)
            progress = True
        if not progress:
            raise SystemExit(f"b1_map: {prefix}: the mapped cone has a loop or an undriven net")

    # the changed registers' inputs; one whose new input is the A0 net
    # that already reaches it, through buffers or not, keeps its wiring
    changed = 0
    through_buffers = 0
    for port, (inst, pin, buffers) in sorted(targets.items()):
        local = assigns.get(port, port)
        net = nets[local]
        name = net if isinstance(net, str) else net.getName()
        current = pin.getNet()
        if current is not None and current.getName() == name:
            continue
        plan.append(f"connect {pin.getInst().getName()} {pin.getMTerm().getName()} {name}")
        changed += 1
        through_buffers += bool(buffers)
    kinds = {}
    for _, kind, _ in used:
        kinds[function_of(kind)] = kinds.get(function_of(kind), 0) + 1
    farthest = max((distance for _, _, distance in used), default=0.0)
    groups = sorted({re.sub(r"_[A-Z]\w*$", "", spare.getName()) for spare, _, _ in used})
    report.append({"change": change["name"], "instance": plain(prefix), "gates": len(used),
                   "types": kinds, "reused": reused, "registers_rewired": changed,
                   "rewired_through_buffers": through_buffers,
                   "spares": [{"name": spare.getName(), "kind": kind, "um_from_anchor": round(distance, 2),
                               "at_um": [round(value / layout.dbu, 3) for value in layout.center(spare)]}
                              for spare, kind, distance in used],
                   "farthest_um": round(farthest, 1), "groups": groups})
    print(f"b1_map: {change['name']} in {plain(prefix)}: {len(used)} spare gates "
          f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}) from {', '.join(groups)}, "
          f"farthest {farthest:.1f} um from the mean place of its pins; {len(reused)} A0 cells reused; "
          f"{changed} register inputs rewired ({through_buffers} at the head of their buffer chain)")
    for spare, kind, distance in used:
        x, y = layout.center(spare)
        print(f"b1_map:   {spare.getName()} {kind} at ({x / layout.dbu:.2f}, {y / layout.dbu:.2f}) um, "
              f"{distance:.1f} um from its pins' mean place")
    for cell in reused:
        print(f"b1_map:   reused {cell}")
    return len(used)


def a0_cone_sources(a0_netlist, change):
    """For each changed register in A0's module netlist, the registers its cone reads."""
    cells, drivers, _ = a0_netlist
    result = {}
    for pattern in change["cones"]:
        for name, (kind, pins) in cells.items():
            if not (b1_gates.SEQUENTIAL.match(kind) and re.match(pattern, b1_gates.base_name(name))):
                continue
            sources = set()
            stack = [pins.get("D", "")]
            seen = set()
            while stack:
                net = resolve(a0_netlist, stack.pop())
                if net in seen:
                    continue
                seen.add(net)
                driver = drivers.get(net)
                if driver is None:
                    continue
                kind_d, pins_d = cells[driver]
                if b1_gates.SEQUENTIAL.match(kind_d):
                    sources.add((b1_gates.base_name(driver), next(p for p, n in pins_d.items() if n == net)))
                    continue
                stack.extend(value for pin, value in pins_d.items() if pin not in b1_gates.OUTPUT_PINS)
            result[b1_gates.base_name(name)] = sorted(sources)
    return result



# the underrun flag at the top: STATUS's spare bit on a spare flop, and the
# read path's bit of that register

FLAG_BIT = 4


def liberty_functions(platform):
    """Output functions of the kit's gates as Python expressions, by cell and pin."""
    functions = {}
    for path in glob.glob(os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_*_SS_nldm_*.lib*")):
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin and not b1_gates.SEQUENTIAL.match(cell):
                    text = match.group(1)
                    if "^" in text:
                        raise SystemExit(f"b1_map: {cell}/{pin}: function '{text}' has an operator that is not read")
                    text = text.replace("!", " not ").replace("*", " and ").replace("+", " or ")
                    functions.setdefault(cell, {})[pin] = compile(text.strip(), f"{cell}/{pin}", "eval")
    if not functions:
        raise SystemExit(f"b1_map: no Liberty functions read under {platform}")
    return functions


class Logic:
    """Nets of the database as functions of register outputs, macro outputs,
    ports and tie cells, evaluated through the gates' Liberty functions."""

    def __init__(self, layout, functions):
        self.layout = layout
        self.functions = functions
        self.supports = {}

    def source(self, net):
        """("gate", instance, output pin), ("var", register or port, inverted) or ("const", value)."""
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            if master.getName().startswith("TIEHI"):
                return ("const", True)
            if master.getName().startswith("TIELO"):
                return ("const", False)
            if master.isBlock() or b1_gates.SEQUENTIAL.match(master.getName()):
                name = plain(inst.getName()) if not master.isBlock() else f"{plain(inst.getName())}/{pin}"
                return ("var", name, pin == "QN")
            if pin not in self.functions.get(master.getName(), {}):
                raise SystemExit(f"b1_map: no Liberty function for {master.getName()}/{pin}")
            return ("gate", inst, pin)
        if net.getBTerms():
            return ("var", net.getBTerms()[0].getName(), False)
        raise SystemExit(f"b1_map: net {net.getName()} has no driver")

    def inputs(self, inst):
        return {term.getMTerm().getName(): term.getNet() for term in inst.getITerms() if term.isInputSignal()}

    def support(self, net, limit=24):
        """The variables a net depends on, or None beyond the limit."""
        name = net.getName()
        if name in self.supports:
            return self.supports[name]
        self.supports[name] = None
        kind = self.source(net)
        if kind[0] == "var":
            result = frozenset([kind[1]])
        elif kind[0] == "const":
            result = frozenset()
        else:
            result = frozenset()
            for other in self.inputs(kind[1]).values():
                more = self.support(other, limit) if other is not None else frozenset()
                if more is None:
                    result = None
                    break
                result |= more
                if len(result) > limit:
                    result = None
                    break
        self.supports[name] = result
        return result

    def value(self, net, assignment, memo=None):
        memo = {} if memo is None else memo
        name = net.getName()
        if name in memo:
            return memo[name]
        kind = self.source(net)
        if kind[0] == "const":
            result = kind[1]
        elif kind[0] == "var":
            result = assignment[kind[1]] != kind[2]
        else:
            inst, pin = kind[1], kind[2]
            values = {term: self.value(other, assignment, memo) for term, other in self.inputs(inst).items()}
            result = bool(eval(self.functions[inst.getMaster().getName()][pin], {}, values))
        memo[name] = result
        return result

    def table(self, net, variables):
        """The net's truth table over the variables, as the set of true states."""
        variables = sorted(variables)
        true = set()
        for index in range(1 << len(variables)):
            state = {name: bool(index >> bit & 1) for bit, name in enumerate(variables)}
            if self.value(net, state):
                true.add(tuple(state[name] for name in variables))
        return variables, true

    def cone_nets(self, net, depth=12):
        """Nets of a net's fan-in cone up to registers, nearest first."""
        order = []
        seen = set()
        frontier = [net]
        for _ in range(depth):
            following = []
            for current in frontier:
                if current is None or current.getName() in seen:
                    continue
                seen.add(current.getName())
                order.append(current)
                kind = self.source(current)
                if kind[0] == "gate":
                    following.extend(self.inputs(kind[1]).values())
            frontier = following
        return order


def clock_root(layout, inst):
    """The port that clocks a register, through the tree's buffers and clock gates."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = layout.driver(net)
        if driver is None:
            return None
        pins = [term for term in driver.getITerms() if term.isInputSignal()]
        clock = driver.findITerm("CLK")
        net = clock.getNet() if clock is not None else (pins[0].getNet() if len(pins) == 1 else None)
    return None


def bit_base(names, bit):
    """Bus names among a register set that hold exactly that bit of the bus."""
    found = set()
    for name in names:
        match = re.match(r"^(.*)\[(\d+)\]$", name.split("$")[0])
        if match and int(match.group(2)) == bit:
            found.add(match.group(1))
    return found


def single_state(logic, net, variables):
    """The one state in which the net is true, or None."""
    names, true = logic.table(net, variables)
    if len(true) != 1:
        return None
    return dict(zip(names, next(iter(true))))


def map_flag(layout, logic, options, folder, dont_use, plan, report):
    # STATUS, by the register names that synthesis gave it
    instances = {}
    for key, insts in layout.by_base.items():
        match = re.match(r"^(.*)\.status_q\[(\d+)\]$", key)
        if match and len(insts) == 1:
            instances.setdefault(match.group(1), {})[int(match.group(2))] = insts[0]
    if len(instances) != 1:
        raise SystemExit(f"b1_map: {len(instances)} register sets named status_q in {options.db}, one expected")
    prefix, status = next(iter(instances.items()))
    if sorted(status) != list(range(FLAG_BIT)):
        raise SystemExit(f"b1_map: {prefix}.status_q has bits {sorted(status)}, expected 0 to {FLAG_BIT - 1}")
    print(f"b1_map: STATUS is {prefix}.status_q[{FLAG_BIT - 1}:0] ({len(status)} registers)")
    status_d = {bit: layout.load_pin(inst.findITerm("D"))[0].getNet() for bit, inst in status.items()}
    supports = {bit: logic.support(net) for bit, net in status_d.items()}
    if any(support is None for support in supports.values()):
        raise SystemExit("b1_map: a STATUS bit's next state reads more than 24 registers and ports")

    # the write data: the one bus of which each STATUS bit reads its own bit
    bases = None
    for bit, support in supports.items():
        own = bit_base(support, bit)
        others = set().union(*(bit_base(support, other) for other in range(32) if other != bit))
        bases = (own - others) if bases is None else bases & (own - others)
    bases.discard(f"{prefix}.status_q")
    if len(bases) != 1:
        raise SystemExit(f"b1_map: {len(bases)} buses feed each STATUS bit its own bit: {sorted(bases)}")
    data_base = bases.pop()
    data_register = layout.by_base.get(f"{data_base}[{FLAG_BIT}]", [None])[0]
    if data_register is None:
        raise SystemExit(f"b1_map: no register {data_base}[{FLAG_BIT}] for the flag's write data")
    print(f"b1_map: STATUS write data {data_base}[{FLAG_BIT - 1}:0]; the flag's is {plain(data_register.getName())}")

    # the write strobe, a net that every bit's next state reads, and the reset
    common = set.intersection(*({net.getName() for net in logic.cone_nets(d)} for d in status_d.values()))
    shared = set.intersection(*(set(support) for support in supports.values()))
    shared = {name for name in shared if not any(name.startswith(base + "[") for base in [data_base])}
    # the strobe is the shared net, true in one state alone, that reads the
    # most registers: the reset's gating (scan_mode and the synchronizer)
    # is such a net too, nearer the STATUS bits in some netlists
    strobe_net = None
    resets = []
    for net in logic.cone_nets(status_d[0]):
        support = logic.support(net)
        if support is None or not support <= shared:
            continue
        if len(support) <= 4:
            resets.append(net)
        if len(support) > 1 and net.getName() in common and single_state(logic, net, support):
            if strobe_net is None or len(support) > len(logic.support(strobe_net)):
                strobe_net = net
    if strobe_net is None:
        raise SystemExit("b1_map: the STATUS bits share no write strobe")
    write_state = single_state(logic, strobe_net, logic.support(strobe_net))
    index_names = sorted((name for name in write_state if re.search(r"index\[\d+\]$", name.split("$")[0])),
                         key=lambda name: int(re.search(r"\[(\d+)\]", name.split("$")[0]).group(1)))
    status_index = sum(write_state[name] << bit for bit, name in enumerate(index_names))
    print(f"b1_map: STATUS write strobe {strobe_net.getName()}, true in one of "
          f"{1 << len(write_state)} states: {', '.join(f'{name} {int(value)}' for name, value in sorted(write_state.items()))} "
          f"(index {status_index})")

    # the reset: the nearest net, apart from the strobe's registers, at one
    # of whose states every bit's next state is 0
    def clears(net):
        variables = sorted(logic.support(net))
        for state in range(1 << len(variables)):
            forced = {name: bool(state >> n & 1) for n, name in enumerate(variables)}
            zero = True
            for bit, d in status_d.items():
                others = sorted(supports[bit] - set(variables))
                for other in range(1 << len(others)):
                    assignment = {name: bool(other >> n & 1) for n, name in enumerate(others)}
                    assignment.update(forced)
                    if logic.value(d, assignment):
                        zero = False
                        break
                if not zero:
                    break
            if zero:
                return forced, logic.value(net, forced)
        return None, None
    reset_net = active = reset_state = None
    for net in resets:
        if logic.support(net) & set(write_state):
            continue
        reset_state, active = clears(net)
        if active is not None:
            reset_net = net
            break
    if reset_net is None:
        raise SystemExit("b1_map: no net shared by the STATUS bits clears them")
    print(f"b1_map: STATUS reset {reset_net.getName()}, active at {int(active)} "
          f"({', '.join(f'{name} {int(value)}' for name, value in sorted(reset_state.items()))})")

    # the starvation registers, whose OR sets the flag
    starve = sorted((insts[0] for key, insts in layout.by_base.items()
                     if re.match(re.escape(prefix) + r"\.starve_q\[\d+\]$", key)), key=lambda inst: inst.getName())
    if len(starve) != 4:
        raise SystemExit(f"b1_map: {len(starve)} registers {prefix}.starve_q, 4 expected")
    starve_names = {plain(inst.getName()) for inst in starve}
    starve_nets = [next(term.getNet() for term in inst.getITerms() if term.isOutputSignal()) for inst in starve]

    # the read path: the register that each STATUS bit reaches through the
    # read multiplexer, and the register of the other clock that samples it
    def reached(inst, depth=10):
        net = next(term.getNet() for term in inst.getITerms() if term.isOutputSignal())
        return {plain(other.getName()) for other in layout.forward_registers(net, depth)} - {plain(inst.getName())}
    read_bases = set.intersection(*(bit_base(reached(inst), bit) for bit, inst in status.items()))
    if len(read_bases) != 1:
        raise SystemExit(f"b1_map: the STATUS bits reach {len(read_bases)} read registers of their own bit: {sorted(read_bases)}")
    read_base = read_bases.pop()
    read_register = layout.by_base.get(f"{read_base}[{FLAG_BIT}]", [None])[0]
    if read_register is None:
        raise SystemExit(f"b1_map: synthesis removed {read_base}[{FLAG_BIT}] from the read path; "
                         f"the bit is to be rebuilt from spare flops")
    crossing_bases = set.intersection(*(bit_base(reached(layout.by_base[f"{read_base}[{bit}]"][0], 3), bit)
                                        for bit in range(FLAG_BIT + 1)))
    if len(crossing_bases) != 1:
        raise SystemExit(f"b1_map: the read registers of bits 0 to {FLAG_BIT} reach {len(crossing_bases)} "
                         f"registers of their own bit: {sorted(crossing_bases)}; bit {FLAG_BIT}'s crossing is to be rebuilt")
    crossing_base = crossing_bases.pop()
    crossing_register = layout.by_base[f"{crossing_base}[{FLAG_BIT}]"][0]
    status_clock = clock_root(layout, status[0])
    read_clock = clock_root(layout, read_register)
    crossing_clock = clock_root(layout, crossing_register)
    print(f"b1_map: read path {read_base}[{FLAG_BIT}] on {read_clock}, sampled by {crossing_base}[{FLAG_BIT}] on "
          f"{crossing_clock}; STATUS on {status_clock}")
    if read_clock != status_clock or crossing_clock == status_clock or None in (read_clock, crossing_clock):
        raise SystemExit("b1_map: the read path's clocks are not STATUS's and the APB side's")

    # the read register's strobe and STATUS's index decode in its next state
    read_pin, read_buffers = layout.load_pin(read_register.findITerm("D"))
    read_d = read_pin.getNet()
    request = {name for name, value in write_state.items() if name not in index_names and
               not re.search(r"write$", name.split("$")[0])}
    read_strobe = index_net = None
    for net in logic.cone_nets(read_d) + logic.cone_nets(strobe_net):
        support = logic.support(net)
        if support is None:
            continue
        state = single_state(logic, net, support) if support in (frozenset(request), frozenset(index_names)) else None
        if state is None or any(write_state[name] != value for name, value in state.items()):
            continue
        if support == frozenset(request) and read_strobe is None:
            read_strobe = net
        if support == frozenset(index_names) and index_net is None:
            index_net = net
    if read_strobe is None or index_net is None:
        raise SystemExit(f"b1_map: no request strobe ({sorted(request)}) or index decode in the read path")
    print(f"b1_map: read strobe {read_strobe.getName()} ({', '.join(sorted(request))}), "
          f"index {status_index} decode {index_net.getName()}")

    # A0 reads 0 into the bit at STATUS's index; a random check of the read
    # register's next state there, since its support is too wide to list
    variables = set()
    for net in logic.cone_nets(read_d, 40):
        kind = logic.source(net)
        if kind[0] == "var":
            variables.add(kind[1])
    generator = random.Random(1)
    for _ in range(512):
        assignment = {name: generator.random() < 0.5 for name in variables}
        assignment.update(write_state)
        for name in index_names:
            assignment[name] = write_state[name]
        if logic.value(read_d, assignment):
            raise SystemExit(f"b1_map: {read_base}[{FLAG_BIT}]'s next state is not 0 at STATUS's index")

    # the flag's flop: the free spare scan flop nearest to STATUS on its clock
    anchor = tuple(sum(layout.center(inst)[axis] for inst in status.values()) / len(status) for axis in (0, 1))
    flops = []
    for inst in layout.block.getInsts():
        master = inst.getMaster().getName()
        if not master.startswith("SDF"):
            continue
        d = inst.findITerm("D").getNet()
        if d is None or logic.source(d)[0] != "const":
            continue
        if clock_root(layout, inst) == status_clock:
            flops.append(inst)
    if not flops:
        raise SystemExit(f"b1_map: no free spare scan flop on {status_clock}")
    flop = min(flops, key=lambda inst: math.dist(layout.center(inst), anchor))
    flop_leaf = flop.findITerm("CLK").getNet().getName()
    print(f"b1_map: {len(flops)} free spare scan flops on {status_clock}; the flag takes {plain(flop.getName())} "
          f"on leaf {flop_leaf}, {math.dist(layout.center(flop), anchor) / layout.dbu:.1f} um from STATUS")
    flag_out = flop.findITerm("QN")
    if flag_out.getNet() is None:
        raise SystemExit(f"b1_map: {plain(flop.getName())} drives no net")

    # the flag's logic as B1's RTL gives it, on A0's nets
    data_out = next(term for term in data_register.getITerms() if term.isOutputSignal())
    sources = {
        "flag_n": flag_out.getNet(),
        "data_q": data_out.getNet(),
        "write": strobe_net,
        "reset": reset_net,
        "strobe": read_strobe,
        "index": index_net,
        "read": read_d,
    }
    for n, net in enumerate(starve_nets):
        sources[f"starve{n}"] = net
    data_inverted = data_out.getMTerm().getName() == "QN"
    starve_inverted = [term.getMTerm().getName() == "QN" for inst in starve
                       for term in inst.getITerms() if term.isOutputSignal()]
    starve_terms = " | ".join(f"{'~' if inverted else ''}starve{n}" for n, inverted in enumerate(starve_inverted))
    cone = [
        "module b1_cone (",
        ",\n".join(f"  input {name}" for name in sources) + ",",
        "  output flag_d,",
        "  output read_d",
        ");",
        "  wire flag = ~flag_n;",
        f"  wire data = {'~' if data_inverted else ''}data_q;",
        f"  wire running = reset != 1'b{int(active)};",
        f"  assign flag_d = running & ((flag & ~(write & data)) | {starve_terms});",
        "  assign read_d = read | (strobe & index & flag);",
        "endmodule",
    ]
    cone_path = os.path.join(folder, "cone.v")
    with open(cone_path, "w") as handle:
        handle.write("\n".join(cone) + "\n")
    mapped = map_for_area(cone_path, folder, dont_use, words=True)
    cells, assigns = read_mapped(mapped)
    print(f"b1_map: underrun flag: {len(cells)} gates after the area mapping (proved equal to the flag's logic)")

    # gates on the nearest free spares, as for the engine's clamp
    nets = dict(sources)
    places = {name: layout.center(layout.driver(net)) if layout.driver(net) else anchor for name, net in sources.items()}
    targets = {"flag_d": flop.findITerm("D"), "read_d": read_pin}
    by_net = {}
    for port, net in assigns.items():
        by_net.setdefault(net, []).append(port)
    name_prefix = re.sub(r"[^A-Za-z0-9]+", "_", prefix)
    pending = list(cells)
    used = []
    while pending:
        progress = False
        for cell in list(pending):
            kind, pins = cell
            ins = {pin: net for pin, net in pins.items() if pin in INPUT_PINS}
            if not all(net in nets for net in ins.values()):
                continue
            out_pin, out_net = next((pin, net) for pin, net in pins.items() if pin not in INPUT_PINS)
            points = [places[net] for net in ins.values()]
            for port in [out_net] + by_net.get(out_net, []):
                if port in targets:
                    points.append(layout.center(targets[port].getInst()))
            anchor = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            spare, distance = layout.take_spare(kind, anchor)
            name = f"{name_prefix}_b1_n{len(used)}"
            plan.append(f"net {name}")
            for pin, net in ins.items():
                value = nets[net]
                plan.append(f"connect {spare.getName()} {pin} {value if isinstance(value, str) else value.getName()}")
            plan.append(f"connect {spare.getName()} {out_pin} {name}")
            nets[out_net] = name
            places[out_net] = layout.center(spare)
            used.append((spare, kind, distance))
            pending.remove(cell)
            progress = True
        if not progress:
            raise SystemExit("b1_map: the flag's mapped logic has a loop or an undriven net")
    for port, pin in targets.items():
        value = nets[assigns.get(port, port)]
        plan.append(f"connect {pin.getInst().getName()} {pin.getMTerm().getName()} "
                    f"{value if isinstance(value, str) else value.getName()}")

    kinds = {}
    for _, kind, _ in used:
        kinds[function_of(kind)] = kinds.get(function_of(kind), 0) + 1
    groups = sorted({re.sub(r"_[A-Z]\w*$", "", spare.getName()) for spare, _, _ in used})
    farthest = max((distance for _, _, distance in used), default=0.0)
    print(f"b1_map: underrun flag: {len(used)} spare gates ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}) "
          f"from {', '.join(groups)}, farthest {farthest:.1f} um from the mean place of its pins, and the flop "
          f"{plain(flop.getName())}; {plain(read_pin.getInst().getName())}/{read_pin.getMTerm().getName()} "
          f"rewired ({len(read_buffers)} buffers ahead of {plain(read_register.getName())})")
    for spare, kind, distance in used:
        x, y = layout.center(spare)
        print(f"b1_map:   {spare.getName()} {kind} at ({x / layout.dbu:.2f}, {y / layout.dbu:.2f}) um, "
              f"{distance:.1f} um from its pins' mean place")
    report.append({"change": "underrun flag", "instance": prefix, "gates": len(used), "types": kinds,
                   "flop": {"name": plain(flop.getName()), "clock": status_clock, "leaf": flop_leaf,
                            "at_um": [round(value / layout.dbu, 3) for value in layout.center(flop)]},
                   "status": f"{prefix}.status_q", "write_strobe": strobe_net.getName(), "reset": reset_net.getName(),
                   "write_data": f"{data_base}[{FLAG_BIT}]", "read_register": plain(read_register.getName()),
                   "read_strobe": read_strobe.getName(), "index_decode": index_net.getName(),
                   "crossing": plain(crossing_register.getName()), "crossing_clock": crossing_clock,
                   "spares": [{"name": spare.getName(), "kind": kind, "um_from_anchor": round(distance, 2),
                               "at_um": [round(value / layout.dbu, 3) for value in layout.center(spare)]}
                              for spare, kind, distance in used],
                   "farthest_um": round(farthest, 1), "groups": groups})
    return len(used)


def main():
    parser = argparse.ArgumentParser(prog="b1_map.py")
    parser.add_argument("--db", required=True, help="A0's routed database")
    parser.add_argument("--level", required=True, help="slice_engine or slice_compounder")
    parser.add_argument("--a0", default="rtl", help="A0 rtl folder")
    parser.add_argument("--b1", required=True, help="B1 rtl folder")
    parser.add_argument("--out", required=True, help="folder for the syntheses, the plan and the report")
    parser.add_argument("--limit", type=int, default=30, help="gates a change may use in one instance")
    options = parser.parse_args()

    os.makedirs(options.out, exist_ok=True)
    dont_use = b1_gates.spare_dont_use(os.environ["PLATFORM_DIR"])
    layout = Layout(options.db)
    print(f"b1_map: {options.db}: {sum(len(v) for v in layout.free.values())} free spare gates "
          f"({', '.join(f'{len(v)} {function_of(k)}' for k, v in sorted(layout.free.items()))})")
    plan = []
    report = []
    failed = False
    for change in b1_gates.CHANGES:
        if change["level"] != options.level:
            continue
        folder = os.path.join(options.out, change["module"])
        if change["module"] == "reg_file":
            os.makedirs(folder, exist_ok=True)
            logic = Logic(layout, liberty_functions(os.environ["PLATFORM_DIR"]))
            total = map_flag(layout, logic, options, folder, dont_use, plan, report)
            verdict = "PASS" if total <= options.limit else "FAIL"
            failed |= total > options.limit
            print(f"{verdict} {change['name']}: {total} spare gates and one spare flop in one {options.level}, "
                  f"limit {options.limit}")
            report.append({"change": change["name"], "instance": options.level, "gates": total,
                           "limit": options.limit, "verdict": verdict})
            continue
        b1_path = b1_gates.synthesize(options.b1, change, "B1", folder, dont_use)
        a0_path = b1_gates.synthesize(options.a0, change, "A0", folder, dont_use)
        b1_netlist = b1_gates.read_netlist(b1_path)
        a0_roots = a0_cone_sources(b1_gates.read_netlist(a0_path), change)
        roots, found = [], {}
        for pattern in change["cones"]:
            more_roots, more_found = cone_cells(b1_netlist, pattern)
            roots += more_roots
            found.update(more_found)
        cone_path = os.path.join(folder, "cone.v")
        inputs, outputs = write_cone(b1_netlist, roots, found, cone_path)
        mapped = map_for_area(cone_path, folder, dont_use)
        cells, assigns = read_mapped(mapped)
        print(f"b1_map: {change['name']}: {len(found)} cells in the synthesized cone of {len(roots)} registers, "
              f"{len(cells)} after the area mapping (proved equal)")
        prefixes = module_prefixes(layout, inputs)
        if not prefixes:
            raise SystemExit(f"b1_map: no instance of {change['module']} found in {options.db}")
        counts = [map_instance(layout, prefix, change, (inputs, outputs, cells, assigns), a0_roots, plan, report)
                  for prefix in prefixes]
        total = sum(counts)
        # the limit is judged on the level's instance (both lanes of an
        # engine together), which also bounds each lane
        verdict = "PASS" if total <= options.limit else "FAIL"
        failed |= total > options.limit
        print(f"{verdict} {change['name']}: {total} spare gates in one {options.level} "
              f"({len(prefixes)} instances of {change['module']}: {' + '.join(map(str, counts))}), "
              f"limit {options.limit}")
        report.append({"change": change["name"], "instance": options.level, "gates": total,
                       "limit": options.limit, "verdict": verdict})

    with open(os.path.join(options.out, "plan.txt"), "w") as handle:
        handle.write("\n".join(plan) + "\n")
    with open(os.path.join(options.out, "gates.json"), "w") as handle:
        json.dump(report, handle, indent=1)
    print(f"b1_map: {len(plan)} edits in {os.path.join(options.out, 'plan.txt')}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
