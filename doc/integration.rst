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

Leads are numbered in the usual QFN way, counter-clockwise seen from the top,
with lead 1 at the north end of the west side. Leads 1 to 20 run down the west
side, 21 to 40 along the south side from west to east, 41 to 60 up the east
side and 61 to 80 along the north side from east to west. The site column
counts along each side as the specification's pad table does, from the west on
the north and south sides and from the north on the east and west sides. The
drive column gives the output cell's current, and the supply column the rails
of the pad's own circuit, or for a supply pad the pair that it belongs to.
``make views`` writes the same list from the routed database
(``amaryllis_chip_pads.csv``) and fails, printing each lead that differs,
unless the two agree.

.. list-table:: Pads by lead
   :header-rows: 1

   * - lead
     - side
     - site
     - instance
     - cell
     - signal
     - direction
     - drive
     - supply
   * - 1
     - west
     - 1
     - ``u_pad_spi_sclk``
     - ``sg13g2_IOPadIn``
     - ``spi_sclk``
     - input
     - input
     - IOVDD/IOVSS
   * - 2
     - west
     - 2
     - ``u_pad_spi_cs_n``
     - ``sg13g2_IOPadIn``
     - ``spi_cs_n``
     - input
     - input
     - IOVDD/IOVSS
   * - 3
     - west
     - 3
     - ``u_pad_spi_mosi``
     - ``sg13g2_IOPadIn``
     - ``spi_mosi``
     - input
     - input
     - IOVDD/IOVSS
   * - 4
     - west
     - 4
     - ``u_pad_spi_miso``
     - ``sg13g2_IOPadOut4mA``
     - ``spi_miso``
     - output
     - 4 mA
     - IOVDD/IOVSS
   * - 5
     - west
     - 5
     - ``u_pad_spi_irq_n``
     - ``sg13g2_IOPadOut4mA``
     - ``spi_irq_n``
     - output
     - 4 mA
     - IOVDD/IOVSS
   * - 6
     - west
     - 6
     - ``u_pad_vdd_0``
     - ``sg13g2_IOPadVdd``
     - VDD
     - power
     - supply
     - VDD/VSS
   * - 7
     - west
     - 7
     - ``u_pad_vss_0``
     - ``sg13g2_IOPadVss``
     - VSS
     - ground
     - supply
     - VDD/VSS
   * - 8
     - west
     - 8
     - ``u_pad_iovdd_1``
     - ``sg13g2_IOPadIOVdd``
     - IOVDD
     - power
     - supply
     - IOVDD/IOVSS
   * - 9
     - west
     - 9
     - ``u_pad_iovss_1``
     - ``sg13g2_IOPadIOVss``
     - IOVSS
     - ground
     - supply
     - IOVDD/IOVSS
   * - 10
     - west
     - 10
     - ``u_pad_rmii_ref_clk``
     - ``sg13g2_IOPadIn``
     - ``rmii_ref_clk``
     - input
     - input
     - IOVDD/IOVSS
   * - 11
     - west
     - 11
     - ``u_pad_rmii_crs_dv``
     - ``sg13g2_IOPadIn``
     - ``rmii_crs_dv``
     - input
     - input
     - IOVDD/IOVSS
   * - 12
     - west
     - 12
     - ``u_pad_rmii_rxd_0``
     - ``sg13g2_IOPadIn``
     - ``rmii_rxd[0]``
     - input
     - input
     - IOVDD/IOVSS
   * - 13
     - west
     - 13
     - ``u_pad_rmii_rxd_1``
     - ``sg13g2_IOPadIn``
     - ``rmii_rxd[1]``
     - input
     - input
     - IOVDD/IOVSS
   * - 14
     - west
     - 14
     - ``u_pad_rmii_tx_en``
     - ``sg13g2_IOPadOut4mA``
     - ``rmii_tx_en``
     - output
     - 4 mA
     - IOVDD/IOVSS
   * - 15
     - west
     - 15
     - ``u_pad_rmii_txd_0``
     - ``sg13g2_IOPadOut4mA``
     - ``rmii_txd[0]``
     - output
     - 4 mA
     - IOVDD/IOVSS
   * - 16
     - west
     - 16
     - ``u_pad_rmii_txd_1``
     - ``sg13g2_IOPadOut4mA``
     - ``rmii_txd[1]``
     - output
     - 4 mA
     - IOVDD/IOVSS
   * - 17
     - west
     - 17
     - ``u_pad_vdd_1``
     - ``sg13g2_IOPadVdd``
     - VDD
     - power
     - supply
     - VDD/VSS
   * - 18
     - west
     - 18
     - ``u_pad_vss_1``
     - ``sg13g2_IOPadVss``
     - VSS
     - ground
     - supply
     - VDD/VSS
   * - 19
     - west
     - 19
     - ``u_pad_iovdd_2``
     - ``sg13g2_IOPadIOVdd``
     - IOVDD
     - power
     - supply
     - IOVDD/IOVSS
   * - 20
     - west
     - 20
     - ``u_pad_iovss_2``
     - ``sg13g2_IOPadIOVss``
     - IOVSS
     - ground
     - supply
     - IOVDD/IOVSS
   * - 21
     - south
     - 1
     - ``u_pad_ul_iq_data_0``
     - ``sg13g2_IOPadIn``
     - ``ul_iq_data[0]``
     - input
     - input
     - IOVDD/IOVSS
   * - 22
     - south
     - 2
     - ``u_pad_ul_iq_data_1``
     - ``sg13g2_IOPadIn``
     - ``ul_iq_data[1]``
     - input
     - input
     - IOVDD/IOVSS
   * - 23
     - south
     - 3
     - ``u_pad_ul_iq_data_2``
     - ``sg13g2_IOPadIn``
     - ``ul_iq_data[2]``
     - input
     - input
     - IOVDD/IOVSS
   * - 24
     - south
     - 4
     - ``u_pad_ul_iq_data_3``
     - ``sg13g2_IOPadIn``
     - ``ul_iq_data[3]``
     - input
     - input
     - IOVDD/IOVSS
   * - 25
     - south
     - 5
     - ``u_pad_ul_iq_data_4``
     - ``sg13g2_IOPadIn``
     - ``ul_iq_data[4]``
     - input
     - input
     - IOVDD/IOVSS
   * - 26
     - south
     - 6
     - ``u_pad_ul_iq_data_5``
     - ``sg13g2_IOPadIn``
     - ``ul_iq_data[5]``
     - input
     - input
     - IOVDD/IOVSS
   * - 27
     - south
     - 7
     - ``u_pad_ul_iq_data_6``
     - ``sg13g2_IOPadIn``
     - ``ul_iq_data[6]``
     - input
     - input
     - IOVDD/IOVSS
   * - 28
     - south
     - 8
     - ``u_pad_ul_iq_data_7``
     - ``sg13g2_IOPadIn``
     - ``ul_iq_data[7]``
     - input
     - input
     - IOVDD/IOVSS
   * - 29
     - south
     - 9
     - ``u_pad_ul_iq_frame``
     - ``sg13g2_IOPadIn``
     - ``ul_iq_frame``
     - input
     - input
     - IOVDD/IOVSS
   * - 30
     - south
     - 10
     - ``u_pad_ul_iq_clk``
     - ``sg13g2_IOPadIn``
     - ``ul_iq_clk``
     - input
     - input
     - IOVDD/IOVSS
   * - 31
     - south
     - 11
     - ``u_pad_iovdd_0``
     - ``sg13g2_IOPadIOVdd``
     - IOVDD
     - power
     - supply
     - IOVDD/IOVSS
   * - 32
     - south
     - 12
     - ``u_pad_ul_iq_valid``
     - ``sg13g2_IOPadIn``
     - ``ul_iq_valid``
     - input
     - input
     - IOVDD/IOVSS
   * - 33
     - south
     - 13
     - ``u_pad_ul_iq_data_8``
     - ``sg13g2_IOPadIn``
     - ``ul_iq_data[8]``
     - input
     - input
     - IOVDD/IOVSS
   * - 34
     - south
     - 14
     - ``u_pad_ul_iq_data_9``
     - ``sg13g2_IOPadIn``
     - ``ul_iq_data[9]``
     - input
     - input
     - IOVDD/IOVSS
   * - 35
     - south
     - 15
     - ``u_pad_ul_iq_data_10``
     - ``sg13g2_IOPadIn``
     - ``ul_iq_data[10]``
     - input
     - input
     - IOVDD/IOVSS
   * - 36
     - south
     - 16
     - ``u_pad_ul_iq_data_11``
     - ``sg13g2_IOPadIn``
     - ``ul_iq_data[11]``
     - input
     - input
     - IOVDD/IOVSS
   * - 37
     - south
     - 17
     - ``u_pad_ul_iq_data_12``
     - ``sg13g2_IOPadIn``
     - ``ul_iq_data[12]``
     - input
     - input
     - IOVDD/IOVSS
   * - 38
     - south
     - 18
     - ``u_pad_ul_iq_data_13``
     - ``sg13g2_IOPadIn``
     - ``ul_iq_data[13]``
     - input
     - input
     - IOVDD/IOVSS
   * - 39
     - south
     - 19
     - ``u_pad_ul_iq_data_14``
     - ``sg13g2_IOPadIn``
     - ``ul_iq_data[14]``
     - input
     - input
     - IOVDD/IOVSS
   * - 40
     - south
     - 20
     - ``u_pad_ul_iq_data_15``
     - ``sg13g2_IOPadIn``
     - ``ul_iq_data[15]``
     - input
     - input
     - IOVDD/IOVSS
   * - 41
     - east
     - 20
     - ``u_pad_clk_core``
     - ``sg13g2_IOPadIn``
     - ``clk_core``
     - input
     - input
     - IOVDD/IOVSS
   * - 42
     - east
     - 19
     - ``u_pad_phy_avss_1``
     - ``sg13g2_IOPadAnalog``
     - ``phy_avss[1]``
     - inout
     - analog
     - PHY analog
   * - 43
     - east
     - 18
     - ``u_pad_phy_txn``
     - ``sg13g2_IOPadAnalog``
     - ``phy_txn``
     - inout
     - analog
     - PHY analog
   * - 44
     - east
     - 17
     - ``u_pad_phy_txp``
     - ``sg13g2_IOPadAnalog``
     - ``phy_txp``
     - inout
     - analog
     - PHY analog
   * - 45
     - east
     - 16
     - ``u_pad_phy_avdd_1``
     - ``sg13g2_IOPadAnalog``
     - ``phy_avdd[1]``
     - inout
     - analog
     - PHY analog
   * - 46
     - east
     - 15
     - ``u_pad_phy_avdd_0``
     - ``sg13g2_IOPadAnalog``
     - ``phy_avdd[0]``
     - inout
     - analog
     - PHY analog
   * - 47
     - east
     - 14
     - ``u_pad_phy_rxn``
     - ``sg13g2_IOPadAnalog``
     - ``phy_rxn``
     - inout
     - analog
     - PHY analog
   * - 48
     - east
     - 13
     - ``u_pad_phy_rxp``
     - ``sg13g2_IOPadAnalog``
     - ``phy_rxp``
     - inout
     - analog
     - PHY analog
   * - 49
     - east
     - 12
     - ``u_pad_phy_avss_0``
     - ``sg13g2_IOPadAnalog``
     - ``phy_avss[0]``
     - inout
     - analog
     - PHY analog
   * - 50
     - east
     - 11
     - ``u_pad_vss_3``
     - ``sg13g2_IOPadVss``
     - VSS
     - ground
     - supply
     - VDD/VSS
   * - 51
     - east
     - 10
     - ``u_pad_vdd_3``
     - ``sg13g2_IOPadVdd``
     - VDD
     - power
     - supply
     - VDD/VSS
   * - 52
     - east
     - 9
     - ``u_pad_iovss_3``
     - ``sg13g2_IOPadIOVss``
     - IOVSS
     - ground
     - supply
     - IOVDD/IOVSS
   * - 53
     - east
     - 8
     - ``u_pad_iovdd_3``
     - ``sg13g2_IOPadIOVdd``
     - IOVDD
     - power
     - supply
     - IOVDD/IOVSS
   * - 54
     - east
     - 7
     - ``u_pad_vss_2``
     - ``sg13g2_IOPadVss``
     - VSS
     - ground
     - supply
     - VDD/VSS
   * - 55
     - east
     - 6
     - ``u_pad_vdd_2``
     - ``sg13g2_IOPadVdd``
     - VDD
     - power
     - supply
     - VDD/VSS
   * - 56
     - east
     - 5
     - ``u_pad_alarm``
     - ``sg13g2_IOPadOut4mA``
     - ``alarm``
     - output
     - 4 mA
     - IOVDD/IOVSS
   * - 57
     - east
     - 4
     - ``u_pad_tick_10ms``
     - ``sg13g2_IOPadOut4mA``
     - ``tick_10ms``
     - output
     - 4 mA
     - IOVDD/IOVSS
   * - 58
     - east
     - 3
     - ``u_pad_scan_en``
     - ``sg13g2_IOPadIn``
     - ``scan_en``
     - input
     - input
     - IOVDD/IOVSS
   * - 59
     - east
     - 2
     - ``u_pad_test_mode``
     - ``sg13g2_IOPadIn``
     - ``test_mode``
     - input
     - input
     - IOVDD/IOVSS
   * - 60
     - east
     - 1
     - ``u_pad_rst_n``
     - ``sg13g2_IOPadIn``
     - ``rst_n``
     - input
     - input
     - IOVDD/IOVSS
   * - 61
     - north
     - 20
     - ``u_pad_dl_iq_data_15``
     - ``sg13g2_IOPadOut16mA``
     - ``dl_iq_data[15]``
     - output
     - 16 mA
     - IOVDD/IOVSS
   * - 62
     - north
     - 19
     - ``u_pad_dl_iq_data_14``
     - ``sg13g2_IOPadOut16mA``
     - ``dl_iq_data[14]``
     - output
     - 16 mA
     - IOVDD/IOVSS
   * - 63
     - north
     - 18
     - ``u_pad_dl_iq_data_13``
     - ``sg13g2_IOPadOut16mA``
     - ``dl_iq_data[13]``
     - output
     - 16 mA
     - IOVDD/IOVSS
   * - 64
     - north
     - 17
     - ``u_pad_dl_iq_data_12``
     - ``sg13g2_IOPadOut16mA``
     - ``dl_iq_data[12]``
     - output
     - 16 mA
     - IOVDD/IOVSS
   * - 65
     - north
     - 16
     - ``u_pad_dl_iq_data_11``
     - ``sg13g2_IOPadOut16mA``
     - ``dl_iq_data[11]``
     - output
     - 16 mA
     - IOVDD/IOVSS
   * - 66
     - north
     - 15
     - ``u_pad_dl_iq_data_10``
     - ``sg13g2_IOPadOut16mA``
     - ``dl_iq_data[10]``
     - output
     - 16 mA
     - IOVDD/IOVSS
   * - 67
     - north
     - 14
     - ``u_pad_dl_iq_data_9``
     - ``sg13g2_IOPadOut16mA``
     - ``dl_iq_data[9]``
     - output
     - 16 mA
     - IOVDD/IOVSS
   * - 68
     - north
     - 13
     - ``u_pad_dl_iq_data_8``
     - ``sg13g2_IOPadOut16mA``
     - ``dl_iq_data[8]``
     - output
     - 16 mA
     - IOVDD/IOVSS
   * - 69
     - north
     - 12
     - ``u_pad_dl_iq_valid``
     - ``sg13g2_IOPadOut16mA``
     - ``dl_iq_valid``
     - output
     - 16 mA
     - IOVDD/IOVSS
   * - 70
     - north
     - 11
     - ``u_pad_iovss_0``
     - ``sg13g2_IOPadIOVss``
     - IOVSS
     - ground
     - supply
     - IOVDD/IOVSS
   * - 71
     - north
     - 10
     - ``u_pad_dl_iq_clk``
     - ``sg13g2_IOPadOut16mA``
     - ``dl_iq_clk``
     - output
     - 16 mA
     - IOVDD/IOVSS
   * - 72
     - north
     - 9
     - ``u_pad_dl_iq_frame``
     - ``sg13g2_IOPadOut16mA``
     - ``dl_iq_frame``
     - output
     - 16 mA
     - IOVDD/IOVSS
   * - 73
     - north
     - 8
     - ``u_pad_dl_iq_data_7``
     - ``sg13g2_IOPadOut16mA``
     - ``dl_iq_data[7]``
     - output
     - 16 mA
     - IOVDD/IOVSS
   * - 74
     - north
     - 7
     - ``u_pad_dl_iq_data_6``
     - ``sg13g2_IOPadOut16mA``
     - ``dl_iq_data[6]``
     - output
     - 16 mA
     - IOVDD/IOVSS
   * - 75
     - north
     - 6
     - ``u_pad_dl_iq_data_5``
     - ``sg13g2_IOPadOut16mA``
     - ``dl_iq_data[5]``
     - output
     - 16 mA
     - IOVDD/IOVSS
   * - 76
     - north
     - 5
     - ``u_pad_dl_iq_data_4``
     - ``sg13g2_IOPadOut16mA``
     - ``dl_iq_data[4]``
     - output
     - 16 mA
     - IOVDD/IOVSS
   * - 77
     - north
     - 4
     - ``u_pad_dl_iq_data_3``
     - ``sg13g2_IOPadOut16mA``
     - ``dl_iq_data[3]``
     - output
     - 16 mA
     - IOVDD/IOVSS
   * - 78
     - north
     - 3
     - ``u_pad_dl_iq_data_2``
     - ``sg13g2_IOPadOut16mA``
     - ``dl_iq_data[2]``
     - output
     - 16 mA
     - IOVDD/IOVSS
   * - 79
     - north
     - 2
     - ``u_pad_dl_iq_data_1``
     - ``sg13g2_IOPadOut16mA``
     - ``dl_iq_data[1]``
     - output
     - 16 mA
     - IOVDD/IOVSS
   * - 80
     - north
     - 1
     - ``u_pad_dl_iq_data_0``
     - ``sg13g2_IOPadOut16mA``
     - ``dl_iq_data[0]``
     - output
     - 16 mA
     - IOVDD/IOVSS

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

