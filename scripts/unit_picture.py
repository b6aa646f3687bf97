#!/usr/bin/env python3
"""Unit map of a placed design, with the macros and main units labelled."""

import argparse
import re
import statistics
import subprocess
import sys
from pathlib import Path

UNITS = {
    "u_pacer": ("pacer", "#d62728"),
    "u_ingress": ("ingress", "#1f77b4"),
    "u_regs": ("registers", "#2ca02c"),
    "u_rate": ("rate controller", "#9467bd"),
    "u_fifo": ("line FIFO", "#ff7f0e"),
    "u_assembler": ("assembler", "#8c564b"),
    "u_bufmgr": ("buffer manager", "#e377c2"),
    "u_lane": ("lanes", "#17becf"),
    "u_ahb": ("AHB slave", "#bcbd22"),
    "u_pool": ("pool control", "#7f7f7f"),
}
MACRO_NAMES = {
    "u_bufmgr.u_desc.u_macro": "descriptors",
    "u_bufmgr.u_link_hi.u_macro": "links, high",
    "u_bufmgr.u_link_lo.u_macro": "links, low",
}
OTHER_COLOUR = "#c0c0c0"
WIDTH = 1100


def read_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        macro = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(def_file):
    text = Path(def_file).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    place = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
    parts = [(m.group(1).replace("\\", ""), m.group(2), float(m.group(3)) / units, float(m.group(4)) / units, m.group(5))
             for m in place.finditer(body)]
    return die, parts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    # read the placement
    sizes = read_sizes(args.lef)
    die, parts = read_def(args.def_file)
    if not parts:
        sys.exit("unit picture: no placed components in " + args.def_file)
    scale = WIDTH / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale)
    margin_top = 40

    def pixel(x, y):
        return (x - die[0]) * scale, margin_top + height - (y - die[1]) * scale

    # draw the cells by unit, then the macros
    draw = [f"viewbox 0 0 {WIDTH} {height + margin_top}", "fill white", f"rectangle 0 0 {WIDTH} {height + margin_top}"]
    points = {}
    spread = {}
    macros = []
    clusters = {}
    for name, master, x, y, orient in parts:
        if master in sizes:
            macros.append((name, master, x, y))
            continue
        if "fill" in master or "tap" in master or "decap" in master:
            continue
        cluster = re.match(r"(spare_[a-z]+_[a-z]+_\d+)_", name)
        if cluster:
            clusters.setdefault(cluster.group(1), []).append((x, y))
            continue
        unit = re.split(r"[./]", name)[0]
        colour = UNITS[unit][1] if unit in UNITS else OTHER_COLOUR
        px, py = pixel(x, y)
        points.setdefault(colour, []).append((px, py))
        if unit in UNITS:
            spread.setdefault(unit, []).append((x, y))
    for colour, spots in points.items():
        draw.append(f"fill '{colour}'")
        draw.extend(f"rectangle {px:.1f} {py:.1f} {px + 1.5:.1f} {py + 1.5:.1f}" for px, py in spots)
    draw.append("fill '#404040' stroke black stroke-width 1")
    for name, master, x, y in macros:
        width, tall = sizes[master]
        left, top = pixel(x, y + tall)
        right, bottom = pixel(x + width, y)
        draw.append(f"rectangle {left:.1f} {top:.1f} {right:.1f} {bottom:.1f}")
    draw.append("stroke none")

    # label the macros and the units at their median positions
    draw.append("font DejaVu-Sans fill white font-size 13")
    for name, master, x, y in macros:
        width, tall = sizes[master]
        label = MACRO_NAMES.get(name, "pool bank " + re.search(r"g_bank\[(\d+)\]", name).group(1)
                                if "g_bank" in name else name)
        px, py = pixel(x + 8, y + tall / 2)
        draw.append(f"text {px:.1f} {py:.1f} 'SRAM {label}'")
    draw.append("font-size 15")
    for unit, spots in spread.items():
        if len(spots) < 50:
            continue
        label, colour = UNITS[unit]
        px, py = pixel(statistics.median(p[0] for p in spots), statistics.median(p[1] for p in spots))
        draw.append("fill white")
        draw.append(f"roundrectangle {px - 4:.1f} {py - 16:.1f} {px + 8.4 * len(label):.1f} {py + 5:.1f} 4 4")
        draw.append(f"fill '{colour}'")
        draw.append(f"text {px:.1f} {py:.1f} '{label}'")
    # mark the spare cell clusters
    draw.append("stroke black stroke-width 2 fill none")
    for spots in clusters.values():
        px, py = pixel(statistics.median(p[0] for p in spots), statistics.median(p[1] for p in spots))
        draw.append(f"line {px - 5:.1f} {py - 5:.1f} {px + 5:.1f} {py + 5:.1f}")
        draw.append(f"line {px - 5:.1f} {py + 5:.1f} {px + 5:.1f} {py - 5:.1f}")
    draw.append("stroke none")
    draw.append("fill black font-size 18")
    title = f"osm_top placement by unit, die {die[2] - die[0]:,.0f} x {die[3] - die[1]:,.0f} um"
    if clusters:
        title += f", {len(clusters)} spare cell clusters (x)"
    draw.append(f"text 8 26 '{title}'")

    # render with ImageMagick
    mvg = Path(args.png).with_suffix(".mvg")
    mvg.write_text("\n".join(draw) + "\n")
    size = f"{WIDTH}x{height + margin_top}"
    result = subprocess.run(["magick", "-size", size, f"mvg:{mvg}", "-colors", "32", args.png], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit("unit picture: rendering failed: " + result.stderr.strip())
    print(f"unit picture: {len(parts)} components, {len(macros)} macros, {len(clusters)} spare clusters, wrote {args.png}")


if __name__ == "__main__":
    main()
