// ============================================================================
// srse_read_issue.sv : tap read sequence and request register of an engine
// ============================================================================

module srse_read_issue #(
  parameter int INDEX = 0
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [1:0]           slot,

  // pass control
  input  logic                 profile_start,
  input  logic                 ls_start,
  input  logic                 report_start,
  input  logic                 run_report,
  input  logic [2:0]           owned_active,
  input  logic [5:0]           pair_valid,
  input  logic [5:0][3:0]      pair_source,

  // first-path burst
  input  logic                 slot_busy,
  input  logic                 burst_request,
  input  logic [1:0]           burst_user,
  input  logic [5:0]           burst_tap,
  output logic [1:0]           burst_tile,

  // engine request register and its tag
  output logic                 read_req,
  output logic                 read_peak,
  output logic [3:0]           read_user,
  output logic [5:0]           read_tap,
  output logic [1:0]           request_kind,
  output logic                 request_last,
  output logic [1:0]           request_user,
  output logic [5:0]           request_tap,
  output logic [1:0]           request_index,

  // LS frame
  output logic                 frame_on,
  output logic [4:0]           frame_offset,
  output logic [1:0]           target_local,
  output logic [3:0]           source_user,
  output logic [5:0]           target_tap
);

  // read kinds, as the engine decodes them
  localparam logic [1:0] KIND_PROFILE = 2'd0;
  localparam logic [1:0] KIND_PEAK    = 2'd1;
  localparam logic [1:0] KIND_TAP     = 2'd2;
  localparam logic [1:0] KIND_FIRST   = 2'd3;

  logic [3:0]    target_user;
  logic          stream_on;
  logic [1:0]    stream_user;
  logic [7:0]    stream_count;
  logic          stream_search;
  logic          stream_hold;
  logic          stream_issue;
  logic [1:0]    stream_next_user;

  logic [2:0]    frame_pair;
  logic [2:0]    frame_tap;
  logic          frame_read;
  logic          frame_peak_read;
  logic [1:0]    frame_word;
  logic [2:0]    frame_next_pair;

  logic          burst_pending;
  logic          burst_on;
  logic [1:0]    burst_count;
  logic          burst_go;
  logic          burst_now;

  logic          next_valid;
  logic          next_peak;
  logic [3:0]    next_user;
  logic [5:0]    next_tap;
  logic [1:0]    next_kind;
  logic          next_last;
  logic [1:0]    next_index;

  function automatic logic [3:0] owned_user(input logic [1:0] local_user);
    return {local_user, 2'(INDEX)};
  endfunction

  function automatic logic [1:0] first_user(input logic [2:0] active, input logic [1:0] from);
    logic [1:0] found;
    found = 2'd3;
    for (int j = 2; j >= 0; j--) begin
      if (active[j] && 2'(j) >= from) begin
        found = 2'(j);
      end
    end
    return found;
  endfunction

  function automatic logic [2:0] first_pair(input logic [5:0] valid, input logic [2:0] from);
    logic [2:0] found;
    found = 3'd6;
    for (int q = 5; q >= 0; q--) begin
      if (valid[q] && 3'(q) >= from) begin
        found = 3'(q);
      end
    end
    return found;
  endfunction

  // ==========================================================================
  // Targets
  // ==========================================================================

  always_comb begin
    target_local = frame_pair[2:1];
    target_user  = owned_user(frame_pair[2:1]);
    target_tap   = {{3{frame_pair[0]}}, frame_tap};
    case (frame_pair)
      3'd0:    source_user = pair_source[0];
      3'd1:    source_user = pair_source[1];
      3'd2:    source_user = pair_source[2];
      3'd3:    source_user = pair_source[3];
      3'd4:    source_user = pair_source[4];
      default: source_user = pair_source[5];
    endcase
  end

  // LS frame of 32 cycles: peak vector word and target tap word of one tile
  // four cycles apart, tiles one slot later every nine cycles
  always_comb begin
    frame_read      = 1'b0;
    frame_peak_read = 1'b0;
    frame_word      = 2'd0;
    case (frame_offset)
      5'd0:  {frame_read, frame_peak_read, frame_word} = {1'b1, 1'b1, 2'd0};
      5'd4:  {frame_read, frame_peak_read, frame_word} = {1'b1, 1'b0, 2'd0};
      5'd9:  {frame_read, frame_peak_read, frame_word} = {1'b1, 1'b1, 2'd1};
      5'd13: {frame_read, frame_peak_read, frame_word} = {1'b1, 1'b0, 2'd1};
      5'd18: {frame_read, frame_peak_read, frame_word} = {1'b1, 1'b1, 2'd2};
      5'd22: {frame_read, frame_peak_read, frame_word} = {1'b1, 1'b0, 2'd2};
      5'd27: {frame_read, frame_peak_read, frame_word} = {1'b1, 1'b1, 2'd3};
      5'd31: {frame_read, frame_peak_read, frame_word} = {1'b1, 1'b0, 2'd3};
      default: ;
    endcase
  end

  // ==========================================================================
  // Next request
  // ==========================================================================

  // A user's search sweep waits for the report slot, which its resolution
  // will need. First-path bursts go in only between groups of four profile
  // reads, so every group still meets the four tiles.
  assign stream_hold      = run_report && stream_search && stream_count == 8'd128 && slot_busy;
  assign burst_go         = burst_pending && !burst_on && (!stream_on || stream_count[1:0] == 2'd0);
  assign burst_now        = burst_on || burst_go;
  assign stream_issue     = stream_on && !burst_now && !stream_hold;
  assign stream_next_user = first_user(owned_active, stream_user + 2'd1);
  assign frame_next_pair  = first_pair(pair_valid, frame_pair + 3'd1);

  always_comb begin
    next_valid = 1'b0;
    next_peak  = 1'b0;
    next_user  = target_user;
    next_tap   = target_tap;
    next_kind  = KIND_PROFILE;
    next_last  = 1'b0;
    next_index = 2'd0;
    if (burst_now) begin
      next_valid = 1'b1;
      next_user  = owned_user(burst_user);
      next_tap   = burst_tap;
      next_kind  = KIND_FIRST;
      next_index = burst_on ? burst_count : 2'd0;
    end else if (stream_issue) begin
      next_valid = 1'b1;
      next_user  = owned_user(stream_user);
      next_tap   = {~stream_count[7], stream_count[6:2]};
      next_last  = stream_count[1:0] == 2'd3;
      next_index = {1'b0, stream_search};
    end else if (frame_on && frame_read) begin
      next_valid = 1'b1;
      next_peak  = frame_peak_read;
      next_user  = frame_peak_read ? source_user : target_user;
      next_kind  = frame_peak_read ? KIND_PEAK : KIND_TAP;
      next_last  = frame_word == 2'd3;
      next_index = {1'b0, frame_word[0]};
    end
  end

  // engine request register
  always_ff @(posedge clk) begin
    if (rst) begin
      read_req <= 1'b0;
    end else begin
      read_req <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_peak     <= next_peak;
    read_user     <= next_user;
    read_tap      <= next_tap;
    request_kind  <= next_kind;
    request_last  <= next_last;
    request_user  <= stream_user;
    request_tap   <= next_tap;
    request_index <= next_index;
  end

  // ==========================================================================
  // Sequences
  // ==========================================================================

  // The profile and report stream reads taps 32 to 63, then 0 to 31. The
  // report pass reads taps 0 to 31 a second time as the search sweep, whose
  // reads carry index 1.
  always_ff @(posedge clk) begin
    if (rst) begin
      stream_on <= 1'b0;
    end else if (profile_start || report_start) begin
      stream_on     <= owned_active != '0;
      stream_user   <= first_user(owned_active, 2'd0);
      stream_count  <= '0;
      stream_search <= 1'b0;
    end else if (stream_issue) begin
      stream_count <= stream_count + 8'd1;
      if (stream_count == 8'd255 && run_report && !stream_search) begin
        stream_count  <= 8'd128;
        stream_search <= 1'b1;
      end else if (stream_count == 8'd255) begin
        stream_on     <= stream_next_user != 2'd3;
        stream_user   <= stream_next_user;
        stream_search <= 1'b0;
      end
    end
  end

  // LS frames; the counters keep the last target after the final frame
  // because the product stage still reads it
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_on <= 1'b0;
    end else if (ls_start) begin
      frame_on     <= first_pair(pair_valid, 3'd0) != 3'd6;
      frame_pair   <= first_pair(pair_valid, 3'd0);
      frame_tap    <= '0;
      frame_offset <= '0;
    end else if (frame_on) begin
      frame_offset <= frame_offset + 5'd1;
      if (frame_offset == 5'd31) begin
        if (frame_tap != 3'd7) begin
          frame_tap <= frame_tap + 3'd1;
        end else if (frame_next_pair != 3'd6) begin
          frame_tap  <= '0;
          frame_pair <= frame_next_pair;
        end else begin
          frame_on <= 1'b0;
        end
      end
    end
  end

  // first-path burst: four reads, one from each tile
  always_ff @(posedge clk) begin
    if (rst) begin
      burst_pending <= 1'b0;
      burst_on      <= 1'b0;
    end else if (burst_request) begin
      burst_pending <= 1'b1;
    end else if (burst_go) begin
      burst_on    <= 1'b1;
      burst_count <= 2'd1;
      burst_tile  <= 2'(INDEX) + slot + 2'd1;
    end else if (burst_on) begin
      burst_count <= burst_count + 2'd1;
      if (burst_count == 2'd3) begin
        burst_on      <= 1'b0;
        burst_pending <= 1'b0;
      end
    end
  end

endmodule
