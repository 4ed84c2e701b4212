# ----------------------------------------------------------------------------
# converter.py  Behavioural interleaved converter and its port timing
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

import numpy as np

from .selector import NO_SAMPLE, SLOTS, SUBADCS

FULL_SCALE   = 2047
CODE_MIN     = -2048
CODE_MAX     = 2047
CONV_LATENCY = 2
TRIM_STEP    = 1.0 / 512.0
BUSY_SLOTS   = 9


class SelectionError(Exception):
    pass


@dataclass
class Converter:
    """Ten sub-ADCs sampling a sine; times are in units of the slot period Ts."""
    amplitude: float = 2000.0
    frequency: float = 0.1234567
    phase: float = 0.3
    noise: float = 0.0
    offset: list = field(default_factory=lambda: [0.0] * SUBADCS)
    gain: list = field(default_factory=lambda: [0.0] * SUBADCS)
    skew: list = field(default_factory=lambda: [0.0] * SUBADCS)
    trim_step: float = TRIM_STEP
    seed: int = 1

    def __post_init__(self):
        self.offset_array = np.asarray(self.offset, dtype=np.float64)
        self.gain_array = np.asarray(self.gain, dtype=np.float64)
        self.skew_array = np.asarray(self.skew, dtype=np.float64)
        self.noise_source = np.random.default_rng(self.seed)

    def draw_noise(self, count):
        return self.noise_source.standard_normal(count)

    def codes(self, indices, slots, trims, noise):
        """Output codes; indices, absolute slots, trim codes and noise are arrays of one shape.

        Both model paths call this with the same element-wise operations so that
        their codes agree bit for bit.
        """
        indices = np.asarray(indices)
        time = (np.asarray(slots, dtype=np.float64) + self.skew_array[indices]
                + (np.asarray(trims, dtype=np.float64) - 128.0) * self.trim_step)
        signal = self.amplitude * np.sin(2.0 * np.pi * self.frequency * time + self.phase)
        value = (self.offset_array[indices] + (1.0 + self.gain_array[indices]) * signal
                 + self.noise * np.asarray(noise))
        return np.clip(np.floor(value + 0.5), CODE_MIN, CODE_MAX).astype(np.int64)


class ConverterPorts:
    """Port timing of the converter: W(n) samples in cycle n+1, results driven after edge n+3."""

    def __init__(self, converter, seed=7):
        self.converter = converter
        self.idle_source = np.random.default_rng(seed)
        self.pending = {}
        self.last_use = [-(1 << 30)] * SUBADCS

    def observe(self, edge, word, trims):
        """Check and schedule the word on adc_index after the edge, with adc_trim of that cycle."""
        real = [s for s in range(SLOTS) if word[s] != NO_SAMPLE]
        if not real:
            return
        if len(real) != SLOTS:
            raise SelectionError(f"edge {edge}: word mixes 15 and sub-ADC codes {word}")
        for slot in range(SLOTS):
            j = word[slot]
            absolute = SLOTS * (edge + 1) + slot
            if j >= SUBADCS:
                raise SelectionError(f"edge {edge}: slot {slot} sends code {j}")
            if absolute - self.last_use[j] < BUSY_SLOTS:
                raise SelectionError(f"edge {edge}: slot {slot} selects busy sub-ADC {j}")
            self.last_use[j] = absolute
        slots = [SLOTS * (edge + 1) + s for s in range(SLOTS)]
        noise = self.converter.draw_noise(SLOTS)
        codes = self.converter.codes(word, slots, [trims[j] for j in word], noise)
        self.pending[edge + 1 + CONV_LATENCY] = dict(zip(word, (int(c) for c in codes)))

    def drive(self, edge):
        """Port values driven after the edge (captured at the next edge)."""
        values = [int(v) for v in self.idle_source.integers(CODE_MIN, CODE_MAX + 1, SUBADCS)]
        for j, code in self.pending.pop(edge, {}).items():
            values[j] = code
        return values


def pack_ports(values, width=12):
    mask = (1 << width) - 1
    packed = 0
    for position, value in enumerate(values):
        packed |= (value & mask) << (width * position)
    return packed


def unpack_ports(packed, count, width=12):
    mask = (1 << width) - 1
    values = []
    for position in range(count):
        value = (packed >> (width * position)) & mask
        values.append(value - (1 << width) if value >> (width - 1) else value)
    return values
