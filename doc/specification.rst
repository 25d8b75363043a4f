Amaryllis-CPRI specification
============================

Amaryllis-CPRI is the radio-equipment end of a CPRI link in a small-cell or
DAS remote unit. It sits between the SFP module, reached through an on-die
SerDes PHY macro, and the radio's front-end FPGA, reached through two 16-bit
IQ buses. It also carries the link's two management channels, HDLC to an SPI
host and Ethernet to an RMII port. The chip is one flat IHP SG13G2 design at
122.88 MHz in an 80-lead QFN, with about 33,000 placed standard cells, eight
SRAMs and the PHY macro.

The link runs at 614.4 or 1228.8 Mbit/s. In both cases the core moves one
10-bit code per ``clk_core`` cycle at most, a 16-word basic frame takes 32
cycles (3.84 MHz), 256 basic frames make a hyperframe and 150 hyperframes make
the 10 ms radio frame. Everything seen at the pins, including the register
map, is specified in :doc:`interface`.

Levels and names
----------------

There is one level, ``amaryllis``, with the top module ``amaryllis_chip``. It
holds the pad ring, the PHY black box ``serdes_phy`` (instance ``u_phy``) and
the core ``amaryllis_core`` (instance ``u_core``). The core is not hardened on
its own, because 33,000 cells place and route flat in a few hours and a flat
design needs no timing across a block boundary. The limits of the level are in
``signoff/amaryllis.limits.toml``.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
     - timed by
   * - ``func``
     - 0
     - 0
     - every domain on its own clock
     - sign-off, both corners
   * - ``shift``
     - 1
     - 1
     - every domain on ``clk_core`` at 25 MHz
     - sign-off, both corners
   * - ``capture``
     - 1
     - 0
     - every domain on ``clk_core``
     - sign-off, both corners

Each mode has its own constraints file in ``constraints/``
(``amaryllis_func.sdc``, ``amaryllis_shift.sdc`` and
``amaryllis_capture.sdc``), and sign-off times all three at the slow and the
fast corner. Capture needs a mode of its own. In ``func`` the paths between
clock domains are asynchronous and carry no hold check, and in ``shift`` the
scan input is selected, so neither mode times a Gray pointer flop feeding the
first flop of its synchroniser on one shared clock. In capture both flops take
the same ``clk_core`` edge through different branches of the tree, so a hold
race there fails a good die on the tester. The ``capture`` constraints use the
``shift`` clock definitions with ``scan_en`` at 0 and none of the functional
asynchronous exceptions. A gate-level simulation of one capture pulse with the
routed delays (``make capture-sim``) backs the timing run up.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period (ns)
     - mode
     - drives
   * - ``clk_core``
     - pad ``clk_core``
     - 8.138
     - func
     - almost every register, the downlink IQ output registers, the PHY
       transmit pins and the SRAMs' core ports
   * - ``clk_core``
     - pad ``clk_core``
     - 40.0
     - shift, capture
     - every register, through the test clock muxes
   * - ``rx_clk``
     - PHY pin ``u_phy/rx_clk``
     - 8.138
     - shift, capture
     - nothing in the core, since the rx clock mux selects ``clk_core``. The
       PHY keeps running, so its receive and status outputs change on it.
   * - ``dl_iq_clk``
     - generated on port ``dl_iq_clk``, ``clk_core`` divided by 2
     - 16.276
     - func
     - the forwarded downlink clock, launched by a ``clk_core`` flop
   * - ``rx_clk``
     - PHY pin ``u_phy/rx_clk``
     - 8.138
     - func
     - elastic-buffer write side and ``tick_10ms``
   * - ``ul_iq_clk``
     - pad ``ul_iq_clk``
     - 16.276
     - func
     - uplink IQ capture and FIFO write side
   * - ``rmii_ref_clk``
     - pad ``rmii_ref_clk``
     - 20.0
     - func
     - RMII MAC and the RMII ports of the Ethernet queues
   * - ``spi_sclk``
     - pad ``spi_sclk``
     - 50.0
     - func
     - SPI shift register (mode 0)

Every clock has 250 ps of setup and 50 ps of hold uncertainty. ``rx_clk`` is
61.44 MHz at 614.4 Mbit/s, and the 8.138 ns period in the table covers both
rates. In test mode a ``clock_mux`` in front of each of ``rx_clk``,
``ul_iq_clk``, ``rmii_ref_clk`` and ``spi_sclk`` selects ``clk_core``, so
every register of the shift and capture modes is on one clock. The PHY's
outputs stay on its own ``rx_clk``. They reach only synchronisers and receive
registers, whose captures the test patterns mask, so those paths have an
8.0 ns bound and no hold check in the test modes.

There is no divided clock tree. The downlink output registers are
``clk_core`` leaves that load every second cycle, on the edge where
``dl_iq_clk`` falls, so their data is stable for a whole ``clk_core`` period
before each rising edge of ``dl_iq_clk``. The hold check of those ports
therefore carries a multicycle exception, and an assertion in ``iq_downlink``
checks in every simulation that the output registers change only where
``dl_iq_clk`` falls. The
toggle flop's phase is set at every hyperframe start, so the downlink latency
is the same at every link-up. A wrong phase is corrected by holding
``dl_iq_clk`` high for one more cycle, so the FPGA never sees a short pulse.

The PHY's ``tx_clk`` is ``clk_core`` through a ``clock_gate``. At
1228.8 Mbit/s the gate passes every edge. At 614.4 Mbit/s it passes one edge
per code, in the transmit framer's code phase, so the PHY loads exactly one
code on each rising edge of ``tx_clk`` at both rates and the core, not the
PHY, sets the transmit phase. The gated branch is a leaf of the balanced
``clk_core`` tree.

The chip brings out no recovered clock. ``tick_10ms`` marks each received
10 ms frame boundary in ``rx_clk`` time, so its period follows the far end,
and the board's clock PLL locks ``clk_core`` to it. Until then ``clk_core``
free-runs, and the elastic buffer re-centres whenever its fill drifts out of
its window (see `Elastic buffer delay`_).

Resets
------

The ``rst_n`` pad resets the whole chip asynchronously. Each clock domain has
its own reset, asserted asynchronously and released by two flops of its own
clock (``reset_synchroniser``). The soft resets in ``SOFT_RESET`` hold their
domain for 16 ``clk_core`` cycles, which is at least four cycles of the slowest
domain clock, plus the two-flop release.

.. list-table:: Domain resets
   :header-rows: 1

   * - reset
     - clock
     - asserted by
     - covers
   * - ``rst_host_n``
     - ``clk_core``
     - ``rst_n``
     - ``reg_file``, ``irq_ctrl``, the ``clk_core`` side of ``spi_slave``, the
       PHY lock synchronisers and the soft-reset timer
   * - ``rst_core_n``
     - ``clk_core``
     - ``rst_n``, ``SOFT_RESET[1]``
     - every other ``clk_core`` register
   * - ``rst_rx_n``
     - ``rx_clk``
     - ``rst_n``, ``SOFT_RESET[0]``, synchronised ``cdr_lock`` low
     - elastic-buffer write side, ``tick_10ms``
   * - ``rst_ul_n``
     - ``ul_iq_clk``
     - ``rst_n``, ``SOFT_RESET[2]``
     - uplink capture and FIFO write side
   * - ``rst_rmii_n``
     - ``rmii_ref_clk``
     - ``rst_n``, ``SOFT_RESET[3]``
     - RMII MAC and the RMII side of the Ethernet queues