The power run of sign-off (run ``flow6``: test=workload, ``func`` mode,
typical corner, 1.2 V and 3.3 V) gives 66.0 mW for the chip. The pads take
34.1 mW of it, nearly all in switching the 10 pF board loads from IOVDD, and
the core, the SRAMs and the PHY's digital pins take the other 31.9 mW from
VDD. The table divides each rail's current evenly over its pads. These are
averages over the workload at the typical corner, and the PHY's own share
rests on its black-box Liberty, which gives it no power.

.. list-table:: Supply currents, run flow6, typical corner
   :header-rows: 1

   * - rail
     - power (mW)
     - current (mA)
     - pads
     - per pad (mA)
   * - VDD / VSS
     - 31.9
     - 26.6
     - 4 + 4
     - 6.6
   * - IOVDD / IOVSS
     - 34.1
     - 10.3
     - 4 + 4
     - 2.6

The static IR drop that sign-off finds from the core supply pads to the cells
is 0.47% on VDD and 0.43% on VSS, against the specification's 3% per rail.
The analog supplies touch nothing but the PHY, and no core cell lies within
50 um of the macro. The board should give the PHY's supply its own filter,
separate from VDD. The north side has one IOVSS pad for 19 outputs driving
10 pF each, and simultaneous switching on that side has not been analysed,
because the package's figures are not known.

