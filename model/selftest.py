"""Model self-test against hand-typed figures: python3 -m model.selftest"""

import sys

from . import cpri_frame, ethernet, hdlc
from .amaryllis_model import (ControlSettings, LinkReceiver, LinkTransmitter, StartupStep,
                              ethernet_source, hdlc_source, spi_read, spi_write, startup_step,
                              uplink_overflow, uplink_take_cycle, sync_places, downlink_end,
                              downlink_run, clean_code_counts, clean_words_before_mute, iq_pattern,
                              RELEASE_1_0, RELEASE_1_1)
from .line_code import Decoder, Encoder, code_to_bits, decode, encode

results = {"passed": 0, "failed": 0}


def check(name, got, expected):
    if got == expected:
        results["passed"] += 1
    else:
        results["failed"] += 1
        print(f"FAIL {name}: got {got!r}, expected {expected!r}")


def line(value, control, disparity_positive):
    code, _ = encode(value, control, disparity_positive)
    bits = code_to_bits(code)
    return bits[:6] + " " + bits[6:]


# 8b/10b codes, abcdei fghj, from IEEE 802.3 clause 36 tables
check("K28.5-", line(0xBC, True, False), "001111 1010")
check("K28.5+", line(0xBC, True, True), "110000 0101")
check("K28.1-", line(0x3C, True, False), "001111 1001")
check("K28.7-", line(0xFC, True, False), "001111 1000")
check("K23.7-", line(0xF7, True, False), "111010 1000")
check("D0.0-", line(0x00, False, False), "100111 0100")
check("D3.0-", line(0x03, False, False), "110001 1011")
check("D5.6-", line(0xC5, False, False), "101001 0110")
check("D16.2-", line(0x50, False, False), "011011 0101")
check("D16.2+", line(0x50, False, True), "100100 0101")
check("D21.5", line(0xB5, False, False), "101010 1010")
check("D7.0-", line(0x07, False, False), "111000 1011")
check("D7.0+", line(0x07, False, True), "000111 0100")
check("D17.7- alternate", line(0xF1, False, False), "100011 0111")
check("D11.7+ alternate", line(0xEB, False, True), "110100 1000")
check("D31.7-", line(0xFF, False, False), "101011 0001")
check("K28.5- as PHY word", encode(0xBC, True, False)[0], 0x17C)

# every byte round-trips and keeps disparity within one sub-block
bad = 0
for control, values in ((False, range(256)), (True, (0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC, 0xF7, 0xFB, 0xFD, 0xFE))):
    for value in values:
        for disparity in (False, True):
            code, after = encode(value, control, disparity)
            result = decode(code, disparity)
            if (result.value, result.control, result.code_error, result.disparity_error, result.disparity_positive) != (value, control, False, False, after):
                bad += 1
            if abs(code_to_bits(code).count("1") - 5) > 1:
                bad += 1
check("8b/10b round trip", bad, 0)
check("K28.5- seen at positive disparity", decode(0x17C, True).disparity_error, True)
check("invalid code 0000000000", decode(0x000, False).code_error, True)

# a long random-looking stream never runs past five equal bits
encoder = Encoder()
stream = "".join(code_to_bits(encoder.push((index * 73 + 11) & 0xFF)) for index in range(2000))
stream += code_to_bits(encoder.push(0xBC, True))
check("run length", max(len(run) for run in stream.replace("01", "0 1").replace("10", "1 0").split()), 5)

# CRCs, check values of "123456789"
check("CRC-32 check value", ethernet.crc32(b"123456789"), 0xCBF43926)
check("FCS-16 check value", hdlc.fcs16(b"123456789"), 0x906E)
check("CRC-32 residue", ethernet.crc32_update(0xFFFFFFFF, ethernet.append_fcs(b"123456789")), 0xDEBB20E3)
check("FCS-16 residue", hdlc.fcs16_update(0xFFFF, hdlc.append_fcs(b"123456789")), 0xF0B8)

# HDLC bits
check("flag bits", hdlc.FLAG_BITS, [0, 1, 1, 1, 1, 1, 1, 0])
check("zero insertion", hdlc.stuff(hdlc.byte_bits([0xFF, 0x01])), [1, 1, 1, 1, 1, 0, 1, 1, 1, 1, 0, 0, 0, 0, 0, 0, 0])

