#!/usr/bin/env python3
"""Compare the reset-release probe's logs of the design and of the mutant.

Prints, per set of cases, how many cases there are, the latencies seen and how
many differ. Exits 1 if a log holds no case, a case without an answer, or the
two logs hold different cases.
"""
import collections
import sys


def cases(path):
    found = {}
    for line in open(path):
        if line.startswith("CASE "):
            _, group, a, b, c, latency = line.split()
            found[(group, a, b, c)] = int(latency)
    return found


def main():
    design, mutant = cases(sys.argv[1]), cases(sys.argv[2])
    if not design or design.keys() != mutant.keys() or -1 in design.values() or -1 in mutant.values():
        print(f"FAIL reset release probe: {len(design)} and {len(mutant)} cases, or a case without host_rx_ready")
        return 1
    for group in ("near", "far"):
        keys = [key for key in design if key[0] == group]
        later = sum(mutant[key] > design[key] for key in keys)
        earlier = sum(mutant[key] < design[key] for key in keys)
        spread = lambda values: dict(sorted(collections.Counter(values).items()))
        print(f"{group}: {len(keys)} cases; host edges, design {spread(design[k] for k in keys)}, "
              f"mutant {spread(mutant[k] for k in keys)}; mutant later in {later}, earlier in {earlier}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
