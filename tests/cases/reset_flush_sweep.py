#!/usr/bin/env python3
"""Sweep two-reset sequences through the model: a first reset of either side, then a second of either side
asserted after the first one's release. Prints, for each order, the sequences that stay open to the second reset,
the latest return past the terms of the resets' own rows and the least slack to the deadline with the flush term,
and the least slack of a second reset that comes after the return and starts a sequence of its own.
With --scenarios, the same figures for the sequences of bench scenarios that have a flush term.
With --orderings, every placement of the four changes among the edges of both clocks instead of a grid of times.
A probe, not a check: the bench judges the sequences it runs.
"""
import argparse
import itertools
import multiprocessing
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
from cpa_model import vectors  # noqa: E402
from cpa_model.slice import DRIVE_DELAY, HOST_OFFSET, MINIMUM_PULSE, RELEASE_CLOCKS, Clocks  # noqa: E402

START = 2000000
STEP = 250

# the bench's own keep-out around the clock edges, in ps
BEFORE_EDGE = 3000
AFTER_EDGE = 1500


CLOCKS = RELEASE_CLOCKS


def use_clocks(clocks):
    global CLOCKS, CLK_PERIOD, HOST_PERIOD
    CLOCKS, CLK_PERIOD, HOST_PERIOD = clocks, clocks.clk_period, clocks.host_period


use_clocks(RELEASE_CLOCKS)


def host_time(edge):
    return CLOCKS.host_time(edge)


def clear_of_edges(time):
    clk_phase = time % CLK_PERIOD
    host_phase = (time - HOST_OFFSET) % HOST_PERIOD
    return (min(clk_phase, host_phase) > AFTER_EDGE
            and min(CLK_PERIOD - clk_phase, HOST_PERIOD - host_phase) > BEFORE_EDGE)


def later_clear(time):
    while not clear_of_edges(time):
        time += STEP
    return time


def case(arguments):
    first, second, first_low, second_low, spacing, phase, clocks = arguments
    use_clocks(clocks)
    fall = later_clear(START + phase)
    release = later_clear(fall + first_low)
    again = release + spacing
    if not clear_of_edges(again):
        return None
    last = later_clear(again + second_low)
    lines = ["lanes 2", "frames 30", "strobe_start 64", "ref_phase 0 0",
             "%s_reset_at %d %d" % (first, fall, release - fall),
             "%s_reset_at %d %d" % (second, again, last - again)]
    entries, result = vectors.generate(lines, CLOCKS)
    sequence = result.sequences[1]
    if len(sequence["changes"]) != 4:
        # the second reset came after the return and starts a sequence of its own
        sequence = result.sequences[2]
        return arguments, lines, None, sequence["deadline"] - host_time(sequence["back"])
    terms = result.deadline_terms(sequence["changes"], CLOCKS)
    back = host_time(sequence["back"])
    rows = max(time for kind, time in terms if kind != "flush")
    return arguments, lines, (back - rows, sequence["deadline"] - back), None


# orderings: the model acts on the order of the reset changes and the clock edges alone, so each change is
# placed once in each gap between two edges, at the earliest time that the model takes
ORDER_START = 1000000
ORDER_FRAMES = 1
ORDER_TAIL = 1000000


