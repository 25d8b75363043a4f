{
  "top": "amaryllis_chip",
  "files": [
    "build/eco/src/rtl/amaryllis_pkg.sv",
    "build/eco/src/rtl/synchroniser.sv",
    "build/eco/src/rtl/reset_synchroniser.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/sram_1p_512x16.sv",
    "build/eco/src/rtl/sram_1p_256x16.sv",
    "build/eco/src/rtl/sram_1p_256x32.sv",
    "build/eco/src/rtl/sram_2p_512x32.sv",
    "build/eco/src/rtl/serdes_phy.sv",
    "build/eco/src/rtl/clock_reset.sv",
    "build/eco/src/rtl/spi_slave.sv",
    "build/eco/src/rtl/reg_file.sv",
    "build/eco/src/rtl/irq_ctrl.sv",
    "build/eco/src/rtl/rx_elastic_buffer.sv",
    "build/eco/src/rtl/rx_comma_align.sv",
    "build/eco/src/rtl/dec_8b10b.sv",
    "build/eco/src/rtl/rx_framer.sv",
    "build/eco/src/rtl/tx_framer.sv",
    "build/eco/src/rtl/enc_8b10b.sv",
    "build/eco/src/rtl/iq_downlink.sv",
    "build/eco/src/rtl/iq_uplink.sv",
    "build/eco/src/rtl/cw_engine.sv",
    "build/eco/src/rtl/l1_alarms.sv",
    "build/eco/src/rtl/startup_fsm.sv",
    "build/eco/src/rtl/hdlc_rx.sv",
    "build/eco/src/rtl/hdlc_tx.sv",
    "build/eco/src/rtl/hdlc_queue.sv",
    "build/eco/src/rtl/eth_queue.sv",
    "build/eco/src/rtl/eth_link_rx.sv",
    "build/eco/src/rtl/eth_link_tx.sv",
    "build/eco/src/rtl/rmii_mac.sv",
    "build/eco/src/rtl/amaryllis_core.sv",
    "build/eco/src/rtl/amaryllis_chip.sv"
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
      "build/eco/src/tb/link_code_pkg.sv",
      "build/eco/src/tb/phy_bench_pkg.sv",
      "build/eco/src/tb/cm_bench_pkg.sv",
      "build/eco/src/tb/rec_peer.sv",
      "build/eco/src/tb/spi_host.sv",
      "build/eco/src/tb/rmii_peer.sv",
      "build/eco/src/tb/ul_iq_source.sv",
      "build/eco/src/tb/dl_iq_monitor.sv",
      "build/eco/src/tb/amaryllis_tb.sv"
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
