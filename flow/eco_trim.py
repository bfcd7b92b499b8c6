"""Trims the wires of the nets that an ECO only takes pins from, so that
the held route routes only the nets that gain a pin.

A spare input that leaves its tie net, or a register input that moves to a
spare's output, leaves its old net with a branch to a pin it no longer
has. Such a net takes A0's wire again, and the pieces that served only the
departed pins are cut off: starting at the pieces on a departed pin, a
piece goes when the net's remaining pins stay joined without it. A V1 via
on a remaining pin always stays, so that M1 is as it was, and where the
trim leaves such a via's M2 pad alone, A0's own M2 at the via, clipped to
the minimum area, stays with it. A net is routed again as before when its
remaining pins are not joined in A0's wire without the departed pins, or
when what is left of it comes within the M2 spacing of a departed pin's
landing (A0's stack of vias there and its pad fill), which the pin's new
net takes over (flow/eco_landing.py).

Usage: eco_trim.py A0_DB DB NETS OUT_DB ROUTED TRIMMED [FULL]
NETS lists the ECO's changed nets; the trimmed nets go to TRIMMED and the
others, which the held route routes, to ROUTED. The nets named in FULL
are routed in full: flow/eco_held_route.sh names those whose wire is in
the way of a new landing, or that a router's marker on the routed nets
names, since a trimmed net is held and the router cannot move it. Prints
'eco: key value' lines for the stage's report.
"""
import os
import sys

import odb

import eco_hold
import eco_landing
import eco_wire

SPACING = 18


def record(key, value):
    print(f"eco: {key} {value}")
    if os.environ.get("BUILD_DIR"):
        with open(os.path.join(os.environ["BUILD_DIR"], "reports", "5_3_eco.rpt"), "a") as handle:
            handle.write(f"{key} {value}\n")


def fail(message):
    record("result", f"FAIL: trim: {message}")
    sys.exit(1)


def pin_boxes(iterm):
    return [(layer, box) for layer, boxes in eco_landing.pin_shapes(iterm).items() for box in boxes]


def on(piece, shapes):
    return any(la == lb and eco_wire.touch(a, b) for la, a in piece.routing_boxes() for lb, b in shapes)


def joined(found, near, pins, gone):
    """True when every pin in PINS (lists of shapes) reaches the first
    one through the pieces not in GONE."""
    if len(pins) < 2:
        return True
    seeds = [{i for i, piece in enumerate(found) if i not in gone and on(piece, shapes)} for shapes in pins]
    if any(not seed for seed in seeds):
        return False
    reached = set(seeds[0])
    frontier = list(reached)
    while frontier:
        i = frontier.pop()
        for j in near[i]:
            if j not in gone and j not in reached:
                reached.add(j)
                frontier.append(j)
    return all(seed & reached for seed in seeds[1:])


def gap(a, b):
    dx = max(0, b[0] - a[2], a[0] - b[2])
    dy = max(0, b[1] - a[3], a[1] - b[3])
    return (dx * dx + dy * dy) ** 0.5


