import argparse
import sys

from . import packets
from .slice import (ScenarioError, Slice, Stimulus, Request, reference_table, Clocks, RELEASE_CLOCKS,
                    DRIVE_DELAY, FRAME_CYCLES, HOST_OFFSET)

END, CORE_RESET, HOST_RESET, STROBE, PHASE_CLEAR, DAC, LOCK, FRAME_MARK = range(8)
RX_WORD, TX_READY = 0x08, 0x09
RESPONSE_WORD, TELEMETRY_WORD, FIGURE_WINDOW, EXPECT_QUIET, TIMED_RESET = 0x0B, 0x0C, 0x0D, 0x0E, 0x0F
# RETURN: host edge at which host_rx_ready is 1 again after a sequence of resets, with its deadline in ps.
# DRAWS: the sequences that the scenario drew, and those outside the input rules of the resets, which the model
# refuses.
RETURN, DRAWS = 0x10, 0x11

POWER_ON_RELEASE = 4
HOST_POWER_ON_RELEASE = 3
REQUEST_DELAY = 10000
RESET_DELAY = 5
HOST_RESET_DELAY = 5000
PHASE_CLEAR_DELAY = 3
TABLE_PACKET = 8
TAIL_EDGES = 400


def number(text):
    return int(text, 0)


class Scenario:
    def __init__(self):
        self.lanes = 2
        self.frames = None
        self.strobe_start = None
        self.skips = set()
        self.shifts = {}
        self.phase_clears = []
        self.ref_phase = (0, 0)
        self.plant = ("default", {})
        self.tables = []
        self.requests = []
        self.timed_requests = []
        self.tx_ready = []
        self.timed_tx_ready = []
        self.core_resets = []
        self.host_resets = []
        self.timed_resets = []
        self.window = None
        self.draws = None
        self.fixed_handshake = True


def parse(lines):
    scenario = Scenario()
    for index, text in enumerate(lines, 1):
        fields = text.split("#", 1)[0].split()
        if not fields:
            continue
        command, arguments = fields[0], fields[1:]
        try:
            if command == "plant":
                overrides = {}
                for item in arguments[1:]:
                    key, value = item.split("=", 1)
                    overrides[key] = number(value)
                scenario.plant = (arguments[0], overrides)
                continue
            values = [number(argument) for argument in arguments]
            if command == "lanes":
                scenario.lanes, = values
            elif command == "frames":
                scenario.frames, = values
            elif command == "strobe_start":
                scenario.strobe_start, = values
            elif command == "strobe_skip":
                scenario.skips.add(values[0])
            elif command == "strobe_shift":
                frame, delta = values
                scenario.shifts[frame] = scenario.shifts.get(frame, 0) + delta
            elif command == "phase_clear":
                scenario.phase_clears.append(values[0])
            elif command == "ref_phase":
                start, step = values
                scenario.ref_phase = (start, step)
            elif command == "table":
                scenario.tables.append((values[0], index))
            elif command == "write":
                if len(values) < 3:
                    raise ValueError
                scenario.requests.append((values[0], packets.write_request(values[1], values[2:]), index))
            elif command == "read":
                frame, address, length = values
                scenario.requests.append((frame, packets.read_request(address, length), index))
            elif command == "raw":
                if len(values) < 2:
                    raise ValueError
                scenario.requests.append((values[0], [value & 0xFFFFFFFF for value in values[1:]], index))
            elif command in ("write_at", "read_at", "raw_at"):
                if len(values) < 3 or (command == "read_at" and len(values) != 3):
                    raise ValueError
                if command == "write_at":
                    words = packets.write_request(values[1], values[2:])
                elif command == "read_at":
                    words = packets.read_request(values[1], values[2])
                else:
                    words = [value & 0xFFFFFFFF for value in values[1:]]
                scenario.timed_requests.append((values[0], words, index))
            elif command == "tx_ready_at":
                time, value = values
                scenario.timed_tx_ready.append((time, value & 1, index))
            elif command == "tx_ready":
                frame, value = values
                scenario.tx_ready.append((frame, value & 1, index))
            elif command == "core_reset":
                frame, cycles = values
                scenario.core_resets.append((frame, cycles, index))
            elif command == "host_reset":
                frame, cycles = values
                scenario.host_resets.append((frame, cycles, index))
            elif command in ("core_reset_at", "host_reset_at"):
                start, length = values
                scenario.timed_resets.append((command.split("_")[0], start, length, index))
            elif command == "draws":
                scenario.draws, = values
            elif command == "handshake":
                if values[0] not in (0, 1):
                    raise ValueError
                scenario.fixed_handshake = bool(values[0])
            elif command == "window":
                scenario.window = tuple(values)
                if len(values) != 2:
                    raise ValueError
            else:
                raise ScenarioError("unknown command %s" % command, index)
        except (ValueError, TypeError):
            raise ScenarioError("cannot read the arguments of %s" % command, index)
    if scenario.frames is None or scenario.strobe_start is None:
        raise ScenarioError("frames and strobe_start are required")
    return scenario


