#!/usr/bin/env python3
"""Endpoints of a path list by unit: count, worst slack and deepest path, worst unit first."""

import argparse
import csv
import re
import sys


def unit_of(name):
    parts = re.sub(r"\[\d+\]", "[*]", name).split(".")
    units = [part for part in parts[:-1] if part.startswith("u_")]
    if not units:
        return "(top)" if "." in name or "/" in name else "(port)"
    return ".".join(units[:3])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", help="tab-separated list written by flow/path_list.tcl")
    parser.add_argument("--below", type=float, default=0.0, help="count endpoints with slack below this, ns")
    parser.add_argument("--worst", type=int, default=3, help="endpoints shown for each unit")
    args = parser.parse_args()

    with open(args.paths) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows and args.below > 0:
        print(f"no endpoint in {args.paths}")
    for row in rows:
        for key in ("slack_ns", "group", "endpoint", "startpoint", "cells", "buffers"):
            if row.get(key) in (None, ""):
                sys.exit(f"unparsed line in {args.paths}: {row}")
        row["slack"] = float(row["slack_ns"])
        row["cells"] = int(row["cells"])
        row["buffers"] = int(row["buffers"])

    units = {}
    for row in rows:
        if row["slack"] < args.below:
            units.setdefault((unit_of(row["endpoint"]), row["group"]), []).append(row)

    print(f"{'unit':<34} {'group':<18} {'endpoints':>9} {'worst ns':>9} {'cells':>6} {'buffers':>7}")
    for (unit, group), members in sorted(units.items(), key=lambda item: min(r["slack"] for r in item[1])):
        worst = min(members, key=lambda r: r["slack"])
        deepest = max(r["cells"] for r in members)
        print(f"{unit:<34} {group:<18} {len(members):>9} {worst['slack']:>9.3f} {deepest:>6} {worst['buffers']:>7}")
        for row in sorted(members, key=lambda r: r["slack"])[:args.worst]:
            print(f"    {row['slack']:7.3f}  {row['cells']:3d} cells  {row['startpoint']} -> {row['endpoint']}")
    print(f"{sum(len(m) for m in units.values())} endpoints below {args.below} ns in {len(units)} units")


if __name__ == "__main__":
    main()
