// ============================================================================
// tb_top_smoke.sv : one symbol through srse_top against the model
// ============================================================================

module tb_top_smoke;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int SYMBOL_BEATS = 26112;
  localparam int REGISTERS    = 17;
  localparam int RECORD_BEATS = 20;
  localparam int DRAIN_LIMIT  = 40000;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic          core_clk = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          in_valid = 1'b0;
  logic          in_ready;
  logic          in_first = 1'b0;
  logic [127:0]  in_data = '0;
  logic          res_valid;
  logic          res_ready = 1'b1;
  logic          res_last;
  logic [63:0]   res_data;
  logic          apb_pclk = 1'b0;
  logic          apb_presetn = 1'b0;
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [11:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          apb_irq;
  logic [63:0]   scan_out;

  always #407 core_clk = ~core_clk;
  always #5000 apb_pclk = ~apb_pclk;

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
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Bench
  // ==========================================================================

  logic [127:0] beats [SYMBOL_BEATS];
  logic [63:0]  records [RECORD_BEATS];
  logic [43:0]  registers [REGISTERS];
  int           errors = 0;
  int           checks = 0;
  int           received = 0;
  longint       cycle = 0;
  longint       last_beat_cycle = 0;
  longint       last_record_cycle = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR %0t ps: %s", $time, what);
      end
    end
  endtask

  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata);
    @(posedge apb_pclk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    @(negedge apb_pclk);
    check(apb_pready && !apb_pslverr, $sformatf("APB access to %h", addr));
    rdata = apb_prdata;
    @(posedge apb_pclk);
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (res_valid && res_ready) begin
      if (received < RECORD_BEATS) begin
        check(res_data == records[received],
              $sformatf("record beat %0d: %h expected %h", received, res_data, records[received]));
        check(res_last == (received % 10 == 9), $sformatf("res_last on beat %0d", received));
      end else begin
        check(0, $sformatf("extra record beat %h", res_data));
      end
      received++;
      last_record_cycle = cycle;
    end
  end

  logic [31:0] data;
  string       folder;

  initial begin
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = ".";
    end
    $readmemh({folder, "/beats.hex"}, beats);
    $readmemh({folder, "/records.hex"}, records);
    $readmemh({folder, "/registers.txt"}, registers);

    repeat (30) @(negedge core_clk);
    core_rst_n = 1'b1;
    apb_presetn = 1'b1;
    repeat (4) @(negedge apb_pclk);

    // table and commit
    for (int i = 0; i < REGISTERS; i++) begin
      apb(1'b1, registers[i][43:32], registers[i][31:0], data);
    end
    apb(1'b1, 12'h080, 32'd1, data);
    do begin
      apb(1'b0, 12'h080, '0, data);
    end while (data[0]);
    apb(1'b0, 12'h084, '0, data);
    check(data == 32'd2, "STATUS after commit");

    // one symbol at full rate
    @(negedge core_clk);
    for (int b = 0; b < SYMBOL_BEATS; b++) begin
      bit taken;
      in_valid = 1'b1;
      in_first = (b == 0);
      in_data  = beats[b];
      taken = 0;
      while (!taken) begin
        taken = in_ready;
        @(negedge core_clk);
      end
    end
    in_valid = 1'b0;
    in_first = 1'b0;
    last_beat_cycle = cycle;

    while (received < RECORD_BEATS && cycle - last_beat_cycle < DRAIN_LIMIT) begin
      @(negedge core_clk);
    end
    repeat (100) @(negedge core_clk);
    check(received == RECORD_BEATS, $sformatf("%0d record beats of %0d", received, RECORD_BEATS));
    repeat (30) @(negedge apb_pclk);
    apb(1'b0, 12'h088, '0, data);
    check(data == 32'd1, $sformatf("DONE reads %0d", data));

    $display("records: %0d beats, last record beat %0d cycles after the last ingress beat",
             received, last_record_cycle - last_beat_cycle);
    $display("tb_top_smoke: %0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
