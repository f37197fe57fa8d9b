#!/usr/bin/env python3
# ============================================================================
# wgr_model.py  --  routing, steering and pressure reference model
# ============================================================================

import argparse
import random
import sys
from dataclasses import dataclass
from pathlib import Path

ENGINES      = 4
BANKS        = 4
D2D          = 4
PRESSURE_MAX = 1023
NODES        = 256

ROOT    = Path(__file__).resolve().parent.parent
VECTORS = ROOT / "tb" / "vectors"
SEED    = 7411
COMMAND = "python3 model/wgr_model.py --write"


# ----------------------------------------------------------------------------
# Node map entry
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Entry:
    home: int
    ordered: bool
    traffic_class: int

    @classmethod
    def decode(cls, word):
        return cls(home=word & 0x7, ordered=bool(word >> 3 & 1), traffic_class=word >> 4 & 0x3)

    @property
    def other_die(self):
        return bool(self.home & 0x4)

    @property
    def pressure_index(self):
        return D2D if self.other_die else self.home & 0x3


def encode_entry(home, ordered, traffic_class, software=0):
    return software << 6 | traffic_class << 4 | int(ordered) << 3 | home


# ----------------------------------------------------------------------------
# Steering
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Route:
    local: bool
    bank: int
    dest: int
    peer: int
    target: int

    @property
    def queued(self):
        return not self.local


def bank_destination(slice_id, bank):
    return D2D if bank == 0 else (slice_id + bank) % ENGINES


def home_route(slice_id, word):
    entry = Entry.decode(word)
    if entry.other_die:
        peer = entry.home & 0x3
        return Route(local=False, bank=0, dest=D2D, peer=peer, target=ENGINES + peer)
    if entry.home == slice_id:
        return Route(local=True, bank=0, dest=slice_id, peer=0, target=slice_id)
    bank = (entry.home - slice_id) % ENGINES
    return Route(local=False, bank=bank, dest=bank_destination(slice_id, bank), peer=0, target=entry.home)


def local_route(slice_id):
    return Route(local=True, bank=0, dest=slice_id, peer=0, target=slice_id)


def goes_home(word, pressure, thresholds, link_active=True):
    entry = Entry.decode(word)
    if entry.ordered:
        return True
    if entry.other_die and not link_active:
        return False
    return pressure[entry.pressure_index] <= thresholds[entry.traffic_class]


def steer(slice_id, word, pressure, thresholds, link_active=True):
    if goes_home(word, pressure, thresholds, link_active):
        return home_route(slice_id, word)
    return local_route(slice_id)


# ----------------------------------------------------------------------------
# Pressure aggregation
# ----------------------------------------------------------------------------

def aggregate_pressure(occupancy, link_active):
    pressure = [0] * (ENGINES + 1)
    for slice_id, banks in enumerate(occupancy):
        for bank, count in enumerate(banks):
            pressure[bank_destination(slice_id, bank)] += count
    pressure = [min(value, PRESSURE_MAX) for value in pressure]
    if not link_active:
        pressure[D2D] = PRESSURE_MAX
    return pressure


# ----------------------------------------------------------------------------
# Node map used by the testbench
# ----------------------------------------------------------------------------

def build_node_map(generator):
    """Nodes 0-7 are ordered with home 0-7, nodes 8-15 unordered with home 0-7; the rest are random."""
    words = []
    for node in range(NODES):
        software = generator.getrandbits(26)
        if node < 8:
            words.append(encode_entry(node, True, 0, software))
        elif node < 16:
            words.append(encode_entry(node - 8, False, (node - 8) % 4, software))
        else:
            ordered = generator.random() < 0.25
            words.append(encode_entry(generator.randrange(8), ordered, generator.randrange(4), software | 1 << 25))
    return words


def route_code(slice_id, word):
    route = home_route(slice_id, word)
    return Entry.decode(word).ordered << 3 | route.target


# ----------------------------------------------------------------------------
# Steering phases under pressure
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Phase:
    producer: int
    blocked: int
    target_pressure: int
    thresholds: tuple
    link_active: bool


