"""Link-level model of the chip: what goes on the line, the IQ buses, RMII and SPI."""

from dataclasses import dataclass
from fractions import Fraction

from . import cpri_frame, ethernet, hdlc
from .cpri_frame import BitSource, ControlSettings
from .line_code import Decoder, Encoder, decode

RATE_WIDE = True
RATE_NARROW = False


def iq_pattern(hfn, x, w, wide):
    """IQ word used by the directed cases, from its number in the radio frame."""
    number = (hfn * cpri_frame.BASIC_FRAMES_PER_HYPERFRAME + x) * 15 + (w - 1)
    value = (number * 0x9E37 + 0x1234) & 0xFFFF
    return value if wide else value & 0xFF


class FlagIdle:
    """HDLC idle fill: whole flags, bit 0 first."""

    def __init__(self):
        self.position = 0

    def __call__(self):
        bit = hdlc.FLAG_BITS[self.position]
        self.position = (self.position + 1) % 8
        return bit


def hdlc_source(frames):
    """HDLC channel bits, one flag between frames, then idle flags."""
    return BitSource(hdlc.frames_bits(frames), idle=FlagIdle())


def ethernet_source(frames, gap_groups=2):
    bits = ethernet.idle_bits(gap_groups)
    for frame in frames:
        bits += ethernet.link_bits(frame) + ethernet.idle_bits(gap_groups)
    return BitSource(bits, idle=lambda: 1)


class LinkTransmitter:
    """One link end: builds hyperframes in turn and encodes them."""

    def __init__(self, settings, hfn=0, bfn=0, iq=iq_pattern):
        self.settings = settings
        self.hfn = hfn
        self.bfn = bfn
        self.iq = iq
        self.encoder = Encoder()
        self.hdlc = BitSource(idle=FlagIdle())
        self.ethernet = BitSource(idle=lambda: 1)
        self.table = None

    def next_hyperframe(self):
        wide = self.settings.wide
        hfn = self.hfn
        frame = cpri_frame.build_hyperframe(
            self.settings, self.hfn, self.bfn,
            lambda x, w: self.iq(hfn, x, w, wide),
            hdlc=self.hdlc, ethernet=self.ethernet, table=self.table)
        codes = cpri_frame.encode_hyperframe(frame, self.encoder)
        self.hfn += 1
        if self.hfn == cpri_frame.HYPERFRAMES_PER_RADIO_FRAME:
            self.hfn = 0
            self.bfn = (self.bfn + 1) % 4096
        return frame, codes


@dataclass
class ReceivedHyperframe:
    frame: cpri_frame.Hyperframe
    code_errors: int
    hfn: int
    bfn: int
    version: int
    hdlc_rate: int
    pointer: int
    l1: int


class LinkReceiver:
    """Decodes aligned codes hyperframe by hyperframe and follows both C&M channels."""

    def __init__(self, wide):
        self.wide = wide
        self.decoder = Decoder()
        self.hdlc = hdlc.Receiver()
        self.ethernet = ethernet.LinkReceiver()

    def push_hyperframe(self, codes, hdlc_rate=None, pointer=None):
        frame, errors = cpri_frame.decode_hyperframe(codes, self.wide, self.decoder)
        word = frame.control_word
        received = ReceivedHyperframe(
            frame, errors,
            hfn=word(cpri_frame.X_HFN) & 0xFF,
            bfn=(word(cpri_frame.X_BFN_LOW) & 0xFF) | (word(cpri_frame.X_BFN_HIGH) & 0xF) << 8,
            version=word(cpri_frame.X_VERSION) & 0xFF,
            hdlc_rate=word(cpri_frame.X_HDLC_RATE) & 0x7,
            pointer=word(cpri_frame.X_POINTER) & 0x3F,
            l1=word(cpri_frame.X_L1) & 0x1F)
        if hdlc_rate is None:
            hdlc_rate = received.hdlc_rate
        if pointer is None:
            pointer = received.pointer
        self.hdlc.push_bits(cpri_frame.channel_bits(frame, cpri_frame.hdlc_words(hdlc_rate)))
        self.ethernet.push_bits(cpri_frame.channel_bits(frame, cpri_frame.ethernet_words(pointer)))
        return received


# downlink IQ bus

