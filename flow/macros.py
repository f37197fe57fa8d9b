# ============================================================================
# macros.py  --  macro placement by query on OpenDB
# ============================================================================

import os
import re
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
level_dir = os.environ["LEVEL_DIR"]
design.readDb(f"{level_dir}/3_1_floorplan.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
halo = float(os.environ["MACRO_HALO"])
channel = float(os.environ["MACRO_CHANNEL"])


def microns(value):
    return value / dbu


def size(inst):
    master = inst.getMaster()
    return microns(master.getWidth()), microns(master.getHeight())


def place(inst, x, y, orientation):
    # place_macro moves the origin onto the track grid, so mirrored copies
    # keep their pins on track.
    design.evalTclString(
        f"place_macro -macro_name {{{inst.getName()}}} "
        f"-location {{{x:.3f} {y:.3f}}} -orientation {orientation}")
    inst.setPlacementStatus("FIRM")
    width = int(round(halo * dbu))
    odb.dbBox_create(inst, width, width, width, width)
    print(f"macros: {inst.getName()} at {x:.3f} {y:.3f} {orientation}")


def macros_of(master_name):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    return sorted(found, key=lambda inst: inst.getName())


core = block.getCoreArea()
core_left = microns(core.xMin())
core_bottom = microns(core.yMin())
core_width = microns(core.dx())
core_height = microns(core.dy())


# ----------------------------------------------------------------------------
# Engine slice
# ----------------------------------------------------------------------------
# Middle region: the queue SRAMs as two facing pairs, bank 0 (MY) and bank 1
# (R0) around the first channel, bank 2 (MY) and bank 3 (R0) around the
# second, so each pair's pins face its channel. West region: the node map,
# mirrored so that its pins face the ingress logic beside it.
def place_slice():
    def bank_number(inst):
        match = re.search(r"bank\D{0,4}(\d)", inst.getName())
        if match is None:
            sys.exit(f"macros: no bank number in {inst.getName()}")
        return int(match[1])

    banks = sorted(macros_of("fakeram_256x128"), key=bank_number)
    node_maps = macros_of("fakeram7_256x32")
    if len(banks) != 4 or len(node_maps) != 1:
        sys.exit(f"macros: expected 4 banks and 1 node map, found {len(banks)} and {len(node_maps)}")

    bank_width, bank_height = size(banks[0])
    middle_width = 4 * bank_width + 2 * channel
    west_width = (core_width - middle_width) / 2
    if west_width < 2 * halo + size(node_maps[0])[0]:
        sys.exit(f"macros: west region of {west_width:.1f} um is too narrow")

    middle_left = core_left + west_width
    bank_bottom = core_bottom + (core_height - bank_height) / 2
    offsets = [0, bank_width + channel, 2 * bank_width + channel, 3 * bank_width + 2 * channel]
    orientations = ["MY", "R0", "MY", "R0"]
    for inst, offset, orientation in zip(banks, offsets, orientations):
        place(inst, middle_left + offset, bank_bottom, orientation)

    node_map_width, node_map_height = size(node_maps[0])
    node_map_bottom = core_bottom + 0.75 * core_height - node_map_height / 2
    place(node_maps[0], core_left, node_map_bottom, "MY")

    print(f"macros: regions west {west_width:.2f}, middle {middle_width:.2f}, "
          f"east {west_width:.2f} um")


# ----------------------------------------------------------------------------
# Router top
# ----------------------------------------------------------------------------
# Slices in the four corners (R0, MY, MX, R180) with the crossbar in the
# middle, one channel between neighbours. The arrangement is centred, so the
# outline's rounding widens the edge strips and never the channels.
# place_macro moves each block by up to a track pitch, so the channels are
# planned 0.1 um narrower to stay within their limit.
def place_top():
    die = block.getDieArea()
    die_width = microns(die.dx())
    die_height = microns(die.dy())
    gap = float(os.environ["TOP_CHANNEL"]) - 0.1
    slices = {inst.getName(): inst for inst in macros_of("wgr_slice")}
    crossbar = macros_of("wgr_xbar")
    if sorted(slices) != ["u_slice0", "u_slice1", "u_slice2", "u_slice3"] or len(crossbar) != 1:
        sys.exit(f"macros: expected u_slice0 to u_slice3 and one crossbar, found {sorted(slices)}")

    slice_width, slice_height = size(slices["u_slice0"])
    crossbar_width, crossbar_height = size(crossbar[0])
    west = (die_width - 2 * slice_width - gap) / 2
    east = west + slice_width + gap
    south = (die_height - 2 * slice_height - 2 * gap - crossbar_height) / 2
    north = south + slice_height + 2 * gap + crossbar_height

    place(slices["u_slice0"], west, north, "R0")
    place(slices["u_slice1"], east, north, "MY")
    place(slices["u_slice2"], west, south, "MX")
    place(slices["u_slice3"], east, south, "R180")
    place(crossbar[0], (die_width - crossbar_width) / 2, south + slice_height + gap, "R0")


if os.environ["TOP"] == "wgr_slice":
    place_slice()
if os.environ["TOP"] == "wgr_top":
    place_top()

# Every macro must lie inside the core, and no two may overlap.
placed = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
for index, inst in enumerate(placed):
    box = inst.getBBox()
    if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
            and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
        sys.exit(f"macros: {inst.getName()} lies outside the core")
    for other in placed[index + 1:]:
        other_box = other.getBBox()
        if (box.xMin() < other_box.xMax() and other_box.xMin() < box.xMax()
                and box.yMin() < other_box.yMax() and other_box.yMin() < box.yMax()):
            sys.exit(f"macros: {inst.getName()} overlaps {other.getName()}")

design.writeDb(f"{level_dir}/3_2_macros.odb")
