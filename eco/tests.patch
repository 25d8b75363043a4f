Release 1.1 bench changes (apply with patch -p1 after eco/rtl.patch; patch skips this list)

Checks changed because the release 1.1 rules change their outcome:
- test=slips, rate_switch_words: release 1.0's last frame strobe at X=255 of
  hyperframe N+1, the valid-word counts around it and the count of noise
  frames are replaced by judge_rate_switch, which decodes the recorded line
  as the chip does and checks every slot from hyperframe N: decoded words
  before the burst mute (0 where a code was flagged), the first muted slot
  after the 16th flag of a window, valid low through the second missing
  K28.5, and CODE_ERRORS equal to the flags counted in sync. The switch waits
  until its flags lie clear of a window end.

Checks added:
- test=codeerr (new run): word mute at 1228.8 and 614.4 Mbit/s, a code that
  flips the decoder's disparity and its second flag, a valid substitution, 15
  flags in a window, 16 with the burst mute and its release, 20 over two
  windows, and a K28.5 three bits off the comma offset inside a burst.
- rec_peer: faults by position, the decoder's view of the sent codes, a copy
  of the PHY model's receive queue and the comma offset of each mark.
- link_code_pkg: receive_8b10b, one code as the chip's decoder takes it.

Runs judged as in release 1.0: test=cw (20 bad codes, 23 flags, burst mute
while its downlink is not judged slot by slot) and every other run, which
puts no code error on the link while sync is held.

diff --git a/tb/amaryllis_tb.sv b/tb/amaryllis_tb.sv
index 045f0d7..f367d4b 100644
--- a/tb/amaryllis_tb.sv
+++ b/tb/amaryllis_tb.sv
@@ -313,6 +313,7 @@ module amaryllis_tb;
   bit powered = 1'b0;
   bit tick_armed = 1'b0;
   bit table_written = 1'b0;
+  real reset_end_ns = 0.0;
 
   task automatic chip_reset();
     phy_bench_pkg::pll_lock = 1'b1;
@@ -333,6 +334,7 @@ module amaryllis_tb;
     phy_bench_pkg::cdr_lock = 1'b0;
     wait_cycles(20);
     rst_n = 1'b1;
+    reset_end_ns = $realtime;
     wait_cycles(30);
     u_dl.armed = 1'b1;
     u_rmii.armed = 1'b1;
@@ -350,6 +352,7 @@ module amaryllis_tb;
   `include "amaryllis_tb_spec_runs.svh"
   `include "amaryllis_tb_runs.svh"
   `include "amaryllis_tb_mutant_runs.svh"
+  `include "amaryllis_tb_code_runs.svh"
 
   initial begin
     #1;
@@ -359,6 +362,7 @@ module amaryllis_tb;
     case (test_name)
       "ulphase", "ulfull", "testmode": watchdog_cycles = 60000;
       "comma", "rate614", "workload": watchdog_cycles = 200000;
+      "codeerr": watchdog_cycles = 150000;
       "cm", "resets": watchdog_cycles = 400000;
       default: watchdog_cycles = 320000;
     endcase
@@ -374,6 +378,7 @@ module amaryllis_tb;
       "resets": run_resets();
       "ulfull": run_ulfull();
       "testmode": run_testmode();
+      "codeerr": run_codeerr();
       default: fail($sformatf("no run named %s", test_name));
     endcase
     finish_run();
