// Layer 1 alarms of the link. Local LOS comes from the PHY pin or from 16 or
// more code errors in one hyperframe period, local LOF from missing hyperframe
// sync, and the remote bits from the received Z.130 word. The unit also builds
// the transmitted L1 bits, the alarm pin and the alarm interrupt pulses.
// Release 1.1: the 16th code error of a window also starts the downlink burst
// mute, which ends at the first hyperframe start received after a window with
// fewer than 16 code errors.
module l1_alarms (
  input  logic       clk,
  input  logic       rst_n,

  // link inputs
  input  logic       rx_los,
  input  logic       rx_enable,
  input  logic       rx_hf_sync,
  input  logic       rx_hf_start,
  input  logic       rx_code_error,

  // received Z.130 word
  input  logic       rx_l1_valid,
  input  logic [4:0] rx_l1_inband,

  // host control
  input  logic       send_reset,
  input  logic       send_sdi,
  input  logic [4:0] alarm_mask,

  // status
  output logic       rx_los_sync,
  output logic       los,
  output logic       lof,
  output logic [4:0] received_l1,
  output logic [4:0] tx_l1_bits,
  output logic       alarm,
  output logic       burst_mute,

  // interrupt pulses
  output logic       irq_los,
  output logic       irq_lof,
  output logic       irq_rai,
  output logic       irq_sdi,
  output logic       irq_reset_request,
  output logic       irq_sync_lost
);

  localparam int RESET_BIT = 0;
  localparam int RAI_BIT = 1;
  localparam int SDI_BIT = 2;

  synchroniser #(.WIDTH(1)) u_los_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rx_los),
    .q     (rx_los_sync)
  );

  // Code-error LOS
  // The window is a free-running hyperframe period, because the errors that
  // matter arrive while the framer has no hyperframe to count by.
  logic [12:0] window_count;
  logic [4:0]  error_count;
  logic        window_end;
  logic        code_los;

  assign window_end = &window_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count <= '0;
      error_count <= '0;
      code_los <= 1'b0;
    end else begin
      window_count <= window_count + 13'd1;
      if (window_end) begin
        code_los <= error_count[4] | ((error_count == 5'd15) & rx_code_error);
        error_count <= '0;
      end else if (rx_code_error & ~error_count[4]) begin
        error_count <= error_count + 5'd1;
      end
    end
  end

  // Downlink burst mute
  // error_count[4] is set from the cycle after the 16th code error of the
  // window until the window ends, and code_los holds whether the last whole
  // window had 16 or more. Hyperframe sync and the alarms are left alone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_mute <= 1'b0;
    end else begin
      burst_mute <= error_count[4] | (burst_mute & ~(rx_hf_start & ~code_los));
    end
  end

  // Local alarms
  logic los_next;
  logic lof_next;
  logic sync_q;
  logic sync_lost;
  logic sync_lost_next;

  assign los_next = rx_enable & (rx_los_sync | code_los);
  assign lof_next = rx_enable & ~rx_hf_sync;
  assign sync_lost_next = rx_enable & ~rx_hf_sync & (sync_lost | sync_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      los <= 1'b0;
      lof <= 1'b0;
      sync_q <= 1'b0;
      sync_lost <= 1'b0;
      irq_los <= 1'b0;
      irq_lof <= 1'b0;
      irq_sync_lost <= 1'b0;
    end else begin
      los <= los_next;
      lof <= lof_next;
      sync_q <= rx_hf_sync;
      sync_lost <= sync_lost_next;
      irq_los <= los_next & ~los;
      irq_lof <= lof_next & ~lof;
      irq_sync_lost <= sync_lost_next & ~sync_lost;
    end
  end

  // Received Z.130 bits
  // They are cleared while hyperframe sync is missing, since the last word
  // received then says nothing about the far end.
  logic [4:0] received_next;

  always_comb begin
    received_next = received_l1;
    if (!rx_hf_sync) begin
      received_next = '0;
    end else if (rx_l1_valid) begin
      received_next = rx_l1_inband;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      received_l1 <= '0;
      irq_rai <= 1'b0;
      irq_sdi <= 1'b0;
      irq_reset_request <= 1'b0;
    end else begin
      received_l1 <= received_next;
      irq_rai <= received_next[RAI_BIT] & ~received_l1[RAI_BIT];
      irq_sdi <= received_next[SDI_BIT] & ~received_l1[SDI_BIT];
      irq_reset_request <= received_next[RESET_BIT] & ~received_l1[RESET_BIT];
    end
  end

  // Transmitted L1 bits and alarm pin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_l1_bits <= '0;
      alarm <= 1'b0;
    end else begin
      tx_l1_bits <= {lof, los, send_sdi, los | lof, send_reset};
      alarm <= |(alarm_mask & {sync_lost, received_l1[SDI_BIT], received_l1[RAI_BIT], lof, los});
    end
  end

endmodule
