// ============================================================================
// tb_tile.sv : tile unit testbench against the reference model
// ============================================================================

`timescale 1ns/10ps

module tb;

  parameter int LANES = 1;

  localparam int USERS      = 12;
  localparam int TAPS       = 64;
  localparam int GRID_WORDS = 1632;
  localparam int ITERATIONS = 2;
  localparam int MAX_LS     = 192;
  localparam int LATENCY    = 5;

  // ==========================================================================
  // Tile
  // ==========================================================================

  logic          clk = 1'b0;
  logic          core_rst_n;
  logic          gw_valid;
  logic          gw_set;
  logic [10:0]   gw_addr;
  logic [127:0]  gw_data;
  logic          tr_req;
  logic          tr_peak;
  logic [3:0]    tr_user;
  logic [5:0]    tr_tap;
  logic          tr_valid;
  logic [255:0]  tr_data;
  logic          cor_valid;
  logic [47:0]   cor_data;
  logic          cfg_valid;
  logic          cfg_set;
  logic [3:0]    cfg_addr;
  logic [10:0]   cfg_data;
  logic          ctl_start;
  logic          ctl_set;
  logic          ctl_done;
  logic          ctl_idle;
  logic [11:0]   scan_out;

  always #0.5 clk = ~clk;

  srse_tile #(
    .LANES (LANES)
  ) dut (
    .core_clk   (clk),
    .core_rst_n (core_rst_n),
    .gw_valid   (gw_valid),
    .gw_set     (gw_set),
    .gw_addr    (gw_addr),
    .gw_data    (gw_data),
    .tr_req     (tr_req),
    .tr_peak    (tr_peak),
    .tr_user    (tr_user),
    .tr_tap     (tr_tap),
    .tr_valid   (tr_valid),
    .tr_data    (tr_data),
    .cor_valid  (cor_valid),
    .cor_data   (cor_data),
    .cfg_valid  (cfg_valid),
    .cfg_set    (cfg_set),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .ctl_start  (ctl_start),
    .ctl_set    (ctl_set),
    .ctl_done   (ctl_done),
    .ctl_idle   (ctl_idle),
    .scan_en    (1'b0),
    .scan_in    (12'b0),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  string         vectors;
  logic [14:0]   cfg_words  [13];
  logic [127:0]  grid_words [GRID_WORDS];
  logic [255:0]  cut_words  [USERS * TAPS];
  logic [47:0]   cap_words  [USERS];
  logic [255:0]  peak_words [USERS];
  logic [47:0]   ls_words   [MAX_LS];
  logic [255:0]  single_word[1];
  logic [11:0]   quiet_taps [USERS * TAPS];
  logic [255:0]  tap_words  [USERS * TAPS];
  logic [31:0]   plan       [1 + 3 * ITERATIONS];

  // ==========================================================================
  // Pin driver and checker
  // ==========================================================================

  // Inputs change and outputs are sampled on the falling edge, so cycle n
  // is the one that ends at the n-th rising edge after the sample.
  typedef struct {
    logic         peak;
    logic [3:0]   user;
    logic [5:0]   tap;
    logic [255:0] expected;
  } read_t;

  typedef struct {
    logic [47:0] word;
    int          gap;
  } cor_t;

  read_t        read_queue[$];
  cor_t         cor_queue[$];
  longint       cycle = 0;
  int           errors = 0;
  int           reads_checked = 0;
  logic         expect_valid [16];
  logic [255:0] expect_data  [16];
  read_t        expect_read  [16];
  int           cor_wait = 0;
  longint       idle_due [$];
  logic         hammer = 1'b0;
  logic [11:0]  hammer_users = '0;
  int           hammer_quiet = 0;
  int           done_pulses = 0;
  longint       done_cycle = 0;
  logic         done_seen = 1'b0;
  logic         done_before = 1'b0;
  logic         check_outputs = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  always @(negedge clk) begin
    int slot;
    cycle++;
    slot = int'(cycle % 16);

    // read data exactly five cycles after the request
    if (check_outputs) begin
      int from;
      from = int'((cycle - LATENCY) % 16);
      if (tr_valid !== expect_valid[from]) begin
        fail($sformatf("tr_valid %b, expected %b", tr_valid, expect_valid[from]));
      end else if (expect_valid[from]) begin
        reads_checked++;
        if (tr_data !== expect_data[from]) begin
          fail($sformatf("%s read user %0d tap %0d: %h, expected %h",
                         expect_read[from].peak ? "peak" : "tap", expect_read[from].user,
                         expect_read[from].tap, tr_data, expect_data[from]));
        end
      end

      // ctl_idle falls two cycles after a correction word at the pin
      while (idle_due.size() != 0 && idle_due[0] <= cycle) begin
        if (idle_due[0] == cycle && ctl_idle !== 1'b0) begin
          fail("ctl_idle high two cycles after a correction word");
        end
        void'(idle_due.pop_front());
      end

      if (ctl_done === 1'b1 && done_before) begin
        fail("ctl_done longer than one cycle");
      end else if (ctl_done === 1'b1) begin
        done_pulses++;
        done_cycle = cycle;
        done_seen  = 1'b1;
      end
      if (ctl_done !== 1'b0 && ctl_done !== 1'b1) begin
        fail("ctl_done unknown");
      end
      done_before = (ctl_done === 1'b1);
    end

    // reads, one a cycle
    if (read_queue.size() == 0 && hammer && ($urandom % 2 == 0)) begin
      read_t extra;
      int    index;
      if ($urandom % 4 == 0) begin
        do begin
          extra.user = 4'($urandom % USERS);
        end while (!hammer_users[extra.user]);
        extra.peak     = 1'b1;
        extra.tap      = 6'($urandom % TAPS);
        extra.expected = peak_words[extra.user];
      end else begin
        index          = $urandom % hammer_quiet;
        extra.peak     = 1'b0;
        extra.user     = 4'(quiet_taps[index] >> 6);
        extra.tap      = 6'(quiet_taps[index]);
        extra.expected = tap_words[quiet_taps[index]];
      end
      read_queue.push_back(extra);
    end
    if (read_queue.size() != 0) begin
      read_t next;
      next = read_queue.pop_front();
      tr_req            <= 1'b1;
      tr_peak           <= next.peak;
      tr_user           <= next.user;
      tr_tap            <= next.tap;
      expect_valid[slot] = 1'b1;
      expect_data[slot]  = next.expected;
      expect_read[slot]  = next;
    end else begin
      tr_req            <= 1'b0;
      tr_peak           <= 1'b0;
      tr_user           <= 4'($urandom);
      tr_tap            <= 6'($urandom);
      expect_valid[slot] = 1'b0;
    end

    // correction words with their gaps
    cor_valid <= 1'b0;
    cor_data  <= {16'($urandom), $urandom};
    if (cor_wait > 0) begin
      cor_wait--;
    end else if (cor_queue.size() != 0) begin
      cor_t next;
      next = cor_queue.pop_front();
      cor_valid <= 1'b1;
      cor_data  <= next.word;
      cor_wait   = next.gap;
      idle_due.push_back(cycle + 2);
    end
  end

  // ==========================================================================
  // Steps
  // ==========================================================================

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic load(input int symbol);
    $readmemh($sformatf("%s/sym%0d_cfg.hex", vectors, symbol), cfg_words);
    $readmemh($sformatf("%s/sym%0d_grid.hex", vectors, symbol), grid_words);
    $readmemh($sformatf("%s/sym%0d_cut.hex", vectors, symbol), cut_words);
    $readmemh($sformatf("%s/sym%0d_plan.hex", vectors, symbol), plan);
  endtask

  task automatic load_iteration(input int symbol, input int iteration);
    string tag;
    tag = $sformatf("%s/sym%0d_it%0d", vectors, symbol, iteration);
    $readmemh({tag, "_capture.hex"}, cap_words);
    $readmemh({tag, "_peaks.hex"}, peak_words);
    $readmemh({tag, "_ls.hex"}, ls_words);
    $readmemh({tag, "_single.hex"}, single_word);
    $readmemh({tag, "_quiet.hex"}, quiet_taps);
  endtask

  task automatic configure(input logic set);
    for (int i = 0; i < 13; i++) begin
      cfg_valid <= 1'b1;
      cfg_set   <= set;
      cfg_addr  <= cfg_words[i][14:11];
      cfg_data  <= cfg_words[i][10:0];
      cycles(1);
    end
    cfg_valid <= 1'b0;
    cfg_addr  <= 4'($urandom);
    cfg_data  <= 11'($urandom);
  endtask

  // one word in four cycles, as the router sends them
  task automatic send_grid(input logic set);
    for (int i = 0; i < GRID_WORDS; i++) begin
      gw_valid <= 1'b1;
      gw_set   <= set;
      gw_addr  <= {3'(i % 8), 8'(i / 8)};
      gw_data  <= grid_words[i];
      cycles(1);
      gw_valid <= 1'b0;
      gw_data  <= {4{$urandom}};
      cycles(3);
    end
  endtask

  task automatic wait_reads();
    while (read_queue.size() != 0) begin
      cycles(1);
    end
    cycles(LATENCY + 1);
  endtask

  // the sequencer's drain: last word sent, four cycles, then ctl_idle
  task automatic drain();
    while (cor_queue.size() != 0 || cor_wait != 0) begin
      cycles(1);
    end
    cycles(4);
    while (ctl_idle !== 1'b1) begin
      cycles(1);
    end
  endtask

  task automatic read_taps(input logic [11:0] users, input string what);
    for (int u = 0; u < USERS; u++) begin
      if (users[u]) begin
        for (int t = 0; t < TAPS; t++) begin
          read_t request;
          request.peak     = 1'b0;
          request.user     = 4'(u);
          request.tap      = 6'(t);
          request.expected = (what == "cut") ? cut_words[u * TAPS + t] : tap_words[u * TAPS + t];
          read_queue.push_back(request);
        end
      end
    end
    wait_reads();
  endtask

  task automatic run_symbol(input int symbol, input logic set, output longint transform_cycles);
    logic [11:0] users;
    longint      start_cycle;
    users = plan[0][11:0];

    // transform and window cut
    done_seen = 1'b0;
    ctl_start <= 1'b1;
    ctl_set   <= set;
    start_cycle = cycle;
    cycles(1);
    ctl_start <= 1'b0;
    ctl_set   <= 1'($urandom);
    while (!done_seen) begin
      cycles(1);
    end
    transform_cycles = done_cycle - start_cycle;
    cycles(1);
    read_taps(users, "cut");
    $display("symbol %0d: window cut checked, %0d cycles from ctl_start to ctl_done", symbol, transform_cycles);

    for (int it = 0; it < ITERATIONS; it++) begin
      int captures;
      int words;
      captures = int'(plan[1 + 3 * it]);
      words    = int'(plan[2 + 3 * it]);
      load_iteration(symbol, it);

      // peak capture, a burst as the engines send it
      for (int i = 0; i < captures; i++) begin
        cor_queue.push_back('{word: cap_words[i], gap: 0});
      end
      drain();
      for (int u = 0; u < USERS; u++) begin
        if (users[u]) begin
          read_queue.push_back('{peak: 1'b1, user: 4'(u), tap: 6'($urandom), expected: peak_words[u]});
        end
      end
      wait_reads();

      // one correction alone
      cor_queue.push_back('{word: ls_words[0], gap: 0});
      drain();
      read_queue.push_back('{peak: 1'b0, user: ls_words[0][3:0], tap: ls_words[0][9:4], expected: single_word[0]});
      wait_reads();

      // the rest under tap and peak reads to the same banks
      $readmemh($sformatf("%s/sym%0d_cut.hex", vectors, symbol), tap_words);
      if (it > 0) begin
        $readmemh($sformatf("%s/sym%0d_it%0d_taps.hex", vectors, symbol, it - 1), tap_words);
      end
      hammer_users = users;
      hammer_quiet = int'(plan[3 + 3 * it]);
      hammer       = 1'b1;
      for (int i = 1; i < words; i++) begin
        cor_queue.push_back('{word: ls_words[i], gap: (i < 16) ? 0 : 2 + int'($urandom % 7)});
      end
      drain();
      hammer = 1'b0;
      wait_reads();

      $readmemh($sformatf("%s/sym%0d_it%0d_taps.hex", vectors, symbol, it), tap_words);
      read_taps(users, "taps");
      $display("symbol %0d iteration %0d: %0d captures and %0d corrections checked", symbol, it, captures, words);
    end
  endtask

  // ==========================================================================
  // Coverage of the arbitration
  // ==========================================================================

  // Counted inside the tile, so the test shows that reads met corrections
  // and that the transform waited for the de-spread.
  int replays = 0;
  int blocked_issues = 0;
  int start_waits = 0;

  always @(posedge clk) begin
    if (dut.u_window.replay) begin
      replays++;
    end
    if (dut.u_window.waiting != 0 && !dut.u_window.issue && !dut.u_window.cutting) begin
      blocked_issues++;
    end
    if (dut.start_pending && !dut.start_go) begin
      start_waits++;
    end
  end

  // ==========================================================================
  // Ingress of the second symbol
  // ==========================================================================

  // Symbol 1 fills set 1 while set 0 is processed.
  logic         second_go = 1'b0;
  logic         second_sent = 1'b0;
  logic [14:0]  second_cfg  [13];
  logic [127:0] second_grid [GRID_WORDS];

  initial begin
    wait (second_go);
    cycles(40);
    $readmemh($sformatf("%s/sym1_cfg.hex", vectors), second_cfg);
    $readmemh($sformatf("%s/sym1_grid.hex", vectors), second_grid);
    for (int i = 0; i < 13; i++) begin
      cfg_valid <= 1'b1;
      cfg_set   <= 1'b1;
      cfg_addr  <= second_cfg[i][14:11];
      cfg_data  <= second_cfg[i][10:0];
      cycles(1);
    end
    cfg_valid <= 1'b0;
    for (int i = 0; i < GRID_WORDS; i++) begin
      gw_valid <= 1'b1;
      gw_set   <= 1'b1;
      gw_addr  <= {3'(i % 8), 8'(i / 8)};
      gw_data  <= second_grid[i];
      cycles(1);
      gw_valid <= 1'b0;
      cycles(3);
    end
    second_sent = 1'b1;
  end

  // ==========================================================================
  // Test
  // ==========================================================================

  initial begin
    longint first_cycles;
    longint second_cycles;

    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors=DIR");
    end

    core_rst_n = 1'b0;
    gw_valid   = 1'b0;
    gw_set     = 1'b0;
    gw_addr    = '0;
    gw_data    = '0;
    tr_req     = 1'b0;
    tr_peak    = 1'b0;
    tr_user    = '0;
    tr_tap     = '0;
    cor_valid  = 1'b0;
    cor_data   = '0;
    cfg_valid  = 1'b0;
    cfg_set    = 1'b0;
    cfg_addr   = '0;
    cfg_data   = '0;
    ctl_start  = 1'b0;
    ctl_set    = 1'b0;

    // minimum reset from a random state
    cycles(16);
    core_rst_n <= 1'b1;
    cycles(4);
    if (ctl_idle !== 1'b1 || ctl_done !== 1'b0 || tr_valid !== 1'b0 || scan_out !== '0) begin
      fail("outputs after reset");
    end
    check_outputs = 1'b1;

    // Symbol 0 into set 0. ctl_start follows the last word at once, so the
    // tile must wait for the de-spread.
    load(0);
    configure(1'b0);
    send_grid(1'b0);

    // symbol 0 from set 0 while symbol 1 fills set 1
    second_go = 1'b1;
    run_symbol(0, 1'b0, first_cycles);
    while (!second_sent) begin
      cycles(1);
    end

    // symbol 1 from set 1
    load(1);
    run_symbol(1, 1'b1, second_cycles);

    cycles(20);
    $display("LANES %0d: ctl_start to ctl_done %0d and %0d cycles, %0d reads checked",
             LANES, first_cycles, second_cycles, reads_checked);
    $display("replays %0d, blocked issues %0d, start waits %0d", replays, blocked_issues, start_waits);
    if (replays == 0 || blocked_issues == 0 || start_waits == 0) begin
      fail("arbitration paths not exercised");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

  // ==========================================================================
  // Timeout
  // ==========================================================================

  initial begin
    #200000;
    $fatal(1, "timeout at cycle %0d", cycle);
  end

endmodule
