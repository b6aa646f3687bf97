#!/usr/bin/env python3
"""Clock routing rule check on a final DEF."""
import argparse
import collections
import os
import re
import sys
import time

CLOCK_PORTS = ["core_clk", "lclk", "hclk"]
RULE_LAYERS = ["met3", "met4"]
GEOMETRY_LAYERS = {"met2", "met3", "met4", "met5"}
CELL_PREFIX = "sky130_fd_sc_hd__"
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

# Cells that pass the clock from input A, and clock gates from CLK to GCLK
PASS_CELL = re.compile(r"^(clkbuf|clkinv|clkinvlp|clkdlybuf4s\d+|buf|inv|bufbuf|bufinv|dlygate4sd\d|dlymetal6s\ds|"
                       r"lpflow_clkbufkapwr|lpflow_clkinvkapwr)_\d+$")
INVERTING = re.compile(r"^(clkinv|clkinvlp|inv|bufinv|lpflow_clkinvkapwr)_")
GATE_CELL = re.compile(r"^s?dlclkp_\d+$")
REGISTER_CLOCK_PINS = {"CLK", "CLK_N", "GATE", "GATE_N"}
SRAM_CLOCK_PINS = {"clk0", "clk1"}

# Foreign shapes are looked for this far beyond a rule net's spacing, for the closest distance
SEARCH_MARGIN_UM = 1.0
BUCKET_UM = 5.0


def statements(lines):
    """Join the lines of a DEF section into statements that each end with a semicolon."""
    parts = []
    for line in lines:
        parts.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(parts)
            parts = []
    if parts:
        yield " ".join(parts)


def read_tech_lef(path):
    """Default width, minimum spacing and via metal of the technology LEF, in microns."""
    layers = {}
    vias = {}
    block = None
    name = None
    layer = None
    in_table = False
    for raw in open(path):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.replace(";", " ").split()
        if block is None:
            if words[0] == "LAYER" and len(words) > 1:
                block, name = "layer", words[1]
                layers[name] = {"width": None, "spacing": []}
                in_table = False
            elif words[0] == "VIA" and len(words) > 1:
                block, name, layer = "via", words[1], None
                vias[name] = collections.defaultdict(list)
            elif words[0] in ("VIARULE", "SITE", "MACRO", "PROPERTYDEFINITIONS", "UNITS", "NONDEFAULTRULE"):
                block, name = "other", words[1] if len(words) > 1 else words[0]
            continue
        if words[0] == "END" and (len(words) == 1 or words[1] == name):
            block = None
            continue
        if block == "layer":
            entry = layers[name]
            if words[0] == "WIDTH" and not in_table and len(words) == 2:
                entry["width"] = float(words[1])
            elif words[0] == "SPACING" and len(words) >= 2:
                entry["spacing"].append(float(words[1]))
            elif words[0] == "SPACINGTABLE":
                in_table = True
            elif in_table and words[0] == "WIDTH" and len(words) >= 3:
                entry["spacing"].append(float(words[2]))
            if in_table and line.endswith(";"):
                in_table = False
        elif block == "via":
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer:
                vias[name][layer].append(tuple(float(value) for value in words[1:5]))
    return layers, vias


def read_macro_pins(paths):
    """Pin rectangles on met3 and met4 of each macro, in microns, with the macro's size."""
    macros = {}
    for path in paths:
        macro = pin = layer = None
        for raw in open(path):
            words = raw.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"size": None, "pins": []}
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "OBS":
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin and layer in RULE_LAYERS:
                values = [float(value) for value in words[-4:]]
                macros[macro]["pins"].append((pin, layer, tuple(values)))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return macros


def place_rect(rect, location, orientation, size):
    """A rectangle of a macro in the DEF's placement, whose location is the placed box's lower left."""
    x1, y1, x2, y2 = rect
    width, height = size
    corners = []
    for x, y in ((x1, y1), (x2, y2)):
        point = {
            "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
        }[orientation]
        corners.append(point)
    (ax, ay), (bx, by) = corners
    return (location[0] + min(ax, bx), location[1] + min(ay, by), location[0] + max(ax, bx), location[1] + max(ay, by))


