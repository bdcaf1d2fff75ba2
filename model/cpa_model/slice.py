import math
from dataclasses import dataclass, field

from . import loops
from . import packets
from . import plant as plant_model

LANES = 2
CARRIERS_PER_LANE = 16
FRAME_CYCLES = 16
ID_CODE = 0xC9A0

DAC_LATENCY = 25
MARK_LATENCY = 2
LOCK_LATENCY = 3
STATUS_LATENCY = 2
RESULT_LATENCY = 1
QUEUE_DEPTH = 2
DECIMATION_RESET = 4

# times in picoseconds
CLK_PERIOD = 12500
HOST_PERIOD = 20000
HOST_OFFSET = 3000
REQUEST_NEVER = 20000
REQUEST_ALWAYS = 120000
REQUEST_FIFO_WORDS = 16

# bounds of the link paths, used only to judge what is certain
SEND_EARLY = 1 * CLK_PERIOD + 2 * HOST_PERIOD
SEND_LATE = 12 * CLK_PERIOD + 5 * HOST_PERIOD

# host_rx_ready after a reset, from the rising edge of the reset input
HOST_READY = 80000
CORE_READY = 104000
FLUSH_READY = 160000
SHORT_RESET = 150000
READY_MARGIN = HOST_PERIOD
DRIVE_DELAY = 1000
CORE_READY_EDGES = 3
HOST_STOP_EDGES = 2
POINTER_DELAY = 3 * HOST_PERIOD
PARSE_DELAY = 4 * CLK_PERIOD
RELEASE_DELAY = 4 * CLK_PERIOD
STATUS_MARGIN = 16

CARRIER_BASE = 0x100
STATE_BASE = 0x300
TABLE_BASE = 0x400
HISTORY_BASE = 0xA00
REGION_WORDS = 0x200

ID, CONTROL, DECIMATION, STATUS = 0x000, 0x001, 0x002, 0x003
NULLER_LOOP, PHASE_LOOP, DELAY_LOOP = 0x004, 0x005, 0x006
ALPHA, TAU, SYNC_DROPS, TELEMETRY_DROPS, FRAME = 0x007, 0x008, 0x009, 0x00A, 0x00B
GLOBAL_WORDS = 0x00C

FREQ, CARRIER, NULLER, CARRIER_CONTROL, FIT_A, FIT_B, THETA, AMPLITUDE = range(8)

STATUS_RESTART, STATUS_MISSED, STATUS_DROPPED, STATUS_SYNC = 1, 2, 4, 8
LOOP_FIELDS = 0xFFFF00F1

# bits that a read compares, where a register leaves some undefined
READ_MASKS = {
    ID: 0xFFFF00FF,
    DECIMATION: 0x0000000F,
    STATUS: 0x0000000F,
    NULLER_LOOP: LOOP_FIELDS,
    PHASE_LOOP: LOOP_FIELDS,
    DELAY_LOOP: LOOP_FIELDS,
    ALPHA: 0x0000FFFF,
    FRAME: 0x000000FF,
}
CARRIER_CONTROL_FIELDS = 0x0003FFFF


class ScenarioError(Exception):
    def __init__(self, message, line=None):
        super().__init__(message)
        self.line = line


def clk_time(edge):
    return edge * CLK_PERIOD


def host_time(edge):
    return edge * HOST_PERIOD + HOST_OFFSET


