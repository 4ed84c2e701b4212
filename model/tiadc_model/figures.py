# ----------------------------------------------------------------------------
# figures.py  Calibration loop figures from the block-vectorised model
# ----------------------------------------------------------------------------

import math

import numpy as np

from . import fast
from .converter import Converter, TRIM_STEP
from .engine import BLOCK_WORDS, SLOTS

OFFSET_LSB = 2.0 ** -19
GAIN_LSB   = 2.0 ** -30

OFFSETS = [30.0, -22.0, 14.0, 0.0, -9.0, 25.0, -31.0, 6.0, 18.0, -12.0]
GAINS   = [0.015, -0.01, 0.0, 0.02, -0.018, 0.005, 0.0, -0.012, 0.008, -0.003]
SKEWS   = [0.03, 0.0, -0.02, 0.01, 0.0, -0.03, 0.015, 0.0, -0.01, 0.02]


def converter(amplitude=1800.0, offsets=OFFSETS, gains=GAINS, skews=SKEWS, seed=1,
              frequency=0.1234567):
    return Converter(amplitude=amplitude, frequency=frequency, phase=0.3, noise=0.5,
                     offset=list(offsets), gain=list(gains), skew=list(skews), seed=seed)


def residuals(record, conv):
    """Per-commit rms residuals of offset (LSB), gain (relative) and skew (Ts) about the array mean."""
    offset_error = np.asarray(conv.offset) - record.offset * OFFSET_LSB
    offset_error -= offset_error.mean(axis=1, keepdims=True)
    total_gain = (1.0 + np.asarray(conv.gain)) * (1.0 + np.floor(record.gain / 2.0 ** 20) / 1024.0)
    gain_error = total_gain / total_gain.mean(axis=1, keepdims=True) - 1.0
    skew_error = np.asarray(conv.skew) + (record.trim - 128) * TRIM_STEP
    skew_error -= skew_error.mean(axis=1, keepdims=True)

    def rms(values):
        return np.sqrt((values ** 2).mean(axis=1))
    return rms(offset_error), rms(gain_error), rms(skew_error)


def initial_residuals(conv):
    def rms(values):
        values = np.asarray(values) - np.mean(values)
        return float(np.sqrt((values ** 2).mean()))
    gain = 1.0 + np.asarray(conv.gain)
    return rms(conv.offset), rms(gain / gain.mean() - 1.0), rms(conv.skew)


def settle_blocks(curve, start, floor):
    """First block at which the residual falls to 1/e of the way from start to its floor."""
    target = floor + (start - floor) / math.e
    below = np.nonzero(curve <= target)[0]
    return int(below[0]) + 1 if below.size else None


def loop_gain(observed, step, magnitude=2048.0):
    return 2.0 ** -step * 3.2 * (observed - 1) * magnitude / 2048.0


def fitted_gain(curves, blocks):
    """Per-block decay of an ensemble-mean residual over its first blocks (skipping the commit lag)."""
    mean = np.mean(curves, axis=0)[2:2 + blocks]
    slope = np.polyfit(np.arange(mean.size), np.log(mean), 1)[0]
    return 1.0 - math.exp(slope)


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

