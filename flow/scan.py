# ============================================================================
# scan.py  --  scan flop swap and chain stitching on OpenDB
# ============================================================================

import os
import re
import sys

import odb
from openroad import Design, Tech

FLOP = re.compile(r"^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFHx[1-4]_ASAP7_75t_")
CLOCK_PASS = re.compile(r"^(BUF|INV|CKINV|HB)")
TIE = re.compile(r"^TIE(HI|LO)")
VT_TAG = {"RVT": "R", "LVT": "L", "SLVT": "SL"}


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def read_netlist(design, tech):
    platform = os.environ["PLATFORM_DIR"]
    tech.readLef(f"{platform}/lef/asap7_tech_1x_201209.lef")
    for vt in os.environ["VT"].split():
        tech.readLef(f"{platform}/lef/asap7sc7p5t_28_{VT_TAG[vt]}_1x_220121a.lef")
    for macro in os.environ["SYNTH_MACROS"].split():
        tech.readLef(f"{platform}/lef/{macro}.lef")
    for lef in os.environ["BLOCK_LEFS"].split():
        tech.readLef(lef)
    design.readVerilog(f"{os.environ['LEVEL_DIR']}/1_synth.v")
    design.link(os.environ["TOP"])


def read_excluded():
    # Lines are module/cell as Yosys lists them.
    path = f"{os.environ['LEVEL_DIR']}/1_sync_flops.txt"
    names = set()
    with open(path) as listing:
        for line in listing:
            line = line.strip()
            if "/" in line:
                names.add(line.split("/", 1)[1])
    return names


def port_net(block, name):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"scan: no port {name}")
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        bterm.connect(net)
    return net


def remove_if_dangling(net):
    # Drop a net left with a driver and no load, and its tie or buffer driver.
    if net is None or net.getBTermCount() > 0:
        return
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if loads:
        return
    drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
    odb.dbNet.destroy(net)
    for inst in drivers:
        master = inst.getMaster().getName()
        if TIE.match(master) or master.startswith("BUF"):
            inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal()]
            odb.dbInst.destroy(inst)
            for input_net in inputs:
                remove_if_dangling(input_net)


# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------
def swap_flops(db, block, excluded):
    scan_enable = port_net(block, "scan_en")
    swapped = 0
    for inst in list(block.getInsts()):
        match = FLOP.match(inst.getMaster().getName())
        if match is None or inst.getName() in excluded:
            continue
        scan_master = db.findMaster(f"SDFHx{match[1]}_ASAP7_75t_{match[2]}")
        name = inst.getName()
        nets = {}
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND"):
                nets[iterm.getMTerm().getName()] = iterm.getNet()
        odb.dbInst.destroy(inst)
        scan_inst = odb.dbInst_create(block, scan_master, name)
        for pin, net in nets.items():
            scan_inst.findITerm(pin).connect(net)
        scan_inst.findITerm("SE").connect(scan_enable)
        swapped += 1
    return swapped


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
def clock_root(iterm):
    # Follows clock gates and buffers back to the clock port.
    net = iterm.getNet()
    while net is not None:
        if net.getBTermCount() > 0:
            return net.getBTerms()[0].getName()
        driver = net.getFirstOutput()
        if driver is None:
            return None
        master = driver.getInst().getMaster().getName()
        if master.startswith("ICG"):
            net = driver.getInst().findITerm("CLK").getNet()
        elif CLOCK_PASS.match(master):
            net = driver.getInst().findITerm("A").getNet()
        else:
            return None
    return None


def parse_chains(text):
    # "clk:0-7:u_xbar pclk:8" gives clock, chain numbers and the block whose
    # scan outputs start those chains.
    chains = []
    for field in text.split():
        parts = field.split(":")
        first, _, last = parts[1].partition("-")
        numbers = list(range(int(first), int(last or first) + 1))
        chains.append((parts[0], numbers, parts[2] if len(parts) > 2 else None))
    return chains