A structure with two clocks is reset as a whole when either of its domains
is reset. The elastic buffer (``rx_clk`` and ``clk_core``), the uplink FIFO
(``ul_iq_clk`` and ``clk_core``) and the whole Ethernet path (``rmii_ref_clk``
and ``clk_core``: four queues, MAC and link side) each take the AND of both
domain resets through a synchroniser in each clock. Without this a queue reset
on one side only would show a phantom fill on the other, for example 29 frames
in a 16-entry ring, and send stale SRAM contents. Turn bits reset with the
pointers, so frame order holds after any reset.

No port accepts a transfer while the logic behind it is in reset. The table
gives what each reset alone does, seen from the pins. Registers in
``reg_file`` keep their values through every soft reset.

.. list-table:: One domain reset alone
   :header-rows: 1

   * - reset
     - during the reset
     - after the release
   * - ``rx_clk`` (``SOFT_RESET[0]``, ``cdr_lock`` low)
     - The elastic buffer empties and the receive framer drops hyperframe sync
       at once (``IRQ_STATUS[6]``). ``dl_iq_valid`` stays low, ``tick_10ms``
       stays low, the startup state returns to B and the C&M channels stop. A
       frame that was being sent on HDLC or Ethernet is abandoned, and the
       transmit framer runs on its flywheel.
     - The buffer restarts at its reset fill and the link syncs as at a
       link-up, with the same latencies.
   * - ``clk_core`` (``SOFT_RESET[1]``)
     - All ``clk_core`` logic outside the host registers is reset, and with
       it both sides of the elastic buffer, the uplink FIFO and the Ethernet
       path. The startup state machine returns to A, so the PHY's
       ``tx_enable`` and ``rx_enable`` are low. Queued HDLC and Ethernet
       frames are lost, and ``HDLC_COUNTERS`` and the Ethernet counters clear.
       ``dl_iq_valid`` and ``rmii_tx_en`` stay low. ``dl_iq_clk`` keeps
       running, and the downlink outputs clear where it next falls.
     - Startup runs again from B if ``LINK_EN`` is set.
   * - ``ul_iq_clk`` (``SOFT_RESET[2]``)
     - Both sides of the uplink FIFO are reset and uplink words are dropped.
       The transmit framer sends 0 in every IQ slot.
     - Words are taken again from the next ``ul_iq_frame`` mark, which goes
       into slot W=1. ``IRQ_STATUS[12]`` may be set once for the cut frame.
   * - ``rmii_ref_clk`` (``SOFT_RESET[3]``)
     - The whole Ethernet path is reset. Frames queued in either direction
       are lost, ``rmii_tx_en`` is low and the link's Ethernet channel sends
       /I/. A frame that was being sent on RMII or on the link is cut short,
       so the far end counts it as bad. The Ethernet counters clear.
     - Both directions start empty, each writer and reader at queue 0 (RMII
       to link) or queue 2 (link to RMII).
   * - SPI side (``rst_n`` only)
     - The shift register and bit counter are held clear.
     - They stay clear until ``spi_cs_n`` has been seen high, so a transfer
       cut by the reset is ignored to its end. The first transfer may start
       200 ns after ``rst_n`` rises.

The SPI shift register has no reset synchroniser of its own, because
``spi_sclk`` is idle between transfers and a synchroniser on it would release
only on the host's second edge. Its flops clear asynchronously while
``spi_cs_n`` is high or the host reset is asserted.

Pads
----

Each side has 20 pad sites, one per QFN lead. North and south are listed from
west to east, east and west from north to south.

.. list-table::
   :header-rows: 1

   * - side
     - pads
   * - north
     - ``dl_iq_data[0..7]``, ``dl_iq_frame``, ``dl_iq_clk``, IOVSS,
       ``dl_iq_valid``, ``dl_iq_data[8..15]``
   * - south
     - ``ul_iq_data[0..7]``, ``ul_iq_frame``, ``ul_iq_clk``, IOVDD,
       ``ul_iq_valid``, ``ul_iq_data[8..15]``
   * - west
     - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``spi_irq_n``,
       VDD, VSS, IOVDD, IOVSS, ``rmii_ref_clk``, ``rmii_crs_dv``,
       ``rmii_rxd[0..1]``, ``rmii_tx_en``, ``rmii_txd[0..1]``, VDD, VSS,
       IOVDD, IOVSS
   * - east
     - ``rst_n``, ``test_mode``, ``scan_en``, ``tick_10ms``, ``alarm``, VDD,
       VSS, IOVDD, IOVSS, VDD, VSS, ``phy_avss[0]``, ``phy_rxp``, ``phy_rxn``,
       ``phy_avdd[0]``, ``phy_avdd[1]``, ``phy_txp``, ``phy_txn``,
       ``phy_avss[1]``, ``clk_core``

That gives 4 VDD, 4 VSS, 4 IOVDD and 4 IOVSS pads. The eight PHY pads are
``sg13g2_IOPadAnalog`` cells wired only to the PHY, so its analog supplies
reach nothing else. ``clk_core`` is the south-east corner site, inherited from
the previous board. In test mode ``ul_iq_data[15:0]`` are the 16 scan inputs
and ``dl_iq_data[15:0]`` the 16 scan outputs, selected by muxes in the RTL.

Units
-----

Cycle counts are ``clk_core`` cycles. Cell counts are first estimates and add
up to about 31,000 placed cells.

