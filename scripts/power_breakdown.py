#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
import tomllib
from collections import defaultdict, deque
from pathlib import Path

TOLERANCE_MW = 0.01
CLOCK_PORTS = ("clk", "host_clk")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO", "dout0", "dout1"}
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# cell families of sky130_fd_sc_hd by kind
REGISTER = re.compile(r"s?e?df(x|r|s|b)\w*|dl(x|r)\w*")
CLOCK_GATE = re.compile(r"s?dlclkp$")
PHYSICAL = re.compile(r"(fill|tap\w*|decap|diode|fakediode|lpflow_decapkapwr)$")
BUFFER = re.compile(r"(buf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds|bufbuf|inv|clkinv|clkinvlp|bufinv)$")
LOGIC = re.compile(
    r"(a|o)\d+[a-z0-9]*|(and|or|nand|nor)\d[a-z]*|x(n)?or\d|mux\d[a-z0-9]*|maj3|fa|fah\w*|ha"
    r"|conb|einvn|einvp|ebufn|probe_p|probec_p$"
)

# units that get a level more than the top-level instance
DETAIL = [
    re.compile(r"u_lane\[\d+\]\.u_lane\.u_registers"),
    re.compile(r"u_engine\.u_loops\.u_cordic"),
    re.compile(r"u_engine\.u_loops"),
    re.compile(r"u_engine\.u_carriers"),
]


class Failure(Exception):
    pass


def family(cell):
    if cell.startswith("sky130_sram_"):
        return "macro", cell
    match = re.fullmatch(r"sky130_fd_sc_hd__(\w+?)(_\d+)?", cell)
    if not match:
        return None, cell
    name = match.group(1)
    if CLOCK_GATE.fullmatch(name):
        return "clock_gate", name
    if REGISTER.fullmatch(name):
        return "register", name
    if PHYSICAL.fullmatch(name):
        return "physical", name
    if BUFFER.fullmatch(name):
        return "buffer", name
    if LOGIC.fullmatch(name):
        return "logic", name
    return None, name


def plain(name):
    return name.strip().replace("\\", "")


def unit_of(path):
    parts = path.split(".")
    if len(parts) < 2:
        return None
    for pattern in DETAIL:
        match = pattern.match(path)
        if match and path[match.end():match.end() + 1] == ".":
            return match.group(0)
    return parts[0]


def flat_unit(name, units):
    # clones of a clock gate carry a flattened path (u_lane[0].u_lane as u_lane_0__u_lane)
    name = plain(name)
    if "." in name:
        return unit_of(name)
    name = re.sub(r"^clone_\d+_", "", name)
    flat = {re.sub(r"[.\[\]]", "_", unit) + "_": unit for unit in units}
    matches = [prefix for prefix in flat if name.startswith(prefix)]
    return flat[max(matches, key=len)] if matches else None


def read_table(path):
    if not path.is_file():
        raise Failure(f"power table {path} is missing")
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise Failure(f"{path}: line 1 is not the header {' '.join(COLUMNS)}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not fields[0] or not fields[1].strip():
                    raise ValueError
                values = [float(field) for field in fields[2:]]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                raise Failure(f"{path}: line {number} is not parsed: {line.rstrip()[:120]!r}")
            if not math.isclose(sum(values[:3]), values[3], rel_tol=1e-6, abs_tol=1e-15):
                raise Failure(f"{path}: line {number}: total_w of {fields[0]} is not the sum of its parts")
            if fields[0] in rows:
                raise Failure(f"{path}: line {number}: instance {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], values[3])
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def read_report(path):
    if not path.is_file():
        raise Failure(f"report {path} is missing")
    try:
        report = json.loads(path.read_text())
        power = float(report["figures"]["power_mw"])
    except (ValueError, KeyError, TypeError):
        raise Failure(f"{path}: no figures.power_mw")
    if report.get("checks", {}).get("power", {}).get("status") != "pass":
        raise Failure(f"{path}: the power check did not pass")
    return power


def read_netlist(path):
    if not path.is_file():
        raise Failure(f"netlist {path} is missing")
    text = "\n".join(line for line in path.read_text().splitlines() if not line.lstrip().startswith("//"))
    instances = {}
    statement = re.compile(
        r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s*|[^()]*?)\s*\)")
    for match in statement.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in connection.findall(body)}
        instances[plain(name)] = (cell, pins)
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]']+)\s*;", text, re.M):
        aliases[plain(left)] = plain(right)
    if not instances:
        raise Failure(f"{path}: no instances")
    return instances, aliases


def read_components(path):
    if not path.is_file():
        raise Failure(f"DEF {path} is missing")
    cells = {}
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                break
        else:
            raise Failure(f"{path}: no COMPONENTS section")
        for line in layout:
            if line.startswith("END COMPONENTS"):
                return cells
            fields = line.split()
            if fields and fields[0] == "-":
                cells[plain(fields[1])] = fields[2]
    raise Failure(f"{path}: COMPONENTS section is not closed")


