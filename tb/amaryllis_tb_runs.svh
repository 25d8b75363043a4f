// Runs of amaryllis_tb, included in the module

  // Transmit table
  logic [15:0] cw_table [256];

  function automatic logic [15:0] table_word(int position, int seed);
    logic [31:0] value = hash32(32'h7AB1_0000 + seed * 256 + position);
    return value[15:0];
  endfunction

  // Writes CW_TX_TABLE for subchannels first..last of every Xs
  task automatic write_cw_table(int first, int last, int seed);
    for (int xs = 0; xs < 4; xs++) begin
      logic [31:0] values[$];
      for (int ns = first; ns <= last; ns++) begin
        cw_table[64 * xs + ns] = table_word(64 * xs + ns, seed);
        values.push_back({16'h0000, cw_table[64 * xs + ns]});
      end
      u_spi.write_words(CW_TX_TABLE + 64 * xs + first, values);
    end
  endtask

  // The table has no reset, and the chip sends its HDLC words until the
  // channel is agreed, so they must hold flags before the link is enabled.
  // Ethernet words are left alone: 176 of them at p = 20 cost about 35,000
  // cycles of SPI per run, and a fill of all zeros or all ones holds no /J/K/.
  task automatic write_table_flags();
    for (int xs = 0; xs < 4; xs++) begin
      cw_table[64 * xs + 1] = 16'h7E7E;
      reg_write(CW_TX_TABLE + 64 * xs + 1, 32'h0000_7E7E);
    end
  endtask

  // The far end checks the table words of subchannels first..last
  function automatic void check_table_words(int first, int last, bit on);
    for (int xs = 0; xs < 4; xs++)
      for (int ns = first; ns <= last; ns++) begin
        u_rec.cw_check[64 * xs + ns] = on;
        u_rec.cw_expected[64 * xs + ns] = cw_table[64 * xs + ns];
      end
  endfunction

  // HDLC through the host
  byte_queue_t hdlc_to_host_expected[$];

  task automatic hdlc_host_send(byte unsigned data[$]);
    logic [31:0] values[$];
    for (int i = 0; i < data.size(); i += 4) begin
      logic [31:0] value = '0;
      for (int b = 0; b < 4 && i + b < data.size(); b++)
        value[8 * b +: 8] = data[i + b];
      values.push_back(value);
    end
    u_spi.write_words(REG_HDLC_TX_DATA, values);
    reg_write(REG_HDLC_TX_COMMIT, data.size());
    hdlc_to_link_expected.push_back(data);
  endtask

  // Reads every stored frame, checks it and releases it
  task automatic hdlc_host_receive();
    reg_read(REG_HDLC_RX_STATUS);
    while (read_value[0]) begin
      int start = read_value[8:1];
      int length = read_value[19:9];
      int count = (length + 3) / 4;
      logic [31:0] values[$];
      byte unsigned data[$];
      if (start + count > 256) begin
        u_spi.read_words(HDLC_RX_WINDOW + start, 256 - start);
        values = u_spi.words;
        u_spi.read_words(HDLC_RX_WINDOW, count - (256 - start));
        values = {values, u_spi.words};
      end else begin
        u_spi.read_words(HDLC_RX_WINDOW + start, count);
        values = u_spi.words;
      end
      for (int i = 0; i < length; i++)
        data.push_back(values[i / 4][8 * (i % 4) +: 8]);
      if (hdlc_to_host_expected.size() == 0)
        hdlc_error($sformatf("unexpected HDLC frame for the host, %s", frame_text(data)));
      else begin
        if (!same_bytes(hdlc_to_host_expected[0], data))
          hdlc_error($sformatf("HDLC frame for the host %s, expected %s", frame_text(data),
                               frame_text(hdlc_to_host_expected[0])));
        void'(hdlc_to_host_expected.pop_front());
      end
      reg_write(REG_HDLC_RX_RELEASE, 0);
      reg_read(REG_HDLC_RX_STATUS);
    end
  endtask

  // Far end sends an HDLC frame; good ones are expected at the host
  function automatic void hdlc_from_link(byte unsigned data[$], int kind = 0, int abort_after = 0);
    u_rec.hdlc_tx.send(data, kind, abort_after);
    if (kind == 0 && data.size() >= 2)
      hdlc_to_host_expected.push_back(data);
  endfunction

  // Ethernet: far end sends a frame to RMII
  function automatic void eth_from_link(byte unsigned data[$], bit good = 1'b1, int kind = 0);
    u_rec.eth_tx.send(data, kind);
    if (good)
      eth_to_rmii_expected.push_back(data);
  endfunction

  // RMII sends a frame to the link
  task automatic eth_from_rmii(byte unsigned data[$], bit good = 1'b1);
    if (good)
      eth_to_link_expected.push_back(data);
    u_rmii.send(data);
  endtask

  // Startup state and link status
  task automatic expect_link_status(int state, bit wide, bit sync, string what);
    reg_read(REG_LINK_STATUS);
    check_equal(read_value[2:0], state, {what, ": startup state"});
    check_equal(read_value[3], wide, {what, ": LINK_STATUS rate"});
    check_equal(read_value[4], sync, {what, ": LINK_STATUS HF_SYNC"});
    check_equal(read_value[7:5], {phy_bench_pkg::rx_los, phy_bench_pkg::cdr_lock && !phy_bench_pkg::rx_los,
                                  phy_bench_pkg::pll_lock}, {what, ": LINK_STATUS PHY pins"});
  endtask

  // PHY control pins in a state
  function automatic void expect_phy_pins(int state, bit wide, string what);
    check_equal(phy_bench_pkg::pin_tx_enable, state != STATE_A && state != STATE_G, {what, ": PHY tx_enable"});
    check_equal(phy_bench_pkg::pin_rx_enable, state != STATE_A, {what, ": PHY rx_enable"});
    check_equal(phy_bench_pkg::pin_rate_sel, wide, {what, ": PHY rate_sel"});
  endfunction

  // Hyperframe sync, polled
  task automatic wait_sync(int timeout_cycles, string what);
    longint unsigned limit = cycle + timeout_cycles;
    reg_read(REG_LINK_STATUS);
    while (!read_value[4] && cycle < limit) begin
      wait_cycles(500);
      reg_read(REG_LINK_STATUS);
    end
    if (!read_value[4])
      fail($sformatf("%s: no hyperframe sync in %0d cycles", what, timeout_cycles));
  endtask

  // Waits until the far end has received control word X once more
  task automatic wait_next_word(int position);
    int count = u_rec.rx_cw_count[position];
    longint unsigned limit = cycle + 2 * HYPERFRAME;
    while (u_rec.rx_cw_count[position] == count && cycle < limit)
      wait_cycles(32);
  endtask

  // HDLC flags in any bit phase
  function automatic bit is_flag_word(logic [15:0] value, bit wide);
    for (int phase = 0; phase < 8; phase++) begin
      logic [31:0] flags = 32'h7E7E_7E7E >> phase;
      if (value == (wide ? flags[15:0] : {8'h00, flags[7:0]}))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Watches the control words of both channels for a while from now, with
  // nothing queued in either: every HDLC word must be flags and every
  // Ethernet word /I/
  task automatic check_idle_channels(int pointer, bit wide, int cycles, string what);
    int counts[256];
    int hdlc_words = 0;
    int eth_words = 0;
    for (int position = 0; position < 256; position++)
      counts[position] = u_rec.rx_cw_count[position];
    wait_cycles(cycles);
    for (int position = 0; position < 256; position++) begin
      int ns = position % 64;
      if (u_rec.rx_cw_count[position] == counts[position])
        continue;
      if (ns == 1) begin
        hdlc_words++;
        check(is_flag_word(u_rec.rx_cw[position], wide),
              $sformatf("%s: X=%0d sent 0x%04h, not HDLC flags", what, position, u_rec.rx_cw[position]));
      end else if (ns >= pointer) begin
        eth_words++;
        check_equal(u_rec.rx_cw[position], wide ? 16'hFFFF : 16'h00FF,
                    $sformatf("%s: X=%0d, not Ethernet /I/", what, position));
      end
    end
    check(hdlc_words > 0 && eth_words >= 16,
          $sformatf("%s: %0d HDLC and %0d Ethernet words checked", what, hdlc_words, eth_words));
  endtask

  // Loss of hyperframe sync, polled
  task automatic wait_no_sync(int timeout_cycles, string what);
    longint unsigned limit = cycle + timeout_cycles;
    reg_read(REG_LINK_STATUS);
    while (read_value[4] && cycle < limit) begin
      wait_cycles(500);
      reg_read(REG_LINK_STATUS);
    end
    if (read_value[4])
      fail($sformatf("%s: hyperframe sync still held after %0d cycles", what, timeout_cycles));
  endtask

  // Waits for the chip's transmit and downlink latencies of n hyperframes
  // that the far end sent after this call
  task automatic wait_latencies(int count, int timeout_cycles, string what, int dl_count = -1);
    longint unsigned limit = cycle + timeout_cycles;
    int tx_start = u_rec.tx_latencies.size();
    int dl_start = dl_latencies.size();
    if (dl_count < 0)
      dl_count = count;
    while ((u_rec.tx_latencies.size() < tx_start + count || dl_latencies.size() < dl_start + dl_count) && cycle < limit)
      wait_cycles(256);
    if (u_rec.tx_latencies.size() < tx_start + count || dl_latencies.size() < dl_start + dl_count)
      fail($sformatf("%s: %0d transmit and %0d downlink latencies in %0d cycles, %0d and %0d wanted", what,
                     u_rec.tx_latencies.size() - tx_start, dl_latencies.size() - dl_start, timeout_cycles, count, dl_count));
  endtask

  function automatic void expect_latencies(bit wide, string what);
    foreach (u_rec.tx_latencies[i])
      check_equal(u_rec.tx_latencies[i], wide ? TX_LATENCY_WIDE : TX_LATENCY_NARROW, {what, ": transmit K28.5 latency"});
    foreach (dl_latencies[i])
      check_equal(dl_latencies[i], IQ_LATENCY, {what, ": downlink frame strobe latency"});
  endfunction

  // Waits until every frame expected in any direction has arrived, or only
  // the HDLC ones
  task automatic wait_frames(int timeout_cycles, string what, bit ethernet = 1'b1);
    longint unsigned limit = cycle + timeout_cycles;
    while ((hdlc_to_link_expected.size() > 0 || u_rec.hdlc_tx.pending() > 0
            || (ethernet && (eth_to_link_expected.size() > 0 || eth_to_rmii_expected.size() > 0
                             || u_rec.eth_tx.pending() > 0 || u_rmii.sending))) && cycle < limit)
      wait_cycles(500);
    if (cycle >= limit)
      fail($sformatf("%s: frames still missing after %0d cycles", what, timeout_cycles));
    // the last frame leaves the chip's receiver a little later
    wait_cycles(300);
  endtask

  // Link-up from reset to state F, with the far end's channels on. The far
  // end starts six basic frames before a hyperframe once the chip listens.
  task automatic bring_up(bit wide, int offset_bits, int start_hfn, real phase_fraction = 0.5);
    reg_write(REG_CTRL, LINK_EN | RATE_AUTO | (wide ? RATE_WIDE : 0) | ETH_EN | HDLC_EN);
    relink(wide, offset_bits, start_hfn, phase_fraction, 250);
    wait_state(STATE_F, 12 * HYPERFRAME, "link-up");
    u_rec.hdlc_active = 1'b1;
    u_rec.eth_active = 1'b1;
  endtask

  // Sustained workload at 1228.8 Mbit/s: IQ both ways, Ethernet and HDLC
  task automatic run_workload();
    chip_reset();
    u_ul.sending = 1'b1;
    reg_expect(REG_ID, '1, 32'h4350_5249, "ID");
    reg_expect(REG_VERSION, '1, 32'h0001_0000, "VERSION");
    write_cw_table(3, 9, 1);
    bring_up(1'b1, 0, 146);
    check_table_words(3, 9, 1'b1);
    wait_cycles(HYPERFRAME);
    steady_start();

    // 22 frames from the link, so that queues 2 and 3 each take 11 and use
    // more than the first ten entries of their descriptor rings
    for (int i = 0; i < 22; i++)
      eth_from_link(ethernet_frame((i < 6) ? 64 + 5 * i : 64, 100 + i));
    for (int i = 0; i < 3; i++)
      hdlc_from_link(hdlc_payload(4 + 2 * i, 10 + i));
    for (int i = 0; i < 6; i++)
      eth_from_rmii(ethernet_frame(64 + 23 * i, 200 + i));
    for (int i = 0; i < 3; i++)
      hdlc_host_send(hdlc_payload(3 + 2 * i, 20 + i));

    for (int i = 0; i < 5; i++) begin
      wait_cycles(HYPERFRAME - 2000);
      hdlc_host_receive();
    end
    wait_frames(2 * HYPERFRAME, "workload");
    hdlc_host_receive();
    steady_check("workload", 1'b1);
    print_figures();

    check_equal(eth_to_link_expected.size(), 0, "Ethernet frames from RMII still missing on the link");
    check_equal(eth_to_rmii_expected.size(), 0, "Ethernet frames from the link still missing on RMII");
    check_equal(hdlc_to_link_expected.size(), 0, "HDLC frames from the host still missing on the link");
    check_equal(hdlc_to_host_expected.size(), 0, "HDLC frames from the link still missing at the host");
    reg_expect(REG_ETH_RMII_RX, '1, 6, "ETH_RMII_RX");
    reg_expect(REG_ETH_LINK_RX, '1, 22, "ETH_LINK_RX");
    reg_expect(REG_ETH_TX_COUNT, '1, {16'd6, 16'd22}, "ETH_TX_COUNT");
    reg_expect(REG_HDLC_COUNTERS, '1, 3, "HDLC_COUNTERS");
    check_equal(ticks, 1, "tick_10ms pulses");
  endtask

  // Startup at both line rates: rate search, negotiation, passive link, standby
  task automatic run_startup();
    int states_seen[$];
    longint unsigned enabled_at;
    chip_reset();
    u_ul.sending = 1'b1;
    expect_phy_pins(STATE_A, 1'b1, "standby after reset");
    expect_link_status(STATE_A, 1'b1, 1'b0, "standby after reset");

    // The far end runs at 614.4 Mbit/s and offers version 1 and p = 32
    u_rec.version = 8'd1;
    u_rec.hdlc_rate = 3'd1;
    u_rec.pointer = 6'd32;
    relink(1'b0, 3, 20, 0.5);
    for (int xs = 0; xs < 4; xs++) begin
      reg_write(CW_TX_TABLE + 64 * xs + 1, 32'h0000_0000);
      reg_write(CW_TX_TABLE + 64 * xs + 40, 32'h0000_0000);
    end
    reg_write(REG_IRQ_STATUS, '1);
    reg_write(REG_IRQ_ENABLE, 32'h0001);
    check(spi_irq_n, "spi_irq_n low with no enabled event");
    reg_write(REG_CTRL, LINK_EN | RATE_AUTO | RATE_WIDE | ETH_EN | HDLC_EN);
    enabled_at = cycle - longint'(($realtime - u_spi.last_edge_ns) / period_ns);
    wait_cycles(64);
    expect_phy_pins(STATE_B, 1'b1, "rate search");
    check(!spi_irq_n, "spi_irq_n not low after the state change to B");
    wait (!phy_bench_pkg::pin_rate_sel || cycle > enabled_at + 2 * RATE_SEARCH_CYCLES);
    check(!phy_bench_pkg::pin_rate_sel, "rate_sel never toggled in state B");
    // The write takes effect within 16 cycles of its last sclk edge
    check(cycle >= enabled_at + RATE_SEARCH_CYCLES && cycle <= enabled_at + RATE_SEARCH_CYCLES + 24,
          $sformatf("rate_sel toggled %0d cycles after the LINK_EN write, not 32768 after entry to B", cycle - enabled_at));

    // States B to F in order. State E lasts one hyperframe, and it is seen
    // at most 1,900 cycles after it starts, so the next 2,100 cycles lie in
    // E, where both channels already carry their idle codes.
    states_seen.push_back(STATE_B);
    while (states_seen[states_seen.size() - 1] != STATE_F && cycle < enabled_at + 16 * HYPERFRAME) begin
      wait_cycles(1500);
      read_state();
      if (state_now != states_seen[states_seen.size() - 1]) begin
        states_seen.push_back(state_now);
        if (state_now == STATE_E)
          check_idle_channels(32, 1'b0, 2100, "C&M channels in state E");
      end
    end
    check(states_seen.size() == 5 && states_seen[0] == STATE_B && states_seen[1] == STATE_C && states_seen[2] == STATE_D
          && states_seen[3] == STATE_E && states_seen[4] == STATE_F,
          $sformatf("startup states seen %p, expected B, C, D, E, F", states_seen));
    reg_expect(REG_CM_AGREED, '1, 32'h0120_0101, "agreed version 1, HDLC rate 1, p = 32");
    expect_link_status(STATE_F, 1'b0, 1'b1, "operation at 614.4 Mbit/s");
    expect_phy_pins(STATE_F, 1'b0, "operation at 614.4 Mbit/s");
    reg_expect(REG_IRQ_STATUS, 32'h0001, 32'h0001, "IRQ_STATUS state change");
    reg_write(REG_IRQ_STATUS, 32'h0001);
    wait_cycles(4);
    check(spi_irq_n, "spi_irq_n still low after the state change was cleared");
    steady_start();
    wait_cycles(HYPERFRAME + 500);
    steady_check("startup at 614.4 Mbit/s", 1'b0);
    check_equal(u_rec.rx_cw[2], 1, "transmitted protocol version after D");
    check_equal(u_rec.rx_cw[66], 1, "transmitted HDLC rate after D");
    check_equal(u_rec.rx_cw[194], 32, "transmitted pointer after D");

    // The far end moves to 1228.8 Mbit/s with no C&M channels, and the host
    // forces the rate: the channels' subchannels come from the table
    write_cw_table(1, 1, 3);
    write_cw_table(20, 23, 3);
    u_rec.version = 8'd2;
    u_rec.hdlc_rate = 3'd0;
    u_rec.pointer = 6'd0;
    u_rec.hdlc_active = 1'b0;
    u_rec.eth_active = 1'b0;
    reg_write(REG_CTRL, LINK_EN | RATE_WIDE | ETH_EN | HDLC_EN);
    relink(1'b1, 7, 40, 0.5, 250);
    expect_phy_pins(STATE_B, 1'b1, "forced rate 1228.8 Mbit/s");
    wait_state(STATE_F, 10 * HYPERFRAME, "startup at 1228.8 Mbit/s");
    reg_expect(REG_CM_AGREED, '1, 32'h0100_0002, "agreed version 2, no HDLC, p = 0");
    u_rec.clear_receive_counts();
    check_table_words(1, 1, 1'b1);
    check_table_words(20, 23, 1'b1);
    steady_start();
    wait_cycles(HYPERFRAME + 500);
    steady_check("startup at 1228.8 Mbit/s", 1'b1);
    check(u_rec.cw_checked >= 16, "table words of the inactive channels not checked");
    check_table_words(1, 1, 1'b0);
    check_table_words(20, 23, 1'b0);

    // Passive link, then standby
    reg_write(REG_CTRL, LINK_EN | RATE_WIDE | ETH_EN | HDLC_EN | PASSIVE);
    wait_cycles(100);
    read_state();
    check_equal(state_now, STATE_G, "state with PASSIVE in F");
    expect_phy_pins(STATE_G, 1'b1, "passive link");
    reg_expect(REG_CM_AGREED, 32'h0100_0000, 32'h0100_0000, "CM_AGREED valid in G");
    reg_write(REG_CTRL, LINK_EN | RATE_WIDE | ETH_EN | HDLC_EN);
    wait_cycles(100);
    read_state();
    check(state_now == STATE_B || state_now == STATE_C, $sformatf("state %0d after PASSIVE cleared, expected B", state_now));
    reg_write(REG_CTRL, RATE_WIDE | ETH_EN | HDLC_EN);
    wait_cycles(100);
    read_state();
    check_equal(state_now, STATE_A, "state with LINK_EN cleared");
    expect_phy_pins(STATE_A, 1'b1, "standby");

    // A version above the offer is never agreed
    reg_write(REG_CM_LOCAL, 32'h0014_0101);
    reg_write(REG_CTRL, LINK_EN | RATE_WIDE | ETH_EN | HDLC_EN);
    wait_cycles(5 * HYPERFRAME / 2);
    read_state();
    check_equal(state_now, STATE_C, "state with a received version above the offer");
    reg_expect(REG_CM_AGREED, 32'h0100_0000, 32'h0000_0000, "CM_AGREED with no agreed version");
    check_equal(u_rec.rx_cw[2], 1, "transmitted protocol version in C (the offer)");
  endtask

  // 614.4 Mbit/s: traffic and both latencies, also at straddled commas
  task automatic run_rate614();
    chip_reset();
    u_ul.sending = 1'b1;
    write_cw_table(3, 9, 2);
    reg_write(REG_CTRL, LINK_EN | ETH_EN | HDLC_EN);
    relink(1'b0, 0, 146, 0.5, 250);
    wait_state(STATE_F, 12 * HYPERFRAME, "link-up at 614.4 Mbit/s");
    expect_phy_pins(STATE_F, 1'b0, "operation at 614.4 Mbit/s");
    u_rec.hdlc_active = 1'b1;
    u_rec.eth_active = 1'b1;
    check_table_words(3, 9, 1'b1);
    wait_cycles(HYPERFRAME);
    steady_start();
    eth_from_link(ethernet_frame(64, 300));
    eth_from_link(ethernet_frame(130, 301));
    eth_from_rmii(ethernet_frame(64, 302));
    eth_from_rmii(ethernet_frame(150, 303));
    hdlc_from_link(hdlc_payload(2, 304));
    hdlc_host_send(hdlc_payload(3, 305));
    for (int i = 0; i < 5; i++) begin
      wait_cycles(HYPERFRAME - 1000);
      hdlc_host_receive();
      if (i > 0 && eth_to_link_expected.size() == 0 && eth_to_rmii_expected.size() == 0
          && hdlc_to_link_expected.size() == 0 && hdlc_to_host_expected.size() == 0)
        break;
    end
    steady_check("614.4 Mbit/s", 1'b0);
    check_equal(eth_to_link_expected.size(), 0, "Ethernet frames from RMII still missing on the link");
    check_equal(eth_to_rmii_expected.size(), 0, "Ethernet frames from the link still missing on RMII");
    check_equal(hdlc_to_link_expected.size(), 0, "HDLC frames from the host still missing on the link");
    check_equal(hdlc_to_host_expected.size(), 0, "HDLC frames from the link still missing at the host");
    check_equal(ticks, 1, "tick_10ms pulses at 614.4 Mbit/s");
    check_table_words(3, 9, 1'b0);

    // Straddled commas
    for (int offset = 5; offset <= 9; offset += 4) begin
      u_rec.clear_receive_counts();
      dl_latencies.delete();
      relink(1'b0, offset, 10, (offset == 5) ? 0.25 : 1.6, 250);
      wait_latencies(2, 3 * HYPERFRAME, $sformatf("comma offset %0d at 614.4 Mbit/s", offset), 1);
      expect_latencies(1'b0, $sformatf("comma offset %0d at 614.4 Mbit/s", offset));
      reg_expect(REG_EB_STATUS, 32'h000F_0000, offset << 16, "EB_STATUS comma offset at 614.4 Mbit/s");
    end
  endtask

  // Both latencies at every comma offset and after link-ups at several phases
  task automatic run_comma();
    real phases[4] = '{0.5, 0.25, 0.9, 0.6};
    chip_reset();
    u_ul.sending = 1'b1;
    relink(1'b1, 0, 0, 0.5, 250);
    reg_write(REG_CTRL, LINK_EN | RATE_WIDE);
    wait_latencies(1, 3 * HYPERFRAME, "first link-up");
    for (int offset = 0; offset < 10; offset++) begin
      string what = $sformatf("comma offset %0d, rx_clk phase %0.2f", offset, phases[offset % 4]);
      u_rec.clear_receive_counts();
      dl_latencies.delete();
      // The far end starts a different number of cycles into the chip's
      // own downlink clock phase every time
      wait_cycles(offset % 3);
      relink(1'b1, offset, 2 * offset, phases[offset % 4], 248 + offset % 5);
      wait_latencies(2, 3 * HYPERFRAME, what, 1);
      expect_latencies(1'b1, what);
      reg_expect(REG_EB_STATUS, 32'h000F_001F, (offset << 16) | 8, {what, ": EB_STATUS comma offset and fill"});
    end

    // A reset of the link datapath clears the offset found before it:
    // EB_STATUS reads its reset value while cdr_lock holds the receiver,
    // after SOFT_RESET[1] and after rst_n
    phy_bench_pkg::cdr_lock = 1'b0;
    wait_cycles(10);
    reg_write(REG_SOFT_RESET, 32'h2);
    wait_cycles(40);
    reg_expect(REG_EB_STATUS, 32'hFFFF_FFE0, 0, "EB_STATUS after SOFT_RESET[1], the comma offset 9 before it");
    relink(1'b1, 3, 0, 0.5, 250);
    wait_sync(4 * HYPERFRAME, "link-up at comma offset 3");
    reg_expect(REG_EB_STATUS, 32'h000F_0000, 3 << 16, "EB_STATUS comma offset 3 before rst_n");
    chip_reset();
    reg_expect(REG_EB_STATUS, 32'hFFFF_FFE0, 0, "EB_STATUS after rst_n, the comma offset 3 before it");
  endtask

  // rx_clk off frequency, a rate change and a cdr_lock drop in mid-traffic
  task automatic run_slips();
    int slips_before;
    // Release 1.1: the rate changes are judged from the line and slot records
    line_recording = 1'b1;
    slot_recording = 1'b1;
    chip_reset();
    u_ul.sending = 1'b1;
    bring_up(1'b1, 0, 0);

    // rx_clk 2000 ppm fast, then 2000 ppm slow: the fill leaves 4 to 12
    reg_write(REG_IRQ_STATUS, '1);
    phy_bench_pkg::rx_period_ns = period_ns * (1.0 - 2000.0e-6);
    wait_cycles(HYPERFRAME);
    reg_read(REG_EB_STATUS);
    slips_before = read_value[15:8];
    check(slips_before >= 2, $sformatf("%0d slips with rx_clk 2000 ppm fast", slips_before));
    phy_bench_pkg::rx_period_ns = period_ns * (1.0 + 2000.0e-6);
    wait_cycles(HYPERFRAME);
    reg_read(REG_EB_STATUS);
    check(read_value[15:8] >= slips_before + 2, $sformatf("%0d slips with rx_clk 2000 ppm slow", read_value[15:8] - slips_before));
    reg_expect(REG_IRQ_STATUS, 32'h00C0, 32'h00C0, "IRQ_STATUS slip and sync lost");

    // Back to the clk_core frequency after a CDR relock, same latencies
    phy_bench_pkg::rx_period_ns = period_ns;
    relink(1'b1, 4, 30, 0.7, 250);
    wait_sync(4 * HYPERFRAME, "after the slips");
    reg_expect(REG_EB_STATUS, 32'h0000_001F, 8, "EB_STATUS fill after the relock");
    steady_start();
    wait_cycles(HYPERFRAME + 1000);
    steady_check("after the slips", 1'b1);

    // cdr_lock drops for a while; the far end's stream goes on
    phy_bench_pkg::cdr_lock = 1'b0;
    wait_cycles(64);
    check(!dl_iq_valid, "dl_iq_valid with cdr_lock low");
    expect_link_status(STATE_B, 1'b1, 1'b0, "cdr_lock low");
    wait_cycles(600);
    phy_bench_pkg::cdr_lock = 1'b1;
    wait_sync(4 * HYPERFRAME, "after the cdr_lock drop");
    steady_start();
    wait_cycles(HYPERFRAME + 1000);
    steady_check("after the cdr_lock drop", 1'b1);

    // The far end changes to 614.4 Mbit/s: the chip finds the rate again.
    // Until it misses two commas it holds sync and sends the words it
    // decodes from the noise, whose slots and end are judged.
    rate_switch_words(1'b0, 2, 60);
    wait_sync(7 * HYPERFRAME, "after the rate change");
    expect_phy_pins(STATE_C, 1'b0, "after the rate change");
    steady_start();
    wait_cycles(HYPERFRAME + 1000);
    steady_check("after the rate change", 1'b0);

    // And back to 1228.8 Mbit/s, so the chip decodes noise at 614.4 Mbit/s
    rate_switch_words(1'b1, 5, 90);
    wait_sync(7 * HYPERFRAME, "after the switch back");
    expect_phy_pins(STATE_C, 1'b1, "after the switch back");
    steady_start();
    wait_cycles(HYPERFRAME + 1000);
    steady_check("after the switch back", 1'b1);
  endtask

  // Uplink frame phase against the transmit frame, all 32 cycles
  // Each trial marks the FPGA's first frame one cycle later against a basic
  // frame start at the PHY pins; the uplink clock moves by one clk_core
  // period when the wanted mark falls on its other phase.
  task automatic run_ulphase();
    bit covered[32];
    int phases_covered = 0;
    int checked_before;
    chip_reset();
    relink(1'b1, 0, 0, 0.5, 250);
    reg_write(REG_CTRL, LINK_EN | RATE_WIDE);
    wait_sync(3 * HYPERFRAME, "uplink phase link-up");
    u_rec.rx_checking = 1'b1;
    for (int i = 0; i < 32; i++)
      covered[i] = 1'b0;
    ul_skips = 0;
    for (int trial = 0; trial < 32; trial++) begin
      int first;
      int checked;
      real target;
      u_ul.sending = 1'b0;
      wait_cycles(100);
      target = u_rec.rx_frame_start_ns + (32 * 4 + trial) * period_ns + period_ns / 2.0;
      if (int'($floor((target - u_ul.last_rise_ns) / period_ns + 0.5)) % 2 != 0)
        u_ul.stretch_ns = period_ns;
      u_ul.start_at_ns = target;
      first = u_ul.frame_number;
      checked = ul_frames_checked;
      ul_phase_of_frame.delete();
      u_ul.sending = 1'b1;
      wait_cycles(9 * 32);
      u_ul.sending = 1'b0;
      wait_cycles(100);
      check_equal(ul_frames_checked - checked, u_ul.frame_number - first,
                  $sformatf("uplink frames received in phase trial %0d", trial));
      foreach (ul_phase_of_frame[i]) begin
        int phase = ((ul_phase_of_frame[i] % 32) + 32) % 32;
        if (!covered[phase])
          phases_covered++;
        covered[phase] = 1'b1;
      end
    end
    check_equal(phases_covered, 32, "uplink frame phases covered");
    check_equal(ul_skips, 0, {"uplink frames lost in the phase sweep: ", ul_first_error});

    // A stream stopping leaves a word missing at its slot, so the error bit
    // is cleared before the short-frame case
    reg_write(REG_IRQ_STATUS, '1);

    // A frame one word short, then one with no mark: errors, then the next
    // mark realigns. The spoilt frames are not checked.
    u_ul.sending = 1'b1;
    wait_cycles(3 * 32);
    u_rec.rx_checking = 1'b0;
    u_ul.next_frame_length = 14;
    wait_cycles(2 * 32);
    u_ul.next_frame_unmarked = 1'b1;
    wait_cycles(4 * 32);
    u_rec.rx_checking = 1'b1;
    ul_locked = 1'b0;
    reg_expect(REG_IRQ_STATUS, 32'h1000, 32'h1000, "IRQ_STATUS uplink error after a short frame");
    ul_skips = 0;
    ul_empty_frames = 0;
    checked_before = ul_frames_checked;
    wait_cycles(6 * 32);
    check_equal(ul_skips + ul_empty_frames, 0, "uplink frames lost after the realignment");
    check(ul_frames_checked - checked_before >= 5, "uplink frames after the realignment not checked");

    irq_clear_after_set();
  endtask

  // Control words: the transmit table, the frozen receive window, L1 alarms
  task automatic run_cw();
    int frozen_hfn;
    logic [31:0] frozen[$];
    chip_reset();
    u_ul.sending = 1'b1;
    reg_write(REG_CM_LOCAL, 32'h0000_0002);
    write_cw_table(3, 9, 5);
    reg_write(REG_CTRL, LINK_EN | RATE_AUTO | RATE_WIDE | ETH_EN | HDLC_EN);
    relink(1'b1, 0, 100, 0.5, 250);
    wait_sync(3 * HYPERFRAME, "control-word link-up");
    wait_cycles(HYPERFRAME);
    u_rec.clear_receive_counts();
    check_table_words(3, 9, 1'b1);

    // One table word changes while the link runs
    u_rec.cw_check[69] = 1'b0;
    cw_table[69] = 16'hBEEF;
    reg_write(CW_TX_TABLE + 69, 32'h0000_BEEF);
    wait_cycles(HYPERFRAME + 200);
    u_rec.cw_expected[69] = 16'hBEEF;
    u_rec.cw_check[69] = 1'b1;

    // The frozen hyperframe, read over SPI while several more arrive
    reg_write(REG_CW_CTRL, 32'h1);
    reg_read(REG_CW_CTRL);
    check_equal(read_value[8:0], 9'h101, "CW_CTRL freeze and frozen data valid");
    frozen_hfn = read_value[23:16];
    check_equal(u_rec.sent_cw_hfn[frozen_hfn % 8], frozen_hfn, "HFN of the frozen hyperframe among those sent");
    u_spi.read_words(CW_RX_WINDOW, 256);
    frozen = u_spi.words;
    for (int position = 0; position < 256; position++)
      if (frozen[position] != {16'h0000, u_rec.sent_cw[frozen_hfn % 8][position]})
        fail($sformatf("CW_RX_WINDOW X=%0d of HFN %0d: read 0x%08h, sent 0x%04h", position, frozen_hfn,
                       frozen[position], u_rec.sent_cw[frozen_hfn % 8][position]));
    reg_read(REG_CW_CTRL);
    check_equal(read_value[23:0], (frozen_hfn << 16) | 9'h101, "CW_CTRL after the window was read");
    check(u_rec.hfn != frozen_hfn, "the window read did not span a hyperframe");
    reg_write(REG_CW_CTRL, 32'h0);
    reg_expect(REG_CW_CTRL, 32'h0000_0101, 32'h0, "CW_CTRL after the freeze ends");
    check_equal(u_rec.cw_mismatches, 0, {"table words on the link: ", u_rec.cw_first_mismatch});
    check(u_rec.cw_checked > 6 * 28, "too few table words checked");
    reg_read(REG_FRAME_NUMBER);
    check(read_value[23:16] == u_rec.hfn || read_value[23:16] == (u_rec.hfn + 149) % 150,
          $sformatf("FRAME_NUMBER HFN %0d, far end at %0d", read_value[23:16], u_rec.hfn));
    check_equal(read_value[11:0], u_rec.bfn, "FRAME_NUMBER BFN");

    // Received RAI, SDI and reset request together, and the L1 bits the
    // chip sends, in one hyperframe
    reg_write(REG_IRQ_ENABLE, 32'h3FFE);
    reg_write(REG_IRQ_STATUS, '1);
    wait_cycles(4);
    check(spi_irq_n, "spi_irq_n low with nothing pending");
    check(!alarm, "alarm high on a healthy link");
    u_rec.l1_bits = 5'b00111;
    reg_write(REG_L1_TX, 32'h5);
    wait_cycles(HYPERFRAME + 300);
    reg_expect(REG_L1_STATUS, 32'h31F, 32'h007, "L1_STATUS with RAI, SDI and reset request received");
    reg_expect(REG_IRQ_STATUS, 32'h3FFE, 32'h0038, "IRQ_STATUS with RAI, SDI and reset request received");
    check(alarm, "alarm low with RAI and SDI received");
    check(!spi_irq_n, "spi_irq_n high with RAI received and enabled");
    check_equal(u_rec.rx_cw[130], 16'h0005, "transmitted L1 bits with reset request and SDI");
    reg_write(REG_ALARM_MASK, 32'h17);
    wait_cycles(8);
    check(alarm, "alarm low with SDI received and enabled");
    reg_write(REG_ALARM_MASK, 32'h13);
    wait_cycles(8);
    check(!alarm, "alarm high with RAI and SDI masked (a reset request is no alarm)");
    reg_write(REG_ALARM_MASK, 32'h1F);
    u_rec.l1_bits = 5'b00000;
    reg_write(REG_L1_TX, 32'h0);
    reg_write(REG_IRQ_STATUS, '1);
    wait_cycles(4);
    check(spi_irq_n, "spi_irq_n low after IRQ_STATUS was cleared");
    wait_cycles(HYPERFRAME + 300);
    check(!alarm, "alarm high after RAI and SDI ended");
    reg_expect(REG_L1_STATUS, 32'h31F, 32'h000, "L1_STATUS after RAI and SDI ended");
    check_equal(u_rec.rx_cw[130], 16'h0000, "transmitted L1 bits on a healthy link");

    // Loss of signal at the PHY
    reg_write(REG_IRQ_STATUS, '1);
    phy_bench_pkg::rx_los = 1'b1;
    wait_cycles(HYPERFRAME / 2);
    reg_expect(REG_L1_STATUS, 32'h100, 32'h100, "L1_STATUS local LOS");
    reg_expect(REG_IRQ_STATUS, 32'h0002, 32'h0002, "IRQ_STATUS LOS");
    expect_link_status(STATE_B, 1'b1, 1'b0, "PHY rx_los");
    check(alarm, "alarm low in LOS");
    wait_next_word(130);
    check_equal(u_rec.rx_cw[130] & 16'h000A, 16'h000A, "transmitted L1 bits in LOS (LOS and RAI)");
    phy_bench_pkg::rx_los = 1'b0;
    wait_sync(3 * HYPERFRAME, "after the loss of signal");

    // Loss of signal from code errors: 20 in one window
    reg_write(REG_CODE_ERRORS, 0);
    reg_write(REG_IRQ_STATUS, '1);
    // LOS is judged at the end of the chip's 8192-cycle window
    u_rec.code_errors_to_send = 20;
    wait_cycles(HYPERFRAME + 200);
    reg_read(REG_CODE_ERRORS);
    check(read_value[15:0] >= 20 && read_value[15:0] <= 40, $sformatf("CODE_ERRORS %0d after 20 bad codes", read_value[15:0]));
    reg_expect(REG_IRQ_STATUS, 32'h2002, 32'h2002, "IRQ_STATUS code error and LOS");
    reg_write(REG_CODE_ERRORS, 0);
    reg_expect(REG_CODE_ERRORS, '1, 0, "CODE_ERRORS after a write");

    // Loss of frame: two commas missing
    u_rec.drop_commas = 2;
    wait_cycles(2 * HYPERFRAME + 500);
    reg_expect(REG_L1_STATUS, 32'h300, 32'h200, "L1_STATUS local LOF");
    reg_expect(REG_IRQ_STATUS, 32'h0044, 32'h0044, "IRQ_STATUS LOF and sync lost");
    // Sync returns no earlier than three hyperframes after the commas were
    // dropped, so LOF is still held here and its bit must not come back
    reg_write(REG_IRQ_STATUS, 32'h0004);
    reg_expect(REG_IRQ_STATUS, 32'h0004, 32'h0000, "IRQ_STATUS LOF cleared while LOF is held");
    reg_expect(REG_L1_STATUS, 32'h200, 32'h200, "L1_STATUS local LOF after IRQ_STATUS was cleared");
    check(alarm, "alarm low in LOF");
    check(!dl_iq_valid, "dl_iq_valid high without sync");
    wait_next_word(130);
    check_equal(u_rec.rx_cw[130] & 16'h0012, 16'h0012, "transmitted L1 bits in LOF (LOF and RAI)");
    reg_write(REG_ALARM_MASK, 32'h0);
    wait_cycles(8);
    check(!alarm, "alarm high with every alarm masked");
    reg_write(REG_ALARM_MASK, 32'h1F);
    wait_sync(3 * HYPERFRAME, "after the loss of frame");
    reg_expect(REG_L1_STATUS, 32'h300, 32'h000, "L1_STATUS after sync returned");
    reg_expect(REG_IRQ_STATUS, 32'h0004, 32'h0000, "IRQ_STATUS LOF after LOF ended (set only where it rises)");
    check(!alarm, "alarm high after sync returned");

    // Loopback pin; the chip then receives its own codes, so the downlink is
    // no longer checked
    u_dl.armed = 1'b0;
    reg_write(REG_CTRL, LINK_EN | RATE_AUTO | RATE_WIDE | ETH_EN | HDLC_EN | LOOPBACK);
    wait_cycles(20);
    check(phy_bench_pkg::pin_loopback, "PHY loopback pin with CTRL.LOOPBACK");
    reg_write(REG_CTRL, LINK_EN | RATE_AUTO | RATE_WIDE | ETH_EN | HDLC_EN);
    wait_cycles(20);
    check(!phy_bench_pkg::pin_loopback, "PHY loopback pin without CTRL.LOOPBACK");
  endtask

  // HDLC and Ethernet both ways at once, in their own subchannels: errors,
  // aborts, runts, oversize, refused commits and full queues
  task automatic run_cm();
    byte unsigned frame[$];
    int sent = 0;
    int dropped;
    int seen_before;
    chip_reset();
    u_ul.sending = 1'b1;
    bring_up(1'b1, 0, 0);
    reg_write(REG_IRQ_STATUS, '1);
    u_rec.hdlc_tx.share_flags = 1'b1;

    // HDLC from the far end: good, aborted, bad FCS, short, not whole bytes
    hdlc_from_link(hdlc_payload(2, 1));
    hdlc_from_link(hdlc_payload(4, 2), 2, 1);
    hdlc_from_link(hdlc_payload(2, 3), 1);
    hdlc_from_link(hdlc_payload(1, 4));
    hdlc_from_link(hdlc_payload(2, 5), 3);
    hdlc_from_link(hdlc_payload(3, 6));

    // Ethernet from the far end
    eth_from_link(ethernet_frame(64, 1));
    frame = ethernet_frame(64, 2);
    frame[20] ^= 8'h01;
    eth_from_link(frame, 1'b0);
    eth_from_link(ethernet_frame(60, 3), 1'b0);
    eth_from_link(ethernet_frame(64, 4), 1'b0, 1);
    eth_from_link(ethernet_frame(1523, 5), 1'b0);
    eth_from_link(ethernet_frame(100, 6));
    eth_from_link(ethernet_frame(64, 7), 1'b0, 2);
    eth_from_link(ethernet_frame(70, 8));

    // HDLC from the host: three frames, and commits that must be refused
    hdlc_host_send(hdlc_payload(2, 10));
    hdlc_host_send(hdlc_payload(9, 11));
    reg_write(REG_HDLC_TX_COMMIT, 1);
    reg_write(REG_HDLC_TX_DATA, 32'h1122_3344);
    reg_write(REG_HDLC_TX_COMMIT, 8);
    hdlc_host_send(hdlc_payload(4, 12));

    // Ethernet from RMII, the first with carrier before its preamble, then
    // a carrier with no SFD
    eth_to_link_expected.push_back(ethernet_frame(64, 11));
    u_rmii.send(ethernet_frame(64, 11), 48, -1, 2);
    frame = ethernet_frame(64, 12);
    frame[30] ^= 8'h80;
    eth_from_rmii(frame, 1'b0);
    eth_from_rmii(ethernet_frame(60, 13), 1'b0);
    eth_from_rmii(ethernet_frame(1523, 14), 1'b0);
    u_rmii.send_preamble_only(10);
    eth_from_rmii(ethernet_frame(1522, 15));
    eth_from_rmii(ethernet_frame(100, 16));
    hdlc_host_receive();
    while (eth_to_link_expected.size() > 0 || eth_to_rmii_expected.size() > 0 || hdlc_to_link_expected.size() > 0
           || hdlc_to_host_expected.size() > 0 || u_rec.eth_tx.pending() > 0 || u_rec.hdlc_tx.pending() > 0) begin
      if (cycle > 20 * HYPERFRAME) begin
        fail("C&M frames still missing after 20 hyperframes");
        break;
      end
      wait_cycles(HYPERFRAME / 2);
      hdlc_host_receive();
    end
    wait_cycles(500);
    check_equal(hdlc_to_link_seen, 3, "HDLC frames on the link (refused commits send nothing)");
    reg_expect(REG_HDLC_COUNTERS, '1, 32'h0001_0302, "HDLC_COUNTERS: received, FCS errors, aborts, dropped");
    reg_expect(REG_HDLC_TX_STATUS, 32'h010F_01FF, 32'h0000_0100, "HDLC_TX_STATUS with the queue empty");
    reg_expect(REG_ETH_RMII_RX, '1, 32'h0201_0003, "ETH_RMII_RX: accepted, FCS errors, runt or oversize");
    reg_expect(REG_ETH_LINK_RX, '1, 32'h0401_0003, "ETH_LINK_RX: accepted, FCS errors, runt, oversize or code");
    reg_expect(REG_ETH_TX_COUNT, '1, 32'h0003_0003, "ETH_TX_COUNT: link, RMII");
    reg_expect(REG_ETH_RMII_DROP, '1, 0, "ETH_RMII_DROP with room");
    reg_expect(REG_IRQ_STATUS, 32'h0F00, 32'h0700, "IRQ_STATUS HDLC received, sent and error, no Ethernet drop");
    reg_write(REG_HDLC_COUNTERS, 0);
    reg_expect(REG_HDLC_COUNTERS, '1, 0, "HDLC_COUNTERS after a write");
    reg_write(REG_ETH_RMII_RX, 0);
    reg_expect(REG_ETH_RMII_RX, '1, 0, "ETH_RMII_RX after a write");

    // Link frames with no room. The link's Ethernet channel is slower than
    // RMII, so the bench stops the RMII clock and nothing leaves queues 2
    // and 3. Three good frames came from the link so far, so the next goes
    // to queue 3 and both 1000-byte frames to queue 2, which then holds 500
    // of its 512 words and drops the last frame. The rest leave in order
    // once the clock runs again.
    reg_write(REG_ETH_LINK_RX, 0);
    reg_write(REG_IRQ_STATUS, 32'h0800);
    rmii_clock_on = 1'b0;
    eth_from_link(ethernet_frame(64, 30));
    eth_from_link(ethernet_frame(1000, 31));
    eth_from_link(ethernet_frame(64, 32));
    eth_from_link(ethernet_frame(1000, 33));
    eth_from_link(ethernet_frame(64, 34));
    eth_from_link(ethernet_frame(64, 35), 1'b0);
    begin
      longint unsigned limit = cycle + 10 * HYPERFRAME;
      while (u_rec.eth_tx.pending() > 0 && cycle < limit)
        wait_cycles(500);
    end
    wait_cycles(300);
    expect_link_drop_counts(5, 1, "with queue 2 full");
    reg_expect(REG_ETH_RMII_DROP, '1, 0, "ETH_RMII_DROP with the link side full");
    reg_expect(REG_IRQ_STATUS, 32'h0800, 32'h0800, "IRQ_STATUS link frame dropped for lack of room");
    rmii_clock_on = 1'b1;

    // The HDLC channel falls while a frame is sent: the frame leaves the
    // queue. Nine commits with the channel off: the ninth is refused.
    // Meanwhile the link frames held in queues 2 and 3 leave on RMII.
    reg_write(REG_IRQ_STATUS, '1);
    hdlc_host_send(hdlc_payload(12, 13));
    void'(hdlc_to_link_expected.pop_back());
    wait_cycles(HYPERFRAME / 2);
    reg_expect(REG_HDLC_TX_STATUS, 32'h0100_0000, 32'h0100_0000, "HDLC_TX_STATUS sending a frame");
    u_rec.hdlc_active = 1'b0;
    reg_write(REG_CTRL, LINK_EN | RATE_AUTO | RATE_WIDE | ETH_EN);
    reg_expect(REG_HDLC_TX_STATUS, 32'h010F_01FF, 32'h0000_0100, "HDLC_TX_STATUS after the channel fell in a frame");
    for (int i = 0; i < 8; i++)
      hdlc_host_send(hdlc_payload(2, 40 + i));
    reg_expect(REG_HDLC_TX_STATUS, 32'h000F_01FF, 32'h0008_0000, "HDLC_TX_STATUS with eight frames waiting");
    reg_write(REG_HDLC_TX_DATA, 32'h0000_5A5A);
    reg_write(REG_HDLC_TX_COMMIT, 2);
    reg_expect(REG_HDLC_TX_STATUS, 32'h000F_0000, 32'h0008_0000, "HDLC_TX_STATUS after a ninth commit");

    begin
      longint unsigned limit = cycle + 4 * HYPERFRAME;
      while (eth_to_rmii_expected.size() > 0 && cycle < limit)
        wait_cycles(500);
    end
    check_equal(eth_to_rmii_expected.size(), 0, "link frames still missing on RMII after its clock returned");

    // HDLC back on and Ethernet off. Nine HDLC frames each way with no
    // release: eight stored, one dropped. Meanwhile frames from RMII wait
    // until both queues fill, then drop; 500-byte frames fill the SRAM
    // after four a queue, whatever the descriptor depth, behind a short one.
    u_rec.hdlc_rx = new();
    u_rec.hdlc_active = 1'b1;
    reg_write(REG_CTRL, LINK_EN | RATE_AUTO | RATE_WIDE | HDLC_EN);
    wait_cycles(HYPERFRAME);
    for (int i = 0; i < 9; i++)
      u_rec.hdlc_tx.send(hdlc_payload(2, 20 + i));
    for (int i = 0; i < 8; i++)
      hdlc_to_host_expected.push_back(hdlc_payload(2, 20 + i));
    eth_drops_allowed = 1'b1;
    read_value = 0;
    eth_from_rmii(ethernet_frame(64, 99));
    while (read_value[15:0] == 0 && sent < 12) begin
      eth_from_rmii(ethernet_frame(500, 100 + sent));
      sent++;
      if (sent >= 8)
        reg_read(REG_ETH_RMII_DROP);
    end
    check(read_value[15:0] > 0, $sformatf("no RMII frame dropped after %0d with the channel off", sent + 1));
    dropped = read_value[15:0];
    reg_expect(REG_ETH_RMII_RX, 32'hFFFF, sent + 1 - dropped, "ETH_RMII_RX frames accepted with the channel off");
    wait_frames(8 * HYPERFRAME, "HDLC with the receive queue full", 1'b0);
    wait_cycles(HYPERFRAME / 2);
    reg_expect(REG_HDLC_COUNTERS, 32'hFF00_00FF, 32'h0100_0008, "HDLC_COUNTERS with the receive queue full");
    reg_expect(REG_IRQ_STATUS, 32'h0C00, 32'h0C00, "IRQ_STATUS HDLC and Ethernet frames dropped");
    hdlc_host_receive();
    check_equal(hdlc_to_host_expected.size(), 0, "HDLC frames missing at the host after the full queue");
    check_equal(hdlc_to_link_expected.size(), 0, "HDLC frames from the host missing on the link");
    check_equal(hdlc_to_link_seen, 11, "HDLC frames on the link with a refused ninth commit");

    // The first queued RMII frame leaves first once Ethernet returns; the
    // rest are not waited for
    seen_before = eth_to_link_seen;
    reg_write(REG_CTRL, LINK_EN | RATE_AUTO | RATE_WIDE | ETH_EN | HDLC_EN);
    wait_cycles(HYPERFRAME / 2);
    check(eth_to_link_seen > seen_before, "queued RMII frames not sent once the channel returned");
    check_equal(eth_to_link_skipped, 0, "queued RMII frames lost before the first drop");
    eth_to_link_expected.delete();
  endtask

  // Reset values, SPI around rst_n, and each domain's reset alone in traffic
  logic [79:0] register_cases [64];

  // The arrival of one access per trial, against the time of the access
  // after the last sclk edge of the soft-reset write: late ones must all
  // arrive, early ones may not, and nothing may arrive in part. The reset ends
  // at most 16 + 16 clk_core cycles and the synchronisers after that edge.
  function automatic void check_release(bit arrived[$], real at_ns[$], real bound_ns, string what);
    int first = -1;
    foreach (arrived[k])
      if (arrived[k] && first < 0)
        first = k;
    if (first < 0)
      fail($sformatf("%s: no access taken after the soft reset", what));
    else begin
      $display("%s: first access taken %0.1f ns after the soft-reset write, the one %0.1f ns after was refused",
               what, at_ns[first], (first > 0) ? at_ns[first - 1] : 0.0);
      check(at_ns[first] <= bound_ns, $sformatf("%s: first access taken %0.1f ns after the soft-reset write, the specification's end of reset is %0.1f ns",
                                               what, at_ns[first], bound_ns));
    end
    foreach (arrived[k])
      if (first >= 0 && k > first && !arrived[k])
        fail($sformatf("%s: access at %0.1f ns lost after one at %0.1f ns was taken", what, at_ns[k], at_ns[first]));
  endfunction

  task automatic run_resets();
    bit arrived[$];
    real access_ns[$];
    int checked;
    chip_reset();
    u_ul.sending = 1'b1;

    // Reset values, as the reference model lists them; unmapped words read 0
    $readmemh("tests/cases/registers.hex", register_cases);
    u_spi.read_words(16'h0000, 64);
    for (int i = 0; i < 64 && register_cases[i][79:64] != 16'hFFFF; i++) begin
      logic [15:0] address = register_cases[i][79:64];
      logic [31:0] mask = register_cases[i][31:0];
      if (address < 64 && (u_spi.words[address] & mask) != (register_cases[i][63:32] & mask))
        fail($sformatf("reset value of register 0x%04h: read 0x%08h, expected 0x%08h under 0x%08h",
                       address, u_spi.words[address], register_cases[i][63:32], mask));
    end
    foreach (u_spi.words[address])
      if ((address == 16'h000F || (address > 16'h0010 && address < 16'h0020) || (address > 16'h0025 && address < 16'h0030)
           || address > 16'h0034) && u_spi.words[address] != 0)
        fail($sformatf("unmapped address 0x%04h read 0x%08h", address, u_spi.words[address]));

    // A write and a read at the earliest time after rst_n. An asynchronous
    // reset may cut a dl_iq_clk pulse short.
    u_dl.armed = 1'b0;
    rst_n = 1'b0;
    wait_cycles(10);
    rst_n = 1'b1;
    #200.0;
    reg_write(REG_IRQ_ENABLE, 32'h2AAA);
    reg_expect(REG_IRQ_ENABLE, '1, 32'h2AAA, "IRQ_ENABLE written 200 ns after rst_n");
    rst_n = 1'b0;
    wait_cycles(10);
    rst_n = 1'b1;
    #200.0;
    reg_expect(REG_ID, '1, 32'h4350_5249, "ID read 200 ns after rst_n");
    reg_expect(REG_IRQ_ENABLE, '1, 32'h0, "IRQ_ENABLE after rst_n");

    // rst_n rises while a write transfer runs on: the transfer is ignored
    fork
      begin
        logic [31:0] values[$];
        values.push_back(32'h0000_0005);
        values.push_back(32'h0000_0003);
        u_spi.write_words(REG_L1_TX, values);
      end
      begin
        #(30 * 50.0);
        rst_n = 1'b0;
        #(10 * 50.0);
        rst_n = 1'b1;
      end
    join
    reg_expect(REG_L1_TX, '1, 0, "L1_TX after a write cut by rst_n");
    reg_expect(REG_ALARM_MASK, '1, 32'h1F, "ALARM_MASK after a write cut by rst_n");
    reg_write(REG_L1_TX, 32'h4);
    reg_expect(REG_L1_TX, '1, 32'h4, "L1_TX written after the cut transfer");

    // spi_cs_n rises in the second word: the first is written, the second
    // is not. The next transfer follows after the shortest high time.
    begin
      logic [31:0] values[$];
      values.push_back(32'h0000_0001);
      values.push_back(32'h0000_000A);
      u_spi.gap_ns = 100.0;
      u_spi.write_words(REG_L1_TX, values, 24 + 32 + 20);
    end
    reg_expect(REG_L1_TX, '1, 32'h1, "L1_TX, the complete word of a cut transfer");
    reg_expect(REG_ALARM_MASK, '1, 32'h1F, "ALARM_MASK, the partial word of a cut transfer");
    u_spi.gap_ns = 110.0;
    reg_write(REG_L1_TX, 32'h0);
    u_dl.armed = 1'b1;

    // The link in traffic
    bring_up(1'b1, 0, 0);
    steady_start();
    wait_cycles(HYPERFRAME);
    steady_check("before the soft resets", 1'b1);

    // RMII domain: one frame per trial, its carrier rising at a later time
    // against the soft-reset write each trial, from before the write takes
    // effect to after the reset ends. A frame whose carrier rises before the
    // reset ends is ignored to its end and counted nowhere; a later one is
    // taken. The next trial's reset clears the queues, so a frame is known
    // taken from ETH_RMII_RX, which the reset clears too, and frames cut on
    // the link are not judged.
    eth_drops_allowed = 1'b1;
    eth_cuts_allowed = 1'b1;
    for (int k = 0; k < 24; k++) begin
      byte unsigned frame[$] = ethernet_frame(64, 500 + k);
      real carrier_ns = 0.0;
      fork
        reg_write(REG_SOFT_RESET, 32'h8);
        begin
          // the write's last sclk edge comes 2805 ns after its start
          #(2805.0 - 80.0 + 20.0 * k);
          fork
            u_rmii.send(frame, 48);
            begin
              @(posedge rmii_crs_dv);
              carrier_ns = $realtime;
            end
          join
        end
      join
      access_ns.push_back(carrier_ns - u_spi.last_edge_ns);
      eth_to_link_expected.push_back(frame);
      reg_read(REG_ETH_RMII_RX);
      check(read_value == 0 || read_value == 1, $sformatf("ETH_RMII_RX read 0x%08h for one frame sent", read_value));
      arrived.push_back(read_value == 1);
    end
    wait_cycles(HYPERFRAME / 2);
    eth_drops_allowed = 1'b0;
    eth_cuts_allowed = 1'b0;
    eth_to_link_expected.delete();
    check_release(arrived, access_ns, 32 * period_ns + 4 * 20.0 + 20.0, "RMII soft reset");

    // Uplink domain: one burst per trial, started k ul_iq_clk cycles after
    // the soft-reset write
    arrived.delete();
    access_ns.delete();
    for (int k = 0; k < 24; k++) begin
      int first;
      u_ul.sending = 1'b0;
      wait_cycles(3 * 32);
      checked = ul_frames_checked;
      reg_write(REG_SOFT_RESET, 32'h4);
      repeat (k)
        @(posedge ul_iq_clk);
      first = u_ul.frame_number;
      u_ul.sending = 1'b1;
      // the mark goes out on the next falling edge and is sampled on the rising one
      @(negedge ul_iq_clk);
      access_ns.push_back($realtime + u_ul.period_ns / 2.0 - u_spi.last_edge_ns);
      wait_cycles(4 * 32);
      u_ul.sending = 1'b0;
      wait_cycles(4 * 32);
      check(ul_frames_checked - checked >= u_ul.frame_number - first - 1,
            $sformatf("uplink frames lost after the soft reset, trial %0d", k));
      arrived.push_back(ul_frames_checked - checked == u_ul.frame_number - first);
    end
    check_release(arrived, access_ns, 32 * period_ns + 4 * 16.276 + 16.276, "uplink soft reset");
    u_ul.sending = 1'b1;

    // rx_clk domain: sync drops at once, then returns with the same latencies.
    // The reset cuts an HDLC frame, which the far end must see end badly.
    hdlc_cut_start(60, "SOFT_RESET[0]");
    reg_write(REG_IRQ_STATUS, '1);
    reg_write(REG_SOFT_RESET, 32'h1);
    wait_cycles(40);
    check(!dl_iq_valid, "dl_iq_valid during the rx_clk soft reset");
    reg_expect(REG_IRQ_STATUS, 32'h0040, 32'h0040, "IRQ_STATUS sync lost after the rx_clk soft reset");
    dl_latencies.delete();
    u_rec.clear_receive_counts();
    wait_latencies(2, 4 * HYPERFRAME, "after the rx_clk soft reset", 1);
    expect_latencies(1'b1, "after the rx_clk soft reset");
    hdlc_cut_end("SOFT_RESET[0]");

    // clk_core link datapath: back to standby, host registers kept. The
    // write starts twice, half a dl_iq_clk period apart, so that the reset
    // meets dl_iq_clk once in each of its phases.
    for (int trial = 0; trial < 2; trial++) begin
      bit standby_seen = 1'b0;
      bit quiet = 1'b1;
      @(posedge dl_iq_clk);
      #(3.0 + trial * period_ns);
      reg_write(REG_SOFT_RESET, 32'h2);
      repeat (60) begin
        @(posedge clk_core);
        // The reset cuts the HDLC stream at any bit, so the far end restarts
        // its receiver once the link drops, as it would on any link loss
        if (!standby_seen && !phy_bench_pkg::pin_tx_enable && !phy_bench_pkg::pin_rx_enable) begin
          u_rec.hdlc_rx = new();
          standby_seen = 1'b1;
        end
        if (standby_seen && (dl_iq_valid || rmii_tx_en))
          quiet = 1'b0;
      end
      check(standby_seen, "PHY tx_enable and rx_enable not low in the clk_core soft reset");
      check(quiet, "dl_iq_valid or rmii_tx_en high in the clk_core soft reset");
      reg_expect(REG_CTRL, '1, LINK_EN | RATE_AUTO | RATE_WIDE | ETH_EN | HDLC_EN, "CTRL kept through the clk_core soft reset");
      reg_expect(REG_HDLC_COUNTERS, '1, 0, "HDLC_COUNTERS after the clk_core soft reset");
      reg_expect(REG_ETH_TX_COUNT, '1, 0, "ETH_TX_COUNT after the clk_core soft reset");
      dl_latencies.delete();
      u_rec.clear_receive_counts();
      wait_latencies(2, 4 * HYPERFRAME, "after the clk_core soft reset", 1);
      expect_latencies(1'b1, "after the clk_core soft reset");
    end

    // An HDLC frame cut by each reset of the link datapath. The two frames
    // queued after rst_n are checked in the window only.
    hdlc_cut_by_core_reset(1'b0, 80);
    hdlc_cut_by_core_reset(1'b1, 100);
  endtask
