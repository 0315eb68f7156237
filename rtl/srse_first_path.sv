// ============================================================================
// srse_first_path.sv : peak, noise floor and first path of a profile
// ============================================================================

module srse_first_path (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          report,
  input  logic [7:0]    threshold,

  // profile events, taps 32 to 63 and then 0 to 31
  input  logic          event_valid,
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
  logic [41:0]  threshold_power;
  logic [36:0]  peak_power_full;
  logic [5:0]   peak_high;
  logic [36:0]  previous_low;
  logic [36:0]  previous_head;
  logic         resolve_clk;
  logic         sum_clk;
  logic         previous_clk;
  logic [36:0]  power_before;
  logic [36:0]  power_here;
  logic [36:0]  power_after;
  logic         resolve_pending;

  logic         high_event;
  logic         low_event;
  logic         first_event;
  logic         peak_update;
  logic         above_low;
  logic         above_high;

  logic         path_found;
  logic         path_low;
  logic [5:0]   path_tap;
  logic [36:0]  path_here;
  logic [36:0]  before_power;
  logic         before_last;
  logic [36:0]  after_power;
  logic         after_low;
  logic         after_scan;

  assign head        = store[0];
  assign high_event  = event_valid && event_tap[5];
  assign low_event   = event_valid && !event_tap[5];
  assign first_event = event_valid && event_tap == 6'd32;
  assign above_low   = 42'(event_power) > threshold_power;
  assign above_high  = 42'(head) > threshold_power;

  // The pass reads taps 32 to 63 first, so an equal power at a lower tap
  // can arrive later and must still win.
  assign peak_update = event_valid && (event_power > peak_power_full ||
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
      resolve_pending <= 1'b0;
    end else begin
      peak_done       <= event_valid && event_tap == 6'd31;
      resolve_pending <= report && event_valid && event_tap == 6'd31;
    end
  end

  // ==========================================================================
  // Store of taps 32 to 63
  // ==========================================================================

  // Taps 32 to 63 are shifted in, and the low half rotates the store once
  // so that its head walks through taps 32 to 63 beside taps 0 to 31. The
  // store moves at most once in four cycles and has its own clock gate, which
  // saves an enable multiplexer on each of its flops.
  srse_icg u_store_gate (
    .clk       (clk),
    .enable    (report && event_valid),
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
  // Noise floor and threshold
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

  always_ff @(posedge clk) begin
    if (report && event_valid && event_tap == 6'd63) begin
      peak_high <= peak_update ? event_tap : peak_tap;
    end
  end

  // T = (N * thr) >> 4 with N = sum >> 5
  always_ff @(posedge clk) begin
    threshold_power <= 42'((45'(sum[41:5]) * 45'(threshold)) >> 4);
  end

  // ==========================================================================
  // First path and its neighbours
  // ==========================================================================

  // Taps 0 to 31 are searched in the stream and taps 32 to 63 at the store
  // head. A hit in the low half always wins over one in the high half.
  // Until a hit, the neighbours follow the peak instead, which stands for
  // the first path where no tap is above the threshold.
  always_ff @(posedge clk) begin
    if (rst || first_event) begin
      path_found <= 1'b0;
      after_low  <= 1'b0;
      after_scan <= 1'b0;
    end else if (report && low_event) begin
      if (after_low) begin
        after_power <= event_power;
        after_low   <= 1'b0;
      end
      if (after_scan) begin
        after_power <= head;
        after_scan  <= 1'b0;
      end

      if (above_low && !(path_found && path_low)) begin
        path_found   <= 1'b1;
        path_low     <= 1'b1;
        path_tap     <= event_tap;
        path_here    <= event_power;
        before_power <= previous_low;
        before_last  <= 1'b0;
        after_low    <= 1'b1;
        after_scan   <= 1'b0;
      end else if (above_high && !path_found) begin
        path_found   <= 1'b1;
        path_low     <= 1'b0;
        path_tap     <= {1'b1, event_tap[4:0]};
        path_here    <= head;
        before_power <= previous_head;
        before_last  <= event_tap == 6'd0;
        after_low    <= 1'b0;
        after_scan   <= 1'b1;
      end else if (!path_found && peak_update) begin
        before_power <= previous_low;
        before_last  <= 1'b0;
        after_low    <= 1'b1;
        after_scan   <= 1'b0;
      end else if (!path_found && peak_tap[5] && peak_high == {1'b1, event_tap[4:0]}) begin
        before_power <= previous_head;
        before_last  <= event_tap == 6'd0;
        after_low    <= 1'b0;
        after_scan   <= 1'b1;
      end
    end
  end

  // The store has just moved the last head to its tail.
  assign previous_head = ~store[31];

  srse_icg u_previous_gate (
    .clk       (clk),
    .enable    (report && low_event),
    .scan_en   (scan_en),
    .gated_clk (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous_low <= event_power;
  end

  // ==========================================================================
  // Figures
  // ==========================================================================

  // After the last event the store has turned once, so its head is tap 32
  // and previous_low holds tap 31.
  always_ff @(posedge clk) begin
    if (rst) begin
      resolve <= 1'b0;
    end else begin
      resolve <= resolve_pending;
    end
  end

  always_comb begin
    power_before = before_last ? previous_low : before_power;
    power_here   = path_found ? path_here : peak_power_full;
    power_after  = after_low ? head : after_power;
  end

  // loaded once a user, behind its own clock gate
  srse_icg u_resolve_gate (
    .clk       (clk),
    .enable    (resolve_pending),
    .scan_en   (scan_en),
    .gated_clk (resolve_clk)
  );

  // parabola through P[f-1], P[f] and P[f+1]
  always_ff @(posedge resolve_clk) begin
    resolved_peak <= peak_tap;
    detected      <= 42'(peak_power_full) > threshold_power;
    peak_power    <= peak_power_full[36:5];
    noise_power   <= sum[41:10];
    first_tap     <= path_found ? path_tap : peak_tap;
    fraction_num  <= $signed({1'b0, power_after}) - $signed({1'b0, power_before});
    fraction_den  <= ($signed({3'b0, power_here}) <<< 2) - ($signed({3'b0, power_before}) <<< 1) -
                     ($signed({3'b0, power_after}) <<< 1);
  end

endmodule