def read_charges(path):
    if not path.is_file():
        raise Failure(f"limits {path} are missing")
    limits = tomllib.loads(path.read_text())
    return limits.get("power", {}).get("macro_mw", {})


def trace_clocks(instances, aliases):
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[aliases.get(net, net)].append((name, pin))

    # walk each port's tree, through buffers and inverters and through clock gates
    tree, gates, sinks, strays = {}, {}, {}, []
    queue = deque((port, port, None) for port in CLOCK_PORTS)
    seen = set()
    while queue:
        net, root, gate = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            kind, _ = family(cell)
            if kind == "buffer" and pin == "A":
                tree[name] = root
                output = pins.get("X") or pins.get("Y")
                if output:
                    queue.append((output, root, gate))
            elif kind == "clock_gate" and pin == "CLK":
                gates[name] = root
                if pins.get("GCLK"):
                    queue.append((pins["GCLK"], root, name))
            elif kind == "register" and pin in ("CLK", "CLK_N", "GATE", "GATE_N"):
                sinks[name] = (root, gate)
            elif kind == "macro" and pin in ("clk0", "clk1"):
                sinks[name] = (root, gate)
            else:
                strays.append((name, pin))
    return tree, gates, sinks, strays


def breakdown(args):
    rows = read_table(args.table)
    reported = read_report(args.report)
    instances, aliases = read_netlist(args.netlist)
    components = read_components(args.layout)
    charges = read_charges(args.limits)

    kinds = {}
    for name, (cell, _) in rows.items():
        if name in instances:
            listed = instances[name][0]
        elif name in components:
            listed = components[name]
            if family(listed)[0] != "physical":
                raise Failure(f"instance {name} ({listed}) is in the DEF but not in the netlist")
        else:
            raise Failure(f"instance {name} of the table is not in the netlist")
        if listed != cell:
            raise Failure(f"instance {name} is {cell} in the table and {listed} in the netlist")
        kind, _ = family(cell)
        if kind is None:
            raise Failure(f"instance {name} is of unknown kind {cell}")
        kinds[name] = kind

    missing = [name for name in instances if name not in rows]
    if missing:
        raise Failure(f"{len(missing)} instances of the netlist are not in the table, first {missing[0]}")

    unlisted = [name for name in components if name not in rows]
    if unlisted:
        raise Failure(f"{len(unlisted)} instances of the DEF are not in the table, first {unlisted[0]}")

    tree, gates, sinks, strays = trace_clocks(instances, aliases)

    groups = defaultdict(lambda: [0, 0.0])
    units = defaultdict(lambda: defaultdict(lambda: [0, 0.0]))
    logic_units = defaultdict(lambda: [0, 0.0])
    gate_power = {}

    def add(group, power, count=1):
        groups[group][0] += count
        groups[group][1] += power

    for name, (cell, watts) in rows.items():
        power = watts * 1e3
        kind = kinds[name]
        if kind == "register":
            if name not in sinks:
                raise Failure(f"register {name}: its clock pin traces to neither a clock gate nor a clock port")
            root, gate = sinks[name]
            state = "gated" if gate else "ungated"
            add(f"registers, {state}", power)
            unit = unit_of(name) or "top level"
            units[unit][state][0] += 1
            units[unit][state][1] += power
        elif kind == "clock_gate":
            add("clock gates", power)
            gate_power[name] = power
        elif kind == "buffer" and name in tree:
            add(f"clock tree, {tree[name]}", power)
        elif kind in ("buffer", "logic"):
            add("combinational cells", power)
            unit = name.split(".")[0] if "." in name else "repair cells and top level"
            logic_units[unit][0] += 1
            logic_units[unit][1] += power
        elif kind == "macro":
            add("SRAM macros, Liberty", power)
            groups["SRAM macros, power.macro_mw"][1] += charges.get(cell, 0.0)
        elif kind == "physical":
            add("physical-only cells", power)

    for name, power in gate_power.items():
        unit = flat_unit(name, list(units)) or "top level"
        units[unit]["clock gates"][0] += 1
        units[unit]["clock gates"][1] += power

    total = sum(power for _, power in groups.values())
    summary = {
        "table": str(args.table),
        "report": str(args.report),
        "netlist": str(args.netlist),
        "total_mw": total,
        "report_power_mw": reported,
        "groups": {group: {"cells": count, "mw": power} for group, (count, power) in sorted(groups.items())},
        "registers": {
            unit: {state: {"cells": count, "mw": power} for state, (count, power) in sorted(states.items())}
            for unit, states in sorted(units.items())
        },
        "combinational": {unit: {"cells": count, "mw": power} for unit, (count, power) in sorted(logic_units.items())},
        "clock_gates_unreached": sorted(set(name for name, row in rows.items() if kinds[name] == "clock_gate") - set(gates)),
        "clock_net_other_loads": len(strays),
    }
    return summary