# HDLC receiver: short gap between flags is idle, early 1s are no abort
receiver = hdlc.Receiver()
receiver.push_bits(hdlc.FLAG_BITS + [0, 0, 0] + hdlc.frame_bits(b"\x01\x02")
                   + hdlc.FLAG_BITS + [1] * 8 + hdlc.FLAG_BITS
                   + hdlc.abort_bits(b"\x10\x20") + hdlc.FLAG_BITS
                   + hdlc.frame_bits(b"\x30") + hdlc.FLAG_BITS)
check("HDLC receiver rules", (receiver.frames, receiver.fcs_errors, receiver.aborts), ([b"\x01\x02"], 1, 1))

shared = hdlc.Receiver()
shared.push_bits(hdlc.frames_bits([b"\x01\x02", b"\x03\x04\x05"]))
check("HDLC frames sharing a flag", shared.frames, [b"\x01\x02", b"\x03\x04\x05"])
check("HDLC shared flags", len(hdlc.frames_bits([b"\x00\x00", b"\x00\x00"])), 8 + 32 + 8 + 32 + 8)

# inactive channels send table words
quiet = cpri_frame.build_hyperframe(ControlSettings(hdlc_active=False, ethernet_active=False), 0, 0,
                                    lambda x, w: 0, table=list(range(256)))
check("inactive channel words", [quiet.control_word(x) for x in (1, 65, 20, 255, 3)], [1, 65, 20, 255, 3])

# 4B/5B code groups, clause 24, line order
check("/J/K/", ethernet.START_J + ethernet.START_K, "1100010001")
check("/T/R/", ethernet.END_T + ethernet.END_R, "0110100111")
check("data 0, 1, 5 and F", [ethernet.DATA_GROUPS[index] for index in (0, 1, 5, 15)], ["11110", "01001", "01011", "11101"])
check("byte 0x5A on the link", ethernet.link_bits(b"\x5a")[10:20], [1, 0, 1, 1, 0, 0, 1, 0, 1, 1])

# RMII preamble and SFD
check("RMII SFD dibits", ethernet.rmii_dibits(b"")[-4:], [1, 1, 1, 3])
check("RMII byte dibits", ethernet.rmii_dibits(b"\x1b")[32:], [3, 2, 1, 0])

# SPI transfers
check("SPI write", spi_write(0x0123, [0xA1B2C3D4]).hex(), "020123a1b2c3d4")
check("SPI read", spi_read(0x0400, 1).hex(), "030400" + "00" * 5)

# hyperframes at both rates, aligned at every comma offset
for wide in (True, False):
    rate = "1228.8" if wide else "614.4"
    settings = ControlSettings(wide=wide, version=2, hdlc_rate=1, pointer=20, l1=0)
    hdlc_frames = [b"\x01\x02\x03\x04", bytes(range(0xF8, 0x100))]
    ethernet_frames = [ethernet.append_fcs(bytes(range(60))), ethernet.append_fcs(bytes(200))]
    transmitter = LinkTransmitter(settings, hfn=148, bfn=4095)
    transmitter.hdlc = hdlc_source(hdlc_frames)
    transmitter.ethernet = ethernet_source(ethernet_frames)
    receiver = LinkReceiver(wide)
    hfns = []
    errors = 0
    for index in range(6):
        frame, codes = transmitter.next_hyperframe()
        if index == 0:
            check(f"{rate} codes per hyperframe", len(codes), 8192 if wide else 4096)
            check(f"{rate} first code", codes[0], 0x17C)
            if wide:
                check("1228.8 second code is D16.2+", code_to_bits(codes[1]), "1001000101")
            bits = cpri_frame.codes_to_line_bits(codes)
            found = [cpri_frame.find_comma(cpri_frame.line_bits_to_words(bits, offset)) for offset in range(10)]
            check(f"{rate} comma offsets", found, [(0, offset) for offset in range(10)])
        received = receiver.push_hyperframe(codes)
        hfns.append((received.hfn, received.bfn))
        errors += received.code_errors
    check(f"{rate} HFN and BFN", hfns, [(148, 4095), (149, 4095), (0, 0), (1, 0), (2, 0), (3, 0)])
    check(f"{rate} code errors", errors, 0)
    check(f"{rate} HDLC frames", receiver.hdlc.frames, hdlc_frames)
    check(f"{rate} Ethernet frames", receiver.ethernet.frames, ethernet_frames)
    check(f"{rate} HDLC words", cpri_frame.hdlc_words(1), [1, 65, 129, 193])
    check(f"{rate} Ethernet words", len(cpri_frame.ethernet_words(20)), 4 * 44)

