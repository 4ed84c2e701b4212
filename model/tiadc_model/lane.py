# ----------------------------------------------------------------------------
# lane.py  Cycle-exact port model of one lane
# ----------------------------------------------------------------------------

from collections import deque
from dataclasses import dataclass

from . import engine
from .engine import SUBADCS, SLOTS, BLOCK_WORDS, D_COMMIT, Accumulators, CalState
from .selector import Selector, NO_SAMPLE, ALL_IDLE

# register word addresses
CTRL        = 0x00
STEP        = 0x01
SKEW_BLOCKS = 0x02
SKEW_DB     = 0x03
STATUS      = 0x04
INFO        = 0x05
OFFSET_BASE = 0x10
GAIN_BASE   = 0x20
TRIM_BASE   = 0x30

CTRL_RESET  = 0x0000000F
STEP_RESET  = 16
BLOCKS_RESET = 16
DB_RESET    = 0x1000

# pipeline: stage 0 input register at edge n+4 ... stage 5 out_data at edge n+9
INPUT_DELAY = 4
OUT_DELAY   = 9

# a word on out_data after edge t is accumulated at edge t+4
ESTIMATE_DELAY = 4

# engine, in edges after the accumulation edge A of a block's last word
PASS_WINDOW    = 24
COMMIT_DELAY   = D_COMMIT - ESTIMATE_DELAY

# register request raised after edge k: synchroniser, access at edge k+3
REQUEST_DELAY  = 3

# the model's states trail the lane's registers: offset and gain by 2 edges, trims by 1
STATE_LAG      = 2
TRIM_LAG       = 1


@dataclass
class LaneOutputs:
    adc_index: list
    adc_trim: list
    out_data: list
    out_valid: int


def to_signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value >> 31 else value


