// ============================================================================
// srse_lambda_mac.sv : LS numerator, one complex product a cycle
// ============================================================================

module srse_lambda_mac (
  input  logic                 clk,
  input  logic                 rst,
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
  logic signed [23:0]  product_part [8];
  logic signed [32:0]  product_re;
  logic signed [32:0]  product_im;

  assign tap_re  = tap[15:0];
  assign tap_im  = tap[31:16];
  assign peak_re = peak[15:0];
  assign peak_im = peak[31:16];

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

  // Z conj(x), each product split at bit 8 of the peak vector part
  always_ff @(posedge clk) begin
    product_part[0] <= 24'(tap_re * $signed(peak_re[15:8]));
    product_part[1] <= 24'(tap_re * $signed({1'b0, peak_re[7:0]}));
    product_part[2] <= 24'(tap_im * $signed(peak_im[15:8]));
    product_part[3] <= 24'(tap_im * $signed({1'b0, peak_im[7:0]}));
    product_part[4] <= 24'(tap_im * $signed(peak_re[15:8]));
    product_part[5] <= 24'(tap_im * $signed({1'b0, peak_re[7:0]}));
    product_part[6] <= 24'(tap_re * $signed(peak_im[15:8]));
    product_part[7] <= 24'(tap_re * $signed({1'b0, peak_im[7:0]}));
  end

  always_ff @(posedge clk) begin
    product_re <= (33'(product_part[0]) <<< 8) + 33'(product_part[1]) +
                  (33'(product_part[2]) <<< 8) + 33'(product_part[3]);
    product_im <= (33'(product_part[4]) <<< 8) + 33'(product_part[5]) -
                  (33'(product_part[6]) <<< 8) - 33'(product_part[7]);
  end

  // ==========================================================================
  // Accumulator
  // ==========================================================================

  // one-cycle feedback add over the 32 antennas
  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      num_re <= stage_first[1] ? 38'(product_re) : num_re + 38'(product_re);
      num_im <= stage_first[1] ? 38'(product_im) : num_im + 38'(product_im);
    end
  end

  assign ready = stage_valid[2] && stage_last[2];

endmodule