# startup negotiation: offer version 2, HDLC 1, pointer 20; peer sends 1, 1, 32
local = ControlSettings()
peer = LinkReceiver(True).push_hyperframe(
    LinkTransmitter(ControlSettings(version=1, hdlc_rate=1, pointer=32)).next_hyperframe()[1])
step = StartupStep("B")
states = []
for _ in range(6):
    step = startup_step(step, local, peer, hf_sync=True)
    states.append(step.state)
check("startup states", states, ["C", "C", "D", "E", "F", "F"])
check("agreed values", (step.version, step.hdlc_rate, step.pointer), (1, 1, 32))

# uplink FIFO level: a word every ul_iq_clk period of two cycles, 0.4 cycle
# after a clk_core edge
words = [0.4 + 2 * n for n in range(40)]
check("uplink FIFO with nothing taken", uplink_overflow(words, [], 2), 32)
check("uplink FIFO with one word taken", uplink_overflow(words, [10], 2), 33)
check("uplink take after the edge before word 32", uplink_overflow(words, [63], 2), 32)
check("uplink take before the edge before word 32", uplink_overflow(words, [62], 2), 33)
check("uplink takes of W=1 and W=15", (uplink_take_cycle(100, 1), uplink_take_cycle(100, 15)), (98, 126))

# downlink after the far end switches rate: sync falls at the second missing
# K28.5, or later when noise decodes as a K28.5 in its place
check("sync places", sync_places([True, False, True, False, False, True, True]),
      ["sync", "sync", "sync", "sync", "hunt", "acquire", "sync"])
check("downlink end at 1228.8", downlink_end([True, False, False], True), (16361, 14))
check("downlink end at 614.4", downlink_end([True, False, False], False), (16361, 15))
check("downlink end after a noise K28.5", downlink_end([True, False, True, False, False], True), (32745, 14))

# release 1.1 downlink code errors
# The decoder's disparity follows the received sub-blocks, so 111000 and 1100
# leave it negative even where the sender was positive.
check("received 111000 1100 at positive disparity", decode(int("0011000111", 2), True).disparity_positive, False)
check("received 000111 0011 at negative disparity", decode(int("1100111000", 2), False).disparity_positive, True)
check("clean codes at each disparity", clean_code_counts(), (268, 268))


def downlink_codes(wide, hyperframes, words=None):
    words = words or {}

    def iq(hfn, x, w, wide_):
        value = words.get((hfn, x, w), iq_pattern(hfn, x, w, wide_))
        return value if wide_ else value & 0xFF

    transmitter = LinkTransmitter(ControlSettings(wide=wide), iq=iq)
    frames, codes = [], []
    for _ in range(hyperframes):
        frame, hyperframe_codes = transmitter.next_hyperframe()
        frames.append(frame)
        codes += hyperframe_codes
    return frames, codes


def code_at(wide, hyperframe, x, w, byte=0):
    per_word = 2 if wide else 1
    return ((hyperframe * 256 + x) * 16 + w) * per_word + byte


def flag_one(codes, index):
    """Change one bit of a code so that the decoder flags it and keeps the sender's disparity."""
    decoder = Decoder()
    for code in codes[:index]:
        decoder.push(code)
    after = decode(codes[index], decoder.disparity_positive).disparity_positive
    for bit in range(10):
        result = decode(codes[index] ^ 1 << bit, decoder.disparity_positive)
        if (result.code_error or result.disparity_error) and result.disparity_positive == after:
            codes[index] ^= 1 << bit
            return
    raise ValueError("no such bit")


def changed_slots(run, frames):
    """Slots that differ from the words sent, as (hyperframe, X, W): (valid, frame, data)."""
    changed = {}
    for (hyperframe, x, w), slot in run.slots.items():
        sent = (0, 0, 0) if w == 0 else (1, int(w == 1), frames[hyperframe].iq_word(x, w))
        if slot != sent:
            changed[(hyperframe, x, w)] = slot
    return changed


def burst_codes(wide, last_byte, hyperframes=3):
    """15 flagged codes in X=40 and a 16th on W=1 of X=41, its low or its high byte."""
    per_word = 2 if wide else 1
    frames, codes = downlink_codes(wide, hyperframes)
    for index in [code_at(wide, 0, 40, w, per_word - 1) for w in range(1, 16)] + [code_at(wide, 0, 41, 1, last_byte)]:
        flag_one(codes, index)
    return frames, codes