Board
-----

``clk_core`` is 122.88 MHz from the board's clock PLL, which must lock to
``tick_10ms`` (one pulse every 10 ms of the far end's time, two ``rx_clk``
periods wide). Until the PLL locks, the chip runs with a free-running
``clk_core`` and its elastic buffer re-centres as the fill drifts, which costs
a resync each time and sets ``IRQ_STATUS[7]``.

``rst_n`` is asynchronous. The host must wait 200 ns after ``rst_n`` rises
before its first SPI transfer. ``test_mode`` and ``scan_en`` must be tied low
on the board for the functional mode, since nothing inside pulls them.

Every output was timed into 10 pF, and the board should keep each trace and
input within that. The interfaces were signed off with these figures at the
pins, which the board and its partners must meet (the full table is in
:doc:`interface`):

- downlink IQ: data, valid and frame valid 3.0 ns before and held 2.0 ns
  after each rising edge of ``dl_iq_clk`` at the FPGA,
- uplink IQ: the FPGA holds data, valid and frame from 3 ns before to 3 ns
  after each rising edge of ``ul_iq_clk``,
- RMII at 50 MHz: the Ethernet PHY's outputs change 0 to 12 ns after the
  rising edge of ``rmii_ref_clk``, and the chip's outputs are valid 4 ns
  before and held 2 ns after it,
