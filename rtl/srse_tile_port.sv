// ============================================================================
// srse_tile_port.sv : tap read port and bank arbitration
// ============================================================================

module srse_tile_port #(
  parameter  int LANES   = 1,
  localparam int LOCAL_W = $clog2(8 / LANES)
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        proc_set,

  // tap read pins
  input  logic                        tr_req,
  input  logic                        tr_peak,
  input  logic [3:0]                  tr_user,
  input  logic [5:0]                  tr_tap,
  output logic                        tr_valid,
  output logic [255:0]                tr_data,

  // banks taken by the read in the input register
  output logic                        read_grid_busy,
  output logic [11:0]                 read_tap_busy,

  // de-spread writes
  input  logic                        dsp_valid,
  input  logic                        dsp_set,
  input  logic [2:0]                  dsp_antenna,
  input  logic [7:0]                  dsp_addr,
  input  logic [127:0]                dsp_data,

  // transform lanes
  input  logic                        fft_rd_valid,
  input  logic [LOCAL_W-1:0]          fft_rd_local,
  input  logic [7:0]                  fft_rd_addr,
  input  logic                        fft_wr_valid,
  input  logic [LOCAL_W-1:0]          fft_wr_local,
  input  logic [7:0]                  fft_wr_addr,
  input  logic [LANES-1:0][127:0]     fft_wdata,

  // window unit, grid banks of the processed set
  input  logic                        win_grid_active,
  input  logic                        win_grid_valid,
  input  logic                        win_grid_we,
  input  logic [7:0]                  win_grid_addr,
  input  logic [7:0][31:0]            win_grid_wdata,

  // window unit, tap banks
  input  logic                        win_tap_rd_valid,
  input  logic [3:0]                  win_tap_rd_bank,
  input  logic [5:0]                  win_tap_rd_addr,
  input  logic                        win_tap_wr_valid,
  input  logic [3:0]                  win_tap_wr_bank,
  input  logic [5:0]                  win_tap_wr_addr,
  input  logic [255:0]                win_tap_wr_data,

  // grid bank pins
  output logic [1:0][7:0]             grid_ce,
  output logic [1:0][7:0]             grid_we,
  output logic [1:0][7:0][7:0]        grid_addr,
  output logic [1:0][7:0][127:0]      grid_wdata,
  input  logic [1:0][7:0][127:0]      grid_rdata,

  // tap bank pins
  output logic [11:0]                 tap_ce,
  output logic [11:0]                 tap_we,
  output logic [11:0][5:0]            tap_addr,
  output logic [11:0][255:0]          tap_wdata,
  input  logic [11:0][255:0]          tap_rdata
);

  localparam int LANE_ANT = 8 / LANES;

  // ==========================================================================
  // Read pipeline
  // ==========================================================================

  // input register, bank address register, SRAM, bank multiplexer register,
  // output register
  logic         in_req;
  logic         in_peak;
  logic [3:0]   in_user;
  logic [5:0]   in_tap;
  logic         bank_req;
  logic         bank_peak;
  logic         bank_set;
  logic [3:0]   bank_user;
  logic         sram_req;
  logic         sram_peak;
  logic         sram_set;
  logic [3:0]   sram_user;
  logic         mux_req;
  logic [255:0] mux_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_req   <= 1'b0;
      bank_req <= 1'b0;
      sram_req <= 1'b0;
      mux_req  <= 1'b0;
      tr_valid <= 1'b0;
    end else begin
      in_req   <= tr_req;
      bank_req <= in_req;
      sram_req <= bank_req;
      mux_req  <= sram_req;
      tr_valid <= mux_req;
    end
  end

  always_ff @(posedge clk) begin
    in_peak   <= tr_peak;
    in_user   <= tr_user;
    in_tap    <= tr_tap;
    bank_peak <= in_peak;
    bank_set  <= proc_set;
    bank_user <= in_user;
    sram_peak <= bank_peak;
    sram_set  <= bank_set;
    sram_user <= bank_user;
  end

  always_ff @(posedge clk) begin
    if (sram_req) begin
      if (sram_peak) begin
        for (int a = 0; a < 8; a++) begin
          mux_data[32*a +: 32] <= grid_rdata[sram_set][a][31:0];
        end
      end else begin
        mux_data <= tap_rdata[sram_user];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mux_req) begin
      tr_data <= mux_data;
    end
  end

  always_comb begin
    read_grid_busy = in_req && in_peak;
    for (int u = 0; u < 12; u++) begin
      read_tap_busy[u] = in_req && !in_peak && in_user == 4'(u);
    end
  end

  // ==========================================================================
  // Grid bank arbitration
  // ==========================================================================

  // Peak reads come first, then the window unit, the lanes and the
  // de-spread. The de-spread meets another source only when grid words
  // arrive for the set being processed, which the assertion below flags.
  // The address and write data registers load in every cycle, since a bank
  // reads them only with its enable. Their multiplexers then wait on no
  // issue decision of the window unit, which the enables alone carry.
  logic [1:0][7:0]        grid_ce_next;
  logic [1:0][7:0]        grid_we_next;
  logic [1:0][7:0][7:0]   grid_addr_next;
  logic [1:0][7:0][127:0] grid_wdata_next;
  logic [1:0][7:0]        dsp_lost;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int a = 0; a < 8; a++) begin
        logic lane_read;
        logic lane_write;
        logic [127:0] lane_data;
        logic dsp_hit;
        logic taken;
        lane_read  = 1'b0;
        lane_write = 1'b0;
        lane_data  = fft_wdata[0];
        for (int l = 0; l < LANES; l++) begin
          if (fft_rd_valid && a == l * LANE_ANT + int'(fft_rd_local)) begin
            lane_read = 1'b1;
          end
          if (fft_wr_valid && a == l * LANE_ANT + int'(fft_wr_local)) begin
            lane_write = 1'b1;
            lane_data  = fft_wdata[l];
          end
        end
        dsp_hit = dsp_valid && dsp_set == 1'(s) && dsp_antenna == 3'(a);

        taken = proc_set == 1'(s) && (read_grid_busy || win_grid_valid || lane_read || lane_write);
        grid_ce_next[s][a] = taken || dsp_hit;
        grid_we_next[s][a] = dsp_hit;
        dsp_lost[s][a]     = taken && dsp_hit;
        if (taken) begin
          if (read_grid_busy) begin
            grid_we_next[s][a] = 1'b0;
          end else if (win_grid_valid) begin
            grid_we_next[s][a] = win_grid_we;
          end else begin
            grid_we_next[s][a] = !lane_read;
          end
        end

        // The window unit holds the banks of the processed set from its
        // cut to its last correction, and the lanes before it.
        grid_addr_next[s][a]  = dsp_addr;
        grid_wdata_next[s][a] = dsp_data;
        if (proc_set == 1'(s)) begin
          if (read_grid_busy) begin
            grid_addr_next[s][a] = {4'b0, in_user};
          end else if (lane_read) begin
            grid_addr_next[s][a] = fft_rd_addr;
          end else if (lane_write) begin
            grid_addr_next[s][a] = fft_wr_addr;
          end else if (win_grid_active && !dsp_hit) begin
            grid_addr_next[s][a] = win_grid_addr;
          end
          if (lane_write) begin
            grid_wdata_next[s][a] = lane_data;
          end else if (win_grid_active && !dsp_hit) begin
            grid_wdata_next[s][a] = {96'b0, win_grid_wdata[a]};
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grid_ce <= '0;
      grid_we <= '0;
    end else begin
      grid_ce <= grid_ce_next;
      grid_we <= grid_we_next;
    end
  end

  always_ff @(posedge clk) begin
    grid_addr  <= grid_addr_next;
    grid_wdata <= grid_wdata_next;
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (dsp_lost == '0);
    end
  end

  // ==========================================================================
  // Tap bank arbitration
  // ==========================================================================

  // The window unit checks read_tap_busy before it asks, so a port read
  // never meets one of its accesses.
  logic [11:0]        tap_ce_next;
  logic [11:0]        tap_we_next;
  logic [11:0][5:0]   tap_addr_next;

  always_comb begin
    for (int u = 0; u < 12; u++) begin
      tap_ce_next[u]   = 1'b1;
      tap_we_next[u]   = 1'b0;
      tap_addr_next[u] = win_tap_rd_addr;
      if (read_tap_busy[u]) begin
        tap_addr_next[u] = in_tap;
      end else if (win_tap_wr_valid && win_tap_wr_bank == 4'(u)) begin
        tap_we_next[u]   = 1'b1;
        tap_addr_next[u] = win_tap_wr_addr;
      end else if (!(win_tap_rd_valid && win_tap_rd_bank == 4'(u))) begin
        tap_ce_next[u] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_ce <= '0;
      tap_we <= '0;
    end else begin
      tap_ce <= tap_ce_next;
      tap_we <= tap_we_next;
    end
  end

  always_ff @(posedge clk) begin
    tap_addr <= tap_addr_next;
    for (int u = 0; u < 12; u++) begin
      tap_wdata[u] <= win_tap_wr_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(win_tap_wr_valid && win_tap_wr_bank < 4'd12 && read_tap_busy[win_tap_wr_bank]));
      assert (!(win_tap_rd_valid && win_tap_rd_bank < 4'd12 && read_tap_busy[win_tap_rd_bank]));
      assert (!(win_tap_rd_valid && win_tap_wr_valid && win_tap_rd_bank == win_tap_wr_bank));
      assert (!(win_grid_valid && read_grid_busy));
    end
  end

endmodule
