#!/usr/bin/env python3
"""Evaluate the return of host_rx_ready after a reset over all phases of the two clocks.

The chains are those derived in Integration notes, section Resets. In the nominal chain every synchronizer takes
a change at the first edge of its clock after it; in the latest chain each crossing of an asynchronous change
takes one edge more. For each case the script prints how many host edges the latest chain can come after the
nominal one, the least margin of the latest chain to the interface's deadline, and, for both resets released
at one instant, at which host edge after the release the nominal return falls. It prints figures; it judges
nothing.

    python3 scripts/return_edges.py [--clk-ns 12.5] [--host-ns 20] [--step-ns 0.25]
"""
import argparse
from collections import Counter


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clk-ns", type=float, default=12.5)
    parser.add_argument("--host-ns", type=float, default=20.0)
    parser.add_argument("--step-ns", type=float, default=0.25)
    options = parser.parse_args()
    # whole picoseconds; host_clk phases lie half a step and event times a quarter step off the clk edges, so
    # that no event falls on an edge
    t, h, step = (round(value * 1000) for value in (options.clk_ns, options.host_ns, options.step_ns))

    def grid(length, offset):
        return [step * i + offset for i in range(length // step)]

    later, margin, common = {}, {}, Counter()

    def note(case, nominal, latest, deadline, phase):
        edges = (latest - nominal) // h
        later[case] = max(later.get(case, 0), edges)
        margin[case] = min(margin.get(case, deadline - latest), deadline - latest)

    # clk rises at multiples of t, host_clk at phase + multiples of h; times off every edge
    for phase in grid(h, step // 2):
        def clk(time, count):
            return (time // t + count) * t

        def host(time, count):
            return phase + ((time - phase) // h + count) * h

        for time in grid(2 * h, step // 4):
            # core reset alone, set by the release of rst_n
            note("core reset alone, release", host(clk(time, 3), 5), host(clk(time, 4), 6),
                 time + 4 * t + 6 * h, phase)
            # core reset alone, set by the host side's stop edge S (a host edge), here 3 host edges after the fall
            s = host(time, 3)
            note("core reset alone, assertion", host(clk(s + h, 3), 5), host(clk(s + 2 * h, 4), 6),
                 time + 5 * t + 13 * h, phase)
            # host reset alone, set by the release of host_rst_n
            note("host reset alone, release", host(time, 5), host(time, 6), time + 6 * h, phase)
            # host reset alone, set by the core side's stop edge F: the third clk edge after the fall, or up to
            # the twelfth where an access started at the second is in progress
            for f in (clk(time, 3), clk(time, 12)):
                note("host reset alone, assertion", host(clk(host(f, 3), 3), 5), host(clk(host(f + t, 4), 4), 6),
                     time + 18 * t + 11 * h, phase)
            # both resets asserted together, released apart by -300 to 300 ns in steps of 2.5 ns
            for apart in range(-120, 121):
                core_rise = time
                host_rise = time + 2500 * apart
                first = min(core_rise, host_rise)
                nominal = max(host(clk(first, 5), 5), host(clk(core_rise, 3), 5), host(host_rise, 5),
                              host(first, 7))
                latest = max(host(clk(first, 6), 6), host(clk(core_rise, 4), 6), host(host_rise, 6),
                             host(first, 8))
                deadline = max(first + 6 * t + 6 * h, first + 8 * h, core_rise + 4 * t + 6 * h, host_rise + 6 * h)
                note("both together", nominal, latest, deadline, phase)
                if apart == 0:
                    common[(nominal - host(time, 1)) // h + 1] += 1
                    note("both together, one instant", nominal, latest, deadline, phase)

    print("clk %g ns, host_clk %g ns, phases and times in steps of %g ns" % (t / 1000, h / 1000, step / 1000))
    for case in later:
        print("%-30s latest up to %d host edge%s after the nominal edge, least margin to the deadline %.3f ns"
              % (case, later[case], "" if later[case] == 1 else "s", margin[case] / 1000))
    total = sum(common.values())
    print("both released at one instant: the nominal return is "
          + ", ".join("host edge %d after the release in %.1f%%" % (edge, 100.0 * count / total)
                      for edge, count in sorted(common.items())))


if __name__ == "__main__":
    main()
