// ============================================================================
// scan_tile_tb.sv : scan shift bench of the srse_tile netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_tile_tb;

  localparam realtime SHIFT_PERIOD = 10.0;
  localparam int      CHAINS       = 12;

  logic              core_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic              ctl_done;
  logic              ctl_idle;
  logic              tr_valid;
  logic [255:0]      tr_data;

  always #(SHIFT_PERIOD / 2) core_clk = ~core_clk;

  // ==========================================================================
  // Tile in shift mode
  // ==========================================================================

  // No chain flop has a reset, and scan_en opens every clock gate, so the
  // functional inputs and the reset stay at rest.
  srse_tile u_dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .gw_valid   (1'b0),
    .gw_set     (1'b0),
    .gw_addr    (11'd0),
    .gw_data    (128'd0),
    .tr_req     (1'b0),
    .tr_peak    (1'b0),
    .tr_user    (4'd0),
    .tr_tap     (6'd0),
    .tr_valid   (tr_valid),
    .tr_data    (tr_data),
    .cor_valid  (1'b0),
    .cor_data   (48'd0),
    .cfg_valid  (1'b0),
    .cfg_set    (1'b0),
    .cfg_addr   (4'd0),
    .cfg_data   (11'd0),
    .ctl_start  (1'b0),
    .ctl_set    (1'b0),
    .ctl_done   (ctl_done),
    .ctl_idle   (ctl_idle),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_shift #(
    .CHAINS (CHAINS),
    .CLOCKS (1)
  ) u_shift (
    .clocks   (core_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
