# ============================================================================
# placement_dump.py  --  instance boxes of a placed level, by unit
# ============================================================================

# Run as: openroad -python -exit scripts/placement_dump.py DATABASE OUTPUT [MASTER=DATABASE ...]
# A block whose master is named after the output is drawn with the boxes of
# that placed database, in the block's own orientation.
import re
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def unit(inst):
    master = inst.getMaster()
    if master.isBlock():
        return master.getName()
    if master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        return None
    name = inst.getName().replace("\\", "")
    match = re.match(r"([A-Za-z_]+)(\[\d+\])?[./]", name)
    return match.group(1) if match else "glue"


inner = {}
for argument in sys.argv[3:]:
    master_name, path = argument.split("=", 1)
    inner_db = odb.dbDatabase.create()
    odb.read_db(inner_db, path)
    inner[master_name] = inner_db.getChip().getBlock()


def write_box(dump, group, box):
    dump.write(f"{group} {box.xMin() / dbu} {box.yMin() / dbu} {box.xMax() / dbu} {box.yMax() / dbu}\n")


with open(sys.argv[2], "w") as dump:
    die = block.getDieArea()
    dump.write(f"die {die.xMin() / dbu} {die.yMin() / dbu} {die.xMax() / dbu} {die.yMax() / dbu}\n")
    for inst in block.getInsts():
        group = unit(inst)
        if group is None:
            continue
        if group in inner:
            transform = inst.getTransform()
            for inner_inst in inner[group].getInsts():
                inner_group = unit(inner_inst)
                if inner_group is None:
                    continue
                bbox = inner_inst.getBBox()
                corners = [odb.Point(bbox.xMin(), bbox.yMin()), odb.Point(bbox.xMax(), bbox.yMax())]
                for corner in corners:
                    transform.apply(corner)
                xs = sorted(corner.x() for corner in corners)
                ys = sorted(corner.y() for corner in corners)
                write_box(dump, inner_group, odb.Rect(xs[0], ys[0], xs[1], ys[1]))
            continue
        write_box(dump, group, inst.getBBox())
