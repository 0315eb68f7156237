// ============================================================================
// srse_fft_lane.sv : radix-4 butterfly and twiddle datapath
// ============================================================================

module srse_fft_lane #(
  parameter  int LANES   = 1,
  parameter  int LANE    = 0,
  localparam int LOCAL_W = $clog2(8 / LANES)
) (
  input  logic                  clk,

  // read data capture
  input  logic                  cap_valid,
  input  logic [LOCAL_W-1:0]    cap_local,
  input  logic [1:0]            cap_word,
  input  logic                  cap_zero,
  input  logic [7:0][127:0]     bank_rdata,

  // butterfly input selection
  input  logic                  cmp_side,
  input  logic [1:0]            cmp_output,
  input  logic                  cmp_last_pass,

  // twiddle factor C + jS as C, S - C and C + S
  input  logic [3:0][16:0]      tw_cos,
  input  logic [3:0][17:0]      tw_diff,
  input  logic [3:0][17:0]      tw_sum,

  // result word, four slots
  output logic [127:0]          wdata
);

  localparam int LANE_ANT = 8 / LANES;

  // ==========================================================================
  // Group operands
  // ==========================================================================

  // Words 0 to 2 of a group are collected until word 3 arrives, then the four
  // move to the operand register, which holds them for the eight cycles in
  // which the two antennas' results are formed.
  logic [1:0][2:0][127:0] collect;
  logic [1:0][3:0][127:0] operand;
  logic [127:0]           cap_data;
  logic                   cap_side;

  assign cap_side = cap_local[0];
  assign cap_data = cap_zero ? '0 : bank_rdata[LANE * LANE_ANT + int'(cap_local)];

  always_ff @(posedge clk) begin
    if (cap_valid) begin
      if (cap_word == 2'd3) begin
        operand[cap_side] <= {cap_data, collect[cap_side]};
      end else begin
        collect[cap_side][cap_word] <= cap_data;
      end
    end
  end

  // ==========================================================================
  // Butterfly
  // ==========================================================================

  // Each unit forms one output of one butterfly a cycle. In passes 0 to 3
  // unit u takes slot u of the four words and output k of the cycle. In pass
  // 4 unit u takes the four slots of word k and gives output u.
  logic [3:0][3:0][16:0] term_re;
  logic [3:0][3:0][16:0] term_im;
  logic [3:0][1:0][17:0] pair_re;
  logic [3:0][1:0][17:0] pair_im;
  logic [3:0][18:0]      sum_re;
  logic [3:0][18:0]      sum_im;
  logic [3:0][15:0]      scaled_re;
  logic [3:0][15:0]      scaled_im;
  logic [3:0][16:0]      scaled_sum;

  function automatic logic [15:0] sat16(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'h7FFF;
    end else if (value < -20'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) begin
      for (int m = 0; m < 4; m++) begin
        logic [31:0] value;
        logic [16:0] value_re;
        logic [16:0] value_im;
        logic [1:0]  quarter;
        if (cmp_last_pass) begin
          value   = operand[cmp_side][cmp_output][32*m +: 32];
          quarter = 2'(u * m);
        end else begin
          value   = operand[cmp_side][m][32*u +: 32];
          quarter = 2'(cmp_output * 2'(m));
        end
        value_re = {value[15], value[15:0]};
        value_im = {value[31], value[31:16]};

        // multiply by j^quarter
        case (quarter)
          2'd0: begin
            term_re[u][m] <= value_re;
            term_im[u][m] <= value_im;
          end
          2'd1: begin
            term_re[u][m] <= -value_im;
            term_im[u][m] <= value_re;
          end
          2'd2: begin
            term_re[u][m] <= -value_re;
            term_im[u][m] <= -value_im;
          end
          default: begin
            term_re[u][m] <= value_im;
            term_im[u][m] <= -value_re;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) begin
      for (int p = 0; p < 2; p++) begin
        pair_re[u][p] <= 18'($signed(term_re[u][2*p])) + 18'($signed(term_re[u][2*p + 1]));
        pair_im[u][p] <= 18'($signed(term_im[u][2*p])) + 18'($signed(term_im[u][2*p + 1]));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) begin
      sum_re[u] <= 19'($signed(pair_re[u][0])) + 19'($signed(pair_re[u][1])) + 19'd2;
      sum_im[u] <= 19'($signed(pair_im[u][0])) + 19'($signed(pair_im[u][1])) + 19'd2;
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) begin
      logic [15:0] value_re;
      logic [15:0] value_im;
      value_re = sat16(20'($signed(sum_re[u]) >>> 2));
      value_im = sat16(20'($signed(sum_im[u]) >>> 2));
      scaled_re[u]  <= value_re;
      scaled_im[u]  <= value_im;
      scaled_sum[u] <= 17'($signed(value_re)) + 17'($signed(value_im));
    end
  end

  // ==========================================================================
  // Twiddle multiply
  // ==========================================================================

  // (r + ji)(C + jS) from three products, k1 = C (r + i), k2 = r (S - C) and
  // k3 = i (C + S), with real part k1 - k3 and imaginary part k1 + k2. Each
  // factor is split into a signed top part (bits 17:12) and two unsigned
  // 6-bit parts, whose partial products are registered before the sum.
  typedef struct packed {
    logic [22:0] top;
    logic [22:0] middle;
    logic [22:0] bottom;
  } partial_t;

  partial_t [3:0]   part_k1;
  partial_t [3:0]   part_k2;
  partial_t [3:0]   part_k3;
  logic [3:0][34:0] product_k1;
  logic [3:0][34:0] product_k2;
  logic [3:0][34:0] product_k3;
  logic [3:0][18:0] rotated_re;
  logic [3:0][18:0] rotated_im;
  logic [3:0][15:0] result_re;
  logic [3:0][15:0] result_im;

  function automatic partial_t split_product(input logic [16:0] value, input logic [17:0] factor);
    partial_t part;
    part.top    = 23'($signed(value) * $signed(factor[17:12]));
    part.middle = 23'($signed(value) * $signed({1'b0, factor[11:6]}));
    part.bottom = 23'($signed(value) * $signed({1'b0, factor[5:0]}));
    return part;
  endfunction

  function automatic logic [34:0] join_product(input partial_t part);
    return {part.top, 12'b0} + 35'($signed({part.middle, 6'b0})) + 35'($signed(part.bottom));
  endfunction

  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) begin
      part_k1[u] <= split_product(scaled_sum[u], 18'($signed(tw_cos[u])));
      part_k2[u] <= split_product(17'($signed(scaled_re[u])), tw_diff[u]);
      part_k3[u] <= split_product(17'($signed(scaled_im[u])), tw_sum[u]);
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) begin
      product_k1[u] <= join_product(part_k1[u]);
      product_k2[u] <= join_product(part_k2[u]);
      product_k3[u] <= join_product(part_k3[u]);
    end
  end

  // (r C - i S + 16384) >>> 15 and (r S + i C + 16384) >>> 15
  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) begin
      rotated_re[u] <= 19'((product_k1[u] - product_k3[u] + 35'd16384) >> 15);
      rotated_im[u] <= 19'((product_k1[u] + product_k2[u] + 35'd16384) >> 15);
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) begin
      result_re[u] <= sat16(20'($signed(rotated_re[u])));
      result_im[u] <= sat16(20'($signed(rotated_im[u])));
    end
  end

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      wdata[32*u +: 32] = {result_im[u], result_re[u]};
    end
  end

endmodule
