# ----------------------------------------------------------------------------
# capture.py  Capture buffer behaviour seen at the DSP side and APB
# ----------------------------------------------------------------------------

WORDS       = 1024
POST_MAX    = 1023
LANE_BITS   = 96
PARTS       = 6
SRAM_WORDS  = 256
SRAM_BITS   = 64


class Capture:
    """Capture control stepped once per DSP cycle."""

    def __init__(self):
        self.memory = [0] * WORDS
        self.lane_a = 0
        self.lane_b = 0
        self.continuous = 0
        self.post_words = 0
        self.running = 0
        self.done = 0
        self.count = 0
        self.next_address = 0
        self.trigger_seen = 0
        self.post_active = 0
        self.post_wait = 0
        self.post_remaining = 0
        self.done_clear = 0
        self.read_address = 0
        self.read_part = 0

    def reset_dsp(self):
        """dsp_rst_n: every DSP register returns to 0, the SRAM contents stay."""
        memory = self.memory
        read_address, read_part = self.read_address, self.read_part
        self.__init__()
        self.memory = memory
        self.read_address, self.read_part = read_address, read_part

    def reset_apb(self):
        """presetn: CAP_ADDR returns to 0, the capture runs on."""
        self.read_address = 0
        self.read_part = 0

    # ------------------------------------------------------------------------
    # Registers
    # ------------------------------------------------------------------------

    def write_ctrl(self, data):
        arm = (data >> 16) & 1
        trigger = (data >> 17) & 1
        if arm or not self.running:
            self.lane_a = data & 0x7
            self.lane_b = (data >> 4) & 0x7
            self.continuous = (data >> 8) & 1
        # A trigger never takes N, also one after the capture has stopped,
        # so N read back still places the trigger word.
        if arm or (not self.running and not trigger):
            self.post_words = (data >> 20) & POST_MAX
        if arm:
            self.running = 1
            self.done = 0
            self.count = 0
            self.next_address = 0
            self.trigger_seen = 0
            self.post_active = 0
            self.post_wait = 0
            self.post_remaining = 0
        elif trigger and self.running and self.continuous:
            self.trigger_seen = 1

    def read_ctrl(self):
        return (self.lane_a | (self.lane_b << 4) | (self.continuous << 8) | (self.running << 16)
                | (self.post_words << 20))

    def status(self):
        return (self.running | (self.done << 1) | (self.count << 2) | (self.post_active << 13)
                | (self.next_address << 16))

    def write_status(self, data):
        """CAP_STATUS write: a 1 in bit 1 clears done in the next cycle, unless that cycle stops."""
        self.done_clear = (data >> 1) & 1

    def write_addr(self, data):
        self.read_address = data & 0x3FF
        self.read_part = (data >> 10) & 0x7

    def read_addr(self):
        return self.read_address | (self.read_part << 10)

    def read_data(self):
        """CAP_DATA read: (data, pslverr)."""
        if self.running:
            return 0, 1
        part = self.read_part if self.read_part < PARTS else 0
        data = (self.memory[self.read_address] >> (32 * part)) & 0xFFFFFFFF
        if part == PARTS - 1:
            self.read_part = 0
            self.read_address = (self.read_address + 1) % WORDS
        else:
            self.read_part = part + 1
        return data, 0

    # ------------------------------------------------------------------------
    # One DSP cycle
    # ------------------------------------------------------------------------

    def cycle(self, dsp_valid, dsp_data):
        """dsp_valid: 8 bits, dsp_data: 8 lane words of 96 bits, as registered at the outputs.

        A trigger written before this call makes the first word written from
        this call on the trigger word, which is not counted, and then
        N = post_words more words. A trigger during the count stops the capture
        in this call, as a trigger with N = 0 does.
        """
        clear = self.done_clear
        self.done_clear = 0
        if not self.running:
            self.trigger_seen = 0
            if clear:
                self.done = 0
            return

        triggered = self.trigger_seen
        self.trigger_seen = 0
        take = dsp_valid[self.lane_a] and dsp_valid[self.lane_b]
        stop = 0

        if take:
            self.memory[self.next_address] = word(dsp_data[self.lane_a], dsp_data[self.lane_b])
            self.next_address = (self.next_address + 1) % WORDS
            self.count = min(self.count + 1, WORDS)
            if not self.continuous and self.next_address == 0:
                stop = 1

        # post-trigger count
        if triggered and (self.post_active or self.post_words == 0):
            stop = 1
        elif triggered:
            self.post_active = 1
            self.post_wait = 0 if take else 1
            self.post_remaining = self.post_words
        elif self.post_active and take:
            if self.post_wait:
                self.post_wait = 0
            else:
                self.post_remaining -= 1
                if self.post_remaining == 0:
                    stop = 1

        if stop:
            self.running = 0
            self.done = 1
            self.post_active = 0
            self.post_wait = 0
            self.post_remaining = 0
        elif clear:
            self.done = 0

    def oldest_first(self):
        """Captured words in time order."""
        if self.count < WORDS:
            return self.memory[:self.count]
        return self.memory[self.next_address:] + self.memory[:self.next_address]


def word(lane_a_data, lane_b_data):
    return (lane_a_data & ((1 << LANE_BITS) - 1)) | ((lane_b_data & ((1 << LANE_BITS) - 1)) << LANE_BITS)


def sram_location(address):
    """(bank, SRAM address) of a capture word; columns hold bits 64c..64c+63."""
    return address >> 8, address & 0xFF


def sram_slice(value, column):
    return (value >> (SRAM_BITS * column)) & ((1 << SRAM_BITS) - 1)
