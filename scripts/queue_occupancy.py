#!/usr/bin/env python3
"""Worst occupancy of the lane queues over every legal input, by exhaustive search.

The abstract state holds what decides when results close and when they are taken: the
edge counted from A modulo 80 (the slot ring and the take grid), the frame slot, w and
D, whether w has reached D since its last restart, whether the engine still clears its
memories, the pass gap, and the waiting results in push order, each with its lanes,
whether it is of carrier 15, its age, and the lanes in which it is known to be flagged
or clean. Results are taken oldest first and lane 0 first among results of the same
edge, so the waiting results of every lane form one sequence. At each edge the input
may restart the frame with a strobe, apply a DECIMATION write of any D at a frame start,
end the clearing, and stop or start any lane. A reset empties the queues, which is the
start state. The clearing may end at any edge and has ended by A + 515, where the edge of
a state is the earliest at which the breadth-first search reaches it. No input reaches a
state earlier, so every input is still covered.

Where writes change D, a state can stand for several values of D. A write, or a restart
that a write may come with, leaves every value open, and a frame start keeps together
the values under which the frame closes the same carrier. The state that holds every
value covers one that holds fewer, so a restart always leads to it.

With three lanes the engine can take a pair. If the result that it takes is flagged and
not of carrier 15, it also takes the oldest head of another lane that is flagged and not
of carrier 15, in lane order among heads of the same edge. Only heads are candidates, and
the second result ends no pass and causes no skip. Pairs are taken while the engine
clears its memories too. Two lanes take no pairs.

A result that closes before w has reached D since its last restart is partial, so it is
flagged in every lane. A later result may be clean or flagged in each lane, because
flywheel frames, FREQ writes, phase clears and lane starts can flag it. The search leaves
such a flag open until a take depends on it and then follows both values, which reaches
the same queues as choosing every flag at the closing. Carrier 15 never pairs, so its
flags are not kept, and without pairs no flag is kept.
"""

import argparse
import itertools
import math
import multiprocessing
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
DECIMATIONS = (16, 32, 64, 128, 256)
TAKE_INTERVAL = 5
RING = 16
PERIOD = RING * TAKE_INTERVAL
LAST_CARRIER = RING - 1
CLEAR_EDGES = 515


def rtl_depth():
    text = (ROOT / "rtl" / "lane.sv").read_text()
    match = re.search(r"localparam\s+int\s+QUEUE_DEPTH\s*=\s*(\d+)\s*;", text)
    if not match:
        sys.exit("QUEUE_DEPTH not found in rtl/lane.sv")
    return int(match.group(1))


