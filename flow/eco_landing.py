"""Pin landings of the changed nets, so that an ECO leaves M1 as it was.

A pin drawn on M1 alone is reached through a V1 via, whose M1 enclosure
(0.018 x 0.022 um for VIA12) is drawn on M1. The router picks its own via
on a pin, and where the enclosure reaches beyond the pin's shape, M1
changes; a via that goes with a removed wire changes it too. So the held
route never lets the router reach an M1 pin. Every such pin of a changed
net is given a landing, a V1 via that the route keeps:

- A0's own via on that pin, of whichever net held it in the start
  database (a pin that changes net hands its via to the new net), also on
  a pin that has shapes above M1 too;
- for a pin that had none (a spare cell's output), a new via at a point
  where its whole M1 enclosure lies inside the pin's own M1 shapes, on an
  M2 track, clear of the M2 and V1 shapes around it.

A pin that changes net gives up A0's via for a new one when its pad comes
too near another net's landing pad (two pins that shared an M2 track in
A0 and now sit on different nets), or when a router's marker on its net
touched that landing in an earlier attempt (ECO_NEW_LANDINGS; where none
of the pins of such a marker changed net, each of them moves). The new
via goes on another track of the pin; where none is clear, A0's via
stays. A listed landing with A0's stack of vias above keeps A0's V1 via
and gives up the stack: its top pad, with a fill that the router does not
see, can end next to another net's new wire where A0's wire went on.

Where A0's wire left its via upwards through a stack of vias, the landing
keeps the stack and A0's patches on its inner layers. In the routing
design the pin is cut from its net and the landing's metal above M1 becomes
the pin of a small block on the net, which the router joins like any other
pin; the landing is added to the wire when
it is copied back (flow/eco_splice.py). Where the route reaches a top pad
from above and leaves it below the minimum area, the copy adds a stub of
A0's wire there (the fill), since the router does not patch a shape that
holds a pin's; a changed net left with one pin keeps only its V1 via with
such a stub.
"""
import collections
import itertools
import os
import re
import sys

import odb

# VIA12's shapes around its origin, from the kit's technology LEF
M1_ENCLOSURE = (-9, -11, 9, 11)
CUT = (-9, -9, 9, 9)
# M2 clearances of a new pad: side spacing, end-of-line and end-to-end
# spacing, corner spacing (LEF58 rules on M2); V1 cut spacing
M2_SPACING = 18
M2_END = 31
M2_CORNER = 20
V1_SPACING = 18
M2_MIN_LENGTH = 38
M2_STUB = (-M2_MIN_LENGTH // 2, -9, M2_MIN_LENGTH // 2, 9)
WINDOW = 200
BLOCK_MARGIN = 50
BUCKET = 2000


def record(key, value):
    print(f"eco: {key} {value}")
    if os.environ.get("BUILD_DIR"):
        with open(os.path.join(os.environ["BUILD_DIR"], "reports", "5_3_eco.rpt"), "a") as handle:
            handle.write(f"{key} {value}\n")


def shift(box, x, y):
    return (box[0] + x, box[1] + y, box[2] + x, box[3] + y)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def gaps(a, b):
    dx = max(0, b[0] - a[2], a[0] - b[2])
    dy = max(0, b[1] - a[3], a[1] - b[3])
    return dx, dy


def union_area(rects):
    xs = sorted({v for r in rects for v in (r[0], r[2])})
    ys = sorted({v for r in rects for v in (r[1], r[3])})
    area = 0
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            cx = (xs[i] + xs[i + 1]) / 2
            cy = (ys[j] + ys[j + 1]) / 2
            if any(r[0] <= cx <= r[2] and r[1] <= cy <= r[3] for r in rects):
                area += (xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j])
    return area


def covered(box, rects):
    """True when the union of RECTS covers BOX."""
    x1, y1, x2, y2 = box
    xs = sorted({x1, x2} | {v for r in rects for v in (r[0], r[2]) if x1 < v < x2})
    ys = sorted({y1, y2} | {v for r in rects for v in (r[1], r[3]) if y1 < v < y2})
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            cx = (xs[i] + xs[i + 1]) / 2
            cy = (ys[j] + ys[j + 1]) / 2
            if not any(r[0] <= cx <= r[2] and r[1] <= cy <= r[3] for r in rects):
                return False
    return True


