"""Self-test of the loop arithmetic and of the three loops through the plant.

    python3 -m cpa_model.test_loops            (from model/)
"""

import argparse
import math
import random
import sys
import time
from dataclasses import dataclass

import numpy as np

from . import cordic
from . import loops
from . import plant as plant_model

LANES = 2
CARRIERS = 16 * LANES
LOG2_D = 8
REF_PHASE = 0x2000
AMPLITUDE = 600

# frames from the closing slot until the lane first uses the new N and C
STEP_FRAMES = 4
CARRIER_FRAMES = 5

NULLER_SHIFT = 5
PHASE_SHIFT = 0
DELAY_SHIFT = 0
NULLER_FLOOR = 1000
PHASE_FLOOR = 1000
DELAY_FLOOR = 4

FRAMES = 32768
STEP_FRAME = 12288
RESIDUAL_BOUND = 500
PHASE_BOUND = 128
TAU_BOUND = 5243
ALPHA_BOUND = 1024

# seven carriers on adjacent bins of a 16-frame window
SHORT_SHIFTS = (6, 2, 1)
SHORT_FRAMES = 12288
SHORT_STEP_FRAME = 4096
SHORT_RESIDUAL_BOUND = 1000
SHORT_PHASE_BOUND = 256
SHORT_TAU_BOUND = 26214
SHORT_ALPHA_BOUND = 4096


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


def table():
    sines = np.zeros(512, dtype=np.int64)
    cosines = np.zeros(512, dtype=np.int64)
    for a in range(512):
        sines[a] = round(32767 * math.sin(2 * math.pi * (a + 0.5) / 2048))
        cosines[a] = round(32767 * math.cos(2 * math.pi * (a + 0.5) / 2048))
    return sines, cosines


def fit_constants(frequency_words):
    f = [word >> 16 for word in frequency_words]
    n = len(f)
    mean = sum(f) / n
    spread = sum((x - mean) ** 2 for x in f)
    fit_a = [round(4096 * (1 / n - mean * (x - mean) / spread)) for x in f]
    fit_b = [round(-2 ** 28 * (x - mean) / spread) for x in f]
    return fit_a, fit_b


def loop_word(enable, shift, floor):
    return (floor << 16) | (shift << 4) | enable


