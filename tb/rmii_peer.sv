// RMII partner: sends frames into the chip and collects the ones it sends
module rmii_peer (
  input  logic       ref_clk,
  output logic       crs_dv,
  output logic [1:0] rxd,
  input  logic       tx_en,
  input  logic [1:0] txd
);

  import link_code_pkg::*;
  import cm_bench_pkg::*;

  real output_delay_ns = 6.0;
  bit sending = 1'b0;

  // Data byte on the pins, -1 outside the data, and the time each data byte
  // of the last frame appeared
  int byte_on_pins = -1;
  real byte_start_ns[$];

  // Transmit record
  received_frame frames[$];
  logic [1:0] dibits[$];
  int gap = 1000;
  int preamble_errors = 0;
  int gap_errors = 0;
  int dibit_errors = 0;
  bit armed = 1'b0;

  initial begin
    crs_dv = 1'b0;
    rxd = 2'b00;
  end

  task automatic drive(bit carrier, logic [1:0] value);
    @(posedge ref_clk);
    #(output_delay_ns);
    crs_dv = carrier;
    rxd = value;
  endtask

  // data runs from the destination address through the FCS
  task automatic send(byte unsigned data[$], int idle_after = 48, int cut_after_bytes = -1, int carrier_zeros = 0);
    sending = 1'b1;
    byte_start_ns.delete();
    // carrier before the preamble, as a PHY may give it
    for (int d = 0; d < carrier_zeros; d++)
      drive(1'b1, 2'b00);
    for (int i = 0; i < 7; i++)
      for (int d = 0; d < 4; d++)
        drive(1'b1, 2'b01);
    for (int d = 0; d < 3; d++)
      drive(1'b1, 2'b01);
    drive(1'b1, 2'b11);
    foreach (data[i]) begin
      if (cut_after_bytes >= 0 && i >= cut_after_bytes)
        break;
      for (int d = 0; d < 4; d++) begin
        drive(1'b1, data[i][2 * d +: 2]);
        if (d == 0) begin
          byte_on_pins = i;
          byte_start_ns.push_back($realtime);
        end
      end
    end
    byte_on_pins = -1;
    for (int d = 0; d < idle_after; d++)
      drive(1'b0, 2'b00);
    sending = 1'b0;
  endtask

  // Carrier with preamble only, dropped before any SFD
  task automatic send_preamble_only(int dibits);
    sending = 1'b1;
    for (int d = 0; d < dibits; d++)
      drive(1'b1, 2'b01);
    for (int d = 0; d < 48; d++)
      drive(1'b0, 2'b00);
    sending = 1'b0;
  endtask

  // Frames that the chip sends: preamble, SFD, whole bytes, FCS, gap
  function automatic void finish_frame();
    received_frame frame = new();
    int start = -1;
    for (int i = 0; i + 3 < dibits.size(); i++)
      if (dibits[i] == 2'b01 && dibits[i + 1] == 2'b01 && dibits[i + 2] == 2'b01 && dibits[i + 3] == 2'b11) begin
        start = i + 4;
        break;
      end
    if (start != 32) begin
      preamble_errors++;
      frame.status = FRAME_CODE_ERROR;
      frames.push_back(frame);
      return;
    end
    for (int i = 0; i < start - 1; i++)
      if (dibits[i] != 2'b01)
        preamble_errors++;
    if ((dibits.size() - start) % 4 != 0)
      dibit_errors++;
    for (int i = start; i + 3 < dibits.size(); i += 4)
      frame.data.push_back({dibits[i + 3], dibits[i + 2], dibits[i + 1], dibits[i]});
    if (frame.data.size() < 64)
      frame.status = FRAME_SHORT;
    else begin
      byte unsigned body[$] = frame.data[0:frame.data.size() - 5];
      logic [31:0] fcs = {frame.data[frame.data.size() - 1], frame.data[frame.data.size() - 2],
                          frame.data[frame.data.size() - 3], frame.data[frame.data.size() - 4]};
      frame.status = (crc32_ethernet(body) == fcs) ? FRAME_GOOD : FRAME_BAD_FCS;
    end
    frames.push_back(frame);
  endfunction

  always @(posedge ref_clk) begin
    if (!armed) begin
      dibits.delete();
    end else if (tx_en) begin
      if (dibits.size() == 0 && gap < 48)
        gap_errors++;
      dibits.push_back(txd);
      gap = 0;
    end else begin
      if (dibits.size() > 0)
        finish_frame();
      dibits.delete();
      if (gap < 1000)
        gap++;
    end
  end

endmodule
