"""Rate controller pass"""

import copy
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import osm_model as model
from gen_vectors import Lcg

CELLS_PER_CONTAINER = 11
CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tests", "cases")


class Line:
    """Scheduler with per-flow queues that drain by the containers sent."""

    def __init__(self, arrivals):
        self.scheduler = model.Scheduler()
        self.arrivals = arrivals
        self.fills = [0] * model.NUM_FLOWS
        self.records = []

    def run(self, periods, late=None):
        """Run periods; late maps a period of this call to its late start (slots, slot of the report)."""
        late = late or {}
        start = len(self.records)
        for step in range(periods):
            late_slots, report_slot = late.get(step, (0, 0))
            record = self.scheduler.run_period(list(self.fills), late_slots, report_slot)
            record["enable"] = [setting.enable for setting in self.scheduler.settings]
            sent = flow_slots(record)
            for flow in range(model.NUM_FLOWS):
                drained = CELLS_PER_CONTAINER * sent[flow]
                self.fills[flow] = min(768, max(0, self.fills[flow] - drained) + self.arrivals(flow))
            self.records.append(record)
            check_period(record)
        check_sequence(self.records)
        misses = announcement_misses(self.records)
        assert not misses, misses[:4]
        return self.records[start:]


def flow_slots(record):
    sent = [0] * len(record["current"])
    for slot in record["slots"]:
        if slot.flow is not None and not slot.announce:
            sent[slot.flow] += 1
    return sent


def check_period(record):
    period, current, following = record["period"], record["current"], record["next"]
    label = f"period {record['period_index']}"
    assert sum(current) <= period, label
    if record["cut"]:
        assert len(record["slots"]) <= period, label
        assert record["dropped"] == sum(current) - sum(flow_slots(record)), label
    else:
        assert len(record["slots"]) == period, label
        assert record["dropped"] == 0, label

    # every count sent, carrying the next count
    sent = [0] * model.NUM_FLOWS
    announced = {}
    for slot in record["slots"]:
        if slot.announce:
            announced[slot.flow] = slot.next_count
        elif slot.flow is not None:
            sent[slot.flow] += 1
            assert slot.next_count == following[slot.flow], label
    if record["cut"]:
        assert all(count <= limit for count, limit in zip(sent, current)), label
    else:
        assert sent == current, label

    # every start announced once, in the slots that were sent
    starts = {flow: following[flow] for flow in range(model.NUM_FLOWS)
              if current[flow] == 0 and following[flow] > 0}
    if record["cut"]:
        assert all(starts.get(flow) == count for flow, count in announced.items()), label
    else:
        assert announced == starts, label

    # staged counts fit and step by two
    assert sum(record["staged"]) <= record["rc_period"], label
    for flow in range(model.NUM_FLOWS):
        if record["enable"][flow]:
            assert abs(record["staged"][flow] - following[flow]) <= 2, f"{label} flow {flow}"
        else:
            assert record["staged"][flow] == 0, f"{label} flow {flow}"


def check_sequence(records):
    for earlier, later in zip(records, records[1:]):
        if earlier["cut"]:
            assert later["current"] == earlier["current"]
            assert later["next"] == earlier["next"]
            assert later["period"] == earlier["period"]
        else:
            assert later["current"] == earlier["next"]
            assert later["next"] == earlier["staged"]
            assert later["period"] == earlier["rc_period"]


def announcement_misses(records):
    """List every count used without its announcement in the last full period before."""
    misses = []
    heard_in = None
    for record in records:
        for flow, count in enumerate(record["current"]):
            used_before = heard_in is not None and heard_in["current"][flow] > 0
            if count == 0 and not used_before:
                continue
            heard = set()
            if heard_in is not None:
                heard = {slot.next_count for slot in heard_in["slots"] if slot.flow == flow}
            if heard != {count}:
                misses.append((record["period_index"], flow, count, sorted(heard)))
        if not record["cut"]:
            heard_in = record
    return misses


def read_periods(name):
    with open(os.path.join(CASES, name)) as handle:
        periods = json.load(handle)["periods"]
    for record in periods:
        record["slots"] = [model.Slot(index, flow, bool(announce), next_count)
                           for index, flow, announce, next_count in record["slots"]]
    return periods


def provision(scheduler, flows, **fields):
    for flow in flows:
        setting = scheduler.settings[flow]
        setting.enable = 1
        for name, value in fields.items():
            setattr(setting, name, value)


def test_worked_example():
    setting = model.FlowSetting(enable=1, minimum=2, maximum=20, target=32, kp=4, ki=6)
    result = model.flow_step(40, 512, 1000, setting, c1=10, headroom=5, margin=5, announce_slots=3)
    assert result["filtered"] == 544
    assert result["error"] == 32
    assert result["output"] == 18
    assert result["count"] == 12
    assert result["integrator"] == 1000
    assert result["word"] == 0x0880_03E8
    assert (result["headroom"], result["margin"], result["announce_slots"]) == (3, 3, 3)


