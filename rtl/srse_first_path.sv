// ============================================================================
// srse_first_path.sv : peak, noise floor and first path of a profile
// ============================================================================

module srse_first_path (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          report,
  input  logic [7:0]    threshold,

  // profile events, taps 32 to 63 and then 0 to 31, and in the report pass
  // taps 0 to 31 once more as the search sweep
  input  logic          event_valid,
  input  logic          event_search,
  input  logic [5:0]    event_tap,
  input  logic [36:0]   event_power,

  // peak of the profile pass
  output logic          peak_done,
  output logic [5:0]    peak_tap,

  // report figures
  output logic          resolve,
  output logic [5:0]    first_tap,
  output logic [5:0]    resolved_peak,
  output logic          detected,
  output logic signed [37:0] fraction_num,
  output logic signed [39:0] fraction_den,
  output logic [31:0]   peak_power,
  output logic [31:0]   noise_power
);

  logic [36:0]  store [32];
  logic         store_clk;
  logic [36:0]  head;
  logic [41:0]  sum;
  logic         sum_clk;
  logic [36:0]  noise_floor;
  logic [41:0]  threshold_power;
  logic [37:0]  guard;
  logic [36:0]  peak_power_full;
  logic         resolve_clk;
  logic         resolve_pending;

  logic         high_event;
  logic         low_event;
  logic         first_event;
  logic         peak_update;
  logic         search_event;
  logic         search_close;
  logic         search_shift;

  logic [36:0]  low_window [3];
  logic         window_clk;
  logic [36:0]  high_left;

  logic         step;
  logic [4:0]   step_tap;
  logic         low_climbs;
  logic         low_strong;
  logic         low_peak;
  logic         high_climbs;
  logic         high_strong;
  logic         high_peak;
  logic         tap32_climbs;

  logic         low_pending;
  logic         high_pending;
  logic [4:0]   pending_tap;
  logic         low_right;
  logic         high_right;
  logic         low_hit;
  logic         high_hit;
  logic         path_found;
  logic         path_low;
  logic         path_clk;
  logic [36:0]  hit_before;
  logic [36:0]  hit_here;
  logic [36:0]  hit_after;

  assign head         = store[0];
  assign noise_floor  = sum[41:5];
  assign high_event   = event_valid && event_tap[5];
  assign low_event    = event_valid && !event_tap[5];
  assign first_event  = event_valid && event_tap == 6'd32;
  assign search_event = report && event_valid && event_search;
  assign search_shift = search_event || search_close;

  // The pass reads taps 32 to 63 first, so an equal power at a lower tap
  // can arrive later and must still win. The search sweep leaves the peak.
  assign peak_update = event_valid && !event_search && (event_power > peak_power_full ||
                       (event_power == peak_power_full && event_tap < peak_tap));

  // ==========================================================================
  // Peak
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (first_event) begin
      peak_power_full <= event_power;
      peak_tap        <= 6'd32;
    end else if (peak_update) begin
      peak_power_full <= event_power;
      peak_tap        <= event_tap;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      peak_done       <= 1'b0;
      search_close    <= 1'b0;
      resolve_pending <= 1'b0;
      resolve         <= 1'b0;
    end else begin
      peak_done       <= event_valid && event_tap == 6'd31;
      search_close    <= search_event && event_tap == 6'd31;
      resolve_pending <= search_close;
      resolve         <= resolve_pending;
    end
  end

  // ==========================================================================
  // Store of taps 32 to 63
  // ==========================================================================

  // Taps 32 to 63 are shifted in, and the search sweep rotates the store
  // once so that its head walks through taps 32 to 63 beside taps 0 to 31.
  // The close of the sweep turns it once more, which puts tap 63 where the
  // other taps of the upper half stand when they are decided. The store
  // moves at most once in four cycles and has its own clock gate, which
  // saves an enable multiplexer on each of its flops.
  srse_icg u_store_gate (
    .clk       (clk),
    .enable    (report && (high_event || search_shift)),
    .scan_en   (scan_en),
    .gated_clk (store_clk)
  );

  // The flops of the library give an inverted output alone. Odd entries
  // hold the complement of their power, so that each entry takes the
  // inverted output of the one above it and needs no inverter.
  always_ff @(posedge store_clk) begin
    for (int i = 0; i < 31; i++) begin
      store[i] <= ~store[i+1];
    end
    store[31] <= ~(event_tap[5] ? event_power : head);
  end

  // ==========================================================================
  // Noise floor, threshold and guard
  // ==========================================================================

  srse_icg u_sum_gate (
    .clk       (clk),
    .enable    (report && high_event),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= first_event ? 42'(event_power) : sum + 42'(event_power);
  end

  // T = (N * thr) >> 4 with N = sum >> 5
  always_ff @(posedge clk) begin
    threshold_power <= 42'((45'(noise_floor) * 45'(threshold)) >> 4);
  end

  // G = N + ((5 P[p]) >> 6). The peak is final after the second sweep, and
  // the search sweep's first tap comes four cycles later.
  always_ff @(posedge clk) begin
    guard <= 38'(({noise_floor, 6'd0} + 44'(peak_power_full) + 44'({peak_power_full, 2'b00})) >> 6);
  end

  // ==========================================================================
  // Search window
  // ==========================================================================

  // The window holds the last three powers of the lower half. The close of
  // the sweep adds tap 32 from the store head, the right neighbour of tap 31.
  srse_icg u_window_gate (
    .clk       (clk),
    .enable    (report && (low_event || search_close)),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  // The middle entry holds the complement, for the reason given at the
  // store.
  always_ff @(posedge window_clk) begin
    low_window[0] <= search_close ? head : event_power;
    low_window[1] <= ~low_window[0];
    low_window[2] <= ~low_window[1];
  end

  // Tap 32's left neighbour is tap 31, the newest power of the window at
  // the first search event.
  assign high_left = event_tap[4:0] == 5'd0 ? low_window[0] : ~store[31];

  // ==========================================================================
  // Compares
  // ==========================================================================

  // Each search event registers its compares, and the step in the next
  // cycle acts on them.
  always_ff @(posedge clk) begin
    if (rst) begin
      step <= 1'b0;
    end else begin
      step <= search_shift;
    end
  end

  always_ff @(posedge clk) begin
    step_tap    <= event_tap[4:0];
    low_climbs  <= event_power > low_window[0];
    low_strong  <= 42'(event_power) > threshold_power && 38'(event_power) >= guard;
    low_peak    <= !peak_tap[5] && event_tap[4:0] == peak_tap[4:0];
    high_climbs <= head > high_left;
    high_strong <= 42'(head) > threshold_power && 38'(head) >= guard;
    high_peak   <= peak_tap[5] && event_tap[4:0] == peak_tap[4:0];
  end

  // ==========================================================================
  // First path
  // ==========================================================================

  // A tap that rises over its left neighbour and clears the threshold and
  // the guard, or is the peak, is pending until its right neighbour is
  // compared. A hit in the lower half wins over one in the upper half, and
  // in each half the first hit stands.

  // The close step decides taps 31 and 63. Tap 31's right neighbour is tap
  // 32, compared at the first search event, and tap 63 has none.
  assign low_right  = resolve_pending ? !tap32_climbs : !low_climbs;
  assign high_right = resolve_pending || !high_climbs;
  assign low_hit    = step && low_pending && low_right && !path_low;
  assign high_hit   = step && high_pending && high_right && !path_found;

  always_ff @(posedge clk) begin
    if (rst || first_event) begin
      low_pending  <= 1'b0;
      high_pending <= 1'b0;
      path_found   <= 1'b0;
      path_low     <= 1'b0;
    end else if (step) begin
      low_pending  <= (step_tap == 5'd0 || low_climbs) && (low_strong || low_peak);
      high_pending <= high_climbs && (high_strong || high_peak);
      pending_tap  <= step_tap;
      if (step_tap == 5'd0) begin
        tap32_climbs <= high_climbs;
      end
      if (low_hit) begin
        path_found <= 1'b1;
        path_low   <= 1'b1;
      end else if (high_hit) begin
        path_found <= 1'b1;
      end
    end
  end

  // Neighbours of the decided tap: the window for the lower half and for
  // the left of tap 32, the store for the rest of the upper half.
  always_comb begin
    hit_before = (low_hit || pending_tap == 5'd0) ? low_window[2] : ~store[29];
    hit_here   = low_hit ? ~low_window[1] : store[30];
    hit_after  = low_hit ? low_window[0] : ~store[31];
  end

  srse_icg u_path_gate (
    .clk       (clk),
    .enable    (low_hit || high_hit),
    .scan_en   (scan_en),
    .gated_clk (path_clk)
  );

  // The figures stand until the next user's search sweep, which waits for
  // the report slot.
  always_ff @(posedge path_clk) begin
    first_tap    <= {!low_hit, pending_tap};
    fraction_num <= $signed({1'b0, hit_after}) - $signed({1'b0, hit_before});
    fraction_den <= ($signed({3'b0, hit_here}) <<< 2) - ($signed({3'b0, hit_before}) <<< 1) -
                    ($signed({3'b0, hit_after}) <<< 1);
  end

  // ==========================================================================
  // Figures
  // ==========================================================================

  // loaded once a user, behind its own clock gate
  srse_icg u_resolve_gate (
    .clk       (clk),
    .enable    (resolve_pending),
    .scan_en   (scan_en),
    .gated_clk (resolve_clk)
  );

  always_ff @(posedge resolve_clk) begin
    resolved_peak <= peak_tap;
    detected      <= 42'(peak_power_full) > threshold_power;
    peak_power    <= peak_power_full[36:5];
    noise_power   <= sum[41:10];
  end

endmodule
