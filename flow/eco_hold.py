"""First session of the ECO's held route (flow/eco_route_held.tcl).

Reads 5_3_eco_placed.odb into a database of its own and writes a DEF in
which every net that keeps its wires is held as special wiring: the
router reads special wiring as fixed shapes only, so it routes the changed
nets alone, takes up no kept net and computes pin access for the changed
nets' pins only. A kept net's special copy is made of the shapes of its
wire: each path segment with its end extensions and each via, as the wire's
path iterator gives them, and each patch (the wire's RECT entries, which
that iterator skips) at the point it follows. The route runs from this DEF
in a session of its own, since a router that reads a routed database's
access points and redoes them for some pins only crashes on writing its
result (run X6b in runs/eco_stage.rst). The changed nets' guides are
written in the router's guide format from the database's guides.

The database that the stage writes keeps its own wiring: flow/eco_splice.py
copies only the changed nets' new wires into 5_3_eco_placed.odb.

With A0_DB and LANDINGS, every M1 pin of a changed net is reached through
a landing (flow/eco_landing.py): A0's own V1 via on the pin, or a new one
inside the pin's M1 shape. The pin leaves its net in the DEF and the
landing's metal becomes the pin of a small block on the net; the landings
are written to LANDINGS for flow/eco_splice.py, and the blocks' LEF beside
it (LANDINGS with .lef) for the route session.

Usage: eco_hold.py DB NETS DEF GUIDES [NEAR [A0_DB LANDINGS]]
Prints 'eco: key value' lines for the stage's report; exits non-zero with
a message on any inconsistency (a changed net that is missing or still has
wires, a changed net without guides, a wire entry that it cannot read).
"""
import collections
import os
import sys

import odb

import eco_landing


def record(key, value):
    """A line of the stage's report (BUILD_DIR/reports/5_3_eco.rpt), and
    the same on standard output."""
    print(f"eco: {key} {value}")
    if os.environ.get("BUILD_DIR"):
        with open(os.path.join(os.environ["BUILD_DIR"], "reports", "5_3_eco.rpt"), "a") as handle:
            handle.write(f"{key} {value}\n")

WOP_MASK = 0x1F
WOP_RECT = 14
WOP_OPERAND = 11


def fail(message):
    record("result", f"FAIL: held route export: {message}")
    sys.exit(1)


def patches(wire):
    """The wire's RECT entries as (layer, box) in the block's coordinates.

    The decoder names each entry's kind and the point it follows; the
    deltas come from the wire's raw entries (a RECT opcode with the first
    delta, then three operands), since the decoder's getRect returns them
    through references that the Python binding does not give back.
    """
    raw = []
    index = 0
    length = wire.length()
    while index < length:
        if wire.getOpcode(index) & WOP_MASK == WOP_RECT:
            if index + 3 >= length or any(
                    wire.getOpcode(index + k) & WOP_MASK != WOP_OPERAND for k in (1, 2, 3)):
                fail(f"net {wire.getNet().getName()}: a RECT entry at {index} without its three operands")
            raw.append(tuple(wire.getData(index + k) for k in range(4)))
            index += 4
        else:
            index += 1
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    found = []
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
        elif op == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
        elif op == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if op == odb.dbWireDecoder.VIA else decoder.getTechVia()
            layer = via.getTopLayer() if layer == via.getBottomLayer() else via.getBottomLayer()
        elif op == odb.dbWireDecoder.RECT:
            if point is None or layer is None:
                fail(f"net {wire.getNet().getName()}: a RECT entry before any point")
            found.append((layer, point))
    if len(found) != len(raw):
        fail(f"net {wire.getNet().getName()}: {len(found)} RECT entries decoded, {len(raw)} in the raw wire")
    boxes = []
    for (layer, (x, y)), (dx1, dy1, dx2, dy2) in zip(found, raw):
        boxes.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
    return boxes


def hold(net, obstacles=None):
    """Replaces the net's wire by special wiring of the same shapes."""
    wire = net.getWire()
    boxes = patches(wire)
    segments = []
    vias = []
    itr = odb.dbWirePathItr()
    itr.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while itr.getNextPath(path):
        while itr.getNextShape(shape):
            s = shape.shape
            if s.isVia():
                x, y = shape.point.x(), shape.point.y()
                via = s.getTechVia() if s.getTechVia() is not None else s.getVia()
                if via is None:
                    fail(f"net {net.getName()}: a via shape without a via")
                vias.append((via, x, y))
            else:
                segments.append((s.getTechLayer(), s.xMin(), s.yMin(), s.xMax(), s.yMax()))
    if obstacles is not None:
        name = net.getName()
        for layer, x1, y1, x2, y2 in segments + boxes:
            obstacles.add(layer.getName(), (x1, y1, x2, y2), name)
        for via, x, y in vias:
            for layer, box in eco_landing.via_boxes(via, x, y):
                obstacles.add(layer, box, name)
    odb.dbWire.destroy(wire)
    net.setSpecial()
    swire = odb.dbSWire.create(net, "ROUTED")
    for layer, x1, y1, x2, y2 in segments + boxes:
        odb.dbSBox.create(swire, layer, x1, y1, x2, y2, "NONE")
    for via, x, y in vias:
        odb.dbSBox.create(swire, via, x, y, "NONE")
    return len(segments), len(vias), len(boxes)


