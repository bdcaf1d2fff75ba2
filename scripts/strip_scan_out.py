#!/usr/bin/env python3
"""Take the scan_out port off a flat netlist, keeping its nets as wires.

The equivalence runs compare netlists with scan held off: the synthesized
netlist ties scan_out low and the layout drives it from the chains, so the port
is taken off both sides. Exits 1 if the port is not found once.
"""
import re
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: strip_scan_out.py IN.v OUT.v")
        return 2
    text = open(sys.argv[1]).read()
    text, in_list = re.subn(r",\s*scan_out\b", "", text, count=1)
    text, declared = re.subn(r"\boutput\s*(\[7:0\])\s*scan_out\s*;", r"wire \1 scan_out;", text, count=1)
    if in_list != 1 or declared != 1:
        print(f"FAIL strip_scan_out: scan_out not found in {sys.argv[1]} (port list {in_list}, declaration {declared})")
        return 1
    open(sys.argv[2], "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
