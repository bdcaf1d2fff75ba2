#!/usr/bin/env python3
"""Write the scenario of the bench run reset_overlap: both resets asserted at one instant while the link runs.

The first cases release the two resets 0 to 300 ns apart and read the ID register once the deadline has passed.
The near cases release the first reset 5 to 25 ns after the assertion, so that the two overlap only briefly,
and the other within 80 ns after it, with a read whose first word the host presents before host_rx_ready
returns, so that the read is taken at the first edge of the return. Two releases lie at the same instant or
at least 5 ns apart, as the input rules of the resets ask.
"""
import argparse
import random

SEED = 1
CASES = 36
SAME_INSTANT = 5

# times in ps, on the testbench's clocks
CLK_PERIOD = 12500
HOST_PERIOD = 20000
HOST_OFFSET = 3000
STROBE_START = 64
FRAME_CYCLES = 16

# A change keeps 3 ns clear before every clock edge and 1.5 ns after it. A netlist with unit
# delays then settles before the testbench samples, 0.5 ns ahead of the edge, and no change
# meets the testbench's own drive slot 1 ns after the edge.
BEFORE_EDGE = 3000
AFTER_EDGE = 1500

FIRST_CASE = 1500000
HOLD = (100000, 600000)
SEPARATION = 300000
MINIMUM_SEPARATION = 5000
JITTER = 400000
READ_AFTER_DEADLINE = 200000
NEXT_AFTER_READ = 1200000

# Near cases, after the cases above: short resets whose releases lie within 80 ns of each other, and a read
# whose first word the host presents before host_rx_ready returns, so that it is taken at the first edge of
# the return.
NEAR_CASES = 40
NEAR_SAME_INSTANT = 4
NEAR_HOLD = (5000, 25000)
NEAR_SEPARATION = 80000
# the bench judges the core side once a clk period, so a core reset spans at least one of its samples
CORE_HOLD_MIN = CLK_PERIOD + 1500

# Single cases, last: one reset alone, short enough that the return is set by the steps that follow its
# assertion, or long enough that it is set by its release.
SINGLE_CASES = 24
CORE_HOLD = (CORE_HOLD_MIN, 160000)
HOST_HOLD = (5000, 320000)
SINGLE_GAP = 1500000
REQUEST_DELAY = 10000
PRESENT_AFTER_ASSERTION = (5000, 60000)


def use_periods(clk_period, host_period):
    global CLK_PERIOD, HOST_PERIOD, CORE_HOLD_MIN, CORE_HOLD
    CLK_PERIOD, HOST_PERIOD = clk_period, host_period
    CORE_HOLD_MIN = CLK_PERIOD + 1500
    CORE_HOLD = (CORE_HOLD_MIN, CORE_HOLD[1])


def clear_of_edges(time):
    clk_phase = time % CLK_PERIOD
    host_phase = (time - HOST_OFFSET) % HOST_PERIOD
    return (min(clk_phase, host_phase) > AFTER_EDGE
            and min(CLK_PERIOD - clk_phase, HOST_PERIOD - host_phase) > BEFORE_EDGE)


def pick(rng, low, high):
    while True:
        time = rng.randint(low, high)
        if clear_of_edges(time):
            return time


def deadline(core_release, host_release):
    first = min(core_release, host_release)
    return max(first + 6 * CLK_PERIOD + 6 * HOST_PERIOD, first + 8 * HOST_PERIOD,
               core_release + 4 * CLK_PERIOD + 6 * HOST_PERIOD, host_release + 6 * HOST_PERIOD)


def strobe_time(frame):
    return (STROBE_START + FRAME_CYCLES * frame) * CLK_PERIOD


def cases(rng):
    same = set(rng.sample(range(CASES), SAME_INSTANT))
    earliest = FIRST_CASE
    for index in range(CASES):
        start = pick(rng, earliest, earliest + JITTER)
        while True:
            first = start + rng.randint(*HOLD)
            separation = 0 if index in same else rng.randint(MINIMUM_SEPARATION, SEPARATION)
            if clear_of_edges(first) and clear_of_edges(first + separation):
                break
        core_first = rng.random() < 0.5
        core_release = first if core_first else first + separation
        host_release = first + separation if core_first else first
        frame = 0
        while strobe_time(frame) < deadline(core_release, host_release) + READ_AFTER_DEADLINE:
            frame += 1
        yield start, core_release, host_release, frame
        earliest = strobe_time(frame) + NEXT_AFTER_READ


