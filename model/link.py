# Link words, pixel contents and the section source.

from dataclasses import dataclass, field

from model import code8b10b as code

FOUR_BYTE = 0
THREE_BYTE = 1

# A symbol is (byte, k). A word is (symbol 0, symbol 1).
TRAIN = ((code.K28_5, True), (code.D10_2, False))
FILL = ((code.K28_5, True), (code.D21_5, False))
LINE = ((code.K28_0, True), (code.D0_0, False))
FRAME = ((code.K28_2, True), (code.D0_0, False))
DATA = ((0x5A, False), (0xC3, False))

# Kinds of a replaced word
REPLACE_KINDS = {"train": 1, "fill": 2, "data": 3, "code_error": 4, "k28_0": 5, "k28_2": 6, "flip_fgh": 7,
                 "data_symbol": 8}

# Bits f, g and h of a symbol. Flipped on K28.5 they give K28.0 of the same column.
FGH_BITS = 0x1C0

# Line periods of FILL between the lead lines and line 0 of a frame
LEAD_BLANK = 3

# Data words that carry a comma in symbol 0 on a comma lane.
COMMA_FIRST = 4
COMMA_EVERY = 8


def is_marker(word):
    return word[0][1] and word[0][0] in (code.K28_0, code.K28_2)


def is_frame_marker(word):
    return word[0][1] and word[0][0] == code.K28_2


# PIXEL CONTENTS

def pixel_id(tag, line, section, position):
    """24 bits naming a pixel: frame tag, line, section and position."""
    return ((tag & 0xF) << 20) | ((line & 0xFF) << 12) | ((section & 3) << 10) | (position & 0x3FF)


def mix(value, constant):
    return ((value * constant) & 0xFFFFFFFF)


def source_pixel(tag, line, section, position):
    """The 30-bit pixel of four-byte mode, with six hashed bits on top."""
    ident = pixel_id(tag, line, section, position)
    return ((mix(ident, 0x9E3779B1) >> 26) << 24) | ident


def junk_bits(tag, line, section, position):
    """Bits 7:6 of byte 3, which the receiver ignores."""
    return mix(pixel_id(tag, line, section, position), 0x85EBCA6B) >> 30


def pixel_bytes(mode, tag, line, section, position):
    if mode == FOUR_BYTE:
        value = source_pixel(tag, line, section, position)
        junk = junk_bits(tag, line, section, position)
        return [value & 0xFF, (value >> 8) & 0xFF, (value >> 16) & 0xFF,
                ((value >> 24) & 0x3F) | (junk << 6)]
    ident = pixel_id(tag, line, section, position)
    return [ident & 0xFF, (ident >> 8) & 0xFF, (ident >> 16) & 0xFF]


def widen(colour):
    return (colour << 2) | (colour >> 6)


def output_pixel(mode, tag, line, section, position):
    """The 30-bit value the receiver must deliver for a pixel."""
    if mode == FOUR_BYTE:
        return source_pixel(tag, line, section, position)
    ident = pixel_id(tag, line, section, position)
    blue = ident & 0xFF
    green = (ident >> 8) & 0xFF
    red = (ident >> 16) & 0xFF
    return (widen(red) << 20) | (widen(green) << 10) | widen(blue)


def pixel_from_bytes(mode, data):
    if mode == FOUR_BYTE:
        return data[0] | (data[1] << 8) | (data[2] << 16) | ((data[3] & 0x3F) << 24)
    return (widen(data[2]) << 20) | (widen(data[1]) << 10) | widen(data[0])


def data_words(mode, width):
    return width // 2 if mode == FOUR_BYTE else 3 * width // 8


def lane_bytes(mode, tag, line, section, width, logical):
    """Byte stream of one logical lane for one line."""
    stream = []
    for position in range(logical, width, 4):
        stream.extend(pixel_bytes(mode, tag, line, section, position))
    return stream


