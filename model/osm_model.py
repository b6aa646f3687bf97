"""Cuxhaven-OSM reference model"""

import os
import re


# take the flow count from the RTL package
def package_flows():
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "osm_pkg.sv")
    with open(path) as handle:
        match = re.search(r"NUM_FLOWS\s*=\s*(\d+)\s*;", handle.read())
    if not match:
        raise RuntimeError("NUM_FLOWS not found in rtl/osm_pkg.sv")
    return int(match.group(1))


NUM_FLOWS = package_flows()
POOL_CELLS = 768
CONTAINER_WORDS = 48
PAYLOAD_CELLS = 11
IDLE_GRANT = 0xFF

LINE_IDLE_WORD0 = 0x5000_0000


# header CRC

def crc16(data, crc=0xFFFF):
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            if crc & 0x8000:
                crc = ((crc << 1) ^ 0x1021) & 0xFFFF
            else:
                crc = (crc << 1) & 0xFFFF
    return crc


def header_crc(words):
    data = b"".join(word.to_bytes(4, "big") for word in words[:3])
    return crc16(data)


# header fields

def pack_header(period_start=0, idle=0, announce=0, line=0, tributary=0,
                count=0, valid_cells=0, period_index=0, slot_index=0):
    word0 = ((period_start & 1) << 31
             | (idle & 1) << 30
             | (announce & 1) << 29
             | (line & 1) << 28
             | (tributary & 0xFF) << 16
             | (count & 0x1FFF))
    word1 = (valid_cells & 0xF) << 28
    word2 = (period_index & 0xFFFF) << 16 | (slot_index & 0x1FFF)
    words = [word0, word1, word2]
    return words + [header_crc(words)]


def unpack_header(words):
    word0, word1, word2, word3 = words
    return {
        "period_start": word0 >> 31 & 1,
        "idle": word0 >> 30 & 1,
        "announce": word0 >> 29 & 1,
        "line": word0 >> 28 & 1,
        "tributary": word0 >> 16 & 0xFF,
        "count": word0 & 0x1FFF,
        "valid_cells": word1 >> 28 & 0xF,
        "period_index": word2 >> 16 & 0xFFFF,
        "slot_index": word2 & 0x1FFF,
        "crc": word3 & 0xFFFF,
        "crc_ok": (word3 & 0xFFFF) == header_crc(words),
        "reserved_zero": (word0 & 0x0F00_E000) == 0
                         and (word1 & 0x0FFF_FFFF) == 0
                         and (word2 & 0x0000_E000) == 0
                         and (word3 & 0xFFFF_0000) == 0,
    }


# containers

def container(header, cells=()):
    """Return the 48 words of a container with header words and payload cells of four words."""
    words = list(header)
    for cell in cells[:PAYLOAD_CELLS]:
        words.extend(cell)
    words.extend([0] * (CONTAINER_WORDS - len(words)))
    return words


def line_idle_container():
    return container(pack_header(idle=1, line=1))


# slot pacer

PW = 13


def accumulator_max(num_flows):
    flow_width = max(1, (num_flows - 1).bit_length())
    return 2 ** (PW + flow_width - 1) - 1


def grant_key(flow, accumulator, last_grant):
    return (accumulator, flow > last_grant, -flow)


def pace_period(period, counts, last_grant=NUM_FLOWS - 1, trace=None, length=None):
    """Grant the slots of one period, or of its first length slots if it is cut.

    Returns the granted flow of every slot (None for an idle slot), the last
    grant and the number of containers still due at the period end.
    """
    accumulators = [period - 1] * len(counts)
    limit = accumulator_max(len(counts))
    grants = []
    for _ in range(period if length is None else length):
        for flow, count in enumerate(counts):
            accumulators[flow] = min(accumulators[flow] + count, limit)
        due = [flow for flow in range(len(counts)) if accumulators[flow] >= period]
        if trace is not None:
            trace.append((list(accumulators), due))
        if not due:
            grants.append(None)
            continue
        winner = max(due, key=lambda flow: grant_key(flow, accumulators[flow], last_grant))
        accumulators[winner] -= period
        last_grant = winner
        grants.append(winner)
    dropped = sum(counts) - sum(grant is not None for grant in grants)
    return grants, last_grant, dropped


