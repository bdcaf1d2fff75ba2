import argparse
import collections
import re
import sys

from cpa_model import loops, vectors

STROBE_START = 64
FIRST = 34
SPACING = 5
GAPS = range(1, 16)

KINDS = [
    # name, access of the engine's memories, requests of two words and of one
    ("global write", False, "write 0x004 0x00000000 0x00000000", "write 0x004 0x00000000"),
    ("global read", False, "read 0x000 2", "read 0x000 1"),
    ("lane write", False, "write 0x100 0x01000000 0x00000000", "write 0x100 0x01000000"),
    ("lane read", False, "read 0x100 2", "read 0x102 1"),
    ("ALPHA, TAU", False, "write 0x007 0x00000000 0x00000000", "write 0x007 0x00000000"),
    ("TELEMETRY_DROPS", False, "read 0x00A 2", "read 0x00A 1"),
    ("FIT_A, FIT_B", False, "write 0x104 0x00000000 0x00000000", "write 0x104 0x00000000"),
    ("table write", False, "write 0x400 0x00000000 0x00000000", "write 0x400 0x00000000"),
    ("table read", False, "read 0x400 2", "read 0x400 1"),
    ("memory read", True, "read 0x300 2", "read 0x300 1"),
    ("memory write", True, "write 0x101 0x00000000 0x00000000", "write 0x101 0x00000000"),
    ("running table", False, "write 0x400 0x00000000 0x00000000", "write 0x400 0x00000000"),
]
# Lane 0 runs from the last kind on, so its table words are refused. Its carriers stay at frequency 0 and
# read only table word 0, which the table episodes have written.
RUN_FROM = "running table"
FOLLOWERS = [
    ("next word", None),
    ("next request, a write", "write 0x004 0x00000000"),
    ("next request, a read", "read 0x000 1"),
]


def episodes():
    for kind, memory, two, one in KINDS:
        for case, follower in FOLLOWERS:
            for residue in (range(5) if memory else (0,)):
                for gap in GAPS:
                    yield kind, case, residue, gap, (two,) if follower is None else (one, follower)


# Each episode sends its requests after one strobe. An early strobe puts the first word's frame start s on
# the given residue of s - A modulo 5, and a restart puts the next frame start at s + k.
def scenario(origin):
    lines = ["lanes 2", "frames %d", "strobe_start %d" % STROBE_START, ""]
    plan = []
    frame = FIRST
    shift = 0
    for kind, case, residue, gap, requests in episodes():
        if kind == RUN_FROM and case == FOLLOWERS[0][0] and gap == GAPS[0]:
            lines.append("write %d 0x100 0x00000000" % frame)
            lines.append("write %d 0x001 0x00000001" % (frame + SPACING))
            frame += 2 * SPACING
        natural = STROBE_START + 16 * (frame + 1) + shift + 1
        early = -((natural - origin - residue) % 5)
        start = natural + early
        for request in requests:
            command, rest = request.split(" ", 1)
            lines.append("%s %d %s" % (command, frame, rest))
        if early:
            lines.append("strobe_shift %d %d" % (frame + 1, early))
        lines.append("strobe_shift %d %d" % (frame + 2, gap - 16))
        plan.append((kind, case, residue, gap, start))
        shift += early + gap - 16
        frame += SPACING
    lines[1] = "frames %d" % (frame + 4)
    return lines, plan


def origin():
    # the first edge out of reset does not depend on the strobes
    entries, model = vectors.generate(["lanes 2", "frames 40", "strobe_start %d" % STROBE_START])
    return model.engine.origin


def judge(log_path):
    first_edge = origin()
    lines, plan = scenario(first_edge)
    entries, model = vectors.generate(lines)
    issued = []
    with open(log_path) as handle:
        for text in handle:
            match = re.match(r"ACCESS (\d+) ", text)
            if match:
                issued.append(int(match.group(1)))
    failures = []
    if issued != sorted(model.accesses):
        extra = sorted(set(issued) - set(model.accesses))[:5]
        missing = sorted(set(model.accesses) - set(issued))[:5]
        failures.append("the RTL issues at edges %s that the model does not, and not at %s" % (extra, missing))
    carried = collections.defaultdict(dict)
    for kind, case, residue, gap, start in plan:
        later = [edge for edge in issued if edge > start]
        if start not in issued or not later:
            failures.append("%s, %s: no access at %d or after it" % (kind, case, start))
            continue
        memory_edge = loops.memory_edge(start, first_edge)
        carried[(kind, case, memory_edge - start)][gap] = later[0] == start + gap
    print("%-16s %-22s %-6s %s" % ("access", "followed by", "R - s", "first k"))
    order = [kind[0] for kind in KINDS], [name for name, follower in FOLLOWERS]
    for (kind, case, after), landed in sorted(carried.items(), key=lambda item: (
            order[0].index(item[0][0]), order[1].index(item[0][1]), item[0][2])):
        least = min((gap for gap, yes in landed.items() if yes), default=None)
        if least is None or any(landed[gap] != (gap >= least) for gap in landed):
            failures.append("%s, %s, R = s + %d: not carried from one k on: %s" % (kind, case, after, landed))
            continue
        memory = dict(kind[:2] for kind in KINDS)[kind]
        print("%-16s %-22s %-6s %d" % (kind, case, after if memory else "", least))
    for failure in failures:
        print("FAIL " + failure)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scenario", metavar="FILE")
    parser.add_argument("--judge", metavar="LOG")
    options = parser.parse_args()
    if options.scenario:
        lines, plan = scenario(origin())
        with open(options.scenario, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    if options.judge:
        return judge(options.judge)
    return 0


if __name__ == "__main__":
    sys.exit(main())
