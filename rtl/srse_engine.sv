// ============================================================================
// srse_engine.sv : joint engine for profile, LS and report passes
// ============================================================================

module srse_engine #(
  parameter int INDEX = 0
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // pass control
  input  srse_pkg::table_t     tbl,
  input  logic                 profile_start,
  input  logic                 ls_start,
  input  logic                 report_start,
  output logic                 pass_done,
  output logic [2:0][5:0]      peak_tap,

  // tap reads through the crossbar
  input  logic [1:0]           slot,
  output logic                 read_req,
  output logic                 read_peak,
  output logic [3:0]           read_user,
  output logic [5:0]           read_tap,
  input  logic                 read_valid,
  input  logic [255:0]         read_data,

  // correction words
  output logic                 correction_valid,
  output logic [63:0]          correction_data,
  input  logic                 correction_ready,

  // report figures and first-path taps
  output logic                 report_valid,
  output logic [5:0]           report_first,
  output logic [5:0]           report_peak,
  output logic                 report_detected,
  output logic [7:0]           report_fraction,
  output logic [31:0]          report_peak_power,
  output logic [31:0]          report_noise_power,
  input  logic                 report_take,
  output logic                 report_tap_valid,
  output logic [31:0]          report_tap_data
);

  // Read kinds, carried by the tag of every read. A profile read's index
  // marks the search sweep of the report pass.
  localparam logic [1:0] KIND_PROFILE = 2'd0;
  localparam logic [1:0] KIND_PEAK    = 2'd1;
  localparam logic [1:0] KIND_TAP     = 2'd2;
  localparam logic [1:0] KIND_FIRST   = 2'd3;

  typedef struct packed {
    logic [1:0] kind;
    logic       last;
    logic [1:0] user;
    logic [5:0] tap;
    logic [1:0] index;
  } tag_t;

  typedef struct packed {
    logic       first;
    logic       last;
    logic       parity;
  } consume_t;

  logic          engine_clk;
  logic          run_profile;
  logic          run_ls;
  logic          run_report;
  logic [1:0]    users_left;
  logic [2:0]    owned_active;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic          clock_enable;
  logic          neighbour_scan;

  assign clock_enable = run_profile || run_ls || run_report || neighbour_scan || pass_done ||
                        profile_start || ls_start || report_start || rst;

  srse_icg u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (engine_clk)
  );

  // ==========================================================================
  // Neighbours
  // ==========================================================================

  logic [5:0]        pair_valid;
  logic [5:0][3:0]   pair_source;

  srse_neighbours #(
    .INDEX (INDEX)
  ) u_neighbours (
    .clk          (engine_clk),
    .rst          (rst),
    .tbl          (tbl),
    .start        (profile_start),
    .busy         (neighbour_scan),
    .owned_active (owned_active),
    .pair_valid   (pair_valid),
    .pair_source  (pair_source)
  );

  // ==========================================================================
  // Read issue
  // ==========================================================================

  logic          frame_on;
  logic [4:0]    frame_offset;
  logic [1:0]    target_local;
  logic [3:0]    source_user;
  logic [5:0]    target_tap;
  logic [2:0]    frames_open;
  logic [1:0]    burst_tile;
  logic          figures_pending;
  logic [1:0]    figures_user;
  logic          resolve;
  tag_t          request_tag;

  srse_read_issue #(
    .INDEX (INDEX)
  ) u_read_issue (
    .clk           (engine_clk),
    .rst           (rst),
    .slot          (slot),
    .profile_start (profile_start),
    .ls_start      (ls_start),
    .report_start  (report_start),
    .run_report    (run_report),
    .owned_active  (owned_active),
    .pair_valid    (pair_valid),
    .pair_source   (pair_source),
    .slot_busy     (figures_pending),
    .burst_request (resolve),
    .burst_user    (figures_user),
    .burst_tap     (report_first),
    .burst_tile    (burst_tile),
    .read_req      (read_req),
    .read_peak     (read_peak),
    .read_user     (read_user),
    .read_tap      (read_tap),
    .request_kind  (request_tag.kind),
    .request_last  (request_tag.last),
    .request_user  (request_tag.user),
    .request_tap   (request_tag.tap),
    .request_index (request_tag.index),
    .frame_on      (frame_on),
    .frame_offset  (frame_offset),
    .target_local  (target_local),
    .source_user   (source_user),
    .target_tap    (target_tap)
  );

  // ==========================================================================
  // Data register and power unit
  // ==========================================================================

  logic [9:0]    tag_valid;
  tag_t          tag_delay [10];
  logic [255:0]  data_inverse;
  logic [255:0]  data_word;
  logic          data_valid;
  tag_t          data_tag;
  logic [2:0]    power_valid;
  tag_t          power_tag [3];
  logic [34:0]   word_power;
  logic          group_open;
  logic [36:0]   group_sum;
  logic          event_valid;
  tag_t          event_tag;
  logic          accumulate;

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      tag_valid   <= '0;
      power_valid <= '0;
    end else begin
      tag_valid   <= {tag_valid[8:0], read_req};
      power_valid <= {power_valid[1:0], tag_valid[9]};
    end
  end

  // The flops of the library give an inverted output alone. Odd stages of
  // the tag delay hold the complement, so that a stage takes the inverted
  // output of the one before it and needs no inverter.
  always_ff @(posedge engine_clk) begin
    tag_delay[0] <= request_tag;
    for (int i = 1; i < 10; i++) begin
      tag_delay[i] <= tag_t'(~tag_delay[i-1]);
    end
    power_tag[0] <= tag_t'(~tag_delay[9]);
    power_tag[1] <= tag_t'(~power_tag[0]);
    power_tag[2] <= tag_t'(~power_tag[1]);
    data_inverse <= ~read_data;
  end

  // The data register holds the complement for the same reason: it takes
  // the inverted output of the crossbar's return register and gives the
  // power unit and the buffers the true word.
  assign data_word  = ~data_inverse;
  assign data_valid = tag_valid[9];
  assign data_tag   = tag_t'(~tag_delay[9]);

  assert property (@(posedge engine_clk) disable iff (rst !== 1'b0) read_valid == tag_valid[8]);

  srse_power_unit u_power (
    .clk   (engine_clk),
    .word  (data_word),
    .power (word_power)
  );

  // sum over the four tiles of a profile tap or of a peak vector
  assign accumulate = power_valid[2] && (power_tag[2].kind == KIND_PROFILE ||
                                         power_tag[2].kind == KIND_PEAK);

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      group_open  <= 1'b0;
      event_valid <= 1'b0;
    end else begin
      event_valid <= accumulate && power_tag[2].last;
      if (accumulate) begin
        group_open <= !power_tag[2].last;
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (accumulate) begin
      group_sum <= group_open ? group_sum + 37'(word_power) : 37'(word_power);
    end
    if (accumulate && power_tag[2].last) begin
      event_tag <= power_tag[2];
    end
  end

  // ==========================================================================
  // Peak, noise floor and first path
  // ==========================================================================

  logic          profile_event;
  logic          peak_done;
  logic [5:0]    running_peak;
  logic signed [37:0]  fraction_num;
  logic signed [39:0]  fraction_den;

  assign profile_event = event_valid && event_tag.kind == KIND_PROFILE;

  // The table comes from the sequencer's queue across the spine, and its
  // threshold fed the threshold product in the same cycle (-63 to -105 ps
  // on the routed top). A local copy takes that wire out of the product's
  // cycle. The table holds from one symbol's head to the next, so the
  // copy's lag of one cycle never reaches a report.
  logic [7:0] threshold_q;

  always_ff @(posedge clk) begin
    threshold_q <= tbl.threshold;
  end

  srse_first_path u_first_path (
    .clk           (engine_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .report        (run_report),
    .threshold     (threshold_q),
    .event_valid   (profile_event),
    .event_search  (event_tag.index[0]),
    .event_tap     (event_tag.tap),
    .event_power   (group_sum),
    .peak_done     (peak_done),
    .peak_tap      (running_peak),
    .resolve       (resolve),
    .first_tap     (report_first),
    .resolved_peak (report_peak),
    .detected      (report_detected),
    .fraction_num  (fraction_num),
    .fraction_den  (fraction_den),
    .peak_power    (report_peak_power),
    .noise_power   (report_noise_power)
  );

  always_ff @(posedge engine_clk) begin
    if (peak_done && !run_report) begin
      peak_tap[event_tag.user] <= running_peak;
    end
  end

  // ==========================================================================
  // Tap buffers
  // ==========================================================================

  // Buffers 0 and 1 hold peak vector words and 2 and 3 target tap words of
  // alternate tiles in the LS pass. The report pass keeps the four
  // first-path words in them. A buffer shifts one antenna per cycle.
  localparam logic [255:0] EVEN_LANES = {4{32'h0000_0000, 32'hFFFF_FFFF}};

  logic [255:0]  buffer [4];
  logic [3:0]    buffer_load;
  logic [3:0]    buffer_shift;
  logic [1:0]    load_index;
  logic [18:0]   consume_valid;
  logic [4:0]    consume_offset;
  consume_t      consume;
  logic          streaming;
  logic [4:0]    stream_position;
  logic [1:0]    stream_buffer;

  always_comb begin
    case (data_tag.kind)
      KIND_PEAK: load_index = {1'b0, data_tag.index[0]};
      KIND_TAP:  load_index = {1'b1, data_tag.index[0]};
      default:   load_index = data_tag.index;
    endcase
    stream_buffer = stream_position[4:3] - burst_tile;
    for (int b = 0; b < 4; b++) begin
      buffer_load[b]  = data_valid && data_tag.kind != KIND_PROFILE && load_index == 2'(b);
      buffer_shift[b] = (consume_valid[18] && consume.parity == b[0]) ||
                        (streaming && stream_buffer == 2'(b));
    end
  end

  // A buffer loads or shifts in few cycles, so each has its own clock gate.
  for (genvar b = 0; b < 4; b++) begin : g_buffer
    logic          buffer_clk;
    logic [255:0]  word;

    srse_icg u_buffer_gate (
      .clk       (engine_clk),
      .enable    (buffer_load[b] || buffer_shift[b]),
      .scan_en   (scan_en),
      .gated_clk (buffer_clk)
    );

    // Even antenna lanes hold the complement, for the reason given at the
    // tag delay, and antenna 0 leaves through the inverted output.
    always_ff @(posedge buffer_clk) begin
      word <= buffer_load[b] ? data_word ^ EVEN_LANES : ~{32'd0, word[255:32]};
    end

    assign buffer[b] = word ^ EVEN_LANES;
  end

  // Antenna m of a frame is multiplied 18 cycles after the frame's first
  // read, the earliest that puts every word in its buffer in time.
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      consume_valid <= '0;
    end else begin
      consume_valid <= {consume_valid[17:0], frame_on};
    end
  end

  // The frames of a pass follow each other without a gap, so the antenna
  // being multiplied is counted afresh rather than delayed with the frame.
  always_ff @(posedge engine_clk) begin
    if (rst || ls_start) begin
      consume_offset <= '0;
    end else if (consume_valid[18]) begin
      consume_offset <= consume_offset + 5'd1;
    end
  end

  assign consume = '{first: consume_offset == 5'd0, last: consume_offset == 5'd31,
                     parity: consume_offset[3]};

  // ==========================================================================
  // LS numerator
  // ==========================================================================

  logic                num_ready;
  logic signed [37:0]  num_re;
  logic signed [37:0]  num_im;
  logic [36:0]         den;

  srse_lambda_mac u_lambda_mac (
    .clk     (engine_clk),
    .rst     (rst),
    .scan_en (scan_en),
    .valid   (consume_valid[18]),
    .first   (consume.first),
    .last    (consume.last),
    .tap     (buffer[{1'b1, consume.parity}][31:0]),
    .peak    (buffer[{1'b0, consume.parity}][31:0]),
    .ready   (num_ready),
    .num_re  (num_re),
    .num_im  (num_im)
  );

  // loaded once a frame, behind its own clock gate
  logic          den_clk;

  srse_icg u_den_gate (
    .clk       (engine_clk),
    .enable    (event_valid && event_tag.kind == KIND_PEAK),
    .scan_en   (scan_en),
    .gated_clk (den_clk)
  );

  always_ff @(posedge den_clk) begin
    den <= group_sum;
  end

  // ==========================================================================
  // Lambda and correction word
  // ==========================================================================

  logic [1:0]    consume_target;
  logic [3:0]    consume_source;
  logic [5:0]    consume_tap;
  logic [1:0]    divide_target;
  logic [31:0]   correction_lambda;
  logic [3:0]    correction_source;
  logic [5:0]    correction_tap;
  logic [1:0]    correction_target;
  logic [3:0]    divide_source;
  logic [5:0]    divide_tap;
  logic          lambda_zero;
  logic          negative_re;
  logic          negative_im;
  logic          divide_re_done;
  logic          divide_im_done;
  logic [14:0]   magnitude_re;
  logic [14:0]   magnitude_im;
  logic [15:0]   lambda_re;
  logic [15:0]   lambda_im;

  logic          fraction_start;
  logic          divide_re_start;
  logic [37:0]   divide_re_magnitude;
  logic [38:0]   divide_re_divisor;

  always_ff @(posedge engine_clk) begin
    if (consume_valid[18] && consume.first) begin
      consume_target <= target_local;
      consume_source <= source_user;
      consume_tap    <= target_tap;
    end
    if (consume_valid[18] && consume.last) begin
      divide_target <= consume_target;
      divide_source <= consume_source;
      divide_tap    <= consume_tap;
    end
    if (num_ready) begin
      lambda_zero <= den == '0;
      negative_re <= num_re[37];
      negative_im <= num_im[37];
    end
  end

  srse_divider u_divide_re (
    .clk       (engine_clk),
    .rst       (rst),
    .start     (divide_re_start),
    .fraction  (run_report),
    .magnitude (divide_re_magnitude),
    .divisor   (divide_re_divisor),
    .done      (divide_re_done),
    .quotient  (magnitude_re)
  );

  srse_divider u_divide_im (
    .clk       (engine_clk),
    .rst       (rst),
    .start     (num_ready),
    .fraction  (1'b0),
    .magnitude (num_im[37] ? 38'(-num_im) : 38'(num_im)),
    .divisor   (39'(den)),
    .done      (divide_im_done),
    .quotient  (magnitude_im)
  );

  assign lambda_re = lambda_zero ? '0 : (negative_re ? -16'(magnitude_re) : 16'(magnitude_re));
  assign lambda_im = lambda_zero ? '0 : (negative_im ? -16'(magnitude_im) : 16'(magnitude_im));

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      correction_valid <= 1'b0;
    end else if (run_ls && divide_re_done && divide_im_done) begin
      correction_valid <= 1'b1;
    end else if (correction_ready) begin
      correction_valid <= 1'b0;
    end
  end

  // loaded once a frame, behind its own clock gate
  logic          correction_clk;

  srse_icg u_correction_gate (
    .clk       (engine_clk),
    .enable    (run_ls && divide_re_done && divide_im_done),
    .scan_en   (scan_en),
    .gated_clk (correction_clk)
  );

  always_ff @(posedge correction_clk) begin
    correction_lambda <= {lambda_im, lambda_re};
    correction_source <= divide_source;
    correction_tap    <= divide_tap;
    correction_target <= divide_target;
  end

  assign correction_data = {2'b10, 14'd0, correction_lambda, 2'b00, correction_source,
                            correction_tap, correction_target, 2'(INDEX)};

  always_ff @(posedge engine_clk) begin
    if (rst || ls_start) begin
      frames_open <= '0;
    end else begin
      frames_open <= frames_open + 3'(frame_on && frame_offset == 5'd0)
                                 - 3'(correction_valid && correction_ready);
    end
  end

  // ==========================================================================
  // Report slot
  // ==========================================================================

  logic                fraction_setup;
  logic                fraction_ready;
  logic                fraction_zero;
  logic [3:0]          words_loaded;
  logic [7:0]          fraction_value;

  // The first-path figures stay in their registers until the user has been
  // taken, because the next user's search sweep waits for the slot.
  always_ff @(posedge engine_clk) begin
    if (resolve) begin
      figures_user <= event_tag.user;
    end
  end

  assign fraction_zero = report_first == 6'd0 || report_first == 6'd63 ||
                         fraction_den[39] || fraction_den == '0;
  assign fraction_start = fraction_setup && !fraction_zero;

  always_comb begin
    if (run_report) begin
      divide_re_start     = fraction_start;
      divide_re_magnitude = fraction_num[37] ? 38'(-fraction_num) : 38'(fraction_num);
      divide_re_divisor   = fraction_den[38:0];
    end else begin
      divide_re_start     = num_ready;
      divide_re_magnitude = num_re[37] ? 38'(-num_re) : 38'(num_re);
      divide_re_divisor   = 39'(den);
    end
  end

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      figures_pending <= 1'b0;
      fraction_setup  <= 1'b0;
      fraction_ready  <= 1'b0;
      words_loaded    <= '0;
      streaming       <= 1'b0;
    end else begin
      fraction_setup <= resolve;
      if (resolve) begin
        figures_pending <= 1'b1;
      end
      if (fraction_setup && fraction_zero) begin
        fraction_ready <= 1'b1;
        fraction_value <= '0;
      end else if (run_report && divide_re_done) begin
        fraction_ready <= 1'b1;
        fraction_value <= fraction_num[37] ? -8'(magnitude_re) : 8'(magnitude_re);
      end
      if (data_valid && data_tag.kind == KIND_FIRST) begin
        words_loaded[data_tag.index] <= 1'b1;
      end
      if (report_take) begin
        streaming       <= 1'b1;
        stream_position <= '0;
      end else if (streaming) begin
        stream_position <= stream_position + 5'd1;
        if (stream_position == 5'd31) begin
          streaming       <= 1'b0;
          figures_pending <= 1'b0;
          fraction_ready  <= 1'b0;
          words_loaded    <= '0;
        end
      end
    end
  end

  assign report_valid     = figures_pending && fraction_ready && words_loaded == 4'hF && !streaming;
  assign report_fraction  = fraction_value;
  assign report_tap_valid = streaming;
  assign report_tap_data  = buffer[stream_buffer][31:0];

  // ==========================================================================
  // Pass control
  // ==========================================================================

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      run_profile <= 1'b0;
      run_ls      <= 1'b0;
      run_report  <= 1'b0;
      pass_done   <= 1'b0;
      users_left  <= '0;
    end else begin
      pass_done <= 1'b0;
      if (profile_start || report_start) begin
        run_profile <= profile_start;
        run_report  <= report_start;
        users_left  <= 2'(owned_active[0]) + 2'(owned_active[1]) + 2'(owned_active[2]);
      end else if (ls_start) begin
        run_ls <= 1'b1;
      end else if ((run_profile || run_report) && users_left == '0) begin
        run_profile <= 1'b0;
        run_report  <= 1'b0;
        pass_done   <= 1'b1;
      end else if (run_ls && !frame_on && frames_open == '0) begin
        run_ls    <= 1'b0;
        pass_done <= 1'b1;
      end else if ((run_profile && peak_done) ||
                   (run_report && streaming && stream_position == 5'd31)) begin
        users_left <= users_left - 2'd1;
      end
    end
  end

endmodule
