// ============================================================================
// srse_window.sv : window cut, peak capture and corrections
// ============================================================================

module srse_window (
  input  logic                  clk,
  input  logic                  gated_clk,
  input  logic                  rst,

  // transform state
  input  logic                  fft_finishing,
  input  logic                  cut_start,

  // users of the processed set
  input  logic [11:0]           user_active,
  input  logic [11:0][9:0]      user_start,

  // correction bus from the pin registers, bits 47:16 and 13:0 of the word
  input  logic                  cor_valid,
  input  logic [1:0]            cor_kind,
  input  logic [45:0]           cor_data,

  // banks taken by the tap read port this cycle
  input  logic                  read_grid_busy,
  input  logic [11:0]           read_tap_busy,

  // bank read data, grid banks of the processed set
  input  logic [7:0][127:0]     grid_rdata,
  input  logic [11:0][255:0]    tap_rdata,

  // grid bank requests, processed set
  output logic                  grid_active,
  output logic                  grid_valid,
  output logic                  grid_we,
  output logic [7:0]            grid_addr,
  output logic [7:0][31:0]      grid_wdata,

  // tap bank reads and writes, never to the same bank in one cycle
  output logic                  tap_rd_valid,
  output logic [3:0]            tap_rd_bank,
  output logic [5:0]            tap_rd_addr,
  output logic                  tap_wr_valid,
  output logic [3:0]            tap_wr_bank,
  output logic [5:0]            tap_wr_addr,
  output logic [255:0]          tap_wr_data,

  output logic                  cut_done,
  output logic                  idle,
  output logic                  busy
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  // The queue takes 16 waiting words. A word keeps its slot until its write
  // back, so the slots also cover the three words in the pipeline.
  localparam int QUEUE_WORDS = 16;
  localparam int PIPE_WORDS  = 3;
  localparam int PIPE_STAGES = 10;
  localparam int SLOTS       = QUEUE_WORDS + PIPE_WORDS;
  localparam int SLOT_W      = $clog2(SLOTS);
  localparam int COUNT_W     = $clog2(SLOTS + 1);

  // ==========================================================================
  // Correction queue
  // ==========================================================================

  // Queue state runs on the free clock, so a word is taken in the cycle after
  // the pin register even while the unit's clock is still stopped.
  typedef struct packed {
    logic        correct;
    logic [3:0]  bank;
    logic [5:0]  tap;
    logic [3:0]  source;
    logic [15:0] lambda_re;
    logic [15:0] lambda_im;
  } entry_t;

  entry_t               queue [SLOTS];
  logic [SLOT_W-1:0]    write_slot;
  logic [SLOT_W-1:0]    commit_slot;
  logic [SLOT_W-1:0]    issue_slot;
  logic [COUNT_W-1:0]   stored;
  logic [COUNT_W-1:0]   waiting;
  logic                 push;
  entry_t               incoming;
  entry_t               head;
  logic                 issue;
  logic                 commit;
  logic                 replay;

  function automatic logic [SLOT_W-1:0] next_slot(input logic [SLOT_W-1:0] slot);
    return (slot == SLOT_W'(SLOTS - 1)) ? '0 : slot + 1'b1;
  endfunction

  assign push = cor_valid && (cor_kind == 2'b01 || cor_kind == 2'b10);

  assign incoming.correct   = cor_kind[1];
  assign incoming.bank      = cor_data[3:0];
  assign incoming.tap       = cor_data[9:4];
  assign incoming.source    = cor_data[13:10];
  assign incoming.lambda_re = cor_data[29:14];
  assign incoming.lambda_im = cor_data[45:30];

  assign head = queue[issue_slot];

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_slot] <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot  <= '0;
      commit_slot <= '0;
      issue_slot  <= '0;
      stored      <= '0;
      waiting     <= '0;
    end else begin
      if (push) begin
        write_slot <= next_slot(write_slot);
      end
      if (commit) begin
        commit_slot <= next_slot(commit_slot);
      end
      stored <= stored + COUNT_W'(push) - COUNT_W'(commit);

      // A write back that meets a port read drops every word in the pipeline
      // and issues them again from the oldest.
      if (replay) begin
        issue_slot <= commit_slot;
        waiting    <= stored + COUNT_W'(push);
      end else begin
        if (issue) begin
          issue_slot <= next_slot(issue_slot);
        end
        waiting <= waiting + COUNT_W'(push) - COUNT_W'(issue);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && push) begin
      assert (stored != COUNT_W'(SLOTS));
    end
  end

  assign idle = !cor_valid && stored == '0;

  // ==========================================================================
  // Window cut
  // ==========================================================================

  logic              cutting;
  logic              walking;
  logic [3:0]        cut_user;
  logic [5:0]        cut_tap;
  logic              cut_read;
  logic [9:0]        cut_delay;
  logic [3:0]        cut_valid;
  logic [2:0][3:0]   cut_user_line;
  logic [2:0][5:0]   cut_tap_line;
  logic [1:0][1:0]   cut_slot_line;
  logic [7:0][31:0]  cut_near;
  logic [3:0]        cut_write_user;
  logic [5:0]        cut_write_tap;
  logic [255:0]      cut_word;

  assign cut_read  = walking && user_active[cut_user];
  assign cut_delay = user_start[cut_user] + 10'(cut_tap);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      cutting   <= 1'b0;
      walking   <= 1'b0;
      cut_valid <= '0;
      cut_done  <= 1'b0;
    end else begin
      cut_valid <= {cut_valid[2:0], cut_read};
      cut_done  <= 1'b0;
      if (cut_start) begin
        cutting <= 1'b1;
        walking <= 1'b1;
      end else if (walking) begin
        if ((!user_active[cut_user] || cut_tap == 6'd63) && cut_user == 4'd11) begin
          walking <= 1'b0;
        end
      end else if (cutting && cut_valid == '0) begin
        cutting  <= 1'b0;
        cut_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (cut_start) begin
      cut_user <= '0;
      cut_tap  <= '0;
    end else if (walking) begin
      if (!user_active[cut_user] || cut_tap == 6'd63) begin
        cut_user <= (cut_user == 4'd11) ? cut_user : cut_user + 4'd1;
        cut_tap  <= '0;
      end else begin
        cut_tap <= cut_tap + 6'd1;
      end
    end
  end

  // Delay tap d stands at position rev(d), word rev(d) div 4, slot d div 256.
  // Each antenna's slot is registered between its two banks, so that the
  // long way to the tap banks starts at a register.
  always_ff @(posedge gated_clk) begin
    cut_user_line <= {cut_user_line[1:0], cut_user};
    cut_tap_line  <= {cut_tap_line[1:0], cut_tap};
    cut_slot_line <= {cut_slot_line[0], cut_delay[9:8]};
    if (cut_valid[1]) begin
      for (int a = 0; a < 8; a++) begin
        cut_near[a] <= grid_rdata[a][32*cut_slot_line[1] +: 32];
      end
    end
    if (cut_valid[2]) begin
      cut_write_user <= cut_user_line[2];
      cut_write_tap  <= cut_tap_line[2];
      for (int a = 0; a < 8; a++) begin
        cut_word[32*a +: 32] <= cut_near[a];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst) begin
      assert (!(cutting && (read_grid_busy || read_tap_busy != '0)));
    end
  end

  // ==========================================================================
  // Correction pipeline
  // ==========================================================================

  // A word is issued at most every fourth cycle. After the SRAM read, two
  // antennas a cycle are selected and go through the partial products, the
  // correction and the subtraction, and the word is written back in the
  // tenth cycle after its issue. The write back keeps this phase against
  // the port's read slots, so the pipeline length is not free.
  typedef struct packed {
    logic        correct;
    logic [3:0]  bank;
    logic [5:0]  tap;
  } target_t;

  typedef struct packed {
    logic [24:0] high;
    logic [24:0] low;
  } partial_t;

  logic [PIPE_STAGES-1:0]       stage_valid;
  target_t [PIPE_STAGES-1:0]    stage_target;
  logic [1:0][31:0]             stage_lambda;
  logic [15:0]                  busy_tap;
  logic                         wb_valid;
  target_t                      wb_target;
  target_t                      head_target;

  logic [31:0]                  read_lambda;
  logic                         read_correct;
  logic [7:0][31:0]             peak_vector;
  logic [255:0]                 read_word;

  logic                         pair_valid;
  logic [1:0]                   pair_index;
  logic [1:0][31:0]             pair_peak;
  logic [63:0]                  pair_word;

  logic                         select_valid;
  logic [1:0]                   select_index;
  logic                         select_correct;
  logic [15:0]                  select_lambda_re;
  logic [16:0]                  select_lambda_sum;
  logic [16:0]                  select_lambda_diff;
  logic [1:0][31:0]             select_peak;
  logic [1:0][16:0]             select_peak_sum;
  logic [63:0]                  select_word;

  logic                         part_valid;
  logic [1:0]                   part_index;
  logic                         part_correct;
  partial_t [1:0]               part_k1;
  partial_t [1:0]               part_k2;
  partial_t [1:0]               part_k3;
  logic [63:0]                  part_word;

  logic                         sum_valid;
  logic [1:0]                   sum_index;
  logic                         sum_correct;
  logic [1:0][19:0]             sum_re;
  logic [1:0][19:0]             sum_im;
  logic [63:0]                  sum_word;

  logic [63:0]                  result_pair;
  logic [255:0]                 result_word;

  assign busy_tap    = {4'b0, read_tap_busy};
  assign wb_valid    = stage_valid[PIPE_STAGES-1];
  assign wb_target   = stage_target[PIPE_STAGES-1];
  assign head_target = '{correct: head.correct, bank: head.bank, tap: head.tap};

  assign replay = wb_valid && (wb_target.correct ? busy_tap[wb_target.bank] : read_grid_busy);
  assign commit = wb_valid && !replay;

  always_comb begin
    issue = waiting != '0 && !cutting && !replay && stage_valid[2:0] == '0;
    if (busy_tap[head.bank]) begin
      issue = 1'b0;
    end
    if (commit && wb_target.correct && wb_target.bank == head.bank) begin
      issue = 1'b0;
    end
    if (head.correct && (read_grid_busy || (commit && !wb_target.correct))) begin
      issue = 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst || replay) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[PIPE_STAGES-2:0], issue};
    end
  end

  always_ff @(posedge gated_clk) begin
    stage_target <= {stage_target[PIPE_STAGES-2:0], head_target};
    stage_lambda <= {stage_lambda[0], head.lambda_im, head.lambda_re};
  end

  function automatic logic [15:0] sat16(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      return 16'h7FFF;
    end else if (value < -21'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // read register
  always_ff @(posedge gated_clk) begin
    if (stage_valid[1]) begin
      read_word    <= tap_rdata[stage_target[1].bank];
      read_lambda  <= stage_lambda[1];
      read_correct <= stage_target[1].correct;
      for (int a = 0; a < 8; a++) begin
        peak_vector[a] <= grid_rdata[a][31:0];
      end
    end
  end

  // two antennas a cycle
  always_comb begin
    pair_valid = stage_valid[5:2] != '0;
    pair_index = 2'd0;
    for (int j = 1; j < 4; j++) begin
      if (stage_valid[2 + j]) begin
        pair_index = 2'(j);
      end
    end
    pair_peak = {peak_vector[2*pair_index + 1], peak_vector[2*pair_index]};
    pair_word = read_word[64*pair_index +: 64];
  end

  always_ff @(posedge gated_clk) begin
    if (rst || replay) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= pair_valid;
    end
  end

  // lambda = a + jb and x = c + jd give k1 = a (c + d), k2 = d (a + b) and
  // k3 = c (b - a), with real part k1 - k2 and imaginary part k1 + k3.
  always_ff @(posedge gated_clk) begin
    if (pair_valid) begin
      select_index       <= pair_index;
      select_correct     <= read_correct;
      select_lambda_re   <= read_lambda[15:0];
      select_lambda_sum  <= 17'($signed(read_lambda[15:0])) + 17'($signed(read_lambda[31:16]));
      select_lambda_diff <= 17'($signed(read_lambda[31:16])) - 17'($signed(read_lambda[15:0]));
      select_peak        <= pair_peak;
      select_word        <= pair_word;
      for (int a = 0; a < 2; a++) begin
        select_peak_sum[a] <= 17'($signed(pair_peak[a][15:0])) + 17'($signed(pair_peak[a][31:16]));
      end
    end
  end

  // Each product takes its second factor as a signed high part (bits 16:8)
  // and an unsigned low byte.
  function automatic partial_t split_product(input logic [15:0] value, input logic [16:0] factor);
    partial_t part;
    part.high = 25'($signed(value) * $signed(factor[16:8]));
    part.low  = 25'($signed(value) * $signed({1'b0, factor[7:0]}));
    return part;
  endfunction

  function automatic logic [33:0] widen(input partial_t part);
    return {part.high[24], part.high, 8'b0} + 34'($signed(part.low));
  endfunction

  always_ff @(posedge gated_clk) begin
    if (rst || replay) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= select_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (select_valid) begin
      for (int a = 0; a < 2; a++) begin
        part_k1[a] <= split_product(select_lambda_re, select_peak_sum[a]);
        part_k2[a] <= split_product(select_peak[a][31:16], select_lambda_sum);
        part_k3[a] <= split_product(select_peak[a][15:0], select_lambda_diff);
      end
      part_index   <= select_index;
      part_correct <= select_correct;
      part_word    <= select_word;
    end
  end

  // c = (lambda x + 8192) >>> 14
  always_ff @(posedge gated_clk) begin
    if (rst || replay) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= part_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (part_valid) begin
      for (int a = 0; a < 2; a++) begin
        sum_re[a] <= 20'((widen(part_k1[a]) - widen(part_k2[a]) + 34'd8192) >> 14);
        sum_im[a] <= 20'((widen(part_k1[a]) + widen(part_k3[a]) + 34'd8192) >> 14);
      end
      sum_index   <= part_index;
      sum_correct <= part_correct;
      sum_word    <= part_word;
    end
  end

  // Z - c, or the captured peak vector
  always_comb begin
    for (int a = 0; a < 2; a++) begin
      logic [31:0] tap;
      tap = sum_word[32*a +: 32];
      if (sum_correct) begin
        result_pair[32*a +: 16]      = sat16(21'($signed(tap[15:0])) - 21'($signed(sum_re[a])));
        result_pair[32*a + 16 +: 16] = sat16(21'($signed(tap[31:16])) - 21'($signed(sum_im[a])));
      end else begin
        result_pair[32*a +: 32] = tap;
      end
    end
  end

  // Each pair slot is written through a constant part-select. A part-select
  // at a variable base on the left side reaches the netlist as a shift whose
  // out-of-range select the simulator reads as zero.
  always_ff @(posedge gated_clk) begin
    if (sum_valid) begin
      for (int p = 0; p < 4; p++) begin
        if (sum_index == 2'(p)) begin
          result_word[64*p +: 64] <= result_pair;
        end
      end
    end
  end

  // ==========================================================================
  // Bank requests
  // ==========================================================================

  always_comb begin
    grid_valid = 1'b0;
    grid_we    = 1'b0;
    grid_addr  = {4'b0, head.source};
    for (int a = 0; a < 8; a++) begin
      grid_wdata[a] = result_word[32*a +: 32];
    end
    if (cut_read) begin
      grid_valid = 1'b1;
      grid_addr  = {cut_delay[1:0], cut_delay[3:2], cut_delay[5:4], cut_delay[7:6]};
    end else if (commit && !wb_target.correct) begin
      grid_valid = 1'b1;
      grid_we    = 1'b1;
      grid_addr  = {4'b0, wb_target.bank};
    end else if (issue && head.correct) begin
      grid_valid = 1'b1;
    end
  end

  assign tap_rd_valid = issue;
  assign tap_rd_bank  = head.bank;
  assign tap_rd_addr  = head.tap;

  always_comb begin
    tap_wr_valid = 1'b0;
    tap_wr_bank  = wb_target.bank;
    tap_wr_addr  = wb_target.tap;
    tap_wr_data  = result_word;
    if (cut_valid[3]) begin
      tap_wr_valid = 1'b1;
      tap_wr_bank  = cut_write_user;
      tap_wr_addr  = cut_write_tap;
      tap_wr_data  = cut_word;
    end else if (commit && wb_target.correct) begin
      tap_wr_valid = 1'b1;
    end
  end

  assign grid_active = cutting || stored != '0;

  assign busy = fft_finishing || cutting || cor_valid || stored != '0;

endmodule
