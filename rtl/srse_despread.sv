// ============================================================================
// srse_despread.sv : Zadoff-Chu de-spread of grid words
// ============================================================================

module srse_despread
  import srse_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // grid word from the pin registers
  input  logic         word_valid,
  input  logic         word_set,
  input  logic [2:0]   word_antenna,
  input  logic [7:0]   word_addr,
  input  logic [127:0] word_data,
  input  logic [9:0]   word_root,

  // de-spread word to the grid bank
  output logic         grid_valid,
  output logic         grid_set,
  output logic [2:0]   grid_antenna,
  output logic [7:0]   grid_addr,
  output logic [127:0] grid_data,

  // words of each set still in the pipeline
  output logic [1:0]   set_busy
);

  // ==========================================================================
  // Pipeline sizes
  // ==========================================================================

  localparam int THETA_STAGES  = 13;
  localparam int CORDIC_STAGES = 16;
  localparam int LATENCY       = 4 + THETA_STAGES + CORDIC_STAGES;
  localparam int WORDS         = LATENCY / 4 + 2;
  localparam int PTR_W         = $clog2(WORDS);

  localparam logic [9:0]  ZC_LENGTH   = 10'd811;
  localparam logic [22:0] THETA_SCALE = 23'd5295891;

  // ==========================================================================
  // Modular reduction helpers
  // ==========================================================================

  // Each bit at or above 2^10 is replaced by its residue, 2^i mod 811. The
  // residues of bits 10 to 14 and 15 to 19 are summed in parallel.
  function automatic logic [11:0] fold_low(input logic [19:0] value);
    logic [11:0] sum;
    sum = 12'(value[9:0]);
    for (int i = 10; i < 15; i++) begin
      if (value[i]) begin
        sum = sum + 12'((64'd1 << i) % 64'd811);
      end
    end
    return sum;
  endfunction

  function automatic logic [11:0] fold_high(input logic [19:0] value);
    logic [11:0] sum;
    sum = '0;
    for (int i = 15; i < 20; i++) begin
      if (value[i]) begin
        sum = sum + 12'((64'd1 << i) % 64'd811);
      end
    end
    return sum;
  endfunction

  function automatic logic [10:0] fold12(input logic [11:0] value);
    logic [10:0] sum;
    sum = 11'(value[9:0]);
    if (value[10]) begin
      sum = sum + 11'd213;
    end
    if (value[11]) begin
      sum = sum + 11'd426;
    end
    return sum;
  endfunction

  // value is below 3 x 811
  function automatic logic [9:0] reduce811(input logic [10:0] value);
    if (value >= 11'd1622) begin
      return 10'(value - 11'd1622);
    end else if (value >= 11'd811) begin
      return 10'(value - 11'd811);
    end
    return value[9:0];
  endfunction

  // ==========================================================================
  // Word serializer
  // ==========================================================================

  logic         serial_valid;
  logic [1:0]   serial_index;
  logic [127:0] serial_data;
  logic [7:0]   serial_addr;
  logic [9:0]   serial_root;

  always_ff @(posedge clk) begin
    if (rst) begin
      serial_valid <= 1'b0;
      serial_index <= '0;
    end else if (word_valid) begin
      serial_valid <= 1'b1;
      serial_index <= '0;
    end else if (serial_valid) begin
      serial_valid <= (serial_index != 2'd3);
      serial_index <= serial_index + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      serial_data <= word_data;
      serial_addr <= word_addr;
      serial_root <= word_root;
    end
  end

  // Words come at most one in four cycles, so the serializer is free at each.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(word_valid && serial_valid && serial_index != 2'd3));
    end
  end

  // ==========================================================================
  // Word order record
  // ==========================================================================

  logic [WORDS-1:0]             order_set;
  logic [WORDS-1:0][2:0]        order_antenna;
  logic [WORDS-1:0][7:0]        order_addr;
  logic [PTR_W-1:0]             order_head;
  logic [PTR_W-1:0]             order_tail;
  logic [1:0][PTR_W:0]          set_words;
  logic                         out_last;
  logic [1:0]                   word_enters;
  logic [1:0]                   word_leaves;

  function automatic logic [PTR_W-1:0] next_slot(input logic [PTR_W-1:0] slot);
    return (slot == PTR_W'(WORDS - 1)) ? '0 : slot + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (word_valid) begin
      order_set[order_tail]     <= word_set;
      order_antenna[order_tail] <= word_antenna;
      order_addr[order_tail]    <= word_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_head <= '0;
      order_tail <= '0;
      set_words  <= '0;
    end else begin
      if (word_valid) begin
        order_tail <= next_slot(order_tail);
      end
      if (out_last) begin
        order_head <= next_slot(order_head);
      end
      for (int s = 0; s < 2; s++) begin
        if (word_enters[s] && !word_leaves[s]) begin
          set_words[s] <= set_words[s] + 1'b1;
        end else if (word_leaves[s] && !word_enters[s]) begin
          set_words[s] <= set_words[s] - 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      word_enters[s] = word_valid && word_set == 1'(s);
      word_leaves[s] = out_last && order_set[order_head] == 1'(s);
      set_busy[s]    = (set_words[s] != '0);
    end
  end

  // ==========================================================================
  // Phase of each comb value
  // ==========================================================================

  logic [THETA_STAGES-1:0]        theta_valid;
  logic [THETA_STAGES-1:0]        theta_last;
  logic [THETA_STAGES-1:0][31:0]  theta_re;

  logic [9:0]  stage_n;
  logic [9:0]  stage_root1;
  logic [9:0]  stage_m;
  logic [9:0]  stage_root2;
  logic [18:0] stage_triangle;
  logic [11:0] stage_fold1_low;
  logic [11:0] stage_fold1_high;
  logic [9:0]  stage_root3;
  logic [11:0] stage_fold1;
  logic [9:0]  stage_root4;
  logic [9:0]  stage_root5;
  logic [10:0] stage_fold2;
  logic [9:0]  stage_root6;
  logic [9:0]  stage_t;
  logic [19:0] stage_product;
  logic [11:0] stage_fold3_low;
  logic [11:0] stage_fold3_high;
  logic [11:0] stage_fold3;
  logic [10:0] stage_fold4;
  logic [9:0]  stage_p;
  logic [27:0] stage_theta_low;
  logic [27:0] stage_theta_high;
  logic [15:0] stage_theta;

  assign stage_n = {serial_addr, serial_index};

  always_ff @(posedge clk) begin
    if (rst) begin
      theta_valid <= '0;
    end else begin
      theta_valid <= {theta_valid[THETA_STAGES-2:0], serial_valid};
    end
  end

  always_ff @(posedge clk) begin
    theta_last <= {theta_last[THETA_STAGES-2:0], serial_index == 2'd3};
    theta_re   <= {theta_re[THETA_STAGES-2:0], serial_data[32*serial_index +: 32]};
  end

  always_ff @(posedge clk) begin
    // m = n mod 811
    stage_m     <= (stage_n >= ZC_LENGTH) ? stage_n - ZC_LENGTH : stage_n;
    stage_root1 <= serial_root;

    // m (m + 1) / 2
    stage_triangle <= 19'((20'(stage_m) * 20'(stage_m + 10'd1)) >> 1);
    stage_root2    <= stage_root1;

    // triangle mod 811
    stage_fold1_low  <= fold_low({1'b0, stage_triangle});
    stage_fold1_high <= fold_high({1'b0, stage_triangle});
    stage_root3      <= stage_root2;
    stage_fold1      <= stage_fold1_low + stage_fold1_high;
    stage_root4      <= stage_root3;
    stage_fold2 <= fold12(stage_fold1);
    stage_root5 <= stage_root4;
    stage_t     <= reduce811(stage_fold2);
    stage_root6 <= stage_root5;

    // q t mod 811
    stage_product <= 20'(stage_root6) * 20'(stage_t);
    stage_fold3_low  <= fold_low(stage_product);
    stage_fold3_high <= fold_high(stage_product);
    stage_fold3      <= stage_fold3_low + stage_fold3_high;
    stage_fold4   <= fold12(stage_fold3);
    stage_p       <= reduce811(stage_fold4);

    // theta = (p 5295891 + 32768) >> 16
    stage_theta_low  <= 28'(stage_p[4:0]) * 28'(THETA_SCALE);
    stage_theta_high <= 28'(stage_p[9:5]) * 28'(THETA_SCALE);
    stage_theta      <= 16'(({stage_theta_high, 5'b0} + 33'(stage_theta_low) + 33'd32768) >> 16);
  end

  // ==========================================================================
  // Rotation CORDIC
  // ==========================================================================

  logic [CORDIC_STAGES-1:0]              cordic_valid;
  logic [CORDIC_STAGES-1:0]              cordic_last;
  logic [CORDIC_STAGES-2:0][20:0]        cordic_x;
  logic [CORDIC_STAGES-2:0][20:0]        cordic_y;
  logic [CORDIC_STAGES-2:0][15:0]        cordic_z;
  logic [15:0]                           out_re;
  logic [15:0]                           out_im;

  logic [15:0] turn_angle;
  logic [20:0] in_x;
  logic [20:0] in_y;
  logic [20:0] round_x;
  logic [20:0] round_y;

  function automatic logic [15:0] sat16(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      return 16'h7FFF;
    end else if (value < -21'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  assign turn_angle = stage_theta + 16'd8192;
  assign in_x       = {{3{theta_re[THETA_STAGES-1][15]}}, theta_re[THETA_STAGES-1][15:0], 2'b00};
  assign in_y       = {{3{theta_re[THETA_STAGES-1][31]}}, theta_re[THETA_STAGES-1][31:16], 2'b00};
  assign round_x    = cordic_x[CORDIC_STAGES-2] + 21'd4;
  assign round_y    = cordic_y[CORDIC_STAGES-2] + 21'd4;

  always_ff @(posedge clk) begin
    if (rst) begin
      cordic_valid <= '0;
    end else begin
      cordic_valid <= {cordic_valid[CORDIC_STAGES-2:0], theta_valid[THETA_STAGES-1]};
    end
  end

  always_ff @(posedge clk) begin
    cordic_last <= {cordic_last[CORDIC_STAGES-2:0], theta_last[THETA_STAGES-1]};

    // quarter turns
    case (turn_angle[15:14])
      2'd0: begin
        cordic_x[0] <= in_x;
        cordic_y[0] <= in_y;
      end
      2'd1: begin
        cordic_x[0] <= -in_y;
        cordic_y[0] <= in_x;
      end
      2'd2: begin
        cordic_x[0] <= -in_x;
        cordic_y[0] <= -in_y;
      end
      default: begin
        cordic_x[0] <= in_y;
        cordic_y[0] <= -in_x;
      end
    endcase
    cordic_z[0] <= 16'({2'b00, turn_angle[13:0]}) - 16'd8192;

    // rotation steps
    for (int i = 0; i < CORDIC_STAGES - 2; i++) begin
      if (!cordic_z[i][15]) begin
        cordic_x[i+1] <= $signed(cordic_x[i]) - ($signed(cordic_y[i]) >>> i);
        cordic_y[i+1] <= $signed(cordic_y[i]) + ($signed(cordic_x[i]) >>> i);
        cordic_z[i+1] <= cordic_z[i] - 16'(cordic_step(i));
      end else begin
        cordic_x[i+1] <= $signed(cordic_x[i]) + ($signed(cordic_y[i]) >>> i);
        cordic_y[i+1] <= $signed(cordic_y[i]) - ($signed(cordic_x[i]) >>> i);
        cordic_z[i+1] <= cordic_z[i] + 16'(cordic_step(i));
      end
    end

    // rounding
    out_re <= sat16($signed(round_x) >>> 3);
    out_im <= sat16($signed(round_y) >>> 3);
  end

  // ==========================================================================
  // Word assembly
  // ==========================================================================

  logic [95:0] hold_data;

  assign out_last = cordic_valid[CORDIC_STAGES-1] && cordic_last[CORDIC_STAGES-1];

  always_ff @(posedge clk) begin
    if (cordic_valid[CORDIC_STAGES-1]) begin
      hold_data <= {out_im, out_re, hold_data[95:32]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grid_valid <= 1'b0;
    end else begin
      grid_valid <= out_last;
    end
  end

  always_ff @(posedge clk) begin
    if (out_last) begin
      grid_set     <= order_set[order_head];
      grid_antenna <= order_antenna[order_head];
      grid_addr    <= order_addr[order_head];
      grid_data    <= {out_im, out_re, hold_data};
    end
  end

endmodule
