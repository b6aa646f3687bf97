#!/usr/bin/env python3
"""Hand-off views held to one another."""
import argparse
import os
import re
import sys

SIGNAL_LAYER = "met2"
SUPPLY_LAYER = "met5"
CLOSED_LAYERS = ["met1", "met2", "met3", "met4"]
PIN_REACH = 0.5

failures = []


def check(ok, text):
    print(("pass  " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)
    return ok


class Unparsed(Exception):
    pass


def read_text(path, kind):
    if not os.path.isfile(path):
        check(False, f"{kind} {path} is missing")
        return None
    with open(path) as source:
        return source.read()


def port_matches(port, pattern):
    # SDC wildcards: * and ? only, so that brackets stand for themselves
    expression = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return re.fullmatch(expression, port) is not None


def bit_name(name, index):
    return f"{name}[{index}]"


def split_bit(name):
    found = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def ranges_of(bits):
    # bus name -> (highest, lowest) of the bit names given
    ranges = {}
    for name in bits:
        bus, index = split_bit(name)
        if index is not None:
            high, low = ranges.get(bus, (index, index))
            ranges[bus] = (max(high, index), min(low, index))
    return ranges


# Netlist

NET_NAME = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")


def read_netlist(path, top):
    text = read_text(path, "netlist")
    if text is None:
        return None
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;", text, re.S)
    if module is None:
        check(False, f"netlist {path}: no module header")
        return None
    name = module.group(1)
    check(name == top, f"netlist {path}: module {name}" + ("" if name == top else f", not {top}"))
    header = [name.strip() for name in module.group(2).split(",") if name.strip()]
    end = text.find("endmodule", module.end())
    if end < 0:
        check(False, f"netlist {path}: no endmodule")
        return None

    # Read every statement of the body. An escaped name ends at white space and may hold a semicolon.
    ports = {}
    ranges = {}
    used = set()
    unparsed = []
    statement = re.compile(r"(?:\\\S*\s|[^;\\])+;")
    body = text[module.end():end]
    for found in statement.finditer(body):
        item = " ".join(found.group(0)[:-1].split())
        declared = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)", item)
        if declared:
            direction, high, low, name = declared.groups()
            if high is None:
                ports[name] = direction
            else:
                ranges[name] = (int(high), int(low))
                step = 1 if int(high) >= int(low) else -1
                for index in range(int(low), int(high) + step, step):
                    ports[bit_name(name, index)] = direction
            continue
        if re.fullmatch(r"wire\s+(\[\d+:\d+\]\s+)?\S+", item):
            continue
        if re.fullmatch(r"assign\s+.+=.+", item):
            used.update(NET_NAME.findall(item[len("assign"):]))
            continue
        if re.fullmatch(r"[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(.*\)", item, re.S):
            for connection in re.findall(r"\.\w+\(([^()]*)\)", item):
                used.update(NET_NAME.findall(connection))
            continue
        unparsed.append(item[:80])
    leftover = statement.sub("", body).strip()
    if leftover:
        unparsed.append(leftover[:80])
    check(not unparsed, f"netlist {path}: every statement read"
          + (f", not {len(unparsed)} such as '{unparsed[0]}'" if unparsed else ""))
    declared_names = set(ranges) | {name for name in ports if split_bit(name)[1] is None}
    check(set(header) == declared_names, f"netlist {path}: the header lists exactly the declared ports")
    unloaded = set()
    for name, direction in ports.items():
        if direction == "input" and name not in used and split_bit(name)[0] not in used:
            unloaded.add(name)
    if unloaded:
        print(f"note  netlist {path}: {len(unloaded)} inputs drive nothing: {' '.join(sorted(unloaded))}")
    return {"ports": ports, "ranges": ranges, "unloaded": unloaded}


# LEF

