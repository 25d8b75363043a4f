// Far end of the link (the REC): builds hyperframes for the PHY model and
// checks the codes that the chip transmits
module rec_peer (
  input logic clk
);

  import link_code_pkg::*;
  import cm_bench_pkg::*;

  // Transmit settings
  bit running = 1'b0;
  bit wide = 1'b1;
  logic [7:0] version = 8'd2;
  logic [2:0] hdlc_rate = 3'd1;
  logic [5:0] pointer = 6'd20;
  logic [4:0] l1_bits = 5'd0;
  bit hdlc_active = 1'b0;
  bit eth_active = 1'b0;
  int feed_depth = 8;

  // Transmit position
  int hfn = 0;
  int bfn = 0;
  int x = 0;
  int w = 0;
  int byte_index = 0;
  bit rd = 1'b0;
  logic [15:0] word_now = '0;

  // Faults to put on the line, and the basic frames (HFN * 256 + X) whose
  // IQ words they spoilt
  bit corrupted_frames[int];
  int drop_commas = 0;
  int code_errors_to_send = 0;

  // Codes put on the line in place of the encoded ones, by position
  // ((HFN * 256 + X) * 16 + W) * 2 + byte. The first two are no codes that
  // end with the running disparity set by their four-block: that of the far
  // end, or the opposite one, so that a later good code is flagged too.
  localparam int FAULT_KEEP_RD = 1;
  localparam int FAULT_FLIP_RD = 2;
  localparam int FAULT_OTHER_DATA = 3;
  localparam int FAULT_COMMA_HEAD = 4;
  localparam int FAULT_COMMA_TAIL = 5;
  int faults[int];

  // The chip's decoder as the line makes it, while line_model is set:
  // flagged codes in order (hyperframe sequence and code index), IQ words
  // with a flagged code and words that decode to another value, both by
  // sequence * 4096 + 16 * X + W
  bit line_model = 1'b0;
  bit line_rd = 1'b0;
  int flag_sequences[$];
  int flag_indices[$];
  bit flagged_words[int];
  logic [15:0] received_words[int];

  // Copy of the PHY model's receive queue, so that the bench knows every
  // word that reaches rx_data
  int unsigned line_queue[$];
  int offset_of_sequence[int];

  // Bit stream cut into rx_data words; mark_position is the first bit of a
  // hyperframe comma in bit_buffer, or -1
  logic [31:0] bit_buffer = '0;
  int bit_count = 0;
  int mark_position = -1;
  int unsigned mark_tag = 0;
  int hf_sequence = 0;
  int sequence_of_hfn[int];
  int hfn_of_sequence[int];
  int bfn_of_sequence[int];

  hdlc_sender hdlc_tx = new();
  eth_link_sender eth_tx = new();

  // IQ words sent in the last four hyperframes, by HFN modulo 4, at 16 * X + W
  logic [15:0] sent_iq [4][4096];
  int sent_iq_hfn [4];

  // Control words sent in the last eight hyperframes, by HFN modulo 8
  logic [15:0] sent_cw [8][256];
  int sent_cw_hfn [8];

  // Timing of cycle 0, set by the testbench: the clk_core edge that loads a
  // received code into the elastic buffer's output register comes
  // eb_delay_cycles after the clk_core edge at or before the rx_clk edge that
  // presented it
  real clock_origin_ns = 0.0;
  real period_ns = 8.138;
  int eb_delay_cycles = 0;
  real edge0_of_sequence[int];
  real mark_time_of_sequence[int];

  // Receive state
  bit rx_sync = 1'b0;
  bit rx_rd = 1'b0;
  int rx_x = 0;
  int rx_w = 0;
  int rx_byte = 0;
  logic [15:0] rx_word = '0;
  logic [15:0] rx_iq [16];
  logic [15:0] rx_cw [256];
  int rx_cw_count [256];
  int rx_code_errors = 0;
  int rx_disparity_errors = 0;
  int rx_comma_errors = 0;
  int rx_sync_losses = 0;
  int rx_basic_frames = 0;
  int rx_frame_starts = 0;
  real rx_frame_start_ns = 0.0;
  int rx_bfn = -1;
  int rx_hfn_errors = 0;
  string rx_first_number_error = "";
  int rx_current_sequence = -1;
  int rx_paired_streak = 0;
  bit rx_checking = 1'b0;

  // Transmit latency record, from the chip's commas at the PHY pins
  int tx_latencies[$];
  int tx_unpaired_commas = 0;

  // Control words the chip must send from its table, X by X
  logic [15:0] cw_expected [256];
  bit cw_check [256];
  int cw_mismatches = 0;
  int cw_checked = 0;
  string cw_first_mismatch = "";

  // Uplink IQ words of each received basic frame go to the testbench, W=1
  // in the low bits. They are packed because Verilator 5.046 keeps only the
  // first element of an unpacked array pushed into a queue.
  logic [239:0] ul_frames[$];
  real ul_frame_times[$];

  hdlc_receiver hdlc_rx = new();
  eth_link_receiver eth_rx = new();

  initial begin
    for (int i = 0; i < 256; i++) begin
      rx_cw[i] = '0;
      rx_cw_count[i] = 0;
      cw_expected[i] = '0;
      cw_check[i] = 1'b0;
    end
    for (int i = 0; i < 16; i++)
      rx_iq[i] = '0;
    for (int h = 0; h < 4; h++)
      sent_iq_hfn[h] = -1;
    for (int h = 0; h < 8; h++) begin
      sent_cw_hfn[h] = -1;
      for (int i = 0; i < 256; i++)
        sent_cw[h][i] = '0;
    end
  end

  // Content of the transmitted hyperframe
  function automatic logic [15:0] other_word(int h, int position);
    logic [31:0] value = hash32(32'h00C0_0000 + h * 256 + position);
    return value[15:0];
  endfunction

  function automatic logic [15:0] iq_word(int h, int position, int slot);
    logic [31:0] value = hash32(32'h1000_0000 + (h * 256 + position) * 16 + slot);
    return wide ? value[15:0] : {8'h00, value[7:0]};
  endfunction

  function automatic logic [15:0] channel_bits(bit hdlc);
    logic [15:0] value = '0;
    for (int i = 0; i < (wide ? 16 : 8); i++)
      value[i] = hdlc ? hdlc_tx.next_bit() : eth_tx.next_bit();
    return value;
  endfunction

  function automatic logic [15:0] control_word(int position);
    int ns = position % 64;
    logic [15:0] value;
    case (position)
      0: value = {D16_2, K28_5};
      64: value = 16'(hfn);
      128: value = {8'h00, bfn[7:0]};
      192: value = {12'h000, bfn[11:8]};
      2: value = {8'h00, version};
      66: value = {13'h0000, hdlc_rate};
      130: value = {11'h000, l1_bits};
      194: value = {10'h000, pointer};
      default: begin
        if (ns == 1 && hdlc_active)
          value = channel_bits(1'b1);
        else if (pointer != 0 && ns >= pointer && eth_active)
          value = channel_bits(1'b0);
        else
          value = other_word(hfn, position);
      end
    endcase
    value = wide ? value : {8'h00, value[7:0]};
    sent_cw[hfn % 8][position] = value;
    sent_cw_hfn[hfn % 8] = hfn;
    return value;
  endfunction

  // Faulty codes. The D21 and D10 six-blocks next to an all-ones or
  // all-zeros four-block make no comma with any neighbour; the comma pair
  // puts a K28.5 three bits after the code boundary.
  function automatic logic [9:0] fault_code(int kind, logic [7:0] data, bit rd_in, bit rd_out);
    case (kind)
      FAULT_KEEP_RD: return {rd_out ? 4'b1111 : 4'b0000, 6'b010101};
      FAULT_FLIP_RD: return {rd_out ? 4'b0000 : 4'b1111, 6'b010101};
      FAULT_COMMA_HEAD: return {4'b1111, 6'b100101};
      FAULT_COMMA_TAIL: return {rd_out ? 4'b1111 : 4'b0000, 6'b101010};
      default: begin
        for (int b = 0; b < 8; b++) begin
          logic [10:0] coded = encode_8b10b(data ^ (8'd1 << b), 1'b0, rd_in);
          if (coded[10] == rd_out)
            return coded[9:0];
        end
        return 10'd0;
      end
    endcase
  endfunction

  function automatic void model_decoder(logic [9:0] code, bit changed);
    int hyperframe = (x == 0 && w == 0 && byte_index == 0) ? hf_sequence + 1 : hf_sequence;
    int slot = hyperframe * 4096 + 16 * x + w;
    received_t received = receive_8b10b(code, line_rd);
    line_rd = received.rd;
    if (received.flagged) begin
      flag_sequences.push_back(hyperframe);
      flag_indices.push_back((16 * x + w) * (wide ? 2 : 1) + byte_index);
      flagged_words[slot] = 1'b1;
      corrupted_frames[hfn * 256 + x] = 1'b1;
    end else if (changed) begin
      logic [15:0] value = received_words.exists(slot) ? received_words[slot] : word_now;
      value[8 * byte_index +: 8] = received.data;
      received_words[slot] = value;
    end
  endfunction

  function automatic void start_line_model();
    line_rd = rd;
    line_model = 1'b1;
  endfunction

  // Next code on the line; code_is_comma is set for the hyperframe's K28.5
  bit code_is_comma = 1'b0;

  function automatic logic [9:0] next_code();
    logic [7:0] data;
    bit k = 1'b0;
    logic [9:0] code;
    bit rd_before;
    int key;

    code_is_comma = 1'b0;
    if (byte_index == 0) begin
      word_now = (w == 0) ? control_word(x) : iq_word(hfn, x, w);
      if (w != 0) begin
        sent_iq[hfn % 4][16 * x + w] = word_now;
        sent_iq_hfn[hfn % 4] = hfn;
      end
    end
    data = word_now[8 * byte_index +: 8];
    if (w == 0 && x == 0 && byte_index == 0) begin
      if (drop_commas > 0)
        drop_commas--;
      else
        k = 1'b1;
      code_is_comma = 1'b1;
    end
    rd_before = rd;
    {rd, code} = encode_8b10b(data, k, rd);
    // 111100 0101 is no code, and makes no comma with its neighbours
    if (code_errors_to_send > 0 && w != 0) begin
      code_errors_to_send--;
      code = 10'b1010001111;
      corrupted_frames[hfn * 256 + x] = 1'b1;
    end
    key = ((hfn * 256 + x) * 16 + w) * 2 + byte_index;
    if (faults.exists(key)) begin
      code = fault_code(faults[key], data, rd_before, rd);
      corrupted_frames[hfn * 256 + x] = 1'b1;
    end
    if (line_model)
      model_decoder(code, faults.exists(key));

    byte_index++;
    if (byte_index == (wide ? 2 : 1)) begin
      byte_index = 0;
      w++;
      if (w == 16) begin
        w = 0;
        x++;
        if (x == 256) begin
          x = 0;
          hfn++;
          if (hfn == 150) begin
            hfn = 0;
            bfn = (bfn + 1) % 4096;
          end
        end
      end
    end
    return code;
  endfunction

  function automatic void restart_frame(int start_hfn, int start_bfn);
    hfn = start_hfn;
    bfn = start_bfn;
    x = 0;
    w = 0;
    byte_index = 0;
  endfunction

  function automatic void push_word();
    logic [9:0] word;
    int unsigned entry;

    while (bit_count < 10) begin
      int this_hfn = hfn;
      int this_bfn = bfn;
      logic [9:0] code = next_code();
      if (code_is_comma) begin
        hf_sequence++;
        sequence_of_hfn[this_hfn] = hf_sequence;
        hfn_of_sequence[hf_sequence] = this_hfn;
        bfn_of_sequence[hf_sequence] = this_bfn;
        mark_position = bit_count;
        mark_tag = hf_sequence;
      end
      for (int i = 0; i < 10; i++)
        bit_buffer[bit_count + i] = code[i];
      bit_count += 10;
    end
    word = bit_buffer[9:0];
    entry = {22'd0, word};
    if (mark_position >= 0 && mark_position < 10) begin
      entry = entry | phy_bench_pkg::RX_MARK | (mark_tag << 16);
      offset_of_sequence[mark_tag] = mark_position;
      mark_position = -1;
    end else if (mark_position >= 10) begin
      mark_position -= 10;
    end
    bit_buffer = bit_buffer >> 10;
    bit_count -= 10;
    phy_bench_pkg::rx_words.push_back(entry);
    line_queue.push_back(entry);
  endfunction

  // Cycle 0 of a marked hyperframe
  function automatic real edge0_of(real mark_ns);
    real cycles = (mark_ns - clock_origin_ns) / period_ns;
    int whole = int'($floor(cycles + 1.0e-6));
    return clock_origin_ns + (whole + eb_delay_cycles) * period_ns;
  endfunction

  function automatic int cycles_between(real from_ns, real to_ns);
    return int'($floor((to_ns - from_ns) / period_ns + 0.5));
  endfunction

  function automatic int latency_of_hfn(int h, real at_ns);
    int number;
    if (!sequence_of_hfn.exists(h))
      return -1;
    number = sequence_of_hfn[h];
    if (!edge0_of_sequence.exists(number))
      return -1;
    return cycles_between(edge0_of_sequence[number], at_ns);
  endfunction

  // Receive side
  function automatic void lose_sync();
    if (rx_sync)
      rx_sync_losses++;
    rx_sync = 1'b0;
    rx_current_sequence = -1;
  endfunction

  function automatic void pair_comma(real at_ns);
    int best = -1;
    foreach (edge0_of_sequence[number]) begin
      real age = at_ns - edge0_of_sequence[number];
      if (age > 0.0 && age < 24.0 * period_ns)
        best = number;
    end
    rx_current_sequence = best;
    if (best < 0) begin
      tx_unpaired_commas++;
      rx_paired_streak = 0;
      return;
    end
    rx_paired_streak++;
    tx_latencies.push_back(cycles_between(edge0_of_sequence[best], at_ns));
  endfunction

  function automatic void control_word_received(int position, logic [15:0] value);
    int ns = position % 64;
    rx_cw[position] = value;
    rx_cw_count[position]++;
    if (position == 64) begin
      // The chip can only know the HFN of a hyperframe that follows one it
      // received whole
      if (rx_checking && rx_paired_streak >= 3 && hfn_of_sequence.exists(rx_current_sequence)
          && value != hfn_of_sequence[rx_current_sequence]) begin
        rx_hfn_errors++;
        if (rx_first_number_error == "")
          rx_first_number_error = $sformatf("HFN %0d sent while %0d was received, at %0.1f ns", value,
                                            hfn_of_sequence[rx_current_sequence], $realtime);
      end
    end
    if (position == 128 || position == 192) begin
      int expected = bfn_of_sequence.exists(rx_current_sequence) ? bfn_of_sequence[rx_current_sequence] : -1;
      rx_bfn = (position == 128) ? value[7:0] : ((rx_bfn & 255) | (int'(value[3:0]) << 8));
      if (rx_checking && rx_paired_streak >= 3 && expected >= 0) begin
        if (position == 128 && value != (expected & 255)) begin
          rx_hfn_errors++;
          if (rx_first_number_error == "")
            rx_first_number_error = $sformatf("BFN[7:0] %0d sent while %0d was received, at %0.1f ns", value,
                                              expected & 255, $realtime);
        end
        if (position == 192 && value != (expected >> 8))
          rx_hfn_errors++;
      end
    end
    if (ns == 1 && hdlc_active)
      for (int i = 0; i < (wide ? 16 : 8); i++)
        hdlc_rx.put_bit(value[i]);
    if (pointer != 0 && ns >= pointer && eth_active)
      for (int i = 0; i < (wide ? 16 : 8); i++)
        eth_rx.put_bit(value[i]);
    if (cw_check[position]) begin
      cw_checked++;
      if (value != (wide ? cw_expected[position] : (cw_expected[position] & 16'h00FF))) begin
        cw_mismatches++;
        if (cw_first_mismatch == "")
          cw_first_mismatch = $sformatf("X=%0d expected %04x seen %04x at %0.1f ns", position,
                                        cw_expected[position], value, $realtime);
      end
    end
  endfunction

  function automatic void receive_code(int unsigned entry, real at_ns);
    logic [9:0] code = entry[9:0];
    bit enabled = (entry & phy_bench_pkg::TX_ENABLED) != 0;
    bit entry_wide = (entry & phy_bench_pkg::TX_WIDE) != 0;
    decoded_t decoded;

    if (!enabled || entry_wide != wide) begin
      lose_sync();
      return;
    end
    if (!rx_sync) begin
      if (code == COMMA_NEGATIVE || code == COMMA_POSITIVE) begin
        rx_frame_starts++;
        rx_frame_start_ns = at_ns;
        rx_sync = 1'b1;
        rx_rd = (code == COMMA_NEGATIVE);
        rx_x = 0;
        rx_w = 0;
        rx_byte = 1;
        rx_word = {8'h00, K28_5};
        pair_comma(at_ns);
        if (!wide)
          advance_word(at_ns);
      end
      return;
    end

    decoded = decode_8b10b(code, rx_rd);
    rx_rd = decoded.rd;
    if (rx_w == 0 && rx_byte == 0) begin
      rx_frame_starts++;
      rx_frame_start_ns = at_ns;
    end
    if (decoded.result == 1)
      rx_disparity_errors++;
    if (decoded.result == 2)
      rx_code_errors++;
    if (decoded.k && decoded.data == K28_5) begin
      if (rx_x != 0 || rx_w != 0 || rx_byte != 0)
        rx_comma_errors++;
      rx_x = 0;
      rx_w = 0;
      rx_byte = 0;
      pair_comma(at_ns);
    end else if (rx_x == 0 && rx_w == 0 && rx_byte == 0) begin
      rx_comma_errors++;
    end else if (decoded.k) begin
      rx_code_errors++;
    end
    rx_word[8 * rx_byte +: 8] = decoded.data;
    rx_byte++;
    if (rx_byte == (wide ? 2 : 1))
      advance_word(at_ns);
  endfunction

  function automatic void advance_word(real at_ns);
    logic [15:0] value = wide ? rx_word : {8'h00, rx_word[7:0]};
    rx_byte = 0;
    if (rx_w == 0)
      control_word_received(rx_x, value);
    else
      rx_iq[rx_w] = value;
    rx_w++;
    if (rx_w == 16) begin
      logic [239:0] frame;
      for (int i = 0; i < 15; i++)
        frame[16 * i +: 16] = rx_iq[i + 1];
      ul_frames.push_back(frame);
      ul_frame_times.push_back(at_ns);
      rx_basic_frames++;
      rx_w = 0;
      rx_x = (rx_x + 1) % 256;
    end
  endfunction

  // Every clk_core cycle: keep the PHY fed, take the codes it sent, and
  // turn new marks into cycle-0 times
  always @(posedge clk) begin
    while (phy_bench_pkg::rx_words.size() < feed_depth) begin
      if (running)
        push_word();
      else begin
        phy_bench_pkg::rx_words.push_back(0);
        line_queue.push_back(0);
      end
    end
    while (phy_bench_pkg::mark_tags.size() > 0) begin
      automatic int unsigned tag = phy_bench_pkg::mark_tags.pop_front();
      automatic real at = phy_bench_pkg::mark_times.pop_front();
      edge0_of_sequence[tag] = edge0_of(at);
      mark_time_of_sequence[tag] = at;
      if (edge0_of_sequence.exists(tag - 64)) begin
        edge0_of_sequence.delete(tag - 64);
        mark_time_of_sequence.delete(tag - 64);
      end
    end
    while (phy_bench_pkg::tx_codes.size() > 0)
      receive_code(phy_bench_pkg::tx_codes.pop_front(), phy_bench_pkg::tx_times.pop_front());
  end

  // Link control
  task automatic start(bit line_wide, int offset_bits, int start_hfn, int start_x = 0);
    wide = line_wide;
    phy_bench_pkg::far_end_wide = line_wide;
    restart_frame(start_hfn, 0);
    x = start_x;
    bit_buffer = '0;
    bit_count = offset_bits;
    mark_position = -1;
    phy_bench_pkg::rx_words.delete();
    line_queue.delete();
    running = 1'b1;
  endtask

  task automatic stop();
    running = 1'b0;
    phy_bench_pkg::rx_words.delete();
    line_queue.delete();
  endtask

  function automatic void clear_receive_counts();
    rx_code_errors = 0;
    rx_disparity_errors = 0;
    rx_comma_errors = 0;
    rx_sync_losses = 0;
    rx_hfn_errors = 0;
    rx_first_number_error = "";
    tx_unpaired_commas = 0;
    tx_latencies.delete();
    cw_mismatches = 0;
    cw_checked = 0;
    cw_first_mismatch = "";
  endfunction

endmodule
