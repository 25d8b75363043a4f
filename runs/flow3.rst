Third full pass (flow3)
=======================

The first full pass with every sign-off check, the bench included. The RTL
is that of commit 785daca (``dl_iq_clk`` runs on through ``SOFT_RESET[1]``),
the flow that of commit 513f7ea on 8 threads: synthesis to the final report
in ``base``, then the new ECO stage (``flow/eco.tcl``) in ``eco``. The whole
sign-off ran on ``base`` (``signoff run -D variant=base``, into
``build/signoff/flow3``, 25 minutes on 5 threads), and the physical checks on
the ECO rounds into ``build/signoff/eco3`` and ``build/signoff/eco4``.

Causes and fixes
----------------

The runt ``dl_iq_clk`` pulse of the bench's resets run came from the
asynchronous ``rst_core_n`` clearing the toggle flop in mid-pulse. The first
fix (the reset starting only where ``dl_iq_clk`` falls) and a second one (the
flop cleared at a ``clk_core`` edge through its D input) both made
timing-driven global placement abort in OpenSTA:

.. code-block:: text

   6# sta::RequiredCmp::requiredsSave(sta::Vertex*, sta::StaState const*)
   10# rsz::Rebuffer::fullyRebuffer(sta::Pin*)
   12# gpl::TimingBase::executeTimingDriven(bool)
   Command terminated by signal 6

The toggle flop and the downlink output registers now reset only with the
host reset, so ``dl_iq_clk`` keeps running through ``SOFT_RESET[1]`` and the
outputs clear where it next falls. Placement runs, and all bench runs pass.

At the end of the base flow, hold missed in the shift and capture modes at the
fast corner, where ``clk_core`` reaches the RMII side of Ethernet queue 3
through the test clock mux 0.7 ns after the queue's entry registers:

.. code-block:: text

   fail hold/capture/fast_1p32V_m40C: -0.048244 ns (at least 0),
        u_core.u_eth_q3.g_entry[11].length_q[6]$_DFF_PN0_/Q to
        u_core.u_eth_q3.read_length[6]$_DFFE_PN0P_/D; 2 of 12393 endpoints miss

The flow's own repair after global routing gave up on this endpoint
(``RSZ-0064``), since its estimate read -0.35 ns there. The ECO stage repairs
slew and hold on the routed database with the base run's extracted
parasitics and routes only the changed nets again (118 hold buffers, 129
nets, no router violation, one antenna diode). Its first round repaired
fanout on wire-load parasitics and drove ``u_cw_rx_ram`` ``A_WEN`` from a
``buf_1`` 340 um away (1.65 ns of slew). The repairs now see a placement
estimate for the nets they make, under the extracted parasitics of the rest,
and the second round (eco4) has no slew, load or fanout miss.

The density windows over the PHY held a 360 x 640 um hole, which no fill
around it could make up. The PHY's layout view (``views/serdes_phy_gds.py``)
now carries its pins and fill that stands for its layout. The chip's own fill
got GatPoly lines over denser Activ squares and metal strips along each
layer's routing direction. Rows cut 4 um from the macros removed the
``NW.b1`` marker.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - flow2
     - flow3 base
     - flow3 ECO (eco3, eco4)
   * - setup slack, slow, all modes (ns)
     - +1.189
     - +0.458
     - +0.443
   * - hold slack, fast, all modes (ns)
     - +0.020
     - -0.048 (shift, capture)
     - +0.089
   * - slew misses
     - 1 (0.616 ns at ``u_hdlc_rx_ram``)
     - 1 (0.654 ns at ``u_cw_rx_ram`` ``A_REN``)
     - 0 (eco4)
   * - Activ / GatPoly over the die
     - 32.6% / 10.0%
     - 34.2% / 13.7%
     - pass (eco3, denser tile)
   * - metal windows under 25%
     - 17
     - 0
     - 0
   * - DRC items
     - 4 rules
     - ``AFil.g``, ``GFil.g``
     - clean (eco3)
   * - LVS
     - clean
     - clean
     - clean
   * - power, typical, test=workload
     - not run
     - 64.9 mW
     - not rerun
   * - static IR drop, VDD / VSS
     - not run
     - 0.45% / 0.42%
     - not rerun
   * - utilisation, placed cells
     - 52.6%, 32,828
     - 52.7%, 33,052
     - 52.7% (floorplan check)

The own checks on the eco4 database all passed: ``clk_core`` insertion
3.131 ns and skew 0.492 ns at the slow corner, PHY interface slack at least
0.127 ns (receive hold, fast corner), scan shift through 16 chains of 370 to
371 flops, the PHY keep-out and analog nets, and the floorplan check.

Still open
----------

Gate-level simulation failed three runs from the all-ones start (slips,
rate614, resets) on an HDLC abort at the far end. The bench's host had never
written the transmit table, whose subchannel 1 words the chip sends until
the HDLC channel is agreed. With flags written there, the first hyperframe
after a reset showed X=1 as 0x0000, because the framer made its request for
X=1 only at a basic-frame wrap, which reset skips. Both are fixed in commit
ea86c14, and the next pass (runs/flow4.rst) is the first on that RTL. The
bond pads on TopMetal2 still fail sign-off's top-layer rule (a ``tool:`` row).
