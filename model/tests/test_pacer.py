"""Slot pacer grant order"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import osm_model as model
from gen_vectors import Lcg


def sent(grants, num_flows=model.NUM_FLOWS):
    totals = [0] * num_flows
    for grant in grants:
        if grant is not None:
            totals[grant] += 1
    return totals


def random_counts(generator, period, total):
    counts = [0] * model.NUM_FLOWS
    for _ in range(total):
        counts[generator.below(model.NUM_FLOWS)] += 1
    return counts


def test_worked_example():
    # slot, acc[0..2] after the addition, due flows, grant
    table = [
        (0, [11, 9, 8], [0, 1, 2], 0),
        (1, [7, 11, 9], [1, 2], 1),
        (2, [11, 5, 10], [0, 2], 0),
        (3, [7, 7, 11], [2], 2),
        (4, [11, 9, 4], [0, 1], 0),
        (5, [7, 11, 5], [1], 1),
        (6, [11, 5, 6], [0], 0),
        (7, [7, 7, 7], [], None),
    ]
    trace = []
    grants, last_grant, dropped = model.pace_period(8, [4, 2, 1] + [0] * 61, trace=trace)
    for (slot, accumulators, due, grant), (traced, traced_due) in zip(table, trace):
        assert traced[:3] == accumulators, f"slot {slot}"
        assert traced_due == due, f"slot {slot}"
        assert grants[slot] == grant, f"slot {slot}"
    assert (last_grant, dropped) == (0, 0)


def test_worked_example_tie():
    grants, _, _ = model.pace_period(8, [4, 4] + [0] * 62)
    assert grants[0] == 0


def test_exact_counts_when_sum_fits():
    generator = Lcg(11)
    for trial in range(300):
        period = 64 + generator.below(200)
        counts = random_counts(generator, period, generator.below(period + 1))
        last_grant = generator.below(model.NUM_FLOWS)
        trace = []
        grants, _, dropped = model.pace_period(period, counts, last_grant, trace)
        assert sent(grants) == counts, f"trial {trial}"
        backlog = max(max(accumulators) for accumulators, _ in trace) // period
        assert backlog <= model.NUM_FLOWS - 1
        assert dropped == 0
        assert grants.count(None) == period - sum(counts)


def test_large_count_spread_evenly():
    others = model.NUM_FLOWS - 1
    large = 128 - others
    grants, _, _ = model.pace_period(128, [large] + [1] * others)
    slots = [slot for slot, grant in enumerate(grants) if grant == 0]
    assert len(slots) == large
    assert slots[0] == 0
    gaps = [later - earlier for earlier, later in zip(slots, slots[1:])]
    print(f"flow 0 slots {slots[:4]} .. {slots[-3:]}, largest gap {max(gaps)}")
    assert max(gaps) <= 2
    assert abs(sum(slot < 64 for slot in slots) - large / 2) <= 1


def test_overload_never_exceeds_period():
    generator = Lcg(12)
    for trial in range(100):
        period = 64 + generator.below(64)
        counts = random_counts(generator, period, period + 1 + generator.below(period))
        grants, _, dropped = model.pace_period(period, counts)
        totals = sent(grants)
        assert all(total <= count for total, count in zip(totals, counts)), f"trial {trial}"
        assert sum(totals) == period
        assert dropped == sum(counts) - period


def test_last_grant_kept_over_idle_slots():
    counts = [0] * model.NUM_FLOWS
    counts[10] = 1
    grants, last_grant, _ = model.pace_period(64, counts, last_grant=3)
    assert grants[0] == 10 and grants[1:] == [None] * 63
    assert last_grant == 10


def test_announcements_fill_idle_slots():
    pacer = model.Pacer()
    pacer.current = [2] + [0] * (model.NUM_FLOWS - 1)
    pacer.next = [2, 0, 3, 0, 5] + [0] * (model.NUM_FLOWS - 5)
    slots, _ = pacer.run_period()
    announced = [(slot.index, slot.flow, slot.next_count) for slot in slots if slot.announce]
    assert announced == [(1, 2, 3), (2, 4, 5)]
    assert [slot.next_count for slot in slots if slot.flow == 0 and not slot.announce] == [2, 2]
    assert slots[0].header(0)[0] >> 31 == 1


def test_accumulator_width():
    assert model.accumulator_max(64) == 2**18 - 1
    assert model.accumulator_max(128) == 2**19 - 1
    assert model.accumulator_max(96) == 2**19 - 1
    assert model.accumulator_max(32) == 2**17 - 1


def test_cut_period_sends_first_part():
    generator = Lcg(13)
    for trial in range(50):
        period = 64 + generator.below(100)
        counts = random_counts(generator, period, generator.below(period + 1))
        full, _, _ = model.pace_period(period, counts)
        length = 1 + generator.below(period)
        grants, _, dropped = model.pace_period(period, counts, length=length)
        assert grants == full[:length], f"trial {trial}"
        assert dropped == sum(counts) - sum(grant is not None for grant in grants), f"trial {trial}"


def test_cut_period_holds_counts():
    pacer = model.Pacer()
    pacer.current = [3] + [0] * (model.NUM_FLOWS - 1)
    pacer.next = [4, 2] + [0] * (model.NUM_FLOWS - 2)
    pacer.staging = [5, 4, 1] + [0] * (model.NUM_FLOWS - 3)

    # slot 1 would have announced flow 1
    slots, dropped = pacer.run_period(last_slot=0)
    assert [(slot.flow, slot.announce) for slot in slots] == [(0, False)]
    assert dropped == 2
    pacer.boundary(100, cut=True)
    assert (pacer.period, pacer.period_index) == (64, 1)
    assert pacer.current == [3] + [0] * (model.NUM_FLOWS - 1)
    assert pacer.next == [4, 2] + [0] * (model.NUM_FLOWS - 2)

    # the next period announces it again and sends every container
    slots, dropped = pacer.run_period()
    announced = [(slot.index, slot.flow, slot.next_count) for slot in slots if slot.announce]
    assert announced == [(1, 1, 2)]
    assert dropped == 0
    pacer.boundary(100)
    assert pacer.current == [4, 2] + [0] * (model.NUM_FLOWS - 2)
    assert pacer.period == 100
