// Scan capture of the chip netlist: load every chain, one capture pulse, unload
`timescale 1ns/1ps

module capture_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 1024;
  localparam int MAX_PATTERNS = 64;
  localparam int MAX_CROSSINGS = 512;
  localparam int MAX_CANDIDATES = 4096;
  localparam real PERIOD_NS = 40.0;

  logic        clk_core = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] ul_iq_data = '0;
  logic        ul_iq_valid = 1'b0;
  logic        ul_iq_frame = 1'b0;
  logic        rmii_crs_dv = 1'b0;
  logic [1:0]  rmii_rxd = '0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire  [15:0] dl_iq_data;

  int          lengths [CHAINS];
  int          longest;
  int          patterns;
  int          seed;
  int          candidate_of [MAX_PATTERNS];
  bit          loaded [MAX_PATTERNS][CHAINS][MAX_LENGTH];
  logic [6:0]  inputs [MAX_PATTERNS];
  logic        unloaded [MAX_PATTERNS][CHAINS][MAX_LENGTH];
  bit          ones [CHAINS][MAX_LENGTH];

  int          crossings;
  int          source_chain [MAX_CROSSINGS];
  int          source_position [MAX_CROSSINGS];
  int          stage_chain [MAX_CROSSINGS];
  int          stage_position [MAX_CROSSINGS];

  logic [31:0] random_state;
  bit          changes [MAX_CANDIDATES][MAX_CROSSINGS];

  // The tester holds every functional clock low, since the test clock muxes put
  // each domain on clk_core. The PHY model in the build drives constant outputs.
  amaryllis_chip u_chip (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .ul_iq_clk    (1'b0),
    .ul_iq_valid  (ul_iq_valid),
    .ul_iq_frame  (ul_iq_frame),
    .ul_iq_data   (ul_iq_data),
    .dl_iq_clk    (),
    .dl_iq_valid  (),
    .dl_iq_frame  (),
    .dl_iq_data   (dl_iq_data),
    .rmii_ref_clk (1'b0),
    .rmii_crs_dv  (rmii_crs_dv),
    .rmii_rxd     (rmii_rxd),
    .rmii_tx_en   (),
    .rmii_txd     (),
    .spi_sclk     (1'b0),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (),
    .spi_irq_n    (),
    .tick_10ms    (),
    .alarm        (),
    .phy_rxp      (),
    .phy_rxn      (),
    .phy_txp      (),
    .phy_txn      (),
    .phy_avdd     (),
    .phy_avss     ()
  );

  always #(PERIOD_NS / 2.0) clk_core = ~clk_core;

`ifdef SDF_FILE
  initial $sdf_annotate(`SDF_FILE, u_chip);
`endif

  // Latest change of a scan output after a rising edge or a scan_en step, which
  // shows the delays in use
  realtime last_event = 0.0;
  realtime output_delay = 0.0;

  always @(posedge clk_core or scan_en) begin
    last_event = $realtime;
  end

  always @(dl_iq_data) begin
    if ($realtime - last_event > output_delay) begin
      output_delay = $realtime - last_event;
    end
  end

  // Every flop at once, for the candidate search
  // Icarus evaluates the value of a force once, so the forces are applied again for
  // each candidate.
`ifdef SCAN_ACCESS
  logic [CHAINS*MAX_LENGTH-1:0] forced_bits;
  wire  [CHAINS*MAX_LENGTH-1:0] captured_bits;

  `include "scan_observe.svh"

  task automatic force_scan_inputs();
    `include "scan_force.svh"
  endtask
`endif

  // Xorshift generator
  function automatic bit random_bit();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state[31];
  endfunction

  // Patterns
  // Candidate N of the generator starts from a state made of the seed and N. Every
  // flop takes a random bit, with a density of ones of 1/2, 1/4 or 3/4 by candidate,
  // and the inputs take the next seven. The sparse and dense candidates meet the
  // wide AND terms of the pointer enables more often. Flops in the ones file (the
  // binary and Gray pointer registers) take 1 in odd candidates, so that an enabled
  // increment wraps to zero and changes all their bits at capture.
  function automatic bit random_flop(input int candidate);
    case ((candidate / 2) % 3)
      1: return random_bit() & random_bit();
      2: return random_bit() | random_bit();
      default: return random_bit();
    endcase
  endfunction

  task automatic build_pattern(input int pattern, input int candidate);
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9) ^ (candidate * 32'h85EB_CA6B);
    repeat (16) begin
      void'(random_bit());
    end
    candidate_of[pattern] = candidate;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < lengths[chain]; position++) begin
        loaded[pattern][chain][position] = random_flop(candidate);
        if (ones[chain][position] && candidate % 2 == 1) begin
          loaded[pattern][chain][position] = 1'b1;
        end
      end
    end
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      inputs[pattern][bit_index] = random_bit();
    end
  endtask

  task automatic apply_inputs(input int pattern);
    {ul_iq_valid, ul_iq_frame, rmii_crs_dv, rmii_rxd, spi_cs_n, spi_mosi} = inputs[pattern];
  endtask

  task automatic read_files();
    string file_name;
    int    file;
    int    chain;
    int    position;
    int    fields;

    if (!$value$plusargs("lengths=%s", file_name)) begin
      $display("CAPTURE FAIL: no +lengths=FILE");
      $finish;
    end
    $readmemh(file_name, lengths);
    longest = 0;
    for (chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] <= 0 || lengths[chain] > MAX_LENGTH) begin
        $display("CAPTURE FAIL: chain %0d has length %0d", chain, lengths[chain]);
        $finish;
      end
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
    end

    if ($value$plusargs("ones=%s", file_name)) begin
      file = $fopen(file_name, "r");
      if (file == 0) begin
        $display("CAPTURE FAIL: cannot read %s", file_name);
        $finish;
      end
      while ($fscanf(file, "%d %d\n", chain, position) == 2) begin
        ones[chain][position] = 1'b1;
      end
      $fclose(file);
    end

    crossings = 0;
    if ($value$plusargs("crossings=%s", file_name)) begin
      file = $fopen(file_name, "r");
      if (file == 0) begin
        $display("CAPTURE FAIL: cannot read %s", file_name);
        $finish;
      end
      fields = 4;
      while (fields == 4 && crossings < MAX_CROSSINGS) begin
        fields = $fscanf(file, "%d %d %d %d\n", source_chain[crossings], source_position[crossings],
                         stage_chain[crossings], stage_position[crossings]);
        if (fields == 4) begin
          crossings++;
        end
      end
      $fclose(file);
    end
  endtask

  task automatic read_candidates();
    string file_name;
    int    file;
    int    candidate;
    if (!$value$plusargs("candidates=%s", file_name)) begin
      $display("CAPTURE FAIL: no +candidates=FILE");
      $finish;
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $display("CAPTURE FAIL: cannot read %s", file_name);
      $finish;
    end
    patterns = 0;
    while (patterns < MAX_PATTERNS && $fscanf(file, "%d\n", candidate) == 1) begin
      build_pattern(patterns, candidate);
      patterns++;
    end
    $fclose(file);
    if (patterns == 0) begin
      $display("CAPTURE FAIL: no candidates in %s", file_name);
      $finish;
    end
  endtask

  // Outputs are sampled and scan inputs driven half a period before each rising
  // edge. Position 0 of a chain is the flop next to its scan input, so after the
  // load it holds the last bit shifted in, and the unload shows the last position
  // first. Shorter chains shift dummy bits first.
  task automatic shift_chains(input int load_pattern, input int unload_pattern);
    for (int shift = 0; shift < longest; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        if (unload_pattern >= 0 && shift < lengths[chain]) begin
          unloaded[unload_pattern][chain][lengths[chain] - 1 - shift] = dl_iq_data[chain];
        end
        position = longest - 1 - shift;
        ul_iq_data[chain] = load_pattern >= 0 && position < lengths[chain]
                            ? loaded[load_pattern][chain][position] : 1'b0;
      end
      @(negedge clk_core);
    end
  endtask

  // Candidate search without delays
  // Each candidate goes into every flop at once through forced scan inputs, is
  // captured and read back. The candidates that change the sources of the most
  // crossings not yet covered are kept, until every crossing is covered.
  task automatic search(input int count);
`ifdef SCAN_ACCESS
    string file_name;
    int    file;
    bit    covered [MAX_CROSSINGS];
    int    chosen;
    int    best;
    int    best_gain;
    int    gain;
    int    uncovered;

    if (count < 1 || count > MAX_CANDIDATES || !$value$plusargs("chosen=%s", file_name)) begin
      $display("CAPTURE FAIL: +search=N needs N from 1 to %0d and +chosen=FILE", MAX_CANDIDATES);
      $finish;
    end
    for (int candidate = 0; candidate < count; candidate++) begin
      build_pattern(0, candidate);
      for (int chain = 0; chain < CHAINS; chain++) begin
        for (int position = 0; position < lengths[chain]; position++) begin
          forced_bits[chain * MAX_LENGTH + position] = loaded[0][chain][position];
        end
      end
      force_scan_inputs();
      apply_inputs(0);
      scan_en = 1'b1;
      @(negedge clk_core);
      scan_en = 1'b0;
      @(negedge clk_core);
      for (int crossing = 0; crossing < crossings; crossing++) begin
        changes[candidate][crossing] = captured_bits[source_chain[crossing] * MAX_LENGTH
                                                     + source_position[crossing]]
                                       === ~loaded[0][source_chain[crossing]][source_position[crossing]];
      end
    end

    file = $fopen(file_name, "w");
    chosen = 0;
    best_gain = 1;
    while (chosen < MAX_PATTERNS && best_gain > 0) begin
      best = 0;
      best_gain = 0;
      for (int candidate = 0; candidate < count; candidate++) begin
        gain = 0;
        for (int crossing = 0; crossing < crossings; crossing++) begin
          if (changes[candidate][crossing] && !covered[crossing]) begin
            gain++;
          end
        end
        if (gain > best_gain) begin
          best = candidate;
          best_gain = gain;
        end
      end
      if (best_gain > 0) begin
        for (int crossing = 0; crossing < crossings; crossing++) begin
          covered[crossing] |= changes[best][crossing];
        end
        $fwrite(file, "%0d\n", best);
        $display("search: candidate %0d changes %0d more crossings", best, best_gain);
        chosen++;
      end
    end
    $fclose(file);
    uncovered = 0;
    for (int crossing = 0; crossing < crossings; crossing++) begin
      if (!covered[crossing]) begin
        $display("search: no candidate changes the source of crossing %0d", crossing);
        uncovered++;
      end
    end
    $display("search: %0d candidates, %0d chosen, %0d of %0d crossings uncovered", count, chosen,
             uncovered, crossings);
`else
    $display("CAPTURE FAIL: +search needs a build with SCAN_ACCESS");
`endif
    $finish;
  endtask

  function automatic string candidate_list();
    string text;
    text = "";
    for (int pattern = 0; pattern < patterns; pattern++) begin
      text = {text, $sformatf(" %0d", candidate_of[pattern])};
    end
    return text;
  endfunction

  task automatic write_dump();
    string file_name;
    int    file;
    if (!$value$plusargs("dump=%s", file_name)) begin
      return;
    end
    file = $fopen(file_name, "w");
    for (int pattern = 0; pattern < patterns; pattern++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        $fwrite(file, "%0d %0d ", pattern, chain);
        for (int position = 0; position < lengths[chain]; position++) begin
          $fwrite(file, "%b", unloaded[pattern][chain][position]);
        end
        $fwrite(file, "\n");
      end
    end
    $fclose(file);
  endtask

  initial begin
    int unknown;
    int flops;
    int silent;
    int count;

    read_files();
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    // Reset clears every chain, and the pad releases it in test mode
    repeat (4) @(negedge clk_core);
    rst_n = 1'b1;
    repeat (2) @(negedge clk_core);

    if ($value$plusargs("search=%d", count)) begin
      search(count);
    end
    read_candidates();

    // Load, capture, and unload while the next pattern loads
    for (int pattern = 0; pattern <= patterns; pattern++) begin
      if (pattern < patterns) begin
        apply_inputs(pattern);
      end
      shift_chains(pattern < patterns ? pattern : -1, pattern - 1);
      if (pattern < patterns) begin
        scan_en = 1'b0;
        @(negedge clk_core);
        scan_en = 1'b1;
      end
    end
    write_dump();

    // Unknown bits and flops that changed at capture
    flops = 0;
    unknown = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      flops += lengths[chain];
    end
    for (int pattern = 0; pattern < patterns; pattern++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        for (int position = 0; position < lengths[chain]; position++) begin
          logic value;
          value = unloaded[pattern][chain][position];
          if (value !== 1'b0 && value !== 1'b1) begin
            if (unknown < 20) begin
              $display("unknown: pattern %0d chain %0d position %0d", pattern, chain, position);
            end
            unknown++;
          end
        end
      end
    end

    // A crossing is exercised when its source flop changes at capture, so that
    // a late clock at the first synchroniser stage would take the new value.
    silent = 0;
    for (int crossing = 0; crossing < crossings; crossing++) begin
      int source_changes;
      int stage_changes;
      source_changes = 0;
      stage_changes = 0;
      for (int pattern = 0; pattern < patterns; pattern++) begin
        if (unloaded[pattern][source_chain[crossing]][source_position[crossing]]
            === ~loaded[pattern][source_chain[crossing]][source_position[crossing]]) begin
          source_changes++;
        end
        if (unloaded[pattern][stage_chain[crossing]][stage_position[crossing]]
            === ~loaded[pattern][stage_chain[crossing]][stage_position[crossing]]) begin
          stage_changes++;
        end
      end
      $display("crossing %0d: source changed in %0d, first stage in %0d of %0d patterns", crossing,
               source_changes, stage_changes, patterns);
      if (source_changes == 0) begin
        silent++;
      end
    end

    // Verdict
    $display("%0d flops in %0d chains, %0d patterns (candidates%s), %0d bits unloaded", flops, CHAINS,
             patterns, candidate_list(), flops * patterns);
    $display("%0d unknown bits, %0d of %0d crossings never changed", unknown, silent, crossings);
    $display("scan outputs settle %.3f ns after a rising edge or a scan_en step", output_delay);
    if (unknown == 0 && silent == 0) begin
      $display("CAPTURE PASS");
    end else begin
      $display("CAPTURE FAIL");
    end
    $finish;
  end

endmodule
