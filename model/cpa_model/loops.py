"""Correction loops of the engine, bit-exact, as in Correction loops of
cpa_slice. The step functions take and return integers. Engine runs a result
taken at edge T in three calls (take at T, path at T + EPS_EDGE, finish at
T + L_N - 1) and holds its memory writes until their edges.

A result is any object with the attributes lane, carrier, i, q, ref_phase,
freq, nuller (packed N), partial and disturbed.
"""

from dataclasses import dataclass, field

from . import cordic

L_N = 48
L_C = 72
L_F = 44
FRAME_DONE = 50
EPS_EDGE = 36
TAKE_INTERVAL = 5
PASS_GAP = 10
CLEAR_CYCLES = 515

THETA_WRITE = 47
FLAGGED_THETA_READ = 2
CORRELATION_WRITE = 48
STEP_WRITE = 49
RESIDUAL_WRITE = 50
HISTORY_WRITE = (48, 49)
TELEMETRY_WRITE = 48
PAIR_TELEMETRY_WRITE = (50, 52)
TELEMETRY_READ_LATENCY = 3

STATE_WORDS = 5
STATE_SIZE = 256
HISTORY_SIZE = 512
HISTORY_DEPTH = 16
TELEMETRY_HALF = 128

FIT_BITS = 12
ENTRY_LIMIT = 1 << 11

FLAG_PARTIAL = 1 << 0
FLAG_DISTURBED = 1 << 1
FLAG_NULLER_HELD = 1 << 2
FLAG_PHASE_HELD = 1 << 3
FLAG_DELAY_HELD = 1 << 4

ALPHA_ADDRESS = 0x007
TAU_ADDRESS = 0x008
TELEMETRY_DROPS_ADDRESS = 0x00A
CARRIER_BASE = 0x100
STATE_BASE = 0x300
HISTORY_BASE = 0xA00

DONE = 0
REFUSED = 1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    limit = 1 << (bits - 1)
    return max(-limit, min(limit - 1, value))


def rnd(value, shift):
    return value if shift == 0 else (value + (1 << (shift - 1))) >> shift


def wrap(angle):
    return signed(angle, 16)