def downlink_slots(frame, x):
    """(valid, frame mark, data) for the 16 slots of basic frame X.

    W=1 carries the frame mark, and the slot where the control word would be
    has valid low and data 0.
    """
    slots = []
    for w in range(1, cpri_frame.WORDS_PER_BASIC_FRAME):
        slots.append((1, 1 if w == 1 else 0, frame.iq_word(x, w)))
    slots.append((0, 0, 0))
    return slots


# downlink after the received stream stops making sense

CYCLES_PER_BASIC_FRAME = 32
SYNC_MISSES = 2
DOWNLINK_STROBE_LATENCY = 9


def sync_places(commas, state="sync"):
    """Framer state after each expected K28.5 place, True where one was found there.

    Without sync a K28.5 starts the count and the next one in its place gives
    sync. With sync the second missing K28.5 in a row loses it.
    """
    states = []
    misses = 0
    for found in commas:
        if state == "hunt":
            state = "acquire" if found else "hunt"
        elif state == "acquire":
            state = "sync" if found else "hunt"
        else:
            misses = 0 if found else misses + 1
            if misses == SYNC_MISSES:
                state = "hunt"
                misses = 0
        states.append(state)
    return states


def downlink_end(commas, wide):
    """Last downlink frame strobe once sync is lost, and the valid words of its frame.

    commas starts with the place of the last K28.5 that was received while in
    sync, and the strobe is counted in cycles from cycle 0 of that hyperframe.
    Every slot of a hyperframe in sync reaches the FPGA, whatever was decoded.
    At 1228.8 Mbit/s sync falls before W=15 of the last basic frame is loaded.
    """
    lost = sync_places(commas).index("hunt")
    strobe = (lost * cpri_frame.BASIC_FRAMES_PER_HYPERFRAME - 1) * CYCLES_PER_BASIC_FRAME + DOWNLINK_STROBE_LATENCY
    return strobe, 14 if wide else 15


# downlink code errors, release 1.1

RELEASE_1_0 = "1.0"
RELEASE_1_1 = "1.1"
CYCLES_PER_HYPERFRAME = CYCLES_PER_BASIC_FRAME * cpri_frame.BASIC_FRAMES_PER_HYPERFRAME
LOS_WINDOW_CYCLES = 8192
BURST_FLAGS = 16
HYPERFRAME_START_CYCLE = 4
WORD_DONE_CYCLE = 3


def code_decode_cycle(k, wide):
    """Cycle, from cycle 0 of its hyperframe, in which code k of the hyperframe is decoded."""
    return k + 2 if wide else 2 * k + 3


def word_done_cycle(x, w):
    """Cycle in which word W of basic frame X is complete; its slot loads two cycles later."""
    return WORD_DONE_CYCLE + CYCLES_PER_BASIC_FRAME * x + 2 * w


@dataclass
class DownlinkRun:
    slots: dict
    flags: list
    burst: list