def read_lef(path, top):
    text = read_text(path, "LEF")
    if text is None:
        return None
    macro = None
    pins = {}
    obstructions = {}
    unparsed = []
    state = []
    pin = None
    layer = None
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        where = state[-1] if state else "library"
        try:
            if where == "library":
                if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and words[-1] == ";":
                    pass
                elif line == "UNITS":
                    state.append("units")
                elif words[0] == "MACRO" and len(words) == 2:
                    macro = {"name": words[1], "size": None}
                    state.append("macro")
                elif line == "END LIBRARY":
                    pass
                else:
                    raise Unparsed
            elif where == "units":
                if line == "END UNITS":
                    state.pop()
                elif not re.fullmatch(r"DATABASE MICRONS \d+ ;", line):
                    raise Unparsed
            elif where == "macro":
                if words[0] in ("FOREIGN", "CLASS", "SYMMETRY", "ORIGIN", "SITE") and words[-1] == ";":
                    pass
                elif re.fullmatch(r"SIZE \S+ BY \S+ ;", line):
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) == 2:
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                    state.append("pin")
                elif line == "OBS":
                    state.append("obs")
                elif words == ["END", macro["name"]]:
                    state.pop()
                else:
                    raise Unparsed
            elif where == "pin":
                if re.fullmatch(r"DIRECTION (INPUT|OUTPUT|INOUT|OUTPUT TRISTATE) ;", line):
                    pin["direction"] = words[1]
                elif re.fullmatch(r"USE (SIGNAL|POWER|GROUND|CLOCK|ANALOG) ;", line):
                    pin["use"] = words[1]
                elif words[0].startswith("ANTENNA") and words[-1] == ";" or re.fullmatch(r"SHAPE \w+ ;", line):
                    pass
                elif line == "PORT":
                    state.append("port")
                elif words == ["END", pin["name"]]:
                    pins[pin["name"]] = pin
                    state.pop()
                else:
                    raise Unparsed
            elif where in ("port", "obs"):
                if re.fullmatch(r"LAYER \S+ ;", line):
                    layer = words[1]
                elif words[0] == "RECT" and len(words) == 6 and words[5] == ";":
                    if layer is None:
                        raise Unparsed
                    box = tuple(float(value) for value in words[1:5])
                    if where == "port":
                        pin["shapes"].append((layer, box))
                    else:
                        obstructions.setdefault(layer, []).append(box)
                elif line == "END":
                    layer = None
                    state.pop()
                else:
                    raise Unparsed
        except (Unparsed, IndexError, ValueError):
            unparsed.append(f"{number}: {line[:60]}")
    check(not unparsed, f"LEF {path}: every line read" + (f", not {len(unparsed)} such as '{unparsed[0]}'" if unparsed else ""))
    check(not state, f"LEF {path}: every section ended")
    if macro is None or macro["size"] is None:
        check(False, f"LEF {path}: no macro with a size")
        return None
    name = macro["name"]
    check(name == top, f"LEF {path}: macro {name}" + ("" if name == top else f", not {top}"))
    return {"size": macro["size"], "pins": pins, "obstructions": obstructions}


def uncovered_cells(outline, boxes):
    # pieces of the outline that no box covers, on the grid of all box edges
    width, height = outline
    xs = sorted({0.0, width} | {value for box in boxes for value in (box[0], box[2]) if 0 < value < width})
    ys = sorted({0.0, height} | {value for box in boxes for value in (box[1], box[3]) if 0 < value < height})
    open_cells = []
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x = (left + right) / 2
            y = (bottom + top) / 2
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes):
                open_cells.append((left, bottom, right, top))
    return open_cells