.. list-table::
   :header-rows: 1

   * - unit
     - modules
     - job
     - cells
   * - receive link
     - ``rx_elastic_buffer``, ``rx_comma_align``, ``dec_8b10b``,
       ``rx_framer``
     - Gray-pointer buffer from ``rx_clk`` with slip detection and
       re-centring, comma alignment on K28.5, decoding with disparity and
       code errors, hyperframe sync, HFN and BFN, ``tick_10ms``
     - 2,500
   * - transmit link
     - ``tx_framer``, ``enc_8b10b``
     - hyperframe flywheel locked to the receive side, code selection,
       running-disparity encoding, PHY output register
     - 1,500
   * - IQ downlink
     - ``iq_downlink``
     - output registers on the two-cycle load, forwarded clock, word and
       burst mute (release 1.1)
     - 1,500
   * - IQ uplink
     - ``iq_uplink``
     - capture on ``ul_iq_clk``, frame check, 32-entry FIFO into ``clk_core``
     - 2,400
   * - control words
     - ``cw_engine``, ``l1_alarms``
     - 64-subchannel demultiplexer, received hyperframes and transmit table in
       SRAM, L1 alarms, ``alarm`` pin, burst mute flag (release 1.1)
     - 4,000
   * - startup
     - ``startup_fsm``
     - line rate, protocol version and C&M negotiation, states A to G
     - 1,000
   * - HDLC
     - ``hdlc_rx``, ``hdlc_tx``, ``hdlc_queue``
     - flags, bit stuffing, FCS-16, two frame queues
     - 3,000
   * - Ethernet, link side
     - ``eth_link_rx``, ``eth_link_tx``
     - 4B/5B delimiters in the fast C&M subchannels, CRC-32
     - 4,000
   * - Ethernet queues
     - ``eth_queue`` (4 instances)
     - two-clock frame queue with a descriptor ring of ``ETH_DESC_DEPTH``
       entries
     - 3,900
   * - RMII
     - ``rmii_mac``
     - 100 Mbit/s full duplex, preamble and SFD, CRC-32
     - 2,000
   * - host
     - ``spi_slave``, ``reg_file``, ``irq_ctrl``
     - SPI mode 0 slave, registers, interrupt
     - 3,500
   * - clocks and resets
     - ``clock_reset``
     - test clock muxes, ``tx_clk`` gate, domain reset synchronisers, soft
       resets
     - 300
   * - tree and repair
     -
     - clock buffers, hold and repair buffers
     - 2,500

``ETH_DESC_DEPTH`` is the sizing parameter (16 planned, 8 to 32 accepted).
The ring pointers cross clocks in Gray code, which changes one bit at the wrap
only for a power of two, so the depth is 8, 16 or 32 and ``eth_queue``
rejects any other value at elaboration. It was set once, after the first
synthesis, to the value that brings the placed count nearest 31,000: 32.
The placed counts were 19,304, 22,660 and 28,264 standard cells at depths 8,
16 and 32, before the clock tree and hold repair, which add about 1,800
(runs/sizing.rst). At 32 a queue's ring and its RAM fill together, because 32
frames of the 64-byte minimum take exactly the 512 words of the RAM.

Data flow
---------

Receive link
~~~~~~~~~~~~

The PHY delivers a 10-bit word per ``rx_clk`` edge with ``rx_data[0]`` first
in time. The elastic buffer writes every word into a 16-entry ring and reads
one code per cycle at 1228.8 Mbit/s or one every second cycle at
614.4 Mbit/s. The comma aligner joins each buffer word to the one before and
always takes the code from a bit offset of 0 to 9 in the older word, so a
K28.5 leaves the alignment register at the same time whatever its offset.
Without hyperframe sync any K28.5 sets the offset, and with sync it is held.
The decoder checks codes and running disparity, and the receive framer joins
codes into words in the decode register. A K28.5 seen without sync starts the
position counters, and the next K28.5 in its expected place gives hyperframe
sync. Sync is lost after two missing K28.5 in a row, or at once when the
elastic buffer restarts. Code errors are counted only while sync is held.
In release 1.1 they also mute the downlink: a word with a flagged code leaves
with data 0, and 16 flagged codes in one local-LOS window mute every slot
until a hyperframe start after a window with fewer. :doc:`interface` gives
both rules by cycle and slot.

Transmit link
~~~~~~~~~~~~~

The receive side sets the transmit hyperframe. Without receive sync every
received K28.5 retimes the transmit flywheel, and with sync the flywheel runs
on alone, so one corrupted K28.5 does not move the transmit frame. For each
basic frame X the framer asks the control-word engine for the control word of
X+1 one basic frame ahead. Word W=0 of X=0 is built by the framer (K28.5, and
D16.2 as byte 1 at 1228.8 Mbit/s). The encoder starts with negative running
disparity after reset, and its output register sits beside the PHY with no
logic after it.

Uplink IQ words are captured on ``ul_iq_clk``, checked for 15 words per
frame and written into a FIFO of 32 words with Gray pointers, and the framer
takes each one just before its slot. The write side sees the read pointer
through a two-flop synchroniser, so it counts a word as held until that
synchroniser has passed its take, and it stores no word while 32 are held.
:doc:`interface` gives the overflow level as seen at the pins and what the
chip then shows.

Control words and startup
~~~~~~~~~~~~~~~~~~~~~~~~~

Every received control word goes into ``u_cw_rx_ram`` at ``{half, X}``, where
the half changes after each complete hyperframe. A half counts as complete
only when X=0 to 255 arrived while sync was held. A host read of one
hyperframe over SPI, 256 words of 32 bits after the command, address and dummy
byte, takes 8,224 clocks at 20 MHz, about 411 us or six hyperframes, so the host
freezes the last complete half and the engine keeps writing the other one.

The engine builds each transmitted control word from the fields it generates
(subchannels 0 and 2), the HDLC and Ethernet bit streams while those channels
are active, or the host's transmit table in ``u_cw_tx_ram`` for every other X.
The startup state machine runs CPRI states A to G on the radio-equipment side.
The control-word map and the negotiation rules are in :doc:`interface`.

Management channels
~~~~~~~~~~~~~~~~~~~

HDLC runs in subchannel 1 with two queues in single-port SRAMs. Ethernet runs
in subchannels p to 63 with 4B/5B code groups. Each Ethernet direction has
two queues that take whole frames in turn, so one queue drains a 1,522-byte
frame while the other fills, and the order holds because the reader turns the
same way. A frame with a bad FCS rewinds its queue's write pointer, and the
queue keeps its turn. Frames are stored and forwarded whole, FCS included.

The HDLC and control-word memories are single-port because their engines need
at most one word every 32 cycles, which leaves every other cycle to the
host.

The hyperframe loop
-------------------

The radio's delay calibration relies on two fixed latencies, so the loop from
the elastic buffer to the pins is counted code by code and cannot be
pipelined away. Long paths inside it are fixed by restructuring logic, never
by adding stages.

Cycle 0 is the cycle in which the elastic buffer's output register first
holds a bit of the hyperframe's K28.5. A latency counts ``clk_core`` edges
from cycle 0 to the edge that launches the signal at the pin, plus one cycle
for the output path (clock insertion, clock-to-output and the pad into 10 pF,
about 7.6 ns). The transmit K28.5 must reach the PHY pins by cycle 8, and
the downlink frame strobe of that hyperframe's first IQ word must reach its
pad by cycle 12.

A register "holding" a value in cycle *n* was loaded by the edge that starts
cycle *n*. For 9 of the 10 comma bit offsets a code straddles two buffer
words. The aligner always waits for the younger word, so an aligned comma
(offset 0) is delayed by one code and the latency is the same at every offset
and every link-up. The comma offset found is readable in ``EB_STATUS``.

At 1228.8 Mbit/s a code leaves the buffer every cycle. The control word is
codes 0 and 1, and IQ word W=1 is codes 2 and 3.