def convergence(out, quick):
    out.write("1. Convergence from known errors (amplitude 1800 LSB sine, f = 0.1234567 fs, noise 0.5 LSB)\n")
    start = initial_residuals(converter())
    out.write(f"   initial rms about the array mean: offset {start[0]:.2f} LSB, gain {100 * start[1]:.3f} %, "
              f"skew {start[2]:.4f} Ts\n")
    out.write("   1/e: blocks for the error response (noise cancelled) to fall to 1/e; final: rms residual of the "
              "direct run over its last fifth\n")
    out.write("   P  STEP  blocks  offset: 1/e blk  final LSB | gain: 1/e blk  final %  | "
              "skew: 1/e blk  final Ts | samples to 1/e (offset, gain)\n")
    samples = {}
    for step, blocks in ((16, 14000 if quick else 24000), (8, 400)):
        for observed in (8, 4):
            conv = converter()
            settings = fast.RunSettings(lane_id=1, observed=observed, step=step,
                                        skew_blocks=16 if step == 16 else 2,
                                        skew_dead_band=0x1000 if step == 16 else 0x400)
            record = fast.run(conv, settings, blocks)
            offset, gain, skew = residuals(record, conv)
            tail = slice(-max(blocks // 5, 20), None)
            floors = [float(np.mean(c[tail])) for c in (offset, gain, skew)]
            length = min(blocks, int(2.5 / loop_gain(observed, step, 1150.0)))
            offset_response, gain_response, _ = response(1800.0, observed, step, length, seed=1)
            settle = [settle_blocks(offset_response, start[0], 0.0),
                      settle_blocks(gain_response, start[1], 0.0),
                      settle_blocks(skew, start[2], floors[2])]
            samples[(observed, step)] = [None if b is None else b * BLOCK_WORDS * SLOTS for b in settle[:2]]
            out.write(f"   {observed}  {step:4d}  {blocks:6d}  {fmt(settle[0]):>14} {floors[0]:9.3f}  | "
                      f"{fmt(settle[1]):>12} {100 * floors[1]:8.4f} | {fmt(settle[2]):>12} {floors[2]:9.5f} | "
                      f"{fmt(samples[(observed, step)][0])}, {fmt(samples[(observed, step)][1])}\n")
    for step in (16, 8):
        ratios = [b / a for a, b in zip(samples[(8, step)], samples[(4, step)]) if a and b]
        out.write(f"   STEP {step}: P = 4 needs " + " and ".join(f"{r:.2f}" for r in ratios)
                  + f" x the samples of P = 8 for offset and gain (analytic {7 / 3:.2f})\n")


def fmt(value):
    return "-" if value is None else str(value)


def drift(out, quick):
    blocks = 8000 if quick else 60000
    out.write(f"2. Common drift (R7): {blocks} blocks ({blocks * BLOCK_WORDS * SLOTS} samples), errors as in 1\n")
    out.write("   STEP  max|mean O| (state LSB)  max|mean G| (state LSB)  mean applied offset (LSB)  "
              "mean trim code\n")
    for step in (16, 8):
        conv = converter()
        record = fast.run(conv, fast.RunSettings(lane_id=2, step=step), blocks)
        mean_offset = record.offset.mean(axis=1) * 10
        mean_gain = record.gain.mean(axis=1) * 10
        applied = np.floor((record.offset + 2 ** 18) / 2 ** 19).mean(axis=1)
        out.write(f"   {step:4d}  {np.abs(record.offset.mean(axis=1)).max():23.2f}  "
                  f"{np.abs(record.gain.mean(axis=1)).max():23.2f}  "
                  f"{applied.min():+.2f} .. {applied.max():+.2f}{'':13}"
                  f"{record.trim.mean(axis=1).min():.1f} .. {record.trim.mean(axis=1).max():.1f}\n")
        assert np.all(mean_offset >= 0) and np.all(mean_offset <= 9)
        assert np.all(mean_gain >= 0) and np.all(mean_gain <= 9)


def response(amplitude, observed, step, blocks, seed):
    """Offset and gain residuals of the error response alone.

    Two runs share selector, signal and noise; their state difference is the
    loop's answer to the errors with the estimator noise cancelled to first order.
    """
    settings = fast.RunSettings(lane_id=seed % 8, observed=observed, step=step, skew_on=False)
    with_errors = converter(amplitude, OFFSETS, GAINS, [0.0] * 10, seed=seed)
    matched = converter(amplitude, [0.0] * 10, [0.0] * 10, [0.0] * 10, seed=seed)
    record = fast.run(with_errors, settings, blocks)
    reference = fast.run(matched, settings, blocks)
    record.offset = record.offset - reference.offset
    record.gain = record.gain - reference.gain
    record.trim = np.full_like(record.trim, 128)
    offset, gain, _ = residuals(record, with_errors)
    return offset, gain, record.magnitude_mean


def stability(out, quick):
    out.write("3. Loop gain per block and stability (R6), errors as in 1 without skew, response fitted over "
              "blocks 2..26 (STEP 8) or 2..1000 (STEP 16)\n")
    out.write("   input              P  STEP  E|y| LSB  offset: fit  analytic | gain: fit  analytic\n")
    for name, amplitude in (("full-scale sine", 2047.0), ("clipping (2x FS)", 4094.0)):
        for observed in (8, 4):
            for step, blocks in ((8, 30), (16, 1004)):
                offset, gain, magnitude = response(amplitude, observed, step, blocks, seed=3)
                out.write(f"   {name:17}  {observed}  {step:4d}  {magnitude:8.0f}  "
                          f"{fitted_gain([offset], blocks - 4):11.5f}  {loop_gain(observed, step):8.5f} | "
                          f"{fitted_gain([gain], blocks - 4):9.5f}  {loop_gain(observed, step, magnitude):8.5f}\n")
    blocks = 2000 if quick else 10000
    out.write(f"   long runs at STEP 8, P = 8, errors as in 1, {blocks} blocks:\n")
    for name, amplitude in (("full-scale sine", 2047.0), ("clipping (2x FS)", 4094.0)):
        conv = converter(amplitude, OFFSETS, GAINS, SKEWS, seed=9)
        record = fast.run(conv, fast.RunSettings(lane_id=7, step=8, skew_blocks=2, skew_dead_band=0x400),
                          blocks)
        offset, gain, skew = residuals(record, conv)
        rails = int(np.sum(np.abs(record.offset) >= 2 ** 27 - 1) + np.sum(np.abs(record.gain) >= 2 ** 27 - 1))
        out.write(f"   {name:17}  residual rms offset {offset[blocks // 2:].mean():6.2f} LSB, "
                  f"gain {100 * gain[blocks // 2:].mean():5.3f} %, skew {skew[blocks // 2:].mean():.4f} Ts; "
                  f"max|O| {np.abs(record.offset).max() * OFFSET_LSB:6.1f} LSB, "
                  f"max|G| {100 * np.abs(record.gain).max() * GAIN_LSB:5.2f} %, states at a rail {rails}\n")


def noise(out, quick):
    blocks = 12000 if quick else 40000
    out.write("4. Steady state with ten matched sub-ADCs and a full-scale tone (amplitude 2047, "
              f"f = 0.1234567 fs), P = 8, {blocks} blocks, first quarter dropped\n")
    out.write("   loop                          STEP  rms offset state (LSB)  rms gain state (%)  "
              "rms applied gain trim (codes)\n")
    cases = [("as specified", 16, 0, blocks), ("as specified", 8, 0, 4000),
             ("gain without 2^-11 normalisation", 16, 11, 4000)]
    for name, step, extra, length in cases:
        conv = converter(2047.0, [0.0] * 10, [0.0] * 10, [0.0] * 10, seed=5)
        settings = fast.RunSettings(lane_id=3, step=step, skew_on=False, gain_extra_shift=extra)
        record = fast.run(conv, settings, length)
        tail = slice(length // 4, None)
        offset_rms = np.sqrt(np.mean((record.offset[tail] * OFFSET_LSB) ** 2))
        gain_rms = np.sqrt(np.mean((record.gain[tail] * GAIN_LSB) ** 2))
        trim_rms = np.sqrt(np.mean((record.gain[tail] >> 20).astype(float) ** 2))
        out.write(f"   {name:32} {step:4d}  {offset_rms:22.3f}  {100 * gain_rms:18.3f}  {trim_rms:14.2f}\n")


def sign(out, quick):
    blocks = 3000 if quick else 6000
    out.write(f"5. Gain loop sign (R8): sub-ADC 2 at +1 %, sub-ADC 7 at -1 %, others matched, STEP 12, P = 8, "
              f"{blocks} blocks\n")
    gains = [0.0] * 10
    gains[2], gains[7] = 0.01, -0.01
    conv = converter(1800.0, [0.0] * 10, gains, [0.0] * 10, seed=8)
    record = fast.run(conv, fast.RunSettings(lane_id=4, step=12, skew_on=False), blocks)
    tail = slice(blocks // 2, None)
    state = record.gain[tail].mean(axis=0) * GAIN_LSB * 100
    total = (1 + np.asarray(gains)) * (1 + record.gain[-1] * GAIN_LSB)
    out.write(f"   mean gain state over the second half: sub-ADC 2 {state[2]:+.3f} %, sub-ADC 7 {state[7]:+.3f} %, "
              f"others {np.delete(state, [2, 7]).min():+.3f} .. {np.delete(state, [2, 7]).max():+.3f} %\n")
    out.write(f"   corrected gain spread at the end: {100 * (total.max() - total.min()):.3f} % "
              f"(from {100 * (max(gains) - min(gains)):.1f} %)\n")


def anchor(out, quick):
    lengths = (8000, 32000) if quick else (60000, 240000)
    out.write("6. Skew trim mean (F3): STEP 8, P = 8, SKEW_BLOCKS 16, SKEW_DB 0x1000, errors as in 1, "
              "with and without the trim anchor\n")
    out.write("   anchor  blocks     samples  ms at 9 GS/s  mean of ten trims  sum of ten trims  "
              "passes with a trim at a rail  skew rms, second half (Ts)\n")
    for blocks in lengths:
        for anchored in (True, False):
            conv = converter()
            record = fast.run(conv, fast.RunSettings(lane_id=2, step=8, trim_anchor=anchored), blocks)
            total = record.trim.sum(axis=1)
            rails = int(np.sum(np.any((record.trim == 0) | (record.trim == 255), axis=1)))
            _, _, skew = residuals(record, conv)
            samples = blocks * BLOCK_WORDS * SLOTS
            out.write(f"   {'on' if anchored else 'off':6}  {blocks:6d}  {samples:10d}  {samples / 9e6:12.2f}  "
                      f"{total.min() / 10:8.1f} .. {total.max() / 10:5.1f}  {total.min():7d} .. {total.max():4d}  "
                      f"{rails:28d}  {skew[blocks // 2:].mean():26.5f}\n")
            if anchored:
                assert np.all((total >= 1275) | np.any(record.trim == 255, axis=1))
                assert np.all((total <= 1284) | np.any(record.trim == 0, axis=1))


FIGURES = {"convergence": convergence, "drift": drift, "stability": stability, "noise": noise, "sign": sign,
           "anchor": anchor}


def report(only, quick, out):
    for name, function in FIGURES.items():
        if only and name not in only:
            continue
        function(out, quick)
        out.write("\n")
