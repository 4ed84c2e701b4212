# ----------------------------------------------------------------------------
# test_capture.py  Unit tests of the capture's post-trigger count
# ----------------------------------------------------------------------------

import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from tiadc_model import capture          # noqa: E402

ARM        = 1 << 16
TRIGGER    = 1 << 17
CONTINUOUS = 1 << 8
LANES      = 0x3 | (0x6 << 4)


def post(words):
    return words << 20


def lane_words(cycle):
    return [(cycle << 8) | lane for lane in range(8)]


def cycle_of(word):
    """Bus cycle of a captured word, from its lane A part."""
    return (word & ((1 << 96) - 1)) >> 8


def status_fields(unit):
    status = unit.status()
    return status & 1, (status >> 1) & 1, (status >> 2) & 0x7FF, (status >> 16) & 0x3FF


class Stream:
    """Drives a capture with a bus of numbered words and a validity pattern."""

    def __init__(self, unit, valid=lambda cycle: True):
        self.unit = unit
        self.valid = valid
        self.cycle = 0
        self.taken = []

    def step(self, count=1):
        for _ in range(count):
            ok = self.valid(self.cycle)
            valid = [1] * 8 if ok else [1, 1, 1, 0, 1, 1, 1, 1]
            if ok and self.unit.running:
                self.taken.append(self.cycle)
            self.unit.cycle(valid, lane_words(self.cycle))
            self.cycle += 1

    def run_until_stop(self, limit=5000):
        for _ in range(limit):
            if not self.unit.running:
                return
            self.step()
        raise AssertionError("capture still running")


# ----------------------------------------------------------------------------
# Post-trigger count
# ----------------------------------------------------------------------------

def trigger_word(taken, trigger_cycle):
    """Bus cycle of the trigger word: the first take from the trigger's cycle on."""
    return min(c for c in taken if c >= trigger_cycle)


def expected_last(taken, trigger_cycle, words):
    """Bus cycle of the last word: the trigger's own for N = 0, else N takes after the trigger word."""
    if words == 0:
        return max(c for c in taken if c <= trigger_cycle)
    return [c for c in taken if c > trigger_word(taken, trigger_cycle)][words - 1]


@pytest.mark.parametrize("words", [0, 1, 300, 1023])
def test_post_trigger_wrapped(words):
    unit = capture.Capture()
    stream = Stream(unit)
    unit.write_ctrl(ARM | CONTINUOUS | LANES | post(words))
    stream.step(1500)
    unit.write_ctrl(TRIGGER | CONTINUOUS | LANES)
    trigger_cycle = stream.cycle
    assert unit.read_ctrl() >> 20 == words
    stream.run_until_stop()

    running, done, count, next_address = status_fields(unit)
    assert (running, done, count) == (0, 1, 1024)
    assert next_address == (1500 + 1 + words) % 1024
    kept = [cycle_of(w) for w in unit.oldest_first()]
    assert kept[-1] == trigger_cycle + words
    assert kept == list(range(kept[-1] - 1023, kept[-1] + 1))
    trigger_address = (next_address - 1 - words) % 1024
    assert cycle_of(unit.memory[trigger_address]) == trigger_cycle
    if words == capture.POST_MAX:
        assert trigger_address == next_address


def test_post_zero_stops_with_the_trigger_word():
    unit = capture.Capture()
    stream = Stream(unit)
    unit.write_ctrl(ARM | CONTINUOUS | LANES)
    stream.step(700)
    unit.write_ctrl(TRIGGER | CONTINUOUS | LANES)
    stream.step()
    assert status_fields(unit) == (0, 1, 701, 701)
    assert cycle_of(unit.oldest_first()[-1]) == 700


def test_post_trigger_before_wrap():
    unit = capture.Capture()
    stream = Stream(unit)
    unit.write_ctrl(ARM | CONTINUOUS | LANES | post(100))
    stream.step(200)
    unit.write_ctrl(TRIGGER | CONTINUOUS | LANES)
    stream.run_until_stop()
    running, done, count, next_address = status_fields(unit)
    assert (running, done, count, next_address) == (0, 1, 301, 301)
    kept = [cycle_of(w) for w in unit.oldest_first()]
    assert kept == list(range(0, 301))


