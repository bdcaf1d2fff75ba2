#!/usr/bin/env python3
"""Worst occupancy of the lane queues over every legal input, by exhaustive search.

The abstract state holds what decides when results close and when they are taken: the
edge counted from A modulo 80 (the slot ring and the take grid), the frame slot, w and
D, whether the engine still clears its memories, the pass gap, and the waiting results
in push order, each with its lanes, whether it is of carrier 15, and its age. Results
are taken oldest first and lane 0 first among results of the same edge, so the waiting
results of every lane form one sequence. At each edge the input may restart the frame
with a strobe, apply a DECIMATION write of any D at a frame start, end the clearing, and
stop or start any lane. A reset empties the queues, which is the start state.
"""

import argparse
import collections
import math
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
DECIMATIONS = (16, 32, 64, 128, 256)
TAKE_INTERVAL = 5
RING = 16
PERIOD = RING * TAKE_INTERVAL
LAST_CARRIER = RING - 1


def rtl_depth():
    text = (ROOT / "rtl" / "lane.sv").read_text()
    match = re.search(r"localparam\s+int\s+QUEUE_DEPTH\s*=\s*(\d+)\s*;", text)
    if not match:
        sys.exit("QUEUE_DEPTH not found in rtl/lane.sv")
    return int(match.group(1))


