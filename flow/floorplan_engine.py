import os
import re

import odb
import openroad

from floorplan_common import Outline, cut_rows, place_pins, unplaced_pins

build_dir = os.environ["BUILD_DIR"]
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(os.path.join(build_dir, "2_1_init.odb"))
block = design.getBlock()
outline = Outline(block)

# sram groups: lane 0 against the west edge, lane 1 against the east edge,
# both flush with the north edge. Within a group the west column is mirrored
# so that the pins of both columns (on the master's west edge) face the
# channel between them.
channel = outline.um(14.0)
halo = outline.um(2.0)
# stacked srams stand apart, so that a route can reach the pin at the top of
# the lower one's pin edge without passing beside the upper one's outline
stack_gap = outline.um(2.0)
srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64"]

# a lane's banks differ only in the last index of their names; the lane whose
# name sorts first takes the west group
groups = {}
for inst in sorted(srams, key=lambda inst: inst.getName()):
    key = re.sub(r"\[\d+\](?!.*\[\d+\])", "", inst.getName().replace("\\", ""))
    groups.setdefault(key, []).append(inst)
if len(srams) != 8 or len(groups) != 2 or any(len(banks) != 4 for banks in groups.values()):
    raise SystemExit(f"expected two lanes of four banks, found {[(key, len(banks)) for key, banks in groups.items()]}")

master = srams[0].getMaster()
width = master.getWidth()
height = master.getHeight()
group_width = 2 * width + channel
keep_outs = []
for lane, banks in enumerate(groups[key] for key in sorted(groups)):
    group_left = outline.core.xMin() if lane == 0 else outline.core.xMax() - group_width
    columns = [(group_left, "MY"), (group_left + width + channel, "R0")]
    for index, inst in enumerate(banks):
        x, orient = columns[index % 2]
        # pins sit on M4 tracks when the origin is on the 48 nm grid
        y = outline.snap_down(outline.core.yMax() - (index // 2 + 1) * height - (index // 2) * stack_gap, outline.um(0.048))
        inst.setOrient(orient)
        inst.setLocation(x, y)
        inst.setPlacementStatus("FIRM")
    group_bottom = min(inst.getBBox().yMin() for inst in banks)
    keep_outs.append((group_left - halo, group_bottom - halo, group_left + group_width + halo, outline.core.yMax()))

    # the channel carries the sram pins south and holds no cells
    channel_left = group_left + width
    odb.dbBlockage_create(block, channel_left, group_bottom, channel_left + channel, outline.core.yMax())

# rows end a halo short of every group
cut_rows(block, keep_outs)

# every pin on the south edge on M5, ordered from west to east as the top's
# band runs: sample writes and geometry from the router on the west part,
# pixels in the middle, then credits, status and scan
order = [
    "smp_valid", "smp_start", "smp_eov", "smp_tag", "smp_data",
    "geo_req", "geo_addr", "geo_ack", "geo_data",
    "rst_n", "cfg_exp", "clk",
    "pix_ready", "pix_valid", "pix_first", "pix_last", "pix_data",
    "crd_release", "crd_done", "sts_starve", "sts_error",
    "scan_en", "scan_in", "scan_out",
]
place_pins(block, "south", order, outline.die.xMin() + outline.um(4.0), outline.die.xMax() - outline.um(4.0))
if unplaced_pins(block):
    raise SystemExit(f"ports without a pin: {unplaced_pins(block)}")

design.writeDb(os.path.join(build_dir, "2_2_macros.odb"))