# windows end in cycle 8,190 of every hyperframe, as in the interface example
WINDOW_START = 8191

for wide in (True, False):
    rate = "1228.8" if wide else "614.4"
    per_word = 2 if wide else 1

    # one flagged code per word mutes that word alone
    frames, codes = downlink_codes(wide, 1)
    for w in (2, 5, 9):
        flag_one(codes, code_at(wide, 0, 10, w, per_word - 1))
    check(f"{rate} one error per word", changed_slots(downlink_run(codes, wide), frames),
          {(0, 10, 2): (1, 0, 0), (0, 10, 5): (1, 0, 0), (0, 10, 9): (1, 0, 0)})

    # bit h of D10.2 flips the decoder's disparity, and D0.0 after it is flagged too
    frames, codes = downlink_codes(wide, 1, {(0, 20, 4): 0x0000 if wide else 0x03,
                                             (0, 20, 5): 0x4A4A, (0, 20, 6): 0x0000})
    bad = code_at(wide, 0, 20, 5, per_word - 1)
    decoder = Decoder()
    for code in codes[:bad]:
        decoder.push(code)
    check(f"{rate} disparity before W=5 negative", decoder.disparity_positive, False)
    check(f"{rate} W=5 last code", code_to_bits(codes[bad]), "0101010101")
    codes[bad] ^= 1 << 8
    run = downlink_run(codes, wide)
    check(f"{rate} two flags from one bad code", run.flags, [bad, bad + 1])
    check(f"{rate} two words muted", [run.slots[(0, 20, w)] for w in (4, 5, 6, 7)],
          [(1, 0, frames[0].iq_word(20, 4)), (1, 0, 0), (1, 0, 0), (1, 0, frames[0].iq_word(20, 7))])
    check(f"{rate} two words muted and no other", list(changed_slots(run, frames)), [(0, 20, 5)])

    # D21.5 received as D22.5 is valid at the same disparity and passes
    frames, codes = downlink_codes(wide, 1, {(0, 30, 3): 0xB5B5})
    codes[code_at(wide, 0, 30, 3)] ^= 0b11
    run = downlink_run(codes, wide)
    check(f"{rate} valid substitution unmarked", (run.flags, changed_slots(run, frames)),
          ([], {(0, 30, 3): (1, 0, 0xB5B6 if wide else 0xB6)}))

    # 15 flags in a window mute only their words
    frames, codes = burst_codes(wide, 0)
    codes[code_at(wide, 0, 41, 1)] = downlink_codes(wide, 1)[1][code_at(wide, 0, 41, 1)]
    run = downlink_run(codes, wide, window_start=WINDOW_START)
    changed = changed_slots(run, frames)
    check(f"{rate} 15 flags, no burst mute", (run.burst, sorted(changed) == [(0, 40, w) for w in range(1, 16)],
                                              set(changed.values())), ([], True, {(1, 0, 0), (1, 1, 0)}))

    # the 16th flag starts the burst mute, which ends at W=1 two hyperframes on
    for last_byte in range(per_word):
        frames, codes = burst_codes(wide, last_byte)
        run = downlink_run(codes, wide, window_start=WINDOW_START)
        changed = changed_slots(run, frames)
        first = 1316 + last_byte + (0 if wide else 1) + 3
        word_muted = last_byte == 1 or not wide
        check(f"{rate} burst mute cycles, 16th on byte {last_byte}", run.burst, [[first, 16388]])
        check(f"{rate} slot of the 16th flag, byte {last_byte}", changed[(0, 41, 1)], (1, 1, 0) if word_muted else (0, 0, 0))
        check(f"{rate} next slot, byte {last_byte}", changed[(0, 41, 2)], (0, 0, 0))
        check(f"{rate} last muted slot and release", ((1, 255, 15) in changed, (2, 0, 1) in changed), (True, False))
        check(f"{rate} muted slots, byte {last_byte}",
              sum(1 for slot in changed.values() if slot == (0, 0, 0)), 7065 - int(word_muted))

        release_1_0 = downlink_run(codes, wide, RELEASE_1_0, window_start=WINDOW_START)
        check(f"{rate} release 1.0 keeps every slot valid",
              sum(1 for (hyperframe, x, w), slot in release_1_0.slots.items() if w and slot[0] != 1), 0)

    # a 16th flag counted in the window's last cycle starts no burst mute
    frames, codes = burst_codes(wide, 0)
    codes[code_at(wide, 0, 41, 1)] = downlink_codes(wide, 1)[1][code_at(wide, 0, 41, 1)]
    for k, expected in (((8187, []), (8186, [[8191, 16388]])) if wide else ((4093, []), (4092, [[8190, 16388]]))):
        edge = list(codes)
        flag_one(edge, k)
        check(f"{rate} 16th flag decoded at code {k}", downlink_run(edge, wide, window_start=WINDOW_START).burst, expected)