.. list-table:: Hyperframe loop at 1228.8 Mbit/s
   :header-rows: 1

   * - stage
     - transmit K28.5 (code 0)
     - downlink W=1 (codes 2 and 3)
   * - buffer output register holds the code's last bit
     - 0 (offset 0) or 1 (straddled)
     - 3 or 4
   * - alignment register, ``rx_comma``
     - 2
     - 5 (code 3)
   * - transmit flywheel at position 0, or decode register holds the word
     - 3
     - 6 and 7
   * - framer byte register (K28.5 selected)
     - 4
     -
   * - encode register (running disparity)
     - 5
     -
   * - output register
     - 6 (PHY output register)
     - 8 (loads where ``dl_iq_clk`` falls)
   * - at the pin
     - **7**
     - **9**

At 614.4 Mbit/s a code leaves the buffer every second cycle, each code is a
whole word, and IQ word W=1 is code 1. A straddled code completes two cycles
later, so the transmit side has one cycle more. The downlink count ends at the
same cycle because ``rx_hf_start`` sets the ``dl_iq_clk`` phase from the
decode register, and W=1 lands on the same load edge.

.. list-table:: Hyperframe loop at 614.4 Mbit/s
   :header-rows: 1

   * - stage
     - transmit K28.5 (code 0)
     - downlink W=1 (code 1)
   * - buffer output register holds the code's last bit
     - 0 (offset 0) or 2 (straddled)
     - 2 or 4
   * - alignment register, ``rx_comma``
     - 3
     - 5
   * - transmit flywheel at position 0, or decode register holds the word
     - 4
     - 6 and 7
   * - framer byte register
     - 5
     -
   * - encode register
     - 6
     -
   * - output register
     - 7 (sampled by the gated ``tx_clk`` edge 8)
     - 8
   * - at the pin
     - **8**
     - **9**

.. list-table:: Latencies the testbench checks (cycles, at every comma offset)
   :header-rows: 1

   * - line rate
     - ``hf_tx_latency``
     - ``hf_iq_latency``
   * - 1228.8 Mbit/s
     - 7 (limit 8)
     - 9 (limit 12)
   * - 614.4 Mbit/s
     - 8 (limit 8)
     - 9 (limit 12)

The 614.4 Mbit/s transmit figure sits on its limit. Any added stage in the
aligner, the framer or the encoder breaks it, so the transmit path at that
rate has no margin for a fix by pipelining.

Elastic buffer delay
--------------------

The buffer holds 16 entries of one 10-bit word. The write side stores every
word the PHY presents on ``rx_data`` and sends its Gray-coded write pointer
to the read side through a two-flop synchroniser. The read side restarts at a
fill of 8 after reset, when the synchronised ``cdr_lock`` rises, when
``rate_sel`` changes, and when the fill leaves 4 to 12 (a slip). It always
starts on a step of the synchronised write pointer, so the delay through the
buffer depends only on the phase of ``rx_clk`` against ``clk_core`` and not
on when the restart came. After each restart the receive framer drops sync,
so no hyperframe start reaches the transmit framer or the downlink until
K28.5 is found in place again. The fill and a saturating slip count are
readable in ``EB_STATUS``.

At 20 ppm between ``rx_clk`` and a free-running ``clk_core`` the fill moves
by one entry every 1 / (20e-6 x 122.88 MHz) = 0.41 ms, so a buffer restarted
at 8 slips after about 4 x 0.41 = 1.6 ms. The board PLL locked to
``tick_10ms`` removes the offset, and the window of 4 entries either side then
covers wander of up to 4 codes (32 ns at 1228.8 Mbit/s).

For the testbench the delay is fixed as follows. Let R be the ``rx_clk``
rising edge after which the PHY presents a word on ``rx_data`` (the chip
samples it on the next ``rx_clk`` edge), and let the rising edges of
``rx_clk`` lie a fixed time t after those of ``clk_core``.

.. list-table::
   :header-rows: 1

   * - line rate
     - ``rx_clk``
     - allowed t
     - word in the buffer output register from
     - fill read
   * - 1228.8 Mbit/s
     - ``clk_core`` frequency
     - 0 < t < 8.138 ns
     - the 12th ``clk_core`` edge after R
     - 8
   * - 614.4 Mbit/s
     - half the ``clk_core`` frequency
     - 0 < t < 16.276 ns, t not 8.138 ns
     - the 21st ``clk_core`` edge after R, held two cycles
     - 8 in the cycles where a code is read, 7 between

Cycle 0 of the hyperframe loop starts at that edge for the word that holds the
first bit of the hyperframe's K28.5. For example, at 1228.8 Mbit/s with
t = 4.069 ns, if the PHY model presents that word after the ``rx_clk`` edge at
1000.000 ns, the first ``clk_core`` edge after it is at 1004.069 ns and cycle
0 starts at 1004.069 + 11 x 8.138 = 1093.587 ns.

In a zero-delay simulation t must not be 0, because the synchroniser would
then sample the write pointer in the time step in which it changes. In a
netlist simulation t must also leave room for the write pointer's
clock-to-output and the synchroniser's setup, and 0.5 to 7.6 ns is safe. These
figures were measured on the RTL at every comma offset and at both rates, for
t of 0.25, 0.5 and 0.9 of a ``clk_core`` period, and of 1.25 and 1.9 periods
at 614.4 Mbit/s.

Memories
--------

Every SRAM read is registered by a flop placed at the macro's pin edge with
no logic ahead of it, because the slow-corner clock-to-output takes most of
the period. Each SRAM sits behind its own wrapper (``sram_1p_512x16`` and so
on), which the testbench uses too. ``A_DLY`` and ``B_DLY`` are tied to 1, the
bit mask to all ones and the BIST pins off.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - clocks
     - use
   * - ``u_cw_rx_ram``
     - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - 236.8 x 191.3
     - ``clk_core``
     - two received hyperframes of control words
   * - ``u_cw_tx_ram``
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 236.8 x 118.8
     - ``clk_core``
     - transmit control-word table
   * - ``u_hdlc_tx_ram``, ``u_hdlc_rx_ram``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.6 x 118.8
     - ``clk_core``
     - HDLC queues
   * - ``u_eth_q0_ram`` to ``u_eth_q3_ram``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.5 x 219.8
     - ``rmii_ref_clk`` on A, ``clk_core`` on B
     - Ethernet queues, 0 and 1 from RMII to the link, 2 and 3 from the
       link to RMII

The read budget at the slow corner is worked out below for the worst access
of each macro, from the macros' own Liberty tables. The read flop's setup is
taken as 0.2 ns for a sharp SRAM output edge, and the 5% derate is applied to
the clock-to-output.

.. list-table:: SRAM read budget, slow corner, clock pin and read flop clock aligned
   :header-rows: 1

   * - macro
     - clock to output (ns)
     - with 5% derate
     - period less uncertainty and setup
     - left (ns)
   * - 1P 256x16
     - 5.30
     - 5.57
     - 7.69
     - 2.12
   * - 1P 256x32
     - 5.44
     - 5.71
     - 7.69
     - 1.98
   * - 1P 512x16
     - 6.56
     - 6.88
     - 7.69
     - 0.80
   * - 2P 512x32
     - 6.86
     - 7.21
     - 7.69
     - 0.48

