#!/usr/bin/env python3
"""SRAM derates from the standard cells' delays at the sign-off corners.

The SRAM macros have a typical view only (tt 1.80 V 25 C). Their periphery is built of the same
devices as the standard cells, so the ratio of a standard cell's delay at the slow corner
(ss 1.60 V 100 C) or at the fast corner (ff 1.95 V -40 C) to its delay at tt stands in for the
macros' own. This script reads the installed kit's Liberty at the three corners, takes cells like
the macros' periphery (inverters, buffers and clock buffers as drivers, NAND, NOR, AND, OR and MUX
gates, flip-flop clock-to-output), takes each delay arc at moderate load (the middle three loads of
each typical table) with the input transition that a chain of like stages has at that corner, and
writes the ratios at equal load.

  sram_derates.py OUT.txt            write the report (constraints/sram_derates.txt is generated so)
  sram_derates.py --check SDC...     fail unless each SDC derates the SRAM cells' delays late by at
                                     least the largest slow ratio and early by at most the smallest
                                     fast ratio, their setup checks late by at least the slow ratio,
                                     and keeps their hold checks at 1.0
"""

import math
import os
import re
import statistics
import sys

CORNERS = {
    "slow": "sky130_fd_sc_hd__ss_100C_1v60.lib",
    "typical": "sky130_fd_sc_hd__tt_025C_1v80.lib",
    "fast": "sky130_fd_sc_hd__ff_n40C_1v95.lib",
}

# Drivers, gates and flip-flops like those of the macros' periphery (decoders, word-line drivers,
# sense-amplifier output latches and data-out flops)
CELLS = [
    "inv_1", "inv_2", "inv_4", "buf_1", "buf_2", "buf_4", "buf_8", "clkbuf_4", "clkinv_4",
    "nand2_1", "nand2_2", "nand3_1", "nor2_1", "nor2_2", "nor3_1", "and2_1", "and4_1", "or2_1",
    "mux2_1", "dfxtp_1", "dfxtp_2", "dfrtp_1", "dlxtp_1",
]

# Loads: the middle three of the typical table's seven load indices, about 3 to 30 times the cell's
# smallest table load. The input transition is not a table point: each stage takes its own output
# transition at that corner, as in a chain of like stages, since the periphery's internal slews
# slow down with its gates
POINTS = (2, 3, 4)

SRAM_PATTERN = "sky130_sram_"


def fail(message):
    print(f"sram_derates: FAIL, {message}")
    sys.exit(1)


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", text)]


def read_cells(path, wanted):
    """Delay tables of the wanted cells: {cell: {(pin, related, kind): (index_1, index_2, rows)}}."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    cells = {}
    for name in wanted:
        full = f"sky130_fd_sc_hd__{name}"
        start = text.find(f'cell ("{full}")')
        if start < 0:
            fail(f"{path}: no cell {full}")
        end = text.find("\n    cell (", start + 1)
        body = text[start:end if end > 0 else len(text)]
        tables = {}
        for pin_match in re.finditer(r'\n        pin \("(\w+)"\) \{', body):
            pin = pin_match.group(1)
            next_pin = body.find("\n        pin (", pin_match.end())
            pin_body = body[pin_match.end():next_pin if next_pin > 0 else len(body)]
            for timing in re.finditer(r"timing \(\) \{(.*?)\n            \}", pin_body, re.S):
                block = timing.group(1)
                related = re.search(r'related_pin : "(\w+)"', block)
                timing_type = re.search(r'timing_type : "?(\w+)"?', block)
                if not related:
                    fail(f"{path}: {full} pin {pin}: a timing group without related_pin")
                kind_of_arc = timing_type.group(1) if timing_type else "combinational"
                if kind_of_arc not in ("combinational", "rising_edge", "falling_edge",
                                       "combinational_rise", "combinational_fall"):
                    continue
                found = {}
                for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                    table = re.search(kind + r' \("del_1_7_7"\) \{\s*index_1\("([^"]*)"\);\s*'
                                      r'index_2\("([^"]*)"\);\s*values\((.*?)\);', block, re.S)
                    if table:
                        rows = [numbers(row) for row in re.findall(r'"([^"]*)"', table.group(3))]
                        found[kind] = (numbers(table.group(1)), numbers(table.group(2)), rows)
                if "rise_transition" not in found or "fall_transition" not in found:
                    continue
                for kind in ("cell_rise", "cell_fall"):
                    if kind in found:
                        tables[(pin, related.group(1), kind)] = (found[kind], found["rise_transition"],
                                                                 found["fall_transition"])
        if not tables:
            fail(f"{path}: no delay tables read for {full}")
        cells[name] = tables
    return cells


def interpolate(table, slew, load):
    """Bilinear interpolation in a delay table at a typical table's point; None outside it."""
    index_1, index_2, rows = table

    def bracket(index, value):
        for k in range(len(index) - 1):
            if index[k] <= value <= index[k + 1]:
                return k, (value - index[k]) / (index[k + 1] - index[k])
        return None

    first, second = bracket(index_1, slew), bracket(index_2, load)
    if first is None or second is None:
        return None
    (i, u), (j, v) = first, second
    return ((1 - u) * (1 - v) * rows[i][j] + u * (1 - v) * rows[i + 1][j]
            + (1 - u) * v * rows[i][j + 1] + u * v * rows[i + 1][j + 1])


