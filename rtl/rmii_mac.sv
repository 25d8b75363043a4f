// RMII MAC, 100 Mbit/s full duplex, on the 50 MHz reference clock.
// Receive finds the SFD, takes a nibble once both of its dibits are in (so the
// toggling CRS_DV at the end of a frame is read correctly) and writes words to
// queues 0 and 1 in turn, closing a frame as good only when FCS and length
// check. Transmit sends preamble, SFD and the stored frame from queues 2 and 3
// in turn. The counters run in clk_core from synchronised event toggles.
module rmii_mac (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // RMII pins
  input  logic        rmii_crs_dv,
  input  logic [1:0]  rmii_rxd,
  output logic        rmii_tx_en,
  output logic [1:0]  rmii_txd,

  // Receive into queues 0 and 1
  output logic [31:0] rx_write_data,
  output logic        rx_write_good,
  output logic [10:0] rx_write_length,
  output logic        q0_write_word,
  output logic        q0_write_end,
  input  logic        q0_write_stored,
  input  logic        q0_write_dropped,
  output logic        q1_write_word,
  output logic        q1_write_end,
  input  logic        q1_write_stored,
  input  logic        q1_write_dropped,

  // Transmit from queues 2 and 3
  input  logic        q2_read_ready,
  input  logic [10:0] q2_read_length,
  output logic        q2_read_request,
  input  logic        q2_read_valid,
  input  logic [31:0] q2_read_data,
  output logic        q2_read_release,
  input  logic        q3_read_ready,
  input  logic [10:0] q3_read_length,
  output logic        q3_read_request,
  input  logic        q3_read_valid,
  input  logic [31:0] q3_read_data,
  output logic        q3_read_release,

  // Counters, clk_core
  input  logic        clear_rmii_rx,
  input  logic        clear_rmii_drop,
  input  logic        clear_tx,
  output logic [31:0] count_rmii_rx,
  output logic [15:0] count_rmii_drop,
  output logic [15:0] count_rmii_tx,
  output logic        drop_event
);

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;
  localparam logic [10:0] MINIMUM_LENGTH = 11'd64;
  localparam logic [10:0] MAXIMUM_LENGTH = 11'd1522;
  localparam logic [5:0] GAP_LAST = 6'd46;

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 8; i++) begin
      if (value[0] ^ data[i]) begin
        value = (value >> 1) ^ 32'hEDB88320;
      end else begin
        value = value >> 1;
      end
    end
    return value;
  endfunction

  typedef enum logic [2:0] {
    RX_WAIT,
    RX_IDLE,
    RX_PREAMBLE,
    RX_DATA,
    RX_FLUSH
  } rx_state_t;

  typedef enum logic [1:0] {
    TX_IDLE,
    TX_PREAMBLE,
    TX_DATA,
    TX_GAP
  } tx_state_t;

  // Receive state
  logic crs_dv_q;
  logic crs_dv_last_q;
  logic [1:0] rxd_q;
  rx_state_t rx_state_q;
  logic rx_second_q;
  logic [1:0] rx_first_q;
  logic rx_high_q;
  logic [3:0] rx_low_q;
  logic [31:0] rx_crc_q;
  logic [10:0] rx_count_q;
  logic [1:0] rx_lane_q;
  logic [31:0] rx_word_q;
  logic rx_write_q;
  logic rx_end_q;
  logic rx_good_q;
  logic rx_turn_q;
  logic [3:0] rx_nibble;
  logic rx_nibble_strobe;
  logic rx_start;
  logic rx_byte;
  logic rx_word_shift;
  logic rx_crc_clk;
  logic rx_oversize;
  logic rx_length_bad;
  logic rx_fcs_bad;
  logic rx_word_clk;

  // Transmit state
  tx_state_t tx_state_q;
  logic tx_turn_q;
  logic [3:0] tx_dibit_q;
  logic tx_second_q;
  logic [10:0] tx_left_q;
  logic [5:0] tx_gap_q;
  logic [31:0] tx_word_q;
  logic tx_request_q;
  logic q2_release_q;
  logic q3_release_q;
  logic tx_en_q;
  logic [1:0] txd_q;
  logic tx_ready;
  logic [10:0] tx_length;
  logic tx_valid;
  logic [31:0] tx_data;
  logic tx_last_byte;
  logic tx_word_clk;

  // Event toggles, rmii_ref_clk
  logic stored_toggle_q;
  logic dropped_toggle_q;
  logic fcs_toggle_q;
  logic length_toggle_q;
  logic sent_toggle_q;

  // Pin registers
  // Carrier sense resets high, so that RX_WAIT, the state after every reset, sees
  // two real low samples of rmii_crs_dv before it arms: a frame already on the
  // pins when the reset ends is ignored to its end.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crs_dv_q <= 1'b1;
      crs_dv_last_q <= 1'b1;
      rxd_q <= '0;
    end else begin
      crs_dv_q <= rmii_crs_dv;
      crs_dv_last_q <= crs_dv_q;
      rxd_q <= rmii_rxd;
    end
  end

  // Receive nibbles and frame checks. The CRC runs over whole bytes, so a
  // trailing nibble is left out of the frame as IEEE 802.3 clause 4 truncates it.
  assign rx_nibble = {rxd_q, rx_first_q};
  assign rx_nibble_strobe = (rx_state_q == RX_DATA) & rx_second_q & crs_dv_q;
  assign rx_oversize = rx_count_q > MAXIMUM_LENGTH;
  assign rx_length_bad = rx_oversize | (rx_count_q < MINIMUM_LENGTH);
  assign rx_fcs_bad = rx_crc_q != CRC_RESIDUE;

  assign rx_start = (rx_state_q == RX_PREAMBLE) & crs_dv_q & (rxd_q == 2'b11);
  assign rx_byte = rx_nibble_strobe & rx_high_q;

  // A partial last word is pushed down to its place by flush shifts.
  assign rx_word_shift = rx_byte | ((rx_state_q == RX_FLUSH) & (rx_lane_q != 2'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_state_q <= RX_WAIT;
      rx_second_q <= 1'b0;
      rx_first_q <= '0;
      rx_high_q <= 1'b0;
      rx_low_q <= '0;
      rx_count_q <= '0;
      rx_good_q <= 1'b0;
      rx_end_q <= 1'b0;
      length_toggle_q <= 1'b0;
      fcs_toggle_q <= 1'b0;
    end else begin
      rx_end_q <= 1'b0;
      case (rx_state_q)
        RX_WAIT: begin
          if (!crs_dv_q && !crs_dv_last_q) begin
            rx_state_q <= RX_IDLE;
          end
        end
        RX_IDLE: begin
          if (crs_dv_q && rxd_q == 2'b01) begin
            rx_state_q <= RX_PREAMBLE;
          end else if (crs_dv_q && rxd_q != 2'b00) begin
            rx_state_q <= RX_WAIT;
          end
        end
        RX_PREAMBLE: begin
          if (!crs_dv_q) begin
            rx_state_q <= RX_IDLE;
          end else if (rxd_q == 2'b11) begin
            rx_state_q <= RX_DATA;
            rx_second_q <= 1'b0;
            rx_high_q <= 1'b0;
            rx_count_q <= '0;
          end else if (rxd_q == 2'b10) begin
            rx_state_q <= RX_WAIT;
          end
        end
        RX_DATA: begin
          rx_second_q <= ~rx_second_q;
          if (!rx_second_q) begin
            rx_first_q <= rxd_q;
          end else if (crs_dv_q) begin
            rx_high_q <= ~rx_high_q;
            if (!rx_high_q) begin
              rx_low_q <= rx_nibble;
            end else if (!rx_oversize) begin
              rx_count_q <= rx_count_q + 11'd1;
            end
          end else begin
            rx_state_q <= RX_FLUSH;
            rx_good_q <= ~rx_length_bad & ~rx_fcs_bad;
            length_toggle_q <= length_toggle_q ^ rx_length_bad;
            fcs_toggle_q <= fcs_toggle_q ^ (~rx_length_bad & rx_fcs_bad);
          end
        end
        RX_FLUSH: begin
          if (rx_lane_q == 2'd0) begin
            rx_state_q <= RX_WAIT;
            rx_end_q <= 1'b1;
          end
        end
        default: begin
          rx_state_q <= RX_WAIT;
        end
      endcase
    end
  end

  // Receive CRC
  clock_gate u_rx_crc_gate (
    .clk         (clk),
    .enable      (rx_start | rx_byte),
    .test_enable (scan_en),
    .gclk        (rx_crc_clk)
  );

  always_ff @(posedge rx_crc_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_crc_q <= '1;
    end else if (rx_start) begin
      rx_crc_q <= '1;
    end else begin
      rx_crc_q <= crc_byte(rx_crc_q, {rx_nibble, rx_low_q});
    end
  end

  // Receive word assembly
  clock_gate u_rx_word_gate (
    .clk         (clk),
    .enable      (rx_word_shift),
    .test_enable (scan_en),
    .gclk        (rx_word_clk)
  );

  always_ff @(posedge rx_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_word_q <= '0;
    end else begin
      rx_word_q <= {rx_nibble, rx_low_q, rx_word_q[31:8]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_lane_q <= '0;
      rx_write_q <= 1'b0;
    end else begin
      rx_write_q <= rx_word_shift & (rx_lane_q == 2'd3) & ~rx_oversize;
      if (rx_word_shift) begin
        rx_lane_q <= rx_lane_q + 2'd1;
      end
    end
  end

  // Receive queue turn
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_turn_q <= 1'b0;
      stored_toggle_q <= 1'b0;
      dropped_toggle_q <= 1'b0;
    end else begin
      rx_turn_q <= rx_turn_q ^ (q0_write_stored | q1_write_stored);
      stored_toggle_q <= stored_toggle_q ^ (q0_write_stored | q1_write_stored);
      dropped_toggle_q <= dropped_toggle_q ^ (q0_write_dropped | q1_write_dropped);
    end
  end

  assign rx_write_data = rx_word_q;
  assign rx_write_good = rx_good_q;
  assign rx_write_length = rx_count_q;
  assign q0_write_word = rx_write_q & ~rx_turn_q;
  assign q1_write_word = rx_write_q & rx_turn_q;
  assign q0_write_end = rx_end_q & ~rx_turn_q;
  assign q1_write_end = rx_end_q & rx_turn_q;

  // Transmit queue of this turn
  assign tx_ready = tx_turn_q ? q3_read_ready : q2_read_ready;
  assign tx_length = tx_turn_q ? q3_read_length : q2_read_length;
  assign tx_valid = tx_turn_q ? q3_read_valid : q2_read_valid;
  assign tx_data = tx_turn_q ? q3_read_data : q2_read_data;
  assign tx_last_byte = (tx_dibit_q[1:0] == 2'd3) & (tx_left_q == 11'd1);

  // Transmit sequence. A word is requested at dibit 12 so that it lands in
  // tx_word_q on the edge that sends the last dibit of the word before.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_state_q <= TX_IDLE;
      tx_turn_q <= 1'b0;
      tx_dibit_q <= '0;
      tx_second_q <= 1'b0;
      tx_left_q <= '0;
      tx_gap_q <= '0;
      tx_request_q <= 1'b0;
      q2_release_q <= 1'b0;
      q3_release_q <= 1'b0;
      tx_en_q <= 1'b0;
      txd_q <= '0;
      sent_toggle_q <= 1'b0;
    end else begin
      tx_request_q <= 1'b0;
      q2_release_q <= 1'b0;
      q3_release_q <= 1'b0;
      case (tx_state_q)
        TX_IDLE: begin
          tx_en_q <= 1'b0;
          txd_q <= 2'b00;
          tx_dibit_q <= '0;
          tx_second_q <= 1'b0;
          tx_left_q <= tx_length;
          if (tx_ready) begin
            tx_state_q <= TX_PREAMBLE;
          end
        end
        TX_PREAMBLE: begin
          tx_en_q <= 1'b1;
          txd_q <= (tx_second_q && tx_dibit_q == 4'd15) ? 2'b11 : 2'b01;
          tx_dibit_q <= tx_dibit_q + 4'd1;
          tx_request_q <= tx_second_q & (tx_dibit_q == 4'd12);
          if (tx_dibit_q == 4'd15) begin
            tx_second_q <= 1'b1;
            if (tx_second_q) begin
              tx_state_q <= TX_DATA;
            end
          end
        end
        TX_DATA: begin
          tx_en_q <= 1'b1;
          txd_q <= tx_word_q[{tx_dibit_q, 1'b0} +: 2];
          tx_dibit_q <= tx_dibit_q + 4'd1;
          tx_request_q <= (tx_dibit_q == 4'd12) & (tx_left_q != 11'd1);
          if (tx_dibit_q[1:0] == 2'd3) begin
            tx_left_q <= tx_left_q - 11'd1;
          end
          if (tx_last_byte) begin
            tx_state_q <= TX_GAP;
            tx_gap_q <= '0;
            tx_turn_q <= ~tx_turn_q;
            q2_release_q <= ~tx_turn_q;
            q3_release_q <= tx_turn_q;
            sent_toggle_q <= ~sent_toggle_q;
          end
        end
        TX_GAP: begin
          tx_en_q <= 1'b0;
          txd_q <= 2'b00;
          tx_gap_q <= tx_gap_q + 6'd1;
          if (tx_gap_q == GAP_LAST) begin
            tx_state_q <= TX_IDLE;
          end
        end
        default: begin
          tx_state_q <= TX_IDLE;
        end
      endcase
    end
  end

  // Transmit word
  clock_gate u_tx_word_gate (
    .clk         (clk),
    .enable      (tx_valid),
    .test_enable (scan_en),
    .gclk        (tx_word_clk)
  );

  always_ff @(posedge tx_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_word_q <= '0;
    end else begin
      tx_word_q <= tx_data;
    end
  end

  assign q2_read_request = tx_request_q & ~tx_turn_q;
  assign q3_read_request = tx_request_q & tx_turn_q;
  assign q2_read_release = q2_release_q;
  assign q3_read_release = q3_release_q;
  assign rmii_tx_en = tx_en_q;
  assign rmii_txd = txd_q;

  // Events into clk_core
  logic [4:0] event_synced;
  logic [4:0] event_last_q;
  logic [4:0] event_pulse;

  synchroniser #(
    .WIDTH (5)
  ) u_event_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     ({sent_toggle_q, length_toggle_q, fcs_toggle_q, dropped_toggle_q, stored_toggle_q}),
    .q     (event_synced)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_last_q <= '0;
    end else begin
      event_last_q <= event_synced;
    end
  end

  assign event_pulse = event_synced ^ event_last_q;
  assign drop_event = event_pulse[1];

  // Saturating counters, clk_core
  logic [15:0] rx_frames_q;
  logic [7:0] rx_fcs_q;
  logic [7:0] rx_length_q;
  logic [15:0] rx_dropped_q;
  logic [15:0] tx_frames_q;
  logic rx_frames_clk;
  logic rx_dropped_clk;
  logic tx_frames_clk;

  clock_gate u_rx_frames_gate (
    .clk         (core_clk),
    .enable      (clear_rmii_rx | (event_pulse[0] & ~&rx_frames_q)),
    .test_enable (scan_en),
    .gclk        (rx_frames_clk)
  );

  always_ff @(posedge rx_frames_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rx_frames_q <= '0;
    end else if (clear_rmii_rx) begin
      rx_frames_q <= {15'd0, event_pulse[0]};
    end else begin
      rx_frames_q <= rx_frames_q + 16'd1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rx_fcs_q <= '0;
      rx_length_q <= '0;
    end else if (clear_rmii_rx) begin
      rx_fcs_q <= {7'd0, event_pulse[2]};
      rx_length_q <= {7'd0, event_pulse[3]};
    end else begin
      if (event_pulse[2] && !(&rx_fcs_q)) begin
        rx_fcs_q <= rx_fcs_q + 8'd1;
      end
      if (event_pulse[3] && !(&rx_length_q)) begin
        rx_length_q <= rx_length_q + 8'd1;
      end
    end
  end

  clock_gate u_rx_dropped_gate (
    .clk         (core_clk),
    .enable      (clear_rmii_drop | (event_pulse[1] & ~&rx_dropped_q)),
    .test_enable (scan_en),
    .gclk        (rx_dropped_clk)
  );

  always_ff @(posedge rx_dropped_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rx_dropped_q <= '0;
    end else if (clear_rmii_drop) begin
      rx_dropped_q <= {15'd0, event_pulse[1]};
    end else begin
      rx_dropped_q <= rx_dropped_q + 16'd1;
    end
  end

  clock_gate u_tx_frames_gate (
    .clk         (core_clk),
    .enable      (clear_tx | (event_pulse[4] & ~&tx_frames_q)),
    .test_enable (scan_en),
    .gclk        (tx_frames_clk)
  );

  always_ff @(posedge tx_frames_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tx_frames_q <= '0;
    end else if (clear_tx) begin
      tx_frames_q <= {15'd0, event_pulse[4]};
    end else begin
      tx_frames_q <= tx_frames_q + 16'd1;
    end
  end

  assign count_rmii_rx = {rx_length_q, rx_fcs_q, rx_frames_q};
  assign count_rmii_drop = rx_dropped_q;
  assign count_rmii_tx = tx_frames_q;

endmodule
