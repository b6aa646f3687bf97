#!/usr/bin/env python3
"""Utilization of a placed DEF."""

import argparse
import re
import sys

# Cells that hold no logic of the design: taps and fill, and decap, counted apart
EXCLUDED = re.compile(r"sky130_fd_sc_hd__(tapvpwrvgnd|fill)_\d+$")
DECAP = re.compile(r"sky130_fd_sc_hd__decap_\d+$")


def fail(message):
    print(f"utilization: FAIL, {message}")
    sys.exit(1)


def read_lef(paths):
    """Sizes of macros and sites, in um."""
    macros = {}
    sites = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            fail(f"can't read {path}: {error}")
        kind, name = None, None
        with handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    kind, name = words[0], words[1]
                elif len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY" and name is not None:
                    size = (float(words[1]), float(words[3].rstrip(";")))
                    (macros if kind == "MACRO" else sites)[name] = size
                elif len(words) >= 2 and words[0] == "END" and words[1] == name:
                    kind, name = None, None
    return macros, sites


def read_def(path):
    """Database units, rows and the master of every placed component."""
    units = None
    rows = []
    masters = {}
    in_components = False
    declared = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"can't read {path}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "ROW":
                # ROW name site x y orient DO nx BY ny STEP sx sy ;
                if len(words) < 13 or words[6] != "DO" or words[8] != "BY":
                    fail(f"unparsed row in {path}: {line.strip()}")
                rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                             int(words[11]), int(words[12])))
            elif words[0] == "COMPONENTS":
                in_components = True
                declared = int(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                in_components = False
            elif in_components and words[0] == "-":
                if len(words) < 3:
                    fail(f"unparsed component in {path}: {line.strip()}")
                key = (words[2], words[1].startswith("spare_"))
                masters[key] = masters.get(key, 0) + 1
    if units is None:
        fail(f"no UNITS DISTANCE MICRONS in {path}")
    if not rows:
        fail(f"no ROW in {path}")
    if declared is None or declared != sum(masters.values()):
        fail(f"{path} declares {declared} components and lists {sum(masters.values())}")
    return units, rows, masters


def main():
    parser = argparse.ArgumentParser(description="Utilization of a placed DEF")
    parser.add_argument("def_file")
    parser.add_argument("lef_files", nargs="+")
    parser.add_argument("--target", type=float, default=45.0)
    parser.add_argument("--low", type=float, default=42.0)
    parser.add_argument("--high", type=float, default=48.0)
    parser.add_argument("--report")
    options = parser.parse_args()

    # Read the LEF sizes and the placed design
    print(f"utilization: reading {options.def_file}")
    macros, sites = read_lef(options.lef_files)
    units, rows, masters = read_def(options.def_file)
    print(f"utilization: {sum(masters.values())} components of {len(masters)} masters, {len(rows)} rows")

    # Take the core as the box around every row
    left = bottom = right = top = None
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            fail(f"site {site} of the rows is in no LEF given")
        width, height = sites[site]
        row_right = x + (count_x - 1) * step_x + width * units if count_x > 1 else x + width * units
        row_top = y + (count_y - 1) * step_y + height * units if count_y > 1 else y + height * units
        left = x if left is None else min(left, x)
        bottom = y if bottom is None else min(bottom, y)
        right = row_right if right is None else max(right, row_right)
        top = row_top if top is None else max(top, row_top)
    core_width = (right - left) / units
    core_height = (top - bottom) / units
    core_area = core_width * core_height

    # Sum the areas by kind
    missing = sorted({master for master, _ in masters if master not in macros})
    if missing:
        fail(f"{len(missing)} masters have no LEF size: {' '.join(missing[:5])}")
    areas = {"standard cells": 0.0, "spare cells": 0.0, "macros": 0.0, "taps and fill": 0.0, "decap": 0.0}
    counts = dict.fromkeys(areas, 0)
    for (master, spare), count in masters.items():
        width, height = macros[master]
        if EXCLUDED.match(master):
            kind = "taps and fill"
        elif DECAP.match(master):
            kind = "decap"
        elif spare:
            kind = "spare cells"
        elif master.startswith("sky130_fd_sc_hd__"):
            kind = "standard cells"
        else:
            kind = "macros"
        areas[kind] += width * height * count
        counts[kind] += count
    used = areas["standard cells"] + areas["spare cells"] + areas["macros"]
    utilization = 100.0 * used / core_area

    # Report and judge
    lines = [
        f"Utilization of {options.def_file}",
        f"{'kind':<24} {'count':>8} {'area_um2':>14}",
    ]
    for kind in areas:
        lines.append(f"{kind:<24} {counts[kind]:8d} {areas[kind]:14.1f}")
    lines.append(f"{'core':<24} {'':>8} {core_area:14.1f}  ({core_width:.2f} by {core_height:.2f} um)")
    lines.append("used area: standard cells, spare cells with their tie cells, and macros; taps, fill and decap excluded")
    verdict = "pass" if options.low <= utilization <= options.high else "FAIL"
    lines.append(f"utilization {utilization:.2f}% (target {options.target:.0f}%, accepted "
                 f"{options.low:.0f} to {options.high:.0f}%): {verdict}")
    text = "\n".join(lines)
    print(text)
    if options.report:
        with open(options.report, "w") as handle:
            handle.write(text + "\n")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
