#!/usr/bin/env python3
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="the registers whose next state differs, from eqcheck's report of two paired netlists")
    parser.add_argument("report", help="report.json of the comparison with registers paired")
    parser.add_argument("--cut", required=True, help="report.json of the same comparison with those registers' data pins cut")
    parser.add_argument("--expect", required=True, help="the registers that the change is meant to alter, one a line")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    try:
        report, cut = (json.load(open(path)) for path in (args.report, args.cut))
        expected = {line.strip() for line in open(args.expect) if line.strip()}
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    comparison = report.get("comparison") or {}
    if report.get("verdict") != "NOT-EQUIVALENT" or report.get("exit_code") != 1:
        print(f"FAIL the netlists gave {report.get('verdict')} (exit {report.get('exit_code')}), not a list of differing registers")
        return 1
    if comparison.get("differences_truncated") is not False or not comparison.get("compare_points_compared") \
            or comparison.get("compare_points_compared") != comparison.get("compare_points_comparable"):
        print(f"FAIL {args.report}: not every compare point was compared, or the list of differences is cut short")
        return 1
    points = [difference.get("golden") for difference in comparison.get("differences") or []]
    if len(points) != comparison.get("differences_found"):
        print(f"FAIL {args.report}: {comparison.get('differences_found')} differences found and {len(points)} listed")
        return 1
    others = [point for point in points if not str(point).endswith(":data")]
    if others:
        print(f"FAIL points other than registers' data differ: {', '.join(map(str, others[:5]))}")
        return 1
    changed = {point[:-len(":data")] for point in points}

    print(f"{comparison['compare_points_compared']} compare points, {len(changed)} registers differ:")
    for name in sorted(changed):
        print(f"  {name}")
    status = 0
    for name in sorted(changed - expected):
        print(f"FAIL {name} differs and is not in {args.expect}")
        status = 1
    for name in sorted(expected - changed):
        print(f"FAIL {name} is in {args.expect} and does not differ")
        status = 1

    if cut.get("verdict") != "EQUIVALENT" or cut.get("exit_code") != 0:
        print(f"FAIL with those data pins cut the netlists gave {cut.get('verdict')} (exit {cut.get('exit_code')})")
        status = 1
    else:
        print(f"with those data pins cut: EQUIVALENT, {(cut.get('comparison') or {}).get('compare_points_compared')} compare points")
    if status == 0:
        with open(args.out, "w") as out:
            out.write("".join(f"{name}\n" for name in sorted(changed)))
    return status


if __name__ == "__main__":
    sys.exit(main())
