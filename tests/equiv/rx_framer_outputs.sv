// Receive chain from the PHY pins to the framer, with the properties that iq_downlink_miter assumes of its inputs
module rx_framer_outputs (
  input logic        clk,
  input logic        rst_n,
  input logic        test_mode,
  input logic        scan_en,

  // PHY pins
  input logic        phy_rx_clk,
  input logic [9:0]  phy_rx_data,
  input logic        phy_pll_lock,
  input logic        phy_cdr_lock,
  input logic        phy_rx_los,

  // Other clock pins
  input logic        ul_iq_clk,
  input logic        rmii_ref_clk,
  input logic        spi_sclk,

  // Outputs of other units, left free
  input logic [3:0]  soft_reset,
  input logic        rate_sel,
  input logic        rx_enable,
  input logic        rx_l1_valid,
  input logic [4:0]  rx_l1_inband,
  input logic        send_reset,
  input logic        send_sdi,
  input logic [4:0]  alarm_mask
);

  logic        clk_rx;
  logic        rst_host_n;
  logic        rst_core_n;
  logic        rst_rx_n;
  logic        cdr_lock;
  logic        tick_arm;
  logic [9:0]  eb_code;
  logic        eb_code_valid;
  logic        eb_running;
  logic        rate_wide;
  logic [9:0]  align_code;
  logic        align_valid;
  logic        rx_comma;
  logic [7:0]  dec_data;
  logic        dec_error;
  logic        rx_word_valid;
  logic [15:0] rx_word;
  logic [3:0]  rx_word_index;
  logic        rx_hf_start;
  logic        rx_hf_sync;
  logic        rx_code_error;
  logic        burst_mute;

  clock_reset u_clock_reset (
    .clk_core        (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .rx_clk_in       (phy_rx_clk),
    .ul_iq_clk_in    (ul_iq_clk),
    .rmii_ref_clk_in (rmii_ref_clk),
    .spi_sclk_in     (spi_sclk),
    .rx_clk          (clk_rx),
    .ul_iq_clk       (),
    .rmii_ref_clk    (),
    .spi_sclk        (),
    .tx_clk_enable   (1'b0),
    .tx_clk          (),
    .pll_lock_in     (phy_pll_lock),
    .cdr_lock_in     (phy_cdr_lock),
    .pll_lock        (),
    .cdr_lock        (cdr_lock),
    .soft_reset_rx   (soft_reset[0]),
    .soft_reset_core (soft_reset[1]),
    .soft_reset_ul   (soft_reset[2]),
    .soft_reset_rmii (soft_reset[3]),
    .rst_host_n      (rst_host_n),
    .rst_core_n      (rst_core_n),
    .rst_rx_n        (rst_rx_n),
    .rst_ul_n        (),
    .rst_eth_core_n  (),
    .rst_eth_rmii_n  ()
  );

  rx_elastic_buffer u_rx_elastic_buffer (
    .rx_clk        (clk_rx),
    .rx_rst_n      (rst_rx_n),
    .clk           (clk),
    .rst_n         (rst_core_n),
    .test_mode     (test_mode),
    .rx_data       (phy_rx_data),
    .tick_10ms     (),
    .cdr_lock      (cdr_lock),
    .rate_sel      (rate_sel),
    .tick_arm      (tick_arm),
    .eb_code       (eb_code),
    .eb_code_valid (eb_code_valid),
    .eb_running    (eb_running),
    .rate_wide     (rate_wide),
    .eb_fill       (),
    .eb_slip       (),
    .eb_slip_count ()
  );

  rx_comma_align u_rx_comma_align (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .eb_code       (eb_code),
    .eb_code_valid (eb_code_valid),
    .rx_hf_sync    (rx_hf_sync),
    .align_code    (align_code),
    .align_valid   (align_valid),
    .rx_comma      (rx_comma),
    .comma_offset  ()
  );

  dec_8b10b u_dec_8b10b (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .align_code  (align_code),
    .align_valid (align_valid),
    .dec_data    (dec_data),
    .dec_k       (),
    .dec_error   (dec_error)
  );

  rx_framer u_rx_framer (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .rate_wide     (rate_wide),
    .eb_running    (eb_running),
    .align_valid   (align_valid),
    .rx_comma      (rx_comma),
    .dec_data      (dec_data),
    .dec_error     (dec_error),
    .rx_word_valid (rx_word_valid),
    .rx_word       (rx_word),
    .rx_word_index (rx_word_index),
    .rx_bf_index   (),
    .rx_hf_start   (rx_hf_start),
    .rx_hf_sync    (rx_hf_sync),
    .rx_hfn        (),
    .rx_bfn        (),
    .rx_code_error (rx_code_error),
    .tick_arm      (tick_arm)
  );

  l1_alarms u_l1_alarms (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .rx_los            (phy_rx_los),
    .rx_enable         (rx_enable),
    .rx_hf_sync        (rx_hf_sync),
    .rx_hf_start       (rx_hf_start),
    .rx_code_error     (rx_code_error),
    .rx_l1_valid       (rx_l1_valid),
    .rx_l1_inband      (rx_l1_inband),
    .send_reset        (send_reset),
    .send_sdi          (send_sdi),
    .alarm_mask        (alarm_mask),
    .rx_los_sync       (),
    .los               (),
    .lof               (),
    .received_l1       (),
    .tx_l1_bits        (),
    .alarm             (),
    .burst_mute        (burst_mute),
    .irq_los           (),
    .irq_lof           (),
    .irq_rai           (),
    .irq_sdi           (),
    .irq_reset_request (),
    .irq_sync_lost     ()
  );

  // Cycle history of the framer's outputs, as in the miter
  reg parity_q = 1'b0;
  reg start_parity_q = 1'b0;
  reg sync_since_start_q = 1'b0;
  reg sync_before_q = 1'b0;
  reg sync_before2_q = 1'b0;
  reg start_before_q = 1'b0;
  reg rate_wide_before_q = 1'b0;

  always @(posedge clk) begin
    parity_q <= ~parity_q;
    rate_wide_before_q <= rate_wide;
    start_before_q <= rx_hf_start;
    sync_before_q <= rx_hf_sync;
    sync_before2_q <= sync_before_q;
    if (rx_hf_start) begin
      start_parity_q <= parity_q;
      sync_since_start_q <= 1'b1;
    end else if (!rx_hf_sync) begin
      sync_since_start_q <= 1'b0;
    end
  end

  (* gclk *) reg formal_step;
  reg first_step = 1'b1;

  // Assumptions, on pins only
  // Every other input reaches only flops on clk, phy_rx_clk or a
  // synchroniser, so it is left free. rate_sel may therefore change at any
  // clk edge, which covers every rate search of startup_fsm.
  always @* begin
    // Operation, where test_mode is 0: in test mode the resets follow the pad
    // and are released off clk
    assume (!test_mode);

    // Operation, where scan_en is 0: with it high every clock gate is open,
    // and at 1228.8 Mbit/s rx_word_index moves on in the cycle after a start
    assume (!scan_en);
  end

  always @(posedge formal_step) begin
    first_step <= 1'b0;

    // The reset pad is asserted at power-up
    if (first_step) begin
      assume (!rst_n);
      assert (!rst_host_n);
    end else begin
      // Framer and alarm outputs change only at a rising clk edge or when
      // the link datapath reset asserts
      if (!$rose(clk) && !$fell(rst_core_n)) begin
        assert ($stable(rx_word));
        assert ($stable(rx_word_index));
        assert ($stable(rx_hf_start));
        assert ($stable(rx_hf_sync));
        assert ($stable(rx_code_error));
        assert ($stable(burst_mute));
      end

      // Both resets are released on clk
      if (!$rose(clk)) begin
        assert (!$rose(rst_core_n));
        assert (!$rose(rst_host_n));
      end
    end
  end

  always @* begin
    // Reset order
    assert (rst_host_n || !rst_core_n);
    assert (rst_core_n || (!rx_hf_start && !rx_hf_sync));

    // A hyperframe start comes with word index 0 and sync
    assert (!rx_hf_start || (rx_word_index == 4'd0 && rx_hf_sync));

    // Starts with sync held are an even number of cycles apart, and sync once
    // lost stays low for at least two cycles
    assert (!(rx_hf_start && sync_since_start_q && rx_hf_sync) || parity_q == start_parity_q);
    assert (!(rx_hf_sync && !sync_before_q && sync_before2_q));

    // The decode register does not load in the cycle after a start
    assert (!start_before_q || rx_word_index == 4'd0);
  end

  // Lemmas
  // The elastic buffer hands over a code every second cycle at 614.4 Mbit/s.
  // This is asserted without sync, so a fault in the read cadence shows a
  // few cycles after reset and not only after a hyperframe. With sync held
  // the decode register then loads every second cycle at either rate, and a
  // load marks the parity of the cycle count since the last start.
  always @* begin
    // Buffer cadence, stopped by a rate change
    assert (!eb_code_valid || eb_running);
    assert (rate_wide == rate_wide_before_q || !eb_running);
    assert (!(eb_code_valid && !rate_wide) || !align_valid);

    // Loads with sync held
    assert (!(rx_hf_sync && eb_running && rate_wide) || (align_valid && eb_code_valid));
    assert (!(rx_hf_sync && eb_running && !rate_wide) || (align_valid != eb_code_valid));
    assert (!(rx_hf_sync && eb_running && !rate_wide) || (rx_word_valid != align_valid));
    assert (!rx_hf_start || rx_word_valid);
    assert (!(sync_since_start_q && rx_hf_sync) || rx_word_valid == (parity_q == start_parity_q));
  end

endmodule