class Slot:
    def __init__(self, index, flow=None, announce=False, next_count=0):
        self.index = index
        self.flow = flow
        self.announce = announce
        self.next_count = next_count

    @property
    def idle(self):
        return self.flow is None or self.announce

    def header(self, period_index, tributary=0, valid_cells=0):
        return pack_header(period_start=int(self.index == 0),
                           idle=int(self.idle),
                           announce=int(self.announce),
                           tributary=tributary if self.flow is not None else 0,
                           count=self.next_count,
                           valid_cells=0 if self.idle else valid_cells,
                           period_index=period_index,
                           slot_index=self.index)


class Pacer:
    def __init__(self, num_flows=NUM_FLOWS):
        self.num_flows = num_flows
        self.period = 64
        self.period_index = 0
        self.current = [0] * num_flows
        self.next = [0] * num_flows
        self.staging = [0] * num_flows
        self.last_grant = num_flows - 1

    def run_period(self, last_slot=None):
        """Return the slots of the current period up to its last slot and the due count dropped at its end."""
        length = None if last_slot is None else last_slot + 1
        grants, self.last_grant, dropped = pace_period(self.period, self.current, self.last_grant,
                                                       length=length)
        pending = [flow for flow in range(self.num_flows)
                   if self.current[flow] == 0 and self.next[flow] != 0]
        slots = []
        for index, flow in enumerate(grants):
            if flow is not None:
                slots.append(Slot(index, flow, next_count=self.next[flow]))
            elif pending:
                announced = pending.pop(0)
                slots.append(Slot(index, announced, announce=True,
                                  next_count=self.next[announced]))
            else:
                slots.append(Slot(index))
        return slots, dropped

    def boundary(self, rc_period, cut=False):
        # A cut period may have lost announcements, so its counts and P are
        # kept for one more period and the pass that ran in it is discarded.
        if not cut:
            self.current = self.next
            self.next = self.staging
            self.period = rc_period
        self.staging = [0] * self.num_flows
        self.period_index = (self.period_index + 1) % 65536


# rate controller

INTEG_MIN = -(2**17)
INTEG_MAX = 2**17 - 1


class FlowSetting:
    def __init__(self, enable=0, minimum=0, maximum=0, target=0, kp=0, ki=0,
                 tributary=0, quota=0):
        self.enable = enable
        self.minimum = minimum
        self.maximum = maximum
        self.target = target
        self.kp = kp
        self.ki = ki
        self.tributary = tributary
        self.quota = quota


def rate_word(filtered, integrator):
    return (filtered & 0x3FFF) << 18 | (integrator & 0x3FFFF)


def flow_step(fill, filtered, integrator, setting, c1, headroom, margin, announce_slots):
    """Compute one enabled flow's staged count and the pass state after it."""
    minimum = setting.minimum

    # filter and PI
    filtered_new = filtered + (((fill << 4) - filtered) >> 2)
    error = filtered_new - (setting.target << 4)
    integrator_new = max(INTEG_MIN, min(integrator + error, INTEG_MAX))
    output = (error >> setting.kp) + (integrator_new >> setting.ki)

    # range, step and headroom
    count = max(minimum, min(output, setting.maximum))
    count = max(max(c1 - 2, 0), min(count, c1 + 2))
    count = min(count, c1 + headroom, max(c1, minimum) + max(margin, 0))

    # cut and start
    if margin < 0 and c1 > minimum:
        count = min(count, c1 - min(2, c1 - minimum, -margin))
    if c1 == 0 and count > 0 and announce_slots == 0:
        count = 0

    kept = integrator_new if count == output else integrator
    return {
        "filtered": filtered_new,
        "error": error,
        "integrator": kept,
        "output": output,
        "count": count,
        "word": rate_word(filtered_new, kept),
        "headroom": headroom - (count - c1),
        "margin": margin - (max(count, minimum) - max(c1, minimum)),
        "announce_slots": announce_slots - int(c1 == 0 and count > 0),
        "demand": max(count, minimum),
    }


