"""Repair round of the ECO's held route: the nets of the markers that the
router's checker found after the route (flow/eco_check.tcl) lose their
wires, so that flow/eco_route_held.tcl routes them again on everything else
held, and flow/eco_splice.py copies their new wires back.

Usage: eco_unroute.py DB NETS OUT_DB
Reads DB (the routed 5_3_eco.odb), removes the wires of the nets named in
NETS and writes OUT_DB. A net that is missing, or that has two pins or more
and no guides to be routed on, is an error.
"""
import sys

import odb


def find(block, name):
    for form in (name, name.replace("\\", ""), name.replace("\\", "").replace("[", "\\[").replace("]", "\\]")):
        net = block.findNet(form)
        if net is not None:
            return net
    return None


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    db_path, nets_path, out_path = sys.argv[1:]
    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()
    with open(nets_path) as handle:
        names = sorted(set(handle.read().split()))
    if not names:
        sys.exit(f"eco_unroute: {nets_path} names no net")
    removed = 0
    for name in names:
        net = find(block, name)
        if net is None:
            sys.exit(f"eco_unroute: net {name} not in {db_path}")
        pins = len(net.getITerms()) + len(net.getBTerms())
        if pins > 1 and not list(net.getGuides()):
            sys.exit(f"eco_unroute: net {name} has {pins} pins and no guides")
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
            removed += 1
    odb.write_db(db, out_path)
    print(f"eco: repair_unrouted {len(names)} nets, {removed} wires removed")


main()
