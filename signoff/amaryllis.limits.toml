# Amaryllis-CPRI chip, the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# about 31,000 placed cells planned; the ceiling is twice that
cells = 62000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
# crossings and asynchronous inputs, below one clk_core period
max_delay_ns = 8.0

# clocks, functional mode

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "dl_iq_clk"
modes = ["func"]
period_ns = 16.276
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ul_iq_clk"
modes = ["func"]
period_ns = 16.276
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "rmii_ref_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "spi_sclk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# clocks, scan shift

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# downlink IQ to the FPGA, against the forwarded clock at its pad

[[timing.port]]
name = ["dl_iq_data*", "dl_iq_valid", "dl_iq_frame", "dl_iq_clk"]
modes = ["func"]
output_ns = [-2.0, 3.0]
load_ff = 10000
against = "pin"

# uplink IQ from the FPGA, valid 3 ns either side of ul_iq_clk

[[timing.port]]
name = ["ul_iq_data*", "ul_iq_valid", "ul_iq_frame"]
modes = ["func"]
input_ns = [3.0, 13.276]
against = "pin"

# RMII partner: 12 ns clock-to-out, needs 4 ns setup and 2 ns hold

[[timing.port]]
name = ["rmii_rxd*", "rmii_crs_dv"]
modes = ["func"]
input_ns = [0.0, 12.0]
against = "pin"

[[timing.port]]
name = ["rmii_txd*", "rmii_tx_en"]
modes = ["func"]
output_ns = [-2.0, 4.0]
against = "pin"

# sustained workload of the chip bench

[[goal]]
figure = "bench_frame_cycles"
max = 32

[[goal]]
figure = "bench_iq_words_per_frame"
min = 15

[[goal]]
figure = "bench_hf_tx_latency"
max = 8

[[goal]]
figure = "bench_hf_iq_latency"
max = 12

# die outline for 53% core utilisation, fixed at RTL freeze: 2,506.56 um square

[[goal]]
figure = "die_area_um2"
max = 6283000
