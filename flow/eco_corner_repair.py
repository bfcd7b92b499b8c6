"""Corner repair after the held route: each corner spacing that the window
check confirmed (flow/eco_check.tcl) is mended by moving the routed net's
line end along its track, so that the two corners stand the rule's
distance apart. Kept nets are never touched.

The router leaves these corners because it does not judge corner spacing
against held wiring. They are two line ends on neighbouring tracks, a few
nm apart along the track, so the routed net's end is pulled back along the
track. Only metal beyond the end's
last connection is taken: a segment's end extension or a patch. The
router's checker measures a corner by the larger of its two distances, so
across neighbouring tracks (18 nm) the ends must stand the full 20 nm
apart along the track. Where that would cut into a via's pad or a
segment's own end point, the end is extended instead by a patch until the
two ends overlap by 1 nm along the track, where the corner rule no longer
applies. The window check then runs again on the same windows and judges
every move.

A minimum area that the check confirms on a routed net is mended too. The
router leaves one at a kept stack of vias that it joins from above, where
A0's wire on the inner layer ran on and the landing keeps only A0's
patches there (W2e's engine, run CR6). The net's shape there is lengthened
by a patch to 24 nm each way of the marker's centre along the track, as
the landing's top pad would be (flow/eco_landing.py).

Usage: eco_corner_repair.py DB MARKERS NETS OUT_DB REPORT
MARKERS is the check's new_markers.txt, NETS the nets that the ECO routed
or trimmed, the only ones that may move. Each marker goes to REPORT with what moved and by how
much, or why it was not repaired. Prints 'eco: key value' lines for the
stage's report.
"""
import os
import re
import sys

import odb

import eco_wire

CORNER = {"M2": 20, "M3": 20}
AREA_REACH = 24
MARKER = re.compile(r"^(.*?) \((.*)\) bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)")


def record(key, value):
    print(f"eco: {key} {value}")
    if os.environ.get("BUILD_DIR"):
        with open(os.path.join(os.environ["BUILD_DIR"], "reports", "5_3_eco.rpt"), "a") as handle:
            handle.write(f"{key} {value}\n")


def find(block, name):
    for form in (name, name.replace("\\", "")):
        net = block.findNet(form)
        if net is not None:
            return net
    return None


def corners(box):
    return {(box[0], box[1]), (box[0], box[3]), (box[2], box[1]), (box[2], box[3])}


def line_end(found, layer, marker):
    """The routed net's box on LAYER with a corner on one of the marker's
    corners, and that corner; None when there is none."""
    for index, piece in enumerate(found):
        for name, box in piece.routing_boxes():
            if name == layer:
                common = corners(box) & corners(marker)
                if common:
                    return index, box, common.pop()
    return None


def pull_back(found, layer, along, box, direction, pull):
    """Takes PULL from the line end of BOX on LAYER: every piece of the net
    there that reaches into the strip loses that part, if it is a segment's
    end extension or a patch. Returns None, or why it cannot."""
    end = box[2 + along] if direction == 1 else box[along]
    low, high = (end - pull, end) if direction == 1 else (end, end + pull)
    across = (box[1 - along], box[3 - along])
    edits = []
    for i, piece in enumerate(found):
        for name, shape in piece.routing_boxes():
            if name != layer or shape[3 - along] <= across[0] or shape[1 - along] >= across[1]:
                continue
            if shape[2 + along] <= low or shape[along] >= high:
                continue
            if piece.kind == "via":
                return f"the {piece.via.getName()} pad at ({piece.points[0][0]}, {piece.points[0][1]}) reaches the end"
            if piece.kind == "segment" and piece.points[0][along] == piece.points[1][along]:
                return f"a segment across the track at ({piece.points[0][0]}, {piece.points[0][1]}) reaches the end"
            edits.append((i, shape))
    for i, shape in edits:
        piece = found[i]
        if piece.kind == "patch":
            origin = piece.points[0][along]
            rect = list(piece.rect)
            if direction == 1:
                rect[2 + along] = min(rect[2 + along], low - origin)
            else:
                rect[along] = max(rect[along], high - origin)
            piece.rect = tuple(rect) if rect[2 + along] > rect[along] else None
            continue
        k = max(range(2), key=lambda j: direction * piece.points[j][along])
        ext = piece.exts[k] if piece.exts[k] is not None else piece.width() // 2
        cut = shape[2 + along] - low if direction == 1 else high - shape[along]
        if ext < cut:
            return f"the segment's end point at {piece.points[k]} lies within {pull} nm of the end"
        piece.exts[k] = ext - cut
    found[:] = [piece for piece in found if piece.kind != "patch" or piece.rect is not None]
    return None