def from_state_word(value, bits=28):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Lane:
    """Lane model stepped one rising edge of the lane clock at a time.

    edge() takes the adc_data value present before the edge and returns the
    outputs present after it. Edge numbers start at 0 after reset.
    """

    def __init__(self, lane_id=0, observed=8, rate_lo=0):
        assert observed in (4, 8)
        self.lane_id = lane_id
        self.observed = observed
        self.rate_lo = rate_lo
        self.reset()

    # ------------------------------------------------------------------------
    # Reset and registers
    # ------------------------------------------------------------------------

    def reset(self):
        self.selector = Selector(self.lane_id)
        self.ctrl = CTRL_RESET
        self.step_shift = STEP_RESET
        self.skew_blocks = BLOCKS_RESET
        self.skew_dead_band = DB_RESET
        self.cal = CalState()
        self.commits = 0
        self.enabled = 0
        self.edge_count = 0

        self.index = list(ALL_IDLE)
        self.index_history = deque([(list(ALL_IDLE), 0)] * (INPUT_DELAY + 1), maxlen=INPUT_DELAY + 1)
        self.stage = [None] * 6
        self.out_data = [0] * SLOTS
        self.out_valid = 0
        self.out_index = list(ALL_IDLE)

        self.acc = Accumulators()
        self.previous_word = None
        self.estimate_line = deque([(0, None, None, None)] * (ESTIMATE_DELAY - 1),
                                   maxlen=ESTIMATE_DELAY)
        self.running = None
        self.pending = None
        self.events = []
        self.requests = []
        self.state_writes = []

    @property
    def cal_enable(self):
        return self.ctrl & 1

    def request(self, address, data):
        """Register write whose request rises after the last edge run."""
        self.requests.append((self.edge_count - 1 + REQUEST_DELAY, address, data & 0xFFFFFFFF))

    def write(self, address, data):
        """Register write between edges, taking effect at once."""
        data &= 0xFFFFFFFF
        if address == CTRL:
            self.ctrl = data & 0xF
        elif address == STEP:
            self.step_shift = min(max(data & 0x1F, engine.STEP_MIN), engine.STEP_MAX)
        elif address == SKEW_BLOCKS:
            self.skew_blocks = max(data & 0xFF, 1)
        elif address == SKEW_DB:
            self.skew_dead_band = data & 0xFFFFFF
        elif not self.cal_enable:
            self.set_state(address, data)

    def set_state(self, address, data):
        if OFFSET_BASE <= address < OFFSET_BASE + SUBADCS:
            self.cal.offset[address - OFFSET_BASE] = from_state_word(data)
        elif GAIN_BASE <= address < GAIN_BASE + SUBADCS:
            self.cal.gain[address - GAIN_BASE] = from_state_word(data)
        elif TRIM_BASE <= address < TRIM_BASE + SUBADCS:
            self.cal.trim[address - TRIM_BASE] = data & 0xFF

    def read(self, address):
        if address == CTRL:
            return self.ctrl
        if address == STEP:
            return self.step_shift
        if address == SKEW_BLOCKS:
            return self.skew_blocks
        if address == SKEW_DB:
            return self.skew_dead_band
        if address == STATUS:
            return (self.enabled | (self.rate_lo << 1) | (self.out_valid << 2)
                    | ((self.commits & 0xFF) << 8))
        if address == INFO:
            return (self.lane_id & 7) | (self.observed << 8)
        if OFFSET_BASE <= address < OFFSET_BASE + SUBADCS:
            return self.cal.offset[address - OFFSET_BASE] & 0xFFFFFFFF
        if GAIN_BASE <= address < GAIN_BASE + SUBADCS:
            return self.cal.gain[address - GAIN_BASE] & 0xFFFFFFFF
        if TRIM_BASE <= address < TRIM_BASE + SUBADCS:
            return self.cal.trim[address - TRIM_BASE]
        return 0

    # ------------------------------------------------------------------------
    # One rising edge
    # ------------------------------------------------------------------------

    def edge(self, adc_data, enable=1, switching=0):
        """adc_data: ten signed port values sampled at this edge.

        enable and switching are the lane's synchronised versions as seen at this edge.
        """
        forced = (not enable) or switching
        edge = self.edge_count
        offsets = [engine.applied_offset(o) for o in self.cal.offset]
        gains = [engine.applied_gain(g) for g in self.cal.gain]

        # datapath registers, each from the previous stage's old value
        stage = self.stage
        new_stage = [None] * 6
        word, valid = self.index_history[-INPUT_DELAY]
        new_stage[0] = (word, valid, list(adc_data))
        if stage[0] is not None:
            word, valid, ports = stage[0]
            new_stage[1] = (word, valid, [ports[j] if j != NO_SAMPLE else 0 for j in word])
        if stage[1] is not None:
            word, valid, samples = stage[1]
            difference = [x - (offsets[j] if j != NO_SAMPLE else 0) for x, j in zip(samples, word)]
            trims = [gains[j] if j != NO_SAMPLE else 0 for j in word]
            new_stage[2] = (word, valid, difference, trims)
        if stage[2] is not None:
            word, valid, difference, trims = stage[2]
            new_stage[3] = (word, valid, difference, [d * t for d, t in zip(difference, trims)])
        if stage[3] is not None:
            word, valid, difference, products = stage[3]
            new_stage[4] = (word, valid, [d + ((p + 512) >> 10) for d, p in zip(difference, products)])
        if stage[4] is not None:
            word, valid, values = stage[4]
            new_stage[5] = (word, valid, [engine.saturate(v, 12) for v in values])

        # a switch drops the words whose results would arrive on the new clock
        if switching:
            for age in range(1, INPUT_DELAY):
                self.index_history[-age] = (self.index_history[-age][0], 0)

        self.estimate(edge)

        # commit
        if self.pending is not None and self.pending[0] == edge:
            self.cal = self.pending[1]
            self.pending = None
            self.commits += 1
            self.events.append((edge, "commit"))

        # register requests and delayed state writes
        for request in [r for r in self.requests if r[0] == edge]:
            self.requests.remove(request)
            self.access(edge, request[1], request[2])
        for write in [w for w in self.state_writes if w[0] == edge]:
            self.state_writes.remove(write)
            self.set_state(write[1], write[2])

        # selector
        if forced:
            self.selector.start()
            self.index = list(ALL_IDLE)
        else:
            self.index = self.selector.next_word()
        self.index_history.append((self.index, int(not forced)))
        self.enabled = int(bool(enable))

        # output register
        self.stage = new_stage
        if new_stage[5] is not None:
            word, valid, values = new_stage[5]
            self.out_data = values
            self.out_index = word
            self.out_valid = valid
        self.edge_count += 1
        return self.outputs()

    def outputs(self):
        return LaneOutputs(list(self.index), list(self.cal.trim), list(self.out_data), self.out_valid)

    # ------------------------------------------------------------------------
    # Estimator and engine control
    # ------------------------------------------------------------------------

    def estimate(self, edge):
        """Accumulate the word that was on out_data after edge - 4."""
        previous = self.previous_word
        self.previous_word = (self.out_data[7], self.out_index[7]) if self.out_valid else None
        self.estimate_line.append((self.out_valid, list(self.out_data), list(self.out_index), previous))
        valid, samples, indices, previous = self.estimate_line[0]

        # an invalid word or cal_enable = 0 discards the partial block and the pass in flight
        gap = not (valid and self.cal_enable)
        if self.running is not None:
            start, new_cal = self.running
            if gap:
                self.running = None
                self.events.append((edge, "drop"))
            elif edge == start + PASS_WINDOW:
                self.running = None
                self.pending = (start + COMMIT_DELAY, new_cal)
        if gap:
            self.acc = Accumulators()
            return

        engine.accumulate(self.acc, samples, indices, self.observed, previous)
        if self.acc.words == BLOCK_WORDS:
            new_cal = engine.engine_pass(
                self.cal, self.acc, self.step_shift, self.observed,
                offset_on=bool(self.ctrl & 2), gain_on=bool(self.ctrl & 4),
                skew_on=bool(self.ctrl & 8), skew_blocks=self.skew_blocks,
                skew_dead_band=self.skew_dead_band)
            self.running = (edge, new_cal)
            self.acc = Accumulators()
            self.events.append((edge, "block"))

    def access(self, edge, address, data):
        """Register access at this edge; state writes reach the model's states later."""
        if address < OFFSET_BASE:
            self.write(address, data)
        elif not self.cal_enable:
            lag = TRIM_LAG if address >= TRIM_BASE else STATE_LAG
            self.state_writes.append((edge + lag, address, data))
