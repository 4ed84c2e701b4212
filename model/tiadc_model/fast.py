# ----------------------------------------------------------------------------
# fast.py  Block-vectorised lane model for long continuous runs
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

import numpy as np

from . import engine
from .engine import SUBADCS, SLOTS, BLOCK_WORDS, Accumulators, CalState
from .selector import Selector

# Continuous streaming from W(0): block b holds words 32b..32b+31, its 32nd word
# is on out_data after edge 32b+40 and its set is committed at edge 32b+70.
# Word n takes the coefficient set at edge n+6, so words 32b+1..32b+32 use the
# set after b-1 commits; the converter takes the trim after edge n, so words
# 32b+6..32b+37 sample with the trim after b-1 commits.
SET_LAG  = 1
TRIM_LAG = 6


@dataclass
class RunSettings:
    lane_id: int = 0
    observed: int = 8
    step: int = 16
    offset_on: bool = True
    gain_on: bool = True
    skew_on: bool = True
    skew_blocks: int = 16
    skew_dead_band: int = 0x1000
    gain_extra_shift: int = 0
    trim_anchor: bool = True
    initial: CalState = field(default_factory=CalState)


@dataclass
class RunRecord:
    offset: np.ndarray
    gain: np.ndarray
    trim: np.ndarray
    out_data: np.ndarray = None
    indices: np.ndarray = None
    magnitude_mean: float = 0.0


def run(converter, settings, blocks, keep_words=False, record_every=1):
    """Run whole blocks and return the state after each commit (every record_every-th)."""
    selector = Selector(settings.lane_id)
    states = [settings.initial.copy()]
    observed = settings.observed
    slot_in_word = np.tile(np.arange(SLOTS), BLOCK_WORDS)
    row = np.repeat(np.arange(BLOCK_WORDS), SLOTS)
    previous_sample = None
    previous_index = None
    magnitude_sum = 0.0

    offsets, gains, trims = [], [], []
    kept_data, kept_indices = [], []

    for block in range(blocks):
        first = block * BLOCK_WORDS
        words = np.array([selector.next_word() for _ in range(BLOCK_WORDS)], dtype=np.int64)
        flat_index = words.ravel()

        older = states[max(block - 2, 0)]
        newer = states[max(block - 1, 0)]

        # converter samples with the trims of their cycle
        trim_old = np.asarray(older.trim)
        trim_new = np.asarray(newer.trim)
        trim_used = np.where(row < TRIM_LAG, trim_old[flat_index], trim_new[flat_index])
        absolute = SLOTS * (first + row + 1) + slot_in_word
        noise = converter.draw_noise(BLOCK_WORDS * SLOTS)
        samples = converter.codes(flat_index, absolute, trim_used, noise)

        # coefficient sets
        offset_old = np.array([engine.applied_offset(o) for o in older.offset])
        offset_new = np.array([engine.applied_offset(o) for o in newer.offset])
        gain_old = np.array([engine.applied_gain(g) for g in older.gain])
        gain_new = np.array([engine.applied_gain(g) for g in newer.gain])
        use_new = row >= SET_LAG
        offset_used = np.where(use_new, offset_new[flat_index], offset_old[flat_index])
        gain_used = np.where(use_new, gain_new[flat_index], gain_old[flat_index])

        difference = samples - offset_used
        corrected = np.clip(difference + ((difference * gain_used + 512) >> 10), -2048, 2047)
        y = corrected.reshape(BLOCK_WORDS, SLOTS)
        magnitude_sum += float(np.abs(corrected).sum())
        if keep_words:
            kept_data.append(y.copy())
            kept_indices.append(words.copy())

        acc = estimate(y, words, observed, previous_sample, previous_index)
        previous_sample, previous_index = int(y[-1, 7]), int(words[-1, 7])

        new = engine.engine_pass(states[-1], acc, settings.step, observed,
                                 settings.offset_on, settings.gain_on, settings.skew_on,
                                 settings.skew_blocks, settings.skew_dead_band,
                                 settings.gain_extra_shift, settings.trim_anchor)
        states.append(new)
        if len(states) > 3:
            states[len(states) - 4] = None
        if (block + 1) % record_every == 0:
            offsets.append(new.offset)
            gains.append(new.gain)
            trims.append(new.trim)

    record = RunRecord(np.array(offsets, dtype=np.int64), np.array(gains, dtype=np.int64),
                       np.array(trims, dtype=np.int64))
    record.final = states[-1]
    record.magnitude_mean = magnitude_sum / (blocks * BLOCK_WORDS * SLOTS)
    if keep_words:
        record.out_data = np.concatenate(kept_data)
        record.indices = np.concatenate(kept_indices)
    return record


def estimate(y, words, observed, previous_sample, previous_index):
    """Accumulators of one block, vectorised over its 32 words."""
    acc = Accumulators()
    y_obs = y[:, :observed]
    j_obs = words[:, :observed]
    error = observed * y_obs - y_obs.sum(axis=1, keepdims=True)
    magnitude = observed * np.abs(y_obs) - np.abs(y_obs).sum(axis=1, keepdims=True)
    acc.error = [int(v) for v in np.bincount(j_obs.ravel(), error.ravel().astype(np.float64),
                                             SUBADCS).round().astype(np.int64)]
    acc.magnitude = [int(v) for v in np.bincount(j_obs.ravel(), magnitude.ravel().astype(np.float64),
                                                 SUBADCS).round().astype(np.int64)]

    flat = y.ravel()
    flat_index = words.ravel()
    slot = np.tile(np.arange(SLOTS), y.shape[0])
    if previous_sample is None:
        steps = np.abs(np.diff(flat))
        later = np.arange(1, flat.size)
    else:
        steps = np.abs(np.diff(np.concatenate(([previous_sample], flat))))
        later = np.arange(flat.size)
    if previous_sample is None:
        earlier_index = flat_index[later - 1]
    else:
        earlier_index = np.concatenate(([previous_index], flat_index[:-1]))
    later_slot = slot[later]
    earlier_slot = (later_slot - 1) % SLOTS
    before_mask = later_slot < observed
    after_mask = earlier_slot < observed
    acc.before = [int(v) for v in np.bincount(flat_index[later][before_mask],
                                              steps[before_mask].astype(np.float64),
                                              SUBADCS).round().astype(np.int64)]
    acc.after = [int(v) for v in np.bincount(earlier_index[after_mask],
                                             steps[after_mask].astype(np.float64),
                                             SUBADCS).round().astype(np.int64)]
    acc.words = y.shape[0]
    return acc