def downlink_run(codes, wide, release=RELEASE_1_1, window_start=0, disparity_positive=False):
    """Downlink slots for received codes while hyperframe sync is held throughout.

    codes start with the K28.5 of a hyperframe, and cycles count from its cycle
    0. A local-LOS window starts in cycle window_start (mod 8,192). slots maps
    (hyperframe, X, W) to (valid, frame, data), flags lists the code indices
    the decoder flags, and burst the [first, last] cycles of each burst mute.
    """
    decoder = Decoder(disparity_positive)
    per_word = 2 if wide else 1
    codes_per_hyperframe = cpri_frame.BASIC_FRAMES_PER_HYPERFRAME * cpri_frame.WORDS_PER_BASIC_FRAME * per_word
    hyperframes = len(codes) // codes_per_hyperframe
    values = []
    flags = []
    for index, code in enumerate(codes):
        result = decoder.push(code)
        values.append(result.value)
        if result.code_error or result.disparity_error:
            flags.append(index)

    # flags by window, each counted in the cycle after its code
    counted = {}
    burst_starts = []
    for index in flags:
        hyperframe, k = divmod(index, codes_per_hyperframe)
        cycle = hyperframe * CYCLES_PER_HYPERFRAME + code_decode_cycle(k, wide) + 1
        window, place = divmod(cycle - window_start, LOS_WINDOW_CYCLES)
        counted.setdefault(window, []).append(cycle)
        if len(counted[window]) == BURST_FLAGS and place != LOS_WINDOW_CYCLES - 1:
            burst_starts.append(cycle + 2)

    def counted_before(window, cycle):
        return sum(1 for flag_cycle in counted.get(window, []) if flag_cycle < cycle)

    # burst mute from the 16th flag, ended at a hyperframe start after a clean window
    burst = []
    if release == RELEASE_1_1:
        hyperframe_starts = [h * CYCLES_PER_HYPERFRAME + HYPERFRAME_START_CYCLE for h in range(hyperframes)]
        pending = sorted(burst_starts)
        while pending:
            first = pending.pop(0)
            last = None
            for start in hyperframe_starts:
                if start < first:
                    continue
                window = (start - window_start) // LOS_WINDOW_CYCLES
                last_whole = counted_before(window - 1, start) >= BURST_FLAGS
                if not last_whole and counted_before(window, start) < BURST_FLAGS:
                    last = start
                    break
            burst.append([first, last])
            pending = [cycle for cycle in pending if last is not None and cycle > last + 1]

    def muted(cycle):
        return any(first <= cycle and (last is None or cycle <= last) for first, last in burst)

    slots = {}
    flagged = set(flags)
    for hyperframe in range(hyperframes):
        for x in range(cpri_frame.BASIC_FRAMES_PER_HYPERFRAME):
            for w in range(cpri_frame.WORDS_PER_BASIC_FRAME):
                first_code = hyperframe * codes_per_hyperframe + (x * cpri_frame.WORDS_PER_BASIC_FRAME + w) * per_word
                word = values[first_code]
                if wide:
                    word |= values[first_code + 1] << 8
                load = hyperframe * CYCLES_PER_HYPERFRAME + word_done_cycle(x, w) + 2
                valid = w != 0 and not muted(load)
                word_muted = release == RELEASE_1_1 and any(first_code + byte in flagged for byte in range(per_word))
                data = word if valid and not word_muted else 0
                slots[(hyperframe, x, w)] = (int(valid), int(valid and w == 1), data)
    return DownlinkRun(slots, flags, burst)


def clean_code_counts():
    """Number of 10-bit groups the decoder takes without a flag, at negative and positive disparity."""
    return tuple(sum(1 for code in range(1024)
                     if not (lambda result: result.code_error or result.disparity_error)(decode(code, positive)))
                 for positive in (False, True))


def clean_words_before_mute(wide, flags=2 * BURST_FLAGS, limit=400):
    """Distribution of words decoded cleanly from random bits before the flag that starts the burst mute.

    Every group is clean with the same probability at either disparity, so the
    flags are independent. Control words are counted as IQ words. Returns a
    dict from the number of clean words to its probability (Fractions).
    """
    clean = clean_code_counts()
    if clean[0] != clean[1]:
        raise ValueError("clean probability depends on the disparity")
    p = Fraction(clean[0], 1024)
    q = 1 - p
    outcomes = [(0, p * p), (1, 2 * p * q), (2, q * q)] if wide else [(0, p), (1, q)]
    state = {(0, 0): Fraction(1)}
    done = {}
    while state:
        following = {}
        for (seen, words), chance in state.items():
            for count, outcome in outcomes:
                key = (seen + count, words + (count == 0))
                if key[0] >= flags or key[1] >= limit:
                    done[words] = done.get(words, 0) + chance * outcome
                else:
                    following[key] = following.get(key, 0) + chance * outcome
        state = following
    return done


# uplink IQ FIFO

UPLINK_FIFO_WORDS = 32
UPLINK_TAKE_LEAD = 4


def uplink_take_cycle(frame_start, slot):
    """Cycle in which the word of IQ slot W (1 to 15) leaves the FIFO, for a
    transmit basic frame whose first code reaches the PHY in cycle frame_start."""
    return frame_start + 2 * slot - UPLINK_TAKE_LEAD


def uplink_overflow(word_times, take_times, ul_period):
    """Index of the first frame word that overflows the FIFO, or None.

    word_times are the rising ul_iq_clk edges that sample the frame words, in
    order, and take_times the times at which stored words leave. A word
    overflows when 32 words are held at the ul_iq_clk edge one period before
    its own: those sampled up to that edge, less those taken before it.
    """
    for index, time in enumerate(word_times):
        edge = time - ul_period
        held = sum(1 for earlier in word_times[:index] if earlier <= edge)
        held -= sum(1 for take in take_times if take < edge)
        if held >= UPLINK_FIFO_WORDS:
            return index
    return None


