// ============================================================================
// srse_power_unit.sv : eight-lane tap power over one tap word
// ============================================================================

module srse_power_unit (
  input  logic          clk,
  input  logic [255:0]  word,
  output logic [34:0]   power
);

  logic [31:0]  lane_power [8];
  logic [33:0]  half_power [2];

  // ==========================================================================
  // Stage 1: lane powers
  // ==========================================================================

  // re^2 + im^2 of one antenna fits 32 bits unsigned, at most 2^31
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_power[lane] <= 32'($signed(word[32*lane +: 16]) * $signed(word[32*lane +: 16])) +
                          32'($signed(word[32*lane+16 +: 16]) * $signed(word[32*lane+16 +: 16]));
    end
  end

  // ==========================================================================
  // Stage 2: half-word sums
  // ==========================================================================

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      half_power[half] <= 34'(lane_power[4*half]) + 34'(lane_power[4*half+1]) +
                          34'(lane_power[4*half+2]) + 34'(lane_power[4*half+3]);
    end
  end

  // ==========================================================================
  // Stage 3: word power
  // ==========================================================================

  always_ff @(posedge clk) begin
    power <= 35'(half_power[0]) + 35'(half_power[1]);
  end

endmodule
