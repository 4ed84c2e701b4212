# ----------------------------------------------------------------------------
# fifo.py  Alignment FIFO pointers and lane stream scoreboard
# ----------------------------------------------------------------------------

from collections import deque

ENTRIES    = 16
SYNC_FLOPS = 2


def gray(value):
    return value ^ (value >> 1)


def binary(code):
    value = 0
    while code:
        value ^= code
        code >>= 1
    return value


class AlignFifo:
    """Event-level FIFO between a lane clock and the DSP clock, both frequency-locked.

    write_edge() and read_edge() are called in time order. The read side sees
    the write pointer through SYNC_FLOPS flops plus one register, as the
    specification states for the fill check.
    """

    def __init__(self, read_start, entries=ENTRIES):
        self.entries = entries
        self.read_start = read_start
        self.memory = [None] * entries
        self.write_pointer = 0
        self.read_pointer = 0
        self.start = 0
        self.start_sync = [0] * SYNC_FLOPS
        self.pointer_sync = [0] * (SYNC_FLOPS + 1)
        self.cycles_since_start = 0
        self.reading = 0

    def write_edge(self, entry):
        started = self.start_sync[-1]
        self.start_sync = [self.start] + self.start_sync[:-1]
        if not started:
            self.write_pointer = 0
            return
        self.memory[self.write_pointer % self.entries] = entry
        self.write_pointer = (self.write_pointer + 1) % (2 * self.entries)

    def read_edge(self):
        """One DSP edge: returns (entry or None, fill seen by the DSP side)."""
        self.pointer_sync = [gray(self.write_pointer)] + self.pointer_sync[:-1]
        seen = binary(self.pointer_sync[-1])
        fill = (seen - self.read_pointer) % (2 * self.entries)
        if not self.start:
            return None, fill
        self.cycles_since_start += 1
        if self.cycles_since_start > self.read_start:
            entry = self.memory[self.read_pointer % self.entries]
            self.read_pointer = (self.read_pointer + 1) % (2 * self.entries)
            return entry, fill
        return None, fill

    def realign(self):
        self.start = 0
        self.read_pointer = 0
        self.cycles_since_start = 0

    def raise_start(self):
        self.start = 1


class StreamScoreboard:
    """Checks that the DSP side of one lane delivers the lane's words in order without gaps."""

    def __init__(self):
        self.expected = deque()
        self.locked = False
        self.errors = []

    def lane_word(self, valid, data):
        self.expected.append((valid, data))

    def dsp_word(self, valid, data, cycle=None):
        if not valid and not self.locked:
            return
        if not self.locked:
            while self.expected and self.expected[0] != (valid, data):
                self.expected.popleft()
            if not self.expected:
                self.errors.append((cycle, "first DSP word never produced by the lane"))
                return
            self.locked = True
        if not self.expected:
            self.errors.append((cycle, "DSP word ahead of the lane"))
            return
        if self.expected.popleft() != (valid, data):
            self.errors.append((cycle, "DSP word out of order or lost"))

    def unlock(self):
        self.locked = False
