# Amaryllis-CPRI chip: the sign-off settings that releases 1.0 and 1.1 share

# Pads
# The kit ships Liberty for its pads apart from its cells, and none for the analog pad.

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", "views/sg13g2_IOPadAnalog.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", "views/sg13g2_IOPadAnalog.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib", "views/sg13g2_IOPadAnalog.lib"]

# Memories and the PHY

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "serdes_phy"
lef = "views/serdes_phy.lef"
lib = { slow = "views/serdes_phy_slow_1p08V_125C.lib", typical = "views/serdes_phy_typ_1p20V_25C.lib", fast = "views/serdes_phy_fast_1p32V_m40C.lib" }
model = ["tb/phy_bench_pkg.sv", "views/serdes_phy_model.sv"]

# The committed PHY views equal a fresh run of views/serdes_phy_views.py (make phy-views)

[[rebuilt]]
committed = "views/serdes_phy*.lef"
built = "$views/serdes_phy*.lef"

[[rebuilt]]
committed = "views/serdes_phy*.lib"
built = "$views/serdes_phy*.lib"

[[rebuilt]]
committed = "views/sg13g2_IOPadAnalog.lib"
built = "$views/sg13g2_IOPadAnalog.lib"

# Layout decks
# The die holds over 10,000 cells, so the extra rules are left out as at a release.
[decks]
extra_rules = false

# Modes

[[mode]]
name = "func"
sdc = ["constraints/amaryllis_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/amaryllis_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/amaryllis_capture.sdc"]

# Clocks of the test modes that the specification leaves out

[[timing.clock]]
name = "clk_core"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "rx_clk"
modes = ["shift", "capture"]
period_ns = 8.138
uncertainty_ns = [0.05, 0.25]

# Port budgets that the specification's limits leave out

# SPI host in mode 0: changes spi_mosi within 10 ns of the falling edge, samples
# spi_miso with 10 ns setup; spi_cs_n is asynchronous
[[timing.port]]
name = ["spi_mosi"]
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [0.0, 10.0]

# Level outputs that the board reads at any time; they settle within two cycles of
# their clock, by a multicycle exception in the constraints
[[timing.port]]
name = ["alarm", "spi_irq_n", "tick_10ms"]
modes = ["func"]
output_ns = [0.0, 0.0]

# Scan tester at 25 MHz: inputs change 10 ns to 20 ns after the clk_core edge, outputs
# are strobed 3 ns before the next edge, and rst_n stays released
[[timing.port]]
name = ["ul_iq_data*", "ul_iq_valid", "ul_iq_frame", "rmii_crs_dv", "rmii_rxd*", "spi_cs_n", "spi_mosi"]
modes = ["shift", "capture"]
input_ns = [10.0, 20.0]

[[timing.port]]
name = ["dl_iq_data*", "dl_iq_clk", "dl_iq_valid", "dl_iq_frame", "rmii_tx_en", "rmii_txd*", "spi_miso", "spi_irq_n", "tick_10ms", "alarm"]
modes = ["shift", "capture"]
output_ns = [0.0, 3.0]
load_ff = 10000

# The board loads every output with 10 pF
[[timing.port]]
name = ["rmii_tx_en", "rmii_txd*", "spi_miso", "spi_irq_n", "tick_10ms", "alarm"]
load_ff = 10000

# Output pads drive the 10 pF board load, beyond the capacitance and transition limits
# in their Liberty; their tables reach 10 to 15 pF.
[[timing.macro_pin]]
name = ["u_pad_dl_iq_data_*/pad", "u_pad_dl_iq_clk/pad", "u_pad_dl_iq_valid/pad", "u_pad_dl_iq_frame/pad", "u_pad_rmii_tx_en/pad", "u_pad_rmii_txd_*/pad", "u_pad_spi_miso/pad", "u_pad_spi_irq_n/pad", "u_pad_tick_10ms/pad", "u_pad_alarm/pad"]
reason = "output pads into the 10 pF board load, which their Liberty tables cover"

[[timing.analog_port]]
name = ["phy_rxp", "phy_rxn", "phy_txp", "phy_txn", "phy_avdd*", "phy_avss*"]
reason = "analog pins of the PHY, wired only through their IOPadAnalog cells"

# Crossings

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the chip reset, released through a reset synchroniser in each domain"

[[crossing]]
scheme = "reset"
from = ["u_core.u_clock_reset.soft_active_q", "u_core.u_clock_reset.u_core_reset.stage2_q", "u_core.u_clock_reset.u_rx_reset.stage2_q", "u_core.u_clock_reset.u_ul_reset.stage2_q", "u_core.u_clock_reset.u_rmii_reset.stage2_q", "u_core.u_clock_reset.u_phy_lock_sync.q[1]"]
reason = "soft resets, domain resets and the synchronised cdr_lock, each into the reset synchronisers of the domains that it resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_phy.pll_lock", "u_phy.cdr_lock", "u_phy.rx_los"]
reason = "the PHY's status pins change at any time"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_core.u_spi_slave.u_cs_sync.stage1_q"]
reason = "the SPI chip select, sampled in clk_core to end a transfer"

[[crossing]]
scheme = "other"
from = ["spi_cs_n", "u_core.u_clock_reset.u_host_reset.stage2_q", "u_core.u_spi_slave.arm_pulse_q", "u_core.u_spi_slave.running_q"]
reason = "the SPI shift register and bit counter are cleared asynchronously while spi_cs_n is high or the host reset is asserted, when spi_sclk is idle"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_eth_q*.read_gray_q", "u_core.u_eth_q*.write_gray_q", "u_core.u_eth_q*.read_pointer_q", "u_core.u_eth_q*.write_pointer_q", "u_core.u_iq_uplink.read_gray_q", "u_core.u_iq_uplink.write_gray_q", "u_core.u_iq_uplink.write_pointer_q", "u_core.u_rx_elastic_buffer.write_gray_q"]
reason = "Gray-coded FIFO and descriptor-ring pointers. The top Gray bit equals the binary pointer's top bit, and synthesis keeps one register for both under either name, so the binary pointers are named whole"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_iq_uplink.write_error_q", "u_core.u_rmii_mac.*_toggle_q", "u_core.u_rx_framer.tick_arm", "u_core.u_spi_slave.request_toggle_q"]
reason = "single-bit flags and toggles, each through its own synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_rx_elastic_buffer.memory_q", "u_core.u_iq_uplink.g_entry[*].entry_q", "u_core.u_eth_q*.g_entry[*].start_q", "u_core.u_eth_q*.g_entry[*].length_q"]
reason = "FIFO words and descriptor entries, read only behind the synchronised Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.request_data_q", "u_core.u_spi_slave.request_write_q", "u_core.u_spi_slave.request_address_q"]
reason = "the host request, held while the synchronised request toggle hands it to clk_core"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi_slave.read_hold_q"]
reason = "the read word is loaded in clk_core at least 16 cycles before the SPI side takes it at the next byte boundary, and held meanwhile"

# Scan

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "scan flops, their chains and the scan output muxes are added by the flow after synthesis"