- SPI mode 0 at up to 20 MHz: the host changes ``spi_mosi`` within 10 ns
  after the falling edge of ``spi_sclk`` and samples ``spi_miso`` with 10 ns
  of setup. The bus must be point to point, because ``spi_miso`` is always
  driven,
- ``tick_10ms``, ``alarm`` and ``spi_irq_n`` are levels or pulses with no
  timing relation to any partner.

Scan test
---------

The chip has full scan with 16 chains, shifted at 25 MHz. Chain ``n`` starts
at ``ul_iq_data[n]`` and ends at ``dl_iq_data[n]``. In run ``flow6`` the
chains hold 370 or 371 flops, 5,929 in all, and ``make views`` writes their
order from the routed database (``amaryllis_chip_scan_chains.txt``, one line
per chain: index, length, then the flops from scan input to scan output). The
tester follows this procedure:

1. Hold ``test_mode`` high and ``rst_n`` high for the whole test, and hold
   ``ul_iq_clk``, ``rmii_ref_clk`` and ``spi_sclk`` low. Every domain then
   runs on ``clk_core`` through its test clock mux, and every domain reset
   follows ``rst_n``.
2. Shift with ``scan_en`` high for 371 cycles of ``clk_core`` at 25 MHz.
   Inputs change 10 ns to 20 ns after each rising edge, and outputs are
   strobed 3 ns before the next one.
