"""HDLC framing of the slow C&M channel: flags, zero insertion and FCS-16."""

FLAG = 0x7E
FCS_GOOD_RESIDUE = 0xF0B8
MINIMUM_DATA_BYTES = 2


def _fcs_table():
    table = []
    for index in range(256):
        value = index
        for _ in range(8):
            value = (value >> 1) ^ 0x8408 if value & 1 else value >> 1
        table.append(value)
    return table


FCS_TABLE = _fcs_table()


def fcs16_update(fcs, data):
    for byte in data:
        fcs = (fcs >> 8) ^ FCS_TABLE[(fcs ^ byte) & 0xFF]
    return fcs


def fcs16(data):
    """CRC-16/X.25 of the data, the value that is sent (already complemented)."""
    return fcs16_update(0xFFFF, data) ^ 0xFFFF


def byte_bits(data):
    bits = []
    for byte in data:
        bits.extend(byte >> index & 1 for index in range(8))
    return bits


FLAG_BITS = byte_bits([FLAG])


def append_fcs(data):
    fcs = fcs16(data)
    return bytes(data) + bytes([fcs & 0xFF, fcs >> 8])


def stuff(bits):
    """Insert a 0 after every five consecutive 1s."""
    stuffed = []
    ones = 0
    for bit in bits:
        stuffed.append(bit)
        if bit:
            ones += 1
            if ones == 5:
                stuffed.append(0)
                ones = 0
        else:
            ones = 0
    return stuffed


def frame_bits(data, corrupt_fcs=False):
    """Opening flag, stuffed data and FCS, closing flag."""
    body = bytearray(append_fcs(data))
    if corrupt_fcs:
        body[-1] ^= 0x01
    return FLAG_BITS + stuff(byte_bits(body)) + FLAG_BITS


def frames_bits(frames):
    """Frames as the chip sends them: one flag before, between and after."""
    bits = list(FLAG_BITS)
    for data in frames:
        bits += stuff(byte_bits(append_fcs(data))) + FLAG_BITS
    return bits


def abort_bits(data):
    """Opening flag and part of a frame ended by seven 1s (an abort)."""
    return FLAG_BITS + stuff(byte_bits(data)) + [0] + [1] * 7


class Receiver:
    """Bit-serial receiver.

    Fewer than eight bits between flags are idle. A frame that is short, not a
    whole number of bytes or fails its FCS counts as an FCS error. Seven 1s
    count as an abort only after at least one whole byte of the frame.
    """

    def __init__(self):
        self.frames = []
        self.fcs_errors = 0
        self.aborts = 0
        self._ones = 0
        self._in_frame = False
        self._bits = []
        self._shift = 0

    def push(self, bit):
        self._shift = (self._shift >> 1 | bit << 7) & 0xFF
        if bit:
            self._ones += 1
            if self._ones == 7 and self._in_frame:
                if len(self._bits) - 6 >= 8:
                    self.aborts += 1
                self._in_frame = False
            if self._in_frame:
                self._bits.append(1)
            return
        ones = self._ones
        self._ones = 0
        if ones == 6:
            # drop the flag's leading 0 and six 1s from the frame
            if self._in_frame:
                self._close(self._bits[:-7])
            self._in_frame = True
            self._bits = []
            return
        if ones == 5:
            return
        if ones >= 7:
            return
        if self._in_frame:
            self._bits.append(0)

    def push_bits(self, bits):
        for bit in bits:
            self.push(bit)

    def _close(self, bits):
        if len(bits) < 8:
            return
        if len(bits) % 8 or len(bits) // 8 < MINIMUM_DATA_BYTES + 2:
            self.fcs_errors += 1
            return
        data = bytes(sum(bits[8 * index + bit] << bit for bit in range(8))
                     for index in range(len(bits) // 8))
        if fcs16_update(0xFFFF, data) != FCS_GOOD_RESIDUE:
            self.fcs_errors += 1
            return
        self.frames.append(data[:-2])


# transmit queue

QUEUE_WORDS = 256
QUEUE_FRAMES = 8


class TransmitQueue:
    """Frame positions in the transmit queue's SRAM, as HDLC_TX_WINDOW shows them.

    After a reset the first frame starts at word 0 and each later one at the
    word after the last word of the frame committed before it. A refused
    commit, and the words past ceil(length / 4), leave that position alone.
    """

    def __init__(self):
        self.next_start = 0
        self.written = 0
        self.waiting = []

    def used(self):
        return sum((length + 3) // 4 for _, length in self.waiting)

    def write(self):
        if self.used() + self.written < QUEUE_WORDS:
            self.written += 1

    def commit(self, length):
        """Start word of the committed frame, or None when the commit is refused."""
        words = (length + 3) // 4
        written = self.written
        self.written = 0
        if length < MINIMUM_DATA_BYTES or words > written or len(self.waiting) == QUEUE_FRAMES:
            return None
        start = self.next_start
        self.waiting.append((start, length))
        self.next_start = (start + words) % QUEUE_WORDS
        return start

    def send(self):
        """Take the head frame, sent whole or dropped when the channel falls."""
        return self.waiting.pop(0)


# a frame cut by a reset or by the channel falling

TABLE_FLAGS = 0x7E7E


def cut_frame_bits(data, words_sent, wide, lead=0):
    """HDLC bits that reach the far end when a frame is cut after words_sent control words.

    The transmitter sends idle flags and then the frame, of which the far end
    gets whole control words only. The words after the cut come from the
    control-word table, here flags. lead bits of the first idle flag fall
    before the first word, to move the frame against the word boundaries.
    """
    width = 16 if wide else 8
    stream = FLAG_BITS * 2 + stuff(byte_bits(append_fcs(data))) + FLAG_BITS
    stream = stream[lead:]
    table = [TABLE_FLAGS >> index & 1 for index in range(width)]
    return stream[:words_sent * width] + table * 4
