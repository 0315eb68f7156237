// ============================================================================
// tb_ingress.sv : unit bench of the ingress router
// ============================================================================

module tb_ingress;
  timeunit 1ps;
  timeprecision 1ps;

  import srse_pkg::*;

  localparam int HALF_PERIOD = 407;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                     core_clk = 1'b0;
  logic                     core_rst_pin = 1'b0;
  logic                     core_rst_n;
  logic                     in_valid = 1'b0;
  logic                     in_ready;
  logic                     in_first = 1'b0;
  logic [127:0]             in_data = '0;
  table_t                   core_table = '0;
  logic [TILES-1:0]         gw_valid;
  logic [TILES-1:0]         gw_set;
  logic [TILES-1:0][10:0]   gw_addr;
  logic [TILES-1:0][127:0]  gw_data;
  logic [TILES-1:0]         cfg_valid;
  logic [TILES-1:0]         cfg_set;
  logic [TILES-1:0][3:0]    cfg_addr;
  logic [TILES-1:0][10:0]   cfg_data;
  logic                     sym_valid;
  logic                     sym_set;
  symbol_t                  sym_info;
  logic [1:0]               set_release = 2'b00;
  logic [15:0]              done_count;
  logic [15:0]              dropped_count;
  logic [15:0]              discarded_count;
  logic                     drop_event;
  logic                     discard_event;

  always #(HALF_PERIOD) core_clk = ~core_clk;

  srse_reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_pin),
    .rst_out_n (core_rst_n)
  );

  srse_ingress dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (1'b0),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_first        (in_first),
    .in_data         (in_data),
    .core_table      (core_table),
    .gw_valid        (gw_valid),
    .gw_set          (gw_set),
    .gw_addr         (gw_addr),
    .gw_data         (gw_data),
    .cfg_valid       (cfg_valid),
    .cfg_set         (cfg_set),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .sym_valid       (sym_valid),
    .sym_set         (sym_set),
    .sym_info        (sym_info),
    .set_release     (set_release),
    .done_count      (done_count),
    .dropped_count   (dropped_count),
    .discarded_count (discarded_count),
    .drop_event      (drop_event),
    .discard_event   (discard_event)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef struct {
    int          symbol;
    logic [10:0] addr;
    logic [127:0] data;
    longint      ready_cycle;
  } word_t;

  typedef struct {
    int    symbol;
    int    set;
    longint due;
  } release_t;

  longint   cycle = 0;
  int       errors = 0;
  int       checks = 0;

  // driver intent
  int       drive_seed = 0;

  // acceptance model
  bit       model_open = 0;
  int       model_count = 0;
  int       model_symbol = -1;
  int       next_symbol = 0;
  int       expect_done = 0;
  int       expect_dropped = 0;
  int       expect_discarded = 0;
  longint   final_cycle = 0;
  table_t   symbol_table[int];
  int       symbol_seed[int];
  bit       symbol_dropped[int];
  bit       symbol_silent[int];
  int       symbol_set[int];
  word_t    tile_queue[TILES][$];
  int       report_queue[$];
  int       words_seen = 0;
  longint   word_latency_max = 0;
  longint   report_latency_max = 0;

  // sequencer model
  release_t release_queue[$];
  bit       hold_release = 0;
  int       release_delay = 3000;
  int       live_set[2] = '{-1, -1};

  // configuration checks
  int       cfg_symbol[TILES] = '{-1, -1, -1, -1};
  int       cfg_next_item[TILES] = '{0, 0, 0, 0};
  int       cfg_starts[TILES] = '{0, 0, 0, 0};
  int       cfg_writes = 0;

  // gw rate
  longint   last_send[TILES] = '{-100, -100, -100, -100};
  int       ready_low_run = 0;
  int       drop_pulses = 0;
  int       discard_pulses = 0;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      fail(what);
    end
  endtask

  function automatic logic [31:0] re_value(input int seed, input int beat, input int j);
    logic [31:0] h;
    h = 32'(seed) * 32'h9e37_79b1 ^ 32'(beat) * 32'h85eb_ca77 ^ 32'(j) * 32'hc2b2_ae3d;
    h = h ^ (h >> 15);
    h = h * 32'h2c1b_3c6d;
    return h ^ (h >> 12);
  endfunction

  function automatic logic [127:0] beat_value(input int seed, input int beat);
    logic [127:0] d;
    for (int j = 0; j < 4; j++) begin
      d[32*j +: 32] = re_value(seed, beat, j);
    end
    return d;
  endfunction

  function automatic logic [127:0] word_value(input int seed, input logic [1:0] comb,
                                              input int antenna, input int word);
    logic [127:0] d;
    for (int j = 0; j < 4; j++) begin
      d[32*j +: 32] = re_value(seed, (4 * word + j) * 32 + antenna, int'(comb));
    end
    return d;
  endfunction

  function automatic logic [9:0] window_start(input table_t t, input int u);
    int position;
    int shift;
    shift = int'(t.shift[u]) % 12;
    position = (shift * 1024 * 2 + 12) / 24;
    return 10'((position - int'(t.precursor) + 1024) % 1024);
  endfunction

  function automatic table_t random_table(input int users);
    table_t t;
    t.comb       = 2'($urandom);
    t.root       = 10'($urandom_range(1, 810));
    t.precursor  = 6'($urandom);
    t.threshold  = 8'($urandom);
    t.iterations = 2'($urandom);
    t.active     = '0;
    for (int u = 0; u < USERS; u++) begin
      t.shift[u] = 4'($urandom);
    end
    for (int i = 0; i < users; i++) begin
      t.active[$urandom_range(0, USERS - 1)] = 1'b1;
    end
    return t;
  endfunction

  function automatic int queued_words(input int symbol);
    int n;
    n = 0;
    for (int t = 0; t < TILES; t++) begin
      for (int i = 0; i < tile_queue[t].size(); i++) begin
        if (tile_queue[t][i].symbol == symbol) begin
          n++;
        end
      end
    end
    return n;
  endfunction

  // ==========================================================================
  // Acceptance model
  // ==========================================================================

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (in_valid && in_ready) begin
      if (in_first) begin
        if (model_open) begin
          symbol_dropped[model_symbol] = 1;
          expect_dropped++;
        end
        model_symbol = next_symbol;
        next_symbol++;
        model_open = 1;
        model_count = 1;
        symbol_table[model_symbol] = core_table;
        symbol_seed[model_symbol] = drive_seed;
        symbol_dropped[model_symbol] = 0;
        symbol_silent[model_symbol] = 0;
        check(in_data == beat_value(drive_seed, 0), "in_first beat data");
      end else if (model_open) begin
        int beat;
        beat = model_count;
        model_count++;
        if ((beat / 32) % 4 == 3) begin
          word_t w;
          int a;
          a = beat % 32;
          w.symbol = model_symbol;
          w.addr = {3'(a % 8), 8'(beat / 128)};
          w.data = word_value(symbol_seed[model_symbol], symbol_table[model_symbol].comb,
                              a, beat / 128);
          w.ready_cycle = cycle;
          tile_queue[a / 8].push_back(w);
        end
        if (model_count == SYMBOL_BEATS) begin
          model_open = 0;
          final_cycle = cycle;
          expect_done++;
          if (symbol_table[model_symbol].active == '0) begin
            symbol_silent[model_symbol] = 1;
          end else begin
            report_queue.push_back(model_symbol);
          end
        end
      end else begin
        expect_discarded++;
      end
    end
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      // symbol hand-over, checked before this cycle's words so that the
      // last word must have left before sym_valid
      if (sym_valid) begin
        if (report_queue.size() == 0) begin
          fail("unexpected sym_valid");
        end else begin
          int s;
          s = report_queue.pop_front();
          check(sym_info.tbl == symbol_table[s], $sformatf("sym_info table of symbol %0d", s));
          check(sym_info.number == 8'(s), $sformatf("sym_info number %0d expected %0d",
                                                    sym_info.number, 8'(s)));
          check(int'(sym_set) == symbol_set[s], "sym_set");
          check(queued_words(s) == 0, $sformatf("sym_valid before the last word of symbol %0d", s));
          if (cycle - final_cycle > report_latency_max) begin
            report_latency_max = cycle - final_cycle;
          end
          release_queue.push_back('{s, int'(sym_set), cycle + longint'(release_delay)});
        end
      end

      // grid words
      for (int t = 0; t < TILES; t++) begin
        if (gw_valid[t]) begin
          check(cycle - last_send[t] >= 4, $sformatf("tile %0d words closer than four cycles", t));
          last_send[t] = cycle;
          if (tile_queue[t].size() == 0) begin
            fail($sformatf("tile %0d unexpected word %h", t, gw_addr[t]));
          end else begin
            word_t w;
            // words of a dropped symbol still waiting at the drop are cleared
            while (tile_queue[t].size() > 1 && symbol_dropped[tile_queue[t][0].symbol]
                   && (tile_queue[t][0].addr != gw_addr[t] || tile_queue[t][0].data != gw_data[t])) begin
              void'(tile_queue[t].pop_front());
            end
            w = tile_queue[t].pop_front();
            words_seen++;
            if (!symbol_dropped[w.symbol] && cycle - w.ready_cycle > word_latency_max) begin
              word_latency_max = cycle - w.ready_cycle;
            end
            check(gw_addr[t] == w.addr,
                  $sformatf("tile %0d addr %h expected %h", t, gw_addr[t], w.addr));
            check(gw_data[t] == w.data,
                  $sformatf("tile %0d word %h data %h expected %h", t, w.addr, gw_data[t], w.data));
            if (symbol_set.exists(w.symbol) && !symbol_dropped[w.symbol]) begin
              check(int'(gw_set[t]) == symbol_set[w.symbol],
                    $sformatf("tile %0d word set %0d expected %0d", t, gw_set[t], symbol_set[w.symbol]));
            end
          end
        end
      end

      // configuration writes
      for (int t = 0; t < TILES; t++) begin
        if (cfg_valid[t]) begin
          cfg_writes++;
          if (cfg_addr[t] == 4'd0) begin
            cfg_symbol[t] = cfg_starts[t];
            cfg_starts[t]++;
            cfg_next_item[t] = 1;
            if (t == 0) begin
              int s;
              s = int'(cfg_set[t]);
              if (live_set[s] >= 0) begin
                check(symbol_dropped[live_set[s]] || symbol_silent[live_set[s]],
                      $sformatf("set %0d claimed while symbol %0d holds it", s, live_set[s]));
              end
              live_set[s] = cfg_symbol[t];
              symbol_set[cfg_symbol[t]] = s;
            end
            check(cfg_data[t] == {1'b0, symbol_table[cfg_symbol[t]].root}, "cfg root");
          end else begin
            table_t tb;
            int u;
            tb = symbol_table[cfg_symbol[t]];
            u = int'(cfg_addr[t]) - 1;
            check(int'(cfg_addr[t]) == cfg_next_item[t],
                  $sformatf("tile %0d cfg item %0d expected %0d", t, cfg_addr[t], cfg_next_item[t]));
            cfg_next_item[t]++;
            check(cfg_data[t] == {tb.active[u], window_start(tb, u)},
                  $sformatf("tile %0d cfg user %0d data %h expected start %0d", t, u, cfg_data[t],
                            window_start(tb, u)));
          end
          check(int'(cfg_set[t]) == symbol_set[cfg_symbol[t]], "cfg set");
        end
      end

      drop_pulses    += int'(drop_event);
      discard_pulses += int'(discard_event);

      // in_ready may dip for one cycle at the end of a symbol, never longer
      // while a symbol is open or a set is free
      if (!in_ready) begin
        ready_low_run++;
      end else begin
        ready_low_run = 0;
      end
      if (ready_low_run > 2) begin
        check(!model_open && live_set[0] >= 0 && live_set[1] >= 0
              && !symbol_dropped[live_set[0]] && !symbol_dropped[live_set[1]]
              && !symbol_silent[live_set[0]] && !symbol_silent[live_set[1]],
              $sformatf("in_ready low with a symbol open or a set free (open %0d, sets %0d %0d)",
                        model_open, live_set[0], live_set[1]));
      end

      // the router sees a release at this edge
      for (int r = 0; r < 2; r++) begin
        if (set_release[r]) begin
          live_set[r] = -1;
        end
      end
    end else if (core_rst_n === 1'b0) begin
      check(!in_ready, "in_ready high in reset");
    end
  end

  // sequencer model
  always @(negedge core_clk) begin
    set_release <= 2'b00;
    if (!hold_release && release_queue.size() > 0 && release_queue[0].due <= cycle) begin
      release_t r;
      r = release_queue.pop_front();
      set_release[r.set] <= 1'b1;
      check(live_set[r.set] == r.symbol, "release of a set that the symbol does not hold");
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // in_ready only moves at a rising edge, so its value at the falling edge
  // tells whether the beat on the pins is taken at the next rising edge
  task automatic offer();
    bit taken;
    taken = 0;
    while (!taken) begin
      taken = in_ready;
      @(negedge core_clk);
    end
  endtask

  task automatic beat(input bit first, input logic [127:0] data, input int gap_percent);
    while (gap_percent > 0 && $urandom_range(0, 99) < gap_percent) begin
      in_valid <= 1'b0;
      @(negedge core_clk);
    end
    in_valid <= 1'b1;
    in_first <= first;
    in_data  <= data;
    #1;
    offer();
    in_valid <= 1'b0;
    in_first <= 1'b0;
  endtask

  task automatic symbol(input int seed, input int beats, input int gap_percent,
                        input int last_pause = 0);
    drive_seed = seed;
    for (int b = 0; b < beats; b++) begin
      if (b == beats - 1) begin
        settle(last_pause);
      end
      beat(b == 0, beat_value(seed, b), gap_percent);
    end
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_idle();
    int guard;
    guard = 0;
    while ((report_queue.size() > 0 || release_queue.size() > 0 || model_open) && guard < 200000) begin
      @(negedge core_clk);
      guard++;
    end
    check(guard < 200000, "bench did not drain");
  endtask

  task automatic check_counters(input string where);
    settle(8);
    check(done_count == 16'(expect_done < 65535 ? expect_done : 65535),
          $sformatf("%s: DONE %0d expected %0d", where, done_count, expect_done));
    check(dropped_count == 16'(expect_dropped < 65535 ? expect_dropped : 65535),
          $sformatf("%s: DROPPED %0d expected %0d", where, dropped_count, expect_dropped));
    check(discarded_count == 16'(expect_discarded < 65535 ? expect_discarded : 65535),
          $sformatf("%s: DISCARDED %0d expected %0d", where, discarded_count, expect_discarded));
    check(drop_pulses == expect_dropped,
          $sformatf("%s: %0d drop pulses for %0d drops", where, drop_pulses, expect_dropped));
    check(discard_pulses == expect_discarded,
          $sformatf("%s: %0d discard pulses for %0d discards", where, discard_pulses, expect_discarded));
  endtask

  // a stalled router must not hang the bench
  initial begin
    #(2_000_000_000);
    fail("bench timed out");
    $display("tb_ingress: %0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

  int reset_edges_fall;
  int symbols_before;
  int reset_edges_rise;
  bit ready_after_final;
  bit ready_after_cut;
  int pause_low_cycles;

  initial begin
    // reset timing of in_ready, counted in edges after the pin moves
    core_rst_pin = 1'b0;
    repeat (20) @(negedge core_clk);
    #(100);
    core_rst_pin = 1'b1;
    reset_edges_rise = 0;
    while (!in_ready) begin
      @(posedge core_clk);
      reset_edges_rise++;
      #1;
    end
    check(reset_edges_rise == 3, $sformatf("in_ready rose %0d edges after reset release", reset_edges_rise));

    // beats before any in_first
    for (int i = 0; i < 5; i++) begin
      beat(1'b0, '1, 0);
    end
    check_counters("discard before in_first");

    // full rate, two users
    core_table = random_table(2);
    core_table.comb = 2'd1;
    settle(4);
    symbol(11, SYMBOL_BEATS, 0);
    wait_idle();
    check_counters("full rate symbol");
    $display("full rate: word latency max %0d cycles, report latency %0d cycles",
             word_latency_max, report_latency_max);
    // six cycles from pins to tile pins, and 21 more for the eighth word
    check(word_latency_max == 27, "eighth word of a tile waits 21 cycles");

    // gaps, twelve users, overlong by three beats
    core_table = random_table(40);
    core_table.comb = 2'd3;
    settle(4);
    symbol(12, SYMBOL_BEATS, 30, 60);
    for (int i = 0; i < 3; i++) begin
      beat(1'b0, '0, 10);
    end
    wait_idle();
    check_counters("overlong symbol");

    // cut short, followed at once by a full symbol
    core_table = random_table(5);
    core_table.comb = 2'd2;
    settle(4);
    symbol(13, 1000, 0);
    core_table = random_table(3);
    core_table.comb = 2'd0;
    symbol(14, SYMBOL_BEATS, 5);
    wait_idle();
    check_counters("dropped symbol");

    // one-beat symbols dropped back to back, then a full one
    symbol(15, 1, 0);
    symbol(16, 1, 0);
    symbol(17, 130, 0);
    symbol(18, SYMBOL_BEATS, 0);
    wait_idle();
    check_counters("one-beat symbols");

    // no active user
    core_table = random_table(0);
    settle(4);
    symbol(19, SYMBOL_BEATS, 0);
    settle(100);
    check_counters("no-user symbol");

    // both sets busy: in_ready falls after the second final beat
    hold_release = 1;
    core_table = random_table(4);
    settle(4);
    symbol(20, SYMBOL_BEATS, 0);
    core_table = random_table(7);
    symbol(21, SYMBOL_BEATS, 0);
    symbols_before = next_symbol;
    in_valid <= 1'b1;
    in_first <= 1'b1;
    in_data  <= beat_value(22, 0);
    drive_seed = 22;
    repeat (500) begin
      @(negedge core_clk);
    end
    check(!in_ready, "in_ready low with both sets busy");
    check(ready_low_run >= 499, "in_ready stays low until a set is released");
    check(next_symbol == symbols_before, "no in_first accepted while both sets busy");
    hold_release = 0;
    offer();
    in_valid <= 1'b0;
    in_first <= 1'b0;
    for (int b = 1; b < SYMBOL_BEATS; b++) begin
      beat(1'b0, beat_value(22, b), 0);
    end
    wait_idle();
    check_counters("both sets busy");

    // no-user symbol ending while the other set is held
    hold_release = 1;
    core_table = random_table(3);
    settle(4);
    symbol(23, SYMBOL_BEATS, 0);
    core_table = random_table(0);
    symbol(24, SYMBOL_BEATS, 0);
    core_table = random_table(5);
    symbols_before = next_symbol;
    drive_seed = 25;
    in_valid <= 1'b1;
    in_first <= 1'b1;
    in_data  <= beat_value(25, 0);
    #1;
    ready_after_final = in_ready;
    @(negedge core_clk);
    check(ready_after_final && next_symbol == symbols_before + 1,
          $sformatf("in_ready %0b, in_first %s on the cycle after a no-user final beat, but %s %s",
                    ready_after_final, next_symbol > symbols_before ? "taken" : "refused",
                    "in_ready is high out of reset while a symbol is open or a set is free",
                    "(block specification, Symbols and grid sets)"));
    if (next_symbol == symbols_before) begin
      offer();
    end
    in_valid <= 1'b0;
    in_first <= 1'b0;
    hold_release = 0;
    for (int b = 1; b < SYMBOL_BEATS; b++) begin
      beat(1'b0, beat_value(25, b), 0);
    end
    wait_idle();
    check_counters("no-user symbol beside a held set");

    // pause before the final beat with both sets busy
    hold_release = 1;
    core_table = random_table(2);
    settle(4);
    symbol(26, SYMBOL_BEATS, 0);
    core_table = random_table(6);
    drive_seed = 27;
    for (int b = 0; b < SYMBOL_BEATS - 1; b++) begin
      beat(b == 0, beat_value(27, b), 0);
    end
    pause_low_cycles = 0;
    repeat (6) begin
      @(negedge core_clk);
      pause_low_cycles += int'(!in_ready);
    end
    check(pause_low_cycles == 0,
          $sformatf("in_ready low in %0d of 6 idle cycles before the final beat, but %s %s",
                    pause_low_cycles, "in_ready is high out of reset while a symbol is open or a set is free",
                    "(block specification, Symbols and grid sets)"));
    beat(1'b0, beat_value(27, SYMBOL_BEATS - 1), 0);
    settle(20);
    check(ready_low_run >= 19, "in_ready low after the final beat with both sets held");
    hold_release = 0;
    wait_idle();
    check_counters("pause before the final beat");

    // in_first right after beat 26,111 with both sets busy
    hold_release = 1;
    core_table = random_table(3);
    settle(4);
    symbol(28, SYMBOL_BEATS, 0);
    core_table = random_table(5);
    symbol(29, SYMBOL_BEATS - 1, 0);
    core_table = random_table(4);
    symbols_before = next_symbol;
    drive_seed = 30;
    beat(1'b1, beat_value(30, 0), 0);
    ready_after_cut = in_ready;
    check(ready_after_cut && next_symbol == symbols_before + 1,
          $sformatf("in_ready %0b on the cycle after an in_first cut a symbol at %0d beats, but %s %s",
                    ready_after_cut, SYMBOL_BEATS - 1,
                    "in_ready is high out of reset while a symbol is open or a set is free",
                    "(block specification, Symbols and grid sets)"));
    for (int b = 1; b < SYMBOL_BEATS; b++) begin
      beat(1'b0, beat_value(30, b), 0);
    end
    settle(20);
    check(ready_low_run >= 19, "in_ready low after the final beat with both sets held");
    hold_release = 0;
    wait_idle();
    check_counters("in_first after beat 26,111");

    // DROPPED saturates at 65,535
    core_table = random_table(1);
    settle(4);
    for (int i = 0; i < 65540; i++) begin
      drive_seed = 1000 + i;
      beat(1'b1, beat_value(1000 + i, 0), 0);
    end
    symbol(70000, SYMBOL_BEATS, 0);
    wait_idle();
    check_counters("saturation");
    check(dropped_count == 16'hffff, "DROPPED saturated");

    // core reset in the middle of a symbol
    core_table = random_table(2);
    settle(4);
    fork
      symbol(70001, 3000, 0);
      begin
        repeat (2000) @(negedge core_clk);
        #(100);
        core_rst_pin = 1'b0;
        reset_edges_fall = 0;
        while (in_ready) begin
          @(posedge core_clk);
          reset_edges_fall++;
          #1;
        end
        check(reset_edges_fall == 2, $sformatf("in_ready fell %0d edges after reset", reset_edges_fall));
        repeat (20) @(negedge core_clk);
        foreach (tile_queue[t]) tile_queue[t].delete();
        report_queue.delete();
        release_queue.delete();
        model_open = 0;
        live_set = '{-1, -1};
        expect_done = 0;
        expect_dropped = 0;
        expect_discarded = 0;
        drop_pulses = 0;
        discard_pulses = 0;
        next_symbol = 0;
        cfg_starts = '{0, 0, 0, 0};
        core_rst_pin = 1'b1;
      end
    join_any
    disable fork;
    in_valid <= 1'b0;
    settle(10);
    check_counters("after core reset");
    core_table = random_table(6);
    settle(4);
    symbol(70002, SYMBOL_BEATS, 0);
    wait_idle();
    check_counters("after core reset, new symbol");

    settle(50);
    check(words_seen > 0, "words seen");
    foreach (tile_queue[t]) begin
      int missing;
      missing = 0;
      for (int i = 0; i < tile_queue[t].size(); i++) begin
        if (!symbol_dropped[tile_queue[t][i].symbol]) begin
          missing++;
        end
      end
      check(missing == 0, $sformatf("tile %0d words missing: %0d", t, missing));
    end
    $display("words %0d, configuration writes %0d, symbols %0d", words_seen, cfg_writes, next_symbol);
    $display("word latency max %0d cycles, final beat to sym_valid max %0d cycles",
             word_latency_max, report_latency_max);
    $display("tb_ingress: %0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
