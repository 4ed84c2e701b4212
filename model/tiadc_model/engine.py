# ----------------------------------------------------------------------------
# engine.py  Correction, estimator and calibration engine arithmetic
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

SUBADCS       = 10
SLOTS         = 8
BLOCK_WORDS   = 32
D_COMMIT      = 30
STATE_BITS    = 28
SKEW_BITS     = 26
TRIM_NOMINAL  = 128
TRIM_MAX      = 255
STEP_MIN      = 8
STEP_MAX      = 16

# accumulator widths (signed E, A; unsigned BEF, AFT)
E_BITS        = 21
A_BITS        = 20
STEP_SUM_BITS = 17


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


def log2(value):
    return value.bit_length() - 1


# ----------------------------------------------------------------------------
# Applied coefficients
# ----------------------------------------------------------------------------

def applied_offset(offset_state):
    return saturate((offset_state + (1 << 18)) >> 19, 10)


def applied_gain(gain_state):
    return gain_state >> 20


def correct(sample, offset, gain):
    difference = sample - offset
    product = difference * gain
    return saturate(difference + ((product + 512) >> 10), 12)


# ----------------------------------------------------------------------------
# Estimators
# ----------------------------------------------------------------------------

@dataclass
class Accumulators:
    error: list = field(default_factory=lambda: [0] * SUBADCS)
    magnitude: list = field(default_factory=lambda: [0] * SUBADCS)
    before: list = field(default_factory=lambda: [0] * SUBADCS)
    after: list = field(default_factory=lambda: [0] * SUBADCS)
    words: int = 0


def word_terms(samples, indices, observed, previous=None):
    """Estimator terms of one word as four per-sub-ADC dictionaries.

    previous is (slot 7 sample, slot 7 index) of the word on out_data in the
    cycle before, or None when that word was not valid.
    """
    total = sum(samples[:observed])
    magnitude_total = sum(abs(y) for y in samples[:observed])
    error, magnitude, before, after = {}, {}, {}, {}
    for slot in range(observed):
        j = indices[slot]
        error[j] = observed * samples[slot] - total
        magnitude[j] = observed * abs(samples[slot]) - magnitude_total

    for slot in range(SLOTS):
        if slot == 0:
            if previous is None:
                continue
            earlier_sample, earlier_index = previous
        else:
            earlier_sample, earlier_index = samples[slot - 1], indices[slot - 1]
        step = abs(samples[slot] - earlier_sample)
        if slot < observed:
            j = indices[slot]
            before[j] = before.get(j, 0) + step
        earlier_slot = 7 if slot == 0 else slot - 1
        if earlier_slot < observed:
            after[earlier_index] = after.get(earlier_index, 0) + step
    return error, magnitude, before, after


def accumulate(acc, samples, indices, observed, previous=None):
    error, magnitude, before, after = word_terms(samples, indices, observed, previous)
    for j, value in error.items():
        acc.error[j] += value
    for j, value in magnitude.items():
        acc.magnitude[j] += value
    for j, value in before.items():
        acc.before[j] += value
    for j, value in after.items():
        acc.after[j] += value
    acc.words += 1
    check_widths(acc)


def check_widths(acc):
    for j in range(SUBADCS):
        assert saturate(acc.error[j], E_BITS) == acc.error[j], "E overflow"
        assert saturate(acc.magnitude[j], A_BITS) == acc.magnitude[j], "A overflow"
        assert 0 <= acc.before[j] < (1 << STEP_SUM_BITS), "BEF overflow"
        assert 0 <= acc.after[j] < (1 << STEP_SUM_BITS), "AFT overflow"


# ----------------------------------------------------------------------------
# Engine pass
# ----------------------------------------------------------------------------

@dataclass
class CalState:
    offset: list = field(default_factory=lambda: [0] * SUBADCS)
    gain: list = field(default_factory=lambda: [0] * SUBADCS)
    trim: list = field(default_factory=lambda: [TRIM_NOMINAL] * SUBADCS)
    skew_sum: list = field(default_factory=lambda: [0] * SUBADCS)
    skew_blocks_seen: int = 0

    def copy(self):
        return CalState(list(self.offset), list(self.gain), list(self.trim),
                        list(self.skew_sum), self.skew_blocks_seen)


def remove_mean(values):
    mean = sum(values) // len(values)
    return [saturate(v - mean, STATE_BITS) for v in values]


def anchor_trims(trims):
    """Shift the trims by their rounded mean less mid-code, saturating at the rails."""
    mean = (sum(trims) + len(trims) // 2) // len(trims)
    shift = mean - TRIM_NOMINAL
    return [min(max(t - shift, 0), TRIM_MAX) for t in trims]


def engine_pass(state, acc, step, observed, offset_on=True, gain_on=True, skew_on=True,
                skew_blocks=16, skew_dead_band=0x1000, gain_extra_shift=0, trim_anchor=True):
    """New calibration state from one block's snapshot.

    gain_extra_shift and trim_anchor are for loop studies only: 11 reproduces
    the gain update without the full-scale normalisation, and False leaves the
    trims free to drift together.
    """
    new = state.copy()
    shift = 19 - step - log2(observed)
    assert 0 <= shift <= 9

    if offset_on:
        new.offset = [saturate(o + (e << shift), STATE_BITS)
                      for o, e in zip(state.offset, acc.error)]
        new.offset = remove_mean(new.offset)

    if gain_on:
        new.gain = [saturate(g - (a << (shift + gain_extra_shift)), STATE_BITS)
                    for g, a in zip(state.gain, acc.magnitude)]
        new.gain = remove_mean(new.gain)

    if skew_on:
        new.skew_sum = [saturate(d + b - a, SKEW_BITS)
                        for d, b, a in zip(state.skew_sum, acc.before, acc.after)]
        new.skew_blocks_seen += 1
        if new.skew_blocks_seen >= max(skew_blocks, 1):
            for j in range(SUBADCS):
                if new.skew_sum[j] > skew_dead_band:
                    new.trim[j] = max(new.trim[j] - 1, 0)
                elif new.skew_sum[j] < -skew_dead_band:
                    new.trim[j] = min(new.trim[j] + 1, TRIM_MAX)
            if trim_anchor:
                new.trim = anchor_trims(new.trim)
            new.skew_sum = [0] * SUBADCS
            new.skew_blocks_seen = 0
    return new