class Design:
    def __init__(self):
        self.units = 1000
        self.components = {}
        self.placements = {}
        self.ports = {}
        self.rules = {}
        self.vias = {}
        self.nets = {}
        self.net_rule = {}
        self.net_counts = {}
        self.pin_net = {}
        self.shapes = collections.defaultdict(list)


def via_metal(design, tech_vias, name):
    """Metal rectangles of a via by layer, in database units, from the DEF's VIAS or the LEF."""
    if name in design.vias:
        return design.vias[name]
    if name in tech_vias:
        shapes = {layer: [tuple(round(value * design.units) for value in rect) for rect in rects]
                  for layer, rects in tech_vias[name].items()}
        design.vias[name] = shapes
        return shapes
    return None


def parse_def_vias(design, lines):
    for text in statements(lines):
        words = text.replace(";", " ").split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        fields = collections.defaultdict(list)
        key = None
        for word in words[2:]:
            if word == "+":
                key = None
                continue
            if key is None:
                key = word
                fields[key] = []
            else:
                fields[key].append(word)
        shapes = collections.defaultdict(list)
        if "VIARULE" in fields:
            cut_width, cut_height = (int(value) for value in fields["CUTSIZE"])
            bottom, _, top = fields["LAYERS"]
            space_x, space_y = (int(value) for value in fields["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
            rows, columns = (int(value) for value in fields.get("ROWCOL") or [1, 1])
            origin_x, origin_y = (int(value) for value in fields.get("ORIGIN") or [0, 0])
            offsets = [int(value) for value in fields.get("OFFSET") or [0, 0, 0, 0]]
            half_width = (columns * cut_width + (columns - 1) * space_x) / 2
            half_height = (rows * cut_height + (rows - 1) * space_y) / 2
            for layer, enclose_x, enclose_y, shift_x, shift_y in (
                    (bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                    (top, top_x, top_y, offsets[2], offsets[3])):
                center_x = origin_x + shift_x
                center_y = origin_y + shift_y
                shapes[layer].append((round(center_x - half_width - enclose_x), round(center_y - half_height - enclose_y),
                                      round(center_x + half_width + enclose_x), round(center_y + half_height + enclose_y)))
        else:
            for found in re.finditer(r"\+\s*RECT\s+(\S+)\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text):
                layer = found.group(1)
                x1, y1, x2, y2 = (int(found.group(index)) for index in range(2, 6))
                shapes[layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            for found in re.finditer(r"\+\s*POLYGON\s+(\S+)\s+((?:\(\s*\S+\s+\S+\s*\)\s*)+)", text):
                values = [int(value) for value in re.findall(r"-?\d+", found.group(2))]
                xs, ys = values[0::2], values[1::2]
                shapes[found.group(1)].append((min(xs), min(ys), max(xs), max(ys)))
        design.vias[name] = dict(shapes)


def parse_rules(design, lines):
    for text in statements(lines):
        found = re.match(r"-\s+(\S+)", text)
        if not found:
            continue
        rule = {}
        for layer in re.finditer(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)((?:\s+(?:DIAGWIDTH|SPACING|WIREEXT)\s+\d+)*)", text):
            extra = dict(re.findall(r"(DIAGWIDTH|SPACING|WIREEXT)\s+(\d+)", layer.group(3)))
            rule[layer.group(1)] = {"width": int(layer.group(2)), "spacing": int(extra["SPACING"]) if "SPACING" in extra else None,
                                    "wireext": int(extra["WIREEXT"]) if "WIREEXT" in extra else None}
        design.rules[found.group(1)] = rule


def parse_components(design, lines):
    for text in statements(lines):
        words = text.split()
        if len(words) >= 3 and words[0] == "-":
            design.components[words[1]] = words[2]
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", text)
            if place:
                design.placements[words[1]] = (int(place.group(1)), int(place.group(2)), place.group(3))


def transform(rect, origin, orientation):
    """Place a rectangle given relative to a pin's origin."""
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    turned = []
    for x, y in corners:
        if orientation == "N":
            point = (x, y)
        elif orientation == "S":
            point = (-x, -y)
        elif orientation == "E":
            point = (y, -x)
        elif orientation == "W":
            point = (-y, x)
        elif orientation == "FN":
            point = (-x, y)
        elif orientation == "FS":
            point = (x, -y)
        elif orientation == "FE":
            point = (y, x)
        else:
            point = (-y, -x)
        turned.append((point[0] + origin[0], point[1] + origin[1]))
    (ax, ay), (bx, by) = turned
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def parse_pins(design, lines):
    for text in statements(lines):
        found = re.match(r"-\s+(\S+)", text)
        if not found:
            continue
        name = found.group(1)
        net = re.search(r"\+\s*NET\s+(\S+)", text)
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", text)
        design.ports[name] = {"net": net.group(1) if net else name, "direction": direction.group(1) if direction else "INPUT"}
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", text)
        if not place:
            continue
        origin = (int(place.group(1)), int(place.group(2)))
        for layer in re.finditer(r"\+\s*LAYER\s+(\S+)\s+(?:MASK\s+\d+\s+)?(?:SPACING\s+\d+\s+|DESIGNRULEWIDTH\s+\d+\s+)?"
                                 r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
            if layer.group(1) in RULE_LAYERS:
                rect = tuple(int(layer.group(index)) for index in range(2, 6))
                design.shapes[layer.group(1)].append(transform(rect, origin, place.group(3)) + (design.ports[name]["net"], "pin"))


def add_segment(design, layer, start, end, width, kind, net):
    if layer not in RULE_LAYERS:
        return
    x1, y1, e1 = start
    x2, y2, e2 = end
    half = width / 2
    if e1 is None:
        e1 = half
    if e2 is None:
        e2 = half
    if (x1, y1) == (x2, y2):
        return
    if y1 == y2:
        low, high = (x1 - e1, x2 + e2) if x1 < x2 else (x2 - e2, x1 + e1)
        rect = (low, y1 - half, high, y1 + half)
    elif x1 == x2:
        low, high = (y1 - e1, y2 + e2) if y1 < y2 else (y2 - e2, y1 + e1)
        rect = (x1 - half, low, x1 + half, high)
    else:
        rect = (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
    design.shapes[layer].append(rect + (net, kind))


def add_via(design, tech_vias, name, point, net, kind):
    metal = via_metal(design, tech_vias, name)
    if metal is None:
        raise ValueError(f"via {name} is defined neither in the DEF nor in the technology LEF")
    for layer, rects in metal.items():
        if layer in RULE_LAYERS:
            for x1, y1, x2, y2 in rects:
                design.shapes[layer].append((point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2, net, kind))
    return metal


def parse_wiring(design, tech_layers, tech_vias, net, text, special, rule):
    """Shapes on the checked layers from the wiring of one net."""
    counts = collections.Counter()
    for statement in re.split(r"\s(?=NEW\s)|\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s", text)[1:]:
        words = statement.split()
        if words and words[0] == "NEW":
            words = words[1:]
        if not words or words[0] not in GEOMETRY_LAYERS:
            continue
        layer = words[0]
        index = 1
        taper = False
        width = None
        if special:
            width = int(words[1])
            index = 2
            while index < len(words) and words[index] == "+":
                index += 3 if words[index + 1] in ("SHAPE", "STYLE", "MASK") else 2
        else:
            while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "STYLE"):
                if words[index] == "TAPER":
                    taper = True
                    index += 1
                else:
                    taper = words[index] == "TAPERRULE"
                    index += 2
        default_width = round(tech_layers[layer]["width"] * design.units)

        def layer_width(current):
            if special:
                return width
            if not taper and rule and current in rule:
                return rule[current]["width"]
            return round(tech_layers[current]["width"] * design.units)

        kind = "special" if special else ("taper" if taper else "wire")
        last = None
        while index < len(words):
            word = words[index]
            if word in (";", "+"):
                break
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                if special and extension is None:
                    extension = 0
                point = (x, y, extension)
                if last is not None and layer in GEOMETRY_LAYERS:
                    add_segment(design, layer, last, point, layer_width(layer), kind, net)
                    if layer in RULE_LAYERS:
                        counts[kind] += 1
                last = point
                index = close + 1
            elif word == "RECT":
                close = words.index(")", index)
                dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:close])
                if layer in RULE_LAYERS:
                    design.shapes[layer].append((last[0] + min(dx1, dx2), last[1] + min(dy1, dy2), last[0] + max(dx1, dx2),
                                                 last[1] + max(dy1, dy2), net, kind))
                    counts["rect"] += 1
                index = close + 1
            elif word == "VIRTUAL":
                close = words.index(")", index)
                last = (int(words[index + 2]) if words[index + 2] != "*" else last[0],
                        int(words[index + 3]) if words[index + 3] != "*" else last[1], None)
                index = close + 1
            elif word == "MASK":
                index += 2
            else:
                metal = add_via(design, tech_vias, word, last, net, "via" if kind == "wire" else kind)
                if any(other in RULE_LAYERS for other in metal):
                    counts["via"] += 1
                others = [other for other in metal if other != layer and other in tech_layers]
                if layer in metal and others:
                    layer = others[0]
                last = (last[0], last[1], None)
                index += 1
                if index < len(words) and words[index] in ORIENTATIONS:
                    index += 1
    return counts


def parse_section(design, section, lines, tech_layers, tech_vias):
    special = section == "SPECIALNETS"
    for text in statements(lines):
        found = re.match(r"-\s+(\S+)", text)
        if not found:
            continue
        net = found.group(1)
        head = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD)\s", text)[0]
        rule_name = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", text)
        if not special:
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*(?:\+\s*SYNTHESIZED\s*)?\)", head)
            design.nets[net] = connections
            for inst, pin in connections:
                design.pin_net[(inst, pin)] = net
            if rule_name:
                design.net_rule[net] = rule_name.group(1)
        rule = design.rules.get(rule_name.group(1)) if rule_name else None
        counts = parse_wiring(design, tech_layers, tech_vias, net, text, special, rule)
        if not special:
            design.net_counts[net] = counts


def trace_trees(design):
    """Clock nets from each clock port through buffers, inverters, delay cells and gates."""
    trees = {}
    for clock in CLOCK_PORTS:
        if clock not in design.ports:
            raise ValueError(f"no port {clock}")
        root = design.ports[clock]["net"]
        if root not in design.nets:
            raise ValueError(f"no net {root} on port {clock}")
        seen = {root: {"clock": clock, "level": 0, "driver": f"port {clock}"}}
        queue = collections.deque([root])
        while queue:
            net = queue.popleft()
            record = seen[net]
            record["loads"] = collections.Counter()
            record["others"] = []
            for inst, pin in design.nets[net]:
                if inst == "PIN":
                    if design.ports.get(pin, {}).get("direction") == "OUTPUT":
                        record["loads"]["port"] += 1
                    continue
                if (inst, pin) == record.get("driver_pin"):
                    continue
                master = design.components.get(inst)
                if master is None:
                    raise ValueError(f"net {net} names instance {inst}, which is not among the components")
                cell = master[len(CELL_PREFIX):] if master.startswith(CELL_PREFIX) else master
                output = None
                if master.startswith("sky130_sram_"):
                    if pin in SRAM_CLOCK_PINS:
                        record["loads"]["sram"] += 1
                        continue
                elif PASS_CELL.match(cell) and pin == "A":
                    output = "Y" if INVERTING.match(cell) else "X"
                elif GATE_CELL.match(cell) and pin == "CLK":
                    output = "GCLK"
                elif pin in REGISTER_CLOCK_PINS and not GATE_CELL.match(cell):
                    record["loads"]["register"] += 1
                    continue
                elif pin == "DIODE":
                    continue
                if output is None:
                    record["loads"]["other"] += 1
                    record["others"].append(f"{inst}/{pin} ({cell})")
                    continue
                record["loads"]["cell"] += 1
                next_net = design.pin_net.get((inst, output))
                if next_net is None or next_net in seen:
                    continue
                seen[next_net] = {"clock": clock, "level": record["level"] + 1, "driver": f"{inst} ({cell})",
                                  "driver_pin": (inst, output)}
                queue.append(next_net)
        trees[clock] = seen
    return trees


class Index:
    """Grid buckets of the rule nets' shapes, each entered where a foreign shape could come too close."""

    def __init__(self, bucket):
        self.bucket = bucket
        self.cells = collections.defaultdict(list)
        self.shapes = []

    def add(self, layer, rect, reach, entry):
        number = len(self.shapes)
        self.shapes.append(entry)
        for gx in range(int((rect[0] - reach) // self.bucket), int((rect[2] + reach) // self.bucket) + 1):
            for gy in range(int((rect[1] - reach) // self.bucket), int((rect[3] + reach) // self.bucket) + 1):
                self.cells[(layer, gx, gy)].append(number)

    def near(self, layer, rect):
        found = set()
        for gx in range(int(rect[0] // self.bucket), int(rect[2] // self.bucket) + 1):
            for gy in range(int(rect[1] // self.bucket), int(rect[3] // self.bucket) + 1):
                found.update(self.cells.get((layer, gx, gy), ()))
        return found


def distance(a, b):
    dx = max(0, b[0] - a[2], a[0] - b[2])
    dy = max(0, b[1] - a[3], a[1] - b[3])
    return (dx * dx + dy * dy) ** 0.5


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", nargs="?", default="build/flow/10_fill.def")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                           "sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef"))
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF of macros whose met3 and met4 pins count as other nets' shapes")
    parser.add_argument("--report", help="write the report to this file as well")
    parser.add_argument("--list", type=int, default=20, help="violations listed at most")
    parser.add_argument("--offenders", help="write the signal nets that come inside a rule's spacing to this file, "
                        "for the clock rule repair to route again; the run then fails only on what rerouting "
                        "them cannot cure")
    args = parser.parse_args()
    output = []

    def say(text=""):
        print(text, flush=True)
        output.append(text)

    started = time.time()
    for path in (args.def_file, args.tech_lef):
        if not os.path.isfile(path):
            print(f"clock rule: FAIL, no file {path}")
            return 1

    # Read the layer minimums and vias of the kit
    tech_layers, tech_vias = read_tech_lef(args.tech_lef)
    for layer in RULE_LAYERS:
        entry = tech_layers.get(layer)
        if not entry or entry["width"] is None or not entry["spacing"]:
            print(f"clock rule: FAIL, no width or spacing of {layer} in {args.tech_lef}")
            return 1
    say(f"clock rule: reading {args.def_file}")

    # Read the DEF, wiring sections as they end
    design = Design()
    section = None
    section_lines = []
    found_sections = set()
    handlers = {"VIAS": parse_def_vias, "NONDEFAULTRULES": parse_rules, "COMPONENTS": parse_components, "PINS": parse_pins}
    try:
        with open(args.def_file) as handle:
            for line in handle:
                stripped = line.strip()
                if section is None:
                    words = stripped.split()
                    if not words:
                        continue
                    if words[0] == "UNITS":
                        design.units = int(words[3])
                    elif words[0] in handlers or words[0] in ("SPECIALNETS", "NETS"):
                        section = words[0]
                        section_lines = []
                    continue
                if stripped.startswith("END " + section):
                    if section in handlers:
                        handlers[section](design, section_lines)
                    else:
                        parse_section(design, section, section_lines, tech_layers, tech_vias)
                    found_sections.add(section)
                    section = None
                    section_lines = []
                    continue
                section_lines.append(stripped)
    except (ValueError, IndexError, KeyError) as error:
        print(f"clock rule: FAIL, cannot read {args.def_file}: {error}")
        return 1
    for required in ("COMPONENTS", "PINS", "NETS"):
        if required not in found_sections:
            print(f"clock rule: FAIL, no {required} section in {args.def_file}")
            return 1
    units = design.units
    say(f"clock rule: {len(design.components)} components, {len(design.nets)} nets, "
        f"read in {time.time() - started:.1f} s")

    # Add the met3 and met4 pins of the placed macros
    for path in args.lef:
        if not os.path.isfile(path):
            print(f"clock rule: FAIL, no file {path}")
            return 1
    macros = read_macro_pins(args.lef)
    pins_added = 0
    for inst, master in design.components.items():
        macro = macros.get(master)
        if macro is None or not macro["pins"]:
            continue
        if inst not in design.placements or macro["size"] is None:
            print(f"clock rule: FAIL, macro {inst} ({master}) is not placed or has no size")
            return 1
        x, y, orientation = design.placements[inst]
        size = tuple(round(value * units) for value in macro["size"])
        for pin, layer, rect in macro["pins"]:
            placed = place_rect(tuple(round(value * units) for value in rect), (x, y), orientation, size)
            net = design.pin_net.get((inst, pin), f"{inst}/{pin}")
            design.shapes[layer].append(placed + (net, "pin"))
            pins_added += 1
    if args.lef:
        say(f"clock rule: {pins_added} met3 and met4 pin shapes of {sum(1 for inst, master in design.components.items() if master in macros and macros[master]['pins'])} "
            f"macros from {', '.join(os.path.basename(path) for path in args.lef)}")

    # Limits from the technology LEF
    minimum = {layer: round(min(tech_layers[layer]["spacing"]) * units) for layer in RULE_LAYERS}
    default_width = {layer: round(tech_layers[layer]["width"] * units) for layer in RULE_LAYERS}
    say("clock rule: minimum spacing " + ", ".join(f"{layer} {minimum[layer] / units:.3f} um" for layer in RULE_LAYERS) +
        ", default width " + ", ".join(f"{layer} {default_width[layer] / units:.3f} um" for layer in RULE_LAYERS) +
        f" ({os.path.basename(args.tech_lef)})")
    if design.rules:
        for name, rule in design.rules.items():
            text = ", ".join(f"{layer} width {rule[layer]['width'] / units:.3f} spacing "
                             f"{(rule[layer]['spacing'] or 0) / units:.3f}" for layer in RULE_LAYERS if layer in rule)
            say(f"clock rule: non-default rule {name}: {text or 'no met3 or met4 entry'}")
    else:
        say("clock rule: the DEF has no non-default rule")

    # Trace the trees and pick the nets above the leaf level
    try:
        trees = trace_trees(design)
    except ValueError as error:
        print(f"clock rule: FAIL, cannot trace the clock trees: {error}")
        return 1
    above = {}
    for clock, nets in trees.items():
        leaf = sum(1 for record in nets.values() if record["loads"]["register"] + record["loads"]["sram"] + record["loads"]["port"])
        sinks = sum(record["loads"]["register"] + record["loads"]["sram"] + record["loads"]["port"] for record in nets.values())
        others = sum(record["loads"]["other"] for record in nets.values())
        say(f"clock rule: {clock} tree of {len(nets)} nets, {leaf} of them leaf nets, {sinks} sinks, "
            f"{len(nets) - leaf} nets above the leaf level" + (f", {others} loads that are neither tree cell nor sink" if others else ""))
        for record in nets.values():
            for other in record["others"][:3]:
                say(f"clock rule:   {clock} load outside the tree kinds: {other}")
        for net, record in nets.items():
            if record["loads"]["register"] + record["loads"]["sram"] + record["loads"]["port"] == 0:
                above[net] = record
    if not above:
        print("clock rule: FAIL, no clock net above the leaf level found")
        return 1

    # Rule of each net above the leaf level
    problems = collections.defaultdict(list)
    spacing = {}
    for net in above:
        name = design.net_rule.get(net)
        if name is None:
            problems[net].append("no non-default rule")
            continue
        rule = design.rules.get(name)
        if rule is None:
            problems[net].append(f"rule {name} is not defined in NONDEFAULTRULES")
            continue
        spacing[net] = {}
        for layer in RULE_LAYERS:
            entry = rule.get(layer)
            if entry is None:
                problems[net].append(f"rule {name} has no {layer} entry")
                spacing[net][layer] = minimum[layer]
                continue
            value = entry["spacing"] if entry["spacing"] is not None else minimum[layer]
            spacing[net][layer] = value
            if value < 2 * minimum[layer]:
                problems[net].append(f"rule {name} spacing on {layer} {value / units:.3f} um, less than "
                                     f"{2 * minimum[layer] / units:.3f} um")
            if ("_trunk" in net or "_spine" in net) and entry["width"] < 2 * default_width[layer]:
                problems[net].append(f"rule {name} width on {layer} {entry['width'] / units:.3f} um on a trunk or spine net, "
                                     f"less than {2 * default_width[layer] / units:.3f} um")

    # Index the wiring of the nets with a rule
    bucket = round(BUCKET_UM * units)
    margin = round(SEARCH_MARGIN_UM * units)
    index = Index(bucket)
    checked = collections.defaultdict(collections.Counter)
    for layer in RULE_LAYERS:
        for shape in design.shapes[layer]:
            net = shape[4]
            if net in spacing and shape[5] != "pin":
                required = minimum[layer] if shape[5] == "taper" else spacing[net][layer]
                index.add(layer, shape[:4], required + margin, (net, layer, shape[:4], required, shape[5]))
                checked[net][shape[5]] += 1

    # Measure every other net's shapes on met3 and met4 against them
    closest = {}
    closest_taper = {}
    violations = collections.defaultdict(list)
    for layer in RULE_LAYERS:
        for shape in design.shapes[layer]:
            candidates = index.near(layer, shape[:4])
            if not candidates:
                continue
            for number in candidates:
                net, _, rect, required, kind = index.shapes[number]
                if net == shape[4]:
                    continue
                gap = distance(rect, shape[:4])
                if gap > required + margin:
                    continue
                nearest = closest_taper if kind == "taper" else closest
                if net not in nearest or gap < nearest[net][0]:
                    nearest[net] = (gap, layer, shape[4])
                if gap < required:
                    violations[net].append((gap, layer, required, kind, shape[4], shape[5], rect))

    # Per net table
    say("")
    say("Clock nets above the leaf level, wiring on met3 and met4 (distances in um, edge to edge; closest leaves out")
    say("TAPER segments, and spacing is the rule's on met3/met4)")
    say(f"{'net':<44} {'clock':<9} {'rule':<14} {'wires':>6} {'vias':>5} {'taper':>6} {'closest':>8} {'spacing':>8}  verdict")
    totals = collections.Counter()
    failed_nets = 0
    for net in sorted(above, key=lambda name: (above[name]["clock"], above[name]["level"], name)):
        record = above[net]
        counts = checked.get(net, collections.Counter())
        wires = counts["wire"] + counts["rect"]
        totals["wires"] += wires
        totals["vias"] += counts["via"]
        totals["taper"] += counts["taper"]
        totals["nets"] += 1
        for gap, layer, required, kind, other, other_kind, rect in sorted(violations.get(net, []))[:1]:
            problems[net].append(f"{len(violations[net])} shapes of other nets closer than the rule's spacing, nearest "
                                 f"{gap / units:.3f} um on {layer} ({other}, {other_kind})")
        near = f"{closest[net][0] / units:.3f}" if net in closest else "-"
        rule_spacing = "/".join(f"{spacing[net][layer] / units:.2f}" for layer in RULE_LAYERS) if net in spacing else "-"
        verdict = "FAIL" if problems[net] else "pass"
        failed_nets += bool(problems[net])
        say(f"{net:<44} {record['clock']:<9} {design.net_rule.get(net, '-'):<14} {wires:>6} {counts['via']:>5} "
            f"{counts['taper']:>6} {near:>8} {rule_spacing:>8}  {verdict}" + (f", {'; '.join(problems[net])}" if problems[net] else ""))

    # Worst violations in place
    listed = sorted((gap, net, layer, required, kind, other, other_kind, rect)
                    for net, entries in violations.items() for gap, layer, required, kind, other, other_kind, rect in entries)
    if listed:
        say("")
        say(f"Shapes of other nets closer than the rule's spacing ({len(listed)}, closest {min(args.list, len(listed))} listed)")
        for gap, net, layer, required, kind, other, other_kind, rect in listed[:args.list]:
            say(f"  {layer} {gap / units:.3f} < {required / units:.3f} um: {net} {kind} at ({rect[0] / units:.3f}, "
                f"{rect[1] / units:.3f}) to ({rect[2] / units:.3f}, {rect[3] / units:.3f}), {other} {other_kind}")

    # Totals
    say("")
    overall = min(closest.values()) if closest else None
    say(f"clock rule: {totals['nets']} nets above the leaf level checked, {totals['wires']} wires and {totals['vias']} vias "
        f"on met3 and met4 at the rule's spacing")
    say(f"clock rule: {totals['taper']} TAPER segments near pins, drawn at the default width and checked at the default "
        f"spacing ({minimum['met3'] / units:.3f} um on met3, {minimum['met4'] / units:.3f} um on met4)")
    if overall:
        say(f"clock rule: closest distance found {overall[0] / units:.3f} um on {overall[1]} (other net {overall[2]}), "
            f"searched up to {SEARCH_MARGIN_UM:.1f} um beyond each rule's spacing")
    else:
        say(f"clock rule: no shape of another net within {SEARCH_MARGIN_UM:.1f} um beyond a rule's spacing")
    if closest_taper:
        nearest = min(closest_taper.values())
        say(f"clock rule: closest distance to a TAPER segment {nearest[0] / units:.3f} um on {nearest[1]} (other net {nearest[2]})")
    say(f"clock rule: {len(listed)} spacing violations, done in {time.time() - started:.1f} s")
    if failed_nets:
        without = sum(1 for net in above if net not in design.net_rule)
        say(f"clock rule: FAIL, {failed_nets} of {totals['nets']} nets above the leaf level fail "
            f"({without} without a non-default rule)")
    else:
        say("clock rule: PASS")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(output) + "\n")
    if args.offenders is None:
        return 1 if failed_nets else 0

    # The repair reroutes plain signal wiring; a special net, a macro pin or another net under a
    # rule inside the spacing, or a net without its rule or width, is left for the flow to fail on
    offenders = set()
    curable = set()
    for net, entries in violations.items():
        if all(other_kind in ("wire", "via") and other not in spacing for _, _, _, _, other, other_kind, _ in entries):
            curable.add(net)
            offenders.update(other for _, _, _, _, other, _, _ in entries)
    left = sorted(net for net in problems if problems[net] and
                  (net not in curable or len(problems[net]) > 1))
    with open(args.offenders, "w") as handle:
        handle.write("".join(f"{net}\n" for net in sorted(offenders)))
    say(f"clock rule: {len(offenders)} signal nets inside a rule's spacing written to {args.offenders}"
        + (f": {' '.join(sorted(offenders))}" if offenders else ""))
    if left:
        say(f"clock rule: FAIL, rerouting cannot cure {len(left)} nets: {' '.join(left)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
