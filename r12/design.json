{
  "top": "amaryllis_chip",
  "files": [
    "rtl/amaryllis_pkg.sv",
    "rtl/synchroniser.sv",
    "rtl/reset_synchroniser.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_1p_512x16.sv",
    "rtl/sram_1p_256x16.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/serdes_phy.sv",
    "rtl/clock_reset.sv",
    "rtl/spi_slave.sv",
    "rtl/reg_file.sv",
    "rtl/irq_ctrl.sv",
    "rtl/rx_elastic_buffer.sv",
    "rtl/rx_comma_align.sv",
    "rtl/dec_8b10b.sv",
    "rtl/rx_framer.sv",
    "rtl/tx_framer.sv",
    "rtl/enc_8b10b.sv",
    "rtl/iq_downlink.sv",
    "rtl/iq_uplink.sv",
    "rtl/cw_engine.sv",
    "rtl/l1_alarms.sv",
    "rtl/startup_fsm.sv",
    "rtl/hdlc_rx.sv",
    "rtl/hdlc_tx.sv",
    "rtl/hdlc_queue.sv",
    "rtl/eth_queue.sv",
    "rtl/eth_link_rx.sv",
    "rtl/eth_link_tx.sv",
    "rtl/rmii_mac.sv",
    "rtl/amaryllis_core.sv",
    "rtl/amaryllis_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "ul_iq_clk",
      "period_ns": 16.276,
      "target_ns": 16.276
    },
    {
      "port": "rmii_ref_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "amaryllis_tb",
    "files": [
      "tb/link_code_pkg.sv",
      "tb/phy_bench_pkg.sv",
      "tb/cm_bench_pkg.sv",
      "tb/rec_peer.sv",
      "tb/spi_host.sv",
      "tb/rmii_peer.sv",
      "tb/ul_iq_source.sv",
      "tb/dl_iq_monitor.sv",
      "tb/amaryllis_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/registers.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=startup",
      "+test=rate614",
      "+test=comma",
      "+test=slips",
      "+test=ulphase",
      "+test=cw",
      "+test=cm",
      "+test=resets",
      "+test=ulfull",
      "+test=testmode",
      "+test=codeerr"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/amaryllis_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "serdes_phy"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config_r12.mk",
    "sdc": [
      "constraints/amaryllis_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
