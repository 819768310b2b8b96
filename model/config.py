# Configuration registers and packet decoder.

ID = 0x00
CTRL = 0x01
WIDTH = 0x02
LANE_MAP_LO = 0x03
LANE_MAP_HI = 0x04
STATUS = 0x08
JOINED = 0x09
FRAMES = 0x0A
LOST = 0x0B
ERRORS0 = 0x0C

ID_VALUE = 0x5258
TAKEN = 0x0000
REFUSED = 0x0001


class Registers:
    def __init__(self):
        self.reset()

    def reset(self):
        self.pending = {CTRL: 0x00F0, WIDTH: 0x0280, LANE_MAP_LO: 0xE4E4, LANE_MAP_HI: 0xE4E4}
        self.committed = dict(self.pending)
        self.status = 0
        self.joined = 0
        self.frames = 0
        self.errors = [0, 0, 0, 0]
        self.lost = 0
        self.new_losses = 0

    # VALUES FOR THE DATA PATH

    def committed_set(self):
        ctrl = self.committed[CTRL]
        maps = self.committed[LANE_MAP_LO] | (self.committed[LANE_MAP_HI] << 16)
        return self.committed[WIDTH], ctrl & 1, maps

    def enabled(self, section):
        return bool((self.committed[CTRL] >> (4 + section)) & 1)

    def commit(self):
        self.committed = dict(self.pending)

    def count_error(self, section):
        self.errors[section] = min(self.errors[section] + 1, 0xFFFF)

    def count_frame(self):
        self.frames = (self.frames + 1) & 0xFFFF

    def lose(self, section):
        """An enabled section has left LOCKED or ACTIVE."""
        self.lost |= 1 << section
        self.new_losses |= 1 << section

    def end_cycle(self):
        self.new_losses = 0

    # PORT ACCESS

    def read(self, address):
        if address == ID:
            return ID_VALUE
        if address in self.pending:
            return self.pending[address]
        if address == STATUS:
            return self.status
        if address == JOINED:
            return self.joined
        if address == FRAMES:
            return self.frames
        if address == LOST:
            return self.lost
        if ERRORS0 <= address <= ERRORS0 + 3:
            return self.errors[address - ERRORS0]
        return 0

    def write(self, address, data):
        data &= 0xFFFF
        if address == CTRL:
            self.pending[CTRL] = data & 0x00F1
            return TAKEN
        if address == WIDTH:
            if data % 8 or not 64 <= data <= 640:
                return REFUSED
            self.pending[WIDTH] = data
            return TAKEN
        if address in (LANE_MAP_LO, LANE_MAP_HI):
            self.pending[address] = data
            return TAKEN
        if ERRORS0 <= address <= ERRORS0 + 3:
            self.errors[address - ERRORS0] = 0
            return TAKEN
        if address == LOST:
            if data & 0xFFF0:
                return REFUSED
            # A loss in the cycle of the clear keeps its bit, whichever comes first.
            self.lost &= ~(data & ~self.new_losses)
            return TAKEN
        return REFUSED


class PacketDecoder:
    """Request words in, one response word per request out."""

    def __init__(self, registers):
        self.registers = registers
        self.header = None

    def word(self, value):
        """Take one request word; return the response once the request is whole."""
        if self.header is None:
            if value & 0x8000:
                self.header = value
                return None
            return self.registers.read(value & 0xFF)
        header, self.header = self.header, None
        return self.registers.write(header & 0xFF, value)