The two-port Ethernet queues have about 0.5 ns, less than the 0.6 ns skew the
clock tree may leave, so a late SRAM clock pin would make the path fail. Each
SRAM clock pin must therefore arrive no later than its read flops' clocks, and
up to about 1 ns earlier. Address and write data have about 5 ns to spare,
which pays for the early clock. The table is an estimate from the macros'
Liberty models. In the second full pass (``runs/flow2.rst``) every read path
met setup in the routed sign-off timing, whose worst ``func`` setup slack at
the slow corner is +1.189 ns (hold +0.020 ns at the fast corner, all modes).

PHY macro
---------

The PHY team supplies figures only, so the project writes its LEF, its
Liberty at the three corners and its simulation model. The macro is 360 um
wide and 640 um tall, with its analog pins on the east edge facing its eight
pads and its digital pins on the west edge. The LEF obstructs every layer
except at the pins. VDD and VSS pins lie on TopMetal1 along the west edge, so
the grid reaches them without crossing the macro. The simulation model takes
its received codes from, and returns its transmitted codes to, variables in a
package of the testbench.

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - timing
   * - ``rx_data[9:0]``
     - out
     - valid 3.6 ns after ``rx_clk`` rises at the slow and typical corners,
       0 ns in the fast view, since no hold figure is given
   * - ``rx_clk``
     - out
     - recovered clock, 122.88 or 61.44 MHz
   * - ``tx_data[9:0]``
     - in
     - 3.2 ns setup and 0.2 ns hold to ``tx_clk`` at every corner
   * - ``tx_clk``
     - in
     - ``clk_core`` through the ``tx_clk`` gate, a leaf of the balanced tree
   * - ``rate_sel``, ``tx_enable``, ``rx_enable``, ``loopback``
     - in
     - quasi-static, launched from ``clk_core`` registers and timed to
       ``tx_clk``
   * - ``pll_lock``, ``cdr_lock``, ``rx_los``
     - out
     - asynchronous, synchronised in the core
   * - ``txp``, ``txn``, ``rxp``, ``rxn``, ``avdd[1:0]``, ``avss[1:0]``
     - inout
     - analog, to the ``IOPadAnalog`` cells only

The receive window is set by the PHY's 3.6 ns. The capture flops of the
elastic buffer sit directly west of the keep-out, so from the 8.138 ns period
we lose 3.6 ns of PHY delay, 0.25 ns of uncertainty and about 0.2 ns of setup,
and 4.1 ns remain for the route across the 50 um keep-out and any skew of the
small ``rx_clk`` tree. The fast view gives data at the clock edge, so hold
needs the data route to be slower than the ``rx_clk`` tree. Delay cells on
``rx_data`` are expected there, and the setup side can pay up to about 3 ns
for them.

On the transmit side the PHY output register launches from ``clk_core`` and
the PHY samples on ``tx_clk``, which is the same tree one clock gate later.
Setup leaves 8.138 - 0.25 - 3.2 - 0.5 (clock to output) = 4.2 ns for the route
and the skew. Hold needs 0.2 + 0.05 ns after the edge, which a fast-corner
clock to output of about 0.15 ns does not give when ``tx_clk`` arrives later
than the output register's clock. Hold buffers on ``tx_data`` are paid from
the 4 ns of setup margin, and the output register is placed beside the PHY so
that the skew to ``tx_clk`` stays small.

At 614.4 Mbit/s each code stays in the output register for two cycles and the
gated edge samples it in the middle, so both windows grow by one period.

IQ and RMII budgets
-------------------

Pad delays below are from the IO library's Liberty: ``sg13g2_IOPadOut16mA``
into 10 pF takes about 4.2 ns at the slow corner and 1.8 ns at the fast one,
and ``sg13g2_IOPadIn`` about 0.2 ns and 0.1 ns.

The downlink data and ``dl_iq_clk`` leave from ``clk_core`` flops through the
same pad type into the same load, so their pad delays cancel except for OCV
and routing. The data changes on the edge where ``dl_iq_clk`` falls, one
``clk_core`` period before the rising edge at which the FPGA samples, and the
next change comes one period after it.

The level outputs ``alarm`` and ``spi_irq_n`` (``clk_core``) and
``tick_10ms`` (``rx_clk``) drive 4 mA pads into 10 pF, which take about
8.6 ns at the slow corner, so the constraints give them two cycles of their
clock to settle (a multicycle setup of 2). That is safe only while each pin
comes from one flop through buffers or an inverter and its pad, and that flop
changes at most once in two cycles. ``make check-level-outputs`` walks each
pin back to its flop in the routed netlist, and the bench's settle check
(``tb/amaryllis_tb_settle.svh``) judges the second condition at the pins in
every run. Release 1.0's ``spi_irq_n`` breaks it when a clear of
``IRQ_STATUS`` lands in the cycle after a set, which test=ulphase provokes, so
that run fails on release 1.0. Release 1.1 holds the pin for two cycles after
every change. ``alarm`` follows ``rx_los`` through its synchroniser in both
releases, so a PHY pin that changes more often than every two cycles breaks
the rule there, and no run drives one.

.. list-table:: Interface budgets, slow corner for setup, fast for hold (first estimates)
   :header-rows: 1

   * - interface
     - requirement
     - available
     - used
     - left (ns)
   * - downlink IQ setup
     - 3.0 ns before ``dl_iq_clk`` rises at the FPGA
     - 8.138
     - 3.0 + 0.25 uncertainty + 0.6 skew + 0.24 pad OCV + 0.2 routing
     - 3.8
   * - downlink IQ hold (multicycle)
     - 2.0 ns after ``dl_iq_clk`` rises
     - 8.138
     - 2.0 + 0.05 + 0.6 + 0.24 + 0.2
     - 5.0
   * - uplink IQ setup
     - data valid from 3 ns before ``ul_iq_clk`` rises
     - 3.0
     - 0.25 uncertainty + 0.2 setup + (data path - clock path)
     - 2.5 less the path difference
   * - uplink IQ hold
     - data valid to 3 ns after ``ul_iq_clk`` rises
     - 3.0
     - 0.05 + 0.1 hold + (clock path - data path)
     - 2.8 less the path difference
   * - RMII input setup
     - partner clock to output at most 12 ns
     - 20.0
     - 12 + 0.25 + 0.2 setup + 0.2 pad - 1.5 clock insertion
     - 8.8
   * - RMII input hold
     - partner clock to output at least 0 ns
     - 0
     - 0.6 clock insertion (fast) + 0.05 + 0.1 hold - 0.1 pad
     - -0.7 before delay cells
   * - RMII output setup
     - 4 ns before the partner's clock
     - 20.0
     - 4 + 0.25 + 1.5 insertion + 0.5 clock to output + 8.6 pad (10 pF)
     - 5.2
   * - RMII output hold
     - 2 ns after the partner's clock
     - 0
     - 2 + 0.05 - (0.6 insertion + 0.15 + 3.7 pad, fast)
     - 2.4

