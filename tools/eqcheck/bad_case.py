#!/usr/bin/env python3
"""Judge the layout proof's bad case from eqcheck's report.

The search's diagnosis (which cells it names as suspects) comes from parallel
random walks under shares of wall time, so it differs between runs. What is
judged here is what one sweep of the compare points gives every time: the
verdict is not EQUIVALENT, some compare points differ, and every differing
point listed in the report is a register whose data input lies in the
combinational fan-out of the changed cell.

usage: bad_case.py REPORT.json NETLIST.v CHANGED_INSTANCE LIBERTY...
"""
import json
import re
import sys


def output_pins(liberty_files):
    outputs = {}
    for path in liberty_files:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                outputs.setdefault(cell, set())
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs[cell].add(pin)
    return outputs


def read_netlist(path):
    text = open(path).read()
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
    cells = {}
    for match in instance.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: (net or "").strip() for pin, net in connection.findall(body)}
        cells[name.lstrip("\\")] = (master, pins)
    return cells


def main():
    if len(sys.argv) < 5:
        print(__doc__.strip().splitlines()[-1])
        return 2
    report_path, netlist_path, changed = sys.argv[1:4]
    report = json.load(open(report_path))
    verdict = report.get("verdict")
    exit_code = report.get("exit_code")
    if verdict is None or exit_code is None:
        print(f"FAIL {report_path}: no verdict or exit code")
        return 1
    if verdict == "EQUIVALENT" or exit_code not in (1, 2):
        print(f"FAIL the changed netlist gave {verdict} (exit {exit_code})")
        return 1
    diagnosis = report.get("diagnosis")
    if not isinstance(diagnosis, dict) or "failing" not in diagnosis or "failing_found" not in diagnosis:
        print(f"FAIL {report_path}: no list of differing points")
        return 1
    failing = diagnosis["failing"]
    if diagnosis["failing_found"] < 1 or not failing:
        print(f"FAIL {verdict} (exit {exit_code}) with no differing point")
        return 1

    outputs = output_pins(sys.argv[4:])
    cells = read_netlist(netlist_path)
    if changed not in cells:
        print(f"FAIL {changed} is not in {netlist_path}")
        return 1
    readers = {}
    for name, (master, pins) in cells.items():
        if master not in outputs:
            continue
        for pin, net in pins.items():
            if net and pin not in outputs[master]:
                readers.setdefault(net, []).append((name, pin))

    # walk forward through combinational cells to the first register data pins
    reached = set()
    seen = set()
    master, pins = cells[changed]
    nets = [net for pin, net in pins.items() if pin in outputs.get(master, ())]
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in readers.get(net, []):
            reader_master, reader_pins = cells[name]
            if re.search(r"(df|sdf|dl|edf)\w*_\d+$", reader_master.split("__")[-1]) or "sram" in reader_master:
                reached.add(name)
                continue
            nets.extend(net for out_pin, net in reader_pins.items() if out_pin in outputs[reader_master])
    strays = []
    for point in failing:
        register = re.sub(r":\w+$", "", point.get("candidate", ""))
        if register not in reached:
            strays.append(register)
    if diagnosis["failing_found"] > len(reached):
        print(f"FAIL {diagnosis['failing_found']} compare points differ, more than the {len(reached)} registers that {changed} feeds")
        return 1
    if strays:
        print(f"FAIL {len(strays)} differing points lie outside the fan-out of {changed}: {', '.join(strays[:4])}")
        return 1
    print(f"PASS {verdict} (exit {exit_code}): {diagnosis['failing_found']} compare points differ, "
          f"the {len(failing)} listed all in the fan-out of {changed} ({len(reached)} registers)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