def stage_delay(tables, load):
    """Delay of a stage in a chain of like stages: the input transition is the stage's own output
    transition at that load, at that corner, found by iteration."""
    delay, rise, fall = tables
    slew = rise[0][len(rise[0]) // 2]
    for _ in range(50):
        rising, falling = interpolate(rise, slew, load), interpolate(fall, slew, load)
        if rising is None or falling is None:
            return None
        slew = (rising + falling) / 2
    return interpolate(delay, slew, load)


def ratios():
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "sky130A", "libs.ref", "sky130_fd_sc_hd", "lib")
    libs = {corner: read_cells(os.path.join(kit, name), CELLS) for corner, name in CORNERS.items()}
    found = {"slow": [], "fast": []}
    per_cell = []
    for cell in CELLS:
        typical = libs["typical"][cell]
        cell_ratios = {"slow": [], "fast": []}
        for key, (delay, _, _) in sorted(typical.items()):
            loads = [delay[1][j] for j in POINTS]
            for load in loads:
                base = stage_delay(typical[key], load)
                if base is None or base <= 0:
                    fail(f"{cell} {key}: no typical delay at {load} pF")
                for corner in ("slow", "fast"):
                    other = libs[corner][cell].get(key)
                    if other is None:
                        fail(f"{cell} {key}: no table at the {corner} corner")
                    value = stage_delay(other, load)
                    if value is None:
                        fail(f"{cell} {key}: {load} pF lies outside the {corner} table")
                    cell_ratios[corner].append(value / base)
        for corner in ("slow", "fast"):
            found[corner].extend(cell_ratios[corner])
        per_cell.append((cell, len(typical), cell_ratios))
    return found, per_cell


def derate_pair(found):
    late = math.ceil(max(found["slow"]) * 100) / 100
    early = math.floor(min(found["fast"]) * 100) / 100
    return late, early


def other_macro_views():
    """Header and table ratios of the kit's other OpenRAM macro's slow and fast views against its
    typical view, to show what they carry."""
    folder = os.path.join(os.environ.get("PDK_ROOT", ""), "sky130A", "libs.ref", "sky130_sram_macros", "lib")
    kinds = "cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint"

    def read(name):
        try:
            text = open(os.path.join(folder, name)).read()
        except OSError as error:
            fail(f"can't read {name}: {error}")
        header = {}
        for key in ("nom_voltage", "nom_temperature"):
            found = re.search(key + r"\s*:\s*([^;]+);", text)
            if not found:
                fail(f"{name}: no {key}")
            header[key] = found.group(1).strip()
        tables = re.findall(r"(" + kinds + r")\s*\(\w*\)\s*\{[^}]*?values\(([^)]*)\)", text, re.S)
        if not tables:
            fail(f"{name}: no tables read")
        return header, [(kind, numbers(values)) for kind, values in tables]

    lines = []
    _, typical = read("sram_1rw1r_32_256_8_sky130_TT_1p8V_25C.lib")
    for corner in ("SS", "FF"):
        header, other = read(f"sram_1rw1r_32_256_8_sky130_{corner}_1p8V_25C.lib")
        if len(other) != len(typical):
            fail(f"{corner} view of sram_1rw1r_32_256_8 has {len(other)} tables, typical {len(typical)}")
        found = {}
        for (kind, base), (other_kind, values) in zip(typical, other):
            if kind != other_kind or len(base) != len(values):
                fail(f"{corner} view of sram_1rw1r_32_256_8: tables out of step")
            for x, y in zip(base, values):
                if x != 0:
                    found.setdefault(kind, set()).add(round(y / x, 2))
        parts = ", ".join(f"{kind} {'/'.join(f'{r:.2f}' for r in sorted(ratios))}" for kind, ratios in found.items())
        lines.append(f"sram_1rw1r_32_256_8 {corner} view at {header['nom_voltage']} V {header['nom_temperature']} C,"
                     f" ratios to its TT view: {parts}")
    return lines


