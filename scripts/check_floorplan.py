# ============================================================================
# check_floorplan.py  --  floorplan and scan targets of a placed level
# ============================================================================

import os
import re
import sys

import odb
from openroad import Design, Tech

VT_TAG = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
UTILIZATION_ROUNDING = 2.5   # points lost to the outline's 2.16 um height steps
UTILIZATION_GROWTH = 16.0    # points that taps, repair and buffers may add
ASPECT_TOLERANCE = 0.01

failures = []
passes = []


def check(condition, text):
    (passes if condition else failures).append(text)


# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
def load(path):
    tech = Tech()
    design = Design(tech)
    if path.endswith(".odb"):
        design.readDb(path)
    else:
        platform = os.environ["PLATFORM_DIR"]
        tech.readLef(f"{platform}/lef/asap7_tech_1x_201209.lef")
        for vt in os.environ["VT"].split():
            tech.readLef(f"{platform}/lef/asap7sc7p5t_28_{VT_TAG[vt]}_1x_220121a.lef")
        for macro in os.environ["SYNTH_MACROS"].split():
            tech.readLef(f"{platform}/lef/{macro}.lef")
        design.readDef(path)
    return tech, design, design.getBlock()


tech, design, block = load(sys.argv[1])
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
level = os.environ["TOP"]


def microns(value):
    return value / dbu


def area(box):
    return microns(box.dx()) * microns(box.dy())


# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
cells = [inst for inst in insts if not inst.getMaster().isBlock()]

if level != "wgr_top":
    aspect = die.dx() / die.dy()
    target = float(os.environ["FLOORPLAN_ASPECT"])
    check(abs(aspect - target) <= ASPECT_TOLERANCE * target,
          f"outline {microns(die.dx()):.2f} x {microns(die.dy()):.2f} um, aspect {aspect:.3f} (target {target})")

    used = sum(microns(inst.getMaster().getWidth()) * microns(inst.getMaster().getHeight()) for inst in insts)
    utilization = 100.0 * used / area(core)
    target = float(os.environ["FLOORPLAN_UTIL"])
    check(target - UTILIZATION_ROUNDING <= utilization <= target + UTILIZATION_GROWTH,
          f"utilization {utilization:.1f}% (floorplan target {target}%, "
          f"from {target - UTILIZATION_ROUNDING} to {target + UTILIZATION_GROWTH})")


# Channels between the partitions at the top
if level == "wgr_top":
    blocks = {inst.getName(): inst.getBBox() for inst in macros}
    limit = float(os.environ["TOP_CHANNEL"]) + 0.01
    if {"u_slice0", "u_slice1", "u_slice2", "u_slice3", "u_xbar"} <= set(blocks):
        gaps = {
            "u_slice0 to u_slice1": blocks["u_slice1"].xMin() - blocks["u_slice0"].xMax(),
            "u_slice2 to u_slice3": blocks["u_slice3"].xMin() - blocks["u_slice2"].xMax(),
            "u_xbar to u_slice0": blocks["u_slice0"].yMin() - blocks["u_xbar"].yMax(),
            "u_slice2 to u_xbar": blocks["u_xbar"].yMin() - blocks["u_slice2"].yMax(),
        }
        for name, gap in gaps.items():
            check(0 < microns(gap) <= limit, f"channel {name} {microns(gap):.2f} um (at most {limit - 0.01})")


# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------
def overlaps(box, limits):
    x_min, y_min, x_max, y_max = limits
    return box.xMin() < x_max and x_min < box.xMax() and box.yMin() < y_max and y_min < box.yMax()


def bank_number(inst):
    match = re.search(r"bank\D{0,4}(\d)", inst.getName())
    return int(match[1]) if match else -1


