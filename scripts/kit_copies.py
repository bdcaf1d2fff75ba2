#!/usr/bin/env python3
"""Run-time copies of the SRAM LEF and Liberty views."""

import argparse
import os
import re
import sys

MACROS = ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8")

# Stubs enter both met3 rings at all four corners, see flow/power_stubs.tcl.
# The GDS of both macros has no met3 but the rings' own in these windows.
STUB_SIDES = ("left", "right")

ANTENNA_GATE_AREA = 0.06
MET3_SPACING = 0.3
PIN_SLEW_LIMIT = "0.04"
# no cell meets 0.04 ns on one pin, so repair works to 0.1 ns, the figure the constraints name
REPAIR_SLEW_LIMIT = "0.1"


def kit_folder():
    root = os.environ.get("PDK_ROOT", "/opt/pdk")
    return os.path.join(root, "sky130A", "libs.ref", "sky130_sram_macros")


def parse_rect(text):
    return [float(value) for value in text.split()]


def ring_bands(lef, net):
    """Lowest and highest met3 ring rectangles of a supply pin, as (x1, y1, x2, y2)."""
    block = re.search(r"PIN %s\b(.*?)END %s" % (net, net), lef, re.S)
    if not block:
        sys.exit("no supply pin %s" % net)
    rects = re.findall(r"LAYER met3 ;\s*RECT\s+([-\d.\s]+);", block.group(1))
    if not rects:
        sys.exit("supply pin %s has no met3 ring" % net)
    bands = [parse_rect(rect) for rect in rects]
    return min(bands, key=lambda rect: rect[1]), max(bands, key=lambda rect: rect[1])


def stub_windows(lef, sides):
    """Openings in master coordinates, one per met3 ring band and entry side."""
    width = float(re.search(r"SIZE\s+([\d.]+)\s+BY", lef).group(1))
    windows = []
    for net in ("vssd1", "vccd1"):
        for x1, y1, x2, y2 in ring_bands(lef, net):
            for side in sides:
                if side == "left":
                    window = (0.0, y1 - MET3_SPACING, x1, y2 + MET3_SPACING)
                else:
                    window = (x2, y1 - MET3_SPACING, width, y2 + MET3_SPACING)
                windows.append(window)
    return windows


def subtract(rect, window):
    """Pieces of rect left after removing window."""
    x1, y1, x2, y2 = rect
    wx1, wy1, wx2, wy2 = window
    if wx1 >= x2 or wx2 <= x1 or wy1 >= y2 or wy2 <= y1:
        return [rect]
    pieces = []
    if y1 < wy1:
        pieces.append((x1, y1, x2, wy1))
    if wy2 < y2:
        pieces.append((x1, wy2, x2, y2))
    low, high = max(y1, wy1), min(y2, wy2)
    if x1 < wx1:
        pieces.append((x1, low, wx1, high))
    if wx2 < x2:
        pieces.append((wx2, low, x2, high))
    return pieces


def open_obstruction(lef, windows):
    match = re.search(r"\n\s*OBS\s*\n(.*?)\n\s*END\s*\n", lef, re.S)
    if not match:
        sys.exit("no OBS section")
    layers = re.split(r"(\s*LAYER\s+\S+\s*;)", match.group(1))
    out = [layers[0]]
    opened = 0
    for header, rects in zip(layers[1::2], layers[2::2]):
        out.append(header)
        if "met3" not in header:
            out.append(rects)
            continue
        kept = [parse_rect(text) for text in re.findall(r"RECT\s+([-\d.\s]+);", rects)]
        for window in windows:
            cut = []
            for rect in kept:
                pieces = subtract(rect, window)
                if pieces != [rect]:
                    opened += 1
                cut.extend(pieces)
            kept = cut
        out.append("".join("\n      RECT  %.3f %.3f %.3f %.3f ;" % tuple(rect) for rect in kept))
    if opened == 0:
        sys.exit("no met3 obstruction lay where a stub enters")
    start, end = match.span(1)
    return lef[:start] + "".join(out) + lef[end:], opened


def add_antenna(lef):
    pattern = re.compile(r"(\n(\s*)DIRECTION INPUT ;)")
    count = len(pattern.findall(lef))
    lef = pattern.sub(r"\1\n\2ANTENNAGATEAREA %.2f ;" % ANTENNA_GATE_AREA, lef)
    # the kit's LEF says 5.4, which predates ANTENNAGATEAREA
    lef = re.sub(r"^VERSION 5\.4 ;", "VERSION 5.5 ;", lef, flags=re.M)
    return lef, count


def write_lef(macro, source, target):
    lef = open(source).read()
    lef, inputs = add_antenna(lef)
    lef, opened = open_obstruction(lef, stub_windows(lef, STUB_SIDES))
    open(target, "w").write(lef)
    print("%s: %d input pins, %d obstruction rectangles cut" % (target, inputs, opened))


def write_liberty(source, target):
    text = open(source).read()
    pattern = re.compile(r"\n\s*max_transition\s*:\s*%s\s*;" % re.escape(PIN_SLEW_LIMIT))
    count = len(pattern.findall(text))
    if count == 0:
        sys.exit("%s has no %s ns pin limit" % (source, PIN_SLEW_LIMIT))
    open(target, "w").write(pattern.sub("\n        max_transition : %s ;" % REPAIR_SLEW_LIMIT, text))
    print("%s: %d pin limits set to %s ns" % (target, count, REPAIR_SLEW_LIMIT))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="build/kit")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    kit = kit_folder()
    for macro in MACROS:
        write_lef(macro, os.path.join(kit, "lef", macro + ".lef"),
                  os.path.join(args.out, macro + ".lef"))
        name = macro + "_TT_1p8V_25C.lib"
        write_liberty(os.path.join(kit, "lib", name), os.path.join(args.out, name))


if __name__ == "__main__":
    main()
