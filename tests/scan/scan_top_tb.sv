// ============================================================================
// scan_top_tb.sv : scan shift bench of the srse_top netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_top_tb;

  localparam realtime SHIFT_PERIOD = 10.0;
  localparam realtime APB_OFFSET   = 2.5;
  localparam int      CHAINS       = 64;

  logic              core_clk = 1'b0;
  logic              apb_pclk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic              in_ready;
  logic              res_valid;
  logic              res_last;
  logic [63:0]       res_data;
  logic [31:0]       apb_prdata;
  logic              apb_pready;
  logic              apb_pslverr;
  logic              apb_irq;

  // Both clocks run at the shift period. The APB clock lags by a quarter
  // period, so that each chain is driven and sampled on its own clock.
  always #(SHIFT_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(APB_OFFSET);
    forever #(SHIFT_PERIOD / 2) apb_pclk = ~apb_pclk;
  end

  // ==========================================================================
  // Top in shift mode
  // ==========================================================================

  // No chain flop has a reset, and scan_en opens every clock gate, so the
  // functional inputs and both resets stay at rest.
  srse_top u_dut (
    .core_clk    (core_clk),
    .core_rst_n  (1'b1),
    .in_valid    (1'b0),
    .in_ready    (in_ready),
    .in_first    (1'b0),
    .in_data     (128'd0),
    .res_valid   (res_valid),
    .res_ready   (1'b0),
    .res_last    (res_last),
    .res_data    (res_data),
    .apb_pclk    (apb_pclk),
    .apb_presetn (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_shift #(
    .CHAINS (CHAINS),
    .CLOCKS (2)
  ) u_shift (
    .clocks   ({apb_pclk, core_clk}),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