def test_arithmetic_shift_rounds_down():
    setting = model.FlowSetting(enable=1, minimum=1, maximum=100, target=10, kp=1, ki=15)
    result = model.flow_step(0, 0, 0, setting, c1=5, headroom=50, margin=50, announce_slots=0)
    assert result["error"] == -160
    assert result["output"] == -80 + (-160 >> 15)
    assert result["count"] == 3
    assert result["integrator"] == 0


def test_integrator_saturates():
    setting = model.FlowSetting(enable=1, minimum=1, maximum=4096, target=0, kp=15, ki=0)
    result = model.flow_step(768, 16383, model.INTEG_MAX - 5, setting, c1=4000,
                             headroom=4096, margin=4096, announce_slots=0)
    assert result["output"] == model.INTEG_MAX + (result["error"] >> 15)


def test_start_from_reset_announced():
    line = Line(lambda flow: 5 + flow % 7)
    provision(line.scheduler, range(model.NUM_FLOWS), minimum=1, maximum=4, target=8, kp=2, ki=4)
    records = line.run(60)
    assert sum(records[0]["current"]) == 0 and sum(records[1]["current"]) == 0
    assert all(count >= 1 for count in records[-1]["current"])
    assert any(slot.announce for record in records for slot in record["slots"])


def test_overload_sum_within_period():
    overloaded = range(10)
    line = Line(lambda flow: 300 if flow in overloaded else 12)
    line.scheduler.period_req = 256
    provision(line.scheduler, range(model.NUM_FLOWS), minimum=1, maximum=64, target=16, kp=2, ki=5)
    records = line.run(200)
    totals = [sum(record["current"]) for record in records]
    print(f"largest sum of counts {max(totals)} of P = 256")
    assert max(totals) == 256
    assert all(records[-1]["current"][flow] < 64 for flow in overloaded)


def test_period_shortened_by_cuts():
    line = Line(lambda flow: 60 if flow < 8 else 4)
    line.scheduler.period_req = 256
    provision(line.scheduler, range(model.NUM_FLOWS), minimum=1, maximum=32, target=8, kp=1, ki=4)
    line.run(120)
    line.scheduler.period_req = 128
    records = line.run(120)
    assert records[-1]["period"] == 128
    shortened = next(record["period_index"] for record in records if record["period"] == 128)
    print(f"period 128 in use from period {shortened}")


def test_limits_rewritten_across_count():
    line = Line(lambda flow: 400 if flow == 3 else 0)
    line.scheduler.period_req = 128
    provision(line.scheduler, [3], minimum=1, maximum=40, target=0, kp=0, ki=3)
    line.run(40)
    assert line.records[-1]["staged"][3] == 40

    # maximum below the count
    line.scheduler.settings[3].maximum = 30
    integrator = line.scheduler.rate.integrator[3]
    records = line.run(6)
    assert [record["staged"][3] for record in records] == [38, 36, 34, 32, 30, 30]
    assert line.scheduler.rate.integrator[3] == integrator

    # minimum above the count
    line.scheduler.settings[3].minimum = 36
    line.scheduler.settings[3].maximum = 50
    records = line.run(3)
    assert [record["staged"][3] for record in records] == [32, 34, 36]
    assert line.scheduler.rate.integrator[3] == integrator


def test_disable_drops_to_zero_and_restart_announced():
    line = Line(lambda flow: 30)
    provision(line.scheduler, range(8), minimum=2, maximum=6, target=8, kp=1, ki=4)
    line.run(30)
    line.scheduler.settings[5].enable = 0
    records = line.run(3)
    assert records[0]["staged"][5] == 0
    line.scheduler.settings[5].enable = 1
    records = line.run(6)
    starts = [slot for record in records for slot in record["slots"] if slot.announce]
    assert [slot.flow for slot in starts] == [5]


def test_random_settings_hold_invariants():
    generator = Lcg(77)
    line = Line(lambda flow: generator.below(40))
    line.scheduler.period_req = 64 + generator.below(400)
    for flow in range(model.NUM_FLOWS):
        minimum = 1 + generator.below(3)
        provision(line.scheduler, [flow], minimum=minimum, maximum=minimum + generator.below(20),
                  target=generator.below(100), kp=generator.below(6), ki=generator.below(9))
    for _ in range(20):
        line.run(15)
        line.scheduler.settings[generator.below(model.NUM_FLOWS)].maximum = 1 + generator.below(30)
        line.scheduler.period_req = max(64 + generator.below(400),
                                        sum(setting.minimum for setting in line.scheduler.settings))


