// ============================================================================
// srse_divider.sv : rounded saturating divider for lambda and fraction
// ============================================================================

module srse_divider (
  input  logic          clk,
  input  logic          rst,
  input  logic          start,
  input  logic          fraction,
  input  logic [37:0]   magnitude,
  input  logic [38:0]   divisor,
  output logic          done,
  output logic [14:0]   quotient
);

  logic          busy;
  logic          check;
  logic          short_form;
  logic          saturated;
  logic [3:0]    steps_left;
  logic [40:0]   remainder;
  logic          low_bit;
  logic [40:0]   shifted;
  logic [41:0]   difference;
  logic [38:0]   initial_remainder;
  logic [14:0]   raw_quotient;

  // q = floor((n * 2^S + d) / (2 d)) is found as a long division of
  // D = n * 2^S + d by 2d, producing K = 15 bits for lambda (S = 15) and
  // K = 7 bits for the fraction (S = 8). D >> K starts the remainder and the
  // low K bits of D, which are those of d, are shifted in one per step.
  // The divisor must hold still from start to done.
  always_comb begin
    if (fraction) begin
      initial_remainder = {magnitude, 1'b0} + 39'(divisor[38:7]);
    end else begin
      initial_remainder = 39'(magnitude) + 39'(divisor[38:15]);
    end
    low_bit    = divisor[6'(steps_left - 4'd1)];
    shifted    = {remainder[39:0], low_bit};
    difference = {1'b0, shifted} - {2'b00, divisor, 1'b0};
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      busy  <= 1'b0;
      check <= 1'b0;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy  <= 1'b1;
        check <= 1'b1;
      end else if (check) begin
        check <= 1'b0;
      end else if (busy && steps_left == 4'd1) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) busy && !start |-> $stable(divisor));

  // ==========================================================================
  // Datapath
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (start) begin
      short_form    <= fraction;
      remainder     <= 41'(initial_remainder);
      steps_left    <= fraction ? 4'd7 : 4'd15;
      raw_quotient  <= '0;
    end else if (check) begin
      saturated <= remainder >= {1'b0, divisor, 1'b0};
    end else if (busy) begin
      steps_left <= steps_left - 4'd1;
      if (!difference[41]) begin
        remainder    <= difference[40:0];
        raw_quotient <= {raw_quotient[13:0], 1'b1};
      end else begin
        remainder    <= shifted;
        raw_quotient <= {raw_quotient[13:0], 1'b0};
      end
    end
  end

  // A first remainder at or above 2d means q >= 2^K. The steps still run so
  // that the latency never varies. The fraction is limited to 64, half a tap.
  always_comb begin
    if (short_form) begin
      quotient = (saturated || raw_quotient > 15'd64) ? 15'd64 : raw_quotient;
    end else begin
      quotient = saturated ? 15'd32767 : raw_quotient;
    end
  end

endmodule