def check_abstract(lef, pin_order):
    width, height = lef["size"]
    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}

    # Signal pins on met2 at the south edge, supply pins on met5
    misplaced = [name for name, pin in signals.items()
                 if not pin["shapes"] or any(layer != SIGNAL_LAYER or box[1] != 0.0 or box[0] < 0 or box[2] > width
                                             for layer, box in pin["shapes"])]
    check(signals and not misplaced, f"LEF: {len(signals)} signal pins on {SIGNAL_LAYER} at the south edge"
          + (f", not {len(misplaced)} such as {misplaced[0]}" if misplaced else ""))
    wrong_supply = [name for name, pin in supplies.items()
                    if not pin["shapes"] or any(layer != SUPPLY_LAYER for layer, box in pin["shapes"])]
    check(supplies and not wrong_supply, f"LEF: supply pins {sorted(supplies)} on {SUPPLY_LAYER} alone"
          + (f", not {wrong_supply}" if wrong_supply else ""))

    # Pins west to east in the frozen order
    if pin_order is not None:
        order = [line.strip() for line in pin_order.splitlines() if line.strip()]
        placed = sorted(signals, key=lambda name: min([box[0] for layer, box in signals[name]["shapes"]] or [0.0]))
        differ = [index for index, (left, right) in enumerate(zip(placed, order)) if left != right]
        if len(placed) != len(order):
            differ.append(min(len(placed), len(order)))
        check(not differ, f"LEF: signal pins west to east in the frozen order of {len(order)} pins"
              + (f", first difference at position {differ[0]}" if differ else ""))
    else:
        print("note  LEF: no pin order given, the order is not checked")

    # met1 to met4 closed over the whole block, but for a clearance at each signal pin
    pin_boxes = [box for pin in signals.values() for layer, box in pin["shapes"]]
    for layer in CLOSED_LAYERS:
        open_cells = uncovered_cells((width, height), lef["obstructions"].get(layer, []))
        stray = [cell for cell in open_cells
                 if not any(cell[0] >= box[0] - PIN_REACH and cell[2] <= box[2] + PIN_REACH and cell[3] <= box[3] + PIN_REACH
                            for box in pin_boxes)]
        area = sum((cell[2] - cell[0]) * (cell[3] - cell[1]) for cell in stray)
        near = len(open_cells) - len(stray)
        check(not stray, f"LEF: {layer} closed over the block"
              + (f" but within {PIN_REACH} um of the pins" if near else "")
              + (f", not {area:.1f} um2 of it, such as {stray[0]}" if stray else ""))
    check(SUPPLY_LAYER not in lef["obstructions"], f"LEF: {SUPPLY_LAYER} open for the chip's routing")
    return signals, supplies


# DEF: the outline, and every met5 shape of the supply nets under a supply pin of the abstract

def check_def(path, lef, supplies):
    if not os.path.isfile(path):
        check(False, f"DEF {path} is missing")
        return
    units = None
    die = None
    section = None
    net = None
    stripes = []
    signal_met5 = 0
    unparsed = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if section is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
                if found:
                    units = int(found.group(1))
                found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
                if found:
                    die = [int(value) for value in found.groups()]
                if re.match(r"(SPECIALNETS|NETS) \d+ ;", line):
                    section = line.split()[0]
                continue
            if line.startswith("END " + section):
                section = None
                continue
            found = re.match(r"\s*- (\S+)", line)
            if found:
                net = found.group(1)
            if section == "NETS":
                if " met5 " in line or "M4M5" in line:
                    signal_met5 += 1
                continue
            if " met5 " not in line:
                continue
            found = re.search(r"(?:NEW|ROUTED) met5 (\d+) \+ SHAPE \w+ \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", line)
            if found is None:
                if not re.search(r"(?:NEW|ROUTED) met5 \d+ \+ SHAPE \w+ \( \d+ \d+ \) \S*via", line):
                    unparsed.append(f"{number}: {line.strip()[:60]}")
                continue
            half, x1, y1, x2, y2 = found.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            half = int(half) // 2
            x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
            if y1 == y2:
                stripes.append((net, (min(x1, x2), y1 - half, max(x1, x2), y1 + half)))
            else:
                stripes.append((net, (x1 - half, min(y1, y2), x1 + half, max(y1, y2))))
    check(units is not None and die is not None, f"DEF {path}: units and outline read")
    check(not unparsed, f"DEF {path}: every met5 shape read"
          + (f", not {len(unparsed)} such as '{unparsed[0]}'" if unparsed else ""))
    if units is None or die is None:
        return
    outline = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    check(die[:2] == [0, 0] and all(abs(a - b) < 0.001 for a, b in zip(outline, lef["size"])),
          f"DEF and LEF: outline {outline[0]:.2f} by {outline[1]:.2f} um")
    check(signal_met5 == 0, f"DEF: no signal wire on {SUPPLY_LAYER}" + (f", not {signal_met5}" if signal_met5 else ""))
    bare = []
    for net, box in stripes:
        box = tuple(value / units for value in box)
        pins = supplies.get(net, {"shapes": []})["shapes"]
        if not any(pin_box[0] <= box[0] + 0.001 and pin_box[1] <= box[1] + 0.001 and pin_box[2] >= box[2] - 0.001
                   and pin_box[3] >= box[3] - 0.001 for layer, pin_box in pins if layer == SUPPLY_LAYER):
            bare.append(f"{net} {box}")
    check(stripes and not bare, f"DEF: all {len(stripes)} {SUPPLY_LAYER} stripes lie under the abstract's supply pins"
          + (f", not {len(bare)} such as {bare[0]}" if bare else ""))


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(text):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        found = LIBERTY_TOKEN.match(text, position)
        if found is None:
            raise Unparsed(f"line {line}: '{text[position:position + 20]}'")
        token = found.group(0)
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            tokens.append((token, line))
        line += token.count("\n")
        position = found.end()
    return tokens


