"""8b/10b line code of IEEE 802.3, clause 36."""

from dataclasses import dataclass

# A code is an integer with bit a in bit 0, the first bit on the line, as on
# PHY rx_data[0] and tx_data[0]. Running disparity is True when positive.

# 5b/6b sub-block, abcdei written left to right, for negative disparity
SIX_BIT_NEGATIVE = [
    "100111", "011101", "101101", "110001", "110101", "101001", "011001", "111000",
    "111001", "100101", "010101", "110100", "001101", "101100", "011100", "010111",
    "011011", "100011", "010011", "110010", "001011", "101010", "011010", "111010",
    "110011", "100110", "010110", "110110", "001110", "101110", "011110", "101011",
]
SIX_BIT_K28_NEGATIVE = "001111"

# 3b/4b sub-block, fghj, for negative disparity after the 6b sub-block
FOUR_BIT_DATA_NEGATIVE = ["1011", "1001", "0101", "1100", "1101", "1010", "0110", "1110"]
FOUR_BIT_CONTROL_NEGATIVE = ["1011", "0110", "1010", "1100", "1101", "0101", "1001", "0111"]
FOUR_BIT_ALTERNATE_7 = "0111"

# x of D.x.7 that take the alternate 7 to avoid a run of five
ALTERNATE_7_NEGATIVE = (17, 18, 20)
ALTERNATE_7_POSITIVE = (11, 13, 14)

CONTROL_CODES = (0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC, 0xF7, 0xFB, 0xFD, 0xFE)
K28_5 = 0xBC
D16_2 = 0x50


def _complement(bits):
    return "".join("1" if bit == "0" else "0" for bit in bits)


def _balance(bits):
    return bits.count("1") - bits.count("0")


def _sub_block(negative_form, disparity_positive, always_flip=False):
    """Pick the form of a sub-block for the running disparity at its start."""
    if not disparity_positive:
        return negative_form
    if _balance(negative_form) != 0 or always_flip:
        return _complement(negative_form)
    return negative_form


def _next_disparity(bits, disparity_positive):
    balance = _balance(bits)
    if balance > 0:
        return True
    if balance < 0:
        return False
    return disparity_positive


def _bits_to_code(bits):
    code = 0
    for position, bit in enumerate(bits):
        if bit == "1":
            code |= 1 << position
    return code


def code_to_bits(code):
    """The ten bits of a code in line order, abcdeifghj."""
    return "".join("1" if code >> position & 1 else "0" for position in range(10))


def encode(value, control, disparity_positive):
    """Encode one byte. Returns (code, running disparity after the code)."""
    low = value & 0x1F
    high = value >> 5 & 0x7
    if control:
        if value not in CONTROL_CODES:
            raise ValueError(f"K.{low}.{high} is not a control code")

    # 6b sub-block; D.7 and K.28 flip although 111000 is balanced
    if control and low == 28:
        six_negative = SIX_BIT_K28_NEGATIVE
    else:
        six_negative = SIX_BIT_NEGATIVE[low]
    six = _sub_block(six_negative, disparity_positive, always_flip=(six_negative == "111000"))
    disparity_positive = _next_disparity(six, disparity_positive)

    # 4b sub-block
    if control:
        four_negative = FOUR_BIT_CONTROL_NEGATIVE[high]
    elif high == 7 and not disparity_positive and low in ALTERNATE_7_NEGATIVE:
        four_negative = FOUR_BIT_ALTERNATE_7
    elif high == 7 and disparity_positive and low in ALTERNATE_7_POSITIVE:
        four_negative = FOUR_BIT_ALTERNATE_7
    else:
        four_negative = FOUR_BIT_DATA_NEGATIVE[high]
    four_always_flip = four_negative == "1100" or (control and _balance(four_negative) == 0)
    four = _sub_block(four_negative, disparity_positive, always_flip=four_always_flip)
    disparity_positive = _next_disparity(four, disparity_positive)

    return _bits_to_code(six + four), disparity_positive


def _build_decode_table():
    table = {}
    for control in (False, True):
        values = CONTROL_CODES if control else range(256)
        for value in values:
            for disparity_positive in (False, True):
                code, after = encode(value, control, disparity_positive)
                entry = table.setdefault(code, [value, control, set(), after])
                entry[2].add(disparity_positive)
    return table


_DECODE_TABLE = None


@dataclass
class Decoded:
    value: int
    control: bool
    code_error: bool
    disparity_error: bool
    disparity_positive: bool


def received_disparity(bits, disparity_positive):
    """Running disparity after ten received bits, as the receiver keeps it.

    It follows the received sub-blocks whether or not the code is valid. The
    balanced 000111 and 0011 leave it positive and 111000 and 1100 negative,
    which for a wrong code can differ from what the sender had.
    """
    six, four = bits[:6], bits[6:]
    if six.count("1") > 3 or six == "000111":
        disparity_positive = True
    elif six.count("1") < 3 or six == "111000":
        disparity_positive = False
    if four.count("1") > 2 or four == "0011":
        disparity_positive = True
    elif four.count("1") < 2 or four == "1100":
        disparity_positive = False
    return disparity_positive


def decode(code, disparity_positive):
    """Decode one code against the running disparity before it."""
    global _DECODE_TABLE
    if _DECODE_TABLE is None:
        _DECODE_TABLE = _build_decode_table()

    bits = code_to_bits(code)
    after = received_disparity(bits, disparity_positive)
    entry = _DECODE_TABLE.get(code)
    if entry is None:
        return Decoded(0, False, True, False, after)
    value, control, allowed, _ = entry
    return Decoded(value, control, False, disparity_positive not in allowed, after)


class Encoder:
    """Running-disparity encoder; disparity starts negative, as after reset."""

    def __init__(self, disparity_positive=False):
        self.disparity_positive = disparity_positive

    def push(self, value, control=False):
        code, self.disparity_positive = encode(value, control, self.disparity_positive)
        return code


class Decoder:
    def __init__(self, disparity_positive=False):
        self.disparity_positive = disparity_positive

    def push(self, code):
        result = decode(code, self.disparity_positive)
        self.disparity_positive = result.disparity_positive
        return result


def is_comma(bits):
    """True when seven line bits are the comma of K28.1, K28.5 or K28.7."""
    return bits in ("0011111", "1100000")
