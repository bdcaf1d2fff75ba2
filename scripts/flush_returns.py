#!/usr/bin/env python3
import argparse
import csv
import re
import sys

NUMBER = r"(-?\d+\.\d{3})"
RETURN_LINE = re.compile(r"RESET_RETURN case=[A-G] ta=%s(?: tc=%s)?(?: th=%s)? deadline=%s back=%s slack=%s ns nominal=%s"
                         % ((NUMBER,) * 7))
LATE_LINE = re.compile(r"ERROR at (\d+(?:\.\d+)?) ns \(clk edge \d+\): host_rx_ready returned after the deadline: "
                       r"case=[A-G] ta=%s(?: tc=%s)?(?: th=%s)? deadline=%s back=%s \(host edge \d+\), %s ns late"
                       % ((NUMBER,) * 6))
VERDICT_LINE = re.compile(r"BENCH (PASS|FAIL: (?:\d+ errors|stopped after \d+ errors))")


class Unreadable(Exception):
    pass


def picoseconds(text):
    return round(float(text) * 1000)


def nanoseconds(value):
    return "%.3f" % (value / 1000)


def outcome(verdict, late):
    return verdict + "".join(", %s ns late" % nanoseconds(value) for value in late)


def read_resets(path):
    resets = []
    with open(path) as scenario:
        for number, line in enumerate(scenario, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] in ("core_reset", "host_reset"):
                raise Unreadable("%s:%d: a reset by frame has no time of its own" % (path, number))
            if words[0] in ("core_reset_at", "host_reset_at"):
                if len(words) != 3 or not all(word.isdigit() for word in words[1:]):
                    raise Unreadable("%s:%d: cannot parse %r" % (path, number, line.strip()))
                resets.append((words[0].split("_")[0], int(words[1]), int(words[1]) + int(words[2])))
    return sorted(resets, key=lambda reset: reset[1])


def read_log(path):
    returns, late, verdict, others = [], [], None, []
    with open(path, errors="replace") as log:
        for number, line in enumerate(log, 1):
            line = line.rstrip("\n")
            if line.startswith("RESET_RETURN"):
                match = RETURN_LINE.fullmatch(line)
                if not match:
                    raise Unreadable("%s:%d: cannot parse %r" % (path, number, line))
                returns.append({"back": picoseconds(match.group(5)), "model": picoseconds(match.group(7))})
            elif "returned after the deadline" in line:
                match = LATE_LINE.fullmatch(line)
                if not match:
                    raise Unreadable("%s:%d: cannot parse %r" % (path, number, line))
                late.append({"deadline": picoseconds(match.group(5)), "back": picoseconds(match.group(6)),
                             "late": picoseconds(match.group(7))})
            elif line.startswith("BENCH "):
                match = VERDICT_LINE.fullmatch(line)
                if not match or verdict is not None:
                    raise Unreadable("%s:%d: cannot parse %r" % (path, number, line))
                verdict = match.group(1).split(":")[0]
            elif line.startswith("ERROR"):
                others.append(line)
    if verdict is None:
        raise Unreadable("%s: no verdict of the bench" % path)
    if not returns:
        raise Unreadable("%s: no RESET_RETURN line" % path)
    return returns, late, verdict, others


def read_expected(path):
    expected = {}
    with open(path, newline="") as table:
        for row in csv.DictReader(table):
            if row["verdict"] not in ("PASS", "FAIL"):
                raise Unreadable("%s: cannot parse the verdict %r" % (path, row["verdict"]))
            late = [picoseconds(value) for value in row["late_ns"].split()]
            expected[row["scenario"]] = (row["verdict"], late)
    return expected


