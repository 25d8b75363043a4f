// Downlink IQ bus to the FPGA with its forwarded clock.
// The decode register presents a word every second cycle, so each word goes
// straight to the output registers, which load on the clk_core edge where
// dl_iq_clk falls. The control word's slot is the one slot per basic frame
// without valid. Each hyperframe start sets the phase of the dl_iq_clk
// toggle flop, so the latency is the same at every link-up. The forwarded
// clock runs on through a link datapath reset (rst_n, SOFT_RESET[1]), which
// clears the outputs where it falls, so that reset never cuts a pulse short.
// Release 1.1: a word with a code error flagged on one of its codes leaves
// with data 0 in its usual slot (word mute), and while the alarm unit's burst
// mute is on every slot leaves with valid, frame and data 0.
module iq_downlink (
  input  logic        clk,
  input  logic        rst_host_n,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [15:0] rx_word,
  input  logic [3:0]  rx_word_index,
  input  logic        rx_hf_start,
  input  logic        rx_hf_sync,
  input  logic        rx_code_error,
  input  logic        burst_mute,

  output logic [15:0] dl_iq_data,
  output logic        dl_iq_valid,
  output logic        dl_iq_frame,
  output logic        dl_iq_clk
);

  logic phased_q;
  logic load;
  logic out_gclk;
  logic word_ok;
  logic word_error_q;

  // Forwarded clock
  // A wrong phase at a hyperframe start is corrected by holding dl_iq_clk
  // high for one more cycle, so the FPGA never sees a short pulse.
  always_ff @(posedge clk or negedge rst_host_n) begin
    if (!rst_host_n) begin
      dl_iq_clk <= 1'b0;
    end else begin
      dl_iq_clk <= rx_hf_start | ~dl_iq_clk;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phased_q <= 1'b0;
    end else begin
      phased_q <= rx_hf_sync & (phased_q | rx_hf_start);
    end
  end

  // Output registers
  // In a link datapath reset word_ok is 0, so they clear where dl_iq_clk
  // next falls.
  assign load = dl_iq_clk & ~rx_hf_start;
  assign word_ok = phased_q & rx_hf_sync & (rx_word_index != 4'd0) & ~burst_mute;

  // Word mute
  // rx_code_error follows each code by one cycle, so the code errors of the
  // word that the output registers load next arrive in the two cycles since
  // the last load. The flag gathers them and clears at each load.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_error_q <= 1'b0;
    end else begin
      word_error_q <= rx_code_error | (word_error_q & ~load);
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (out_gclk)
  );

  always_ff @(posedge out_gclk or negedge rst_host_n) begin
    if (!rst_host_n) begin
      dl_iq_data <= '0;
      dl_iq_valid <= 1'b0;
      dl_iq_frame <= 1'b0;
    end else begin
      dl_iq_data <= (word_ok & ~word_error_q) ? rx_word : 16'd0;
      dl_iq_valid <= word_ok;
      dl_iq_frame <= word_ok & (rx_word_index == 4'd1);
    end
  end

  // The dl_iq ports carry a multicycle hold exception, which holds only while
  // the output registers change exactly where dl_iq_clk falls.
  dl_load_phase : assert property (@(posedge clk) disable iff (!rst_host_n)
    !$changed({dl_iq_data, dl_iq_valid, dl_iq_frame}) || $fell(dl_iq_clk));

endmodule
