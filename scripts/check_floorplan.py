import argparse
import re
import sys
import tomllib

import odb
import openroad

PLATFORM = "/opt/orfs/flow/platforms/asap7"

# floorplan targets of each level, in um
TARGETS = {
    "slice_engine": {
        "die": (147.0, 205.74),
        "aspect": 1.4,
        "utilization": 52.0,
        "srams": 8,
        "sram_channel": 14.0,
        "strap_clearance": 2.0,
        "pin_sides": {"*": "south"},
        "scan_chains": 8,
    },
    "slice_compounder": {
        "die": (624.0, 312.0),
        "aspect": 0.5,
        "srams": 6,
        "engines": 4,
        "engine_channel": 10.0,
        "engine_channel_max": 12.0,
        "band": 105.0,
        "strap_clearance": 2.0,
        "pin_sides": {"s_axis_": "west", "m_axis_": "east", "*": "south"},
        "scan_chains": 8,
    },
}

# allowances: outline to a row height, aspect ratio to 2%, utilization to
# 5 points, edges flush to a row height, the band to 4 um
ROW = 0.27
ASPECT_TOLERANCE = 0.02
UTILIZATION_TOLERANCE = 5.0
BAND_TOLERANCE = 4.0
SLVT_SHARE = 25.0

results = []


def check(name, ok, detail):
    results.append((name, ok, detail))


def read_settings(path, level):
    settings = {}
    for line in open(path):
        match = re.match(rf"^{level}_(\w+)\s*:?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def load(args):
    tech = openroad.Tech()
    design = openroad.Design(tech)
    if args.db:
        design.readDb(args.db)
    else:
        for lef in [f"{PLATFORM}/lef/asap7_tech_1x_201209.lef", f"{PLATFORM}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
                    f"{PLATFORM}/lef/fakeram_256x64.lef"] + args.lef:
            tech.readLef(lef)
        design.readDef(args.def_file)
    return tech, design, design.getBlock()


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def signal_pin_x(inst):
    centres = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        found, x, y = iterm.getAvgXY()
        if found:
            centres.append(x)
    return sum(centres) / len(centres) if centres else None


def pin_edge(inst):
    box = inst.getBBox()
    x = signal_pin_x(inst)
    if x is None:
        return None, None
    if abs(x - box.xMin()) < abs(x - box.xMax()):
        return "west", box.xMin()
    return "east", box.xMax()


# a lane's banks differ only in the last index of their names
def bank_group(name):
    return re.sub(r"\[\d+\](?!.*\[\d+\])", "", name.replace("\\", ""))


def std_cells(block):
    return [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]


def keep_out_is_clear(block, name, area, um):
    inside = [inst.getName() for inst in std_cells(block) if overlaps(box_of(inst.getBBox()), area)]
    check(f"{name} free of cells", not inside, f"{len(inside)} cells inside" + (f", e.g. {inside[0]}" if inside else ""))
    covered = any(blockage.getBBox().xMin() <= area[0] and blockage.getBBox().xMax() >= area[2]
                  and blockage.getBBox().yMin() <= area[1] and blockage.getBBox().yMax() >= area[3]
                  for blockage in block.getBlockages())
    check(f"{name} under a placement blockage", covered,
          f"x {area[0] / um:.2f} to {area[2] / um:.2f}, y {area[1] / um:.2f} to {area[3] / um:.2f}")


def check_outline(block, target, um):
    die = block.getDieArea()
    width, height = die.dx() / um, die.dy() / um
    check("die size", abs(width - target["die"][0]) <= ROW and abs(height - target["die"][1]) <= ROW,
          f"{width:.2f} x {height:.2f} um against {target['die'][0]} x {target['die'][1]}")
    aspect = height / width
    check("aspect ratio", abs(aspect - target["aspect"]) <= ASPECT_TOLERANCE * target["aspect"],
          f"height / width {aspect:.3f} against {target['aspect']}")


def check_utilization(block, target, um):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / um / um
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()) / um / um
    utilization = 100.0 * used / core_area
    check("utilization", abs(utilization - target["utilization"]) <= UTILIZATION_TOLERANCE,
          f"{utilization:.1f}% of the core (cells, taps and macros) against {target['utilization']}%")