def write_report(path):
    found, per_cell = ratios()
    late, early = derate_pair(found)
    lines = [
        "# Generated by scripts/sram_derates.py from the installed kit's sky130_fd_sc_hd Liberty;",
        "# do not edit. Delay ratios of standard cells at equal moderate load (middle three loads",
        "# of each typical table), each with the input transition of a chain of like stages at",
        "# that corner; slow = ss 1.60 V 100 C over tt 1.80 V 25 C,",
        "# fast = ff 1.95 V -40 C over tt 1.80 V 25 C.",
        "",
        f"{'cell':<10} {'arcs':>4} {'slow min':>9} {'median':>7} {'max':>6} {'fast min':>9} {'median':>7} {'max':>6}",
    ]
    for cell, arcs, cell_ratios in per_cell:
        slow, fast = cell_ratios["slow"], cell_ratios["fast"]
        lines.append(f"{cell:<10} {arcs:>4} {min(slow):>9.3f} {statistics.median(slow):>7.3f} {max(slow):>6.3f}"
                     f" {min(fast):>9.3f} {statistics.median(fast):>7.3f} {max(fast):>6.3f}")
    slow, fast = found["slow"], found["fast"]
    lines += [
        "",
        f"all {len(slow)} points: slow {min(slow):.3f} to {max(slow):.3f} (median {statistics.median(slow):.3f}),"
        f" fast {min(fast):.3f} to {max(fast):.3f} (median {statistics.median(fast):.3f})",
        f"late derate (largest slow ratio, rounded up): {late:.2f}",
        f"early derate (smallest fast ratio, rounded down): {early:.2f}",
        "",
        "# The kit's other OpenRAM macro has slow and fast views, read here and not used:",
    ] + other_macro_views() + [""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines[-8:-1]))


def check_sdc(paths):
    found, _ = ratios()
    late, early = derate_pair(found)
    status = 0
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"can't read {path}: {error}")
        seen = {}
        for line in text.splitlines():
            line = line.split("#", 1)[0].strip()
            if not line.startswith("set_timing_derate") or SRAM_PATTERN not in line:
                continue
            words = line.split()
            side = "late" if "-late" in words else "early" if "-early" in words else None
            kinds = [kind for kind in ("-cell_delay", "-cell_check") if kind in words]
            values = [word for word in words if re.fullmatch(r"\d+\.?\d*", word)]
            if side is None or not kinds or len(values) != 1:
                fail(f"{path}: can't read the SRAM derate line '{line}'")
            for kind in kinds:
                seen[(side, kind)] = float(values[0])
        for side in ("late", "early"):
            for kind in ("-cell_delay", "-cell_check"):
                value = seen.get((side, kind))
                bound = late if side == "late" else early
                if side == "early" and kind == "-cell_check":
                    bound = 1.0
                if value is None:
                    print(f"sram_derates: {path}: no {side} {kind} derate on the SRAM cells")
                    status = 1
                elif side == "early" and kind == "-cell_check" and value != bound:
                    print(f"sram_derates: {path}: early -cell_check {value} is not 1.0, which keeps the"
                          " view's negative hold times")
                    status = 1
                elif (side == "late" and value < bound) or (side == "early" and value > bound):
                    print(f"sram_derates: {path}: {side} {kind} {value} is not beyond the kit's ratio {bound}")
                    status = 1
                else:
                    print(f"sram_derates: {path}: {side} {kind} {value} against the kit's ratio {bound}: ok")
    if status:
        fail("an SDC does not carry the derates")
    print("sram_derates: PASS")


def main():
    if len(sys.argv) >= 3 and sys.argv[1] == "--check":
        check_sdc(sys.argv[2:])
    elif len(sys.argv) == 2:
        write_report(sys.argv[1])
    else:
        fail("usage: sram_derates.py OUT.txt | --check SDC...")


if __name__ == "__main__":
    main()