# a burst across a window end: 15 flags before it and 16 after it at 1228.8 Mbit/s
frames, codes = downlink_codes(True, 4)
before = [8187 - 2 * i for i in range(15)]
after = [code_at(True, 1, 0, w, 1) for w in range(1, 16)] + [code_at(True, 1, 1, 1, 1)]
for index in before + after[:-1]:
    flag_one(codes, index)
run = downlink_run(codes, True, window_start=WINDOW_START)
check("15 and 15 flags across a window end", run.burst, [])
flag_one(codes, after[-1])
run = downlink_run(codes, True, window_start=WINDOW_START)
changed = changed_slots(run, frames)
check("15 and 16 flags across a window end", run.burst, [[8192 + 37 + 3, 3 * 8192 + 4]])
check("slots at the 16th flag of the second window", (changed[(1, 1, 1)], changed[(1, 1, 2)]), ((1, 1, 0), (0, 0, 0)))

# unmarked words with random bits after a far-end rate change
for wide, mean, reach in ((True, "1.50", 20), (False, "11.34", 54)):
    rate = "1228.8" if wide else "614.4"
    spread = clean_words_before_mute(wide)
    tail = [sum(chance for words, chance in spread.items() if words >= count) for count in (reach - 1, reach)]
    check(f"{rate} mean clean words before the mute", f"{float(sum(words * chance for words, chance in spread.items())):.2f}", mean)
    check(f"{rate} clean words reached below 1e-12", (tail[0] >= 1e-12, tail[1] < 1e-12), (True, True))

# HDLC transmit window: 5 bytes in three words, a refused commit, 6 bytes
queue = hdlc.TransmitQueue()
starts = []
for words, length in ((3, 5), (1, 1), (2, 6)):
    for _ in range(words):
        queue.write()
    starts.append(queue.commit(length))
check("HDLC transmit starts", starts, [0, None, 2])
queue.send()
starts = []
for length in (250, 250, 250, 200, 5, 60, 2):
    for _ in range((length + 3) // 4):
        queue.write()
    starts.append(queue.commit(length))
    if len(queue.waiting) > 2:
        queue.send()
check("HDLC transmit starts after sends, wrapping after word 255", starts, [4, 67, 130, 193, 243, 245, 4])

# HDLC frame cut at every control-word boundary before its FCS ends, at both
# rates and any phase: never good, never an abort, and an FCS error once two
# bytes of line bits arrived (fewer than 8 bits after zero deletion are idle)
outcomes = set()
for wide in (True, False):
    width = 16 if wide else 8
    for data in (b"\xff\x7e\x00\x01\xfe\xff\xff\x3f", bytes(range(8))):
        frame_end = 16 + len(hdlc.stuff(hdlc.byte_bits(hdlc.append_fcs(data))))
        for lead in range(8):
            for words in range((frame_end - lead + width - 1) // width):
                receiver = hdlc.Receiver()
                receiver.push_bits(hdlc.cut_frame_bits(data, words, wide, lead))
                received = words * width + lead - 16
                outcomes.add((receiver.frames == [], receiver.aborts,
                              receiver.fcs_errors == 1 or (received < 16 and receiver.fcs_errors == 0)))
check("HDLC cut frames", outcomes, {(True, 0, True)})

# Ethernet: a good frame with no room counts only as dropped
counters = ethernet.ReceiveCounters()
for status, room in (("good", True), ("fcs", True), ("runt", True), ("code", True), ("good", False), ("fcs", False)):
    counters.frame_end(status, room)
check("ETH_LINK_RX and the drop count", (counters.register(), counters.dropped), (0x02020001, 1))

print(f"{results['passed']} passed, {results['failed']} failed")
sys.exit(1 if results["failed"] else 0)
