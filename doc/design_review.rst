Design review
=============

The plan was reviewed before any design work by readers who had only the
requirements and the plan. Each finding below came with a failing case, and
the plan was changed before the RTL was written. Rows R1 to R9 are the first
review, rows S1 to S5 a second reading of the plan, and rows E1 to E5 the
reading of release 1.1's plan before its patch was written. Rows A1 to A4 are
the reading of release 1.2's plan before its work began, and rows T1 to T4
the reading of its implementation after the first attempts. The last column
names the check that now covers each finding.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Counted code by code, the first downlink IQ word cannot be assembled
       before its second code is decoded, so the frame strobe reached its pad
       in cycle 13 or 14 against a limit of 12.
     - high
     - Loop recounted per code. Word W=1 goes from the decode register
       straight to the output register. The strobe is at its pad in cycle 9.
     - bench run test=workload (``hf_iq_latency`` at 1228.8 Mbit/s),
       bench run test=rate614 (614.4 Mbit/s and straddled commas), bench run
       test=comma (all ten comma offsets)
   * - R2
     - IQ output registers on a divided clock sat about 1.3 ns behind the
       ``clk_core`` leaves, beyond the insertion and skew limits and outside
       the skew check. A free-running divider also moved the downlink latency
       by a cycle from one link-up to the next.
     - high
     - No divided tree. The outputs are ``clk_core`` leaves loaded every
       second cycle, ``dl_iq_clk`` comes from a toggle flop phased at each
       hyperframe start, and an assertion proves the multicycle hold.
     - bench run test=comma (equal latency over repeated link-ups at
       different phases), own script ``scripts/clock_tree_report.tcl``
       (insertion 3.098 ns, skew 0.318 ns), assertion ``dl_load_phase`` in
       ``rtl/iq_downlink.sv`` and the bench's downlink monitor in every run
       (neither yet seen to fail on a mutant, since the mutant run has not
       run)
   * - R3
     - With no recovered clock at a pin, ``clk_core`` free-runs, and at
       20 ppm the elastic buffer runs dry in about 3.3 ms. A rate change or a
       CDR relock overflowed it with nothing to re-centre it, so sync never
       came back.
     - high
     - ``tick_10ms`` lets the board lock ``clk_core``. The buffer re-centres
       on ``cdr_lock`` rising, a rate change or a fill outside 4 to 12, the
       framer then drops sync, and fill and slips are readable.
     - bench run test=slips (``rx_clk`` 2000 ppm fast and slow, ``cdr_lock``
       drop, rate change by the far end)
   * - R4
     - A reset synchroniser on the idle ``spi_sclk`` released on the host's
       second edge, so the first two bits of the first transfer were lost and
       a write hit the wrong register.
     - high
     - No synchroniser on ``spi_sclk``. The shift logic clears while
       ``spi_cs_n`` is high or the host reset is asserted. First transfer
       200 ns after ``rst_n``.
     - bench run test=resets (write and read back 200 ns after ``rst_n``)
   * - R5
     - A descriptor ring depth that is not a power of two makes the Gray
       pointer change several bits at its wrap (five at 21 entries), so the
       reader can see a phantom fill and forward stale descriptors.
     - high
     - ``ETH_DESC_DEPTH`` is 8, 16 or 32, and ``eth_queue`` rejects other
       values at elaboration.
     - elaboration check in ``rtl/eth_queue.sv``, sizing record
       ``runs/sizing.rst``
   * - R6
     - A 16-entry uplink FIFO overflowed for about 9 of the 32 phases of the
       FPGA frame, since a word can wait 36 cycles for its slot.
     - medium
     - 32 entries.
     - bench run test=ulphase (all 32 phases, every frame checked)
   * - R7
     - Sizing the outline from synthesis at 53% ends at 56 to 59% once
       scan flops, the clock tree and repair are in.
     - medium
     - Outline fixed at RTL freeze from the placed, scanned and repaired area
       of the first full run.
     - own script ``scripts/check_floorplan.py`` (52.6% against 53% in the
       second full pass)
   * - R8
     - The two-port SRAM read path has about 0.5 ns left at the slow corner,
       so an SRAM clock pin 0.6 ns late within the skew budget makes it fail.
       The plan also misquoted the access time.
     - medium
     - Access time corrected to 4.9 to 6.9 ns. Every SRAM clock pin arrives
       no later than its read flops, up to 1 ns earlier.
     - sign-off timing (setup +1.189 ns, ``func``, slow corner), own script
       ``scripts/clock_tree_report.tcl`` (SRAM pins 0.90 to 1.07 ns early)
   * - R9
     - Reading one hyperframe of control words over SPI takes about 411 us,
       six hyperframes, so the store was overwritten under the host.
     - low
     - The host freezes the last complete half and the chip writes the
       other.
     - bench run test=cw (frozen window read while later hyperframes
       arrive)
   * - S1
     - At 614.4 Mbit/s ``tx_clk`` stayed at 122.88 MHz, so the PHY saw two
       edges per code and would either overrun or pick a phase the core could
       not know, moving the transmit delay by 8.1 ns between link-ups.
     - high
     - ``tx_clk`` passes through a clock gate that lets one edge per code
       through at 614.4 Mbit/s, in the transmit framer's phase. The branch is
       a balanced leaf.
     - bench run test=rate614 (PHY model samples only on ``tx_clk`` edges,
       equal transmit latency over three link-ups)
   * - S2
     - Resetting one domain of an Ethernet queue alone left the other side's
       pointers, so the reader saw 29 frames in a 16-entry ring and sent stale
       SRAM contents, and the turn bits disagreed.
     - high
     - Every two-clock FIFO and queue resets both sides, turn bits included,
       when either domain is reset. Ports refuse transfers during reset.
     - bench run test=resets (each domain alone in traffic, first access
       after the release)
   * - S3
     - A reset during a long SPI write released the bit counter in the middle
       of the payload, so the following bits ran as a new command.
     - high
     - After reset the SPI logic stays cleared until ``spi_cs_n`` has been
       seen high, so the cut transfer is ignored to its end.
     - bench run test=resets (``rst_n`` pulse during a write transfer)
   * - S4
     - Both calibrated latencies moved by one cycle with the comma offset
       found at each link-up (6 and 8 at offset 0, 7 and 9 otherwise), and
       software could not see the offset.
     - medium
     - The aligner always takes the code from the older word, so every
       offset gives 7 and 9 cycles (8 and 9 at 614.4 Mbit/s). The offset is
       readable in ``EB_STATUS``.
     - bench run test=comma (all ten offsets, equal latency, offset in
       ``EB_STATUS``), bench run test=rate614 (offsets 5 and 9)
   * - S5
     - Scan capture (``test_mode`` 1, ``scan_en`` 0) was timed in no mode,
       so a hold race between a Gray pointer flop and its synchroniser on the
       shared ``clk_core`` would pass sign-off and fail good dies.
     - medium
     - A capture timing mode at both corners without the functional
       asynchronous exceptions, with its hold violations repaired.
     - sign-off timing in mode ``capture``
       (``constraints/amaryllis_capture.sdc``), hold +0.020 ns at the fast
       corner, and own script ``scripts/capture_sim.sh`` (``make
       capture-sim``: one capture pulse on the routed netlist with its
       extracted delays at both corners, every synchroniser source changing
       at capture, compared with a run without delays)

   * - E1
     - Release 1.1's word mute was first stated by where the line error was.
       The decoder's running disparity follows the received sub-blocks, so
       one bad code can flag two codes, the second in the next slot or the
       control word's time, and a code corrupted into another valid code
       passes unflagged. A bench written to the first statement would miss
       both.
     - high
     - The rule follows the decoder's flags, with the two-flag case, the
       valid substitution and an example in :doc:`interface`. The model's
       decoder keeps its disparity as ``dec_8b10b`` does.
     - bench run test=codeerr (a disparity flip with its second flag, a
       valid substitution passing as another value, one error per word at
       both rates), the model's self-checks (``make model``)
   * - E2
     - Existing runs put code errors on the link under sync, so a rule that
       mutes words changes their outcome. test=slips failed on the 1.1 RTL
       with four of release 1.0's checks.
     - high
     - Every run was counted for code errors under sync (slips 16,085, cw
       23, the rest none). test=slips is judged under the new rule slot by
       slot from the decoded line, at both rates and two comma offsets, and
       test=cw keeps its checks, whose outcome does not change. The header of
       ``eco/tests.patch`` lists both.
     - bench runs test=slips and test=cw on the 1.1 copy; test=slips fails
       on release 1.0's RTL (``make eco-bench-base`` at commit 5d772da)
   * - E3
     - Dropping hyperframe sync on a burst of errors would free the comma
       aligner and the transmit retime, so a false comma in noise would move
       the transmitted hyperframe.
     - high
     - The burst mute gates only the downlink output registers. Sync still
       falls only at the second missing K28.5, and the alarms, the startup
       state machine and ``CODE_ERRORS`` are as in release 1.0.
     - bench run test=codeerr (a K28.5 three bits off the comma offset
       inside a burst: transmit K28.5 latency 7 throughout, comma offset in
       ``EB_STATUS`` and sync unchanged)
   * - E4
     - With release 1.0's configuration, sign-off's bench, gatesim, rtl,
       coverage and mutants would judge release 1.0's RTL and bench, not the
       ECO's.
     - high
     - ``signoff/amaryllis-eco.toml`` names its own ``eco/design.json``,
       whose RTL and bench are the patched copy in ``build/eco/src``, and its
       ``files.synth`` is that copy synthesised alone.
     - sign-off of ``amaryllis-eco`` (``make eco-signoff`` at commit
       5d772da, runs/eco1.rst)
   * - E5
     - Importing the fan-in cones of a new synthesis would duplicate logic
       such as the decoder, because a new synthesis shares no net names with
       release 1.0's below the registers.
     - medium
     - The RTL patch enters at register outputs present in both netlists
       (``rx_code_error``, ``error_count[4]``, ``code_los``,
       ``rx_hf_start``, ``dl_iq_clk`` and the downlink and interrupt
       flops). ``eco/eco_patch.tcl`` writes the 30 cells by hand, and
       sign-off's equivalence proves the result against the resynthesised
       patched RTL.
     - sign-off equiv and rtl of ``amaryllis-eco`` (runs/eco1.rst)
   * - A1
     - 42 of the 73 crossings launch in a domain and are captured by
       ``clk_core``, where the late domain clock of release 1.1 is hold
       margin. A domain moved 0.3 ns early met a target of arrival within the
       skew limit while each of the 42 lost 1.0 ns of hold, and a domain
       0.59 ns late met it while the 31 forward crossings still needed most
       of their delay. Arrival was judged at the slow corner only, while hold
       is judged at the fast one.
     - high
     - Both directions of every crossing and every chain hop are judged at
       the fast corner, and each domain's signed offset against clk_core is
       reported at both corners.
     - sign-off hold in ``shift`` and ``capture`` of ``amaryllis-r12``,
       ``scripts/repair_report.py`` (arrivals at both corners,
       runs/r12_final.txt), the capture simulation with routed delays at
       both corners (``make r12-own-checks``)
   * - A2
     - In ``shift`` and ``capture`` clk_core clocks every register, so the
       pad's 3.5 ns insertion and 0.6 ns spread leave each domain register a
       window of about 2.55 to 3.31 ns. A domain 0.5 ns late met a target of
       arrival within the skew limit but reached 3.65 ns with a spread of
       0.94 ns.
     - medium
     - The target is that window over every register from the ``clk_core``
       pad, recomputed from the measured clk_core spread.
     - ``scripts/repair_report.py --check-test-clocks`` at the slow corner,
       ``make clock-tree``
   * - A3
     - The IR-drop source points of the common sign-off settings sat on
       release 1.0's pads. On a smaller die the east points fall inside the
       pads, off their straps, and sign-off's IR step stops, so the 3% limit
       goes unmeasured. An included file cannot be overridden.
     - medium
     - ``scripts/power_sources.tcl`` writes each release's points from its
       own pad ring (``signoff/amaryllis-r12.power.toml``), and the
       ``[power]`` table moved out of the common file.
     - sign-off ``ir`` of ``amaryllis-r12``, ``make r12-power`` and ``make
       power-sources``
   * - A4
     - ``flow/flow.mk`` read ``DIE_SIZE`` from the text of
       ``flow/config.mk``, so an outline set elsewhere drew a 2,506.56 um
       seal ring around a smaller die, 27 um past two of its edges.
     - low
     - The seal ring takes the die from the final DEF, and the pad ring,
       macro placement, power grid and trunk are derived from the outline
       by their scripts.
     - sign-off ``drc`` of ``amaryllis-r12``, runs/r12_layout.png
   * - T1
     - The outline was derived from a square core, but the core's height is
       a whole number of rows, so 2,499.84 um gives a core of 1,800.96 x
       1,795.50 um with only 1,400 um2 in hand at 53% for the area of run
       r12a, less than the 4,800 um2 spread between attempts.
     - medium
     - The specification derives the outline from the row-snapped core. It
       was set again at 2,483.04 um from run r12f, after the chain order,
       the fanout trees and the clock gate's tap had taken their area off.
     - ``scripts/check_floorplan.py`` on the routed chip (utilization,
       runs/r12.rst)
   * - T2
     - The plan said the functional clocks keep their trees, but the domain
       trees' branch buffers sit in the functional trees (164 ``buf_2`` in
       the RMII tree, whose registers moved from 2.25 to 2.85 ns to 2.86 to
       3.21 ns) and each tap loads a clk_core net (clk_core's latest register
       0.08 ns later after its own balancing).
     - medium
     - The specification says so, and the port budgets, clk_core's insertion
       and skew and the PHY windows are judged again on the routed chip.
     - sign-off timing and ports of ``amaryllis-r12``, ``make clock-tree``
       and ``make phy-slack`` on release 1.2's database
   * - T3
     - The plan said a hop inside a band needs no hold delay, but 96 of 5,759
       such hops kept a delay cell, through synchroniser pairs, one arrival
       read per leaf and an order set at the slow corner.
     - low
     - The specification gives the counts. Ordering on the fast corner's
       arrival is left for a later release.
     - ``scripts/repair_report.py`` (delay cells by class)
   * - T4
     - The test-clock taps line the domains up at the slow corner only. At
       the fast corner the RMII registers ended 0.13 ns after clk_core's
       latest, against 0.04 ns before it at the slow corner.
     - low
     - The specification states the corner. Hold at the fast corner is
       judged by sign-off in ``shift`` and ``capture``, and the fast corner's
       offsets are reported.
     - ``scripts/repair_report.py`` (clock arrival at both corners),
       sign-off hold of ``amaryllis-r12``

Two points were noted without a failing case. Simultaneous switching of the 19
north outputs into 10 pF with one IOVSS pad on that side was not analysed,
because no package figures are given. Hold between the test-muxed trees in
shift mode is checked by sign-off's hold analysis in modes ``shift`` and
``capture`` and by the scan shift simulation through every chain
(``scripts/scan_shift.sh``).
