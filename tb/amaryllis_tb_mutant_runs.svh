// Runs of amaryllis_tb at the uplink FIFO's overflow level and in test mode,
// included in the module

  // Uplink FIFO fill, counted as the interface document counts it
  localparam int UL_FIFO_WORDS = 32;
  localparam int UL_TAKE_LEAD = 4;

  bit fill_recording = 1'b0;
  real fill_word_ns[$];
  logic [15:0] fill_word_data[$];
  bit fill_word_mark[$];
  real fill_take_ns[$];
  logic [239:0] fill_sent[$];
  real fill_start_ns[$];
  real fill_known_ns = 0.0;
  int fill_frame_starts = 0;
  int fill_basic_frames = 0;
  int fill_judged = 0;
  int fill_most = 0;
  int fill_first_over = -1;

  // Frame words as the chip samples them
  always @(posedge ul_iq_clk)
    if (fill_recording && ul_iq_valid) begin
      fill_word_ns.push_back($realtime);
      fill_word_data.push_back(ul_iq_data);
      fill_word_mark.push_back(ul_iq_frame);
    end

  // Takes, from the transmit frames at the PHY pins. Every IQ slot that
  // carries a word took it UL_TAKE_LEAD cycles before its first code, and
  // the first take of a basic frame comes two cycles before the frame starts.
  always @(posedge clk_core) begin
    if (u_rec.rx_basic_frames != fill_basic_frames) begin
      automatic real start = -1.0;
      automatic logic [239:0] words = '0;
      fill_basic_frames = u_rec.rx_basic_frames;
      foreach (fill_start_ns[i])
        if (fill_start_ns[i] < $realtime - 16.0 * period_ns)
          start = fill_start_ns[i];
      if (fill_recording && start >= 0.0) begin
        for (int w = 1; w < 16; w++) begin
          words[16 * (w - 1) +: 16] = u_rec.rx_iq[w];
          if (u_rec.rx_iq[w] != 0)
            fill_take_ns.push_back(start + (2 * w - UL_TAKE_LEAD) * period_ns);
        end
        fill_sent.push_back(words);
        fill_known_ns = start + (32 - 2 - 0.5) * period_ns;
      end
    end
    if (u_rec.rx_frame_starts != fill_frame_starts) begin
      fill_frame_starts = u_rec.rx_frame_starts;
      fill_start_ns.push_back(u_rec.rx_frame_start_ns);
      if (fill_start_ns.size() > 4)
        void'(fill_start_ns.pop_front());
    end
  end

  // Judges every word whose takes are all known by now. A word finds held
  // the words sampled up to the ul_iq_clk edge before its own, less those
  // taken before that edge.
  int fill_counted = 0;
  int fill_taken = 0;
  int fill_over_held = 0;

  function automatic void fill_judge();
    while (fill_judged < fill_word_ns.size() && fill_word_ns[fill_judged] - u_ul.period_ns < fill_known_ns) begin
      real edge_ns = fill_word_ns[fill_judged] - u_ul.period_ns;
      int held;
      while (fill_counted < fill_judged && fill_word_ns[fill_counted] < edge_ns + 0.01)
        fill_counted++;
      while (fill_taken < fill_take_ns.size() && fill_take_ns[fill_taken] < edge_ns)
        fill_taken++;
      held = fill_counted - fill_taken;
      if (fill_first_over < 0 && held > fill_most)
        fill_most = held;
      if (fill_first_over < 0 && held >= UL_FIFO_WORDS) begin
        fill_first_over = fill_judged;
        fill_over_held = held;
      end
      fill_judged++;
    end
  endfunction

  // The FPGA leaves out the idle slot after each of its next frames
  task automatic ul_skip_idle_slots(int count);
    int number = u_ul.frame_number;
    wait (u_ul.frame_number != number);
    u_ul.frame_slots = 15;
    repeat (count) begin
      number = u_ul.frame_number;
      wait (u_ul.frame_number != number);
    end
    u_ul.frame_slots = 16;
  endtask

  // spi_irq_n while no uplink error may be reported
  bit irq_quiet = 1'b0;
  int irq_quiet_errors = 0;

  always @(posedge clk_core)
    if (irq_quiet && !spi_irq_n)
      irq_quiet_errors++;

  // The uplink FIFO filled to its last word and then one word past it. Each
  // frame without an idle slot raises the fill by one word, until a word
  // arrives with 31 held; the next such frame brings a word that finds 32.
  task automatic run_ulfull();
    int checked;
    int sent;
    int steps = 0;
    int mark = -1;
    int index;
    int number = -1;
    bit found = 1'b0;
    bit resumed = 1'b0;
    chip_reset();
    reg_write(REG_IRQ_ENABLE, 32'h1000);
    reg_write(REG_CTRL, LINK_EN | RATE_WIDE);

    // The far end's first K28.5 retimes the transmit flywheel and the far end
    // then follows the chip's stream, so receive sync is not waited for
    relink(1'b1, 0, 0, 0.5, 250);
    wait_cycles(400);
    check(u_rec.rx_sync, "uplink FIFO: the far end found no K28.5 in the chip's stream");
    u_rec.rx_checking = 1'b1;

    // The stream starts into an empty FIFO
    fill_recording = 1'b1;
    u_ul.sending = 1'b1;
    wait_cycles(4 * 32);
    reg_write(REG_IRQ_STATUS, '1);
    ul_skips = 0;
    ul_cut_frames = 0;
    ul_empty_frames = 0;
    irq_quiet = 1'b1;
    checked = ul_frames_checked;
    sent = u_ul.frame_number;

    // Up to the last word. Each frame without its idle slot moves every later
    // word one ul_iq_clk period earlier, past at most one take, so the fill
    // never jumps past the target.
    fill_judge();
    while (fill_most < UL_FIFO_WORDS - 1 && steps < 40) begin
      ul_skip_idle_slots(UL_FIFO_WORDS - 1 - fill_most);
      steps += UL_FIFO_WORDS - 1 - fill_most;
      wait_cycles(3 * 32);
      fill_judge();
    end
    wait_cycles(6 * 32);
    fill_judge();
    $display("uplink FIFO: %0d idle slots left out, most words held at an arrival %0d", steps, fill_most);
    check_equal(fill_most, UL_FIFO_WORDS - 1, "uplink FIFO: most words held when a word arrived");
    check(fill_first_over < 0, "uplink FIFO: a word found it full before the last idle slot was left out");
    check_equal(irq_quiet_errors, 0, "uplink FIFO: spi_irq_n low while the FIFO filled");
    reg_expect(REG_IRQ_STATUS, 32'h1000, 32'h0, "IRQ_STATUS uplink error with the FIFO filled to its last word");
    check_equal(ul_skips + ul_cut_frames + ul_empty_frames, 0, {"uplink frames lost while the FIFO filled: ", ul_first_error});
    check(ul_frames_checked - checked >= u_ul.frame_number - sent - 3,
          $sformatf("uplink FIFO: %0d frames sent and %0d received while it filled", u_ul.frame_number - sent,
                    ul_frames_checked - checked));
    irq_quiet = 1'b0;

    // One word past it: that word is dropped with the rest of its frame
    ul_skip_idle_slots(1);
    wait_cycles(4 * 32);
    fill_judge();
    if (fill_first_over < 0) begin
      fail("uplink FIFO: no word found 32 held after one more idle slot was left out");
      return;
    end
    for (int i = 0; i <= fill_first_over; i++)
      if (fill_word_mark[i])
        mark = i;
    index = fill_first_over - mark;
    for (int n = u_ul.last_number; n >= 0 && n > u_ul.last_number - 40 && number < 0; n--)
      if (u_ul.word_of(n, 0) == fill_word_data[mark])
        number = n;
    $display("uplink FIFO: word %0d of frame %0d found %0d held", index, number, fill_over_held);
    wait_cycles(3 * 32);
    check(!spi_irq_n, "spi_irq_n high after the uplink FIFO overflowed");
    reg_expect(REG_IRQ_STATUS, 32'h1000, 32'h1000, "IRQ_STATUS uplink error after the FIFO overflowed");

    // Its transmit frame carries the words before it and 0 after, and the
    // stream resumes with whole frames once a mark arrives with the FIFO
    // nearly empty
    wait_cycles(16 * 32);
    foreach (fill_sent[f]) begin
      logic [239:0] words = fill_sent[f];
      if (index > 0 && words[15:0] == u_ul.word_of(number, 0)) begin
        found = 1'b1;
        for (int i = 0; i < 15; i++)
          check_equal(words[16 * i +: 16], (i < index) ? u_ul.word_of(number, i) : 16'd0,
                      $sformatf("uplink frame %0d with its word %0d dropped, W=%0d", number, index, i + 1));
      end
      if (index == 0 && words[15:0] == u_ul.word_of(number, 0))
        fail($sformatf("uplink frame %0d sent though its mark overflowed", number));
      for (int n = number + 1; n < number + 20; n++)
        if (ul_matches(words, n))
          resumed = 1'b1;
    end
    check(found || index == 0, $sformatf("uplink frame %0d with its word %0d dropped not sent", number, index));
    check(resumed, "uplink stream not resumed after the FIFO overflowed");
    fill_recording = 1'b0;

    // A frame that runs on without marks for 40 more frames: the error of
    // its sixteenth word and of the next W=1 slot, then nothing while the
    // rest is dropped
    fork
      repeat (40) begin
        int frame = u_ul.frame_number;
        wait (u_ul.frame_number != frame);
        u_ul.next_frame_unmarked = 1'b1;
      end
      begin
        wait_cycles(4 * 32);
        reg_write(REG_IRQ_STATUS, '1);
        irq_quiet = 1'b1;
        irq_quiet_errors = 0;
        wait_cycles(24 * 32);
        check_equal(irq_quiet_errors, 0, "spi_irq_n low while the words of an unmarked run were dropped");
        irq_quiet = 1'b0;
      end
    join
  endtask

  // Chip reset in test mode, and the one SPI write transfer that runs from
  // its release, one bit per rising clk_core edge. The tester changes its
  // inputs 15 ns after each edge of the 25 MHz clk_core.
  localparam real TEST_PERIOD_NS = 40.0;
  localparam real TEST_INPUT_DELAY_NS = 15.0;

  task automatic test_mode_reset(logic [15:0] address, logic [31:0] values[$]);
    byte unsigned bytes[$];
    bytes.push_back(8'h02);
    bytes.push_back(address[15:8]);
    bytes.push_back(address[7:0]);
    foreach (values[i])
      for (int b = 3; b >= 0; b--)
        bytes.push_back(values[i][8 * b +: 8]);
    test_mode = 1'b1;
    scan_en = 1'b0;
    period_ns = TEST_PERIOD_NS;
    phy_bench_pkg::rx_period_ns = TEST_PERIOD_NS;
    rmii_clock_on = 1'b0;
    phy_bench_pkg::pll_lock = 1'b1;
    phy_bench_pkg::rx_los = 1'b0;
    phy_bench_pkg::cdr_lock = 1'b1;
    if (!phy_bench_pkg::rx_clock_on)
      rx_clock_restart(rx_phase);
    if (!powered) begin
      rst_n = 1'b1;
      wait_cycles(16);
      powered = 1'b1;
    end
    u_dl.armed = 1'b0;
    rst_n = 1'b0;
    wait_cycles(20);
    @(posedge clk_core);
    #(TEST_INPUT_DELAY_NS);
    rst_n = 1'b1;
    foreach (bytes[i])
      for (int b = 7; b >= 0; b--) begin
        u_spi.mosi = bytes[i][b];
        @(posedge clk_core);
        #(TEST_INPUT_DELAY_NS);
      end
    u_spi.mosi = 1'b0;
  endtask

  // Test mode with scan_en low: every domain runs on clk_core. The host
  // enables the link, the receive side finds the far end's K28.5 on
  // clk_core and retimes the transmit flywheel, so the chip's K28.5 follow
  // those received. dl_iq_data carries scan outputs and is not judged.
  task automatic run_testmode();
    logic [31:0] values[$];
    values.push_back(LINK_EN | RATE_WIDE);
    values.push_back(32'h0);
    values.push_back(32'h0);
    values.push_back(32'h0014_0102);
    values.push_back(32'h0);
    values.push_back(32'h0);
    values.push_back(32'h0);
    values.push_back(32'h0000_001F);
    test_mode_reset(REG_CTRL, values);
    wait_cycles(8);
    expect_phy_pins(STATE_B, 1'b1, "test mode after the CTRL write");

    relink(1'b1, 0, 0, 0.5, 250);
    u_rec.clear_receive_counts();
    wait_cycles(400);
    check(u_rec.rx_sync, "test mode: the far end found no K28.5 in the chip's stream");
    check(u_rec.tx_latencies.size() > 0 && u_rec.tx_unpaired_commas == 0,
          $sformatf("test mode: %0d transmit K28.5 follow a received one, %0d do not",
                    u_rec.tx_latencies.size(), u_rec.tx_unpaired_commas));
  endtask
