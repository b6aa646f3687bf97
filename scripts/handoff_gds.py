#!/usr/bin/env python3
"""Hand-off GDS of the routed design."""
import sys

import klayout.db as db

# met2 and met5 of sky130: (layer, pin datatype, drawing datatype)
PIN_LAYERS = {"met2": (69, 16, 20), "met5": (72, 16, 20)}


def main():
    source, target = sys.argv[1:3]
    print(f"hand-off gds: reading {source}")
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()

    # Draw every pin shape of the top cell on its metal too. The GDS writer puts the pins on the
    # pin datatype only, so a chip wire that ends on the pin's outer part would touch no metal.
    for name, (number, pin_type, drawing_type) in PIN_LAYERS.items():
        pin_index = layout.find_layer(number, pin_type)
        if pin_index is None:
            sys.exit(f"hand-off gds: no {name} pin shapes in {source}")
        drawing_index = layout.layer(number, drawing_type)
        pins = db.Region(top.shapes(pin_index))
        if pins.is_empty():
            sys.exit(f"hand-off gds: no {name} pin shapes in the top cell {top.name}")
        bare = pins - db.Region(top.begin_shapes_rec(drawing_index))
        top.shapes(drawing_index).insert(pins)
        print(f"hand-off gds: {name}: {pins.count()} pin shapes, {bare.area() * layout.dbu ** 2:.3f} um2 of them "
              f"not drawn before")

    layout.write(target)
    print(f"hand-off gds: wrote {target} with top cell {top.name}")


if __name__ == "__main__":
    main()
