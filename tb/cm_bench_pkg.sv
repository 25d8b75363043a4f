// Bit-level HDLC and Ethernet engines of the fast and slow C&M channels
package cm_bench_pkg;

  import link_code_pkg::*;

  typedef byte unsigned byte_queue_t[$];

  typedef enum int {
    FRAME_GOOD,
    FRAME_BAD_FCS,
    FRAME_ABORT,
    FRAME_NON_OCTET,
    FRAME_SHORT,
    FRAME_CODE_ERROR
  } frame_status_t;

  class received_frame;
    byte unsigned data[$];
    frame_status_t status;
  endclass

  // HDLC sender, flags between frames, bits of each byte LSB first
  class hdlc_sender;
    byte unsigned frames[$][$];
    int kinds[$];
    int abort_at[$];
    bit bits[$];
    bit share_flags = 1'b0;
    bit last_was_flag = 1'b0;

    // kind 0: good, 1: bad FCS, 2: abort after abort_after bytes, 3: three extra bits
    function void send(byte unsigned data[$], int kind = 0, int abort_after = 0);
      frames.push_back(data);
      kinds.push_back(kind);
      abort_at.push_back(abort_after);
    endfunction

    function int pending();
      return frames.size() + (bits.size() > 8 ? 1 : 0);
    endfunction

    function void push_flag();
      logic [7:0] flag = 8'h7E;
      for (int i = 0; i < 8; i++)
        bits.push_back(flag[i]);
      last_was_flag = 1'b1;
    endfunction

    function void build_next();
      byte unsigned data[$];
      logic [15:0] fcs;
      int kind;
      int abort_after;
      int run = 0;
      bit payload[$];

      data = frames.pop_front();
      kind = kinds.pop_front();
      abort_after = abort_at.pop_front();
      fcs = crc16_x25(data);
      if (kind == 1)
        fcs = fcs ^ 16'h0001;

      foreach (data[i])
        for (int b = 0; b < 8; b++)
          payload.push_back(data[i][b]);
      if (kind == 3)
        for (int b = 0; b < 3; b++)
          payload.push_back(b[0]);
      if (kind != 2)
        for (int b = 0; b < 16; b++)
          payload.push_back(fcs[b]);
      if (kind == 2)
        payload = payload[0:8 * abort_after - 1];

      // with shared flags the closing or idle flag before opens the frame
      if (!share_flags || !last_was_flag)
        push_flag();
      last_was_flag = 1'b0;
      foreach (payload[i]) begin
        bits.push_back(payload[i]);
        run = payload[i] ? run + 1 : 0;
        if (run == 5) begin
          bits.push_back(1'b0);
          run = 0;
        end
      end
      if (kind == 2) begin
        // abort: seven ones, then idle flags
        for (int b = 0; b < 7; b++)
          bits.push_back(1'b1);
        bits.push_back(1'b0);
      end
      push_flag();
    endfunction

    function bit next_bit();
      if (bits.size() == 0) begin
        if (frames.size() > 0)
          build_next();
        else
          push_flag();
      end
      return bits.pop_front();
    endfunction
  endclass

  // HDLC receiver: flags, zero deletion, abort, FCS
  class hdlc_receiver;
    bit data_bits[$];
    int ones = 0;
    bit in_frame = 1'b0;
    received_frame frames[$];
    int flags_seen = 0;

    // A frame that a reset is about to cut. The next frame to end must hold
    // only a leading part of its data and FCS bits and end on a flag, with no
    // abort. It is judged here and kept out of frames.
    bit cut_expected = 1'b0;
    bit cut_reference[$];
    received_frame cut_frames[$];
    int cut_errors = 0;
    string cut_first_error = "";

    function void expect_cut(byte unsigned data[$]);
      logic [15:0] fcs = crc16_x25(data);
      cut_reference.delete();
      foreach (data[i])
        for (int b = 0; b < 8; b++)
          cut_reference.push_back(data[i][b]);
      for (int b = 0; b < 16; b++)
        cut_reference.push_back(fcs[b]);
      cut_expected = 1'b1;
    endfunction

    function void cut_error(string text);
      cut_errors++;
      if (cut_first_error == "")
        cut_first_error = text;
    endfunction

    function void judge_cut(received_frame frame);
      cut_expected = 1'b0;
      cut_frames.push_back(frame);
      if (frame.status == FRAME_ABORT) begin
        cut_error("the cut frame ended with an abort");
        return;
      end
      if (frame.status == FRAME_GOOD || data_bits.size() >= cut_reference.size()) begin
        cut_error($sformatf("the cut frame ended with %0d of %0d bits and status %s", data_bits.size(),
                            cut_reference.size(), frame.status.name()));
        return;
      end
      foreach (data_bits[i])
        if (data_bits[i] != cut_reference[i]) begin
          cut_error($sformatf("bit %0d of the cut frame differs from the frame's own", i));
          return;
        end
    endfunction

    function void finish_frame();
      received_frame frame = new();
      int count = data_bits.size();
      for (int i = 0; i + 8 <= count; i += 8) begin
        byte unsigned value = 0;
        for (int b = 0; b < 8; b++)
          value[b] = data_bits[i + b];
        frame.data.push_back(value);
      end
      if (count % 8 != 0)
        frame.status = FRAME_NON_OCTET;
      else if (frame.data.size() < 4)
        frame.status = FRAME_SHORT;
      else begin
        byte unsigned body[$] = frame.data[0:frame.data.size() - 3];
        logic [15:0] fcs = {frame.data[frame.data.size() - 1], frame.data[frame.data.size() - 2]};
        frame.status = (crc16_x25(body) == fcs) ? FRAME_GOOD : FRAME_BAD_FCS;
        frame.data = body;
      end
      if (cut_expected)
        judge_cut(frame);
      else
        frames.push_back(frame);
    endfunction

    function void put_bit(bit b);
      if (b) begin
        ones++;
        if (ones == 7 && in_frame) begin
          received_frame frame = new();
          frame.status = FRAME_ABORT;
          if (cut_expected)
            judge_cut(frame);
          else
            frames.push_back(frame);
          in_frame = 1'b0;
        end
        if (in_frame)
          data_bits.push_back(1'b1);
        return;
      end
      if (ones == 5) begin
        ones = 0;
        return;
      end
      if (ones == 6) begin
        // flag: its leading zero and six ones went into the data
        flags_seen++;
        if (in_frame) begin
          repeat (7)
            if (data_bits.size() > 0)
              void'(data_bits.pop_back());
          if (data_bits.size() > 0)
            finish_frame();
        end
        data_bits.delete();
        in_frame = 1'b1;
        ones = 0;
        return;
      end
      ones = 0;
      if (in_frame)
        data_bits.push_back(1'b0);
    endfunction
  endclass

  // Ethernet on the link: 4B/5B code groups, /J/K/ frame /T/R/, idle /I/
  class eth_link_sender;
    byte unsigned frames[$][$];
    int kinds[$];
    bit bits[$];
    bit send_bit4_first = 1'b1;

    // data runs from the destination address through the FCS; kind 1 puts
    // an /H/ in place of the low nibble of byte 4, kind 2 ends with /T/ and
    // no /R/
    function void send(byte unsigned data[$], int kind = 0);
      frames.push_back(data);
      kinds.push_back(kind);
    endfunction

    function void push_group(logic [4:0] group);
      for (int i = 0; i < 5; i++)
        bits.push_back(send_bit4_first ? group[4 - i] : group[i]);
    endfunction

    function void build_next();
      byte unsigned data[$] = frames.pop_front();
      int kind = kinds.pop_front();
      push_group(CODE_J);
      push_group(CODE_K);
      foreach (data[i]) begin
        push_group((kind == 1 && i == 4) ? CODE_H : encode_4b5b(data[i][3:0]));
        push_group(encode_4b5b(data[i][7:4]));
      end
      push_group(CODE_T);
      push_group((kind == 2) ? CODE_IDLE : CODE_R);
      push_group(CODE_IDLE);
      push_group(CODE_IDLE);
    endfunction

    function int pending();
      return frames.size() + (bits.size() > 10 ? 1 : 0);
    endfunction

    function bit next_bit();
      if (bits.size() == 0) begin
        if (frames.size() > 0)
          build_next();
        else
          push_group(CODE_IDLE);
      end
      return bits.pop_front();
    endfunction
  endclass

  class eth_link_receiver;
    logic [9:0] window = '1;
    // 0 idle, 1 in a frame, 2 /R/ expected
    int state = 0;
    int group_bits = 0;
    logic [4:0] group = '0;
    int nibbles[$];
    bit code_error = 1'b0;
    bit send_bit4_first = 1'b1;
    received_frame frames[$];
    int delimiter_errors = 0;
    int gap_errors = 0;
    int bits_since_end = 1000;

    function logic [9:0] jk();
      logic [9:0] pair = {CODE_J, CODE_K};
      logic [9:0] wire_order;
      // first bit in time at the top of the window
      for (int i = 0; i < 10; i++)
        wire_order[9 - i] = send_bit4_first ? pair[9 - i] : pair[(i < 5) ? (5 + i) : (i - 5)];
      return wire_order;
    endfunction

    function void finish_frame(bit bad);
      received_frame frame = new();
      for (int i = 0; i + 1 < nibbles.size(); i += 2)
        frame.data.push_back({nibbles[i + 1][3:0], nibbles[i][3:0]});
      if (bad || code_error || nibbles.size() % 2 != 0)
        frame.status = FRAME_CODE_ERROR;
      else if (frame.data.size() < 64)
        frame.status = FRAME_SHORT;
      else begin
        byte unsigned body[$] = frame.data[0:frame.data.size() - 5];
        logic [31:0] fcs = {frame.data[frame.data.size() - 1], frame.data[frame.data.size() - 2],
                            frame.data[frame.data.size() - 3], frame.data[frame.data.size() - 4]};
        frame.status = (crc32_ethernet(body) == fcs) ? FRAME_GOOD : FRAME_BAD_FCS;
      end
      frames.push_back(frame);
      nibbles.delete();
      code_error = 1'b0;
    endfunction

    function void put_bit(bit b);
      window = {window[8:0], b};
      if (state == 0) begin
        if (bits_since_end < 1000)
          bits_since_end++;
        if (window == jk()) begin
          // two /I/ at least since the last /T/R/
          if (bits_since_end < 20)
            gap_errors++;
          state = 1;
          group_bits = 0;
          nibbles.delete();
          code_error = 1'b0;
        end
        return;
      end
      if (send_bit4_first)
        group = {group[3:0], b};
      else
        group = {b, group[4:1]};
      group_bits++;
      if (group_bits < 5)
        return;
      group_bits = 0;
      if (state == 2) begin
        if (group != CODE_R)
          delimiter_errors++;
        state = 0;
        window = '1;
        bits_since_end = 0;
        return;
      end
      if (group == CODE_T) begin
        finish_frame(1'b0);
        state = 2;
        return;
      end
      if (group == CODE_IDLE) begin
        finish_frame(1'b1);
        state = 0;
        window = '1;
        return;
      end
      if (decode_4b5b(group) < 0)
        code_error = 1'b1;
      else
        nibbles.push_back(decode_4b5b(group));
    endfunction
  endclass

  // Ethernet frame with a correct FCS: data then FCS, low byte first
  function automatic byte_queue_t with_fcs(byte unsigned data[$]);
    byte unsigned frame[$] = data;
    logic [31:0] fcs = crc32_ethernet(data);
    for (int i = 0; i < 4; i++)
      frame.push_back(fcs[8 * i +: 8]);
    return frame;
  endfunction

  function automatic byte_queue_t ethernet_frame(int length, int seed);
    byte unsigned body[$];
    for (int i = 0; i < length - 4; i++) begin
      logic [31:0] h = hash32(seed * 4096 + i);
      body.push_back(h[7:0]);
    end
    // destination and source addresses, length field
    if (length >= 18) begin
      for (int i = 0; i < 6; i++)
        body[i] = (i == 0) ? 8'h02 : 8'h10 + i;
      for (int i = 6; i < 12; i++)
        body[i] = (i == 6) ? 8'h02 : seed[7:0] + i;
    end
    return with_fcs(body);
  endfunction

  function automatic byte_queue_t hdlc_payload(int length, int seed);
    byte unsigned data[$];
    for (int i = 0; i < length; i++) begin
      logic [31:0] h = hash32(seed * 8192 + i + 32'h5000_0000);
      data.push_back(h[7:0]);
    end
    // runs of ones for the zero insertion
    if (length > 4) begin
      data[1] = 8'hFF;
      data[2] = 8'h7E;
    end
    return data;
  endfunction

  function automatic string frame_text(byte unsigned data[$]);
    string text = "";
    for (int i = 0; i < data.size() && i < 12; i++)
      text = {text, $sformatf("%02x", data[i])};
    return $sformatf("%0d bytes %s..", data.size(), text);
  endfunction

endpackage
