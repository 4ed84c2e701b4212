# ----------------------------------------------------------------------------
# selector.py  Idle-channel selector of one lane
# ----------------------------------------------------------------------------

from . import lfsr

SLOTS     = 8
SUBADCS   = 10
NO_SAMPLE = 15
ALL_IDLE  = [NO_SAMPLE] * SLOTS


class Selector:
    def __init__(self, lane_id):
        self.lane_id = lane_id
        self.state = lfsr.seed(lane_id)
        self.start()

    def start(self):
        self.carry = 9
        self.previous = [k + 1 for k in range(SLOTS)]
        self.previous_slot7 = 0

    def next_word(self):
        bits, self.state = lfsr.word_bits(self.state)
        return self.choose(bits)

    def choose(self, bits):
        word = []
        carry = self.carry
        for slot in range(SLOTS):
            released = self.previous_slot7 if slot == 0 else self.previous[slot - 1]
            if bits[slot]:
                word.append(carry)
                carry = released
            else:
                word.append(released)
        self.carry = carry
        self.previous_slot7 = self.previous[SLOTS - 1]
        self.previous = word
        return word


def pack_index(word):
    value = 0
    for slot, index in enumerate(word):
        value |= (index & 0xF) << (4 * slot)
    return value


def unpack_index(value):
    return [(value >> (4 * slot)) & 0xF for slot in range(SLOTS)]