def test_invalid_cycles_do_not_count():
    unit = capture.Capture()
    stream = Stream(unit, valid=lambda cycle: not (1210 <= cycle < 1240 or cycle % 7 == 3))
    unit.write_ctrl(ARM | CONTINUOUS | LANES | post(200))
    stream.step(1200)
    unit.write_ctrl(TRIGGER | CONTINUOUS | LANES)
    trigger_cycle = stream.cycle
    stream.step(20)
    frozen = status_fields(unit)
    stream.step(5)
    assert status_fields(unit) == frozen and unit.running
    stream.run_until_stop()
    kept = [cycle_of(w) for w in unit.oldest_first()]
    assert kept[-1] == expected_last(stream.taken, trigger_cycle, 200)
    assert kept == stream.taken[-1024:]


def test_random_patterns_against_the_rule():
    generator = random.Random(5)
    for _ in range(40):
        words = generator.choice([0, 1, 2, generator.randrange(3, 1023), 1023])
        hole = generator.random() * 0.5
        pattern = [generator.random() >= hole for _ in range(6000)]
        unit = capture.Capture()
        stream = Stream(unit, valid=lambda cycle: pattern[cycle])
        unit.write_ctrl(ARM | CONTINUOUS | LANES | post(words))
        stream.step(generator.randrange(1, 2500))
        unit.write_ctrl(TRIGGER | CONTINUOUS | LANES)
        trigger_cycle = stream.cycle
        stream.run_until_stop()
        kept = [cycle_of(w) for w in unit.oldest_first()]
        assert kept[-1] == expected_last(stream.taken, trigger_cycle, words)
        assert kept == stream.taken[-1024:]
        running, done, count, next_address = status_fields(unit)
        assert (running, done) == (0, 1)
        assert count == min(len(stream.taken), 1024)
        assert next_address == len(stream.taken) % 1024
        if words:
            trigger_address = (next_address - 1 - words) % 1024
            assert cycle_of(unit.memory[trigger_address]) == trigger_word(stream.taken, trigger_cycle)


def test_trigger_in_an_invalid_cycle():
    for words in (1, 50, 1023):
        unit = capture.Capture()
        stream = Stream(unit, valid=lambda cycle: not 1200 <= cycle < 1230)
        unit.write_ctrl(ARM | CONTINUOUS | LANES | post(words))
        stream.step(1205)
        unit.write_ctrl(TRIGGER | CONTINUOUS | LANES)
        stream.step(10)
        assert status_fields(unit)[0] == 1 and unit.status() >> 13 & 1
        stream.run_until_stop()
        running, done, count, next_address = status_fields(unit)
        assert (running, done, count) == (0, 1, 1024)
        assert cycle_of(unit.memory[(next_address - 1 - words) % 1024]) == 1230
        assert cycle_of(unit.oldest_first()[-1]) == 1230 + words


def test_arm_and_trigger_before_any_word():
    unit = capture.Capture()
    stream = Stream(unit, valid=lambda cycle: cycle >= 40)
    stream.step(10)
    unit.write_ctrl(ARM | CONTINUOUS | LANES | post(5))
    stream.step(3)
    unit.write_ctrl(TRIGGER | CONTINUOUS | LANES)
    stream.step(3)
    assert unit.status() == 0x2001
    stream.run_until_stop()
    assert status_fields(unit) == (0, 1, 6, 6)
    assert [cycle_of(w) for w in unit.oldest_first()] == list(range(40, 46))


# ----------------------------------------------------------------------------
# Requests that meet
# ----------------------------------------------------------------------------

def test_second_trigger_stops_the_count():
    for gap in (0, 1, 50, 498):
        unit = capture.Capture()
        stream = Stream(unit)
        unit.write_ctrl(ARM | CONTINUOUS | LANES | post(500))
        stream.step(1100)
        unit.write_ctrl(TRIGGER | CONTINUOUS | LANES)
        trigger_cycle = stream.cycle
        stream.step(1 + gap)
        unit.write_ctrl(TRIGGER | CONTINUOUS | LANES | post(7))
        stop_cycle = stream.cycle
        stream.step()
        running, done, count, next_address = status_fields(unit)
        assert (running, done, count) == (0, 1, 1024) and not unit.status() >> 13 & 1
        assert cycle_of(unit.oldest_first()[-1]) == stop_cycle
        after = stop_cycle - trigger_cycle
        assert cycle_of(unit.memory[(next_address - 1 - after) % 1024]) == trigger_cycle
        assert unit.read_ctrl() >> 20 == 500


