// ============================================================================
// srse_tile.sv : eight-antenna tile partition
// ============================================================================

module srse_tile #(
  parameter  int LANES   = 1,
  localparam int LOCAL_W = $clog2(8 / LANES)
) (
  input  logic          core_clk,
  input  logic          core_rst_n,

  // grid words
  input  logic          gw_valid,
  input  logic          gw_set,
  input  logic [10:0]   gw_addr,
  input  logic [127:0]  gw_data,

  // tap reads
  input  logic          tr_req,
  input  logic          tr_peak,
  input  logic [3:0]    tr_user,
  input  logic [5:0]    tr_tap,
  output logic          tr_valid,
  output logic [255:0]  tr_data,

  // corrections
  input  logic          cor_valid,
  input  logic [47:0]   cor_data,

  // configuration
  input  logic          cfg_valid,
  input  logic          cfg_set,
  input  logic [3:0]    cfg_addr,
  input  logic [10:0]   cfg_data,

  // sequencing
  input  logic          ctl_start,
  input  logic          ctl_set,
  output logic          ctl_done,
  output logic          ctl_idle,

  // scan
  input  logic          scan_en,
  input  logic [11:0]   scan_in,
  output logic [11:0]   scan_out
);

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  logic          rst_n_q;
  logic          rst;
  logic          gw_valid_q;
  logic          gw_set_q;
  logic [10:0]   gw_addr_q;
  logic [127:0]  gw_data_q;
  logic          cor_valid_q;
  logic [45:0]   cor_data_q;
  logic [1:0]    cor_kind_q;
  logic          cfg_valid_q;
  logic          cfg_set_q;
  logic [3:0]    cfg_addr_q;
  logic          cfg_active_q;
  logic [9:0]    cfg_value_q;
  logic          ctl_start_q;
  logic          ctl_set_q;

  always_ff @(posedge core_clk) begin
    rst_n_q <= core_rst_n;
  end

  assign rst = !rst_n_q;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      gw_valid_q  <= 1'b0;
      cor_valid_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      ctl_start_q <= 1'b0;
    end else begin
      gw_valid_q  <= gw_valid;
      cor_valid_q <= cor_valid;
      cfg_valid_q <= cfg_valid;
      ctl_start_q <= ctl_start;
    end
  end

  always_ff @(posedge core_clk) begin
    gw_set_q   <= gw_set;
    gw_addr_q  <= gw_addr;
    gw_data_q  <= gw_data;
    cor_kind_q <= cor_data[47:46];
    cor_data_q <= cor_data[45:0];
    cfg_set_q  <= cfg_set;
    cfg_addr_q <= cfg_addr;
    cfg_active_q <= cfg_data[10];
    cfg_value_q  <= cfg_data[9:0];
    ctl_set_q  <= ctl_set;
  end

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // ==========================================================================
  // Configuration contexts
  // ==========================================================================

  logic [1:0][9:0]        ctx_root;
  logic [1:0][11:0]       ctx_active;
  logic [1:0][11:0][9:0]  ctx_start;

  always_ff @(posedge core_clk) begin
    if (cfg_valid_q) begin
      if (cfg_addr_q == 4'd0) begin
        ctx_root[cfg_set_q] <= cfg_value_q;
      end
      for (int u = 0; u < 12; u++) begin
        if (cfg_addr_q == 4'(u + 1)) begin
          ctx_active[cfg_set_q][u] <= cfg_active_q;
          ctx_start[cfg_set_q][u]  <= cfg_value_q;
        end
      end
    end
  end

  // ==========================================================================
  // Bank pins
  // ==========================================================================

  logic [1:0][7:0]         grid_ce;
  logic [1:0][7:0]         grid_we;
  logic [1:0][7:0][7:0]    grid_addr;
  logic [1:0][7:0][127:0]  grid_wdata;
  logic [1:0][7:0][127:0]  grid_rdata;
  logic [7:0][127:0]       grid_proc_rdata;
  logic [11:0]             tap_ce;
  logic [11:0]             tap_we;
  logic [11:0][5:0]        tap_addr;
  logic [11:0][255:0]      tap_wdata;
  logic [11:0][255:0]      tap_rdata;

  // ==========================================================================
  // De-spread
  // ==========================================================================

  logic          dsp_valid;
  logic          dsp_set;
  logic [2:0]    dsp_antenna;
  logic [7:0]    dsp_addr;
  logic [127:0]  dsp_data;
  logic [1:0]    dsp_busy;

  srse_despread u_despread (
    .clk          (core_clk),
    .rst          (rst),
    .word_valid   (gw_valid_q),
    .word_set     (gw_set_q),
    .word_antenna (gw_addr_q[10:8]),
    .word_addr    (gw_addr_q[7:0]),
    .word_data    (gw_data_q),
    .word_root    (ctx_root[gw_set_q]),
    .grid_valid   (dsp_valid),
    .grid_set     (dsp_set),
    .grid_antenna (dsp_antenna),
    .grid_addr    (dsp_addr),
    .grid_data    (dsp_data),
    .set_busy     (dsp_busy)
  );

  // ==========================================================================
  // Start of the transform
  // ==========================================================================

  // The transform of a set waits until the de-spread has written the set's
  // last word.
  logic start_pending;
  logic start_set;
  logic start_go;
  logic proc_set;
  logic [7:0] proc_set_bank;
  logic fft_busy;
  logic fft_finishing;
  logic fft_done;

  assign start_go = start_pending
                 && !dsp_busy[start_set]
                 && !(gw_valid_q && gw_set_q == start_set)
                 && !fft_busy;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      start_pending <= 1'b0;
    end else if (ctl_start_q) begin
      start_pending <= 1'b1;
    end else if (start_go) begin
      start_pending <= 1'b0;
    end
  end

  // Each antenna's read multiplexer has its own copy of the processed set,
  // which stands between its two banks, far from the other antennas.
  always_comb begin
    for (int a = 0; a < 8; a++) begin
      grid_proc_rdata[a] = grid_rdata[proc_set_bank[a]][a];
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      start_set     <= 1'b0;
      proc_set      <= 1'b0;
      proc_set_bank <= '0;
    end else begin
      if (ctl_start_q) begin
        start_set <= ctl_set_q;
      end
      if (start_go) begin
        proc_set      <= start_set;
        proc_set_bank <= {8{start_set}};
      end
    end
  end

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  // Gates are forced open during reset so that the gated units see it.
  logic lane_enable;
  logic window_enable;
  logic window_busy;
  logic window_clk;

  always_ff @(posedge core_clk) begin
    lane_enable   <= rst || fft_busy;
    window_enable <= rst || window_busy;
  end

  srse_icg u_icg_window (
    .clk       (core_clk),
    .enable    (window_enable),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  // ==========================================================================
  // Transform
  // ==========================================================================

  logic                      fft_rd_valid;
  logic [LOCAL_W-1:0]        fft_rd_local;
  logic [7:0]                fft_rd_addr;
  logic                      fft_cap_valid;
  logic [LOCAL_W-1:0]        fft_cap_local;
  logic [1:0]                fft_cap_word;
  logic                      fft_cap_zero;
  logic                      fft_cmp_side;
  logic [1:0]                fft_cmp_output;
  logic                      fft_cmp_last_pass;
  logic [3:0][16:0]          fft_tw_cos;
  logic [3:0][17:0]          fft_tw_diff;
  logic [3:0][17:0]          fft_tw_sum;
  logic                      fft_wr_valid;
  logic [LOCAL_W-1:0]        fft_wr_local;
  logic [7:0]                fft_wr_addr;
  logic [LANES-1:0][127:0]   fft_wdata;

  srse_fft_ctrl #(
    .LANES (LANES)
  ) u_fft_ctrl (
    .clk           (core_clk),
    .rst           (rst),
    .start         (start_go),
    .rd_valid      (fft_rd_valid),
    .rd_local      (fft_rd_local),
    .rd_addr       (fft_rd_addr),
    .cap_valid     (fft_cap_valid),
    .cap_local     (fft_cap_local),
    .cap_word      (fft_cap_word),
    .cap_zero      (fft_cap_zero),
    .cmp_side      (fft_cmp_side),
    .cmp_output    (fft_cmp_output),
    .cmp_last_pass (fft_cmp_last_pass),
    .tw_cos        (fft_tw_cos),
    .tw_diff       (fft_tw_diff),
    .tw_sum        (fft_tw_sum),
    .wr_valid      (fft_wr_valid),
    .wr_local      (fft_wr_local),
    .wr_addr       (fft_wr_addr),
    .busy          (fft_busy),
    .finishing     (fft_finishing),
    .done          (fft_done)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic lane_clk;

    srse_icg u_icg (
      .clk       (core_clk),
      .enable    (lane_enable),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    srse_fft_lane #(
      .LANES (LANES),
      .LANE  (l)
    ) u_lane (
      .clk           (lane_clk),
      .cap_valid     (fft_cap_valid),
      .cap_local     (fft_cap_local),
      .cap_word      (fft_cap_word),
      .cap_zero      (fft_cap_zero),
      .bank_rdata    (grid_proc_rdata),
      .cmp_side      (fft_cmp_side),
      .cmp_output    (fft_cmp_output),
      .cmp_last_pass (fft_cmp_last_pass),
      .tw_cos        (fft_tw_cos),
      .tw_diff       (fft_tw_diff),
      .tw_sum        (fft_tw_sum),
      .wdata         (fft_wdata[l])
    );
  end

  // ==========================================================================
  // Window cut and corrections
  // ==========================================================================

  logic                 read_grid_busy;
  logic [11:0]          read_tap_busy;
  logic                 win_grid_active;
  logic                 win_grid_valid;
  logic                 win_grid_we;
  logic [7:0]           win_grid_addr;
  logic [7:0][31:0]     win_grid_wdata;
  logic                 win_tap_rd_valid;
  logic [3:0]           win_tap_rd_bank;
  logic [5:0]           win_tap_rd_addr;
  logic                 win_tap_wr_valid;
  logic [3:0]           win_tap_wr_bank;
  logic [5:0]           win_tap_wr_addr;
  logic [255:0]         win_tap_wr_data;
  logic                 win_cut_done;
  logic                 win_idle;

  srse_window u_window (
    .clk            (core_clk),
    .gated_clk      (window_clk),
    .rst            (rst),
    .fft_finishing  (fft_finishing),
    .cut_start      (fft_done),
    .user_active    (ctx_active[proc_set]),
    .user_start     (ctx_start[proc_set]),
    .cor_valid      (cor_valid_q),
    .cor_kind       (cor_kind_q),
    .cor_data       (cor_data_q),
    .read_grid_busy (read_grid_busy),
    .read_tap_busy  (read_tap_busy),
    .grid_rdata     (grid_proc_rdata),
    .tap_rdata      (tap_rdata),
    .grid_active    (win_grid_active),
    .grid_valid     (win_grid_valid),
    .grid_we        (win_grid_we),
    .grid_addr      (win_grid_addr),
    .grid_wdata     (win_grid_wdata),
    .tap_rd_valid   (win_tap_rd_valid),
    .tap_rd_bank    (win_tap_rd_bank),
    .tap_rd_addr    (win_tap_rd_addr),
    .tap_wr_valid   (win_tap_wr_valid),
    .tap_wr_bank    (win_tap_wr_bank),
    .tap_wr_addr    (win_tap_wr_addr),
    .tap_wr_data    (win_tap_wr_data),
    .cut_done       (win_cut_done),
    .idle           (win_idle),
    .busy           (window_busy)
  );

  always_ff @(posedge core_clk) begin
    if (rst) begin
      ctl_done <= 1'b0;
      ctl_idle <= 1'b1;
    end else begin
      ctl_done <= win_cut_done;
      ctl_idle <= win_idle;
    end
  end

  // ==========================================================================
  // Tap read port and bank arbitration
  // ==========================================================================

  srse_tile_port #(
    .LANES (LANES)
  ) u_port (
    .clk            (core_clk),
    .rst            (rst),
    .proc_set       (proc_set),
    .tr_req         (tr_req),
    .tr_peak        (tr_peak),
    .tr_user        (tr_user),
    .tr_tap         (tr_tap),
    .tr_valid       (tr_valid),
    .tr_data        (tr_data),
    .read_grid_busy (read_grid_busy),
    .read_tap_busy  (read_tap_busy),
    .dsp_valid      (dsp_valid),
    .dsp_set        (dsp_set),
    .dsp_antenna    (dsp_antenna),
    .dsp_addr       (dsp_addr),
    .dsp_data       (dsp_data),
    .fft_rd_valid   (fft_rd_valid),
    .fft_rd_local   (fft_rd_local),
    .fft_rd_addr    (fft_rd_addr),
    .fft_wr_valid   (fft_wr_valid),
    .fft_wr_local   (fft_wr_local),
    .fft_wr_addr    (fft_wr_addr),
    .fft_wdata      (fft_wdata),
    .win_grid_active (win_grid_active),
    .win_grid_valid (win_grid_valid),
    .win_grid_we    (win_grid_we),
    .win_grid_addr  (win_grid_addr),
    .win_grid_wdata (win_grid_wdata),
    .win_tap_rd_valid (win_tap_rd_valid),
    .win_tap_rd_bank  (win_tap_rd_bank),
    .win_tap_rd_addr  (win_tap_rd_addr),
    .win_tap_wr_valid (win_tap_wr_valid),
    .win_tap_wr_bank  (win_tap_wr_bank),
    .win_tap_wr_addr  (win_tap_wr_addr),
    .win_tap_wr_data  (win_tap_wr_data),
    .grid_ce        (grid_ce),
    .grid_we        (grid_we),
    .grid_addr      (grid_addr),
    .grid_wdata     (grid_wdata),
    .grid_rdata     (grid_rdata),
    .tap_ce         (tap_ce),
    .tap_we         (tap_we),
    .tap_addr       (tap_addr),
    .tap_wdata      (tap_wdata),
    .tap_rdata      (tap_rdata)
  );

  // ==========================================================================
  // Grid banks, set s and antenna a
  // ==========================================================================

  srse_sram_grid u_grid_s0_a0 (.clk(core_clk), .ce(grid_ce[0][0]), .we(grid_we[0][0]), .addr(grid_addr[0][0]), .wdata(grid_wdata[0][0]), .rdata(grid_rdata[0][0]));
  srse_sram_grid u_grid_s0_a1 (.clk(core_clk), .ce(grid_ce[0][1]), .we(grid_we[0][1]), .addr(grid_addr[0][1]), .wdata(grid_wdata[0][1]), .rdata(grid_rdata[0][1]));
  srse_sram_grid u_grid_s0_a2 (.clk(core_clk), .ce(grid_ce[0][2]), .we(grid_we[0][2]), .addr(grid_addr[0][2]), .wdata(grid_wdata[0][2]), .rdata(grid_rdata[0][2]));
  srse_sram_grid u_grid_s0_a3 (.clk(core_clk), .ce(grid_ce[0][3]), .we(grid_we[0][3]), .addr(grid_addr[0][3]), .wdata(grid_wdata[0][3]), .rdata(grid_rdata[0][3]));
  srse_sram_grid u_grid_s0_a4 (.clk(core_clk), .ce(grid_ce[0][4]), .we(grid_we[0][4]), .addr(grid_addr[0][4]), .wdata(grid_wdata[0][4]), .rdata(grid_rdata[0][4]));
  srse_sram_grid u_grid_s0_a5 (.clk(core_clk), .ce(grid_ce[0][5]), .we(grid_we[0][5]), .addr(grid_addr[0][5]), .wdata(grid_wdata[0][5]), .rdata(grid_rdata[0][5]));
  srse_sram_grid u_grid_s0_a6 (.clk(core_clk), .ce(grid_ce[0][6]), .we(grid_we[0][6]), .addr(grid_addr[0][6]), .wdata(grid_wdata[0][6]), .rdata(grid_rdata[0][6]));
  srse_sram_grid u_grid_s0_a7 (.clk(core_clk), .ce(grid_ce[0][7]), .we(grid_we[0][7]), .addr(grid_addr[0][7]), .wdata(grid_wdata[0][7]), .rdata(grid_rdata[0][7]));
  srse_sram_grid u_grid_s1_a0 (.clk(core_clk), .ce(grid_ce[1][0]), .we(grid_we[1][0]), .addr(grid_addr[1][0]), .wdata(grid_wdata[1][0]), .rdata(grid_rdata[1][0]));
  srse_sram_grid u_grid_s1_a1 (.clk(core_clk), .ce(grid_ce[1][1]), .we(grid_we[1][1]), .addr(grid_addr[1][1]), .wdata(grid_wdata[1][1]), .rdata(grid_rdata[1][1]));
  srse_sram_grid u_grid_s1_a2 (.clk(core_clk), .ce(grid_ce[1][2]), .we(grid_we[1][2]), .addr(grid_addr[1][2]), .wdata(grid_wdata[1][2]), .rdata(grid_rdata[1][2]));
  srse_sram_grid u_grid_s1_a3 (.clk(core_clk), .ce(grid_ce[1][3]), .we(grid_we[1][3]), .addr(grid_addr[1][3]), .wdata(grid_wdata[1][3]), .rdata(grid_rdata[1][3]));
  srse_sram_grid u_grid_s1_a4 (.clk(core_clk), .ce(grid_ce[1][4]), .we(grid_we[1][4]), .addr(grid_addr[1][4]), .wdata(grid_wdata[1][4]), .rdata(grid_rdata[1][4]));
  srse_sram_grid u_grid_s1_a5 (.clk(core_clk), .ce(grid_ce[1][5]), .we(grid_we[1][5]), .addr(grid_addr[1][5]), .wdata(grid_wdata[1][5]), .rdata(grid_rdata[1][5]));
  srse_sram_grid u_grid_s1_a6 (.clk(core_clk), .ce(grid_ce[1][6]), .we(grid_we[1][6]), .addr(grid_addr[1][6]), .wdata(grid_wdata[1][6]), .rdata(grid_rdata[1][6]));
  srse_sram_grid u_grid_s1_a7 (.clk(core_clk), .ce(grid_ce[1][7]), .we(grid_we[1][7]), .addr(grid_addr[1][7]), .wdata(grid_wdata[1][7]), .rdata(grid_rdata[1][7]));

  // ==========================================================================
  // Tap banks, user u
  // ==========================================================================

  srse_sram_tap  u_tap_u0     (.clk(core_clk), .ce(tap_ce[0]), .we(tap_we[0]), .addr(tap_addr[0]), .wdata(tap_wdata[0]), .rdata(tap_rdata[0]));
  srse_sram_tap  u_tap_u1     (.clk(core_clk), .ce(tap_ce[1]), .we(tap_we[1]), .addr(tap_addr[1]), .wdata(tap_wdata[1]), .rdata(tap_rdata[1]));
  srse_sram_tap  u_tap_u2     (.clk(core_clk), .ce(tap_ce[2]), .we(tap_we[2]), .addr(tap_addr[2]), .wdata(tap_wdata[2]), .rdata(tap_rdata[2]));
  srse_sram_tap  u_tap_u3     (.clk(core_clk), .ce(tap_ce[3]), .we(tap_we[3]), .addr(tap_addr[3]), .wdata(tap_wdata[3]), .rdata(tap_rdata[3]));
  srse_sram_tap  u_tap_u4     (.clk(core_clk), .ce(tap_ce[4]), .we(tap_we[4]), .addr(tap_addr[4]), .wdata(tap_wdata[4]), .rdata(tap_rdata[4]));
  srse_sram_tap  u_tap_u5     (.clk(core_clk), .ce(tap_ce[5]), .we(tap_we[5]), .addr(tap_addr[5]), .wdata(tap_wdata[5]), .rdata(tap_rdata[5]));
  srse_sram_tap  u_tap_u6     (.clk(core_clk), .ce(tap_ce[6]), .we(tap_we[6]), .addr(tap_addr[6]), .wdata(tap_wdata[6]), .rdata(tap_rdata[6]));
  srse_sram_tap  u_tap_u7     (.clk(core_clk), .ce(tap_ce[7]), .we(tap_we[7]), .addr(tap_addr[7]), .wdata(tap_wdata[7]), .rdata(tap_rdata[7]));
  srse_sram_tap  u_tap_u8     (.clk(core_clk), .ce(tap_ce[8]), .we(tap_we[8]), .addr(tap_addr[8]), .wdata(tap_wdata[8]), .rdata(tap_rdata[8]));
  srse_sram_tap  u_tap_u9     (.clk(core_clk), .ce(tap_ce[9]), .we(tap_we[9]), .addr(tap_addr[9]), .wdata(tap_wdata[9]), .rdata(tap_rdata[9]));
  srse_sram_tap  u_tap_u10    (.clk(core_clk), .ce(tap_ce[10]), .we(tap_we[10]), .addr(tap_addr[10]), .wdata(tap_wdata[10]), .rdata(tap_rdata[10]));
  srse_sram_tap  u_tap_u11    (.clk(core_clk), .ce(tap_ce[11]), .we(tap_we[11]), .addr(tap_addr[11]), .wdata(tap_wdata[11]), .rdata(tap_rdata[11]));

endmodule