def judge(name, options, term, expected):
    faults = []
    resets = read_resets("%s/%s.scn" % (options.scenarios, name))
    returns, late, verdict, others = read_log("%s/%s.log" % (options.logs, name))

    # the bench's own verdict against the table
    for line in others:
        faults.append("%s: an error other than a late return: %s" % (name, line))
    for miss in late:
        if not any(entry["back"] == miss["back"] for entry in returns):
            faults.append("%s: a late return at %s ns without its RESET_RETURN line" % (name, nanoseconds(miss["back"])))
        if miss["back"] - miss["deadline"] != miss["late"]:
            faults.append("%s: the bench's lateness %s ns does not match its deadline and return"
                          % (name, nanoseconds(miss["late"])))
    listed = expected is not None and expected.get(name) == (verdict, [miss["late"] for miss in late])
    for miss in late:
        print("%s: %s miss of the bench, back at %s ns, %s ns after its deadline %s ns"
              % (name, "listed" if listed else "unlisted", nanoseconds(miss["back"]), nanoseconds(miss["late"]),
                 nanoseconds(miss["deadline"])))
    if expected is not None:
        if name not in expected:
            faults.append("%s: not in the table of expected verdicts" % name)
        elif not listed:
            faults.append("%s: the bench gave %s, the table has %s"
                          % (name, outcome(verdict, [miss["late"] for miss in late]), outcome(*expected[name])))

    # the RTL's return at the model's edge
    for entry in returns:
        if entry["back"] != entry["model"]:
            faults.append("%s: host_rx_ready back at %s ns differs from the model's edge %s ns"
                          % (name, nanoseconds(entry["back"]), nanoseconds(entry["model"])))

    # A sequence holds the resets asserted after the return before it. A core reset asserted at or after a
    # release of the same sequence is in the flush.
    judged = []
    previous = None
    pending = list(resets)
    for entry in returns:
        sequence = [reset for reset in pending if (previous is None or reset[1] > previous) and reset[1] < entry["back"]]
        pending = [reset for reset in pending if reset not in sequence]
        for side, start, _ in sequence:
            if side == "core" and any(other[2] <= start for other in sequence):
                judged.append((start, entry))
        previous = entry["back"]
    for side, start, _ in pending:
        faults.append("%s: no RESET_RETURN line after the %s reset at %s ns" % (name, side, nanoseconds(start)))
    if not judged:
        faults.append("%s: no core reset asserted in a flush" % name)

    # the grade's flush term
    slacks = []
    for start, entry in judged:
        slack = start + term - entry["back"]
        slacks.append(slack)
        print("%s: core reset at %s ns in a flush, back at %s ns (model's edge %s ns), term %s ns, slack %+.3f ns"
              % (name, nanoseconds(start), nanoseconds(entry["back"]), nanoseconds(entry["model"]),
                 nanoseconds(start + term), slack / 1000))
        if slack < 0:
            faults.append("%s: host_rx_ready back at %s ns, %s ns after the term of the core reset at %s ns"
                          % (name, nanoseconds(entry["back"]), nanoseconds(-slack), nanoseconds(start)))
    return faults, slacks, sum(entry["back"] == entry["model"] for entry in returns), len(returns)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scenarios", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--core-period", type=float, required=True)
    parser.add_argument("--host-period", type=float, required=True)
    parser.add_argument("--core-periods", type=int, default=5)
    parser.add_argument("--host-periods", type=int, default=19)
    parser.add_argument("--expected")
    parser.add_argument("names", nargs="+")
    options = parser.parse_args()
    term = options.core_periods * picoseconds(options.core_period) + options.host_periods * picoseconds(options.host_period)

    faults, slacks, on_edge, returns = [], [], 0, 0
    try:
        expected = read_expected(options.expected) if options.expected else None
        for name in options.names:
            found, least, matched, count = judge(name, options, term, expected)
            faults += found
            slacks += least
            on_edge += matched
            returns += count
    except (OSError, KeyError, ValueError, Unreadable) as fault:
        print("FAIL: %s" % fault)
        return 1

    for fault in faults:
        print("FAIL: %s" % fault)
    print("%d of %d returns at the model's edge" % (on_edge, returns))
    print("%d returns judged against assertion + %d T + %d H (%s ns): %d after the term, least slack %+.3f ns"
          % (len(slacks), options.core_periods, options.host_periods, nanoseconds(term),
             sum(slack < 0 for slack in slacks), min(slacks, default=0) / 1000))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