def host_edge_at(time):
    return HOST_OFFSET + max(1, -(-(time - HOST_OFFSET) // HOST_PERIOD)) * HOST_PERIOD


def near_case(rng, frame, same):
    present = host_edge_at(strobe_time(frame) + REQUEST_DELAY)
    start = pick(rng, present - PRESENT_AFTER_ASSERTION[1], present - PRESENT_AFTER_ASSERTION[0])
    while True:
        first = start + rng.randint(*NEAR_HOLD)
        separation = 0 if same else rng.randint(MINIMUM_SEPARATION, NEAR_SEPARATION)
        core_first = rng.random() < 0.5
        core_release = first if core_first else first + separation
        host_release = first + separation if core_first else first
        if core_release - start >= CORE_HOLD_MIN and clear_of_edges(first) and clear_of_edges(first + separation):
            break
    return start, core_release, host_release, frame


def case_lines(number, start, core_release, host_release, frame, what):
    if core_release == host_release:
        order = "both released at one instant"
    elif core_release < host_release:
        order = "core released %.3f ns before host" % ((host_release - core_release) / 1000)
    else:
        order = "host released %.3f ns before core" % ((core_release - host_release) / 1000)
    return ["", "# case %d, %s%s" % (number, order, what),
            "core_reset_at %d %d" % (start, core_release - start),
            "host_reset_at %d %d" % (start, host_release - start),
            "read %d 0x000 1" % frame]


def scenario(seed):
    periods = ""
    if (CLK_PERIOD, HOST_PERIOD) != (12500, 20000):
        periods = " --core-period %g --host-period %g" % (CLK_PERIOD / 1000, HOST_PERIOD / 1000)
    lines = ["# generated by python3 tests/cases/reset_overlap.py --seed %d%s, do not edit" % (seed, periods),
             "lanes 2", "frames %d", "strobe_start %d" % STROBE_START, "ref_phase 0x1000 0x0100"]
    last = 0
    number = 0
    for number, (start, core_release, host_release, frame) in enumerate(cases(random.Random(seed)), 1):
        lines += case_lines(number, start, core_release, host_release, frame, "")
        last = frame
    rng = random.Random(seed + 1)
    same = set(rng.sample(range(NEAR_CASES), NEAR_SAME_INSTANT))
    frame = last + int(NEXT_AFTER_READ / (FRAME_CYCLES * CLK_PERIOD)) + 1
    for index in range(NEAR_CASES):
        number += 1
        start, core_release, host_release, frame = near_case(rng, frame, index in same)
        lines += case_lines(number, start, core_release, host_release, frame, ", read presented before the return")
        last = frame
        while strobe_time(frame) < deadline(core_release, host_release) + NEXT_AFTER_READ:
            frame += 1
    rng = random.Random(seed + 2)
    time = strobe_time(frame) + SINGLE_GAP
    for index in range(SINGLE_CASES):
        number += 1
        side = "core" if index % 2 == 0 else "host"
        start = pick(rng, time, time + JITTER)
        while True:
            release = start + rng.randint(*(CORE_HOLD if side == "core" else HOST_HOLD))
            if clear_of_edges(release):
                break
        lines += ["", "# case %d, %s reset alone, held %.3f ns" % (number, side, (release - start) / 1000),
                  "%s_reset_at %d %d" % (side, start, release - start)]
        time = release + SINGLE_GAP
    last = max(last, -(-time // (FRAME_CYCLES * CLK_PERIOD)))
    lines[2] %= last + 4
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--core-period", type=float, default=12.5, help="ns")
    parser.add_argument("--host-period", type=float, default=20.0, help="ns")
    parser.add_argument("-o", "--output", default="tests/cases/reset_overlap.scn")
    options = parser.parse_args()
    use_periods(round(options.core_period * 1000), round(options.host_period * 1000))
    with open(options.output, "w") as handle:
        handle.write(scenario(options.seed))


if __name__ == "__main__":
    main()