EXPECTED_ORIENTATION = {
    "wgr_slice": lambda inst: ("MY" if inst.getMaster().getName() == "fakeram7_256x32"
                               else ["MY", "R0", "MY", "R0"][bank_number(inst)]
                               if 0 <= bank_number(inst) <= 3 else "unknown bank"),
    "wgr_top": lambda inst: {"u_slice0": "R0", "u_slice1": "MY", "u_slice2": "MX",
                             "u_slice3": "R180", "u_xbar": "R0"}.get(inst.getName(), "unknown block"),
}
expected_macros = {"wgr_slice": 5, "wgr_xbar": 0, "wgr_top": 5}[level]
check(len(macros) == expected_macros, f"{len(macros)} macros (expected {expected_macros})")

halo = int(round(float(os.environ["MACRO_HALO"]) * dbu))
for inst in macros:
    if level in EXPECTED_ORIENTATION:
        expected = EXPECTED_ORIENTATION[level](inst)
        check(inst.getOrient() == expected,
              f"{inst.getName()} orientation {inst.getOrient()} (expected {expected})")
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "FIXED"),
          f"{inst.getName()} placement status {inst.getPlacementStatus()}")
    inst_halo = inst.getHalo()
    check(inst_halo is not None and min(inst_halo.xMin(), inst_halo.yMin(),
                                        inst_halo.xMax(), inst_halo.yMax()) >= halo,
          f"{inst.getName()} halo of at least {microns(halo)} um")

    box = inst.getBBox()
    keep_out = (box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
    intruders = [cell.getName() for cell in cells if cell.isPlaced() and overlaps(cell.getBBox(), keep_out)]
    check(not intruders, f"{inst.getName()} keep-out free of cells ({len(intruders)} inside)")


# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
def side(bterm):
    box = bterm.getBBox()
    if box.yMax() >= die.yMax():
        return "north"
    if box.yMin() <= die.yMin():
        return "south"
    if box.xMax() >= die.xMax():
        return "east"
    if box.xMin() <= die.xMin():
        return "west"
    return "inside"


def bit_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def group(pattern):
    regex = re.compile(pattern)
    found = [bterm for bterm in block.getBTerms() if regex.match(bterm.getName())]
    return sorted(found, key=lambda bterm: bit_key(bterm.getName()))


def check_side(pattern, edge, low=None, high=None):
    # low and high bound the pins' position along the edge, in microns.
    bterms = group(pattern)
    check(bterms, f"ports {pattern} exist")
    wrong = [bterm.getName() for bterm in bterms if not bterm.getBPins() or side(bterm) != edge]
    check(not wrong, f"ports {pattern} on the {edge} edge ({len(wrong)} elsewhere)")
    if low is not None and bterms and not wrong:
        along = [microns(bterm.getBBox().xCenter() if edge in ("north", "south")
                         else bterm.getBBox().yCenter()) for bterm in bterms]
        check(low <= min(along) and max(along) <= high,
              f"ports {pattern} between {low:.1f} and {high:.1f} um on the {edge} edge")
    return bterms


def check_order(bterms, descending, text):
    along = [bterm.getBBox().xCenter() for bterm in bterms]
    ordered = sorted(along, reverse=descending)
    check(along == ordered, text)


width = microns(die.dx())
height = microns(die.dy())

if level == "wgr_slice":
    banks = [inst.getBBox() for inst in macros if inst.getMaster().getName() == "fakeram_256x128"]
    east = microns(max(box.xMax() for box in banks)) if banks else width / 2
    check_side(r"eng_(in|out)_", "north")
    check_side(r"(cfg|prs)_", "south")
    check_side(r"xb_", "south", east, width)

if level == "wgr_xbar":
    middle = width / 2
    for number, edge, low, high in ((0, "north", 0, middle), (1, "north", middle, width),
                                    (2, "south", 0, middle), (3, "south", middle, width)):
        bterms = check_side(rf"p{number}_(in|out)_", edge, low, high)
        inputs = [bterm for bterm in bterms if bterm.getName().startswith(f"p{number}_in_flit")]
        check_order(inputs, number in (1, 3),
                    f"port {number} flit pins in {'mirrored' if number in (1, 3) else 'bit'} order")
    check_side(r"p4_", "east")

if level == "wgr_top":
    check_side(r"eng[01]_", "north")
    check_side(r"eng[23]_", "south")
    check_side(r"d2d_", "east")
    check_side(r"apb_", "west")


# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
technology = tech.getDB().getTech()
top_layer = os.environ["ROUTING_LAYERS"].split("-")[1]
top_level = technology.findLayer(top_layer).getRoutingLevel()
max_layer = block.getMaxRoutingLayer()
check(max_layer == top_level,
      f"signal routing up to routing level {max_layer} (expected {top_layer}, level {top_level})")

high_pins = [bterm.getName() for bterm in block.getBTerms()
             if bterm.getSigType() not in ("POWER", "GROUND")
             for bpin in bterm.getBPins() for box in bpin.getBoxes()
             if box.getTechLayer().getRoutingLevel() > top_level]
check(not high_pins, f"signal pins on {top_layer} or below ({len(high_pins)} above)")

if level != "wgr_top":
    supply_layers = {box.getTechLayer().getName()
                     for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")
                     for swire in net.getSWires() for box in swire.getWires()
                     if box.getTechLayer() is not None}
    high_supply = [name for name in supply_layers if technology.findLayer(name).getRoutingLevel() > top_level]
    check(supply_layers and not high_supply,
          f"power grid ends on {top_layer} (layers {sorted(supply_layers)})")


# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
plain_flops = [inst.getName() for inst in insts if inst.getMaster().getName().startswith("DFFHQN")]
scan_flops = [inst for inst in insts if inst.getMaster().getName().startswith("SDFH")]
sync_path = os.path.join(os.path.dirname(sys.argv[1]), "1_sync_flops.txt")
synchronizers = set()
if os.path.exists(sync_path):
    with open(sync_path) as listing:
        synchronizers = {line.strip().split("/", 1)[1] for line in listing if "/" in line}
unswapped = [name for name in plain_flops if name not in synchronizers]
check(scan_flops and not unswapped,
      f"{len(scan_flops)} scan flops, {len(unswapped)} flops left unswapped")


def driver(net):
    # Driving instance of a net, through repair buffers.
    while net is not None:
        if net.getBTermCount() > 0 and net.getBTerms()[0].getIoType() == "INPUT":
            return net.getBTerms()[0]
        output = net.getFirstOutput()
        if output is None:
            return None
        inst = output.getInst()
        if inst.getMaster().getName().startswith("BUF"):
            net = inst.findITerm("A").getNet()
            continue
        return output
    return None


chained = set()
for bterm in group(r"scan_out\["):
    length = 0
    source = driver(bterm.getNet())
    while isinstance(source, odb.dbITerm) and source.getInst().getMaster().getName().startswith("SDFH"):
        inst = source.getInst()
        if inst.getName() in chained:
            break
        chained.add(inst.getName())
        length += 1
        source = driver(inst.findITerm("SI").getNet())
    passes.append(f"chain {bterm.getName()} holds {length} flops")
check(len(chained) == len(scan_flops),
      f"chains hold {len(chained)} of {len(scan_flops)} scan flops")

enable_sources = set()
for inst in scan_flops:
    source = driver(inst.findITerm("SE").getNet())
    enable_sources.add(source.getName() if source is not None else "none")
check(enable_sources == {"scan_en"}, f"scan enable of every scan flop from scan_en ({sorted(enable_sources)})")


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
for text in passes:
    print(f"pass  {text}")
for text in failures:
    print(f"FAIL  {text}")
print(f"check_floorplan: {level} {'FAIL' if failures else 'PASS'} "
      f"({len(failures)} failed, {len(passes)} passed)")
sys.exit(1 if failures else 0)