def name_order(flops):
    return sorted(flops, key=lambda inst: inst.getName())


def placement_order(flops, band_height):
    # Rows of bands, west to east and back, so each chain stays compact.
    def key(inst):
        x, y = inst.getLocation()
        band = y // band_height
        return (band, x if band % 2 == 0 else -x)
    return sorted(flops, key=key)


def unstitch(block, flops, chain_numbers):
    for inst in flops:
        iterm = inst.findITerm("SI")
        net = iterm.getNet()
        if net is not None:
            iterm.disconnect()
            remove_if_dangling(net)
    for number in chain_numbers:
        bterm = block.findBTerm(f"scan_out[{number}]")
        net = bterm.getNet()
        if net is not None:
            bterm.disconnect()
            remove_if_dangling(net)


def output_net(block, inst):
    iterm = inst.findITerm("QN")
    if iterm.getNet() is None:
        iterm.connect(odb.dbNet_create(block, f"{inst.getName()}_scan_q"))
    return iterm.getNet()


def distance(inst, point):
    x, y = inst.getLocation()
    return abs(x - point[0]) + abs(y - point[1])


def stitch(block, flops, numbers, head_block):
    count = len(numbers)
    for position, number in enumerate(numbers):
        members = flops[position * len(flops) // count:(position + 1) * len(flops) // count]

        # Once pins are placed, the chain is rotated to end at its flop nearest
        # its scan output. The one long hop then falls between two flops,
        # which have a whole cycle, and not on the output's budget.
        tail = block.findBTerm(f"scan_out[{number}]")
        if members and tail.getBPins():
            end = (tail.getBBox().xCenter(), tail.getBBox().yCenter())
            nearest = min(range(len(members)), key=lambda index: distance(members[index], end))
            members = members[nearest + 1:] + members[:nearest + 1]

        if head_block:
            head = block.findInst(head_block).findITerm(f"scan_out[{number}]")
            if head.getNet() is None:
                head.connect(odb.dbNet_create(block, f"{head_block}_scan_out_{number}"))
            net = head.getNet()
        else:
            net = port_net(block, f"scan_in[{number}]")
        for inst in members:
            inst.findITerm("SI").connect(net)
            net = output_net(block, inst)
        tail.connect(net)
        print(f"scan: chain {number} holds {len(members)} flops")


def build_chains(block, order):
    domains = {}
    for inst in block.getInsts():
        if SCAN_FLOP.match(inst.getMaster().getName()):
            clock = clock_root(inst.findITerm("CLK"))
            domains.setdefault(clock, []).append(inst)

    chains = parse_chains(os.environ["SCAN_CHAINS"])
    unknown = set(domains) - {clock for clock, _, _ in chains}
    if unknown:
        sys.exit(f"scan: flops on clocks without a chain: {sorted(map(str, unknown))}")

    for clock, numbers, head_block in chains:
        flops = domains.get(clock, [])
        unstitch(block, flops, numbers)
        stitch(block, order(flops), numbers, head_block)


# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
tech = Tech()
design = Design(tech)
step = os.environ["SCAN_STEP"]
level_dir = os.environ["LEVEL_DIR"]

if step == "swap":
    read_netlist(design, tech)
    block = design.getBlock()
    excluded = read_excluded()
    swapped = swap_flops(tech.getDB(), block, excluded)
    print(f"scan: {swapped} flops swapped, {len(excluded)} synchronizer flops kept")
    build_chains(block, name_order)
    design.writeDb(f"{level_dir}/2_scan.odb")

if step == "order":
    design.readDb(f"{level_dir}/4_1_global.odb")
    block = design.getBlock()
    band_height = int(round(float(os.environ["SCAN_BAND"]) * block.getDbUnitsPerMicron()))
    build_chains(block, lambda flops: placement_order(flops, band_height))
    design.writeDb(f"{level_dir}/4_2_chains.odb")