def show(summary):
    order = ["registers, gated", "registers, ungated", "combinational cells", "clock tree, clk",
             "clock tree, host_clk", "clock gates", "SRAM macros, Liberty", "SRAM macros, power.macro_mw",
             "physical-only cells"]
    groups = summary["groups"]
    order += sorted(set(groups) - set(order))
    total = summary["total_mw"]
    print(f"{'group':<30} {'cells':>7} {'mW':>9} {'share':>7}")
    for group in order:
        if group in groups:
            cells, power = groups[group]["cells"], groups[group]["mw"]
            print(f"{group:<30} {cells:>7} {power:>9.3f} {100 * power / total:>6.1f}%")
    cells = sum(group["cells"] for group in groups.values())
    print(f"{'total':<30} {cells:>7} {total:>9.3f}")
    print(f"{'report figures.power_mw':<30} {'':>7} {summary['report_power_mw']:>9.3f}")

    print()
    print(f"{'registers by unit':<32} {'gated':>7} {'mW':>8} {'ungated':>8} {'mW':>8} {'gates':>6} {'mW':>7}")
    sums = [0] * 6
    for unit, states in list(summary["registers"].items()) + [("total", None)]:
        cells = []
        for state in ("gated", "ungated", "clock gates"):
            entry = states.get(state, {"cells": 0, "mw": 0.0}) if states else {"cells": 0, "mw": 0.0}
            cells += [entry["cells"], entry["mw"]]
        if states is None:
            cells = sums
        sums = [a + b for a, b in zip(sums, cells)]
        print(f"{unit:<32} {cells[0]:>7} {cells[1]:>8.3f} {cells[2]:>8} {cells[3]:>8.3f} {cells[4]:>6} {cells[5]:>7.3f}")

    print()
    print(f"{'combinational cells by unit':<32} {'cells':>7} {'mW':>8}")
    for unit, entry in summary["combinational"].items():
        print(f"{unit:<32} {entry['cells']:>7} {entry['mw']:>8.3f}")
    if summary["clock_gates_unreached"]:
        print(f"clock gates on no clock tree: {len(summary['clock_gates_unreached'])}")
    print(f"other loads of clock nets: {summary['clock_net_other_loads']}")


def compare(summary, other_path):
    other = json.loads(Path(other_path).read_text())
    print()
    print(f"{'group':<30} {'this':>9} {'other':>9} {'change':>9}")
    names = sorted(set(summary["groups"]) | set(other["groups"]))
    for group in names + ["total"]:
        mine = summary["total_mw"] if group == "total" else summary["groups"].get(group, {}).get("mw", 0.0)
        theirs = other["total_mw"] if group == "total" else other["groups"].get(group, {}).get("mw", 0.0)
        print(f"{group:<30} {mine:>9.3f} {theirs:>9.3f} {mine - theirs:>+9.3f}")


def main():
    parser = argparse.ArgumentParser(description="power of a sign-off power run by group of cells")
    parser.add_argument("--table", type=Path, required=True, help="power/instances.tsv of the run")
    parser.add_argument("--report", type=Path, required=True, help="report.json of the run")
    parser.add_argument("--netlist", type=Path, required=True, help="routed Verilog netlist")
    parser.add_argument("--def", dest="layout", type=Path, required=True,
                        help="routed DEF, for the physical-only cells that the netlist leaves out")
    parser.add_argument("--limits", type=Path, required=True, help="limits with power.macro_mw")
    parser.add_argument("--summary", type=Path, help="write the breakdown as JSON here")
    parser.add_argument("--compare", type=Path, help="summary of another layout to set beside this one")
    args = parser.parse_args()

    try:
        summary = breakdown(args)
    except Failure as failure:
        print(f"FAIL {failure}", file=sys.stderr)
        return 1

    show(summary)
    if args.summary:
        args.summary.parent.mkdir(parents=True, exist_ok=True)
        args.summary.write_text(json.dumps(summary, indent=1) + "\n")
    if args.compare:
        compare(summary, args.compare)

    difference = summary["total_mw"] - summary["report_power_mw"]
    if abs(difference) > TOLERANCE_MW:
        print(f"FAIL total {summary['total_mw']:.3f} mW differs from the report's power_mw "
              f"{summary['report_power_mw']:.3f} mW by {difference:+.3f} mW", file=sys.stderr)
        return 1
    print(f"PASS total {summary['total_mw']:.3f} mW matches the report's power_mw within {TOLERANCE_MW} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
