"""A bad input for the ECO's window check (flow/eco_check.tcl).

Reads a routed database DB and writes a copy OUT with one new net,
eco_check_bad, whose wire is an M2 path LENGTH um long, drawn across the
middle of the core over the routed wires there, and NETS, a changed-net list
that names it. The window check on OUT (after) against DB (before) must
report new markers on that net and fail.

Run with: openroad -python -no_init -exit tests/eco/check_bad.py DB OUT NETS [LENGTH]
"""
import sys

import odb


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    source, out, nets = sys.argv[1:4]
    length = float(sys.argv[4]) if len(sys.argv) == 5 else 4.0
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    layer = db.getTech().findLayer("M2")
    if layer is None:
        sys.exit("check_bad: no layer M2")
    core = block.getCoreArea()
    # on the middle M2 track of the core's centre
    grid = block.findTrackGrid(layer)
    if grid is None:
        sys.exit("check_bad: no M2 tracks")
    ys = grid.getGridY()
    middle = (core.yMin() + core.yMax()) // 2
    y = min(ys, key=lambda value: abs(value - middle))
    x1 = (core.xMin() + core.xMax()) // 2 - int(length * dbu / 2)
    x2 = x1 + int(length * dbu)
    net = odb.dbNet.create(block, "eco_check_bad")
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(x1, y)
    encoder.addPoint(x2, y)
    encoder.end()
    # a guide over it, as the global router gives a changed net
    box = odb.Rect(x1 - 100, y - 100, x2 + 100, y + 100)
    try:
        odb.dbGuide.create(net, layer, layer, box, False)
    except TypeError:
        odb.dbGuide.create(net, layer, box)
    odb.write_db(db, out)
    with open(nets, "w") as handle:
        handle.write("eco_check_bad\n")
    print(f"check_bad: eco_check_bad on M2 from ({x1 / dbu:.3f}, {y / dbu:.3f}) to ({x2 / dbu:.3f}, {y / dbu:.3f}) um")


main()
