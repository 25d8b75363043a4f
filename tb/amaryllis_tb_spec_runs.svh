// Tasks of the runs of amaryllis_tb, included in the module

  // Downlink slots as the FPGA samples them, recorded while dl_watch is set
  bit dl_watch = 1'b0;
  real dl_watch_strobes[$];
  real dl_watch_words[$];

  always @(posedge dl_iq_clk)
    if (dl_watch && dl_iq_valid) begin
      dl_watch_words.push_back($realtime);
      if (dl_iq_frame)
        dl_watch_strobes.push_back($realtime);
    end

  // The far end switches its rate in mid-hyperframe, so the chip decodes
  // noise. It keeps sync until the K28.5 is missing at two expected places in
  // a row. Release 1.1 judges the slots by the word and burst mute rules
  // (judge_rate_switch) in place of release 1.0's last strobe at X=255 of the
  // hyperframe after the last one received.
  task automatic rate_switch_words(bit far_end_wide, int offset_bits, int start_hfn);
    bit chip_wide = !far_end_wide;
    real switch_ns;
    real last_mark_ns = -1.0;
    int last_tag = -1;

    reg_write(REG_IRQ_STATUS, '1);
    reg_write(REG_CODE_ERRORS, 0);
    dl_watch_strobes.delete();
    dl_watch_words.delete();
    dl_watch = 1'b1;
    dl_noise_expected = 1'b1;
    wait_cycles(4 * 32);
    // Release 1.1: the codes flagged after the switch must lie clear of a
    // window end, so that the window of the 16th is known
    while (cycles_since_reset($realtime) % LOS_WINDOW < LOS_WINDOW_MARGIN
           || cycles_since_reset($realtime) % LOS_WINDOW > LOS_WINDOW - 300)
      wait_cycles(8);
    u_rec.stop();
    rec_timing(far_end_wide);
    u_rec.start(far_end_wide, offset_bits, start_hfn, 100);
    switch_ns = $realtime;
    wait_no_sync(3 * HYPERFRAME, "after the rate change");
    wait_cycles(64);
    dl_watch = 1'b0;
    dl_noise_expected = 1'b0;

    // Cycle 0 of the last hyperframe whose K28.5 reached the chip
    foreach (u_rec.mark_time_of_sequence[tag])
      if (u_rec.mark_time_of_sequence[tag] < switch_ns && u_rec.mark_time_of_sequence[tag] > last_mark_ns) begin
        last_mark_ns = u_rec.mark_time_of_sequence[tag];
        last_tag = tag;
      end
    check(last_mark_ns > 0.0, "rate switch: no K28.5 received before the switch");
    if (last_mark_ns <= 0.0)
      return;

    // Slot structure through the switch: a strobe every 32 cycles, 15 words each
    for (int i = 1; i < dl_watch_strobes.size(); i++)
      if (u_rec.cycles_between(dl_watch_strobes[i - 1], dl_watch_strobes[i]) != 32) begin
        fail($sformatf("rate switch: downlink frame strobes at %0.1f and %0.1f ns are not 32 cycles apart",
                       dl_watch_strobes[i - 1], dl_watch_strobes[i]));
        break;
      end
    // Release 1.1: words, valid and frame of every slot from hyperframe N's
    // first word through the loss of sync
    judge_rate_switch(last_tag, chip_wide, switch_ns);

    // The host sees the interval as code errors while sync was held
    reg_expect(REG_IRQ_STATUS, 32'h2040, 32'h2040, "IRQ_STATUS code errors and sync lost after the rate switch");
    reg_read(REG_CODE_ERRORS);
    check(read_value[15:0] > 0, "rate switch: CODE_ERRORS 0 after noise was decoded in sync");
  endtask

  // A good frame dropped for lack of room counts in the drop register alone,
  // in no field of the receive counter
  task automatic expect_link_drop_counts(int stored, int dropped, string what);
    reg_expect(REG_ETH_LINK_DROP, '1, dropped, {"ETH_LINK_DROP ", what});
    reg_expect(REG_ETH_LINK_RX, '1, stored, {"ETH_LINK_RX ", what, ", dropped frames in no field"});
  endtask

  // HDLC frame from the host as written words; extra words past its length
  // are written too
  task automatic hdlc_host_words(byte unsigned data[$], int extra_words, ref logic [31:0] values[$]);
    values.delete();
    for (int i = 0; i < data.size(); i += 4) begin
      logic [31:0] value = '0;
      for (int b = 0; b < 4 && i + b < data.size(); b++)
        value[8 * b +: 8] = data[i + b];
      values.push_back(value);
    end
    for (int i = 0; i < extra_words; i++)
      values.push_back(32'hA5A5_0000 + i);
    u_spi.write_words(REG_HDLC_TX_DATA, values);
  endtask

  // Two frames committed back to back into an empty queue, which after a
  // reset starts at word 0: the first at word 0, the second at the word
  // after the first one's last, whatever was discarded between them.
  // The HDLC channel must be inactive, so that both frames wait.
  task automatic hdlc_window_positions(int seed);
    byte unsigned first[$] = hdlc_payload(5, seed);
    byte unsigned second[$] = hdlc_payload(6, seed + 1);
    logic [31:0] first_words[$];
    logic [31:0] second_words[$];
    logic [31:0] spare[$];

    hdlc_host_words(first, 1, first_words);
    reg_write(REG_HDLC_TX_COMMIT, first.size());
    hdlc_host_words(hdlc_payload(1, seed + 2), 0, spare);
    reg_write(REG_HDLC_TX_COMMIT, 1);
    hdlc_host_words(second, 0, second_words);
    reg_write(REG_HDLC_TX_COMMIT, second.size());
    hdlc_to_link_expected.push_back(first);
    hdlc_to_link_expected.push_back(second);

    reg_expect(REG_HDLC_TX_STATUS, 32'h010F_01FF, 32'h0002_00FC, "HDLC_TX_STATUS with two frames of 2 words waiting");
    u_spi.read_words(HDLC_TX_WINDOW, 4);
    for (int i = 0; i < 2; i++) begin
      check_equal(u_spi.words[i], first_words[i], $sformatf("HDLC_TX_WINDOW word %0d, word %0d of the first frame", i, i));
      check_equal(u_spi.words[2 + i], second_words[i], $sformatf("HDLC_TX_WINDOW word %0d, word %0d of the second frame", 2 + i, i));
    end
  endtask

  // An HDLC frame from the host, to be cut by a reset once the far end has
  // 24 of its bits. The far end keeps its receiver through any link loss, and
  // the table's flags that the chip sends once the channel is down must close
  // the frame as a bad one that holds only its leading bits, with no abort.
  int cuts_before = 0;

  task automatic hdlc_cut_start(int seed, string what);
    byte unsigned frame[$] = hdlc_payload(8, seed);
    longint unsigned limit;

    wait_state(STATE_F, 6 * HYPERFRAME, {"link-up before the HDLC cut by ", what});
    u_rec.hdlc_active = 1'b1;
    limit = cycle + 4 * HYPERFRAME;
    while (hdlc_to_link_expected.size() > 0 && cycle < limit)
      wait_cycles(256);
    check_equal(hdlc_to_link_expected.size(), 0, {"HDLC frames from the host still missing before the cut by ", what});

    cuts_before = u_rec.hdlc_rx.cut_frames.size();
    hdlc_host_send(frame);
    void'(hdlc_to_link_expected.pop_back());
    limit = cycle + 2 * HYPERFRAME;
    while (!(u_rec.hdlc_rx.in_frame && u_rec.hdlc_rx.data_bits.size() >= 24) && cycle < limit)
      wait_cycles(32);
    check(u_rec.hdlc_rx.in_frame && u_rec.hdlc_rx.data_bits.size() >= 24 && u_rec.hdlc_rx.data_bits.size() < 64,
          $sformatf("HDLC frame to be cut by %s: far end in a frame %0d with %0d bits", what,
                    u_rec.hdlc_rx.in_frame, u_rec.hdlc_rx.data_bits.size()));
    u_rec.hdlc_rx.expect_cut(frame);
  endtask

  task automatic hdlc_cut_end(string what);
    longint unsigned limit = cycle + 4 * HYPERFRAME;
    while (u_rec.hdlc_rx.cut_frames.size() == cuts_before && cycle < limit)
      wait_cycles(256);
    check_equal(u_rec.hdlc_rx.cut_frames.size() - cuts_before, 1, {"HDLC frames ended after the cut by ", what});
    check_equal(u_rec.hdlc_rx.cut_errors, 0, {"HDLC frame cut by ", what, ": ", u_rec.hdlc_rx.cut_first_error});
  endtask

  // The same for a reset of the whole link datapath, SOFT_RESET[1] or rst_n,
  // which also empties the transmit queue, so the window check follows it
  task automatic hdlc_cut_by_core_reset(bit by_pin, int seed);
    string what = by_pin ? "rst_n" : "SOFT_RESET[1]";
    hdlc_cut_start(seed, what);
    if (by_pin) begin
      u_dl.armed = 1'b0;
      rst_n = 1'b0;
      wait_cycles(10);
      rst_n = 1'b1;
      #200.0;
      reg_write(REG_CTRL, LINK_EN | RATE_AUTO | RATE_WIDE | ETH_EN | HDLC_EN);
      wait_cycles(30);
      u_dl.armed = 1'b1;
    end else begin
      reg_write(REG_SOFT_RESET, 32'h2);
    end
    hdlc_window_positions(seed + 10);
    hdlc_cut_end(what);
  endtask
