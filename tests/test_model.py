# ----------------------------------------------------------------------------
# test_model.py  Unit tests of the lane and capture reference model
# ----------------------------------------------------------------------------

import random
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from tiadc_model import capture, engine, fast, lfsr, vectors          # noqa: E402
from tiadc_model.converter import Converter, ConverterPorts, SelectionError, unpack_ports  # noqa: E402
from tiadc_model.lane import (Lane, CTRL, STEP, SKEW_BLOCKS, STATUS, INFO, OFFSET_BASE, GAIN_BASE,  # noqa: E402
                              TRIM_BASE)
from tiadc_model.selector import Selector, NO_SAMPLE, unpack_index   # noqa: E402


# ----------------------------------------------------------------------------
# Selection checker
# ----------------------------------------------------------------------------

def check_words(words):
    """Raise AssertionError on a busy, repeated or illegal selection.

    words is a list of (word, real) in cycle order; an all-15 word is skipped
    but still takes its eight slots of time.
    """
    last_use = {}
    for cycle, word in enumerate(words):
        if all(j == NO_SAMPLE for j in word):
            continue
        for slot, j in enumerate(word):
            assert 0 <= j <= 9, f"cycle {cycle} slot {slot}: code {j}"
            absolute = 8 * cycle + slot
            assert absolute - last_use.get(j, -100) >= 9, f"cycle {cycle} slot {slot}: sub-ADC {j} busy"
            last_use[j] = absolute


def selector_words(selector, cycles, forced_rate=0.0, seed=0):
    chooser = random.Random(seed)
    words = []
    forced = 0
    for _ in range(cycles):
        if forced == 0 and chooser.random() < forced_rate:
            forced = chooser.randint(1, 20)
        if forced:
            forced -= 1
            selector.start()
            words.append([NO_SAMPLE] * 8)
        else:
            words.append(selector.next_word())
    return words


class KeepCarry(Selector):
    """Wrong selector: the carried sub-ADC is not handed over when it is chosen."""

    def choose(self, bits):
        word = []
        for slot in range(8):
            released = self.previous_slot7 if slot == 0 else self.previous[slot - 1]
            word.append(self.carry if bits[slot] else released)
        self.previous_slot7 = self.previous[7]
        self.previous = word
        return word


class EarlyRelease(Selector):
    """Wrong selector: releases the sub-ADC one slot too early."""

    def choose(self, bits):
        self.previous_slot7, self.previous = self.previous[0], self.previous[1:] + [self.previous_slot7]
        return super().choose(bits)


# ----------------------------------------------------------------------------
# Selector
# ----------------------------------------------------------------------------

def test_lfsr_step_and_seed():
    assert lfsr.seed(5) == (5 << 28) | 0xACE15EE
    state, bit = lfsr.step(1 << 30)
    assert bit == 1 and state == 1
    state, bit = lfsr.step(1 << 27)
    assert bit == 1 and state == (1 << 28) | 1


@pytest.mark.parametrize("lane_id", range(8))
def test_selector_never_busy(lane_id):
    check_words(selector_words(Selector(lane_id), 20000))


@pytest.mark.parametrize("lane_id", [0, 3, 7])
def test_selector_never_busy_across_forced_periods(lane_id):
    check_words(selector_words(Selector(lane_id), 20000, forced_rate=0.02, seed=lane_id))


@pytest.mark.parametrize("wrong", [KeepCarry, EarlyRelease])
def test_checker_catches_wrong_selector(wrong):
    with pytest.raises(AssertionError, match="busy"):
        check_words(selector_words(wrong(1), 2000))


def test_selector_uses_all_subadcs_evenly():
    words = np.array(selector_words(Selector(2), 20000))
    counts = np.bincount(words.ravel(), minlength=10)
    assert counts.min() > 0.9 * words.size / 10


def test_converter_port_rejects_busy_word():
    ports = ConverterPorts(Converter())
    ports.observe(0, [0, 1, 2, 3, 4, 5, 6, 7], [128] * 10)
    with pytest.raises(SelectionError):
        ports.observe(1, [1, 8, 9, 0, 2, 3, 4, 5], [128] * 10)


# ----------------------------------------------------------------------------
# Estimators and engine
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("observed", [4, 8])
def test_word_errors_sum_to_zero(observed):
    chooser = random.Random(observed)
    selector = Selector(4)
    for _ in range(2000):
        word = selector.next_word()
        samples = [chooser.randint(-2048, 2047) for _ in range(8)]
        error, magnitude, _, _ = engine.word_terms(samples, word, observed)
        assert sum(error.values()) == 0
        assert sum(magnitude.values()) == 0


