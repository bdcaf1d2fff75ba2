"""Plant that closes the loops: converters, resonators and cables.

Plant(name, **overrides).step(carrier_word, nuller_word) takes the DAC words
of one frame and returns the ADC sample (signed, 16 bits) to drive with the
next strobe. Integers only; the coefficients are rounded once, at start.
"""

import math

RHO_SHIFT = 6
A2 = 15876
B = 1 << 16
LFSR_MASK = 0x80200003
DELAY_LIMIT = 64


def _comb():
    return tuple((20 + 3 * g) << 24 for g in range(32))


def _detune():
    return tuple(((7 * g) % 9) - 4 for g in range(32))


PARAMETERS = {
    "default": {
        "frequencies": _comb(),
        "detune": _detune(),
        "kappa": 655,
        "carrier_gain": 32767,
        "nuller_gain": -24576,
        "delay": 3,
        "delay_steps": (),
        "noise": 8,
        "seed": 1,
    },
}
PARAMETERS["delay_step"] = dict(PARAMETERS["default"], delay_steps=((12288, 4),))
PARAMETERS["short_window"] = dict(PARAMETERS["default"], frequencies=tuple((g + 1) << 28 for g in range(7)),
                                  delay_steps=((4096, 4),))


def resonator_coefficient(frequency_word, detune):
    rho = 1 - 2.0 ** -RHO_SHIFT
    frequency = frequency_word / 2.0 ** 32 + detune * 2.0 ** -11
    return round(2 ** 15 * rho * math.cos(2 * math.pi * frequency))


def _signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


class Plant:
    def __init__(self, name="default", **overrides):
        parameters = dict(PARAMETERS[name])
        parameters.update(overrides)
        self.parameters = parameters
        self.a1 = [resonator_coefficient(word, detune)
                   for word, detune in zip(parameters["frequencies"], parameters["detune"])]
        count = len(self.a1)
        self.y1 = [0] * count
        self.y2 = [0] * count
        self.v1 = [0] * count
        self.v2 = [0] * count
        self.nuller = [0] * DELAY_LIMIT
        self.delay = parameters["delay"]
        self.steps = dict(parameters["delay_steps"])
        self.lfsr = parameters["seed"]
        self.calls = 0

    def _noise(self):
        state = self.lfsr
        for _ in range(16):
            state = (state >> 1) ^ (LFSR_MASK if state & 1 else 0)
        self.lfsr = state
        return (_signed16(state) * self.parameters["noise"]) >> 15

    def step(self, carrier_word, nuller_word):
        p = self.parameters
        carrier = _signed16(carrier_word)
        nuller = _signed16(nuller_word)
        if self.calls in self.steps:
            self.delay = self.steps[self.calls]

        # resonators with neighbour coupling
        count = len(self.a1)
        y1 = self.y1
        total = 0
        y_new = [0] * count
        v_new = [0] * count
        for k in range(count):
            neighbours = (y1[k - 1] if k > 0 else 0) + (y1[k + 1] if k + 1 < count else 0)
            v = carrier + ((p["kappa"] * neighbours) >> 22)
            y = (self.a1[k] * y1[k] - A2 * self.y2[k] + B * (v - self.v2[k])) >> 14
            y_new[k] = y
            v_new[k] = v
            total += (p["carrier_gain"] * y) >> 15
        self.y2 = y1
        self.y1 = y_new
        self.v2 = self.v1
        self.v1 = v_new

        # delayed nuller path
        self.nuller[self.calls % DELAY_LIMIT] = (p["nuller_gain"] * nuller) >> 7
        delayed = self.nuller[(self.calls - self.delay) % DELAY_LIMIT] if self.calls >= self.delay else 0

        self.calls += 1
        sample = ((delayed + total) >> 8) + self._noise()
        return max(-32768, min(32767, sample))
