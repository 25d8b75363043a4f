Run eco1: release 1.1, downlink mute by ECO
===========================================

Release 1.0 let words decoded from noise reach the FPGA with valid high for
up to 16,361 cycles after a far-end rate change, and its ``spi_irq_n`` could
fall for a single cycle against a two-cycle multicycle path. Release 1.1 adds
the word mute and burst mute of doc/interface.rst and holds ``spi_irq_n`` for
two cycles after each change. The change is a scripted ECO on release 1.0's
routed database, so the frozen RTL and flow still rebuild release 1.0.

How it ran
----------

One clean checkout, with ``build`` linked to an empty folder, ran these steps
in turn on 8 threads (the ECO's flow on 6):

1. ``make signoff`` at commit a2b5139: release 1.0 from synthesis to its
   sign-off and own checks, 2 h 21 min. Its final database and netlist are
   byte for byte those of run flow6, sign-off ended SIGNOFF OPEN with 30
   checks passed and routing open on its ``tool:`` row, and every own check
   passed.
2. ``make eco-final`` at commit e646744: synthesis of the patched RTL and
   ``eco/eco_patch.tcl`` on release 1.0's ``6_final.odb``, then the final
   report, GDS, seal ring and fill (27 min). The database is byte for byte
   the one of the development run in a separate checkout.
3. ``make eco-signoff SIGNOFF_FLAGS=--record`` at commit f9177f6: sign-off of
   ``amaryllis-eco`` ended SIGNOFF OPEN with 30 checks passed and routing open
   on its ``tool:`` row, and wrote the new rows of runs/signoff.csv. The own
   checks that followed stopped at the capture simulation (below).
4. ``make eco-own-checks`` at commit 8a99648, after the capture search was
   widened, and ``signoff run signoff/amaryllis-eco.toml --release``
   (runs/release.rst), and ``make eco-measure`` for the size of the patch
   and the paths through its cells. At the same commit release 1.0's configuration was
   signed off again (``signoff run signoff/amaryllis.toml``): SIGNOFF OPEN
   with 27 checks passed, open on bench, gatesim, coverage and mutants because
   test=ulphase now fails on release 1.0 as listed in signoff/pending, and on
   its routing ``tool:`` row. ``make views`` still wrote release 1.0's whole
   hand-off set there (pad list 80 of 80), and ``make check-level-outputs``
   found each of release 1.0's three level outputs driven by one flop.

The flow's inputs are equal at all four commits.

The patch
---------

``eco/eco_patch.tcl`` writes the change by hand from register outputs of
release 1.0: the word flag from ``rx_code_error``, ``dl_iq_clk`` and
``rx_hf_start``, the burst flag from ``error_count[4]``, ``code_los`` and
``rx_hf_start``, a gate at the D pin of each of the 18 downlink output flops,
and the hold of the interrupt pin around the old D of its flop. The three
flops are scan flops named as synthesis names them, each on the clock and
reset net of a neighbouring flop of its domain with at most 8 loads, and each
stitched into a 370-flop chain (9, 11 and 13). Each cell takes the nearest
run of fill at least 20 um from a macro, with release 1.0's cells locked. The
37 nets whose pins changed lose their wires, and the global and detailed
routers run incrementally.

.. list-table:: Size of the patch (sign-off frozen and eco/eco_compare.py)
   :header-rows: 1

   * - item
     - count
   * - scan flops (``sg13g2_sdfrbpq_1``)
     - 3
   * - gates: ``nor2b`` 19, ``a21o`` 2, ``nand2b`` 2, ``or2`` 2, ``mux2`` 1, ``xor2`` 1
     - 27
   * - cells removed, resized, moved (fill aside)
     - 0, 0, 0
   * - fill cells removed, fill cells added in the gaps
     - 140, 24
   * - new nets, old nets whose pins changed
     - 30, 37
   * - nets rerouted (sign-off)
     - 335

The detailed router also moved wires of neighbouring nets, clock nets among
them: 186 old nets differ in their wiring from release 1.0, and 137 more
differ only in dropped taper marks. The goals of ``signoff/amaryllis-eco.toml``
hold the patch to 30 cells with none moved, resized or removed and to 400
rerouted nets.

Release 1.0 beside release 1.1
------------------------------

Release 1.0's figures are from step 1, release 1.1's from steps 3 and 4.
Figures not listed are equal.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - source
   * - setup, slow corner: ``shift``, ``capture``, ``func``
     - +0.274, +0.274, +0.670 ns
     - +0.274, +0.274, +0.670 ns
     - sign-off
   * - setup, typical and fast, ``func``
     - +2.004, +2.333 ns
     - +2.003, +2.333 ns
     - sign-off
   * - hold, fast corner: ``shift``, ``capture``, ``func``
     - +0.070, +0.070, +0.091 ns
     - +0.073, +0.073, +0.089 ns
     - sign-off
   * - hold, slow and typical, ``func``
     - +0.221, +0.155 ns
     - +0.220, +0.155 ns
     - sign-off
   * - ``clk_core`` insertion and skew, slow corner
     - 3.148, 0.439 ns
     - 3.152, 0.443 ns
     - make clock-tree
   * - PHY slack, worst (receive hold, fast)
     - 0.109 ns
     - 0.109 ns
     - make phy-slack
   * - PHY transmit hold, fast
     - 0.141 ns
     - 0.139 ns
     - make phy-slack
   * - power, typical, test=workload
     - 66.00 mW
     - 66.05 mW
     - sign-off
   * - static IR drop, VDD
     - 0.465%
     - 0.465%
     - sign-off
   * - placed cells, registers
     - 33,747, 5,930
     - 33,777, 5,933
     - sign-off
   * - wire length
     - 1,952,773 um
     - 1,958,596 um
     - sign-off
   * - scan chains
     - 16 of 370 to 371, 5,929 flops
     - 16 of 370 to 371, 5,932 flops
     - make scan-shift
   * - scan capture with routed delays
     - 35,574 bits, 6 patterns
     - 35,592 bits, 6 patterns
     - make capture-sim
   * - hyperframe loop (``hf_tx_latency``, ``hf_iq_latency``)
     - 7, 9 cycles
     - 7, 9 cycles
     - bench
   * - bench runs on the RTL
     - 10 of 11 (test=ulphase fails)
     - 12 of 12
     - sign-off
   * - gate-level runs
     - 20 of 22 (test=ulphase fails)
     - 24 of 24
     - sign-off
   * - mutants, all and control
     - not drawn (a run fails)
     - 28 of 30, 17 of 20
     - sign-off
   * - coverage, lines and branches
     - not counted (a run fails)
     - 98.9%, 98.4%
     - sign-off

Release 1.0's mutants and coverage were 28 of 30, 17 of 20, 98.8% and 98.3%
in run flow6, before test=ulphase gained its last case. The bench took
41.3 s of RTL simulation in step 3, over sign-off's 40 s guide, which sign-off
notes. Setup and hold are still set by release 1.0's paths. Through a new
cell the worst setup slack is 4.14 ns (``func``, slow, into
``dl_iq_frame``) and the worst hold slack 0.189 ns (fast, at the scan input
of ``word_error_q``), on the flow's own extraction without sign-off's
scaling (``make eco-measure``). The worst paths of sign-off:

.. code-block:: text

   shift, slow: u_phy (rx_clk) -> u_core.u_rx_elastic_buffer.tick_10ms   0.2743 slack (MET)
   shift, fast: u_core.u_spi_slave.host_write_data[6]
                -> u_core.u_spi_slave.request_data_q[11]                0.0733 slack (MET)
   func, fast:  u_core.u_rx_framer.rx_word[8]
                -> u_core.u_iq_downlink.dl_iq_data[10] (SCD)            0.0895 slack (MET)

Capture simulation
------------------

The first own-check run on the ECO's database failed its capture simulation:
with the three new flops in the chains, 128 candidates of the seeded pattern
generator left three write-pointer crossings of Ethernet queue 2
(``write_gray_q[0]``, ``write_gray_q[2]``, ``write_pointer_q[5]``) without a
source change, and the check fails on any such crossing. ``make
eco-own-checks`` now searches 512 candidates, which move all 73 crossings in
6 patterns, and 35,592 unloaded bits match the run without delays at both
corners.

Not checked
-----------

Everything that release 1.0's record leaves open holds here too: the
``tool:`` row of routing, the capture simulation without timing checks, the
kit's extra DRC rules, and the PHY as a black box. The equivalence of the
edited database rests on sign-off's proof in functional mode (``scan_en`` and
``test_mode`` 0); the scan paths through the new flops are checked by the
shift and capture simulations only.
