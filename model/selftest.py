"""Model self-test against hand-typed figures: python3 -m model.selftest"""

import sys

from . import cpri_frame, ethernet, hdlc
from .amaryllis_model import (ControlSettings, LinkReceiver, LinkTransmitter, StartupStep,
                              ethernet_source, hdlc_source, spi_read, spi_write, startup_step,
                              uplink_overflow, uplink_take_cycle, sync_places, downlink_end)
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
