Run r12_baseline: repair cells of release 1.1
=============================================

Release 1.2 is to recover area from the repair steps, so this run measures
what they left in the chip before any change. ``scripts/repair_report.tcl``
reads one database in one mode at one corner. It compares instance names
with release 1.0's synthesis netlist to find the cells that the flow added or
resized, times the worst hold path through every delay cell, and measures
the clock arrival at every register. The tree of a register is found by
tracing the clock nets from the ``clk_core`` pad and from each test clock
mux, since in shift and capture the timer calls every clock ``clk_core``.
``scripts/repair_report.py`` runs the six sessions (func, shift and capture
at the slow and fast corners), three at a time on two threads each, and
merges them into a text report and a CSV with one row per delay cell.

How it ran
----------

Two databases were measured at commit 0ff0225, with ``build/flow`` linked to
the flow results of run eco1 and only read:

.. code-block:: text

   scripts/repair_report.py --odb build/flow/results/ihp-sg13g2/amaryllis/eco11/6_final.odb \
     --spef build/flow/results/ihp-sg13g2/amaryllis/eco11/6_final.spef \
     --reference build/flow/results/ihp-sg13g2/amaryllis/base/1_2_yosys.v \
     --out build/repair/eco11 --excerpt runs/r12_baseline.txt
   scripts/repair_report.py --odb build/flow/results/ihp-sg13g2/amaryllis/base/4_cts.odb \
     --reference build/flow/results/ihp-sg13g2/amaryllis/base/1_2_yosys.v \
     --out build/repair/cts --excerpt runs/r12_baseline.txt --append

The first is release 1.1's routed chip with its extraction, scaled to
``C_UNIT`` 1.12 at the slow and 0.88 at the fast corner as sign-off does. The
second is release 1.0 after the clock tree and the post-CTS hold repair,
timed on the placement estimate. runs/r12_baseline.txt holds the generated
excerpt of both, and the full reports stay under build/repair.

Results
-------

.. list-table:: Cells, before and after routing
   :header-rows: 1

   * - figure
     - release 1.0 after CTS (4_cts, estimate)
     - release 1.1 (eco11, extracted)
   * - placed standard cells
     - 32,917 (692,749 um2)
     - 33,777 (705,947 um2), 33,684 (705,441 um2) without the 93 antenna cells
   * - hold delay cells
     - 1,805 (29,475 um2)
     - 2,467 (40,285 um2)
   * - repair buffers
     - 4,533 (33,984 um2)
     - 4,608 (35,359 um2)
   * - of these from global placement (``place*``)
     - 4,443 (32,993 um2)
     - 4,443 (33,011 um2)
   * - resized cells
     - 4 (+22 um2)
     - 15 (+61 um2)
   * - repair cells in all
     - 6,342 (63,519 um2)
     - 7,090 (75,836 um2)
   * - clock-tree cells
     - 2,692 (92,318 um2)
     - 2,692 (92,318 um2)
   * - worst hold through a delay cell, fast
     - -0.342 ns (shift, capture)
     - +0.132 ns (shift, capture)

The kit has no tap cells. Both databases also lack the 1,896 synthesis
buffers (15,231 um2) that the floorplan step removes, and hold 1,388 tie
cells, 16 scan output muxes and, in release 1.1, the ECO's 30 cells.

.. list-table:: Delay cells by the class of their worst hold path
   :header-rows: 1

   * - class
     - 4_cts
     - eco11
     - eco11 area (um2)
   * - crossing core->domain
     - 570
     - 700
     - 11,431
   * - chain hop
     - 520
     - 609
     - 9,945
   * - crossing domain->core
     - 4
     - 4
     - 65
   * - port/PHY input
     - 34
     - 34
     - 555
   * - same tree
     - 658
     - 1,101
     - 17,979
   * - of these at a scan input
     - 540
     - 971
     - 15,856
   * - none
     - 19
     - 19
     - 310

.. list-table:: Clock arrival at the registers, release 1.1, shift, slow corner (ns)
   :header-rows: 1

   * - tree
     - registers
     - earliest
     - latest
     - mean
     - mean against clk_core
   * - clk_core
     - 3,312
     - 2.781
     - 3.216
     - 3.032
     -
   * - rx
     - 187
     - 2.785
     - 2.795
     - 2.789
     - -0.242
   * - ul
     - 595
     - 3.406
     - 3.651
     - 3.465
     - +0.433
   * - rmii
     - 1,716
     - 3.809
     - 4.367
     - 3.956
     - +0.924
   * - spi
     - 122
     - 3.117
     - 3.456
     - 3.227
     - +0.195

Capture reads the same. Over every register clocked from the pad this is an
insertion of 4.367 ns and a spread of 1.585 ns. In func the clk_core
registers take 2.781 to 3.216 ns, and each domain is timed from its own
clock.

Observations
------------

Hold is the largest cause. Delay cells take 40,285 um2 of the 75,836 um2 of
repair, and 1,580 of the 2,467 end their worst path at a scan input (609 chain
hops between trees and 971 scan paths within one tree, 25,801 um2). The 700
core->domain crossings come next (11,431 um2), 688 of them into the RMII
tree. Neither kind has a hold check in func: 834 delay cells are timed
through in the test modes only, and no crossing or chain hop is the worst
path of a cell in func.

Both come from the test clock muxes. In shift and capture clk_core reaches
the RMII registers through a clock-tree leaf, the mux (0.49 ns at the slow
corner) and the RMII tree, so they see the edge 0.92 ns later on average
than clk_core's own registers, and the UL registers 0.43 ns later. A hold
path from a clk_core register into these trees needs that much delay.

The global placement buffers (33,011 um2) are the second largest item. They
take the place of the removed synthesis buffers, so the net growth is about
17,800 um2. After the post-CTS repair the routing stage and the routed ECO
added 662 delay cells (10,810 um2) and 75 buffers.

Checks and what was not run
---------------------------

The placed cells of release 1.1, 33,777 and 705,947 um2, are sign-off's
figures. Read once with the unscaled extraction, the clk_core registers of
release 1.1 take 2.709 to 3.152 ns in func at the slow corner, as ``make
clock-tree`` reports, so the scaled figures above lie 0.06 to 0.07 ns later.
The repair total is within 0.3% of the 75,600 um2 recorded for flow5. The 30
ECO cells are the 27 ``eco11_*`` gates and the 3 flops of eco/eco_patch.tcl.

Each session stops with exit code 1 on a bad input, and the summariser then
names the failed session and exits 1. A missing database gives ``error:
missing input``, and an SDC whose ports match nothing (``SDC_FILE`` with
``create_clock`` on a port ``core_clock``) gives ``error: ... defines no
clk_core on a pin of this design``.

The typical corner was not run. The global-route database was not measured,
so the 662 delay cells added after CTS are not split between the routing
stage and flow/eco.tcl. The pin property ``slack_min`` differs from
``report_checks`` by up to 0.3 ns on some crossings, so every slack here
comes from path reports.
