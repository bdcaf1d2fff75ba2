#!/usr/bin/env python3
"""Write the design description of the 100 MHz grade from the release's, or check a written one against it."""
import argparse
import json
import sys

CORE_PERIOD_NS = 9.95
CORE_TARGET_NS = 10
VECTORS = "tests/cases/grade-100mhz/"
SDC = {"constraints/func.sdc": "constraints/func_100mhz.sdc"}


def grade(design):
    design = json.loads(json.dumps(design))
    clocks = {clock["port"]: clock for clock in design["clocks"]}
    # The bench runs clk 0.05 ns short of the target, so that the host edges walk across the clk period
    # instead of sitting 3 ns after a clk edge for the whole run.
    clocks["clk"]["period_ns"] = CORE_PERIOD_NS
    clocks["clk"]["target_ns"] = CORE_TARGET_NS
    clocks["host_clk"]["period_ns"] = 20
    clocks["host_clk"]["target_ns"] = 20
    if design["clocks"][0]["port"] != "clk":
        raise ValueError("clk must stay the first clock, whose period the bench is given")
    plusargs = design["bench"]["plusargs"]
    if any("+vectors=" in entry for entry in plusargs):
        raise ValueError("the release's runs already name a vector folder")
    design["bench"]["plusargs"] = ["%s +vectors=%s" % (entry, VECTORS) for entry in plusargs]
    design["flow"]["sdc"] = [SDC.get(path, path) for path in design["flow"]["sdc"]]
    return design


def text(design):
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release", help="the release's design description")
    parser.add_argument("-o", "--output")
    parser.add_argument("--check", metavar="FILE", help="fail unless FILE is what the release's description gives")
    options = parser.parse_args()
    with open(options.release) as handle:
        wanted = text(grade(json.load(handle)))
    if options.check:
        with open(options.check) as handle:
            found = handle.read()
        if found != wanted:
            lines = [number for number, (old, new) in
                     enumerate(zip(found.splitlines(), wanted.splitlines()), 1) if old != new]
            where = "line %d" % lines[0] if lines else "length"
            print("FAIL %s differs from what %s gives (first at %s)" % (options.check, options.release, where))
            return 1
        print("PASS %s is what %s gives" % (options.check, options.release))
        return 0
    with open(options.output, "w") as handle:
        handle.write(wanted)
    return 0


if __name__ == "__main__":
    sys.exit(main())