def parse_liberty(text):
    # groups as {"type", "args", "attributes": {name: value}, "groups": [...]}
    tokens = liberty_tokens(text)
    position = 0

    def expect(value):
        nonlocal position
        if position >= len(tokens) or tokens[position][0] != value:
            where = tokens[position][1] if position < len(tokens) else "end"
            got = tokens[position][0] if position < len(tokens) else "end of file"
            raise Unparsed(f"line {where}: expected '{value}', found '{got}'")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        values = []
        while position < len(tokens) and tokens[position][0] != ")":
            token = tokens[position][0]
            if token != ",":
                values.append(token.strip('"'))
            position += 1
        expect(")")
        return values

    def group(kind, args):
        nonlocal position
        node = {"type": kind, "args": args, "attributes": {}, "groups": []}
        expect("{")
        while position < len(tokens) and tokens[position][0] != "}":
            name, line = tokens[position]
            if not re.fullmatch(r"[A-Za-z_]\w*", name):
                raise Unparsed(f"line {line}: '{name}' starts no statement")
            position += 1
            if position < len(tokens) and tokens[position][0] == ":":
                position += 1
                if position >= len(tokens):
                    raise Unparsed(f"line {line}: {name} has no value")
                node["attributes"][name] = tokens[position][0].strip('"')
                position += 1
                expect(";")
            elif position < len(tokens) and tokens[position][0] == "(":
                values = arguments()
                if position < len(tokens) and tokens[position][0] == "{":
                    node["groups"].append(group(name, values))
                else:
                    node["attributes"].setdefault(name, values)
                    expect(";")
            else:
                raise Unparsed(f"line {line}: '{name}' is neither an attribute nor a group")
        expect("}")
        return node

    if not tokens or tokens[0][0] != "library":
        raise Unparsed("line 1: no library group")
    position = 1
    library = group("library", arguments())
    if position != len(tokens):
        raise Unparsed(f"line {tokens[position][1]}: text after the library group")
    return library