def test_second_trigger_ends_a_count_without_words():
    unit = capture.Capture()
    stream = Stream(unit, valid=lambda cycle: cycle < 1300)
    unit.write_ctrl(ARM | CONTINUOUS | LANES | post(500))
    stream.step(1100)
    unit.write_ctrl(TRIGGER | CONTINUOUS | LANES)
    stream.step(400)
    stuck = unit.status()
    assert stuck & 0x2003 == 0x2001
    assert unit.read_data() == (0, 1)
    unit.write_ctrl(TRIGGER | CONTINUOUS | LANES)
    stream.step()
    assert unit.status() == (stuck & ~0x2003) | 0x2
    assert cycle_of(unit.oldest_first()[-1]) == 1299
    assert cycle_of(unit.memory[(unit.next_address - 1 - 199) % 1024]) == 1100
    assert unit.read_data()[1] == 0


@pytest.mark.parametrize("words", [0, 40])
def test_count_flag_in_status(words):
    unit = capture.Capture()
    stream = Stream(unit)
    unit.write_ctrl(ARM | CONTINUOUS | LANES | post(words))
    flags = []
    for _ in range(1200):
        if stream.cycle == 1100:
            unit.write_ctrl(TRIGGER | CONTINUOUS | LANES)
        stream.step()
        flags.append(unit.status() >> 13 & 1)
    assert not unit.running
    assert flags == [0] * 1100 + [1] * words + [0] * (100 - words)


def test_arm_during_the_count_restarts():
    unit = capture.Capture()
    stream = Stream(unit)
    unit.write_ctrl(ARM | CONTINUOUS | LANES | post(800))
    stream.step(1100)
    unit.write_ctrl(TRIGGER | CONTINUOUS | LANES)
    stream.step(300)
    unit.write_ctrl(ARM | CONTINUOUS | 0x5 | (0x1 << 4) | post(40))
    assert unit.running and not unit.done and status_fields(unit)[2:] == (0, 0)
    assert unit.read_ctrl() == ARM | CONTINUOUS | 0x5 | (0x1 << 4) | post(40)
    restart = stream.cycle
    stream.step(900)
    assert unit.running
    unit.write_ctrl(TRIGGER | CONTINUOUS | LANES)
    trigger_cycle = stream.cycle
    stream.run_until_stop()
    kept = [cycle_of(w) for w in unit.oldest_first()]
    assert kept[-1] == trigger_cycle + 40
    assert kept[0] == restart and len(kept) == 941
    assert (unit.oldest_first()[-1] >> 96) & 0xFF == 1


def test_arm_and_trigger_in_one_write():
    unit = capture.Capture()
    stream = Stream(unit)
    unit.write_ctrl(ARM | CONTINUOUS | LANES | post(3))
    stream.step(100)
    unit.write_ctrl(ARM | TRIGGER | CONTINUOUS | LANES | post(3))
    stream.step(1000)
    assert unit.running and status_fields(unit)[2] == 1000


def test_post_write_while_running_is_ignored():
    unit = capture.Capture()
    stream = Stream(unit)
    unit.write_ctrl(ARM | CONTINUOUS | LANES | post(50))
    stream.step(1100)
    unit.write_ctrl(CONTINUOUS | 0x7 | post(9))
    assert unit.read_ctrl() == ARM | CONTINUOUS | LANES | post(50)
    unit.write_ctrl(TRIGGER | CONTINUOUS | LANES)
    trigger_cycle = stream.cycle
    stream.step(10)
    unit.write_ctrl(CONTINUOUS | LANES | post(2))
    stream.run_until_stop()
    assert cycle_of(unit.oldest_first()[-1]) == trigger_cycle + 50


def test_arm_at_the_end_of_the_count():
    """The count of 20 ends in the 21st call from the trigger's on; arms one call either side and in it."""
    for offset in (-1, 0, 1):
        unit = capture.Capture()
        stream = Stream(unit)
        unit.write_ctrl(ARM | CONTINUOUS | LANES | post(20))
        stream.step(1100)
        unit.write_ctrl(TRIGGER | CONTINUOUS | LANES)
        stream.step(20 + offset)
        unit.write_ctrl(ARM | CONTINUOUS | LANES | post(9))
        restart = stream.cycle
        stream.step()
        assert status_fields(unit) == (1, 0, 1, 1), offset
        assert not unit.status() >> 13 & 1
        assert cycle_of(unit.memory[0]) == restart
        stream.step(300)
        assert unit.running and not unit.done


def test_arm_takes_its_own_post():
    unit = capture.Capture()
    stream = Stream(unit)
    unit.write_ctrl(CONTINUOUS | LANES | post(200))
    assert unit.read_ctrl() >> 20 == 200
    unit.write_ctrl(ARM | CONTINUOUS | LANES)
    assert unit.read_ctrl() >> 20 == 0
    stream.step(1100)
    unit.write_ctrl(TRIGGER | CONTINUOUS | LANES)
    trigger_cycle = stream.cycle
    stream.step()
    assert not unit.running and cycle_of(unit.oldest_first()[-1]) == trigger_cycle


