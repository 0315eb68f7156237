// ============================================================================
// srse_fft_lane.sv : radix-4 butterfly and twiddle datapath
// ============================================================================

module srse_fft_lane #(
  parameter  int LANES   = 2,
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

  // twiddle factors at the multiplier input
  input  logic [3:0][16:0]      tw_cos,
  input  logic [3:0][16:0]      tw_sin,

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
  logic [3:0][18:0]      sum_re;
  logic [3:0][18:0]      sum_im;
  logic [3:0][15:0]      scaled_re;
  logic [3:0][15:0]      scaled_im;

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
      sum_re[u] <= 19'($signed(term_re[u][0])) + 19'($signed(term_re[u][1]))
                 + 19'($signed(term_re[u][2])) + 19'($signed(term_re[u][3])) + 19'd2;
      sum_im[u] <= 19'($signed(term_im[u][0])) + 19'($signed(term_im[u][1]))
                 + 19'($signed(term_im[u][2])) + 19'($signed(term_im[u][3])) + 19'd2;
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) begin
      scaled_re[u] <= sat16(20'($signed(sum_re[u]) >>> 2));
      scaled_im[u] <= sat16(20'($signed(sum_im[u]) >>> 2));
    end
  end

  // ==========================================================================
  // Twiddle multiply
  // ==========================================================================

  // The 17-bit factors are split into a signed high part (16:8) and an
  // unsigned low byte, and the partial products are registered.
  logic [3:0][24:0] part_rc_high;
  logic [3:0][24:0] part_rc_low;
  logic [3:0][24:0] part_id_high;
  logic [3:0][24:0] part_id_low;
  logic [3:0][24:0] part_rd_high;
  logic [3:0][24:0] part_rd_low;
  logic [3:0][24:0] part_ic_high;
  logic [3:0][24:0] part_ic_low;
  logic [3:0][18:0] rotated_re;
  logic [3:0][18:0] rotated_im;
  logic [3:0][15:0] result_re;
  logic [3:0][15:0] result_im;

  function automatic logic [24:0] product_high(input logic [15:0] value, input logic [8:0] factor);
    return 25'($signed(value) * $signed(factor));
  endfunction

  function automatic logic [24:0] product_low(input logic [15:0] value, input logic [7:0] factor);
    return 25'($signed(value) * $signed({1'b0, factor}));
  endfunction

  function automatic logic [33:0] combine(input logic [24:0] high, input logic [24:0] low);
    return {{1{high[24]}}, high, 8'b0} + 34'($signed(low));
  endfunction

  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) begin
      part_rc_high[u] <= product_high(scaled_re[u], tw_cos[u][16:8]);
      part_rc_low[u]  <= product_low(scaled_re[u], tw_cos[u][7:0]);
      part_id_high[u] <= product_high(scaled_im[u], tw_sin[u][16:8]);
      part_id_low[u]  <= product_low(scaled_im[u], tw_sin[u][7:0]);
      part_rd_high[u] <= product_high(scaled_re[u], tw_sin[u][16:8]);
      part_rd_low[u]  <= product_low(scaled_re[u], tw_sin[u][7:0]);
      part_ic_high[u] <= product_high(scaled_im[u], tw_cos[u][16:8]);
      part_ic_low[u]  <= product_low(scaled_im[u], tw_cos[u][7:0]);
    end
  end

  // (r c - i d + 16384) >>> 15 and (r d + i c + 16384) >>> 15
  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) begin
      rotated_re[u] <= 19'((combine(part_rc_high[u], part_rc_low[u])
                          - combine(part_id_high[u], part_id_low[u]) + 34'd16384) >> 15);
      rotated_im[u] <= 19'((combine(part_rd_high[u], part_rd_low[u])
                          + combine(part_ic_high[u], part_ic_low[u]) + 34'd16384) >> 15);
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
