Fifth full pass (flow5)
=======================

The frozen RTL on the outline set for 53% from the fourth pass (die
2,506.56 um, core 1,807.68 um), with the flow of commit 05339b9, whose ECO
swaps hold delay cells for buffers on func paths near their crossing bound.
It ran from synthesis in ``build/flow5`` on 6 threads (``make flow-final
FLOW_WORK=build/flow5``), beside the fourth pass's sign-off, and was signed
off whole with ``-D work=build/flow5 --record`` into ``build/signoff/flow5``
(15 threads, 17 minutes), followed by ``make own-checks FLOW_WORK=build/flow5``.
With the slack row out of signoff/pending, sign-off ran again into
``build/signoff/flow5b`` (``--record``) and ended SIGNOFF OPEN: 28 checks
passed and routing stays open on the ``tool:`` row below.

Run
---

The flow's final report before the ECO read +0.113 ns setup and -0.024 ns
hold. The ECO inserted 45 hold buffers and routed 212 nets again, with three
rounds of antenna repair. In the func view no path lay within 0.15 ns of its
bound after its hold repair (+0.73 ns), so it swapped no delay cell. The
flow's report after the ECO read +0.116 ns setup and +0.087 ns hold. Repair
buffers took 75,600 um2 (88,100 on flow4), and the routed cells 705,489 um2.

Sign-off failed no check of the layout, timing or function. It reported the
slack row of signoff/pending as having nothing left under it (the row came
out afterwards), and left one item open, the ``tool:`` row of the bond pads'
TopMetal2 pins:

.. code-block:: text

   OPEN  routing      5 of 6 items passed
         fail top_layer: 64 nets above Metal5: alarm on TopMetal2 at 2401.000 1752.000 um, ...

The own PHY isolation check first failed two analog nets whose routes are
legal (avss[1] reaches its pad's padres pin through Metal4 inside the pad's
outline, which the check had cut out, and rxn runs 0.46 um from the pad pin,
inside a 0.5 um margin that the check added). The check now leaves out only
the pad-ring cells' own layouts and compares each layer with the same layer,
and it fails on this layout with a Metal3 strap added along the rxn pad's
edge.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - flow4
     - flow5
   * - die
     - 2,496.48 um
     - 2,506.56 um
   * - setup slack, slow, all modes (ns)
     - -0.130 (func)
     - +0.274 (shift and capture); func +0.670
   * - hold slack, fast, all modes (ns)
     - +0.089
     - +0.070 (shift and capture)
   * - utilization (``scripts/check_floorplan.py``)
     - 53.4%
     - 52.5%
   * - routed standard cells (um2)
     - 716,672
     - 705,489
   * - placed cells
     - 34,594
     - 33,747
   * - ``clk_core`` insertion / skew, slow (ns)
     - 3.160 / 0.421
     - 3.148 / 0.439
   * - PHY interface, worst slack (ns)
     - 0.103
     - 0.109 (receive hold, fast)
   * - power, typical, test=workload
     - 65.19 mW
     - 66.00 mW
   * - static IR drop, VDD / VSS
     - 0.44% / 0.40%
     - 0.47% / 0.43%
   * - DRC, LVS
     - clean, clean
     - clean, clean
   * - gate-level simulation
     - 18 of 18
     - 18 of 18
   * - own checks
     - floorplan (utilization) failed
     - all pass
