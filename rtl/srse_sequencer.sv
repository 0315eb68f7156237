// ============================================================================
// srse_sequencer.sv : symbol queue, tile phases and drain
// ============================================================================

module srse_sequencer (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // router
  input  logic                    sym_valid,
  input  logic                    sym_set,
  input  srse_pkg::symbol_t       sym_info,
  output logic [1:0]              set_release,

  // tile control and correction bus
  output logic [3:0]              tile_ctl_start,
  output logic [3:0]              tile_ctl_set,
  input  logic [3:0]              tile_ctl_done,
  input  logic [3:0]              tile_ctl_idle,
  output logic [3:0]              tile_cor_valid,
  output logic [3:0][47:0]        tile_cor_data,

  // engines
  output srse_pkg::table_t        engine_table,
  output logic                    profile_start,
  output logic                    ls_start,
  output logic                    report_start,
  input  logic [3:0]              pass_done,
  input  logic [3:0][2:0][5:0]    peak_tap,
  input  logic [3:0]              correction_valid,
  input  logic [3:0][63:0]        correction_data,
  output logic [3:0]              correction_ready,

  // result formatter
  output srse_pkg::symbol_t       report_symbol,
  input  logic                    symbol_done
);
  import srse_pkg::*;

  typedef enum logic [3:0] {
    IDLE,
    WINDOW,
    WINDOW_WAIT,
    PROFILE,
    PROFILE_WAIT,
    CAPTURE,
    LS,
    LS_WAIT,
    DRAIN_DELAY,
    DRAIN_IDLE,
    REPORT,
    REPORT_WAIT
  } state_t;

  state_t        state;
  logic [1:0]    queue_valid;
  logic [1:0]    queue_set;
  symbol_t       queue_info [2];
  logic          head;
  logic          tail;
  logic [3:0]    tiles_done;
  logic [3:0]    engines_done;
  logic [1:0]    iterations_left;
  logic [3:0]    capture_user;
  logic [1:0]    drain_count;
  logic          after_ls;

  logic          capture_active;
  logic [5:0]    capture_peak;
  logic          capture_valid;
  logic [63:0]   capture_word;
  logic [3:0]    grant;
  logic          merged_valid;
  logic [63:0]   merged_word;

  assign report_symbol = queue_info[head];
  assign engine_table  = queue_info[head].tbl;

  // ==========================================================================
  // Symbol queue
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
      head        <= 1'b0;
      tail        <= 1'b0;
    end else begin
      if (sym_valid) begin
        queue_valid[tail] <= 1'b1;
        tail              <= !tail;
      end
      if (state == REPORT_WAIT && symbol_done) begin
        queue_valid[head] <= 1'b0;
        head              <= !head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sym_valid) begin
      queue_set[tail]  <= sym_set;
      queue_info[tail] <= sym_info;
    end
  end

  // ==========================================================================
  // Phases
  // ==========================================================================

  // The drain waits four cycles after the last word entered the correction
  // register, covering the three registers up to the tile's idle flag (tile
  // cor_ input register, queue entry, ctl_idle output register) and the
  // sample here. Only then can a high ctl_idle be trusted.
  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= IDLE;
      tile_ctl_start <= '0;
      profile_start  <= 1'b0;
      ls_start       <= 1'b0;
      report_start   <= 1'b0;
      set_release    <= '0;
    end else begin
      tile_ctl_start <= '0;
      profile_start  <= 1'b0;
      ls_start       <= 1'b0;
      report_start   <= 1'b0;
      set_release    <= '0;
      case (state)
        IDLE: begin
          if (queue_valid[head]) begin
            state          <= WINDOW;
            tile_ctl_start <= '1;
          end
        end
        WINDOW: begin
          state <= WINDOW_WAIT;
        end
        WINDOW_WAIT: begin
          if (tiles_done == 4'hF) begin
            state <= (engine_table.iterations != '0) ? PROFILE : REPORT;
          end
        end
        PROFILE: begin
          state         <= PROFILE_WAIT;
          profile_start <= 1'b1;
        end
        PROFILE_WAIT: begin
          if (engines_done == 4'hF) begin
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          if (capture_user == 4'd11) begin
            state <= DRAIN_DELAY;
          end
        end
        LS: begin
          state    <= LS_WAIT;
          ls_start <= 1'b1;
        end
        LS_WAIT: begin
          if (engines_done == 4'hF) begin
            state <= DRAIN_DELAY;
          end
        end
        DRAIN_DELAY: begin
          if (drain_count == 2'd3) begin
            state <= DRAIN_IDLE;
          end
        end
        DRAIN_IDLE: begin
          if (tile_ctl_idle == 4'hF) begin
            if (!after_ls) begin
              state <= LS;
            end else if (iterations_left != '0) begin
              state <= PROFILE;
            end else begin
              state <= REPORT;
            end
          end
        end
        REPORT: begin
          state        <= REPORT_WAIT;
          report_start <= 1'b1;
        end
        REPORT_WAIT: begin
          if (symbol_done) begin
            state                        <= IDLE;
            set_release[queue_set[head]] <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      tile_ctl_set <= {4{queue_set[head]}};
    end
  end

  always_ff @(posedge clk) begin
    if (state == WINDOW) begin
      tiles_done <= '0;
    end else begin
      tiles_done <= tiles_done | tile_ctl_done;
    end
    if (state == PROFILE || state == LS) begin
      engines_done <= '0;
    end else begin
      engines_done <= engines_done | pass_done;
    end
    if (state == WINDOW) begin
      iterations_left <= engine_table.iterations;
    end else if (state == LS) begin
      iterations_left <= iterations_left - 2'd1;
    end
    if (state == PROFILE) begin
      after_ls <= 1'b0;
    end else if (state == LS) begin
      after_ls <= 1'b1;
    end
    if (state == PROFILE_WAIT) begin
      capture_user <= '0;
    end else if (state == CAPTURE) begin
      capture_user <= capture_user + 4'd1;
    end
    if (state == DRAIN_DELAY) begin
      drain_count <= drain_count + 2'd1;
    end else begin
      drain_count <= '0;
    end
  end

  // ==========================================================================
  // Correction bus
  // ==========================================================================

  // peak capture words, one cycle per user, while the engines are idle
  always_comb begin
    capture_active = 1'b0;
    capture_peak   = '0;
    for (int u = 0; u < 12; u++) begin
      if (capture_user == 4'(u)) begin
        capture_active = engine_table.active[u];
        capture_peak   = peak_tap[u % 4][u / 4];
      end
    end
  end

  assign capture_valid = state == CAPTURE && capture_active;
  assign capture_word  = {2'b01, 52'd0, capture_peak, capture_user};

  always_comb begin
    grant = '0;
    for (int e = 3; e >= 0; e--) begin
      if (correction_valid[e]) begin
        grant = 4'(1 << e);
      end
    end
    if (capture_valid) begin
      grant = '0;
    end
    merged_valid = capture_valid || correction_valid != '0;
    merged_word  = capture_word;
    for (int e = 0; e < 4; e++) begin
      if (grant[e]) begin
        merged_word = correction_data[e];
      end
    end
  end

  assign correction_ready = grant;

  // spine correction register, one copy next to each tile
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_cor_valid <= '0;
    end else begin
      tile_cor_valid <= {4{merged_valid}};
    end
  end

  // kind and the fields that the tile reads
  always_ff @(posedge clk) begin
    if (merged_valid) begin
      tile_cor_data <= {4{merged_word[63:62], merged_word[47:16], merged_word[13:0]}};
    end
  end

  logic unused_scan_en;
  assign unused_scan_en = scan_en;

endmodule