def strobe_edges(scenario):
    edges = []
    edge = scenario.strobe_start
    for frame in range(scenario.frames + 1):
        if frame:
            edge += FRAME_CYCLES
        edge += scenario.shifts.get(frame, 0)
        edges.append(edge)
    return edges


def build(scenario, clocks=RELEASE_CLOCKS):
    edges = strobe_edges(scenario)
    clk_time, host_edge_at = clocks.clk_time, clocks.host_edge_at
    clk_period, host_period = clocks.clk_period, clocks.host_period
    if scenario.strobe_start <= POWER_ON_RELEASE + 2:
        raise ScenarioError("strobe_start must come after the power-on reset (clk edge %d)" % (POWER_ON_RELEASE + 2))

    def strobe_edge(frame, line):
        if not 0 <= frame <= scenario.frames:
            raise ScenarioError("frame %d is outside the run" % frame, line)
        return edges[frame]

    def request_edge(frame, line):
        return host_edge_at(clk_time(strobe_edge(frame, line)) + REQUEST_DELAY)

    end = edges[scenario.frames] + TAIL_EDGES
    stimulus = Stimulus(end=end, lanes=scenario.lanes, plant=scenario.plant, draws=scenario.draws,
                        fixed_handshake=scenario.fixed_handshake, clocks=clocks)
    start, step = scenario.ref_phase
    for frame in range(scenario.frames):
        stimulus.strobes.append((edges[frame], (start + step * frame) & 0xFFFF, frame not in scenario.skips))
    stimulus.phase_clears = [strobe_edge(frame, None) + PHASE_CLEAR_DELAY for frame in scenario.phase_clears]

    stimulus.core_resets.append((1, POWER_ON_RELEASE))
    for frame, cycles, line in scenario.core_resets:
        low = strobe_edge(frame, line) + RESET_DELAY
        stimulus.core_resets.append((low, low + cycles))
    stimulus.host_resets.append((1, HOST_POWER_ON_RELEASE))
    for frame, cycles, line in scenario.host_resets:
        low = host_edge_at(clk_time(strobe_edge(frame, line)) + HOST_RESET_DELAY)
        stimulus.host_resets.append((low, low + cycles))
    for side, start, length, line in scenario.timed_resets:
        if start <= clk_time(POWER_ON_RELEASE) or length <= 0 or start + length >= clk_time(end):
            raise ScenarioError("the timed reset must fall after the power-on reset and rise before the end", line)
        for time in (start, start + length):
            clk_phase = time % clk_period
            host_phase = (time - HOST_OFFSET) % host_period
            if min(clk_phase, clk_period - clk_phase, host_phase, host_period - host_phase) <= DRIVE_DELAY:
                raise ScenarioError("the timed reset changes within 1 ns of a clock edge, at %d ps" % time, line)
        if side == "core":
            low, release = start // clk_period + 1, (start + length) // clk_period + 1
            resets = stimulus.core_resets
        else:
            low = (start - HOST_OFFSET) // host_period + 1
            release = (start + length - HOST_OFFSET) // host_period + 1
            resets = stimulus.host_resets
        stimulus.reset_times[(side, len(resets))] = (start, start + length)
        resets.append((low, release))
    stimulus.tx_ready = sorted([(host_edge_at(clk_time(strobe_edge(frame, line))), value)
                                for frame, value, line in scenario.tx_ready]
                               + [(host_edge_at(time), value) for time, value, line in scenario.timed_tx_ready])

    # table packets fill the frames that the scenario's own requests leave free
    requests = []
    table = reference_table()
    pending = []
    for lane, line in scenario.tables:
        if not 0 <= lane < scenario.lanes:
            raise ScenarioError("no lane %d" % lane, line)
        for offset in range(0, len(table), TABLE_PACKET):
            pending.append((packets.write_request(0x400 + 0x200 * lane + offset, table[offset:offset + TABLE_PACKET]), line))
    own = {}
    for frame, words, line in scenario.requests:
        own[frame] = own.get(frame, 0) + max(len(words) - 1, 1)
    busy = 0
    frame = 0
    while pending:
        if frame > scenario.frames:
            raise ScenarioError("the table load does not fit in the run", pending[0][1])
        if frame in own:
            busy = max(busy, frame + 1) + own[frame]
        if busy <= frame + 1 and not any(frame < other <= frame + 3 for other in own):
            words, line = pending.pop(0)
            requests.append((request_edge(frame, line), line, len(requests), words))
            busy = max(busy, frame + 1) + TABLE_PACKET
        frame += 1
    for frame, words, line in scenario.requests:
        requests.append((request_edge(frame, line), line, len(requests), words))
    for time, words, line in scenario.timed_requests:
        if not 0 < time < clk_time(end):
            raise ScenarioError("the request lies outside the run", line)
        requests.append((host_edge_at(time), line, len(requests), words))
    requests.sort()
    stimulus.requests = [Request(words, start, line) for start, line, order, words in requests]
    return stimulus, edges


