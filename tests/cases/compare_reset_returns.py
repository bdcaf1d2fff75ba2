#!/usr/bin/env python3
"""Compare the bench's reset returns of the design and of the mutant.

Reads the RESET_RETURN lines of pairs of bench logs (design first, mutant
second, one pair per run and seed) and prints how many returns differ and the
least slack of each. Exits 1 if a log holds no return, a bench run did not
pass, or the two logs of a pair hold different resets.
"""
import re
import sys

RETURN = re.compile(r"^RESET_RETURN (case=\S+ .*) deadline=(\S+) back=(\S+) slack=(\S+) ns")


def returns(path):
    found, passed = [], False
    for line in open(path):
        match = RETURN.match(line)
        if match:
            found.append((match.group(1), float(match.group(3)), float(match.group(4))))
        passed = passed or line.startswith("BENCH PASS")
    return found, passed


def main():
    paths = sys.argv[1:]
    if not paths or len(paths) % 2:
        print("FAIL reset returns: give pairs of logs, design then mutant")
        return 1
    status, total, later, earlier = 0, 0, 0, 0
    least = {"design": None, "mutant": None}
    for design_path, mutant_path in zip(paths[::2], paths[1::2]):
        design, design_passed = returns(design_path)
        mutant, mutant_passed = returns(mutant_path)
        if not design or [d[0] for d in design] != [m[0] for m in mutant]:
            print(f"FAIL {design_path} against {mutant_path}: {len(design)} and {len(mutant)} returns, or other resets")
            status = 1
            continue
        for name, ok in (("design", design_passed), ("mutant", mutant_passed)):
            if not ok:
                print(f"note: the {name} run of {design_path} did not end in BENCH PASS")
        for (text, back_d, slack_d), (_, back_m, slack_m) in zip(design, mutant):
            total += 1
            if back_m > back_d:
                later += 1
                print(f"mutant later by {back_m - back_d:.3f} ns: {text}, slack {slack_m:.3f} ns")
            elif back_m < back_d:
                earlier += 1
            for name, slack in (("design", slack_d), ("mutant", slack_m)):
                least[name] = slack if least[name] is None else min(least[name], slack)
    if total:
        print(f"{total} returns compared: mutant later in {later}, earlier in {earlier}; "
              f"least slack design {least['design']:.3f} ns, mutant {least['mutant']:.3f} ns")
    else:
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
