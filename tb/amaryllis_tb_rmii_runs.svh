// Runs of amaryllis_tb for RMII receive around resets, included in the module

  localparam int RESET_BY_PIN = 0;
  localparam int RESET_BY_RMII = 1;
  localparam int RESET_BY_CORE = 2;
  localparam real RMII_BYTE_NS = 80.0;

  // Bytes of 0x00 and 0x55, whose dibits a receiver that starts among them
  // takes for a preamble
  function automatic byte_queue_t quiet_bytes(int count, int seed);
    byte unsigned data[$];
    for (int i = 0; i < count; i++) begin
      logic [31:0] h = hash32(32'h5157_0000 + seed * 4096 + i);
      data.push_back(h[3] ? 8'h55 : 8'h00);
    end
    return data;
  endfunction

  // 300 bytes: 40 quiet bytes, then 0x0D, whose dibits 01 and 11 make an SFD
  function automatic byte_queue_t false_sfd_frame(int seed);
    byte unsigned body[$] = quiet_bytes(40, seed);
    body.push_back(8'h0D);
    while (body.size() < 296) begin
      logic [31:0] h = hash32(seed * 4096 + body.size());
      body.push_back(h[7:0]);
    end
    return with_fcs(body);
  endfunction

  // A frame that carries quiet bytes, 55 55 55 55 55 55 55 D5 and the inner
  // frame with its FCS at its end, so that both frames end on one FCS.
  // CRC-32 is affine in the message bits, so source address bytes 8 to 11
  // are solved for by elimination over GF(2).
  function automatic byte_queue_t forged_frame(byte unsigned inner[$], int quiet, int seed);
    byte unsigned body[$] = {8'h02, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h02, 8'h21, 8'h00, 8'h00, 8'h00, 8'h00,
                             8'h88, 8'hB5};
    byte unsigned frame[$];
    logic [31:0] target = {inner[inner.size() - 1], inner[inner.size() - 2], inner[inner.size() - 3],
                           inner[inner.size() - 4]};
    logic [31:0] base;
    logic [31:0] wanted;
    logic [31:0] solution = '0;
    logic [31:0] pivot_value[$];
    logic [31:0] pivot_mix[$];
    int pivot_bit[$];

    body = {body, quiet_bytes(quiet, seed)};
    repeat (7)
      body.push_back(8'h55);
    body.push_back(8'hD5);
    for (int i = 0; i < inner.size() - 4; i++)
      body.push_back(inner[i]);

    // Effect of each of the 32 bits on the CRC, reduced to pivots
    base = crc32_ethernet(body);
    for (int j = 0; j < 32; j++) begin
      byte unsigned trial[$] = body;
      logic [31:0] value;
      logic [31:0] mix = 32'd1 << j;
      trial[8 + j / 8] = trial[8 + j / 8] ^ (8'h01 << (j % 8));
      value = crc32_ethernet(trial) ^ base;
      foreach (pivot_bit[k])
        if (value[pivot_bit[k]]) begin
          value ^= pivot_value[k];
          mix ^= pivot_mix[k];
        end
      if (value != 0) begin
        int b = 0;
        while (!value[b])
          b++;
        pivot_bit.push_back(b);
        pivot_value.push_back(value);
        pivot_mix.push_back(mix);
      end
    end

    // Each pivot's vector is clear at the pivots before it
    wanted = target ^ base;
    foreach (pivot_bit[k])
      if (wanted[pivot_bit[k]]) begin
        wanted ^= pivot_value[k];
        solution ^= pivot_mix[k];
      end
    for (int i = 0; i < 4; i++)
      body[8 + i] = solution[8 * i +: 8];
    frame = with_fcs(body);
    check(crc32_ethernet(body) == target && same_bytes(frame[frame.size() - inner.size():frame.size() - 1], inner),
          "forged frame: its FCS is not that of the inner frame");
    return frame;
  endfunction

  // The Ethernet words of the table hold /I/, so that the far end can watch
  // the channel through every link-up. The chip sends a queued frame as soon
  // as the channel is active in state E, before the bench sees state F.
  task automatic write_table_idle();
    for (int xs = 0; xs < 4; xs++) begin
      logic [31:0] values[$];
      for (int ns = u_rec.pointer; ns < 64; ns++) begin
        cw_table[64 * xs + ns] = 16'hFFFF;
        values.push_back(32'h0000_FFFF);
      end
      u_spi.write_words(CW_TX_TABLE + 64 * xs + u_rec.pointer, values);
    end
  endtask

  function automatic int data_byte_at(real at_ns);
    return int'($floor((at_ns - u_rmii.byte_start_ns[0]) / RMII_BYTE_NS));
  endfunction

  // One frame on RMII whose data byte release_byte is on the pins when the
  // reset ends. Bytes quiet_first to quiet_end - 1 are quiet. No byte of the
  // frame may be received, and the next frame must reach the link.
  task automatic rmii_reset_case(string what, int kind, byte unsigned frame[$], int quiet_first, int quiet_end,
                                 int release_byte, real output_delay_ns, int seed);
    byte unsigned next[$] = ethernet_frame(64 + seed % 40, seed);
    int seen_before = eth_to_link_seen;
    real end_first_ns;
    real end_last_ns;
    longint unsigned limit;

    u_rmii.output_delay_ns = output_delay_ns;
    if (kind != RESET_BY_RMII)
      u_rec.hdlc_active = 1'b0;

    // rst_n falls before the carrier rises. A soft reset's write is placed
    // so that its end falls in release_byte: the last sclk edge comes 2805 ns
    // after the write starts, the reset takes effect 0 to 16 cycles after it
    // and ends 16 cycles later, and the synchronisers release it within
    // 2 clk_core and 5 rmii_ref_clk cycles. The carrier rises on the next
    // rmii_ref_clk edge after the frame starts, 10 ns later on average.
    if (kind == RESET_BY_PIN) begin
      u_dl.armed = 1'b0;
      fork
        u_rmii.send(frame, 48);
        begin
          rst_n = 1'b0;
          wait (u_rmii.byte_on_pins == release_byte);
          #(RMII_BYTE_NS / 2.0);
          rst_n = 1'b1;
          end_first_ns = $realtime;
          end_last_ns = $realtime + 5 * 20.0;
        end
      join
      u_dl.armed = 1'b1;
    end else begin
      real lead_ns = 2805.0 + 25.0 * period_ns + 50.0 - 10.0 - output_delay_ns
                     - (32 + 4 * release_byte) * 20.0 - RMII_BYTE_NS / 2.0;
      fork
        begin
          if (lead_ns < 0.0)
            #(-lead_ns);
          reg_write(REG_SOFT_RESET, (kind == RESET_BY_RMII) ? 32'h8 : 32'h2);
        end
        begin
          if (lead_ns > 0.0)
            #(lead_ns);
          u_rmii.send(frame, 48);
        end
      join
      end_first_ns = u_spi.last_edge_ns + 16.0 * period_ns;
      end_last_ns = u_spi.last_edge_ns + 34.0 * period_ns + 5 * 20.0;
    end
    $display("%s: the reset ends in data bytes %0d to %0d, the quiet bytes are %0d to %0d", what,
             data_byte_at(end_first_ns), data_byte_at(end_last_ns), quiet_first, quiet_end - 1);
    check(data_byte_at(end_first_ns) > quiet_first && data_byte_at(end_last_ns) < quiet_end,
          {what, ": the reset does not end inside the quiet bytes"});

    // Nothing of the frame is counted, and the next one is taken
    reg_expect(REG_ETH_RMII_RX, '1, 0, {what, ": ETH_RMII_RX after the frame"});
    eth_from_rmii(next);
    reg_expect(REG_ETH_RMII_RX, '1, 1, {what, ": ETH_RMII_RX after the next frame"});

    // Link back up after rst_n and SOFT_RESET[1], the far end's HDLC
    // receiver restarted since the reset cut a flag
    if (kind == RESET_BY_PIN) begin
      u_rec.hdlc_rx = new();
      bring_up(1'b1, 0, 0);
    end else if (kind == RESET_BY_CORE) begin
      u_rec.hdlc_rx = new();
      wait_state(STATE_F, 8 * HYPERFRAME, {what, ": link-up after the reset"});
      u_rec.hdlc_active = 1'b1;
    end

    // Only the next frame goes out on the link
    limit = cycle + 3 * HYPERFRAME;
    while (eth_to_link_expected.size() > 0 && cycle < limit)
      wait_cycles(256);
    wait_cycles(500);
    check_equal(eth_to_link_expected.size(), 0, {what, ": next frame still missing on the link"});
    check_equal(eth_to_link_seen - seen_before, 1, {what, ": frames on the link"});
    reg_expect(REG_ETH_TX_COUNT, '1, 32'h0001_0000, {what, ": ETH_TX_COUNT, link and RMII"});
    eth_to_link_expected.delete();
  endtask

  // A frame already in its data when a reset of the RMII receiver ends
  task automatic run_rmiireset();
    byte unsigned inner[$] = ethernet_frame(100, 710);
    chip_reset();
    write_table_idle();
    u_rec.eth_active = 1'b1;

    rmii_reset_case("rst_n released in data byte 20", RESET_BY_PIN, false_sfd_frame(1), 0, 40, 20, 1.0, 701);
    rmii_reset_case("SOFT_RESET[3] ending in data byte 20", RESET_BY_RMII, false_sfd_frame(2), 0, 40, 20, 12.0, 702);
    rmii_reset_case("SOFT_RESET[1] ending in data byte 20", RESET_BY_CORE, false_sfd_frame(3), 0, 40, 20, 6.0, 703);

    // The payload holds a whole frame after a preamble
    rmii_reset_case("forged inner frame, rst_n", RESET_BY_PIN, forged_frame(inner, 40, 4), 14, 54, 34, 12.0, 704);
    rmii_reset_case("forged inner frame, SOFT_RESET[3]", RESET_BY_RMII, forged_frame(inner, 40, 5), 14, 54, 34, 1.0,
                    705);
    u_rmii.output_delay_ns = 6.0;
  endtask
