import re
import sys
from pathlib import Path

CORE_PERIOD = 12.5


def read_log(path):
    lines = Path(path).read_text().splitlines()
    if "probe done" not in lines:
        sys.exit(f"{path}: the probe did not finish")
    return lines


def events(lines, kind):
    pattern = re.compile(rf"{kind} A\+(\d+)(?: at ([\d.]+) ns)?")
    found = []
    for line in lines:
        match = pattern.match(line)
        if match:
            found.append((int(match[1]), float(match[2] or 0)))
    return found


def frames_late(path):
    """Frames between the first frame start that the 120 ns rule allows and the one that carried the last read out."""
    lines = read_log(path)
    takes = [float(m[1]) for m in (re.match(r"take at ([\d.]+) ns", line) for line in lines) if m]
    issues = events(lines, "issue")
    frames = events(lines, "frame")
    if not takes or len(issues) < 2:
        sys.exit(f"{path}: no accesses")
    length_taken = takes[-1]
    allowed = min(edge for edge, time in frames
                  if time - CORE_PERIOD >= length_taken + 120 and edge > issues[-2][0])
    return (issues[-1][0] - allowed) // 16, allowed, issues[-1][0]


def ready_delays(path):
    """Edges from the frame start of each access to the edge at which its response is ready."""
    lines = read_log(path)
    delays = {}
    issue = None
    for line in lines:
        match = re.match(r"issue A\+(\d+) at [\d.]+ ns address (\w+)", line)
        if match:
            issue = (int(match[1]), match[2])
        match = re.match(r"ready A\+(\d+)", line)
        if match and issue:
            delays.setdefault(issue[1], set()).add(int(match[1]) - issue[0])
            issue = None
    if not delays:
        sys.exit(f"{path}: no responses")
    return delays


def release_edges(path):
    """The clk edge after the host's take of a telemetry packet's last word at which its half is free."""
    lines = read_log(path)
    taken = [float(m[1]) for m in (re.match(r"telemetry taken at ([\d.]+) ns", line) for line in lines) if m]
    released = [float(m[1]) for m in (re.match(r"released at ([\d.]+) ns", line) for line in lines) if m]
    if not taken or len(taken) != len(released):
        sys.exit(f"{path}: {len(taken)} packets taken, {len(released)} halves released")
    return [round((free - take) / CORE_PERIOD + 0.5) for take, free in zip(taken, released)]


def main(folder):
    folder = Path(folder)
    late, allowed, carried = frames_late(folder / "discard.log")
    print(f"discard: the last read allowed at A+{allowed}, carried out at A+{carried}, {late} frame(s) late")
    worst = max((frames_late(path)[0], path.name) for path in sorted(folder.glob("errors_*.log")))
    print(f"errors: zero-count write headers, worst {worst[0]} frame(s) late ({worst[1]})")
    for address, delay in sorted(ready_delays(folder / "ready.log").items()):
        print(f"ready: access at {address}, response ready at E + {', '.join(str(d) for d in sorted(delay))}")
    edges = sorted(set(release_edges(folder / "telemetry.log")))
    print(f"telemetry: half free at clk edge {', '.join(str(e) for e in edges)} after the host's take of the last word")


if __name__ == "__main__":
    main(sys.argv[1])