def check_engine_srams(block, target, um):
    core = block.getCoreArea()
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64"]
    check("sram count", len(srams) == target["srams"], f"{len(srams)} against {target['srams']}")
    if not srams:
        return
    flush = int(ROW * um)
    west_group = [inst for inst in srams if inst.getBBox().xMin() < (core.xMin() + core.xMax()) // 2]
    east_group = [inst for inst in srams if inst not in west_group]
    for name, group, side in (("west", west_group, "xMin"), ("east", east_group, "xMax")):
        if len(group) != target["srams"] // 2:
            check(f"{name} sram group", False, f"{len(group)} srams against {target['srams'] // 2}")
            continue
        keys = {bank_group(inst.getName()) for inst in group}
        check(f"{name} sram group holds one lane", len(keys) == 1, ", ".join(sorted(keys)))
        top = max(inst.getBBox().yMax() for inst in group)
        check(f"{name} group flush with the north edge", core.yMax() - top <= flush, f"{(core.yMax() - top) / um:.3f} um below the core edge")
        outer = min(inst.getBBox().xMin() for inst in group) if side == "xMin" else max(inst.getBBox().xMax() for inst in group)
        gap = outer - core.xMin() if side == "xMin" else core.xMax() - outer
        check(f"{name} group flush with the {name} edge", gap <= flush, f"{gap / um:.3f} um from the core edge")
        # the west column is mirrored and the east column upright, so that the
        # pins of both (on the master's west edge) face the channel between them
        middle = (min(inst.getBBox().xMin() for inst in group) + max(inst.getBBox().xMax() for inst in group)) / 2
        for inst in group:
            expected = "MY" if inst.getBBox().xMax() <= middle else "R0"
            edge, _ = pin_edge(inst)
            check(f"orientation of {inst.getName()}", inst.getOrient() == expected and inst.getPlacementStatus() in ("FIRM", "LOCKED"),
                  f"{inst.getOrient()} {inst.getPlacementStatus()} with pins facing {edge}, expected {expected} and fixed")
        facing_east = [inst for inst in group if pin_edge(inst)[0] == "east"]
        facing_west = [inst for inst in group if pin_edge(inst)[0] == "west"]
        if not facing_east or not facing_west:
            check(f"{name} group channel width", False, "the columns do not face each other")
            continue
        channel_left = max(inst.getBBox().xMax() for inst in facing_east)
        channel_right = min(inst.getBBox().xMin() for inst in facing_west)
        width = (channel_right - channel_left) / um
        check(f"{name} group channel width", width >= target["sram_channel"] and channel_left < channel_right,
              f"{width:.2f} um between the facing pin edges against at least {target['sram_channel']}")
        bottom = min(inst.getBBox().yMin() for inst in group)
        keep_out_is_clear(block, f"{name} sram channel", (channel_left, bottom, channel_right, top), um)


def check_engines(block, target, um):
    core = block.getCoreArea()
    engines = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "slice_engine"), key=lambda inst: inst.getBBox().xMin())
    check("engine count", len(engines) == target["engines"], f"{len(engines)} against {target['engines']}")
    if not engines:
        return
    flush = int(ROW * um)
    for inst in engines:
        box = inst.getBBox()
        check(f"placement of {inst.getName()}", inst.getOrient() == "R0" and inst.getPlacementStatus() in ("FIRM", "LOCKED")
              and core.yMax() - box.yMax() <= flush,
              f"{inst.getOrient()} {inst.getPlacementStatus()}, {(core.yMax() - box.yMax()) / um:.3f} um below the north core edge")
    bottoms = {inst.getBBox().yMin() for inst in engines}
    check("engines in one row", len(bottoms) == 1, f"bottom edges at {sorted(b / um for b in bottoms)}")
    for left, right in zip(engines, engines[1:]):
        gap = (right.getBBox().xMin() - left.getBBox().xMax()) / um
        check(f"channel {left.getName()} to {right.getName()}",
              abs(gap - target["engine_channel"]) <= 0.1 and gap <= target["engine_channel_max"],
              f"{gap:.3f} um against {target['engine_channel']} (at most {target['engine_channel_max']})")
        keep_out_is_clear(block, f"channel {left.getName()} to {right.getName()}",
                          (left.getBBox().xMax(), left.getBBox().yMin(), right.getBBox().xMin(), left.getBBox().yMax()), um)
    band = (min(bottoms) - block.getDieArea().yMin()) / um
    check("south band height", abs(band - target["band"]) <= BAND_TOLERANCE, f"{band:.2f} um below the engines against about {target['band']}")
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64"]
    check("sram count", len(srams) == target["srams"], f"{len(srams)} against {target['srams']}")
    for inst in srams:
        check(f"orientation of {inst.getName()}", inst.getOrient() in ("R0", "MY") and inst.getPlacementStatus() in ("FIRM", "LOCKED"),
              f"{inst.getOrient()} {inst.getPlacementStatus()}: pins on a vertical edge, fixed")