class FrameBench:
    """Lanes at frame level around the engine model and the plant."""

    def __init__(self, plant_name, alpha, tau, shifts, log2_d=LOG2_D, delay_enable=True, seed=1):
        self.plant = plant_model.Plant(plant_name, seed=seed)
        self.log2_d = log2_d
        self.window = 1 << log2_d
        words = list(self.plant.parameters["frequencies"])
        self.active = len(words)
        self.frequencies = np.array(words + [0] * (CARRIERS - self.active), dtype=np.int64)
        self.sines, self.cosines = table()
        self.engine = loops.Engine(LANES)
        self.nuller_loop = loop_word(1, shifts[0], NULLER_FLOOR)
        self.phase_loop = loop_word(1, shifts[1], PHASE_FLOOR)
        self.delay_loop = loop_word(1 if delay_enable else 0, shifts[2], DELAY_FLOOR)

        # carriers beyond the plant's resonators stay off
        fit_a, fit_b = fit_constants(words)
        self.set_amplitude = []
        for g in range(CARRIERS):
            angle = 2 * math.pi * ((5 * g) % 16) / 16
            on = g < self.active
            s = loops.pack(round(AMPLITUDE * math.cos(angle)), round(AMPLITUDE * math.sin(angle))) if on else 0
            self.set_amplitude.append(s)
            base = loops.CARRIER_BASE + 8 * g
            self.engine.write_register(base + 1, s)
            self.engine.write_register(base + 3, (0x30000 | ((0x0900 * g) & 0xFFFF)) if on else 0)
            self.engine.write_register(base + 4, fit_a[g] if on else 0)
            self.engine.write_register(base + 5, fit_b[g] if on else 0)
        self.engine.write_register(loops.ALPHA_ADDRESS, alpha)
        self.engine.write_register(loops.TAU_ADDRESS, tau)

        self.phase = np.zeros(CARRIERS, dtype=np.int64)
        self.carrier = np.array([loops.unpack(s) for s in self.set_amplitude], dtype=np.int64)
        self.nuller = np.zeros((CARRIERS, 2), dtype=np.int64)
        self.sum_i = np.zeros(CARRIERS, dtype=np.int64)
        self.sum_q = np.zeros(CARRIERS, dtype=np.int64)
        self.samples = [0, 0]
        self.updates = {}
        self.frame = 0
        self.works = []

    def run(self, frames):
        for _ in range(frames):
            self.step()

    def step(self):
        n = self.frame
        for kind, g, value in self.updates.pop(n, ()):
            if kind == "step":
                u_i, u_q = loops.unpack(value)
                self.nuller[g, 0] = max(-32768, min(32767, self.nuller[g, 0] + u_i))
                self.nuller[g, 1] = max(-32768, min(32767, self.nuller[g, 1] + u_q))
            else:
                self.carrier[g] = loops.unpack(value)

        # phase folding
        p = self.phase
        quadrant = (p >> 30) & 3
        address = (p >> 21) & 511
        s = self.sines[address]
        c = self.cosines[address]
        cos = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [c, -s, -c], s)
        sin = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [s, c, -s], -c)

        # DAC words and the plant
        carrier_terms = (self.carrier[:, 0] * cos - self.carrier[:, 1] * sin) >> 15
        nuller_terms = (self.nuller[:, 0] * cos - self.nuller[:, 1] * sin) >> 15
        carrier_word = max(-32768, min(32767, int(carrier_terms.sum())))
        nuller_word = max(-32768, min(32767, int(nuller_terms.sum())))
        x = self.samples[n]
        self.samples.append(self.plant.step(carrier_word, nuller_word))

        # demodulation and window close
        closing = (n % self.window) // (self.window // 16) if n % (self.window // 16) == 0 else None
        demod_i = (x * cos) >> 8
        demod_q = (-(x * sin)) >> 8
        if closing is not None:
            for lane in range(LANES):
                g = 16 * lane + closing
                result = Result(lane, closing, int(self.sum_i[g] >> self.log2_d), int(self.sum_q[g] >> self.log2_d),
                                REF_PHASE, int(self.frequencies[g] >> 16),
                                loops.pack(int(self.nuller[g, 0]), int(self.nuller[g, 1])),
                                n < self.window, False)
                self.sum_i[g] = 0
                self.sum_q[g] = 0
                self.take(result, n, last=(lane == LANES - 1 and closing == 15))
        self.sum_i += demod_i
        self.sum_q += demod_q

        self.phase = (self.phase + self.frequencies) & 0xFFFFFFFF
        self.frame += 1

    def take(self, result, n, last):
        edge = 16 * n + 5 * (len(self.works) % 3)
        work = self.engine.process(result, edge, self.nuller_loop, self.phase_loop, self.delay_loop, last=last)
        work.extra["frame"] = n
        self.works.append(work)
        g = 16 * result.lane + result.carrier
        if work.clean:
            if work.applied:
                self.updates.setdefault(n + STEP_FRAMES, []).append(("step", g, work.step))
            if self.phase_loop & 1 and self.engine.control[g] >> 17 & 1:
                self.updates.setdefault(n + CARRIER_FRAMES, []).append(("carrier", g, work.carrier_write))
        if last:
            self.engine.end_pass()
            self.engine.complete_frame(work.pass_number, edge + loops.FRAME_DONE, 0, 0, (0, 0))

    def last_pass(self, count=1):
        return [w for w in self.works[-CARRIERS * count:] if w.index < self.active]


def check(condition, message, failures):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def test_cordic(failures):
    rng = random.Random(7)
    worst = [0.0, 0.0, 0.0]
    for _ in range(20000):
        bits = rng.randrange(4, 25)
        limit = 1 << (bits - 1)
        x = rng.randrange(-limit, limit)
        y = rng.randrange(-limit, limit)
        if rng.random() < 0.01:
            x = rng.choice((-(1 << 23), (1 << 23) - 1))
            y = rng.choice((-(1 << 23), (1 << 23) - 1))
        angle = rng.randrange(1 << 16)
        length = math.hypot(x, y)
        t = 2 * math.pi * angle / 65536

        x_out, y_out = cordic.rotate(x, y, angle)
        error = math.hypot(x_out - (x * math.cos(t) - y * math.sin(t)),
                           y_out - (x * math.sin(t) + y * math.cos(t)))
        worst[0] = max(worst[0], error / (4 + length / 8192))

        magnitude, phase = cordic.vector(x, y)
        worst[1] = max(worst[1], abs(magnitude - length) / (4 + length / 131072))
        if length >= 1:
            exact = math.atan2(y, x) / (2 * math.pi) * 65536
            error = abs((phase - exact + 32768) % 65536 - 32768)
            worst[2] = max(worst[2], error / (1.5 + 16384 / length))
    check(worst[0] <= 1, "cordic rotation within 4 + |v|/8192 LSB (worst %.2f of the bound)" % worst[0], failures)
    check(worst[1] <= 1, "cordic magnitude within 4 + |v|/131072 LSB (worst %.2f)" % worst[1], failures)
    check(worst[2] <= 1, "cordic angle within 1.5 + 16384/|v| LSB (worst %.2f)" % worst[2], failures)


