// ============================================================================
// srse_xbar.sv : time-division tap crossbar and spine edge registers
// ============================================================================

module srse_xbar (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // engine side
  input  logic [3:0]           engine_req,
  input  logic [3:0]           engine_peak,
  input  logic [3:0][3:0]      engine_user,
  input  logic [3:0][5:0]      engine_tap,
  output logic [3:0]           engine_valid,
  output logic [3:0][255:0]    engine_data,
  output logic [1:0]           slot,

  // tile side
  output logic [3:0]           tile_tr_req,
  output logic [3:0]           tile_tr_peak,
  output logic [3:0][3:0]      tile_tr_user,
  output logic [3:0][5:0]      tile_tr_tap,
  input  logic [3:0]           tile_tr_valid,
  input  logic [3:0][255:0]    tile_tr_data
);
  logic [3:0]           cross_req;
  logic [3:0]           cross_peak;
  logic [3:0][3:0]      cross_user;
  logic [3:0][5:0]      cross_tap;
  logic [3:0]           return_valid;
  logic [3:0][255:0]    return_data;
  logic [3:0][1:0]      request_engine;
  logic [3:0][1:0]      return_tile;

  // ==========================================================================
  // Slot counter
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= '0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  // ==========================================================================
  // Request side
  // ==========================================================================

  // engine (t - s) mod 4 owns tile t in slot s
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      request_engine[t] = 2'(t) - slot;
    end
  end

  // crossbar request register
  always_ff @(posedge clk) begin
    if (rst) begin
      cross_req <= '0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        cross_req[t] <= engine_req[request_engine[t]];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      cross_peak[t] <= engine_peak[request_engine[t]];
      cross_user[t] <= engine_user[request_engine[t]];
      cross_tap[t]  <= engine_tap[request_engine[t]];
    end
  end

  // spine edge register next to each tile
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_tr_req <= '0;
    end else begin
      tile_tr_req <= cross_req;
    end
  end

  always_ff @(posedge clk) begin
    tile_tr_peak <= cross_peak;
    tile_tr_user <= cross_user;
    tile_tr_tap  <= cross_tap;
  end

  // ==========================================================================
  // Return side
  // ==========================================================================

  // spine edge register next to each tile
  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= '0;
    end else begin
      return_valid <= tile_tr_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_data <= tile_tr_data;
  end

  // Eight cycles separate the request and return crossbar stages, so the
  // slot seen here equals the slot of the request and needs no tag.
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      return_tile[e] = 2'(e) + slot;
    end
  end

  // crossbar return register
  always_ff @(posedge clk) begin
    if (rst) begin
      engine_valid <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        engine_valid[e] <= return_valid[return_tile[e]];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      engine_data[e] <= return_data[return_tile[e]];
    end
  end

  // ==========================================================================
  // Read latency checks
  // ==========================================================================

  // The engine's data register captures one edge after the crossbar return
  // register, so a request launched at edge 0 must show here after edge 9.
  // Equality in both directions catches a late, early, lost or spurious
  // return of every read.
  for (genvar e = 0; e < 4; e++) begin : g_engine_latency
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
                     engine_valid[e] == $past(engine_req[e], 9));
  end

  for (genvar t = 0; t < 4; t++) begin : g_tile_latency
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
                     tile_tr_valid[t] == $past(tile_tr_req[t], 5));
  end

  logic unused_scan_en;
  assign unused_scan_en = scan_en;

endmodule
