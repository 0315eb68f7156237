// ============================================================================
// srse_cordic_vector.sv : pipelined vectoring CORDIC for tap phases
// ============================================================================

module srse_cordic_vector (
  input  logic          clk,
  input  logic          rst,
  input  logic          in_valid,
  input  logic [31:0]   in_tap,
  output logic          out_valid,
  output logic [15:0]   out_phase
);

  import srse_pkg::*;

  logic [14:0]         valid;
  logic signed [20:0]  x [15];
  logic signed [20:0]  y [15];
  logic [15:0]         z [15];
  logic signed [20:0]  start_x;
  logic signed [20:0]  start_y;

  assign start_x = 21'($signed(in_tap[15:0])) <<< 2;
  assign start_y = 21'($signed(in_tap[31:16])) <<< 2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[13:0], in_valid};
    end
  end

  // ==========================================================================
  // Half-turn fold
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (start_x < 0) begin
      x[0] <= -start_x;
      y[0] <= -start_y;
      z[0] <= 16'd32768;
    end else begin
      x[0] <= start_x;
      y[0] <= start_y;
      z[0] <= 16'd0;
    end
  end

  // ==========================================================================
  // Vectoring iterations, one per stage
  // ==========================================================================

  // z wraps at 16 bits, which gives the angle modulo 65,536
  for (genvar i = 0; i < 14; i++) begin : g_iteration
    always_ff @(posedge clk) begin
      if (y[i] >= 0) begin
        x[i+1] <= x[i] + (y[i] >>> i);
        y[i+1] <= y[i] - (x[i] >>> i);
        z[i+1] <= z[i] + 16'(cordic_step(i));
      end else begin
        x[i+1] <= x[i] - (y[i] >>> i);
        y[i+1] <= y[i] + (x[i] >>> i);
        z[i+1] <= z[i] - 16'(cordic_step(i));
      end
    end
  end

  assign out_valid = valid[14];
  assign out_phase = z[14];

endmodule