def test_engine_saturation_and_mean_removal():
    top = (1 << 27) - 1
    state = engine.CalState(offset=[top - 10] + [0] * 9, gain=[0] * 10)
    acc = engine.Accumulators(error=[1000] + [-5] * 9, magnitude=[0] * 10,
                              before=[0] * 10, after=[0] * 10)
    new = engine.engine_pass(state, acc, step=8, observed=8, gain_on=False, skew_on=False)
    shift = 19 - 8 - 3
    raw = [top] + [-5 << shift] * 9
    mean = sum(raw) // 10
    assert new.offset == [engine.saturate(v - mean, 28) for v in raw]
    assert new.gain == [0] * 10

    # floor, not truncation, for a negative sum
    assert engine.remove_mean([-15] + [0] * 9) == [-13] + [2] * 9
    assert engine.remove_mean([15] + [0] * 9) == [14] + [-1] * 9


def test_engine_gain_moves_against_magnitude_error():
    acc = engine.Accumulators(error=[0] * 10, magnitude=[100] + [0] * 8 + [-100],
                              before=[0] * 10, after=[0] * 10)
    new = engine.engine_pass(engine.CalState(), acc, step=16, observed=8)
    assert new.gain[0] < 0 < new.gain[9]


def test_engine_skew_decision_and_dead_band():
    acc = engine.Accumulators(error=[0] * 10, magnitude=[0] * 10,
                              before=[300, 0, 100] + [0] * 7, after=[0, 300, 0] + [0] * 7)
    state = engine.CalState(trim=[128, 128, 128, 0, 255] + [128] * 5)
    state = engine.engine_pass(state, acc, 16, 8, skew_blocks=2, skew_dead_band=250)
    assert state.trim[:3] == [128, 128, 128] and state.skew_blocks_seen == 1
    state = engine.engine_pass(state, acc, 16, 8, skew_blocks=2, skew_dead_band=250)
    assert state.trim[:5] == [127, 129, 128, 0, 255]
    assert state.skew_sum == [0] * 10


def test_skew_trims_anchored_to_mid_code():
    held = engine.Accumulators(error=[0] * 10, magnitude=[0] * 10, before=[0] * 10, after=[0] * 10)
    late_9 = engine.Accumulators(error=[0] * 10, magnitude=[0] * 10, before=[0] * 9 + [300], after=[0] * 10)

    def decide(trims, acc=held):
        state = engine.CalState(trim=list(trims))
        return engine.engine_pass(state, acc, 16, 8, skew_blocks=1, skew_dead_band=250).trim

    # common shift with the differences kept, rounding half up
    assert decide([200, 190, 210, 205, 195] + [200] * 5) == [128, 118, 138, 133, 123] + [128] * 5
    assert decide([128] * 5 + [129] * 5) == [127] * 5 + [128] * 5

    # the mean is taken after the +/-1 step: 1284 stays where it is
    assert decide([128] * 5 + [129] * 5, late_9) == [128] * 5 + [129] * 4 + [128]

    # trims shifted past a rail stay on it, and the sum misses only on that rail's side
    assert decide([0, 3, 255, 250] + [200] * 6) == [0, 0, 212, 207] + [157] * 6
    assert decide([255, 250] + [60] * 8) == [255, 255] + [89] * 8


def test_skew_trim_sum_held_after_every_decision():
    record = fast.run(Converter(**SKEWED), fast.RunSettings(lane_id=3, step=8, skew_blocks=2,
                                                            skew_dead_band=0x400), 1500)
    totals = record.trim.sum(axis=1)
    assert totals.min() >= 1275 and totals.max() <= 1284
    assert record.trim.min() > 0 and record.trim.max() < 255
    assert record.trim[-1].max() - record.trim[-1].min() >= 20


def test_coefficient_application():
    assert engine.applied_offset((1 << 18) - 1) == 0
    assert engine.applied_offset(1 << 18) == 1
    assert engine.applied_offset(-(1 << 27)) == -256
    assert engine.applied_gain(-1) == -1
    assert engine.correct(2047, -256, 127) == 2047
    assert engine.correct(-1000, 0, -100) == -1000 + ((100000 + 512) >> 10)


# ----------------------------------------------------------------------------
# Lane timing and registers
# ----------------------------------------------------------------------------

