#!/usr/bin/env python3
"""Floorplan and scan check of a placed osm_top."""
import argparse
import collections
import glob
import math
import os
import re
import sys

POOL = "sky130_sram_2kbyte_1rw1r_32x512_8"
LINK = "sky130_sram_1kbyte_1rw1r_8x1024_8"
CHAIN_CLOCKS = ["core_clk"] * 6 + ["lclk", "hclk"]
SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
SUPPLY_LAYERS = {"met1", "met4", "met5"}
PHYSICAL = re.compile(r"sky130_fd_sc_hd__(tapvpwrvgnd|fill|decap|diode)")
TRACE_THROUGH = re.compile(r"sky130_fd_sc_hd__(buf|inv|clkbuf|clkinv|dlygate|clkdlybuf)")
INVERTER = re.compile(r"sky130_fd_sc_hd__(bufinv|(clk)?inv)")
SPARE_DOMAINS = {"core": ("core_clk", "core_rst_n"), "line": ("lclk", "lrst_n"), "fabric": ("hclk", "hresetn")}
SPARE = re.compile(r"spare_[a-z]+_([a-z]+)_\d+_")

failures = []


def check(ok, text):
    print(("pass  " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)


def read_lef(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"\n\s*MACRO\s+(\S+)(.*?)\n\s*END\s+\1\b", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1\s", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)
                pins[pin] = (direction.group(1) if direction else "INOUT",
                             tuple(map(float, rect.groups())) if rect else None)
            cells[name] = (float(size.group(1)), float(size.group(2)), pins)
    return cells


def read_settings(path, names):
    # Tcl settings as plain `set NAME VALUE` lines
    if not os.path.isfile(path):
        check(False, f"settings {path} are missing")
        return None
    found = dict(re.findall(r"^\s*set\s+(\w+)\s+([-\d.]+)\s*$", open(path).read(), re.M))
    missing = [name for name in names if name not in found]
    for name in missing:
        check(False, f"{path} sets no {name}")
    return None if missing else {name: float(found[name]) for name in names}


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    design = {"units": units, "die": die, "components": {}, "pins": {}, "nets": {}, "blockages": [],
              "rows": [], "special_layers": set(), "wire_layers": set()}

    def section(name):
        found = re.search(rf"\n{name}\s+\d+\s*;(.*?)\nEND\s+{name}", text, re.S)
        return found.group(1) if found else ""

    for row in re.findall(r"\nROW\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\S+)", text):
        design["rows"].append((float(row[0]) / units, float(row[1]) / units, int(row[2]) * float(row[3]) / units))
    for statement in section("COMPONENTS").split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)",
                          statement, re.S)
        if found:
            name, master, status, x, y, orient = found.groups()
            design["components"][unescape(name)] = (master, status, float(x) / units, float(y) / units, orient)
    for statement in section("PINS").split(";\n"):
        found = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not found or re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
        design["pins"][unescape(found.group(1))] = (
            layer.group(1) if layer else None,
            float(place.group(2)) / units if place else None,
            float(place.group(3)) / units if place else None,
            direction.group(1) if direction else "INPUT")
    for statement in section("NETS").split(";"):
        found = re.search(r"-\s+(\S+)", statement)
        if not found:
            continue
        members = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)]
        design["nets"][unescape(found.group(1))] = members
        design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))
    design["special_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(met\d)", section("SPECIALNETS")))
    for statement in section("BLOCKAGES").split(";"):
        if "PLACEMENT" in statement:
            rect = re.search(r"RECT\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", statement)
            if rect:
                design["blockages"].append(("SOFT" in statement, [float(v) / units for v in rect.groups()]))
    return design