def full_line(period):
    line = Line(lambda flow: 400 if flow < 8 else 0)
    line.scheduler.period_req = period
    provision(line.scheduler, range(8), minimum=1, maximum=64, target=16, kp=2, ki=5)
    line.run(80)
    assert sum(line.records[-1]["staged"]) == period
    return line


def test_minimum_raised_on_full_line():
    line = full_line(128)
    count = line.records[-1]["staged"][0]
    line.scheduler.settings[0].minimum = count + 20
    records = line.run(40)
    print(f"flow 0 from {count} to {[record['staged'][0] for record in records[:12]]}")
    assert records[-1]["staged"][0] >= count + 20


def test_start_waits_for_idle_slot():
    line = full_line(128)
    while line.scheduler.rate.first != 0:
        line.run(1)

    # the disable frees headroom before flow 20's turn, but period n+1 is full
    line.scheduler.settings[5].enable = 0
    provision(line.scheduler, [20], minimum=1, maximum=8, target=0, kp=0, ki=0)
    line.arrivals = lambda flow: 400 if flow < 8 or flow == 20 else 0
    records = line.run(4)
    assert records[0]["staged"][20] == 0
    assert records[1]["staged"][20] > 0


def test_announcement_check_fails_on_lost_announcement():
    misses = announcement_misses(read_periods("announce_cut_lost.json"))
    print(f"misses {misses}")
    assert misses == [(2, 1, 2, [])]


def announcing_slot(record, flow):
    return next((slot.index for slot in record["slots"] if slot.announce and slot.flow == flow), None)


def test_cut_announcement_repeated():
    line = Line(lambda flow: 30)
    provision(line.scheduler, range(8), minimum=2, maximum=6, target=8, kp=1, ki=4)
    line.run(30)
    provision(line.scheduler, [20], minimum=1, maximum=4, target=0, kp=0, ki=0)

    # find the slot that announces flow 20 without a cut
    preview = copy.deepcopy(line)
    records = preview.run(4)
    ahead = next(step for step, record in enumerate(records) if announcing_slot(record, 20) is not None)
    slot = announcing_slot(records[ahead], 20)
    assert slot > 0 and records[ahead + 1]["current"][20] > 0

    # cut that period just before the slot
    line.run(ahead)
    period = line.scheduler.pacer.period
    records = line.run(3, late={0: (period - slot, 0)})
    print(f"flow 20 announced in slot {slot}, period cut to {len(records[0]['slots'])} slots")
    assert records[0]["cut"] and len(records[0]["slots"]) == slot
    assert announcing_slot(records[0], 20) is None
    assert announcing_slot(records[1], 20) is not None
    assert records[1]["current"][20] == 0
    assert records[2]["current"][20] == records[1]["next"][20] > 0


def first_container_period(late):
    line = Line(lambda flow: 20)
    provision(line.scheduler, range(4), minimum=1, maximum=4, target=0, kp=0, ki=0)
    records = line.run(8, late)
    return next(record["period_index"] for record in records if sum(record["current"]))


def test_first_period_cut_after_reset():
    assert first_container_period({}) == 2
    assert first_container_period({0: (1, 0)}) == 3
    assert first_container_period({0: (1, 0), 1: (40, 0)}) == 4
    assert first_container_period({1: (63, 10)}) == 3


def test_random_cuts_keep_every_count_announced():
    generator = Lcg(91)
    line = Line(lambda flow: generator.below(40))
    line.scheduler.period_req = 128
    for flow in range(model.NUM_FLOWS):
        minimum = 1 + generator.below(3)
        provision(line.scheduler, [flow], minimum=minimum, maximum=minimum + generator.below(12),
                  target=generator.below(100), kp=generator.below(6), ki=generator.below(9))
    for _ in range(60):
        period = line.scheduler.pacer.period
        late = {}
        if generator.below(3) == 0:
            late[0] = (1 + generator.below(period), generator.below(8))
        line.run(1 + generator.below(3), late)
        if generator.below(4) == 0:
            line.scheduler.settings[generator.below(model.NUM_FLOWS)].enable ^= 1

    # count the changes that a cut kept from being heard
    cuts = [record for record in line.records if record["cut"]]
    hidden = 0
    for record in cuts:
        for flow in range(model.NUM_FLOWS):
            heard = {slot.next_count for slot in record["slots"] if slot.flow == flow}
            if record["next"][flow] != record["current"][flow] and not heard:
                hidden += 1
    print(f"{len(cuts)} cut periods of {len(line.records)}, {hidden} count changes unheard in them")
    assert cuts and hidden > 0