def closing(phase, window, decimation):
    carrier = phase % RING
    return carrier if window == carrier * (decimation // RING) else None


def frame_moves(offset, window, decimation, decimations):
    """Frame slot, w and D of the next edge's slot, with the event that gives them."""
    if offset == RING - 1:
        moves = [(0, (window + 1) % decimation, decimation, "")]
    else:
        moves = [(offset + 1, window, decimation, ""), (0, 0, decimation, "strobe restart")]
    for _, _, _, event in [move for move in moves if move[0] == 0]:
        for new in decimations:
            name = "DECIMATION write applied, D %d" % new
            moves.append((0, 0, new, event + ", " + name if event else name))
    return moves


def occupancy(queue, lanes):
    return tuple(sum(mask >> lane & 1 for mask, _, _ in queue) for lane in range(lanes))


def take(queue, gap, clearing, lanes):
    """One take slot: the queue after it, the gap for the next slot, and the wait of the taken result."""
    if gap or not queue:
        return queue, False, None
    mask, last, age = queue[0]
    lane = (mask & -mask).bit_length() - 1
    alone = True
    for other in range(lanes):
        if other == lane:
            continue
        for other_mask, other_last, _ in queue:
            if other_mask >> other & 1:
                alone &= not other_last
                break
    rest = mask & ~(1 << lane)
    queue = ((rest, last, age),) + queue[1:] if rest else queue[1:]
    return queue, last and alone and not clearing, age


def edge(state, lanes):
    """Take, then the result closed at the slot before enters: the queue after the edge and the wait."""
    phase, offset, window, decimation, clearing, gap, queue, pending = state
    waited = None
    if phase % TAKE_INTERVAL == 0:
        queue, gap, waited = take(queue, gap, clearing, lanes)
    if pending is not None:
        queue = queue + ((pending[0], pending[1], 0),)
    return queue, gap, waited


def successors(state, queue, gap, lanes, age_limit, decimations):
    phase, offset, window, decimation, clearing, _, _, _ = state
    queue = tuple((mask, last, min(age + 1, age_limit)) for mask, last, age in queue)
    carrier = closing(phase, window, decimation)
    masks = range(1 << lanes) if carrier is not None else (0,)
    for mask in masks:
        pushed = (mask, carrier == LAST_CARRIER) if mask else None
        for next_offset, next_window, next_decimation, event in frame_moves(offset, window, decimation, decimations):
            for next_clearing in ((True, False) if clearing else (False,)):
                action = (mask, event, clearing and not next_clearing)
                yield action, ((phase + 1) % PERIOD, next_offset, next_window, next_decimation, next_clearing,
                               gap, queue, pushed)


def search(lanes, depth, age_limit, decimations):
    start = (0, RING - 1, 0, decimations[0], True, False, (), None)
    parent = {start: None}
    frontier = collections.deque([start])
    worst = (0,) * lanes
    worst_state = start
    longest = (0, start)
    exceeded = None
    while frontier:
        state = frontier.popleft()
        queue, gap, waited = edge(state, lanes)
        if waited is not None and waited > longest[0]:
            longest = (waited, state)
        counts = occupancy(queue, lanes)
        if max(counts) > max(worst):
            worst_state = state
        worst = tuple(max(pair) for pair in zip(worst, counts))
        if max(counts) > depth:
            exceeded = state
            break
        for action, successor in successors(state, queue, gap, lanes, age_limit, decimations):
            if successor not in parent:
                parent[successor] = (state, action)
                frontier.append(successor)
    return worst, worst_state, longest, exceeded, parent


def path_to(parent, state):
    steps = []
    while parent[state] is not None:
        previous, action = parent[state]
        steps.append((previous, action))
        state = previous
    steps.reverse()
    return steps


def describe(steps, lanes, begin=None, end=None):
    """The events from begin to end, by default since the queues were last empty."""
    if begin is None:
        begin = max([number for number, (state, _) in enumerate(steps) if not state[6] and state[7] is None] or [0])
    lines = []
    for number, (state, (mask, event, cleared)) in enumerate(steps):
        if number < begin or (end is not None and number >= end):
            continue
        phase, offset, window, decimation = state[:4]
        carrier = closing(phase, window, decimation)
        events = []
        if carrier is not None:
            running = [str(lane) for lane in range(lanes) if mask >> lane & 1]
            events.append("carrier %d closes in lanes %s" % (carrier, ",".join(running) or "none (stopped)"))
        if event:
            events.append(event)
        if cleared:
            events.append("memories cleared")
        if events:
            lines.append("A + %d (w %d, D %d, frame slot %d): %s" % (number, window, decimation, offset, "; ".join(events)))
    return lines


def pumping(steps, lanes, age_limit, decimations):
    """A stretch of the path that can repeat and leaves more results waiting at each pass of 80 edges."""
    keys = [(state[0] % RING,) + state[1:4] for state, _ in steps]
    for end in range(len(steps) - 1, 0, -1):
        for begin in range(end - RING, -1, -RING):
            if keys[begin] != keys[end]:
                continue
            actions = [action for _, action in steps[begin:end]]
            repeats = PERIOD // math.gcd(len(actions), PERIOD)
            state = steps[end][0]
            totals = []
            for _ in range(6):
                for _ in range(repeats):
                    for mask, event, _ in actions:
                        queue, gap, _ = edge(state, lanes)
                        state = next(successor for action, successor
                                     in successors(state, queue, gap, lanes, age_limit, decimations)
                                     if action == (mask, event, False))
                totals.append(sum(occupancy(state[6], lanes)))
            if all(later > earlier for earlier, later in zip(totals, totals[1:])):
                return begin, end, repeats * len(actions), totals
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lanes", type=int, nargs="+", default=[2, 3])
    parser.add_argument("--decimation", type=int, nargs="+", choices=DECIMATIONS, default=list(DECIMATIONS),
                        help="values of D to search one at a time, before the search in which writes change D")
    parser.add_argument("--depth", type=int, help="queue depth to judge (default: QUEUE_DEPTH in rtl/lane.sv)")
    parser.add_argument("--run", default="", help="run name for the verdict line")
    arguments = parser.parse_args()
    depth = arguments.depth if arguments.depth is not None else rtl_depth()

    failed = False
    for lanes in arguments.lanes:
        age_limit = 2 * TAKE_INTERVAL * lanes * (depth + 1)
        exceeded_before = False
        chosen = tuple(arguments.decimation)
        for decimations in [(decimation,) for decimation in chosen] + ([chosen] if len(chosen) > 1 else []):
            name = "D %d" % decimations[0] if len(decimations) == 1 else \
                "D changed by writes among %s" % " ".join(map(str, decimations))
            if len(decimations) > 1 and exceeded_before:
                print("FAIL lanes %d, %s: not searched, since a fixed D already exceeds the depth" % (lanes, name))
                continue
            worst, worst_state, longest, exceeded, parent = search(lanes, depth, age_limit, decimations)
            if exceeded is None:
                print("PASS lanes %d, %s: worst occupancy per lane %s against a depth of %d, longest wait %d edges, "
                      "%d states" % (lanes, name, " ".join(map(str, worst)), depth, longest[0], len(parent)))
                print("  reached by:")
                for line in describe(path_to(parent, worst_state), lanes):
                    print("    " + line)
                continue
            failed = exceeded_before = True
            steps = path_to(parent, exceeded)
            counts = occupancy(edge(exceeded, lanes)[0], lanes)
            print("FAIL lanes %d, %s: lane %d holds %d results at A + %d against a depth of %d, %d states"
                  % (lanes, name, counts.index(max(counts)), max(counts), len(steps), depth, len(parent)))
            print("  reached by:")
            for line in describe(steps, lanes):
                print("    " + line)
            repeat = pumping(steps, lanes, age_limit, decimations)
            if repeat:
                begin, end, length, totals = repeat
                print("  the stretch from A + %d to A + %d can repeat; run %d edges at a time, it leaves %s results "
                      "waiting in all lanes, so no depth holds them:" % (begin, end, length, ", ".join(map(str, totals))))
                for line in describe(steps, lanes, begin, end):
                    print("    " + line)
    verdict = "FAIL" if failed else "PASS"
    print("queue occupancy%s: %s" % (" (run %s)" % arguments.run if arguments.run else "", verdict))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