def box_of(cells, component):
    master, _, x, y, orient = component
    width, height, _ = cells[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_y(cells, component, pin):
    master, _, x, y, orient = component
    width, height, pins = cells[master]
    rect = pins[pin][1]
    center = (rect[1] + rect[3]) / 2
    if orient in ("S", "FS"):
        center = height - center
    return y + center


def frozen_order(rtl_top, def_pins):
    text = open(rtl_top).read()
    header = text[text.index("("):text.index(");")]
    names = re.findall(r"(?:input|output)\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", header)

    def bits(name):
        found = [pin for pin in def_pins if re.fullmatch(rf"{name}(\[\d+\])?", pin)]
        return sorted(found, key=lambda pin: int(re.search(r"\[(\d+)\]", pin).group(1)) if "[" in pin else 0)

    order = []
    for name in names:
        if name in ("tx_fclk", "tx_ctl"):
            continue
        if name == "tx_data":
            for lane in range(4):
                order += [f"tx_data[{8 * lane + bit}]" for bit in range(4)]
                order.append(f"tx_fclk[{lane}]")
                order += [f"tx_data[{8 * lane + bit}]" for bit in range(4, 8)]
                order.append(f"tx_ctl[{lane}]")
        else:
            order += bits(name)
    return order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--config", default="flow/config/osm_top.tcl", help="the configuration's layout settings")
    parser.add_argument("--views", help="macro views, by default in the views folder beside the DEF")
    parser.add_argument("--rtl-top", default="rtl/osm_top.sv")
    parser.add_argument("--flow", default="flow")
    args = parser.parse_args()
    views = args.views or os.path.join(os.path.dirname(args.def_file), "views")

    print(f"check_floorplan: reading {args.def_file} against {args.config}")
    settings = read_settings(args.config, ["core_sites", "core_rows", "logic_band"])
    margins = read_settings(os.path.join(args.flow, "floorplan.tcl"), ["core_left", "core_bottom"])
    kit = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_fd_sc_hd", "lef")
    cells = read_lef([os.path.join(kit, "sky130_fd_sc_hd.lef")] + sorted(glob.glob(os.path.join(views, "*.lef"))))
    missing = [master for master in (POOL, LINK) if master not in cells]
    if missing:
        check(False, f"no view of {', '.join(missing)} in {views}")
    if settings is None or margins is None or missing:
        print(f"check_floorplan: {len(failures)} failed")
        return 1
    design = read_def(args.def_file)
    components = design["components"]
    die = design["die"]

    # outline
    width, height = die[2] - die[0], die[3] - die[1]
    check(abs(width / height - 2.0) < 0.01, f"outline {width:.1f} x {height:.1f} um is 2:1 with the long side south")
    rows_x = [x for x, _, _ in design["rows"]]
    rows_y = [y for _, y, _ in design["rows"]]
    check(bool(rows_y), f"{len(rows_y)} rows")
    narrow = [row for row in design["rows"] if row[2] < 14.0]
    check(not narrow, f"{len(narrow)} row pieces under 14 um, which would get no tap")
    core = (min(rows_x or [0]), min(rows_y or [0]), max([x + length for x, _, length in design["rows"]] or [0]),
            max(rows_y or [0]) + 2.72)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # core and die of the configuration: its sites and rows, inside the flow's margins
    config = os.path.basename(args.config)
    sites = int(settings["core_sites"])
    rows = int(settings["core_rows"])
    core_left, core_bottom = margins["core_left"], margins["core_bottom"]
    core_width, core_height = sites * 0.46, rows * 2.72
    heights = len(set(rows_y))
    wanted = (core_left, core_bottom, core_left + core_width, core_bottom + core_height)
    check(heights == rows and all(abs(a - b) < 0.001 for a, b in zip(core, wanted)),
          f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um in {heights} rows at ({core[0]:.2f}, "
          f"{core[1]:.2f}), {config} sets {sites} sites by {rows} rows, {core_width:.2f} x {core_height:.2f} um "
          f"at ({core_left:.2f}, {core_bottom:.2f})")
    die_width, die_height = core_width + 2 * core_left, core_height + 2 * core_bottom
    check(all(abs(a - b) < 0.001 for a, b in zip(die, (0.0, 0.0, die_width, die_height))),
          f"die {width:.2f} x {height:.2f} um, the configured core with its margins {die_width:.2f} x {die_height:.2f} um")

    # utilization: cells without taps, fill and decap, plus macros, over the core
    macros = {name: c for name, c in components.items() if c[0] in (POOL, LINK)}
    standard = {name: c for name, c in components.items() if c[0] not in (POOL, LINK)}
    cell_area = sum(cells[c[0]][0] * cells[c[0]][1] for c in standard.values() if not PHYSICAL.match(c[0]))
    macro_area = sum(cells[c[0]][0] * cells[c[0]][1] for c in macros.values())
    utilization = (cell_area + macro_area) / core_area if core_area else 0
    check(0.42 <= utilization <= 0.48, f"utilization {100 * utilization:.1f}% (cells {cell_area / 1e6:.3f} mm2, "
          f"macros {macro_area / 1e6:.3f} mm2, core {core_area / 1e6:.3f} mm2), target 45 +- 3")

    # macros: count, mirrored so port 1 faces south, rows, gaps, top edges
    pool = sorted(n for n, c in macros.items() if c[0] == POOL and n.startswith("u_pool"))
    descriptors = [n for n, c in macros.items() if c[0] == POOL and not n.startswith("u_pool")]
    links = [n for n, c in macros.items() if c[0] == LINK]
    check(len(pool) == 6 and len(descriptors) == 1 and len(links) == 2,
          f"macros: {len(pool)} pool, {len(descriptors)} descriptor, {len(links)} link")
    boxes = {name: box_of(cells, c) for name, c in macros.items()}
    for name, component in sorted(macros.items()):
        box = boxes[name]
        read_edge = pin_y(cells, component, "dout1[0]")
        write_edge = pin_y(cells, component, "din0[0]")
        check(component[1] in ("FIXED", "FIRM") and read_edge < write_edge and abs(read_edge - box[1]) < 1.0,
              f"{name}: {component[4]} {component[1]}, read port on the south edge (y {read_edge:.1f})")
        top = box[3] % 6.9
        check(abs(top - 0.8) < 0.05, f"{name}: top edge {box[3]:.2f} is {top:.2f} above a 6.9 um line")
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            dx = max(b[0] - a[2], a[0] - b[2])
            dy = max(b[1] - a[3], a[1] - b[3])
            check(max(dx, dy) >= 55.0, f"{first} and {second} are {max(dx, dy):.1f} um apart")
    if boxes:
        bottom = min(box[1] for box in boxes.values())
        top = max(box[3] for box in boxes.values())
        # The macros' top edges snap to the 6.9 um SRAM grid, so the band may end a few um short of its setting
        band = settings["logic_band"]
        check(bottom - core[1] >= band - 10.0,
              f"logic band {bottom - core[1]:.1f} um deep, {config} sets {band:.1f}, at least {band - 10.0:.1f}")
        check(core[3] - top >= 90.0, f"north corridor {core[3] - top:.1f} um")
        if len(pool) == 6:
            centroid = sum((boxes[n][0] + boxes[n][2]) / 2 for n in pool) / 6
            middle = (die[0] + die[2]) / 2
            check(abs(centroid - middle) < 200.0, f"pool centroid {centroid:.0f} um, die middle {middle:.0f} um")
        if len(links) == 2:
            low, high = sorted(links, key=lambda n: boxes[n][1])
            overlap = min(boxes[low][2], boxes[high][2]) - max(boxes[low][0], boxes[high][0])
            check(overlap > 0, f"link halves stacked ({low} under {high})")

    # keep-outs: hard halos kept clear, soft blockage above the logic band, logic below it
    soft = [rect for is_soft, rect in design["blockages"] if is_soft]
    check(bool(soft) and boxes and min(r[1] for r in soft) <= min(b[1] for b in boxes.values()),
          f"{len(soft)} soft blockages over the macro rows and channels")
    inside_halo = 0
    above_band = 0
    band_top = min((b[1] for b in boxes.values()), default=core[3]) - 10.0
    for name, component in standard.items():
        if component[0] not in cells or PHYSICAL.match(component[0]):
            continue
        box = box_of(cells, component)
        for macro_box in boxes.values():
            if box[0] < macro_box[2] + 9.99 and macro_box[0] - 9.99 < box[2] and \
               box[1] < macro_box[3] + 9.99 and macro_box[1] - 9.99 < box[3]:
                inside_halo += 1
                break
        if box[1] > band_top and not TRACE_THROUGH.match(component[0]):
            above_band += 1
    logic = sum(1 for c in standard.values() if not PHYSICAL.match(c[0]))
    check(inside_halo == 0, f"{inside_halo} cells inside the 10 um macro halos")
    check(logic > 0 and above_band <= 0.005 * logic, f"{above_band} logic cells above the logic band of {logic}")

    # pins: all on the south edge, on met2, in the frozen order
    pins = design["pins"]
    south = [name for name, (layer, x, y, _) in pins.items() if y is not None and y <= die[1] + 1.0]
    check(len(south) == len(pins) and len(pins) > 0, f"{len(south)} of {len(pins)} pins on the south edge")
    layers = collections.Counter(layer for layer, *_ in pins.values())
    check(set(layers) <= {"met2", "met3"}, f"pin layers {dict(layers)}")
    expected = frozen_order(args.rtl_top, pins)
    placed = sorted((name for name in pins if pins[name][1] is not None), key=lambda name: pins[name][1])
    mismatch = next((i for i, (a, b) in enumerate(zip(expected, placed)) if a != b), None)
    check(len(expected) == len(placed) and mismatch is None,
          f"pin order west to east matches the frozen order ({len(expected)} ports"
          + ("" if mismatch is None else f", first difference at {expected[mismatch]} / {placed[mismatch]}") + ")")

    # routing layers: signals on met1 to met4, supplies on met1, met4 and met5 only
    settings = " ".join(open(path).read() for path in glob.glob(os.path.join(args.flow, "*.tcl")))
    # (the ECO routes its few nets on met1 to met3 first, which lies inside the same range)
    signal_setting = re.findall(r"set_routing_layers\s+-signal\s+(\S+)", settings)
    ranges = [re.fullmatch(r"met(\d)-met(\d)", setting) for setting in signal_setting]
    check("met1-met4" in signal_setting and all(r and int(r.group(1)) >= 1 and int(r.group(2)) <= 4 for r in ranges),
          f"flow routes signals on {sorted(set(signal_setting))} in {len(signal_setting)} stages, within met1-met4")
    clock_setting = re.findall(r"set_routing_layers\s+.*-clock\s+(met\d)-(met\d)", settings)
    check(all(high in SIGNAL_LAYERS for _, high in clock_setting), f"flow routes clocks on {clock_setting}")
    pin_layers = set(re.findall(r"place_pins?\s[^\n]*-layer\s+(\S+)", settings))
    check(pin_layers <= {"met2", "met3"}, f"flow puts pins on {sorted(pin_layers)}")
    check(SUPPLY_LAYERS <= design["special_layers"], f"supply wires on {sorted(design['special_layers'])}, "
          f"with rails and straps on {sorted(SUPPLY_LAYERS)}")
    check(design["wire_layers"] <= SIGNAL_LAYERS, f"signal wires on {sorted(design['wire_layers']) or 'none yet'}")

    # scan chains: from scan_in[k] through SCD and Q to scan_out[k], one clock each
    drivers = {}
    loads = collections.defaultdict(list)
    for net, members in design["nets"].items():
        for inst, pin in members:
            if inst == "PIN":
                if pins.get(pin, (None,) * 4)[3] == "INPUT":
                    drivers[net] = (inst, pin)
                continue
            master = components.get(inst, (None,))[0]
            direction = cells.get(master, (0, 0, {}))[2].get(pin, ("INOUT",))[0]
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    pin_net = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                pin_net[("PIN", pin)] = net

    def clock_of(inst):
        for _ in range(16):
            net = pin_net.get((inst, "CLK")) or pin_net.get((inst, "A"))
            if net is None:
                return None
            port = next((pin for i, pin in design["nets"][net] if i == "PIN"), None)
            if port:
                return port
            if net not in drivers or drivers[net][0] == "PIN":
                return None
            inst = drivers[net][0]
        return None

    # what a net reaches through buffers, inverters and the scan_en gates of the scan outputs: scan
    # data pins and output ports
    def reach(net):
        found = []
        queue = [net]
        visited = set()
        while queue:
            current = queue.pop()
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in design["nets"].get(current, []):
                if inst == "PIN":
                    if pins.get(pin, (None,) * 4)[3] == "OUTPUT":
                        found.append(("port", pin))
                    continue
                master = components.get(inst, ("",))[0]
                if pin == "SCD":
                    found.append(("flop", inst))
                elif pin == "A" and (TRACE_THROUGH.match(master) or
                                     (master.startswith("sky130_fd_sc_hd__and2") and
                                      inst.startswith("scan_out_gate_"))):
                    output = pin_net.get((inst, "X")) or pin_net.get((inst, "Y"))
                    if output:
                        queue.append(output)
        return found

    scan_flops = {n for n, c in components.items() if re.match(r"sky130_fd_sc_hd__s(e)?df", c[0])}
    chained = set()
    chain_of = {}
    for chain, clock in enumerate(CHAIN_CLOCKS):
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        order = []
        ends_at_port = False
        while net is not None and len(order) <= len(scan_flops):
            found = reach(net)
            flops = [name for kind, name in found if kind == "flop"]
            if f"scan_out[{chain}]" in [name for kind, name in found if kind == "port"]:
                ends_at_port = True
            if len(flops) != 1 or flops[0] in chained or flops[0] in order:
                break
            order.append(flops[0])
            net = pin_net.get((flops[0], "Q"))
        clocks = collections.Counter(clock_of(flop) for flop in order)
        last = order[-1] if order else ""
        first_stage = bool(re.search(r"(^|\.)meta(\[\d+\])?(\$|$)", last))
        check(bool(order) and ends_at_port and set(clocks) == {clock} and not first_stage,
              f"chain {chain}: {len(order)} flops on {dict(clocks)}, expected {clock}, "
              f"{'reaches' if ends_at_port else 'does not reach'} scan_out[{chain}], ends at {last}")
        chained.update(order)
        chain_of.update((flop, chain) for flop in order)
    check(bool(scan_flops) and chained == scan_flops, f"{len(chained)} of {len(scan_flops)} scan flops in the chains")
    plain = sorted(n for n, c in components.items() if re.match(r"sky130_fd_sc_hd__e?df", c[0]))
    check(not plain, f"{len(plain)} flops without scan" + (f" ({', '.join(plain[:5])})" if plain else ""))

    # what drives a net through buffers and inverters, with the count of inversions
    def source_of(net):
        inversions = 0
        for _ in range(32):
            if net not in drivers:
                return None, inversions
            inst, pin = drivers[net]
            master = components.get(inst, ("",))[0]
            if inst == "PIN" or not TRACE_THROUGH.match(master):
                return (inst, pin), inversions
            inversions += bool(INVERTER.match(master))
            net = pin_net.get((inst, "A"))
        return None, inversions

    # a reset from the domain's synchronizer: the test bypass mux with test_mode on its select and
    # the domain's reset port on its bypass input
    def synchronized_reset(flop, reset_port):
        source, inversions = source_of(pin_net.get((flop, "RESET_B")))
        if source is None or source[0] == "PIN" or inversions % 2:
            return False
        mux = source[0]
        if not components[mux][0].startswith("sky130_fd_sc_hd__mux2_"):
            return False
        return all(source_of(pin_net.get((mux, pin))) == (("PIN", port), 0)
                   for pin, port in (("S", "test_mode"), ("A1", reset_port)))

    # spare flops: scan flops in a chain of their domain's clock, reset from its synchronizer
    spares = sorted(n for n in scan_flops if SPARE.match(n))
    domains = collections.Counter()
    outside = []
    unreset = []
    for name in spares:
        clock, reset_port = SPARE_DOMAINS.get(SPARE.match(name).group(1), (None, None))
        if name not in chain_of or CHAIN_CLOCKS[chain_of[name]] != clock:
            outside.append(name)
        else:
            domains[clock] += 1
        if reset_port is None or not synchronized_reset(name, reset_port):
            unreset.append(name)
    check(bool(spares) and not outside, f"{len(spares) - len(outside)} of {len(spares)} spare scan flops in a chain "
          f"of their domain's clock {dict(domains)}" + (f", outside: {', '.join(outside[:5])}" if outside else ""))
    check(bool(spares) and not unreset, f"{len(spares) - len(unreset)} of {len(spares)} spare scan flops reset from "
          f"their domain's synchronizer" + (f", not: {', '.join(unreset[:5])}" if unreset else ""))

    print(f"check_floorplan: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
