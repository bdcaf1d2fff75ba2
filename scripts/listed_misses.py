#!/usr/bin/env python3
import argparse
import csv
import sys

VERDICTS = ("PASS", "MISS", "FAIL", "NONE")


def read_listing(path, faults):
    listed = {}
    try:
        with open(path, newline="") as stream:
            for number, row in enumerate(csv.reader(stream, delimiter="\t"), 1):
                if number == 1 or not row:
                    continue
                if len(row) != 4 or row[1] not in VERDICTS:
                    faults.append(f"{path} line {number} unparsed")
                    continue
                rule, verdict, figure, cause = row
                listed[rule] = (verdict, figure, cause)
    except OSError as error:
        faults.append(f"cannot read the listing {path}: {error.strerror}")
    return listed


def read_verdicts(path, faults):
    verdicts = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        faults.append(f"cannot read the verdicts {path}: {error.strerror}")
        return verdicts
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 4 or fields[0] not in VERDICTS or not fields[1]:
            faults.append(f"line {number} unparsed: {line[:80]}")
            continue
        verdicts.append(fields)
    if not verdicts and not faults:
        faults.append(f"no verdict in {path}")
    return verdicts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("verdicts")
    parser.add_argument("--listed", required=True)
    parser.add_argument("--require", action="append", default=[],
                        help="a rule that must be judged here and give its listed verdict")
    parser.add_argument("--status", type=int, default=0, help="the check's own exit code")
    args = parser.parse_args()

    faults = []
    if args.status != 0:
        faults.append(f"the check exited {args.status}")
    listed = read_listing(args.listed, faults)
    verdicts = read_verdicts(args.verdicts, faults)

    judged = set()
    misses = 0
    for word, rule, figure, detail in verdicts:
        judged.add(rule)
        entry = listed.get(rule)
        if word == "FAIL":
            faults.append(f"{rule} failed: {detail}" if figure == "-" else f"{rule} failed with {figure} {detail}")
        elif word == "NONE":
            if rule in args.require:
                faults.append(f"{rule} not judged")
            else:
                print(f"NONE {rule} not judged here")
        elif entry is None:
            if word == "MISS":
                faults.append(f"{rule} missed with {figure}, and no miss is listed")
            else:
                print(f"PASS {rule} {figure}")
        elif (word, figure) == entry[:2]:
            if word == "MISS":
                misses += 1
            print(f"{word} {rule} {figure} {detail}, listed: {entry[2]}")
        elif word == "PASS" and rule not in args.require:
            print(f"PASS {rule} {figure}, listed miss of {entry[1]} not required here")
        else:
            faults.append(f"{rule} {word} {figure}, listed as {entry[0]} {entry[1]}")
    for rule in args.require:
        if rule not in judged:
            faults.append(f"{rule} not in {args.verdicts}")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{len(verdicts)} verdicts, {misses} listed misses, {len(faults)} failed")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
