// Chip testbench of amaryllis_chip, one run per +test=NAME
module amaryllis_tb;

  import link_code_pkg::*;
  import cm_bench_pkg::*;

  // Register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_VERSION = 16'h0001;
  localparam logic [15:0] REG_CTRL = 16'h0002;
  localparam logic [15:0] REG_SOFT_RESET = 16'h0003;
  localparam logic [15:0] REG_LINK_STATUS = 16'h0004;
  localparam logic [15:0] REG_CM_LOCAL = 16'h0005;
  localparam logic [15:0] REG_CM_AGREED = 16'h0006;
  localparam logic [15:0] REG_L1_STATUS = 16'h0007;
  localparam logic [15:0] REG_L1_TX = 16'h0008;
  localparam logic [15:0] REG_ALARM_MASK = 16'h0009;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h000A;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h000B;
  localparam logic [15:0] REG_EB_STATUS = 16'h000C;
  localparam logic [15:0] REG_CODE_ERRORS = 16'h000D;
  localparam logic [15:0] REG_FRAME_NUMBER = 16'h000E;
  localparam logic [15:0] REG_CW_CTRL = 16'h0010;
  localparam logic [15:0] REG_HDLC_TX_DATA = 16'h0020;
  localparam logic [15:0] REG_HDLC_TX_COMMIT = 16'h0021;
  localparam logic [15:0] REG_HDLC_TX_STATUS = 16'h0022;
  localparam logic [15:0] REG_HDLC_RX_STATUS = 16'h0023;
  localparam logic [15:0] REG_HDLC_RX_RELEASE = 16'h0024;
  localparam logic [15:0] REG_HDLC_COUNTERS = 16'h0025;
  localparam logic [15:0] REG_ETH_RMII_RX = 16'h0030;
  localparam logic [15:0] REG_ETH_RMII_DROP = 16'h0031;
  localparam logic [15:0] REG_ETH_LINK_RX = 16'h0032;
  localparam logic [15:0] REG_ETH_LINK_DROP = 16'h0033;
  localparam logic [15:0] REG_ETH_TX_COUNT = 16'h0034;
  localparam logic [15:0] HDLC_TX_WINDOW = 16'h0100;
  localparam logic [15:0] HDLC_RX_WINDOW = 16'h0200;
  localparam logic [15:0] CW_RX_WINDOW = 16'h0400;
  localparam logic [15:0] CW_TX_TABLE = 16'h0500;

  // CTRL fields
  localparam logic [31:0] LINK_EN = 32'h01;
  localparam logic [31:0] RATE_AUTO = 32'h02;
  localparam logic [31:0] RATE_WIDE = 32'h04;
  localparam logic [31:0] LOOPBACK = 32'h08;
  localparam logic [31:0] PASSIVE = 32'h10;
  localparam logic [31:0] ETH_EN = 32'h20;
  localparam logic [31:0] HDLC_EN = 32'h40;

  // Startup states
  localparam int STATE_A = 0;
  localparam int STATE_B = 1;
  localparam int STATE_C = 2;
  localparam int STATE_D = 3;
  localparam int STATE_E = 4;
  localparam int STATE_F = 5;
  localparam int STATE_G = 6;

  // Figures of the specification
  localparam int EB_DELAY_WIDE = 12;
  localparam int EB_DELAY_NARROW = 21;
  localparam int TX_LATENCY_WIDE = 7;
  localparam int TX_LATENCY_NARROW = 8;
  localparam int IQ_LATENCY = 9;
  localparam int HYPERFRAME = 8192;
  localparam int RATE_SEARCH_CYCLES = 32768;

  real period_ns = 8.138;
  string test_name = "workload";

  // Pins
  logic clk_core = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic rmii_ref_clk = 1'b0;
  logic ul_iq_clk;
  logic [15:0] ul_iq_data;
  logic ul_iq_valid;
  logic ul_iq_frame;
  logic rmii_crs_dv;
  logic [1:0] rmii_rxd;
  logic spi_sclk;
  logic spi_cs_n;
  logic spi_mosi;
  wire tick_10ms;
  wire alarm;
  wire [15:0] dl_iq_data;
  wire dl_iq_clk;
  wire dl_iq_valid;
  wire dl_iq_frame;
  wire rmii_tx_en;
  wire [1:0] rmii_txd;
  wire spi_miso;
  wire spi_irq_n;
  wire phy_rxp;
  wire phy_rxn;
  wire phy_txp;
  wire phy_txn;
  wire [1:0] phy_avdd;
  wire [1:0] phy_avss;

  amaryllis_chip dut (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .ul_iq_data   (ul_iq_data),
    .ul_iq_clk    (ul_iq_clk),
    .ul_iq_valid  (ul_iq_valid),
    .ul_iq_frame  (ul_iq_frame),
    .rmii_ref_clk (rmii_ref_clk),
    .rmii_crs_dv  (rmii_crs_dv),
    .rmii_rxd     (rmii_rxd),
    .spi_sclk     (spi_sclk),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .tick_10ms    (tick_10ms),
    .alarm        (alarm),
    .dl_iq_data   (dl_iq_data),
    .dl_iq_clk    (dl_iq_clk),
    .dl_iq_valid  (dl_iq_valid),
    .dl_iq_frame  (dl_iq_frame),
    .rmii_tx_en   (rmii_tx_en),
    .rmii_txd     (rmii_txd),
    .spi_miso     (spi_miso),
    .spi_irq_n    (spi_irq_n),
    .phy_rxp      (phy_rxp),
    .phy_rxn      (phy_rxn),
    .phy_txp      (phy_txp),
    .phy_txn      (phy_txn),
    .phy_avdd     (phy_avdd),
    .phy_avss     (phy_avss)
  );

  rec_peer u_rec (
    .clk (clk_core)
  );

  spi_host u_spi (
    .sclk (spi_sclk),
    .cs_n (spi_cs_n),
    .mosi (spi_mosi),
    .miso (spi_miso)
  );

  rmii_peer u_rmii (
    .ref_clk (rmii_ref_clk),
    .crs_dv  (rmii_crs_dv),
    .rxd     (rmii_rxd),
    .tx_en   (rmii_tx_en),
    .txd     (rmii_txd)
  );

  ul_iq_source u_ul (
    .clk   (ul_iq_clk),
    .data  (ul_iq_data),
    .valid (ul_iq_valid),
    .frame (ul_iq_frame)
  );

  dl_iq_monitor u_dl (
    .clk_core  (clk_core),
    .dl_iq_clk (dl_iq_clk),
    .data      (dl_iq_data),
    .valid     (dl_iq_valid),
    .frame     (dl_iq_frame)
  );

  // Clocks
  // clk_core rises at period/2 + k * period, the origin of every cycle-0
  // time; the RMII clock runs offset from it
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // The RMII clock stops low while rmii_clock_on is 0 and resumes on its grid
  bit rmii_clock_on = 1'b1;

  initial begin
    #1.37;
    forever begin
      #10.0;
      if (rmii_clock_on || rmii_ref_clk)
        rmii_ref_clk = ~rmii_ref_clk;
    end
  end

  longint unsigned cycle = 0;
  always @(posedge clk_core)
    cycle++;

  // Errors and the verdict
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30)
      $display("ERROR at %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic void check(bit ok, string text);
    if (!ok)
      fail(text);
  endfunction

  function automatic void check_equal(longint seen, longint expected, string what);
    if (seen != expected)
      fail($sformatf("%s: expected %0d (0x%0h), seen %0d (0x%0h)", what, expected, expected, seen, seen));
  endfunction

  task automatic finish_run();
    check_background();
    $display("%s: %0d cycles, %0d errors", test_name, cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Watchdog, about one and a half times each run's length
  longint unsigned watchdog_cycles = 400000;

  initial begin
    #1;
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog: the run did not finish in %0d cycles", watchdog_cycles));
    finish_run();
  end

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk_core);
  endtask

  // Host access
  logic [31:0] read_value = '0;

  task automatic reg_write(logic [15:0] address, logic [31:0] value);
    u_spi.write(address, value);
  endtask

  task automatic reg_read(logic [15:0] address);
    u_spi.read_words(address, 1);
    read_value = u_spi.words[0];
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    reg_read(address);
    if ((read_value & mask) != (expected & mask))
      fail($sformatf("%s: register 0x%04h read 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, address, read_value, expected, mask));
  endtask

  // The startup state, polled over SPI
  int state_now = -1;

  task automatic read_state();
    reg_read(REG_LINK_STATUS);
    state_now = read_value[2:0];
  endtask

  task automatic wait_state(int state, int timeout_cycles, string what);
    longint unsigned limit = cycle + timeout_cycles;
    read_state();
    while (state_now != state && cycle < limit) begin
      wait_cycles(1000);
      read_state();
    end
    if (state_now != state)
      fail($sformatf("%s: state %0d not reached in %0d cycles, state is %0d", what, state, timeout_cycles, state_now));
  endtask

  // PHY model controls
  real rx_phase = 0.5;

  task automatic rx_clock_restart(real phase_fraction);
    phy_bench_pkg::rx_clock_on = 1'b0;
    wait_cycles(6);
    @(posedge clk_core);
    #(phase_fraction * period_ns);
    phy_bench_pkg::rx_clock_on = 1'b1;
    rx_phase = phase_fraction;
  endtask

  function automatic void rec_timing(bit wide);
    u_rec.clock_origin_ns = period_ns / 2.0;
    u_rec.period_ns = period_ns;
    u_rec.eb_delay_cycles = wide ? EB_DELAY_WIDE : EB_DELAY_NARROW;
  endfunction

  // A link-up as after a CDR relock: the far end restarts its stream at the
  // given comma offset and rate, rx_clk restarts at its phase, cdr_lock rises
  task automatic relink(bit wide, int offset_bits, int start_hfn, real phase_fraction, int start_x = 0);
    phy_bench_pkg::cdr_lock = 1'b0;
    u_rec.stop();
    rx_clock_restart(phase_fraction);
    rec_timing(wide);
    u_rec.start(wide, offset_bits, start_hfn, start_x);
    wait_cycles(40);
    phy_bench_pkg::cdr_lock = 1'b1;
  endtask

  // Chip reset, with every far end ready
  // Two-state flops start at zero, so a reset synchroniser whose input is low
  // from the start never makes the falling edge that the asynchronous resets
  // behind it wait for. At power-on every clock therefore runs with rst_n high
  // until the synchronisers release, and only then does rst_n fall.
  bit powered = 1'b0;
  bit tick_armed = 1'b0;
  bit table_written = 1'b0;
  real reset_end_ns = 0.0;

  task automatic chip_reset();
    phy_bench_pkg::pll_lock = 1'b1;
    phy_bench_pkg::rx_los = 1'b0;
    if (!powered) begin
      phy_bench_pkg::cdr_lock = 1'b1;
      if (!phy_bench_pkg::rx_clock_on)
        rx_clock_restart(rx_phase);
      if (!u_ul.clock_on)
        u_ul.start(0.0);
      rst_n = 1'b1;
      wait_cycles(16);
      powered = 1'b1;
    end
    // an asynchronous reset may cut a dl_iq_clk pulse short
    u_dl.armed = 1'b0;
    rst_n = 1'b0;
    phy_bench_pkg::cdr_lock = 1'b0;
    wait_cycles(20);
    rst_n = 1'b1;
    reset_end_ns = $realtime;
    wait_cycles(30);
    u_dl.armed = 1'b1;
    u_rmii.armed = 1'b1;
    tick_armed = 1'b1;
    if (!table_written) begin
      write_table_flags();
      table_written = 1'b1;
    end
  endtask

  // Background scoreboards
  `include "amaryllis_tb_scoreboards.svh"
  `include "amaryllis_tb_settle.svh"

  // Runs
  `include "amaryllis_tb_spec_runs.svh"
  `include "amaryllis_tb_runs.svh"
  `include "amaryllis_tb_mutant_runs.svh"
  `include "amaryllis_tb_code_runs.svh"
  `include "amaryllis_tb_rmii_runs.svh"

  initial begin
    #1;
    void'($value$plusargs("test=%s", test_name));
    $display("run %s, clk_core period %0.3f ns", test_name, period_ns);
    u_dl.period_ns = period_ns;
    case (test_name)
      "ulphase", "ulfull", "testmode": watchdog_cycles = 60000;
      "comma", "rate614", "workload": watchdog_cycles = 200000;
      "codeerr": watchdog_cycles = 150000;
      "cm": watchdog_cycles = 400000;
      "resets": watchdog_cycles = 700000;
      default: watchdog_cycles = 320000;
    endcase
    case (test_name)
      "workload": run_workload();
      "startup": run_startup();
      "rate614": run_rate614();
      "comma": run_comma();
      "slips": run_slips();
      "ulphase": run_ulphase();
      "cw": run_cw();
      "cm": run_cm();
      "resets": begin
        run_resets();
        run_rmiireset();
      end
      "ulfull": run_ulfull();
      "testmode": run_testmode();
      "codeerr": run_codeerr();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