def run_lane(lane, ports, edges, enable=lambda edge: 1):
    driven = [0] * 10
    trace = []
    for edge in range(edges):
        out = lane.edge(driven, enable=enable(edge))
        ports.observe(edge, out.adc_index, out.adc_trim)
        trace.append((out, driven))
        driven = ports.drive(edge)
    return trace


def test_latency_and_reorder():
    lane = Lane(1, 8)
    ports = ConverterPorts(Converter(amplitude=1500.0))
    trace = run_lane(lane, ports, 60)
    assert [t[0].out_valid for t in trace[:12]] == [0] * 9 + [1] * 3
    for n in range(40):
        word = trace[n][0].adc_index
        port_data = trace[n + 4][1]          # driven after edge n+3, captured at n+4
        assert trace[n + 9][0].out_data == [port_data[j] for j in word]


def test_commit_edge_and_first_word_on_new_set():
    lane = Lane(2, 8)
    lane.write(STEP, 8)
    ports = ConverterPorts(Converter(amplitude=0.0, offset=[40.0, -40.0] * 5))
    trace = run_lane(lane, ports, 90)
    assert lane.commits == 1
    assert trace[69][0].adc_trim == trace[70][0].adc_trim
    for edge in (73, 74):
        out = trace[edge][0]
        n = edge - 9
        port_data = trace[n + 4][1]
        word = trace[n][0].adc_index
        x = [port_data[j] for j in word]
        uses_new = any(y != v for y, v in zip(out.out_data, x))
        assert uses_new == (edge == 74), edge


def test_disable_forces_idle_and_restarts_cleanly():
    lane = Lane(6, 8)
    ports = ConverterPorts(Converter(amplitude=1000.0))
    gaps = set(range(200, 203)) | set(range(400, 401)) | set(range(600, 640))
    trace = run_lane(lane, ports, 800, enable=lambda edge: edge not in gaps)
    for edge in gaps:
        assert trace[edge][0].adc_index == [NO_SAMPLE] * 8
        assert trace[edge + 9][0].out_valid == 0
    assert trace[203 + 9][0].out_valid == 1 and trace[203 + 8][0].out_valid == 0


# ----------------------------------------------------------------------------
# Gaps in the word stream
# ----------------------------------------------------------------------------

# continuous from W(0): block b ends with the word on out_data line 40 + 32b
FIRST_BLOCK_END = 40
SKEWED = dict(amplitude=1600.0, noise=0.5, seed=5, offset=[8.0, -8.0] * 5,
              skew=[0.03, 0.0, -0.03, 0.0, 0.02, 0.0, 0.0, -0.02, 0.0, 0.0])


def gap_lane(invalid_lines=(), requests=(), edges=400, skew_blocks=16, switches=()):
    """Lane run with out_data lines made invalid through enable and register requests after edges.

    Returns the lane and, per edge, its outputs and a copy of its calibration state.
    """
    lane = Lane(3, 8)
    lane.write(STEP, 8)
    lane.write(SKEW_BLOCKS, skew_blocks)
    lane.write(0x03, 0x10)
    ports = ConverterPorts(Converter(**SKEWED))
    driven = [0] * 10
    trace = []
    for edge in range(edges):
        out = lane.edge(driven, enable=int(edge + 9 not in invalid_lines), switching=int(edge in switches))
        for line, address, data in requests:
            if line == edge:
                lane.request(address, data)
        ports.observe(edge, out.adc_index, out.adc_trim)
        trace.append((out, lane.cal.copy()))
        driven = ports.drive(edge)
    return lane, trace


def outcomes(lane, kinds=("drop", "commit")):
    return [(edge, kind) for edge, kind in lane.events if kind in kinds]


def test_gap_discards_partial_block_only():
    lane, _ = gap_lane(invalid_lines={FIRST_BLOCK_END + 28}, edges=200)
    assert outcomes(lane, ("block",))[:3] == [(44, "block"), (104, "block"), (136, "block")]
    assert outcomes(lane) == [(70, "commit"), (130, "commit"), (162, "commit"), (194, "commit")]


@pytest.mark.parametrize("offset, dropped", [(1, True), (24, True), (25, False)])
def test_gap_in_pass_window(offset, dropped):
    lane, _ = gap_lane(invalid_lines={FIRST_BLOCK_END + offset}, edges=120)
    assert outcomes(lane)[0] == ((44 + offset, "drop") if dropped else (70, "commit"))