PHASES = (
    Phase(producer=0, blocked=1, target_pressure=40, thresholds=(43, 2, 0, 1023), link_active=True),
    Phase(producer=2, blocked=3, target_pressure=24, thresholds=(1, 23, 24, 5), link_active=True),
    Phase(producer=3, blocked=0, target_pressure=32, thresholds=(33, 1023, 3, 0), link_active=False),
    Phase(producer=1, blocked=2, target_pressure=16, thresholds=(7, 18, 1023, 0), link_active=True),
)
RECORDS_PER_PHASE = 24


def pick_nodes(generator, words, phase):
    """Mostly nodes homed on the blocked engine, so that its pressure crosses the class thresholds."""
    pools = {"blocked": [], "local": [], "engine": [], "die": []}
    for node in range(8, NODES):
        entry = Entry.decode(words[node])
        if entry.other_die:
            pools["die"].append(node)
        elif entry.home == phase.blocked:
            pools["blocked"].append(node)
        elif entry.home == phase.producer:
            pools["local"].append(node)
        else:
            pools["engine"].append(node)
    weights = {"blocked": 10, "local": 3, "engine": 6, "die": 5}
    kinds = [kind for kind, weight in weights.items() for _ in range(weight)]
    return [generator.choice(pools[generator.choice(kinds)]) for _ in range(RECORDS_PER_PHASE)]


def run_phase(phase, words, nodes):
    """Every record committed to a bank stays there, because the producer's crossbar input is full."""
    occupancy = [[0] * BANKS for _ in range(ENGINES)]
    prefill_node = phase.blocked
    prefill_bank = (phase.blocked - phase.producer) % ENGINES
    occupancy[phase.producer][prefill_bank] = phase.target_pressure
    inflight = {prefill_node: phase.target_pressure}
    records = []
    for node in nodes:
        pressure = aggregate_pressure(occupancy, phase.link_active)
        route = steer(phase.producer, words[node], pressure, phase.thresholds, phase.link_active)
        if route.queued:
            occupancy[phase.producer][route.bank] += 1
            inflight[node] = inflight.get(node, 0) + 1
        else:
            inflight.setdefault(node, 0)
        records.append((node, route, pressure[Entry.decode(words[node]).pressure_index]))
    return records, aggregate_pressure(occupancy, phase.link_active), inflight


def steer_lines(generator, words):
    lines = []
    for phase in PHASES:
        thresholds = 0
        for index, value in enumerate(phase.thresholds):
            thresholds |= value << (10 * index)
        lines.append(1 << 60 | phase.producer << 58 | phase.blocked << 56 | int(phase.link_active) << 55
                     | phase.target_pressure << 40 | thresholds)
        records, pressure, inflight = run_phase(phase, words, pick_nodes(generator, words, phase))
        for node, route, seen in records:
            lines.append(2 << 60 | seen << 16 | node << 8 | int(route.queued) << 3 | route.target)
        packed = 0
        for index, value in enumerate(pressure):
            packed |= value << (10 * index)
        lines.append(3 << 60 | packed)
        for node, count in sorted(inflight.items()):
            lines.append(4 << 60 | phase.producer << 56 | count << 16 | node << 8)
    lines.append(0)
    return lines


# ----------------------------------------------------------------------------
# In-flight counters and pressure sums with every bank held
# ----------------------------------------------------------------------------

# Node slot k of engine home h lies in group 4k + h, so the sixteen engine
# nodes cover every group of the counter read mux once and every low index
# once. The four nodes of the other die share groups 0, 5, 10 and 15 with
# engine nodes.
COUNTER_ENGINE_LOWS = (3, 12, 4, 9, 0, 14, 6, 10, 15, 1, 5, 11, 13, 7, 2, 8)
COUNTER_DIE_NODES   = (9, 86, 171, 244)

# Counts per node slot, one set for even banks and one for odd banks. The
# first phase fills every bank to 255, and each slice's counts set every bit
# from 0 to 7. The second fills every bank to 258, which sets bit 8 of every
# occupancy and of one count per bank, and saturates the sum for the other
# die.
COUNTER_PHASES = (
    ((143, 47, 63, 2), (207, 31, 15, 2)),
    ((257, 1, 0, 0), (257, 1, 0, 0)),
)


