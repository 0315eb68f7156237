// ============================================================================
// srse_lambda_mac.sv : LS numerator, one complex product a cycle
// ============================================================================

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

  logic [2:0]          stage_valid;
  logic [1:0]          stage_first;
  logic [2:0]          stage_last;
  logic signed [15:0]  tap_re;
  logic signed [15:0]  tap_im;
  logic signed [15:0]  peak_re;
  logic signed [15:0]  peak_im;
  logic signed [32:0]  product_re;
  logic signed [32:0]  product_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_first <= {stage_first[0], first};
    stage_last  <= {stage_last[1:0], last};
  end

  // ==========================================================================
  // Products
  // ==========================================================================

  always_ff @(posedge clk) begin
    tap_re  <= tap[15:0];
    tap_im  <= tap[31:16];
    peak_re <= peak[15:0];
    peak_im <= peak[31:16];
  end

  // Z conj(x)
  always_ff @(posedge clk) begin
    product_re <= 33'(tap_re * peak_re) + 33'(tap_im * peak_im);
    product_im <= 33'(tap_im * peak_re) - 33'(tap_re * peak_im);
  end

  // ==========================================================================
  // Accumulator
  // ==========================================================================

  // one-cycle feedback add over the 32 antennas, clocked only in the LS pass
  logic  sum_clk;

  srse_icg u_sum_gate (
    .clk       (clk),
    .enable    (stage_valid[1]),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    num_re <= stage_first[1] ? 38'(product_re) : num_re + 38'(product_re);
    num_im <= stage_first[1] ? 38'(product_im) : num_im + 38'(product_im);
  end

  assign ready = stage_valid[2] && stage_last[2];

endmodule
