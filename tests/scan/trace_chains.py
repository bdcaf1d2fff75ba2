#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

CHAINS = 8
HOST_CHAIN = 7
BUFFER = re.compile(r"(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)$")
INVERTER = re.compile(r"(inv|clkinv|clkinvlp)$")

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def cell_kind(master):
    match = re.match(r"sky130_fd_sc_hd__(\w+?)_\d+$", master)
    return match.group(1) if match else master


def parse(path):
    text = open(path).read()
    pins = {}
    loads = defaultdict(list)
    masters = {}
    for master, name, body in INSTANCE.findall(text):
        name = name.strip()
        masters[name] = master
        pins[name] = {}
        for pin, net in CONNECTION.findall(body):
            net = net.strip()
            if not net:
                continue
            pins[name][pin] = net
            loads[net].append((name, pin))
    return masters, pins, loads


# scan inputs and the scan port that a net reaches through buffers and inverters
def next_stage(net, masters, pins, loads, out_port):
    found = []
    frontier = [(net, 0)]
    seen = {net}
    while frontier:
        current, parity = frontier.pop()
        if current == out_port:
            found.append(("port", out_port, parity))
        for inst, pin in loads[current]:
            kind = cell_kind(masters[inst])
            if pin == "SCD":
                found.append(("flop", inst, parity))
            elif pin == "A" and (BUFFER.match(kind) or INVERTER.match(kind)):
                output = pins[inst].get("Y" if INVERTER.match(kind) else "X")
                if output and output not in seen:
                    seen.add(output)
                    frontier.append((output, parity ^ bool(INVERTER.match(kind))))
    return found


def clock_of(inst, pins, drivers):
    net = pins[inst].get("CLK")
    for _ in range(64):
        if net in ("clk", "host_clk") or net is None:
            return net
        if net not in drivers:
            return None
        driver = drivers[net]
        cell = pins[driver]
        net = cell.get("CLK", cell.get("A"))
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", required=True)
    args = parser.parse_args()

    masters, pins, loads = parse(args.netlist)
    if not masters:
        print(f"FAIL scan trace: no cells read from {args.netlist}")
        return 1
    drivers = {}
    for inst, connections in pins.items():
        for pin in ("X", "Y", "Q", "GCLK"):
            if pin in connections:
                drivers[connections[pin]] = inst
    scan_flops = {inst for inst, connections in pins.items() if "SCD" in connections or
                  re.match(r"sky130_fd_sc_hd__s\w*df", masters[inst])}

    failures = 0
    chained = set()
    plusargs = []
    print(f"{'chain':>5} {'clock':>9} {'flops':>6} {'inverted':>8}  result")
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        out_port = f"scan_out[{chain}]"
        length = 0
        parity = 0
        clocks = set()
        verdict = "ok"
        while True:
            found = next_stage(net, masters, pins, loads, out_port)
            if len(found) != 1:
                names = ", ".join(item[1] for item in found[:3]) or "nothing"
                verdict = f"broken after {length} flops: {net} reaches {names}"
                break
            kind, target, step = found[0]
            parity ^= step
            if kind == "port":
                break
            if target in chained:
                verdict = f"loop or shared flop at {target}"
                break
            chained.add(target)
            clocks.add(clock_of(target, pins, drivers))
            length += 1
            net = pins[target].get("Q")
            if net is None:
                verdict = f"broken at {target}: Q unconnected"
                break
        expected = "host_clk" if chain == HOST_CHAIN else "clk"
        if verdict == "ok" and clocks != {expected}:
            verdict = f"clocks {sorted(str(clock) for clock in clocks)}, expected {expected}"
        if verdict != "ok":
            failures += 1
        print(f"{chain:>5} {expected:>9} {length:>6} {parity:>8}  {verdict}")
        if verdict == "ok":
            plusargs.append(f"+chain_length_{chain}={length}")
            plusargs.append(f"+chain_invert_{chain}={parity}")

    outside = sorted(scan_flops - chained)
    print(f"scan flops {len(scan_flops)}, in chains {len(chained)}, outside chains {len(outside)}")
    for inst in outside[:5]:
        print(f"  outside: {inst}")
    if outside:
        failures += 1

    with open(args.plusargs, "w") as handle:
        handle.write("\n".join(plusargs) + "\n")
    if failures:
        print(f"FAIL scan trace: {failures} faults")
        return 1
    print("PASS scan trace")
    return 0


if __name__ == "__main__":
    sys.exit(main())
