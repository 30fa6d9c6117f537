`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS       = 36;
  localparam int TOP_CHAINS   = 4;
`else
  localparam int CHAINS       = 8;
  localparam int TOP_CHAINS   = 0;
`endif
  localparam int SLICE_CHAINS = 8;
  localparam int MAX_CYCLES   = 16384;
  localparam int GAP          = 8;      // zeros after the walking one

  // SHIFT MODE
  // One 100 MHz clock drives clk_core and clk_reg, so they are in phase.
  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #5 clk = ~clk;

`ifdef SCAN_TOP
  lilypad_phb dut (
    .clk_core   (clk),
    .clk_reg    (clk),
    .rst_core_n (1'b1),
    .rst_reg_n  (1'b1),
    .mbist_mode (1'b0),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  phb_slice dut (
    .clk_core   (clk),
    .rst_core_n (1'b1),
    .bist_mode  (1'b0),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // EXPECTED CHAINS
  // The chain file gives each chain's flop count and the cell that drives
  // its scan_out. Every flop inverts (SDFH has only QN), and a lockup latch
  // neither inverts nor adds a cycle.
  int length    [CHAINS];
  bit inverting [CHAINS];
  int members   [CHAINS];
  int latches   [CHAINS];
  int longest;
  int errors;

  task automatic read_chains(input string path, input int first, input int count);
    int    file;
    int    number;
    int    chain;
    int    expected_chain;
    int    in_bit;
    int    out_bit;
    int    flops;
    string line;
    string driver;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL chain file %s can't be read", path);
      errors++;
      return;
    end

    // Chain lines come in order, each followed by its members, indented.
    chain = -1;
    number = 0;
    while ($fgets(line, file) != 0) begin
      number++;
      while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == " "))
        line = line.substr(0, line.len() - 2);
      if (line.len() > 2 && line.substr(0, 1) == "  " && chain >= 0) begin
        if (line.len() > 9 && line.substr(line.len() - 7, line.len() - 1) == " lockup")
          latches[first + chain]++;
        else
          members[first + chain]++;
      end else if ($sscanf(line, "chain %d scan_in[%d] scan_out[%d] %d %s", expected_chain, in_bit, out_bit, flops, driver) == 5
                   && expected_chain == chain + 1 && chain + 1 < count && in_bit == chain + 1 && out_bit == chain + 1
                   && (driver == "inverter" || driver == "buffer")) begin
        chain++;
        length[first + chain] = flops;
        inverting[first + chain] = ((flops + (driver == "inverter")) % 2) == 1;
        members[first + chain] = 0;
        latches[first + chain] = 0;
      end else begin
        $display("FAIL %s:%0d: line not understood", path, number);
        errors++;
      end
    end
    $fclose(file);

    if (chain != count - 1) begin
      $display("FAIL %s: %0d chains, not %0d", path, chain + 1, count);
      errors++;
    end
    for (int index = first; index <= first + chain; index++) begin
      if (members[index] != length[index]) begin
        $display("FAIL %s: chain %0d lists %0d flops, not %0d", path, index - first, members[index], length[index]);
        errors++;
      end
    end
  endtask

  // STIMULUS
  // Zeros longer than the longest chain flush the initial state, then each
  // chain gets a walking one (three cycles later on each chain, so swapped
  // chains can't match) and 0011 repeated for longer than the longest chain.
  int preload;
  int cycles;

  function automatic logic stimulus(input int chain, input int cycle);
    int walk;
    walk = preload + 3 * chain;
    if (cycle < walk)
      return 1'b0;
    if (cycle == walk)
      return 1'b1;
    if (cycle <= walk + GAP)
      return 1'b0;
    return ((cycle - walk - GAP - 1) % 4) >= 2;
  endfunction

  logic [CHAINS-1:0] response [MAX_CYCLES];

  // SHIFT AND CHECK
  task automatic shift_and_check();
    string top_file;
    string slice_file;
    int    measured;
    int    misses;
    int    first_miss;
    int    sample;
    logic  expected;
    logic  matched;

    errors = 0;
    if (!$value$plusargs("slice_chains=%s", slice_file)) begin
      $display("SCAN SHIFT FAIL: no +slice_chains file given");
      return;
    end
`ifdef SCAN_TOP
    if (!$value$plusargs("top_chains=%s", top_file)) begin
      $display("SCAN SHIFT FAIL: no +top_chains file given");
      return;
    end
    read_chains(top_file, 0, TOP_CHAINS);
    for (int slice = 0; slice < 4; slice++) begin
      read_chains(slice_file, TOP_CHAINS + SLICE_CHAINS * slice, SLICE_CHAINS);
    end
`else
    read_chains(slice_file, 0, SLICE_CHAINS);
`endif

    longest = 0;
    foreach (length[chain]) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    preload = longest + GAP;
    cycles = preload + 3 * CHAINS + GAP + 2 * longest + 4 * GAP;
    if (errors != 0 || longest == 0 || cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL: chain files unusable (longest chain %0d, %0d cycles)", longest, cycles);
      return;
    end
    $display("shifting %0d chains for %0d cycles, longest chain %0d", CHAINS, cycles, longest);

    // The input for a cycle is applied at the falling edge before it, and
    // scan_out is sampled at the falling edge after it.
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = stimulus(chain, 0);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      response[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stimulus(chain, cycle + 1);
    end

    // A chain of N flops returns the input of cycle t at the sample of cycle
    // t + N - 1. The length is measured where the walking one and the zeros
    // around it come out, and the whole sequence is then compared from the
    // first cycle that reaches scan_out.
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured = 0;
      for (int delay = 1; preload + 3 * chain + delay + GAP - 1 < cycles && measured == 0; delay++) begin
        matched = 1'b1;
        for (int offset = -GAP; offset <= GAP; offset++) begin
          sample = preload + 3 * chain + offset + delay - 1;
          if ((response[sample][chain] ^ inverting[chain]) !== stimulus(chain, preload + 3 * chain + offset))
            matched = 1'b0;
        end
        if (matched)
          measured = delay;
      end

      misses = 0;
      first_miss = -1;
      if (measured > 0) begin
        for (int cycle = measured - 1; cycle < cycles; cycle++) begin
          expected = stimulus(chain, cycle - measured + 1) ^ inverting[chain];
          if (response[cycle][chain] !== expected) begin
            misses++;
            if (first_miss < 0)
              first_miss = cycle;
          end
        end
      end

      if (measured == 0) begin
        $display("FAIL chain %2d  expected %4d flops, walking one never seen (scan_out %b at the end)",
                 chain, length[chain], response[cycles - 1][chain]);
        errors++;
      end else if (measured != length[chain] || misses != 0) begin
        $display("FAIL chain %2d  expected %4d flops, measured %4d%s", chain, length[chain], measured,
                 misses == 0 ? "" : $sformatf(", %0d of %0d samples wrong from cycle %0d", misses, cycles - measured + 1, first_miss));
        errors++;
      end else begin
        $display("ok   chain %2d  %4d flops, %0d lockup latches, %s, %0d samples match",
                 chain, measured, latches[chain], inverting[chain] ? "inverting" : "non-inverting", cycles - measured + 1);
      end
    end

    if (errors == 0)
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    else
      $display("SCAN SHIFT FAIL: %0d of %0d chains", errors, CHAINS);
  endtask

  initial begin
    shift_and_check();
    $finish;
  end

endmodule