3. Capture with ``scan_en`` low for one ``clk_core`` pulse at the same
   period, then shift out with ``scan_en`` high while the next pattern shifts
   in.

The PHY keeps running on its own ``rx_clk`` during the test, so the flops
that take ``rx_data`` or the PHY's status pins capture unknown values and
the pattern generator must mask them. Sign-off times the ``shift`` and
``capture`` modes at both corners with ``constraints/amaryllis_shift.sdc`` and
``amaryllis_capture.sdc``. ``make scan-shift`` shifts a pattern through every
chain of the routed netlist, and ``make capture-sim`` gives one capture pulse
with the routed delays.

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

The LEF and Liberty files are committed. ``make phy-views`` writes them again
into ``build/views``, touching only files whose content changes, and
``make signoff`` checks that the committed files equal that copy.

The layout view only stands in for the PHY in the chip's density windows.
Without it each 800 um window over the PHY holds a 360 x 640 um hole, and no
fill around it can bring Activ or metal to the kit's 25% minimum. It draws no
device, so sign-off treats the PHY as a black box, and its layout must be
merged in before tape-out. The chip keeps 50 um clear
around it on every layer except where its own nets land. The PHY stands
50.4 um in from the east core edge, so the core ring and the pads lie outside
that box. No cell, row, fill or Metal1 to Metal5 route lies there, apart from
a Metal3 lane to the west-edge signal pins, one to the east-edge analog pins
and the TopMetal2 straps that reach its VDD and VSS. No fill lies between the
box and the east die edge over the box's height, where the analog nets run
to their pads. ``make phy-isolation`` (``scripts/check_phy_isolation.py``)
checks the whole 50 um box on the final GDS. On run ``r12q`` it found no
instance in the box, no shape there other than the 37 wire shapes to the
PHY's own signal pins and the straps that join its VDD and VSS, and each of
the eight analog nets running only from its PHY pin to its own pad, on Metal2
to Metal4.