# startup negotiation

STATES = "ABCDEFG"


def agreed_version(offered, received):
    if received in (1, 2) and received <= offered:
        return received
    return None


def agreed_hdlc_rate(offered, received):
    if received == 1 and received <= offered:
        return received
    return 0


def agreed_pointer(offered, received):
    if 20 <= received <= 63 and offered != 0:
        return received
    return 0


@dataclass
class StartupStep:
    state: str
    version: int = 0
    hdlc_rate: int = 0
    pointer: int = 0
    version_count: int = 0


def startup_step(step, local, received, hf_sync):
    """Advance the startup state machine by one received hyperframe.

    local is the CM_LOCAL offer (ControlSettings), received a ReceivedHyperframe.
    LINK_EN, PASSIVE, LOS and the rate search are left to the testbench.
    """
    if not hf_sync:
        return StartupStep("B")
    state = step.state
    if state == "B":
        return StartupStep("C")
    if state == "C":
        version = agreed_version(local.version, received.version)
        if version is None:
            return StartupStep("C")
        count = step.version_count + 1 if version == step.version else 1
        if count >= 2:
            return StartupStep("D", version=version)
        return StartupStep("C", version=version, version_count=count)
    if state == "D":
        return StartupStep("E", step.version,
                           agreed_hdlc_rate(local.hdlc_rate, received.hdlc_rate),
                           agreed_pointer(local.pointer, received.pointer))
    if state == "E":
        return StartupStep("F", step.version, step.hdlc_rate, step.pointer)
    return step


# host side

COMMAND_WRITE = 0x02
COMMAND_READ = 0x03


def spi_write(address, words):
    """MOSI bytes of one write transfer."""
    data = bytes([COMMAND_WRITE, address >> 8 & 0xFF, address & 0xFF])
    for word in words:
        data += word.to_bytes(4, "big")
    return data


def spi_read(address, count):
    """MOSI bytes of one read transfer: command, address, dummy byte, then zeros."""
    return bytes([COMMAND_READ, address >> 8 & 0xFF, address & 0xFF, 0]) + bytes(4 * count)


@dataclass(frozen=True)
class Register:
    """fixed marks the bits whose value after reset does not depend on the PHY or the link."""
    address: int
    name: str
    access: str
    reset: int = 0
    fixed: int = 0xFFFFFFFF


REGISTERS = [
    Register(0x0000, "ID", "RO", 0x43505249),
    Register(0x0001, "VERSION", "RO", 0x00010000),
    Register(0x0002, "CTRL", "RW", 0x00000066),
    Register(0x0003, "SOFT_RESET", "W", 0),
    Register(0x0004, "LINK_STATUS", "RO", 0x00000008, 0xFFFFFF1F),
    Register(0x0005, "CM_LOCAL", "RW", 0x00140102),
    Register(0x0006, "CM_AGREED", "RO", 0),
    Register(0x0007, "L1_STATUS", "RO", 0),
    Register(0x0008, "L1_TX", "RW", 0),
    Register(0x0009, "ALARM_MASK", "RW", 0x0000001F),
    Register(0x000A, "IRQ_STATUS", "RW1C", 0),
    Register(0x000B, "IRQ_ENABLE", "RW", 0),
    Register(0x000C, "EB_STATUS", "RO", 0, 0xFFFFFFE0),
    Register(0x000D, "CODE_ERRORS", "RC", 0),
    Register(0x000E, "FRAME_NUMBER", "RO", 0),
    Register(0x0010, "CW_CTRL", "RW", 0),
    Register(0x0020, "HDLC_TX_DATA", "W", 0),
    Register(0x0021, "HDLC_TX_COMMIT", "W", 0),
    Register(0x0022, "HDLC_TX_STATUS", "RO", 0x00000100),
    Register(0x0023, "HDLC_RX_STATUS", "RO", 0),
    Register(0x0024, "HDLC_RX_RELEASE", "W", 0),
    Register(0x0025, "HDLC_COUNTERS", "RC", 0),
    Register(0x0030, "ETH_RMII_RX", "RC", 0),
    Register(0x0031, "ETH_RMII_DROP", "RC", 0),
    Register(0x0032, "ETH_LINK_RX", "RC", 0),
    Register(0x0033, "ETH_LINK_DROP", "RC", 0),
    Register(0x0034, "ETH_TX_COUNT", "RC", 0),
]
