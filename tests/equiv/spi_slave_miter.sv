// spi_slave against its mutated copy, with the clock mux and host reset of the chip
module spi_slave_miter (
  input logic        clk_core,
  input logic        rst_n,
  input logic        test_mode,
  input logic        scan_en,
  input logic        spi_sclk,
  input logic        spi_cs_n,
  input logic        spi_mosi,
  input logic        host_read_valid,
  input logic [31:0] host_read_data
);

  logic        spi_clock;
  logic        rst_host_n;
  logic        gold_miso;
  logic        gold_request;
  logic        gold_write;
  logic [15:0] gold_address;
  logic [31:0] gold_write_data;
  logic        mutant_miso;
  logic        mutant_request;
  logic        mutant_write;
  logic [15:0] mutant_address;
  logic [31:0] mutant_write_data;

  // As in clock_reset
  clock_mux u_spi_clock_mux (
    .clk0   (spi_sclk),
    .clk1   (clk_core),
    .select (test_mode),
    .clk    (spi_clock)
  );

  reset_synchroniser u_host_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_host_n)
  );

  spi_slave u_gold (
    .clk             (clk_core),
    .rst_n           (rst_host_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .spi_sclk        (spi_clock),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (gold_miso),
    .host_request    (gold_request),
    .host_write      (gold_write),
    .host_address    (gold_address),
    .host_write_data (gold_write_data),
    .host_read_valid (host_read_valid),
    .host_read_data  (host_read_data)
  );

  spi_slave_mutant u_mutant (
    .clk             (clk_core),
    .rst_n           (rst_host_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .spi_sclk        (spi_clock),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (mutant_miso),
    .host_request    (mutant_request),
    .host_write      (mutant_write),
    .host_address    (mutant_address),
    .host_write_data (mutant_write_data),
    .host_read_valid (host_read_valid),
    .host_read_data  (host_read_data)
  );

  (* gclk *) reg formal_step;
  reg first_step = 1'b1;

  always @(posedge formal_step) begin
    first_step <= 1'b0;

    // Power-up: rst_n asserted, both clocks low. Every flop but the
    // mutated one then resets, and every clock gate latch is open.
    if (first_step) begin
      assume (!rst_n);
      assume (!clk_core);
      assume (!spi_sclk);
    end

    // The mode pins are static
    assume ($stable(test_mode));
    assume ($stable(scan_en));
  end

  always @* begin
    // Only the specification's modes: func, shift and capture
    assume (test_mode || !scan_en);

    // Every output the same
    assert (gold_miso == mutant_miso);
    assert (gold_request == mutant_request);
    assert (gold_write == mutant_write);
    assert (gold_address == mutant_address);
    assert (gold_write_data == mutant_write_data);
  end

endmodule
