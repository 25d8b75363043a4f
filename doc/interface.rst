Amaryllis-CPRI interface
========================

Amaryllis-CPRI has four neighbours: the SFP module through its PHY macro,
the front-end FPGA on two IQ buses, an Ethernet PHY on RMII and a host on
SPI. Each is described here as seen at the pins, fully enough for a testbench
to check every output from this document alone. Cycle counts are
``clk_core`` cycles of 8.138 ns. Releases 1.0 and 1.1 behave alike at every
pin except in two places, which say what each release does: the downlink's
handling of code errors and the hold of ``spi_irq_n``. Both releases read
0x00010000 in ``VERSION``.

Pins
----

All signal pads are 3.3 V IHP IO cells. Outputs are always driven, with no
tri-state. The order of the pads around the die is in :doc:`specification`.

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - pad cell
     - clock
     - function
   * - ``clk_core``
     - in
     - ``IOPadIn``
     -
     - 122.88 MHz core clock, south-east corner site
   * - ``rst_n``
     - in
     - ``IOPadIn``
     - async
     - chip reset, active low
   * - ``test_mode``
     - in
     - ``IOPadIn``
     - static
     - 0 in operation, 1 puts every domain on ``clk_core`` and bypasses the
       reset synchronisers
   * - ``scan_en``
     - in
     - ``IOPadIn``
     - static
     - scan shift enable, also the test enable of every clock gate
   * - ``tick_10ms``
     - out
     - ``IOPadOut4mA``
     - ``rx_clk``
     - received 10 ms frame boundary
   * - ``alarm``
     - out
     - ``IOPadOut4mA``
     - ``clk_core``
     - high while an alarm enabled in ``ALARM_MASK`` is active
   * - ``dl_iq_data[15:0]``
     - out
     - ``IOPadOut16mA``
     - ``dl_iq_clk``
     - downlink IQ word, scan outputs in test mode
   * - ``dl_iq_valid``, ``dl_iq_frame``
     - out
     - ``IOPadOut16mA``
     - ``dl_iq_clk``
     - word valid, first IQ word of a basic frame
   * - ``dl_iq_clk``
     - out
     - ``IOPadOut16mA``
     -
     - forwarded 61.44 MHz clock
   * - ``ul_iq_data[15:0]``
     - in
     - ``IOPadIn``
     - ``ul_iq_clk``
     - uplink IQ word, scan inputs in test mode
   * - ``ul_iq_valid``, ``ul_iq_frame``
     - in
     - ``IOPadIn``
     - ``ul_iq_clk``
     - word valid, first IQ word of a frame
   * - ``ul_iq_clk``
     - in
     - ``IOPadIn``
     -
     - the FPGA's 61.44 MHz clock
   * - ``rmii_ref_clk``
     - in
     - ``IOPadIn``
     -
     - 50 MHz RMII reference clock
   * - ``rmii_crs_dv``, ``rmii_rxd[1:0]``
     - in
     - ``IOPadIn``
     - ``rmii_ref_clk``
     - RMII receive
   * - ``rmii_tx_en``, ``rmii_txd[1:0]``
     - out
     - ``IOPadOut4mA``
     - ``rmii_ref_clk``
     - RMII transmit
   * - ``spi_sclk``
     - in
     - ``IOPadIn``
     -
     - SPI clock, at most 20 MHz, idle low
   * - ``spi_cs_n``, ``spi_mosi``
     - in
     - ``IOPadIn``
     - ``spi_sclk``
     - SPI chip select (active low) and data in
   * - ``spi_miso``
     - out
     - ``IOPadOut4mA``
     - ``spi_sclk``
     - SPI data out, driven even while ``spi_cs_n`` is high
   * - ``spi_irq_n``
     - out
     - ``IOPadOut4mA``
     - ``clk_core``
     - interrupt, active low, level
   * - ``phy_rxp``, ``phy_rxn``, ``phy_txp``, ``phy_txn``
     - inout
     - ``IOPadAnalog``
     -
     - serial link to the SFP, PHY only
   * - ``phy_avdd[1:0]``, ``phy_avss[1:0]``
     - inout
     - ``IOPadAnalog``
     -
     - PHY analog supply, PHY only

Sixteen supply pads carry VDD (core, 1.2 V), VSS, IOVDD (3.3 V) and IOVSS,
four of each. Because ``spi_miso`` is never released, the chip must be the
only slave on its SPI bus.

.. list-table:: Pin timing the chip meets (at the pins)
   :header-rows: 1

   * - pins
     - reference
     - figure
   * - ``dl_iq_data``, ``dl_iq_valid``, ``dl_iq_frame``
     - ``dl_iq_clk`` rising, 10 pF load
     - valid 3.0 ns before, held 2.0 ns after
   * - ``ul_iq_data``, ``ul_iq_valid``, ``ul_iq_frame``
     - ``ul_iq_clk`` rising
     - must be valid from 3 ns before to 3 ns after
   * - ``rmii_crs_dv``, ``rmii_rxd``
     - ``rmii_ref_clk`` rising
     - partner clock to output 0 to 12 ns
   * - ``rmii_tx_en``, ``rmii_txd``
     - ``rmii_ref_clk`` rising
     - valid 4 ns before, held 2 ns after
   * - ``spi_mosi``
     - ``spi_sclk`` falling
     - changes at most 10 ns after it and not before it, so the chip has
       15 ns of setup at 20 MHz
   * - ``spi_cs_n``
     - asynchronous
     - see the SPI timing table below
   * - ``spi_miso``
     - ``spi_sclk`` falling
     - valid at most 15 ns after, so the host has 10 ns of setup at 20 MHz
   * - ``tick_10ms``, ``alarm``, ``spi_irq_n``
     -
     - asynchronous, with no timing relation to the host, settled within two
       cycles of their own clock into 10 pF
   * - every signal input, test modes
     - ``clk_core`` rising at the pad, 25 MHz
     - the tester changes it from 10 ns to 20 ns after the edge
   * - every signal output, test modes
     - ``clk_core`` rising at the pad, 25 MHz
     - valid 3 ns before the next edge into 10 pF, not changing before the
       edge

PHY macro pins
--------------

The PHY ``u_phy`` is a hard macro inside the chip. Its core-side pins are
listed here because the PHY simulation model and the testbench work at them.

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - function
   * - ``rx_data[9:0]``
     - out
     - received code bits, ``rx_data[0]`` first in time, valid 3.6 ns after
       ``rx_clk`` rises
   * - ``rx_clk``
     - out
     - recovered clock, one word per rising edge: 122.88 MHz at
       1228.8 Mbit/s, 61.44 MHz at 614.4 Mbit/s
   * - ``tx_data[9:0]``
     - in
     - code to send, ``tx_data[0]`` first in time, sampled on rising
       ``tx_clk`` with 3.2 ns setup and 0.2 ns hold
   * - ``tx_clk``
     - in
     - one rising edge per code: every ``clk_core`` edge at 1228.8 Mbit/s,
       every second edge at 614.4 Mbit/s in the transmit framer's code phase
   * - ``rate_sel``
     - in
     - 1 for 1228.8 Mbit/s, 0 for 614.4 Mbit/s
   * - ``tx_enable``, ``rx_enable``
     - in
     - transmitter and receiver on, both low in state A and ``tx_enable`` low in
       state G
   * - ``loopback``
     - in
     - ``CTRL.LOOPBACK``
   * - ``pll_lock``, ``cdr_lock``, ``rx_los``
     - out
     - PHY status, asynchronous, readable in ``LINK_STATUS`` after two
       ``clk_core`` flops