The uplink window is symmetric, so the ``ul_iq_clk`` tree insertion must
match the data input path to within about 2.5 ns either way. The RMII input
hold is negative because the reference clock reaches the capture flops later
than the data, and about 1 ns of delay cells on ``rmii_rxd`` and
``rmii_crs_dv`` are paid from the 8.8 ns of setup margin. The RMII outputs
are ``sg13g2_IOPadOut4mA`` cells, taken here into 10 pF as on the IQ bus
(8.6 ns slow, 3.7 ns fast).

Floorplan
---------

Die and core
~~~~~~~~~~~~

The pad ring sets the smallest die. A pad cell is 80 um wide and 180 um deep,
a corner cell 180 um square, and the bond pad (70 um) and the seal-ring offset
(70 um) lie outside the ring. Twenty pads per side give

  140 + 180 + 20 x 80 + 180 + 140 = 2,240 um.

The core needs more, so the die is core-limited. The first estimate
put 640,000 um2 of standard cells beside 1,005,400 um2 of SRAMs and PHY and
asked for a core of 1,762 um at 53%. It warned that scan, the clock tree and
repair add 15 to 30% to the synthesized area, so the outline was left to be
set from a placed, scanned and repaired database.

The first full pass (``runs/full1.rst``) gave that database: 702,454 um2 of
standard cells and 1,005,410 um2 of SRAMs and PHY, at 55.9% on the 2.45 mm
outline it ran on, and set a die of 2,496.48 um. At RTL freeze the outline was
set again from the fourth full pass (``runs/flow4.rst``), the first on the
frozen RTL, which routed 716,672 um2 of standard cells on that die (53.4%).
At 53% the core must hold

  (716,672 + 1,005,414) / 0.53 = 3,249,219 um2, a square of 1,802.6 um.

The core starts 349.44 um inside the die edge: 320 um of seal-ring offset,
bond pad and pad, and 29.44 um for the core ring. Die and core edges lie on
multiples of 3.36 um, which is a whole number of both track pitches (0.48 and
0.42 um). The next such multiple above 1,802.6 + 2 x 349.44 is 2,503.20 um,
which would leave 0.07% of utilization in hand, while the routed area moved by
3% between two passes on the same outline. The die is one step larger.

.. list-table:: Outline
   :header-rows: 1

   * - figure
     - value
     - source
   * - die
     - 2,506.56 um square, 6.283 mm2
     - ``flow/config.mk``
   * - core
     - rows of 1,807.68 x 1,803.06 um, 3.259 mm2
     - ``flow/config.mk``
   * - pads
     - 20 per side at a 92 um pitch
     - ``flow/pad_ring.tcl``
   * - placed standard cells
     - 33,747 (705,489 um2)
     - fifth full pass (``runs/flow5.rst``)
   * - utilization
     - 52.5% (limit 53%)
     - fifth full pass, ``scripts/check_floorplan.py``

Utilization counts the placed standard-cell area plus the SRAM and PHY area
over the core area.

Release 1.2 builds release 1.1's RTL again from synthesis and sets its own
outline by the same rule. Its first outline, 2,499.84 um, came from run
r12a's area after global routing (707,000 um2 with the ECO's share), and run
r12e routed 678,112 um2 on it (52.06%). Run r12f then built the scan-enable
and reset trees with the fewest buffers (`Placement`_) and retapped the late
clock gate (`Clock tree`_), which took its area after the tree to
663,080 um2, 10,231 um2 below r12e's at the same stage. Global routing's
repair and the routed-database ECO added 4,801 um2 to r12e, so at 53% the
core must hold

  (667,881 + 1,005,414) / 0.53 = 3,157,160 um2.

The core's rows are 3.78 um high from y = 351.54 um. On 2,479.68 um, the
smallest multiple of 3.36 um that holds that area, the core is 1,780.80 x
1,776.60 um (3,163,769 um2, 470 rows), which leaves 0.11 points of
utilization, about 3,500 um2, in hand. That is less than the 4,800 um2 by
which the area after the tree moved between attempts that differ only in
the clock-tree step (runs/r12.rst), so the die is one step larger:
2,483.04 um square (6.165 mm2), with a core of 1,784.16 x 1,780.38 um
(3,176,483 um2, 471 rows), on which the expected area fills 52.7%. The pad
pitch follows the side (91 um), and the pad ring, macro placement, power
grid, trunk and IR-drop source points are derived from the outline by their
scripts. The routed utilization is in runs/r12.rst.

Placement
~~~~~~~~~

The macros are placed by ``flow/macro_place.tcl`` on exact row and site
positions, and none is rotated by 90 degrees.

- The PHY stands 50 um in from the east core edge, so its keep-out ends at
  the core edge and the core ring stays outside it. Its analog pins are level
  with the middle of its eight pads, so each analog net runs straight out. The
  receive and transmit link logic sits directly west of its keep-out.
- The four Ethernet SRAMs form a column 80 um in from the west core edge,
  centred between north and south. Each pair is an MX SRAM under an R0 one,
  both facing a shared pin channel of 27 rows (102 um), and the pairs stand
  two rows apart. The RMII MAC sits in the 80 um strip at the channel mouths,
  near the RMII pads, and the link side of the Ethernet path sits east of the
  column.
- The control-word pair and the HDLC pair stand back to back (R0 under MX)
  between the Ethernet column and the east core edge, spread evenly across
  that width and centred between the top of the PHY keep-out and a 250 um
  band along the north core edge. The band keeps SRAMs away from the IQ logic
  and the scan routes to the north pads.
- A soft placement blockage reaches 40 um around every SRAM, so the placer
  leaves the channels to the SRAM pins' wiring on Metal1 to Metal4, which the
  SRAMs block. Buffers may still go there. Rows are cut 2 um beside and 4 um
  above and below each macro, because a flipped row 2 um from an SRAM left
  only 1.56 um of PWell against the 1.8 um of ``NW.b1``.

The Ethernet column is 4 x 219.8 + 2 x 102.1 + 7.6 = 1,091 um tall, which
leaves about 350 um above and below it for the IQ logic. East of the column
1,032 um of the core width remain, and the two middle pairs (236.8 and
416.6 um wide) take 653 um of it, with 126 um between them and on either
side.

Every cell input counts against the Liberty fanout limit of 8, so the
scan-enable net (6,127 loads) and the domain resets (up to 1,903 loads) need
buffer trees. For F loads a tree needs at least (F - 8) / 7 buffers, rounded
up, and global placement's repair built 1,976 on these seven nets where 1,682
would do. From release 1.2, ``flow/fanout_trees.tcl`` builds them again after
that repair. It orders each net's loads along a Hilbert curve over the core,
puts one ``sg13g2_buf_1`` at the middle of every eight, and repeats level by
level up to the driver, sizing a buffer up only where its net breaks the
flow's slew or load margin. That gave 1,687 buffers (12,305 um2 against
14,766 um2, run r12f), one above the least on five nets, where a weak driver
needs a buffer beside it. The data nets keep the trees that timing repair
built.