diff --git a/tb/amaryllis_tb_code_runs.svh b/tb/amaryllis_tb_code_runs.svh
new file mode 100644
index 0000000..e39ce37
--- /dev/null
+++ b/tb/amaryllis_tb_code_runs.svh
@@ -0,0 +1,475 @@
+// Downlink under code errors (release 1.1), included in the module
+
+  // Local-LOS windows of the flag count, 8,192 cycles each from the second
+  // rising clk_core edge with rst_n high. Every flag or hyperframe start whose
+  // window the bench needs lies LOS_WINDOW_MARGIN cycles or more from a window
+  // end, so the window is known without the last cycle's count.
+  localparam int LOS_WINDOW = 8192;
+  localparam int LOS_WINDOW_MARGIN = 64;
+  localparam int FLAG_BURST = 16;
+
+  function automatic longint cycles_since_reset(real at_ns);
+    return longint'($floor((at_ns - reset_end_ns) / period_ns + 0.5));
+  endfunction
+
+  function automatic bit near_window_end(longint at_cycle);
+    longint phase = at_cycle % LOS_WINDOW;
+    return phase < LOS_WINDOW_MARGIN || phase > LOS_WINDOW - LOS_WINDOW_MARGIN;
+  endfunction
+
+  // Receive line as the PHY model presents it on rx_data, one word per rx_clk
+  // edge: the far end's word, or the model's noise while rate_sel differs
+  // from the far end's rate. The noise generator is the model's, repeated.
+  bit line_recording = 1'b0;
+  logic [31:0] line_noise = 32'h1234_5678;
+  longint unsigned line_edges = 0;
+  logic [9:0] line_words[$];
+  real line_times[$];
+
+  always @(phy_bench_pkg::rx_edges) begin
+    while (line_edges < phy_bench_pkg::rx_edges) begin
+      automatic int unsigned entry = 0;
+      automatic logic [9:0] word;
+      line_edges++;
+      line_noise = {line_noise[30:0], line_noise[31] ^ line_noise[21] ^ line_noise[1] ^ line_noise[0]};
+      if (u_rec.line_queue.size() > phy_bench_pkg::rx_words.size())
+        entry = u_rec.line_queue.pop_front();
+      word = entry[9:0];
+      if (phy_bench_pkg::rx_los || !phy_bench_pkg::pin_rx_enable)
+        word = 10'd0;
+      else if (phy_bench_pkg::pin_rate_sel != phy_bench_pkg::far_end_wide)
+        word = line_noise[9:0];
+      if (line_recording) begin
+        line_words.push_back(word);
+        line_times.push_back($realtime);
+      end
+    end
+  end
+
+  // Every downlink slot as the FPGA samples it, while slot_recording is set
+  bit slot_recording = 1'b0;
+  logic [17:0] slot_values[$];
+  real slot_times[$];
+
+  always @(posedge dl_iq_clk)
+    if (slot_recording) begin
+      slot_values.push_back({dl_iq_frame, dl_iq_valid, dl_iq_data});
+      slot_times.push_back($realtime);
+    end
+
+  int code_errors_seen = 0;
+  string code_first_error = "";
+
+  function automatic void code_error(string text);
+    code_errors_seen++;
+    if (code_first_error == "")
+      code_first_error = $sformatf("%s at %0.1f ns", text, $realtime);
+    if (code_errors_seen <= 8)
+      fail(text);
+  endfunction
+
+  // Far-end rate change under release 1.1. From the last hyperframe N whose
+  // K28.5 was received the bench decodes the line as the chip does, at the
+  // comma offset held in sync. Sync falls at the second K28.5 missing from
+  // its place, and the 16th code flagged in one window mutes every word
+  // whose last code comes after it. The words before that are the decoded
+  // ones, 0 where one of their codes was flagged, and every slot after it
+  // has valid low through the loss of sync.
+  task automatic judge_rate_switch(int tag, bit chip_wide, real switch_ns);
+    int codes_per_hf = chip_wide ? 8192 : 4096;
+    int cycles_per_code = chip_wide ? 1 : 2;
+    int mark = -1;
+    int offset;
+    logic [9:0] codes[$];
+    bit flagged[$];
+    logic [7:0] data[$];
+    bit rd;
+    int misses = 0;
+    int sync_end = -1;
+    int flags = 0;
+    int window = -1;
+    int window_flags = 0;
+    int burst_code = -1;
+    int first_muted = -1;
+    longint edge0_cycle;
+    real edge0_ns = u_rec.edge0_of_sequence[tag];
+    int judged = 0;
+    int valid_before = 0;
+    int zeroed = 0;
+    int valid_late = 0;
+
+    foreach (line_times[i])
+      if (mark < 0 && line_times[i] > u_rec.mark_time_of_sequence[tag] - 0.01
+          && line_times[i] < u_rec.mark_time_of_sequence[tag] + 0.01)
+        mark = i;
+    if (mark < 0 || !u_rec.offset_of_sequence.exists(tag)) begin
+      fail("rate switch: the line record does not hold the last K28.5 received");
+      return;
+    end
+    offset = u_rec.offset_of_sequence[tag];
+    for (int i = mark; i + 1 < line_words.size(); i++) begin
+      logic [19:0] pair = {line_words[i + 1], line_words[i]};
+      codes.push_back(pair[offset +: 10]);
+    end
+    if (codes.size() == 0 || (codes[0] != COMMA_NEGATIVE && codes[0] != COMMA_POSITIVE)) begin
+      fail("rate switch: no K28.5 at the recorded mark");
+      return;
+    end
+
+    // Decoder and framer over the recorded codes
+    rd = (codes[0] == COMMA_POSITIVE);
+    foreach (codes[j]) begin
+      received_t received = receive_8b10b(codes[j], rd);
+      rd = received.rd;
+      flagged.push_back(received.flagged);
+      data.push_back(received.data);
+      if (j > 0 && j % codes_per_hf == 0 && sync_end < 0) begin
+        if (codes[j] == COMMA_NEGATIVE || codes[j] == COMMA_POSITIVE)
+          misses = 0;
+        else begin
+          misses++;
+          if (misses == 2)
+            sync_end = j;
+        end
+      end
+    end
+    if (sync_end < 0) begin
+      fail("rate switch: the line record ends before the second missing K28.5");
+      return;
+    end
+
+    // The code that starts the burst mute
+    edge0_cycle = cycles_since_reset(edge0_ns);
+    for (int j = 0; j < sync_end; j++) begin
+      longint at = edge0_cycle + j * cycles_per_code;
+      if (!flagged[j])
+        continue;
+      flags++;
+      if (burst_code >= 0)
+        continue;
+      if (near_window_end(at)) begin
+        fail($sformatf("rate switch: code %0d flagged %0d cycles from a window end, too near to judge", j,
+                       at % LOS_WINDOW));
+        return;
+      end
+      if (at / LOS_WINDOW != window) begin
+        window = at / LOS_WINDOW;
+        window_flags = 0;
+      end
+      window_flags++;
+      if (window_flags == FLAG_BURST)
+        burst_code = j;
+    end
+    if (burst_code < 0) begin
+      fail("rate switch: fewer than 16 codes flagged in one window before sync fell");
+      return;
+    end
+    first_muted = chip_wide ? (burst_code + 1) / 2 : burst_code + 1;
+    $display("rate switch: %0d codes flagged in sync, the 16th of its window is code %0d, first muted word %0d (X=%0d W=%0d)",
+             flags, burst_code, first_muted, first_muted / 16, first_muted % 16);
+    reg_expect(REG_CODE_ERRORS, 32'hFFFF, flags, "rate switch: CODE_ERRORS, the codes flagged while sync was held");
+
+    // Slot by slot from W=1 of hyperframe N, as decoded before the burst
+    // mute and with valid low after it
+    foreach (slot_times[i]) begin
+      int cycles = u_rec.cycles_between(edge0_ns, slot_times[i]) - IQ_LATENCY;
+      int word;
+      logic [17:0] expected = '0;
+      if (cycles < 0)
+        continue;
+      if (cycles % 2 != 0) begin
+        fail($sformatf("rate switch: downlink slot at %0.1f ns off the grid of hyperframe N", slot_times[i]));
+        return;
+      end
+      word = cycles / 2 + 1;
+      if (word % 16 != 0 && word < first_muted) begin
+        int last = chip_wide ? 2 * word + 1 : word;
+        bit zero = flagged[last] || (chip_wide && flagged[last - 1]);
+        expected[16] = 1'b1;
+        expected[17] = (word % 16 == 1);
+        if (!zero)
+          expected[15:0] = chip_wide ? {data[last], data[last - 1]} : {8'h00, data[last]};
+        valid_before++;
+        if (zero)
+          zeroed++;
+      end
+      if (slot_times[i] > edge0_ns + (sync_end * cycles_per_code - 1) * period_ns && slot_values[i][16])
+        valid_late++;
+      if (slot_values[i] != expected)
+        code_error($sformatf("rate switch: word %0d (X=%0d W=%0d) after hyperframe N's K28.5 sampled frame %0d valid %0d data %04h, expected %0d %0d %04h",
+                             word, word / 16, word % 16, slot_values[i][17], slot_values[i][16], slot_values[i][15:0],
+                             expected[17], expected[16], expected[15:0]));
+      judged++;
+    end
+    check(judged > sync_end * cycles_per_code / 2 - 64,
+          $sformatf("rate switch: %0d downlink slots judged up to the loss of sync", judged));
+    check(valid_before > 0, "rate switch: no valid slot before the first muted word");
+    check_equal(valid_late, 0, "rate switch: dl_iq_valid high at or after the second missing K28.5");
+    check(u_rec.cycles_between(switch_ns, edge0_ns + 2 * first_muted * period_ns) < 200,
+          "rate switch: first muted word more than 200 cycles after the switch");
+    $display("rate switch: %0d slots judged, %0d valid before the burst mute with %0d zeroed", judged, valid_before, zeroed);
+  endtask
+
+  // Code errors with the far end at its rate. A checker follows every
+  // downlink slot against a model of the two rules, built from the codes the
+  // far end sent as the chip's decoder flags them.
+  bit model_on = 1'b0;
+  bit model_wide = 1'b1;
+  int model_sequence = -1;
+  int model_flag_next = 0;
+  int model_hf_next = 0;
+  longint model_window_end = 0;
+  int model_count = 0;
+  bit model_code_los = 1'b0;
+  bit model_mute = 1'b0;
+  int model_mute_starts = 0;
+  int model_releases = 0;
+  int model_slots = 0;
+  int model_zeroed = 0;
+  int model_changed = 0;
+  int model_muted = 0;
+
+  function automatic longint model_time(int hyperframe, int index);
+    return cycles_since_reset(u_rec.edge0_of_sequence[hyperframe]) + index * (model_wide ? 1 : 2);
+  endfunction
+
+  // Applies the flags, window ends and hyperframe starts before a cycle
+  function automatic void model_advance(longint horizon);
+    forever begin
+      longint flag_at = -1;
+      longint start_at = -1;
+      if (model_flag_next < u_rec.flag_sequences.size()
+          && u_rec.edge0_of_sequence.exists(u_rec.flag_sequences[model_flag_next]))
+        flag_at = model_time(u_rec.flag_sequences[model_flag_next], u_rec.flag_indices[model_flag_next]);
+      if (u_rec.edge0_of_sequence.exists(model_hf_next))
+        start_at = model_time(model_hf_next, 0);
+      if (model_window_end < horizon && (flag_at < 0 || model_window_end <= flag_at)
+          && (start_at < 0 || model_window_end <= start_at)) begin
+        model_code_los = model_count >= FLAG_BURST;
+        model_count = 0;
+        model_window_end += LOS_WINDOW;
+      end else if (start_at >= 0 && start_at < horizon && (flag_at < 0 || start_at <= flag_at)) begin
+        if (near_window_end(start_at))
+          code_error($sformatf("codeerr: hyperframe start %0d cycles from a window end", start_at % LOS_WINDOW));
+        if (model_mute && !model_code_los && model_count < FLAG_BURST) begin
+          model_mute = 1'b0;
+          model_releases++;
+        end
+        model_hf_next++;
+      end else if (flag_at >= 0 && flag_at < horizon) begin
+        if (near_window_end(flag_at))
+          code_error($sformatf("codeerr: flagged code %0d cycles from a window end", flag_at % LOS_WINDOW));
+        if (model_count < FLAG_BURST) begin
+          model_count++;
+          if (model_count == FLAG_BURST && !model_mute) begin
+            model_mute = 1'b1;
+            model_mute_starts++;
+          end
+        end
+        model_flag_next++;
+      end else begin
+        break;
+      end
+    end
+  endfunction
+
+  function automatic void model_start(bit wide);
+    model_wide = wide;
+    model_sequence = u_rec.hf_sequence;
+    model_hf_next = u_rec.hf_sequence + 1;
+    model_flag_next = u_rec.flag_sequences.size();
+    model_window_end = (cycles_since_reset($realtime) / LOS_WINDOW + 1) * LOS_WINDOW;
+    model_count = 0;
+    model_code_los = 1'b0;
+    model_mute = 1'b0;
+    u_rec.start_line_model();
+    model_on = 1'b1;
+  endfunction
+
+  always @(posedge dl_iq_clk) begin
+    if (model_on && u_rec.edge0_of_sequence.exists(model_sequence)) begin
+      automatic real now = $realtime;
+      automatic int cycles;
+      automatic int slot;
+      automatic int position;
+      automatic int w;
+      automatic logic [17:0] expected = '0;
+      automatic logic [17:0] seen = {dl_iq_frame, dl_iq_valid, dl_iq_data};
+      while (u_rec.edge0_of_sequence.exists(model_sequence + 1)
+             && now > u_rec.edge0_of_sequence[model_sequence + 1] + (IQ_LATENCY - 0.5) * period_ns)
+        model_sequence++;
+      cycles = u_rec.cycles_between(u_rec.edge0_of_sequence[model_sequence], now) - IQ_LATENCY;
+      if (cycles >= 0) begin
+        slot = cycles / 2;
+        position = slot / 16;
+        w = slot % 16 + 1;
+        if (cycles % 2 != 0 || position > 255) begin
+          code_error($sformatf("codeerr: downlink slot at %0.1f ns off the slot grid", now));
+        end else if (w < 16) begin
+          automatic int key = model_sequence * 4096 + 16 * position + w;
+          automatic int last = (16 * position + w) * (model_wide ? 2 : 1) + (model_wide ? 1 : 0);
+          automatic int h = u_rec.hfn_of_sequence[model_sequence];
+          model_advance(model_time(model_sequence, last));
+          if (!model_mute) begin
+            expected[17] = (w == 1);
+            expected[16] = 1'b1;
+            if (u_rec.flagged_words.exists(key)) begin
+              model_zeroed++;
+            end else if (u_rec.received_words.exists(key)) begin
+              expected[15:0] = u_rec.received_words[key];
+              model_changed++;
+            end else begin
+              if (u_rec.sent_iq_hfn[h % 4] != h)
+                code_error($sformatf("codeerr: words of HFN %0d no longer kept", h));
+              expected[15:0] = u_rec.sent_iq[h % 4][16 * position + w];
+            end
+          end else begin
+            model_muted++;
+          end
+          model_slots++;
+        end
+        if (seen != expected)
+          code_error($sformatf("codeerr: HFN %0d X=%0d W=%0d sampled frame %0d valid %0d data %04h, expected %0d %0d %04h",
+                               u_rec.hfn_of_sequence[model_sequence], position, w, seen[17], seen[16], seen[15:0],
+                               expected[17], expected[16], expected[15:0]));
+      end
+    end
+  end
+
+  // Link-up with hyperframe starts near the middle of a window, so that
+  // the window ends fall near X=128 and every fault is placed clear of them
+  int window_end_x = 128;
+
+  task automatic code_link_up(bit wide, int offset_bits);
+    longint now_phase = cycles_since_reset($realtime) % LOS_WINDOW;
+    int eb_delay = wide ? EB_DELAY_WIDE : EB_DELAY_NARROW;
+    int best = LOS_WINDOW;
+    int start_x;
+    longint phase;
+    for (int target = 2048; target <= 6144; target += 32) begin
+      int lead = int'((target - now_phase - 8 - eb_delay + 2 * LOS_WINDOW) % LOS_WINDOW);
+      if (lead >= 400 && lead < best)
+        best = lead;
+    end
+    start_x = (256 - best / 32) % 256;
+    relink(wide, offset_bits, 0, 0.5, start_x);
+    wait_sync(3 * HYPERFRAME, "code-error link-up");
+    wait_cycles(100);
+    phase = cycles_since_reset(u_rec.edge0_of_sequence[u_rec.hf_sequence]) % LOS_WINDOW;
+    check(phase > 1024 && phase < LOS_WINDOW - 1024,
+          $sformatf("codeerr: hyperframe starts %0d cycles into the window", phase));
+    window_end_x = int'((LOS_WINDOW - phase) / 32);
+  endtask
+
+  // Waits until the far end has sent X of hyperframe h
+  task automatic wait_sent(int h, int position);
+    longint unsigned limit = cycle + 4 * HYPERFRAME;
+    while (!(u_rec.hfn == h && u_rec.x >= position) && cycle < limit)
+      wait_cycles(16);
+  endtask
+
+  function automatic int fault_key(int h, int position, int w, int byte_index);
+    return ((h * 256 + position) * 16 + w) * 2 + byte_index;
+  endfunction
+
+  task automatic run_codeerr();
+    int h;
+    int first;
+    int first_flag;
+    chip_reset();
+    reg_write(REG_CTRL, LINK_EN | RATE_WIDE);
+    code_link_up(1'b1, 3);
+    u_rec.clear_receive_counts();
+    dl_latencies.delete();
+    reg_write(REG_CODE_ERRORS, 0);
+    reg_write(REG_IRQ_STATUS, '1);
+    model_start(1'b1);
+    first_flag = u_rec.flag_sequences.size();
+    h = (u_rec.hfn + 1) % 150;
+
+    // 1228.8 Mbit/s, first window: 13 codes alone in their words, one that
+    // leaves the decoder at the wrong running disparity so that a later code
+    // is flagged too, and one changed into another data code, which passes
+    // with its new value: 15 flagged codes and no burst mute
+    for (int i = 0; i < 13; i++)
+      u_rec.faults[fault_key(h, 8 + 3 * i, (i == 0) ? 1 : ((i == 1) ? 15 : 1 + 4 * i % 15), i % 2)] = u_rec.FAULT_KEEP_RD;
+    u_rec.faults[fault_key(h, 50, 7, 1)] = u_rec.FAULT_FLIP_RD;
+    u_rec.faults[fault_key(h, 52, 3, 0)] = u_rec.FAULT_OTHER_DATA;
+
+    // Second window: 14 codes, then a K28.5 three bits into the code after
+    // the high code of W=9, whose two codes are the 15th and the 16th. W=9
+    // leaves with data 0 and the burst mute starts at W=10.
+    first = window_end_x + 4;
+    for (int i = 0; i < 14; i++)
+      u_rec.faults[fault_key(h, first + i, 2 + i % 12, i % 2)] = u_rec.FAULT_KEEP_RD;
+    u_rec.faults[fault_key(h, first + 16, 9, 1)] = u_rec.FAULT_COMMA_HEAD;
+    u_rec.faults[fault_key(h, first + 16, 10, 0)] = u_rec.FAULT_COMMA_TAIL;
+
+    // The burst mute holds through the next window, which has code_los, and
+    // ends at the first hyperframe start after one without; there a burst
+    // of 20 spans two windows, 10 in each, and mutes only its words
+    for (int i = 0; i < 10; i++) begin
+      u_rec.faults[fault_key((h + 3) % 150, window_end_x - 14 + i, 4 + i, i % 2)] = u_rec.FAULT_KEEP_RD;
+      u_rec.faults[fault_key((h + 3) % 150, window_end_x + 4 + i, 14 - i, i % 2)] = u_rec.FAULT_KEEP_RD;
+    end
+
+    wait_sent(h, first + 20);
+    wait_cycles(200);
+    check_equal(u_rec.flag_sequences.size() - first_flag, 31, "codeerr: codes flagged in the first two windows, as the far end counts them");
+    reg_expect(REG_CODE_ERRORS, 32'hFFFF, 31, "codeerr: CODE_ERRORS after 15 and 16 flagged codes");
+    reg_expect(REG_L1_STATUS, 32'h100, 32'h000, "codeerr: L1_STATUS local LOS after 15 flagged codes in a window");
+    reg_expect(REG_LINK_STATUS, 32'h10, 32'h10, "codeerr: hyperframe sync through the K28.5 at another offset");
+    reg_expect(REG_EB_STATUS, 32'h000F_0000, 3 << 16, "codeerr: comma offset after the K28.5 at another offset");
+    wait_sent((h + 1) % 150, window_end_x + 8);
+    reg_expect(REG_L1_STATUS, 32'h100, 32'h100, "codeerr: L1_STATUS local LOS after 16 flagged codes in a window");
+    reg_expect(REG_IRQ_STATUS, 32'h2042, 32'h2002, "codeerr: IRQ_STATUS code error and LOS, no sync lost");
+    check(alarm, "codeerr: alarm low in local LOS");
+    wait_sent((h + 2) % 150, window_end_x + 8);
+    reg_expect(REG_L1_STATUS, 32'h100, 32'h000, "codeerr: L1_STATUS local LOS after a window without code errors");
+    reg_write(REG_IRQ_STATUS, '1);
+    wait_sent((h + 4) % 150, window_end_x + 8);
+    reg_expect(REG_L1_STATUS, 32'h100, 32'h000, "codeerr: L1_STATUS local LOS after 20 flagged codes over two windows");
+    reg_expect(REG_IRQ_STATUS, 32'h2042, 32'h2000, "codeerr: IRQ_STATUS code error, no LOS or sync lost after the burst over two windows");
+    reg_expect(REG_CODE_ERRORS, 32'hFFFF, 51, "codeerr: CODE_ERRORS after the burst over two windows");
+    reg_expect(REG_EB_STATUS, 32'h000F_0000, 3 << 16, "codeerr: comma offset at the end");
+    check_equal(model_mute_starts, 1, "codeerr: burst mutes at 1228.8 Mbit/s");
+    check_equal(model_releases, 1, "codeerr: burst mute releases at 1228.8 Mbit/s");
+    check(model_zeroed >= 40 && model_changed == 1, $sformatf("codeerr: %0d zeroed and %0d changed words judged", model_zeroed,
+                                                              model_changed));
+    check_equal(u_rec.rx_comma_errors, 0, "codeerr: misplaced transmitted K28.5");
+    check_equal(u_rec.rx_sync_losses, 0, "codeerr: transmit stream lost");
+    check_equal(u_rec.tx_unpaired_commas, 0, "codeerr: transmit K28.5 not locked to a received hyperframe");
+    check(u_rec.tx_latencies.size() >= 5, "codeerr: too few transmit K28.5 latencies");
+    expect_latencies(1'b1, "codeerr at 1228.8 Mbit/s");
+    check(dl_latencies.size() >= 2, "codeerr: downlink frame strobes at X=0 after the burst mute");
+
+    // 614.4 Mbit/s: a word is one code. Five words alone, then 16 codes in
+    // the next window, the last at W=6: W=6 leaves with data 0 and the burst
+    // mute starts at W=7.
+    // The chip leaves sync before its rate changes, so it counts no noise
+    model_on = 1'b0;
+    u_rec.faults.delete();
+    phy_bench_pkg::cdr_lock = 1'b0;
+    wait_cycles(64);
+    reg_write(REG_CTRL, LINK_EN);
+    code_link_up(1'b0, 7);
+    reg_write(REG_CODE_ERRORS, 0);
+    model_start(1'b0);
+    first_flag = u_rec.flag_sequences.size();
+    h = (u_rec.hfn + 1) % 150;
+    for (int i = 0; i < 5; i++)
+      u_rec.faults[fault_key(h, 10 + 5 * i, 1 + 7 * i % 15, 0)] = u_rec.FAULT_KEEP_RD;
+    first = window_end_x + 4;
+    for (int i = 0; i < 15; i++)
+      u_rec.faults[fault_key(h, first + i, 1 + i % 15, 0)] = u_rec.FAULT_KEEP_RD;
+    u_rec.faults[fault_key(h, first + 16, 6, 0)] = u_rec.FAULT_KEEP_RD;
+    wait_sent(h, first + 24);
+    wait_cycles(100);
+    check_equal(model_mute_starts, 2, "codeerr: burst mutes at 614.4 Mbit/s");
+    check_equal(u_rec.flag_sequences.size() - first_flag, 21, "codeerr: codes flagged at 614.4 Mbit/s, as the far end counts them");
+    reg_expect(REG_CODE_ERRORS, 32'hFFFF, 21, "codeerr: CODE_ERRORS at 614.4 Mbit/s");
+    check(model_muted > 0, "codeerr: no muted slot judged at 614.4 Mbit/s");
+    model_on = 1'b0;
+    $display("codeerr: %0d slots judged, %0d words zeroed, %0d burst-muted, %0d changed", model_slots, model_zeroed,
+             model_muted, model_changed);
+  endtask
diff --git a/tb/amaryllis_tb_runs.svh b/tb/amaryllis_tb_runs.svh
index 06723c8..81d80fe 100644
--- a/tb/amaryllis_tb_runs.svh
+++ b/tb/amaryllis_tb_runs.svh
@@ -470,6 +470,9 @@
   // rx_clk off frequency, a rate change and a cdr_lock drop in mid-traffic
   task automatic run_slips();
     int slips_before;
+    // Release 1.1: the rate changes are judged from the line and slot records
+    line_recording = 1'b1;
+    slot_recording = 1'b1;
     chip_reset();
     u_ul.sending = 1'b1;
     bring_up(1'b1, 0, 0);
diff --git a/tb/amaryllis_tb_spec_runs.svh b/tb/amaryllis_tb_spec_runs.svh
index 7c387f3..79330dd 100644
--- a/tb/amaryllis_tb_spec_runs.svh
+++ b/tb/amaryllis_tb_spec_runs.svh
@@ -14,21 +14,14 @@
 
   // The far end switches its rate in mid-hyperframe, so the chip decodes
   // noise. It keeps sync until the K28.5 is missing at two expected places in
-  // a row, and until then every slot reaches the FPGA as usual with words
-  // that are not defined. The last strobe is that of X=255 in the hyperframe
-  // after the last one whose K28.5 was received. At 1228.8 Mbit/s sync falls
-  // before W=15 of that frame is loaded, so its slot has valid low.
+  // a row. Release 1.1 judges the slots by the word and burst mute rules
+  // (judge_rate_switch) in place of release 1.0's last strobe at X=255 of the
+  // hyperframe after the last one received.
   task automatic rate_switch_words(bit far_end_wide, int offset_bits, int start_hfn);
     bit chip_wide = !far_end_wide;
     real switch_ns;
     real last_mark_ns = -1.0;
-    real edge0_ns = 0.0;
-    real last_strobe_ns;
-    int noise_before = dl_noise_frames;
-    int whole_noise_frames = 0;
-    int words_from_first = 0;
-    int words_after_last = 0;
-    int noise_frames;
+    int last_tag = -1;
 
     reg_write(REG_IRQ_STATUS, '1);
     reg_write(REG_CODE_ERRORS, 0);
@@ -37,6 +30,11 @@
     dl_watch = 1'b1;
     dl_noise_expected = 1'b1;
     wait_cycles(4 * 32);
+    // Release 1.1: the codes flagged after the switch must lie clear of a
+    // window end, so that the window of the 16th is known
+    while (cycles_since_reset($realtime) % LOS_WINDOW < LOS_WINDOW_MARGIN
+           || cycles_since_reset($realtime) % LOS_WINDOW > LOS_WINDOW - 300)
+      wait_cycles(8);
     u_rec.stop();
     rec_timing(far_end_wide);
     u_rec.start(far_end_wide, offset_bits, start_hfn, 100);
@@ -50,12 +48,10 @@
     foreach (u_rec.mark_time_of_sequence[tag])
       if (u_rec.mark_time_of_sequence[tag] < switch_ns && u_rec.mark_time_of_sequence[tag] > last_mark_ns) begin
         last_mark_ns = u_rec.mark_time_of_sequence[tag];
-        edge0_ns = u_rec.edge0_of_sequence[tag];
+        last_tag = tag;
       end
     check(last_mark_ns > 0.0, "rate switch: no K28.5 received before the switch");
-    check(dl_watch_strobes.size() > 256, $sformatf("rate switch: %0d frame strobes recorded, more than a hyperframe expected",
-                                                   dl_watch_strobes.size()));
-    if (last_mark_ns <= 0.0 || dl_watch_strobes.size() < 2)
+    if (last_mark_ns <= 0.0)
       return;
 
     // Slot structure through the switch: a strobe every 32 cycles, 15 words each
@@ -65,32 +61,9 @@
                        dl_watch_strobes[i - 1], dl_watch_strobes[i]));
         break;
       end
-    last_strobe_ns = dl_watch_strobes[dl_watch_strobes.size() - 1];
-    foreach (dl_watch_words[i]) begin
-      if (dl_watch_words[i] >= dl_watch_strobes[0])
-        words_from_first++;
-      if (dl_watch_words[i] > last_strobe_ns)
-        words_after_last++;
-    end
-    check_equal(words_from_first, 15 * dl_watch_strobes.size() - (chip_wide ? 1 : 0),
-                "rate switch: valid downlink words from the first frame strobe");
-    check_equal(words_after_last, chip_wide ? 13 : 14, "rate switch: valid downlink words after the last frame strobe");
-
-    // Sync falls at the second missing K28.5, so the last strobe is that of
-    // X=255 in the hyperframe after the last one received
-    check_equal(u_rec.cycles_between(edge0_ns, last_strobe_ns), 2 * HYPERFRAME - 32 + IQ_LATENCY,
-                "rate switch: cycles from the last received hyperframe's cycle 0 to the last downlink frame strobe");
-
-    // Frames strobed more than 20 cycles after the switch hold only noise, and
-    // one frame strobed around it may mix both. The scoreboard matched every
-    // frame before it against the far end's words.
-    foreach (dl_watch_strobes[i])
-      if (dl_watch_strobes[i] > switch_ns + 20.0 * period_ns)
-        whole_noise_frames++;
-    noise_frames = dl_noise_frames - noise_before;
-    check(noise_frames == whole_noise_frames || noise_frames == whole_noise_frames + 1,
-          $sformatf("rate switch: %0d downlink frames differ from the far end's words, %0d or %0d expected",
-                    noise_frames, whole_noise_frames, whole_noise_frames + 1));
+    // Release 1.1: words, valid and frame of every slot from hyperframe N's
+    // first word through the loss of sync
+    judge_rate_switch(last_tag, chip_wide, switch_ns);
 
     // The host sees the interval as code errors while sync was held
     reg_expect(REG_IRQ_STATUS, 32'h2040, 32'h2040, "IRQ_STATUS code errors and sync lost after the rate switch");
diff --git a/tb/link_code_pkg.sv b/tb/link_code_pkg.sv
index 851af77..262fcb3 100644
--- a/tb/link_code_pkg.sv
+++ b/tb/link_code_pkg.sv
@@ -195,6 +195,26 @@ package link_code_pkg;
     return decoded;
   endfunction
 
+  // A code as the chip's decoder takes it: flagged when it is no code at the
+  // running disparity, which then follows its sub-blocks whatever they hold
+  typedef struct packed {
+    logic flagged;
+    logic rd;
+    logic [7:0] data;
+  } received_t;
+
+  function automatic received_t receive_8b10b(input logic [9:0] code, input bit rd);
+    logic [10:0] entry;
+    received_t received;
+    if (!decode_ready)
+      build_decode_table();
+    entry = decode_table[rd][code];
+    received.flagged = !entry[10];
+    received.rd = code_disparity(code, rd);
+    received.data = entry[7:0];
+    return received;
+  endfunction
+
   localparam logic [7:0] K28_5 = 8'hBC;
   localparam logic [7:0] D16_2 = 8'h50;
   localparam logic [9:0] COMMA_NEGATIVE = 10'b0101111100;
diff --git a/tb/rec_peer.sv b/tb/rec_peer.sv
index bed7897..0e996e6 100644
--- a/tb/rec_peer.sv
+++ b/tb/rec_peer.sv
@@ -33,6 +33,33 @@ module rec_peer (
   int drop_commas = 0;
   int code_errors_to_send = 0;
 
+  // Codes put on the line in place of the encoded ones, by position
+  // ((HFN * 256 + X) * 16 + W) * 2 + byte. The first two are no codes that
+  // end with the running disparity set by their four-block: that of the far
+  // end, or the opposite one, so that a later good code is flagged too.
+  localparam int FAULT_KEEP_RD = 1;
+  localparam int FAULT_FLIP_RD = 2;
+  localparam int FAULT_OTHER_DATA = 3;
+  localparam int FAULT_COMMA_HEAD = 4;
+  localparam int FAULT_COMMA_TAIL = 5;
+  int faults[int];
+
+  // The chip's decoder as the line makes it, while line_model is set:
+  // flagged codes in order (hyperframe sequence and code index), IQ words
+  // with a flagged code and words that decode to another value, both by
+  // sequence * 4096 + 16 * X + W
+  bit line_model = 1'b0;
+  bit line_rd = 1'b0;
+  int flag_sequences[$];
+  int flag_indices[$];
+  bit flagged_words[int];
+  logic [15:0] received_words[int];
+
+  // Copy of the PHY model's receive queue, so that the bench knows every
+  // word that reaches rx_data
+  int unsigned line_queue[$];
+  int offset_of_sequence[int];
+
   // Bit stream cut into rx_data words; mark_position is the first bit of a
   // hyperframe comma in bit_buffer, or -1
   logic [31:0] bit_buffer = '0;
@@ -172,6 +199,48 @@ module rec_peer (
     return value;
   endfunction
 
+  // Faulty codes. The D21 and D10 six-blocks next to an all-ones or
+  // all-zeros four-block make no comma with any neighbour; the comma pair
+  // puts a K28.5 three bits after the code boundary.
+  function automatic logic [9:0] fault_code(int kind, logic [7:0] data, bit rd_in, bit rd_out);
+    case (kind)
+      FAULT_KEEP_RD: return {rd_out ? 4'b1111 : 4'b0000, 6'b010101};
+      FAULT_FLIP_RD: return {rd_out ? 4'b0000 : 4'b1111, 6'b010101};
+      FAULT_COMMA_HEAD: return {4'b1111, 6'b100101};
+      FAULT_COMMA_TAIL: return {rd_out ? 4'b1111 : 4'b0000, 6'b101010};
+      default: begin
+        for (int b = 0; b < 8; b++) begin
+          logic [10:0] coded = encode_8b10b(data ^ (8'd1 << b), 1'b0, rd_in);
+          if (coded[10] == rd_out)
+            return coded[9:0];
+        end
+        return 10'd0;
+      end
+    endcase
+  endfunction
+
+  function automatic void model_decoder(logic [9:0] code, bit changed);
+    int hyperframe = (x == 0 && w == 0 && byte_index == 0) ? hf_sequence + 1 : hf_sequence;
+    int slot = hyperframe * 4096 + 16 * x + w;
+    received_t received = receive_8b10b(code, line_rd);
+    line_rd = received.rd;
+    if (received.flagged) begin
+      flag_sequences.push_back(hyperframe);
+      flag_indices.push_back((16 * x + w) * (wide ? 2 : 1) + byte_index);
+      flagged_words[slot] = 1'b1;
+      corrupted_frames[hfn * 256 + x] = 1'b1;
+    end else if (changed) begin
+      logic [15:0] value = received_words.exists(slot) ? received_words[slot] : word_now;
+      value[8 * byte_index +: 8] = received.data;
+      received_words[slot] = value;
+    end
+  endfunction
+
+  function automatic void start_line_model();
+    line_rd = rd;
+    line_model = 1'b1;
+  endfunction
+
   // Next code on the line; code_is_comma is set for the hyperframe's K28.5
   bit code_is_comma = 1'b0;
 
@@ -179,6 +248,8 @@ module rec_peer (
     logic [7:0] data;
     bit k = 1'b0;
     logic [9:0] code;
+    bit rd_before;
+    int key;
 
     code_is_comma = 1'b0;
     if (byte_index == 0) begin
@@ -196,6 +267,7 @@ module rec_peer (
         k = 1'b1;
       code_is_comma = 1'b1;
     end
+    rd_before = rd;
     {rd, code} = encode_8b10b(data, k, rd);
     // 111100 0101 is no code, and makes no comma with its neighbours
     if (code_errors_to_send > 0 && w != 0) begin
@@ -203,6 +275,13 @@ module rec_peer (
       code = 10'b1010001111;
       corrupted_frames[hfn * 256 + x] = 1'b1;
     end
+    key = ((hfn * 256 + x) * 16 + w) * 2 + byte_index;
+    if (faults.exists(key)) begin
+      code = fault_code(faults[key], data, rd_before, rd);
+      corrupted_frames[hfn * 256 + x] = 1'b1;
+    end
+    if (line_model)
+      model_decoder(code, faults.exists(key));
 
     byte_index++;
     if (byte_index == (wide ? 2 : 1)) begin
@@ -256,6 +335,7 @@ module rec_peer (
     entry = {22'd0, word};
     if (mark_position >= 0 && mark_position < 10) begin
       entry = entry | phy_bench_pkg::RX_MARK | (mark_tag << 16);
+      offset_of_sequence[mark_tag] = mark_position;
       mark_position = -1;
     end else if (mark_position >= 10) begin
       mark_position -= 10;
@@ -263,6 +343,7 @@ module rec_peer (
     bit_buffer = bit_buffer >> 10;
     bit_count -= 10;
     phy_bench_pkg::rx_words.push_back(entry);
+    line_queue.push_back(entry);
   endfunction
 
   // Cycle 0 of a marked hyperframe
@@ -438,8 +519,10 @@ module rec_peer (
     while (phy_bench_pkg::rx_words.size() < feed_depth) begin
       if (running)
         push_word();
-      else
+      else begin
         phy_bench_pkg::rx_words.push_back(0);
+        line_queue.push_back(0);
+      end
     end
     while (phy_bench_pkg::mark_tags.size() > 0) begin
       automatic int unsigned tag = phy_bench_pkg::mark_tags.pop_front();
@@ -465,12 +548,14 @@ module rec_peer (
     bit_count = offset_bits;
     mark_position = -1;
     phy_bench_pkg::rx_words.delete();
+    line_queue.delete();
     running = 1'b1;
   endtask
 
   task automatic stop();
     running = 1'b0;
     phy_bench_pkg::rx_words.delete();
+    line_queue.delete();
   endtask
 
   function automatic void clear_receive_counts();