def host_edge_at(time):
    return max(1, -(-(time - HOST_OFFSET) // HOST_PERIOD))


def clk_edge_at(time):
    return max(1, -(-time // CLK_PERIOD))


def clk_after(time, count):
    """The count-th rising edge of clk strictly after a time, in ps."""
    return (time // CLK_PERIOD + count) * CLK_PERIOD


def host_after(time, count):
    """The count-th rising edge of host_clk strictly after a time, in ps."""
    if time < HOST_OFFSET + HOST_PERIOD:
        return HOST_OFFSET + count * HOST_PERIOD
    return HOST_OFFSET + ((time - HOST_OFFSET) // HOST_PERIOD + count) * HOST_PERIOD


def overlap_return(core_rise, host_rise):
    """Host edge, in ps, at which host_rx_ready is 1 again after both resets were asserted together.

    The nominal edge of Interface of cpa_slice, section Resets, for a simulator in which every synchronizer
    takes a change at the first edge of its clock after it.
    """
    first = min(core_rise, host_rise)
    return max(host_after(clk_after(first, 5), 5), host_after(clk_after(core_rise, 3), 5), host_after(host_rise, 5),
               host_after(first, 7))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits=16):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def pack(high, low):
    return ((high & 0xFFFF) << 16) | (low & 0xFFFF)


def reference_table():
    words = []
    for address in range(512):
        angle = 2 * math.pi * (address + 0.5) / 2048
        words.append(pack(round(32767 * math.sin(angle)), round(32767 * math.cos(angle))))
    return words


def fold(quadrant, sine, cosine):
    if quadrant == 0:
        return cosine, sine
    if quadrant == 1:
        return -sine, cosine
    if quadrant == 2:
        return -cosine, -sine
    return sine, -cosine


@dataclass
class Request:
    words: list
    start: int
    line: int = None


@dataclass
class Stimulus:
    end: int
    lanes: int = LANES
    strobes: list = field(default_factory=list)
    phase_clears: list = field(default_factory=list)
    core_resets: list = field(default_factory=list)
    host_resets: list = field(default_factory=list)
    requests: list = field(default_factory=list)
    tx_ready: list = field(default_factory=list)
    plant: tuple = ("default", {})
    tables: dict = field(default_factory=dict)
    # fall and rise in ps of a reset off the drive slots, by side ("core" or "host") and first edge in reset
    reset_times: dict = field(default_factory=dict)


@dataclass
class Frame:
    index: int
    e: int
    kind: str
    phase_clear: bool = False
    complete: bool = False
    sample: int = 0
    ref_phase: int = 0
    w: int = 0
    carrier_sum: int = 0
    nuller_sum: int = 0

    @property
    def start(self):
        return self.e + 1

    @property
    def flywheel(self):
        return self.kind in ("flywheel", "idle")


@dataclass
class Result:
    lane: int
    carrier: int
    i: int
    q: int
    ref_phase: int
    freq: int
    nuller: int
    partial: bool
    disturbed: bool
    closed: int


@dataclass
class Word:
    value: int
    line: int
    present: int
    early: int = 0
    late: int = 0
    epoch: int = 0


@dataclass
class Access:
    packet: object
    offset: int
    address: int
    data: int = None


@dataclass
class Packet:
    words: list
    kind: str = "request"
    code: int = packets.DONE
    address: int = 0
    count: int = 0
    length: int = 0
    frames: list = field(default_factory=list)
    ready: int = 0
    ready_late: int = 0
    done: int = 0
    cut: bool = False
    cut_time: int = None
    lost: bool = False
    host_cut: bool = False
    results: list = field(default_factory=list)

    @property
    def line(self):
        return self.words[0].line

    @property
    def second_early(self):
        return self.words[min(1, len(self.words) - 1)].early

    @property
    def second_late(self):
        return self.words[min(1, len(self.words) - 1)].late


@dataclass
class Outgoing:
    words: list
    masks: list
    ready_early: int
    ready_late: int
    kind: str
    source: object = None


class Lane:
    def __init__(self, index):
        self.index = index
        self.table = [0] * 512
        self.table_written = bytearray(512)
        self.reset()

    def reset(self):
        count = CARRIERS_PER_LANE
        self.freq = [0] * count
        self.carrier_i = [0] * count
        self.carrier_q = [0] * count
        self.nuller_i = [0] * count
        self.nuller_q = [0] * count
        self.phase = [0] * count
        self.sum_i = [0] * count
        self.sum_q = [0] * count
        self.partial = [True] * count
        self.disturbed = [False] * count
        self.freq_seen = [False] * count
        self.freq_written = [False] * count
        self.nuller_enable = [False] * count
        self.phase_enable = [False] * count
        self.running = False
        self.queue = []


class Slice:
    def __init__(self, stimulus):
        self.stimulus = stimulus
        self.lanes_count = stimulus.lanes
        self.carriers = CARRIERS_PER_LANE * stimulus.lanes
        self.end = stimulus.end
        self.dac = []
        self.locks = []
        self.marks = []
        self.rx = []
        self.responses = []
        self.telemetry = []
        self.quiet = []
        self.notes = []
        self.lanes = [Lane(index) for index in range(self.lanes_count)]
        self.in_reset = bytearray(self.end + 64)
        for low, release in stimulus.core_resets:
            for edge in range(low, min(release + 2, len(self.in_reset))):
                self.in_reset[edge] = 1

    def run(self):
        self.sequence()
        self.receive()
        self.parse()
        self.simulate()
        self.send()
        return self

    # frame sequencer

    def core_reset_between(self, first, last):
        return any(self.in_reset[max(first, 0):last + 1])

    def sequence(self):
        strobes = {}
        for edge, ref_phase, present in self.stimulus.strobes:
            if present:
                strobes[edge] = ref_phase
        clears = set(self.stimulus.phase_clears)
        frames = []
        current = None
        started = False
        on_time = 0
        clear_request = False
        previous_strobe = False
        lock_events = []
        for edge in range(1, self.end + 1):
            if self.in_reset[edge]:
                if current is not None or started:
                    lock_events.append((edge, 0))
                current = None
                started = False
                on_time = 0
                clear_request = False
                previous_strobe = False
                continue
            strobe = edge in strobes
            clear_request = edge in clears or (clear_request and not previous_strobe)
            previous_strobe = strobe
            first_edge = edge == 1 or self.in_reset[edge - 1]
            due = (current is None and first_edge) or (current is not None and edge == current.e + FRAME_CYCLES)
            if strobe:
                kind = "on_time" if started and due else ("restart" if started else "first")
            elif due:
                kind = "flywheel" if started else "idle"
            else:
                continue
            if current is not None and edge == current.e + FRAME_CYCLES:
                current.complete = True
            frame = Frame(len(frames), edge, kind, strobe and clear_request)
            if strobe:
                frame.ref_phase = strobes[edge]
            elif current is not None:
                frame.ref_phase = current.ref_phase
            frames.append(frame)
            current = frame
            if strobe or started:
                self.marks.append(edge + MARK_LATENCY)
            if kind in ("restart", "flywheel", "idle"):
                on_time = 0
            elif kind == "on_time" and on_time < 4:
                on_time += 1
                if on_time == 4:
                    lock_events.append((edge + LOCK_LATENCY, 1))
            if kind in ("restart", "flywheel"):
                lock_events.append((edge + LOCK_LATENCY, 0))
            if strobe:
                started = True
        for frame in frames:
            if frame.complete and self.core_reset_between(frame.e + 1, frame.e + DAC_LATENCY):
                frame.complete = False
            if frame.kind == "idle":
                frame.complete = False
        self.marks = [edge for edge in self.marks if not self.core_reset_between(edge - 1, edge)]
        level = 0
        for edge, value in sorted(lock_events):
            if value and self.core_reset_between(edge - 2, edge):
                continue
            if value != level and edge <= self.end:
                self.locks.append((edge, value))
                level = value
        self.frames = frames
        self.frame_by_start = {frame.start: frame for frame in frames}

    # host side of the request link

    def drive_times(self, side, low, release):
        edge_time = clk_time if side == "core" else host_time
        slots = (edge_time(low - 1) + DRIVE_DELAY, edge_time(release - 1) + DRIVE_DELAY)
        return self.stimulus.reset_times.get((side, low), slots)

    def blocked_spans(self):
        core = [self.drive_times("core", low, release) for low, release in self.stimulus.core_resets]
        host = [self.drive_times("host", low, release) for low, release in self.stimulus.host_resets]
        # both resets asserted together: the return edge is known, and the first word is taken at the next edge
        exact = {}
        for core_fall, core_rise in core:
            for host_fall, host_rise in host:
                if core_fall < host_rise and host_fall < core_rise:
                    take = overlap_return(core_rise, host_rise) + HOST_PERIOD
                    exact[("core", core_fall)] = exact[("host", host_fall)] = take
        spans = []
        for fall, rise in core:
            ready = FLUSH_READY if rise - fall < SHORT_RESET else CORE_READY
            # host_rx_ready falls through a synchronizer, so words are still taken at three host edges
            stop = host_time(host_edge_at(fall) + CORE_READY_EDGES) - 1
            if ("core", fall) in exact:
                spans.append((stop, exact[("core", fall)], exact[("core", fall)]))
            else:
                spans.append((stop, rise + CORE_READY - READY_MARGIN, rise + ready + READY_MARGIN))
        for fall, rise in host:
            ready = FLUSH_READY if rise - fall < SHORT_RESET else HOST_READY
            if ("host", fall) in exact:
                spans.append((fall, exact[("host", fall)], exact[("host", fall)]))
            else:
                spans.append((fall, rise + HOST_READY - READY_MARGIN, rise + ready + READY_MARGIN))
        return sorted(spans)

    def host_reset_falls(self):
        return sorted(self.drive_times("host", low, release)[0] for low, release in self.stimulus.host_resets[1:])

    def ready_edge(self, edge, spans, late):
        for start, end_early, end_late in spans:
            end = end_late if late else end_early
            if start <= host_time(edge) < end:
                edge = host_edge_at(end)
        return edge

    def receive(self):
        spans = self.blocked_spans()
        host_resets = self.host_reset_falls()
        words = []
        previous_early = previous_late = 0
        for request in self.stimulus.requests:
            first = None
            for index, value in enumerate(request.words):
                early = self.ready_edge(max(request.start, previous_early + 1), spans, False)
                late = self.ready_edge(max(request.start, previous_late + 1), spans, True)
                if any(host_time(early) < time <= host_time(late) for time in host_resets):
                    raise ScenarioError("a request word may be taken before or after the host reset", request.line)
                if first is None:
                    first = host_time(late)
                # the host stops sending a request that its own reset cut
                if any(first < time <= host_time(late) for time in host_resets):
                    self.notes.append("line %s: the host reset cuts the request after %d words" % (request.line, index))
                    break
                epoch = sum(1 for time in host_resets if time <= host_time(late))
                words.append(Word(value, request.line, request.start, early, late, epoch))
                previous_early, previous_late = early, late
        self.words = words
        self.rx = [(word.present, word.value) for word in words]

    # core side of the request link

    def region(self, address, length):
        last = address + length - 1
        regions = [(0, GLOBAL_WORDS, "global"), (CARRIER_BASE, 8 * self.carriers, "carrier"), (STATE_BASE, 256, "state")]
        for lane in range(self.lanes_count):
            regions.append((TABLE_BASE + REGION_WORDS * lane, 512, "table"))
            regions.append((HISTORY_BASE + REGION_WORDS * lane, 512, "history"))
        for base, size, name in regions:
            if base <= address and last < base + size:
                return name
        return None

    def parse(self):
        words = self.words
        self.packets = []
        position = 0
        while position < len(words):
            header = packets.parse_header(words[position].value)
            if not header.valid:
                self.packets.append(Packet(words[position:position + 1], kind="sync"))
                position += 1
                continue
            group = words[position:position + 1 + header.count]
            # a host reset clears the parser, so the next word after it is a header
            group = [word for word in group if word.epoch == group[0].epoch]
            position += len(group)
            packet = Packet(group, address=header.address, count=header.count)
            self.packets.append(packet)
            if len(group) < 1 + header.count:
                packet.kind = "incomplete"
                packet.host_cut = (header.opcode == packets.WRITE and 1 <= header.count <= packets.MAX_WORDS
                                   and len(group) > 1 and position < len(words))
                if packet.host_cut:
                    # words of a write cut by a host reset are carried out as they come
                    packet.kind = "write"
                    packet.length = len(group) - 1
                    packet.lost = True
                    if self.region(packet.address, packet.length) is None:
                        packet.code = packets.OUT_OF_RANGE
                continue
            if header.opcode == packets.WRITE:
                packet.kind = "write"
                packet.length = header.count
                if not 1 <= header.count <= packets.MAX_WORDS:
                    packet.code = packets.BAD_LENGTH
            elif header.opcode == packets.READ:
                packet.kind = "read"
                packet.length = group[1].value & 0x3F if header.count >= 1 else 0
                if header.count != 1 or not 1 <= packet.length <= packets.MAX_WORDS:
                    packet.code = packets.BAD_LENGTH
            else:
                packet.kind = "unknown"
                packet.code = packets.UNKNOWN_OPCODE
            if packet.code == packets.DONE and self.region(packet.address, packet.length) is None:
                packet.code = packets.OUT_OF_RANGE
        self.schedule()

    def reset_times(self):
        return sorted((clk_time(low - 1), release + 2) for low, release in self.stimulus.core_resets)

    def schedule(self):
        resets = self.reset_times()
        self.held = set()
        previous = -1
        busy_early = busy_late = 0
        epoch = 0
        self.accesses = {}
        self.sync_events = []
        for packet in self.packets:
            arrival = host_time(packet.words[0].late)
            while epoch < len(resets) and resets[epoch][0] <= arrival:
                # a core reset empties the parser and its queue of accesses
                busy_early = busy_late = clk_time(resets[epoch][1])
                previous = max([frame.index for frame in self.frames if frame.e < resets[epoch][1]], default=-1)
                epoch += 1
            next_reset = resets[epoch][0] if epoch < len(resets) else None
            last_early = host_time(packet.words[-1].early) + PARSE_DELAY
            last_late = host_time(packet.words[-1].late) + POINTER_DELAY + PARSE_DELAY
            if next_reset is not None and last_late >= next_reset:
                packet.cut = True
                packet.cut_time = next_reset
                packet.frames = self.cut_write_frames(packet, previous, next_reset)
                for offset, frame in enumerate(packet.frames):
                    self.accesses[frame.start] = Access(packet, offset, packet.address + offset,
                                                        packet.words[1 + offset].value)
                continue
            packet.done = busy_late
            if packet.kind in ("sync", "incomplete") or packet.code != packets.DONE:
                if self.host_stop(packet) is not None:
                    packet.lost = True
                packet.ready = max(last_early, busy_early)
                packet.ready_late = max(last_late, busy_late)
                busy_early, busy_late = packet.ready, packet.ready_late
                if packet.kind == "sync":
                    self.sync_events.append((clk_edge_at(packet.ready), clk_edge_at(packet.ready_late)))
                continue
            first = self.first_frame(packet, previous)
            if first is None or first + packet.length > len(self.frames):
                packet.kind = "unfinished"
                continue
            chosen = self.frames[first:first + packet.length]
            if chosen[-1].index != first + packet.length - 1 or any(
                    self.core_reset_between(frame.e, frame.start) for frame in chosen):
                raise ScenarioError("request runs into a core reset at an uncertain point", packet.line)
            if next_reset is not None and clk_time(chosen[-1].start) >= next_reset:
                packet.cut = True
                packet.cut_time = next_reset
                packet.frames = [frame for frame in chosen if clk_time(frame.start) < next_reset]
            else:
                packet.frames = chosen
            packet.frames = self.host_cut(packet, packet.frames)
            for offset, frame in enumerate(packet.frames):
                data = packet.words[1 + offset].value if packet.kind == "write" else None
                self.accesses[frame.start] = Access(packet, offset, packet.address + offset, data)
            if packet.frames:
                previous = packet.frames[-1].index
            done = clk_time(chosen[-1].start)
            packet.ready = max(done + CLK_PERIOD, busy_early)
            packet.ready_late = max(done + 10 * CLK_PERIOD, busy_late)
            busy_early, busy_late = packet.ready, packet.ready_late
        self.check_fifo()

    def first_frame(self, packet, previous, before=None):
        """Index of the frame that carries out the packet's first word, or None if none comes before the time."""
        second_early = host_time(packet.second_early)
        second_late = host_time(packet.second_late)
        for index in range(previous + 1, len(self.frames)):
            time = clk_time(self.frames[index].e)
            if before is not None and clk_time(self.frames[index].start) >= before:
                return None
            if time >= second_late + REQUEST_ALWAYS:
                return index
            if time >= second_early + REQUEST_NEVER:
                raise ScenarioError(
                    "request second word at host edge %d falls in the ambiguous window before the frame at clk edge %d"
                    % (packet.words[min(1, len(packet.words) - 1)].late, self.frames[index].e), packet.line)
        return None

    def cut_write_frames(self, packet, previous, reset):
        """Frames of a write that a core reset cuts while its words still arrive. A word is carried out at its
        frame start when it has reached the core and the frame starts before the reset."""
        if packet.kind != "write" or packet.code != packets.DONE or len(packet.words) < 2:
            return []
        first = self.first_frame(packet, previous, reset)
        if first is None:
            return []
        kept = []
        for offset in range(min(packet.length, len(packet.words) - 1, len(self.frames) - first)):
            frame = self.frames[first + offset]
            if clk_time(frame.start) >= reset:
                break
            if self.core_reset_between(frame.e, frame.start):
                raise ScenarioError("request runs into a core reset at an uncertain point", packet.line)
            word = packet.words[1 + offset]
            if host_time(word.late) + POINTER_DELAY + PARSE_DELAY < clk_time(frame.start):
                kept.append(frame)
            elif host_time(word.early) + PARSE_DELAY >= reset:
                break
            else:
                raise ScenarioError("a word of the write cut by the core reset may miss its frame start", packet.line)
        return kept

    def host_stop(self, packet):
        """The host reset that follows the packet's header: (index, time it falls, first frame start the
        core no longer issues), or None."""
        falls = self.host_reset_falls()
        index = packet.words[0].epoch
        if index >= len(falls):
            return None
        fall = falls[index]
        if any(abs(fall - clk_time(edge)) < DRIVE_DELAY for edge in (clk_edge_at(fall), clk_edge_at(fall) - 1)):
            raise ScenarioError("the host reset falls too close to a clk edge to know when the core sees it",
                                packet.line)
        return index, fall, clk_edge_at(fall) + HOST_STOP_EDGES

    def host_cut(self, packet, frames):
        stop = self.host_stop(packet)
        if stop is None:
            return frames
        index, fall, stop_edge = stop
        kept = [frame for frame in frames if frame.start < stop_edge]
        if len(kept) == len(frames) and not packet.host_cut:
            return frames
        packet.lost = True
        if index in self.held or len(kept) == len(frames) or packet.kind != "write":
            return kept
        self.held.add(index)
        # the parser holds the next write word for the next frame start and carries it out
        offset = len(kept)
        arrived = host_time(packet.words[1 + offset].late) + POINTER_DELAY + PARSE_DELAY
        fetch = max([fall] + [clk_time(frame.start) for frame in kept])
        if abs(arrived - fetch) < HOST_PERIOD:
            raise ScenarioError("the word held across the host reset is uncertain", packet.line)
        if packet.kind == "write" and arrived < fetch:
            kept.append(frames[offset])
        return kept

    def check_fifo(self):
        events = []
        resets = [time for time, release in self.reset_times()]
        for packet in self.packets:
            for index, word in enumerate(packet.words):
                arrival = host_time(word.early)
                if packet.frames and packet.kind == "write" and index >= 1:
                    leave = clk_time(packet.frames[min(index - 1, len(packet.frames) - 1)].start)
                elif packet.frames:
                    leave = clk_time(packet.frames[0].start)
                elif packet.ready_late:
                    # words of a packet that is not carried out are discarded as they come
                    leave = max(host_time(word.late) + PARSE_DELAY, packet.done)
                else:
                    leave = clk_time(self.end)
                leave += POINTER_DELAY
                flush = [time for time in resets if time >= arrival]
                if flush:
                    leave = min(leave, flush[0] + POINTER_DELAY)
                events.append((arrival, leave, word.line))
        events.sort()
        leaving = []
        for arrival, leave, line in events:
            leaving = [time for time in leaving if time > arrival]
            leaving.append(leave)
            if len(leaving) > REQUEST_FIFO_WORDS:
                raise ScenarioError("host requests overflow the 16-word request FIFO", line)

    # cycle loop

    def simulate(self):
        stimulus = self.stimulus
        samples = {}
        plant_edges = {edge for edge, ref_phase, present in stimulus.strobes}
        strobe_edges = {edge for edge, ref_phase, present in stimulus.strobes if present}
        name, overrides = stimulus.plant
        self.plant = plant_model.Plant(name, **overrides)
        self.engine = EngineModel(self)
        self.status = 0
        self.status_history = [(0, 0)]
        self.sync_drops = 0
        self.registers = {}
        self.read_records = []
        self.origins = {release + 2 for low, release in stimulus.core_resets}
        self.ring_origin = 1
        self.reset_core(0)
        self.engine.start(1)
        latest = 0
        dac_pointer = 0
        frame = None
        last_sample = 0
        self.status_sets = status_sets = {}
        sync_sets = {}
        for early, late in self.sync_events:
            sync_sets.setdefault(late, []).append(early)
        for edge in range(1, self.end + 1):
            # the plant takes each DAC word; a strobe carries the latest sample
            while dac_pointer < len(self.dac) and self.dac[dac_pointer][0] < edge:
                latest = self.plant.step(self.dac[dac_pointer][1], self.dac[dac_pointer][2])
                dac_pointer += 1
            if edge in plant_edges:
                samples[edge] = latest & 0xFFFF
            if self.in_reset[edge]:
                if not self.in_reset[edge - 1]:
                    self.reset_core(edge)
                    frame = None
                    last_sample = 0
                    status_sets.clear()
                continue
            if edge in self.origins:
                self.ring_origin = edge
                self.engine.start(edge)
            for _ in sync_sets.get(edge, ()):
                self.sync_drops += 1
                self.set_status(edge, STATUS_SYNC)
            for bits in status_sets.pop(edge, ()):
                self.set_status(edge, bits)

            access = self.accesses.get(edge)
            if access is not None:
                self.read_access(edge, access)
            self.engine.lane_events(edge)
            self.engine.memory_edge_actions(edge)
            decimation_written = False
            if access is not None and access.data is not None:
                decimation_written = self.write_access(edge, access)
            self.engine.step(edge)

            started = self.frame_by_start.get(edge)
            if started is not None:
                frame = started
                if frame.kind in ("first", "on_time", "restart"):
                    frame.sample = signed(samples.get(frame.e, 0), 16) if frame.e in strobe_edges else last_sample
                else:
                    frame.sample = last_sample
                last_sample = frame.sample
                if frame.kind in ("first", "restart") or decimation_written:
                    self.window = 0
                else:
                    self.window = (self.window + 1) & 0xFF
                frame.w = self.window
                if frame.kind in ("first", "restart") or decimation_written or frame.phase_clear:
                    self.event_edge = edge
                if frame.flywheel:
                    self.flywheel_edge = edge
                if frame.kind == "restart":
                    status_sets.setdefault(edge + STATUS_LATENCY - 1, []).append(STATUS_RESTART)
                if frame.kind == "flywheel":
                    status_sets.setdefault(edge + STATUS_LATENCY - 1, []).append(STATUS_MISSED)
            if frame is not None:
                self.slots(edge, frame)
                if edge == frame.e + FRAME_CYCLES:
                    self.finish_frame(frame)
            self.engine.collect(edge)
        self.samples = samples

    def finish_frame(self, frame):
        if frame.complete != True:
            return
        carrier = saturate(frame.carrier_sum)
        nuller = saturate(frame.nuller_sum)
        if frame.e + DAC_LATENCY <= self.end:
            self.dac.append((frame.e + DAC_LATENCY, carrier, nuller))
        frame.complete = "done"

    def reset_core(self, edge):
        for lane in self.lanes:
            lane.reset()
        self.registers = {CONTROL: 0, DECIMATION: DECIMATION_RESET, NULLER_LOOP: 0, PHASE_LOOP: 0, DELAY_LOOP: 0}
        self.window = 0
        self.event_edge = self.flywheel_edge = -FRAME_CYCLES
        self.set_status(edge, -1)
        self.sync_drops = 0
        if hasattr(self, "engine"):
            self.engine.reset(edge)

    def set_status(self, edge, bits):
        if bits == -1:
            self.status = 0
        elif bits < 0:
            self.status &= ~(-bits - 2)
        else:
            self.status |= bits
        if self.status_history[-1][1] != self.status:
            self.status_history.append((edge, self.status))

    def status_at(self, edge):
        value = 0
        for time, status in self.status_history:
            if time > edge:
                break
            value = status
        return value

    # lanes

    def slots(self, edge, frame):
        k = (edge - self.ring_origin) % CARRIERS_PER_LANE
        log2 = self.registers[DECIMATION] & 0xF
        if not 4 <= log2 <= 8:
            log2 = 4
        size = 1 << log2
        closing = frame.w % size == k * size // 16
        event = self.event_edge > edge - FRAME_CYCLES
        flywheel = self.flywheel_edge > edge - FRAME_CYCLES
        x = frame.sample
        carrier_total = 0
        nuller_total = 0
        for lane in self.lanes:
            freq = lane.freq_written[k]
            lane.freq_written[k] = False
            if not lane.running:
                lane.phase[k] = 0
                lane.sum_i[k] = lane.sum_q[k] = 0
                lane.partial[k] = True
                lane.disturbed[k] = lane.freq_seen[k] = False
                continue
            phase = 0 if frame.phase_clear else lane.phase[k]
            address = (phase >> 21) & 0x1FF
            if not lane.table_written[address]:
                raise ScenarioError("lane %d reads table word %d, never written, at clk edge %d" % (lane.index, address, edge))
            word = lane.table[address]
            cosine, sine = fold(phase >> 30, signed(word >> 16, 16), signed(word, 16))
            carrier_total += (lane.carrier_i[k] * cosine - lane.carrier_q[k] * sine) >> 15
            nuller_total += (lane.nuller_i[k] * cosine - lane.nuller_q[k] * sine) >> 15
            product_i = (x * cosine) >> 8
            product_q = (-(x * sine)) >> 8
            lane.phase[k] = (phase + lane.freq[k]) & 0xFFFFFFFF
            partial = lane.partial[k] or event
            disturbed = lane.disturbed[k] or flywheel or freq
            if closing:
                result = Result(lane.index, k, lane.sum_i[k] >> log2, lane.sum_q[k] >> log2, frame.ref_phase,
                                lane.freq[k] >> 16, pack(lane.nuller_i[k], lane.nuller_q[k]),
                                partial, disturbed, edge)
                self.engine.push(edge + RESULT_LATENCY, result)
                lane.sum_i[k] = product_i
                lane.sum_q[k] = product_q
                lane.partial[k] = False
                # the old tone is still on its way back, so a frequency write also disturbs the next window
                lane.disturbed[k] = lane.freq_seen[k] or freq
                lane.freq_seen[k] = False
            else:
                lane.sum_i[k] += product_i
                lane.sum_q[k] += product_q
                lane.partial[k] = partial
                lane.disturbed[k] = disturbed
                lane.freq_seen[k] = lane.freq_seen[k] or freq
        frame.carrier_sum += carrier_total
        frame.nuller_sum += nuller_total

    def nuller_enabled(self, lane, k):
        return bool(self.registers[NULLER_LOOP] & 1) and lane.nuller_enable[k]

    def phase_enabled(self, lane, k):
        return bool(self.registers[PHASE_LOOP] & 1) and lane.phase_enable[k]

    def apply_step(self, lane_index, k, step):
        lane = self.lanes[lane_index]
        if self.nuller_enabled(lane, k):
            lane.nuller_i[k] = saturate(lane.nuller_i[k] + signed(step >> 16, 16))
            lane.nuller_q[k] = saturate(lane.nuller_q[k] + signed(step, 16))

    def apply_carrier(self, lane_index, k, value):
        lane = self.lanes[lane_index]
        if self.phase_enabled(lane, k):
            lane.carrier_i[k] = signed(value >> 16, 16)
            lane.carrier_q[k] = signed(value, 16)

    # register port

    def decode(self, address):
        if address < GLOBAL_WORDS:
            return "global", None, address
        if CARRIER_BASE <= address < CARRIER_BASE + 8 * self.carriers:
            g = (address - CARRIER_BASE) >> 3
            return "carrier", g, address & 7
        if STATE_BASE <= address < STATE_BASE + 256:
            return "state", None, address - STATE_BASE
        lane = (address - TABLE_BASE) // REGION_WORDS
        if TABLE_BASE <= address and lane < self.lanes_count:
            return "table", lane, (address - TABLE_BASE) % REGION_WORDS
        lane = (address - HISTORY_BASE) // REGION_WORDS
        return "history", lane, (address - HISTORY_BASE) % REGION_WORDS

    def read_access(self, edge, access):
        packet = access.packet
        if access.data is not None:
            return
        region, unit, offset = self.decode(access.address)
        value, mask, refused = 0, 0xFFFFFFFF, False
        if region == "global":
            value, mask = self.read_global(edge, offset)
        elif region == "carrier":
            lane = self.lanes[unit // CARRIERS_PER_LANE]
            k = unit % CARRIERS_PER_LANE
            if offset == FREQ:
                value = lane.freq[k]
            elif offset == NULLER:
                value = pack(lane.nuller_i[k], lane.nuller_q[k])
            elif offset == AMPLITUDE:
                value = pack(lane.carrier_i[k], lane.carrier_q[k])
            elif offset in (FIT_A, FIT_B):
                value = self.engine.read(edge, access.address)
            else:
                mask = CARRIER_CONTROL_FIELDS if offset == CARRIER_CONTROL else (
                    0xFFFF if offset == THETA else 0xFFFFFFFF)
                self.engine.read_memory(edge, access.address, packet, mask)
                return
        elif region == "table":
            if self.lanes[unit].running:
                refused = True
                mask = 0
            else:
                value = self.lanes[unit].table[offset]
        else:
            self.engine.read_memory(edge, access.address, packet, mask)
            return
        packet.results.append((value & 0xFFFFFFFF, mask, refused))
        if (region, offset) in (("global", STATUS), ("global", TELEMETRY_DROPS)) or region == "global" and offset == TELEMETRY_DROPS:
            self.read_records.append((packet, len(packet.results) - 1, offset, edge))

    def read_global(self, edge, offset):
        mask = READ_MASKS.get(offset, 0xFFFFFFFF)
        if offset == ID:
            return (ID_CODE << 16) | self.lanes_count, mask
        if offset == CONTROL:
            return self.registers[CONTROL], ((1 << self.lanes_count) - 1) | 0x100
        if offset in (DECIMATION, NULLER_LOOP, PHASE_LOOP, DELAY_LOOP):
            return self.registers[offset], mask
        if offset == STATUS:
            if any(early <= edge <= late + 2 for early, late in self.sync_events):
                mask &= ~STATUS_SYNC
            return self.status, mask
        if offset == SYNC_DROPS:
            if any(early <= edge <= late + 2 for early, late in self.sync_events):
                mask = 0
            return self.sync_drops, mask
        if offset == FRAME:
            return self.window, mask
        if offset == TELEMETRY_DROPS:
            return self.engine.read(edge, offset), mask
        return self.engine.read(edge, offset), mask

    def write_access(self, edge, access):
        packet = access.packet
        region, unit, offset = self.decode(access.address)
        data = access.data
        refused = False
        decimation_written = False
        if region == "global":
            if offset == CONTROL:
                self.write_control(data)
            elif offset == DECIMATION:
                if 4 <= data & 0xF <= 8:
                    self.registers[DECIMATION] = data & 0xF
                    decimation_written = True
                else:
                    refused = True
            elif offset == STATUS:
                self.set_status(edge, -(data & 0xF) - 2)
            elif offset in (NULLER_LOOP, PHASE_LOOP, DELAY_LOOP):
                self.registers[offset] = data & LOOP_FIELDS
            elif offset in (ALPHA, TAU):
                self.engine.write(edge, offset, data)
            else:
                refused = True
        elif region == "carrier":
            lane = self.lanes[unit // CARRIERS_PER_LANE]
            k = unit % CARRIERS_PER_LANE
            if offset == FREQ:
                lane.freq[k] = data
                lane.freq_written[k] = True
            elif offset == NULLER:
                if self.nuller_enabled(lane, k):
                    refused = True
                else:
                    lane.nuller_i[k] = signed(data >> 16, 16)
                    lane.nuller_q[k] = signed(data, 16)
            elif offset == CARRIER:
                if not self.phase_enabled(lane, k):
                    lane.carrier_i[k] = signed(data >> 16, 16)
                    lane.carrier_q[k] = signed(data, 16)
                self.engine.write_memory(edge, access.address, data)
            elif offset == CARRIER_CONTROL:
                lane.nuller_enable[k] = bool(data >> 16 & 1)
                lane.phase_enable[k] = bool(data >> 17 & 1)
                self.engine.write(edge, access.address, data, "register")
                self.engine.write_memory(edge, access.address, data)
            elif offset in (FIT_A, FIT_B):
                self.engine.write(edge, access.address, data)
            else:
                refused = True
        elif region == "table":
            lane = self.lanes[unit]
            if lane.running:
                refused = True
            else:
                lane.table[offset] = data
                lane.table_written[offset] = 1
        else:
            refused = True
        packet.results.append((None, 0, refused))
        return decimation_written

    def write_control(self, data):
        self.registers[CONTROL] = data & (((1 << self.lanes_count) - 1) | 0x100)
        for lane in self.lanes:
            run = bool(data >> lane.index & 1)
            lane.running = run

    @property
    def stream_enable(self):
        return bool(self.registers[CONTROL] >> 8 & 1)

    # response and telemetry link

    def response_words(self, packet):
        address = packet.address
        if packet.kind == "sync":
            return None
        if packet.kind in ("incomplete", "unfinished"):
            return None
        if packet.code != packets.DONE:
            return [packets.header(packets.RESPONSE, 1, address), packets.status_word(0, packet.code)], [0xFFFFFFFF] * 2
        refused = any(result[2] for result in packet.results)
        count = sum(1 for result in packet.results if not result[2])
        code = packets.REFUSED if refused else packets.DONE
        words = [packets.header(packets.RESPONSE, 1, address), packets.status_word(count, code)]
        masks = [0xFFFFFFFF, 0xFFFFFFFF]
        if packet.kind == "read":
            words[0] = packets.header(packets.RESPONSE, 1 + packet.length, address)
            for value, mask, was_refused in packet.results:
                words.append((value or 0) & mask)
                masks.append(mask)
        return words, masks

    def reset_response(self, packet):
        words = [packets.header(packets.RESPONSE, 1, packet.address), packets.status_word(0, packets.RESET)]
        return words, [0xFFFFFFFF, 0x0000FFFF]

    def send(self):
        outgoing = []
        for packet in self.packets:
            if packet.lost:
                continue
            if packet.cut:
                words, masks = self.reset_response(packet)
                outgoing.append(Outgoing(words, masks, packet.ready, packet.ready_late, "cut", packet))
                packet.ready = packet.ready_late = None
                continue
            built = self.response_words(packet)
            if built is None:
                continue
            outgoing.append(Outgoing(built[0], built[1], packet.ready, packet.ready_late, "response", packet))
        for frame in self.engine.frames:
            ready = clk_time(frame["edge"])
            outgoing.append(Outgoing(frame["words"], frame["masks"], ready + SEND_EARLY, ready + SEND_LATE,
                                     "telemetry", frame))
        self.outgoing = outgoing
        early = self.link(outgoing, False)
        late = self.link(outgoing, True)
        self.classify(outgoing, early, late)
        self.fix_drop_masks(early, late)
        self.responses = []
        for item in outgoing:
            if item.kind in ("response", "cut", "padded", "reset"):
                self.responses.extend(zip(item.words, item.masks))
        self.telemetry = []
        for item in outgoing:
            if item.kind == "telemetry":
                self.telemetry.extend(zip(item.words, item.masks))

    def tx_ready_at(self, edge):
        value = 1
        for time, level in self.stimulus.tx_ready:
            if time > edge:
                break
            value = level
        return value

    def link(self, outgoing, late):
        """Times of the first and last word of every packet, with stalls."""
        edges = {}
        queue = []
        for index, item in enumerate(outgoing):
            if item.kind == "cut":
                continue
            ready = item.ready_late if late else item.ready_early
            if item.kind == "response":
                ready = (item.source.ready_late if late else item.source.ready) + (SEND_LATE if late else SEND_EARLY)
            queue.append((ready, 0 if item.kind != "telemetry" else 1, index))
        queue.sort()
        edge = 1
        for ready, order, index in queue:
            item = outgoing[index]
            # the header counts as sent once it is presented, even while the host holds host_tx_ready low
            presented = max(edge, host_edge_at(ready))
            taken = presented
            while not self.tx_ready_at(taken):
                taken += 1
            sent = 0
            finish = taken
            while sent < len(item.words):
                if self.tx_ready_at(finish):
                    sent += 1
                if sent < len(item.words):
                    finish += 1
            edges[index] = (host_time(presented), host_time(finish), host_time(taken))
            edge = finish + 1
        return edges

    def classify(self, outgoing, early, late):
        core_resets = [(clk_time(low - 1), low, release) for low, release in self.stimulus.core_resets]
        host_resets = [(host_time(low - 1), low, release) for low, release in self.stimulus.host_resets]
        for index, item in enumerate(outgoing):
            if index not in early:
                continue
            if item.kind == "telemetry":
                begin = clk_time(item.source["edge"])
            else:
                begin = host_time(item.source.words[0].early)
            for time, low, release in core_resets + host_resets:
                host = (time, low, release) in host_resets
                if time <= begin:
                    continue
                # a host reset drops a packet whose first word the host has not taken
                start = 2 if host else 0
                if time <= early[index][start] and time <= late[index][start]:
                    if item.kind == "telemetry" or host:
                        item.kind = "lost"
                    else:
                        item.words, item.masks = self.reset_response(item.source)
                        item.kind = "reset"
                    break
                if time > early[index][1] and time > late[index][1]:
                    continue
                if item.kind == "response" and not host and time > early[index][0] and time > late[index][0]:
                    item.masks = [item.masks[0]] + [0] * (len(item.words) - 1)
                    item.kind = "padded"
                    break
                raise ScenarioError("a %s packet may be on the link when the reset at clk edge %d starts"
                                    % ("telemetry" if item.kind == "telemetry" else "response", clk_edge_at(time)),
                                    getattr(item.source, "line", None))
        quiet = []
        host_spans = [self.drive_times("host", low, release) for low, release in self.stimulus.host_resets]
        for time, low, release in core_resets:
            busy = any(early[index][0] <= time + 2 * HOST_PERIOD and late[index][1] >= time - 2 * HOST_PERIOD
                       for index in early)
            # the reset answer of a request that the reset cuts may go out while the reset is still low
            busy = busy or any(packet.cut_time == time for packet in self.packets)
            fall, rise = self.drive_times("core", low, release)
            first = low + 1
            if not any(host_fall < rise and fall < host_rise for host_fall, host_rise in host_spans):
                # alone, a core reset reaches host_rx_ready through a synchronizer and the link handshake, so
                # host_rx_ready may still be high at the first four host edges after the reset falls
                first = max(first, clk_edge_at(host_time(host_edge_at(fall) + CORE_READY_EDGES + 1)) + 1)
            if not busy and low > 1 and first < release:
                quiet.append((first, release - first))
        for time, low, release in host_resets[1:]:
            first = clk_edge_at(host_time(low)) + 1
            quiet.append((first, max(1, clk_edge_at(host_time(release)) - first)))
        self.quiet = quiet

    def fix_drop_masks(self, early, late):
        uncertain = self.engine.uncertain_drops + self.engine.drop_edges
        for packet, position, offset, edge in self.read_records:
            value, mask, refused = packet.results[position]
            if any(drop <= edge + STATUS_MARGIN for drop in uncertain):
                mask &= ~STATUS_DROPPED if offset == STATUS else 0
            packet.results[position] = (value, mask, refused)
        for item in self.outgoing:
            if item.kind in ("response",) and item.source.kind == "read":
                item.words, item.masks = self.response_words(item.source)
        for item in self.outgoing:
            if item.kind == "telemetry":
                edge = item.source["edge"]
                if any(drop <= edge for drop in self.engine.uncertain_drops):
                    item.masks[-1] &= ~STATUS_DROPPED


class LinkTracker:
    """Host link schedule at one bound of the path latencies, built as packets become ready."""

    def __init__(self, owner, late):
        self.owner = owner
        self.late = late
        self.waiting = []
        self.edge = 1
        self.times = {}
        for packet in owner.packets:
            if packet.kind in ("sync", "incomplete", "unfinished") or packet.cut:
                continue
            ready = packet.ready_late + SEND_LATE if late else packet.ready + SEND_EARLY
            length = 2 + (packet.length if packet.kind == "read" and packet.code == packets.DONE else 0)
            self.waiting.append((ready, 0, id(packet), length))
        self.waiting.sort()

    def add_frame(self, edge, key, length):
        ready = clk_time(edge) + (SEND_LATE if self.late else SEND_EARLY)
        self.waiting.append((ready, 1, key, length))
        self.waiting.sort()

    def advance(self, time):
        while self.waiting and self.waiting[0][0] <= time:
            ready, order, key, length = self.waiting.pop(0)
            start = max(self.edge, host_edge_at(ready))
            while not self.owner.tx_ready_at(start):
                start += 1
            finish = start
            sent = 1
            while sent < length:
                finish += 1
                if self.owner.tx_ready_at(finish):
                    sent += 1
            self.times[key] = (host_time(start), host_time(finish))
            self.edge = finish + 1

    def released(self, key, time):
        self.advance(time)
        if key not in self.times:
            return False
        return self.times[key][1] + RELEASE_DELAY <= time


class EngineModel:
    def __init__(self, owner):
        self.owner = owner
        self.frames = []
        self.trackers = (LinkTracker(owner, False), LinkTracker(owner, True))
        self.uncertain_drops = []
        self.drop_edges = []
        self.taken = []
        self.reset(0)

    def reset(self, edge):
        self.core = loops.Engine(self.owner.lanes_count)
        self.events = {}
        self.memory_actions = {}
        self.incoming = {}
        self.origin = None
        self.pass_end = -(1 << 30)
        self.pass_number = 0
        self.half_keys = [None, None]

    def start(self, edge):
        self.origin = edge

    def push(self, edge, result):
        self.incoming.setdefault(edge, []).append(result)

    def collect(self, edge):
        for result in self.incoming.pop(edge, ()):
            lane = self.owner.lanes[result.lane]
            if len(lane.queue) >= QUEUE_DEPTH:
                self.owner.notes.append("lane %d drops the result of carrier %d closed at clk edge %d"
                                        % (result.lane, result.carrier, result.closed))
                continue
            lane.queue.append((edge, result))

    def lane_events(self, edge):
        for event in self.events.pop(edge, ()):
            if event[0] == "step":
                self.owner.apply_step(*event[1:])
            elif event[0] == "carrier":
                self.owner.apply_carrier(*event[1:])
            elif event[0] == "fit":
                # a host write of ALPHA or TAU at this edge replaces the fit's value
                self.core.end_pass()
            else:
                self.events.setdefault(-edge, []).append(event)

    def step(self, edge):
        registers = self.owner.registers
        for event in self.events.pop(-edge, ()):
            kind = event[0]
            if kind == "path":
                self.core.path(event[1])
            elif kind == "finish":
                work = event[1]
                self.core.finish(work, registers[NULLER_LOOP])
            elif kind == "frame":
                self.complete_frame(edge, event[1])
        if self.origin is None or (edge - self.origin) % loops.TAKE_INTERVAL:
            return
        if edge == self.pass_end + loops.TAKE_INTERVAL:
            return
        heads = [(lane.queue[0][0], lane.index) for lane in self.owner.lanes if lane.queue]
        if not heads:
            return
        entered, lane_index = min(heads)
        entered, result = self.owner.lanes[lane_index].queue.pop(0)
        if edge < self.origin + loops.CLEAR_CYCLES:
            return
        presented = [lane.queue[0][1] for lane in self.owner.lanes if lane.queue and lane.index != lane_index]
        self.take(edge, result, presented)

    def schedule(self, edge, event):
        self.events.setdefault(edge, []).append(event)

    def take(self, edge, result, presented):
        self.taken.append(result)
        registers = self.owner.registers
        last = (result.carrier == CARRIERS_PER_LANE - 1
                and not any(other.carrier == CARRIERS_PER_LANE - 1 for other in presented))
        work = self.core.take(EngineResult(result), edge, registers[NULLER_LOOP], registers[PHASE_LOOP],
                              registers[DELAY_LOOP], last=last)
        if work.clean:
            self.schedule(edge + loops.L_N, ("step", result.lane, result.carrier, work.step))
            self.schedule(edge + loops.L_C, ("carrier", result.lane, result.carrier, work.carrier_write))
        self.schedule(edge + loops.EPS_EDGE, ("path", work))
        self.schedule(edge + loops.L_N - 1, ("finish", work))
        if last:
            self.pass_end = edge
            self.schedule(edge + loops.L_F, ("fit",))
            self.schedule(edge + loops.FRAME_DONE, ("frame", self.pass_number))
            self.pass_number += 1

    def complete_frame(self, edge, number):
        owner = self.owner
        time = clk_time(edge)
        decisions = []
        for tracker in self.trackers:
            decisions.append(tuple(int(key is not None and not tracker.released(key, time)) for key in self.half_keys))
        full = decisions[1]
        status = owner.status_at(edge - 1)
        set_half, dropped = self.core.complete_frame(number, edge, status, owner.stream_enable, full)
        if dropped:
            self.drop_edges.append(edge)
            owner.status_sets.setdefault(edge + 1, []).append(STATUS_DROPPED)
        next_half = self.core.pass_half.get(number + 1)
        if decisions[0] != decisions[1] and next_half is not None and decisions[0][next_half] != decisions[1][next_half]:
            self.uncertain_drops.append(edge)
        if set_half is None:
            return
        base = loops.TELEMETRY_HALF * set_half
        count = 2 + 2 * owner.carriers
        words = [packets.header(packets.TELEMETRY, count, 0)] + self.core.telemetry[base:base + count]
        masks = [0xFFFFF000, 0xFFFF00FF] + [0xFFFFFFFF] * (count - 1)
        frame = {"pass": number, "edge": edge, "words": words, "masks": masks}
        self.frames.append(frame)
        key = ("frame", len(self.frames) - 1)
        frame["key"] = key
        self.half_keys[set_half] = key
        for tracker in self.trackers:
            tracker.add_frame(edge, key, len(words))

    def read(self, edge, address, part=None):
        return self.core.read_register(address, edge, part)

    def write(self, edge, address, data, part=None):
        return self.core.write_register(address, data, part)

    # the engine's memories are read and written at edge R, a few cycles after the register strobe

    def read_memory(self, edge, address, packet, mask):
        position = len(packet.results)
        control = 0
        if CARRIER_BASE <= address < STATE_BASE and address & 7 == CARRIER_CONTROL:
            control = self.core.read_register(address, edge, "register")
        packet.results.append((control, mask, False))

        def fill(memory_edge):
            value = control | self.core.read_register(address, memory_edge, "memory")
            packet.results[position] = (value & 0xFFFFFFFF, mask, False)
        self.memory_access(edge, fill)

    def write_memory(self, edge, address, data):
        self.memory_access(edge, lambda memory_edge: self.core.write_register(address, data, "memory"))

    def memory_access(self, edge, action):
        self.memory_actions.setdefault(loops.memory_edge(edge, self.origin), []).append(action)

    def memory_edge_actions(self, edge):
        for action in self.memory_actions.pop(edge, ()):
            action(edge)


class EngineResult:
    def __init__(self, result):
        self.carrier = result.carrier
        self.lane = result.lane
        self.i = result.i
        self.q = result.q
        self.ref_phase = result.ref_phase
        self.freq = result.freq
        self.nuller = result.nuller
        self.partial = int(result.partial)
        self.disturbed = int(result.disturbed)
