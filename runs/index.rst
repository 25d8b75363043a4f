Runs
====

Every run of the flow that decided something, newest last. Slack figures are
sign-off's (extracted parasitics, 5% derates) where the run reached a routed
database, else the flow's own estimate at that stage, as the last column says.
Cells are placed standard cells without pads, fill and macros.

The RTL is frozen at commit ea86c14, after the last changes that the third
pass called for (runs/flow3.rst). From flow4 on, rtl/ changes only with a
reason from a report, a review finding or a failing test. runs/signoff.csv
holds the figures of the last recorded sign-off. Release 1.0 (commit
bfe537a) is the database of flow6, and release 1.1 (commit 8a99648) that of
eco1, a functional ECO on it; both release runs are recorded in
runs/release.rst.

.. list-table::
   :header-rows: 1

   * - run
     - RTL and flow
     - stage reached
     - setup WNS / TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cells, utilisation
     - source of the figures
   * - sizing8
     - c533cad, depth 8
     - placement
     - not recorded
     - not recorded
     - not run
     - not run
     - 19,304
     - runs/sizing.rst
   * - sizing16
     - c533cad, depth 16
     - placement
     - not recorded
     - not recorded
     - not run
     - not run
     - 22,660, 48%
     - runs/sizing.rst
   * - sizing32
     - c533cad, depth 32
     - placement
     - not recorded
     - not recorded
     - not run
     - not run
     - 28,264, 51%
     - runs/sizing.rst
   * - route1
     - 328a1d1
     - detailed route
     - not timed at sign-off
     - not timed at sign-off
     - 0
     - 0 (router)
     - not recorded
     - ORFS logs, 8 threads, 31 minutes
   * - full1
     - 41eb0c4
     - final GDS, whole sign-off
     - -0.68 / -1.98 (func, slow)
     - -0.009 (func, fast)
     - 0
     - see runs/full1.rst
     - 33,226, 55.9%
     - runs/full1.rst
   * - flow2
     - RTL bb69b2d, flow 623a32a
     - sealed and filled GDS, sign-off without the simulating checks
     - +1.189 / 0 (func, slow)
     - +0.020 (fast, all modes)
     - 0
     - density, ``NW.b1`` (runs/flow2.rst)
     - 32,828, 52.6%
     - runs/flow2.rst
   * - flow3
     - RTL 785daca, flow 513f7ea
     - sealed and filled GDS, whole sign-off (base), ECO rounds
     - +0.458 / 0 (base); +0.443 / 0 (ECO)
     - -0.048 (base, shift and capture); +0.089 (ECO)
     - 0
     - ``AFil.g``, ``GFil.g`` (base); clean (ECO)
     - 33,052, 52.7%
     - runs/flow3.rst
   * - flow4
     - RTL and flow ea86c14 (RTL frozen)
     - sealed and filled GDS after the ECO, whole sign-off, recorded
     - -0.130 / -0.130 (func, slow)
     - +0.089 (fast, all modes)
     - 0
     - clean
     - 34,594, 53.4%
     - runs/flow4.rst
   * - flow5
     - RTL ea86c14, flow 05339b9, die 2,506.56 um
     - sealed and filled GDS after the ECO, whole sign-off, recorded
     - +0.274 / 0 (shift, capture); +0.670 (func)
     - +0.070 (fast, all modes)
     - 0
     - clean
     - 33,747, 52.5%
     - runs/flow5.rst
   * - flow6
     - clean checkout of f7f2ba0 (RTL ea86c14, flow as flow5), ``make signoff``
     - sealed and filled GDS after the ECO, whole sign-off, own checks
     - +0.274 / 0 (shift, capture); +0.670 (func)
     - +0.070 (fast, all modes)
     - 0
     - clean
     - 33,747, 52.5%
     - runs/flow6.rst
   * - eco1
     - clean checkout: ``make signoff`` at a2b5139 (release 1.0 again, same
       database as flow6), then release 1.1's ECO (eco/rtl.patch,
       ``eco/eco_patch.tcl``) on its final database, ``make eco-signoff``
     - 30-cell ECO routed, sealed and filled GDS, whole sign-off, own checks,
       release run
     - +0.274 / 0 (shift, capture); +0.670 (func)
     - +0.073 (fast, shift and capture)
     - 0
     - clean
     - 33,777, 52.5%
     - runs/eco1.rst
   * - retry10, retry11
     - checkout of c4d90a1: ``make flow-final``, then ``make eco-final``
     - both releases' final databases, sign-off routing (and frozen for 1.1)
       only
     - not run
     - not run
     - 0
     - routing clean but for the ``tool:`` row
     - not run
     - runs/retry.rst
   * - r12a, r12b, r12c
     - release 1.1's RTL from synthesis with the test clocks balanced and the
       ``scan_en`` timing, on 2,506.56, 2,479.68 and 2,496.48 um (r12c with a
       0.2 ns balance window)
     - global route (r12a, r12c), clock tree (r12b)
     - not recorded
     - not recorded
     - 0 (r12a, r12c)
     - not run
     - 34,018 (r12a), 34,694 (r12c) after global route
     - runs/r12.rst
   * - slow45, fast45, fast30, restitch
     - r12c's placement with other clock-tree steps
     - clock tree and its hold repair
     - not recorded
     - not recorded
     - not run
     - not run
     - 916, 1,035, 971 and 373 delay cells
     - runs/r12.rst
   * - r12e
     - clean flow folder, ``make r12-build`` (test clocks, ``scan_en``, chains
       by leaf, 2,499.84 um), then the trim in the routed-database ECO
     - sealed and filled GDS, whole sign-off, own checks
     - +0.153 / 0 (shift, capture); +0.694 (func)
     - +0.051 (fast, all modes)
     - 0
     - clean
     - 32,315, 52.1%
     - runs/r12.rst

   * - r12h
     - clean clone of edd3817, ``make r12-signoff`` (fanout trees, clock-gate
       tap, 2,483.04 um)
     - sealed and filled GDS, whole sign-off (failed on port skew)
     - +0.291 / 0 (shift, capture); +0.832 (func)
     - +0.094 (fast, all modes)
     - 0
     - clean
     - 31,093, 52.7%
     - runs/r12.rst
   * - r12i
     - clean clone of 5d772da (``spi_miso`` tap in the ECO)
     - sealed and filled GDS, whole sign-off (failed on a stale pending row)
     - +0.291 / 0 (shift, capture); +0.832 (func)
     - +0.094 (fast, all modes)
     - 0
     - clean
     - 31,094, 52.7%
     - runs/r12.rst
   * - r12j
     - working folder, RMII repair and PHY 50.4 um in, tap in the ECO
     - routed; ECO stopped (EST-0104), then a Metal5 short
     - +0.63 (flow, before the ECO)
     - +0.02 (flow, before the ECO)
     - 0
     - 2 after the ECO
     - not measured
     - runs/r12.rst
   * - r12k
     - r12j from the clock tree, tap after the tree
     - sealed and filled GDS, sign-off stopped after electrical
     - +0.62 (flow, global route)
     - not measured
     - 0
     - clean
     - not measured
     - runs/r12.rst
   * - r12m, r12l
     - r12k's ECO again with a 2.2 ns slew limit (r12m); clean clone (r12l),
       final database equal byte for byte
     - sealed and filled GDS, whole sign-off, own checks (r12m)
     - +0.650 / 0 (shift, capture); +0.522 (func)
     - +0.084 (fast, all modes)
     - 0
     - clean
     - 31,365, 52.8%
     - runs/r12.rst
   * - r12n
     - r12m's base; ECO on the scaled extraction with the routed clock
       balance (4d7ddec)
     - sealed and filled GDS, whole sign-off (electrical open on one SRAM pin)
     - +0.649 / 0 (shift, capture); +0.538 (func)
     - +0.081 (fast, all modes)
     - 0
     - clean
     - 31,402, 52.8%
     - runs/r12.rst
   * - r12p, r12o
     - r12n with the slew pass (3f98109, r12p); clean clone of a8ae303
       (r12o), final database equal byte for byte
     - sealed and filled GDS, whole sign-off (r12o), own checks (r12o, r12p)
     - +0.649 / 0 (shift, capture); +0.538 (func)
     - +0.081 (fast, all modes)
     - 0
     - clean
     - 31,404, 52.8%
     - runs/r12.rst
   * - r12q
     - clean clone of 1002e64: core ring lines 5 um apart for TM2.bR
     - sealed and filled GDS, whole sign-off, own checks (at 4a83151)
     - +0.647 / 0 (shift, capture); +0.544 (func)
     - +0.081 (fast, all modes)
     - 0
     - clean; TM2.bR 0 markers (2 at 0a37ef1)
     - 31,410, 52.8%
     - runs/r12.rst