def read_liberty(path, top):
    text = read_text(path, "Liberty")
    if text is None:
        return None
    try:
        library = parse_liberty(text)
    except Unparsed as error:
        check(False, f"Liberty {path}: unparsed, {error}")
        return None
    check(True, f"Liberty {path}: every line read")
    cells = [node for node in library["groups"] if node["type"] == "cell"]
    if not check(len(cells) == 1 and cells[0]["args"] == [top], f"Liberty {path}: one cell, {top}"):
        return None
    cell = cells[0]
    types = {node["args"][0]: node["attributes"] for node in library["groups"] if node["type"] == "type"}
    pins = {}
    ranges = {}
    pg_pins = {node["args"][0]: node["attributes"].get("pg_type") for node in cell["groups"] if node["type"] == "pg_pin"}

    def add_pin(node, inherited):
        name = node["args"][0]
        attributes = dict(inherited, **node["attributes"])
        timings = [{"related": timing["attributes"].get("related_pin"),
                    "type": timing["attributes"].get("timing_type", "combinational"),
                    "tables": {table["type"] for table in timing["groups"]}}
                   for timing in node["groups"] if timing["type"] == "timing"]
        pins[name] = {"direction": attributes.get("direction"), "clock": attributes.get("clock") == "true",
                      "timings": timings}

    for node in cell["groups"]:
        if node["type"] == "pin":
            add_pin(node, {})
        elif node["type"] == "bus":
            bus = node["args"][0]
            kind = types.get(node["attributes"].get("bus_type"))
            if kind is None:
                check(False, f"Liberty {path}: bus {bus} has no type")
                continue
            ranges[bus] = (int(kind["bit_from"]), int(kind["bit_to"]))
            inherited = {key: value for key, value in node["attributes"].items() if key == "direction"}
            for member in node["groups"]:
                if member["type"] == "pin":
                    add_pin(member, inherited)
    return {"pins": pins, "ranges": ranges, "pg_pins": pg_pins}


# SDC as written from the design: one command to a line, with backslash continuations

SDC_KNOWN = {"current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
             "set_propagated_clock", "set_input_delay", "set_output_delay", "set_load", "set_driving_cell",
             "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_case_analysis",
             "set_timing_derate", "set_max_transition", "set_max_capacitance", "set_max_fanout",
             "set_clock_latency", "set_clock_transition", "set_input_transition", "set_disable_timing",
             "set_clock_groups", "set_clock_sense", "set_sense", "set_units"}


def tcl_words(text):
    words = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        start = position
        depth = 0
        while position < len(text):
            char = text[position]
            if char in "{[":
                depth += 1
            elif char in "}]":
                depth -= 1
                if depth < 0:
                    raise Unparsed(f"unbalanced '{char}'")
            elif char.isspace() and depth == 0:
                break
            position += 1
        if depth != 0:
            raise Unparsed("unbalanced braces or brackets")
        words.append(text[start:position])
    return words


def object_names(word, query):
    return [name for names in re.findall(r"\[%s\s+\{([^}]*)\}\]" % query, word) for name in names.split()] + \
        re.findall(r"\[%s\s+([^\s{}\[\]]+)\]" % query, word)