class RateController:
    def __init__(self, num_flows=NUM_FLOWS):
        self.num_flows = num_flows
        self.filtered = [0] * num_flows
        self.integrator = [0] * num_flows
        self.first = 0
        self.demand = 0

    def run_pass(self, period_req, period_cur, next_counts, settings, fills):
        """Stage every flow's count for period n+2 and return them with rc_period."""
        total = sum(next_counts)
        period_hold = period_req if total <= period_req else period_cur
        headroom = period_hold - total
        announce_slots = period_hold - total
        margin = period_req - self.demand
        demand = 0
        staged = [0] * self.num_flows

        for step in range(self.num_flows):
            flow = (self.first + step) % self.num_flows
            c1 = next_counts[flow]
            setting = settings[flow]
            if not setting.enable:
                self.filtered[flow] = 0
                self.integrator[flow] = 0
                headroom += c1
                margin += c1
                continue
            result = flow_step(fills[flow], self.filtered[flow], self.integrator[flow],
                               setting, c1, headroom, margin, announce_slots)
            self.filtered[flow] = result["filtered"]
            self.integrator[flow] = result["integrator"]
            staged[flow] = result["count"]
            headroom = result["headroom"]
            margin = result["margin"]
            announce_slots = result["announce_slots"]
            demand += result["demand"]

        self.first = (self.first + 1) % self.num_flows
        self.demand = demand
        return staged, period_hold


class Scheduler:
    """Pacer and rate controller stepped one control period at a time."""

    def __init__(self, num_flows=NUM_FLOWS):
        self.num_flows = num_flows
        self.pacer = Pacer(num_flows)
        self.rate = RateController(num_flows)
        self.settings = [FlowSetting() for _ in range(num_flows)]
        self.period_req = 64

    def run_period(self, fills, late_slots=0, report_slot=0):
        """Run one period. A late start of late_slots reported in slot report_slot cuts it."""
        pacer = self.pacer
        cut = late_slots > 0
        record = {"period_index": pacer.period_index, "period": pacer.period,
                  "current": list(pacer.current), "next": list(pacer.next), "cut": cut}

        # end a cut period at the moved last slot, or at the slot of the report if later
        last_slot = pacer.period - 1
        if cut:
            last_slot = min(last_slot, max(report_slot, last_slot - late_slots))
        record["slots"], record["dropped"] = pacer.run_period(last_slot)

        # run the pass, with fills as sampled by the caller
        staged, rc_period = self.rate.run_pass(self.period_req, pacer.period,
                                               list(pacer.next), self.settings, fills)
        pacer.staging = staged
        record["staged"] = list(staged)
        record["rc_period"] = rc_period

        pacer.boundary(rc_period, cut)
        return record


# credits

class Credits:
    def __init__(self, num_flows=NUM_FLOWS, pool_cells=POOL_CELLS):
        self.num_flows = num_flows
        self.pool_cells = pool_cells
        self.enable = [0] * num_flows
        self.quota = [0] * num_flows
        self.held = [0] * num_flows
        self.cells = [0] * num_flows
        self.pointer = 0

    def claims(self, flow):
        return self.held[flow] + self.cells[flow]

    def claimed(self):
        return sum(self.held) + sum(self.cells)

    def eligible(self, flow):
        return (self.enable[flow]
                and self.claims(flow) < self.quota[flow]
                and self.claimed() < self.pool_cells)

    def issue(self):
        """Issue at most one credit, round robin over eligible flows; return its flow or None."""
        for step in range(self.num_flows):
            flow = (self.pointer + step) % self.num_flows
            if self.eligible(flow):
                self.held[flow] += 1
                self.pointer = (flow + 1) % self.num_flows
                return flow
        return None

    def accept(self, flow):
        """Take a whole cell; return None if accepted, else the drop counter."""
        if flow >= self.num_flows:
            return "DROP_FLOW"
        if self.held[flow] == 0:
            return "DROP_CREDIT"
        self.held[flow] -= 1
        self.cells[flow] += 1
        return None

    def release(self, flow):
        self.cells[flow] -= 1

    def flush(self, flow):
        """Forget the client's credits; the queued cells stay claimed until released."""
        self.held[flow] = 0
        return self.cells[flow]

    def control_write_allowed(self, flow, enable, quota, minimum, period_req, minima, flush=0):
        """Apply the CTRL write rules; minima holds every flow's minimum count."""
        if quota > self.pool_cells or (enable and minimum == 0):
            return False
        if flush and (enable or self.enable[flow]):
            return False
        enables = list(self.enable)
        quotas = list(self.quota)
        enables[flow] = enable
        quotas[flow] = quota
        active = [f for f in range(self.num_flows) if enables[f]]
        if sum(minima[f] for f in active) > period_req:
            return False
        return sum(max(quotas[f], self.claims(f)) for f in active) <= self.pool_cells
