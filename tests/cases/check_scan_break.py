#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
from trace_chains import INSTANCE, next_stage, parse  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("broken")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=1000)
    args = parser.parse_args()

    masters, pins, loads = parse(args.netlist)
    net = f"scan_in[{args.chain}]"
    target = None
    for _ in range(args.position):
        found = next_stage(net, masters, pins, loads, f"scan_out[{args.chain}]")
        if len(found) != 1 or found[0][0] != "flop":
            sys.exit(f"chain {args.chain} is already broken before position {args.position}")
        target = found[0][1]
        net = pins[target]["Q"]

    # the flop takes its functional input while shifting, as if its scan mux were bypassed
    data = pins[target]["D"]
    text = open(args.netlist).read()
    for match in INSTANCE.finditer(text):
        if match.group(2).strip() != target:
            continue
        body = re.sub(r"\.SCD\s*\((\\\S+\s|[^()\s]*)\s*\)", lambda _: f".SCD({data} )", match.group(3), count=1)
        text = text[:match.start(3)] + body + text[match.end(3):]
        break
    open(args.broken, "w").write(text)
    print(f"chain {args.chain}: flop {args.position} ({target}) takes SCD from {data}")


if __name__ == "__main__":
    main()
