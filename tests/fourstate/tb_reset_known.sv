// ============================================================================
// tb_reset_known.sv : outputs and reset registers known after reset from X
// ============================================================================

`timescale 1ns / 1ps

module tb_reset_known;

  localparam realtime CORE_PERIOD    = 0.8138;
  localparam realtime APB_PERIOD     = 10.0;
  localparam int      CORE_RESET_MIN = 50;
  localparam int      APB_RESET_MIN  = 4;
  localparam int      CORE_EXTRA_MAX = 12;
  localparam int      APB_EXTRA_MAX  = 2;
  localparam int      LOW_FROM       = 2;
  localparam int      LOW_UNTIL      = 3;
  localparam int      IDLE_CYCLES    = 1000;
  localparam int      REPORT_LIMIT   = 20;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  // Data inputs stay unknown throughout, since their valid, select and
  // enable inputs are low.
  logic         core_clk    = 1'b0;
  logic         core_rst_n  = 1'b1;
  logic         in_valid    = 1'b0;
  logic         in_ready;
  logic         in_first    = 1'b0;
  logic [127:0] in_data     = 'x;
  logic         res_valid;
  logic         res_ready   = 1'b1;
  logic         res_last;
  logic [63:0]  res_data;
  logic         apb_pclk    = 1'b0;
  logic         apb_presetn = 1'b1;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = 'x;
  logic [31:0]  apb_pwdata  = 'x;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic         scan_en     = 1'b0;
  logic [63:0]  scan_in     = 'x;
  logic [63:0]  scan_out;

  srse_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_first    (in_first),
    .in_data     (in_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_last    (res_last),
    .res_data    (res_data),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The APB clock starts at a random phase of the core clock.
  realtime apb_phase;

  initial begin
    forever #(CORE_PERIOD / 2.0) core_clk = !core_clk;
  end

  initial begin
    apb_phase = $urandom_range(0, 9999) / 1000.0;
    #(apb_phase);
    forever #(APB_PERIOD / 2.0) apb_pclk = !apb_pclk;
  end

  // ==========================================================================
  // Tile pins
  // ==========================================================================

  // The control pins between the spine and the tiles, which the tile's port
  // table lists, keep their names in a netlist of the top.
  localparam int TILES = 4;

  logic [TILES-1:0] tile_reset_n;
  logic [TILES-1:0] tile_gw_valid;
  logic [TILES-1:0] tile_cfg_valid;
  logic [TILES-1:0] tile_tr_req;
  logic [TILES-1:0] tile_cor_valid;
  logic [TILES-1:0] tile_ctl_start;
  logic [TILES-1:0] tile_tr_valid;
  logic [TILES-1:0] tile_ctl_done;
  logic [TILES-1:0] tile_ctl_idle;

  `define TILE_PINS(t, tile) \
    assign tile_reset_n[t]   = dut.tile.core_rst_n; \
    assign tile_gw_valid[t]  = dut.tile.gw_valid; \
    assign tile_cfg_valid[t] = dut.tile.cfg_valid; \
    assign tile_tr_req[t]    = dut.tile.tr_req; \
    assign tile_cor_valid[t] = dut.tile.cor_valid; \
    assign tile_ctl_start[t] = dut.tile.ctl_start; \
    assign tile_tr_valid[t]  = dut.tile.tr_valid; \
    assign tile_ctl_done[t]  = dut.tile.ctl_done; \
    assign tile_ctl_idle[t]  = dut.tile.ctl_idle;

  `TILE_PINS(0, u_tile0)
  `TILE_PINS(1, u_tile1)
  `TILE_PINS(2, u_tile2)
  `TILE_PINS(3, u_tile3)

  `undef TILE_PINS

  // ==========================================================================
  // Checks
  // ==========================================================================

  int errors  = 0;
  int checks  = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic void expect_level(input string name, input logic value, input logic level,
                                       input string when);
    checks++;
    if ($isunknown(value)) begin
      fail($sformatf("%s unknown %s", name, when));
    end else if (value !== level) begin
      fail($sformatf("%s is %b %s, expected %b", name, value, when, level));
    end
  endfunction

  function automatic void expect_known(input string name, input logic value, input string when);
    checks++;
    if ($isunknown(value)) begin
      fail($sformatf("%s unknown %s", name, when));
    end
  endfunction

  // start state, read before the first rising edge
  initial begin
    #(CORE_PERIOD / 4.0);
    $display("before reset: in_ready %b, res_valid %b, apb_pready %b, apb_pslverr %b, apb_irq %b",
             in_ready, res_valid, apb_pready, apb_pslverr, apb_irq);
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Both pins fall together at a falling core_clk edge, at a random phase of
  // apb_pclk, and each stays low for its minimum number of rising edges plus
  // a random extra, so that either may rise first. Outputs are read at
  // falling edges, after the rising edge that the specification counts.
  int      fall_delay;
  int      core_extra;
  int      apb_extra;
  realtime fall_time;
  realtime core_rise;
  realtime apb_rise;

  task automatic core_reset();
    for (int edge_count = 1; edge_count <= CORE_RESET_MIN + core_extra; edge_count++) begin
      @(posedge core_clk);
      @(negedge core_clk);
      if (edge_count >= LOW_FROM) begin
        expect_level("in_ready", in_ready, 1'b0, "in core reset");
        expect_level("res_valid", res_valid, 1'b0, "in core reset");
      end
    end
    core_rst_n = 1'b1;
    core_rise  = $realtime;
    for (int edge_count = 1; edge_count < LOW_UNTIL; edge_count++) begin
      @(negedge core_clk);
      expect_level("in_ready", in_ready, 1'b0, "just after core reset");
      expect_level("res_valid", res_valid, 1'b0, "just after core reset");
    end
    @(negedge core_clk);
  endtask

  // The pin falls at any phase of apb_pclk, so each count waits for a
  // rising edge before the falling edge that reads the outputs.
  task automatic apb_reset();
    for (int edge_count = 1; edge_count <= APB_RESET_MIN + apb_extra; edge_count++) begin
      @(posedge apb_pclk);
      @(negedge apb_pclk);
      if (edge_count >= LOW_FROM) begin
        expect_level("apb_pready", apb_pready, 1'b0, "in APB reset");
      end
    end
    apb_presetn = 1'b1;
    apb_rise    = $realtime;
    for (int edge_count = 1; edge_count < LOW_UNTIL; edge_count++) begin
      @(negedge apb_pclk);
      expect_level("apb_pready", apb_pready, 1'b0, "just after APB reset");
    end
    @(negedge apb_pclk);
  endtask

  // ==========================================================================
  // Registers with a reset value
  // ==========================================================================

  // The list is written from the elaborated RTL before the build.
  int register_checks = 0;
  int register_errors = 0;

  function automatic void check_register(input string name, input bit unknown, input string when);
    register_checks++;
    if (unknown) begin
      register_errors++;
      fail($sformatf("register %s unknown %s", name, when));
    end
  endfunction

  function automatic void check_registers(input string when);
`include "reset_registers.svh"
  endfunction

  // ==========================================================================
  // Idle after both resets
  // ==========================================================================

  bit core_idle_over = 1'b0;

  task automatic core_idle();
    repeat (IDLE_CYCLES) begin
      expect_level("in_ready", in_ready, 1'b1, "in idle");
      expect_level("res_valid", res_valid, 1'b0, "in idle");
      for (int t = 0; t < TILES; t++) begin
        expect_level($sformatf("tile %0d core_rst_n", t), tile_reset_n[t], 1'b1, "in idle");
        expect_level($sformatf("tile %0d gw_valid", t), tile_gw_valid[t], 1'b0, "in idle");
        expect_level($sformatf("tile %0d cfg_valid", t), tile_cfg_valid[t], 1'b0, "in idle");
        expect_level($sformatf("tile %0d tr_req", t), tile_tr_req[t], 1'b0, "in idle");
        expect_level($sformatf("tile %0d cor_valid", t), tile_cor_valid[t], 1'b0, "in idle");
        expect_level($sformatf("tile %0d ctl_start", t), tile_ctl_start[t], 1'b0, "in idle");
        expect_level($sformatf("tile %0d tr_valid", t), tile_tr_valid[t], 1'b0, "in idle");
        expect_level($sformatf("tile %0d ctl_done", t), tile_ctl_done[t], 1'b0, "in idle");
        expect_level($sformatf("tile %0d ctl_idle", t), tile_ctl_idle[t], 1'b1, "in idle");
      end
      @(negedge core_clk);
    end
  endtask

  task automatic apb_idle();
    while (!core_idle_over) begin
      expect_level("apb_pready", apb_pready, 1'b1, "in idle");
      expect_known("apb_pslverr", apb_pslverr, "in idle");
      expect_level("apb_irq", apb_irq, 1'b0, "in idle");
      @(negedge apb_pclk);
    end
  endtask

  initial begin

    // The design's own assertions hold only after a full reset, and they
    // watch the idle cycles that follow it.
    $assertoff;
    fall_delay = $urandom_range(0, 150);
    core_extra = $urandom_range(0, CORE_EXTRA_MAX);
    apb_extra  = $urandom_range(0, APB_EXTRA_MAX);
    $display("resets fall after %0d core cycles, held %0d core and %0d APB edges past the minimum, APB phase %0.3f ns",
             fall_delay, core_extra, apb_extra, apb_phase);

    repeat (fall_delay) @(negedge core_clk);
    core_rst_n  = 1'b0;
    apb_presetn = 1'b0;
    fall_time   = $realtime;
    fork
      core_reset();
      apb_reset();
    join
    $display("resets low from %0.3f ns, core_rst_n to %0.3f ns, apb_presetn to %0.3f ns",
             fall_time, core_rise, apb_rise);
    check_registers("after both resets");
    $asserton;

    fork
      begin
        @(negedge core_clk);
        core_idle();
        core_idle_over = 1'b1;
      end
      begin
        @(negedge apb_pclk);
        apb_idle();
      end
    join
    check_registers("after the idle cycles");

    $display("%0d checks of the control outputs, %0d of registers, %0d failed",
             checks, register_checks, errors);
    if (register_checks == 0) fail("no register with a reset value checked");
    if (errors == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      if (register_errors > 0) $display("%0d register checks failed", register_errors);
      $error("outputs or registers unknown or wrong after reset");
    end
    $finish;
  end

endmodule
