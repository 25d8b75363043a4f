Runs r12a to r12g: release 1.2, area recovery
=============================================

Release 1.1 carries 75,836 um2 of repair cells (runs/r12_baseline.rst), and
the largest part of it, 40,285 um2 in 2,467 hold delay cells, sits on paths
that only the test modes time: 700 cells on crossings into a domain tree,
609 on chain hops between trees and most of the rest on scan inputs inside
one tree. Release 1.2 builds release 1.1's RTL (the copy that ``make
eco-src`` patches) from synthesis with ``flow/config_r12.mk`` and
``r12/r12.mk``, and each change below was judged on the database after the
clock tree and its hold repair with ``scripts/repair_report.py``, on the
placement estimate.

Test clocks
-----------

In shift and capture the domain trees see ``clk_core`` through their test
clock muxes, whose ``clk_core`` inputs the tree builder took for ordinary
leaves. The RMII registers then saw ``clk_core`` 0.92 ns after clk_core's
own (mean, slow corner, release 1.1), the uplink ones 0.43 ns after, and the
flow padded every forward crossing and chain hop for it.
``flow/test_clock_balance.tcl`` now balances each domain tree's branches as
``flow/clock_balance.tcl`` does for ``clk_core``, then moves each mux's
``clk_core`` input to the trunk or tree net whose latency lines the domain's
latest register up with clk_core's latest, and adds ``sg13g2_buf_2`` cells in
front of the mux for the rest. The functional clocks pass the muxes' other
input and keep their trees.

.. code-block:: text

   [INFO FLW-0212] clk_rmii round 0: registers 4.629 to 5.076 ns against clk_core's latest 3.750, offset +1.326 ns, mux input at 2.691 ns.
   [INFO FLW-0213] clk_rmii: mux clk_core input moved to clk_core_trunk_net_5.
   [INFO FLW-0212] clk_rmii round 6: registers 3.376 to 3.823 ns against clk_core's latest 3.805, offset +0.018 ns, mux input at 1.552 ns.

The flow's SDC also gave ``scan_en`` an input delay of 0 ns against the
propagated ``clk_core``. ``constraints/amaryllis_flow_r12.sdc`` gives it the
tester's earliest change, 10 ns after the edge, and asks it to settle within
one functional period. The baseline shows no delay cell on a ``scan_en``
path, so this changes the constraint rather than the cell count.

Attempts
--------

