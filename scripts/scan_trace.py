# ============================================================================
# scan_trace.py  --  scan chain lengths and netlist from a database
# ============================================================================

import json
import os
import re
import sys

from openroad import Design, Tech

database = os.environ["SCAN_DB"]
out_dir = os.environ["SCAN_OUT"]

BLOCK_SCAN_INPUT = re.compile(r"^scan_in\[(\d+)\]$")

# Hold repair on a routed level strings up to 17 buffers into one shift
# path, so the walk between two chain stages goes this deep.
STAGE_DEPTH = 256

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()

# Netlist without physical-only cells
design.evalTclString(f"write_verilog -remove_cells {{TAPCELL* FILLER* DECAP*}} {out_dir}/netlist.v")


def next_stage(net, target):
    # Scan inputs and the target port reached through buffers and inverters
    found = []
    frontier = [(net, 0)]
    for _ in range(STAGE_DEPTH):
        following = []
        for current, inversions in frontier:
            if any(term.getName() == target for term in current.getBTerms()):
                found.append((None, None, inversions))
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                pin = iterm.getMTerm().getName()
                block_input = BLOCK_SCAN_INPUT.match(pin)
                if master.startswith("SDF") and pin == "SI":
                    found.append((inst, "QN", inversions))
                elif inst.getMaster().isBlock() and block_input:
                    found.append((inst, f"scan_out[{block_input[1]}]", inversions))
                elif master.startswith(("BUF", "HB", "INV")):
                    output = inst.findITerm("Y").getNet()
                    if output is not None:
                        following.append((output, inversions + master.startswith("INV")))
        frontier = following
        if not frontier:
            break
    return found


chains = {}
for bterm in block.getBTerms():
    name = bterm.getName()
    if not name.startswith("scan_in["):
        continue
    number = int(name[len("scan_in["):-1])
    target = f"scan_out[{number}]"
    net = bterm.getNet()
    flops = 0
    inversions = 0
    blocks = []
    status = "open"
    while net is not None:
        stages = next_stage(net, target)
        if len(stages) != 1:
            status = f"{len(stages)} chain loads after net {net.getName()}"
            break
        inst, output, inversion = stages[0]
        inversions += inversion
        if inst is None:
            status = "closed"
            break

        # A hardened block passes the chain on from its own scan ports
        if inst.getMaster().isBlock():
            blocks.append([inst.getName(), inst.getMaster().getName(), int(output[len("scan_out["):-1])])
        else:
            flops += 1
            inversions += 1
        net = inst.findITerm(output).getNet()
        if flops + len(blocks) > 100000:
            status = "loop"
            break
    chains[number] = {"flops": flops, "inversions": inversions, "blocks": blocks, "status": status}

with open(f"{out_dir}/chains.json", "w") as listing:
    json.dump(chains, listing, indent=2, sort_keys=True)
print(json.dumps(chains, sort_keys=True))
sys.exit(0)
