// Transmit framer: hyperframe timing locked to the receive side.
// A flywheel counts cycles within the basic frame and the basic frame number
// X. Without receive hyperframe sync every received K28.5 sets the flywheel,
// and with sync it runs on alone, so one lost K28.5 does not move the
// transmit frame. Each code is picked from X=0's K28.5 and D16.2, the
// control word of the engine, or an uplink IQ word.
module tx_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        rate_wide,
  input  logic        rx_comma,
  input  logic        rx_hf_sync,

  // Control-word engine
  output logic        tx_bf_start,
  output logic [7:0]  tx_next_x,
  input  logic [15:0] tx_cw_next,

  // Uplink IQ
  input  logic        ul_word_available,
  input  logic [15:0] ul_word,
  input  logic        ul_word_first,
  output logic        ul_pop,
  output logic        ul_slot,
  output logic        ul_slot_first,

  // Encoder
  output logic [7:0]  tx_byte,
  output logic        tx_k,
  output logic        tx_byte_valid,

  // PHY transmit clock gate
  output logic        tx_clk_enable
);

  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] D16_2 = 8'h50;

  logic        retime;
  logic [4:0]  position_q;
  logic [7:0]  bf_x_q;
  logic [4:0]  position_next;
  logic [7:0]  bf_x_next;
  logic        control_load;
  logic        control_gclk;
  logic [15:0] control_word_q;
  logic        iq_gclk;
  logic [15:0] iq_word_q;
  logic [3:0]  word;
  logic        high_byte;
  logic        code_start;
  logic [15:0] word_bits;

  // Flywheel
  assign retime = rx_comma & ~rx_hf_sync;
  assign position_next = retime ? 5'd0 : position_q + 5'd1;
  assign bf_x_next = retime ? 8'd0 : (position_q == 5'd31) ? bf_x_q + 8'd1 : bf_x_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_q <= '0;
      bf_x_q <= '0;
      tx_clk_enable <= 1'b1;
    end else begin
      position_q <= position_next;
      bf_x_q <= bf_x_next;
      tx_clk_enable <= rate_wide | position_next[0];
    end
  end

  // Control-word request for the next basic frame
  // Reset leaves the framer at the start of basic frame 0, so the request for
  // X=1 is pending out of reset, as it is after a wrap or a retime.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_bf_start <= 1'b1;
      tx_next_x <= 8'd1;
    end else begin
      tx_bf_start <= position_next == 5'd0;
      tx_next_x <= bf_x_next + 8'd1;
    end
  end

  assign control_load = position_q == 5'd31;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_load),
    .test_enable (scan_en),
    .gclk        (control_gclk)
  );

  always_ff @(posedge control_gclk or negedge rst_n) begin
    if (!rst_n) begin
      control_word_q <= '0;
    end else begin
      control_word_q <= tx_cw_next;
    end
  end

  // Uplink slots, one cycle ahead of each IQ word's first code
  assign ul_slot = position_q[0] & (position_q != 5'd31);
  assign ul_slot_first = position_q == 5'd1;
  assign ul_pop = ul_slot & ul_word_available & (ul_word_first == ul_slot_first);

  clock_gate u_iq_gate (
    .clk         (clk),
    .enable      (ul_slot),
    .test_enable (scan_en),
    .gclk        (iq_gclk)
  );

  always_ff @(posedge iq_gclk or negedge rst_n) begin
    if (!rst_n) begin
      iq_word_q <= '0;
    end else begin
      iq_word_q <= ul_pop ? ul_word : 16'd0;
    end
  end

  // Code selection
  assign word = position_q[4:1];
  assign high_byte = rate_wide & position_q[0];
  assign code_start = rate_wide | ~position_q[0];

  always_comb begin
    if (word != 4'd0) begin
      word_bits = iq_word_q;
    end else if (bf_x_q == 8'd0) begin
      word_bits = {D16_2, K28_5};
    end else begin
      word_bits = control_word_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_byte <= '0;
      tx_k <= 1'b0;
      tx_byte_valid <= 1'b0;
    end else begin
      tx_byte_valid <= code_start;
      if (code_start) begin
        tx_byte <= high_byte ? word_bits[15:8] : word_bits[7:0];
        tx_k <= (word == 4'd0) & (bf_x_q == 8'd0) & ~high_byte;
      end
    end
  end

endmodule
