// Settling of the level outputs, included in amaryllis_tb

  // alarm, spi_irq_n and tick_10ms have a multicycle setup of 2 in the SDC,
  // which is safe only while each changes at most once in two periods of its
  // clock. A change made by an asynchronous reset is not judged.
  localparam int SETTLE_ALARM = 0;
  localparam int SETTLE_IRQ = 1;
  localparam int SETTLE_TICK = 2;

  real settle_last_ns[3] = '{-1.0e9, -1.0e9, -1.0e9};

  function automatic void settle_change(int pin, string name, real period);
    real gap = $realtime - settle_last_ns[pin];
    if (gap < 2.0 * period - 0.01)
      fail($sformatf("%s changed %0.3f ns after its previous change, within two periods of %0.3f ns",
                     name, gap, period));
    settle_last_ns[pin] = $realtime;
  endfunction

  always @(alarm)
    if (powered && rst_n)
      settle_change(SETTLE_ALARM, "alarm", period_ns);

  always @(spi_irq_n)
    if (powered && rst_n)
      settle_change(SETTLE_IRQ, "spi_irq_n", period_ns);

  always @(tick_10ms)
    if (powered && rst_n)
      settle_change(SETTLE_TICK, "tick_10ms",
                    phy_bench_pkg::rx_period_ns * (phy_bench_pkg::pin_rate_sel ? 1.0 : 2.0));

  always @(negedge rst_n)
    settle_last_ns = '{-1.0e9, -1.0e9, -1.0e9};

  // spi_irq_n with IRQ_STATUS cleared in the cycle after a set
  // A one-cycle rx_los pulse at the PHY sets the LOS bit. Its cdr_lock dip
  // resets the receive side before the bad code reaches the decoder, so no
  // code error follows, and LOS is masked from alarm to keep the pulses off
  // that pin. The set and clear latencies are measured at spi_irq_n first,
  // then the clear is placed from the cycle of the set to two cycles after
  // the cycle that follows it.
  task automatic los_pulse(int delay_cycles);
    wait_cycles(delay_cycles);
    #(period_ns / 4.0);
    phy_bench_pkg::rx_los = 1'b1;
    @(posedge clk_core);
    #(period_ns / 4.0);
    phy_bench_pkg::rx_los = 1'b0;
  endtask

  // Cycles after the edge at start_ns at which spi_irq_n was first seen low,
  // then high again; -1 where not seen
  task automatic watch_irq(real start_ns, int cycles, output int fell, output int rose);
    fell = -1;
    rose = -1;
    repeat (cycles) begin
      @(negedge clk_core);
      if (!spi_irq_n && fell < 0)
        fell = int'($floor(($realtime - start_ns) / period_ns));
      if (spi_irq_n && fell >= 0 && rose < 0)
        rose = int'($floor(($realtime - start_ns) / period_ns));
    end
  endtask

  task automatic irq_clear_after_set();
    real start_ns;
    int set_cycles;
    int clear_cycles;
    int fell;
    int rose;

    u_dl.armed = 1'b0;
    u_rec.rx_checking = 1'b0;
    reg_write(REG_ALARM_MASK, 32'h1E);
    reg_write(REG_IRQ_ENABLE, 32'h0002);
    reg_write(REG_IRQ_STATUS, '1);
    wait_cycles(8);
    check(spi_irq_n, "spi_irq_n low with only LOS enabled and IRQ_STATUS cleared");

    // Set latency
    @(posedge clk_core);
    start_ns = $realtime;
    fork
      los_pulse(0);
      watch_irq(start_ns, 40, fell, rose);
    join
    set_cycles = fell;

    // Clear latency
    @(posedge clk_core);
    start_ns = $realtime;
    fork
      begin
        #(period_ns / 4.0);
        reg_write(REG_IRQ_STATUS, 32'h0002);
      end
      watch_irq(start_ns, 1000, fell, rose);
    join
    clear_cycles = rose;
    $display("LOS sets spi_irq_n %0d cycles after rx_los, a clear releases it %0d cycles after the write starts",
             set_cycles, clear_cycles);
    if (set_cycles < 1 || clear_cycles < set_cycles + 2) begin
      fail("spi_irq_n did not follow the LOS pulse and its clear");
      return;
    end

    // The clear placed against the set
    for (int late = -1; late <= 2; late++) begin
      @(posedge clk_core);
      start_ns = $realtime;
      fork
        begin
          #(period_ns / 4.0);
          reg_write(REG_IRQ_STATUS, 32'h0002);
        end
        los_pulse(clear_cycles - set_cycles - 1 - late);
        watch_irq(start_ns, clear_cycles + 8, fell, rose);
      join
      check_equal(fell, clear_cycles - 1 - late, $sformatf("spi_irq_n fall with the clear %0d cycles late", late));
      if (late < 0) begin
        check_equal(rose, -1, "spi_irq_n released by a clear in the cycle of the set");
        reg_write(REG_IRQ_STATUS, '1);
      end else begin
        check(rose > fell, $sformatf("spi_irq_n not released by a clear %0d cycles late", late));
        $display("spi_irq_n low for %0d cycles with the clear %0d cycles after the cycle that follows the set",
                 rose - fell, late);
      end
      wait_cycles(8);
      check(spi_irq_n, "spi_irq_n low after IRQ_STATUS was cleared");
    end
  endtask
