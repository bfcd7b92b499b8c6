"""A routed wire as a list of pieces, each a segment, a via or a patch,
with its shapes, and a wire written again from such a list.

The router writes every segment, via and patch of a net as a path of its
own, so a wire can be cut into pieces and written again from any subset of
them without junctions. Paths with several points or vias (a landing's
stack, flow/eco_splice.py) are split into one piece for each segment, via
and patch, which draws the same shapes.
"""
import odb

import eco_landing

WOP_MASK = 0x1F
WOP_RECT = 14
WOP_OPERAND = 11


class Piece:
    """KIND segment: POINTS two points and EXTS their extensions (None for
    the default, half the width); via: VIA at POINTS[0]; patch: RECT
    relative to POINTS[0]."""

    def __init__(self, kind, layer, points, wire_type, rule=None, exts=(None, None), via=None, rect=None):
        self.kind = kind
        self.layer = layer
        self.points = list(points)
        self.wire_type = wire_type
        self.rule = rule
        self.exts = list(exts)
        self.via = via
        self.rect = rect

    def width(self):
        return self.rule.getWidth() if self.rule is not None else self.layer.getWidth()

    def boxes(self):
        """(layer name, box) of every shape of the piece."""
        if self.kind == "via":
            return eco_landing.via_boxes(self.via, *self.points[0])
        if self.kind == "patch":
            x, y = self.points[0]
            x1, y1, x2, y2 = self.rect
            return [(self.layer.getName(), (x + x1, y + y1, x + x2, y + y2))]
        (x1, y1), (x2, y2) = self.points
        half = self.width() // 2
        low, high = (self.exts[0], self.exts[1]) if (x1, y1) <= (x2, y2) else (self.exts[1], self.exts[0])
        low = half if low is None else low
        high = half if high is None else high
        if y1 == y2:
            return [(self.layer.getName(), (min(x1, x2) - low, y1 - half, max(x1, x2) + high, y1 + half))]
        return [(self.layer.getName(), (x1 - half, min(y1, y2) - low, x1 + half, max(y1, y2) + high))]

    def routing_boxes(self):
        return [(name, box) for name, box in self.boxes() if not name.startswith("V")]


def raw_rects(wire):
    rects = []
    index = 0
    while index < wire.length():
        if wire.getOpcode(index) & WOP_MASK == WOP_RECT:
            rects.append(tuple(wire.getData(index + k) for k in range(4)))
            index += 4
        else:
            index += 1
    return rects


def pieces(wire):
    """The wire's pieces in order; a short or virtual wire is an error."""
    rects = raw_rects(wire)
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    D = odb.dbWireDecoder
    found = []
    points = {}
    layer = None
    point = None
    ext = None
    wire_type = None
    rule = None
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            break
        if op in (D.PATH, D.JUNCTION):
            layer = decoder.getLayer()
            wire_type = decoder.getWireType()
            rule = None
            point = points.get(decoder.getJunctionValue()) if op == D.JUNCTION else None
            ext = None
        elif op == D.RULE:
            rule = decoder.getRule()
        elif op in (D.POINT, D.POINT_EXT):
            if op == D.POINT:
                here, here_ext = tuple(decoder.getPoint()), None
            else:
                x, y, here_ext = decoder.getPoint_ext()
                here = (x, y)
            if point is not None and point != here:
                found.append(Piece("segment", layer, [point, here], wire_type, rule, (ext, here_ext)))
            point, ext = here, here_ext
            points[decoder.getJunctionId()] = point
        elif op in (D.VIA, D.TECH_VIA):
            via = decoder.getVia() if op == D.VIA else decoder.getTechVia()
            found.append(Piece("via", layer, [point], wire_type, via=via))
            layer = via.getTopLayer() if layer == via.getBottomLayer() else via.getBottomLayer()
            points[decoder.getJunctionId()] = point
            ext = None
        elif op == D.RECT:
            found.append(Piece("patch", layer, [point], wire_type, rect=rects.pop(0)))
        elif op in (D.ITERM, D.BTERM):
            continue
        else:
            raise ValueError(f"net {wire.getNet().getName()}: wire entry {op} not handled")
    return found


def write(net, found):
    """Replaces the net's wire by one path for each piece."""
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
    if not found:
        return
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for piece in found:
        if piece.rule is not None:
            encoder.newPath(piece.layer, piece.wire_type, piece.rule)
        else:
            encoder.newPath(piece.layer, piece.wire_type)
        first = piece.points[0]
        if piece.kind == "segment":
            for (x, y), ext in zip(piece.points, piece.exts):
                if ext is None:
                    encoder.addPoint(x, y)
                else:
                    encoder.addPoint(x, y, ext)
        elif piece.kind == "via":
            encoder.addPoint(*first)
            if isinstance(piece.via, odb.dbTechVia):
                encoder.addTechVia(piece.via)
            else:
                encoder.addVia(piece.via)
        else:
            encoder.addPoint(*first)
            encoder.addRect(*piece.rect)
    encoder.end()


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def adjacency(found):
    """Pieces that share metal on a routing layer."""
    near = [set() for _ in found]
    boxes = [piece.routing_boxes() for piece in found]
    for i in range(len(found)):
        for j in range(i + 1, len(found)):
            if any(la == lb and touch(a, b) for la, a in boxes[i] for lb, b in boxes[j]):
                near[i].add(j)
                near[j].add(i)
    return near