The PHY's timing at its core-side pins, from ``make phy-slack``
(``scripts/phy_interface_slack.tcl``) on release 1.2 (run ``r12q``) with the
extraction scaled per corner as sign-off scales it and the ``func``
constraints, is given below as the worst slack of each pin group. Every figure
rests on the black-box Liberty in ``views/``.

.. list-table:: PHY interface slack (ns), run r12q, resting on the black-box views
   :header-rows: 1

   * - pin group
     - reference
     - slow setup
     - slow hold
     - fast setup
     - fast hold
   * - ``rx_data[9:0]``
     - ``rx_clk``, valid 3.6 ns after its edge
     - 1.128
     - 3.454
     - 6.742
     - 0.081
   * - ``tx_data[9:0]``
     - ``tx_clk``, 3.2 ns setup, 0.2 ns hold
     - 2.302
     - 1.434
     - 3.716
     - 0.436
   * - ``rate_sel``, ``tx_enable``, ``rx_enable``, ``loopback``
     - ``tx_clk``, as ``tx_data``
     - 2.278
     - 0.942
     - 3.700
     - 0.235

The status pins ``pll_lock``, ``cdr_lock`` and ``rx_los`` reach only
synchronisers and have no slack. Their longest path to a first synchroniser
stage is reported as 7.67 ns at the slow corner and 7.87 ns at the fast one,
within the 8.0 ns bound of the constraints.

The PHY team must confirm these points, which the views and every figure
above rest on:

- ``tx_data`` is sampled on each rising edge of ``tx_clk``, one code per edge
  at both line rates. At 614.4 Mbit/s the chip gives ``tx_clk`` one edge per
  code in the transmit framer's phase, not a 122.88 MHz clock.
- ``rx_data`` is valid 3.6 ns after ``rx_clk`` rises at the slow and typical
  corners. No hold figure was given, so the fast model uses 0 ns.
- ``tx_data`` needs 3.2 ns of setup and 0.2 ns of hold at every corner.
- ``rate_sel``, ``tx_enable``, ``rx_enable`` and ``loopback`` are
  quasi-static, and ``pll_lock``, ``cdr_lock`` and ``rx_los`` are
  asynchronous.
- The figures that the views assume: an outline of 360 x 640 um, digital
  pins on Metal2 to Metal4 at a 10 um pitch on the west edge, analog pins on
  Metal3 at an 80 um pitch on the east edge, 5 fF on each digital input and
  10 fF on ``tx_clk``, outputs that drive up to 0.3 pF, and input transitions
  of up to 1.0 ns.
- The digital supply pins VDD and VSS are stripes on TopMetal1 along the west
  edge, which the chip's grid reaches from TopMetal2. The PHY's own analog
  supplies are ``avdd[1:0]`` and ``avss[1:0]`` and reach only their pads.
- The layout needs no fill from the chip inside its outline or its keep-out,
  and it brings its own density: at least 25% Activ and 25% of each of
  Metal1 to Metal5 in any 800 um window, with the chip's fill around it.

Until the PHY team's own views arrive, every timing figure at the PHY
boundary rests on these models.

