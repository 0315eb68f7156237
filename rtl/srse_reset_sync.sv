// ============================================================================
// srse_reset_sync.sv : reset synchronizer, active low in and out
// ============================================================================

module srse_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // Assertion is sampled like release, so the clock must run during reset.
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  assign rst_out_n = stage2;

endmodule
