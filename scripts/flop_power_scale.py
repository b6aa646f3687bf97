#!/usr/bin/env python3
# Flip-flop power scaled to another flow count

import argparse
import collections
import csv
import re
import sys

# Register groups by instance name: the gated groups of release 1.2, then every other flop
GROUPS = [
    ("pacer accumulators", re.compile(r"u_pacer\.acc\[")),
    ("pacer current and next counts", re.compile(r"u_pacer\.count_(now|next)\[")),
    ("pacer staged counts", re.compile(r"u_pacer\.count_stage\[")),
    ("per-flow credit state", re.compile(r"u_ingress\.u_state\.((held|claims)\[|g_flow\[)")),
]
FREE = "free flip-flops"
FLOP = re.compile(r"sky130_fd_sc_hd__(s?df|s?edf|dlx)")
TAP = re.compile(r"sky130_fd_sc_hd__(tapvpwrvgnd|fill|decap)_\d+$")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(\s+\+.*)?\s*;$")
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def fail(message):
    sys.exit("flop_power_scale: FAIL, " + message)


def group_of(instance):
    for name, pattern in GROUPS:
        if pattern.match(instance):
            return name
    return FREE


def read_power(path):
    """Flops and their power (W) by group, from a sign-off run's per-instance power."""
    print("flop_power_scale: reading " + path, file=sys.stderr)
    flops = collections.Counter()
    power = collections.defaultdict(float)
    try:
        handle = open(path)
    except OSError as error:
        fail("can't read %s: %s" % (path, error))
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != HEADER:
            fail("%s does not start with the columns %s" % (path, " ".join(HEADER)))
        for number, row in enumerate(reader, 2):
            if len(row) != len(HEADER):
                fail("unparsed line %d of %s" % (number, path))
            try:
                total = float(row[5])
            except ValueError:
                fail("unparsed power on line %d of %s" % (number, path))
            if FLOP.search(row[1]):
                group = group_of(row[0])
                flops[group] += 1
                power[group] += total
    if not flops:
        fail("no flip-flop in " + path)
    return flops, power


def read_def(path):
    """Flops by group and cell counts by kind, from a placed DEF."""
    print("flop_power_scale: reading " + path, file=sys.stderr)
    flops = collections.Counter()
    kinds = collections.Counter()
    declared = None
    inside = False
    try:
        handle = open(path)
    except OSError as error:
        fail("can't read %s: %s" % (path, error))
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                declared = int(words[1])
                inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                inside = False
                continue
            if not inside:
                continue
            match = COMPONENT.match(line.strip())
            if not match:
                fail("unparsed component on line %d of %s" % (number, path))
            instance = match.group(1).replace("\\", "")
            cell = match.group(2)
            if TAP.match(cell):
                kinds["taps"] += 1
            elif "sram" in cell:
                kinds["macros"] += 1
            elif instance.startswith("spare_"):
                kinds["spare cells"] += 1
                if FLOP.search(cell):
                    flops[FREE] += 1
            elif FLOP.search(cell):
                kinds["flip-flops"] += 1
                flops[group_of(instance)] += 1
            else:
                kinds["other standard cells"] += 1
    if declared is None or declared != sum(kinds.values()):
        fail("%s declares %s components and lists %d" % (path, declared, sum(kinds.values())))
    return flops, kinds


def main():
    parser = argparse.ArgumentParser(description="Flip-flop power scaled to another flow count")
    parser.add_argument("instances", help="per-instance power of the reference sign-off run")
    parser.add_argument("reference_def", help="placed DEF of the reference configuration")
    parser.add_argument("scaled_def", help="placed DEF of the configuration to estimate")
    options = parser.parse_args()

    run_flops, run_power = read_power(options.instances)
    reference_flops, reference_kinds = read_def(options.reference_def)
    scaled_flops, scaled_kinds = read_def(options.scaled_def)

    # Check that the run and the reference DEF hold the same flops
    for name in [group for group, _ in GROUPS] + [FREE]:
        if run_flops[name] != reference_flops[name]:
            fail("%s: %d flops in the run, %d in %s" % (name, run_flops[name], reference_flops[name],
                                                          options.reference_def))

    # Scale each group's power by its flop count
    print("%-32s %8s %10s %10s %8s %10s" % ("group", "flops", "mW", "uW/flop", "flops", "mW"))
    totals = [0, 0.0, 0, 0.0]
    for name in [group for group, _ in GROUPS] + [FREE]:
        count, power = run_flops[name], run_power[name] * 1e3
        scaled_count = scaled_flops[name]
        scaled = power / count * scaled_count
        print("%-32s %8d %10.2f %10.3f %8d %10.2f" % (name, count, power, 1e3 * power / count, scaled_count, scaled))
        totals = [totals[0] + count, totals[1] + power, totals[2] + scaled_count, totals[3] + scaled]
    print("%-32s %8d %10.2f %10s %8d %10.2f" % ("total", totals[0], totals[1], "", totals[2], totals[3]))

    # Count the cells of both DEFs by kind
    print()
    print("%-32s %10s %10s %8s" % ("cells", "reference", "scaled", "ratio"))
    for kind in ("flip-flops", "other standard cells", "spare cells", "macros", "taps"):
        ratio = scaled_kinds[kind] / reference_kinds[kind] if reference_kinds[kind] else float("nan")
        print("%-32s %10d %10d %8.3f" % (kind, reference_kinds[kind], scaled_kinds[kind], ratio))
    print("flop_power_scale: done", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
