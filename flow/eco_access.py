"""Kept wires that end on a pin away from the pin's access points, made
safe for the router's incremental route (flow/eco_route.tcl).

Each pass of the detailed router splits the block into workers of 7 x 7
gcells. In a pass that keeps a routed net, the worker takes the net's pins
from the ends of its wire: a segment end without extension (a truncated
end) on a pin of the net brings that pin into the worker, and the worker
then needs one of the pin's access points inside its own box, or it stops
with DRT-1231 (a pin without access point). The router's first pass of the
whole route leaves such ends where a net crossed a worker edge on an M2
pin (the scan flops' SE and SI pins), exactly on the edge, with every
access point of the pin in the worker beyond it. The route itself never
meets them again, but the ECO's incremental route visits every worker of
the block with the kept nets in it (run X6r in runs/eco_stage.rst).

Every truncated end of a kept net that lies on a pin shape of the net and
is not one of that pin's access points is handled here, before the route:

- where the net's other shapes on the layer already cover the half width
  beyond the end, the end takes the default extension instead: the metal
  is the same and the end is no longer truncated, so the worker takes no
  pin from it (the net's wire is written again, one path a piece,
  flow/eco_wire.py);
- otherwise the net loses its wire and joins the nets to route.

A via on a pin away from its access points would stop the router the same
way, and no shape edit serves there: such a net is routed again too.

The access points of a pin are those of its instance's pin-access class,
as the router stored them in the database, which its own pin access gives
again for every instance that the ECO leaves in place (run X6r). OpenDB's
Python binding returns a pin's classes as a C++ vector of vectors, which is
read here through its memory layout (three pointers a vector); every
pointer read must be an access point of the block, or the script stops.

Usage: eco_access.py DB NETS
DB is rewritten in place and NETS gets the nets whose wires went. Prints
'eco: key value' lines for the stage's report and exits non-zero with a
message when it cannot read what it needs.
"""
import collections
import ctypes
import os
import sys

import odb

import eco_landing
import eco_wire


def record(key, value):
    print(f"eco: {key} {value}")
    if os.environ.get("BUILD_DIR"):
        with open(os.path.join(os.environ["BUILD_DIR"], "reports", "5_3_eco.rpt"), "a") as handle:
            handle.write(f"{key} {value}\n")


def fail(message):
    record("result", f"FAIL: access check: {message}")
    sys.exit(1)


def vector(address, size):
    """Start and length of a std::vector of elements of SIZE bytes."""
    begin, end = ctypes.cast(address, ctypes.POINTER(ctypes.c_void_p * 2)).contents
    begin = begin or 0
    end = end or 0
    if end < begin or (end - begin) % size:
        fail(f"a pin-access vector at {address:#x} does not read as a vector")
    return begin, (end - begin) // size


class AccessPoints:
    """The access points of a pin's class, relative to its instance."""

    def __init__(self, block):
        self.known = {int(point.this): point for point in block.getAccessPoints()}
        self.cache = {}

    def of(self, mpin, index):
        key = (int(mpin.this), index)
        if key not in self.cache:
            classes = mpin.getPinAccess()
            outer, count = vector(int(classes), 24)
            found = []
            if index < count:
                inner, length = vector(outer + 24 * index, 8)
                for pointer in (ctypes.c_void_p * length).from_address(inner) if length else []:
                    if pointer not in self.known:
                        fail(f"pin {mpin.getMTerm().getName()} of {mpin.getMTerm().getMaster().getName()}: "
                             f"a pin-access entry is not an access point of the block")
                    point = self.known[pointer]
                    found.append((point.getLayer().getName(), *point.getPoint()))
            self.cache[key] = found
        return self.cache[key]


def pin_shapes(net):
    """(layer, box, iterm, mpin) of every pin shape of the net."""
    shapes = collections.defaultdict(list)
    for iterm in net.getITerms():
        transform = iterm.getInst().getTransform()
        for mpin in iterm.getMTerm().getMPins():
            for geometry in mpin.getGeometry():
                layer = geometry.getTechLayer()
                if layer is None:
                    continue
                lower = odb.Point(geometry.xMin(), geometry.yMin())
                upper = odb.Point(geometry.xMax(), geometry.yMax())
                transform.apply(lower)
                transform.apply(upper)
                box = (min(lower.x(), upper.x()), min(lower.y(), upper.y()),
                       max(lower.x(), upper.x()), max(lower.y(), upper.y()))
                shapes[layer.getName()].append((box, iterm, mpin))
    return shapes


