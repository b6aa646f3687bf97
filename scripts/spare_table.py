#!/usr/bin/env python3
"""Spare cell table of a placed osm_top."""
import argparse
import collections
import re
import sys

KINDS = ["inv", "nand2", "nor2", "a21oi", "o21ai", "mux2", "buf", "dfrtp", "tie"]
DOMAINS = {"core": "core_clk", "line": "lclk", "fabric": "hclk"}
SPARE = re.compile(r"spare_([a-z]+)_([a-z]+)_(\d+)_([a-z0-9]+?)(?:_\d+)?$")


def read_spares(path):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    start = text.find("\nCOMPONENTS")
    end = text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        sys.exit(f"spare table: no COMPONENTS section in {path}")
    spares = []
    for statement in text[start:end].split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+)", statement)
        if not found or not found.group(1).startswith("spare_"):
            continue
        name, master = found.groups()
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", statement)
        spares.append((name, master, (float(place.group(2)) / units, float(place.group(3)) / units) if place else None))
    return spares


def read_spare_nets(path):
    """Net of each spare pin, from the NETS section."""
    text = open(path).read()
    start = text.find("\nNETS")
    end = text.find("\nEND NETS")
    if start < 0 or end < 0:
        sys.exit(f"spare table: no NETS section in {path}")
    pins = {}
    for statement in text[start:end].split(";"):
        found = re.search(r"-\s+(\S+)", statement)
        if not found or "spare_" not in statement:
            continue
        head = re.split(r"\+\s+(?:USE|ROUTED)\b", statement)[0]
        for inst, pin in re.findall(r"\(\s*(spare_\S+)\s+(\S+)\s*\)", head):
            pins[(inst, pin)] = found.group(1).replace("\\", "")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--doc", help="write the table as reStructuredText to this file")
    parser.add_argument("--commit", default="unknown")
    args = parser.parse_args()

    # Read the spare cells and group them by cluster
    print(f"spare table: reading {args.def_file}")
    spares = read_spares(args.def_file)
    failed = []
    clusters = collections.defaultdict(list)
    for name, master, place in spares:
        found = SPARE.match(name)
        if not found or found.group(4) not in KINDS or found.group(2) not in DOMAINS:
            failed.append(f"{name}: name not of the form spare_UNIT_DOMAIN_N_KIND_I")
            continue
        if place is None:
            failed.append(f"{name}: not placed")
            continue
        cluster = (found.group(1), found.group(2), int(found.group(3)))
        clusters[cluster].append((found.group(4), master, place))
    if not spares:
        failed.append("no spare cells")

    # A spare is in use where a pin of it is on a net other than its cluster's tie nets; a layout
    # that already fails is not read further
    pins = {} if failed else read_spare_nets(args.def_file)
    used = {}
    for (inst, pin), net in sorted(pins.items()):
        found = SPARE.match(inst)
        if found and found.group(4) != "tie" and not re.match(r"spare_\w+_\d+_(lo|flop_lo)$", net):
            used.setdefault(inst, []).append(f"{pin} {net}")

    # One row a cluster: centre, reach of its cells from the centre, and count by kind
    rows = []
    totals = collections.Counter()
    for (unit, domain, number), members in sorted(clusters.items()):
        x = sum(place[0] for _, _, place in members) / len(members)
        y = sum(place[1] for _, _, place in members) / len(members)
        spread = max(abs(place[0] - x) + abs(place[1] - y) for _, _, place in members)
        counts = collections.Counter(kind for kind, _, _ in members)
        totals.update(counts)
        if counts["tie"] == 0:
            failed.append(f"spare_{unit}_{domain}_{number}: no tie cell")
        in_use = sum(1 for name in used if name.startswith(f"spare_{unit}_{domain}_{number}_"))
        totals["used"] += in_use
        rows.append([f"spare_{unit}_{domain}_{number}", DOMAINS[domain], f"{x:.1f}", f"{y:.1f}", f"{spread:.1f}"]
                    + [str(counts[kind]) for kind in KINDS] + [str(in_use)])
    header = ["Cluster", "Clock", "x (um)", "y (um)", "Spread"] + KINDS + ["used"]
    total_row = ["Total", "", "", "", ""] + [str(totals[kind]) for kind in KINDS + ["used"]]

    # Print the table and the verdict
    widths = [max(len(row[i]) for row in [header] + rows + [total_row]) for i in range(len(header))]
    for row in [header] + rows + [total_row]:
        print("  ".join(cell.rjust(width) if i else cell.ljust(width) for i, (cell, width) in enumerate(zip(row, widths))))
    for failure in failed:
        print(f"spare table: FAIL, {failure}")
    if failed:
        return 1
    for name, connections in sorted(used.items()):
        print(f"spare table: in use {name}: {', '.join(connections)}")
    print(f"spare table: {len(rows)} clusters, {sum(totals[kind] for kind in KINDS)} cells, all placed, "
          f"{totals['used']} in use")

    if args.doc:
        rule = " ".join("=" * width for width in widths)
        lines = [f".. Generated by make spare-table-doc with scripts/spare_table.py from the layout of commit",
                 f"   {args.commit} ({args.def_file.split('/')[-1]}). Edit the generator, not this file.", "",
                 "Spare cell table", "================", "",
                 "Each cluster is named after the unit beside which it stands and the clock domain of its",
                 "area. The position is the centre of its cells and the spread is the largest distance",
                 "(x plus y) of one of its cells from that centre, in um. The last columns count the cells",
                 "of each kind, tie cells included, and the last one the cells that a change has taken",
                 "into use.", "",
                 rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
        for row in rows + [total_row]:
            lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        lines.append(rule)
        if used:
            lines += ["", "Cells in use", "------------", "",
                      "Each spare in use, with the nets on its pins.", ""]
            cell_width = max(len(name) for name in used)
            pin_width = max(len(", ".join(c)) for c in used.values())
            rule = "=" * cell_width + " " + "=" * pin_width
            lines += [rule, "Cell".ljust(cell_width) + " Pins and nets", rule]
            lines += [name.ljust(cell_width) + " " + ", ".join(connections) for name, connections in sorted(used.items())]
            lines.append(rule)
        with open(args.doc, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"spare table: wrote {args.doc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
