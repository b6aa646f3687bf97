#!/usr/bin/env python3
"""Plan of the line error toggle ECO."""
import argparse
import itertools
import math
import re
import sys

# Registers of the change, by their names in the routed netlist
HOLD = "u_lane.error_backlog[0]"
PENDING = "u_lane.error_backlog[1]"
TOGGLE = "u_lane.error_toggle"
REGISTERS = [HOLD, PENDING, TOGGLE]
OUTPUTS = {"X", "Y", "Q", "Q_N", "HI", "LO", "GCLK"}

# Functions of the cells that the old next-state logic may hold
CELLS = {
    "inv": lambda p: 1 - p["A"],
    "buf": lambda p: p["A"],
    "nand2": lambda p: 1 - (p["A"] & p["B"]),
    "nand3": lambda p: 1 - (p["A"] & p["B"] & p["C"]),
    "nor2": lambda p: 1 - (p["A"] | p["B"]),
    "nor3": lambda p: 1 - (p["A"] | p["B"] | p["C"]),
    "and2": lambda p: p["A"] & p["B"],
    "or2": lambda p: p["A"] | p["B"],
    "or3": lambda p: p["A"] | p["B"] | p["C"],
    "xor2": lambda p: p["A"] ^ p["B"],
    "xnor2": lambda p: 1 - (p["A"] ^ p["B"]),
    "nor2b": lambda p: (1 - p["A"]) & p["B_N"],
    "nand2b": lambda p: 1 - (p["A_N"] ^ 1) * p["B"],
    "nor3b": lambda p: (1 - p["A"]) & (1 - p["B"]) & p["C_N"],
    "o21a": lambda p: (p["A1"] | p["A2"]) & p["B1"],
    "o21ai": lambda p: 1 - ((p["A1"] | p["A2"]) & p["B1"]),
    "a21o": lambda p: (p["A1"] & p["A2"]) | p["B1"],
    "a21oi": lambda p: 1 - ((p["A1"] & p["A2"]) | p["B1"]),
    "o211ai": lambda p: 1 - ((p["A1"] | p["A2"]) & p["B1"] & p["C1"]),
    "a211oi": lambda p: 1 - ((p["A1"] & p["A2"]) | p["B1"] | p["C1"]),
    "mux2": lambda p: p["A1"] if p["S"] else p["A0"],
    "mux2i": lambda p: 1 - (p["A1"] if p["S"] else p["A0"]),
}

# New next-state logic, built from spare kinds. Inputs: pending, hold, toggle, the event that the
# old logic reads in true polarity, and the one that it reads inverted; both are events, and both
# the old and the new function treat the two alike.
#   name, kind, pins
NEW_LOGIC = [
    ("event_far", "buf", {"A": "event"}),
    ("none_pending", "nor2", {"A": "pending", "B": "event_far"}),
    ("any", "nand2", {"A": "event_n", "B": "none_pending"}),
    ("flip", "a21oi", {"A1": "event_n", "A2": "none_pending", "B1": "hold"}),
    ("not_both", "nand2", {"A": "pending", "B": "event_far"}),
    ("two", "a21oi", {"A1": "event_n", "A2": "not_both", "B1": "none_pending"}),
    ("pending_next", "mux2", {"A0": "two", "A1": "any", "S": "hold"}),
    ("toggle_n", "inv", {"A": "toggle"}),
    ("toggle_next", "mux2", {"A0": "toggle", "A1": "toggle_n", "S": "flip"}),
]
NEXT_STATE = {HOLD: "flip", PENDING: "pending_next", TOGGLE: "toggle_next"}

# The underrun's driver is a small gate of the old logic (nor3b_1), too weak for the wire to the
# lane's clusters: its buffer comes from the cluster nearest to that driver
NEAR_DRIVER = {"event_far": "event"}


def old_rtl(hold, pending, toggle, events):
    """Release 1.2: backlog = bit 1, bit 0 as a count; the toggle flips once a cycle."""
    backlog = hold | (pending << 1)
    total = backlog + events
    toggle_next = toggle ^ (1 if total else 0)
    backlog_next = 0 if total == 0 else min(total - 1, 3)
    return backlog_next & 1, backlog_next >> 1, toggle_next


def new_rtl(hold, pending, toggle, event_a, event_b):
    """Release 1.3: hold bit and one pending event."""
    any_event = pending | event_a | event_b
    two = (pending & event_a) | (pending & event_b) | (event_a & event_b)
    flip = (1 - hold) & any_event
    pending_next = any_event if hold else two
    return flip, pending_next, toggle ^ flip


