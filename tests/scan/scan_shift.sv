// ============================================================================
// scan_shift.sv : scan shift driver and per-chain checker
// ============================================================================

`timescale 1ns / 1ps

module scan_shift #(
  parameter int CHAINS     = 64,
  parameter int CLOCKS     = 2,
  parameter int MARGIN     = 64,
  parameter int MAX_CYCLES = 8192
) (
  input  logic [CLOCKS-1:0] clocks,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // ==========================================================================
  // Chain table
  // ==========================================================================

  // One line per chain from the netlist trace: chain, clock index, stages,
  // inversion parity and clock name. Chain k runs from scan_in[k] to
  // scan_out[k], and its stages are -1 where the trace did not get there.
  string clock_name [CHAINS];
  int    domain     [CHAINS];
  int    stages     [CHAINS];
  int    inverted   [CHAINS];
  int    cycles;
  bit    loaded = 1'b0;

  bit   pattern  [CHAINS][MAX_CYCLES];
  logic captured [CHAINS][MAX_CYCLES];

  initial begin
    string path;
    int    file;
    int    fields;
    int    chain;
    int    clock;
    int    length;
    int    parity;
    string name;
    int    longest;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no chain table, give +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open chain table %s", path);
    end
    for (int k = 0; k < CHAINS; k++) begin
      stages[k] = -2;
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %d %d %s\n", chain, clock, length, parity, name);
      if (fields != 5) begin
        break;
      end
      if (chain < 0 || chain >= CHAINS || clock < 0 || clock >= CLOCKS) begin
        $fatal(1, "chain table line out of range: chain %0d, clock %0d", chain, clock);
      end
      domain[chain]     = clock;
      stages[chain]     = length;
      inverted[chain]   = parity;
      clock_name[chain] = name;
    end
    $fclose(file);

    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (stages[k] == -2) begin
        $fatal(1, "chain %0d missing from the chain table", k);
      end
      longest = (stages[k] > longest) ? stages[k] : longest;
    end

    // load the chain, then unload it with a margin, for every chain at once
    cycles = 2 * longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "%0d shift cycles exceed MAX_CYCLES %0d", cycles, MAX_CYCLES);
    end

    // pseudo-random pattern per chain
    for (int k = 0; k < CHAINS; k++) begin
      logic [30:0] state;
      state    = 31'h5a5a_1234 ^ (31'(k + 1) * 31'h0019_660d);
      state[0] = 1'b1;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[k][cycle] = state[30];
        state = {state[29:0], state[30] ^ state[27]};
      end
    end
    loaded = 1'b1;
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Each domain samples scan_out and drives scan_in at its falling edge, so
  // the flops see a stable scan_in at the rising edge.
  logic [CHAINS-1:0] drive [CLOCKS];
  bit   [CLOCKS-1:0] finished = '0;

  for (genvar c = 0; c < CLOCKS; c++) begin : g_domain
    initial begin
      drive[c] = '0;
      wait (loaded);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        @(negedge clocks[c]);
        for (int k = 0; k < CHAINS; k++) begin
          if (domain[k] == c) begin
            captured[k][cycle] = scan_out[k];
            drive[c][k]        = pattern[k][cycle];
          end
        end
      end
      finished[c] = 1'b1;
    end
  end

  always_comb begin
    for (int k = 0; k < CHAINS; k++) begin
      scan_in[k] = drive[domain[k]][k];
    end
  end

  // ==========================================================================
  // Check
  // ==========================================================================

  // Bit t at scan_out is bit t - L of scan_in, inverted where the chain has
  // an odd number of inverting stages. The length found is the smallest
  // delay at which every later bit matches, in either polarity.
  function automatic bit aligned(int k, int delay, bit parity);
    for (int t = delay; t < cycles; t++) begin
      if (captured[k][t] !== (pattern[k][t - delay] ^ parity)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    int    passed;
    int    failed;
    int    found;
    int    found_parity;
    int    checked;
    int    mismatches;
    int    first_mismatch;
    string result;
    string note;

    wait (loaded && finished == '1);
    passed = 0;
    failed = 0;
    $display("shift cycles %0d per clock, margin %0d", cycles, MARGIN);
    $display("%5s %9s %8s %6s %8s %7s  %s", "chain", "clock", "netlist", "found", "inverted",
             "checked", "result");
    for (int k = 0; k < CHAINS; k++) begin
      found        = -1;
      found_parity = 0;
      for (int delay = 0; delay <= cycles - MARGIN && found < 0; delay++) begin
        for (int parity = 0; parity < 2 && found < 0; parity++) begin
          if (aligned(k, delay, 1'(parity))) begin
            found        = delay;
            found_parity = parity;
          end
        end
      end

      // every bit after the netlist's length against the netlist's polarity
      mismatches     = 0;
      first_mismatch = -1;
      checked        = 0;
      if (stages[k] >= 0) begin
        for (int t = stages[k]; t < cycles; t++) begin
          checked++;
          if (captured[k][t] !== (pattern[k][t - stages[k]] ^ 1'(inverted[k]))) begin
            mismatches++;
            if (first_mismatch < 0) begin
              first_mismatch = t;
            end
          end
        end
      end

      note = "";
      if (stages[k] < 0) begin
        note = (found < 0) ? "netlist trace broken, no length found" : "netlist trace broken";
      end else if (mismatches != 0) begin
        note = $sformatf("%0d of %0d bits wrong, first at cycle %0d", mismatches, checked, first_mismatch);
      end else if (found != stages[k] || found_parity != inverted[k]) begin
        note = "length or polarity differs from the netlist";
      end
      result = (note == "") ? "PASS" : {"FAIL ", note};
      if (note == "") begin
        passed++;
      end else begin
        failed++;
      end
      $display("%5d %9s %8s %6s %8s %7d  %s", k, clock_name[k],
               (stages[k] < 0) ? "-" : $sformatf("%0d", stages[k]),
               (found < 0) ? "none" : $sformatf("%0d", found),
               (found < 0) ? "-" : $sformatf("%0d", found_parity),
               checked, result);
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $display("SCAN FAIL");
      $fatal(1, "%0d of %0d chains failed", failed, CHAINS);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
