#!/usr/bin/env python3
"""Run-time copies of the SRAM views for the flow."""
import os
import re
import sys

MASTERS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_8x1024_8"]
ANTENNA_GATE_AREA = 0.06


def lef_with_antenna(text):
    # add a gate area to every input pin, since the kit's LEF has none and the router's antenna
    # repair would otherwise not see the SRAM inputs
    out = []
    pin = None
    for line in text.splitlines(keepends=True):
        start = re.match(r"\s*PIN\s+(\S+)", line)
        if start:
            pin = start.group(1)
        if pin and re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            out.append(line)
            indent = re.match(r"(\s*)", line).group(1)
            out.append(f"{indent}ANTENNAGATEAREA {ANTENNA_GATE_AREA} ;\n")
            continue
        if pin and re.match(rf"\s*END\s+{re.escape(pin)}\s*$", line):
            pin = None
        out.append(line)
    return "".join(out)


def lib_without_pin_slew(text):
    # drop the 0.04 ns limit on address and mask pins, which no cell meets; the SDC sets the limit
    kept = [line for line in text.splitlines(keepends=True)
            if not re.match(r"\s*max_transition\s*:\s*0\.04\s*;", line)]
    return "".join(kept)


def main():
    out_dir = sys.argv[1]
    kit = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_sram_macros")
    os.makedirs(out_dir, exist_ok=True)
    for master in MASTERS:
        with open(os.path.join(kit, "lef", master + ".lef")) as source:
            lef = lef_with_antenna(source.read())
        pins = lef.count("ANTENNAGATEAREA")
        with open(os.path.join(out_dir, master + ".lef"), "w") as target:
            target.write(lef)
        with open(os.path.join(kit, "lib", master + "_TT_1p8V_25C.lib")) as source:
            original = source.read()
        lib = lib_without_pin_slew(original)
        dropped = original.count("\n") - lib.count("\n")
        if pins == 0 or dropped == 0:
            sys.exit(f"macro_views: {master}: {pins} antenna areas added, {dropped} limits dropped")
        with open(os.path.join(out_dir, master + ".lib"), "w") as target:
            target.write(lib)
        print(f"macro_views: {master}: {pins} input pins with antenna area, {dropped} slew limits dropped")


if __name__ == "__main__":
    main()