Release 1.1
-----------

Release 1.1 is release 1.0's routed chip with a functional ECO of 30 cells
(runs/eco1.rst). Package, pads, pad list, outline and board duties are those
of release 1.0, and every figure above holds for both releases except where
this section says otherwise. :doc:`interface` states the new rules by cycle
and slot.

What the FPGA sees
~~~~~~~~~~~~~~~~~~

The downlink keeps its slots, its latency and ``dl_iq_clk``. Two things
change when the received stream carries code errors:

- A word that the decoder flags leaves in its usual slot with
  ``dl_iq_valid`` 1 and data 0. To the DAC path this is a zero sample, so no
  marking is needed, and a word corrupted into another valid code still
  passes with its wrong value.
- Once 16 codes are flagged in one local-LOS window, ``dl_iq_valid``,
  ``dl_iq_frame`` and data stay 0 in every slot until a hyperframe start after
  a window with fewer than 16 flags, and valid words return from W=1 of that
  hyperframe. The mute can start in the middle of a basic frame, so the FPGA
  must drop a frame whose valid falls before W=15, and it must accept any
  number of frames without valid while ``dl_iq_clk`` runs on.

After a far-end rate change the mute normally starts within a few words, and
the FPGA then sees no valid slot until the chip is in sync on the new stream.
With random bits on the line, at most 19 words at 1228.8 Mbit/s and 53 at
614.4 Mbit/s reach the FPGA unmarked before it starts, except with a
probability below 10\ :sup:`-12` per change. Release 1.0 passed up to about
7,680 words. Noise that decodes cleanly for longer is not caught by either
rule, and only the loss of sync at the second missing K28.5 ends it.

What the host sees
~~~~~~~~~~~~~~~~~~

The mute has no register bit. A burst that mutes the downlink also raises
local LOS (``L1_STATUS[8]``, ``IRQ_STATUS[1]`` and, if unmasked, ``alarm``)
at the end of its window, and every flag counts in ``CODE_ERRORS`` and sets
``IRQ_STATUS[13]`` as before. ``VERSION`` reads the same in both releases.
``spi_irq_n`` keeps every level for at least two ``clk_core`` cycles, so a
status bit that is set and cleared in consecutive cycles gives a low pulse of
16.3 ns instead of 8.1 ns, and the pin may follow a status change one cycle
later than in release 1.0.

Scan and figures that moved
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three new flops are scan flops on chains 9, 11 and 13, so 12 chains hold
371 flops and four hold 370, 5,932 in all. The shift is still 371 cycles, and
the chain order in the hand-off set of release 1.1 replaces release 1.0's.
The other figures of run ``eco1`` beside those of release 1.0 are in
runs/eco1.rst. Setup slack is unchanged (+0.274 ns in ``shift`` and
``capture``, +0.670 ns in ``func``), the worst hold slack moves from
+0.070 ns to +0.073 ns, power from 66.00 mW to 66.05 mW, and the placed cells
from 33,747 to 33,777.

Releases 1.0 and 1.1 build at commit 5d772da, where ``make views`` and
``make views11`` write their hand-off sets. The checkout of today builds
release 1.2 only.

Release 1.2
-----------

Release 1.2 has release 1.1's function, pads, pad order and board duties,
with one repair: a frame already on the RMII pins when ``rst_n``,
``SOFT_RESET[1]`` or ``SOFT_RESET[3]`` ends is ignored to its end, where
release 1.1 took a false SFD in its data (:doc:`interface`, RMII). It is
built again from synthesis on a smaller outline to recover area
(runs/r12.rst), so the die, the pad and bond-pad positions and the scan chain
order change.

- The die is 2,483.04 um square (6.165 mm2), seal ring included, against
  2,506.56 um. The core is 1,784.16 x 1,780.38 um.
- Each pad keeps its side and site, but the pitch is 91 um instead of 92, so
  every pad moves. Along each side the pads and their bond pads are centred
  371 + 91 k um from the die's south or west edge, k = 0 to 19, which is site
  k + 1 on the north and south sides and site 20 - k on the east and west
  sides. The bond pads' centres lie 105 um inside the die edge, at
  x or y = 105 um on the west and south sides and 2,378 um on the east and
  north ones (``alarm``'s bond pad spans x 2,343 to 2,413 um and y 1,701 to
  1,771 um, against x 2,366 to 2,436 um in release 1.1).
- Chain ``n`` still runs from ``ul_iq_data[n]`` to ``dl_iq_data[n]`` with
  370 or 371 flops, but the flops in each chain are in a new order: the flow
  takes them clock leaf by clock leaf after the clock tree, so that a shift
  hop seldom needs hold delay. ``make views12`` writes release 1.2's order
  into ``build/handoff12/amaryllis_chip_scan_chains.txt``, and that list
  replaces release 1.1's.
