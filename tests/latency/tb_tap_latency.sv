// ============================================================================
// tb_tap_latency.sv : tap read latency and contents at the tile pins
// ============================================================================

`timescale 1ns / 1ps

module tb_tap_latency;

  `include "case.svh"

  localparam realtime CORE_PERIOD    = 0.8138;
  localparam realtime APB_PERIOD     = 10.0;
  localparam int      CORE_RESET_MIN = 50;
  localparam int      APB_RESET_MIN  = 4;
  localparam int      SYMBOL_BEATS   = 26112;
  localparam int      TILES          = 4;
  localparam int      USERS          = 12;
  localparam int      TAPS           = 64;
  localparam int      TILE_LATENCY   = 5;
  localparam int      READ_LATENCY   = 10;
  localparam int      SPINE_REQUEST  = 2;
  localparam int      SETTLE_CYCLES  = 400;
  localparam int      TIMEOUT_CYCLES = 80000;
  localparam int      REPORT_LIMIT   = 20;
  localparam int      LATENCY_BINS   = 16;

  localparam logic [11:0] REG_COMMIT = 12'h080;
  localparam logic [11:0] REG_STATUS = 12'h084;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         core_clk    = 1'b0;
  logic         core_rst_n  = 1'b0;
  logic         in_valid    = 1'b0;
  logic         in_ready;
  logic         in_first    = 1'b0;
  logic [127:0] in_data     = '0;
  logic         res_valid;
  logic         res_ready   = 1'b1;
  logic         res_last;
  logic [63:0]  res_data;
  logic         apb_pclk    = 1'b0;
  logic         apb_presetn = 1'b0;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic         scan_en     = 1'b0;
  logic [63:0]  scan_in     = '0;
  logic [63:0]  scan_out;

  srse_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_first    (in_first),
    .in_data     (in_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_last    (res_last),
    .res_data    (res_data),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Clocks and cycle count
  // ==========================================================================

  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;
  always #(APB_PERIOD / 2.0)  apb_pclk = !apb_pclk;

  // The bench drives and samples at falling edges, where a netlist with
  // zero-delay cells has settled as fully as the RTL.
  longint cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Expected contents
  // ==========================================================================

  logic [43:0]  config_writes [CONFIG_WRITES];
  logic [31:0]  symbol_re [SYMBOL_BEATS];
  logic [255:0] bank_words [STATES * TILES * USERS * TAPS];
  logic [63:0]  records [RECORD_BEATS];

  initial begin
    $readmemh("config.hex", config_writes);
    $readmemh("symbol.hex", symbol_re);
    $readmemh("taps.hex", bank_words);
    $readmemh("records.hex", records);
  end

  function automatic logic [255:0] bank_word(input int state, input int tile, input int user,
                                             input int tap);
    return bank_words[((state * TILES + tile) * USERS + user) * TAPS + tap];
  endfunction

  // ==========================================================================
  // Tile pins
  // ==========================================================================

  // Ports of the tile instances keep their names in a netlist of the top,
  // since the tile is a hard macro there.
  logic [TILES-1:0]        pin_req;
  logic [TILES-1:0]        pin_peak;
  logic [TILES-1:0][3:0]   pin_user;
  logic [TILES-1:0][5:0]   pin_tap;
  logic [TILES-1:0]        pin_valid;
  logic [TILES-1:0][255:0] pin_data;
  logic [TILES-1:0]        pin_cor_valid;
  logic [TILES-1:0][47:0]  pin_cor_data;

  `define TILE_PINS(t, tile) \
    assign pin_req[t]       = dut.tile.tr_req; \
    assign pin_peak[t]      = dut.tile.tr_peak; \
    assign pin_user[t]      = dut.tile.tr_user; \
    assign pin_tap[t]       = dut.tile.tr_tap; \
    assign pin_valid[t]     = dut.tile.tr_valid; \
    assign pin_data[t]      = dut.tile.tr_data; \
    assign pin_cor_valid[t] = dut.tile.cor_valid; \
    assign pin_cor_data[t]  = dut.tile.cor_data;

  `TILE_PINS(0, u_tile0)
  `TILE_PINS(1, u_tile1)
  `TILE_PINS(2, u_tile2)
  `TILE_PINS(3, u_tile3)

  `undef TILE_PINS

  // ==========================================================================
  // Read monitors
  // ==========================================================================

  typedef struct {
    longint     cycle;
    logic       peak;
    logic [3:0] user;
    logic [5:0] tap;
  } read_t;

  typedef enum int {TILE_TIMING, TILE_DATA, ENGINE_TIMING, RECORD, OTHER, CHECKS} check_t;

  bit checking    = 1'b0;
  int errors      = 0;
  int reports     = 0;
  int failures [CHECKS];
  int distinct    = 0;
  int total_reads = 0;
  int peak_total  = 0;
  int latency_total [LATENCY_BINS];

  function automatic void fail(input check_t check, input string message);
    errors++;
    failures[check]++;
    if (reports < REPORT_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, message);
      reports++;
    end
  endfunction

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    read_t        pending [$];
    read_t        read;
    int           corrections [USERS][TAPS];
    int           tap_reads [USERS][TAPS];
    int           peak_reads [USERS];
    logic [255:0] peak_word [USERS];
    logic [255:0] expected;
    string        kind;
    int           latency;
    int           latency_count [LATENCY_BINS];
    int           checked = 0;

    function automatic void summarize();
      foreach (tap_reads[u, i]) begin
        if (ACTIVE[u] && tap_reads[u][i] == 0) begin
          fail(OTHER, $sformatf("tile %0d: user %0d tap %0d never read", t, u, i));
        end
        distinct    += int'(tap_reads[u][i] != 0);
        total_reads += tap_reads[u][i];
      end
      foreach (peak_reads[u]) begin
        peak_total += peak_reads[u];
      end
      for (int l = 0; l < LATENCY_BINS; l++) begin
        latency_total[l] += latency_count[l];
      end
      $display("tile %0d: %0d reads checked, %0d in flight at the end", t, checked, pending.size());
      if (pending.size() != 0) begin
        fail(TILE_TIMING, $sformatf("tile %0d: reads left without data", t));
      end
    endfunction

    initial begin
      foreach (corrections[u, i]) begin
        corrections[u][i] = 0;
        tap_reads[u][i]   = 0;
      end
      foreach (peak_reads[u]) begin
        peak_reads[u] = 0;
        peak_word[u]  = '0;
      end
      foreach (latency_count[l]) begin
        latency_count[l] = 0;
      end
    end

    always @(negedge core_clk) begin
      if (checking) begin

        // data back
        if (pin_valid[t] === 1'b1) begin
          if (pending.size() == 0) begin
            fail(TILE_TIMING, $sformatf("tile %0d: read data without a request", t));
          end else begin
            read = pending.pop_front();
            latency = int'(cycle - read.cycle);
            latency_count[latency < LATENCY_BINS ? latency : LATENCY_BINS - 1]++;
            kind = read.peak ? "peak" : "tap";
            if (read.peak) begin
              expected = peak_word[read.user];
              peak_reads[read.user]++;
            end else begin
              expected = bank_word(corrections[read.user][read.tap], t, read.user, read.tap);
              tap_reads[read.user][read.tap]++;
            end
            if (latency != TILE_LATENCY) begin
              fail(TILE_TIMING, $sformatf("tile %0d: %s read of user %0d tap %0d returned after %0d cycles",
                                          t, kind, read.user, read.tap, latency));
            end
            if (pin_data[t] !== expected) begin
              fail(TILE_DATA, $sformatf("tile %0d: %s read of user %0d tap %0d returned %h, expected %h",
                                        t, kind, read.user, read.tap, pin_data[t], expected));
            end
            checked++;
          end
        end else if (pin_valid[t] !== 1'b0) begin
          fail(OTHER, $sformatf("tile %0d: tr_valid is %b", t, pin_valid[t]));
        end

        // lost reads
        while (pending.size() != 0 && cycle - pending[0].cycle > TILE_LATENCY) begin
          read = pending.pop_front();
          fail(TILE_TIMING, $sformatf("tile %0d: no data %0d cycles after the read of user %0d tap %0d",
                                      t, TILE_LATENCY, read.user, read.tap));
        end

        // request out
        if (pin_req[t] === 1'b1) begin
          pending.push_back('{cycle: cycle, peak: pin_peak[t], user: pin_user[t], tap: pin_tap[t]});
          if (pin_user[t] >= 4'(USERS) || !ACTIVE[pin_user[t]]) begin
            fail(OTHER, $sformatf("tile %0d: read of user %0d, which is not active", t, pin_user[t]));
          end
        end else if (pin_req[t] !== 1'b0) begin
          fail(OTHER, $sformatf("tile %0d: tr_req is %b", t, pin_req[t]));
        end

        // Peak capture copies the tap's present state, and a correction
        // moves its target tap to the next state.
        if (pin_cor_valid[t] === 1'b1) begin
          case (pin_cor_data[t][47:46])
            2'b01: peak_word[pin_cor_data[t][3:0]] =
                     bank_word(corrections[pin_cor_data[t][3:0]][pin_cor_data[t][9:4]],
                               t, int'(pin_cor_data[t][3:0]), int'(pin_cor_data[t][9:4]));
            2'b10: corrections[pin_cor_data[t][3:0]][pin_cor_data[t][9:4]]++;
            default: fail(OTHER, $sformatf("tile %0d: correction word %h has no kind", t, pin_cor_data[t]));
          endcase
        end
      end
    end
  end

  // ==========================================================================
  // Engine side
  // ==========================================================================

  // The engine probe, bound to the RTL or to a flat netlist, reports each
  // read here.
  int engine_reads    = 0;
  int engine_never    = 0;
  int engine_several  = 0;
  int engine_offsets [LATENCY_BINS];
  int bank_reads [TILES][USERS + 1];
  int bank_held [TILES][USERS + 1];
  int bank_offset_min [TILES][USERS + 1];
  int bank_offset_max [TILES][USERS + 1];
  int contention_reads [TILES + 1];
  int contention_held [TILES + 1];

  function automatic void engine_fail(input string message);
    fail(ENGINE_TIMING, message);
  endfunction

  // Peak reads go to the grid set, not to a tap bank, and are counted in
  // the column after the twelve banks.
  function automatic void engine_read_done(input int engine, input int tile, input int contention,
                                           input int request_offset, input bit held, input int hits,
                                           input int offset, input logic peak, input logic [3:0] user,
                                           input logic [5:0] tap);
    int bank;
    engine_reads++;
    bank = peak ? USERS : int'(user);
    if (bank > USERS) begin
      bank = USERS;
    end
    bank_reads[tile][bank]++;
    bank_held[tile][bank] += int'(held && request_offset == SPINE_REQUEST);
    contention_reads[contention]++;
    contention_held[contention] += int'(held && request_offset == SPINE_REQUEST);
    if (hits == 0) begin
      engine_never++;
    end else if (hits > 1) begin
      engine_several++;
    end else begin
      engine_offsets[offset < LATENCY_BINS ? offset : LATENCY_BINS - 1]++;
      bank_offset_min[tile][bank] = offset < bank_offset_min[tile][bank] ? offset : bank_offset_min[tile][bank];
      bank_offset_max[tile][bank] = offset > bank_offset_max[tile][bank] ? offset : bank_offset_max[tile][bank];
    end
    if (request_offset != SPINE_REQUEST) begin
      fail(ENGINE_TIMING, $sformatf("engine %0d: read of user %0d tap %0d reached the tile pins after %0d cycles",
                                    engine, user, tap, request_offset));
    end
    if (!held) begin
      fail(ENGINE_TIMING, $sformatf("engine %0d: read of user %0d tap %0d not in the data register %0d cycles later",
                                    engine, user, tap, READ_LATENCY));
    end
  endfunction

  // One line for each tile and bank: reads, reads held at exactly 10 cycles,
  // and the range of single-match offsets.
  function automatic void engine_table();
    string bank_name;
    $display("engine reads by tile and bank (reads, held at %0d cycles, offsets)", READ_LATENCY);
    for (int t = 0; t < TILES; t++) begin
      for (int b = 0; b <= USERS; b++) begin
        if (bank_reads[t][b] == 0) begin
          continue;
        end
        bank_name = b == USERS ? "peak   " : $sformatf("bank %2d", b);
        if (bank_offset_max[t][b] < 0) begin
          $display("engine tile %0d %s %5d reads %5d held, no single match", t, bank_name,
                   bank_reads[t][b], bank_held[t][b]);
        end else begin
          $display("engine tile %0d %s %5d reads %5d held, offsets %0d to %0d", t, bank_name,
                   bank_reads[t][b], bank_held[t][b], bank_offset_min[t][b], bank_offset_max[t][b]);
        end
      end
    end
    for (int c = 1; c <= TILES; c++) begin
      $display("engine reads with %0d engines requesting: %0d, %0d held at %0d cycles", c,
               contention_reads[c], contention_held[c], READ_LATENCY);
    end
  endfunction

  // ==========================================================================
  // Result port
  // ==========================================================================

  int result_beats = 0;

  always @(negedge core_clk) begin
    if (checking && res_valid === 1'b1 && res_ready === 1'b1) begin
      if (result_beats >= RECORD_BEATS) begin
        fail(RECORD, $sformatf("result beat %0d beyond the expected records", result_beats));
      end else if (res_data !== records[result_beats] || res_last !== (result_beats % 10 == 9)) begin
        fail(RECORD, $sformatf("result beat %0d is %h last %b, expected %h", result_beats, res_data,
                               res_last, records[result_beats]));
      end
      result_beats++;
    end
  end

  // ==========================================================================
  // APB and ingress
  // ==========================================================================

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    @(negedge apb_pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1) begin
      @(negedge apb_pclk);
    end
    @(negedge apb_pclk);
    read_data = apb_prdata;
    if (apb_pslverr !== 1'b0) begin
      fail(OTHER, $sformatf("APB access to %03h ended with pslverr %b", address, apb_pslverr));
    end
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic commit_config();
    logic [31:0] status;
    int          polls;
    foreach (config_writes[i]) begin
      apb_access(1'b1, config_writes[i][43:32], config_writes[i][31:0], status);
    end
    apb_access(1'b1, REG_COMMIT, 32'h1, status);
    polls = 0;
    do begin
      apb_access(1'b0, REG_STATUS, '0, status);
      polls++;
    end while ((status[0] !== 1'b0 || status[1] !== 1'b1) && polls < 40);
    if (polls == 40) begin
      fail(OTHER, $sformatf("commit never completed, STATUS %08h", status));
    end
  endtask

  // Other comb slots carry filler, so that a wrong slot cannot pass.
  logic [31:0] filler = 32'h1234_5678;

  function automatic logic [127:0] ingress_beat(input logic [31:0] re);
    logic [127:0] beat;
    for (int slot = 0; slot < 4; slot++) begin
      filler = filler ^ (filler << 13);
      filler = filler ^ (filler >> 17);
      filler = filler ^ (filler << 5);
      beat[32*slot +: 32] = (2'(slot) == COMB) ? re : filler;
    end
    return beat;
  endfunction

  // A beat is accepted at the rising edge after a falling edge that shows
  // in_ready high.
  task automatic send_symbol();
    int beat;
    beat = 0;
    while (beat < SYMBOL_BEATS) begin
      @(negedge core_clk);
      in_valid = 1'b1;
      in_first = beat == 0;
      in_data  = ingress_beat(symbol_re[beat]);
      if (in_ready === 1'b1) begin
        beat++;
      end
    end
    @(negedge core_clk);
    in_valid = 1'b0;
    in_first = 1'b0;
  endtask

  // ==========================================================================
  // Sequence and summary
  // ==========================================================================

  // The design's own assertions stay off, so that the RTL and the netlists
  // are judged by the same checks, those of this bench.
  initial begin
    $assertoff;
    foreach (bank_reads[t, b]) begin
      bank_reads[t][b]      = 0;
      bank_held[t][b]       = 0;
      bank_offset_min[t][b] = LATENCY_BINS;
      bank_offset_max[t][b] = -1;
    end
    foreach (contention_reads[c]) begin
      contention_reads[c] = 0;
      contention_held[c]  = 0;
    end
    foreach (latency_total[l]) begin
      latency_total[l] = 0;
      engine_offsets[l] = 0;
    end
    foreach (failures[c]) begin
      failures[c] = 0;
    end

    // both resets from power-up, each longer than its minimum
    fork
      begin
        repeat (CORE_RESET_MIN + 4) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (APB_RESET_MIN + 1) @(negedge apb_pclk);
        apb_presetn = 1'b1;
      end
    join
    repeat (4) @(negedge apb_pclk);
    checking = 1'b1;

    commit_config();
    send_symbol();
    while (result_beats < RECORD_BEATS && cycle < TIMEOUT_CYCLES) begin
      @(negedge core_clk);
    end
    repeat (SETTLE_CYCLES) @(negedge core_clk);

    // coverage of every tile, active bank and tap
    g_tile[0].summarize();
    g_tile[1].summarize();
    g_tile[2].summarize();
    g_tile[3].summarize();

    $display("tap reads %0d over %0d distinct bank words, peak reads %0d", total_reads, distinct,
             peak_total);
    foreach (latency_total[l]) begin
      if (latency_total[l] != 0) begin
        $display("tile pin latency %0d cycles: %0d reads", l, latency_total[l]);
      end
    end
    $display("engine side: %0d reads, %0d never in the data register, %0d there at several offsets",
             engine_reads, engine_never, engine_several);
    foreach (engine_offsets[l]) begin
      if (engine_offsets[l] != 0) begin
        $display("request register to data register %0d cycles: %0d reads", l, engine_offsets[l]);
      end
    end
    engine_table();
    if (engine_reads == 0) begin
      fail(ENGINE_TIMING, "the engine probe saw no read");
    end
    $display("result beats %0d of %0d", result_beats, RECORD_BEATS);
    if (result_beats != RECORD_BEATS) begin
      fail(RECORD, "records incomplete");
    end
    if (total_reads == 0) begin
      fail(TILE_TIMING, "no tap read seen at the tile pins");
    end

    $display("failed checks: tile timing %0d, tile data %0d, engine timing %0d, records %0d, other %0d",
             failures[TILE_TIMING], failures[TILE_DATA], failures[ENGINE_TIMING], failures[RECORD],
             failures[OTHER]);
    if (errors == 0) begin
      $display("LATENCY PASS");
      $finish;
    end else begin
      $display("LATENCY FAIL: %0d errors", errors);
      $fatal(1, "tap read latency bench failed");
    end
  end

endmodule
