# 8b/10b code tables, encoder and decoder.
#
# A ten-bit code is held with symbol bit a in bit 0 (abcdei in bits 5:0,
# fghj in bits 9:6), so bit 0 is the first bit on the wire. Running disparity
# is -1 or +1.

# 5b/6b codes as strings "abcdei", (RD-, RD+)
SIX = [
    ("100111", "011000"), ("011101", "100010"), ("101101", "010010"), ("110001", "110001"),
    ("110101", "001010"), ("101001", "101001"), ("011001", "011001"), ("111000", "000111"),
    ("111001", "000110"), ("100101", "100101"), ("010101", "010101"), ("110100", "110100"),
    ("001101", "001101"), ("101100", "101100"), ("011100", "011100"), ("010111", "101000"),
    ("011011", "100100"), ("100011", "100011"), ("010011", "010011"), ("110010", "110010"),
    ("001011", "001011"), ("101010", "101010"), ("011010", "011010"), ("111010", "000101"),
    ("110011", "001100"), ("100110", "100110"), ("010110", "010110"), ("110110", "001001"),
    ("001110", "001110"), ("101110", "010001"), ("011110", "100001"), ("101011", "010100"),
]
K28_SIX = ("001111", "110000")

# 3b/4b codes as strings "fghj", (RD-, RD+)
FOUR_DATA = [
    ("1011", "0100"), ("1001", "1001"), ("0101", "0101"), ("1100", "0011"),
    ("1101", "0010"), ("1010", "1010"), ("0110", "0110"), ("1110", "0001"),
]
FOUR_ALT7 = ("0111", "1000")
FOUR_K = [
    ("1011", "0100"), ("0110", "1001"), ("1010", "0101"), ("1100", "0011"),
    ("1101", "0010"), ("0101", "1010"), ("1001", "0110"), ("0111", "1000"),
]

K_CODES = [0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC, 0xF7, 0xFB, 0xFD, 0xFE]

K28_0 = 0x1C
K28_1 = 0x3C
K28_2 = 0x5C
K28_4 = 0x9C
K28_5 = 0xBC
D0_0 = 0x00
D10_2 = 0x4A
D21_5 = 0xB5

COMMA_MINUS = 0b0101111100  # K28.5 at RD-, "001111 1010" with a in bit 0
COMMA_PLUS = 0b1010000011   # K28.5 at RD+, "110000 0101"


def _bits(text):
    value = 0
    for position, char in enumerate(text):
        if char == "1":
            value |= 1 << position
    return value


def _disparity(text):
    return 2 * text.count("1") - len(text)


def _index(rd):
    return 0 if rd < 0 else 1


def encode(byte, k, rd):
    """Return (code, new_rd) for one symbol, or raise KeyError for an invalid K code."""
    return ENCODE[(byte, bool(k), rd)]


def _encode(byte, k, rd):
    x = byte & 0x1F
    y = byte >> 5
    if k:
        six_pair = K28_SIX if x == 28 else SIX[x]
    else:
        six_pair = SIX[x]
    six = six_pair[_index(rd)]
    rd_mid = rd if _disparity(six) == 0 else (1 if _disparity(six) > 0 else -1)

    if k:
        four_pair = FOUR_K[y]
    elif y == 7 and ((rd_mid < 0 and x in (17, 18, 20)) or (rd_mid > 0 and x in (11, 13, 14))):
        four_pair = FOUR_ALT7
    else:
        four_pair = FOUR_DATA[y]
    four = four_pair[_index(rd_mid)]
    rd_out = rd_mid if _disparity(four) == 0 else (1 if _disparity(four) > 0 else -1)
    return _bits(six) | (_bits(four) << 6), rd_out


def _build_tables():
    encode_table = {}
    decode_table = {}
    for rd in (-1, 1):
        for k in (False, True):
            for byte in range(256):
                if k and byte not in K_CODES:
                    continue
                code, rd_out = _encode(byte, k, rd)
                encode_table[(byte, k, rd)] = (code, rd_out)
                decode_table.setdefault(code, {})[rd] = (byte, k, rd_out)
    return encode_table, decode_table


ENCODE, DECODE = _build_tables()


def ones(code):
    return bin(code & 0x3FF).count("1")


def decode(code, rd):
    """Return (byte, k, error, new_rd).

    A symbol valid only at the other disparity is decoded and flagged, and the
    running disparity then follows it. A symbol in neither table is a code
    error and decodes as 0x00 with K clear.
    """
    entry = DECODE.get(code)
    if entry and rd in entry:
        byte, k, rd_out = entry[rd]
        return byte, k, False, rd_out
    if entry:
        byte, k, rd_out = entry[-rd]
        return byte, k, True, rd_out
    balance = 2 * ones(code) - 10
    if balance > 0:
        rd_out = 1
    elif balance < 0:
        rd_out = -1
    else:
        rd_out = rd
    return 0x00, False, True, rd_out


def error_code(rd):
    """A code error that leaves any decoder's running disparity where it was."""
    return 0x3FF if rd > 0 else 0x000


def is_comma(code):
    return code in (COMMA_MINUS, COMMA_PLUS)