A word is not aligned to codes. The bit position at which the receive comma
aligner found the K28.5 is the comma offset (0 to 9) in ``EB_STATUS``. At
offset 3, for example, bit ``a`` of each code arrives on ``rx_data[3]``, so a
code fills ``rx_data[9:3]`` of one word and ``rx_data[2:0]`` of the next.

Link format
-----------

Line rates and words
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``rate_sel``
     - line rate
     - word
     - codes per word
     - code rate in the core
   * - 1
     - 1228.8 Mbit/s
     - 16 bits
     - 2
     - one per cycle
   * - 0
     - 614.4 Mbit/s
     - 8 bits
     - 1
     - one every second cycle

At both rates a word takes two cycles, a basic frame is 16 words (W=0 is the
control word, W=1 to 15 are IQ words) and lasts 32 cycles, a hyperframe is
256 basic frames (X=0 to 255), and 150 hyperframes (HFN 0 to 149) make a
10 ms radio frame numbered by BFN (0 to 4095). Byte 0 of a 16-bit word is
bits [7:0] and is sent first. Codes follow the tables of IEEE 802.3, clause
36, with the bits ``abcdei fghj`` sent ``a`` first. The running disparity of
the transmitter starts negative after reset.

For example, the first two codes of a hyperframe at 1228.8 Mbit/s, starting
from negative disparity, are K28.5 = ``001111 1010`` and D16.2 =
``100100 0101``. As ``tx_data`` values with bit ``a`` in bit 0 they read
0x17C and 0x289.

Control words
~~~~~~~~~~~~~

Control word X belongs to subchannel Ns = X mod 64 with index Xs = X div 64.
The chip generates the words in the table and takes every other word it
sends from the host's transmit table (``CW_TX_TABLE``). Received words of
every X are stored for the host. A generated field sits at the low end of the
word, and the bits above it are 0. At 614.4 Mbit/s only the low byte exists.

.. list-table::
   :header-rows: 1

   * - X
     - content sent by the chip
     - use of the received word
   * - 0
     - K28.5, and D16.2 (0x50) as byte 1 at 1228.8 Mbit/s
     - hyperframe sync
   * - 64
     - HFN
     - ``FRAME_NUMBER[23:16]``
   * - 128, 192
     - BFN[7:0], BFN[11:8] in bits [3:0]
     - ``FRAME_NUMBER[11:0]``
   * - 2
     - protocol version (``CM_LOCAL[7:0]`` before state D, agreed after)
     - version negotiation
   * - 66
     - HDLC rate code in [2:0] (offered before D, agreed after)
     - C&M negotiation
   * - 130
     - L1 bits: [0] reset request, [1] RAI, [2] SDI, [3] LOS, [4] LOF
     - ``L1_STATUS[4:0]``
   * - 194
     - Ethernet pointer p in [5:0] (offered before D, agreed after)
     - C&M negotiation
   * - 1, 65, 129, 193
     - HDLC bits while the HDLC channel is active, else the table
     - HDLC receiver while active
   * - Ns = p to 63, every Xs
     - Ethernet bits while the Ethernet channel is active, else the table
     - Ethernet receiver while active
   * - every other X
     - ``CW_TX_TABLE`` word X
     - stored only

The transmitted HFN and BFN are those of the hyperframe being received, so
the chip's frame numbering follows the far end. Without sync the HFN and BFN
that the chip sends are not defined. The transmitted L1 bits are
``L1_TX[0]`` as reset request, ``L1_TX[2]`` as SDI, local LOS, local LOF, and
RAI = local LOS or local LOF.

The subchannel 2 fields (X = 2, 66, 130, 194) are taken only while
hyperframe sync is held, and each keeps its last received value.

C&M bits and the two channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A channel's bit stream runs through its control words in the order of X
within the hyperframe and continues in the next hyperframe. Within each word
bit 0 goes first, then bit 1 and so on, 16 bits a word at 1228.8 Mbit/s and
8 at 614.4 Mbit/s. The HDLC channel therefore carries 64 or 32 bits per
hyperframe (960 or 480 kbit/s). The Ethernet channel carries
4 x (64 - p) words per hyperframe, 2,816 bits at p = 20 and 1228.8 Mbit/s
(42.2 Mbit/s of code groups, 33.8 Mbit/s of frame data).

HDLC frames are delimited by flags (0x7E) and carry the data bytes, LSB first,
followed by the FCS-16 of RFC 1662 (CRC-16/X.25, sent complemented, low byte
first). A 0 is inserted after every five consecutive 1s between the flags.
Seven consecutive 1s are an abort. The line is idle with flags. A frame must
hold at least 2 data bytes plus the FCS and a whole number of bytes. The
transmitter sends one flag between frames and never sends an abort. The
receiver accepts frames that share a flag, and it ignores fewer than 8 bits
between two flags.

Ethernet frames use the 4B/5B code groups of IEEE 802.3, clause 24. Each code
group is sent with the leftmost bit of the clause's table first, so /J/ goes
out as 1, 1, 0, 0, 0. A frame is sent as /J/K/, then the MAC frame from the
destination address through the FCS with the low nibble of each byte first,
then /T/R/. There is no preamble or SFD on the link. The line is idle with
/I/ (11111), and the transmitter sends at least two /I/ between frames. The
receiver looks for /I/J/K/ (15 bits) at every bit position, so idle need not
be a whole number of code groups. Any code group other than a data group
before /T/R/, or a /T/ not followed by /R/, ends the frame as a code error.
Frames of 64 to 1,522 bytes, FCS included, are valid. Shorter frames are
runts, longer ones oversize.

For example, the byte 0x5A goes out as data A (10110) and then data 5
(01011).

Startup
~~~~~~~

The chip runs the radio-equipment side of CPRI startup. ``LINK_STATUS[2:0]``
shows the state and every change sets ``IRQ_STATUS[0]``.