def trim(a0_net, b1_net):
    """The pieces of A0's wire that B1's net keeps, with the counts of
    pieces kept, cut and added as fill, or None and the reason why the net
    is routed again."""
    def names(terms):
        return {(i.getInst().getName(), i.getMTerm().getName()) for i in terms}
    b1_pins = names(b1_net.getITerms())
    if not b1_pins <= names(a0_net.getITerms()) or \
            {t.getName() for t in b1_net.getBTerms()} != {t.getName() for t in a0_net.getBTerms()}:
        return None, "gains a pin"
    if not b1_pins:
        return None, "it has no pin left"
    if b1_pins == names(a0_net.getITerms()):
        return None, "gains a pin"
    found = eco_wire.pieces(a0_net.getWire())
    near = eco_wire.adjacency(found)
    remaining = [i for i in a0_net.getITerms() if (i.getInst().getName(), i.getMTerm().getName()) in b1_pins]
    departed = [i for i in a0_net.getITerms() if (i.getInst().getName(), i.getMTerm().getName()) not in b1_pins]
    pins = [pin_boxes(i) for i in remaining]
    if not joined(found, near, pins, set()):
        return None, "its remaining pins are not joined in A0's wire without the departed ones"

    # a V1 via on a remaining M1 pin stays
    remaining_m1 = [box for shapes in pins for layer, box in shapes if layer == "M1"]
    protected = {i for i, piece in enumerate(found) if piece.kind == "via"
                 and piece.via.getBottomLayer().getName() == "M1"
                 and any(eco_wire.touch(a, b) for layer, a in piece.boxes() if layer == "M1" for b in remaining_m1)}

    departed_shapes = [shape for i in departed for shape in pin_boxes(i)]
    frontier = [i for i, piece in enumerate(found) if on(piece, departed_shapes)]
    gone = set()
    seen = set(frontier)
    while frontier:
        i = frontier.pop(0)
        if i in protected:
            continue
        gone.add(i)
        if not joined(found, near, pins, gone):
            gone.discard(i)
            continue
        for j in sorted(near[i]):
            if j not in seen:
                seen.add(j)
                frontier.append(j)
    # a patch left beside a kept piece stays with it
    for i in sorted(gone):
        if found[i].kind == "patch" and any(j not in gone for j in near[i]):
            gone.discard(i)
    kept = [piece for i, piece in enumerate(found) if i not in gone]

    # the departed pins' vias go to their new nets with A0's stack above
    # them and a pad fill (flow/eco_landing.py), so nothing kept may come
    # near those
    taken = []
    for piece in found:
        if piece.kind == "via" and piece.via.getBottomLayer().getName() == "M1" and on(piece, departed_shapes):
            x, y = piece.points[0]
            stack, shapes = eco_landing.stack_from(a0_net, x, y, eco_hold.patches)
            taken += [(layer, box) for via in stack for layer, box in eco_landing.via_boxes(via, x, y)
                      if not layer.startswith("V")]
            taken += shapes + eco_landing.top_stub(a0_net, stack[-1], x, y, eco_hold.patches)
    for piece in kept:
        for layer, box in piece.routing_boxes():
            for other_layer, other in taken:
                if layer == other_layer and gap(box, other) < SPACING:
                    return None, f"a kept {layer} shape at ({box[0]}, {box[1]}) comes within {SPACING} of a departed pin's landing"

    # a kept V1 via whose M2 pad lost its wire keeps A0's M2 around it
    fills = 0
    for i in sorted(protected):
        if any(j not in gone and (found[j].kind != "via" or found[j].via.getBottomLayer().getName() == "M2")
               for j in near[i]):
            continue
        piece = found[i]
        x, y = piece.points[0]
        for layer, box in eco_landing.top_stub(a0_net, piece.via, x, y, eco_hold.patches):
            kept.append(eco_wire.Piece("patch", piece.via.getTopLayer(), [(x, y)], "ROUTED",
                                       rect=(box[0] - x, box[1] - y, box[2] - x, box[3] - y)))
            fills += 1
    return (kept, len(found) - len(gone), len(gone), fills), None


def main():
    if len(sys.argv) not in (7, 8):
        sys.exit(__doc__)
    a0_path, db_path, nets_path, out_path, routed_path, trimmed_path = sys.argv[1:7]
    full = set()
    if len(sys.argv) == 8:
        with open(sys.argv[7]) as handle:
            full = {name.replace("\\", "") for name in handle.read().split()}
    a0_db = odb.dbDatabase.create()
    odb.read_db(a0_db, a0_path)
    a0_block = a0_db.getChip().getBlock()
    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()
    tech = db.getTech()
    with open(nets_path) as handle:
        names = sorted(set(handle.read().split()))
    routed = []
    trimmed = []
    reasons = {}
    pieces_kept = pieces_cut = fills = 0
    for name in names:
        net = block.findNet(name)
        a0_net = a0_block.findNet(name)
        if net is None:
            fail(f"changed net {name} not in {db_path}")
        if net.getWire() is not None:
            fail(f"changed net {name} has wires in {db_path}")
        if a0_net is None or a0_net.getWire() is None:
            routed.append(name)
            continue
        result, reason = trim(a0_net, net)
        if result is not None and name.replace("\\", "") in full:
            result, reason = None, "it is in the way of a new landing or in a router's marker"
        if result is None:
            routed.append(name)
            if reason != "gains a pin":
                reasons[name] = reason
            continue
        kept, count, cut, filled = result
        # A0's layers, vias and rules by name in the edited database
        for piece in kept:
            piece.layer = tech.findLayer(piece.layer.getName())
            if piece.kind == "via":
                via = tech.findVia(piece.via.getName()) if isinstance(piece.via, odb.dbTechVia) else None
                if via is None:
                    fail(f"net {name}: a kept via {piece.via.getName()} that is not a technology via")
                piece.via = via
            if piece.rule is not None:
                rule = block.findNonDefaultRule(piece.rule.getNonDefaultRule().getName())
                piece.rule = rule.getLayerRule(piece.layer) if rule is not None else None
                if piece.rule is None:
                    fail(f"net {name}: a non-default rule not in {db_path}")
        eco_wire.write(net, kept)
        trimmed.append(name)
        pieces_kept += count
        pieces_cut += cut
        fills += filled
    odb.write_db(db, out_path)
    with open(routed_path, "w") as handle:
        handle.write("".join(f"{name}\n" for name in routed))
    with open(trimmed_path, "w") as handle:
        handle.write("".join(f"{name}\n" for name in trimmed))
    for name, reason in sorted(reasons.items()):
        record("trim_skipped", f"{name}: routed again, since {reason}")
    record("trim", f"{len(trimmed)} of {len(names)} changed nets trimmed to their remaining pins ({pieces_kept} of A0's "
           f"pieces kept, {pieces_cut} cut, {fills} fills at bare V1 pads); {len(routed)} nets left to route")


if __name__ == "__main__":
    main()
