// ============================================================================
// engine_check.sv : report condition of an engine under its spine
// ============================================================================

module engine_check
  import srse_pkg::*;
#(
  parameter int INDEX = 3
) (
  input  logic             clk,
  input  logic             rst,
  input  table_t           tbl,
  input  logic             profile_start,
  input  logic             ls_start,
  input  logic             report_start,
  input  logic [1:0]       slot,
  input  logic             read_valid,
  input  logic [255:0]     read_data,
  input  logic             correction_ready,
  input  logic             report_take
);

  localparam logic [1:0] KIND_PROFILE = 2'd0;
  localparam logic [1:0] KIND_FIRST   = 2'd3;

  typedef struct packed {
    logic [1:0] kind;
    logic       last;
    logic [1:0] user;
    logic [5:0] tap;
    logic [1:0] index;
  } tag_t;

  logic                 pass_done;
  logic [2:0][5:0]      peak_tap;
  logic                 read_req;
  logic                 read_peak;
  logic [3:0]           read_user;
  logic [5:0]           read_tap;
  logic                 correction_valid;
  logic [63:0]          correction_data;
  logic                 report_valid;
  logic [5:0]           report_first;
  logic [5:0]           report_peak;
  logic                 report_detected;
  logic [7:0]           report_fraction;
  logic [31:0]          report_peak_power;
  logic [31:0]          report_noise_power;
  logic                 report_tap_valid;
  logic [31:0]          report_tap_data;

  srse_engine #(
    .INDEX (INDEX)
  ) u_engine (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (1'b0),
    .tbl                (tbl),
    .profile_start      (profile_start),
    .ls_start           (ls_start),
    .report_start       (report_start),
    .pass_done          (pass_done),
    .peak_tap           (peak_tap),
    .slot               (slot),
    .read_req           (read_req),
    .read_peak          (read_peak),
    .read_user          (read_user),
    .read_tap           (read_tap),
    .read_valid         (read_valid),
    .read_data          (read_data),
    .correction_valid   (correction_valid),
    .correction_data    (correction_data),
    .correction_ready   (correction_ready),
    .report_valid       (report_valid),
    .report_first       (report_first),
    .report_peak        (report_peak),
    .report_detected    (report_detected),
    .report_fraction    (report_fraction),
    .report_peak_power  (report_peak_power),
    .report_noise_power (report_noise_power),
    .report_take        (report_take),
    .report_tap_valid   (report_tap_valid),
    .report_tap_data    (report_tap_data)
  );

  // ==========================================================================
  // Engine state
  // ==========================================================================

  logic        figures_pending;
  logic        fraction_ready;
  logic        fraction_setup;
  logic [3:0]  words_loaded;
  logic        streaming;
  logic        run_profile;
  logic        run_ls;
  logic        run_report;
  logic        stream_on;
  logic        stream_search;
  logic [7:0]  stream_count;
  logic [1:0]  stream_user;
  logic        burst_pending;
  logic        burst_on;
  logic [1:0]  burst_count;
  logic        engine_busy;
  logic        engine_idle;

  assign figures_pending = u_engine.figures_pending;
  assign fraction_ready  = u_engine.fraction_ready;
  assign fraction_setup  = u_engine.fraction_setup;
  assign words_loaded    = u_engine.words_loaded;
  assign streaming       = u_engine.streaming;
  assign run_profile     = u_engine.run_profile;
  assign run_ls          = u_engine.run_ls;
  assign run_report      = u_engine.run_report;
  assign stream_on       = u_engine.u_read_issue.stream_on;
  assign stream_search   = u_engine.u_read_issue.stream_search;
  assign stream_count    = u_engine.u_read_issue.stream_count;
  assign stream_user     = u_engine.u_read_issue.stream_user;
  assign burst_pending   = u_engine.u_read_issue.burst_pending;
  assign burst_on        = u_engine.u_read_issue.burst_on;
  assign burst_count     = u_engine.u_read_issue.burst_count;

  // Read tags of every stage, odd stages of the delay line and stage 1 of
  // the power line hold the complement.
  tag_t [10:0] read_tag;
  logic [10:0] read_stage;
  tag_t [2:0]  power_tag;

  always_comb begin
    read_tag[0]   = tag_t'(u_engine.request_tag);
    read_stage[0] = read_req;
    for (int i = 0; i < 10; i++) begin
      read_tag[i + 1]   = (i % 2 == 1) ? tag_t'(~u_engine.tag_delay[i]) : tag_t'(u_engine.tag_delay[i]);
      read_stage[i + 1] = u_engine.tag_valid[i];
    end
    for (int k = 0; k < 3; k++) begin
      power_tag[k] = (k == 1) ? tag_t'(~u_engine.power_tag[k]) : tag_t'(u_engine.power_tag[k]);
    end
  end

  // last read of a user's search sweep, stage by stage up to the resolve
  // pulse; a profile read's index marks the search sweep
  logic [17:0] final_read;
  logic [10:0] first_read;

  always_comb begin
    for (int s = 0; s <= 10; s++) begin
      final_read[s] = read_stage[s] && read_tag[s].kind == KIND_PROFILE && read_tag[s].last &&
                      read_tag[s].tap == 6'd31 && read_tag[s].index[0];
      first_read[s] = read_stage[s] && read_tag[s].kind == KIND_FIRST;
    end
    for (int k = 0; k < 3; k++) begin
      final_read[11 + k] = u_engine.power_valid[k] && power_tag[k].kind == KIND_PROFILE &&
                           power_tag[k].last && power_tag[k].tap == 6'd31 && power_tag[k].index[0];
    end
    final_read[14] = u_engine.event_valid && u_engine.event_tag.kind == KIND_PROFILE &&
                     u_engine.event_tag.tap == 6'd31 && u_engine.event_tag.index[0];
    final_read[15] = u_engine.u_first_path.search_close;
    final_read[16] = u_engine.u_first_path.resolve_pending;
    final_read[17] = u_engine.resolve;
  end

  assign engine_busy = run_profile || run_ls || run_report || figures_pending || streaming;
  assign engine_idle = !engine_busy && !stream_on && !u_engine.u_read_issue.frame_on &&
                       !burst_pending && !burst_on && read_stage == '0 &&
                       u_engine.power_valid == '0 && !u_engine.event_valid &&
                       !u_engine.u_first_path.search_close &&
                       !u_engine.u_first_path.resolve_pending && !u_engine.resolve;

  // ==========================================================================
  // Surroundings
  // ==========================================================================

  logic   settled = 1'b0;
  logic   last_report_valid;
  logic   last_rst;
  table_t last_tbl;

  always_ff @(posedge clk) begin
    if (rst) settled <= 1'b1;
    last_report_valid <= report_valid;
    last_rst          <= rst;
    last_tbl          <= tbl;
  end

  always_comb begin
    if (!settled) assume (rst);
    if (settled) begin
      // one pass start at a time, each into an idle engine
      assume (32'(profile_start) + 32'(ls_start) + 32'(report_start) <= 1);
      if (profile_start || ls_start || report_start) assume (engine_idle);

      // the table holds while a pass runs or a report waits
      if (engine_busy) assume (tbl == last_tbl);

`ifndef FREE_TAKE
      // a take answers a report seen on the cycle before
      if (report_take) assume (last_report_valid && !last_rst);
`endif
    end
  end

  // ==========================================================================
  // Report condition
  // ==========================================================================

  // cycles since the last resolve, on the engine's own clock
  logic [4:0] since;

  always_ff @(posedge clk) begin
    if (u_engine.clock_enable) begin
      if (u_engine.resolve) begin
        since <= 5'd0;
      end else if (since != 5'd31) begin
        since <= since + 5'd1;
      end
    end
  end

  function automatic logic [1:0] users_from(input logic [2:0] active, input logic [1:0] from);
    logic [1:0] count;
    count = '0;
    for (int j = 0; j < 3; j++) begin
      if (active[j] && 2'(j) >= from) count = count + 2'd1;
    end
    return count;
  endfunction

  always_comb begin
    if (settled) begin
`ifdef REACH
      cover (run_report && read_req);
      cover (run_report && read_stage[3] && stream_count >= 8'd3);
`endif

      // the mutant's term is implied by the rest of the condition
      if (words_loaded == 4'hF && !streaming) assert (figures_pending && fraction_ready);

      // reports in flight
      if (burst_pending || burst_on || first_read != '0 || words_loaded != '0 || fraction_setup || streaming) begin
        assert (figures_pending);
      end
      if (figures_pending) begin
        assert (run_report);
        assert (final_read == '0);
        assert (!(stream_on && stream_search && stream_count > 8'd128));
      end

      // the search sweep, taps 0 to 31 again, only in the report pass
      if (stream_on && stream_search) assert (run_report && stream_count[7]);
      if (streaming) begin
        assert (fraction_ready && words_loaded == 4'hF && !burst_pending && first_read == '0);
      end

      // one final read at a time, each ahead of the next user's search sweep
      assert ((final_read & (final_read - 18'd1)) == '0);
      for (int s = 0; s <= 17; s++) begin
        if (final_read[s] && stream_on) assert (!stream_search && stream_count <= 8'(s));
      end
      if (final_read[15] || final_read[16] || final_read[17]) assert (run_report);

      // users still to be reported
      assert (32'(run_profile) + 32'(run_ls) + 32'(run_report) <= 1);
      if ((run_profile || run_report) && stream_on) begin
        assert (stream_user != 2'd3 && u_engine.owned_active[stream_user]);
      end
      if (run_report) begin
        assert (u_engine.users_left == 2'(figures_pending) + 2'(final_read != '0) +
                                       (stream_on ? users_from(u_engine.owned_active, stream_user) : 2'd0));
      end

      // fraction divider against the cycles since the resolve
      if (fraction_setup) assert (since == 5'd0);
      if (figures_pending && since == 5'd0) assert (fraction_setup);
      if (figures_pending && !fraction_ready && !fraction_setup) begin
        assert (since >= 5'd1 && since <= 5'd9);
        if (since == 5'd1) begin
          assert (u_engine.u_divide_re.busy && u_engine.u_divide_re.check &&
                  u_engine.u_divide_re.steps_left == 4'd7);
        end else if (since <= 5'd8) begin
          assert (u_engine.u_divide_re.busy && !u_engine.u_divide_re.check &&
                  u_engine.u_divide_re.steps_left == 4'(9 - since));
        end else begin
          assert (u_engine.u_divide_re.done);
        end
      end

      // first-path words against the same count
      for (int s = 0; s <= 10; s++) begin
        if (first_read[s]) assert (since >= 5'(s + 1));
      end
      if (words_loaded != '0) assert (since >= 5'd12);

      // each of the four burst words is issued once, then in flight or loaded
      if (burst_on) assert (burst_pending && burst_count != 2'd0);
      if (figures_pending) begin
        for (int i = 0; i < 4; i++) begin
          logic issued;
          int   copies;
          issued = burst_on ? 2'(i) < burst_count : !burst_pending;
          copies = int'(words_loaded[i]);
          for (int s = 0; s <= 10; s++) begin
            if (first_read[s] && read_tag[s].index == 2'(i)) copies++;
          end
          assert (copies == int'(issued));
        end
      end
    end
  end

endmodule
