// ============================================================================
// srse_ingress.sv : ingress router, grid sets and grid writes
// ============================================================================

module srse_ingress
  import srse_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     scan_en,

  // ingress pins
  input  logic                     in_valid,
  output logic                     in_ready,
  input  logic                     in_first,
  input  logic [127:0]             in_data,

  // committed user table
  input  table_t                   core_table,

  // grid writes, one bus per tile
  output logic [TILES-1:0]         gw_valid,
  output logic [TILES-1:0]         gw_set,
  output logic [TILES-1:0][10:0]   gw_addr,
  output logic [TILES-1:0][127:0]  gw_data,

  // configuration writes, one bus per tile
  output logic [TILES-1:0]         cfg_valid,
  output logic [TILES-1:0]         cfg_set,
  output logic [TILES-1:0][3:0]    cfg_addr,
  output logic [TILES-1:0][10:0]   cfg_data,

  // sequencer
  output logic                     sym_valid,
  output logic                     sym_set,
  output symbol_t                  sym_info,
  input  logic [1:0]               set_release,

  // counters
  output logic [15:0]              done_count,
  output logic [15:0]              dropped_count,
  output logic [15:0]              discarded_count,
  output logic                     drop_event,
  output logic                     discard_event
);

  localparam logic [14:0] LAST_BEAT = 15'(SYMBOL_BEATS - 1);

  // ==========================================================================
  // Pin registers and clock gate
  // ==========================================================================

  logic         beat_valid;
  logic         beat_first;
  logic [127:0] beat_data;
  logic         ready_q;
  logic         clock_enable;
  logic         gated_clk;

  assign in_ready = ready_q & core_rst_n;

  always_ff @(posedge core_clk) begin
    beat_valid <= in_valid & in_ready;
    beat_first <= in_first;
    beat_data  <= in_data;
  end

  srse_icg u_icg (
    .clk       (core_clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ==========================================================================
  // Symbol control
  // ==========================================================================

  logic        open;
  logic [14:0] beat_count;
  logic        symbol_set;
  symbol_t     symbol_info;
  logic [1:0]  set_busy;
  logic [7:0]  next_number;

  logic        start;
  logic        drop;
  logic        discard;
  logic        accept;
  logic        final_beat;
  logic        has_user;
  logic        no_user_final;
  logic        report;
  logic [14:0] beat_index;
  logic [1:0]  set_free;
  logic        claim_set;
  logic [1:0]  busy_next;
  logic        open_next;
  logic [14:0] count_next;
  logic        one_left;

  assign start         = beat_valid & beat_first;
  assign drop          = start & open;
  assign discard       = beat_valid & ~beat_first & ~open;
  assign accept        = beat_valid & (beat_first | open);
  assign beat_index    = beat_first ? 15'd0 : beat_count;
  assign final_beat    = accept & (beat_index == LAST_BEAT);
  assign has_user      = symbol_info.tbl.active != '0;
  assign no_user_final = final_beat & ~has_user;
  assign report        = final_beat & has_user;

  // set ownership after this cycle's releases
  always_comb begin
    set_free = ~set_busy | set_release;
    if (drop || no_user_final) begin
      set_free[symbol_set] = 1'b1;
    end
  end

  assign claim_set = ~set_free[0];

  always_comb begin
    busy_next = ~set_free;
    if (start) begin
      busy_next[claim_set] = 1'b1;
    end
  end

  assign open_next  = accept ? ~final_beat : open;
  assign count_next = accept ? beat_index + 15'd1 : beat_count;

  // A beat taken at the pins one beat before the end is the open symbol's
  // final beat unless it is an in_first, and the symbol no longer counts as
  // open after it.
  assign one_left = open_next & (count_next == LAST_BEAT);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= (busy_next != 2'b11) | (open_next & ~(in_valid & in_ready & ~in_first & one_left)) |
                 (one_left & ~has_user);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!core_rst_n) begin
      open        <= 1'b0;
      set_busy    <= 2'b00;
      next_number <= 8'd0;
    end else begin
      open     <= open_next;
      set_busy <= busy_next;
      if (start) begin
        next_number <= next_number + 8'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    beat_count <= count_next;
    if (start) begin
      symbol_set         <= claim_set;
      symbol_info.tbl    <= core_table;
      symbol_info.number <= next_number;
    end
  end

  // ==========================================================================
  // Comb selection
  // ==========================================================================

  logic [1:0]  comb;
  logic        write_valid;
  logic        write_last;
  logic        write_flush;
  logic        flush_set;
  logic [31:0] write_re;
  logic [4:0]  write_antenna;
  logic [1:0]  write_slot;
  logic [7:0]  write_word;
  logic        write_set;

  assign comb = beat_first ? core_table.comb : symbol_info.tbl.comb;

  always_ff @(posedge gated_clk) begin
    if (!core_rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= accept;
    end
  end

  always_ff @(posedge gated_clk) begin
    write_last    <= report;
    write_flush   <= drop;
    flush_set     <= symbol_set;
    write_re      <= beat_data[32*comb +: 32];
    write_antenna <= beat_index[4:0];
    write_slot    <= beat_index[6:5];
    write_word    <= beat_index[14:7];
    write_set     <= start ? claim_set : symbol_set;
  end

  // ==========================================================================
  // Four-RE register per antenna
  // ==========================================================================

  logic [ANTENNAS-1:0][3:0][31:0] re_word;
  logic                           word_complete;
  logic                           word_flush;

  assign word_complete = write_valid & (write_slot == 2'd3);

  // A dropped symbol's waiting words are cleared as the new symbol's first
  // beat is written, before its beats overwrite their four-RE registers.
  assign word_flush = write_valid & write_flush;

  // One clock gate per RE slot replaces a hold multiplexer on each of its
  // 32 flops. Like every gate, it is forced open during reset.
  for (genvar a = 0; a < ANTENNAS; a++) begin : g_antenna
    for (genvar j = 0; j < 4; j++) begin : g_slot
      logic        slot_write;
      logic        slot_clk;
      logic [31:0] slot_re;

      assign slot_write = (write_valid & (write_antenna == 5'(a)) & (write_slot == 2'(j)))
                        | ~core_rst_n;

      srse_icg u_slot_icg (
        .clk       (gated_clk),
        .enable    (slot_write),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_re <= write_re;
      end

      assign re_word[a][j] = slot_re;
    end
  end

  // ==========================================================================
  // Grid-write spreading and pipeline
  // ==========================================================================

  logic [TILES-1:0]             send_valid;
  logic [TILES-1:0]             send_set;
  logic [TILES-1:0][10:0]       send_addr;
  logic [TILES-1:0][127:0]      send_data;
  logic [TILES-1:0]             mid_valid;
  logic [TILES-1:0]             mid_set;
  logic [TILES-1:0][10:0]       mid_addr;
  logic [TILES-1:0][127:0]      mid_data;
  logic [TILES-1:0]             tile_pending;
  logic [TILES-1:0]             tile_cooling;

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic [TILE_ANT-1:0] pending;
    logic [TILE_ANT-1:0] pending_set;
    logic [TILE_ANT-1:0] pending_clear;
    logic [1:0]          cooldown;
    logic [7:0]          word;
    logic                word_set;
    logic                flush;
    logic                own;
    logic                send;
    logic [2:0]          pick;

    assign own  = word_complete & (write_antenna[4:3] == 2'(t));
    assign send = (pending != '0) & (cooldown == 2'd0);

    // A tile can still hold the last words of the symbol completed before
    // the dropped one. They lie in the other set and must be sent, because
    // the sequencer takes that symbol as soon as no word is waiting.
    assign flush = word_flush & (word_set == flush_set);

    // lowest pending antenna first
    always_comb begin
      pick = 3'd0;
      for (int i = TILE_ANT - 1; i >= 0; i--) begin
        if (pending[i]) begin
          pick = 3'(i);
        end
      end
    end

    always_comb begin
      pending_set   = '0;
      pending_clear = '0;
      if (own) begin
        pending_set[write_antenna[2:0]] = 1'b1;
      end
      if (send) begin
        pending_clear[pick] = 1'b1;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (!core_rst_n) begin
        pending  <= '0;
        cooldown <= 2'd0;
      end else begin
        pending <= flush ? '0 : (pending & ~pending_clear) | pending_set;
        if (send) begin
          cooldown <= 2'd3;
        end else if (cooldown != 2'd0) begin
          cooldown <= cooldown - 2'd1;
        end
      end
    end

    always_ff @(posedge gated_clk) begin
      if (own) begin
        word     <= write_word;
        word_set <= write_set;
      end
    end

    // send register and two stages towards the tile
    always_ff @(posedge gated_clk) begin
      if (!core_rst_n) begin
        send_valid[t] <= 1'b0;
        mid_valid[t]  <= 1'b0;
        gw_valid[t]   <= 1'b0;
      end else begin
        send_valid[t] <= send;
        mid_valid[t]  <= send_valid[t];
        gw_valid[t]   <= mid_valid[t];
      end
    end

    always_ff @(posedge gated_clk) begin
      send_set[t]  <= word_set;
      send_addr[t] <= {pick, word};
      send_data[t] <= re_word[{2'(t), pick}];
      mid_set[t]   <= send_set[t];
      mid_addr[t]  <= send_addr[t];
      mid_data[t]  <= send_data[t];
      gw_set[t]    <= mid_set[t];
      gw_addr[t]   <= mid_addr[t];
      gw_data[t]   <= mid_data[t];
    end

    assign tile_pending[t] = pending != '0;
    assign tile_cooling[t] = cooldown != 2'd0;
  end

  // ==========================================================================
  // Configuration writes
  // ==========================================================================

  logic        cfg_busy;
  logic [3:0]  cfg_item;
  logic        pick_active_next;
  logic [9:0]  pick_value_next;
  logic        pick_valid;
  logic        pick_set;
  logic [3:0]  pick_addr;
  logic        pick_active;
  logic [9:0]  pick_value;
  logic [5:0]  pick_precursor;
  logic        item_valid;
  logic        item_set;
  logic [3:0]  item_addr;
  logic [10:0] item_value;
  logic [TILES-1:0]       cfg_mid_valid;
  logic [TILES-1:0]       cfg_mid_set;
  logic [TILES-1:0][3:0]  cfg_mid_addr;
  logic [TILES-1:0][10:0] cfg_mid_data;

  // item 0 is the root, items 1 to 12 the users' shift positions
  always_comb begin
    pick_active_next = 1'b0;
    pick_value_next  = symbol_info.tbl.root;
    for (int u = 0; u < USERS; u++) begin
      if (cfg_item == 4'(u + 1)) begin
        pick_active_next = symbol_info.tbl.active[u];
        pick_value_next  = shift_position(symbol_info.tbl.shift[u]);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!core_rst_n) begin
      cfg_busy   <= 1'b0;
      pick_valid <= 1'b0;
      item_valid <= 1'b0;
    end else begin
      pick_valid <= cfg_busy;
      item_valid <= pick_valid;
      if (start) begin
        cfg_busy <= 1'b1;
      end else if (cfg_item == 4'(USERS)) begin
        cfg_busy <= 1'b0;
      end
    end
  end

  // window start in a second stage, from one snapshot of the table
  always_ff @(posedge gated_clk) begin
    if (start) begin
      cfg_item <= 4'd0;
    end else if (cfg_busy) begin
      cfg_item <= cfg_item + 4'd1;
    end
    pick_set       <= symbol_set;
    pick_addr      <= cfg_item;
    pick_active    <= pick_active_next;
    pick_value     <= pick_value_next;
    pick_precursor <= symbol_info.tbl.precursor;
    item_set       <= pick_set;
    item_addr      <= pick_addr;
    if (pick_addr == 4'd0) begin
      item_value <= {1'b0, pick_value};
    end else begin
      item_value <= {pick_active, pick_value - 10'(pick_precursor)};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!core_rst_n) begin
      cfg_mid_valid <= '0;
      cfg_valid     <= '0;
    end else begin
      cfg_mid_valid <= {TILES{item_valid}};
      cfg_valid     <= cfg_mid_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    cfg_mid_set  <= {TILES{item_set}};
    cfg_mid_addr <= {TILES{item_addr}};
    cfg_mid_data <= {TILES{item_value}};
    cfg_set      <= cfg_mid_set;
    cfg_addr     <= cfg_mid_addr;
    cfg_data     <= cfg_mid_data;
  end

  // ==========================================================================
  // Symbol hand-over to the sequencer
  // ==========================================================================

  logic drain;
  logic words_gone;

  assign words_gone = ~(write_valid & write_last) & (tile_pending == '0)
                    & (send_valid == '0) & (mid_valid == '0);

  always_ff @(posedge gated_clk) begin
    if (!core_rst_n) begin
      drain     <= 1'b0;
      sym_valid <= 1'b0;
    end else begin
      sym_valid <= drain & words_gone;
      if (report) begin
        drain <= 1'b1;
      end else if (words_gone) begin
        drain <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (report) begin
      sym_set  <= symbol_set;
      sym_info <= symbol_info;
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [16:0] done_sum;
  logic [16:0] dropped_sum;
  logic [16:0] discarded_sum;

  assign done_sum      = {1'b0, done_count} + 17'(final_beat);
  assign dropped_sum   = {1'b0, dropped_count} + 17'(drop);
  assign discarded_sum = {1'b0, discarded_count} + 17'(discard);

  always_ff @(posedge gated_clk) begin
    if (!core_rst_n) begin
      done_count      <= 16'd0;
      dropped_count   <= 16'd0;
      discarded_count <= 16'd0;
      drop_event      <= 1'b0;
      discard_event   <= 1'b0;
    end else begin
      done_count      <= done_sum[16] ? 16'hffff : done_sum[15:0];
      dropped_count   <= dropped_sum[16] ? 16'hffff : dropped_sum[15:0];
      discarded_count <= discarded_sum[16] ? 16'hffff : discarded_sum[15:0];
      drop_event      <= drop;
      discard_event   <= discard;
    end
  end

  // ==========================================================================
  // Clock enable
  // ==========================================================================

  // Every register that can change on the next edge holds the gate open.
  assign clock_enable = ~core_rst_n | beat_valid | (set_release != 2'b00)
                      | write_valid | (tile_pending != '0) | (tile_cooling != '0)
                      | (send_valid != '0) | (mid_valid != '0) | (gw_valid != '0)
                      | cfg_busy | pick_valid | item_valid | (cfg_mid_valid != '0) | (cfg_valid != '0)
                      | drain | sym_valid | drop_event | discard_event;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // in_ready never lets an in_first in without a set to claim
  always_ff @(posedge core_clk) begin
    if (core_rst_n && start) begin
      assert (set_free != 2'b00);
    end
  end

endmodule
