# ----------------------------------------------------------------------------
# lfsr.py  Selector LFSR, x^31 + x^28 + 1
# ----------------------------------------------------------------------------

MASK     = (1 << 31) - 1
SEED_LOW = 0xACE15EE
STEPS    = 8


def seed(lane_id):
    return ((lane_id & 0x7) << 28) | SEED_LOW


def step(state):
    feedback = ((state >> 30) ^ (state >> 27)) & 1
    return ((state << 1) & MASK) | feedback, feedback


def word_bits(state):
    """Return the eight slot bits of one word and the state after the word."""
    bits = []
    for _ in range(STEPS):
        state, feedback = step(state)
        bits.append(feedback)
    return bits, state