def pack(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def unpack(word):
    return signed(word >> 16, 16), signed(word, 16)


def loop_fields(register):
    """(enable, shift, floor) of NULLER_LOOP, PHASE_LOOP or DELAY_LOOP."""
    return register & 1, (register >> 4) & 0xF, (register >> 16) & 0xFFFF


def memory_edge(strobe_edge, first_edge):
    """Edge R at which a host access of the engine's memories is carried out,
    for the edge that ends the reg_strobe cycle and the first edge A out of
    reset."""
    return strobe_edge + 1 + (first_edge - strobe_edge) % TAKE_INTERVAL


# steps of a result

def path_phase(alpha, tau, freq):
    return (alpha - ((signed(tau, 32) * (freq & 0xFFFF)) >> 16)) & 0xFFFF


def rotate_residual(r_i, r_q, beta):
    return cordic.rotate(r_i, r_q, (-beta) & 0xFFFF)


def carrier_current(rr_i, rr_q, nuller):
    n_i, n_q = unpack(nuller)
    return saturate(rr_i - 64 * n_i, 24), saturate(rr_q - 64 * n_q, 24)


def measure_current(m_i, m_q):
    return cordic.vector(m_i, m_q)


def nuller_step(rr_i, rr_q, shift, amplitude, floor):
    if amplitude < floor:
        return 0, 0
    return saturate(-rnd(rr_i, shift), 16), saturate(-rnd(rr_q, shift), 16)


def phase_error(psi, ref_phase, set_phase):
    return wrap(psi - ref_phase - set_phase)


def phase_held(rr_i, rr_q, amplitude, floor):
    return amplitude < floor or 4 * max(abs(rr_i), abs(rr_q)) > amplitude


def update_theta(theta, error, shift, enabled, held):
    if not enabled or held:
        return theta
    return (theta - rnd(error, shift)) & 0xFFFF


def carrier_amplitude(set_amplitude, theta):
    s_i, s_q = unpack(set_amplitude)
    c_i, c_q = cordic.rotate(s_i, s_q, theta)
    return saturate(c_i, 16), saturate(c_q, 16)


def residual_sample(r_i, r_q):
    return saturate(r_i >> 4, 16), saturate(r_q >> 4, 16)


def history_entry(step, sample, previous):
    u_i, u_q = step
    d_i = sample[0] - previous[0]
    d_q = sample[1] - previous[1]
    h_i = u_i * d_i + u_q * d_q
    h_q = u_q * d_i - u_i * d_q

    shift = 0
    while not (-ENTRY_LIMIT <= h_i >> shift < ENTRY_LIMIT and -ENTRY_LIMIT <= h_q >> shift < ENTRY_LIMIT):
        shift += 1
    return h_i >> shift, h_q >> shift


def entry_recorded(step, floor):
    return max(abs(step[0]), abs(step[1])) >= floor


def update_correlation(correlation, entry, oldest):
    return (correlation[0] + entry[0] - oldest[0],
            correlation[1] + entry[1] - oldest[1])


def measure_path(correlation):
    return cordic.vector(correlation[0], -correlation[1])


def path_error(beta_measured, beta_now):
    return wrap(beta_measured - beta_now)


def fit_update(alpha, tau, sum_a, sum_b, shift):
    alpha = (alpha + rnd(sum_a, FIT_BITS + shift)) & 0xFFFF
    tau = saturate(signed(tau, 32) + rnd(sum_b, FIT_BITS + shift), 32)
    return alpha, tau


# telemetry words

def residual_word(rr_i, rr_q):
    return pack(saturate(rr_i, 16), saturate(rr_q, 16))


def theta_word(theta, pass_number, flags):
    return ((theta & 0xFFFF) << 16) | ((pass_number & 0xFF) << 8) | (flags & 0xFF)


def header_word(pass_number, dropped):
    return ((pass_number & 0xFFFF) << 16) | (min(dropped, 255) << 8)


def history_measure_word(amplitude, psi):
    return (min(amplitude >> 6, 0xFFFF) << 16) | (psi & 0xFFFF)


@dataclass
class Work:
    edge: int
    lane: int
    carrier: int
    index: int
    clean: bool
    last: bool
    pass_number: int
    flags: int
    freq: int
    residual: tuple
    amplitude: int
    psi: int
    theta: int
    step: int = 0
    carrier_write: int = 0
    sample: tuple = (0, 0)
    entry: tuple = (0, 0)
    correlation: tuple = (0, 0)
    path_amplitude: int = 0
    beta_measured: int = 0
    beta: int = 0
    error: int = 0
    eps: int = 0
    recorded: bool = False
    contributing: bool = False
    contributed: bool = False
    applied: bool = False
    second: bool = False
    extra: dict = field(default_factory=dict)


class Engine:
    def __init__(self, lanes=2):
        self.lanes = lanes
        self.carriers = 16 * lanes
        self.state = [0] * STATE_SIZE
        self.history = [[0] * HISTORY_SIZE for _ in range(lanes)]
        self.telemetry = [0] * (2 * TELEMETRY_HALF)
        self.pointer = [0] * self.carriers
        self.fit_a = [0] * self.carriers
        self.fit_b = [0] * self.carriers
        self.control = [0] * self.carriers
        self.alpha = 0
        self.tau = 0
        self.sum_a = 0
        self.sum_b = 0
        self.fit_shift = 0
        self.pending = []
        self.theta_writes = {}
        self.open_pass = 0
        self.pass_half = {0: 0}
        self.pass_dropped = {0: False}
        self.dropped_since = 0
        self.telemetry_drops = 0

    # memories

    def _schedule(self, edge, memory, address, value, mask=0xFFFFFFFF):
        self.pending.append((edge, memory, address, value, mask))

    def settle(self, edge):
        """Carry out every held write of edges up to and including edge."""
        keep = []
        for item in self.pending:
            if item[0] <= edge:
                self._write(*item[1:])
            else:
                keep.append(item)
        self.pending = keep

    def _write(self, memory, address, value, mask):
        words = {"state": self.state, "telemetry": self.telemetry}.get(memory)
        if words is None:
            words = self.history[memory[1]]
        words[address] = (words[address] & ~mask) | (value & mask)

    def _state(self, index, word):
        return self.state[STATE_WORDS * index + word]

    # per result

    def take(self, result, edge, nuller_loop, phase_loop, delay_loop, *, last=False):
        """Steps 1 to 13 at the take edge, with values in force after it."""
        self.settle(edge)
        index = 16 * result.lane + result.carrier
        clean = not (result.partial or result.disturbed)
        _, shift_n, floor_n = loop_fields(nuller_loop)
        enable_p, shift_p, floor_p = loop_fields(phase_loop)
        enable_d, shift_d, floor_d = loop_fields(delay_loop)

        theta_set = self._state(index, 0)
        theta = theta_set >> 16
        set_phase = theta_set & 0xFFFF
        set_amplitude = self._state(index, 1)

        r_i = signed(result.i, 24)
        r_q = signed(result.q, 24)
        beta = path_phase(self.alpha, self.tau, result.freq)
        rr_i, rr_q = rotate_residual(r_i, r_q, beta)
        m_i, m_q = carrier_current(rr_i, rr_q, result.nuller)
        amplitude, psi = measure_current(m_i, m_q)

        flags = (FLAG_PARTIAL if result.partial else 0) | (FLAG_DISTURBED if result.disturbed else 0)
        work = Work(edge=edge, lane=result.lane, carrier=result.carrier, index=index, clean=clean,
                    last=last, pass_number=self.open_pass, flags=flags, freq=result.freq & 0xFFFF,
                    residual=(rr_i, rr_q), amplitude=amplitude, psi=psi, theta=theta, beta=beta)
        if last:
            self.open_pass += 1
            self.fit_shift = shift_d
        if not clean:
            # a flagged result reports theta as it stands after T + 2, with the write of an earlier clean result
            written = self.theta_writes.get(index)
            if written is not None and written[0] <= edge + FLAGGED_THETA_READ:
                work.theta = written[1]
            return work

        if amplitude < floor_n:
            work.flags |= FLAG_NULLER_HELD
        held = phase_held(rr_i, rr_q, amplitude, floor_p)
        if held:
            work.flags |= FLAG_PHASE_HELD
        step = nuller_step(rr_i, rr_q, shift_n, amplitude, floor_n)
        work.step = pack(*step)
        work.extra["step"] = step

        work.error = phase_error(psi, result.ref_phase, set_phase)
        enabled = enable_p and (self.control[index] >> 17) & 1
        work.theta = update_theta(theta, work.error, shift_p, enabled, held)
        work.carrier_write = pack(*carrier_amplitude(set_amplitude, work.theta))
        self.theta_writes[index] = (edge + THETA_WRITE, work.theta)

        work.sample = residual_sample(r_i, r_q)
        previous = unpack(self._state(index, 4))
        step_previous = unpack(self._state(index, 3))
        work.correlation = unpack(self._state(index, 2))
        work.recorded = entry_recorded(step_previous, floor_d)
        if work.recorded:
            work.entry = history_entry(step_previous, work.sample, previous)
            oldest = unpack(self.history[result.lane][32 * result.carrier + 2 * self.pointer[index]])
            work.correlation = update_correlation(work.correlation, work.entry, oldest)
        work.path_amplitude, work.beta_measured = measure_path(work.correlation)
        if work.path_amplitude < floor_d:
            work.flags |= FLAG_DELAY_HELD
        work.contributing = bool(enable_d) and work.path_amplitude >= floor_d
        return work

    def path(self, work):
        """Steps 14 and 15, with values in force after T + EPS_EDGE."""
        if not work.clean:
            return
        beta_now = path_phase(self.alpha, self.tau, work.freq)
        work.eps = path_error(work.beta_measured, beta_now)
        if work.contributing:
            work.contributed = True
            self.sum_a += signed(self.fit_a[work.index], 16) * work.eps
            self.sum_b += signed(self.fit_b[work.index], 16) * work.eps

    def finish(self, work, nuller_loop):
        """Loop state, history and telemetry writes, with the nuller enables
        in force after T + L_N - 1."""
        edge = work.edge
        half = self.pass_half.get(work.pass_number)
        if half is not None and not self.pass_dropped.get(work.pass_number, False):
            base = TELEMETRY_HALF * half + 1 + 2 * work.index
            written = PAIR_TELEMETRY_WRITE if work.second else (TELEMETRY_WRITE, TELEMETRY_WRITE)
            self._schedule(edge + written[0], "telemetry", base, residual_word(*work.residual))
            self._schedule(edge + written[1], "telemetry", base + 1,
                           theta_word(work.theta, work.pass_number, work.flags))
        if not work.clean:
            return

        work.applied = bool(nuller_loop & 1 and (self.control[work.index] >> 16) & 1)
        step = work.extra["step"] if work.applied else (0, 0)
        state = STATE_WORDS * work.index
        self._schedule(edge + THETA_WRITE, "state", state, work.theta << 16, 0xFFFF0000)
        if work.recorded:
            entry_address = 32 * work.carrier + 2 * self.pointer[work.index]
            self.pointer[work.index] = (self.pointer[work.index] + 1) % HISTORY_DEPTH
            memory = ("history", work.lane)
            self._schedule(edge + CORRELATION_WRITE, "state", state + 2, pack(*work.correlation))
            self._schedule(edge + HISTORY_WRITE[0], memory, entry_address, pack(*work.entry))
            self._schedule(edge + HISTORY_WRITE[1], memory, entry_address + 1,
                           history_measure_word(work.amplitude, work.psi))
        self._schedule(edge + STEP_WRITE, "state", state + 3, pack(*step))
        self._schedule(edge + RESIDUAL_WRITE, "state", state + 4, pack(*work.sample))

    def process(self, result, edge, nuller_loop, phase_loop, delay_loop, *, last=False):
        work = self.take(result, edge, nuller_loop, phase_loop, delay_loop, last=last)
        self.path(work)
        self.finish(work, nuller_loop)
        self.settle(edge + RESIDUAL_WRITE)
        return work

    # per pass

    def end_pass(self):
        """Fit update at T + L_F after the last result of a pass."""
        self.alpha, self.tau = fit_update(self.alpha, self.tau, self.sum_a, self.sum_b, self.fit_shift)
        self.sum_a = 0
        self.sum_b = 0

    def complete_frame(self, pass_number, edge, status_word, stream_enable, full):
        """Frame completion at T + FRAME_DONE after the last result of pass
        pass_number. full is telemetry_full as it stands after the edge without
        this frame. Returns (half to set full or None, dropped pulse)."""
        self.settle(edge)
        half = self.pass_half[pass_number]
        dropped = self.pass_dropped[pass_number]
        set_half = None
        if dropped:
            self.dropped_since += 1
            self.telemetry_drops = min(self.telemetry_drops + 1, 0xFFFF)
            next_half = half
        else:
            base = TELEMETRY_HALF * half
            self.telemetry[base] = header_word(pass_number, self.dropped_since)
            self.telemetry[base + 1 + 32 * self.lanes] = status_word & 0xFFFFFFFF
            self.dropped_since = 0
            if stream_enable:
                set_half = half
            next_half = 1 - half

        busy = list(full)
        if set_half is not None:
            busy[set_half] = 1
        self.pass_half[pass_number + 1] = next_half
        self.pass_dropped[pass_number + 1] = bool(busy[next_half])
        self.pass_half.pop(pass_number - 2, None)
        self.pass_dropped.pop(pass_number - 2, None)
        return set_half, dropped

    def read_telemetry(self, address):
        return self.telemetry[address & 0xFF]

    # host registers

    def write_register(self, address, value, part=None):
        """Host write. part "register" does what happens at the strobe edge,
        "memory" what happens at memory_edge(), None both. Returns the status,
        or None for an address the engine does not answer."""
        value &= 0xFFFFFFFF
        register_part = part in (None, "register")
        memory_part = part in (None, "memory")
        if address == ALPHA_ADDRESS:
            if register_part:
                self.alpha = value & 0xFFFF
            return DONE
        if address == TAU_ADDRESS:
            if register_part:
                self.tau = signed(value, 32)
            return DONE
        if address == TELEMETRY_DROPS_ADDRESS:
            return REFUSED
        if STATE_BASE <= address < STATE_BASE + STATE_SIZE:
            return REFUSED
        if HISTORY_BASE <= address < HISTORY_BASE + HISTORY_SIZE * self.lanes:
            return REFUSED
        if not CARRIER_BASE <= address < CARRIER_BASE + 8 * self.carriers:
            return None
        index, register = divmod(address - CARRIER_BASE, 8)
        word = STATE_WORDS * index
        if register == 1:
            if memory_part:
                self.state[word + 1] = value
        elif register == 3:
            if memory_part:
                self.state[word] = (self.state[word] & 0xFFFF0000) | (value & 0xFFFF)
            if register_part:
                self.control[index] = value & 0x30000
        elif register == 4:
            if register_part:
                self.fit_a[index] = signed(value, 16)
        elif register == 5:
            if register_part:
                self.fit_b[index] = signed(value, 16)
        elif register == 6:
            return REFUSED
        else:
            return None
        return DONE

    def read_register(self, address, edge=None, part=None):
        """Host read, as the word stands before the writes of edge. part as
        for write_register; the parts of CARRIER_CONTROL are ORed."""
        if edge is not None:
            self.settle(edge - 1)
        register_part = part in (None, "register")
        memory_part = part in (None, "memory")
        if address == ALPHA_ADDRESS:
            return self.alpha
        if address == TAU_ADDRESS:
            return self.tau & 0xFFFFFFFF
        if address == TELEMETRY_DROPS_ADDRESS:
            return self.telemetry_drops
        if CARRIER_BASE <= address < CARRIER_BASE + 8 * self.carriers:
            index, register = divmod(address - CARRIER_BASE, 8)
            word = STATE_WORDS * index
            if register == 1:
                return self.state[word + 1]
            if register == 3:
                phi = self.state[word] & 0xFFFF if memory_part else 0
                return phi | (self.control[index] if register_part else 0)
            if register == 4:
                return self.fit_a[index] & 0xFFFFFFFF
            if register == 5:
                return self.fit_b[index] & 0xFFFFFFFF
            if register == 6:
                return self.state[word] >> 16
            return None
        if STATE_BASE <= address < STATE_BASE + STATE_SIZE:
            return self.state[address - STATE_BASE]
        if HISTORY_BASE <= address < HISTORY_BASE + HISTORY_SIZE * self.lanes:
            lane, offset = divmod(address - HISTORY_BASE, HISTORY_SIZE)
            return self.history[lane][offset]
        return None
