import math
from dataclasses import dataclass, field

from . import link as link_model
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
QUEUE_DEPTH = 4
DECIMATION_RESET = 4

# times in picoseconds, on the testbench's clocks; it drives 1 ns after an edge and checks 0.5 ns before one
CLK_PERIOD = 12500
HOST_PERIOD = 20000
HOST_OFFSET = 3000
DRIVE_DELAY = 1000
POWER_ON_FALL = 500

# input rules of the two resets
MINIMUM_PULSE = 5000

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


@dataclass(frozen=True)
class Clocks:
    """The testbench's clk and host_clk periods in ps. Host edge n lies HOST_OFFSET after n host periods,
    whatever the core period."""
    clk_period: int = CLK_PERIOD
    host_period: int = HOST_PERIOD

    def clk_time(self, edge):
        return edge * self.clk_period

    def host_time(self, edge):
        return edge * self.host_period + HOST_OFFSET

    def host_edge_at(self, time):
        return max(1, -(-(time - HOST_OFFSET) // self.host_period))


RELEASE_CLOCKS = Clocks()


def clk_time(edge):
    return RELEASE_CLOCKS.clk_time(edge)


def host_time(edge):
    return RELEASE_CLOCKS.host_time(edge)


def host_edge_at(time):
    return RELEASE_CLOCKS.host_edge_at(time)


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
    fixed_handshake: bool = True
    draws: int = None
    # fall and rise in ps of a reset off the drive slots, by side ("core" or "host") and place in its list
    reset_times: dict = field(default_factory=dict)
    clocks: Clocks = RELEASE_CLOCKS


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
    request: int = 0
    index: int = 0
    taken: int = None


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
        self.clocks = stimulus.clocks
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

    # host side of the link, as the testbench drives it

    def drive_times(self, side, position, low, release):
        edge_time = self.clocks.clk_time if side == "core" else self.clocks.host_time
        slots = (edge_time(low - 1) + DRIVE_DELAY, edge_time(release - 1) + DRIVE_DELAY)
        if low == 1:
            slots = (POWER_ON_FALL, slots[1])
        return self.stimulus.reset_times.get((side, position), slots)

    def reset_events(self):
        events = []
        for side, resets in (("core", self.stimulus.core_resets), ("host", self.stimulus.host_resets)):
            for position, (low, release) in enumerate(resets):
                fall, rise = self.drive_times(side, position, low, release)
                events += [(fall, side, 0), (rise, side, 1)]
        return sorted(events)

    def request_words(self):
        words = []
        for number, request in enumerate(self.stimulus.requests):
            for index, value in enumerate(request.words):
                words.append(Word(value, request.line, request.start, number, index))
        return words

    def present(self, edge):
        """The word on host_rx_data for the edge. The host stops sending a request that its own reset cut
        once the request's first word was taken."""
        if self.presenting is not None:
            return
        slot = self.clocks.host_time(edge - 1) + DRIVE_DELAY
        while self.next_word < len(self.words) and self.words[self.next_word].present <= edge:
            word = self.words[self.next_word]
            taken = self.first_taken.get(word.request)
            if word.index and any(taken < fall <= slot for fall in self.host_falls):
                self.notes.append("line %s: the host reset cuts the request after %d words" % (word.line, word.index))
                while self.next_word < len(self.words) and self.words[self.next_word].request == word.request:
                    self.next_word += 1
                continue
            self.presenting = word
            self.rx.append((word.present, word.value))
            return

    def host_edge(self, edge, core=None):
        link = self.link
        link.tx_ready = self.tx_ready_at(edge)
        self.present(edge)
        link.rx_valid = int(self.presenting is not None)
        link.rx_data = self.presenting.value if self.presenting is not None else link.rx_data
        if link.host_edge(edge, core):
            word = self.presenting
            if word.index == 0:
                self.first_taken[word.request] = self.clocks.host_time(edge)
            word.taken = edge
            self.presenting = None
            self.next_word += 1

    def answer_edge(self, access):
        """The edge at which the unit's answer to an access issued at edge E reaches the executor: the next edge
        for a register, E + 4 for a table word, and four edges after the engine's slot 0 for its memories."""
        edge = access.edge
        region, unit, offset = self.decode(access.address)
        if region == "table" and not self.lanes[unit].running:
            return edge + 4
        memory = not access.write and (region in ("state", "history")
                                       or (region == "carrier" and offset in (CARRIER, CARRIER_CONTROL, FIT_A,
                                                                             FIT_B, THETA)))
        if memory:
            return edge + (self.engine.origin - edge) % loops.TAKE_INTERVAL + 4
        return edge + 1

    def frame_start(self, edge):
        return edge in self.frame_by_start and not self.in_reset[edge]

    @property
    def telemetry_full(self):
        return self.engine.telemetry_full

    def telemetry_word(self, half, index):
        return self.engine.half_words[half][index]

    # cycle loop, both clocks and the resets in the order of their times

    def simulate(self):
        stimulus = self.stimulus
        samples = {}
        plant_edges = {edge for edge, ref_phase, present in stimulus.strobes}
        strobe_edges = {edge for edge, ref_phase, present in stimulus.strobes if present}
        name, overrides = stimulus.plant
        self.plant = plant_model.Plant(name, **overrides)
        self.engine = EngineModel(self)
        self.link = link_model.Link(self, stimulus.fixed_handshake)
        self.status = 0
        self.status_history = [(0, 0)]
        self.sync_drops = 0
        self.registers = {}
        self.accesses = {}
        self.origins = {release + 2 for low, release in stimulus.core_resets}
        self.ring_origin = 1
        self.reset_core(0)
        self.engine.start(1)
        self.words = self.request_words()
        self.next_word = 0
        self.presenting = None
        self.first_taken = {}
        self.rx = []
        self.resets = self.reset_events()
        self.host_falls = [time for time, side, level in self.resets if side == "host" and not level]
        levels = {"core": 1, "host": 1}
        pointer = 0
        host = 1
        latest = 0
        dac_pointer = 0
        frame = None
        last_sample = 0
        self.status_sets = status_sets = {}
        clk_time, host_time = self.clocks.clk_time, self.clocks.host_time
        # a host edge at the instant of a clk edge runs after it, on the core outputs from before it
        tied = {}
        for edge in range(1, self.end + 1):
            time = clk_time(edge)
            while True:
                if pointer < len(self.resets) and self.resets[pointer][0] < min(time, host_time(host)):
                    at = self.resets[pointer][0]
                    while pointer < len(self.resets) and self.resets[pointer][0] == at:
                        levels[self.resets[pointer][1]] = self.resets[pointer][2]
                        pointer += 1
                    self.link.set_resets(levels["core"], levels["host"])
                elif host_time(host) < time:
                    self.host_edge(host, tied.pop(host, None))
                    host += 1
                else:
                    break
            if host_time(host) == time:
                tied[host] = self.link.core_outputs()

            # the plant takes each DAC word; a strobe carries the latest sample
            while dac_pointer < len(self.dac) and self.dac[dac_pointer][0] < edge:
                latest = self.plant.step(self.dac[dac_pointer][1], self.dac[dac_pointer][2])
                dac_pointer += 1
            if edge in plant_edges:
                samples[edge] = latest & 0xFFFF
            access = self.link.clk_prepare(edge)
            if self.in_reset[edge]:
                if not self.in_reset[edge - 1]:
                    self.reset_core(edge)
                    frame = None
                    last_sample = 0
                    status_sets.clear()
                self.link.clk_commit(edge, access)
                continue
            if edge in self.origins:
                self.ring_origin = edge
                self.engine.start(edge)
            for bits in status_sets.pop(edge, ()):
                self.set_status(edge, bits)

            stream_enable = self.stream_enable
            if access is not None:
                self.accesses[edge] = access
                if not access.write:
                    access.data = None
                self.read_access(edge, access)
            self.engine.lane_events(edge)
            self.engine.memory_edge_actions(edge)
            decimation_written = False
            if access is not None and access.write:
                decimation_written = self.write_access(edge, access)
            if self.link.sync_drop_now:
                self.sync_drops = min(self.sync_drops + 1, 0xFFFF)
                self.set_status(edge, STATUS_SYNC)
            self.engine.step(edge, stream_enable)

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
            self.link.clk_commit(edge, access)
        self.host_end = host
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
                # a table word holds whatever the memory powered up with until it is written
                if not self.lanes[unit].table_written[offset]:
                    mask = 0
        else:
            self.engine.read_memory(edge, access.address, packet, mask)
            return
        packet.results.append((value & 0xFFFFFFFF, mask, refused))

    def read_global(self, edge, offset):
        mask = READ_MASKS.get(offset, 0xFFFFFFFF)
        if offset == ID:
            return (ID_CODE << 16) | self.lanes_count, mask
        if offset == CONTROL:
            return self.registers[CONTROL], ((1 << self.lanes_count) - 1) | 0x100
        if offset in (DECIMATION, NULLER_LOOP, PHASE_LOOP, DELAY_LOOP):
            return self.registers[offset], mask
        if offset == STATUS:
            return self.status, mask
        if offset == SYNC_DROPS:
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

    # what the host takes, and the return of host_rx_ready after each sequence of resets

    def send(self):
        link = self.link
        self.responses = []
        self.telemetry = []
        falls = iter(self.host_falls + [None])
        fall = next(falls)
        remaining = 0
        kind = None
        packet = []
        for edge, word in link.taken_tx:
            while fall is not None and fall < self.clocks.host_time(edge):
                remaining = 0
                fall = next(falls)
            value, mask = word
            if remaining == 0:
                header = packets.parse_header(value)
                kind = header.opcode
                remaining = header.count
                packet = [word]
            else:
                remaining -= 1
                packet.append(word)
            if kind == packets.RESPONSE:
                self.responses.append(word)
            elif kind == packets.TELEMETRY and remaining == 0:
                self.telemetry.extend(packet)
        self.find_sequences()

    def find_sequences(self):
        """A sequence of resets starts with an assertion while none is open, and ends where the testbench
        sees host_rx_ready back at 1 after it was 0, with both resets high and after the last release. A reset
        asserted between that register edge and the bench's sample starts the next sequence."""
        link = self.link
        ready = link.ready_trace
        taken = {edge for edge, word in link.taken_tx}
        changes = sorted(self.resets)
        host_time, clk_period = self.clocks.host_time, self.clocks.clk_period
        self.sequences = []
        self.quiet = []
        levels = {"core": 1, "host": 1}
        current = None
        pointer = 0

        def returned(edge):
            last = max(time for time, side, level in current["changes"])
            return (current["low_seen"] and levels["core"] and levels["host"] and ready.get(edge, 0)
                    and host_time(edge) > last)

        for check in range(2, self.host_end):
            while pointer < len(changes) and changes[pointer][0] < host_time(check):
                time, side, level = changes[pointer]
                pointer += 1
                if not level and current is not None and time > host_time(check - 1) \
                        and not ready.get(check - 2, 0) and returned(check - 1):
                    current["back"] = check - 1
                    current = None
                levels[side] = level
                if current is None and not level:
                    current = dict(changes=[], low_seen=False, quiet=[])
                    self.sequences.append(current)
                if current is not None:
                    current["changes"].append((time, side, level))
            if current is None:
                continue
            quiet = (not levels["core"] or not levels["host"]) and not ready.get(check - 1, 0) and check not in taken
            current["quiet"].append(check if quiet else None)
            if not ready.get(check - 1, 0):
                current["low_seen"] = True
            elif returned(check - 1):
                current["back"] = check - 1
                current = None
        for sequence in self.sequences:
            sequence["deadline"] = self.deadline(sequence["changes"], self.clocks)
            sequence["refused"] = self.breaks_input_rules(sequence["changes"])
            run = []
            for edge in sequence["quiet"] + [None]:
                if edge is not None:
                    run.append(edge)
                    continue
                if len(run) >= 2:
                    first = host_time(run[0]) // clk_period
                    last = -(-(host_time(run[-1]) + 1) // clk_period)
                    self.quiet.append((first, last - first))
                run = []

    @staticmethod
    def pulses(changes, side):
        pulses = []
        for time, name, level in changes:
            if name != side:
                continue
            if not level:
                pulses.append([time, None])
            elif pulses and pulses[-1][1] is None:
                pulses[-1][1] = time
        return pulses

    @staticmethod
    def deadline(changes, clocks=RELEASE_CLOCKS):
        terms = Slice.deadline_terms(changes, clocks)
        return max(time for kind, time in terms) if terms else None

    @staticmethod
    def deadline_terms(changes, clocks=RELEASE_CLOCKS):
        """The deadline terms of Interface of cpa_slice, section Resets, over the resets of the sequence, each
        with its row: a reset of one side alone by its own row, two resets low together by the row of both, and
        a core reset asserted in the flush, after a release of the sequence, by the flush term."""
        t, h = clocks.clk_period, clocks.host_period
        core = Slice.pulses(changes, "core")
        host = Slice.pulses(changes, "host")
        if any(rise is None for fall, rise in core + host):
            return []
        releases = [time for time, side, level in changes if level]
        terms = []
        for fall, rise in core:
            if not any(fall < other_rise and other_fall < rise for other_fall, other_rise in host):
                terms += [("core", rise + 4 * t + 6 * h), ("core", fall + 5 * t + 13 * h)]
            # the host side may still run once on the waiting core side it saw before this reset
            if any(release <= fall for release in releases):
                terms.append(("flush", fall + 5 * t + 15 * h))
        for fall, rise in host:
            if not any(fall < other_rise and other_fall < rise for other_fall, other_rise in core):
                terms += [("host", rise + 6 * h), ("host", fall + 18 * t + 11 * h)]
        for core_fall, core_rise in core:
            for host_fall, host_rise in host:
                if core_fall < host_rise and host_fall < core_rise:
                    first = min(core_rise, host_rise)
                    terms += [("both", first + 6 * t + 6 * h), ("both", first + 8 * h),
                              ("both", core_rise + 4 * t + 6 * h), ("both", host_rise + 6 * h)]
        return terms

    @staticmethod
    def breaks_input_rules(changes):
        """Each reset is low for at least the minimum pulse and high between pulses as long, and a change of
        one reset lies at the same instant as a change of the other in the same direction, or at least the
        minimum apart."""
        sides = {"core": [], "host": []}
        for time, side, level in changes:
            sides[side].append((time, level))
        for side in sides:
            times = [time for time, level in sides[side]]
            if any(later - earlier < MINIMUM_PULSE for earlier, later in zip(times, times[1:])):
                return True
        # a release of rst_n at the instant host_rst_n falls can pulse the link reset for about a nanosecond
        return any(0 < abs(core - host) < MINIMUM_PULSE or (core == host and core_level != host_level)
                   for core, core_level in sides["core"] for host, host_level in sides["host"])

    def tx_ready_at(self, edge):
        value = 1
        for time, level in self.stimulus.tx_ready:
            if time > edge:
                break
            value = level
        return value



class EngineModel:
    def __init__(self, owner):
        self.owner = owner
        self.frames = []
        self.taken = []
        self.reset(0)

    def reset(self, edge):
        self.core = loops.Engine(self.owner.lanes_count)
        self.events = {}
        self.memory_actions = {}
        self.incoming = {}
        self.origin = None
        self.write_waits_until = -1
        self.pass_end = -(1 << 30)
        self.pass_number = 0
        self.telemetry_full = [0, 0]
        self.half_words = [[(0, 0xFFFFFFFF)] * link_model.frame_words(self.owner.lanes_count) for half in range(2)]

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

    def step(self, edge, stream_enable):
        registers = self.owner.registers
        release = self.owner.link.telemetry_release
        self.telemetry_full = [int(full and not released) for full, released in zip(self.telemetry_full, release)]
        for event in self.events.pop(-edge, ()):
            kind = event[0]
            if kind == "path":
                self.core.path(event[1])
            elif kind == "finish":
                work = event[1]
                self.core.finish(work, registers[NULLER_LOOP])
            elif kind == "frame":
                self.complete_frame(edge, event[1], stream_enable)
        if self.origin is None or (edge - self.origin) % loops.TAKE_INTERVAL:
            return
        if edge == self.pass_end + loops.TAKE_INTERVAL:
            return
        heads = [(lane.queue[0][0], lane.index) for lane in self.owner.lanes if lane.queue]
        if not heads:
            return
        entered, lane_index = min(heads)
        entered, result = self.owner.lanes[lane_index].queue.pop(0)
        presented = [lane.queue[0][1] for lane in self.owner.lanes if lane.queue and lane.index != lane_index]
        second = None
        if self.owner.lanes_count > 2 and paired(result):
            # with three lanes a flagged result takes with it the oldest such head of another lane
            candidates = [(lane.queue[0][0], lane.index) for lane in self.owner.lanes
                          if lane.queue and lane.index != lane_index and paired(lane.queue[0][1])]
            if candidates:
                second = self.owner.lanes[min(candidates)[1]].queue.pop(0)[1]
        if edge < self.origin + loops.CLEAR_CYCLES:
            return
        self.take(edge, result, presented)
        if second is not None:
            self.take(edge, second, [], second=True)

    def schedule(self, edge, event):
        self.events.setdefault(edge, []).append(event)

    def take(self, edge, result, presented, second=False):
        self.taken.append(result)
        registers = self.owner.registers
        last = (result.carrier == CARRIERS_PER_LANE - 1
                and not any(other.carrier == CARRIERS_PER_LANE - 1 for other in presented))
        work = self.core.take(EngineResult(result), edge, registers[NULLER_LOOP], registers[PHASE_LOOP],
                              registers[DELAY_LOOP], last=last)
        work.second = second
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

    def complete_frame(self, edge, number, stream_enable):
        owner = self.owner
        status = owner.status_at(edge - 1)
        set_half, dropped = self.core.complete_frame(number, edge, status, stream_enable, self.telemetry_full)
        if dropped:
            owner.status_sets.setdefault(edge + 1, []).append(STATUS_DROPPED)
        if set_half is None:
            return
        self.telemetry_full[set_half] = 1
        base = loops.TELEMETRY_HALF * set_half
        count = link_model.frame_words(owner.lanes_count)
        words = self.core.telemetry[base:base + count]
        masks = [0xFFFF00FF] + [0xFFFFFFFF] * (count - 1)
        self.half_words[set_half] = list(zip(words, masks))
        self.frames.append({"pass": number, "edge": edge})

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
        # the executor issues nothing until the write has left the engine's port at R + 4
        self.write_waits_until = loops.memory_edge(edge, self.origin) + loops.TAKE_INTERVAL - 1

    def write_waits(self, edge):
        return edge <= self.write_waits_until

    def memory_access(self, edge, action):
        self.memory_actions.setdefault(loops.memory_edge(edge, self.origin), []).append(action)

    def memory_edge_actions(self, edge):
        for action in self.memory_actions.pop(edge, ()):
            action(edge)


def paired(result):
    return (result.partial or result.disturbed) and result.carrier != CARRIERS_PER_LANE - 1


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