- The PHY stands 50.4 um in from the east core edge, so its analog nets run
  about 50 um further to their pads, with no fill beside them.
- In the test modes every register clocked from the ``clk_core`` pad now
  sees the clock within the insertion and spread limits of the pad (the
  domain trees had been up to 1.15 ns late in release 1.1), which the scan
  patterns' timing can rely on.

``make r12-build`` builds the chip into ``build/r12/flow`` and ``make
views12`` writes the hand-off set into ``build/handoff12``, in the same form
as release 1.0's below.

Hand-off
--------

``make flow-final`` runs the flow through its final report, then an ECO on
the routed database. ``flow/eco_extract.tcl`` renames the nets that share a
cell's name and extracts the routed chip, and ``flow/eco.tcl`` reads that
extraction with its capacitance scaled by 1.12 at the slow corner and 0.88 at
the fast one, as sign-off scales it. With it the ECO balances the
``clk_core`` branches again (``flow/clock_balance_routed.tcl``, see the
specification's Clock tree), trims the test clocks, repairs slew, hold and
any pin still over its slew limit, and routes the changed nets again. The
flow writes the final report, netlist, SPEF and merged layout from the ECO's
database, and the GDS is then made in three steps:

1. The kit's ``sealring.py`` draws the seal ring around the 2,483.04 um die.
2. ``flow/gds_fill.py`` moves the seal-ring shapes into the top cell. Where no
   cell stands (1.5 um clear of cells, 5 um inside the seal ring, never in the
   PHY keep-out or between it and the east die edge) it places 3.8 um Activ squares on a 4.6 um pitch crossed by
   GatPoly lines, and on Metal2 to Metal5 it places 1 um strips along each
   layer's routing direction, 0.7 um from the wires and off the macros and
   pads. It marks the keep-out with ``NoMetFiller``.
3. The kit's ``filler.py`` fills what is left on the metals and TopMetals,
   Activ left out.

The kit's own Activ filler is not used, because it takes over half an hour
on this die, and its metal squares alone left Metal2 to Metal4 under 25% in
the windows beside the PHY. The results are in
``build/r12/flow/results/ihp-sg13g2/amaryllis/eco/`` (the run before the ECO
is in ``base/``), with the database in ``6_final.odb``. ``make views12``
runs the flow first if the final database, netlist or GDS is missing, and
then writes the hand-off set into ``build/handoff12``.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout, sealed and filled (the flow's ``6_final.gds``)
     - ``amaryllis_chip.gds``
   * - abstract
     - ``amaryllis_chip.lef``
   * - timing models, slow and fast corners
     - ``amaryllis_chip_slow_1p08V_125C.lib``,
       ``amaryllis_chip_fast_1p32V_m40C.lib``
   * - gate-level netlist
     - ``amaryllis_chip.v``
   * - parasitics, slow, typical and fast corners
     - ``amaryllis_chip_slow_1p08V_125C.spef``,
       ``amaryllis_chip_typ_1p20V_25C.spef``,
       ``amaryllis_chip_fast_1p32V_m40C.spef``
   * - constraints, one file per mode
     - ``amaryllis_func.sdc``, ``amaryllis_shift.sdc``,
       ``amaryllis_capture.sdc``
   * - PHY views
     - ``serdes_phy.lef``, ``serdes_phy_*.lib`` (three corners),
       ``sg13g2_IOPadAnalog.lib``, ``serdes_phy_model.sv``,
       ``serdes_phy.gds``
   * - pad list (see `Package and pads`_)
     - ``amaryllis_chip_pads.csv``
   * - scan chain order (see `Scan test`_)
     - ``amaryllis_chip_scan_chains.txt``

The flow extracts one SPEF, with the kit's reference rules, which are nominal.
``scripts/handoff_views.tcl`` therefore extracts each corner in a session of
its own with the same rules and scales resistance and capacitance by 1.11 at
the slow corner and by 0.89 at the fast one. Sign-off, and the ECO and the own
timing checks with it, scale the capacitance alone, by 1.12 and 0.88. The kit's open min, nominal and max rule sets are not used,
because their nominal gives 2.6 times the reference capacitance on this chip
(778 pF against 296 pF over all nets). Each timing model is written from its
own corner's SPEF with the ``func`` constraints. The timing models therefore
cover the functional mode only, and no typical-corner model is written.

Figures that rest on the SRAM or PHY models are marked as estimates in the
run records.