def windows(nets, margin):
    """Each changed net's guides' box, widened by MARGIN (database units)."""
    boxes = []
    for net in nets:
        guides = list(net.getGuides())
        if not guides:
            continue
        xs = [g.getBox().xMin() for g in guides] + [g.getBox().xMax() for g in guides]
        ys = [g.getBox().yMin() for g in guides] + [g.getBox().yMax() for g in guides]
        boxes.append((min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin))
    return boxes


def near_nets(block, dirty_set, boxes):
    """Kept signal nets with wires whose guides meet one of BOXES."""
    found = []
    for net in block.getNets():
        if net.isSpecial() or net.getName() in dirty_set or net.getWire() is None:
            continue
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for guide in net.getGuides():
            box = guide.getBox()
            if any(box.xMin() <= x2 and x1 <= box.xMax() and box.yMin() <= y2 and y1 <= box.yMax()
                   for x1, y1, x2, y2 in boxes):
                found.append(net)
                break
    return found


def main():
    if len(sys.argv) not in (5, 6, 8):
        fail("usage: eco_hold.py DB NETS DEF GUIDES [NEAR [A0_DB LANDINGS]]")
    db_path, nets_path, def_path, guide_path = sys.argv[1:5]
    near_path = sys.argv[5] if len(sys.argv) >= 6 else None
    a0_path, landings_path = sys.argv[6:8] if len(sys.argv) == 8 else (None, None)
    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()
    with open(nets_path) as handle:
        dirty = sorted(set(handle.read().split()))
    if not dirty:
        fail(f"{nets_path} names no net")
    dirty_nets = []
    for name in dirty:
        net = block.findNet(name)
        if net is None:
            fail(f"changed net {name} not found")
        if net.getWire() is not None:
            fail(f"changed net {name} still has wires")
        dirty_nets.append(net)
    dirty_set = set(dirty)

    # with NEAR and ECO_HOLD_NEAR above 0 (um), the kept nets whose guides
    # meet a changed net's guides widened by ECO_HOLD_NEAR stay regular with
    # their wires and guides, so that the router judges its new wires
    # against them as regular wiring; they are listed in NEAR (empty
    # otherwise) for the route and the copy back. Off by default: on B1's
    # engine it moved the unmarked corner spacings to the edge of the near
    # nets instead of removing them (run X9 in runs/eco_stage.rst).
    near = []
    near_um = float(os.environ.get("ECO_HOLD_NEAR") or "0")
    if near_path:
        if near_um > 0:
            margin = int(near_um * block.getDbUnitsPerMicron())
            near = near_nets(block, dirty_set, windows(dirty_nets, margin))
        with open(near_path, "w") as handle:
            handle.write("".join(f"{net.getName()}\n" for net in near))
    near_set = {net.getName() for net in near}

    held = 0
    held_empty = 0
    counts = [0, 0, 0]

    def hold_kept(obstacles=None):
        nonlocal held, held_empty
        for net in block.getNets():
            if net.isSpecial() or net.getName() in dirty_set:
                continue
            if net.getName() in near_set:
                if obstacles is not None:
                    segments, vias = eco_landing.wire_shapes(net.getWire())
                    for layer, box in segments:
                        obstacles.add(layer, box, net.getName())
                    for via, x, y in vias:
                        for layer, box in eco_landing.via_boxes(via, x, y):
                            obstacles.add(layer, box, net.getName())
                continue
            if net.getWire() is None:
                # a kept net without wires (one pin, or joined by abutment) is
                # held too, so that the router routes the changed nets alone
                net.setSpecial()
                held_empty += 1
                continue
            for k, count in enumerate(hold(net, obstacles)):
                counts[k] += count
            held += 1
        if obstacles is not None:
            eco_landing.special_shapes(block, obstacles)
            eco_landing.instance_shapes(block, obstacles)

    landing_points = {}
    if a0_path:
        a0_db = odb.dbDatabase.create()
        odb.read_db(a0_db, a0_path)
        landings, faults, guarded, crowded = eco_landing.plan(block, a0_db.getChip().getBlock(), dirty_nets, hold_kept,
                                                              patches)
        for inst, cell, pin, points, blockers in faults:
            record("landing_fault", f"{inst}/{pin} ({cell}): {points} points with the M1 enclosure inside the pin, "
                   f"none clear of the M2 and V1 shapes around it (of {', '.join(blockers[:8])})")
        # the shapes' owners, for a held route that trims nets
        # (flow/eco_held_route.sh) to route those again in full
        blockers = sorted({b for fault in faults for b in fault[4]})
        with open(os.path.join(os.path.dirname(landings_path), "5_3_eco_landing_blockers.txt"), "w") as handle:
            handle.write("".join(f"{name}\n" for name in blockers))
        # the held signal nets in the way of a landing, for the make
        # recipe's next attempt to route again with the changed nets (it
        # reads 5_3_eco_marker_nets.txt); clock nets stay held in every
        # attempt (run RL3's B1 top in runs/signoff_all.rst)
        movable = []
        for name in blockers:
            net = block.findNet(name)
            if net is not None and net.getSigType() not in ("CLOCK", "POWER", "GROUND") and name not in dirty_set:
                movable.append(name)
        if faults:
            record("landing_blockers_next", f"{len(movable)} held signal nets in the way, routed again in the next "
                   f"attempt ({' '.join(movable)})")
            if movable:
                with open(os.path.join(os.path.dirname(landings_path), "5_3_eco_marker_nets.txt"), "a") as handle:
                    handle.write("".join(f"{name}\n" for name in movable))
        if faults:
            fail(f"{len(faults)} pins of changed nets without a landing: "
                 f"{', '.join(f'{i}/{p} ({c})' for i, c, p, _, _ in faults[:5])}")
        eco_landing.to_ports(block, landings, guarded, os.path.splitext(landings_path)[0] + ".lef")
        for landing in landings:
            landing_points.setdefault(landing.net, []).append((landing.x, landing.y))
        eco_landing.write(landings_path, landings)
        kinds = collections.Counter(landing.kind for landing in landings)
        stacked = sum(1 for landing in landings if len(landing.vias) > 1)
        record("landings", f"{len(landings)} M1 pins of changed nets landed on V1 vias: {kinds['kept']} kept from A0 "
               f"({stacked} with A0's stack of vias above), {kinds['new']} new inside their pins; "
               f"{len(guarded)} M1 shapes of pins reached above M1 closed to vias; {crowded} pad fills "
               f"taken with other nets' shapes in the way")
    else:
        hold_kept()

    with open(guide_path, "w") as handle:
        for net in dirty_nets + near:
            terms = len(net.getITerms()) + len(net.getBTerms())
            guides = list(net.getGuides())
            if terms > 1 and not guides:
                fail(f"changed net {net.getName()} has {terms} pins and no guides")
            if not guides:
                continue
            handle.write(f"{net.getName()}\n(\n")
            written = set()
            for guide in guides:
                box = guide.getBox()
                written.add((box.xMin(), box.yMin(), box.xMax(), box.yMax(), guide.getLayer().getName()))
            # a landing is joined in its own pads' layers, which the global
            # route, made for the cell's M1 pin, may have left out of its
            # gcell: the gcell gets guides from M2 to M4
            for x, y in landing_points.get(net.getName(), ()):
                for x1, y1, x2, y2, layer in list(written):
                    if x1 <= x <= x2 and y1 <= y <= y2:
                        written.update((x1, y1, x2, y2, name) for name in ("M2", "M3", "M4"))
            for x1, y1, x2, y2, layer in sorted(written):
                handle.write(f"{x1} {y1} {x2} {y2} {layer}\n")
            handle.write(")\n")
    # keep-out boxes of a repair round (flow/eco_held_route.sh), as
    # obstructions of the routing design alone
    keepout_path = os.environ.get("ECO_KEEPOUT")
    if keepout_path and os.path.exists(keepout_path):
        tech = db.getTech()
        dbu = block.getDbUnitsPerMicron()
        boxes = 0
        with open(keepout_path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) != 5 or tech.findLayer(fields[0]) is None:
                    fail(f"{keepout_path}: not a layer and a box: {line.strip()}")
                x1, y1, x2, y2 = (int(round(float(v) * dbu)) for v in fields[1:])
                odb.dbObstruction_create(block, tech.findLayer(fields[0]), x1, y1, x2, y2)
                boxes += 1
        record("keepout", f"{boxes} boxes kept free of new wires ({os.path.basename(keepout_path)})")
    odb.write_def(block, def_path)
    if near_path:
        record("near_nets", f"{len(near)} kept nets near the changed ones left regular with their wires "
               f"(ECO_HOLD_NEAR {near_um} um)")
    record("held_nets", f"{held} kept nets held as special wiring "
           f"({counts[0]} segments, {counts[1]} vias, {counts[2]} patches; "
           f"{held_empty} kept nets without wires held too)")


if __name__ == "__main__":
    main()
