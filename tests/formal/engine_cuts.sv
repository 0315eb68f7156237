// ============================================================================
// engine_cuts.sv : data units of the engine left open
// ============================================================================

// Outputs of these units are replaced by free values, so every power and
// numerator the report logic could see is covered.

(* blackbox *)
module srse_power_unit (
  input  logic          clk,
  input  logic [255:0]  word,
  output logic [34:0]   power
);
endmodule

(* blackbox *)
module srse_lambda_mac (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 valid,
  input  logic                 first,
  input  logic                 last,
  input  logic [31:0]          tap,
  input  logic [31:0]          peak,
  output logic                 ready,
  output logic signed [37:0]   num_re,
  output logic signed [37:0]   num_im
);
endmodule
