#!/usr/bin/env python3
"""Hold routed nets as special wiring for an ECO route."""
import argparse
import re
import sys


def layer_widths(lef_path):
    """Default width of each routing layer, in the LEF's order."""
    widths = {}
    layer = None
    routing = False
    for line in open(lef_path):
        words = line.replace(";", " ").split()
        if line.startswith("LAYER ") and len(words) >= 2:
            layer, routing = words[1], False
        elif layer and words[:2] == ["TYPE", "ROUTING"]:
            routing = True
        elif layer and routing and len(words) >= 2 and words[0] == "WIDTH" and layer not in widths:
            widths[layer] = round(float(words[1]) * 1000)
        elif line.startswith("END ") and words[1:2] == [layer]:
            layer = None
    return widths


def via_layers(lef_path, def_text, widths):
    """Bottom and top routing layer of each via, from the LEF and the DEF's VIAS."""
    order = list(widths)
    vias = {}
    name = None
    layers = []
    for line in open(lef_path):
        words = line.replace(";", " ").split()
        if line.startswith("VIA ") and len(words) >= 2:
            name, layers = words[1], []
        elif name and len(words) >= 2 and words[0] == "LAYER" and words[1] in widths:
            layers.append(words[1])
        elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
            layers.sort(key=order.index)
            vias[name] = (layers[0], layers[-1])
            name = None
    for match in re.finditer(r"-\s+(\S+)\s+.*?\+\s+LAYERS\s+(\S+)\s+\S+\s+(\S+)", def_text):
        vias[match.group(1)] = (match.group(2), match.group(3))
    return vias


def statements(section):
    """Split a DEF section body into its '- name ... ;' statements."""
    return [s.strip() for s in re.split(r";\s*\n", section) if s.strip().startswith("-")]


def to_special(statement, widths, vias):
    """One regular net as a special net of rectangles and vias."""
    found = re.search(r"\+\s+(ROUTED|FIXED|COVER)\s", statement)
    head = statement if not found else statement[:found.start()]
    head = re.sub(r"\+\s+NONDEFAULTRULE\s+\S+", "", head).rstrip()
    if not found:
        return head + " ;", 0
    routing = statement[found.end():]
    shapes = []
    for group in re.split(r"\bNEW\b", routing):
        tokens = re.findall(r"\(|\)|[^\s()]+", group)
        if not tokens:
            continue
        layer = tokens.pop(0)
        point = None
        i = 0
        while i < len(tokens):
            token = tokens[i]
            if token in ("TAPER", "VIRTUAL"):
                i += 1
                continue
            if token in ("TAPERRULE", "STYLE", "MASK"):
                raise ValueError(f"{token} in {head.split()[1]}")
            if token == "(":
                close = tokens.index(")", i)
                values = tokens[i + 1:close]
                if len(values) != 2:
                    raise ValueError(f"point {values} in {head.split()[1]}")
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point is not None:
                    half = widths[layer] // 2
                    shapes.append(("RECT", layer, min(point[0], x) - half, min(point[1], y) - half,
                                   max(point[0], x) + half, max(point[1], y) + half))
                point = (x, y)
                i = close + 1
                continue
            if token == "RECT":
                close = tokens.index(")", i)
                dx1, dy1, dx2, dy2 = (int(v) for v in tokens[i + 2:close])
                shapes.append(("RECT", layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
                i = close + 1
                continue
            if token in vias:
                shapes.append(("VIA", token, point[0], point[1]))
                bottom, top = vias[token]
                layer = top if layer == bottom else bottom
                i += 1
                continue
            raise ValueError(f"token {token} in {head.split()[1]}")
    # The DEF reader takes rectangles, and vias only on a routed path of special wiring
    lines = [head]
    placed_vias = []
    for shape in shapes:
        if shape[0] == "RECT":
            # The reader wants one side even: one grid step more only widens an obstacle
            right = shape[4] + 5 * ((shape[4] - shape[2]) % 2 and (shape[5] - shape[3]) % 2)
            lines.append(f"      + RECT {shape[1]} ( {shape[2]} {shape[3]} ) ( {right} {shape[5]} )")
        else:
            bottom = vias[shape[1]][0]
            placed_vias.append(f"{bottom} 0 ( {shape[2]} {shape[3]} ) {shape[1]}")
    if placed_vias:
        lines.append("      + ROUTED " + "\n        NEW ".join(placed_vias))
    return "\n".join(lines) + " ;", len(shapes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_in")
    parser.add_argument("tech_lef")
    parser.add_argument("eco_nets")
    parser.add_argument("def_out")
    args = parser.parse_args()

    # Read the DEF and the nets that the ECO routes
    text = open(args.def_in).read()
    keep = {line.strip() for line in open(args.eco_nets) if line.strip()}
    widths = layer_widths(args.tech_lef)
    vias = via_layers(args.tech_lef, text, widths)
    nets_at = re.search(r"^NETS\s+\d+\s*;\s*$", text, re.M)
    nets_end = re.search(r"^END NETS\s*$", text, re.M)
    special_at = re.search(r"^SPECIALNETS\s+(\d+)\s*;\s*$", text, re.M)
    special_end = re.search(r"^END SPECIALNETS\s*$", text, re.M)
    if not (nets_at and nets_end and special_at and special_end) or special_end.start() > nets_at.start():
        sys.exit("hold nets: DEF sections not found in the expected order")

    # Move every other net into SPECIALNETS
    routed = []
    held = []
    shapes = 0
    found = set()
    for statement in statements(text[nets_at.end():nets_end.start()]):
        name = statement.split()[1].replace("\\", "")
        if name in keep:
            routed.append(statement + " ;")
            found.add(name)
            continue
        try:
            special, count = to_special(statement, widths, vias)
        except (ValueError, KeyError, TypeError) as error:
            sys.exit(f"hold nets: can't convert: {error}")
        held.append(special)
        shapes += count
    missing = keep - found
    if missing:
        sys.exit(f"hold nets: ECO nets not in the DEF: {' '.join(sorted(missing))}")

    # Write the DEF with the held nets as special wiring
    special_count = int(special_at.group(1)) + len(held)
    out = (text[:special_at.start()] + f"SPECIALNETS {special_count} ;\n" +
           text[special_at.end():special_end.start()].lstrip("\n") +
           "\n".join(held) + "\n" + text[special_end.start():nets_at.start()] +
           f"NETS {len(routed)} ;\n" + "\n".join(routed) + "\n" + text[nets_end.start():])
    open(args.def_out, "w").write(out)
    print(f"hold nets: {len(held)} nets held as {shapes} special shapes, {len(routed)} nets left to route")


if __name__ == "__main__":
    main()