def test_late_trigger_keeps_post():
    unit = capture.Capture()
    stream = Stream(unit)
    unit.write_ctrl(ARM | CONTINUOUS | LANES | post(200))
    stream.step(1100)
    unit.write_ctrl(TRIGGER | CONTINUOUS | LANES)
    trigger_cycle = stream.cycle
    stream.run_until_stop()
    stopped = unit.status()
    unit.write_ctrl(TRIGGER | 0x25 | post(9))
    stream.step(5)
    assert unit.read_ctrl() == 0x25 | post(200)
    assert unit.status() == stopped
    words = unit.read_ctrl() >> 20
    assert cycle_of(unit.memory[(unit.next_address - 1 - words) % 1024]) == trigger_cycle


def test_post_write_while_stopped_is_taken():
    unit = capture.Capture()
    stream = Stream(unit)
    unit.write_ctrl(CONTINUOUS | LANES | post(17))
    assert unit.read_ctrl() == CONTINUOUS | LANES | post(17)
    unit.write_ctrl(ARM | CONTINUOUS | LANES | post(17))
    stream.step(1100)
    unit.write_ctrl(TRIGGER | CONTINUOUS | LANES)
    trigger_cycle = stream.cycle
    stream.run_until_stop()
    assert cycle_of(unit.oldest_first()[-1]) == trigger_cycle + 17
    assert unit.read_ctrl() == CONTINUOUS | LANES | post(17)


def test_data_read_during_the_count():
    unit = capture.Capture()
    stream = Stream(unit)
    unit.write_ctrl(ARM | CONTINUOUS | LANES | post(30))
    stream.step(1100)
    unit.write_addr(0x123 | (2 << 10))
    unit.write_ctrl(TRIGGER | CONTINUOUS | LANES)
    trigger_cycle = stream.cycle
    stream.step(5)
    assert unit.read_data() == (0, 1)
    assert unit.read_addr() == 0x123 | (2 << 10)
    stream.run_until_stop()
    assert cycle_of(unit.oldest_first()[-1]) == trigger_cycle + 30
    assert unit.read_data()[1] == 0 and unit.read_addr() == 0x123 | (3 << 10)


def test_done_clear_in_the_ending_cycle():
    for offset, done in ((-1, 1), (0, 1), (1, 0)):
        unit = capture.Capture()
        stream = Stream(unit)
        unit.write_ctrl(ARM | CONTINUOUS | LANES | post(20))
        stream.step(1100)
        unit.write_ctrl(TRIGGER | CONTINUOUS | LANES)
        stream.step(20 + offset)
        unit.write_status(0x2)
        stream.step(3)
        assert not unit.running and unit.done == done, offset


def test_one_shot_holds_post_unused():
    unit = capture.Capture()
    stream = Stream(unit)
    unit.write_ctrl(ARM | LANES | post(5))
    stream.step(1000)
    unit.write_ctrl(TRIGGER | LANES)
    stream.run_until_stop()
    assert status_fields(unit) == (0, 1, 1024, 0)
    assert unit.read_ctrl() == LANES | post(5)


def test_dsp_reset_during_the_count():
    unit = capture.Capture()
    stream = Stream(unit)
    unit.write_ctrl(ARM | CONTINUOUS | LANES | post(600))
    stream.step(1100)
    unit.write_ctrl(TRIGGER | CONTINUOUS | LANES)
    stream.step(100)
    kept = list(unit.memory)
    unit.write_addr(0x40)
    unit.reset_dsp()
    assert unit.status() == 0 and unit.read_ctrl() == 0
    assert unit.memory == kept and unit.read_addr() == 0x40
    stream.step(800)
    assert unit.status() == 0 and unit.memory == kept


def test_apb_reset_during_the_count():
    unit = capture.Capture()
    stream = Stream(unit)
    unit.write_ctrl(ARM | CONTINUOUS | LANES | post(600))
    stream.step(1100)
    unit.write_addr(0x40)
    unit.write_ctrl(TRIGGER | CONTINUOUS | LANES)
    trigger_cycle = stream.cycle
    stream.step(100)
    unit.reset_apb()
    assert unit.read_addr() == 0 and unit.running
    stream.run_until_stop()
    assert cycle_of(unit.oldest_first()[-1]) == trigger_cycle + 600
    assert unit.done