@pytest.mark.parametrize("offset, dropped", [(24, True), (25, False)])
def test_cal_enable_in_pass_window(offset, dropped):
    line = FIRST_BLOCK_END + offset
    lane, _ = gap_lane(requests=[(line, CTRL, 0xE), (line + 20, CTRL, 0xF)], edges=140)
    assert outcomes(lane)[0] == ((44 + offset, "drop") if dropped else (70, "commit"))
    # the next block starts with the first word accumulated after CTRL = 0xF
    assert outcomes(lane, ("block",))[1] == (line + 20 + 31 + 4, "block")


def test_skew_sum_survives_gaps():
    # one commit, then a pass dropped by cal_enable = 0, then two more commits
    lane, trace = gap_lane(requests=[(80, CTRL, 0xE), (100, CTRL, 0xF)], edges=200, skew_blocks=3)
    assert outcomes(lane) == [(70, "commit"), (84, "drop"), (161, "commit"), (193, "commit")]
    after_first = trace[70][1]
    assert after_first.skew_blocks_seen == 1 and any(after_first.skew_sum)
    assert trace[150][1].skew_sum == after_first.skew_sum
    assert trace[161][1].skew_blocks_seen == 2
    assert trace[192][1].trim == [128] * 10
    assert trace[193][1].skew_blocks_seen == 0 and trace[193][1].trim != [128] * 10


def test_switch_drops_words_in_flight():
    _, trace = gap_lane(switches={200, 201}, edges=240)
    valid = [out.out_valid for out, _ in trace]
    assert [out.adc_index for out, _ in trace[200:202]] == [[NO_SAMPLE] * 8] * 2
    # W(197) to W(199) are in flight at edge 200, W(200) and W(201) are forced idle
    assert valid[196 + 9] == 1 and valid[202 + 9] == 1
    assert valid[197 + 9:201 + 10] == [0] * 5


def test_state_write_timing():
    requests = [(100, CTRL, 0x0), (120, TRIM_BASE + 4, 0x90)]
    base, plain = gap_lane(requests=requests, edges=140)
    lane, trace = gap_lane(requests=requests + [(110, OFFSET_BASE + 1, 0x00800000)], edges=140)
    assert base.cal.trim[4] == 0x90 and lane.cal.offset[1] == 0x00800000

    # trim: access at edge 123, on adc_trim after edge 124
    assert [out.adc_trim[4] for out, _ in trace[122:126]] == [128, 128, 0x90, 0x90]

    # offset: access at edge 113, used from W(110), which is on out_data after edge 119
    for line in range(100, 130):
        word = trace[line - 9][0].adc_index
        for y, x, j in zip(trace[line][0].out_data, plain[line][0].out_data, word):
            assert (y != x) == (line >= 119 and j == 1), line


def test_gaps_scenario_covers_window_edges():
    trace = vectors.run_scenario(vectors.SCENARIOS["gaps"])
    events = outcomes(trace.model)
    # enable gaps at t+24, t+25, t+1 and in a long disable; CTRL writes at t+24 and t+25
    for expected in [(192, "drop"), (250, "commit"), (391, "drop"), (473, "commit"), (573, "drop"),
                     (645, "drop")]:
        assert expected in events
    assert not any(234 < edge < 281 for edge, kind in trace.model.events if kind == "block")
    writes = [line for line, op, _, _ in vectors.SCENARIOS["gaps"].events if op == vectors.OP_WRITE]
    assert min(b - a for a, b in zip(writes, writes[1:])) >= 14


def test_registers():
    lane = Lane(5, 4)
    assert lane.read(INFO) == 5 | (4 << 8)
    lane.write(STEP, 3)
    assert lane.read(STEP) == 8
    lane.write(STEP, 31)
    assert lane.read(STEP) == 16
    lane.write(SKEW_BLOCKS, 0)
    assert lane.read(SKEW_BLOCKS) == 1
    lane.write(OFFSET_BASE, 0x123)
    assert lane.read(OFFSET_BASE) == 0
    lane.write(CTRL, 0)
    lane.write(GAIN_BASE + 9, 0xFF800000)
    assert lane.read(GAIN_BASE + 9) == 0xFF800000
    lane.write(GAIN_BASE + 9, 0x08000000)
    assert lane.read(GAIN_BASE + 9) == 0xF8000000
    assert lane.read(STATUS) == 0 and lane.read(0x3F) == 0


# ----------------------------------------------------------------------------
# Fast path and committed vectors
# ----------------------------------------------------------------------------

