#!/usr/bin/env python3
import argparse
import re

TRACK_ORIGIN = 460
TRACK_PITCH = 3680


def read_masters(lef_paths):
    width = {}
    signals = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                signals[name] = 0
                pin = None
            elif name and words[:1] == ["SIZE"]:
                width[name] = round(float(words[1]) * 1000)
            elif name and words[:1] == ["PIN"]:
                pin = words[1]
                if pin not in ("VPB", "VNB"):
                    signals[name] += 1
            elif name and pin and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
                if pin not in ("VPB", "VNB"):
                    signals[name] -= 1
                pin = None
    return width, signals


def add_route(lines, net, route):
    section = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    start = next(index for index in range(section, len(lines)) if lines[index].startswith(f"    - {net} "))
    end = next(index for index in range(start, len(lines)) if lines[index].rstrip().endswith(";"))
    lines[end] = lines[end].rstrip()[:-1].rstrip() + f"\n      + ROUTED {route} ;\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("good")
    parser.add_argument("bad")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    width, signals = read_masters(args.lef)
    lines = open(args.good).readlines()

    # a met4 wire and a via3 on reserved tracks in the channel between the memories
    wire_x = TRACK_ORIGIN + 350 * TRACK_PITCH
    via_x = TRACK_ORIGIN + 352 * TRACK_PITCH
    add_route(lines, "_0002_", f"met4 ( {wire_x} 600000 ) ( * 610000 )")
    add_route(lines, "_0003_", f"met3 ( {via_x} 700000 ) M3M4_PR")

    # a met4 wire on a reserved track in the strip above the state memory's pin edge at y 442.40 um
    strip_x = TRACK_ORIGIN + 281 * TRACK_PITCH
    add_route(lines, "_0004_", f"met4 ( {strip_x} 442600 ) ( * 443200 )")

    # clock trunk on met2
    add_route(lines, "clk", "met2 ( 1400000 650000 ) ( 1450000 * )")

    # a cell of five or more signal pins pushed against its right neighbour
    placement = re.compile(r"^(\s+- (\S+) (\S+) .*\+ PLACED \( )(-?\d+) (-?\d+)( \) \S+ ;)")
    rows = {}
    for index, line in enumerate(lines):
        match = placement.match(line)
        if match and signals.get(match.group(3), 0) > 0:
            rows.setdefault(int(match.group(5)), []).append((int(match.group(4)), index, match))
    moved = None
    for y in sorted(rows):
        cells = sorted(rows[y])
        for (x, index, match), (next_x, _, _) in zip(cells, cells[1:]):
            master = match.group(3)
            if signals[master] >= 5 and next_x - (x + width[master]) >= 460:
                new_x = next_x - width[master]
                lines[index] = f"{match.group(1)}{new_x} {y}{match.group(6)}\n"
                moved = (match.group(2), x, new_x, y)
                break
        if moved:
            break

    open(args.bad, "w").writelines(lines)
    print(f"met4 wire at x {wire_x / 1000:.2f} um, via at x {via_x / 1000:.2f} um, strip wire at x {strip_x / 1000:.2f} um, met2 on clk")
    print(f"{moved[0]} moved from x {moved[1] / 1000:.2f} to {moved[2] / 1000:.2f} um in the row at y {moved[3] / 1000:.2f}")


if __name__ == "__main__":
    main()