def pin_shapes(iterm):
    """The pin's shapes in the block's coordinates, by layer name."""
    transform = iterm.getInst().getTransform()
    shapes = collections.defaultdict(list)
    for mpin in iterm.getMTerm().getMPins():
        for geometry in mpin.getGeometry():
            lower = odb.Point(geometry.xMin(), geometry.yMin())
            upper = odb.Point(geometry.xMax(), geometry.yMax())
            transform.apply(lower)
            transform.apply(upper)
            shapes[geometry.getTechLayer().getName()].append(
                (min(lower.x(), upper.x()), min(lower.y(), upper.y()),
                 max(lower.x(), upper.x()), max(lower.y(), upper.y())))
    return shapes


def via_boxes(via, x, y):
    """(layer name, box) of each shape of a technology or block via."""
    return [(box.getTechLayer().getName(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
            for box in via.getBoxes() if box.getTechLayer() is not None]


def wire_shapes(wire):
    """Path segments and vias of a wire: (layer, box) and (via, x, y)."""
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
                via = s.getTechVia() if s.getTechVia() is not None else s.getVia()
                vias.append((via, shape.point.x(), shape.point.y()))
            else:
                segments.append((s.getTechLayer().getName(), (s.xMin(), s.yMin(), s.xMax(), s.yMax())))
    return segments, vias


class Landing:
    """A pin's landing: a stack of vias at one point, from M1 up (VIA12
    first), with the shapes kept beside them as (layer, box): A0's patches
    on the stack's inner layers and the stub that gives its top pad the
    minimum area."""

    def __init__(self, net, inst, pin, x, y, kind, vias, shapes=(), fill=()):
        self.net = net
        self.inst = inst
        self.pin = pin
        self.x = x
        self.y = y
        self.kind = kind
        self.vias = list(vias)
        self.shapes = list(shapes)
        self.fill = list(fill)

    def boxes(self, tech):
        """Every shape of the landing as (layer name, box), without its fill."""
        found = []
        for name in self.vias:
            found.extend(via_boxes(tech.findVia(name), self.x, self.y))
        return found + list(self.shapes)

    def needs_fill(self, tech, wire_boxes):
        """True when the top pad, with the route's shapes on its layer that
        touch it, stays below the layer's minimum area."""
        layer, pad = self.top(tech)
        touching = [pad] + [box for name, box in self.shapes + wire_boxes if name == layer and overlaps(box, pad)]
        area = tech.findLayer(layer).getArea() * tech.getDbUnitsPerMicron() ** 2
        return union_area(touching) < area

    def top(self, tech):
        """The layer and box of the stack's top pad, which the route joins."""
        via = tech.findVia(self.vias[-1])
        layer = via.getTopLayer().getName()
        return layer, next(box for name, box in via_boxes(via, self.x, self.y) if name == layer)

    def line(self):
        def text(shapes):
            return ";".join(f"{layer}:{x1},{y1},{x2},{y2}" for layer, (x1, y1, x2, y2) in shapes) or "-"
        return (f"{self.net} {self.inst} {self.pin} {self.x} {self.y} {self.kind} {','.join(self.vias)} "
                f"{text(self.shapes)} {text(self.fill)}")


def m1_pins(net):
    """The net's pins that have shapes on M1, with those shapes, and
    whether M1 is their only layer."""
    found = []
    for iterm in net.getITerms():
        shapes = pin_shapes(iterm)
        if "M1" in shapes:
            found.append((iterm, shapes["M1"], set(shapes) == {"M1"}))
    return found


def a0_vias(a0_block, iterm, rects):
    """The V1 vias on this pin in the start database, with its net there."""
    inst = a0_block.findInst(iterm.getInst().getName())
    if inst is None:
        return None, []
    a0_iterm = inst.findITerm(iterm.getMTerm().getName())
    net = a0_iterm.getNet() if a0_iterm is not None else None
    if net is None or net.getWire() is None:
        return net, []
    found = []
    for via, x, y in wire_shapes(net.getWire())[1]:
        if via.getBottomLayer().getName() != "M1":
            continue
        for layer, box in via_boxes(via, x, y):
            if layer == "M1" and any(overlaps(box, rect) for rect in rects):
                found.append((via, x, y))
                break
    return net, found


def stack_from(a0_net, x, y, patches):
    """A0's vias at a V1 via's point, from M1 up, and A0's patches on the
    stack's inner layers: the landing of a pin whose wire left A0's via
    upwards keeps the whole stack, so that the route joins it where A0's
    wire went on."""
    vias = wire_shapes(a0_net.getWire())[1]
    here = {via.getBottomLayer().getName(): via for via, vx, vy in vias if (vx, vy) == (x, y)}
    stack = []
    layer = "M1"
    while layer in here:
        stack.append(here[layer])
        layer = here[layer].getTopLayer().getName()
    inner = {via.getTopLayer().getName() for via in stack[:-1]}
    shapes = [(layer.getName(), tuple(box)) for layer, *box in patches(a0_net.getWire())
              if layer.getName() in inner and box[0] <= x <= box[2] and box[1] <= y <= box[3]]
    return stack, shapes


def top_stub(a0_net, via, x, y, patches):
    """The shapes that give a landing's top pad its minimum area, inside
    A0's own footprint: A0's patches and wire on the top layer at the
    via, the wire clipped to the minimum length along the layer, or the
    pad lengthened both ways where A0's wire left the point upwards."""
    layer = via.getTopLayer()
    name = layer.getName()
    pad = next(box for shape_layer, box in via_boxes(via, x, y) if shape_layer == name)
    horizontal = layer.getDirection() == "HORIZONTAL"
    reach = M2_MIN_LENGTH - 14
    stub = [tuple(box) for shape_layer, *box in patches(a0_net.getWire())
            if shape_layer.getName() == name and overlaps(tuple(box), pad)]
    for shape_layer, box in wire_shapes(a0_net.getWire())[0]:
        if shape_layer == name and overlaps(box, pad):
            if horizontal:
                stub.append((max(box[0], x - reach), box[1], min(box[2], x + reach), box[3]))
            else:
                stub.append((box[0], max(box[1], y - reach), box[2], min(box[3], y + reach)))
    low = min([pad[0 if horizontal else 1]] + [b[0 if horizontal else 1] for b in stub])
    high = max([pad[2 if horizontal else 3]] + [b[2 if horizontal else 3] for b in stub])
    if high - low < M2_MIN_LENGTH:
        half = M2_MIN_LENGTH // 2
        stub.append((x - half, pad[1], x + half, pad[3]) if horizontal else (pad[0], y - half, pad[2], y + half))
    return [(name, box) for box in stub]


def candidates(rects, tracks):
    """Via points whose M1 enclosure lies inside the pin: on an M2 track,
    at a strip's centre or on the M1 grid inside it."""
    low = min(r[1] for r in rects)
    high = max(r[3] for r in rects)
    points = set()
    for y in tracks:
        if y < low or y > high:
            continue
        for rect in rects:
            if rect[2] - rect[0] < M1_ENCLOSURE[2] - M1_ENCLOSURE[0]:
                continue
            xs = {(rect[0] + rect[2]) // 2}
            xs |= {x for x in range(rect[0] + 9, rect[2] - 8) if (x - 9) % 36 == 0}
            for x in xs:
                if covered(shift(M1_ENCLOSURE, x, y), rects):
                    points.add((x, y))
    return sorted(points)


class Obstacles:
    """M2 and V1 shapes near the pins that need a new landing, bucketed."""

    def __init__(self, windows):
        self.windows = windows
        self.grid = collections.defaultdict(list)
        for index, box in enumerate(windows):
            for key in self.keys(box):
                self.grid[key].append(index)
        self.shapes = {"M2": [], "M3": [], "V1": []}

    @staticmethod
    def keys(box):
        for i in range(box[0] // BUCKET, box[2] // BUCKET + 1):
            for j in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                yield i, j

    def add(self, layer, box, owner):
        if layer not in self.shapes:
            return
        for key in self.keys(box):
            for index in self.grid.get(key, ()):
                if overlaps(box, self.windows[index]):
                    self.shapes[layer].append((box, owner))
                    return

    def conflicts(self, layer, box, net, horizontal):
        """How many shapes BOX on LAYER comes nearer than the M2 clearances
        (the same rules on M3, turned with its direction): other nets'
        shapes, and the net's own other landings facing it end to end."""
        count = 0
        for other, owner in self.shapes[layer]:
            dx, dy = gaps(box, other)
            along, across = (dx, dy) if horizontal else (dy, dx)
            if owner == net:
                count += across == 0 and 0 < along < M2_END
                continue
            if (along == 0 and across == 0 or across == 0 and along < M2_END or along == 0 and across < M2_SPACING
                    or along > 0 and across > 0 and max(along, across) < M2_CORNER):
                count += 1
        return count

    def clear(self, x, y, net, blockers=None):
        """The smallest clearance of a via at (x, y) on NET, with its pad
        lengthened to the minimum area, or None; the owners of the shapes
        in the way go to BLOCKERS."""
        pad = shift(M2_STUB, x, y)
        cut = shift(CUT, x, y)
        worst = 10 ** 9
        found = set()
        for box, owner in self.shapes["M2"]:
            if owner == net:
                continue
            dx, dy = gaps(pad, box)
            if (dx == 0 and dy == 0 or dy == 0 and dx < M2_END or dx == 0 and dy < M2_SPACING
                    or dx > 0 and dy > 0 and max(dx, dy) < M2_CORNER):
                found.add(owner)
                continue
            worst = min(worst, max(dx, dy))
        for box, owner in self.shapes["V1"]:
            if owner == net:
                continue
            dx, dy = gaps(cut, box)
            if dx * dx + dy * dy < V1_SPACING * V1_SPACING:
                found.add(owner)
        if found:
            if blockers is not None:
                blockers.update(found)
            return None
        return worst


def too_near(a, b, horizontal):
    """True when two shapes of different nets on one routing layer break
    the M2 clearances (the same rules on M3, turned with its direction)."""
    dx, dy = gaps(a, b)
    along, across = (dx, dy) if horizontal else (dy, dx)
    return (along == 0 and across == 0 or across == 0 and along < M2_END or along == 0 and across < M2_SPACING
            or along > 0 and across > 0 and max(along, across) < M2_CORNER)


def clash(tech, first, second):
    """True when two landings of different nets come too near each other
    on a routing layer above M1, fills left out."""
    if first.net == second.net or abs(first.x - second.x) > WINDOW or abs(first.y - second.y) > WINDOW:
        return False
    for layer, a in first.boxes(tech):
        if layer == "M1" or tech.findLayer(layer).getType() != "ROUTING":
            continue
        horizontal = tech.findLayer(layer).getDirection() == "HORIZONTAL"
        if any(other == layer and too_near(a, b, horizontal) for other, b in second.boxes(tech)):
            return True
    return False


def listed_groups():
    """The groups of pins named by ECO_NEW_LANDINGS, one line a marker."""
    path = os.environ.get("ECO_NEW_LANDINGS")
    if not path or not os.path.exists(path):
        return []
    groups = []
    with open(path) as handle:
        for line in handle:
            pins = {tuple(item.replace("\\", "").rsplit("/", 1)) for item in line.split() if "/" in item}
            if pins:
                groups.append(pins)
    return groups


def unstack(owners, groups):
    """Indexes of the kept landings with A0's stack of vias above whose
    pins a listed group names. A marker on such a landing lies on the
    stack's pads or the fill of its top pad, which the router does not see,
    so no route of the marker's nets clears it."""
    keys = {key for group in groups for key in group}
    return [index for index, owner in enumerate(owners)
            if owner[4] is not None and (owner[0][0].replace("\\", ""), owner[0][1]) in keys]


def to_move(tech, landings, owners, groups):
    """Indexes of the kept landings that take a new via: in each listed
    group the pins that changed net, or all of them where none did, then
    for each pair of landings that clash, the one whose pin changed net.
    OWNERS gives each landing's pin key and whether it may move (an M1 pin
    that changed net, with one via of A0 on it)."""
    move = set()
    by_pin = collections.defaultdict(list)
    for index, landing in enumerate(landings):
        inst, pin = owners[index][0]
        by_pin[(inst.replace("\\", ""), pin)].append(index)
    for group in groups:
        found = [index for key in sorted(group) for index in by_pin.get(key, ()) if owners[index][2]]
        changed = [index for index in found if owners[index][1]]
        move.update(changed or found)
    for i, j in itertools.combinations(range(len(landings)), 2):
        if i in move or j in move or not clash(tech, landings[i], landings[j]):
            continue
        for index in (i, j):
            if owners[index][1] and owners[index][2]:
                move.add(index)
                break
    return move


def plan(block, a0_block, dirty_nets, kept_shapes, patches):
    """Landings of every M1 pin of the changed nets.

    KEPT_SHAPES(obstacles) adds the shapes of every other net and cell to
    the obstacles; it is called once, after the pins that need a new
    landing are known. PATCHES(wire) gives a wire's patches as (layer, x1,
    y1, x2, y2). Returns the landings, the pins that offer no point, as
    (instance, cell, pin, points, owners in the way) for the report, the M1
    shapes of the pins that are reached above M1, which no via may take,
    and how many fills were taken with shapes in the way."""
    tech = block.getDataBase().getTech()
    via12 = tech.findVia("VIA12")
    tracks = list(block.findTrackGrid(tech.findLayer("M2")).getGridY())
    landings = []
    owners = []
    needed = []
    guarded = []
    for net in dirty_nets:
        single = len(net.getITerms()) + len(net.getBTerms()) < 2
        for iterm, rects, m1_only in m1_pins(net):
            a0_net, vias = a0_vias(a0_block, iterm, rects)
            for via, x, y in vias:
                stack, shapes = [via], []
                if not single:
                    stack, shapes = stack_from(a0_net, x, y, patches)
                fill = top_stub(a0_net, stack[-1], x, y, patches)
                if single:
                    shapes, fill = shapes + fill, []
                landing = Landing(net.getName(), iterm.getInst().getName(), iterm.getMTerm().getName(),
                                  x, y, "kept", [v.getName() for v in stack], shapes, fill)
                landings.append(landing)
                changed = a0_net is not None and a0_net.getName() != net.getName()
                bare = None
                if len(stack) > 1:
                    bare = Landing(landing.net, landing.inst, landing.pin, x, y, "kept", [via.getName()], [],
                                   top_stub(a0_net, via, x, y, patches))
                owners.append(((landing.inst, landing.pin), changed,
                               m1_only and len(vias) == 1 and len(stack) == 1, (net, iterm, rects), bare))
            # a pin with a shape above M1 and no via in A0 (a register's D
            # pin on M2) is reached there, as in A0: its M1 shapes are
            # closed to vias in the routing design
            if not vias and m1_only:
                needed.append((net, iterm, rects))
            elif not vias:
                guarded.extend(rects)

    # kept landings that give way: a listed one with a stack above keeps
    # A0's V1 via alone, and the others move
    groups = listed_groups()
    for index in unstack(owners, groups):
        kept = landings[index]
        landings[index] = owners[index][4]
        record("landing_unstacked", f"{kept.inst}/{kept.pin} on {kept.net}: A0's {kept.vias[0]} at ({kept.x}, {kept.y}) "
               f"alone, without A0's {','.join(kept.vias[1:])} above")
    move = to_move(tech, landings, owners, groups)
    moved = [(owners[index][3], landings[index]) for index in sorted(move)]
    landings = [landing for index, landing in enumerate(landings) if index not in move]

    windows = [(landing.x - WINDOW, landing.y - WINDOW, landing.x + WINDOW, landing.y + WINDOW) for landing in landings]
    for net, iterm, rects in needed + [owner for owner, _ in moved]:
        box = (min(r[0] for r in rects) - WINDOW, min(r[1] for r in rects) - WINDOW,
               max(r[2] for r in rects) + WINDOW, max(r[3] for r in rects) + WINDOW)
        windows.append(box)
    obstacles = Obstacles(windows)
    kept_shapes(obstacles)
    for landing in landings:
        for layer, box in landing.boxes(tech):
            obstacles.add(layer, box, landing.net)
    # a moved pin's new via keeps off A0's track, and with no point clear
    # there, A0's via stays
    for (net, iterm, rects), kept in moved:
        best = None
        for x, y in candidates(rects, tracks):
            if y == kept.y:
                continue
            clearance = obstacles.clear(x, y, net.getName())
            if clearance is not None and (best is None or clearance > best[0]):
                best = (clearance, x, y)
        if best is None:
            landing = kept
            record("landing_kept", f"{kept.inst}/{kept.pin} on {kept.net}: no point clear off A0's track, "
                   f"A0's via at ({kept.x}, {kept.y}) stays")
        else:
            stub = [("M2", shift(M2_STUB, best[1], best[2]))]
            single = len(net.getITerms()) + len(net.getBTerms()) < 2
            landing = Landing(net.getName(), kept.inst, kept.pin, best[1], best[2], "new", [via12.getName()],
                              stub if single else [], [] if single else stub)
            record("landing_moved", f"{kept.inst}/{kept.pin} on {kept.net}: a new via at ({best[1]}, {best[2]}) "
                   f"for A0's at ({kept.x}, {kept.y})")
        landings.append(landing)
        for layer, box in landing.boxes(tech):
            obstacles.add(layer, box, landing.net)

    faults = []
    for net, iterm, rects in needed:
        points = candidates(rects, tracks)
        best = None
        blockers = set()
        for x, y in points:
            clearance = obstacles.clear(x, y, net.getName(), blockers)
            if clearance is not None and (best is None or clearance > best[0]):
                best = (clearance, x, y)
        if best is None:
            faults.append((iterm.getInst().getName(), iterm.getInst().getMaster().getName(),
                           iterm.getMTerm().getName(), len(points), sorted(blockers)))
            continue
        stub = [("M2", shift(M2_STUB, best[1], best[2]))]
        single = len(net.getITerms()) + len(net.getBTerms()) < 2
        landing = Landing(net.getName(), iterm.getInst().getName(), iterm.getMTerm().getName(),
                          best[1], best[2], "new", [via12.getName()], stub if single else [], [] if single else stub)
        landings.append(landing)
        for layer, box in landing.boxes(tech):
            obstacles.add(layer, box, landing.net)
    crowded = choose_fills(tech, landings, obstacles)
    return landings, faults, guarded, crowded


def choose_fills(tech, landings, obstacles):
    """Each landing's fill: A0's stub if it keeps clear of every other
    net's shapes and of the other landings with their fills, else the top
    pad lengthened the other way or both ways. Where none keeps clear, the
    one with the fewest shapes in the way is taken all the same, because a
    pad without it fails the minimum area and V1's enclosure; the window
    check then judges it. Returns how many were taken so."""
    crowded = 0
    for landing in landings:
        if not landing.fill:
            continue
        layer, pad = landing.top(tech)
        horizontal = tech.findLayer(layer).getDirection() == "HORIZONTAL"
        reach = M2_MIN_LENGTH - (pad[2] - pad[0] if horizontal else pad[3] - pad[1])
        if horizontal:
            options = [landing.fill,
                       [(layer, (pad[0] - reach, pad[1], pad[2], pad[3]))],
                       [(layer, (pad[0], pad[1], pad[2] + reach, pad[3]))],
                       [(layer, (pad[0] - reach // 2 - 1, pad[1], pad[2] + reach // 2 + 1, pad[3]))]]
        else:
            options = [landing.fill,
                       [(layer, (pad[0], pad[1] - reach, pad[2], pad[3]))],
                       [(layer, (pad[0], pad[1], pad[2], pad[3] + reach))],
                       [(layer, (pad[0], pad[1] - reach // 2 - 1, pad[2], pad[3] + reach // 2 + 1))]]
        counts = [sum(obstacles.conflicts(name, box, landing.net, horizontal)
                      for name, box in option if name in obstacles.shapes) for option in options]
        best = counts.index(min(counts))
        landing.fill = options[best]
        crowded += counts[best] > 0
        for name, box in landing.fill:
            obstacles.add(name, box, landing.net)
    return crowded


def instance_shapes(block, obstacles):
    """M2 and V1 shapes of the cells (pins and obstructions) near the
    windows, owned by the pin's net or by no net."""
    if not obstacles.windows:
        return
    for inst in block.getInsts():
        box = inst.getBBox()
        bbox = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        if not any(overlaps(bbox, window) for window in obstacles.windows):
            continue
        transform = inst.getTransform()
        master = inst.getMaster()
        pieces = [(obs, None) for obs in master.getObstructions()]
        for iterm in inst.getITerms():
            net = iterm.getNet()
            for mpin in iterm.getMTerm().getMPins():
                pieces.extend((geometry, net.getName() if net else f"{inst.getName()}/{iterm.getMTerm().getName()}")
                              for geometry in mpin.getGeometry())
        for geometry, owner in pieces:
            layer = geometry.getTechLayer()
            if layer is None or layer.getName() not in ("M2", "V1"):
                continue
            lower = odb.Point(geometry.xMin(), geometry.yMin())
            upper = odb.Point(geometry.xMax(), geometry.yMax())
            transform.apply(lower)
            transform.apply(upper)
            obstacles.add(layer.getName(), (min(lower.x(), upper.x()), min(lower.y(), upper.y()),
                                            max(lower.x(), upper.x()), max(lower.y(), upper.y())),
                          owner or inst.getName())


def special_shapes(block, obstacles):
    """M2 and V1 shapes of the special nets (supply rails and their vias)."""
    if not obstacles.windows:
        return
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    if via is None:
                        continue
                    for layer, box in via_boxes(via, *sbox.getViaXY()):
                        obstacles.add(layer, box, net.getName())
                else:
                    obstacles.add(sbox.getTechLayer().getName(),
                                  (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()), net.getName())


def to_ports(block, landings, guarded, lef_path):
    """The routing design's view: each landed pin leaves its net, and the
    landing's metal above M1 (its pads, A0's patches, a stub) becomes the
    pin of a small block placed over it on the net, so that the router
    joins it from its own layer or by a via from above (a port would give
    it no via access); its cuts and M1 enclosure become obstructions, so
    that other vias keep clear of them. The blocks' LEF is written to
    LEF_PATH for the route session."""
    tech = block.getDataBase().getTech()
    dbu = block.getDbUnitsPerMicron()
    library = odb.dbLib_create(block.getDataBase(), "eco_landings", tech, "/")
    lef = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', ""]
    cut_off = set()
    for index, landing in enumerate(landings):
        net = block.findNet(landing.net)
        inst = block.findInst(landing.inst)
        iterm = inst.findITerm(landing.pin)
        if (landing.inst, landing.pin) not in cut_off:
            # the routing design is a copy, so the spares' dont_touch may go
            if iterm.getNet() is not None:
                inst.setDoNotTouch(False)
                iterm.getNet().setDoNotTouch(False)
                iterm.disconnect()
            cut_off.add((landing.inst, landing.pin))
        pin = []
        for layer, box in landing.boxes(tech):
            if tech.findLayer(layer).getType() == "ROUTING" and layer != "M1" and (layer, box) not in pin:
                pin.append((layer, box))
        x0 = min(box[0] for _, box in pin) - BLOCK_MARGIN
        y0 = min(box[1] for _, box in pin) - BLOCK_MARGIN
        width = max(box[2] for _, box in pin) + BLOCK_MARGIN - x0
        height = max(box[3] for _, box in pin) + BLOCK_MARGIN - y0
        name = f"eco_landing_{index}"
        master = odb.dbMaster_create(library, name)
        master.setType("BLOCK")
        master.setWidth(width)
        master.setHeight(height)
        term = odb.dbMTerm_create(master, "P", "INOUT", "SIGNAL")
        mpin = odb.dbMPin_create(term)
        lef += [f"MACRO {name}", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;",
                f"  SIZE {width / dbu:.4f} BY {height / dbu:.4f} ;",
                "  PIN P", "    DIRECTION INOUT ;", "    USE SIGNAL ;", "    PORT"]
        for layer, (x1, y1, x2, y2) in pin:
            odb.dbBox_create(mpin, tech.findLayer(layer), x1 - x0, y1 - y0, x2 - x0, y2 - y0)
            lef += [f"      LAYER {layer} ;",
                    f"        RECT {(x1 - x0) / dbu:.4f} {(y1 - y0) / dbu:.4f} {(x2 - x0) / dbu:.4f} {(y2 - y0) / dbu:.4f} ;"]
        lef += ["    END", "  END P", f"END {name}", ""]
        master.setFrozen()
        block_inst = odb.dbInst_create(block, master, name)
        block_inst.setLocation(x0, y0)
        block_inst.setPlacementStatus("FIRM")
        block_inst.findITerm("P").connect(net)
        for layer, box in landing.boxes(tech):
            if (layer, box) not in pin:
                odb.dbObstruction_create(block, tech.findLayer(layer), *box)
    for box in guarded:
        odb.dbObstruction_create(block, tech.findLayer("V1"), *box)
    lef.append("END LIBRARY")
    with open(lef_path, "w") as handle:
        handle.write("\n".join(lef) + "\n")


def write(path, landings):
    with open(path, "w") as handle:
        handle.write("".join(landing.line() + "\n" for landing in landings))


def read(path):
    landings = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            net, inst, pin, x, y, kind, vias, shapes, fill = fields

            def parse(text):
                found = []
                for item in text.split(";") if text != "-" else ():
                    layer, box = item.split(":")
                    found.append((layer, tuple(int(v) for v in box.split(","))))
                return found
            landings.append(Landing(net, inst, pin, int(x), int(y), kind, vias.split(","), parse(shapes), parse(fill)))
    return landings


MARKER = re.compile(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\w+)")


def marked(tech, landings_paths, list_path, marker_paths):
    """Appends to LIST_PATH, one line a marker, the kept landings that a
    marker on their own net touches or comes within the end-to-end spacing
    of, on the marker's layer, and returns the lines that are new there."""
    dbu = tech.getDbUnitsPerMicron()
    landings = {}
    for path in landings_paths:
        for landing in read(path):
            if landing.kind == "kept":
                landings[(landing.inst, landing.pin)] = landing
    lines = []
    for path in marker_paths:
        if not os.path.exists(path):
            continue
        with open(path) as handle:
            text = handle.read().replace("\n\t", " ")
        for line in text.splitlines():
            match = MARKER.search(line)
            if not match:
                continue
            nets = {name.replace("\\", "") for name in re.findall(r"net:([^\s)]+)", line)}
            box = tuple(round(float(value) * dbu) for value in match.groups()[:4])
            layer = match.group(5)
            touched = []
            for key, landing in sorted(landings.items()):
                if landing.net.replace("\\", "") not in nets:
                    continue
                shapes = [b for name, b in landing.boxes(tech) + landing.fill if name == layer]
                if any(max(gaps(box, b)) < M2_END and min(gaps(box, b)) == 0 for b in shapes):
                    touched.append(f"{key[0]}/{key[1]}")
            if touched:
                lines.append(" ".join(touched))
    known = set()
    if os.path.exists(list_path):
        with open(list_path) as handle:
            known = {line.strip() for line in handle if line.strip()}
    added = sorted(set(lines) - known)
    with open(list_path, "a") as handle:
        handle.write("".join(f"{line}\n" for line in added))
    return added


def main():
    if len(sys.argv) < 5 or sys.argv[1] != "marked":
        sys.exit("usage: eco_landing.py marked DB LIST LANDINGS... -- MARKERS...")
    arguments = sys.argv[4:]
    split = arguments.index("--") if "--" in arguments else len(arguments)
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[2])
    for line in marked(db.getTech(), arguments[:split], sys.argv[3], arguments[split + 1:]):
        print(line)


if __name__ == "__main__":
    main()
