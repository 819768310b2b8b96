# Lane receiver: comma alignment, decoding, word lock and elastic buffer.

from model import code8b10b as code

LOCK_COUNT = 4
ERROR_COUNT = 4
BUFFER_ENTRIES = 8
DROP_ABOVE = 5


class LaneReceiver:
    def __init__(self):
        self.reset()

    def reset(self):
        self.previous = 0
        self.candidate = None
        self.count = 0
        self.locked = False
        self.offset = 0
        self.errors = 0
        self.rd = -1

    def find_comma(self, window):
        """Lowest offset with K28.5 as symbol 0 of the aligned word, or None."""
        for offset in range(20):
            if code.is_comma((window >> offset) & 0x3FF):
                return offset
        return None

    def capture(self, captured):
        """Take one captured word; return the decoded word of a locked lane, or None.

        A decoded word is ((byte, k, error), (byte, k, error)).
        """
        window = self.previous | (captured << 20)
        self.previous = captured
        if not self.locked:
            found = self.find_comma(window)
            if found is None:
                self.count = 0
            elif found == self.candidate:
                self.count += 1
            else:
                self.candidate = found
                self.count = 1
            if self.count >= LOCK_COUNT:
                self.locked = True
                self.offset = self.candidate
                self.errors = 0
            return None

        aligned = (window >> self.offset) & 0xFFFFF
        symbols = []
        for half in (aligned & 0x3FF, aligned >> 10):
            byte, k, error, self.rd = code.decode(half, self.rd)
            symbols.append((byte, k, error))
        if symbols[0][2] or symbols[1][2]:
            self.errors += 1
            if self.errors >= ERROR_COUNT:
                self.locked = False
                self.candidate = None
                self.count = 0
                return None
        else:
            self.errors = 0
        return tuple(symbols)


def is_fill(word):
    return word[0][:2] == (code.K28_5, True) and word[1][:2] == (code.D21_5, False)


def is_train(word):
    return word[0][:2] == (code.K28_5, True) and word[1][:2] == (code.D10_2, False)


class ElasticBuffer:
    """Eight entries from a lane clock into core_clk, compensated on the write side.

    Each side sees the other's pointer two of its own cycles late. Times are in
    core cycles. With `drop_fill` clear the buffer never drops a FILL word, and
    with `drop_train` clear it keeps every TRAIN word, which shows why the
    rules are there.
    """

    def __init__(self, lane_period, drop_fill=True, drop_train=True):
        self.lane_period = lane_period
        self.drop_fill = drop_fill
        self.drop_train = drop_train
        self.reset()

    def reset(self):
        self.entries = []          # (write time, word)
        self.recent_reads = []     # read times the write side may not see yet
        self.written = 0
        self.read = 0
        self.dropped = 0
        self.overflows = 0
        self.overflow = False
        self.peak = 0

    def write(self, time, word):
        horizon = time - 2 * self.lane_period
        self.recent_reads = [stamp for stamp in self.recent_reads if stamp > horizon]
        occupancy = self.written - (self.read - len(self.recent_reads))
        self.peak = max(self.peak, occupancy)
        if occupancy >= BUFFER_ENTRIES:
            self.overflow = True
            self.overflows += 1
            return
        if occupancy > DROP_ABOVE and ((self.drop_fill and is_fill(word))
                                       or (self.drop_train and is_train(word))):
            self.dropped += 1
            return
        self.entries.append((time, word))
        self.written += 1

    def read_word(self, cycle):
        """Read side in core cycle `cycle`: one word once its write is seen, else None."""
        if self.entries and self.entries[0][0] <= cycle - 2:
            time, word = self.entries.pop(0)
            self.read += 1
            self.recent_reads.append(cycle)
            return word
        return None