def off_access(point, layer, shapes, access):
    """The pins of the net under POINT on LAYER whose access points do not
    include it, as instance/pin names."""
    x, y = point
    found = []
    for box, iterm, mpin in shapes.get(layer, ()):
        if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
            inst = iterm.getInst()
            lx, ly = inst.getLocation()
            points = []
            for other in iterm.getMTerm().getMPins():
                points += access.of(other, inst.getPinAccessIdx())
            if (layer, x - lx, y - ly) not in points:
                found.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    return found


def extend(piece, end):
    """The segment PIECE with END (0 or 1) given the default extension, and
    the metal that this adds beyond the end."""
    (x1, y1), (x2, y2) = piece.points
    half = piece.width() // 2
    x, y = piece.points[end]
    other = piece.points[1 - end]
    if y1 == y2:
        step = 1 if x > other[0] else -1
        added = (min(x, x + step * half), y - half, max(x, x + step * half), y + half)
    else:
        step = 1 if y > other[1] else -1
        added = (x - half, min(y, y + step * half), x + half, max(y, y + step * half))
    exts = list(piece.exts)
    exts[end] = None
    return eco_wire.Piece("segment", piece.layer, piece.points, piece.wire_type, piece.rule, exts), added


def m2_free_over(pin, track, taken):
    """Whether the M2 track at TRACK leaves room over the M1 pin box PIN for
    a via's landing, against TAKEN, the (x1, x2, net) stretches of other
    nets' M2 on that track, each widened by a width and a spacing."""
    low, high = pin[0], pin[2]
    for x1, x2, _ in sorted(taken):
        if x1 > low:
            return True
        low = max(low, x2)
        if low >= high:
            return False
    return low < high


