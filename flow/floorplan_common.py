import re

import odb


class Outline:
    def __init__(self, block):
        self.die = block.getDieArea()
        self.core = block.getCoreArea()
        self.dbu = block.getDbUnitsPerMicron()

    def um(self, value):
        return int(round(value * self.dbu))

    @staticmethod
    def snap_down(value, step):
        return value - value % step


# rows split around (x1, y1, x2, y2) boxes, on the site grid
def cut_rows(block, boxes):
    for row in list(block.getRows()):
        row_box = row.getBBox()
        site = row.getSite()
        step = row.getSpacing()
        segments = [(row_box.xMin(), row_box.xMax())]
        for x1, y1, x2, y2 in boxes:
            if y1 >= row_box.yMax() or y2 <= row_box.yMin():
                continue
            pieces = []
            for left, right in segments:
                if x2 <= left or x1 >= right:
                    pieces.append((left, right))
                    continue
                if x1 > left:
                    pieces.append((left, left + (x1 - left) // step * step))
                if x2 < right:
                    start = left + -(-(x2 - left) // step) * step
                    pieces.append((start, right))
            segments = pieces
        if segments == [(row_box.xMin(), row_box.xMax())]:
            continue
        name = row.getName()
        orient = row.getOrient()
        y = row.getOrigin()[1]
        direction = row.getDirection()
        odb.dbRow_destroy(row)
        for index, (left, right) in enumerate(segments):
            count = (right - left) // step
            if count > 0:
                odb.dbRow_create(block, f"{name}_{index}", site, left, y, orient, direction, count, step)


def bit_order(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


# signal ports in the order of a list of port names, bus names and bus
# slices (scan_in[0:7]), each bus from bit 0 up
def ordered_bterms(block, order):
    remaining = {bterm.getName(): bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
    result = []
    for entry in order:
        match = re.match(r"(.*)\[(\d+):(\d+)\]$", entry)
        prefix, bits = (match.group(1), range(int(match.group(2)), int(match.group(3)) + 1)) if match else (entry, None)
        group = [name for name in remaining if bit_order(name)[0] == prefix and (bits is None or bit_order(name)[1] in bits)]
        if not group:
            raise SystemExit(f"pin order names {entry}, which matches no port")
        for name in sorted(group, key=bit_order):
            result.append(remaining.pop(name))
    return result


def track_positions(block, layer, vertical_edge):
    grid = block.findTrackGrid(layer)
    return grid.getGridY() if vertical_edge else grid.getGridX()


# pins spread evenly between low and high along one die edge, on the tracks
# of M4 on the west and east edges and of M5 on the south and north edges
def place_pins(block, edge, order, low, high):
    tech = block.getTech()
    vertical_edge = edge in ("west", "east")
    layer = tech.findLayer("M4" if vertical_edge else "M5")
    bterms = ordered_bterms(block, order)
    tracks = [track for track in track_positions(block, layer, vertical_edge) if low <= track <= high]
    if len(tracks) < len(bterms):
        raise SystemExit(f"{len(bterms)} pins do not fit on {len(tracks)} tracks of the {edge} edge")
    die = block.getDieArea()
    half_width = layer.getWidth() // 2
    depth = int(round(0.24 * block.getDbUnitsPerMicron()))
    stride = len(tracks) / len(bterms)
    for index, bterm in enumerate(bterms):
        centre = tracks[int((index + 0.5) * stride)]
        for pin in list(bterm.getBPins()):
            odb.dbBPin_destroy(pin)
        pin = odb.dbBPin_create(bterm)
        if edge == "south":
            box = (centre - half_width, die.yMin(), centre + half_width, die.yMin() + depth)
        elif edge == "north":
            box = (centre - half_width, die.yMax() - depth, centre + half_width, die.yMax())
        elif edge == "west":
            box = (die.xMin(), centre - half_width, die.xMin() + depth, centre + half_width)
        else:
            box = (die.xMax() - depth, centre - half_width, die.xMax(), centre + half_width)
        odb.dbBox_create(pin, layer, *box)
        pin.setPlacementStatus("FIRM")


def unplaced_pins(block):
    return [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND") and not bterm.getBPins()]
