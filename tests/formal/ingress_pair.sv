// ============================================================================
// ingress_pair.sv : router against its always-open clock gate
// ============================================================================

module ingress_pair
  import srse_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             in_valid,
  input  logic             in_first,
  input  logic [127:0]     in_data,
  input  table_t           core_table,
  input  logic [1:0]       set_release
);

  // ==========================================================================
  // Copies, the router as written and the mutant
  // ==========================================================================

  logic                    in_ready [2];
  logic [TILES-1:0]        gw_valid [2];
  logic [TILES-1:0]        gw_set [2];
  logic [TILES-1:0][10:0]  gw_addr [2];
  logic [TILES-1:0][127:0] gw_data [2];
  logic [TILES-1:0]        cfg_valid [2];
  logic [TILES-1:0]        cfg_set [2];
  logic [TILES-1:0][3:0]   cfg_addr [2];
  logic [TILES-1:0][10:0]  cfg_data [2];
  logic                    sym_valid [2];
  logic                    sym_set [2];
  symbol_t                 sym_info [2];
  logic [15:0]             done_count [2];
  logic [15:0]             dropped_count [2];
  logic [15:0]             discarded_count [2];
  logic                    drop_event [2];
  logic                    discard_event [2];

  ingress_ref u_ref (
    .core_clk (core_clk), .core_rst_n (core_rst_n), .scan_en (1'b0),
    .in_valid (in_valid), .in_ready (in_ready[0]), .in_first (in_first), .in_data (in_data),
    .core_table (core_table),
    .gw_valid (gw_valid[0]), .gw_set (gw_set[0]), .gw_addr (gw_addr[0]), .gw_data (gw_data[0]),
    .cfg_valid (cfg_valid[0]), .cfg_set (cfg_set[0]), .cfg_addr (cfg_addr[0]), .cfg_data (cfg_data[0]),
    .sym_valid (sym_valid[0]), .sym_set (sym_set[0]), .sym_info (sym_info[0]),
    .set_release (set_release),
    .done_count (done_count[0]), .dropped_count (dropped_count[0]),
    .discarded_count (discarded_count[0]),
    .drop_event (drop_event[0]), .discard_event (discard_event[0])
  );

  ingress_mut u_mut (
    .core_clk (core_clk), .core_rst_n (core_rst_n), .scan_en (1'b0),
    .in_valid (in_valid), .in_ready (in_ready[1]), .in_first (in_first), .in_data (in_data),
    .core_table (core_table),
    .gw_valid (gw_valid[1]), .gw_set (gw_set[1]), .gw_addr (gw_addr[1]), .gw_data (gw_data[1]),
    .cfg_valid (cfg_valid[1]), .cfg_set (cfg_set[1]), .cfg_addr (cfg_addr[1]), .cfg_data (cfg_data[1]),
    .sym_valid (sym_valid[1]), .sym_set (sym_set[1]), .sym_info (sym_info[1]),
    .set_release (set_release),
    .done_count (done_count[1]), .dropped_count (dropped_count[1]),
    .discarded_count (discarded_count[1]),
    .drop_event (drop_event[1]), .discard_event (discard_event[1])
  );

  // ==========================================================================
  // Ports
  // ==========================================================================

  // Both copies start from any state in reset, and are compared after the
  // first reset edge.
  logic settled = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) settled <= 1'b1;
  end

  always_comb begin
    if (!settled) assume (!core_rst_n);
  end

  always_comb begin
    if (settled) begin
      assert (in_ready[1] == in_ready[0]);
      assert (gw_valid[1] == gw_valid[0]);
      assert (cfg_valid[1] == cfg_valid[0]);
      assert (sym_valid[1] == sym_valid[0]);
      assert (done_count[1] == done_count[0]);
      assert (dropped_count[1] == dropped_count[0]);
      assert (discarded_count[1] == discarded_count[0]);
      assert (drop_event[1] == drop_event[0]);
      assert (discard_event[1] == discard_event[0]);
      for (int t = 0; t < TILES; t++) begin
        if (gw_valid[0][t]) begin
          assert (gw_set[1][t] == gw_set[0][t]);
          assert (gw_addr[1][t] == gw_addr[0][t]);
          assert (gw_data[1][t] == gw_data[0][t]);
        end
        if (cfg_valid[0][t]) begin
          assert (cfg_set[1][t] == cfg_set[0][t]);
          assert (cfg_addr[1][t] == cfg_addr[0][t]);
          assert (cfg_data[1][t] == cfg_data[0][t]);
        end
      end
      if (sym_valid[0]) begin
        assert (sym_set[1] == sym_set[0]);
        assert (sym_info[1] == sym_info[0]);
      end
    end
  end

  // ==========================================================================
  // State relation
  // ==========================================================================

  // loaded: a symbol has started since the copies settled, so both hold the
  // same symbol context. written: the RE slots at beats 0 to written - 1
  // of a first word (beat 32 x slot + antenna) have been written since the
  // last reset edge, which loads every slot from a register that can
  // differ. A symbol writes its slots in beat order from its first beat, so
  // the written slots are always such a run.
  logic       loaded = 1'b0;
  logic [7:0] written;
  logic [6:0] write_position;

  assign write_position = {u_ref.write_slot, u_ref.write_antenna};

  always_ff @(posedge core_clk) begin
    if (settled && u_ref.start) loaded <= 1'b1;
    if (!core_rst_n) begin
      written <= '0;
    end else if (u_ref.write_valid && u_ref.write_word == '0 && 8'(write_position) == written) begin
      written <= written + 8'd1;
    end
  end

  always_comb begin
    assert (settled || !loaded);
    if (settled) begin
      assert (u_mut.beat_valid == u_ref.beat_valid);
      assert (u_mut.beat_first == u_ref.beat_first);
      assert (u_mut.beat_data == u_ref.beat_data);
      assert (u_mut.ready_q == u_ref.ready_q);
      assert (u_mut.open == u_ref.open);
      assert (u_mut.set_busy == u_ref.set_busy);
      assert (u_mut.next_number == u_ref.next_number);
      assert (u_mut.write_valid == u_ref.write_valid);
      assert (u_mut.cfg_busy == u_ref.cfg_busy);
      assert (u_mut.pick_valid == u_ref.pick_valid);
      assert (u_mut.item_valid == u_ref.item_valid);
      assert (u_mut.cfg_mid_valid == u_ref.cfg_mid_valid);
      assert (u_mut.send_valid == u_ref.send_valid);
      assert (u_mut.mid_valid == u_ref.mid_valid);
      assert (u_mut.drain == u_ref.drain);

      // symbol context
      if (u_ref.open) begin
        assert (loaded);
        assert (u_mut.beat_count == u_ref.beat_count);
      end
      if (u_ref.cfg_busy) begin
        assert (loaded);
        assert (u_mut.cfg_item == u_ref.cfg_item);
      end
      if (loaded) begin
        assert (u_mut.symbol_set == u_ref.symbol_set);
        assert (u_mut.symbol_info == u_ref.symbol_info);
      end

      // write stage
      if (u_ref.write_valid) begin
        assert (u_mut.write_last == u_ref.write_last);
        assert (u_mut.write_flush == u_ref.write_flush);
        assert (u_mut.write_re == u_ref.write_re);
        assert (u_mut.write_antenna == u_ref.write_antenna);
        assert (u_mut.write_slot == u_ref.write_slot);
        assert (u_mut.write_word == u_ref.write_word);
        assert (u_mut.write_set == u_ref.write_set);
      end

      // RE slots
      assert (written <= 8'd128);
      for (int a = 0; a < ANTENNAS; a++) begin
        for (int j = 0; j < 4; j++) begin
          if (8'(32 * j + a) < written) assert (u_mut.re_word[a][j] == u_ref.re_word[a][j]);
        end
      end
      if (u_ref.write_valid) begin
        if (u_ref.write_word != '0) assert (written == 8'd128);
        else assert (8'(write_position) <= written);
      end
      if (u_ref.open && u_ref.write_valid) begin
        assert ({u_ref.write_word, u_ref.write_slot, u_ref.write_antenna} == u_ref.beat_count - 15'd1);
      end
      if (u_ref.open && !u_ref.write_valid) begin
        assert (u_ref.beat_count >= 15'd128 ? written == 8'd128 : 8'(u_ref.beat_count) <= written);
      end

      // configuration pipeline
      if (u_ref.pick_valid) begin
        assert (u_mut.pick_set == u_ref.pick_set);
        assert (u_mut.pick_addr == u_ref.pick_addr);
        assert (u_mut.pick_active == u_ref.pick_active);
        assert (u_mut.pick_value == u_ref.pick_value);
        assert (u_mut.pick_precursor == u_ref.pick_precursor);
      end
      if (u_ref.item_valid) begin
        assert (u_mut.item_set == u_ref.item_set);
        assert (u_mut.item_addr == u_ref.item_addr);
        assert (u_mut.item_value == u_ref.item_value);
      end

      // hand-over
      if (u_ref.drain) begin
        assert (u_mut.sym_set == u_ref.sym_set);
        assert (u_mut.sym_info == u_ref.sym_info);
      end
    end
  end

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    always_comb begin
      if (settled) begin
        assert (u_mut.g_tile[t].pending == u_ref.g_tile[t].pending);
        assert (u_mut.g_tile[t].cooldown == u_ref.g_tile[t].cooldown);
        if (u_ref.g_tile[t].pending != '0) begin
          assert (u_mut.g_tile[t].word == u_ref.g_tile[t].word);
          assert (u_mut.g_tile[t].word_set == u_ref.g_tile[t].word_set);
        end
        for (int i = 0; i < TILE_ANT; i++) begin
          if (u_ref.g_tile[t].pending[i]) assert (8'(96 + 8 * t + i) < written);
        end
        if (u_ref.send_valid[t]) begin
          assert (u_mut.send_set[t] == u_ref.send_set[t]);
          assert (u_mut.send_addr[t] == u_ref.send_addr[t]);
          assert (u_mut.send_data[t] == u_ref.send_data[t]);
        end
        if (u_ref.mid_valid[t]) begin
          assert (u_mut.mid_set[t] == u_ref.mid_set[t]);
          assert (u_mut.mid_addr[t] == u_ref.mid_addr[t]);
          assert (u_mut.mid_data[t] == u_ref.mid_data[t]);
        end
        if (u_ref.cfg_mid_valid[t]) begin
          assert (u_mut.cfg_mid_set[t] == u_ref.cfg_mid_set[t]);
          assert (u_mut.cfg_mid_addr[t] == u_ref.cfg_mid_addr[t]);
          assert (u_mut.cfg_mid_data[t] == u_ref.cfg_mid_data[t]);
        end
      end
    end
  end

endmodule
