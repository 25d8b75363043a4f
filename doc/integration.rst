Chip integration
================

Amaryllis-CPRI is delivered as a complete chip, with its pad ring, seal ring
and fill in the GDS. Integration means bonding it into its 80-lead QFN and
placing it on the remote unit's board next to the SFP cage and the front-end
FPGA. These notes collect what the package, board and PHY teams need.

Package and pads
----------------

The die is 2,506.56 um square, seal ring included, with the core
1,807.68 um square in its middle. Every QFN lead has one pad, 20 per side at a
92 um pitch, in the order listed in :doc:`specification`
(``flow/pad_ring.tcl`` places them in that order). The bond pads are 70 um
squares outside the IO cells, and the seal ring lies in the 70 um between the
bond pads and the die edge.
The PHY's eight pads (``phy_rxp``, ``phy_rxn``, ``phy_txp``, ``phy_txn``,
``phy_avdd[1:0]``, ``phy_avss[1:0]``) sit together on the east side between
the core supply pads and the ``clk_core`` corner, so the SFP traces and the
PHY's analog supply can stay short and away from the IQ buses.

.. list-table:: Supplies
   :header-rows: 1

   * - supply
     - pads
     - voltage
     - feeds
   * - VDD, VSS
     - 4 each, two on the west and two on the east side
     - 1.2 V
     - core, SRAMs (``VDD!`` and ``VDDARRAY!``), the PHY's digital pins
   * - IOVDD, IOVSS
     - 4 each: two of each on the west side, one of each on the east, IOVSS
       on the north and IOVDD on the south
     - 3.3 V
     - IO cells
   * - ``phy_avdd[1:0]``, ``phy_avss[1:0]``
     - 2 each, east side
     - as the PHY requires
     - the PHY's analog circuits only

The analog supplies touch nothing but the PHY, and no core cell lies within
50 um of the macro. The board should give the PHY's supply its own filter,
separate from VDD. The north side has one IOVSS pad for 19 outputs driving
10 pF each, and simultaneous switching on that side has not been analysed,
because the package's figures are not known.

Board clocks and resets
-----------------------

``clk_core`` is 122.88 MHz from the board's clock PLL, which should lock to
``tick_10ms`` (one pulse every 10 ms of the far end's time, two ``rx_clk``
periods wide). Until the PLL locks, the chip runs with a free-running
``clk_core`` and its elastic buffer re-centres as the fill drifts, which costs
a resync each time and sets ``IRQ_STATUS[7]``.

``rst_n`` is asynchronous. The host must wait 200 ns after ``rst_n`` rises
before its first SPI transfer. ``test_mode`` and ``scan_en`` must be tied low
on the board.

The SPI bus must be point to point, because ``spi_miso`` is always driven.

PHY views
---------

The PHY team supplies figures only, so the project writes the PHY's views in
``views/``, all from ``views/serdes_phy_views.py``:

- the LEF abstract, 360 x 640 um, with the analog pins on the east edge at an
  80 um pitch facing their pads, the digital pins on Metal2 to Metal4 along
  the west edge at a 10 um pitch, VDD and VSS as TopMetal1 stripes along the
  west edge, and every layer obstructed elsewhere,
- Liberty models at the slow, typical and fast corners, and one for the
  analog pad cell,
- a behavioural simulation model (``views/serdes_phy_model.sv``),
- a layout view (``views/serdes_phy_gds.py``, written into the flow's work
  folder) with the LEF's pins and fill shapes on Activ, GatPoly and Metal1 to
  Metal5 at 31 to 46% over the outline.

The layout view only stands in for the PHY in the chip's density windows.
Without it each 800 um window over the PHY holds a 360 x 640 um hole, and no
fill around it can bring Activ or metal to the kit's 25% minimum. It draws no
device, so sign-off treats the PHY as a black box, and its layout must be
merged in before tape-out. The chip keeps 50 um clear
around it on every layer except where its own nets land. No cell, fill or
Metal1 to Metal5 route lies there, apart from a Metal3 lane to the west-edge
signal pins and the TopMetal2 straps that reach its VDD and VSS. The PHY team
must confirm these points:

- ``tx_data`` is sampled on each rising edge of ``tx_clk``, one code per edge
  at both line rates. At 614.4 Mbit/s the chip gives ``tx_clk`` one edge per
  code, not a 122.88 MHz clock.
- ``rx_data`` is valid 3.6 ns after ``rx_clk`` rises at the slow and typical
  corners. No hold figure was given, so the fast model uses 0 ns.
- ``tx_data`` needs 3.2 ns of setup and 0.2 ns of hold at every corner.
- ``rate_sel``, ``tx_enable``, ``rx_enable`` and ``loopback`` are
  quasi-static, and ``pll_lock``, ``cdr_lock`` and ``rx_los`` are
  asynchronous.
- The layout needs no fill from the chip inside its outline or its keep-out,
  and it brings its own density: at least 25% Activ and 25% of each of
  Metal1 to Metal5 in any 800 um window, with the chip's fill around it.

Until the PHY team's own views arrive, every timing figure at the PHY
boundary rests on these models.

Hand-off
--------

``make flow-final`` runs the flow through its final report, then an ECO on
the routed database (``flow/eco.tcl``), which repairs the last slew and hold
misses with the extracted parasitics and routes the changed nets again. The
flow writes the final report, netlist, SPEF and merged layout from the ECO's
database, and the GDS is then made in three steps:

1. The kit's ``sealring.py`` draws the seal ring around the 2,506.56 um die.
2. ``flow/gds_fill.py`` moves the seal-ring shapes into the top cell. Where no
   cell stands (1.5 um clear of cells, 5 um inside the seal ring, never in the
   PHY keep-out) it places 3.8 um Activ squares on a 4.6 um pitch crossed by
   GatPoly lines, and on Metal2 to Metal5 it places 1 um strips along each
   layer's routing direction, 0.7 um from the wires and off the macros and
   pads. It marks the keep-out with ``NoMetFiller``.
3. The kit's ``filler.py`` fills what is left on the metals and TopMetals,
   Activ left out.

The kit's own Activ filler is not used, because it takes over half an hour
on this die, and its metal squares alone left Metal2 to Metal4 under 25% in
the windows beside the PHY. The results are in
``build/flow/results/ihp-sg13g2/amaryllis/eco/`` (the run before the ECO is
in ``base/``), and ``make views`` copies them to ``build/handoff``.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout, sealed and filled
     - ``6_final.gds``
   * - gate-level netlist
     - ``6_final.v``
   * - parasitics of the routed design
     - ``6_final.spef``
   * - database
     - ``6_final.odb``
   * - constraints, one file per mode
     - ``constraints/amaryllis_func.sdc``, ``amaryllis_shift.sdc``,
       ``amaryllis_capture.sdc``

``make views`` also writes a LEF abstract and Liberty at the slow and fast
corners (``scripts/handoff_views.tcl``), the PHY's views and the pad list.

Figures that rest on the SRAM or PHY models are marked as estimates in the
run records.