.. list-table::
   :header-rows: 1

   * - state
     - code
     - behaviour
     - leaves for
   * - A, standby
     - 0
     - PHY ``tx_enable`` and ``rx_enable`` low
     - B when ``CTRL.LINK_EN`` is 1
   * - B, L1 sync and rate
     - 1
     - PHY on, the transmitter runs at the current rate. With
       ``CTRL.RATE_AUTO`` the rate toggles after every 4 hyperframe periods
       (32,768 cycles) without sync, counted from entry to B, and a rate that
       reached sync is kept when the link falls back to B. Without
       ``RATE_AUTO``, and in state A, the rate is ``CTRL.RATE``. The count
       runs from entry to B with ``RATE_AUTO`` at 0 as well, so
       ``RATE_AUTO`` set in B toggles the rate when the count next reaches a
       multiple of 32,768 cycles. A ``CTRL.RATE`` written while ``RATE_AUTO``
       is 1 is taken once ``RATE_AUTO`` is cleared or the link returns to A.
     - C at hyperframe sync
   * - C, protocol setup
     - 2
     - sends the offered version. A received version of 1 or 2 that is not
       above the offer is agreed when it arrives in two consecutive X=2
       words. A changed or unacceptable value restarts the count.
     - D
   * - D, C&M setup
     - 3
     - takes the X=66 and X=194 words of the hyperframe in which D was
       entered. Agreed HDLC rate = received code if it is 0 or 1 and not
       above the offer, else 0. Agreed pointer = received p if it is 20 to 63 and the
       offered p is not 0, else 0. From D on the chip sends the agreed values.
     - E at the next hyperframe start
   * - E
     - 4
     - C&M channels carry data
     - F at the next hyperframe start, G if ``CTRL.PASSIVE``
   * - F, operation
     - 5
     - C&M channels carry data
     - G if ``CTRL.PASSIVE``
   * - G, passive link
     - 6
     - PHY ``tx_enable`` low
     - B when ``CTRL.PASSIVE`` is 0

From any state, loss of hyperframe sync or LOS returns to B, and
``CTRL.LINK_EN`` = 0 returns to A. The agreed values clear on the way back to
A or B. ``CM_AGREED`` is valid in E, F and G.
The HDLC channel is active in E and F when the agreed HDLC rate is 1 and
``CTRL.HDLC_EN`` is set. The Ethernet channel is active in E and F when the
agreed p is not 0 and ``CTRL.ETH_EN`` is set. Downlink IQ runs whenever the
receive framer holds hyperframe sync, and the transmitter carries uplink IQ
whenever it runs.

For example, with the reset values of ``CM_LOCAL`` (version 2, HDLC rate 1,
p = 20) and a far end sending version 1, HDLC rate 1 and p = 32, the chip
agrees version 1, HDLC rate 1 and p = 32.

IQ buses
--------

Both buses carry 16 slots per basic frame at 61.44 MHz, 15 of them with an IQ
word. The chip passes IQ words through unchanged.

Downlink
~~~~~~~~

``dl_iq_clk`` is ``clk_core`` divided by two. ``dl_iq_data``,
``dl_iq_valid`` and ``dl_iq_frame`` change on the ``clk_core`` edge where
``dl_iq_clk`` falls and are stable at its rising edge, where the FPGA samples
them.

.. list-table:: Slots of one basic frame
   :header-rows: 1

   * - slot
     - ``dl_iq_valid``
     - ``dl_iq_frame``
     - ``dl_iq_data``
   * - 1
     - 1
     - 1
     - IQ word W=1
   * - 2 to 15
     - 1
     - 0
     - IQ words W=2 to 15
   * - 16 (the control word's time)
     - 0
     - 0
     - 0

At 1228.8 Mbit/s the IQ word is the received 16-bit word. At 614.4 Mbit/s it
is the received byte in ``dl_iq_data[7:0]`` and ``dl_iq_data[15:8]`` is 0.
Valid words appear only while the receive framer holds hyperframe sync and
after its first hyperframe start. Data is 0 whenever valid is 0.
``dl_iq_clk`` first rises by the third ``clk_core`` edge after ``rst_n`` rises
and keeps running through a
``SOFT_RESET[1]``, in which valid, frame and data fall where it next falls.

Hyperframe sync is lost only at the second K28.5 in a row that is missing
from its place. In release 1.0, when the received stream stops making sense
while sync is held, for example because the far end has switched its line
rate, the chip goes on decoding what it receives until then, and the FPGA sees
every slot as before, with
``dl_iq_valid`` and ``dl_iq_frame`` in their usual places. The data of words
decoded from codes received after the change is not defined, and nothing at
the bus marks them. The host sees the code errors among them in
``CODE_ERRORS`` and ``IRQ_STATUS[13]``. Let hyperframe N be the last one whose
K28.5 was received. The last frame strobe is then that of X=255 in hyperframe
N+1, 16,361 cycles after cycle 0 of N (cycle 0 as under the hyperframe loop
in :doc:`specification`), and ``dl_iq_valid`` stays low from there until sync
returns. At 1228.8 Mbit/s sync falls before W=15 of that last basic frame is
loaded, so its W=15 slot already has ``dl_iq_valid`` low. At 614.4 Mbit/s the
frame has all 15 words. A
code that happens to decode as a K28.5 in the expected place keeps sync for
one more hyperframe. Release 1.1 keeps this end of the downlink and mutes
words before it, as the next section describes.

The phase of ``dl_iq_clk`` is set at each hyperframe start. When it has to
move, ``dl_iq_clk`` stays high for one extra ``clk_core`` cycle, so no pulse
is ever shorter than 8.1 ns.

Downlink code errors in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 adds two rules to the downlink so that words decoded from a
broken stream do not reach the FPGA as good data. A word whose code the
decoder flags leaves with data 0 (word mute), and once 16 codes are flagged
in one window the whole bus goes quiet until the stream is clean again (burst
mute). Hyperframe sync, the comma offset, the transmit framer's flywheel, the
startup state machine, ``CODE_ERRORS`` and the alarms behave exactly as in
release 1.0, and neither rule moves a slot or adds a cycle of latency.

Cycles here are numbered as in the hyperframe loop in :doc:`specification`,
from cycle 0 of the hyperframe, where its K28.5 is or would be. While sync is
held, word W of basic frame X (W=0 is the control word) is complete in cycle
t = 3 + 32X + 2W. At 1228.8 Mbit/s its low byte's code is decoded in cycle
t - 1 and its high byte's in cycle t. At 614.4 Mbit/s its code is decoded in
cycle t. The output registers take the word on the edge that ends cycle
t + 2, so it is at the pins in slot W (slot 16 for W=0) from cycle t + 3. For
example, the frame strobe of X=0 is launched by the edge that starts cycle 8.

A flagged code is one that ``CODE_ERRORS`` counts: a code decoded while sync
is held (the K28.5 that gives sync included) that is not a valid code at the
decoder's running disparity. The decoder keeps its running disparity from the
received sub-blocks, valid or not, by the rules of IEEE 802.3, clause 36. A
6-bit sub-block with more 1s than 0s, or 000111, leaves it positive, one with
fewer 1s, or 111000, leaves it negative, and any other balanced sub-block
leaves it as it was. The 4-bit sub-block does the same with 0011 (positive)
and 1100 (negative).

Word mute
^^^^^^^^^

A word in slots 1 to 15 leaves with ``dl_iq_data`` at 0 when the decoder
flags any of its codes (either code at 1228.8 Mbit/s, its one code at
614.4 Mbit/s). ``dl_iq_valid`` and ``dl_iq_frame`` are as usual. Flags on
the control word's codes mute nothing, since slot 16 has data 0 anyway.

The rule follows the decoder's flags, not the line errors, and the two can
differ in both directions:

- One bad code can flag two codes and mute two words. When the received code
  leaves the decoder's disparity opposite to the sender's, the decoder also
  flags the next code that has an unbalanced sub-block or one of 000111,
  111000, 0011 and 1100, although that code arrived intact. After it the two
  disparities agree again. Codes whose sub-blocks are all balanced pass
  unflagged in between, so the second flag can fall in the same word, in the
  next slot, in a later basic frame, or in the control word's time (slot 16,
  valid 0), and at the latest at the next K28.5.
