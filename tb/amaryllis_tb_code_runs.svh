// Downlink under code errors (release 1.1), included in the module

  // Local-LOS windows of the flag count, 8,192 cycles each from the second
  // rising clk_core edge with rst_n high. Every flag or hyperframe start whose
  // window the bench needs lies LOS_WINDOW_MARGIN cycles or more from a window
  // end, so the window is known without the last cycle's count.
  localparam int LOS_WINDOW = 8192;
  localparam int LOS_WINDOW_MARGIN = 64;
  localparam int FLAG_BURST = 16;

  function automatic longint cycles_since_reset(real at_ns);
    return longint'($floor((at_ns - reset_end_ns) / period_ns + 0.5));
  endfunction

  function automatic bit near_window_end(longint at_cycle);
    longint phase = at_cycle % LOS_WINDOW;
    return phase < LOS_WINDOW_MARGIN || phase > LOS_WINDOW - LOS_WINDOW_MARGIN;
  endfunction

  // Receive line as the PHY model presents it on rx_data, one word per rx_clk
  // edge: the far end's word, or the model's noise while rate_sel differs
  // from the far end's rate. The noise generator is the model's, repeated.
  bit line_recording = 1'b0;
  logic [31:0] line_noise = 32'h1234_5678;
  longint unsigned line_edges = 0;
  logic [9:0] line_words[$];
  real line_times[$];

  always @(phy_bench_pkg::rx_edges) begin
    while (line_edges < phy_bench_pkg::rx_edges) begin
      automatic int unsigned entry = 0;
      automatic logic [9:0] word;
      line_edges++;
      line_noise = {line_noise[30:0], line_noise[31] ^ line_noise[21] ^ line_noise[1] ^ line_noise[0]};
      if (u_rec.line_queue.size() > phy_bench_pkg::rx_words.size())
        entry = u_rec.line_queue.pop_front();
      word = entry[9:0];
      if (phy_bench_pkg::rx_los || !phy_bench_pkg::pin_rx_enable)
        word = 10'd0;
      else if (phy_bench_pkg::pin_rate_sel != phy_bench_pkg::far_end_wide)
        word = line_noise[9:0];
      if (line_recording) begin
        line_words.push_back(word);
        line_times.push_back($realtime);
      end
    end
  end

  // Every downlink slot as the FPGA samples it, while slot_recording is set
  bit slot_recording = 1'b0;
  logic [17:0] slot_values[$];
  real slot_times[$];

  always @(posedge dl_iq_clk)
    if (slot_recording) begin
      slot_values.push_back({dl_iq_frame, dl_iq_valid, dl_iq_data});
      slot_times.push_back($realtime);
    end

  int code_errors_seen = 0;
  string code_first_error = "";

  function automatic void code_error(string text);
    code_errors_seen++;
    if (code_first_error == "")
      code_first_error = $sformatf("%s at %0.1f ns", text, $realtime);
    if (code_errors_seen <= 8)
      fail(text);
  endfunction

  // Far-end rate change under release 1.1. From the last hyperframe N whose
  // K28.5 was received the bench decodes the line as the chip does, at the
  // comma offset held in sync. Sync falls at the second K28.5 missing from
  // its place, and the 16th code flagged in one window mutes every word
  // whose last code comes after it. The words before that are the decoded
  // ones, 0 where one of their codes was flagged, and every slot after it
  // has valid low through the loss of sync.
  task automatic judge_rate_switch(int tag, bit chip_wide, real switch_ns);
    int codes_per_hf = chip_wide ? 8192 : 4096;
    int cycles_per_code = chip_wide ? 1 : 2;
    int mark = -1;
    int offset;
    logic [9:0] codes[$];
    bit flagged[$];
    logic [7:0] data[$];
    bit rd;
    int misses = 0;
    int sync_end = -1;
    int flags = 0;
    int window = -1;
    int window_flags = 0;
    int burst_code = -1;
    int first_muted = -1;
    longint edge0_cycle;
    real edge0_ns = u_rec.edge0_of_sequence[tag];
    int judged = 0;
    int valid_before = 0;
    int zeroed = 0;
    int valid_late = 0;

    foreach (line_times[i])
      if (mark < 0 && line_times[i] > u_rec.mark_time_of_sequence[tag] - 0.01
          && line_times[i] < u_rec.mark_time_of_sequence[tag] + 0.01)
        mark = i;
    if (mark < 0 || !u_rec.offset_of_sequence.exists(tag)) begin
      fail("rate switch: the line record does not hold the last K28.5 received");
      return;
    end
    offset = u_rec.offset_of_sequence[tag];
    for (int i = mark; i + 1 < line_words.size(); i++) begin
      logic [19:0] pair = {line_words[i + 1], line_words[i]};
      codes.push_back(pair[offset +: 10]);
    end
    if (codes.size() == 0 || (codes[0] != COMMA_NEGATIVE && codes[0] != COMMA_POSITIVE)) begin
      fail("rate switch: no K28.5 at the recorded mark");
      return;
    end

    // Decoder and framer over the recorded codes
    rd = (codes[0] == COMMA_POSITIVE);
    foreach (codes[j]) begin
      received_t received = receive_8b10b(codes[j], rd);
      rd = received.rd;
      flagged.push_back(received.flagged);
      data.push_back(received.data);
      if (j > 0 && j % codes_per_hf == 0 && sync_end < 0) begin
        if (codes[j] == COMMA_NEGATIVE || codes[j] == COMMA_POSITIVE)
          misses = 0;
        else begin
          misses++;
          if (misses == 2)
            sync_end = j;
        end
      end
    end
    if (sync_end < 0) begin
      fail("rate switch: the line record ends before the second missing K28.5");
      return;
    end

    // The code that starts the burst mute
    edge0_cycle = cycles_since_reset(edge0_ns);
    for (int j = 0; j < sync_end; j++) begin
      longint at = edge0_cycle + j * cycles_per_code;
      if (!flagged[j])
        continue;
      flags++;
      if (burst_code >= 0)
        continue;
      if (near_window_end(at)) begin
        fail($sformatf("rate switch: code %0d flagged %0d cycles from a window end, too near to judge", j,
                       at % LOS_WINDOW));
        return;
      end
      if (at / LOS_WINDOW != window) begin
        window = at / LOS_WINDOW;
        window_flags = 0;
      end
      window_flags++;
      if (window_flags == FLAG_BURST)
        burst_code = j;
    end
    if (burst_code < 0) begin
      fail("rate switch: fewer than 16 codes flagged in one window before sync fell");
      return;
    end
    first_muted = chip_wide ? (burst_code + 1) / 2 : burst_code + 1;
    $display("rate switch: %0d codes flagged in sync, the 16th of its window is code %0d, first muted word %0d (X=%0d W=%0d)",
             flags, burst_code, first_muted, first_muted / 16, first_muted % 16);
    reg_expect(REG_CODE_ERRORS, 32'hFFFF, flags, "rate switch: CODE_ERRORS, the codes flagged while sync was held");

    // Slot by slot from W=1 of hyperframe N, as decoded before the burst
    // mute and with valid low after it
    foreach (slot_times[i]) begin
      int cycles = u_rec.cycles_between(edge0_ns, slot_times[i]) - IQ_LATENCY;
      int word;
      logic [17:0] expected = '0;
      if (cycles < 0)
        continue;
      if (cycles % 2 != 0) begin
        fail($sformatf("rate switch: downlink slot at %0.1f ns off the grid of hyperframe N", slot_times[i]));
        return;
      end
      word = cycles / 2 + 1;
      if (word % 16 != 0 && word < first_muted) begin
        int last = chip_wide ? 2 * word + 1 : word;
        bit zero = flagged[last] || (chip_wide && flagged[last - 1]);
        expected[16] = 1'b1;
        expected[17] = (word % 16 == 1);
        if (!zero)
          expected[15:0] = chip_wide ? {data[last], data[last - 1]} : {8'h00, data[last]};
        valid_before++;
        if (zero)
          zeroed++;
      end
      if (slot_times[i] > edge0_ns + (sync_end * cycles_per_code - 1) * period_ns && slot_values[i][16])
        valid_late++;
      if (slot_values[i] != expected)
        code_error($sformatf("rate switch: word %0d (X=%0d W=%0d) after hyperframe N's K28.5 sampled frame %0d valid %0d data %04h, expected %0d %0d %04h",
                             word, word / 16, word % 16, slot_values[i][17], slot_values[i][16], slot_values[i][15:0],
                             expected[17], expected[16], expected[15:0]));
      judged++;
    end
    check(judged > sync_end * cycles_per_code / 2 - 64,
          $sformatf("rate switch: %0d downlink slots judged up to the loss of sync", judged));
    check(valid_before > 0, "rate switch: no valid slot before the first muted word");
    check_equal(valid_late, 0, "rate switch: dl_iq_valid high at or after the second missing K28.5");
    check(u_rec.cycles_between(switch_ns, edge0_ns + 2 * first_muted * period_ns) < 200,
          "rate switch: first muted word more than 200 cycles after the switch");
    $display("rate switch: %0d slots judged, %0d valid before the burst mute with %0d zeroed", judged, valid_before, zeroed);
  endtask

  // Code errors with the far end at its rate. A checker follows every
  // downlink slot against a model of the two rules, built from the codes the
  // far end sent as the chip's decoder flags them.
  bit model_on = 1'b0;
  bit model_wide = 1'b1;
  int model_sequence = -1;
  int model_flag_next = 0;
  int model_hf_next = 0;
  longint model_window_end = 0;
  int model_count = 0;
  bit model_code_los = 1'b0;
  bit model_mute = 1'b0;
  int model_mute_starts = 0;
  int model_releases = 0;
  int model_slots = 0;
  int model_zeroed = 0;
  int model_changed = 0;
  int model_muted = 0;

  function automatic longint model_time(int hyperframe, int index);
    return cycles_since_reset(u_rec.edge0_of_sequence[hyperframe]) + index * (model_wide ? 1 : 2);
  endfunction

  // Applies the flags, window ends and hyperframe starts before a cycle
  function automatic void model_advance(longint horizon);
    forever begin
      longint flag_at = -1;
      longint start_at = -1;
      if (model_flag_next < u_rec.flag_sequences.size()
          && u_rec.edge0_of_sequence.exists(u_rec.flag_sequences[model_flag_next]))
        flag_at = model_time(u_rec.flag_sequences[model_flag_next], u_rec.flag_indices[model_flag_next]);
      if (u_rec.edge0_of_sequence.exists(model_hf_next))
        start_at = model_time(model_hf_next, 0);
      if (model_window_end < horizon && (flag_at < 0 || model_window_end <= flag_at)
          && (start_at < 0 || model_window_end <= start_at)) begin
        model_code_los = model_count >= FLAG_BURST;
        model_count = 0;
        model_window_end += LOS_WINDOW;
      end else if (start_at >= 0 && start_at < horizon && (flag_at < 0 || start_at <= flag_at)) begin
        if (near_window_end(start_at))
          code_error($sformatf("codeerr: hyperframe start %0d cycles from a window end", start_at % LOS_WINDOW));
        if (model_mute && !model_code_los && model_count < FLAG_BURST) begin
          model_mute = 1'b0;
          model_releases++;
        end
        model_hf_next++;
      end else if (flag_at >= 0 && flag_at < horizon) begin
        if (near_window_end(flag_at))
          code_error($sformatf("codeerr: flagged code %0d cycles from a window end", flag_at % LOS_WINDOW));
        if (model_count < FLAG_BURST) begin
          model_count++;
          if (model_count == FLAG_BURST && !model_mute) begin
            model_mute = 1'b1;
            model_mute_starts++;
          end
        end
        model_flag_next++;
      end else begin
        break;
      end
    end
  endfunction

  function automatic void model_start(bit wide);
    model_wide = wide;
    model_sequence = u_rec.hf_sequence;
    model_hf_next = u_rec.hf_sequence + 1;
    model_flag_next = u_rec.flag_sequences.size();
    model_window_end = (cycles_since_reset($realtime) / LOS_WINDOW + 1) * LOS_WINDOW;
    model_count = 0;
    model_code_los = 1'b0;
    model_mute = 1'b0;
    u_rec.start_line_model();
    model_on = 1'b1;
  endfunction

  always @(posedge dl_iq_clk) begin
    if (model_on && u_rec.edge0_of_sequence.exists(model_sequence)) begin
      automatic real now = $realtime;
      automatic int cycles;
      automatic int slot;
      automatic int position;
      automatic int w;
      automatic logic [17:0] expected = '0;
      automatic logic [17:0] seen = {dl_iq_frame, dl_iq_valid, dl_iq_data};
      while (u_rec.edge0_of_sequence.exists(model_sequence + 1)
             && now > u_rec.edge0_of_sequence[model_sequence + 1] + (IQ_LATENCY - 0.5) * period_ns)
        model_sequence++;
      cycles = u_rec.cycles_between(u_rec.edge0_of_sequence[model_sequence], now) - IQ_LATENCY;
      if (cycles >= 0) begin
        slot = cycles / 2;
        position = slot / 16;
        w = slot % 16 + 1;
        if (cycles % 2 != 0 || position > 255) begin
          code_error($sformatf("codeerr: downlink slot at %0.1f ns off the slot grid", now));
        end else if (w < 16) begin
          automatic int key = model_sequence * 4096 + 16 * position + w;
          automatic int last = (16 * position + w) * (model_wide ? 2 : 1) + (model_wide ? 1 : 0);
          automatic int h = u_rec.hfn_of_sequence[model_sequence];
          model_advance(model_time(model_sequence, last));
          if (!model_mute) begin
            expected[17] = (w == 1);
            expected[16] = 1'b1;
            if (u_rec.flagged_words.exists(key)) begin
              model_zeroed++;
            end else if (u_rec.received_words.exists(key)) begin
              expected[15:0] = u_rec.received_words[key];
              model_changed++;
            end else begin
              if (u_rec.sent_iq_hfn[h % 4] != h)
                code_error($sformatf("codeerr: words of HFN %0d no longer kept", h));
              expected[15:0] = u_rec.sent_iq[h % 4][16 * position + w];
            end
          end else begin
            model_muted++;
          end
          model_slots++;
        end
        if (seen != expected)
          code_error($sformatf("codeerr: HFN %0d X=%0d W=%0d sampled frame %0d valid %0d data %04h, expected %0d %0d %04h",
                               u_rec.hfn_of_sequence[model_sequence], position, w, seen[17], seen[16], seen[15:0],
                               expected[17], expected[16], expected[15:0]));
      end
    end
  end

  // Link-up with hyperframe starts near the middle of a window, so that
  // the window ends fall near X=128 and every fault is placed clear of them
  int window_end_x = 128;

  task automatic code_link_up(bit wide, int offset_bits);
    longint now_phase = cycles_since_reset($realtime) % LOS_WINDOW;
    int eb_delay = wide ? EB_DELAY_WIDE : EB_DELAY_NARROW;
    int best = LOS_WINDOW;
    int start_x;
    longint phase;
    for (int target = 2048; target <= 6144; target += 32) begin
      int lead = int'((target - now_phase - 8 - eb_delay + 2 * LOS_WINDOW) % LOS_WINDOW);
      if (lead >= 400 && lead < best)
        best = lead;
    end
    start_x = (256 - best / 32) % 256;
    relink(wide, offset_bits, 0, 0.5, start_x);
    wait_sync(3 * HYPERFRAME, "code-error link-up");
    wait_cycles(100);
    phase = cycles_since_reset(u_rec.edge0_of_sequence[u_rec.hf_sequence]) % LOS_WINDOW;
    check(phase > 1024 && phase < LOS_WINDOW - 1024,
          $sformatf("codeerr: hyperframe starts %0d cycles into the window", phase));
    window_end_x = int'((LOS_WINDOW - phase) / 32);
  endtask

  // Waits until the far end has sent X of hyperframe h
  task automatic wait_sent(int h, int position);
    longint unsigned limit = cycle + 4 * HYPERFRAME;
    while (!(u_rec.hfn == h && u_rec.x >= position) && cycle < limit)
      wait_cycles(16);
  endtask

  function automatic int fault_key(int h, int position, int w, int byte_index);
    return ((h * 256 + position) * 16 + w) * 2 + byte_index;
  endfunction

  task automatic run_codeerr();
    int h;
    int first;
    int first_flag;
    chip_reset();
    reg_write(REG_CTRL, LINK_EN | RATE_WIDE);
    code_link_up(1'b1, 3);
    u_rec.clear_receive_counts();
    dl_latencies.delete();
    reg_write(REG_CODE_ERRORS, 0);
    reg_write(REG_IRQ_STATUS, '1);
    model_start(1'b1);
    first_flag = u_rec.flag_sequences.size();
    h = (u_rec.hfn + 1) % 150;

    // 1228.8 Mbit/s, first window: 13 codes alone in their words, one that
    // leaves the decoder at the wrong running disparity so that a later code
    // is flagged too, and one changed into another data code, which passes
    // with its new value: 15 flagged codes and no burst mute
    for (int i = 0; i < 13; i++)
      u_rec.faults[fault_key(h, 8 + 3 * i, (i == 0) ? 1 : ((i == 1) ? 15 : 1 + 4 * i % 15), i % 2)] = u_rec.FAULT_KEEP_RD;
    u_rec.faults[fault_key(h, 50, 7, 1)] = u_rec.FAULT_FLIP_RD;
    u_rec.faults[fault_key(h, 52, 3, 0)] = u_rec.FAULT_OTHER_DATA;

    // Second window: 14 codes, then a K28.5 three bits into the code after
    // the high code of W=9, whose two codes are the 15th and the 16th. W=9
    // leaves with data 0 and the burst mute starts at W=10.
    first = window_end_x + 4;
    for (int i = 0; i < 14; i++)
      u_rec.faults[fault_key(h, first + i, 2 + i % 12, i % 2)] = u_rec.FAULT_KEEP_RD;
    u_rec.faults[fault_key(h, first + 16, 9, 1)] = u_rec.FAULT_COMMA_HEAD;
    u_rec.faults[fault_key(h, first + 16, 10, 0)] = u_rec.FAULT_COMMA_TAIL;

    // The burst mute holds through the next window, which has code_los, and
    // ends at the first hyperframe start after one without; there a burst
    // of 20 spans two windows, 10 in each, and mutes only its words
    for (int i = 0; i < 10; i++) begin
      u_rec.faults[fault_key((h + 3) % 150, window_end_x - 14 + i, 4 + i, i % 2)] = u_rec.FAULT_KEEP_RD;
      u_rec.faults[fault_key((h + 3) % 150, window_end_x + 4 + i, 14 - i, i % 2)] = u_rec.FAULT_KEEP_RD;
    end

    wait_sent(h, first + 20);
    wait_cycles(200);
    check_equal(u_rec.flag_sequences.size() - first_flag, 31, "codeerr: codes flagged in the first two windows, as the far end counts them");
    reg_expect(REG_CODE_ERRORS, 32'hFFFF, 31, "codeerr: CODE_ERRORS after 15 and 16 flagged codes");
    reg_expect(REG_L1_STATUS, 32'h100, 32'h000, "codeerr: L1_STATUS local LOS after 15 flagged codes in a window");
    reg_expect(REG_LINK_STATUS, 32'h10, 32'h10, "codeerr: hyperframe sync through the K28.5 at another offset");
    reg_expect(REG_EB_STATUS, 32'h000F_0000, 3 << 16, "codeerr: comma offset after the K28.5 at another offset");
    wait_sent((h + 1) % 150, window_end_x + 8);
    reg_expect(REG_L1_STATUS, 32'h100, 32'h100, "codeerr: L1_STATUS local LOS after 16 flagged codes in a window");
    reg_expect(REG_IRQ_STATUS, 32'h2042, 32'h2002, "codeerr: IRQ_STATUS code error and LOS, no sync lost");
    check(alarm, "codeerr: alarm low in local LOS");
    wait_sent((h + 2) % 150, window_end_x + 8);
    reg_expect(REG_L1_STATUS, 32'h100, 32'h000, "codeerr: L1_STATUS local LOS after a window without code errors");
    reg_write(REG_IRQ_STATUS, '1);
    wait_sent((h + 4) % 150, window_end_x + 8);
    reg_expect(REG_L1_STATUS, 32'h100, 32'h000, "codeerr: L1_STATUS local LOS after 20 flagged codes over two windows");
    reg_expect(REG_IRQ_STATUS, 32'h2042, 32'h2000, "codeerr: IRQ_STATUS code error, no LOS or sync lost after the burst over two windows");
    reg_expect(REG_CODE_ERRORS, 32'hFFFF, 51, "codeerr: CODE_ERRORS after the burst over two windows");
    reg_expect(REG_EB_STATUS, 32'h000F_0000, 3 << 16, "codeerr: comma offset at the end");
    check_equal(model_mute_starts, 1, "codeerr: burst mutes at 1228.8 Mbit/s");
    check_equal(model_releases, 1, "codeerr: burst mute releases at 1228.8 Mbit/s");
    check(model_zeroed >= 40 && model_changed == 1, $sformatf("codeerr: %0d zeroed and %0d changed words judged", model_zeroed,
                                                              model_changed));
    check_equal(u_rec.rx_comma_errors, 0, "codeerr: misplaced transmitted K28.5");
    check_equal(u_rec.rx_sync_losses, 0, "codeerr: transmit stream lost");
    check_equal(u_rec.tx_unpaired_commas, 0, "codeerr: transmit K28.5 not locked to a received hyperframe");
    check(u_rec.tx_latencies.size() >= 5, "codeerr: too few transmit K28.5 latencies");
    expect_latencies(1'b1, "codeerr at 1228.8 Mbit/s");
    check(dl_latencies.size() >= 2, "codeerr: downlink frame strobes at X=0 after the burst mute");

    // 614.4 Mbit/s: a word is one code. Five words alone, then 16 codes in
    // the next window, the last at W=6: W=6 leaves with data 0 and the burst
    // mute starts at W=7.
    // The chip leaves sync before its rate changes, so it counts no noise
    model_on = 1'b0;
    u_rec.faults.delete();
    phy_bench_pkg::cdr_lock = 1'b0;
    wait_cycles(64);
    reg_write(REG_CTRL, LINK_EN);
    code_link_up(1'b0, 7);
    reg_write(REG_CODE_ERRORS, 0);
    model_start(1'b0);
    first_flag = u_rec.flag_sequences.size();
    h = (u_rec.hfn + 1) % 150;
    for (int i = 0; i < 5; i++)
      u_rec.faults[fault_key(h, 10 + 5 * i, 1 + 7 * i % 15, 0)] = u_rec.FAULT_KEEP_RD;
    first = window_end_x + 4;
    for (int i = 0; i < 15; i++)
      u_rec.faults[fault_key(h, first + i, 1 + i % 15, 0)] = u_rec.FAULT_KEEP_RD;
    u_rec.faults[fault_key(h, first + 16, 6, 0)] = u_rec.FAULT_KEEP_RD;
    wait_sent(h, first + 24);
    wait_cycles(100);
    check_equal(model_mute_starts, 2, "codeerr: burst mutes at 614.4 Mbit/s");
    check_equal(u_rec.flag_sequences.size() - first_flag, 21, "codeerr: codes flagged at 614.4 Mbit/s, as the far end counts them");
    reg_expect(REG_CODE_ERRORS, 32'hFFFF, 21, "codeerr: CODE_ERRORS at 614.4 Mbit/s");
    check(model_muted > 0, "codeerr: no muted slot judged at 614.4 Mbit/s");
    model_on = 1'b0;
    $display("codeerr: %0d slots judged, %0d words zeroed, %0d burst-muted, %0d changed", model_slots, model_zeroed,
             model_muted, model_changed);
  endtask