def read_sdc(path, netlist_ports):
    text = read_text(path, "SDC")
    if text is None:
        return None
    clocks = {}
    budgets = {}
    unparsed = []
    for number, line in enumerate(text.replace("\\\n", " ").splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        try:
            words = tcl_words(line)
        except Unparsed as error:
            unparsed.append(f"'{line[:50]}': {error}")
            continue
        command = words[0]
        if command not in SDC_KNOWN:
            unparsed.append(f"'{line[:50]}': {command} is no constraint of a stand-alone SDC")
            continue
        options = {}
        for index, word in enumerate(words[1:-1], 1):
            if word.startswith("-") and not re.fullmatch(r"-[\d.]+", word):
                following = words[index + 1]
                options[word] = following if not following.startswith("-") or re.fullmatch(r"-[\d.]+", following) else True
        ports = object_names(words[-1], "get_ports")
        named = [port for word in words[1:] for port in object_names(word, "get_ports")]
        if command in ("create_clock", "create_generated_clock"):
            name = options.get("-name")
            source = object_names(options.get("-source", ""), "get_ports") if command == "create_generated_clock" else []
            master = object_names(options.get("-master_clock", ""), "get_clocks")
            if not name or len(ports) != 1:
                unparsed.append(f"'{line[:50]}': a clock needs a name and one port")
                continue
            clocks[name] = {"port": ports[0], "source": source[0] if source else None,
                            "master": master[0] if master else None}
        elif command in ("set_input_delay", "set_output_delay"):
            value = words[1]
            clock = object_names(options.get("-clock", ""), "get_clocks")
            if not re.fullmatch(r"-?[\d.]+", value) or len(clock) != 1 or not ports:
                unparsed.append(f"'{line[:50]}': a budget needs a number, one clock and ports")
                continue
            for port in ports:
                budgets.setdefault(port, set()).add((command, clock[0]))
        unknown = [port for port in named if port not in netlist_ports]
        if unknown:
            unparsed.append(f"'{line[:50]}': no port {unknown[0]} in the netlist")
    check(not unparsed, f"SDC {path}: every line read and stand-alone"
          + (f", not {len(unparsed)} such as {unparsed[0]}" if unparsed else ""))
    check(clocks, f"SDC {path}: {len(clocks)} clocks")
    return {"clocks": clocks, "budgets": budgets}


def clock_source_port(clocks, name):
    # the port at which a clock enters the block; a generated clock follows its master
    seen = set()
    while name in clocks and clocks[name]["source"] is not None and name not in seen:
        seen.add(name)
        master = clocks[name]["master"]
        name = master if master in clocks else None
        if name is None:
            return None
    return clocks[name]["port"] if name in clocks else None


def compare_ports(label, pins, ranges, netlist):
    expected = {name: direction.upper() for name, direction in netlist["ports"].items()}
    found = {name: (direction or "").upper() for name, direction in pins.items()}
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    turned = sorted(name for name in set(expected) & set(found) if expected[name] != found[name])
    check(not missing and not extra, f"{label}: the netlist's {len(expected)} port bits"
          + (f", missing {missing[:4]}" if missing else "") + (f", extra {extra[:4]}" if extra else ""))
    check(not turned, f"{label}: directions as in the netlist"
          + (f", not at {turned[0]} ({found[turned[0]]} for {expected[turned[0]]})" if turned else ""))
    differ = sorted(bus for bus in set(ranges) | set(netlist["ranges"]) if ranges.get(bus) != netlist["ranges"].get(bus))
    check(not differ, f"{label}: {len(ranges)} bus ranges as in the netlist"
          + (f", not {differ[0]} ({ranges.get(differ[0])} for {netlist['ranges'].get(differ[0])})" if differ else ""))


def check_liberty(path, liberty, sdc, netlist, held, supplies):
    compare_ports(f"Liberty {path}", {name: pin["direction"] for name, pin in liberty["pins"].items()},
                  liberty["ranges"], netlist)
    if supplies is not None:
        check(set(liberty["pg_pins"]) == set(supplies), f"Liberty {path}: supply pins {sorted(liberty['pg_pins'])}"
              f" as in the LEF {sorted(supplies)}")
    if sdc is None:
        return
    pins = liberty["pins"]

    # Clock pins exactly at the mode's clock ports
    expected = {clock["port"] for clock in sdc["clocks"].values()}
    found = {name for name, pin in pins.items() if pin["clock"]}
    check(expected == found, f"Liberty {path}: clock pins {sorted(found)}"
          + ("" if expected == found else f", the mode has {sorted(expected)}"))
    for name, clock in sdc["clocks"].items():
        source = clock_source_port(sdc["clocks"], name)
        if clock["source"] is not None:
            arcs = [timing for timing in pins.get(clock["port"], {"timings": []})["timings"] if timing["related"] == source]
            check(arcs, f"Liberty {path}: generated clock {name} at {clock['port']} has an arc from {source}")

    # A setup and hold check at every input with a budget, a clock-to-output arc at every output
    missing = []
    excused = []
    unloaded = []
    for port, budgets in sorted(sdc["budgets"].items()):
        if port not in pins:
            continue
        if any(port_matches(port, pattern) for pattern in held):
            if not pins[port]["timings"]:
                excused.append(port)
                continue
        if port in netlist["unloaded"] and not pins[port]["timings"]:
            unloaded.append(port)
            continue
        for command, clock in sorted(budgets):
            source = clock_source_port(sdc["clocks"], clock)
            timings = [timing for timing in pins[port]["timings"] if timing["related"] == source]
            if command == "set_input_delay":
                for kind in ("setup", "hold"):
                    if not any(timing["type"] in (f"{kind}_rising", f"{kind}_falling")
                               and timing["tables"] & {"rise_constraint", "fall_constraint"} for timing in timings):
                        missing.append(f"{kind} at {port} from {source}")
            elif not any(timing["type"] in ("rising_edge", "falling_edge") and timing["tables"] & {"cell_rise", "cell_fall"}
                         for timing in timings):
                missing.append(f"clock-to-output at {port} from {source}")
    budgeted = len([port for port in sdc["budgets"] if port in pins])
    check(not missing, f"Liberty {path}: arcs for all {budgeted} ports with a budget"
          + (f", {len(excused)} of them held" if excused else "")
          + (f", {len(unloaded)} inputs that drive nothing" if unloaded else "")
          + (f", missing {len(missing)}: {', '.join(missing[:4])}" if missing else ""))
    unheld = [pattern for pattern in held if not any(port_matches(port, pattern) for port in excused)]
    check(not unheld, f"Liberty {path}: held ports {held} have no arc" + (f", not {unheld}" if unheld else ""))


def pairs(values, option):
    result = []
    for value in values:
        if "=" not in value:
            sys.exit(f"check_views: {option} wants MODE=VALUE, not {value}")
        result.append(tuple(value.split("=", 1)))
    return result


def main():
    parser = argparse.ArgumentParser(description="Hold the hand-off views to one another")
    parser.add_argument("--top", default="osm_top")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pg-netlist")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--pin-order")
    parser.add_argument("--sdc", action="append", default=[], help="MODE=FILE")
    parser.add_argument("--liberty", action="append", default=[], help="MODE=FILE")
    parser.add_argument("--held", action="append", default=[], help="MODE=PORT_PATTERN without arcs in that mode")
    args = parser.parse_args()

    print(f"check_views: netlist {args.netlist}")
    netlist = read_netlist(args.netlist, args.top)
    print(f"check_views: LEF {args.lef}")
    lef = read_lef(args.lef, args.top)
    supplies = None
    if lef is not None:
        pin_order = read_text(args.pin_order, "pin order") if args.pin_order else None
        if args.pin_order and pin_order is None:
            pin_order = ""
        signals, supplies = check_abstract(lef, pin_order)
        if netlist is not None:
            pins = {name: pin["direction"] for name, pin in signals.items()}
            compare_ports(f"LEF {args.lef}", pins, ranges_of(pins), netlist)
    if args.pg_netlist:
        print(f"check_views: netlist with supplies {args.pg_netlist}")
        powered = read_netlist(args.pg_netlist, args.top)
        if powered is not None and netlist is not None and lef is not None:
            extra = {name: direction for name, direction in powered["ports"].items() if name not in netlist["ports"]}
            same = {name: direction for name, direction in powered["ports"].items() if name in netlist["ports"]}
            check(same == netlist["ports"], f"netlist {args.pg_netlist}: the signal ports of {args.netlist}")
            check(extra == {name: "inout" for name in supplies}, f"netlist {args.pg_netlist}: supply ports {sorted(extra)}"
                  f" as in the LEF {sorted(supplies)}")
    if args.def_file and lef is not None:
        print(f"check_views: DEF {args.def_file}")
        check_def(args.def_file, lef, supplies)

    sdcs = {}
    for mode, path in pairs(args.sdc, "--sdc"):
        print(f"check_views: {mode} constraints {path}")
        sdcs[mode] = read_sdc(path, netlist["ports"] if netlist else {})
    held = {}
    for mode, pattern in pairs(args.held, "--held"):
        held.setdefault(mode, []).append(pattern)
    libraries = pairs(args.liberty, "--liberty")
    check(libraries, f"{len(libraries)} timing views given")
    for mode, path in libraries:
        print(f"check_views: {mode} view {path}")
        if mode not in sdcs:
            check(False, f"Liberty {path}: no constraints given for mode {mode}")
        liberty = read_liberty(path, args.top)
        if liberty is not None and netlist is not None:
            check_liberty(path, liberty, sdcs.get(mode), netlist, held.get(mode, []), supplies)

    if failures:
        print(f"check_views: FAIL, {len(failures)} misses")
        sys.exit(1)
    print("check_views: PASS")


if __name__ == "__main__":
    main()