def read_netlist(path):
    text = open(path).read()
    cells = {}
    driver = {}
    for match in re.finditer(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        name = name.lstrip("\\")
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                driver[net] = (name, pin)
    return cells, driver


def kind_of(master):
    return re.sub(r"_\d+$", "", master.replace("sky130_fd_sc_hd__", ""))


def find_register(cells, name):
    found = [cell for cell in cells if cell.startswith(name + "$")]
    if len(found) != 1:
        sys.exit(f"eco plan: register {name} matches {found}")
    return found[0]


def cone(cells, driver, start, stops):
    """Combinational cells from a net back to registers and ports."""
    region = []
    seen = set()
    todo = [start]
    while todo:
        net = todo.pop()
        if net in seen or net in stops or net not in driver:
            continue
        seen.add(net)
        name, _ = driver[net]
        master, pins = cells[name]
        kind = kind_of(master)
        if kind.startswith(("df", "sdf", "dl", "conb")):
            continue
        region.append(name)
        todo.extend(net for pin, net in pins.items() if pin not in OUTPUTS)
    return region


def support(cells, driver, net, registers, memo):
    """Whether a net depends on the Q nets of the change."""
    if net in memo:
        return memo[net]
    memo[net] = False
    if net in registers:
        memo[net] = True
        return True
    if net not in driver:
        return False
    name, _ = driver[net]
    master, pins = cells[name]
    if kind_of(master).startswith(("df", "sdf", "dl", "conb")):
        return False
    memo[net] = any(support(cells, driver, n, registers, memo) for p, n in pins.items() if p not in OUTPUTS)
    return memo[net]


def evaluate(cells, driver, net, values):
    if net in values:
        return values[net]
    name, pin = driver[net]
    master, pins = cells[name]
    kind = kind_of(master)
    if kind not in CELLS:
        sys.exit(f"eco plan: no function for {master} ({name})")
    inputs = {p: evaluate(cells, driver, n, values) for p, n in pins.items() if p not in OUTPUTS}
    values[net] = CELLS[kind](inputs)
    return values[net]


def read_spares(path, def_path):
    placed = {}
    text = open(def_path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M):
        placed[match.group(1).replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units)
    spares = []
    for line in open(path):
        fields = line.split()
        if len(fields) != 5:
            continue
        cluster, clock, name, master, tie = fields
        spares.append({"cluster": cluster, "clock": clock, "name": name, "kind": kind_of(master),
                       "master": master, "tie": tie, "at": placed.get(name)})
    return spares, placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("spares")
    parser.add_argument("plan")
    parser.add_argument("--clock", default="lclk")
    args = parser.parse_args()

    # Find the three registers and their old next-state nets
    cells, driver = read_netlist(args.netlist)
    print(f"eco plan: {len(cells)} cells read")
    registers = {name: find_register(cells, name) for name in REGISTERS}
    q_net = {name: cells[cell][1]["Q"] for name, cell in registers.items()}
    d_net = {name: cells[cell][1]["D"] for name, cell in registers.items()}
    for name in REGISTERS:
        print(f"eco plan: {registers[name]} D {d_net[name]} Q {q_net[name]}")

    # Cut the old cone where it stops depending on the three registers
    memo = {}
    dependent = set()
    boundary = set()
    for name in REGISTERS:
        for cell in cone(cells, driver, d_net[name], set()):
            out = [n for p, n in cells[cell][1].items() if p in OUTPUTS][0]
            if support(cells, driver, out, set(q_net.values()), memo):
                dependent.add(cell)
    for cell in dependent:
        for pin, net in cells[cell][1].items():
            if pin not in OUTPUTS and net not in q_net.values() and not support(cells, driver, net, set(q_net.values()), memo):
                boundary.add(net)
    print(f"eco plan: old logic {len(dependent)} cells: {' '.join(sorted(dependent))}")
    print(f"eco plan: event nets {' '.join(sorted(boundary))}")
    if len(boundary) != 2:
        sys.exit(f"eco plan: expected two event nets, found {len(boundary)}")

    # Find each event net's polarity from the old logic's function
    events = sorted(boundary)
    polarity = None
    for invert in itertools.product([0, 1], repeat=2):
        agrees = True
        for hold, pending, toggle, a, b in itertools.product([0, 1], repeat=5):
            values = {q_net[HOLD]: hold, q_net[PENDING]: pending, q_net[TOGGLE]: toggle,
                      events[0]: a ^ invert[0], events[1]: b ^ invert[1]}
            got = tuple(evaluate(cells, driver, d_net[n], dict(values)) for n in REGISTERS)
            if got != old_rtl(hold, pending, toggle, a + b):
                agrees = False
                break
        if agrees:
            polarity = invert
            break
    if polarity is None:
        sys.exit("eco plan: the old logic is not the release 1.2 function of these nets")
    if sorted(polarity) != [0, 1]:
        sys.exit(f"eco plan: event polarities {polarity}; the new logic needs one true and one inverted")
    event = events[polarity.index(0)]
    event_n = events[polarity.index(1)]
    print(f"eco plan: event {event}, inverted event {event_n}")

    # Check the new logic against the release 1.3 function
    signals = {"hold": q_net[HOLD], "pending": q_net[PENDING], "toggle": q_net[TOGGLE], "event": event, "event_n": event_n}
    for hold, pending, toggle, a, b in itertools.product([0, 1], repeat=5):
        value = {"hold": hold, "pending": pending, "toggle": toggle, "event": a, "event_n": 1 - b}
        for name, kind, pins in NEW_LOGIC:
            value[name] = CELLS[kind]({pin: value[source] for pin, source in pins.items()})
        got = tuple(value[NEXT_STATE[n]] for n in REGISTERS)
        if got != new_rtl(hold, pending, toggle, a, b):
            sys.exit(f"eco plan: new logic differs at hold {hold} pending {pending} toggle {toggle} events {a} {b}")
    print("eco plan: new logic equals the release 1.3 function over all 32 inputs")

    # Order the clusters: the lane's clock first, then the others, each by distance to the registers
    spares, placed = read_spares(args.spares, args.def_file)
    centre = [sum(placed[registers[n]][i] for n in REGISTERS) / 3 for i in range(2)]
    clusters = {}
    for spare in spares:
        if spare["at"] is None:
            sys.exit(f"eco plan: spare {spare['name']} is not placed")
        clusters.setdefault(spare["cluster"], []).append(spare)
    def rank(cluster):
        members = clusters[cluster]
        x = sum(s["at"][0] for s in members) / len(members)
        y = sum(s["at"][1] for s in members) / len(members)
        return (members[0]["clock"] != args.clock, math.hypot(x - centre[0], y - centre[1]), cluster)
    order = sorted(clusters, key=rank)
    print("eco plan: clusters by preference: " + ", ".join(f"{c} ({rank(c)[1]:.0f} um)" for c in order[:4]))

    # Take the spares kind by kind
    used = set()
    choice = {}
    for name, kind, pins in NEW_LOGIC:
        found = None
        preference = order
        if name in NEAR_DRIVER:
            at = placed[driver[signals[NEAR_DRIVER[name]]][0]]
            def reach(cluster):
                members = clusters[cluster]
                x = sum(m["at"][0] for m in members) / len(members)
                y = sum(m["at"][1] for m in members) / len(members)
                return (math.hypot(x - at[0], y - at[1]), cluster)
            preference = sorted(clusters, key=reach)
        for cluster in preference:
            for spare in clusters[cluster]:
                if spare["kind"] == kind and spare["name"] not in used:
                    found = spare
                    break
            if found:
                break
        if not found:
            sys.exit(f"eco plan: no spare {kind} left")
        used.add(found["name"])
        choice[name] = found
        print(f"eco plan: {name:13s} {kind:6s} {found['name']} at ({found['at'][0]:.1f}, {found['at'][1]:.1f})")

    # Write the plan for the layout session
    with open(args.plan, "w") as out:
        out.write("# Generated by scripts/eco_plan.py from the routed netlist, DEF and spare list\n")
        for name in REGISTERS:
            out.write(f"set eco_register({name}) {{{registers[name]}}}\n")
            out.write(f"set eco_old_next({name}) {{{d_net[name]}}}\n")
            out.write(f"set eco_next({name}) {{eco_error_{NEXT_STATE[name]}}}\n")
        out.write(f"set eco_event {{{event}}}\nset eco_event_n {{{event_n}}}\n")
        out.write("set eco_cells {\n")
        for name, kind, pins in NEW_LOGIC:
            spare = choice[name]
            connections = " ".join(f"{pin} {{{signals.get(source, 'eco_error_' + source)}}}" for pin, source in pins.items())
            output = "X" if kind in ("mux2", "buf") else "Y"
            out.write(f"    {{{spare['name']} {spare['tie']} {output} eco_error_{name} {{{connections}}}}}\n")
        out.write("}\n")
    print(f"eco plan: written {args.plan}")


if __name__ == "__main__":
    main()
