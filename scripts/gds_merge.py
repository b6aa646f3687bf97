#!/usr/bin/env python3
"""GDS of the routed design."""
import os
import re
import sys

import klayout.db as db

CELL_LIBRARY = "sky130_fd_sc_hd"
MASTERS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_8x1024_8"]
VIA_LAYERS = {"via": (68, 44), "via2": (69, 44), "via3": (70, 44)}
PIN_LAYERS = {"met2": (69, 16, 20), "met5": (72, 16, 20)}


def signal_vias(def_file):
    # count the vias between met1 and met4 in the routed signal nets
    with open(def_file) as source:
        text = source.read()
    nets = re.search(r"^NETS .*?^END NETS", text, re.S | re.M)
    if nets is None:
        return 0
    return len(re.findall(r"\bM[123]M[234]_PR\w*", nets.group(0)))


def layer_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = sum(1 for _ in cell.begin_shapes_rec(index))
        if shapes:
            counts[(info.layer, info.datatype)] = shapes
    return counts


def check_macros(layout, pdk):
    # compare every SRAM cell, flat and layer by layer, with its own GDS
    for master in MASTERS:
        source = db.Layout()
        source.read(os.path.join(pdk, "sky130_sram_macros", "gds", master + ".gds"))
        expected = layer_counts(source, source.cell(master))
        found = layer_counts(layout, layout.cell(master))
        if expected != found:
            differ = sorted(set(expected) ^ set(found) | {key for key in expected if expected[key] != found.get(key)})
            sys.exit(f"gds merge: {master} differs from its own GDS on layers {differ[:6]}")
        print(f"gds merge: {master} equals its own GDS on {len(expected)} layers")


def main():
    def_file, views, out_file = sys.argv[1:4]
    pdk = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref")
    cells = os.path.join(pdk, CELL_LIBRARY)

    # Take the layer map and the DEF options from the platform's technology file, but give every
    # LEF and GDS by its full path: the technology's own LEF names count from the DEF's folder,
    # and a DEF read elsewhere would lose its vias with no more than a warning
    tech = db.Technology()
    tech.load(os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd", "sky130hd.lyt"))
    options = tech.load_layout_options
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.lef_files = [os.path.join(cells, "techlef", CELL_LIBRARY + "__nom.tlef"),
                        os.path.join(cells, "lef", CELL_LIBRARY + ".lef")] + \
        [os.path.abspath(os.path.join(views, master + ".lef")) for master in MASTERS]
    config.macro_layout_files = [os.path.join(cells, "gds", CELL_LIBRARY + ".gds")] + \
        [os.path.join(pdk, "sky130_sram_macros", "gds", master + ".gds") for master in MASTERS]
    options.lefdef_config = config

    print(f"gds merge: reading {def_file}")
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # Read each SRAM's own GDS over its cell. Through the DEF reader a macro keeps only the layers
    # of the technology's layer map, so the device layers of the SRAMs would be lost.
    for master in MASTERS:
        cell = layout.cell(master)
        if cell is None:
            sys.exit(f"gds merge: {master} is not placed")
        cell.prune_subcells()
        cell.clear()
        macro_options = db.LoadLayoutOptions()
        macro_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
        layout.read(os.path.join(pdk, "sky130_sram_macros", "gds", master + ".gds"), macro_options)
        print(f"gds merge: {master} read from its own GDS")
    check_macros(layout, pdk)

    # Check that every placed master came with its layout, and that the routing has its vias
    empty = []
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") and cell.bbox().empty():
            empty.append(cell.name)
    if empty:
        sys.exit(f"gds merge: {len(empty)} cells without layout, such as {', '.join(sorted(empty)[:5])}")
    for master in MASTERS:
        found = layout.cell(master)
        if found is None or found.bbox().empty():
            sys.exit(f"gds merge: no layout for {master}")
    routed = signal_vias(def_file)
    if routed == 0:
        sys.exit(f"gds merge: {def_file} has no routed signal vias")
    cuts = 0
    for name, (number, datatype) in VIA_LAYERS.items():
        index = layout.find_layer(number, datatype)
        count = 0
        if index is not None:
            count = sum(1 for _ in top.begin_shapes_rec(index))
        print(f"gds merge: {name} {count} shapes")
        cuts += count
    print(f"gds merge: {routed} signal vias in the DEF, {cuts} via cuts on via to via3 in the GDS")
    if cuts < routed:
        sys.exit("gds merge: fewer via cuts than signal vias, the routing lost its vias")

    # Draw every top-level pin shape on its metal too. The DEF reader puts pins on the pin datatype
    # only, so a chip wire that ends on a pin's outer part would touch no metal.
    for name, (number, pin_type, drawing_type) in PIN_LAYERS.items():
        pin_index = layout.find_layer(number, pin_type)
        if pin_index is None:
            sys.exit(f"gds merge: no {name} pin shapes")
        drawing_index = layout.layer(number, drawing_type)
        pins = db.Region(top.shapes(pin_index))
        if pins.is_empty():
            sys.exit(f"gds merge: no {name} pin shapes in the top cell {top.name}")
        bare = pins - db.Region(top.begin_shapes_rec(drawing_index))
        top.shapes(drawing_index).insert(pins)
        print(f"gds merge: {name}: {pins.count()} pin shapes drawn, {bare.area() * layout.dbu ** 2:.3f} um2 of them "
              f"had no metal before")

    layout.write(out_file)
    print(f"gds merge: wrote {out_file} with top cell {top.name}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