def repair(found, layer, horizontal, marker):
    """Moves the line end of FOUND at MARKER; returns a description of the
    move, or raises ValueError with the reason why none is possible."""
    hit = line_end(found, layer, marker)
    if hit is None:
        raise ValueError("no shape of the net has a corner on the marker")
    index, box, corner = hit
    along = 0 if horizontal else 1
    gap_along = marker[2 + along] - marker[along]
    gap_across = marker[3 - along] - marker[1 - along]
    spacing = CORNER[layer]
    if gap_across >= spacing:
        raise ValueError(f"the corners stand {gap_across} nm apart across the track")
    # the end faces the marker: +1 when the box lies before it along the track
    direction = 1 if box[2 + along] == marker[along] else -1

    # the checker measures a corner by the larger of its two distances, so
    # a pulled-back end must stand the whole spacing off along the track
    pull = spacing - gap_along
    trial = [eco_wire.Piece(p.kind, p.layer, p.points, p.wire_type, p.rule, p.exts, p.via, p.rect) for p in found]
    reason = pull_back(trial, layer, along, box, direction, pull)
    if reason is None:
        found[:] = trial
        return f"pulled back {pull} nm ({gap_along} to {spacing} nm along the track) at ({corner[0]}, {corner[1]})"

    # else the end is extended by a patch until the two ends overlap by
    # 1 nm along the track, where the corner rule no longer applies
    piece = found[index]
    reach = gap_along + 1
    x, y = piece.points[0]
    rect = [box[0] - x, box[1] - y, box[2] - x, box[3] - y]
    if direction == 1:
        rect[2 + along] += reach
    else:
        rect[along] -= reach
    layer_object = piece.layer if piece.kind != "via" else (
        piece.via.getTopLayer() if piece.via.getTopLayer().getName() == layer else piece.via.getBottomLayer())
    found.append(eco_wire.Piece("patch", layer_object, [(x, y)], "ROUTED", rect=tuple(rect)))
    return f"extended {reach} nm by a patch, since {reason}, at ({corner[0]}, {corner[1]})"


def lengthen(found, layer, horizontal, marker):
    """Lengthens the net's shape at a minimum-area MARKER on LAYER by a
    patch; returns a description, or raises ValueError."""
    along = 0 if horizontal else 1
    touching = [(piece, box) for piece in found for name, box in piece.routing_boxes()
                if name == layer.getName() and box[along] <= marker[2 + along] and marker[along] <= box[2 + along]
                and box[1 - along] < marker[3 - along] and marker[1 - along] < box[3 - along]]
    if not touching:
        raise ValueError("no shape of the net lies at the marker")
    low = min(box[along] for piece, box in touching)
    high = max(box[2 + along] for piece, box in touching)
    centre = (marker[along] + marker[2 + along]) // 2
    start, end = min(low, centre - AREA_REACH), max(high, centre + AREA_REACH)
    if (start, end) == (low, high):
        raise ValueError(f"the shape is {high - low} nm long along the track already")
    x, y = touching[0][0].points[0]
    rect = [marker[0] - x, marker[1] - y, marker[2] - x, marker[3] - y]
    rect[along] = start - (x, y)[along]
    rect[2 + along] = end - (x, y)[along]
    found.append(eco_wire.Piece("patch", layer, [(x, y)], "ROUTED", rect=tuple(rect)))
    return f"lengthened from {high - low} to {end - start} nm along the track by a patch at ({centre if along == 0 else x}, {centre if along == 1 else y})"


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    db_path, markers_path, nets_path, out_path, report_path = sys.argv[1:]
    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    tech = db.getTech()
    with open(nets_path) as handle:
        movable = {name.replace("\\", "") for name in handle.read().split()}
    with open(markers_path) as handle:
        markers = [line.strip() for line in handle if line.strip()]

    lines = []
    changed = {}
    repaired = 0
    for text in markers:
        match = MARKER.match(text)
        if match is None:
            raise SystemExit(f"eco_corner_repair: a marker that it cannot read: {text}")
        kind, sources, layer = match.group(1), match.group(2), match.group(7)
        box = tuple(int(round(float(match.group(k)) * dbu)) for k in range(3, 7))
        nets = [source[4:] for source in sources.split() if source.startswith("net:")]
        routed = [name for name in nets if name.replace("\\", "") in movable]
        if kind not in ("Corner Spacing", "Min Area") or layer not in CORNER:
            lines.append(f"{text}\n  not repaired: only corner spacings and minimum areas on {', '.join(CORNER)} "
                         f"are mended here")
            continue
        if not routed:
            lines.append(f"{text}\n  not repaired: neither net was routed by the ECO")
            continue
        reasons = []
        for name in routed:
            net = find(block, name)
            found = changed.get(name) or eco_wire.pieces(net.getWire())
            horizontal = tech.findLayer(layer).getDirection() == "HORIZONTAL"
            try:
                if kind == "Min Area":
                    move = lengthen(found, tech.findLayer(layer), horizontal, box)
                else:
                    move = repair(found, layer, horizontal, box)
            except ValueError as error:
                reasons.append(f"{name}: {error}")
                continue
            changed[name] = found
            lines.append(f"{text}\n  {name}: {move}")
            repaired += 1
            break
        else:
            lines.append(f"{text}\n  not repaired: {'; '.join(reasons)}")

    for name, found in changed.items():
        eco_wire.write(find(block, name), found)
    odb.write_db(db, out_path)
    with open(report_path, "w") as handle:
        handle.write(f"# written by flow/eco_corner_repair.py: each marker of the window check and its repair\n")
        handle.write("".join(line + "\n" for line in lines))
    record("corner_repair", f"{repaired} of {len(markers)} markers mended on {len(changed)} routed nets "
           f"({os.path.basename(report_path)})")


if __name__ == "__main__":
    main()
