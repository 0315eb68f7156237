// ============================================================================
// srse_power_unit.sv : eight-lane tap power over one tap word
// ============================================================================

module srse_power_unit (
  input  logic          clk,
  input  logic [255:0]  word,
  output logic [34:0]   power
);

  logic signed [15:0]  high_high  [8][2];
  logic signed [16:0]  high_low   [8][2];
  logic        [15:0]  low_low    [8][2];
  logic signed [34:0]  square     [8][2];
  logic signed [34:0]  pair_sum   [4];
  logic        [32:0]  pair_power [4];

  // ==========================================================================
  // Stage 1: byte products
  // ==========================================================================

  // a * a = h * h * 2^16 + h * l * 2^9 + l * l, with h the signed high byte
  // and l the unsigned low byte of a
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      for (int part = 0; part < 2; part++) begin
        high_high[lane][part] <= 16'($signed(word[32*lane+16*part+8 +: 8]) *
                                     $signed(word[32*lane+16*part+8 +: 8]));
        high_low[lane][part]  <= 17'($signed(word[32*lane+16*part+8 +: 8]) *
                                     $signed({1'b0, word[32*lane+16*part +: 8]}));
        low_low[lane][part]   <= 16'(word[32*lane+16*part +: 8] * word[32*lane+16*part +: 8]);
      end
    end
  end

  // ==========================================================================
  // Stage 2: lane pairs
  // ==========================================================================

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      for (int part = 0; part < 2; part++) begin
        square[lane][part] = (35'(high_high[lane][part]) <<< 16) +
                             (35'(high_low[lane][part]) <<< 9) +
                             35'(low_low[lane][part]);
      end
    end
    for (int pair = 0; pair < 4; pair++) begin
      pair_sum[pair] = square[2*pair][0] + square[2*pair][1] +
                       square[2*pair+1][0] + square[2*pair+1][1];
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_power[pair] <= pair_sum[pair][32:0];
    end
  end

  // ==========================================================================
  // Stage 3: word power
  // ==========================================================================

  always_ff @(posedge clk) begin
    power <= 35'(pair_power[0]) + 35'(pair_power[1]) + 35'(pair_power[2]) + 35'(pair_power[3]);
  end

endmodule
