"""Ethernet frames: FCS, 4B/5B framing on the link and RMII dibits."""

MINIMUM_FRAME = 64
MAXIMUM_FRAME = 1522
CRC_GOOD_RESIDUE = 0xDEBB20E3


def _crc_table():
    table = []
    for index in range(256):
        value = index
        for _ in range(8):
            value = (value >> 1) ^ 0xEDB88320 if value & 1 else value >> 1
        table.append(value)
    return table


CRC_TABLE = _crc_table()


def crc32_update(crc, data):
    for byte in data:
        crc = (crc >> 8) ^ CRC_TABLE[(crc ^ byte) & 0xFF]
    return crc


def crc32(data):
    """IEEE 802.3 CRC-32, complemented as it is sent."""
    return crc32_update(0xFFFFFFFF, data) ^ 0xFFFFFFFF


def append_fcs(data, corrupt=False):
    fcs = crc32(data)
    if corrupt:
        fcs ^= 0x00000100
    return bytes(data) + fcs.to_bytes(4, "little")


def fcs_good(frame):
    return crc32_update(0xFFFFFFFF, frame) == CRC_GOOD_RESIDUE


def frame_status(frame):
    """'good', 'fcs', 'runt' or 'oversize' for a frame that carries its FCS."""
    if len(frame) < MINIMUM_FRAME:
        return "runt"
    if len(frame) > MAXIMUM_FRAME:
        return "oversize"
    if not fcs_good(frame):
        return "fcs"
    return "good"


# 4B/5B code groups, written in line order (leftmost bit first)
DATA_GROUPS = [
    "11110", "01001", "10100", "10101", "01010", "01011", "01110", "01111",
    "10010", "10011", "10110", "10111", "11010", "11011", "11100", "11101",
]
IDLE = "11111"
START_J = "11000"
START_K = "10001"
END_T = "01101"
END_R = "00111"
GROUP_VALUES = {group: value for value, group in enumerate(DATA_GROUPS)}


def _group_bits(group):
    return [int(bit) for bit in group]


def link_bits(frame):
    """/J/K/, the frame low nibble first, /T/R/."""
    bits = _group_bits(START_J) + _group_bits(START_K)
    for byte in frame:
        bits += _group_bits(DATA_GROUPS[byte & 0xF])
        bits += _group_bits(DATA_GROUPS[byte >> 4])
    return bits + _group_bits(END_T) + _group_bits(END_R)


def idle_bits(groups):
    return _group_bits(IDLE) * groups


class LinkReceiver:
    """Bit-serial 4B/5B receiver that finds /I/J/K/ at any bit position."""

    START = [1] * 5 + _group_bits(START_J) + _group_bits(START_K)

    def __init__(self):
        self.frames = []
        self.code_errors = 0
        self._window = []
        self._in_frame = False
        self._group = []
        self._nibbles = []
        self._end_seen = False

    def push(self, bit):
        if not self._in_frame:
            self._window = (self._window + [bit])[-len(self.START):]
            if self._window == self.START:
                self._in_frame = True
                self._group = []
                self._nibbles = []
                self._end_seen = False
            return
        self._group.append(bit)
        if len(self._group) < 5:
            return
        group = "".join(str(value) for value in self._group)
        self._group = []
        if self._end_seen:
            self._in_frame = False
            self._window = []
            if group != END_R or len(self._nibbles) % 2:
                self.code_errors += 1
                return
            self.frames.append(bytes(self._nibbles[2 * index] | self._nibbles[2 * index + 1] << 4
                                     for index in range(len(self._nibbles) // 2)))
            return
        if group == END_T:
            self._end_seen = True
        elif group in GROUP_VALUES:
            self._nibbles.append(GROUP_VALUES[group])
        else:
            self.code_errors += 1
            self._in_frame = False
            self._window = []

    def push_bits(self, bits):
        for bit in bits:
            self.push(bit)


class ReceiveCounters:
    """One direction's receive counter (ETH_RMII_RX or ETH_LINK_RX) and its drop counter.

    The first field counts frames stored in a queue. A good frame without room
    counts only as dropped, and a bad one in the field of its fault.
    """

    def __init__(self):
        self.stored = 0
        self.fcs_errors = 0
        self.length_or_code = 0
        self.dropped = 0

    def frame_end(self, status, room=True):
        """status is frame_status()'s, or "code" for a code error on the link."""
        if status == "good" and room:
            self.stored = min(self.stored + 1, 0xFFFF)
        elif status == "good":
            self.dropped = min(self.dropped + 1, 0xFFFF)
        elif status == "fcs":
            self.fcs_errors = min(self.fcs_errors + 1, 0xFF)
        else:
            self.length_or_code = min(self.length_or_code + 1, 0xFF)

    def register(self):
        return self.length_or_code << 24 | self.fcs_errors << 16 | self.stored


PREAMBLE = bytes([0x55] * 7 + [0xD5])
INTERFRAME_GAP_DIBITS = 48


def rmii_dibits(frame):
    """Dibits of preamble, SFD and frame, bits [1:0] of each byte first."""
    dibits = []
    for byte in PREAMBLE + bytes(frame):
        dibits.extend(byte >> shift & 3 for shift in (0, 2, 4, 6))
    return dibits


class RmiiReceiver:
    """Takes (crs_dv, rxd) per rmii_ref_clk edge; accepts 00 and 01 dibits ahead of the SFD."""

    def __init__(self):
        self.frames = []
        self._state = "idle"
        self._dibits = []

    def push(self, carrier, dibit):
        if not carrier:
            if self._state == "data":
                whole = len(self._dibits) // 4
                self.frames.append(bytes(sum(self._dibits[4 * index + part] << 2 * part for part in range(4))
                                         for index in range(whole)))
            self._state = "idle"
            return
        if self._state == "idle":
            self._state = "preamble"
            self._seen_preamble = False
        if self._state == "preamble":
            if dibit == 1:
                self._seen_preamble = True
            elif dibit == 3 and self._seen_preamble:
                self._state = "data"
                self._dibits = []
            elif dibit != 0:
                self._state = "ignore"
            return
        if self._state == "data":
            self._dibits.append(dibit)
