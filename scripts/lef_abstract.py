#!/usr/bin/env python3
import argparse
import difflib
import re
import sys
from collections import defaultdict
from decimal import Decimal, InvalidOperation
from pathlib import Path

DBU = 1000
TRACK_OFFSET = 460
TRACK_PITCH = 3680
TRACK_HALF_WIDTH = 450
SUPPLY_USES = ("POWER", "GROUND")
SHOWN_DIFFERENCES = 12


class Failure(Exception):
    pass


def um(value):
    return f"{value / DBU:.3f}"


def statements(path):
    # yield (line number, tokens) per statement, with comments dropped
    buffer, start = [], None
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        if start is None:
            start = number
        buffer += line.split()
        if buffer[-1] == ";" or buffer[0] in ("END", "PIN", "MACRO", "PORT", "OBS", "UNITS") and ";" not in buffer:
            yield start, buffer
            buffer, start = [], None
    if buffer:
        raise Failure(f"{path}: line {start}: statement not closed")


class Abstract:
    def __init__(self):
        self.name = None
        self.fields = {}
        self.pins = {}
        self.obstructions = defaultdict(list)


def coordinate(token, where):
    try:
        value = Decimal(token) * DBU
    except InvalidOperation:
        raise Failure(f"{where}: {token!r} is not a number")
    if value != value.to_integral_value():
        raise Failure(f"{where}: {token} is finer than the database unit")
    return int(value)


def rectangle(tokens, where):
    if len(tokens) != 6 or tokens[-1] != ";":
        raise Failure(f"{where}: RECT is not parsed: {' '.join(tokens)}")
    x0, y0, x1, y1 = (coordinate(token, where) for token in tokens[1:5])
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


def read(path):
    if not path.is_file():
        raise Failure(f"LEF {path} is missing")
    abstract = Abstract()
    context = []
    pin = layer = None
    for number, tokens in statements(path):
        where = f"{path}:{number}"
        keyword = tokens[0]
        section = context[-1] if context else None
        if keyword == "END":
            if not context:
                if tokens[1:] == ["LIBRARY"]:
                    continue
                raise Failure(f"{where}: END without a section")
            context.pop()
            continue
        if section is None:
            if keyword == "MACRO":
                if abstract.name:
                    raise Failure(f"{where}: a second MACRO {tokens[1]}")
                abstract.name = tokens[1]
                context.append("MACRO")
            elif keyword == "UNITS":
                context.append("UNITS")
            elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                pass
            else:
                raise Failure(f"{where}: {keyword} is not parsed")
        elif section == "UNITS":
            if tokens[:2] == ["DATABASE", "MICRONS"] and int(tokens[2]) % DBU:
                raise Failure(f"{where}: database unit {tokens[2]} is not a multiple of {DBU}")
        elif section == "MACRO":
            if keyword in ("CLASS", "SYMMETRY", "SITE"):
                abstract.fields[keyword] = " ".join(tokens[1:-1])
            elif keyword in ("SIZE", "ORIGIN", "FOREIGN"):
                numbers = [token for token in tokens[1:-1] if token != "BY"]
                if keyword == "FOREIGN":
                    name, numbers = numbers[0] + " ", numbers[1:]
                else:
                    name = ""
                abstract.fields[keyword] = name + " ".join(um(coordinate(token, where)) for token in numbers[:2])
            elif keyword == "PIN":
                pin = {"DIRECTION": None, "USE": "SIGNAL", "SHAPE": None, "rects": []}
                abstract.pins[tokens[1]] = pin
                context.append("PIN")
            elif keyword == "OBS":
                layer = None
                context.append("OBS")
            else:
                raise Failure(f"{where}: {keyword} in MACRO is not parsed")
        elif section == "PIN":
            if keyword in ("DIRECTION", "USE", "SHAPE"):
                pin[keyword] = " ".join(tokens[1:-1])
            elif keyword.startswith("ANTENNA"):
                # antenna figures follow the routing, so they stay out of the summary
                pass
            elif keyword == "PORT":
                layer = None
                context.append("PORT")
            else:
                raise Failure(f"{where}: {keyword} in PIN is not parsed")
        elif section in ("PORT", "OBS"):
            if keyword == "LAYER":
                layer = tokens[1]
            elif keyword == "RECT" and layer:
                shape = (layer,) + rectangle(tokens, where)
                if section == "PORT":
                    pin["rects"].append(shape)
                else:
                    abstract.obstructions[layer].append(shape[1:])
            else:
                raise Failure(f"{where}: {keyword} in {section} is not parsed")
        else:
            raise Failure(f"{where}: {keyword} is not parsed")
    if context:
        raise Failure(f"{path}: {context[-1]} is not closed")
    if not abstract.name or "SIZE" not in abstract.fields:
        raise Failure(f"{path}: no MACRO with a SIZE")
    return abstract