def side_of(box, die):
    distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                 "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    return min(distances, key=distances.get)


def check_pins(block, target):
    die = block.getDieArea()
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        expected = next((side for prefix, side in target["pin_sides"].items() if prefix != "*" and bterm.getName().startswith(prefix)),
                        target["pin_sides"]["*"])
        pins = bterm.getBPins()
        sides = {side_of(box, die) for pin in pins for box in pin.getBoxes()}
        if sides != {expected}:
            wrong.append(f"{bterm.getName()} on {','.join(sorted(sides)) or 'no edge'} (expected {expected})")
    check("pin sides", not wrong, f"{len(wrong)} misplaced" + (f": {'; '.join(wrong[:5])}" if wrong else ""))


def check_layers(block, tech, settings, limits, target, um):
    routing = limits.get("routing", {})
    top_layer = settings.get("MAX_ROUTING_LAYER")
    check("signal routing layer", top_layer == routing.get("top_layer"),
          f"flow routes to {top_layer}, the specification to {routing.get('top_layer')}")
    supply_layer = routing.get("top_supply_layer")
    highest = None
    strap_boxes = []
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer()
                if layer is None:
                    continue
                if highest is None or layer.getRoutingLevel() > highest.getRoutingLevel():
                    highest = layer
                if layer.getName() == "M5" and not wire.isVia():
                    strap_boxes.append(box_of(wire))
    check("supply layers", highest is not None and highest.getName() == supply_layer,
          f"grid reaches {highest.getName() if highest else 'nothing'}, the specification {supply_layer}")
    pin_layers = {box.getTechLayer().getName() for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")
                  for pin in bterm.getBPins() for box in pin.getBoxes() if box.getTechLayer()}
    check("supply pins", pin_layers == {supply_layer}, f"supply pins on {', '.join(sorted(pin_layers)) or 'no layer'}")
    clearance = int(target["strap_clearance"] * um)
    shadowed = []
    for inst in block.getInsts():
        if inst.getMaster().getName() != "fakeram_256x64":
            continue
        edge, x = pin_edge(inst)
        if edge is None:
            continue
        box = inst.getBBox()
        strip = (x - clearance, box.yMin(), x + clearance, box.yMax())
        if any(overlaps(strip, strap) for strap in strap_boxes):
            shadowed.append(inst.getName())
    check("M5 straps clear of sram pin edges", not shadowed,
          f"{len(shadowed)} srams with an M5 strap within {target['strap_clearance']} um of the pin edge" + (f", e.g. {shadowed[0]}" if shadowed else ""))


