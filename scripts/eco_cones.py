#!/usr/bin/env python3
import argparse
import re
import sys


def read_liberty(paths):
    """{cell: (input pins, output pins, sequential)}"""
    cells = {}
    for path in paths:
        cell = pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell, pin = match.group(1), None
                cells[cell] = (set(), set(), False)
                continue
            if cell is None:
                continue
            if re.match(r"\s*(ff|latch|statetable|ff_bank|latch_bank)\s*\(", line) or "clock_gating_integrated_cell" in line:
                inputs, outputs, _ = cells[cell]
                cells[cell] = (inputs, outputs, True)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(input|output|inout)", line)
            if match and pin:
                cells[cell][0 if match.group(1) == "input" else 1].add(pin)
    return cells


def read_netlist(path):
    text = open(path).read()
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
    cells = {}
    for match in instance.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        cells[name.lstrip("\\")] = (master, {pin: (net or "").strip().lstrip("\\") for pin, net in connection.findall(body)})
    return ports, cells


def main():
    parser = argparse.ArgumentParser(description="the fan-in cones of registers in a flat netlist, as cells and connections to copy")
    parser.add_argument("netlist")
    parser.add_argument("--registers", required=True, help="a file with a register instance on each line, whose data input is copied")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--pin", default="D", help="the registers' data pin")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    ports, cells = read_netlist(args.netlist)
    unknown = sorted({master for master, _ in cells.values() if master not in library})
    if unknown:
        print(f"FAIL cells without a Liberty view: {' '.join(unknown[:5])}")
        return 1
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in library[master][1] and net:
                drivers.setdefault(net, []).append((name, pin))

    copied = {}
    nets = {}
    lines = []
    boundary = {}

    # a net of the netlist becomes a new net of the copy, or an existing one by its driver
    def source(net):
        if net in nets:
            return nets[net]
        if re.fullmatch(r"\d+'[bh][01]", net):
            raise ValueError(f"constant {net} in a cone")
        found = drivers.get(net, [])
        if len(found) > 1:
            raise ValueError(f"net {net} has {len(found)} drivers")
        if not found:
            if ports.get(net) != "input":
                raise ValueError(f"net {net} has no driver")
            nets[net] = f"@port\t{net}"
            boundary[net] = nets[net]
            return nets[net]
        name, pin = found[0]
        master, pins = cells[name]
        inputs, outputs, sequential = library[master]
        if sequential or len(outputs) != 1:
            nets[net] = f"@pin\t{name}\t{pin}"
            boundary[net] = nets[net]
            return nets[net]
        nets[net] = f"{args.prefix}_net_{len([n for n in nets.values() if not n.startswith('@')]) + 1}"
        copy = f"{args.prefix}_cell_{len(copied) + 1}"
        copied[name] = copy
        lines.append(f"cell\t{copy}\t{master}\t{name}")
        lines.append(f"connect\t{copy}\t{pin}\t{nets[net]}")
        for other, other_net in sorted(pins.items()):
            if other in inputs:
                lines.append(f"connect\t{copy}\t{other}\t{source(other_net)}")
        return nets[net]

    registers = [line.strip() for line in open(args.registers) if line.strip()]
    if not registers:
        print(f"FAIL {args.registers} names no register")
        return 1
    sizes = []
    try:
        for register in registers:
            if register not in cells:
                raise ValueError(f"no register {register}")
            master, pins = cells[register]
            if not library[master][2] or args.pin not in pins:
                raise ValueError(f"{register} ({master}) is not a register with pin {args.pin}")
            before = len(copied)
            net = source(pins[args.pin])
            if net.startswith("@"):
                raise ValueError(f"{register} takes {pins[args.pin]} with no logic between")
            lines.append(f"register\t{register}\t{args.pin}\t{net}")
            sizes.append((register, len(copied) - before))
    except (ValueError, RecursionError) as error:
        print(f"FAIL {error}")
        return 1

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    for register, size in sizes:
        print(f"{register}: {size} new cells")
    print(f"{len(copied)} cells and {len(nets) - len(boundary)} nets to copy, {len(boundary)} existing nets read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
