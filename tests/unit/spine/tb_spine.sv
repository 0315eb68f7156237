// ============================================================================
// tb_spine.sv : spine units against four behavioural tiles
// ============================================================================

`timescale 1ns / 1ps

module tb_spine;

  import srse_pkg::*;

  `include "counts.vh"

  parameter int TILE_LATENCY = 5;

  localparam int TIMEOUT = 400000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  always #0.5 clk = !clk;

  // ==========================================================================
  // Spine units
  // ==========================================================================

  logic                   sym_valid;
  logic                   sym_set;
  symbol_t                sym_info;
  logic [1:0]             set_release;
  logic [3:0]             tile_ctl_start;
  logic [3:0]             tile_ctl_set;
  logic [3:0]             tile_ctl_done;
  logic [3:0]             tile_ctl_idle;
  logic [3:0]             tile_cor_valid;
  logic [3:0][47:0]       tile_cor_data;
  logic [3:0]             tile_tr_req;
  logic [3:0]             tile_tr_peak;
  logic [3:0][3:0]        tile_tr_user;
  logic [3:0][5:0]        tile_tr_tap;
  logic [3:0]             tile_tr_valid;
  logic [3:0][255:0]      tile_tr_data;

  table_t                 engine_table;
  symbol_t                report_symbol;
  logic                   profile_start;
  logic                   ls_start;
  logic                   report_start;
  logic [3:0]             pass_done;
  logic [3:0][2:0][5:0]   peak_tap;
  logic [3:0]             correction_valid;
  logic [3:0][63:0]       correction_data;
  logic [3:0]             correction_ready;
  logic                   symbol_done;
  logic [1:0]             slot;

  logic [3:0]             read_req;
  logic [3:0]             read_peak;
  logic [3:0][3:0]        read_user;
  logic [3:0][5:0]        read_tap;
  logic [3:0]             read_valid;
  logic [3:0][255:0]      read_data;

  logic [3:0]             report_valid;
  logic [3:0][5:0]        report_first;
  logic [3:0][5:0]        report_peak;
  logic [3:0]             report_detected;
  logic [3:0][7:0]        report_fraction;
  logic [3:0][31:0]       report_peak_power;
  logic [3:0][31:0]       report_noise_power;
  logic [3:0]             report_take;
  logic [3:0]             report_tap_valid;
  logic [3:0][31:0]       report_tap_data;

  logic                   res_valid;
  logic                   res_ready;
  logic                   res_last;
  logic [63:0]            res_data;

  srse_sequencer u_sequencer (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .sym_valid        (sym_valid),
    .sym_set          (sym_set),
    .sym_info         (sym_info),
    .set_release      (set_release),
    .tile_ctl_start   (tile_ctl_start),
    .tile_ctl_set     (tile_ctl_set),
    .tile_ctl_done    (tile_ctl_done),
    .tile_ctl_idle    (tile_ctl_idle),
    .tile_cor_valid   (tile_cor_valid),
    .tile_cor_data    (tile_cor_data),
    .engine_table     (engine_table),
    .profile_start    (profile_start),
    .ls_start         (ls_start),
    .report_start     (report_start),
    .pass_done        (pass_done),
    .peak_tap         (peak_tap),
    .correction_valid (correction_valid),
    .correction_data  (correction_data),
    .correction_ready (correction_ready),
    .report_symbol    (report_symbol),
    .symbol_done      (symbol_done)
  );

  for (genvar e = 0; e < 4; e++) begin : g_engine
    srse_engine #(
      .INDEX (e)
    ) u_engine (
      .clk                (clk),
      .rst                (rst),
      .scan_en            (scan_en),
      .tbl                (engine_table),
      .profile_start      (profile_start),
      .ls_start           (ls_start),
      .report_start       (report_start),
      .pass_done          (pass_done[e]),
      .peak_tap           (peak_tap[e]),
      .slot               (slot),
      .read_req           (read_req[e]),
      .read_peak          (read_peak[e]),
      .read_user          (read_user[e]),
      .read_tap           (read_tap[e]),
      .read_valid         (read_valid[e]),
      .read_data          (read_data[e]),
      .correction_valid   (correction_valid[e]),
      .correction_data    (correction_data[e]),
      .correction_ready   (correction_ready[e]),
      .report_valid       (report_valid[e]),
      .report_first       (report_first[e]),
      .report_peak        (report_peak[e]),
      .report_detected    (report_detected[e]),
      .report_fraction    (report_fraction[e]),
      .report_peak_power  (report_peak_power[e]),
      .report_noise_power (report_noise_power[e]),
      .report_take        (report_take[e]),
      .report_tap_valid   (report_tap_valid[e]),
      .report_tap_data    (report_tap_data[e])
    );
  end

  srse_xbar u_xbar (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .engine_req    (read_req),
    .engine_peak   (read_peak),
    .engine_user   (read_user),
    .engine_tap    (read_tap),
    .engine_valid  (read_valid),
    .engine_data   (read_data),
    .slot          (slot),
    .tile_tr_req   (tile_tr_req),
    .tile_tr_peak  (tile_tr_peak),
    .tile_tr_user  (tile_tr_user),
    .tile_tr_tap   (tile_tr_tap),
    .tile_tr_valid (tile_tr_valid),
    .tile_tr_data  (tile_tr_data)
  );

  srse_result u_result (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .report_symbol      (report_symbol),
    .report_start       (report_start),
    .symbol_done        (symbol_done),
    .report_valid       (report_valid),
    .report_first       (report_first),
    .report_peak        (report_peak),
    .report_detected    (report_detected),
    .report_fraction    (report_fraction),
    .report_peak_power  (report_peak_power),
    .report_noise_power (report_noise_power),
    .report_take        (report_take),
    .report_tap_valid   (report_tap_valid),
    .report_tap_data    (report_tap_data),
    .res_valid          (res_valid),
    .res_ready          (res_ready),
    .res_last           (res_last),
    .res_data           (res_data)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [95:0]   symbols [SYMBOLS];
  logic [255:0]  vectors [SYMBOLS * 4 * 12 * 64];
  logic [63:0]   expected [BEATS];

  initial begin
    $readmemh("symbols.hex", symbols);
    $readmemh("taps.hex", vectors);
    $readmemh("records.hex", expected);
  end

  // ==========================================================================
  // Tiles
  // ==========================================================================

  logic [255:0]  taps  [4][12][64];
  logic [255:0]  peaks [4][12];
  int            window_symbol = 0;
  int            queue_peak = 0;

  function automatic logic [15:0] sat16(input longint value);
    if (value > 32767) begin
      return 16'h7FFF;
    end
    if (value < -32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic void apply(input int t, input logic [47:0] word);
    int      user;
    int      tap;
    int      source;
    longint  l_re;
    longint  l_im;
    longint  x_re;
    longint  x_im;
    longint  z_re;
    longint  z_im;
    longint  c_re;
    longint  c_im;
    user = int'(word[3:0]);
    tap  = int'(word[9:4]);
    if (word[47:46] == 2'b01) begin
      peaks[t][user] = taps[t][user][tap];
    end else if (word[47:46] == 2'b10) begin
      source = int'(word[13:10]);
      l_re   = longint'($signed(word[29:14]));
      l_im   = longint'($signed(word[45:30]));
      for (int lane = 0; lane < 8; lane++) begin
        x_re = longint'($signed(peaks[t][source][32*lane +: 16]));
        x_im = longint'($signed(peaks[t][source][32*lane+16 +: 16]));
        z_re = longint'($signed(taps[t][user][tap][32*lane +: 16]));
        z_im = longint'($signed(taps[t][user][tap][32*lane+16 +: 16]));
        c_re = (l_re * x_re - l_im * x_im + 8192) >>> 14;
        c_im = (l_re * x_im + l_im * x_re + 8192) >>> 14;
        taps[t][user][tap][32*lane +: 16]    = sat16(z_re - c_re);
        taps[t][user][tap][32*lane+16 +: 16] = sat16(z_im - c_im);
      end
    end else begin
      $error("tile %0d: correction word %h has no kind", t, word);
    end
  endfunction

  for (genvar t = 0; t < 4; t++) begin : g_tile
    logic [TILE_LATENCY-1:0]  valid_pipe;
    logic [255:0]             data_pipe [TILE_LATENCY];
    logic                     cor_valid;
    logic [47:0]              cor_data;
    logic [47:0]              cor_queue [$];
    logic [3:0]               apply_busy;
    int                       done_count;

    assign tile_tr_valid[t] = valid_pipe[TILE_LATENCY-1];
    assign tile_tr_data[t]  = data_pipe[TILE_LATENCY-1];

    // reads answered a fixed number of cycles after the request pins
    always_ff @(posedge clk) begin
      if (rst) begin
        valid_pipe <= '0;
      end else begin
        valid_pipe <= {valid_pipe[TILE_LATENCY-2:0], tile_tr_req[t]};
      end
      data_pipe[0] <= tile_tr_peak[t] ? peaks[t][tile_tr_user[t]] :
                                         taps[t][tile_tr_user[t]][tile_tr_tap[t]];
      for (int i = 1; i < TILE_LATENCY; i++) begin
        data_pipe[i] <= data_pipe[i-1];
      end
    end

    // correction queue, applied in cycles without a read
    always_ff @(posedge clk) begin
      if (rst) begin
        cor_valid     <= 1'b0;
        apply_busy    <= '0;
        tile_ctl_idle[t] <= 1'b1;
        cor_queue.delete();
      end else begin
        cor_valid  <= tile_cor_valid[t];
        cor_data   <= tile_cor_data[t];
        apply_busy <= {apply_busy[2:0], 1'b0};
        if (cor_valid) begin
          cor_queue.push_back(cor_data);
        end
        if (cor_queue.size() > 16) begin
          $error("tile %0d: correction queue overflow", t);
        end
        if (cor_queue.size() > queue_peak) begin
          queue_peak = cor_queue.size();
        end
        if (cor_queue.size() != 0 && !tile_tr_req[t] && ($urandom % 3 != 0)) begin
          apply(t, cor_queue.pop_front());
          apply_busy[0] <= 1'b1;
        end
        tile_ctl_idle[t] <= cor_queue.size() == 0 && !cor_valid && apply_busy == '0;
      end
    end

    // transform and window cut, modelled as a delay and a load of the taps
    always_ff @(posedge clk) begin
      tile_ctl_done[t] <= 1'b0;
      if (rst) begin
        done_count <= 0;
      end else if (tile_ctl_start[t]) begin
        done_count <= 30 + 7 * t;
      end else if (done_count > 1) begin
        done_count <= done_count - 1;
      end else if (done_count == 1) begin
        done_count       <= 0;
        tile_ctl_done[t] <= 1'b1;
        for (int u = 0; u < 12; u++) begin
          for (int i = 0; i < 64; i++) begin
            taps[t][u][i] = vectors[((window_symbol * 4 + t) * 12 + u) * 64 + i];
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst && tile_ctl_done[3]) begin
      window_symbol <= window_symbol + 1;
    end
  end

  // ==========================================================================
  // Symbols from the router
  // ==========================================================================

  logic [1:0]  set_busy;
  int          sent = 0;

  always_ff @(posedge clk) begin
    sym_valid <= 1'b0;
    if (rst) begin
      set_busy <= '0;
    end else begin
      set_busy <= set_busy & ~set_release;
      if (sent < SYMBOLS && !set_busy[sent % 2] && !sym_valid) begin
        sym_valid           <= 1'b1;
        sym_set             <= 1'(sent % 2);
        sym_info            <= symbols[sent];
        set_busy[sent % 2]  <= 1'b1;
        sent                <= sent + 1;
      end
    end
  end

  // ==========================================================================
  // Result port and checks
  // ==========================================================================

  int beat = 0;
  int errors = 0;
  int cycle = 0;
  int stall = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // res_ready pattern of each symbol, chosen by its number. Symbol 0 sees no
  // stall, so that its report timing stays comparable.
  localparam int PATTERNS = 6;

  int  ready_run = 0;
  logic ready_level = 1'b1;

  function automatic int pattern_of(input int index);
    return int'(expected[index - index % 10][15:8]) % PATTERNS;
  endfunction

  always_ff @(posedge clk) begin
    if (beat < BEATS) begin
      case (pattern_of(beat))
        1: begin
          // random with one long stall inside the first record
          if (beat % 10 == 3 && stall < 600) begin
            res_ready <= 1'b0;
            stall     <= stall + 1;
          end else begin
            res_ready <= ($urandom % 4) != 0;
          end
        end
        2: res_ready <= ($urandom % 2) != 0;
        3: res_ready <= !res_ready;
        4: begin
          // runs of 1 to 40 cycles at one level
          if (ready_run == 0) begin
            ready_level <= !ready_level;
            ready_run   <= 1 + int'($urandom % 40);
          end else begin
            ready_run <= ready_run - 1;
          end
          res_ready <= ready_level;
        end
        5: res_ready <= ($urandom % 8) == 0;
        default: res_ready <= 1'b1;
      endcase
    end else begin
      res_ready <= 1'b1;
    end
  end

  // ==========================================================================
  // Result port protocol
  // ==========================================================================

  logic         held_valid;
  logic [64:0]  held_beat;
  logic         port_waiting;
  int           protocol_errors = 0;
  int           refused = 0;
  int           full_rate = 0;

  // A beat refused at the pins must stay unchanged, and the port may not
  // idle while a beat waits behind it and res_ready was high.
  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid   <= 1'b0;
      port_waiting <= 1'b0;
    end else begin
      held_valid   <= res_valid && !res_ready;
      held_beat    <= {res_last, res_data};
      port_waiting <= res_ready && (u_result.stored != '0 || u_result.skid_valid);
      if (held_valid && (!res_valid || {res_last, res_data} !== held_beat)) begin
        if (protocol_errors < 10) begin
          $display("PROTOCOL beat %0d changed or withdrawn while refused", beat);
        end
        protocol_errors <= protocol_errors + 1;
      end
      if (port_waiting && !res_valid) begin
        if (protocol_errors < 10) begin
          $display("PROTOCOL beat %0d waits behind an idle port", beat);
        end
        protocol_errors <= protocol_errors + 1;
      end
      if (res_valid && !res_ready) begin
        refused <= refused + 1;
      end
      if (port_waiting && res_valid && res_ready) begin
        full_rate <= full_rate + 1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && res_valid && res_ready) begin
      if (beat >= BEATS) begin
        $error("beat %0d beyond the expected records", beat);
        errors <= errors + 1;
      end else if (res_data !== expected[beat] || res_last !== (beat % 10 == 9)) begin
        if (errors < 20) begin
          $display("MISMATCH beat %0d (record %0d beat %0d): got %h last %b, expected %h",
                   beat, beat / 10, beat % 10, res_data, res_last, expected[beat]);
        end
        errors <= errors + 1;
      end
      beat <= beat + 1;
    end
  end

  // ==========================================================================
  // Engine surroundings
  // ==========================================================================

  // The report condition proof of the engine takes these as given: one pass
  // start at a time into an idle engine, a table that holds while a pass
  // runs or a report waits, and a take only on the cycle after a report.
  int      surround_errors = 0;
  int      surround_starts = 0;
  int      surround_takes = 0;
  logic    surround_settled = 1'b0;
  table_t  last_table;
  logic    last_rst;
  logic [3:0] last_report_valid;
  logic [3:0] engine_busy;
  logic [3:0] engine_idle;

  for (genvar e = 0; e < 4; e++) begin : g_surround
    assign engine_busy[e] = g_engine[e].u_engine.run_profile || g_engine[e].u_engine.run_ls ||
                            g_engine[e].u_engine.run_report || g_engine[e].u_engine.figures_pending ||
                            g_engine[e].u_engine.streaming;
    assign engine_idle[e] = !engine_busy[e] && !g_engine[e].u_engine.u_read_issue.stream_on &&
                            !g_engine[e].u_engine.u_read_issue.frame_on &&
                            !g_engine[e].u_engine.u_read_issue.burst_pending &&
                            !g_engine[e].u_engine.u_read_issue.burst_on &&
                            !g_engine[e].u_engine.read_req && g_engine[e].u_engine.tag_valid == '0 &&
                            g_engine[e].u_engine.power_valid == '0 && !g_engine[e].u_engine.event_valid &&
                            !g_engine[e].u_engine.u_first_path.search_close &&
                            !g_engine[e].u_engine.u_first_path.resolve_pending &&
                            !g_engine[e].u_engine.resolve;
  end

  always_ff @(posedge clk) begin
    if (rst) surround_settled <= 1'b1;
    last_table        <= engine_table;
    last_rst          <= rst;
    last_report_valid <= report_valid;
    if (surround_settled) begin
      if (32'(profile_start) + 32'(ls_start) + 32'(report_start) > 1) begin
        $display("FAIL: cycle %0d: two pass starts at once", cycle);
        surround_errors <= surround_errors + 1;
      end
      if (profile_start || ls_start || report_start) begin
        surround_starts <= surround_starts + 1;
        if (engine_idle != 4'hF) begin
          $display("FAIL: cycle %0d: pass start into engines %b not idle", cycle, ~engine_idle);
          surround_errors <= surround_errors + 1;
        end
      end
      if (engine_busy != '0 && engine_table != last_table) begin
        $display("FAIL: cycle %0d: table changed with engines %b busy", cycle, engine_busy);
        surround_errors <= surround_errors + 1;
      end
      for (int e = 0; e < 4; e++) begin
        if (report_take[e]) begin
          surround_takes <= surround_takes + 1;
          if (!last_report_valid[e] || last_rst) begin
            $display("FAIL: cycle %0d: engine %0d taken without a report on the cycle before", cycle, e);
            surround_errors <= surround_errors + 1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Phase timing of the first symbol
  // ==========================================================================

  int  phase_start = 0;
  int  profile_cycles [$];
  int  capture_cycles [$];
  int  ls_cycles [$];
  int  report_cycles = 0;
  int  window_start_cycle = 0;
  int  done_symbols = 0;
  int  done_errors = 0;
  int  reported;

  // The spine's outputs hold their start values until the first edge in
  // reset, so nothing is counted or timed before reset ends.
  always_ff @(posedge clk) begin
    if (!rst && done_symbols == 0) begin
      if (tile_ctl_start[0]) begin
        window_start_cycle <= cycle;
      end
      if (profile_start || ls_start || report_start) begin
        phase_start <= cycle;
      end
      if (u_sequencer.state == u_sequencer.PROFILE_WAIT && pass_done != '0 &&
          (u_sequencer.engines_done | pass_done) == 4'hF) begin
        profile_cycles.push_back(cycle - phase_start + 1);
        phase_start <= cycle + 1;
      end
      if (ls_start && profile_cycles.size() > 0) begin
        capture_cycles.push_back(cycle - phase_start);
      end
      if (u_sequencer.state == u_sequencer.DRAIN_IDLE && tile_ctl_idle == 4'hF &&
          u_sequencer.after_ls) begin
        ls_cycles.push_back(cycle - phase_start + 1);
      end
    end
    if (!rst && symbol_done) begin
      if (beat % 10 != 0 || beat == 0 ||
          (beat < BEATS && expected[beat][15:8] == expected[beat - 10][15:8])) begin
        $display("FAIL: symbol_done after beat %0d, which ends no symbol", beat);
        done_errors <= done_errors + 1;
      end
      if (done_symbols == 0) begin
        report_cycles <= cycle - phase_start;
        $display("TIMING symbol 0 (12 users, 3 iterations), from ctl_start to last beat: %0d",
                 cycle - window_start_cycle);
      end
      done_symbols <= done_symbols + 1;
    end
  end

  initial begin
    repeat (20) @(posedge clk);
    rst <= 1'b0;
    wait (beat == BEATS || cycle == TIMEOUT);
    repeat (50) @(posedge clk);
    foreach (profile_cycles[i]) begin
      $display("TIMING profile pass %0d: %0d cycles", i, profile_cycles[i]);
    end
    foreach (capture_cycles[i]) begin
      $display("TIMING capture and drain %0d: %0d cycles", i, capture_cycles[i]);
    end
    foreach (ls_cycles[i]) begin
      $display("TIMING LS pass and drain %0d: %0d cycles", i, ls_cycles[i]);
    end
    $display("TIMING report pass: %0d cycles", report_cycles);
    $display("peak correction queue depth %0d", queue_peak);
    $display("result port: %0d refused beat cycles, %0d back-to-back accepts", refused, full_rate);
    if (beat != BEATS) begin
      $display("FAIL: %0d of %0d beats after %0d cycles", beat, BEATS, cycle);
      $fatal(1);
    end
    reported = 0;
    for (int r = 0; r < BEATS / 10; r++) begin
      if (r == 0 || expected[10 * r][15:8] != expected[10 * r - 10][15:8]) begin
        reported++;
      end
    end
    if (done_symbols != reported) begin
      $display("FAIL: %0d symbol_done pulses for %0d reported symbols", done_symbols, reported);
      $fatal(1);
    end
    if (done_errors != 0) begin
      $display("FAIL: %0d symbol_done pulses out of place", done_errors);
      $fatal(1);
    end
    if (protocol_errors != 0) begin
      $display("FAIL: %0d result port protocol errors", protocol_errors);
      $fatal(1);
    end
    if (refused == 0 || full_rate == 0) begin
      $display("FAIL: the res_ready patterns did not stall and then drain the port");
      $fatal(1);
    end
    if (errors != 0) begin
      $display("FAIL: %0d of %0d beats differ", errors, BEATS);
      $fatal(1);
    end
    $display("engine surroundings: %0d pass starts and %0d takes checked", surround_starts, surround_takes);
    if (surround_errors != 0 || surround_starts == 0 || surround_takes == 0) begin
      $display("FAIL: %0d engine surroundings errors", surround_errors);
      $fatal(1);
    end
    $display("PASS: %0d records of %0d symbols equal the model", BEATS / 10, SYMBOLS);
    $finish;
  end

endmodule