- A code corrupted into another code that is valid at the decoder's disparity
  is not flagged, and its word leaves with wrong data and valid 1. A single
  bit error that gives a valid code always moves the decoder's disparity, so
  a later code is then flagged as above. Errors in two or more bits can give
  a valid code with the same disparity, and then nothing is flagged. For
  example D21.5 (``101010 1010``) received as D22.5 (``011010 1010``) passes
  as 0xB6.

For example, take running disparity negative before IQ word W=5 at
1228.8 Mbit/s, with W=5 = 0x4A4A (D10.2, D10.2) and W=6 = 0x0000 (D0.0, D0.0).
The line carries ``010101 0101``, ``010101 0101``, ``100111 0100``,
``100111 0100``, and the sender's disparity stays negative throughout. If
bit h of the second code is received wrong, as ``010101 0111``, the decoder
flags it (it is not a code at negative disparity) and its 4-bit sub-block
leaves the decoder's disparity positive. The next code, ``100111 0100``,
has a 6-bit sub-block with more 1s, which is a disparity error at positive
disparity, so it is flagged too, and its sub-blocks bring the decoder back to
negative. The last code is clean. Slots 5 and 6 both leave with valid 1 and
data 0. At 614.4 Mbit/s the same bytes (W=5 = 0x4A, W=6 = 0x00) mute the
same two slots.

Burst mute
^^^^^^^^^^

Flags are counted in the windows of 8,192 cycles that local LOS uses. The
windows run free of the hyperframe. Counting the rising ``clk_core`` edges
at which ``rst_n`` is high as 1, 2, 3 and so on, window n is the 8,192 cycles
that start at edge 2 + 8,192n. ``SOFT_RESET[1]`` restarts them where the link
datapath leaves reset. At the pins the end of a window is seen when it held
16 flags or more: local LOS (``L1_STATUS[8]``) rises in cycle e + 2, where e
is the window's last cycle.

The flag of a code decoded in cycle c counts in cycle c + 1, in the window
that holds that cycle. When a window counts its 16th flag in any cycle but its last, the burst
mute starts. Every word complete in cycle c + 1 or later, c being the decode
cycle of that 16th flagged code, then leaves with ``dl_iq_valid``,
``dl_iq_frame`` and ``dl_iq_data`` all 0. In slots:

- At 614.4 Mbit/s the word of the 16th flagged code leaves with valid 1 and
  data 0 (word mute) and every later slot has valid 0.
- At 1228.8 Mbit/s, when the 16th flagged code is a word's low byte, that
  word's slot is the first with valid 0. When it is the high byte, that slot
  has valid 1 and data 0 and the next slot is the first with valid 0.

