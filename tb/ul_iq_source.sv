// Front-end FPGA on the uplink IQ bus: 15 words and one idle slot a frame
module ul_iq_source (
  output logic        clk,
  output logic [15:0] data,
  output logic        valid,
  output logic        frame
);

  import link_code_pkg::*;

  real period_ns = 16.276;
  bit clock_on = 1'b0;
  real stretch_ns = 0.0;

  bit sending = 1'b0;
  real start_at_ns = 0.0;
  real last_rise_ns = 0.0;
  int slot = 0;
  int frame_number = 0;
  int words_in_frame = 15;
  int frame_slots = 16;
  int idle_slots_to_insert = 0;
  int next_frame_length = 15;
  bit next_frame_unmarked = 1'b0;
  bit unmarked = 1'b0;

  // Frames started, by number, with the time of the rising edge that
  // samples their mark
  int last_number = -1;
  real mark_times[int];

  initial begin
    clk = 1'b0;
    data = '0;
    valid = 1'b0;
    frame = 1'b0;
  end

  function automatic logic [15:0] word_of(int number, int index);
    return mix16({number[11:0], index[3:0]});
  endfunction

  initial begin
    real extra;
    forever begin
      wait (clock_on);
      clk = 1'b1;
      last_rise_ns = $realtime;
      #(period_ns / 2.0);
      clk = 1'b0;
      extra = stretch_ns;
      stretch_ns = 0.0;
      #(period_ns / 2.0 + extra);
    end
  end

  // Outputs change half a period before the edge that samples them
  // A stop takes effect at the end of the frame being sent, and a frame
  // starts no earlier than start_at_ns
  always @(negedge clk) begin
    if (slot == 0 && (!sending || $realtime + period_ns / 2.0 < start_at_ns - 0.01)) begin
      valid = 1'b0;
      frame = 1'b0;
      data = '0;
      slot = 0;
    end else if (slot == 0 && idle_slots_to_insert > 0) begin
      idle_slots_to_insert--;
      valid = 1'b0;
      frame = 1'b0;
      data = '0;
    end else begin
      if (slot == 0) begin
        words_in_frame = next_frame_length;
        next_frame_length = 15;
        unmarked = next_frame_unmarked;
        next_frame_unmarked = 1'b0;
        last_number = frame_number;
        mark_times[frame_number] = $realtime + period_ns / 2.0;
        if (mark_times.exists(frame_number - 256))
          mark_times.delete(frame_number - 256);
      end
      if (slot < words_in_frame) begin
        valid = 1'b1;
        frame = (slot == 0) && !unmarked;
        data = word_of(frame_number, slot);
      end else begin
        valid = 1'b0;
        frame = 1'b0;
        data = '0;
      end
      slot++;
      if (slot >= frame_slots) begin
        slot = 0;
        frame_number++;
      end
    end
  end

  task automatic start(real phase_ns);
    clock_on = 1'b0;
    #(phase_ns);
    clock_on = 1'b1;
  endtask

endmodule
