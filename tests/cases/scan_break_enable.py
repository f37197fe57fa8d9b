# ============================================================================
# scan_break_enable.py  --  deliberate test bug: one scan enable cut
# ============================================================================

# Ties the scan enable of one scan flop low in a copy of the database, so
# the chain still traces end to end but loses its data in shift.
import os

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["SCAN_DB"])
block = design.getBlock()

victim = None
for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
    if inst.getMaster().getName().startswith("SDF"):
        victim = inst
        break

enable = victim.findITerm("SE")
enable.disconnect()
low = odb.dbNet_create(block, "scan_break_low")
tie = odb.dbInst_create(block, tech.getDB().findMaster("TIELOx1_ASAP7_75t_R"), "scan_break_tie")
tie.findITerm("L").connect(low)
enable.connect(low)
print(f"scan enable of {victim.getName()} tied low")
design.writeDb(os.environ["SCAN_BROKEN_DB"])
