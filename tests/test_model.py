# ============================================================================
# test_model.py  --  hand-worked cases for the routing model
# ============================================================================

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import wgr_model as model  # noqa: E402

IDLE = [0, 0, 0, 0, 0]
OPEN = (1023, 1023, 1023, 1023)


# Entry decode

def test_entry_fields():
    entry = model.Entry.decode(0xFFFF_FF3D)
    assert entry.home == 5
    assert entry.ordered
    assert entry.traffic_class == 3
    assert entry.other_die
    assert entry.pressure_index == 4


def test_software_bits_have_no_effect():
    plain = model.encode_entry(2, False, 1)
    marked = model.encode_entry(2, False, 1, software=0x3FF_FFFF)
    assert model.steer(0, plain, IDLE, OPEN) == model.steer(0, marked, IDLE, OPEN)


# Bank and destination

def test_bank_is_home_minus_slice():
    route = model.steer(3, model.encode_entry(1, False, 0), IDLE, OPEN)
    assert (route.local, route.bank, route.dest, route.target) == (False, 2, 1, 1)


def test_every_engine_pair():
    for slice_id in range(4):
        for home in range(4):
            route = model.home_route(slice_id, model.encode_entry(home, True, 0))
            assert route.target == home
            assert route.local == (home == slice_id)
            if not route.local:
                assert route.bank == (home - slice_id) % 4
                assert model.bank_destination(slice_id, route.bank) == home


def test_other_die_uses_bank_zero():
    route = model.steer(1, model.encode_entry(6, False, 2), IDLE, OPEN)
    assert (route.local, route.bank, route.dest, route.peer, route.target) == (False, 0, 4, 2, 6)


def test_home_on_own_engine_is_local():
    route = model.steer(2, model.encode_entry(2, True, 0), IDLE, OPEN)
    assert route.local
    assert route.target == 2


# Pressure rule

def test_threshold_equal_goes_home():
    thresholds = (0, 0, 10, 0)
    pressure = [0, 0, 0, 10, 0]
    route = model.steer(1, model.encode_entry(3, False, 2), pressure, thresholds)
    assert (route.local, route.bank, route.target) == (False, 2, 3)


def test_threshold_exceeded_stays_local():
    thresholds = (0, 0, 10, 0)
    pressure = [0, 0, 0, 11, 0]
    route = model.steer(1, model.encode_entry(3, False, 2), pressure, thresholds)
    assert route.local
    assert route.target == 1


def test_ordered_ignores_pressure():
    pressure = [1023] * 5
    route = model.steer(0, model.encode_entry(3, True, 0), pressure, (0, 0, 0, 0))
    assert (route.local, route.target) == (False, 3)


def test_other_die_compares_pressure_four():
    thresholds = (5, 5, 5, 5)
    entry = model.encode_entry(4, False, 0)
    assert model.steer(0, entry, [9, 9, 9, 9, 5], thresholds).target == 4
    assert model.steer(0, entry, [0, 0, 0, 0, 6], thresholds).target == 0


def test_link_down_keeps_unordered_records_local():
    unordered = model.encode_entry(5, False, 0)
    ordered = model.encode_entry(5, True, 0)
    pressure = [0, 0, 0, 0, 1023]
    assert model.steer(2, unordered, pressure, OPEN, link_active=False).target == 2
    assert model.steer(2, unordered, pressure, OPEN, link_active=True).target == 5
    assert model.steer(2, ordered, pressure, (0, 0, 0, 0), link_active=False).target == 5


# Pressure aggregation

def test_pressure_sums_by_destination():
    occupancy = [[0] * 4 for _ in range(4)]
    occupancy[0][1] = 5
    occupancy[2][3] = 7
    occupancy[3][0] = 4
    occupancy[1][0] = 2
    assert model.aggregate_pressure(occupancy, True) == [0, 12, 0, 0, 6]


def test_pressure_saturates():
    occupancy = [[400] * 4 for _ in range(4)]
    assert model.aggregate_pressure(occupancy, True) == [1023] * 5


def test_link_down_forces_d2d_pressure():
    occupancy = [[0] * 4 for _ in range(4)]
    assert model.aggregate_pressure(occupancy, False) == [0, 0, 0, 0, 1023]


# Steering phases

def test_phase_crosses_the_class_threshold():
    phase = model.Phase(producer=0, blocked=1, target_pressure=40, thresholds=(41, 0, 0, 0), link_active=True)
    words = [0] * 256
    words[20] = model.encode_entry(1, False, 0)
    records, pressure, inflight = model.run_phase(phase, words, [20, 20, 20])
    assert [route.queued for _, route, _ in records] == [True, True, False]
    assert [seen for _, _, seen in records] == [40, 41, 42]
    assert pressure[1] == 42
    assert inflight == {1: 40, 20: 2}


# Held banks

def test_counter_phases_fill_every_bank():
    records, occupancy = model.counter_records(model.COUNTER_PHASES[0])
    assert occupancy == [[255] * 4] * 4
    for queued in records:
        seen = 0
        for _, _, count in queued:
            seen |= count
        assert seen == 0xFF
    records, occupancy = model.counter_records(model.COUNTER_PHASES[1])
    assert occupancy == [[258] * 4] * 4
    assert model.aggregate_pressure(occupancy, True) == [774, 774, 774, 774, 1023]


def test_counter_filler_is_largest_of_bank_one():
    records, _ = model.counter_records(model.COUNTER_PHASES[0])
    for slice_id, queued in enumerate(records):
        _, target, count = queued[0]
        assert target == (slice_id + 1) % 4
        assert count == max(other for _, home, other in queued if home == target)


def test_vectors_are_current():
    assert model.check_vectors()