def test_steps(failures):
    check(loops.rnd(-3, 1) == -1 and loops.rnd(3, 1) == 2 and loops.rnd(5, 0) == 5, "rounding half up", failures)
    check(loops.path_phase(0x8000, 5 << 16, 0x1400) == (0x8000 - 5 * 0x1400) & 0xFFFF, "path phase", failures)
    entry = loops.history_entry((1000, 0), (30000, 0), (-30000, 0))
    check(entry == (60000000 >> 15, 0), "history entry scaled to 12 bits", failures)
    check(loops.history_entry((3, -2), (5, 7), (1, 1)) == (3 * 4 + -2 * 6, -2 * 4 - 3 * 6), "history entry product", failures)
    check(loops.fit_update(0xFFFF, -5, 4096 * 3, -4096 * 2, 0) == (2, -7), "fit update", failures)
    check(loops.theta_word(0x1234, 0x1FF, 0x15) == 0x1234FF15, "telemetry theta word", failures)
    check(loops.residual_word(40000, -40000) == 0x7FFF8000, "telemetry residual word saturates", failures)


def test_engine(failures):
    engine = loops.Engine(LANES)
    engine.write_register(loops.CARRIER_BASE + 8 * 3 + 1, loops.pack(1000, 0))
    engine.write_register(loops.CARRIER_BASE + 8 * 3 + 3, 0x30000)
    nuller_on = loop_word(1, 6, 0)
    phase_on = loop_word(1, 0, 0)
    delay_on = loop_word(1, 0, 1)

    result = Result(0, 3, 64000, 0, 0, 0x1400, 0, False, False)
    work = engine.process(result, 1000, nuller_on, phase_on, delay_on)
    stored = loops.unpack(engine.read_register(loops.STATE_BASE + 5 * 3 + 3))
    check(work.applied and stored == (-1000, 0), "applied step stored as u_prev", failures)

    work = engine.process(result, 2000, nuller_on & ~1, phase_on, delay_on)
    stored = loops.unpack(engine.read_register(loops.STATE_BASE + 5 * 3 + 3))
    check(not work.applied and stored == (0, 0) and work.recorded, "step not applied stores 0", failures)

    before = list(engine.state), [list(bank) for bank in engine.history], engine.sum_a
    flagged = Result(0, 3, 5000, 7, 0, 0x1400, 0, True, False)
    work = engine.process(flagged, 3000, nuller_on, phase_on, delay_on)
    unchanged = before == (list(engine.state), [list(bank) for bank in engine.history], engine.sum_a)
    word = engine.read_telemetry(2 + 2 * 3)
    check(unchanged and word & 0xFF == loops.FLAG_PARTIAL and word >> 16 == work.theta,
          "flagged result only writes telemetry", failures)

    engine.sum_a, engine.sum_b, engine.fit_shift = 4096 * 5 + 2048, -4096 * 3, 0
    alpha, tau = engine.alpha, engine.tau
    engine.end_pass()
    check((engine.alpha, engine.tau, engine.sum_a) == ((alpha + 6) & 0xFFFF, tau - 3, 0), "fit update and clear",
          failures)

    halves = []
    full = [0, 0]
    for number in range(4):
        set_half, dropped = engine.complete_frame(number, 5000 + 100 * number, 0x5, 1, tuple(full))
        if set_half is not None:
            full[set_half] = 1
        if number == 1:
            full[0] = 0
        halves.append((set_half, dropped))
    header = engine.read_telemetry(0)
    check(halves == [(0, False), (1, False), (None, True), (0, False)] and header == (3 << 16) | (1 << 8)
          and engine.telemetry_drops == 1, "telemetry halves, drop and header count", failures)

    check(engine.write_register(loops.CARRIER_BASE + 8 * 3 + 6, 1) == loops.REFUSED
          and engine.write_register(loops.STATE_BASE, 1) == loops.REFUSED, "read-only registers refused", failures)
    engine.write_register(loops.CARRIER_BASE + 8 * 3 + 4, 0xFFFF)
    engine.write_register(loops.ALPHA_ADDRESS, 0x12345678)
    check(engine.read_register(loops.CARRIER_BASE + 8 * 3 + 4) == 0xFFFFFFFF
          and engine.read_register(loops.ALPHA_ADDRESS) == 0x5678, "register widths", failures)


def closed_loop(plant_name, frames, shifts, alpha, tau, log2_d=LOG2_D, delay_enable=True, seed=1):
    bench = FrameBench(plant_name, alpha, tau, shifts, log2_d, delay_enable, seed)
    history = []
    while bench.frame < frames:
        bench.run(bench.window)
        works = [w for w in bench.last_pass() if w.clean]
        if len(works) == bench.active:
            history.append((bench.frame,
                            max(math.hypot(*w.residual) for w in works),
                            max(abs(w.error) for w in works),
                            bench.engine.alpha, bench.engine.tau))
    return bench, history


