// ============================================================================
// window_pair.sv : window unit against its cut order mutant
// ============================================================================

module window_pair (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  fft_finishing,
  input  logic                  cut_start,
  input  logic [11:0]           user_active,
  input  logic [11:0][9:0]      user_start
);

  // Where the unit cuts tap t, the mutant cuts tap order(t).
  function automatic logic [5:0] order(input logic [5:0] tap);
    return tap ^ {~tap[0], 5'b0};
  endfunction

  function automatic logic [7:0] grid_address(input logic [9:0] delay);
    return {delay[1:0], delay[3:2], delay[5:4], delay[7:6]};
  endfunction

  // Each grid word names its own address, antenna and slot.
  function automatic logic [31:0] grid_value(input logic [7:0] address, input int antenna, input int slot);
    return {address, 3'(antenna), 2'(slot), 19'b0};
  endfunction

  // ==========================================================================
  // Copies, 0 the unit and 1 the mutant
  // ==========================================================================

  logic                  grid_active [2];
  logic                  grid_valid [2];
  logic                  grid_we [2];
  logic [7:0]            grid_addr [2];
  logic [7:0][31:0]      grid_wdata [2];
  logic [7:0][127:0]     grid_rdata [2];
  logic                  tap_rd_valid [2];
  logic [3:0]            tap_rd_bank [2];
  logic [5:0]            tap_rd_addr [2];
  logic                  tap_wr_valid [2];
  logic [3:0]            tap_wr_bank [2];
  logic [5:0]            tap_wr_addr [2];
  logic [255:0]          tap_wr_data [2];
  logic                  cut_done [2];
  logic                  idle [2];
  logic                  busy [2];
  logic                  walking [2];
  logic                  cutting [2];
  logic [3:0]            cut_user [2];
  logic [5:0]            cut_tap [2];
  logic [3:0]            cut_valid [2];
  logic [2:0][5:0]       tap_line [2];
  logic [2:0][3:0]       user_line [2];
  logic [4:0]            waiting [2];
  logic [4:0]            stored [2];

  window_ref u_unit (
    .clk (clk), .gated_clk (clk), .rst (rst),
    .fft_finishing (fft_finishing), .cut_start (cut_start),
    .user_active (user_active), .user_start (user_start),
    .cor_valid (1'b0), .cor_kind (2'b0), .cor_data (46'b0),
    .read_grid_busy (1'b0), .read_tap_busy (12'b0),
    .grid_rdata (grid_rdata[0]), .tap_rdata ('0),
    .grid_active (grid_active[0]), .grid_valid (grid_valid[0]), .grid_we (grid_we[0]),
    .grid_addr (grid_addr[0]), .grid_wdata (grid_wdata[0]),
    .tap_rd_valid (tap_rd_valid[0]), .tap_rd_bank (tap_rd_bank[0]), .tap_rd_addr (tap_rd_addr[0]),
    .tap_wr_valid (tap_wr_valid[0]), .tap_wr_bank (tap_wr_bank[0]), .tap_wr_addr (tap_wr_addr[0]),
    .tap_wr_data (tap_wr_data[0]),
    .cut_done (cut_done[0]), .idle (idle[0]), .busy (busy[0]),
    .probe_walking (walking[0]), .probe_cutting (cutting[0]), .probe_cut_user (cut_user[0]),
    .probe_cut_tap (cut_tap[0]), .probe_cut_valid (cut_valid[0]), .probe_tap_line (tap_line[0]),
    .probe_user_line (user_line[0]), .probe_waiting (waiting[0]), .probe_stored (stored[0])
  );

  window_mut u_mutant (
    .clk (clk), .gated_clk (clk), .rst (rst),
    .fft_finishing (fft_finishing), .cut_start (cut_start),
    .user_active (user_active), .user_start (user_start),
    .cor_valid (1'b0), .cor_kind (2'b0), .cor_data (46'b0),
    .read_grid_busy (1'b0), .read_tap_busy (12'b0),
    .grid_rdata (grid_rdata[1]), .tap_rdata ('0),
    .grid_active (grid_active[1]), .grid_valid (grid_valid[1]), .grid_we (grid_we[1]),
    .grid_addr (grid_addr[1]), .grid_wdata (grid_wdata[1]),
    .tap_rd_valid (tap_rd_valid[1]), .tap_rd_bank (tap_rd_bank[1]), .tap_rd_addr (tap_rd_addr[1]),
    .tap_wr_valid (tap_wr_valid[1]), .tap_wr_bank (tap_wr_bank[1]), .tap_wr_addr (tap_wr_addr[1]),
    .tap_wr_data (tap_wr_data[1]),
    .cut_done (cut_done[1]), .idle (idle[1]), .busy (busy[1]),
    .probe_walking (walking[1]), .probe_cutting (cutting[1]), .probe_cut_user (cut_user[1]),
    .probe_cut_tap (cut_tap[1]), .probe_cut_valid (cut_valid[1]), .probe_tap_line (tap_line[1]),
    .probe_user_line (user_line[1]), .probe_waiting (waiting[1]), .probe_stored (stored[1])
  );

  // ==========================================================================
  // Grid banks, data two cycles after the address
  // ==========================================================================

  logic [1:0][7:0] read_address [2];

  for (genvar c = 0; c < 2; c++) begin : g_grid
    always_ff @(posedge clk) begin
      read_address[c] <= {read_address[c][0], grid_addr[c]};
    end

    always_comb begin
      for (int a = 0; a < 8; a++) begin
        for (int s = 0; s < 4; s++) begin
          grid_rdata[c][a][32*s +: 32] = grid_value(read_address[c][1], a, s);
        end
      end
    end
  end

  // ==========================================================================
  // Assumptions
  // ==========================================================================

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (rst);
    if (cut_start) assume (!cutting[0]);
  end

`ifdef DATA
  always_ff @(posedge clk) begin
    if (started) begin
      assume (user_active == $past(user_active));
      assume (user_start == $past(user_start));
    end
  end
`endif

  // ==========================================================================
  // Cut control and timing
  // ==========================================================================

  always_comb begin
    if (started && !rst) begin
      assert (walking[1] == walking[0]);
      assert (cutting[1] == cutting[0]);
      assert (cut_valid[1] == cut_valid[0]);
      assert (cut_done[1] == cut_done[0]);
      assert (busy[1] == busy[0]);
      assert (grid_active[1] == grid_active[0]);
      assert (grid_valid[1] == grid_valid[0]);
      assert (tap_wr_valid[1] == tap_wr_valid[0]);

      // no correction traffic, so every tap write is a cut write
      assert (idle[0] && idle[1]);
      assert (waiting[0] == '0 && waiting[1] == '0 && stored[0] == '0 && stored[1] == '0);
      assert (!grid_we[0] && !grid_we[1]);
      assert (!tap_rd_valid[0] && !tap_rd_valid[1]);
      assert (tap_wr_valid[0] == cut_valid[0][3]);

      if (walking[0]) begin
        assert (cutting[0] && cut_user[0] <= 4'd11);
        assert (cut_user[1] == cut_user[0]);
        assert (cut_tap[1] == order(cut_tap[0]));
      end
      if (cut_valid[0] != '0) assert (cutting[0]);
      for (int i = 0; i < 3; i++) begin
        if (cut_valid[0][i]) begin
          assert (user_line[1][i] == user_line[0][i]);
          assert (tap_line[1][i] == order(tap_line[0][i]));
        end
      end
      if (cut_valid[0][3]) begin
        assert (tap_wr_bank[1] == tap_wr_bank[0]);
        assert (tap_wr_addr[1] == order(tap_wr_addr[0]));
      end
    end
  end

  // order() is its own inverse, so it permutes the 64 taps of a user
  always_comb begin
    for (int t = 0; t < 64; t++) assert (order(order(6'(t))) == 6'(t));
  end

  // ==========================================================================
  // Tap words written by the cut
  // ==========================================================================

`ifdef DATA
  always_comb begin
    if (started && !rst) begin
      for (int c = 0; c < 2; c++) begin
        if (tap_wr_valid[c]) begin
          logic [9:0] delay;
          delay = user_start[tap_wr_bank[c]] + 10'(tap_wr_addr[c]);
          for (int a = 0; a < 8; a++) begin
            assert (tap_wr_data[c][32*a +: 32] == grid_value(grid_address(delay), a, delay[9:8]));
          end
        end
      end
      cover (cut_done[0] && $countones(user_active) == 1);
    end
  end
`endif

endmodule
