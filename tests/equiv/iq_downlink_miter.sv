// iq_downlink against its mutated copy, with the inputs the receive framer gives it
module iq_downlink_miter (
  input logic        clk,
  input logic        rst_host_n,
  input logic        rst_n,
  input logic        scan_en,
  input logic [15:0] rx_word,
  input logic [3:0]  rx_word_index,
  input logic        rx_hf_start,
  input logic        rx_hf_sync
`ifdef RELEASE_1_1
  ,
  input logic        rx_code_error,
  input logic        burst_mute
`endif
);

  logic [15:0] gold_data;
  logic        gold_valid;
  logic        gold_frame;
  logic        gold_clk;
  logic [15:0] mutant_data;
  logic        mutant_valid;
  logic        mutant_frame;
  logic        mutant_clk;

  iq_downlink u_gold (
    .clk           (clk),
    .rst_host_n    (rst_host_n),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rx_word       (rx_word),
    .rx_word_index (rx_word_index),
    .rx_hf_start   (rx_hf_start),
    .rx_hf_sync    (rx_hf_sync),
`ifdef RELEASE_1_1
    .rx_code_error (rx_code_error),
    .burst_mute    (burst_mute),
`endif
    .dl_iq_data    (gold_data),
    .dl_iq_valid   (gold_valid),
    .dl_iq_frame   (gold_frame),
    .dl_iq_clk     (gold_clk)
  );

  iq_downlink_mutant u_mutant (
    .clk           (clk),
    .rst_host_n    (rst_host_n),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rx_word       (rx_word),
    .rx_word_index (rx_word_index),
    .rx_hf_start   (rx_hf_start),
    .rx_hf_sync    (rx_hf_sync),
`ifdef RELEASE_1_1
    .rx_code_error (rx_code_error),
    .burst_mute    (burst_mute),
`endif
    .dl_iq_data    (mutant_data),
    .dl_iq_valid   (mutant_valid),
    .dl_iq_frame   (mutant_frame),
    .dl_iq_clk     (mutant_clk)
  );

  // Cycle history of the framer's outputs
  reg parity_q = 1'b0;
  reg start_parity_q = 1'b0;
  reg sync_since_start_q = 1'b0;
  reg sync_before_q = 1'b0;
  reg sync_before2_q = 1'b0;
  reg start_before_q = 1'b0;

  always @(posedge clk) begin
    parity_q <= ~parity_q;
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

  always @(posedge formal_step) begin
    first_step <= 1'b0;

    // Power-up: both resets asserted, clock low
    if (first_step) begin
      assume (!rst_host_n);
      assume (!clk);
    end

    // Mode pins are static, and the framer's flops change only at a rising
    // clk edge or when their reset asserts
    assume ($stable(scan_en));
    if (!$rose(clk) && !$fell(rst_n)) begin
      assume ($stable(rx_word));
      assume ($stable(rx_word_index));
      assume ($stable(rx_hf_start));
      assume ($stable(rx_hf_sync));
`ifdef RELEASE_1_1
      // burst_mute is a flop of the alarm unit, on the framer's clock and reset
      assume ($stable(rx_code_error));
      assume ($stable(burst_mute));
`endif
    end

    // Both resets are released by synchronisers on clk
    if (!$rose(clk)) begin
      assume (!$rose(rst_n));
      assume (!$rose(rst_host_n));
    end
  end

  always @* begin
    // The chip reset holds the link datapath reset, and that holds the framer
    assume (rst_host_n || !rst_n);
    assume (rst_n || (!rx_hf_start && !rx_hf_sync));

    // A hyperframe start is the decode register's word W=0, with sync
    assume (!rx_hf_start || (rx_word_index == 4'd0 && rx_hf_sync));

    // With sync held, hyperframe starts come 8192 cycles apart, an even
    // number, and sync once lost stays away for a hyperframe, at least two
    // cycles
    assume (!(rx_hf_start && sync_since_start_q && rx_hf_sync) || parity_q == start_parity_q);
    assume (!(rx_hf_sync && !sync_before_q && sync_before2_q));

`ifdef RELEASE_1_1
    // The decode register loads at most every second cycle, so word 0 of a
    // hyperframe start is still there in the next cycle. Without this, a
    // load at a start on the wrong phase clears word_error_q one cycle early
    // and the next word could leave unmuted.
    assume (!start_before_q || rx_word_index == 4'd0);
`endif

    // Every pin the same
    assert (gold_data == mutant_data);
    assert (gold_valid == mutant_valid);
    assert (gold_frame == mutant_frame);
    assert (gold_clk == mutant_clk);
  end

endmodule
