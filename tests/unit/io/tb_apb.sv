// ============================================================================
// tb_apb.sv : unit bench of the APB registers and the commit crossing
// ============================================================================

module tb_apb;
  timeunit 1ps;
  timeprecision 1ps;

  import srse_pkg::*;

  localparam int APB_HALF  = 5000;
  localparam int CORE_HALF = 407;

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_COMB       = 12'h004;
  localparam logic [11:0] ADDR_ROOT       = 12'h008;
  localparam logic [11:0] ADDR_PRECURSOR  = 12'h00c;
  localparam logic [11:0] ADDR_THRESHOLD  = 12'h010;
  localparam logic [11:0] ADDR_ITERATIONS = 12'h014;
  localparam logic [11:0] ADDR_USER0      = 12'h040;
  localparam logic [11:0] ADDR_COMMIT     = 12'h080;
  localparam logic [11:0] ADDR_STATUS     = 12'h084;
  localparam logic [11:0] ADDR_DONE       = 12'h088;
  localparam logic [11:0] ADDR_DROPPED    = 12'h08c;
  localparam logic [11:0] ADDR_DISCARDED  = 12'h090;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h094;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h098;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        apb_pclk = 1'b0;
  logic        core_clk = 1'b0;
  logic        apb_rst_pin = 1'b0;
  logic        core_rst_pin = 1'b0;
  logic        apb_rst_n;
  logic        core_rst_n;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;

  table_t      commit_table;
  logic        commit_start;
  logic        commit_done;
  logic        status_table_valid;
  logic [15:0] status_done;
  logic [15:0] status_dropped;
  logic [15:0] status_discarded;
  logic        status_drop_seen;
  logic        status_discard_seen;
  table_t      core_table;
  logic        core_table_valid;

  assign core_table_valid = u_cdc.core_table_valid;
  logic [15:0] done_count = '0;
  logic [15:0] dropped_count = '0;
  logic [15:0] discarded_count = '0;
  logic        drop_event = 1'b0;
  logic        discard_event = 1'b0;

  always #(APB_HALF) apb_pclk = ~apb_pclk;
  always #(CORE_HALF) core_clk = ~core_clk;

  srse_reset_sync u_apb_reset (
    .clk       (apb_pclk),
    .rst_in_n  (apb_rst_pin),
    .rst_out_n (apb_rst_n)
  );

  srse_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_pin),
    .rst_out_n (core_rst_n)
  );

  srse_apb_regs u_regs (
    .apb_pclk            (apb_pclk),
    .apb_rst_n           (apb_rst_n),
    .apb_psel            (psel),
    .apb_penable         (penable),
    .apb_pwrite          (pwrite),
    .apb_paddr           (paddr),
    .apb_pwdata          (pwdata),
    .apb_prdata          (prdata),
    .apb_pready          (pready),
    .apb_pslverr         (pslverr),
    .apb_irq             (irq),
    .commit_table        (commit_table),
    .commit_start        (commit_start),
    .commit_done         (commit_done),
    .status_table_valid  (status_table_valid),
    .status_done         (status_done),
    .status_dropped      (status_dropped),
    .status_discarded    (status_discarded),
    .status_drop_seen    (status_drop_seen),
    .status_discard_seen (status_discard_seen)
  );

  srse_cfg_cdc u_cdc (
    .apb_pclk            (apb_pclk),
    .apb_rst_n           (apb_rst_n),
    .commit_table        (commit_table),
    .commit_start        (commit_start),
    .commit_done         (commit_done),
    .status_table_valid  (status_table_valid),
    .status_done         (status_done),
    .status_dropped      (status_dropped),
    .status_discarded    (status_discarded),
    .status_drop_seen    (status_drop_seen),
    .status_discard_seen (status_discard_seen),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .core_table          (core_table),
    .done_count          (done_count),
    .dropped_count       (dropped_count),
    .discarded_count     (discarded_count),
    .drop_event          (drop_event),
    .discard_event       (discard_event)
  );

  // ==========================================================================
  // Bench helpers
  // ==========================================================================

  int     errors = 0;
  int     checks = 0;
  longint apb_cycle = 0;
  longint core_cycle = 0;

  always @(posedge apb_pclk) apb_cycle <= apb_cycle + 1;
  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors <= 30) begin
        $display("ERROR %0t ps: %s", $time, what);
      end
    end
  endtask

  // APB transfer in two cycles, results taken at the access edge
  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata, output logic err);
    @(posedge apb_pclk);
    #1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = addr;
    pwdata  = wdata;
    @(posedge apb_pclk);
    #1;
    penable = 1'b1;
    @(negedge apb_pclk);
    check(pready === 1'b1, $sformatf("pready low in access to %h", addr));
    rdata = prdata;
    err   = pslverr;
    @(posedge apb_pclk);
    #1;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data, input bit expect_err = 0);
    logic [31:0] rdata;
    logic        err;
    apb(1'b1, addr, data, rdata, err);
    check(err == expect_err, $sformatf("write %h: pslverr %0d expected %0d", addr, err, expect_err));
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data, input bit expect_err = 0);
    logic err;
    apb(1'b0, addr, '0, data, err);
    check(err == expect_err, $sformatf("read %h: pslverr %0d expected %0d", addr, err, expect_err));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    read(addr, data);
    check(data === value, $sformatf("%s: read %h = %h expected %h", what, addr, data, value));
  endtask

  task automatic apb_wait(input int cycles);
    repeat (cycles) @(posedge apb_pclk);
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // shadow model
  table_t shadow;

  function automatic table_t reset_table();
    table_t t;
    t = '0;
    t.root       = 10'd1;
    t.precursor  = 6'd8;
    t.threshold  = 8'h40;
    t.iterations = 2'd3;
    return t;
  endfunction

  function automatic table_t random_table();
    table_t t;
    t.comb       = 2'($urandom);
    t.root       = 10'($urandom);
    t.precursor  = 6'($urandom);
    t.threshold  = 8'($urandom);
    t.iterations = 2'($urandom);
    t.active     = 12'($urandom);
    for (int u = 0; u < USERS; u++) begin
      t.shift[u] = 4'($urandom);
    end
    return t;
  endfunction

  task automatic write_table(input table_t t);
    write(ADDR_COMB,       32'(t.comb)       | 32'hffff_fffc & $urandom);
    write(ADDR_ROOT,       32'(t.root)       | 32'hffff_fc00 & $urandom);
    write(ADDR_PRECURSOR,  32'(t.precursor)  | 32'hffff_ffc0 & $urandom);
    write(ADDR_THRESHOLD,  32'(t.threshold)  | 32'hffff_ff00 & $urandom);
    write(ADDR_ITERATIONS, 32'(t.iterations) | 32'hffff_fffc & $urandom);
    for (int u = 0; u < USERS; u++) begin
      write(ADDR_USER0 + 12'(4 * u), {24'(0), t.shift[u], 3'd0, t.active[u]} | 32'hffff_ff0e & $urandom);
    end
    shadow = t;
  endtask

  task automatic commit(input bit expect_err = 0);
    write(ADDR_COMMIT, 32'd1, expect_err);
  endtask

  task automatic wait_commit(input int limit, input string what);
    logic [31:0] data;
    int          polls;
    polls = 0;
    do begin
      read(ADDR_COMMIT, data);
      polls++;
    end while (data[0] && polls < limit);
    check(!data[0], $sformatf("%s: commit still pending", what));
  endtask

  task automatic reset_core(input int cycles);
    @(negedge core_clk);
    #(100);
    core_rst_pin = 1'b0;
    core_wait(cycles);
    @(negedge core_clk);
    #(100);
    core_rst_pin = 1'b1;
  endtask

  task automatic reset_apb(input int cycles);
    @(negedge apb_pclk);
    apb_rst_pin = 1'b0;
    apb_wait(cycles);
    @(negedge apb_pclk);
    apb_rst_pin = 1'b1;
    apb_wait(3);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [11:0] unlisted[7]  = '{12'h018, 12'h03c, 12'h070, 12'h07c, 12'h09c, 12'h100, 12'hffc};
  logic [11:0] read_only[5] = '{ADDR_ID, ADDR_STATUS, ADDR_DONE, ADDR_DROPPED, ADDR_DISCARDED};
  logic [31:0] data;
  table_t      committed;
  table_t      previous;
  longint      start_cycle;
  longint      apb_start;
  longint      core_start;
  int          edges;
  int          lag_max;

  initial begin
    apb_wait(6);
    apb_rst_pin  = 1'b1;
    core_rst_pin = 1'b1;
    apb_wait(4);

    // ------------------------------------------------------------------------
    // reset values and field masks
    // ------------------------------------------------------------------------

    shadow = reset_table();
    expect_read(ADDR_ID,         32'h5352_5345, "ID");
    expect_read(ADDR_COMB,       32'd0,         "COMB reset");
    expect_read(ADDR_ROOT,       32'd1,         "ROOT reset");
    expect_read(ADDR_PRECURSOR,  32'd8,         "PRECURSOR reset");
    expect_read(ADDR_THRESHOLD,  32'h40,        "THRESHOLD reset");
    expect_read(ADDR_ITERATIONS, 32'd3,         "ITERATIONS reset");
    for (int u = 0; u < USERS; u++) begin
      expect_read(ADDR_USER0 + 12'(4 * u), 32'd0, "USER reset");
    end
    expect_read(ADDR_COMMIT,     32'd0, "COMMIT reset");
    expect_read(ADDR_STATUS,     32'd0, "STATUS reset");
    expect_read(ADDR_DONE,       32'd0, "DONE reset");
    expect_read(ADDR_DROPPED,    32'd0, "DROPPED reset");
    expect_read(ADDR_DISCARDED,  32'd0, "DISCARDED reset");
    expect_read(ADDR_IRQ_STATUS, 32'd0, "IRQ_STATUS reset");
    expect_read(ADDR_IRQ_ENABLE, 32'd0, "IRQ_ENABLE reset");
    check(!core_table_valid, "core holds no table after reset");

    previous = random_table();
    write_table(previous);
    expect_read(ADDR_COMB,       32'(previous.comb),       "COMB mask");
    expect_read(ADDR_ROOT,       32'(previous.root),       "ROOT mask");
    expect_read(ADDR_PRECURSOR,  32'(previous.precursor),  "PRECURSOR mask");
    expect_read(ADDR_THRESHOLD,  32'(previous.threshold),  "THRESHOLD mask");
    expect_read(ADDR_ITERATIONS, 32'(previous.iterations), "ITERATIONS mask");
    for (int u = 0; u < USERS; u++) begin
      expect_read(ADDR_USER0 + 12'(4 * u), {24'd0, previous.shift[u], 3'd0, previous.active[u]}, "USER mask");
    end
    write(ADDR_IRQ_ENABLE, 32'hffff_ffff);
    expect_read(ADDR_IRQ_ENABLE, 32'd7, "IRQ_ENABLE mask");
    write(ADDR_IRQ_ENABLE, 32'd0);

    // ------------------------------------------------------------------------
    // pslverr
    // ------------------------------------------------------------------------

    foreach (unlisted[i]) begin
      read(unlisted[i], data, 1);
      write(unlisted[i], 32'hffff_ffff, 1);
    end
    foreach (read_only[i]) begin
      write(read_only[i], 32'hffff_ffff, 1);
    end
    expect_read(ADDR_ID,     32'h5352_5345, "ID after write");
    expect_read(ADDR_STATUS, 32'd0,         "STATUS after write");
    expect_read(ADDR_DONE,   32'd0,         "DONE after write");
    expect_read(ADDR_ROOT,   32'(previous.root), "ROOT after stray writes");
    // byte address bits 1:0 are ignored
    expect_read(ADDR_ROOT | 12'h3, 32'(previous.root), "ROOT at an unaligned address");

    // ------------------------------------------------------------------------
    // commit, interrupt and W1C
    // ------------------------------------------------------------------------

    write(ADDR_IRQ_ENABLE, 32'd1);
    fork
      commit();
      begin
        // from the access edge of the COMMIT write to the interrupt
        @(posedge apb_pclk iff (psel && penable));
        apb_start = apb_cycle;
        @(posedge apb_pclk iff irq);
        $display("commit: done after %0d apb_pclk cycles", apb_cycle - apb_start);
        check(apb_cycle - apb_start <= 12, "commit within 12 apb_pclk cycles");
      end
      begin
        @(posedge u_cdc.commit_req);
        core_start = core_cycle;
        @(posedge core_table_valid);
        $display("commit: core captured %0d core_clk cycles after the request", core_cycle - core_start);
        check(core_cycle - core_start <= 6, "core capture within 6 core_clk cycles");
      end
    join
    check(core_table == previous, "core table after commit");
    expect_read(ADDR_COMMIT,     32'd0, "COMMIT after done");
    expect_read(ADDR_STATUS,     32'd2, "STATUS after commit");
    expect_read(ADDR_IRQ_STATUS, 32'd1, "commit done flag");
    check(irq, "apb_irq with commit done enabled");
    write(ADDR_IRQ_STATUS, 32'd6);
    expect_read(ADDR_IRQ_STATUS, 32'd1, "W1C of other bits keeps bit 0");
    write(ADDR_IRQ_STATUS, 32'd1);
    expect_read(ADDR_IRQ_STATUS, 32'd0, "W1C clears bit 0");
    apb_wait(1);
    check(!irq, "apb_irq low after W1C");
    write(ADDR_IRQ_ENABLE, 32'd0);

    // ------------------------------------------------------------------------
    // COMMIT while pending, shadow written while pending
    // ------------------------------------------------------------------------

    committed = random_table();
    write_table(committed);
    commit();
    commit(1);
    expect_read(ADDR_STATUS, 32'd3, "STATUS while pending");
    write_table(random_table());
    wait_commit(20, "commit with shadow writes");
    check(core_table == committed, "commit in flight keeps its table");
    check(core_table_valid, "core valid");
    expect_read(ADDR_IRQ_STATUS, 32'd1, "commit done flag set without enable");
    check(!irq, "apb_irq low with the flag disabled");
    write(ADDR_IRQ_STATUS, 32'd7);
    expect_read(ADDR_COMB, 32'(shadow.comb), "shadow keeps the later writes");

    // ------------------------------------------------------------------------
    // status return
    // ------------------------------------------------------------------------

    lag_max = 0;
    for (int i = 0; i < 20; i++) begin
      logic [15:0] value;
      value = 16'($urandom);
      @(posedge core_clk);
      #1;
      done_count      = value;
      dropped_count   = value ^ 16'h5a5a;
      discarded_count = ~value;
      start_cycle = apb_cycle;
      while (!(status_done == value && status_dropped == (value ^ 16'h5a5a)
               && status_discarded == ~value) && apb_cycle - start_cycle < 100) begin
        @(posedge apb_pclk);
        #1;
      end
      if (int'(apb_cycle - start_cycle) > lag_max) begin
        lag_max = int'(apb_cycle - start_cycle);
      end
      apb_wait($urandom_range(0, 7));
    end
    $display("status: counter lag at most %0d apb_pclk cycles", lag_max);
    check(lag_max <= 20, "counters lag the core by at most 20 apb_pclk cycles");
    expect_read(ADDR_DONE,      32'(done_count),      "DONE");
    expect_read(ADDR_DROPPED,   32'(dropped_count),   "DROPPED");
    expect_read(ADDR_DISCARDED, 32'(discarded_count), "DISCARDED");

    write(ADDR_IRQ_ENABLE, 32'd4);
    @(posedge core_clk);
    #1;
    drop_event = 1'b1;
    @(posedge core_clk);
    #1;
    drop_event = 1'b0;
    apb_wait(20);
    expect_read(ADDR_IRQ_STATUS, 32'd2, "drop flag");
    check(!irq, "drop flag not enabled");
    @(posedge core_clk);
    #1;
    discard_event = 1'b1;
    @(posedge core_clk);
    #1;
    discard_event = 1'b0;
    apb_wait(20);
    expect_read(ADDR_IRQ_STATUS, 32'd6, "discard flag");
    check(irq, "apb_irq with the discard flag enabled");
    write(ADDR_IRQ_STATUS, 32'd4);
    apb_wait(20);
    expect_read(ADDR_IRQ_STATUS, 32'd2, "one flag per event");
    check(!irq, "apb_irq low after W1C");
    write(ADDR_IRQ_STATUS, 32'd7);
    write(ADDR_IRQ_ENABLE, 32'd0);

    // ------------------------------------------------------------------------
    // core reset alone, in every phase of a commit
    // ------------------------------------------------------------------------

    for (int k = 0; k < 48; k++) begin
      committed = random_table();
      write_table(committed);
      fork
        commit();
        begin
          @(posedge apb_pclk iff (psel && penable));
          core_wait(k);
          reset_core(50);
        end
      join
      apb_wait(60);
      expect_read(ADDR_COMMIT, 32'd0, $sformatf("core reset at %0d: COMMIT", k));
      expect_read(ADDR_STATUS, 32'd2, $sformatf("core reset at %0d: STATUS", k));
      check(core_table_valid && core_table == committed, $sformatf("core reset at %0d: core table", k));
    end

    // ------------------------------------------------------------------------
    // re-send after a core reset
    // ------------------------------------------------------------------------

    write(ADDR_IRQ_STATUS, 32'd7);
    write_table(random_table());
    fork
      reset_core(50);
      begin
        core_wait(4);
        expect_read(ADDR_DONE, 32'(done_count), "counters read during core reset");
        check(!core_table_valid && core_table == '0, "core reset clears the table");
      end
    join
    apb_wait(40);
    check(core_table_valid && core_table == committed, "re-send of the last committed table");
    expect_read(ADDR_STATUS, 32'd2, "STATUS after re-send");
    expect_read(ADDR_IRQ_STATUS, 32'd0, "a re-send raises no commit flag");

    // commit made while the core is held in reset completes after it
    committed = random_table();
    write_table(committed);
    @(negedge core_clk);
    core_rst_pin = 1'b0;
    core_wait(4);
    commit();
    apb_wait(30);
    expect_read(ADDR_COMMIT, 32'd1, "commit waits for the core");
    @(negedge core_clk);
    core_rst_pin = 1'b1;
    wait_commit(20, "commit after core reset");
    check(core_table_valid && core_table == committed, "commit captured after core reset");
    expect_read(ADDR_IRQ_STATUS, 32'd1, "commit flag after core reset");
    write(ADDR_IRQ_STATUS, 32'd7);

    // ------------------------------------------------------------------------
    // APB reset alone, in every phase of a commit
    // ------------------------------------------------------------------------

    for (int k = 0; k < 14; k++) begin
      previous = core_table;
      committed = random_table();
      write_table(committed);
      fork
        commit();
        begin
          @(posedge apb_pclk iff (psel && penable));
          apb_wait(k);
          reset_apb(4);
        end
      join
      // the pin was dropped mid-transfer in some runs: end the transfer
      psel = 1'b0;
      penable = 1'b0;
      apb_wait(30);
      check(core_table_valid, $sformatf("APB reset at %0d: core keeps a table", k));
      check(core_table == previous || core_table == committed,
            $sformatf("APB reset at %0d: core table is whole", k));
      expect_read(ADDR_ROOT,   32'd1, $sformatf("APB reset at %0d: ROOT", k));
      expect_read(ADDR_COMMIT, 32'd0, $sformatf("APB reset at %0d: COMMIT", k));
      expect_read(ADDR_STATUS, 32'd2, $sformatf("APB reset at %0d: STATUS", k));
      previous = core_table;
      apb_wait(50);
      check(core_table == previous, $sformatf("APB reset at %0d: nothing re-sent", k));
    end

    // pready falls two edges after the pin and rises three edges after it
    @(negedge apb_pclk);
    apb_rst_pin = 1'b0;
    edges = 0;
    while (pready) begin
      @(posedge apb_pclk);
      #1;
      edges++;
    end
    check(edges == 2, $sformatf("pready fell %0d edges after the pin", edges));
    apb_wait(4);
    @(negedge apb_pclk);
    apb_rst_pin = 1'b1;
    edges = 0;
    while (!pready) begin
      @(posedge apb_pclk);
      #1;
      edges++;
    end
    check(edges == 3, $sformatf("pready rose %0d edges after the pin", edges));

    // ------------------------------------------------------------------------
    // both resets together, then a clean commit
    // ------------------------------------------------------------------------

    committed = random_table();
    write_table(committed);
    fork
      commit();
      begin
        @(posedge apb_pclk iff (psel && penable));
        // the core stays in reset until the APB reset has cleared the request
        fork
          reset_core(80);
          reset_apb(4);
        join
      end
    join
    psel = 1'b0;
    penable = 1'b0;
    apb_wait(40);
    check(!core_table_valid, "both resets: core holds no table");
    expect_read(ADDR_STATUS, 32'd0, "both resets: STATUS");
    committed = random_table();
    write_table(committed);
    commit();
    wait_commit(20, "commit after both resets");
    check(core_table_valid && core_table == committed, "commit after both resets");

    $display("tb_apb: %0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

  initial begin
    #(500_000_000);
    check(0, "bench timed out");
    $display("tb_apb: %0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