The PHY keep-out is 50 um on every side and lies wholly inside the core. The
table gives what each layer may do there.

.. list-table:: PHY keep-out
   :header-rows: 1

   * - object
     - over the keep-out
     - over the PHY
   * - standard cells and rows
     - none (hard blockage, rows cut)
     - none
   * - Metal1 to Metal5
     - blocked, except a Metal3 lane in the west band level with the PHY's
       west-edge signal pins and one in the east band level with its analog
       pins
     - blocked, except the pin strips (5 um on the west edge, 6 um on the
       east edge)
   * - TopMetal1
     - blocked
     - blocked, except the 40 um strip along the west edge that holds the
       VDD and VSS pins
   * - TopMetal2
     - blocked, except the straps level with the PHY's VDD and VSS pins,
       which cross the west band
     - as TopMetal1
   * - fill
     - none (Activ and metal)
     - none

The ``clk_core`` trunk, which starts at the pad south of the PHY, runs west
in the rows below the keep-out (see `Clock tree`_).

Power grid
----------

Signals use Metal2 to Metal5, with Metal1 for the cells' pins. Power uses
Metal1, Metal5, TopMetal1 and TopMetal2, as ``flow/pdn.tcl`` builds it.

.. list-table::
   :header-rows: 1

   * - part
     - layers
     - width and pitch (um)
   * - core ring, joined to the pad ring
     - TopMetal1, TopMetal2
     - 8.0 wide and 5.0 apart, as the kit's TM2.bR asks beside lines over
       5.0 wide; 4.5 from the core's east and west edges and 2.4 from its
       north and south edges
   * - core straps
     - TopMetal1, TopMetal2
     - 2.2 on a 75.6 pitch
   * - row rails
     - Metal1
     - 0.44
   * - SRAM straps, over each SRAM to its Metal4 ``VDD!``, ``VDDARRAY!`` and
       ``VSS!`` pins and up to TopMetal1
     - Metal5
     - 2.2 on a 40.0 pitch

The TopMetal straps stop at the PHY keep-out. The PHY's VDD and VSS are
TopMetal1 stripes along its west edge, and only the TopMetal2 straps level
with them cross the west band to land on them. The four VDD and four VSS pads
are the only sources, two of each on the west and on the east side.

Static IR drop is at most 3% on each rail. The chip is one level, so the whole
3% (36 mV at 1.2 V) is the core's, measured from the pads. The east pads also
feed the PHY's digital pins, so the straps between them and the PHY's west
edge carry the PHY's digital current as well as the link logic's. Sign-off
measures 0.46% on VDD and 0.39% on VSS with the workload bench's activity
(run r12q). The PHY's Liberty views carry supply pins but no power figure, so
that figure leaves out the PHY's own digital current, for which the PHY team
has given no figure.

Clock tree
----------

The ``clk_core`` pad is the south-east corner site, beside the PHY and far
from most flops. ``flow/clock_trunk.tcl`` carries it to the middle of the core
through a trunk of seven ``sg13g2_buf_8`` about 300 um apart, running west in
the rows below the PHY keep-out and then north. The tree is built from the
last trunk buffer, with at most 8 sinks per leaf, so the PHY's ``tx_clk`` is
an ordinary leaf and the far Ethernet column is no deeper than the logic near
the pad.

Two repairs follow the tree (``flow/post_cts.tcl`` and
``flow/clock_balance.tcl``):

- Registers that the tree builder hangs straight on a branch net, hundreds of
  microns from its buffer, move to the nearest leaf net of their own tree
  with room for them.
- The builder balances each clock gate as one sink, which left the branches
  behind the 94 gates up to 0.9 ns apart. A ``sg13g2_buf_2`` goes in front of
  every clock gate or leaf buffer whose registers see ``clk_core`` more than
  0.45 ns before the latest register, round after round until none is that
  early.

One gate can set that latest register on its own. The link receive word
gate clocks 32 registers in two groups about 600 um apart, which the tree
builder joins behind five levels of ``sg13g2_buf_16``, and on release 1.2's
placement they saw ``clk_core`` at 3.93 ns against at most 3.56 ns behind any
leaf buffer. Balanced to it, 336 of the 386 branches got buffers, 1,033 in
all, and the clock tree drew 1.7 mW more than release 1.1's. From release
1.2, ``flow/clock_gate_retap.tcl`` runs first: a clock gate whose registers
end later than the latest leaf register moves its clock input to the nearest
trunk or tree net that is early enough by the difference (at most 0.3 ns
more) and has room under the fanout limit. The word gate moved from a leaf at
2.32 ns to a tree net at 1.92 ns 112 um away, and 99 balance buffers
followed instead of 1,033 (run r12f, after the tree). The gate's enable
path loses that 0.4 ns, which it had to spare.

In shift and capture the domain trees hang on ``clk_core`` behind their test
clock muxes. The tree builder takes each mux's ``clk_core`` input for an
ordinary leaf, which put the RMII registers 0.92 ns and the uplink registers
0.43 ns after clk_core's own in release 1.1 (slow corner, means), so every
crossing into those domains and every chain hop onto them needed hold delay.
From release 1.2, ``flow/test_clock_balance.tcl`` first balances each domain
tree's clock gates and leaf buffers as above, then moves each mux's
``clk_core`` input to the trunk or tree net whose latency, plus the domain
tree's own depth, puts the domain's latest register level with clk_core's
latest, and adds ``sg13g2_buf_2`` cells in front of the mux for the rest.
Both steps are judged on the slow corner's late arrivals. The functional
clocks pass the muxes' other input, but they do see the change. The branch
buffers of a domain tree sit in its functional tree too (82 early RMII
branches got two each in the first attempt, which moved the functional
``rmii_ref_clk`` registers from 2.25 to 2.85 ns to 2.86 to 3.21 ns at the
slow corner), and each tap loads a ``clk_core`` trunk or tree net, which
moved clk_core's latest register by about 0.08 ns after its own balancing.
The port budgets and clk_core's insertion and skew are therefore judged again
by sign-off and ``make clock-tree`` on the routed chip. The RMII mux, for
example, is fed from a trunk net a few buffers before the tree's root. At the
fast corner, where hold is checked, the domains are lined up less well (the
RMII registers ended 0.13 ns after clk_core's latest in the first attempt,
against 0.04 ns before it at the slow corner), because the buffers in front
of a mux lose about half their delay from the slow to the fast corner and
the tree's long wires do not. The taps are set on the placement estimate,
and the routed domain trees came out 0.15 to 0.29 ns later than that, so the
routed-database ECO first runs ``flow/test_clock_trim.tcl``. With the
extracted parasitics it takes out the buffers in front of a late domain's
mux, one at a time, while the domain stays no more than half a buffer ahead
of clk_core's latest register. In release 1.2 it took out 8, and every
register from the ``clk_core`` pad then saw the clock at 3.064 to 3.458 ns in
shift and capture at the slow corner (run r12e).