def records(scenario, model, edges):
    stimulus = model.stimulus
    clk_time, host_time, clk_period = model.clocks.clk_time, model.clocks.host_time, model.clocks.clk_period
    timed = []

    def add(kind, time, payload, order_time):
        timed.append((order_time, kind, len(timed), time, payload))

    # a timed reset is given by the clk edge before it and its offset in ps, with bit 1 set for the host reset
    for side, kind, resets, edge_time in (("core", CORE_RESET, stimulus.core_resets, clk_time),
                                          ("host", HOST_RESET, stimulus.host_resets, host_time)):
        for position, (low, release) in enumerate(resets):
            if (side, position) in stimulus.reset_times:
                for level, time in enumerate(stimulus.reset_times[(side, position)]):
                    payload = ((time % clk_period) << 16) | (2 if side == "host" else 0) | level
                    add(TIMED_RESET, time // clk_period, payload, time)
            else:
                add(kind, low, 0, edge_time(low) - 1)
                add(kind, release, 1, edge_time(release) - 1)
    for edge, ref_phase, present in stimulus.strobes:
        if present:
            add(STROBE, edge, (ref_phase << 16) | model.samples.get(edge, 0), clk_time(edge))
    for edge in stimulus.phase_clears:
        add(PHASE_CLEAR, edge, 1, clk_time(edge))
    for edge, carrier, nuller in model.dac:
        add(DAC, edge, ((nuller & 0xFFFF) << 16) | (carrier & 0xFFFF), clk_time(edge))
    for edge, value in model.locks:
        add(LOCK, edge, value, clk_time(edge))
    for edge in model.marks:
        if edge <= stimulus.end:
            add(FRAME_MARK, edge, 1, clk_time(edge))
    for edge, value in model.rx:
        add(RX_WORD, edge, value, host_time(edge))
    for edge, value in stimulus.tx_ready:
        add(TX_READY, edge, value, host_time(edge))
    if scenario.window:
        first, last = scenario.window
        add(FIGURE_WINDOW, edges[first], 1, clk_time(edges[first]))
        add(FIGURE_WINDOW, edges[last], 0, clk_time(edges[last]))
    for edge, cycles in model.quiet:
        add(EXPECT_QUIET, edge, cycles, clk_time(edge))
    for sequence in model.sequences:
        if "back" in sequence:
            add(RETURN, sequence["back"], sequence["deadline"], host_time(sequence["back"]))
    if stimulus.draws is not None:
        refused = sum(1 for sequence in model.sequences[1:] if sequence["refused"])
        add(DRAWS, 0, (refused << 32) | stimulus.draws, 0)
    timed.sort()

    result = [(kind, time, payload) for order_time, kind, order, time, payload in timed]
    # a clear mask bit marks a value that the specification leaves open from outside: undefined register bits,
    # a read refused, loop state that the engine rewrites during the read, the address of a telemetry header
    # and the dropped count, which the testbench checks itself
    for value, mask in model.responses:
        result.append((RESPONSE_WORD, 0, (mask << 32) | (value & mask)))
    for value, mask in model.telemetry:
        result.append((TELEMETRY_WORD, 0, (mask << 32) | (value & mask)))
    result.append((END, stimulus.end, 0))
    return result


def generate(lines, clocks=RELEASE_CLOCKS):
    scenario = parse(lines)
    stimulus, edges = build(scenario, clocks)
    model = Slice(stimulus).run()
    return records(scenario, model, edges), model


def picoseconds(text):
    value = round(float(text) * 1000)
    if value <= 0 or value > 0xFFFF:
        raise argparse.ArgumentTypeError("a period of 0.001 to 65.535 ns")
    return value


def write_hex(path, source, entries, clocks=RELEASE_CLOCKS):
    # the release's own vectors keep their first line, so that they stay byte-equal to the locked files
    periods = ""
    if clocks != RELEASE_CLOCKS:
        periods = " --core-period %g --host-period %g" % (clocks.clk_period / 1000, clocks.host_period / 1000)
    with open(path, "w") as handle:
        handle.write("// generated, do not edit: PYTHONPATH=model python3 -m cpa_model.vectors %s%s -o %s\n"
                     % (source, periods, path))
        for kind, time, payload in entries:
            handle.write("%02x%06x%016x\n" % (kind, time & 0xFFFFFF, payload & 0xFFFFFFFFFFFFFFFF))


def main(arguments=None):
    parser = argparse.ArgumentParser(prog="python3 -m cpa_model.vectors")
    parser.add_argument("scenario")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--core-period", type=picoseconds, default=RELEASE_CLOCKS.clk_period, metavar="NS",
                        help="clk period in ns, 12.5 unless given")
    parser.add_argument("--host-period", type=picoseconds, default=RELEASE_CLOCKS.host_period, metavar="NS",
                        help="host_clk period in ns, 20 unless given")
    options = parser.parse_args(arguments)
    clocks = Clocks(options.core_period, options.host_period)
    try:
        with open(options.scenario) as handle:
            lines = handle.read().splitlines()
        entries, model = generate(lines, clocks)
    except ScenarioError as error:
        where = "%s:%s: " % (options.scenario, error.line) if error.line else "%s: " % options.scenario
        print(where + str(error), file=sys.stderr)
        return 1
    write_hex(options.output, options.scenario, entries, clocks)
    for note in model.notes:
        print("%s: note: %s" % (options.scenario, note), file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
