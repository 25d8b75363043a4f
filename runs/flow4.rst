Fourth full pass (flow4)
========================

The first full pass on the frozen RTL, with the flow and ECO of the same
commit (ea86c14) on 8 threads, on the 2,496.48 um die. The whole
sign-off ran on the ECO database with ``--record`` into
``build/signoff/flow4`` (12 threads), and ``make own-checks`` after it.

What it showed
--------------

Every function check passed on the frozen RTL: the nine bench runs, coverage,
26 of 30 and 16 of 20 mutants, and gate-level simulation of every run on the
synthesized and the final netlist from three random starts and from all
ones. DRC, LVS, power and IR drop were as on the third pass, slew and load
had no miss, and hold was met in every mode.

Setup missed in func mode at the slow corner, on one crossing path of
Ethernet queue 3:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.12984 ns (at least 0),
        u_core.u_eth_q3.g_entry[25].length_q[4]$_DFF_PN0_/Q to
        u_core.u_eth_q3.read_length[4]$_DFFE_PN0P_/D; 1 of 12410 endpoints miss

The path is a clk_core to rmii_ref_clk crossing under its 8 ns bound, and it
carried twelve ``dlygate4sd3_1`` (7.7 ns in all), every one inserted by the
flow's hold repair before the ECO. In capture mode the queue's RMII-side
registers see clk_core through the test clock mux about 0.7 ns after its
entry registers, and the flow fixes that hold with the test pins free. In
that view OpenSTA folds the bounded path into a longer one from the read
pointer, so neither the flow nor the ECO ever reported it. Timed with the
func constraints alone, the flow's own extraction gives -0.058 ns there.

The own floorplan check failed on the routed database: 53.4% utilization
against the 53% target, with 716,672 um2 of routed cells. Its growth over the
third pass (696,400 um2) came mostly from repair buffers (88,100 um2 against
65,400 in the second pass) and 267 hold buffers of the ECO.

Fixes
-----

- The ECO now times func by case analysis after its hold repair, and on each
  func path within 0.15 ns of its bound swaps the latest delay cell for a
  ``buf_2``, as long as hold in capture mode stays met. On this database one
  swap took the path to +0.16 ns in the flow's view.
- The outline is set again for 53% from this pass (``doc/specification.rst``,
  Floorplan): die 2,506.56 um, core 1,807.68 um.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - flow4
     - source
   * - setup slack, func, slow (ns)
     - -0.130
     - sign-off
   * - hold slack, fast, all modes (ns)
     - +0.089
     - sign-off
   * - ``clk_core`` insertion / skew, slow (ns)
     - 3.160 / 0.421
     - ``scripts/clock_tree_report.tcl``
   * - PHY interface, worst slack (ns)
     - 0.103 (receive hold, fast)
     - ``scripts/phy_interface_slack.tcl``
   * - utilization
     - 53.4%
     - ``scripts/check_floorplan.py``
   * - power, typical, test=workload
     - 65.19 mW
     - sign-off
   * - static IR drop, VDD / VSS
     - 0.44% / 0.40%
     - sign-off
   * - DRC, LVS
     - clean, clean
     - sign-off
   * - verdict
     - FAIL: slack; open: routing (``tool:`` row)
     - sign-off, 27 checks passed
   * - scan shift, 16 chains
     - pass
     - ``scripts/scan_shift.sh``