A 16th flag that counts in the last cycle of its window (its code decoded in
the window's second last cycle) starts no burst mute, although local LOS
rises at the end of that window as in release 1.0. The next window counts
from 0 again. Flags after the 16th change nothing.

The mute ends at a hyperframe start. While sync is held, the receive framer
marks the hyperframe start in cycle 4 of every hyperframe, also in the one
that gives sync and in one whose K28.5 is missing for the first time. The mute
ends there when both of these hold:

- the last window that ended in cycle 3 or earlier counted fewer than 16
  flags, and
- the window that holds cycle 4 has counted fewer than 16 flags in its
  cycles up to cycle 3.

Slots are then as usual from W=1 of that hyperframe (word mute still
applies). Otherwise the next hyperframe start is tried. The mute stays on
while sync is lost, because there is no hyperframe start, so after a far-end
rate change it normally ends in the first hyperframe in sync on the new
stream. ``rst_n`` and ``SOFT_RESET[1]`` clear it.

For example, at either rate with window edges falling so that every window
ends in cycle 8,190 of a hyperframe, 15 flagged codes in basic frame X=40
of hyperframe H mute only their own words. A 16th flagged code on W=1 of
X=41 (decoded in cycle 1,316 at 1228.8 Mbit/s if it is the low byte, or
in cycle 1,317 if it is the high byte or at 614.4 Mbit/s) starts the burst
mute as listed above. The window ending in cycle 8,190 of H had 16 flags, so
the hyperframe start of H+1 keeps the mute. The window that ends in cycle
8,190 of H+1 is clean, so the mute ends at the start of H+2, whose W=1 is the
first valid slot again.

The mute has no register bit of its own. The host sees it through local LOS,
which rises in cycle e + 2 after the window that muted (``L1_STATUS[8]``,
with ``IRQ_STATUS[1]`` and the ``alarm`` pin following as in release 1.0),
and through
``CODE_ERRORS`` and ``IRQ_STATUS[13]``, which count and report every flag as
in release 1.0. Local LOS returns the startup state machine to B, as it does
in release 1.0.

Unmarked words after a far-end rate change
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

After the far end switches its rate, the words that still reach the FPGA
with valid 1 and their data are those decoded cleanly from the new stream
before the burst mute starts. The change can fall anywhere against the
windows, so one window can end after counting 16 flags from the new stream
with the 16th in its last cycle, and the next window then needs 16 more.
When the new stream is broken throughout, so that a whole window sees far
more than 16 flags, the mute therefore starts after the 32nd flag at the
latest. Any number of clean
codes can come between two flags, so without an assumption about the received
bits there is no bound below release 1.0's. A stream that gives fewer than 16
flags per window lets every unflagged word through until sync falls: up to 7,679 words
at 1228.8 Mbit/s and 7,680 at 614.4 Mbit/s, the last frame strobe coming
16,361 cycles after cycle 0 of hyperframe N as above, and one hyperframe
(3,840 words) more for each K28.5 decoded in its place.

With random bits after the change, every 10-bit group equally likely and
independent of the others, the bound is small. Of the 1,024 groups the
decoder takes exactly 268 as valid at negative disparity and 268 at positive
disparity (256 data and 12 control codes each), so every group is clean with
probability 268/1,024 = 0.262 whatever the disparity, and the flags are
independent. Counting clean words before the 32nd flag, with control words
counted as IQ words to stay on the safe side:

.. list-table:: Clean words before the burst mute, random bits
   :header-rows: 1

   * - line rate
     - word clean
     - mean
     - reached with probability below 10\ :sup:`-12`
   * - 1228.8 Mbit/s
     - 0.0685
     - 1.5 (1.7 if the change falls between the two codes of a word)
     - 20
   * - 614.4 Mbit/s
     - 0.262
     - 11.3
     - 54

So with random bits at most 19 words at 1228.8 Mbit/s and 53 at
614.4 Mbit/s pass unmarked, except with a probability below 10\ :sup:`-12`
per rate change.

Uplink
~~~~~~

The FPGA drives ``ul_iq_*`` on rising ``ul_iq_clk`` edges and the chip
samples on the rising edge. A frame is 15 words with ``ul_iq_valid`` high,
the first marked by ``ul_iq_frame``. The FPGA may put slots with
``ul_iq_valid`` low anywhere, and the chip ignores them. At 614.4 Mbit/s the
chip sends ``ul_iq_data[7:0]``.

The marked word goes into slot W=1 of a transmit basic frame and the rest
follow in order. The FPGA's frame may have any phase against the transmit
frame. A stream starts only when three words are in the FIFO, and its marked
word then waits for the next W=1 slot. From the three-word start, the
two-flop pointer synchroniser and up to one basic frame of waiting, a word is
held for up to 41 cycles at the worst phase. After the stream restarts on a
mark after an error (an FPGA frame without its idle slot, for example), the
mark waits one basic frame more, so a word is held for up to 66 cycles until
the next restart or reset of the FIFO. The uplink delay can therefore grow by
one basic frame after an error. A frame that is not 15 words long, a FIFO
overflow or a word missing when its slot comes sets ``IRQ_STATUS[12]``. A
stream that stops after a whole frame sets it once, at the first W=1 slot that
finds no frame, so the FPGA must stream without pause. The FIFO then drops words up to the next mark and the
slots without a word carry 0. A frame that runs on past 15 words sets the bit
at its sixteenth word, and the words after it are dropped without setting it
again. The first W=1 slot that then finds no frame sets it once more. A mark
that reaches the head of the FIFO while no frame is running and with 8 or more
words behind it is dropped with its frame too, so that after an error the
stream restarts on a mark that arrives with the FIFO nearly empty. Otherwise
that mark could wait a whole basic frame for its slot and the FIFO would
overflow meanwhile.

The FIFO holds 32 words. A word counts as held from the rising ``ul_iq_clk``
edge that samples it until the transmit framer takes it, four cycles before
the ``tx_clk`` edge at which the PHY takes the word's first code, or until the
FIFO drops it. The write side learns of each take through a two-flop
synchroniser, so a frame word overflows when 32 words are held at the rising
``ul_iq_clk`` edge before the one that samples it. The overflowing word is not
stored and neither is the rest of its frame, and ``IRQ_STATUS[12]`` is set.
The transmit frame that carries that frame has its earlier words and 0 from
the lost word on. In silicon a take that falls within the synchroniser's setup
time before that edge may be counted one ``ul_iq_clk`` period later.

For example, in a transmit basic frame whose first code reaches the PHY at
cycle F, the word of slot W is taken in cycle F + 2W - 4, so W=1 leaves at
F - 2 and W=15 at F + 26. An FPGA that leaves out the idle slot of a frame
sends 16 words while the link takes 15, so each such frame adds one held word,
and a word that finds 31 held is the last one stored before an overflow.

RMII
----

The MAC runs 100 Mbit/s full duplex on ``rmii_ref_clk``, one dibit per
rising edge, with bit 0 of each dibit on ``rxd[0]`` or ``txd[0]`` and the
dibit holding bits [1:0] of a byte first.

Transmit sends 7 bytes of 0x55, the SFD 0xD5 and the stored frame with its
FCS, with ``rmii_tx_en`` high for exactly those dibits. At least 48 dibits
(96 bit times) with ``rmii_tx_en`` low separate two frames. The MAC takes
frames from queues 2 and 3 in turn.

Receive starts when ``rmii_crs_dv`` rises, accepts any number of 00 and 01
dibits and then the SFD dibit 11 after at least one 01. The MAC assembles a
nibble only once both its dibits are in, so the toggling ``crs_dv`` at the end
of a frame, which RMII allows while the PHY's FIFO drains, is read correctly.
A frame is stored only when its length is 64 to 1,522 bytes and its FCS is
right. Frames go to queues 0 and 1 in turn.

A frame already on the pins when ``rst_n``, ``SOFT_RESET[1]`` or
``SOFT_RESET[3]`` ends is ignored to its end. A frame whose ``rmii_crs_dv``
rises 200 ns or more after ``rst_n`` rises, or after the 16 cycles of those
soft resets end, is received.

``tick_10ms`` and ``alarm``
---------------------------

``tick_10ms`` marks the start of HFN 0 of every received radio frame. It
comes from an ``rx_clk`` flop and rises on the second ``rx_clk`` rising edge
after the one that presents the word holding the first bit of the K28.5 of
HFN 0 on ``rx_data``, at every comma offset. It stays high for two ``rx_clk``
periods. The
pulse is armed only while hyperframe sync is held and the receive framer is
in the second half of HFN 149, so it is missing for the first radio frame
after sync and while sync is lost. Its period is 10 ms of the far end's
clock, and its edge has the delay of one ``rx_clk`` flop and the pad.

``alarm`` is high while any of these conditions is active and enabled in
``ALARM_MASK``: local LOS, local LOF, RAI received, SDI received, and sync
lost. Local LOS is the synchronised PHY ``rx_los`` or 16 or more code errors
in one window of 8,192 cycles. The code-error condition is set at the end of a window with 16 or more
errors and cleared at the end of a window with fewer. Local LOF is the absence
of hyperframe sync, so it is also active while the link first searches for
sync. Both are active only while the PHY receiver is enabled. "Sync lost" is
set when hyperframe sync falls after it was held, and stays set until sync
returns or the receiver is disabled. The received
RAI, SDI and reset bits read 0 while sync is missing.

SPI host interface
------------------

Transfers
~~~~~~~~~

The chip is an SPI mode 0 slave: ``spi_sclk`` idles low, the chip samples
``spi_mosi`` on the rising edge and changes ``spi_miso`` on the falling edge.
Every field is sent MSB first. A transfer starts when ``spi_cs_n`` falls and
is made of a command byte and a 16-bit register word address, high byte
first, followed by data.

.. list-table::
   :header-rows: 1

   * - command
     - after the address
   * - 0x02, write
     - 32-bit words. Each complete word is written to the current address,
       which then increments, except at ``HDLC_TX_DATA`` (0x0020), where
       every word goes to the same port. A word cut short by ``spi_cs_n``
       rising is discarded.
   * - 0x03, read
     - one dummy byte with ``spi_miso`` at 0, then 32-bit words from the
       address, incrementing. Reads never have side effects, so reading past
       the words needed is harmless.
   * - any other
     - the rest of the transfer is ignored

``spi_miso`` is 0 during the command, the address, the dummy byte and the
whole of a write.

For example, writing 0xA1B2C3D4 to register 0x0123 sends the bytes 02 01 23
A1 B2 C3 D4. Reading one word from 0x0400 sends 03 04 00 and a dummy byte,
then 32 clocks during which the word appears on ``spi_miso``.

The chip reads word 0 of a read as soon as the address is complete, during
the dummy byte, and word n+1 when word n starts shifting out. A value that
changes later in the transfer is not seen until the next one. A write takes
effect within 16 cycles (130 ns) after the rising ``spi_sclk`` edge that
samples the last bit of its word.

.. list-table:: SPI timing
   :header-rows: 1

   * - parameter
     - figure
   * - ``spi_sclk`` frequency
     - at most 20 MHz
   * - ``spi_cs_n`` high between transfers
     - at least 100 ns
   * - ``spi_cs_n`` fall to first rising ``spi_sclk``, last rising
       ``spi_sclk`` to ``spi_cs_n`` rise
     - at least 25 ns
   * - first ``spi_cs_n`` fall after ``rst_n`` rises
     - at least 200 ns

After ``rst_n`` the SPI logic stays cleared until it has seen ``spi_cs_n``
high, so a transfer that was running when the reset came is ignored to its
end, and the first transfer must start with a falling ``spi_cs_n`` at least
200 ns after ``rst_n`` rises. The soft resets do not touch the SPI logic.

Register map
~~~~~~~~~~~~

Registers are 32 bits at 16-bit word addresses. Unused bits read 0, unmapped
addresses read 0 and ignore writes, and writes to read-only registers are
ignored. RW1C means write 1 to clear, RC means that any write clears. Counters
saturate at their all-ones value.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset value
   * - 0x0000
     - ``ID``
     - RO
     - 0x43505249
   * - 0x0001
     - ``VERSION``
     - RO
     - 0x00010000
   * - 0x0002
     - ``CTRL``
     - RW
     - 0x00000066
   * - 0x0003
     - ``SOFT_RESET``
     - W, reads 0
     - 0x00000000
   * - 0x0004
     - ``LINK_STATUS``
     - RO
     - 0x00000008, [7:5] from the PHY
   * - 0x0005
     - ``CM_LOCAL``
     - RW
     - 0x00140102
   * - 0x0006
     - ``CM_AGREED``
     - RO
     - 0x00000000
   * - 0x0007
     - ``L1_STATUS``
     - RO
     - 0x00000000
   * - 0x0008
     - ``L1_TX``
     - RW
     - 0x00000000
   * - 0x0009
     - ``ALARM_MASK``
     - RW
     - 0x0000001F
   * - 0x000A
     - ``IRQ_STATUS``
     - RW1C
     - 0x00000000
   * - 0x000B
     - ``IRQ_ENABLE``
     - RW
     - 0x00000000
   * - 0x000C
     - ``EB_STATUS``
     - RO
     - 0x00000000, [4:0] from the buffer
   * - 0x000D
     - ``CODE_ERRORS``
     - RC
     - 0x00000000
   * - 0x000E
     - ``FRAME_NUMBER``
     - RO
     - 0x00000000
   * - 0x0010
     - ``CW_CTRL``
     - RW [0], RO rest
     - 0x00000000
   * - 0x0020
     - ``HDLC_TX_DATA``
     - W port, reads 0
     - none
   * - 0x0021
     - ``HDLC_TX_COMMIT``
     - W, reads 0
     - none
   * - 0x0022
     - ``HDLC_TX_STATUS``
     - RO
     - 0x00000100
   * - 0x0023
     - ``HDLC_RX_STATUS``
     - RO
     - 0x00000000
   * - 0x0024
     - ``HDLC_RX_RELEASE``
     - W, reads 0
     - none
   * - 0x0025
     - ``HDLC_COUNTERS``
     - RC
     - 0x00000000
   * - 0x0030
     - ``ETH_RMII_RX``
     - RC
     - 0x00000000
   * - 0x0031
     - ``ETH_RMII_DROP``
     - RC
     - 0x00000000
   * - 0x0032
     - ``ETH_LINK_RX``
     - RC
     - 0x00000000
   * - 0x0033
     - ``ETH_LINK_DROP``
     - RC
     - 0x00000000
   * - 0x0034
     - ``ETH_TX_COUNT``
     - RC
     - 0x00000000
   * - 0x0100 to 0x01FF
     - ``HDLC_TX_WINDOW``
     - RO
     - not defined
   * - 0x0200 to 0x02FF
     - ``HDLC_RX_WINDOW``
     - RO
     - not defined
   * - 0x0400 to 0x04FF
     - ``CW_RX_WINDOW``
     - RO
     - not defined
   * - 0x0500 to 0x05FF
     - ``CW_TX_TABLE``
     - RW [15:0]
     - not defined

Status registers show their sources. After reset ``LINK_STATUS`` shows state
A and the rate 1228.8 Mbit/s, with the PHY's lock and LOS pins in [7:5], and
``EB_STATUS[4:0]`` shows the buffer fill, which depends on ``rx_clk``. The
SRAM windows have no reset, so the transmit table must be written before the
link is enabled for every X that the chip does not generate. That includes
the HDLC and Ethernet words, which come from the table until their channel is
agreed. HDLC flags (0x7E7E) there keep the far end's HDLC receiver idle.

Fields
~~~~~~

.. list-table:: ``CTRL`` (0x0002)
   :header-rows: 1

   * - bits
     - name
     - reset
     - meaning
   * - [0]
     - ``LINK_EN``
     - 0
     - 1 starts the link (state B), 0 returns to state A
   * - [1]
     - ``RATE_AUTO``
     - 1
     - search the line rate in state B
   * - [2]
     - ``RATE``
     - 1
     - start rate, or the fixed rate without ``RATE_AUTO`` (1 = 1228.8)
   * - [3]
     - ``LOOPBACK``
     - 0
     - drives the PHY's ``loopback`` pin
   * - [4]
     - ``PASSIVE``
     - 0
     - passive link (state G) from E or F
   * - [5]
     - ``ETH_EN``
     - 1
     - allow the Ethernet channel
   * - [6]
     - ``HDLC_EN``
     - 1
     - allow the HDLC channel

.. list-table:: ``SOFT_RESET`` (0x0003), a 1 pulses one domain's reset for 16 cycles
   :header-rows: 1

   * - bits
     - domain
   * - [0]
     - ``rx_clk``: elastic buffer (both sides) and ``tick_10ms``
   * - [1]
     - ``clk_core`` link datapath: every ``clk_core`` register except the
       host registers, interrupt controller and SPI logic, and with it both
       sides of the elastic buffer, the uplink FIFO and the Ethernet path
   * - [2]
     - ``ul_iq_clk``: uplink FIFO (both sides)
   * - [3]
     - ``rmii_ref_clk``: the whole Ethernet path

.. list-table:: ``LINK_STATUS`` (0x0004)
   :header-rows: 1

   * - bits
     - meaning
   * - [2:0]
     - startup state, A = 0 to G = 6
   * - [3]
     - current ``rate_sel``
   * - [4]
     - ``HF_SYNC``, hyperframe sync held
   * - [5], [6], [7]
     - ``PLL_LOCK``, ``CDR_LOCK``, ``RX_LOS``, the PHY pins after
       synchronisation

.. list-table:: ``CM_LOCAL`` (0x0005) and ``CM_AGREED`` (0x0006)
   :header-rows: 1

   * - bits
     - ``CM_LOCAL`` (offer, reset)
     - ``CM_AGREED``
   * - [7:0]
     - protocol version (2)
     - version
   * - [10:8]
     - HDLC rate code (1)
     - HDLC rate code
   * - [21:16]
     - Ethernet pointer p, 0 for no Ethernet (20)
     - pointer p
   * - [24]
     -
     - valid, set in states E, F and G

A change of ``CM_LOCAL`` is sent at once while the link is before state D
and is used in the next negotiation after that.

.. list-table:: ``L1_STATUS`` (0x0007), ``L1_TX`` (0x0008), ``ALARM_MASK`` (0x0009)
   :header-rows: 1

   * - register
     - bits
     - meaning
   * - ``L1_STATUS``
     - [4:0]
     - received X=130 bits: [0] reset, [1] RAI, [2] SDI, [3] LOS, [4] LOF
       (0 while sync is missing)
   * - ``L1_STATUS``
     - [8], [9]
     - local LOS, local LOF
   * - ``L1_TX``
     - [0], [2]
     - send reset request, send SDI (RAI, LOS and LOF are sent by the chip)
   * - ``ALARM_MASK``
     - [4:0]
     - enable on the ``alarm`` pin: [0] LOS, [1] LOF, [2] RAI received,
       [3] SDI received, [4] sync lost (reset 0x1F)

.. list-table:: ``IRQ_STATUS`` (0x000A, RW1C) and ``IRQ_ENABLE`` (0x000B)
   :header-rows: 1

   * - bit
     - set when
   * - [0]
     - the startup state changes
   * - [1]
     - local LOS rises
   * - [2]
     - local LOF rises
   * - [3]
     - received RAI rises
   * - [4]
     - received SDI rises
   * - [5]
     - received reset request rises
   * - [6]
     - hyperframe sync falls
   * - [7]
     - the elastic buffer slips
   * - [8]
     - an HDLC frame is stored in the receive queue
   * - [9]
     - an HDLC frame has been sent
   * - [10]
     - an HDLC frame is received with an FCS error, an abort, or no room
   * - [11]
     - a good Ethernet frame is dropped for lack of room, in either direction
   * - [12]
     - an uplink IQ frame error
   * - [13]
     - a code error while sync is held

``spi_irq_n`` is low while ``IRQ_STATUS & IRQ_ENABLE`` is not 0, one cycle
after the status changes. ``IRQ_STATUS`` collects events whether or not they
are enabled. In release 1.1 the pin also keeps each new level for the cycle
after it changes, so every level lasts at least two cycles. A status change
that falls in that cycle reaches the pin one cycle later than usual, and a
bit set and cleared in consecutive cycles gives a low pulse of two cycles
instead of one.

.. list-table:: Status and counter registers
   :header-rows: 1

   * - register
     - bits
     - meaning
   * - ``EB_STATUS`` (0x000C)
     - [4:0], [15:8], [19:16]
     - elastic-buffer fill, slip count, comma offset. The buffer's reset,
       which also comes while ``cdr_lock`` is low, clears the fill and the
       slip count but keeps the comma offset, which ``rst_n`` and
       ``SOFT_RESET[1]`` clear.
   * - ``CODE_ERRORS`` (0x000D)
     - [15:0]
     - code and disparity errors while sync is held
   * - ``FRAME_NUMBER`` (0x000E)
     - [11:0], [23:16]
     - received BFN and HFN of the hyperframe in progress
   * - ``CW_CTRL`` (0x0010)
     - [0]
     - ``FREEZE``, RW
   * - ``CW_CTRL``
     - [8], [23:16]
     - frozen data valid (only while ``FREEZE`` is 1), HFN of the frozen
       hyperframe
   * - ``HDLC_TX_STATUS`` (0x0022)
     - [8:0], [19:16], [24]
     - free words (256 less the words of waiting frames and of the words
       written since the last commit, 0 while 8 frames wait), frames waiting
       (0 to 8), busy sending
   * - ``HDLC_RX_STATUS`` (0x0023)
     - [0], [8:1], [19:9]
     - frame available, start word of the head frame in
       ``HDLC_RX_WINDOW``, its length in bytes without the FCS
   * - ``HDLC_COUNTERS`` (0x0025)
     - [7:0], [15:8], [23:16], [31:24]
     - frames received, FCS errors (bad FCS, short or not whole bytes),
       aborts, frames dropped for lack of room
   * - ``ETH_RMII_RX`` (0x0030)
     - [15:0], [23:16], [31:24]
     - frames from RMII stored in a queue, FCS errors, runt or oversize
   * - ``ETH_RMII_DROP`` (0x0031)
     - [15:0]
     - good RMII frames dropped because the queue or its descriptor ring
       was full
   * - ``ETH_LINK_RX`` (0x0032)
     - [15:0], [23:16], [31:24]
     - frames from the link stored in a queue, FCS errors, runt, oversize or
       code error
   * - ``ETH_LINK_DROP`` (0x0033)
     - [15:0]
     - good link frames dropped because the queue or its ring was full
   * - ``ETH_TX_COUNT`` (0x0034)
     - [15:0], [31:16]
     - frames sent on RMII, frames sent on the link

In ``ETH_RMII_RX`` and ``ETH_LINK_RX`` a frame counts in one field, and a
runt, oversize or code error counts there whatever its FCS.

HDLC queues
~~~~~~~~~~~

The transmit queue holds 256 words and up to 8 frames. The host writes a
frame as 32-bit words to ``HDLC_TX_DATA`` (byte 0 in [7:0]) and then its
length in bytes to ``HDLC_TX_COMMIT[10:0]``. The commit takes the first
ceil(length / 4) words written since the previous commit and discards any
more. It is refused, and every word written since the previous commit is
discarded, when the length is below 2, when fewer words were written, or when
8 frames already wait. Frames are sent in order while the HDLC channel is
active. ``HDLC_TX_WINDOW`` shows the queue's SRAM, where the frames lie one
after another. The first frame committed after ``rst_n`` or ``SOFT_RESET[1]``
starts at word 0, and every later one at the word after the last word of the
frame committed before it, wrapping after word 255. A refused commit, the
words that a commit discards, and sending or dropping a frame do not move
that position. For example, after a reset a frame of 5 bytes takes words 0
and 1, and the next accepted frame starts at word 2 even if the host wrote
three words for the first one and a refused commit came between them.

The receive queue holds 256 words and up to 8 frames. A good frame is stored
without its FCS, its bytes packed from [7:0] upwards, from the word after the
previous frame's last. ``HDLC_RX_STATUS`` describes the head frame, which
the host reads from ``HDLC_RX_WINDOW`` at the start word (wrapping after
word 255) and frees with any write to ``HDLC_RX_RELEASE``.

Control-word store
~~~~~~~~~~~~~~~~~~

``CW_RX_WINDOW`` word X shows received control word X ([15:0], [7:0] at
614.4 Mbit/s). The store keeps two hyperframes. While ``FREEZE`` is 0 the
window shows the last complete hyperframe, which changes every 66.7 us. When
``FREEZE`` is set, the last complete hyperframe stays in the window and the
chip writes each new hyperframe into the other half. ``CW_CTRL[8]`` says that
the frozen half is complete (all 256 words received while sync was held) and
``CW_CTRL[23:16]`` gives its HFN. Just after ``FREEZE`` is cleared the window
keeps the old frozen hyperframe until the one being received completes.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - host reads ``CW_RX_WINDOW`` while the engine writes ``u_cw_rx_ram``
     - The engine writes only the half the host does not see, so both
       proceed. The host's access waits at most one cycle.
   * - host reads ``CW_RX_WINDOW`` with ``FREEZE`` at 0
     - Each word comes from the last complete hyperframe at the moment it is
       read, so a read spanning a hyperframe end mixes two hyperframes. A
       consistent set needs ``FREEZE``.
   * - ``FREEZE`` set in the cycle a hyperframe completes
     - The order is free. Either the completing hyperframe or the one before
       is frozen, and ``CW_CTRL[23:16]`` says which.
   * - sync lost while frozen
     - The frozen half stays. The other half is overwritten and marked
       incomplete.
   * - host writes ``CW_TX_TABLE`` word X while the engine reads X to send
     - The engine reads X one basic frame before sending it. A write that
       lands before that read goes out in this hyperframe. A write that meets
       the read waits one cycle, the old word goes out, and the new one goes
       out from the next hyperframe on. A word is never torn.
   * - host writes ``CW_TX_TABLE`` for an X the chip generates
     - The word is stored and sent only while that X is not generated (HDLC
       and Ethernet words while their channel is inactive).
   * - host reads ``HDLC_TX_WINDOW`` or ``HDLC_RX_WINDOW`` while the queue
       uses its SRAM
     - The queue goes first and the host waits at most one cycle. Words of
       frames waiting to be sent, or stored and not released, never change.
       Other words are not defined.
   * - ``HDLC_TX_DATA`` written with the SRAM full (256 words in use,
       words written since the last commit included)
     - The word is discarded. The following commit is refused if it needs the
       word.
   * - ``HDLC_TX_COMMIT`` with 8 frames waiting
     - The commit is refused and the words written since the last commit are
       discarded.
   * - HDLC transmit queue empty
     - The channel sends flags.
   * - HDLC channel falls while a frame is being sent, or ``SOFT_RESET[0]``,
       ``SOFT_RESET[1]`` or ``rst_n`` cuts the frame
     - The frame is lost from the queue, and neither an abort nor a closing
       flag is sent. The far end receives the frame's leading bits up to a
       control-word boundary, and after them the next HDLC control words come
       from ``CW_TX_TABLE`` until the channel is active again. With flags in
       the table the far end sees the cut frame end with an FCS error (bad
       FCS, short or not whole bytes), or sees only idle if fewer than 8 of
       its bits arrived, and never sees it as good or aborted. When the
       channel falls, and in ``SOFT_RESET[0]``, the link runs on, so these
       flags follow in the next HDLC control word. ``SOFT_RESET[1]`` and
       ``rst_n`` also stop the
       transmitter, so they follow when the link is up again, and a far end
       that restarts its receiver on the link loss sees nothing more of the
       frame. ``SOFT_RESET[2]`` and ``SOFT_RESET[3]`` leave the HDLC stream
       alone.
   * - HDLC frame received with no room (SRAM or 8 frames)
     - The frame is dropped, ``HDLC_COUNTERS[31:24]`` counts it and
       ``IRQ_STATUS[10]`` is set. Stored frames are kept.
   * - HDLC abort received
     - After at least one whole byte, the frame is discarded, counted in
       ``HDLC_COUNTERS[23:16]`` and ``IRQ_STATUS[10]`` is set. Seven 1s
       before any whole byte are idle.
   * - ``HDLC_RX_RELEASE`` with no frame stored
     - Ignored.
   * - the writer and the reader of an Ethernet queue on its two-port SRAM
     - They use different ports and never the same frame, because the reader
       sees a frame only after its descriptor is written. The host has no
       access to these SRAMs.
   * - Ethernet frame finds its queue's SRAM or descriptor ring full
     - The frame is dropped whole, counted in ``ETH_RMII_DROP`` or
       ``ETH_LINK_DROP`` and ``IRQ_STATUS[11]`` is set. It counts in no field
       of ``ETH_RMII_RX`` or ``ETH_LINK_RX``. The queue keeps its turn, so
       the frames that pass keep their order.
   * - Ethernet frame with a bad FCS, runt, oversize or code error
     - The frame is dropped and counted in ``ETH_RMII_RX`` or
       ``ETH_LINK_RX``. The queue keeps its turn.
   * - Ethernet queue empty
     - RMII keeps ``rmii_tx_en`` low, and the link channel sends /I/.
   * - Ethernet channel inactive, or falling during a frame
     - No frame starts on the link, and the frame in progress is cut short
       and dropped. Frames from RMII wait in queues 0 and 1 until these fill,
       and then are dropped and counted. Received Ethernet bits are ignored.
   * - events that set different ``IRQ_STATUS`` bits in one cycle
     - Every bit is set.
   * - an ``IRQ_STATUS`` event and a write of 1 to the same bit in one cycle
     - The bit stays set, so no event is lost.
   * - a counter event and the clearing write in one cycle
     - Ethernet counters end at 1. ``CODE_ERRORS`` and ``HDLC_COUNTERS`` end
       at 0 and the event is not counted.
   * - SPI transfer cut by ``rst_n``
     - The rest of the transfer is ignored until ``spi_cs_n`` rises. Words
       completed before the reset may or may not have been written, and the
       reset then clears the registers anyway.
   * - SPI transfer cut by ``spi_cs_n`` rising
     - Complete words are written, a partial word is discarded.
   * - host access to a window or port while its unit is in a soft reset
     - A write is lost and the read data is not defined.
   * - soft reset of one side of a two-clock queue or FIFO
     - Both sides are reset together, turn bits included.
   * - ``CTRL.RATE`` written with ``RATE_AUTO`` at 0, or ``cdr_lock`` rising
     - The elastic buffer restarts, sync is lost and startup returns to B.

Test mode
---------

With ``test_mode`` high every clock domain runs on ``clk_core`` at 25 MHz and
every domain reset follows ``rst_n`` directly, so the tester controls both.
The scan chains are stitched by the flow, and with ``scan_en`` low the logic
works as in operation, with the differences below. Cycle latencies are not
specified in test mode.

- ``ul_iq_*``, ``rmii_crs_dv``, ``rmii_rxd``, ``spi_cs_n``, ``spi_mosi`` and
  the PHY's ``rx_data`` are sampled on rising ``clk_core``, and the pins
  ``ul_iq_clk``, ``rmii_ref_clk``, ``spi_sclk`` and the PHY's ``rx_clk`` are
  not used.
- ``dl_iq_data`` carries the scan outputs.
- ``SOFT_RESET`` and ``cdr_lock`` reset no domain.
- At 614.4 Mbit/s, where the elastic buffer's write side runs on
  ``clk_core``, the buffer never starts, so nothing is received and no slip
  is counted.
- The SPI logic starts when ``rst_n`` rises, and ``spi_cs_n`` does not end a
  transfer, so each reset allows one transfer. The first rising ``clk_core``
  edge after ``rst_n`` rises takes the first bit of the command, and the
  transfer then runs at one bit per cycle until the next reset, with the
  usual command, address and data. ``spi_cs_n`` must be held high.

For example, a write transfer from ``CTRL`` (0x0002) sets ``LINK_EN`` and then
writes the registers after it in order, so their values follow in the same
transfer.