def closing(phase, window, decimations):
    carrier = phase % RING
    return carrier if window == carrier * (decimations[0] // RING) else None


def frame_carrier(window, decimation):
    """The carrier that closes in a frame of w, or None."""
    step = decimation // RING
    return window // step if window % step == 0 else None


def occupancy(queue, lanes):
    return tuple(sum(entry[0] >> lane & 1 for entry in queue) for lane in range(lanes))


def heads(queue, lanes):
    """Each lane's oldest waiting result, as (position in the queue, lane), oldest first."""
    found = {}
    for position, entry in enumerate(queue):
        for lane in range(lanes):
            if entry[0] >> lane & 1 and lane not in found:
                found[lane] = position
    return sorted((position, lane) for lane, position in found.items())


def pop(queue, taken, judged=()):
    remaining = []
    for position, (mask, flagged, clean, last, age) in enumerate(queue):
        for where, lane in taken:
            if where == position:
                mask &= ~(1 << lane)
                flagged &= ~(1 << lane)
                clean &= ~(1 << lane)
        for where, lane in judged:
            if where == position:
                clean |= 1 << lane
        if mask:
            remaining.append((mask, flagged, clean, last, age))
    return tuple(remaining)


def take(queue, clearing, lanes, pairs):
    """Every outcome of a take from a queue that is not empty: what was taken, the queue, the gap and the waits."""
    waiting = heads(queue, lanes)
    first = waiting[0]
    mask, flagged, clean, last, age = queue[0]
    alone = not any(queue[position][3] for position, _ in waiting[1:])
    gap = last and alone and not clearing
    single = ((first[1],), pop(queue, [first]), gap, (age,))
    lane_bit = 1 << first[1]
    if not pairs or last or clean & lane_bit:
        return [single]

    # a flag not yet known is chosen where it first decides a take
    outcomes = [] if flagged & lane_bit else [single]
    judged = []
    for position, lane in waiting[1:]:
        _, other_flagged, other_clean, other_last, other_age = queue[position]
        if other_last or other_clean >> lane & 1:
            continue
        label = (first[1], lane) + tuple(lane for _, lane in judged)
        outcomes.append((label, pop(queue, [first, (position, lane)], judged), gap, (age, other_age)))
        if other_flagged >> lane & 1:
            return outcomes
        judged.append((position, lane))
    if judged or flagged & lane_bit:
        label = (first[1], None) + tuple(lane for _, lane in judged)
        outcomes.append((label, pop(queue, [first], judged), gap, (age,)))
    return outcomes


class Model:
    """Closings and takes, with every queue numbered once and each step on a queue computed once."""

    def __init__(self, lanes, pairs, age_limit, decimations):
        self.lanes = lanes
        self.pairs = pairs
        self.age_limit = age_limit
        self.decimations = tuple(sorted(decimations))
        self.first = decimations[:1]
        self.queues = [()]
        self.numbers = {(): 0}
        self.counts = [(0,) * lanes]
        self.takes = {}
        self.entered = {}
        self.older = {}
        self.moves = {}
        self.pushes = {}

    def number(self, queue):
        number = self.numbers.get(queue)
        if number is None:
            number = self.numbers[queue] = len(self.queues)
            self.queues.append(queue)
            self.counts.append(occupancy(queue, self.lanes))
        return number

    def outcomes(self, phase, clearing, gap, queue):
        if phase % TAKE_INTERVAL:
            return (((), queue, gap, None),)
        if gap or not queue:
            return (((), queue, False, None),)
        key = (queue, clearing)
        if key not in self.takes:
            self.takes[key] = tuple((label, self.number(after), next_gap, max(waits))
                                    for label, after, next_gap, waits
                                    in take(self.queues[queue], clearing, self.lanes, self.pairs))
        return self.takes[key]

    def enter(self, queue, pushed):
        """The queue after the result pushed at the slot before enters."""
        if not pushed:
            return queue
        key = (queue, pushed)
        if key not in self.entered:
            full = (1 << self.lanes) - 1
            entry = (pushed & full, pushed >> self.lanes & full, 0, bool(pushed >> 2 * self.lanes), 0)
            self.entered[key] = self.number(self.queues[queue] + (entry,))
        return self.entered[key]

    def age(self, queue):
        if queue not in self.older:
            limit = self.age_limit
            self.older[queue] = self.number(tuple(entry[:4] + (min(entry[4] + 1, limit),)
                                                  for entry in self.queues[queue]))
        return self.older[queue]

    def frame_moves(self, offset, window, decimations, wrapped):
        """Frame slot, w, the values of D and whether w has reached D, of the next edge's slot, with the event."""
        key = (offset, window, decimations, wrapped)
        if key not in self.moves:
            if offset == RING - 1:
                groups = {}
                for decimation in decimations:
                    following = (window + 1) % decimation
                    reached = wrapped or window + 1 == decimation
                    groups.setdefault((following, reached, frame_carrier(following, decimation)), []).append(decimation)
                moves = [(0, following, tuple(group), reached, "")
                         for (following, reached, _), group in groups.items()]
                moves.append((0, 0, self.decimations, False, "DECIMATION write applied"))
            elif len(self.decimations) > 1:
                # a restart may bring a write of D, and the state that holds every D covers one that holds fewer
                moves = [(offset + 1, window, decimations, wrapped, ""), (0, 0, self.decimations, False, "strobe restart")]
            else:
                moves = [(offset + 1, window, decimations, wrapped, ""), (0, 0, decimations, False, "strobe restart"),
                         (0, 0, decimations, False, "strobe restart, DECIMATION write applied")]
            self.moves[key] = [(offset, window, decimations, wrapped and self.pairs, event)
                               for offset, window, decimations, wrapped, event in moves]
        return self.moves[key]

    def push_choices(self, phase, window, decimation, wrapped):
        """The lanes that run at the closing, if any, each with the result that it pushes."""
        key = (phase % RING, window, decimation, wrapped)
        if key not in self.pushes:
            carrier = closing(phase, window, decimation)
            if carrier is None:
                self.pushes[key] = [(0, 0)]
            else:
                last = carrier == LAST_CARRIER
                partial = self.pairs and not wrapped and not last
                self.pushes[key] = [(mask, mask and mask | (mask if partial else 0) << self.lanes
                                     | last << 2 * self.lanes) for mask in range(1 << self.lanes)]
        return self.pushes[key]

    def steps(self, state):
        """Every input at the state's edge, as (action, next state, queue after the edge, wait of the take)."""
        phase, offset, window, decimation, wrapped, clearing, gap, queue, pushed = state
        next_phase = (phase + 1) % PERIOD
        pushes = self.push_choices(phase, window, decimation, wrapped)
        moves = self.frame_moves(offset, window, decimation, wrapped)
        for label, after, next_gap, waited in self.outcomes(phase, clearing, gap, queue):
            entered = self.enter(after, pushed)
            older = self.age(entered)
            for mask, next_pushed in pushes:
                for next_offset, next_window, next_decimation, next_wrapped, event in moves:
                    for next_clearing in ((True, False) if clearing else (False,)):
                        action = (label, mask, event, clearing and not next_clearing)
                        yield action, (next_phase, next_offset, next_window, next_decimation, next_wrapped,
                                       next_clearing, next_gap, older, next_pushed), entered, waited

    def search(self, depth):
        start = (0, RING - 1, 0, self.first, False, True, False, 0, 0)
        parent = {start: None}
        frontier = [start]
        worst = (0,) * self.lanes
        worst_state = start
        longest = 0
        exceeded = None
        counts_of = self.counts

        # breadth first, one edge at a time, so a state's level is the earliest edge that reaches it
        for level in itertools.count():
            if not frontier or exceeded is not None:
                break
            following = []
            ending = (False,) if level + 1 >= CLEAR_EDGES else (True, False)
            for state in frontier:
                phase, offset, window, decimation, wrapped, clearing, gap, queue, pushed = state
                next_phase = (phase + 1) % PERIOD
                pushes = self.push_choices(phase, window, decimation, wrapped)
                moves = self.frame_moves(offset, window, decimation, wrapped)
                clearings = ending if clearing else (False,)
                for _, after, next_gap, waited in self.outcomes(phase, clearing, gap, queue):
                    if waited is not None and waited > longest:
                        longest = waited
                    entered = self.enter(after, pushed)
                    counts = counts_of[entered]
                    if max(counts) > max(worst):
                        worst_state = state
                    worst = tuple(max(pair) for pair in zip(worst, counts))
                    if max(counts) > depth:
                        exceeded = (state, counts)
                        break
                    older = self.age(entered)
                    for _, next_pushed in pushes:
                        for next_offset, next_window, next_decimation, next_wrapped, _ in moves:
                            for next_clearing in clearings:
                                successor = (next_phase, next_offset, next_window, next_decimation, next_wrapped,
                                             next_clearing, next_gap, older, next_pushed)
                                if successor not in parent:
                                    parent[successor] = state
                                    following.append(successor)
                if exceeded is not None:
                    break
            frontier = following
        return worst, worst_state, longest, exceeded, parent

    def path_to(self, parent, state):
        """The states from A to the state, each with the input at its edge."""
        states = [state]
        while parent[states[-1]] is not None:
            states.append(parent[states[-1]])
        states.reverse()
        steps = []
        for previous, following in zip(states, states[1:]):
            steps.append((previous, next(action for action, successor, _, _ in self.steps(previous)
                                         if successor == following)))
        return steps

    def describe(self, steps, final, begin=None, end=None):
        """The events from begin to end, by default since the queues were last empty."""

        # one value of D for each state, kept across a frame start where the state before allows it
        chosen = [final[3][0]]
        for state, _ in reversed(steps):
            chosen.append(chosen[-1] if chosen[-1] in state[3] else state[3][0])
        chosen.reverse()

        if begin is None:
            begin = max([number for number, (state, _) in enumerate(steps) if not state[7] and not state[8]] or [0])
        lines = []
        for number, (state, (label, mask, event, cleared)) in enumerate(steps):
            if number < begin or (end is not None and number >= end):
                continue
            phase, offset, window, decimations, wrapped = state[:5]
            carrier = closing(phase, window, decimations)
            events = [taken(label)] if taken(label) else []
            if carrier is not None:
                running = lane_list(lane for lane in range(self.lanes) if mask >> lane & 1) or "none (stopped)"
                partial = ", partial" if mask and self.pairs and not wrapped and carrier != LAST_CARRIER else ""
                events.append("carrier %d closes in lanes %s%s" % (carrier, running, partial))
            if "DECIMATION" in event:
                events.append(event + ", D %d" % chosen[number + 1])
            elif event and chosen[number + 1] != chosen[number]:
                events.append(event + ", DECIMATION write applied, D %d" % chosen[number + 1])
            elif event:
                events.append(event)
            if cleared:
                events.append("memories cleared")
            if events:
                lines.append("A + %d (w %d, D %d, frame slot %d): %s"
                             % (number, window, chosen[number], offset, "; ".join(events)))
        return lines

    def follow(self, state, action):
        label, mask, event, cleared = action
        for other, successor, _, _ in self.steps(state):
            if other[1:] == (mask, event, cleared) and (other[0] == label or len(other[0]) < 2 > len(label)):
                return successor
        return None

    def pumping(self, steps):
        """A stretch of the path that can repeat and leaves more results waiting at each pass of 80 edges."""
        keys = [(state[0] % RING,) + state[1:5] for state, _ in steps]
        for end in range(len(steps) - 1, 0, -1):
            for begin in range(end - RING, -1, -RING):
                if keys[begin] != keys[end]:
                    continue
                actions = [action for _, action in steps[begin:end]]
                repeats = PERIOD // math.gcd(len(actions), PERIOD)
                state = steps[end][0][:5] + (False,) + steps[end][0][6:]
                totals = []
                for _ in range(6):
                    for _ in range(repeats):
                        for action in actions:
                            state = state and self.follow(state, action[:3] + (False,))
                    if state is None:
                        break
                    totals.append(sum(self.counts[state[7]]))
                if len(totals) == 6 and all(later > earlier for earlier, later in zip(totals, totals[1:])):
                    return begin, end, repeats * len(actions), totals
        return None


def lane_list(lanes):
    return ",".join(map(str, lanes))


def taken(label):
    if len(label) < 2:
        return ""
    first, second, judged = label[0], label[1], label[2:]
    words = "takes lane %d flagged" % first
    words += ", paired with lane %d flagged" % second if second is not None else ", no flagged head to pair"
    if judged:
        words += ", head of lane %s clean" % lane_list(judged)
    return words


def title(task):
    lanes, pairs, _, decimations = task
    return "lanes %d%s, %s" % (lanes, " without pairs" if lanes >= 3 and not pairs else "",
                               "D %d" % decimations[0] if len(decimations) == 1 else
                               "D changed by writes among %s" % " ".join(map(str, decimations)))


def run(task):
    """One search, as the lines that it prints and whether it failed."""
    lanes, pairs, depth, decimations = task
    model = Model(lanes, pairs, 2 * TAKE_INTERVAL * lanes * (depth + 1), decimations)
    worst, worst_state, longest, exceeded, parent = model.search(depth)
    if exceeded is None:
        lines = ["PASS %s: worst occupancy per lane %s against a depth of %d, longest wait %d edges, %d states"
                 % (title(task), " ".join(map(str, worst)), depth, longest, len(parent)), "  reached by:"]
        lines += ["    " + line for line in model.describe(model.path_to(parent, worst_state), worst_state)]
        return lines, False
    state, counts = exceeded
    steps = model.path_to(parent, state)
    lines = ["FAIL %s: lane %d holds %d results at A + %d against a depth of %d, %d states"
             % (title(task), counts.index(max(counts)), max(counts), len(steps), depth, len(parent)), "  reached by:"]
    lines += ["    " + line for line in model.describe(steps, state)]
    repeat = model.pumping(steps)
    if repeat:
        begin, end, length, totals = repeat
        lines.append("  the stretch from A + %d to A + %d can repeat; run %d edges at a time, it leaves %s results "
                     "waiting in all lanes, so no depth holds them:" % (begin, end, length, ", ".join(map(str, totals))))
        lines += ["    " + line for line in model.describe(steps, state, begin, end)]
    return lines, True


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lanes", type=int, nargs="+", default=[2, 3])
    parser.add_argument("--decimation", type=int, nargs="+", choices=DECIMATIONS, default=list(DECIMATIONS),
                        help="values of D to search one at a time, before the search in which writes change D")
    parser.add_argument("--depth", type=int, help="queue depth to judge (default: QUEUE_DEPTH in rtl/lane.sv)")
    parser.add_argument("--no-pairs", action="store_true", help="three lanes take one result at every take edge")
    parser.add_argument("--jobs", type=int, default=1, help="searches run at once, one process each")
    parser.add_argument("--run", default="", help="run name for the verdict line")
    arguments = parser.parse_args()
    depth = arguments.depth if arguments.depth is not None else rtl_depth()

    chosen = tuple(arguments.decimation)
    tasks = [(lanes, lanes >= 3 and not arguments.no_pairs, depth, decimations)
             for lanes in arguments.lanes
             for decimations in [(decimation,) for decimation in chosen] + ([chosen] if len(chosen) > 1 else [])]

    # largest searches first
    results = {}
    if arguments.jobs > 1:
        order = sorted(tasks, key=lambda task: (-task[0], -len(task[3]), task[3]))
        with multiprocessing.Pool(arguments.jobs, maxtasksperchild=1) as pool:
            results = dict(zip(order, pool.map(run, order, chunksize=1)))

    failed = False
    exceeded = set()
    for task in tasks:
        lanes, _, _, decimations = task
        if len(decimations) > 1 and lanes in exceeded and task not in results:
            print("FAIL %s: not searched, since a fixed D already exceeds the depth" % title(task))
            continue
        lines, task_failed = results[task] if task in results else run(task)
        if task_failed:
            failed = True
            exceeded.add(lanes)
        print("\n".join(lines), flush=True)
    verdict = "FAIL" if failed else "PASS"
    print("queue occupancy%s: %s" % (" (run %s)" % arguments.run if arguments.run else "", verdict))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