def edge_times(start, end):
    clk = range(-(-start // CLK_PERIOD) * CLK_PERIOD, end, CLK_PERIOD)
    host = (host_time(edge) for edge in range(CLOCKS.host_edge_at(start), CLOCKS.host_edge_at(end) + 1))
    return sorted(set(clk) | {time for time in host if start <= time < end})


def place(edges, index, earliest):
    time = max(edges[index] + DRIVE_DELAY + 1, earliest)
    return time if edges[index + 1] - time > DRIVE_DELAY else None


def order_lines(resets):
    return ["lanes 2", "frames %d" % ORDER_FRAMES, "strobe_start 64", "ref_phase 0 0"] + [
        "%s_reset_at %d %d" % (side, fall, rise - fall) for side, fall, rise in resets]


def order_run(resets):
    entries, result = vectors.generate(order_lines(resets), CLOCKS)
    return result


def flush_need(changes):
    """The latest core fall after a release of the sequence, or None."""
    releases = [time for time, side, level in changes if level]
    falls = [time for time, side, level in changes
             if side == "core" and not level and any(release <= time for release in releases)]
    return max(falls) if falls else None


def order_judge(result, changes_inf):
    sequence = result.sequences[1]
    if len(sequence["changes"]) != 4:
        own = result.sequences[2]
        return "after", own["deadline"] - host_time(own["back"]), None
    back = host_time(sequence["back"])
    figures = []
    for changes in (sequence["changes"], changes_inf):
        terms = result.deadline_terms(changes, CLOCKS)
        rows = max(time for kind, time in terms if kind != "flush")
        fall = flush_need(changes)
        need = back - fall - 5 * CLK_PERIOD if fall is not None and back > rows else None
        figures.append((back - rows, need))
    return "inside", sequence["deadline"] - back, figures


def order_case(arguments):
    first, second, i1, i2, clocks, limits = arguments
    use_clocks(clocks)
    first_max, spacing_max, second_max = limits
    last = ORDER_START + pattern_length(clocks) + first_max + spacing_max + second_max
    # a run of the model's usual length would spend most of its time after the return
    vectors.TAIL_EDGES = (last + ORDER_TAIL) // CLK_PERIOD
    edges = edge_times(ORDER_START, last + 100000)
    t1 = place(edges, i1, 0)
    t2 = place(edges, i2, t1 + MINIMUM_PULSE)
    inf1 = edges[i1]
    inf2 = max(edges[i2], inf1 + MINIMUM_PULSE)
    alone = order_run([(first, t1, t2)]).sequences[1]
    if "back" not in alone:
        return []
    back_alone = host_time(alone["back"])
    found = []
    i3 = i2
    while edges[i3] < back_alone:
        t3 = place(edges, i3, t2 + MINIMUM_PULSE)
        i3 += 1
        if t3 is None or t3 >= back_alone:
            continue
        inf3 = max(edges[i3 - 1], inf2 + MINIMUM_PULSE)
        i4 = i3 - 1
        while edges[i4] - t3 <= second_max:
            t4 = place(edges, i4, t3 + MINIMUM_PULSE)
            i4 += 1
            if t4 is None:
                continue
            inf4 = max(edges[i4 - 1], inf3 + MINIMUM_PULSE)
            resets = [(first, t1, t2), (second, t3, t4)]
            result = order_run(resets)
            if result.sequences[1]["refused"]:
                continue
            changes_inf = [(inf1, first, 0), (inf2, first, 1), (inf3, second, 0), (inf4, second, 1)]
            kind, slack, figures = order_judge(result, changes_inf)
            found.append((kind, slack, figures, resets))
    return found


def pattern_length(clocks):
    period, other = clocks.clk_period, clocks.host_period
    while other:
        period, other = other, period % other
    return clocks.clk_period * clocks.host_period // period


def orderings(options):
    """Every two-reset sequence whose four changes lie in distinct placements among the clock edges."""
    limits = (options.first_max, options.spacing_max, options.second_max)
    pattern = pattern_length(CLOCKS)
    edges = edge_times(ORDER_START, ORDER_START + pattern + sum(limits) + 100000)
    starts = [index for index, time in enumerate(edges) if time < ORDER_START + pattern]
    starts = starts[::options.stride]
    jobs = []
    for first, second in itertools.product(["core", "host"], options.second_side):
        for i1 in starts:
            t1 = place(edges, i1, 0)
            if t1 is None:
                continue
            i2 = i1
            while edges[i2] - edges[i1] <= options.first_max:
                if place(edges, i2, t1 + MINIMUM_PULSE) is not None:
                    jobs.append((first, second, i1, i2, CLOCKS, limits))
                i2 += 1
    with multiprocessing.Pool(options.processes) as pool:
        results = pool.map(order_case, jobs, chunksize=1)

    term = 5 * CLK_PERIOD + options.host_periods * HOST_PERIOD
    print("clk %g ns, host_clk %g ns; %d first falls in a pattern of %g ns, %d first resets" % (
        CLK_PERIOD / 1000, HOST_PERIOD / 1000, len(starts), pattern / 1000, len(jobs)))
    failed = False
    for order in itertools.product(["core", "host"], options.second_side):
        cases = [case for job, found in zip(jobs, results) if job[:2] == order for case in found]
        inside = [case for case in cases if case[0] == "inside"]
        after = [case[1] for case in cases if case[0] == "after"]
        print("%s then %s: %d sequences, %d with the second reset inside the sequence" % (
            order[0], order[1], len(cases), len(inside)))
        if after:
            print("  %d with the second reset after the return; least slack to its own deadline %.2f ns" % (
                len(after), min(after) / 1000))
            failed = failed or min(after) < 0
        if not inside:
            continue
        past = sorted(inside, key=lambda case: -case[2][0][0])
        print("  latest return %.2f ns past the rows, %d past them; least slack to the deadline %.2f ns" % (
            past[0][2][0][0] / 1000, sum(1 for case in inside if case[2][0][0] > 0),
            min(case[1] for case in inside) / 1000))
        for label, which in (("placed", 0), ("at the opening edges", 1)):
            needs = [case for case in inside if case[2][which][1] is not None]
            unmet = [case for case in inside if case[2][which][0] > 0 and case[2][which][1] is None]
            if unmet:
                failed = True
                print("  %s: %d returns past the rows without a flush term" % (label, len(unmet)))
            if needs:
                worst = max(case[2][which][1] for case in needs)
                print("  %s: latest return assertion + 5 T + %.3f ns (%.3f H); %d after assertion + 5 T + %d H"
                      % (label, worst / 1000, worst / HOST_PERIOD, sum(1 for case in needs
                         if case[2][which][1] > term - 5 * CLK_PERIOD), options.host_periods))
                failed = failed or worst > term - 5 * CLK_PERIOD
        for kind, slack, figures, resets in past[:options.latest]:
            print("  %+8.2f ns past, slack %7.2f ns: %s" % (
                figures[0][0] / 1000, slack / 1000, "; ".join(order_lines(resets)[4:])))
    return 1 if failed else 0


def scenario_figures(paths):
    """The sequences of each scenario whose deadline has a flush term, by the side of their first release, with
    their least slack to the deadline and to the rows without the term."""
    print("scenario: sequences with a flush term, by the side of their first release; least slack to the deadline, "
          "to the rows alone")
    failed = False
    for path in paths:
        with open(path) as handle:
            lines = handle.read().splitlines()
        directed = set()
        for index, line in enumerate(lines):
            if line.startswith("# flush case"):
                directed.add(int(lines[index + 2].split()[1]))
        entries, result = vectors.generate(lines, CLOCKS)
        figures = {"core": [], "host": []}
        for sequence in result.sequences[1:]:
            if "back" not in sequence:
                continue
            terms = result.deadline_terms(sequence["changes"], CLOCKS)
            if "flush" not in [kind for kind, time in terms]:
                continue
            back = host_time(sequence["back"])
            rows = max(time for kind, time in terms if kind != "flush")
            falls = [time for time, side, level in sequence["changes"] if side == "core" and not level]
            first_release = min(time for time, side, level in sequence["changes"] if level)
            side = next(side for time, side, level in sequence["changes"] if level and time == first_release)
            figures[side].append((sequence["deadline"] - back, rows - back, bool(directed & set(falls))))
            failed = failed or back > sequence["deadline"]
        for side in ("core", "host"):
            for group, directed_only in (("directed", True), ("drawn", False)):
                found = [figure for figure in figures[side] if figure[2] == directed_only]
                if found:
                    print("%s: %d %s after a %s release; %.2f ns, %.2f ns" % (
                        os.path.basename(path), len(found), group, side, min(figure[0] for figure in found) / 1000,
                        min(figure[1] for figure in found) / 1000))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--first", type=int, nargs="+", default=[10000, 60000, 200000], help="ps")
    parser.add_argument("--second", type=int, nargs="+", default=[6000, 10000, 30000, 100000], help="ps")
    parser.add_argument("--spacing", type=int, nargs=3, default=[5000, 300000, 1000], help="from, to, step in ps")
    parser.add_argument("--phases", type=int, nargs="+", default=[0, 7250, 30000], help="ps")
    parser.add_argument("--host-cycles", type=int, default=0,
                        help="add each phase this many host periods on as well, to walk the host edges across clk")
    parser.add_argument("--second-side", nargs="+", choices=["core", "host"], default=["core", "host"])
    parser.add_argument("--core-period", type=float, default=12.5, help="ns")
    parser.add_argument("--host-period", type=float, default=20.0, help="ns")
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--latest", type=int, default=5, help="latest returns listed per order")
    parser.add_argument("--scenarios", nargs="+", help="bench scenarios instead of the sweep")
    parser.add_argument("--orderings", action="store_true", help="every placement among the edges instead of a grid")
    parser.add_argument("--first-max", type=int, default=200000, help="longest first reset with --orderings, ps")
    parser.add_argument("--spacing-max", type=int, default=450000, help="latest second fall with --orderings, ps")
    parser.add_argument("--second-max", type=int, default=220000, help="longest second reset with --orderings, ps")
    parser.add_argument("--stride", type=int, default=1, help="every n-th first fall of the pattern, --orderings")
    parser.add_argument("--host-periods", type=int, default=15, help="flush term judged, in host periods")
    options = parser.parse_args()
    use_clocks(Clocks(round(options.core_period * 1000), round(options.host_period * 1000)))
    if options.scenarios:
        return scenario_figures(options.scenarios)
    if options.orderings:
        return orderings(options)

    low, high, step = options.spacing
    phases = sorted({phase + cycle * HOST_PERIOD for phase in options.phases
                     for cycle in range(max(options.host_cycles, 1))})
    jobs = list(itertools.product(["core", "host"], options.second_side, options.first, options.second,
                                  range(low, high + 1, step), phases, [CLOCKS]))
    with multiprocessing.Pool(options.processes) as pool:
        results = [result for result in pool.map(case, jobs, chunksize=16) if result]

    print("clk %g ns, host_clk %g ns; %d cases, %d clear of the edges" % (
        CLK_PERIOD / 1000, HOST_PERIOD / 1000, len(jobs), len(results)))
    for order in itertools.product(["core", "host"], options.second_side):
        own = [result for result in results if result[0][:2] == order]
        open_cases = [result for result in own if result[2] is not None]
        print("%s then %s: %d cases, %d with the second reset inside the sequence" % (
            order[0], order[1], len(own), len(open_cases)))
        after = [result[3] for result in own if result[3] is not None]
        if after:
            print("  %d with the second reset after the return; least slack to its own deadline %.2f ns" % (
                len(after), min(after) / 1000))
        if not open_cases:
            continue
        past = sorted(open_cases, key=lambda result: -result[2][0])
        least = min(result[2][1] for result in open_cases)
        print("  latest return %.2f ns past the rows, %d past them; least slack to the deadline %.2f ns" % (
            past[0][2][0] / 1000, sum(1 for result in open_cases if result[2][0] > 0), least / 1000))
        for arguments, lines, (beyond, slack), after in past[:options.latest]:
            print("  %+8.2f ns past, slack %7.2f ns: first %g ns, second %g ns, spacing %g ns, phase %g ns (%s; %s)" % (
                beyond / 1000, slack / 1000, arguments[2] / 1000, arguments[3] / 1000, arguments[4] / 1000,
                arguments[5] / 1000, lines[4], lines[5]))
    slacks = [result[2][1] if result[2] else result[3] for result in results]
    return 1 if min(slacks) < 0 else 0


if __name__ == "__main__":
    sys.exit(main())
