// ============================================================================
// engine_top.v : clocked top of the engine report proof
// ============================================================================

module engine_top (
  input          rst,
  input  [87:0]  tbl,
  input          profile_start,
  input          ls_start,
  input          report_start,
  input  [1:0]   slot,
  input          read_valid,
  input  [255:0] read_data,
  input          correction_ready,
  input          report_take
);

  wire clk;

  formal_clock u_clock (
    .clk (clk)
  );

  engine_check u_check (
    .clk              (clk),
    .rst              (rst),
    .tbl              (tbl),
    .profile_start    (profile_start),
    .ls_start         (ls_start),
    .report_start     (report_start),
    .slot             (slot),
    .read_valid       (read_valid),
    .read_data        (read_data),
    .correction_ready (correction_ready),
    .report_take      (report_take)
  );

endmodule
