// ============================================================================
// srse_neighbours.sv : upper and lower neighbours of an engine's users
// ============================================================================

module srse_neighbours #(
  parameter int INDEX = 0
) (
  input  logic                 clk,
  input  logic                 rst,
  input  srse_pkg::table_t     tbl,
  input  logic                 start,
  output logic                 busy,
  output logic [2:0]           owned_active,
  output logic [5:0]           pair_valid,
  output logic [5:0][3:0]      pair_source
);

  logic [3:0]        scan_index;
  logic [3:0]        scan_shift;
  logic              scan_active;
  logic [15:0][3:0]  padded_shift;
  logic [15:0]       padded_active;
  logic [2:0][3:0]   own_shift;
  logic [2:0][3:0]   up_distance;
  logic [2:0][3:0]   down_distance;
  logic [2:0]        upper_found;
  logic [2:0]        lower_found;
  logic [2:0][3:0]   upper_user;
  logic [2:0][3:0]   lower_user;
  logic [2:0][3:0]   upper_distance;
  logic [2:0][3:0]   lower_distance;

  function automatic logic [3:0] owned_user(input int local_user);
    return 4'(4 * local_user + INDEX);
  endfunction

  function automatic logic [3:0] fold_shift(input logic [3:0] shift);
    return (shift >= 4'd12) ? shift - 4'd12 : shift;
  endfunction

  function automatic logic [3:0] distance(input logic [3:0] from, input logic [3:0] to);
    return (to >= from) ? to - from : to + 4'd12 - from;
  endfunction

  // the scan stops at user 11, and the padding defines the unused indexes
  assign padded_shift  = {16'd0, tbl.shift};
  assign padded_active = {4'd0, tbl.active};

  always_comb begin
    scan_shift  = fold_shift(padded_shift[scan_index]);
    scan_active = padded_active[scan_index];
    for (int j = 0; j < 3; j++) begin
      owned_active[j]  = tbl.active[owned_user(j)];
      own_shift[j]     = fold_shift(tbl.shift[owned_user(j)]);
      up_distance[j]   = distance(own_shift[j], scan_shift);
      down_distance[j] = distance(scan_shift, own_shift[j]);
    end
  end

  // ==========================================================================
  // Scan over the twelve users
  // ==========================================================================

  // ties keep the lower user, which the scan meets first
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (busy && scan_index == 4'd11) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      scan_index  <= '0;
      upper_found <= '0;
      lower_found <= '0;
    end else if (busy) begin
      scan_index <= scan_index + 4'd1;
      for (int j = 0; j < 3; j++) begin
        if (scan_active && scan_index != owned_user(j) && up_distance[j] != '0 &&
            (!upper_found[j] || up_distance[j] < upper_distance[j])) begin
          upper_found[j]    <= 1'b1;
          upper_user[j]     <= scan_index;
          upper_distance[j] <= up_distance[j];
        end
        if (scan_active && scan_index != owned_user(j) && down_distance[j] != '0 &&
            (!lower_found[j] || down_distance[j] < lower_distance[j])) begin
          lower_found[j]    <= 1'b1;
          lower_user[j]     <= scan_index;
          lower_distance[j] <= down_distance[j];
        end
      end
    end
  end

  // ==========================================================================
  // Correction zones
  // ==========================================================================

  // pair 2j + zone: zone 0 is taps 0 to 7 of user j with its lower neighbour
  // as source, zone 1 taps 56 to 63 with its upper neighbour
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      pair_valid[2*j]    = owned_active[j] && lower_found[j];
      pair_valid[2*j+1]  = owned_active[j] && upper_found[j];
      pair_source[2*j]   = lower_user[j];
      pair_source[2*j+1] = upper_user[j];
    end
  end

endmodule