Each row is one database after the clock tree and the post-CTS hold repair
(margin 0.1 ns), measured by ``scripts/repair_report.py`` on the placement
estimate. The runs on the 2,496.48 um outline share one placement (r12c's),
so they differ only in the clock-tree step.

.. list-table::
   :header-rows: 1

   * - run
     - outline (um)
     - change
     - delay cells
     - repair cells (um2)
   * - release 1.0, 4_cts
     - 2,506.56
     - none (baseline)
     - 1,805
     - 63,519
   * - r12b
     - 2,479.68
     - test clocks balanced, ``scan_en`` timing
     - 982
     - 50,039
   * - r12c
     - 2,496.48
     - as r12b, every branch within 0.2 ns instead of 0.45 ns
     - 1,382
     - 56,490
   * - slow45
     - 2,496.48
     - as r12b
     - 916
     - 48,880
   * - fast45
     - 2,496.48
     - as r12b, branches balanced on the fast corner's early arrival
     - 1,035
     - 50,823
   * - fast30
     - 2,496.48
     - as fast45 with a 0.3 ns window
     - 971
     - 49,778
   * - restitch
     - 2,496.48
     - as slow45, chains taken leaf by leaf (``flow/scan_restitch.tcl``)
     - 373
     - 40,013

Balancing the test clocks removed almost all crossing cells (570 after the
tree in release 1.0, 25 in slow45), but the cells at scan inputs inside one
tree stayed (540 in release 1.0, 529 in slow45). A tighter window made
things worse: the balance buffers are small cells with small loads, whose
delay falls by about half from the slow to the fast corner while the wire
delay of the tree's long branches does not, so branches balanced at the slow
corner came apart at the fast one, where hold is checked (r12c: a launch
flop behind eight balance buffers at 1.647 ns, its chain neighbour at
2.072 ns, fast corner). Balancing on the fast corner's arrivals did not help
either. The cause is the chain order: the chains were stitched by location
before the tree existed, so neighbours in a chain hang on different leaves,
and a hop onto a later leaf needs delay. ``flow/scan_restitch.tcl`` walks
each chain after the tree and, within bands of 120 um along its strip, takes
the flops leaf by leaf with the latest leaf first, so a hop inside a band
goes onto an earlier leaf or stays on its own. The delay cells at scan inputs
fell from 529 to 103, and all delay cells from 916 to 373.

The rest of the repair area is buffering. 4,424 ``sg13g2_buf_1`` cells
(32,850 um2) come from global placement's timing-driven repair, mostly
trees on high-fanout nets under the Liberty fanout limit of 8: 1,022 on
``scan_en`` and 880 on the four domain resets. Removing them and repairing
again on r12's placement inserted 4,929 buffers with no slew or load margin
and 5,006 with the flow's 30%, so the margins are not the cause, and the
count stands until the high-fanout nets get trees of their own.

Release candidate (r12e)
------------------------

The candidate was built from an empty flow folder with ``make r12-build``
(8 threads) on the 2,499.84 um outline, with the test clocks balanced, the
``scan_en`` timing and the chains ordered by leaf. Its post-CTS database
carried 333 delay cells, global routing's repair added 49 and the
routed-database ECO 10. Detailed routing ended with no violation and
2,018,859 um of wire (release 1.1: 1,952,772 um), the ordered chains costing
about 3%.

``scripts/repair_report.py`` on its final database (``r12_final``, with the
flow's extraction scaled as sign-off scales it) gave 471 delay cells
(7,691 um2) and 43,404 um2 of repair cells, against 2,467 and 75,836 um2 in
release 1.1. The test modes, though, came out over their limits at the slow
corner: every domain tree ended 0.15 to 0.29 ns after clk_core's latest
register, for an insertion of 3.710 ns (limit 3.5) and a spread of 0.647 ns
(limit 0.6) over every register from the ``clk_core`` pad.

.. code-block:: text

   shift, slow corner
   tree     clock  regs  earliest  latest   mean  d earliest  d latest  d mean
   core  clk_core  3312     3.063   3.422  3.269      +0.000    +0.000  +0.000
   rx    clk_core   187     3.697   3.710  3.704      +0.634    +0.287  +0.435
   ul    clk_core   595     3.319   3.569  3.358      +0.256    +0.147  +0.089
   rmii  clk_core  1716     3.320   3.637  3.490      +0.257    +0.215  +0.221
   spi   clk_core   122     3.325   3.677  3.417      +0.263    +0.255  +0.148

The taps are set on the placement estimate, and the long tap wires and
branch buffers came out slower once routed. ``flow/test_clock_trim.tcl`` now
runs first in the routed-database ECO (``flow/eco.tcl``). With the extracted
parasitics it takes the buffers in front of a late domain's mux out one at
a time, while the domain stays no more than half a buffer ahead of
clk_core's latest register. It took 8 buffers out (RMII 2, rx 3, SPI 2,
uplink 1), and the ECO routed 147 nets again.

.. code-block:: text

   [INFO FLW-0312] clk_rx: offset +0.293 ns, buffer test_delay_clk_rx_716592 of 0.106 ns in front of its mux.
   [INFO FLW-0312] clk_rx: offset +0.082 ns, buffer test_delay_clk_rx_516590 of 0.107 ns in front of its mux.
   [INFO FLW-0311] clk_spi: offset +0.038 ns, no buffer left in front of its mux.
   [INFO FLW-0311] clk_ul: offset +0.059 ns, no buffer left in front of its mux.
   [INFO FLW-0313] 8 test clock buffers taken out.

Sign-off of the candidate before the trim passed every check that it reached
(lock, design, size, structure, equiv, crossings, antenna, placement,
coverage, bench, parasitics, electrical, slack and corners) and failed
routing on its ``tool:`` row alone, and was stopped there, since the trim
changes the database. Its own checks passed the four-state check and the
scan shift through all 16 reordered chains; the capture simulation failed,
because the search's 512 candidates left the RMII sent toggle's crossing
(``u_rmii_mac.sent_toggle_q``) without a source change in the chosen
patterns, and release 1.2's own checks now search 1,024.

Release 1.2 (r12e with the trim)
--------------------------------

The trim was run on r12e's routed database as the ECO of the committed flow
would run it, and its result became release 1.2's final database
(``build/r12/flow/results/ihp-sg13g2/amaryllis/eco``, the untrimmed one kept
beside it as ``eco_r12e``). ``scripts/repair_report.py`` on it
(runs/r12_final.txt) and ``scripts/r12_targets.py`` against release 1.1's
baseline give:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (eco1)
     - release 1.2
     - target
   * - repair cells
     - 7,090 (75,836 um2)
     - 5,145 (44,172 um2)
     - at most half (37,918 um2): missed
   * - hold delay cells
     - 2,467 (40,285 um2)
     - 518 (8,459 um2)
     - counted and explained below
   * - repair buffers
     - 4,608 (35,359 um2)
     - 4,617 (35,552 um2)
     - 
   * - placed standard cells
     - 33,777 (705,947 um2)
     - 32,315 (678,112 um2)
     - near 31,000
   * - test modes, every register from the ``clk_core`` pad, slow corner
     - insertion 4.367 ns, spread 1.585 ns
     - insertion 3.458 ns, spread 0.393 ns
     - at most 3.5 and 0.6 ns: met
   * - test modes, fast corner
     - RMII latest register 0.63 ns after clk_core's, spread 0.826 ns
     - every domain's latest register within 0.04 ns of clk_core's, spread
       0.205 ns
     - reported
   * - wire length
     - 1,952,772 um
     - 2,018,859 um (before the trim)
     - 

Of the 518 delay cells, 60 sit on crossings between a domain and clk_core in
the test modes (31 into a domain, 29 out of one), 79 on chain hops between
trees and 248 more on scan inputs within one tree. Those 387 cells exist only
for ``shift`` and ``capture``, since no functional mode times their paths. The remaining hops that need delay are those between
bands and those where a leaf's order was set on a flop that is not its
latest. 38 cells follow the RMII, uplink and PHY receive inputs, as in
release 1.1, and 93 guard functional hold within one tree.

The repair area misses its target because the buffers did not move: 4,444 of
them (32,971 um2) are the fanout trees that global placement builds on
``scan_en``, the four domain resets and other nets with more than 8 loads,
under the Liberty fanout limit of 8. Repairing r12's placement again without
them gave 4,929 buffers with no margin and 5,006 with the flow's 30% (above),
so neither the slew and load margins nor the hold work can recover that
area. Trees built by location for those nets are tried in run r12f below.

Sign-off and own checks
-----------------------

``signoff run signoff/amaryllis-r12.toml -j 8 --record`` on the final
database ended SIGNOFF OPEN with 29 checks passed and routing open on its
``tool:`` row alone (the 64 port pins on the bond pads' TopMetal2), and wrote
release 1.2's rows of runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (eco1)
     - release 1.2 (r12e)
   * - setup, slow: ``shift``, ``capture``; ``func``
     - +0.274, +0.274; +0.670 ns
     - +0.153, +0.153; +0.694 ns
   * - hold, fast, all modes
     - +0.073 ns
     - +0.051 ns
   * - die, core utilisation
     - 6,282,843 um2, 52.5%
     - 6,249,200 um2, 52.06%
   * - power, typical, test=workload; clock tree
     - 66.05 mW; 18.58 mW
     - 67.66 mW; 20.28 mW
   * - static IR drop
     - 0.47% VDD, 0.43% VSS
     - 0.57% (worst rail)
   * - mutants, coverage
     - 28 of 30 and 17 of 20; 98.9% and 98.4%
     - 93.3% and 85%; 98.9% and 98.4%
   * - wire length
     - 1,958,600 um
     - 2,020,098 um

Release 1.1's clock-tree power comes from a run of its configuration with
``--only power`` (``build/signoff/eco-power``), which gave its recorded
66.05 mW again. The power check passes, but release 1.2 draws 1.61 mW more
than release 1.1, its clock tree 1.70 mW more and the rest 0.09 mW less.
The branch balancing placed 1,033 ``sg13g2_buf_2`` against 493 in release
1.1 on its own placement, and the RMII test tree has 142 more.

Own checks (``make r12-own-checks``): the four-state check, the scan shift
through all 16 chains in their new order, the capture simulation with routed
delays (1,024 candidates, 5 patterns move all 73 crossings, 29,660 bits at
each corner with no mismatch), ``make clock-tree`` (clk_core insertion
3.347 ns and skew 0.344 ns at the slow corner), the PHY slack, the PHY
isolation, the level outputs and their cases, the survivors' proofs on the
patched copy, the floorplan check (52.1%, no signal net above Metal5), the
IR-drop points against a fresh derivation and the pad list of ``make
views12`` (80 of 80 leads) all passed.

Not run in this session: the whole ``make r12-signoff`` from a clean
checkout, and a clean rebuild of release 1.1. Release 1.0's flow was run again
from a clean clone of commit b06ae9e (``make flow-final``, 8 threads, beside
this work): its ``4_cts.odb``, ``5_1_grt.odb``, ``6_1_fill.odb``,
``6_final.odb`` and ``6_final.v`` of the ``base`` variant, and the final
``6_final.odb`` and ``6_final.v`` of the ECO variant (release 1.0's
database), equal those of run retry10 (commit c4d90a1) byte for byte. Its
synthesis netlist differs only in the source paths that Yosys writes into
its attributes. The seal ring and fill of that rebuild were not compared. The scripts
that the releases share take every new step behind a setting that only
``flow/config_r12.mk`` makes (``TEST_CLOCK_TCL``, ``SCAN_RESTITCH_TCL``,
``TEST_CLOCK_TRIM_TCL``, ``CLOCK_BALANCE_WINDOW``, ``CLOCK_BALANCE_EARLY``),
and the seal ring's width, now read from the final DEF, is the 2,506.56 um
that ``flow/config.mk`` gave before.

Fanout trees and the late clock gate (r12f)
-------------------------------------------

Two causes were left after r12e, both measured on its databases.

The buffers of the high-fanout trees were walked from each root net to the
leaf pins (a probe on r12e's final database). Over all 776 trees global
placement's repair placed 4,250 fanout buffers where the Liberty limit of 8
asks for at least 3,673, that is (F - 8) / 7 rounded up for F loads. The
scan-enable net and the six reset nets carried 1,976 of them against 1,682.
``flow/fanout_trees.tcl`` now rebuilds those seven trees after that repair
(`Placement` in the specification). The data nets keep their trees, because
timing shaped them.

The clock branch balancing placed 1,033 buffers because of one branch. With
the balance buffers taken out of r12e's tree again, the link receive word
gate's 32 registers saw ``clk_core`` at 3.934 ns and every other branch at
most at 3.563 ns (slow corner, placement estimate). Its registers stand in
two groups about 600 um apart, and the tree builder put five levels of
``sg13g2_buf_16`` behind the gate to join them. Balanced to that gate, 336 of
386 branches got buffers in the first round. ``flow/clock_gate_retap.tcl``
now moves such a gate to an earlier tap before the rounds:

.. code-block:: text

   [INFO FLW-0220] 1 clock gates later than the leaves' latest register (3.501 ns).
   [INFO FLW-0223] u_core.u_eth_link_rx.u_word_gate.u_cell: 0.373 ns late, clock input moved from 2.317 ns to clknet_2_1_0_clk_core_trunk_net_6 (112 um away).
   [INFO FLW-0202] Round 0: clk_core registers up to 3.501 ns, 56 branches more than 0.45 ns earlier.
   [INFO FLW-0202] Round 3: clk_core registers up to 3.501 ns, 2 branches more than 0.45 ns earlier.

Each row below is a database after the clock tree and its hold repair,
measured by ``scripts/repair_report.py`` on the placement estimate. The
retap run reuses r12e's placement. r12f starts again at global placement's
repair, so its detailed placement differs.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed cells (um2)
     - balance buffers
     - delay cells
     - repair cells (um2)
     - test modes: insertion, spread (ns)
   * - r12e
     - none
     - 31,994 (673,311)
     - 1,033
     - 333
     - 39,705
     - 3.996, 0.511
   * - retap
     - late gate retapped
     - 31,087 (665,250)
     - 110
     - 356
     - 40,080
     - 3.651, 0.533
   * - r12f
     - retap and fanout trees
     - 30,746 (663,080)
     - 99
     - 358
     - 37,607
     - 3.649, 0.510

The retap took 923 balance buffers (8,373 um2) out of the clock tree for 23
more delay cells, and the trees took 289 buffers (2,461 um2) out of the
repair area. The RMII test tree needed 85 balance buffers instead of 142.
The insertions above are placement estimates, which read 0.5 ns above the
extracted figure on r12e (3.996 against 3.458 ns). The worst ``func`` setup
path after the tree, the ``spi_miso`` pad output, kept 0.045 ns against
0.192 ns in r12e. r12f's area after the tree, with r12e's growth from the tree
to the final chip, gave release 1.2's outline of 2,483.04 um (specification,
Floorplan).

Release 1.2 from a clean clone (r12g, r12h)
-------------------------------------------

Release 1.2 was built from an empty build folder: a clean clone of commit
530a059 ran ``make r12-signoff`` (8 threads) on the 2,483.04 um outline, with
the test clocks balanced, the ``scan_en`` timing, the chains ordered by leaf,
the fanout trees and the clock gate's tap (run r12g). Two gates were retapped
(both link word gates, 0.23 ns late each) and the branches took 64 balance
buffers. Global routing ended with no overflow, its repair added 64 buffers and
9 delay cells, and detailed routing ended with no violation and 2,054,852 um
of wire. The routed-database ECO took 2 test clock buffers out, added 21
buffers and 48 delay cells, and routed the changed nets. Sign-off then stopped
on the netlist: the fanout trees name each buffer's output net as the buffer,
and Yosys refused ``fanout_tree_0``, so commit edd3817 renames such nets in the
ECO (1,687 of them). ``scripts/repair_report.py`` on r12g's final database
gave 31,093 placed cells (667,766 um2) and 41,938 um2 of repair cells (532
delay cells, 8,687 um2), and the test clocks from the ``clk_core`` pad at
3.262 ns insertion and 0.571 ns spread (slow corner). r12g's sign-off did not
finish, and its folders were lost with the machine.

Run r12h is a clean clone of commit edd3817 with ``make r12-signoff
SIGNOFF_FLAGS=--record`` (8 threads). Its routing repeated r12g's (2,054,852
um, the same ECO counts). Sign-off of ``amaryllis-r12`` ended **SIGNOFF FAIL**:
28 checks passed, routing open on its ``tool:`` row, and ``clocks`` failed
(25 of 27) on port skew in shift and capture at the slow corner::

    fail port_skew/shift/slow_1p08V_125C/clk_core: 1.2731 ns (at most 1.2),
      u_core.u_spi_slave.spi_miso$_DFF_NN0_/CLK at 4.108, mean 2.835;
      1 of 53 port registers over

The ``spi_miso`` register takes ``clk_core``'s falling edge through an
inverter at its leaf, and the pad's output falls 0.3 ns later than it rises
(1.293 ns at the slow corner). Every other figure of r12h's sign-off: setup
+0.832 ns (func) and +0.291 ns (shift and capture) at the slow corner, hold
+0.094 ns at the fast corner, power 64.41 mW typical with the clock tree at
17.03 mW (release 1.1: 66.05 and 18.58 mW), IR drop 0.47% (5.68 mV), die
6,165,488 um2, cells 667,766 um2 and macros 1,005,414 um2 in a core of
3,176,483 um2 (52.67%), wire 2,062,590 um, hyperframe latencies 7 and 9
cycles, LVS, DRC, antennas, bench 18 of 18 and gate-level simulation 24 of 24
passed. The own checks did not run, since ``make r12-signoff`` stops at a
failed sign-off.

Commit a544221 adds ``flow/port_register_tap.tcl`` to the routed-database
ECO: the inverter in front of the ``spi_miso`` register moves two clock
buffers up its tree, 0.256 ns by the buffer arrivals and 65.5 um from its new
driver (run ecotap, r12h's routed database, ECO only). The whole sign-off of
that database and the own checks have not run.

Releases 1.0 and 1.1 at commit edd3817 (clean10, clean11)
---------------------------------------------------------

Two clean clones ran ``make flow-final`` and then ``make eco-final`` (8
threads, release 1.1's ECO after ``signoff run signoff/amaryllis.toml --only
parasitics``, which it reads): clean11 at commit edd3817 and clean10 at commit
28741d2, whose release 1.0 and 1.1 databases were shown equal to runs retry10
and eco11 above. Byte for byte equal between the two (MD5, first 12 digits):
release 1.0 base/6_final.odb 39c24e47972e, base/6_final.v 79509b6f0978,
eco/6_final.odb bfbc29fecaec, eco/6_final.v 6247cecc3858, eco/6_final.def
b4f0003b0e94; release 1.1 eco11/6_final.odb bf897fbb14e5, eco11/6_final.v
55aaf63e2ebc. Their GDS, fill and sign-off were not compared in this run.

The spi_miso tap on the clean clone (r12i)
-------------------------------------------

Run r12i is a clean clone of commit 5d772da with ``make r12-signoff
SIGNOFF_FLAGS=--record`` (8 threads). The ECO moved the ``spi_miso``
register's inverter two buffers up its tree (0.256 ns by the buffer
arrivals, 65.5 um from its new driver), and sign-off's port skew in shift and
capture fell to 1.041 ns. The run still ended **SIGNOFF FAIL**, on one line::

    FAIL  clocks       27 of 28 items passed, 391 s
            fail pending/*: nothing fails under the pending row amaryllis-r12:clocks: remove the row

Every other check passed, with routing open on its ``tool:`` row, and the
figures repeat r12h's (setup +0.832 ns in func and +0.291 ns in shift and
capture, hold +0.094 ns, power 64.41 mW, IR drop 0.47%, 31,094 placed
cells, 2,062,609 um of wire). The row went in commit ac43423. The own checks
did not run on r12i.

The PHY keep-out judged on the whole box (r12i)
-----------------------------------------------

``scripts/check_phy_isolation.py`` had intersected the 50 um box around the
PHY with the core, and the PHY stood against the east core edge. Judged on
the whole box, r12i's GDS fails three ways::

    keep-out 50 um: (1723.60, 411.16) to (2183.60, 1151.16)
    FAIL  cells              28 instances in the keep-out, sg13g2_IOPadAnalog at (2163.00, 603.38), ...
    FAIL  signal layers      75 shapes of wires to the PHY's pins; others: Metal1 1, Via1 131, ...
          1 nets in the DEF: u_core.u_iq_uplink.in_data_q[15]
    FAIL  supply layers      shapes not joining the PHY's VDD or VSS: TopVia1 2128, TopMetal1 3, ...
          nets in the DEF: VDD, VSS
    PHY_ISOLATION FAIL (3 failed)

Beside the core ring, the analog pads stood 29.4 um from the PHY and a
signal net ran between the core edge and the pads. With the old check the
same GDS passed (``keep-out 50 um within the core``, ending at x 2,133.60).

RMII receive repair and PHY keep-out (r12j, r12k, r12l)
-------------------------------------------------------

From commit d8a1137 the PHY stands 50.4 um in from the east core edge, so its
keep-out lies inside the core and the macro placement stops if it does not.
Metal1 to Metal5 are blocked over the east band, with a Metal3 lane level
with the analog pins, and TopMetal1 and TopMetal2 too. From commit 8dcc7bb
the RMII receiver's carrier-sense registers reset high (runs/index.rst has
the bench side). Both change the layout, so release 1.2 was built again from
synthesis in the working folder (run r12j, 8 threads). Global routing ended
with no overflow and detailed routing with no violation (2,123,218 um).

The ECO then stopped in ``repair_design`` right after the port register tap::

    [INFO FLW-0333] u_core.u_spi_slave.spi_miso?_DFF_NN0_/CLK: 2 levels up, 0.264 ns by the buffer arrivals, 331.6 um from its new driver; ...
    [ERROR EST-0104] inconsistent parasitics state

Probes on r12j's routed database showed that the tap alone causes it: with no
tap, or with the trim alone (which took no buffer out this time), the repairs
ran, and in r12h and r12i the trim's ``remove_buffers`` had come first. With
the estimate and the extraction loaded again after the tap, the ECO ran, but
its detailed route kept two violations, a short on Metal5 where the tapped
net crossed the HDLC receive SRAM::

    violation type: Short
        srcs: net:VSS net:clknet_2_2_0_u_core.clk_spi_regs
        bbox = (1731.8800, 1568.4600) - (1732.0800, 1570.6600) on Layer Metal5

The register sits just north of that SRAM and its inverter hangs on a branch
net whose buffers stand by the SRAM's south-west corner. Without the tap
(r12j's base, ``signoff --only clocks -D variant=base``) the register is
1.457 ns after the port registers' mean in shift and capture. Commit e73712a
moves the tap to the clock-tree stage, before routing, with a gain of 0.4 ns,
and run r12k (the working folder from the clock tree on) took three levels::

    [INFO FLW-0333] u_core.u_spi_slave.spi_miso?_DFF_NN0_/CLK: 3 levels up, 0.431 ns by the buffer arrivals, 294.4 um from its new driver; ...

r12k's ECO routed with no violation. Its GDS then failed the PHY check on all
eight analog nets (``touches 16 cells (metal4_fill_4)``): the fill script's
keep-out ended at the core edge too, and its fill arrays lay beside the analog
routes to the pads. Commit 7c56fce keeps fill out of the corridor from the
keep-out to the east die edge, and on r12k's GDS made again the check passes::

    keep-out 50 um: (1673.20, 411.16) to (2133.20, 1151.16)
    pass  cells              0 instances in the keep-out
    pass  signal layers      37 shapes of wires to the PHY's pins; others: none
    pass  supply layers      shapes not joining the PHY's VDD or VSS: none
    PHY_ISOLATION PASS

Sign-off of the repaired layout (r12m, r12l)
--------------------------------------------

Sign-off of r12k failed electrical on one net's slew at the slow corner (5
pins, worst 2.778 ns against the delay tables' 2.507 ns): a
``sg13g2_nand3_1`` in the HDLC queue drives 374 um around the HDLC SRAMs.
The flow's own extraction gives that pin 2.49 ns, and the kit's input pins
carry no transition limit, so no repair had looked at it. Commit 9b348c6 set
2.507 ns as the ECO's limit and commit d5a8bbd 2.2 ns (2.507 over sign-off's
capacitance factor of 1.12). With 2.2 ns the ECO found 13 slew violations
instead of 9 and inserted 18 buffers, but left this net as it was, and run
r12m (the working folder's ECO and GDS again at d5a8bbd) reads 2.834 ns there.
A third attempt, run on r12m's routed database and not committed, put a
``sg13g2_buf_4`` beside the driver of each core net whose loads were still
over 2.2 ns after ``repair_design``. It found none (``0 nets buffered for
slew``), so the ECO's own timing reads this net below 2.2 ns after the
repair, and the attempt was stopped there.

Run r12l is a clean clone: ``make r12-signoff SIGNOFF_FLAGS=--record`` from
synthesis at commit ac43423, stopped in its ECO, and run again after pulling
commits 7c56fce and d5a8bbd, which redid the ECO and GDS on its routed
database. Its base and final databases equal r12k's and r12m's byte for byte
(6_final.odb MD5 ec08a0b095f9 for both). Sign-off ended **SIGNOFF FAIL**, 29
checks passed::

    FAIL  electrical   25 of 28 items passed, 308 s
            fail slew/func/slow_1p08V_125C: 4 pins over; worst _24435_/A_N 2.834 ns (at most 2.507), ...
    OPEN  routing      5 of 6 items passed, 359 s
    PASS  clocks       27 of 27 items passed, 548 s
    SIGNOFF FAIL amaryllis-r12 (not signed off): 29 passed; failed: electrical; open: routing; ...

The slew now stands in signoff/pending, and ``signoff run --only electrical``
on r12m reads it as open. r12l wrote release 1.2's rows of runs/signoff.csv.
The own checks ran on r12m (``make r12-own-checks`` and its steps by hand
after the first failure).

.. list-table::
   :header-rows: 1

   * - figure
     - r12h (commit edd3817)
     - r12l (repaired)
   * - setup, slow: ``func``; ``shift``, ``capture``
     - +0.832; +0.291 ns
     - +0.522; +0.650 ns
   * - hold, fast, all modes
     - +0.094 ns
     - +0.084 ns
   * - port skew, shift and capture
     - 1.273 ns (failed)
     - 1.088 ns
   * - power, typical; clock tree
     - 64.41; 17.03 mW
     - 64.32; 17.28 mW
   * - IR drop, VDD
     - 0.47%
     - 0.45% (5.44 mV)
   * - placed cells; utilisation
     - 31,093; 52.67%
     - 31,365; 52.81%
   * - wire
     - 2,062,590 um
     - 2,128,182 um
   * - repair cells (r12g and r12m)
     - 41,938 um2
     - 47,125 um2 (802 delay cells)
   * - test clocks from the pad, slow (r12g and r12m)
     - 3.262 ns, spread 0.571 ns
     - 3.336 ns, spread 0.627 ns
   * - ``clk_core`` skew, ``make clock-tree``
     - not run
     - 0.821 ns (failed)
   * - PHY isolation, whole 50 um box
     - failed (r12i)
     - passed
   * - hyperframe latencies
     - 7 and 9
     - 7 and 9

The own checks on r12m: four-state check, scan shift (16 chains, 5,932
flops), PHY slack, PHY isolation, level outputs and their cases, and the
survivors' proofs passed. ``make clock-tree`` failed on skew: the PHY's
``tx_clk`` pin sees ``clk_core`` at 2.428 ns against 3.249 ns at the latest
register (0.821 ns, at most 0.6 ns). The capture simulation's search of
1,024 candidates left crossing 65 (``u_rmii_mac.sent_toggle_q`` into its
synchroniser) without a source change, and it needed more candidates than
the bench's limit. Commit 427e3dd raised the limit to 4,096 and release
1.2's search to 2,048 candidates, with which five patterns change all 73
crossings and 29,660 bits match at both corners with routed delays (CAPTURE
SIM PASS, 1,077 s). The area targets on r12m (``make r12-targets``)::

    MISS  repair cell area, um2             75836 -> 47125      (at most half)
    met   shift insertion, slow, ns         5.061 -> 3.336      (at most 3.5)
    MISS  shift spread, slow, ns            1.958 -> 0.627      (at most 0.6)

Still open after these runs: the slew of that one net, the PHY pin's early
clock against the 0.6 ns skew of ``make clock-tree``, the 0.627 ns spread of
the registers in the test modes, and the repair area (signoff/pending).

Clock balance and slew on the routed chip (r12n, r12p, r12o)
------------------------------------------------------------

Three targets that r12h had met were missed on r12l and r12m: ``make
clock-tree`` read 0.821 ns of ``clk_core`` skew with the PHY's ``tx_clk``
at 2.428 ns, the registers from the ``clk_core`` pad spread 0.627 ns in shift
and capture, and sign-off's electrical check failed on slew.

**Clock.** Probes on r12m's databases with sign-off's slow-corner extraction
(``build/signoff/amaryllis-r12/parasitics``) measured every ``clk_core``
sink by branch. After the tree (``4_cts.odb``, placement estimate) the
registers saw the clock at 3.088 to 3.574 ns and ``tx_clk`` at 3.176 ns,
within the balance window of 0.45 ns; on the routed chip they saw it at 2.709
to 3.336 ns and 2.508 ns. The PHY's clock gate was a branch of
``flow/clock_balance.tcl`` all along, and so were the gates behind which the
earliest registers sit (``code_errors_gclk``, ``crc_clk``, ``host_clk``, from
2.709 ns). The placement estimate misjudges each branch's wires by a
different amount: it put ``tx_clk`` 0.67 ns later than its routed arrival,
the latest leaf 0.24 ns. The spread in the test modes is the same one, since
in shift and capture the domain trees lie within the ``clk_core`` tree's own
range (2.873 to 3.239 ns). The own clock checks also read the nominal
extraction at the slow corner, 0.087 ns earlier at the latest register than
sign-off's.

Commit 4d7ddec balances the same branches again in the ECO, on the extracted
wires (``flow/clock_balance_routed.tcl``): a branch whose earliest sink is more
than 0.5 ns before the latest register takes a ``sg13g2_buf_2`` in front of
its clock input, round after round. ``scripts/timing_corner.tcl`` now reads one
extraction scaled per corner, as sign-off does, for ``make clock-tree``,
``make phy-slack`` and the capture SDF. Run r12n (r12m's base, the ECO and
GDS of commit 4d7ddec)::

    [INFO FLW-0340] 397 clk_core branches with 3313 sinks, of 3313 clock pins below the pad.
    [INFO FLW-0344] Routed round 0: clk_core sinks up to 3.336 ns, 31 branches more than 0.50 ns earlier take a buffer of about 0.150 ns.
    [INFO FLW-0344] Routed round 1: clk_core sinks up to 3.336 ns, 2 branches more than 0.50 ns earlier take a buffer of about 0.120 ns.
    [INFO FLW-0344] Routed round 2: clk_core sinks up to 3.336 ns, 1 branches more than 0.50 ns earlier take a buffer of about 0.110 ns.
    [INFO FLW-0344] Routed round 3: clk_core sinks up to 3.336 ns, 0 branches more than 0.50 ns earlier take a buffer of about 0.109 ns.
    [INFO FLW-0345] 34 clock buffers in front of clk_core branches on the routed chip.

and ``make clock-tree`` then read::

    pass  insertion         3.334 at u_core.u_eth_q0.u_write_pointer_sync.stage1_q[5]$_DFF_PN0_/CLK, limit 3.50
    pass  skew              0.503, from 2.831 at u_core.u_hdlc_tx.crc[10]$_DFF_PN1_/CLK, limit 0.60
          u_phy/tx_clk      2.833

with a spread of 0.503 ns in shift and capture (``scripts/repair_report.py``).

**Slew.** Sign-off extracts with the flow's rules and writes its slow-corner
SPEF with ``*C_UNIT 1.12 PF``, its fast one with 0.88; the resistance is the
same (647.6 ohm on the net in both). The ECO had read the nominal
extraction at both corners. A probe of the ECO's steps on r12m's base showed
why ``repair_design`` still left the net: after ``estimate_parasitics
-placement`` and the SPEF, the pin read 2.49 ns, and the repair upsized its
load to ``sg13g2_nand2b_2`` and then judged the net on the placement
estimate, which takes its Steiner tree across the SRAMs::

    net _06096_:  _24435_/A_N sg13g2_nand2b_2, _24432_/C sg13g2_nand3_1, _24431_/Y sg13g2_nand3_1
    _24435_/A_N ^ 0.20:0.50 v 0.42:1.00

With the estimate taken from global routing, the extraction scaled per corner
(2.78 ns on that pin) and a limit of 2.507 ns, the same repair buffered the
net (``wire16435``, ``sg13g2_buf_8``, 0.19 ns at the pin). Commit 4d7ddec
made that the ECO's way: ``flow/eco_extract.tcl`` renames and extracts the
routed database, and ``flow/eco.tcl`` reads the extraction scaled as sign-off
scales it and estimates changed nets from global routing.

Sign-off of r12n ended **SIGNOFF OPEN**, 30 passed, with electrical still
open on one pin::

    OPEN  electrical   25 of 28 items passed, 309 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_hdlc_rx_ram.u_macro/A_ADDR[0] 0.6085 ns (at most 0.5952) ...

That pin had been the fourth of r12l's four (0.613 ns). An ``sg13g2_o21ai_1``
with a 1.31 ns input slew drives it over a short net, 0.46 ns at its output,
and ``repair_design`` mends a load's slew only by shortening the wire to it.
Commit 3f98109 lists, after the repairs, every pin over its limit at any
corner with the extracted wires, pads and ports aside, and puts a
``sg13g2_buf_2`` right in front of it (or right after a driver). Run r12p
(r12m's base again, that ECO)::

    [INFO FLW-0350] Slew round 0: 1 pins over their limit.
    [INFO FLW-0351] u_core.u_hdlc_rx_ram.u_macro/A_ADDR[0] (input) takes buffer eco_slew_0_0.
    [INFO FLW-0350] Slew round 1: 0 pins over their limit.

and ``signoff run --only electrical`` on r12p passed every item but the stale
pending row, which commit 39b7db1 removed.

Run r12o is a clean clone of commit a8ae303 (comments apart, the flow of
3f98109): ``make r12-signoff SIGNOFF_FLAGS=--record`` on 8 threads, from
synthesis. Its clock-tree database equals r12m's (``4_cts.odb`` MD5
58b99cc1af58), so moving the branch procedures into
``flow/clock_branches.tcl`` changed nothing before routing, and its final
database equals r12p's byte for byte (``6_final.odb`` MD5 3c08ce1522b1).
Sign-off ended **SIGNOFF OPEN**, 30 checks passed::

    PASS  electrical   28 of 28 items passed, 733 s
    OPEN  routing      5 of 6 items passed, 774 s
    PASS  clocks       27 of 27 items passed, 1027 s
    SIGNOFF OPEN amaryllis-r12 (not signed off): 30 passed; open: routing; not applicable: frozen, levels, record

The routing row is the ``tool:`` row on the bond pads' TopMetal2 openings,
tried again here with signoff 1.6d and unchanged. r12o wrote release 1.2's
rows of runs/signoff.csv. The own checks (``make r12-own-checks``, on r12o
and again on r12p) passed: four-state check, scan shift, capture simulation (2,048 candidates,
29,660 bits at both corners, 0 mismatches), clock tree, PHY slack (worst
0.081 ns, receive hold at the fast corner, now with the scaled extraction),
PHY isolation, level outputs, the survivors' proofs, floorplan, supply
points and the hand-off set.

.. list-table:: Before and after, slow corner unless marked
   :header-rows: 1

   * - figure
     - r12l (r12m's database)
     - r12o (r12p's database)
   * - setup: ``func``; ``shift``, ``capture``
     - +0.522; +0.650 ns
     - +0.538; +0.649 ns
   * - hold, fast, all modes
     - +0.084 ns
     - +0.081 ns
   * - port skew, all modes
     - 1.088 ns
     - 1.074 ns
   * - slew, sign-off
     - 4 pins over (2.834 ns against 2.507 ns; 0.613 ns against 0.5952 ns)
     - none over
   * - ``clk_core`` skew, ``make clock-tree``
     - 0.821 ns, ``tx_clk`` at 2.428 ns (nominal extraction)
     - 0.503 ns, ``tx_clk`` at 2.833 ns (scaled extraction)
   * - test clocks from the pad, shift and capture
     - 3.336 ns, spread 0.627 ns
     - 3.334 ns, spread 0.503 ns
   * - power, typical; clock tree
     - 64.32; 17.28 mW
     - 64.43; 17.39 mW
   * - IR drop, VDD; VSS
     - 0.45%; 0.39%
     - 0.45%; 0.39%
   * - placed cells; utilisation
     - 31,365; 52.81%
     - 31,404; 52.82%
   * - wire
     - 2,128,182 um
     - 2,127,441 um
   * - repair cells
     - 47,125 um2 (802 delay cells)
     - 47,327 um2 (793 delay cells)
   * - hyperframe latencies
     - 7 and 9
     - 7 and 9

The repair area stays open (signoff/pending).

Core ring spacing for TM2.bR (r12q)
-----------------------------------

The core ring's lines are 8 um wide and stood 2 um apart (``flow/pdn.tcl``).
Along the north and south sides its two TopMetal2 lines ran side by side,
which breaks the kit's recommended rule TM2.bR: at least 5.0 um beside a
TopMetal2 line wider than 5.0 um over a parallel run of more than 50.0 um.
Sign-off's DRC (main rules, ``extra_rules = false``) showed no marker. The
kit's KLayout deck, run by hand on its ``topmetal2`` table with the
recommended rules on the sealed GDS of commit 0a37ef1 (rebuilt here, final
database MD5 3c08ce1522b1 as r12o), logs ``Executing rule TM2.bR`` and
reports no item: it writes the rule as a separation check between TopMetal2
and its own parts wider than 5.0 um, and with the default shielding the wide
line's own coincident edges shield the gap beside it. The same check
unshielded finds the two gaps. ``scripts/check_tm2_br.py`` runs it
unshielded and by projection, so that a marker spans the parallel run alone,
and fails on any gap with a run over 50 um. On that GDS::

    229 TopMetal2 polygons, 177 with parts wider than 5.0 um, 76 gaps under 5.0 um beside them
    FAIL  TM2.bR at (1241.52, 338.04) in amaryllis_chip: 2.00 um over a run of 1809.16 um
    FAIL  TM2.bR at (1241.52, 2145.42) in amaryllis_chip: 2.00 um over a run of 1809.16 um
    2 markers of TM2.bR in build/r12/flow/results/ihp-sg13g2/amaryllis/eco/6_final.gds
    TM2_BR FAIL

Commit 1002e64 sets the ring's spacing to 5.0 um. The inner (VSS) lines stay
where they were, 4.5 um from the core's east and west edges and 2.4 um from
its north and south edges, and the outer (VDD) lines move 3 um out; the pad
cells' TopMetal2 ends more than 60 um from their core side, so nothing else
runs beside the ring on that layer. ``make drc-tm2-br-cases`` (in ``make
ci``) holds the check to a written good layout and to one with the old ring.

Run r12q is a clean clone of commit 1002e64: ``make r12-signoff
SIGNOFF_FLAGS=--record SIGNOFF_THREADS=6`` on 8 flow threads, from
synthesis. The netlist of its routed database before the ECO equals that
of 0a37ef1 rebuilt here (``base/6_final.v``), and the netlists after the ECO
differ in a few buffers (198 lines of ``eco/6_final.v``), whose cause was not
traced. Sign-off ended **SIGNOFF OPEN**, 30
checks passed, routing open on its ``tool:`` row alone (signoff 1.6d, tried
again and unchanged)::

    OPEN  routing      5 of 6 items passed, 510 s
    PASS  drc          3 of 3 items passed, 1375 s
    PASS  ir           2 of 2 items passed, 1445 s
    SIGNOFF OPEN amaryllis-r12 (not signed off): 30 passed; open: routing; not applicable: frozen, levels, record

Its own checks at commit 1002e64 stopped at the first TopMetal2 check, which
ran the kit's deck and could not read its run folder (two logs); that check
was replaced by ``scripts/check_tm2_br.py`` in commit 4a83151, and ``make
r12-own-checks`` ran again at 4a83151 on the same database and passed
whole: four-state check, scan shift, capture simulation (2,048 candidates,
29,660 bits at both corners, 0 mismatches), clock tree, PHY slack (worst
0.081 ns, receive hold at the fast corner), PHY isolation, TM2.bR and its
cases, level outputs, the survivors' proofs, floorplan, supply points (equal
to signoff/amaryllis-r12.power.toml) and the hand-off set::

    0 markers of TM2.bR in build/r12/flow/results/ihp-sg13g2/amaryllis/eco/6_final.gds
    TM2_BR PASS

.. list-table:: Before and after, slow corner unless marked
   :header-rows: 1

   * - figure
     - r12o (ring lines 2 um apart)
     - r12q (5 um apart)
   * - TM2.bR markers, ``make drc-tm2-br``
     - 2 (rebuilt at 0a37ef1)
     - 0
   * - setup: ``func``; ``shift``, ``capture``
     - +0.538; +0.649 ns
     - +0.544; +0.647 ns
   * - hold, fast, all modes
     - +0.081 ns
     - +0.081 ns
   * - port skew, all modes
     - 1.074 ns
     - 1.076 ns
   * - ``clk_core`` skew, ``make clock-tree``
     - 0.503 ns, ``tx_clk`` at 2.833 ns
     - 0.504 ns, ``tx_clk`` at 2.832 ns
   * - test clocks from the pad, shift and capture
     - 3.334 ns, spread 0.503 ns
     - 3.333 ns, spread 0.504 ns
   * - power, typical; clock tree
     - 64.43; 17.39 mW
     - 64.43; 17.39 mW
   * - IR drop, VDD; VSS
     - 0.45%; 0.39%
     - 0.46%; 0.39%
   * - placed cells; utilisation
     - 31,404; 52.82%
     - 31,410; 52.82%
   * - wire
     - 2,127,441 um
     - 2,127,543 um
   * - repair cells
     - 47,327 um2 (793 delay cells)
     - 47,390 um2 (794 delay cells)
   * - scan capture, both corners
     - 29,660 bits, 0 mismatches
     - 29,660 bits, 0 mismatches

The repair area stays open (signoff/pending).
