#!/usr/bin/env python3
"""Bad case for the layout equivalence run: a copy of a netlist with one gate changed.

The first two-input NAND in the file becomes a NOR of the same drive, so the
copy computes another function. Prints the changed instance's name. A third
argument takes the first NAND whose instance name starts with it instead.
"""
import re
import sys


def main():
    text = open(sys.argv[1]).read()
    prefix = sys.argv[3] if len(sys.argv) > 3 else ""
    pattern = re.compile(r"\bsky130_fd_sc_hd__nand2_([1248])\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    match = next((found for found in pattern.finditer(text) if found.group(2).lstrip("\\").startswith(prefix)), None)
    if not match:
        print("no two-input NAND found" + (f" under {prefix}" if prefix else ""))
        return 1
    start, end = match.span()
    bad = text[:start] + f"sky130_fd_sc_hd__nor2_{match.group(1)} {match.group(2)} (" + text[end:]
    open(sys.argv[2], "w").write(bad)
    print(match.group(2).lstrip("\\"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
