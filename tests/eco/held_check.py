"""Checks of the ECO's held route (flow/eco_hold.py, flow/eco_splice.py).

  splice DB [--bad]
      Copies every signal wire of the routed database DB, by
      eco_splice.copy_wire, into a second copy of DB whose signal wires are
      destroyed, and compares each net's decoded entries (paths, points,
      vias, pins, rules) and patches with the source's. With --bad the copy
      drops each wire's patches (the loss of OpenDB's path iterator, which
      skips RECT entries): the check must then fail.
  roundtrip PLACED DEF NETS [LEF ...]
      Reads the DEF that eco_hold.py wrote from PLACED (with the kit's LEFs
      and the LEFs given) and compares each kept net's special boxes with
      the shapes of its wire in PLACED: segments with their extensions,
      vias at their points, and patches.

Prints one line with the counts; exits 1 when any net differs or nothing
was compared.

Run with: openroad -python -no_init -exit tests/eco/held_check.py MODE ...
"""
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import odb  # noqa: E402
import eco_hold  # noqa: E402
import eco_splice  # noqa: E402

PLATFORM = "/opt/orfs/flow/platforms/asap7/lef/"
D = odb.dbWireDecoder


def entries(wire):
    decoder = D()
    decoder.begin(wire)
    out = []
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            return out + [tuple(eco_splice.raw_rects(wire))]
        if op in (D.PATH, D.SHORT, D.VWIRE):
            out.append((op, decoder.getLayer().getName(), decoder.getWireType()))
        elif op == D.JUNCTION:
            out.append((op, decoder.getJunctionValue(), decoder.getWireType()))
        elif op == D.POINT:
            out.append((op, tuple(decoder.getPoint())))
        elif op == D.POINT_EXT:
            out.append((op, tuple(decoder.getPoint_ext())))
        elif op == D.VIA:
            out.append((op, decoder.getVia().getName()))
        elif op == D.TECH_VIA:
            out.append((op, decoder.getTechVia().getName()))
        elif op == D.ITERM:
            out.append((op, decoder.getITerm().getInst().getName(), decoder.getITerm().getMTerm().getName()))
        elif op == D.BTERM:
            out.append((op, decoder.getBTerm().getName()))
        elif op == D.RULE:
            out.append((op, decoder.getRule().getNonDefaultRule().getName()))
        else:
            out.append((op,))


def splice(path, bad):
    source_db = odb.dbDatabase.create()
    odb.read_db(source_db, path)
    source = source_db.getChip().getBlock()
    target_db = odb.dbDatabase.create()
    odb.read_db(target_db, path)
    target = target_db.getChip().getBlock()
    if bad:
        odb.dbWireEncoder.addRect = lambda *args: None
    names = []
    for net in target.getNets():
        if not net.isSpecial() and net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
            names.append(net.getName())
    mapper = eco_splice.Mapper(target)
    differ = 0
    for name in names:
        eco_splice.copy_wire(source.findNet(name), target.findNet(name), mapper)
        if entries(source.findNet(name).getWire()) != entries(target.findNet(name).getWire()):
            differ += 1
            if differ <= 3:
                print(f"differ: {name}")
    print(f"splice: {len(names)} wires copied{' without patches (bad input)' if bad else ''}, "
          f"{differ} differ, {mapper.vias_copied} vias copied")
    return len(names) > 0 and differ == 0


def wire_shapes(net):
    wire = net.getWire()
    out = []
    itr = odb.dbWirePathItr()
    itr.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while itr.getNextPath(path):
        while itr.getNextShape(shape):
            s = shape.shape
            if s.isVia():
                via = s.getTechVia() or s.getVia()
                out.append(("via", via.getName(), shape.point.x(), shape.point.y()))
            else:
                out.append((s.getTechLayer().getName(), s.xMin(), s.yMin(), s.xMax(), s.yMax()))
    for layer, x1, y1, x2, y2 in eco_hold.patches(wire):
        out.append((layer.getName(), x1, y1, x2, y2))
    return sorted(out)


def sbox_shapes(net):
    out = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                out.append(("via", via.getName(), x, y))
            else:
                out.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(out)


def roundtrip(placed, def_path, nets, lefs):
    db = odb.dbDatabase.create()
    odb.read_lef(db, PLATFORM + "asap7_tech_1x_201209.lef")
    for flavor in ("L", "SL", "R"):
        odb.read_lef(db, PLATFORM + f"asap7sc7p5t_28_{flavor}_1x_220121a.lef")
    odb.read_lef(db, PLATFORM + "fakeram_256x64.lef")
    for lef in lefs:
        odb.read_lef(db, lef)
    odb.read_def(db.getTech(), def_path)
    held = db.getChip().getBlock()
    placed_db = odb.dbDatabase.create()
    odb.read_db(placed_db, placed)
    with open(nets) as handle:
        dirty = set(handle.read().split())
    compared = differ = 0
    for net in placed_db.getChip().getBlock().getNets():
        if net.isSpecial() or net.getName() in dirty or net.getWire() is None:
            continue
        compared += 1
        other = held.findNet(net.getName())
        if other is None or wire_shapes(net) != sbox_shapes(other):
            differ += 1
            if differ <= 3:
                print(f"differ: {net.getName()}")
    print(f"roundtrip: {compared} kept nets compared, {differ} differ")
    return compared > 0 and differ == 0


def main():
    args = sys.argv[1:]
    if args[:1] == ["splice"] and len(args) in (2, 3):
        ok = splice(args[1], "--bad" in args[2:])
    elif args[:1] == ["roundtrip"] and len(args) >= 4:
        ok = roundtrip(args[1], args[2], args[3], args[4:])
    else:
        print(__doc__)
        sys.exit(2)
    print("PASS" if ok else "FAIL")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