def figures(bench, plant_delay, passes=4):
    works = [w for w in bench.last_pass(passes) if w.clean]
    residual = max(math.hypot(*w.residual) for w in works)
    rms = math.sqrt(sum(w.residual[0] ** 2 + w.residual[1] ** 2 for w in works) / len(works))
    phase = max(abs(w.error) for w in works)
    tau_error = abs(bench.engine.tau - 65536 * (plant_delay + 2))
    alpha_error = abs(loops.wrap(bench.engine.alpha - 0x8000))
    return residual, rms, phase, tau_error, alpha_error


def test_closed_loop(failures, verbose):
    start = time.time()
    frames = FRAMES
    shifts = (NULLER_SHIFT, PHASE_SHIFT, DELAY_SHIFT)
    bench, history = closed_loop("delay_step", frames, shifts, 0x8000 + 0x0600, 5 * 65536 - 20000)
    if verbose:
        for frame, residual, phase, alpha, tau in history:
            print("  frame %6d  residual %9.1f  phase %6d  alpha %5d  tau %.4f" % (
                frame, residual, phase, loops.wrap(alpha - 0x8000), tau / 65536))

    before = [entry for entry in history if entry[0] <= STEP_FRAME]
    initial = history[0][1] if history else float("inf")
    residual, rms, phase, tau_error, alpha_error = figures(bench, 4)
    print("closed loop, plant delay_step, shifts N %d P %d D %d, %d frames in %.1f s" % (
        shifts + (frames, time.time() - start)))
    print("  residual at the first clean pass %.0f, over the last 4 passes max %.0f rms %.0f (%.1f dB)" % (
        initial, residual, rms, 20 * math.log10(rms / initial)))
    print("  phase error %d LSB (%.3f deg), tau error %d (%.4f frame), alpha error %d LSB (%.2f deg)" % (
        phase, phase * 360 / 65536, tau_error, tau_error / 65536, alpha_error, alpha_error * 360 / 65536))
    check(bool(before) and before[-1][1] < RESIDUAL_BOUND, "null reached before the delay step", failures)
    check(residual < RESIDUAL_BOUND, "residual below %d at the end" % RESIDUAL_BOUND, failures)
    check(phase < PHASE_BOUND, "phase error below %d LSB" % PHASE_BOUND, failures)
    check(tau_error < TAU_BOUND, "tau within %d of the plant delay after the step" % TAU_BOUND, failures)
    check(alpha_error < ALPHA_BOUND, "alpha within %d LSB of the plant" % ALPHA_BOUND, failures)


def test_short_window(failures):
    start = time.time()
    shifts = SHORT_SHIFTS
    bench, history = closed_loop("short_window", SHORT_FRAMES, shifts, 0x8000 + 0x0600, 5 * 65536 - 20000,
                                 log2_d=4)
    before = [entry for entry in history if entry[0] <= SHORT_STEP_FRAME]
    residual, rms, phase, tau_error, alpha_error = figures(bench, 4, passes=16)
    print("closed loop, plant short_window at D = 16, shifts N %d P %d D %d, %d frames in %.1f s" % (
        shifts + (SHORT_FRAMES, time.time() - start)))
    print("  residual over the last 16 passes max %.0f rms %.0f, phase error %d LSB, tau error %.4f frame, "
          "alpha error %d LSB" % (residual, rms, phase, tau_error / 65536, alpha_error))
    check(bool(before) and before[-1][1] < SHORT_RESIDUAL_BOUND and residual < SHORT_RESIDUAL_BOUND,
          "short window: residual below %d before the step and at the end" % SHORT_RESIDUAL_BOUND, failures)
    check(phase < SHORT_PHASE_BOUND, "short window: phase error below %d LSB" % SHORT_PHASE_BOUND, failures)
    check(tau_error < SHORT_TAU_BOUND and alpha_error < SHORT_ALPHA_BOUND,
          "short window: tau within %d and alpha within %d LSB" % (SHORT_TAU_BOUND, SHORT_ALPHA_BOUND), failures)


def test_fault_caught(failures):
    # alpha off by half a turn with the delay loop off turns the nuller around
    bench, _ = closed_loop("default", 8 << LOG2_D, (NULLER_SHIFT, PHASE_SHIFT, DELAY_SHIFT),
                           0x0000, 5 * 65536, delay_enable=False)
    residual = figures(bench, 3)[0]
    check(residual >= RESIDUAL_BOUND, "residual check rejects a nuller of the wrong sign (%.0f)" % residual,
          failures)


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args(argv)
    failures = []
    test_cordic(failures)
    test_steps(failures)
    test_engine(failures)
    test_closed_loop(failures, arguments.verbose)
    test_short_window(failures)
    test_fault_caught(failures)
    print("%d failed" % len(failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