def test_fast_path_matches_exact():
    settings = dict(amplitude=1900.0, noise=0.6, seed=21,
                    offset=[9.0, -4.0, 0.0, 3.0, 0.0, 0.0, -7.0, 0.0, 1.0, 0.0],
                    gain=[0.01, 0.0, 0.0, -0.01, 0.0, 0.0, 0.0, 0.0, 0.005, 0.0],
                    skew=[0.02, 0.0, 0.0, 0.0, -0.02, 0.0, 0.0, 0.0, 0.0, 0.0])
    for observed in (8, 4):
        lane = Lane(4, observed)
        lane.write(STEP, 8)
        lane.write(SKEW_BLOCKS, 1)
        lane.write(0x03, 0x100)
        trace = run_lane(lane, ConverterPorts(Converter(**settings)), 2000)
        exact = np.array([t[0].out_data for t in trace[9:]])
        record = fast.run(Converter(**settings),
                          fast.RunSettings(lane_id=4, observed=observed, step=8, skew_blocks=1,
                                           skew_dead_band=0x100),
                          (2000 - 9) // 32, keep_words=True)
        words = len(record.out_data)
        assert np.array_equal(exact[:words], record.out_data)
        assert lane.cal.offset == list(record.offset[lane.commits - 1])
        assert lane.cal.gain == list(record.gain[lane.commits - 1])
        assert lane.cal.trim == list(record.trim[lane.commits - 1])
        assert len(set(lane.cal.trim)) > 1


def read_hex(path):
    return [int(line, 16) for line in path.read_text().splitlines() if not line.startswith("//")]


@pytest.mark.parametrize("name", sorted(vectors.SCENARIOS))
def test_committed_vectors_are_current(name):
    directory = ROOT / "tests" / "cases" / "lane" / name
    trace = vectors.run_scenario(vectors.SCENARIOS[name])
    assert read_hex(directory / "adc_data.hex") == trace.adc_data
    assert read_hex(directory / "adc_index.hex") == trace.adc_index
    assert read_hex(directory / "out_data.hex") == trace.out_data
    assert read_hex(directory / "adc_trim.hex") == trace.adc_trim
    first_line = (directory / "out_valid.hex").read_text().splitlines()[0]
    assert first_line.startswith("// generated by: python3 model vectors")
    assert trace.out_valid[:9] == [0] * 9
    assert all(trace.out_valid[9:]) == (not vectors.SCENARIOS[name].events)
    for n in (0, 100, 1000):
        word = unpack_index(trace.adc_index[n])
        ports = unpack_ports(trace.adc_data[n + 3], 10)
        assert NO_SAMPLE not in word and len(ports) == 10


# ----------------------------------------------------------------------------
# Capture
# ----------------------------------------------------------------------------

def lane_words(cycle):
    return [(cycle << 8) | lane for lane in range(8)]


def test_capture_one_shot():
    unit = capture.Capture()
    unit.write_ctrl(0x2 | (0x5 << 4) | (1 << 16))
    for cycle in range(1600):
        valid = [1] * 8 if cycle % 3 else [1, 1, 0, 1, 1, 1, 1, 1]
        unit.cycle(valid, lane_words(cycle))
    assert unit.done and not unit.running
    assert (unit.status() >> 2) & 0x7FF == 1024 and (unit.status() >> 16) & 0x3FF == 0
    first = unit.memory[0]
    assert first & ((1 << 96) - 1) == (1 << 8) | 2 and first >> 96 == (1 << 8) | 5
    unit.write_addr(5 << 10)
    value, error = unit.read_data()
    assert error == 0 and value == (first >> 160) & 0xFFFFFFFF
    assert unit.read_addr() == 1


def test_capture_continuous_trigger_and_pslverr():
    unit = capture.Capture()
    unit.write_ctrl(0x1 | (0x1 << 4) | (1 << 8) | (1 << 16))
    for cycle in range(1500):
        if cycle == 1400:
            unit.write_ctrl(0x1 | (0x1 << 4) | (1 << 8) | (1 << 17))
        assert unit.read_data()[1] == (1 if unit.running else 0)
        unit.cycle([1] * 8, lane_words(cycle))
    status = unit.status()
    assert status & 3 == 2
    assert (status >> 2) & 0x7FF == 1024
    assert (status >> 16) & 0x3FF == 1401 % 1024
    assert unit.oldest_first()[-1] & 0xFF00 == (1400 << 8) & 0xFF00
    unit.write_ctrl(1 << 17)
    unit.cycle([1] * 8, lane_words(0))
    assert unit.status() & 3 == 2