def merged(intervals):
    result = []
    for low, high in sorted(intervals):
        if result and low <= result[-1][1]:
            result[-1][1] = max(result[-1][1], high)
        else:
            result.append([low, high])
    return result


def free(intervals, low, high):
    gaps, position = [], low
    for start, end in merged(intervals):
        if start > position:
            gaps.append((position, min(start, high)))
        position = max(position, end)
    if position < high:
        gaps.append((position, high))
    return [(start, end) for start, end in gaps if end > start]


def openings(rects, width, height):
    # free area of a layer as x slabs, each with its free y intervals
    edges = sorted({0, width} | {x for rect in rects for x in (rect[0], rect[2]) if 0 < x < width})
    by_start = sorted(rects)
    active, index, slabs = [], 0, []
    for left, right in zip(edges, edges[1:]):
        while index < len(by_start) and by_start[index][0] <= left:
            active.append(by_start[index])
            index += 1
        active = [rect for rect in active if rect[2] > left]
        gaps = tuple(free([(rect[1], rect[3]) for rect in active if rect[0] < right], 0, height))
        if slabs and slabs[-1][1] == left and slabs[-1][2] == gaps:
            slabs[-1][1] = right
        else:
            slabs.append([left, right, gaps])
    return [(left, right, gaps) for left, right, gaps in slabs if gaps]


def track_of(left, right):
    centre2 = left + right
    if (centre2 - 2 * TRACK_OFFSET) % (2 * TRACK_PITCH) == 0:
        return (centre2 - 2 * TRACK_OFFSET) // (2 * TRACK_PITCH)
    return None


def spans(gaps):
    return " ".join(f"{um(low)}-{um(high)}" for low, high in gaps)


