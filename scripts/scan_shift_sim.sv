// Scan shift of the kauri_sched netlist through every chain, against the table in +chains=FILE

`timescale 1ns / 1ps

module scan_shift_sim;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 16384;
  localparam int REPORT_LIMIT = 10;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic reset_n = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Both clocks take the 10 ns shift clock, in phase. The functional inputs
  // are left open, because the scan flops ignore D while scan_en is high.
  kauri_sched dut (
    .clk(clk),
    .pclk(clk),
    .rst_n(reset_n),
    .presetn(reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  bit inverted [CHAINS];
  bit known [CHAINS];
  logic [CHAINS-1:0] history [MAX_CYCLES];
  int misses [CHAINS];
  int unknowns [CHAINS];
  int compared [CHAINS];

  // Chain table
  task automatic read_chains();
    string file_name;
    string clock;
    int file;
    int chain;
    int flops;
    int parity;
    if (!$value$plusargs("chains=%s", file_name)) begin
      $display("SCAN FAIL no +chains= table given");
      $finish;
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $display("SCAN FAIL cannot open %s", file_name);
      $finish;
    end
    while ($fscanf(file, "%d %d %d %s\n", chain, flops, parity, clock) == 4) begin
      length[chain] = flops;
      inverted[chain] = parity[0];
      known[chain] = 1;
    end
    $fclose(file);
  endtask

  // Pattern
  // One 32-bit LFSR word per cycle gives every chain its own bit stream, so
  // two chains that were crossed would not pass each other's check.
  logic [31:0] lfsr = 32'hACE1_2468;

  function automatic logic [31:0] lfsr_next(input logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin
    int longest;
    int cycles;
    int failures;
    int chain;

    read_chains();
    longest = 0;
    failures = 0;
    for (chain = 0; chain < CHAINS; chain++) begin
      if (!known[chain]) begin
        $display("SCAN FAIL chain %0d is not in the table", chain);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = 2 * longest + 16;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL %0d shift cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $display("SCAN shifting %0d cycles, longest chain %0d flops", cycles, longest);

    // Each bit is driven at a falling edge and taken at the next rising edge.
    // After rising edge n the output must carry the bit taken at edge
    // n - length + 1, inverted for a chain with an odd number of inversions.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int shift = 0; shift < 32; shift++)
        lfsr = lfsr_next(lfsr);
      history[cycle] = lfsr[CHAINS-1:0] ^ lfsr[31:32-CHAINS];
      scan_in = history[cycle];
      #5 clk = 1'b1;
      #5 clk = 1'b0;

      for (chain = 0; chain < CHAINS; chain++) begin
        int taken;
        logic expected;
        taken = cycle + 1 - length[chain];
        if (taken < 0)
          continue;
        expected = history[taken][chain] ^ inverted[chain];
        compared[chain]++;
        if ($isunknown(scan_out[chain])) begin
          unknowns[chain]++;
          if (unknowns[chain] <= REPORT_LIMIT)
            $display("SCAN chain %0d cycle %0d: scan_out is %b", chain, cycle, scan_out[chain]);
        end else if (scan_out[chain] !== expected) begin
          misses[chain]++;
          if (misses[chain] <= REPORT_LIMIT)
            $display("SCAN chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                     scan_out[chain], expected);
        end
      end
    end

    for (chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %2d: %4d flops, %0d bits compared, %0d wrong, %0d unknown", chain,
               length[chain], compared[chain], misses[chain], unknowns[chain]);
      if (misses[chain] || unknowns[chain] || compared[chain] == 0)
        failures++;
    end
    if (failures)
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    else
      $display("SCAN PASS %0d chains", CHAINS);
    $finish;
  end

endmodule