def check_threshold_mix(block):
    flavors = {"L": 0, "SL": 0, "R": 0}
    for inst in std_cells(block):
        match = re.search(r"_ASAP7_75t_(L|SL|R)$", inst.getMaster().getName())
        if match:
            flavors[match.group(1)] += 1
    total = sum(flavors.values())
    share = 100.0 * flavors["SL"] / total if total else 0.0
    check("slvt share", share <= SLVT_SHARE, f"{flavors['SL']} of {total} cells ({share:.1f}%) against at most {SLVT_SHARE}%")


# nets that a net drives through chains of buffers and inverters
def following(net):
    found = []
    frontier = [net]
    seen = {net.getId()}
    while frontier:
        current = frontier.pop()
        for iterm in current.getITerms():
            master = iterm.getInst().getMaster().getName()
            if not (iterm.isInputSignal() and master.startswith(("BUF", "INV"))):
                continue
            for out in iterm.getInst().getITerms():
                driven = out.getNet()
                if out.isOutputSignal() and driven is not None and driven.getId() not in seen:
                    seen.add(driven.getId())
                    found.append(driven)
                    frontier.append(driven)
    return found


def check_scan(block, target):
    if target.get("engines"):
        # chain i of engine e runs from scan_in[8e+i] to scan_out[8e+i]
        linked = 0
        for chain in range(8 * target["engines"]):
            engine = block.findInst(f"u_engine{chain // 8}")
            if engine is None:
                continue
            pin_in = engine.findITerm(f"scan_in[{chain % 8}]")
            pin_out = engine.findITerm(f"scan_out[{chain % 8}]")
            port_in = block.findBTerm(f"scan_in[{chain}]")
            port_out = block.findBTerm(f"scan_out[{chain}]")
            if None in (pin_in, pin_out, port_in, port_out) or port_in.getNet() is None or pin_out.getNet() is None:
                continue
            forward = [port_in.getNet()]
            forward += following(forward[0])
            backward = [pin_out.getNet()]
            backward += following(backward[0])
            reaches_engine = any(pin_in.getNet() is not None and net.getId() == pin_in.getNet().getId() for net in forward)
            reaches_port = any(port_out.getNet() is not None and net.getId() == port_out.getNet().getId() for net in backward)
            linked += reaches_engine and reaches_port
        check("engine chains at the top ports", linked == 8 * target["engines"],
              f"{linked} of {8 * target['engines']} engine chains joined to their scan_in and scan_out ports")
    scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    if not scan_flops:
        print(f"NOTE scan: no scan flops yet, so the {target['scan_chains']} chains are not counted")
        return
    chains = 0
    for bterm in block.getBTerms():
        if not bterm.getName().startswith("scan_in") or bterm.getNet() is None:
            continue
        net = bterm.getNet()
        visited = set()
        while net is not None and net.getId() not in visited:
            visited.add(net.getId())
            if any(out.getName().startswith("scan_out") for out in net.getBTerms()):
                chains += 1
                break
            step = None
            for iterm in net.getITerms():
                if iterm.getMTerm().getName() == "SI":
                    step = next((out.getNet() for out in iterm.getInst().getITerms()
                                 if out.isOutputSignal() and out.getNet() is not None), None)
                    break
            if step is None:
                step = next(iter(following(net)), None)
            net = step
    check("scan chains", chains == target["scan_chains"], f"{chains} chains from scan_in to scan_out against {target['scan_chains']}")


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--db")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    args = parser.parse_args()

    tech, design, block = load(args)
    um = block.getDbUnitsPerMicron()
    target = TARGETS[args.level]
    settings = read_settings(args.settings, args.level)
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)

    check_outline(block, target, um)
    if args.level == "slice_engine":
        check_utilization(block, target, um)
        check_engine_srams(block, target, um)
    else:
        check_engines(block, target, um)
    check_pins(block, target)
    check_layers(block, tech, settings, limits, target, um)
    check_threshold_mix(block)
    check_scan(block, target)

    for name, ok, detail in results:
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    failed = sum(1 for _, ok, _ in results if not ok)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