def taken_over_pins(block, changed):
    """Kept nets whose M2 wiring covers an M2 track over an M1 pin of a
    changed net, which the router must reach again from M2.

    The edit's cells (new buffers, moved or resized cells) are placed
    beneath wiring that the route laid for the cells before them. Where
    kept M2 wires fill every track over such a pin, the router's three
    incremental passes dropped the pin's via onto them and left shorts
    (hold7834 of A0's top beneath nine kept M2 wires, run SK1 in
    runs/eco_stage.rst). They did the same where a track over the pin was
    still free, and with only the net in the short routed again the next
    attempt shorted to its neighbour on the next track (hold7786 and
    hold7796 beneath the reply_data bus, run RL4 in runs/signoff_all.rst).
    So every kept net on a track over such a pin loses its wire here and is
    routed along with the changed ones. Clock nets and special nets keep
    theirs: a pin that only they cover is printed, for the route to meet.
    Returns the names of the nets whose wires went."""
    tech = block.getDataBase().getTech()
    m2 = tech.findLayer("M2")
    grid = block.findTrackGrid(m2)
    if grid is None:
        fail("the block has no M2 track grid")
    tracks = sorted(set(grid.getGridY()))
    half = m2.getWidth() // 2
    reach = m2.getWidth() + m2.getSpacing()

    pins = []
    for name in sorted(changed):
        net = block.findNet(name)
        if net is None:
            fail(f"net {name} of the nets to route is not in the block")
        for box, iterm, _ in pin_shapes(net).get("M1", ()):
            over = [y for y in tracks if box[1] <= y - half and y + half <= box[3]]
            if over:
                pins.append((f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}", box, over))
    if not pins:
        return []
    wanted = {y for _, _, over in pins for y in over}
    low = min(box[0] for _, box, _ in pins) - reach
    high = max(box[2] for _, box, _ in pins) + reach

    # every other net's M2 on those tracks, wires and special wires
    taken = collections.defaultdict(list)
    def add(box, net):
        if box[2] < low or box[0] > high:
            return
        for y in wanted:
            if box[1] < y + half and y - half < box[3]:
                taken[y].append((box[0] - reach, box[2] + reach, net))
    for net in block.getNets():
        if net.isSpecial():
            for swire in net.getSWires():
                for sbox in swire.getWires():
                    if sbox.isVia():
                        continue
                    layer = sbox.getTechLayer()
                    if layer is not None and layer.getName() == "M2":
                        add((sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()), net)
            continue
        if net.getWire() is None:
            continue
        for piece in eco_wire.pieces(net.getWire()):
            for layer, box in piece.boxes():
                if layer == "M2":
                    add(box, net)

    names = set()
    for pin, box, over in pins:
        blocked = [y for y in over if not m2_free_over(box, y, taken[y])]
        movable = set()
        for y in over:
            for x1, x2, net in taken[y]:
                if x1 < box[2] and box[0] < x2 and not net.isSpecial() and net.getSigType() != "CLOCK" \
                        and net.getName() not in changed:
                    movable.add(net.getName())
        if not blocked and not movable:
            continue
        print(f"eco:   pin {pin}: {len(blocked)} of {len(over)} M2 tracks over it taken; kept nets routed again: "
              f"{' '.join(sorted(movable)) or 'none (power or clock wiring alone)'}")
        names |= movable
    for name in sorted(names):
        odb.dbWire.destroy(block.findNet(name).getWire())
    record("kept_nets_over_pins", f"{len(names)} kept nets lose their wires, which ran on an M2 track over "
           f"a pin of a changed net ({' '.join(sorted(names)[:8])})")
    return sorted(names)


def main():
    if len(sys.argv) != 3:
        fail("usage: eco_access.py DB NETS")
    db_path, nets_path = sys.argv[1:3]
    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()
    with open(nets_path) as handle:
        changed = set(handle.read().split())
    access = AccessPoints(block)
    if not access.known:
        fail(f"{os.path.basename(db_path)} holds no access points (the router stores them with its route)")

    taken = taken_over_pins(block, changed)
    changed.update(taken)

    kept = 0
    edited = []
    rerouted = []
    sites = []
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None or net.getName() in changed:
            continue
        kept += 1
        shapes = pin_shapes(net)
        if not shapes:
            continue
        pieces = eco_wire.pieces(net.getWire())
        fixes = []
        route_again = False
        for index, piece in enumerate(pieces):
            if piece.kind == "via":
                for layer in (piece.via.getBottomLayer().getName(), piece.via.getTopLayer().getName()):
                    for pin in off_access(piece.points[0], layer, shapes, access):
                        sites.append(f"{pin} via {piece.via.getName()} at {piece.points[0]}")
                        route_again = True
            elif piece.kind == "segment":
                for end in (0, 1):
                    if piece.exts[end] != 0:
                        continue
                    pins = off_access(piece.points[end], piece.layer.getName(), shapes, access)
                    if pins:
                        sites.append(f"{pins[0]} {piece.layer.getName()} end at {piece.points[end]}")
                        fixes.append((index, end))
        if not fixes and not route_again:
            continue
        if not route_again:
            for index, end in fixes:
                pieces[index], added = extend(pieces[index], end)
                layer = pieces[index].layer.getName()
                others = [box for i, other in enumerate(pieces) if i != index
                          for name, box in other.boxes() if name == layer]
                if not eco_landing.covered(added, [box for box in others if eco_landing.overlaps(box, added)]):
                    route_again = True
                    break
        if route_again:
            odb.dbWire.destroy(net.getWire())
            rerouted.append(net.getName())
        else:
            eco_wire.write(net, pieces)
            if net.getWire() is None or len(eco_wire.pieces(net.getWire())) != len(pieces):
                fail(f"net {net.getName()}: its wire was not written again piece for piece")
            edited.append(net.getName())

    for site in sites:
        print(f"eco:   pin end away from its access points: {site}")
    record("kept_ends_off_access", f"{len(sites)} on {len(edited) + len(rerouted)} of {kept} kept nets: "
           f"{len(edited)} given the default extension over their own metal ({' '.join(edited[:6])}), "
           f"{len(rerouted)} routed again ({' '.join(rerouted[:6])})")
    if taken or edited or rerouted:
        odb.write_db(db, db_path)
    if taken or rerouted:
        with open(nets_path, "a") as handle:
            handle.write("\n".join(taken + rerouted) + "\n")


if __name__ == "__main__":
    main()