def summary(abstract):
    width, height = (coordinate(value, "SIZE") for value in abstract.fields["SIZE"].split())
    lines = [f"macro {abstract.name}"]
    for field in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
        value = abstract.fields.get(field, "0.000 0.000" if field == "ORIGIN" else None)
        if value is not None:
            lines.append(f"{field.lower()} {value}")

    signals = {name: pin for name, pin in abstract.pins.items() if pin["USE"] not in SUPPLY_USES}
    supplies = {name: pin for name, pin in abstract.pins.items() if pin["USE"] in SUPPLY_USES}
    lines.append(f"pins {len(signals)} signal, {len(supplies)} supply")

    # signal pins
    for name in sorted(signals):
        pin = signals[name]
        if not pin["rects"]:
            lines.append(f"pin {name} {pin['DIRECTION']} {pin['USE']} no shape")
        for layer, *box in sorted(pin["rects"]):
            lines.append(f"pin {name} {pin['DIRECTION']} {pin['USE']} {layer} {' '.join(map(um, box))}")

    # supply straps, one line per column
    for name in sorted(supplies):
        pin = supplies[name]
        columns = defaultdict(list)
        for layer, x0, y0, x1, y1 in pin["rects"]:
            columns[(layer, x0, x1)].append((y0, y1))
        tallest = max((y1 - y0 for _, _, y0, _, y1 in pin["rects"]), default=0)
        lines.append(f"supply {name} {pin['DIRECTION']} {pin['USE']} {len(pin['rects'])} shapes "
                     f"in {len(columns)} columns, tallest {um(tallest)}")
        for (layer, x0, x1), segments in sorted(columns.items(), key=lambda item: (item[0][1], item[0])):
            lines.append(f"strap {name} {layer} x {um(x0)} {um(x1)} y {spans(sorted(segments))}")

    # obstructions, as the openings left in each layer
    pin_shapes = defaultdict(list)
    for name, pin in abstract.pins.items():
        for layer, *box in pin["rects"]:
            pin_shapes[layer].append((name, box))
    for layer, rects in abstract.obstructions.items():
        x0 = min(rect[0] for rect in rects)
        y0 = min(rect[1] for rect in rects)
        x1 = max(rect[2] for rect in rects)
        y1 = max(rect[3] for rect in rects)
        slabs = openings(rects, width, height)
        lines.append(f"obs {layer} extent {um(x0)} {um(y0)} {um(x1)} {um(y1)}, {len(slabs)} openings")
        for left, right, gaps in slabs:
            track = track_of(left, right)
            if track is not None:
                lines.append(f"open {layer} x {um(left)} {um(right)} track {track} y {spans(gaps)}")
                continue
            for low, high in gaps:
                inside = sorted(name for name, box in pin_shapes[layer]
                                if left <= box[0] and box[2] <= right and low <= box[1] and box[3] <= high)
                near = sorted(name for name, box in pin_shapes[layer]
                              if box[0] - TRACK_HALF_WIDTH < right and left < box[2] + TRACK_HALF_WIDTH
                              and low <= box[1] and box[3] <= high)
                label = "pin " + " ".join(inside) if inside else "beside pin " + " ".join(near) if near else "other"
                lines.append(f"open {layer} x {um(left)} {um(right)} {label} y {spans([(low, high)])}")

    # reserved met4 tracks, free 0.45 um to either side of the centre
    blocked = abstract.obstructions.get("met4", []) + [tuple(box) for layer, boxes in pin_shapes.items()
                                                       if layer == "met4" for _, box in boxes]
    tracks = {"full": 0, "part": 0, "closed": 0}
    rows = []
    track = 0
    while TRACK_OFFSET + TRACK_PITCH * track < width:
        centre = TRACK_OFFSET + TRACK_PITCH * track
        left, right = centre - TRACK_HALF_WIDTH, centre + TRACK_HALF_WIDTH
        gaps = free([(rect[1], rect[3]) for rect in blocked if rect[0] < right and rect[2] > left], 0, height)
        state = "full" if gaps == [(0, height)] else "part" if gaps else "closed"
        tracks[state] += 1
        rows.append(f"track {track} x {um(centre)} {state} y {spans(gaps) or '-'}")
        track += 1
    lines.append(f"reserved met4 tracks {track}: {tracks['full']} open over the full height, "
                 f"{tracks['part']} in parts, {tracks['closed']} closed")
    lines += rows
    return lines


def first_pin(lines):
    for line in lines:
        match = re.match(r"[-+](pin|supply|strap) (\S+)", line)
        if match:
            return match.group(2)
    return None


def main():
    parser = argparse.ArgumentParser(description="canonical summary of a block's LEF abstract")
    parser.add_argument("lef", type=Path)
    parser.add_argument("-o", "--output", type=Path, help="write the summary here, not to stdout")
    parser.add_argument("--note", help="comment line to put first, for a reference")
    parser.add_argument("--check", type=Path, metavar="REF", help="compare the summary with REF")
    args = parser.parse_args()

    try:
        lines = summary(read(args.lef))
    except Failure as failure:
        print(f"FAIL {failure}", file=sys.stderr)
        return 1

    text = "".join(f"{line}\n" for line in ([f"# {args.note}"] if args.note else []) + lines)
    if args.output:
        args.output.parent.mkdir(parents=True, exist_ok=True)
        args.output.write_text(text)
    elif not args.check:
        sys.stdout.write(text)
    if not args.check:
        return 0

    if not args.check.is_file():
        print(f"FAIL reference {args.check} is missing", file=sys.stderr)
        return 1
    reference = [line for line in args.check.read_text().splitlines() if not line.startswith("#")]
    if not reference:
        print(f"FAIL reference {args.check} is empty", file=sys.stderr)
        return 1
    difference = [line for line in difflib.unified_diff(reference, lines, str(args.check), str(args.lef),
                                                          n=0, lineterm="")]
    if difference:
        changed = [line for line in difference[2:] if line[:1] in "+-"]
        pin = first_pin(changed)
        cause = f", first at pin {pin}" if pin else ""
        print(f"FAIL {args.lef} differs from {args.check} in {len(changed)} lines{cause}")
        for line in difference[:SHOWN_DIFFERENCES]:
            print(line)
        return 1
    print(f"PASS {args.lef} equals {args.check} ({len(lines)} lines)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