def pixel_of_byte(mode, logical, index):
    """Section pixel that holds byte `index` of a logical lane's line."""
    per_pixel = 4 if mode == FOUR_BYTE else 3
    return 4 * (index // per_pixel) + logical


# SECTION SOURCE

@dataclass
class Frame:
    start: int              # word of line 0's marker
    lines: int
    period: int             # line period in words
    width: int
    tag: int
    lane_map: int = 0xE4    # logical lane i on physical lane map[2i+1:2i]
    lead: int = 0           # LINE-marked lines sent ahead of line 0, then LEAD_BLANK periods of FILL
    frame_marker: bool = True
    frame_lanes: int = 0xF  # logical lanes that carry FRAME, the others LINE
    comma_lanes: int = 0    # logical lanes with K28.5 as symbol 0 of data words 4 mod 8
    cuts: dict = field(default_factory=dict)     # line -> (data words sent, FILL words after them)
    errors: list = field(default_factory=list)   # (line, logical lane, word, symbol, K byte or None)

    def lead_periods(self):
        return self.lead + LEAD_BLANK if self.lead else 0

    def first_word(self):
        return self.start - self.lead_periods() * self.period

    def end_word(self):
        return self.start + self.lines * self.period

    def marker_offset(self, line, mode):
        """Offset of a line's marker from its slot; a cut line ends at the next marker."""
        if line in self.cuts:
            words, fill = self.cuts[line]
            return self.period - 1 - words - fill
        return 0

    def line_data_words(self, line, mode):
        if line in self.cuts:
            return self.cuts[line][0]
        return data_words(mode, self.width)


def replace_word(word, kind):
    """A word as sent after a replacement; a code error, data or K symbol, or flip takes symbol 0 only.

    A flip changes the encoded symbol and leaves the transmitter's running disparity as sent.
    """
    if kind == "train":
        return TRAIN
    if kind == "fill":
        return FILL
    if kind == "data":
        return DATA
    if kind == "code_error":
        return (("error", False), word[1])
    if kind == "data_symbol":
        return (DATA[0], word[1])
    if kind == "k28_0":
        return ((code.K28_0, True), word[1])
    if kind == "k28_2":
        return ((code.K28_2, True), word[1])
    if kind == "flip_fgh":
        return (("flip", word[0]), word[1])
    raise ValueError("unknown replacement " + kind)


class SectionSource:
    """Video source of one section: word n of each logical lane, in link words.

    `replacements` holds (first word, count, logical lanes, kind): the words
    sent in place of the stream's own at those positions.
    """

    def __init__(self, section, mode, frames, replacements=()):
        self.section = section
        self.mode = mode
        self.frames = sorted(frames, key=lambda frame: frame.start)
        self.replacements = list(replacements)
        self.cache = {}

    def frame_at(self, word):
        found = None
        for frame in self.frames:
            if frame.first_word() <= word:
                found = frame
        if found is not None and word < found.end_word():
            return found
        return None

    def line_words(self, frame, line, logical):
        key = (id(frame), line, logical)
        if key not in self.cache:
            tag = 15 if line < 0 else frame.tag
            stream = lane_bytes(self.mode, tag, max(line, 0) if line >= 0 else (line % 256),
                                self.section, frame.width, logical)
            count = frame.line_data_words(line, self.mode)
            words = []
            for index in range(count):
                words.append([(stream[2 * index], False), (stream[2 * index + 1], False)])
            if (frame.comma_lanes >> logical) & 1:
                for index in range(COMMA_FIRST, count, COMMA_EVERY):
                    words[index][0] = (code.K28_5, True)
            for err_line, err_lane, err_word, err_symbol, k_byte in frame.errors:
                if err_line == line and err_lane == logical and err_word < count:
                    if k_byte is None:
                        words[err_word][err_symbol] = ("error", False)
                    else:
                        words[err_word][err_symbol] = (k_byte, True)
            self.cache[key] = [tuple(word) for word in words]
        return self.cache[key]

    def word(self, n, logical):
        """Logical lane word at source word n, as (symbol 0, symbol 1)."""
        word = self.stream_word(n, logical)
        for first, count, lanes, kind in self.replacements:
            if first <= n < first + count and (lanes >> logical) & 1:
                return replace_word(word, kind)
        return word

    def stream_word(self, n, logical):
        frame = self.frame_at(n)
        if frame is None:
            return FILL
        relative = n - frame.first_word()
        line = relative // frame.period - frame.lead_periods()
        offset = relative % frame.period
        if line < 0 and line >= frame.lead - frame.lead_periods():
            return FILL
        marker = frame.marker_offset(line, self.mode)
        if offset == marker:
            if line == 0 and frame.frame_marker and (frame.frame_lanes >> logical) & 1:
                return FRAME
            return LINE
        index = offset - marker - 1
        if 0 <= index < frame.line_data_words(line, self.mode):
            return self.line_words(frame, line, logical)[index]
        return FILL


class LaneTransmitter:
    """One physical lane: encodes words and presents them at a bit offset.

    The captured word m holds serial bits 20m+offset to 20m+offset+19, so it
    needs the transmitter's word m+1 as well.
    """

    def __init__(self, offset=0):
        self.offset = offset
        self.rd = -1
        self.pending = None

    def encode_symbol(self, symbol):
        byte, k = symbol
        if byte == "error":
            return code.error_code(self.rd)
        if byte == "flip":
            return self.encode_symbol(k) ^ FGH_BITS
        value, self.rd = code.encode(byte, k, self.rd)
        return value

    def encode(self, word):
        low = self.encode_symbol(word[0])
        high = self.encode_symbol(word[1])
        return low | (high << 10)

    def capture(self, word):
        """Send one transmitter word; return the captured 20-bit word, or None at start."""
        encoded = self.encode(word)
        previous, self.pending = self.pending, encoded
        if previous is None:
            return None
        if self.offset == 0:
            return previous
        stream = previous | (encoded << 20)
        return (stream >> self.offset) & 0xFFFFF
