#!/usr/bin/env python3
"""GDS of the routed design."""
import os
import re
import sys

import klayout.db as db

CELL_LIBRARY = "sky130_fd_sc_hd"
MASTERS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_8x1024_8"]
VIA_LAYERS = {"via": (68, 44), "via2": (69, 44), "via3": (70, 44)}


def signal_vias(def_file):
    # count the vias between met1 and met4 in the routed signal nets
    with open(def_file) as source:
        text = source.read()
    nets = re.search(r"^NETS .*?^END NETS", text, re.S | re.M)
    if nets is None:
        return 0
    return len(re.findall(r"\bM[123]M[234]_PR\w*", nets.group(0)))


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

    layout.write(out_file)
    print(f"gds merge: wrote {out_file} with top cell {top.name}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