def counter_nodes():
    """(node, entry) of each home: four per engine, then one per engine of the other die."""
    homes = []
    for home in range(ENGINES):
        nodes = [16 * (4 * slot + home) + COUNTER_ENGINE_LOWS[4 * slot + home] for slot in range(4)]
        homes.append([(node, encode_entry(home, True, 0)) for node in nodes])
    homes.append([(node, encode_entry(ENGINES + peer, True, 0)) for peer, node in enumerate(COUNTER_DIE_NODES)])
    return homes


def counter_records(counts):
    """Per slice, (node, target, count) with the filler of bank 1 first, and the bank occupancies."""
    homes = counter_nodes()
    records = []
    occupancy = [[0] * BANKS for _ in range(ENGINES)]
    for slice_id in range(ENGINES):
        queued = []
        for bank in (1, 2, 3, 0):
            home = D2D if bank == 0 else (slice_id + bank) % ENGINES
            for slot, (node, word) in enumerate(homes[home]):
                count = counts[bank % 2][(slot + slice_id + 3 * bank) % 4]
                if count:
                    queued.append((node, home_route(slice_id, word).target, count))
                    occupancy[slice_id][bank] += count

        # The largest count of bank 1 goes first, to fill the path past the stopped engine
        bank_one = [record for record in queued if record[1] == (slice_id + 1) % ENGINES]
        filler = max(bank_one, key=lambda record: record[2])
        queued.remove(filler)
        queued.insert(0, filler)
        records.append(queued)
    return records, occupancy


def counter_lines():
    lines = [2 << 60 | node << 32 | word for nodes in counter_nodes() for node, word in nodes]
    for counts in COUNTER_PHASES:
        lines.append(1 << 60)
        records, occupancy = counter_records(counts)
        for slice_id, queued in enumerate(records):
            for node, target, count in queued:
                lines.append(3 << 60 | slice_id << 56 | count << 16 | node << 8 | target)
        packed = 0
        for index, value in enumerate(aggregate_pressure(occupancy, True)):
            packed |= value << (10 * index)
        lines.append(4 << 60 | packed)
    lines.append(0)
    return lines


# ----------------------------------------------------------------------------
# Vector files
# ----------------------------------------------------------------------------

def vector_files():
    generator = random.Random(SEED)
    words = build_node_map(generator)
    header = f"// generated by model/wgr_model.py: {COMMAND}"
    node_map = [header] + [f"{word:08x}" for word in words]
    routes = [header, "// {ordered, target[2:0]} for slice*256+node; target 0-3 engine, 4-7 engine of the other die"]
    routes += [f"{route_code(slice_id, word):01x}" for slice_id in range(ENGINES) for word in words]
    steering = [header, "// kind 1 phase, 2 record, 3 pressure check, 4 in-flight check, 0 end"]
    steering += [f"{line:016x}" for line in steer_lines(generator, words)]
    counters = [header, "// kind 2 node map entry, 1 phase, 3 records of one slice (its filler first), 4 pressure check, 0 end"]
    counters += [f"{line:016x}" for line in counter_lines()]
    return {"node_map.hex": node_map, "route.hex": routes, "steer.hex": steering, "counters.hex": counters}


def write_vectors():
    VECTORS.mkdir(parents=True, exist_ok=True)
    for name, lines in vector_files().items():
        (VECTORS / name).write_text("\n".join(lines) + "\n")


def check_vectors():
    stale = []
    for name, lines in vector_files().items():
        path = VECTORS / name
        if not path.exists() or path.read_text() != "\n".join(lines) + "\n":
            stale.append(name)
    for name in stale:
        print(f"{VECTORS.relative_to(ROOT) / name} differs from the model")
    print("vectors match the model" if not stale else f"{len(stale)} vector files are stale; run {COMMAND}")
    return not stale


def main():
    parser = argparse.ArgumentParser(description="Crawfish-WGR routing model and testbench vectors")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", action="store_true", help="write the vector files under tb/vectors")
    action.add_argument("--check", action="store_true", help="regenerate the vectors and compare them")
    arguments = parser.parse_args()
    if arguments.write:
        write_vectors()
        return 0
    return 0 if check_vectors() else 1


if __name__ == "__main__":
    sys.exit(main())