The balancing after the tree works on the placement estimate, and the routed
tree does not keep its order, since the estimate misjudges each branch's
wires by a different amount. On run r12m the estimate gave the ``clk_core``
registers 3.088 to 3.574 ns and the PHY's ``tx_clk`` 3.176 ns, and the
extracted wires 2.709 to 3.336 ns and 2.508 ns. The routed-database ECO
therefore balances the same branches again (``flow/clock_balance_routed.tcl``),
the clock gate in front of the PHY among them, on the extraction, with its capacitance
scaled by 1.12 as sign-off scales it at the slow corner: each clock gate or leaf
buffer whose earliest sink sees ``clk_core`` more than 0.5 ns before the
latest register takes a ``sg13g2_buf_2`` in front of its clock input, round
after round, unless its own latest sink would then pass the latest register.
In release 1.2 31 branches took 34 buffers, three of them in front of the
PHY's clock gate.

The falling-edge ``spi_miso`` flop is placed beside the SPI transmit register
rather than by its pad, so the SPI tree reaches it as an ordinary leaf. Its
pad path then has half of the 50 ns ``spi_sclk`` period. In shift and capture
it takes ``clk_core``'s falling edge through an inverter at its leaf, and the
pad's output falls about 0.3 ns later than it rises, so on release 1.2's
placement it ended 1.457 ns after the port registers' mean against at most
1.2 ns. After the tree, ``flow/port_register_tap.tcl`` moves that inverter's
input up its tree one clock buffer at a time until the buffers left behind
add up to 0.4 ns (three levels, 0.431 ns by the placement estimate), and
sign-off then measures 1.076 ns (run r12q).

Insertion from the pad is at most 3.5 ns and skew at most 0.6 ns at the slow
corner over every register clocked from the ``clk_core`` pad, the downlink
output registers, the ``dl_iq_clk`` toggle flop and the PHY's ``tx_clk``
included. SRAM clock pins are made early on purpose, as described under
`Memories`_, and are reported apart. ``scripts/clock_tree_report.tcl`` measures
all of it on the routed database, with sign-off's scaled extraction, and on
release 1.2 (run r12q) it gives the figures below.

.. list-table:: Clock trees, slow corner, release 1.2
   :header-rows: 1

   * - tree
     - insertion (ns)
     - skew (ns)
     - limit
   * - ``clk_core``, registers and ``u_phy/tx_clk``
     - 3.333
     - 0.504 (``tx_clk`` at 2.832)
     - 3.5 and 0.6
   * - ``clk_core`` at the SRAM clock pins
     - 1.93 to 2.27
     - 0.71 to 1.18 before the read flops
     - early, by up to about 1 ns
   * - ``rx_clk``
     - 0.672
     - 0.015
     - balanced in its domain
   * - ``ul_iq_clk``
     - 1.882
     - 0.271
     - balanced in its domain
   * - ``rmii_ref_clk``
     - 2.495
     - 0.361
     - balanced in its domain
   * - ``spi_sclk``
     - 2.068
     - 0.288
     - balanced in its domain

Two SRAM clock pins lead their read flops by slightly more than 1 ns
(``u_eth_q0_ram`` port B by 1.183 ns, ``u_cw_rx_ram`` by 1.084 ns), which
costs nothing, since address and write data have about 5 ns to spare.

Test
----

Full scan with 16 chains from ``ul_iq_data`` to ``dl_iq_data``, shifted at
25 MHz. Register groups with a common load enable of 16 or more flops are
gated by ``sg13g2_slgcp_1`` behind the wrapper ``clock_gate``, with the test
enable on ``scan_en``. In test mode every domain clock is ``clk_core`` and
each domain's reset synchroniser is bypassed by ``rst_n``, so the tester
controls both. No chain ends on a synchroniser's first stage. The tester
holds ``rst_n`` released and the other clock pins low, changes its inputs
between 10 ns and 20 ns after each ``clk_core`` edge and strobes the outputs
3 ns before the next one. The capture mode is timed on its own, as described
under `Levels and names`_. With ``scan_en`` low the logic runs as in
operation on ``clk_core``, which the chip testbench uses to exercise the test
clock muxes (:doc:`interface`, test mode).

The chains are stitched by location during placement, in 16 strips from
south to north. Once the clock tree exists, release 1.2 orders each chain
again (``flow/scan_restitch.tcl``). A chain keeps its flops, its first flop
and its output mux, and each synchroniser keeps its two stages together, but
within bands of 120 um along the strip the flops are taken leaf by leaf,
latest leaf first. A hop inside a band then goes onto an earlier leaf or
stays on its own, and mostly needs no hold delay in shift. Some still do,
since a synchroniser's second stage follows its first onto whatever leaf it
hangs on, each leaf's arrival is read from one of its flops, and the order is
set at the slow corner while hold is checked at the fast one (96 of 5,759
hops inside a band kept a delay cell in the first attempt, against 63 of the
157 hops between bands).

Since the tester changes ``scan_en`` no earlier than 10 ns after a
``clk_core`` edge, the implementation constraints of release 1.2 give it that
earliest change, and no hold repair reaches the ``scan_en`` tree.

Verification
------------

A Python reference model (``model/``) and this specification come before the
RTL. The model covers 8b/10b with running disparity, basic frames and
hyperframes with the control-word map at both rates, HDLC, Ethernet in 4B/5B
and RMII framing. It checks itself against hand-typed figures with
``python3 -m model.selftest``, and ``scripts/gen_cases.py`` writes the
directed cases in ``tests/cases/``.

The chip testbench ``amaryllis_tb`` drives the PHY model and the IQ, RMII and
SPI ports and checks every output against its own scoreboards. Its sustained
workload runs IQ both ways at 1228.8 Mbit/s with Ethernet and HDLC traffic and
prints the figures below. For the latencies the testbench runs ``rx_clk`` at
the ``clk_core`` frequency, so it knows cycle 0 from the PHY model's receive
time and the `Elastic buffer delay`_.

.. list-table::
   :header-rows: 1

   * - FIGURE
     - meaning
     - bound
   * - ``frame_cycles``
     - mean cycles per basic frame at the PHY transmit pins
     - at most 32
   * - ``iq_words_per_frame``
     - IQ words checked per basic frame, the smaller direction
     - at least 15
   * - ``hf_tx_latency``
     - cycles from elastic-buffer output to transmit K28.5 at the PHY pins
     - at most 8 (7 expected at 1228.8 Mbit/s, 8 at 614.4 Mbit/s)
   * - ``hf_iq_latency``
     - cycles from elastic-buffer output to the downlink frame strobe at its
       pad
     - at most 12 (9 expected)

Other runs measure both latencies at 614.4 Mbit/s and at a straddled comma,
repeat link-ups at different start phases, move ``rx_clk`` off frequency,
change the rate and drop ``cdr_lock`` in mid-traffic, and sweep the uplink
frame phase over all 32 cycles. One fills the uplink FIFO to its last word and
then one word past it, and one runs the link in test mode on ``clk_core``.
The design review table (:doc:`design_review`) names the run that covers each
finding.
