// ============================================================================
// srse_tb.sv : self-checking top-level testbench of srse_top
// ============================================================================

`timescale 1ns / 1ps

module srse_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int      SYMBOL_BEATS     = 26112;
  localparam int      RECORD_BEATS     = 10;
  localparam realtime APB_PERIOD       = 10.0;
  localparam realtime DRIVE_DELAY      = 0.05;
  localparam int      CORE_RESET_MIN   = 50;
  localparam int      APB_RESET_MIN    = 4;
  localparam int      RESET_FALL_EDGES = 2;
  localparam int      RESET_RISE_EDGES = 3;
  localparam int      COUNTER_LAG      = 40;
  localparam int      READY_SLACK      = 8;
  localparam int      MISMATCH_REPORTS = 8;
  localparam int      ERROR_LIMIT      = 40;
  localparam int      DRAIN_TIMEOUT    = 60000;
  localparam int      READY_TIMEOUT    = 60000;
  localparam int      PREADY_TIMEOUT   = 16;
  localparam int      POLL_TIMEOUT     = 40;
  localparam int      BLOCK_CYCLES     = 1000;
  localparam int      COUNTER_MAX      = 65535;
  localparam int      SCHEDULE_LIMIT   = 22000;
  localparam real     PATH_TOLERANCE   = 1.5;

  // register map
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_COMB       = 12'h004;
  localparam logic [11:0] REG_ROOT       = 12'h008;
  localparam logic [11:0] REG_PRECURSOR  = 12'h00C;
  localparam logic [11:0] REG_THRESHOLD  = 12'h010;
  localparam logic [11:0] REG_ITERATIONS = 12'h014;
  localparam logic [11:0] REG_USER0      = 12'h040;
  localparam logic [11:0] REG_USER11     = 12'h06C;
  localparam logic [11:0] REG_COMMIT     = 12'h080;
  localparam logic [11:0] REG_STATUS     = 12'h084;
  localparam logic [11:0] REG_DONE       = 12'h088;
  localparam logic [11:0] REG_DROPPED    = 12'h08C;
  localparam logic [11:0] REG_DISCARDED  = 12'h090;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h094;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h098;
  localparam logic [31:0] ID_VALUE       = 32'h5352_5345;

  // Stimulus changes DRIVE_DELAY after the rising edge. Verilator lets a
  // non-blocking write from a task reach clocked logic at the same edge.

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         core_clk    = 1'b0;
  logic         core_rst_n  = 1'b0;
  logic         in_valid    = 1'b0;
  logic         in_ready;
  logic         in_first    = 1'b0;
  logic [127:0] in_data     = '0;
  logic         res_valid;
  logic         res_ready;
  logic         res_last;
  logic [63:0]  res_data;
  logic         apb_pclk    = 1'b0;
  logic         apb_presetn = 1'b0;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic         scan_en     = 1'b0;
  logic [63:0]  scan_in     = '0;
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
  // Run options and common state
  // ==========================================================================

  string       test_name;
  string       case_root;
  int          seed;
  int          stall_option;
  bit          stall;
  realtime     core_period;
  int          error_count;
  int          mismatch_count;
  int          mismatch_limit;
  longint      watchdog_cycles;
  bit          checks_armed;
  bit          outputs_defined;
  bit          case_numbering;
  logic [31:0] random_state;
  logic [31:0] filler_state;
  logic [31:0] stall_state;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic int random_below(input int limit);
    random_state = xorshift(random_state);
    return int'(random_state % 32'(limit));
  endfunction

  function automatic int random_between(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  task automatic finish_run();
    if (error_count == 0 && mismatch_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors, %0d result mismatches", error_count, mismatch_count);
      $error("bench failed");
      $finish;
    end
  endtask

  task automatic report_error(input string message);
    error_count++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("error limit reached");
      finish_run();
    end
  endtask

  task automatic report_fatal(input string message);
    error_count++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    finish_run();
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  realtime core_rise_time;
  realtime apb_rise_time;
  longint  core_cycle;

  // The rise time is stamped before the edge so that every process woken by
  // the edge can tell that it runs at a rising edge.
  task automatic core_clock();
    realtime half;
    half = core_period / 2.0;
    forever begin
      #(half);
      core_rise_time = $realtime;
      core_clk = 1'b1;
      #(core_period - half);
      core_clk = 1'b0;
    end
  endtask

  // APB edges fall on even picoseconds and core edges on odd ones, so the two
  // clocks never rise in the same time step at the default core period.
  task automatic apb_clock();
    forever begin
      #(APB_PERIOD / 2.0);
      apb_rise_time = $realtime;
      apb_pclk = 1'b1;
      #(APB_PERIOD / 2.0);
      apb_pclk = 1'b0;
    end
  endtask

  always @(negedge core_clk) core_cycle <= core_cycle + 1;

  task automatic core_sync();
    if ($realtime != core_rise_time) @(posedge core_clk);
  endtask

  task automatic apb_sync();
    if ($realtime != apb_rise_time) @(posedge apb_pclk);
  endtask

  task automatic core_wait(input int cycles);
    core_sync();
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic apb_wait(input int cycles);
    apb_sync();
    repeat (cycles) @(posedge apb_pclk);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // pin low for the given number of rising edges, released at the last one
  task automatic core_reset_pulse(input int cycles);
    core_sync();
    core_rst_n <= #(DRIVE_DELAY) 1'b0;
    repeat (cycles) @(posedge core_clk);
    core_rst_n <= #(DRIVE_DELAY) 1'b1;
  endtask

  task automatic apb_reset_pulse(input int cycles);
    apb_sync();
    apb_presetn <= #(DRIVE_DELAY) 1'b0;
    repeat (cycles) @(posedge apb_pclk);
    apb_presetn <= #(DRIVE_DELAY) 1'b1;
  endtask

  task automatic wait_out_of_reset();
    core_wait(RESET_RISE_EDGES + 1);
    apb_wait(RESET_RISE_EDGES + 1);
  endtask

  task automatic power_on_reset();
    checks_armed = 1'b1;
    fork
      begin
        repeat (CORE_RESET_MIN + 4) @(posedge core_clk);
        core_rst_n <= #(DRIVE_DELAY) 1'b1;
      end
      begin
        repeat (APB_RESET_MIN + 1) @(posedge apb_pclk);
        apb_presetn <= #(DRIVE_DELAY) 1'b1;
      end
    join
    $asserton;
    wait_out_of_reset();
  endtask

  // ==========================================================================
  // Register map
  // ==========================================================================

  function automatic logic [11:0] register_word(input logic [11:0] address);
    return address & 12'hFFC;
  endfunction

  function automatic bit register_listed(input logic [11:0] address);
    logic [11:0] word;
    word = register_word(address);
    if (word >= REG_USER0 && word <= REG_USER11) return 1'b1;
    case (word)
      REG_ID, REG_COMB, REG_ROOT, REG_PRECURSOR, REG_THRESHOLD, REG_ITERATIONS,
      REG_COMMIT, REG_STATUS, REG_DONE, REG_DROPPED, REG_DISCARDED,
      REG_IRQ_STATUS, REG_IRQ_ENABLE: return 1'b1;
      default:                        return 1'b0;
    endcase
  endfunction

  function automatic bit register_read_only(input logic [11:0] address);
    case (register_word(address))
      REG_ID, REG_STATUS, REG_DONE, REG_DROPPED, REG_DISCARDED: return 1'b1;
      default:                                                  return 1'b0;
    endcase
  endfunction

  function automatic logic [31:0] register_reset_value(input logic [11:0] address);
    case (register_word(address))
      REG_ID:         return ID_VALUE;
      REG_ROOT:       return 32'd1;
      REG_PRECURSOR:  return 32'd8;
      REG_THRESHOLD:  return 32'h40;
      REG_ITERATIONS: return 32'd3;
      default:        return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] register_mask(input logic [11:0] address);
    logic [11:0] word;
    word = register_word(address);
    if (word >= REG_USER0 && word <= REG_USER11) return 32'h0000_00F1;
    case (word)
      REG_COMB:       return 32'h0000_0003;
      REG_ROOT:       return 32'h0000_03FF;
      REG_PRECURSOR:  return 32'h0000_003F;
      REG_THRESHOLD:  return 32'h0000_00FF;
      REG_ITERATIONS: return 32'h0000_0003;
      REG_IRQ_ENABLE: return 32'h0000_0007;
      default:        return 32'h0000_0000;
    endcase
  endfunction

  // ==========================================================================
  // APB master
  // ==========================================================================

  bit          apb_busy;
  logic [1:0]  shadow_comb;
  logic [1:0]  comb_offset;
  int          commit_count;

  // The caller stands at a rising apb_pclk edge, so that an access can start
  // in the very cycle that follows a reset release.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic error);
    int waits;
    while (apb_busy) @(posedge apb_pclk);
    apb_busy = 1'b1;
    apb_psel    <= #(DRIVE_DELAY) 1'b1;
    apb_penable <= #(DRIVE_DELAY) 1'b0;
    apb_pwrite  <= #(DRIVE_DELAY) write;
    apb_paddr   <= #(DRIVE_DELAY) address;
    random_state = xorshift(random_state);
    apb_pwdata  <= #(DRIVE_DELAY) write ? write_data : random_state;
    @(posedge apb_pclk);
    apb_penable <= #(DRIVE_DELAY) 1'b1;
    waits = 0;
    do begin
      @(posedge apb_pclk);
      waits++;
      if (waits > PREADY_TIMEOUT) report_fatal($sformatf("APB access to %03h never completed", address));
    end while (apb_pready !== 1'b1);
    read_data = apb_prdata;
    error     = apb_pslverr;
    apb_psel    <= #(DRIVE_DELAY) 1'b0;
    apb_penable <= #(DRIVE_DELAY) 1'b0;
    apb_pwrite  <= #(DRIVE_DELAY) 1'b0;
    apb_busy = 1'b0;
    if (write && error === 1'b0) begin
      if (register_word(address) == REG_COMB) shadow_comb = write_data[1:0];
      if (register_word(address) == REG_COMMIT && write_data[0]) begin
        comb_offset = shadow_comb;
        commit_count++;
      end
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] unused;
    logic        error;
    apb_sync();
    apb_transfer(1'b1, address, data, unused, error);
    if (error !== expect_error)
      report_error($sformatf("APB write %03h = %08h: pslverr %b, expected %b", address, data, error, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    logic error;
    apb_sync();
    apb_transfer(1'b0, address, '0, data, error);
    if (error !== expect_error)
      report_error($sformatf("APB read %03h: pslverr %b, expected %b", address, error, expect_error));
    if (!expect_error && $isunknown(data))
      report_error($sformatf("APB read %03h: unknown data %08h", address, data));
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      report_error($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, expected));
  endtask

  task automatic poll_commit_done(input string what);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      apb_read(REG_STATUS, status);
      polls++;
      if (polls > POLL_TIMEOUT)
        report_fatal($sformatf("%s: STATUS stays %08h, commit never completed", what, status));
    end while (status[0] !== 1'b0 || status[1] !== 1'b1);
  endtask

  task automatic check_counters(input int done, input int dropped, input int discarded, input string what);
    apb_wait(COUNTER_LAG);
    apb_check(REG_DONE,      32'(done),      {what, ", DONE"});
    apb_check(REG_DROPPED,   32'(dropped),   {what, ", DROPPED"});
    apb_check(REG_DISCARDED, 32'(discarded), {what, ", DISCARDED"});
  endtask

  // ==========================================================================
  // Register checks
  // ==========================================================================

  task automatic check_table_reset_values(input string what);
    for (int address = 0; address < 12'h0A0; address += 4) begin
      logic [11:0] word;
      word = 12'(address);
      if (!register_listed(word) || register_read_only(word)) continue;
      apb_check(word, register_reset_value(word), what);
    end
  endtask

  task automatic check_registers_at_reset();
    logic [31:0] data;
    logic [11:0] unlisted [9] = '{12'h018, 12'h03C, 12'h070, 12'h07C, 12'h09C,
                                  12'h0A0, 12'h100, 12'h800, 12'hFFC};

    // reset values
    for (int address = 0; address < 12'h0A0; address += 4) begin
      if (!register_listed(12'(address))) continue;
      apb_check(12'(address), register_reset_value(12'(address)), "reset value");
    end

    // writable bits of the read-write registers
    for (int address = 0; address < 12'h0A0; address += 4) begin
      logic [11:0] word;
      word = 12'(address);
      if (!register_listed(word) || register_read_only(word) ||
          word == REG_COMMIT || word == REG_IRQ_STATUS) continue;
      apb_write(word, 32'hFFFF_FFFF);
      apb_check(word, register_mask(word), "all-ones write");
      apb_write(word, 32'h0000_0000);
      apb_check(word, 32'h0000_0000, "all-zeros write");
      apb_write(word, register_reset_value(word));
    end

    // read-only registers
    apb_write(REG_ID,        32'h0000_0000, 1'b1);
    apb_write(REG_STATUS,    32'hFFFF_FFFF, 1'b1);
    apb_write(REG_DONE,      32'h0000_FFFF, 1'b1);
    apb_write(REG_DROPPED,   32'h0000_FFFF, 1'b1);
    apb_write(REG_DISCARDED, 32'h0000_FFFF, 1'b1);

    // unlisted addresses
    foreach (unlisted[i]) begin
      apb_write(unlisted[i], 32'hFFFF_FFFF, 1'b1);
      apb_read(unlisted[i], data, 1'b1);
    end

    // nothing changed
    for (int address = 0; address < 12'h0A0; address += 4) begin
      if (!register_listed(12'(address))) continue;
      apb_check(12'(address), register_reset_value(12'(address)), "after refused writes");
    end

    // address bits 1:0 ignored
    apb_check(12'h003, ID_VALUE, "byte address 003");
    apb_write(12'h006, 32'h0000_0002);
    apb_check(REG_COMB, 32'h0000_0002, "write to byte address 006");
    apb_write(REG_COMB, 32'h0000_0000);

    // no flag to clear
    apb_write(REG_IRQ_STATUS, 32'h0000_0007);
    apb_check(REG_IRQ_STATUS, 32'h0000_0000, "IRQ_STATUS after reset");
    apb_write(REG_COMMIT, 32'h0000_0000);
    apb_check(REG_COMMIT, 32'h0000_0000, "COMMIT written with 0");
    if (apb_irq !== 1'b0) report_error("apb_irq high with no flag");
  endtask

  task automatic check_interrupts(input logic [2:0] flags);
    logic [2:0] remaining;
    apb_check(REG_IRQ_STATUS, {29'd0, flags}, "IRQ_STATUS");
    apb_wait(2);
    if (apb_irq !== 1'b0) report_error("apb_irq high with IRQ_ENABLE at zero");

    // each enable alone
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      apb_write(REG_IRQ_ENABLE, 32'(1) << bit_index);
      apb_wait(2);
      if (apb_irq !== flags[bit_index])
        report_error($sformatf("apb_irq is %b with only IRQ_ENABLE bit %0d set, expected %b",
                               apb_irq, bit_index, flags[bit_index]));
    end

    // write one to clear
    apb_write(REG_IRQ_ENABLE, 32'h0000_0007);
    remaining = flags;
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      apb_write(REG_IRQ_STATUS, 32'(1) << bit_index);
      remaining[bit_index] = 1'b0;
      apb_check(REG_IRQ_STATUS, {29'd0, remaining}, "IRQ_STATUS after a one-to-clear write");
      apb_wait(2);
      if (apb_irq !== |remaining)
        report_error($sformatf("apb_irq is %b with flags %03b enabled", apb_irq, remaining));
    end
    apb_write(REG_IRQ_ENABLE, 32'h0000_0000);
  endtask

  // Both commits send the table the core already holds. A commit needs two
  // synchronizer crossings each way, so it is still pending two cycles after
  // its write.
  task automatic check_commit_rules();
    apb_write(REG_IRQ_STATUS, 32'h0000_0001);
    apb_write(REG_COMMIT, 32'h0000_0001);
    apb_check(REG_COMMIT, 32'h0000_0001, "COMMIT while pending");
    poll_commit_done("commit read while pending");
    apb_check(REG_COMMIT, 32'h0000_0000, "COMMIT after the commit");
    apb_check(REG_IRQ_STATUS, 32'h0000_0001, "IRQ_STATUS after a commit");
    apb_write(REG_IRQ_STATUS, 32'h0000_0001);
    apb_write(REG_COMMIT, 32'h0000_0001);
    apb_write(REG_COMMIT, 32'h0000_0001, 1'b1);
    poll_commit_done("commit written twice");
    apb_write(REG_IRQ_STATUS, 32'h0000_0001);
  endtask

  // ==========================================================================
  // Test cases
  // ==========================================================================

  typedef enum {COMMAND_CONFIG, COMMAND_EXPECT, COMMAND_SYMBOL, COMMAND_FIRSTS, COMMAND_DRAIN,
                COMMAND_STATUS, COMMAND_HOLD, COMMAND_RELEASE, COMMAND_DROP, COMMAND_PATHS} command_kind_t;

  typedef struct {
    command_kind_t kind;
    string         name;
    int            arguments [3];
    int            group_first;
    int            group_size;
  } command_t;

  string       case_folder;
  command_t    commands [$];
  logic [63:0] group_beats [$];
  string       group_paths [$];
  int          expect_first [string];
  int          expect_size [string];
  real         path_delay [string];
  bit          paths_read [string];
  int          path_records_due;
  logic [31:0] symbol_re [SYMBOL_BEATS];

  function automatic string strip_line(input string line);
    int last;
    last = line.len() - 1;
    while (last >= 0 && (line[last] == 8'd10 || line[last] == 8'd13 || line[last] == 8'd32)) last--;
    return last < 0 ? "" : line.substr(0, last);
  endfunction

  function automatic void split_words(input string line, output string words [$]);
    int start;
    words = {};
    start = 0;
    for (int i = 0; i <= line.len(); i++) begin
      if (i == line.len() || line[i] == 8'd32) begin
        if (i > start) words.push_back(line.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  // lines of a case file without comments and blank lines
  task automatic read_lines(input string path, output string lines [$]);
    int    file;
    string line;
    lines = {};
    file = $fopen(path, "r");
    if (file == 0) report_fatal($sformatf("cannot open %s", path));
    while ($fgets(line, file) > 0) begin
      line = strip_line(line);
      if (line.len() == 0) continue;
      if (line.len() >= 2 && line.substr(0, 1) == "//") continue;
      lines.push_back(line);
    end
    $fclose(file);
  endtask

  task automatic read_expect(input string name);
    string       lines [$];
    logic [63:0] beat;
    int          first;
    read_lines({case_folder, "/", name, ".exp"}, lines);
    first = group_beats.size();
    foreach (lines[i]) begin
      if (lines[i].len() != 16 || $sscanf(lines[i], "%h", beat) != 1)
        report_fatal($sformatf("%s.exp line %0d is not a 64-bit beat: %s", name, i + 1, lines[i]));
      group_beats.push_back(beat);
      group_paths.push_back("");
    end
    if ((group_beats.size() - first) % RECORD_BEATS != 0)
      report_fatal($sformatf("%s.exp holds %0d beats, not whole records", name, group_beats.size() - first));
    expect_first[name] = first;
    expect_size[name] = group_beats.size() - first;
  endtask

  // True first path of each user of NAME, read by the monitor when the symbol
  // starts rather than by read_case, whose copies in the main block are slow
  // to compile.
  task automatic read_paths(input string name);
    string lines [$];
    int    user;
    real   delay;
    string key;
    int    first;
    paths_read[name] = 1'b1;
    read_lines({case_folder, "/", name, ".path"}, lines);
    foreach (lines[i]) begin
      if ($sscanf(lines[i], "%d %f", user, delay) != 2 || user < 0 || user > 11 || delay < 0.0 || delay >= 1024.0)
        report_fatal($sformatf("%s.path line %0d is not a user and a delay: %s", name, i + 1, lines[i]));
      key = $sformatf("%s %0d", name, user);
      if (path_delay.exists(key)) report_fatal($sformatf("%s.path gives user %0d twice", name, user));
      path_delay[key] = delay;
    end

    // one line for every record
    if (lines.size() * RECORD_BEATS != expect_size[name])
      report_fatal($sformatf("%s.path has %0d lines for %0d records", name, lines.size(),
                             expect_size[name] / RECORD_BEATS));
    first = expect_first[name];
    for (int i = 0; i < expect_size[name]; i += RECORD_BEATS) begin
      if (!path_delay.exists($sformatf("%s %0d", name, group_beats[first + i][3:0])))
        report_fatal($sformatf("%s.exp has a record of user %0d, %s.path has no line for it",
                               name, group_beats[first + i][3:0], name));
    end
  endtask

  task automatic read_case(input string name);
    string    lines [$];
    string    words [$];
    command_t command;
    int       pending_first;
    case_folder = {case_root, "/", name};
    read_lines({case_folder, "/case.txt"}, lines);
    commands = {};
    group_beats = {};
    group_paths = {};
    expect_first.delete();
    expect_size.delete();
    path_delay.delete();
    paths_read.delete();
    path_records_due = 0;
    pending_first = 0;
    foreach (lines[i]) begin
      split_words(lines[i], words);
      command.name = words.size() > 1 ? words[1] : "";
      command.arguments = '{0, 0, 0};
      command.group_first = 0;
      command.group_size = 0;
      case (words[0])
        "config": begin
          command.kind = COMMAND_CONFIG;
          if (words.size() != 2) report_fatal($sformatf("case line: %s", lines[i]));
        end
        "expect": begin
          command.kind = COMMAND_EXPECT;
          if (words.size() != 2) report_fatal($sformatf("case line: %s", lines[i]));
          read_expect(command.name);
        end
        "symbol", "drop": begin
          command.kind = words[0] == "drop" ? COMMAND_DROP : COMMAND_SYMBOL;
          if (words.size() != 4 && (words.size() != 5 || command.kind == COMMAND_DROP))
            report_fatal($sformatf("case line: %s", lines[i]));
          command.arguments[0] = words[2].atoi();
          command.arguments[1] = words[3].atoi();
          if (words.size() == 5) command.arguments[2] = words[4].atoi();
          command.group_first = pending_first;
          command.group_size = group_beats.size() - pending_first;
          pending_first = group_beats.size();
        end

        // one message for both faults, since each one adds to every copy of read_case
        "paths": begin
          command.kind = COMMAND_PATHS;
          if (words.size() != 2 || !expect_first.exists(command.name))
            report_fatal($sformatf("case line: %s (one name, after its expect)", lines[i]));
          for (int j = 0; j < expect_size[command.name]; j++)
            group_paths[expect_first[command.name] + j] = command.name;
          path_records_due += expect_size[command.name] / RECORD_BEATS;
        end
        "firsts": begin
          command.kind = COMMAND_FIRSTS;
          if (words.size() != 2) report_fatal($sformatf("case line: %s", lines[i]));
          command.arguments[0] = words[1].atoi();
        end
        "drain": begin
          command.kind = COMMAND_DRAIN;
        end
        "hold": begin
          command.kind = COMMAND_HOLD;
        end
        "release": begin
          command.kind = COMMAND_RELEASE;
        end
        "status": begin
          command.kind = COMMAND_STATUS;
          if (words.size() != 4) report_fatal($sformatf("case line: %s", lines[i]));
          for (int j = 0; j < 3; j++) command.arguments[j] = words[j + 1].atoi();
        end
        default: report_fatal($sformatf("unknown case command: %s", lines[i]));
      endcase
      commands.push_back(command);
    end
    if (pending_first != group_beats.size())
      report_fatal($sformatf("case %s expects records after its last symbol", name));
  endtask

  task automatic write_config(input string name);
    string       lines [$];
    logic [11:0] address;
    logic [31:0] data;
    read_lines({case_folder, "/", name, ".cfg"}, lines);
    foreach (lines[i]) begin
      if ($sscanf(lines[i], "%h %h", address, data) != 2)
        report_fatal($sformatf("%s.cfg line %0d: %s", name, i + 1, lines[i]));
      apb_write(address, data);
    end
  endtask

  task automatic apply_config(input string name);
    write_config(name);
    apb_write(REG_COMMIT, 32'h0000_0001);
    poll_commit_done({"config ", name});
  endtask

  // ==========================================================================
  // Ingress driver
  // ==========================================================================

  int      start_first [$];
  int      start_size [$];
  bit      ingress_abort;
  int      ingress_accepted;
  bit      ingress_active;
  realtime symbol_end_rise;

  function automatic logic [127:0] ingress_beat(input logic [31:0] re);
    logic [127:0] beat;
    for (int slot = 0; slot < 4; slot++) begin
      filler_state = xorshift(filler_state);
      beat[32*slot +: 32] = (2'(slot) == comb_offset) ? re : filler_state;
    end
    return beat;
  endfunction

  task automatic load_symbol(input string name);
    $readmemh({case_folder, "/", name, ".hex"}, symbol_re);
  endtask

  // Sends one symbol from the caller's rising core_clk edge. A reset sequence
  // stops it through ingress_abort, and in_valid then stays high. With
  // follow set, the caller has just had a beat accepted and the first beat
  // goes out on the next cycle.
  task automatic send_symbol(input string name, input int beats, input int gap,
                             input int group_first, input int group_size, input int pause = 0,
                             input bit follow = 1'b0);
    int waited;
    load_symbol(name);
    if (!follow) core_sync();
    ingress_active = 1'b1;
    ingress_accepted = 0;
    for (int beat = 0; beat < beats; beat++) begin

      // idle cycles
      if (stall) begin
        stall_state = xorshift(stall_state);
        if (stall_state[2:0] == 3'd0) begin
          in_valid <= #(DRIVE_DELAY) 1'b0;
          in_first <= #(DRIVE_DELAY) 1'b0;
          repeat (1 + int'(stall_state[5:4])) @(posedge core_clk);
        end
      end

      // pause before the last beat
      if (beat == beats - 1 && pause > 0) begin
        in_valid <= #(DRIVE_DELAY) 1'b0;
        in_first <= #(DRIVE_DELAY) 1'b0;
        repeat (pause) @(posedge core_clk);
      end

      // beat
      in_valid <= #(DRIVE_DELAY) 1'b1;
      in_first <= #(DRIVE_DELAY) (beat == 0);
      in_data  <= #(DRIVE_DELAY) ingress_beat(symbol_re[beat % SYMBOL_BEATS]);
      if (beat == 0) begin
        start_first.push_back(group_first);
        start_size.push_back(group_size);
      end

      // hand-shake
      waited = 0;
      do begin
        @(posedge core_clk);
        if (ingress_abort) begin
          ingress_active = 1'b0;
          return;
        end
        waited++;
        if (waited > READY_TIMEOUT)
          report_fatal($sformatf("symbol %s beat %0d not accepted in %0d cycles", name, beat, READY_TIMEOUT));
      end while (in_ready !== 1'b1);
      ingress_accepted = beat + 1;
    end
    symbol_end_rise = core_rise_time;
    in_valid <= #(DRIVE_DELAY) 1'b0;
    in_first <= #(DRIVE_DELAY) 1'b0;
    ingress_active = 1'b0;
    repeat (gap) @(posedge core_clk);
  endtask

  // one-beat symbols from the caller's rising core_clk edge, no records
  task automatic send_firsts(input int count);
    int waited;

    // Each drive with a delay holds the task for that delay under Verilator,
    // so a symbol that ended at this edge returns just past it. The first
    // in_first still goes out on the next cycle.
    if (core_rise_time != symbol_end_rise) core_sync();
    ingress_active = 1'b1;
    for (int beat = 0; beat < count; beat++) begin
      in_valid <= #(DRIVE_DELAY) 1'b1;
      in_first <= #(DRIVE_DELAY) 1'b1;
      in_data  <= #(DRIVE_DELAY) ingress_beat(32'(beat));
      start_first.push_back(0);
      start_size.push_back(0);
      waited = 0;
      do begin
        @(posedge core_clk);
        waited++;
        if (waited > READY_TIMEOUT)
          report_fatal($sformatf("in_first beat %0d not accepted in %0d cycles", beat, READY_TIMEOUT));
      end while (in_ready !== 1'b1);
    end
    in_valid <= #(DRIVE_DELAY) 1'b0;
    in_first <= #(DRIVE_DELAY) 1'b0;
    ingress_active = 1'b0;
  endtask

  // ==========================================================================
  // Result ready
  // ==========================================================================

  bit res_hold;
  bit random_inputs;

  always @(posedge core_clk) begin
    if (!random_inputs) begin
      if (res_hold) begin
        res_ready <= 1'b0;
      end else if (stall) begin
        stall_state = xorshift(stall_state);
        res_ready <= stall_state[1:0] != 2'd0;
      end else begin
        res_ready <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Core-domain monitor and scoreboard
  // ==========================================================================

  typedef struct {
    logic [63:0] data;
    logic        last;
    int          symbol;
    int          index;
    bit          symbol_end;
    string       path_name;
  } beat_t;

  beat_t       expected [$];
  int          core_low_edges;
  int          core_high_edges;
  int          core_low_run;
  bit          core_window_reported;
  bit          ready_reported;
  bit          ready_previous;
  longint      release_cycles [$];
  string       ready_cause;
  longint      cause_cycle;
  bit          result_stalled;
  logic [63:0] result_data_held;
  logic        result_last_held;
  int          result_beats;
  int          sets_busy;
  bit          symbol_open;
  int          open_beats;
  int          open_symbol;
  int          open_records;
  int          symbol_serial;
  int          symbol_number;
  int          model_done;
  int          model_dropped;
  int          model_discarded;
  int          core_resets;
  longint      final_cycle [int];
  longint      symbol_cycles [int];
  longint      banks_free_cycle;
  bit          result_held_low;
  int          schedule_reported;
  int          symbol_records [int];
  int          records_received [int];
  longint      first_cycle [int];
  int          bad_records [int];
  int          bad_record [int];
  int          bad_beats [int];
  int          path_records [int];
  int          path_misses [int];
  real         path_worst [int];

  task automatic clear_core_model();
    expected = {};
    start_first = {};
    start_size = {};
    sets_busy = 0;
    symbol_open = 1'b0;
    open_beats = 0;
    symbol_number = 0;
    model_done = 0;
    model_dropped = 0;
    model_discarded = 0;
    banks_free_cycle = core_cycle;
    result_held_low = 1'b0;
    schedule_reported = -1;
    release_cycles = {};
    ready_cause = "the core reset";
    cause_cycle = core_cycle;
  endtask

  function automatic string plural(input int count);
    string suffix;
    suffix = "s";
    if (count == 1) suffix = "";
    return suffix;
  endfunction

  // A run that sums up its mismatches by symbol raises mismatch_limit and
  // goes on past the reported ones.
  task automatic report_mismatch(input string message);
    mismatch_count++;
    if (mismatch_count <= MISMATCH_REPORTS)
      $display("MISMATCH at %0.3f ns, cycle %0d: %s", $realtime, core_cycle, message);
    if (mismatch_count == MISMATCH_REPORTS && mismatch_limit > MISMATCH_REPORTS)
      $display("first %0d mismatches reported, later ones counted by symbol", MISMATCH_REPORTS);
    if (mismatch_count >= mismatch_limit) begin
      $display("first %0d mismatches reported", MISMATCH_REPORTS);
      finish_run();
    end
  endtask

  function automatic real magnitude(input real value);
    return value < 0.0 ? -value : value;
  endfunction

  // reported delay of a record against the true first path of its user
  task automatic check_path(input beat_t beat, input logic [63:0] data);
    string key;
    real   reported;
    real   error;
    key = $sformatf("%s %0d", beat.path_name, data[3:0]);
    path_records[beat.symbol]++;
    if (!path_delay.exists(key)) begin
      report_error($sformatf("symbol %0d (%s): record of user %0d, which has no true first path",
                             beat.symbol, beat.path_name, data[3:0]));
      return;
    end

    // integer delay plus a signed fraction in 1/128 of a tap, cyclic in 1,024 taps
    reported = real'(data[31:22]) + real'($signed(data[39:32])) / 128.0;
    error = reported - path_delay[key];
    error = error - 1024.0 * $floor((error + 512.0) / 1024.0);
    if (magnitude(error) > magnitude(path_worst[beat.symbol])) path_worst[beat.symbol] = error;
    if (magnitude(error) > PATH_TOLERANCE) begin
      path_misses[beat.symbol]++;
      $display("PATH symbol %0d (%s) user %0d: delay %0d %0d/128, %0.3f taps, true first path %0.3f, %0.3f taps off",
               beat.symbol, beat.path_name, data[3:0], data[31:22], $signed(data[39:32]), reported,
               path_delay[key], error);
    end
  endtask

  task automatic report_paths(input int symbol, input string name);
    string summary;
    summary = $sformatf("first path, symbol %0d (%s): %0d of %0d records more than %0.1f taps from the true first path, worst %0.3f taps",
                        symbol, name, path_misses[symbol], path_records[symbol], PATH_TOLERANCE, path_worst[symbol]);
    if (path_records[symbol] != symbol_records[symbol])
      report_error($sformatf("symbol %0d (%s): %0d of %0d records checked against a true first path",
                             symbol, name, path_records[symbol], symbol_records[symbol]));
    if (path_misses[symbol] != 0) report_error(summary);
    else $display("%s", summary);
  endtask

  // group of a symbol whose in_first beat was accepted, stamped with its number
  task automatic claim_symbol();
    int    first;
    int    size;
    beat_t beat;
    if (start_first.size() == 0) begin
      report_error("in_first accepted without a symbol being sent");
      first = 0;
      size = 0;
    end else begin
      first = start_first.pop_front();
      size = start_size.pop_front();
    end
    if (size != 0 && group_paths[first] != "" && !paths_read.exists(group_paths[first]))
      read_paths(group_paths[first]);
    open_symbol = symbol_serial;
    open_records = size / RECORD_BEATS;
    symbol_records[open_symbol] = open_records;
    records_received[open_symbol] = 0;
    first_cycle[open_symbol] = core_cycle;
    bad_records[open_symbol] = 0;
    bad_record[open_symbol] = -1;
    bad_beats[open_symbol] = 0;
    path_records[open_symbol] = 0;
    path_misses[open_symbol] = 0;
    path_worst[open_symbol] = 0.0;
    for (int i = 0; i < size; i++) begin
      beat.data = group_beats[first + i];
      beat.last = (i % RECORD_BEATS) == RECORD_BEATS - 1;
      beat.symbol = open_symbol;
      beat.index = i;
      beat.symbol_end = i == size - 1;
      beat.path_name = group_paths[first + i];
      if (i % RECORD_BEATS == 0) begin
        if (case_numbering && beat.data[15:8] != 8'(symbol_number))
          report_error($sformatf("the case numbers symbol %0d as %0d, the bench counts %0d",
                                 open_symbol, beat.data[15:8], symbol_number));
        beat.data[15:8] = 8'(symbol_number);
      end
      expected.push_back(beat);
    end
    symbol_serial++;
    symbol_number = (symbol_number + 1) % 256;
  endtask

  always @(posedge core_clk) begin : core_monitor
    bit     window;
    bit     ingress_handshake;
    bit     result_handshake;
    bit     ready_expected;
    bit     ready_releasing;
    string  ready_state;
    beat_t  beat;
    longint processing_start;

    // reset pin
    if (core_rst_n === 1'b1) begin
      if (core_high_edges == 0) core_low_run = core_low_edges;
      core_low_edges = 0;
      if (core_high_edges < 1_000_000) core_high_edges++;
    end else begin
      core_high_edges = 0;
      if (core_low_edges < 1_000_000) core_low_edges++;
    end
    window = core_low_edges > RESET_FALL_EDGES ||
             (core_high_edges >= 1 && core_high_edges <= RESET_RISE_EDGES && core_low_run > RESET_FALL_EDGES);

    if (checks_armed) begin

      // outputs during the core reset
      if (window) begin
        if ((in_ready !== 1'b0 || res_valid !== 1'b0) && !core_window_reported) begin
          report_error($sformatf("in_ready %b, res_valid %b during the core reset (%0d edges after the pin %s)",
                                 in_ready, res_valid, core_low_edges > 0 ? core_low_edges : core_high_edges,
                                 core_low_edges > 0 ? "fell" : "rose"));
          core_window_reported = 1'b1;
        end
      end else if (core_low_edges == 0) begin
        core_window_reported = 1'b0;
        if ($isunknown(in_ready) || $isunknown(res_valid))
          report_error($sformatf("unknown in_ready %b or res_valid %b", in_ready, res_valid));
      end

      // held result beat
      if (result_stalled && core_low_edges == 0 &&
          (res_valid !== 1'b1 || res_data !== result_data_held || res_last !== result_last_held))
        report_error($sformatf("result beat changed while stalled: valid %b data %016h last %b, held %016h last %b",
                               res_valid, res_data, res_last, result_data_held, result_last_held));
      result_stalled = res_valid === 1'b1 && res_ready !== 1'b1;
      result_data_held = res_data;
      result_last_held = res_last;

      // in_ready against the set state
      // An ingress hand-shake shows in in_ready on the next cycle. A set freed
      // by a last record beat reaches the router through the result unit and
      // the sequencer, a latency that the specification leaves open, so for
      // READY_SLACK cycles in_ready may still show that set busy.
      ready_expected  = symbol_open || sets_busy < 2;
      ready_releasing = symbol_open || sets_busy + release_cycles.size() < 2;
      if (core_high_edges > RESET_RISE_EDGES && in_ready !== ready_expected &&
          in_ready !== ready_releasing && !ready_reported) begin
        ready_state = $sformatf("%0d grid set%s busy and ", sets_busy, plural(sets_busy));
        if (symbol_open) ready_state = {ready_state, $sformatf("symbol %0d open at beat %0d", open_symbol, open_beats)};
        else ready_state = {ready_state, "no symbol open"};
        ready_state = {ready_state, $sformatf(", %0d cycle%s after %s", core_cycle - cause_cycle,
                                              plural(int'(core_cycle - cause_cycle)), ready_cause)};
        if (in_valid === 1'b1 && in_first === 1'b1 && in_ready === 1'b0)
          ready_state = {ready_state, ", an in_first refused"};
        else if (in_valid !== 1'b1)
          ready_state = {ready_state, ", no beat offered"};
        report_error($sformatf("in_ready is %b with %s", in_ready, ready_state));
        ready_reported = 1'b1;
      end
    end

    // Before the first core reset has reached in_ready and res_valid, their
    // values are whatever the registers started with, and carry no beat.
    if (checks_armed && core_low_edges > RESET_FALL_EDGES) outputs_defined = 1'b1;
    ingress_handshake = checks_armed && outputs_defined && in_valid === 1'b1 && in_ready === 1'b1;
    result_handshake  = checks_armed && outputs_defined && res_valid === 1'b1 && res_ready === 1'b1;

    // ingress beat
    if (ingress_handshake) begin
      if (in_first === 1'b1) begin
        if (symbol_open) begin
          symbol_open = 1'b0;
          sets_busy--;
          if (model_dropped < COUNTER_MAX) model_dropped++;
        end
        if (sets_busy >= 2) report_error("in_first accepted with both grid sets busy");
        else sets_busy++;
        claim_symbol();
        symbol_open = 1'b1;
        open_beats = 1;
        ready_cause = $sformatf("the in_first of symbol %0d", open_symbol);
        cause_cycle = core_cycle;
      end else if (symbol_open) begin
        open_beats++;
      end else begin
        if (model_discarded < COUNTER_MAX) model_discarded++;
      end
      if (symbol_open && open_beats == SYMBOL_BEATS) begin
        symbol_open = 1'b0;
        final_cycle[open_symbol] = core_cycle;
        ready_cause = $sformatf("the final beat of symbol %0d", open_symbol);
        cause_cycle = core_cycle;
        if (open_records == 0) begin
          sets_busy--;
          if (model_done < COUNTER_MAX) model_done++;
          ready_cause = {ready_cause, ", which has no active user"};
        end
      end
    end

    // Processing of a symbol starts at its final beat or when the symbol
    // before it frees the tap banks, whichever is later. The schedule limit
    // holds only while res_ready stays high.
    if (checks_armed && outputs_defined && res_ready !== 1'b1) result_held_low = 1'b1;
    if (checks_armed && core_low_edges == 0 && !result_held_low && expected.size() != 0 &&
        final_cycle.exists(expected[0].symbol) && schedule_reported != expected[0].symbol) begin
      processing_start = final_cycle[expected[0].symbol] > banks_free_cycle ? final_cycle[expected[0].symbol]
                                                                             : banks_free_cycle;
      if (core_cycle - processing_start > longint'(SCHEDULE_LIMIT)) begin
        report_error($sformatf("symbol %0d: no last record beat %0d cycles after processing could start at cycle %0d",
                               expected[0].symbol, SCHEDULE_LIMIT, processing_start));
        schedule_reported = expected[0].symbol;
      end
    end

    // result beat
    if (result_handshake) begin
      result_beats++;
      if (expected.size() == 0) begin
        report_mismatch($sformatf("result beat %0d: data %016h last %b, no beat expected",
                                  result_beats - 1, res_data, res_last));
      end else begin
        beat = expected.pop_front();
        if (res_data !== beat.data || res_last !== beat.last) begin
          if (bad_record[beat.symbol] != beat.index / RECORD_BEATS) begin
            bad_record[beat.symbol] = beat.index / RECORD_BEATS;
            bad_records[beat.symbol]++;
          end
          bad_beats[beat.symbol]++;
          report_mismatch($sformatf("result beat %0d (symbol %0d, beat %0d, record %0d beat %0d): expected %016h last %b, got %016h last %b",
                                    result_beats - 1, beat.symbol, beat.index, beat.index / RECORD_BEATS,
                                    beat.index % RECORD_BEATS, beat.data, beat.last, res_data, res_last));
        end
        if (beat.path_name != "" && beat.index % RECORD_BEATS == 0) check_path(beat, res_data);
        records_received[beat.symbol] = beat.index / RECORD_BEATS + 1;
        if (beat.path_name != "" && beat.symbol_end) report_paths(beat.symbol, beat.path_name);
        if (beat.symbol_end) begin
          sets_busy--;
          release_cycles.push_back(core_cycle);
          ready_cause = $sformatf("the last record beat of symbol %0d", beat.symbol);
          cause_cycle = core_cycle;
          banks_free_cycle = core_cycle;
          result_held_low = 1'b0;
          if (model_done < COUNTER_MAX) model_done++;
          if (final_cycle.exists(beat.symbol)) begin
            symbol_cycles[beat.symbol] = core_cycle - final_cycle[beat.symbol];
            $display("symbol %0d: %0d records, last record beat %0d cycles after the last ingress beat",
                     beat.symbol, symbol_records[beat.symbol], symbol_cycles[beat.symbol]);
          end
        end
      end
    end

    // lost symbols
    if (checks_armed && core_low_edges == RESET_FALL_EDGES) begin
      if (expected.size() != 0 || symbol_open || sets_busy != 0)
        $display("core reset at cycle %0d: %0d expected result beats dropped", core_cycle, expected.size());
      clear_core_model();
      core_resets++;
    end

    // releases still on their way to in_ready
    while (release_cycles.size() != 0 && core_cycle - release_cycles[0] >= longint'(READY_SLACK))
      void'(release_cycles.pop_front());

    // one report for each set state
    ready_expected = symbol_open || sets_busy < 2;
    if (ready_expected != ready_previous || core_high_edges <= RESET_RISE_EDGES) ready_reported = 1'b0;
    ready_previous = ready_expected;

    if (core_cycle > watchdog_cycles)
      report_fatal($sformatf("watchdog: run still going after %0d core cycles", watchdog_cycles));
  end

  // ==========================================================================
  // APB-domain monitor
  // ==========================================================================

  int apb_low_edges;
  int apb_high_edges;
  int apb_low_run;
  bit apb_window_reported;

  always @(posedge apb_pclk) begin : apb_monitor
    bit window;
    if (apb_presetn === 1'b1) begin
      if (apb_high_edges == 0) apb_low_run = apb_low_edges;
      apb_low_edges = 0;
      if (apb_high_edges < 1_000_000) apb_high_edges++;
    end else begin
      apb_high_edges = 0;
      if (apb_low_edges < 1_000_000) apb_low_edges++;
    end
    window = apb_low_edges > RESET_FALL_EDGES ||
             (apb_high_edges >= 1 && apb_high_edges <= RESET_RISE_EDGES && apb_low_run > RESET_FALL_EDGES);
    if (checks_armed) begin
      if (window) begin
        if (apb_pready !== 1'b0 && !apb_window_reported) begin
          report_error($sformatf("apb_pready %b during the APB reset", apb_pready));
          apb_window_reported = 1'b1;
        end
      end else if (apb_low_edges == 0 && apb_high_edges > RESET_RISE_EDGES) begin
        apb_window_reported = 1'b0;
        if (apb_pready !== 1'b1)
          report_error($sformatf("apb_pready %b outside the APB reset", apb_pready));
        if ($isunknown(apb_irq))
          report_error("apb_irq unknown");
      end
    end
  end

  // ==========================================================================
  // Case commands
  // ==========================================================================

  task automatic drain();
    int     size;
    longint progress;
    core_sync();
    size = expected.size();
    progress = core_cycle;
    while (expected.size() != 0 || start_first.size() != 0) begin
      @(posedge core_clk);
      if (expected.size() != size) begin
        size = expected.size();
        progress = core_cycle;
      end
      if (core_cycle - progress > longint'(DRAIN_TIMEOUT))
        report_fatal($sformatf("drain: %0d expected result beats missing after %0d idle cycles",
                               expected.size(), DRAIN_TIMEOUT));
    end
  endtask

  task automatic execute(input command_t command);
    case (command.kind)
      COMMAND_CONFIG:  apply_config(command.name);
      COMMAND_EXPECT:  ;

      // each sender called from one place, to keep the copies of run_case small
      COMMAND_SYMBOL, COMMAND_FIRSTS, COMMAND_DROP: begin
        if (command.kind != COMMAND_SYMBOL)
          send_firsts(command.kind == COMMAND_DROP ? 1 : command.arguments[0]);
        if (command.kind != COMMAND_FIRSTS)
          send_symbol(command.name, command.arguments[0], command.arguments[1], command.group_first,
                      command.group_size, command.arguments[2], command.kind == COMMAND_DROP);
      end

      COMMAND_DRAIN:   drain();
      COMMAND_HOLD:    res_hold = 1'b1;
      COMMAND_RELEASE: res_hold = 1'b0;
      COMMAND_STATUS:  begin
        if (core_resets == 0 && (model_done != command.arguments[0] || model_dropped != command.arguments[1] ||
                                 model_discarded != command.arguments[2]))
          report_error($sformatf("the case expects counters %0d %0d %0d, the bench counts %0d %0d %0d",
                                 command.arguments[0], command.arguments[1], command.arguments[2],
                                 model_done, model_dropped, model_discarded));
        check_counters(command.arguments[0], command.arguments[1], command.arguments[2], "case status");
      end
      default: ;
    endcase
  endtask

  task automatic run_case(input string name);
    read_case(name);
    foreach (commands[i]) execute(commands[i]);
    drain();
  endtask

  function automatic int count_symbols();
    int symbols;
    symbols = 0;
    foreach (commands[i]) if (commands[i].kind == COMMAND_SYMBOL || commands[i].kind == COMMAND_DROP) symbols++;
    return symbols;
  endfunction

  function automatic longint count_beats();
    longint beats;
    beats = 0;
    foreach (commands[i]) begin
      if (commands[i].kind == COMMAND_SYMBOL || commands[i].kind == COMMAND_FIRSTS)
        beats += commands[i].arguments[0];
      if (commands[i].kind == COMMAND_DROP) beats += commands[i].arguments[0] + 1;
    end
    return beats;
  endfunction

  function automatic void set_watchdog(input int symbols);
    watchdog_cycles = core_cycle + 100_000 + 60_000 * longint'(symbols);
  endfunction

  // configuration and symbols of the reset case, in case order
  string config_name;
  int    symbol_index [$];

  task automatic read_reset_case();
    read_case("reset");
    config_name = "";
    symbol_index = {};
    foreach (commands[i]) begin
      if (commands[i].kind == COMMAND_CONFIG && config_name == "") config_name = commands[i].name;
      if (commands[i].kind == COMMAND_SYMBOL) symbol_index.push_back(i);
    end
    if (config_name == "" || symbol_index.size() < 3)
      report_fatal("the reset case needs a config and three symbols");
  endtask

  // symbol k of the reset case, in full, with its records
  task automatic send_case_symbol(input int k, input int beats = SYMBOL_BEATS, input bit with_records = 1'b1);
    command_t command;
    command = commands[symbol_index[k]];
    send_symbol(command.name, beats, 0, command.group_first, with_records ? command.group_size : 0);
  endtask

  task automatic wait_result_beats(input int symbol, input int records);
    while (!(records_received.exists(symbol) && records_received[symbol] >= records)) @(posedge core_clk);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    longint largest;
    read_case("workload");
    set_watchdog(count_symbols());
    run_case("workload");
    largest = 0;
    foreach (symbol_cycles[symbol]) if (symbol > 0 && symbol_cycles[symbol] > largest) largest = symbol_cycles[symbol];
    if (largest == 0) report_error("no symbol after the first gave records, no cycle count");
    $display("FIGURE symbol_cycles %0d", largest);
  endtask

  // Each drop command follows a whole symbol after its GAP idle cycles. Its
  // lone in_first must come GAP + 1 cycles after that symbol's final beat and
  // its own symbol one cycle later, and the whole symbol must report as the
  // model does. Mismatches are summed up by gap, so that every gap is judged.
  task automatic judge_drops();
    int     serial;
    int     whole;
    int     gap;
    int     lone;
    int     gaps;
    int     wrong;
    longint expected_cycle;
    string  verdict;
    serial = 0;
    whole = -1;
    gaps = 0;
    wrong = 0;
    foreach (commands[i]) begin
      case (commands[i].kind)
        COMMAND_FIRSTS: serial += commands[i].arguments[0];
        COMMAND_SYMBOL: begin
          whole = serial;
          gap = commands[i].arguments[1];
          serial++;
        end
        COMMAND_DROP: begin
          lone = serial;
          if (whole < 0) report_fatal("drop_sweep: a drop before any whole symbol");
          gaps++;

          // cycles of the two in_first beats
          expected_cycle = final_cycle[whole] + 1 + gap;
          if (first_cycle[lone] != expected_cycle || first_cycle[lone + 1] != expected_cycle + 1)
            report_error($sformatf("gap %0d: in_first beats at cycles %0d and %0d, expected %0d and %0d after the final beat of symbol %0d at %0d",
                                   gap, first_cycle[lone], first_cycle[lone + 1], expected_cycle,
                                   expected_cycle + 1, whole, final_cycle[whole]));

          // records of the whole symbol before the drop
          verdict = $sformatf("gap %0d: symbol %0d, final at cycle %0d, lone in_first at %0d dropped at %0d: %0d of %0d records differ from the model (%0d beats)",
                              gap, whole, final_cycle[whole], first_cycle[lone], first_cycle[lone + 1],
                              bad_records[whole], symbol_records[whole], bad_beats[whole]);
          if (bad_records[whole] != 0) begin
            report_error(verdict);
            wrong++;
          end else begin
            $display("%s", verdict);
          end
          whole = lone + 1;
          gap = commands[i].arguments[1];
          serial += 2;
        end
        default: ;
      endcase
    end

    // the symbol after the last drop
    if (whole >= 0 && bad_records[whole] != 0) begin
      report_error($sformatf("symbol %0d after the last drop: %0d of %0d records differ from the model",
                             whole, bad_records[whole], symbol_records[whole]));
      wrong++;
    end
    if (gaps == 0) report_error("drop_sweep: the case has no drop");
    $display("%0d gaps, %0d with records that differ from the model", gaps, wrong);
  endtask

  // Every record of a symbol with a paths command is checked against its
  // user's true first path as it arrives.
  task automatic judge_first_paths();
    int checked;
    int missed;
    checked = 0;
    missed = 0;
    foreach (path_records[symbol]) begin
      checked += path_records[symbol];
      missed += path_misses[symbol];
    end
    if (path_records_due == 0 || checked != path_records_due)
      report_error($sformatf("%0d records checked against a true first path, %0d due", checked, path_records_due));
    $display("%0d records checked against their true first paths, %0d more than %0.1f taps off",
             checked, missed, PATH_TOLERANCE);
  endtask

  // The plain cases share one call of run_case. The simulator copies every
  // task into the main block at each call, and the C++ compiler's time on that
  // block grows much faster than its size, so the judging after a case runs
  // in a process of its own.
  event judge_start;
  bit   judge_done;

  always @(judge_start) begin
    if (test_name == "drop_sweep") judge_drops();
    if (test_name == "first_path") judge_first_paths();
    judge_done = 1'b1;
  end

  task automatic run_plain_case(input string name);
    read_case(name);
    set_watchdog(stall ? 2 * count_symbols() : count_symbols());
    if (name == "drop_sweep") mismatch_limit = 1_000_000;
    run_case(name);
    -> judge_start;
    wait (judge_done);
  endtask

  task automatic run_irregular();
    read_case("irregular");
    set_watchdog(count_symbols());
    check_registers_at_reset();
    run_case("irregular");
    check_interrupts({model_discarded > 0, model_dropped > 0, commit_count > 0});
    check_commit_rules();
  endtask

  // Both counters saturate while the symbol of the case is processed, and a
  // core reset clears them from there.
  task automatic run_limits();
    read_case("limits");
    set_watchdog(count_symbols());
    watchdog_cycles += count_beats();
    run_case("limits");
    check_interrupts({model_discarded > 0, model_dropped > 0, commit_count > 0});
    core_reset_pulse(CORE_RESET_MIN);
    apb_wait(COUNTER_LAG);
    poll_commit_done("table after the core reset");
    check_counters(0, 0, 0, "after the core reset from saturation");
  endtask

  // Holds res_ready low from the start for two symbol periods and until the
  // next in_first has been refused for a while with both grid sets busy.
  task automatic run_backpressure();
    longint hold_start;
    int     blocked;
    bit     was_blocked;
    int     presented;
    read_case("workload");
    set_watchdog(count_symbols() + 2);
    res_hold = 1'b1;
    hold_start = core_cycle;
    fork
      run_case("workload");
      begin
        blocked = 0;
        was_blocked = 1'b0;
        presented = 0;
        while (res_hold) begin
          @(posedge core_clk);
          if (res_valid === 1'b1) presented++;
          if (in_valid === 1'b1 && in_first === 1'b1 && in_ready === 1'b0 && !symbol_open && sets_busy == 2) begin
            blocked++;
            was_blocked = 1'b1;
          end
          if (was_blocked && in_ready === 1'b1)
            report_error("in_ready rose while res_ready was held low");
          if (core_cycle - hold_start >= 2 * SYMBOL_BEATS && blocked >= BLOCK_CYCLES) begin
            $display("res_ready held low for %0d cycles, in_first refused for %0d of them, res_valid high for %0d",
                     core_cycle - hold_start, blocked, presented);

            // A valid beat must not wait for res_ready, so the first record beat shows during the hold.
            if (presented == 0)
              report_error("no record beat presented while res_ready was held low");
            res_hold = 1'b0;
          end
          if (core_cycle - hold_start > 4 * SYMBOL_BEATS)
            report_fatal("in_ready never fell with both grid sets busy");
        end
      end
    join
  endtask

  // APB reads across a core reset, the first started just before it
  task automatic reads_across_core_reset();
    logic [31:0] data;
    apb_check(REG_ID, ID_VALUE, "ID read across the core reset");
    apb_read(REG_STATUS, data);
  endtask

  task automatic core_reset_in_traffic(input int beats_before);
    fork
      send_case_symbol(1);
      begin
        wait (ingress_active && ingress_accepted >= beats_before);
        apb_sync();
        fork
          reads_across_core_reset();
        join_none
        core_sync();
        ingress_abort = 1'b1;
        $display("core reset at cycle %0d, beat %0d of a symbol, previous symbol in processing",
                 core_cycle, ingress_accepted);
        core_reset_pulse(CORE_RESET_MIN);
        ingress_abort = 1'b0;

        // in_first in the first cycle after the release, cut short later
        send_case_symbol(2, 64, 1'b0);
      end
    join
  endtask

  task automatic run_reset_core();
    int beats_before;
    int beats_records;
    read_reset_case();
    case_numbering = 1'b0;
    set_watchdog(7);
    apply_config(config_name);

    // reset during ingress and during processing
    send_case_symbol(0);
    beats_before = random_between(800, 3000);
    core_reset_in_traffic(beats_before);

    // table sent again by the APB side
    apb_wait(COUNTER_LAG);
    poll_commit_done("table after the core reset");
    send_case_symbol(1);
    send_case_symbol(2);

    // reset in the middle of a record
    beats_records = random_between(2, 8);
    wait_result_beats(symbol_serial - 1, 1);
    repeat (beats_records) @(posedge core_clk);
    $display("core reset at cycle %0d, in the records of symbol %0d", core_cycle, symbol_serial - 1);
    core_reset_pulse(CORE_RESET_MIN);
    apb_wait(COUNTER_LAG);
    poll_commit_done("table after the second core reset");
    check_counters(0, 0, 0, "after the second core reset");

    // recovery
    send_case_symbol(0);
    drain();
    check_counters(model_done, model_dropped, model_discarded, "after recovery");
    if (model_done != 1) report_error($sformatf("%0d symbols completed after recovery, expected 1", model_done));
  endtask

  task automatic apb_reset_and_check(input string what);
    logic [31:0] data;
    logic        error;
    apb_reset_pulse(APB_RESET_MIN);
    shadow_comb = 2'd0;

    // access in the first cycle after the release
    apb_transfer(1'b0, REG_ID, '0, data, error);
    if (error !== 1'b0 || data !== ID_VALUE)
      report_error($sformatf("%s: first read after the APB reset gives %08h, pslverr %b", what, data, error));

    check_table_reset_values(what);
    apb_check(REG_COMMIT, 32'h0, what);
    apb_check(REG_IRQ_STATUS, 32'h0, what);
    apb_wait(COUNTER_LAG);
    apb_check(REG_STATUS, 32'h2, {what, ", STATUS with the core holding its table"});
  endtask

  task automatic run_reset_apb();
    int beats_commit;
    int delay;
    read_reset_case();
    case_numbering = 1'b0;
    set_watchdog(4);
    apply_config(config_name);
    beats_commit = random_between(2000, 20000);
    delay = random_between(0, 5);
    fork
      begin
        send_case_symbol(0);
        send_case_symbol(1);
        send_case_symbol(2);
      end
      begin

        // APB reset during a commit of the same table
        wait (ingress_active && ingress_accepted >= beats_commit);
        write_config(config_name);
        apb_write(REG_COMMIT, 32'h1);
        apb_wait(delay);
        $display("APB reset %0d apb_pclk cycles after a COMMIT write", delay);
        apb_reset_and_check("APB reset during a commit");

        // APB reset while records leave
        wait_result_beats(0, 1);
        $display("APB reset at cycle %0d, in the records of symbol 0", core_cycle);
        apb_reset_and_check("APB reset in traffic");
      end
    join
    drain();
    check_counters(model_done, model_dropped, model_discarded, "after the APB resets");
    if (model_done != 3) report_error($sformatf("%0d symbols completed, expected 3", model_done));
  endtask

  // scan_en stays at 0 here, since it may change only within both resets
  task automatic randomize_core_inputs();
    random_state = xorshift(random_state);
    in_valid   <= #(DRIVE_DELAY) random_state[0];
    in_first   <= #(DRIVE_DELAY) random_state[1];
    res_ready  <= #(DRIVE_DELAY) random_state[2];
    core_rst_n <= #(DRIVE_DELAY) random_state[4];
    for (int i = 0; i < 4; i++) begin
      random_state = xorshift(random_state);
      in_data[32*i +: 32] <= #(DRIVE_DELAY) random_state;
    end
    for (int i = 0; i < 2; i++) begin
      random_state = xorshift(random_state);
      scan_in[32*i +: 32] <= #(DRIVE_DELAY) random_state;
    end
  endtask

  task automatic randomize_apb_inputs();
    random_state = xorshift(random_state);
    apb_psel    <= #(DRIVE_DELAY) random_state[0];
    apb_penable <= #(DRIVE_DELAY) random_state[1];
    apb_pwrite  <= #(DRIVE_DELAY) random_state[2];
    apb_presetn <= #(DRIVE_DELAY) random_state[3];
    apb_paddr   <= #(DRIVE_DELAY) random_state[15:4];
    random_state = xorshift(random_state);
    apb_pwdata  <= #(DRIVE_DELAY) random_state;
  endtask

  // Random inputs with reset pulses shorter than the minimum, then quiet
  // inputs. The design's own assertions state invariants that hold only
  // after a full reset, so they are off from here until the next one.
  task automatic scramble_state(input int cycles);
    bit random_phase;
    $display("random inputs for %0d core cycles", cycles);
    $assertoff;
    checks_armed = 1'b0;
    random_phase = 1'b1;
    random_inputs = 1'b1;
    fork
      begin
        repeat (cycles) begin
          @(posedge core_clk);
          randomize_core_inputs();
        end
        random_phase = 1'b0;
      end
      while (random_phase) begin
        @(posedge apb_pclk);
        if (random_phase) randomize_apb_inputs();
      end
    join

    // quiet inputs
    core_sync();
    in_valid    <= #(DRIVE_DELAY) 1'b0;
    in_first    <= #(DRIVE_DELAY) 1'b0;
    scan_in     <= #(DRIVE_DELAY) '0;
    apb_psel    <= #(DRIVE_DELAY) 1'b0;
    apb_penable <= #(DRIVE_DELAY) 1'b0;
    apb_pwrite  <= #(DRIVE_DELAY) 1'b0;
    random_inputs = 1'b0;
  endtask

  // Both pins fall in the same time step, off every apb_pclk edge, as the
  // minimum low times assume.
  task automatic assert_both_resets();
    core_sync();
    core_rst_n  <= #(DRIVE_DELAY) 1'b0;
    apb_presetn <= #(DRIVE_DELAY) 1'b0;
  endtask

  typedef enum {APB_FIRST, CORE_FIRST, TOGETHER} release_order_t;

  // Releases both resets from pins that fell together at the caller's core
  // edge, or at power-on. The core pin rises after exactly its minimum. The
  // APB pin rises after exactly its minimum for APB_FIRST, which falls short
  // of the core's, and otherwise with the core pin or one or two apb_pclk
  // edges after it.
  task automatic release_resets(input release_order_t order);
    bit core_released;
    core_released = 1'b0;
    fork
      begin
        repeat (CORE_RESET_MIN) @(posedge core_clk);
        core_rst_n <= #(DRIVE_DELAY) 1'b1;
        if (order == TOGETHER) apb_presetn <= #(DRIVE_DELAY) 1'b1;
        core_released = 1'b1;
      end
      begin
        case (order)
          APB_FIRST: begin
            repeat (APB_RESET_MIN) @(posedge apb_pclk);
            apb_presetn <= #(DRIVE_DELAY) 1'b1;
          end
          CORE_FIRST: begin
            wait (core_released);
            repeat (random_between(1, 2)) @(posedge apb_pclk);
            apb_presetn <= #(DRIVE_DELAY) 1'b1;
          end
          default: ;
        endcase
      end
    join
    case (order)
      APB_FIRST:  $display("resets released at %0.3f ns, APB first", $realtime);
      CORE_FIRST: $display("resets released at %0.3f ns, core first", $realtime);
      default:    $display("resets released at %0.3f ns, together", $realtime);
    endcase
  endtask

  task automatic run_reset_both();
    int shift_cycles;
    read_reset_case();
    case_numbering = 1'b0;
    set_watchdog(4);

    // random start state
    scramble_state(random_between(20, 300));

    // scan shift within both resets
    assert_both_resets();
    @(posedge core_clk);
    shift_cycles = random_between(8, 64);
    $display("scan_en at random for %0d core cycles within both resets", shift_cycles);
    repeat (shift_cycles) begin
      random_state = xorshift(random_state);
      scan_en <= #(DRIVE_DELAY) random_state[0];
      random_state = xorshift(random_state);
      scan_in[31:0] <= #(DRIVE_DELAY) random_state;
      random_state = xorshift(random_state);
      scan_in[63:32] <= #(DRIVE_DELAY) random_state;
      @(posedge core_clk);
    end
    scan_en <= #(DRIVE_DELAY) 1'b0;
    scan_in <= #(DRIVE_DELAY) '0;

    // Each reset stays asserted for its minimum after scan_en falls. The
    // checks start three edges of each clock after the fall, when the reset
    // synchronizers hold reset again whatever the shift left in them.
    clear_core_model();
    fork
      begin
        repeat (CORE_RESET_MIN) @(posedge core_clk);
        core_rst_n <= #(DRIVE_DELAY) 1'b1;
      end
      begin
        #(DRIVE_DELAY);
        repeat (APB_RESET_MIN) @(posedge apb_pclk);
        apb_presetn <= #(DRIVE_DELAY) 1'b1;
      end
      begin
        #(DRIVE_DELAY);
        fork
          repeat (RESET_FALL_EDGES + 1) @(posedge core_clk);
          repeat (RESET_FALL_EDGES + 1) @(posedge apb_pclk);
        join
        checks_armed = 1'b1;
      end
    join
    $asserton;
    wait_out_of_reset();
    shadow_comb = 2'd0;
    comb_offset = 2'd0;

    // nothing committed, nothing counted
    apb_wait(COUNTER_LAG);
    check_table_reset_values("after both resets");
    apb_check(REG_ID, ID_VALUE, "after both resets");
    apb_check(REG_STATUS, 32'h0, "STATUS after both resets");
    check_counters(0, 0, 0, "after both resets");

    // normal traffic
    apply_config(config_name);
    for (int k = 0; k < 3; k++) send_case_symbol(k);
    drain();
    check_counters(model_done, model_dropped, model_discarded, "after traffic");
    if (model_done != 3) report_error($sformatf("%0d symbols completed, expected 3", model_done));
  endtask

  // Both resets from power-on and then twice from a random state, released
  // APB first, core first and together as release_resets describes, each
  // followed by a commit and a symbol.
  task automatic run_reset_order();
    release_order_t order;
    read_reset_case();
    case_numbering = 1'b0;
    set_watchdog(5);
    checks_armed = 1'b1;
    for (int round = 0; round < 3; round++) begin
      order = release_order_t'(round);

      // both resets
      if (round > 0) begin
        scramble_state(random_between(20, 300));
        assert_both_resets();
        #(DRIVE_DELAY);
        checks_armed = 1'b1;
        clear_core_model();
      end
      release_resets(order);
      $asserton;
      wait_out_of_reset();
      shadow_comb = 2'd0;
      comb_offset = 2'd0;

      // no table until a commit
      apb_check(REG_STATUS, 32'h0, "STATUS after both resets");
      check_counters(0, 0, 0, "after both resets");
      apb_check(REG_STATUS, 32'h0, "STATUS after both resets, one status round later");

      // commit and symbol
      apply_config(config_name);
      send_case_symbol(round);
      drain();
      check_counters(model_done, model_dropped, model_discarded, "after the symbol");
      if (model_done != 1) report_error($sformatf("%0d symbols completed, expected 1", model_done));
    end
  endtask

  // Each reset alone is asserted at every cycle of its own clock from a
  // COMMIT write on, over the commit hand-shake and more than one round of
  // the status hand-shake that runs behind it.
  task automatic run_reset_sweep();
    localparam int STATUS_ROUND = 8;
    int          apb_steps;
    int          apb_positions;
    int          core_positions;
    bit          empty_table;
    logic [31:0] data;
    logic        error;
    read_reset_case();
    case_numbering = 1'b0;
    apply_config(config_name);
    measure_commit(apb_steps);
    apb_positions = apb_steps + STATUS_ROUND;
    core_positions = int'($ceil(apb_positions * APB_PERIOD / core_period));
    $display("core reset at %0d core_clk positions, APB reset at %0d apb_pclk positions",
             core_positions, apb_positions);
    set_watchdog(2);
    watchdog_cycles += 1000 * longint'(core_positions + 20 * apb_positions);

    // core reset alone
    for (int position = 0; position < core_positions; position++) begin
      apb_write(REG_COMMIT, 32'h1);
      core_wait(position);
      core_reset_pulse(CORE_RESET_MIN);

      // ingress and APB accesses from the first cycle after the release
      fork
        send_firsts(1);
        begin
          apb_read(REG_STATUS, data);
          if (data[1] !== 1'b0)
            report_error($sformatf("core reset %0d core_clk cycles after the COMMIT write: STATUS %08h just after the release, table valid",
                                   position, data));
        end
      join
      poll_commit_done($sformatf("table after the core reset at position %0d", position));
    end

    // committed table in the core
    send_case_symbol(0);
    drain();

    // APB reset alone, the table in flight switched between an empty one
    // and the case's, which the last position commits
    for (int position = 0; position < apb_positions; position++) begin
      empty_table = (apb_positions - 1 - position) % 2 == 1;
      write_config(config_name);
      if (empty_table)
        for (int user = 0; user < 12; user++) apb_write(REG_USER0 + 12'(4 * user), 32'h0);
      apb_write(REG_COMMIT, 32'h1);
      apb_wait(position);
      apb_reset_pulse(APB_RESET_MIN);
      shadow_comb = 2'd0;

      // access in the first cycle after the release
      apb_transfer(1'b0, REG_STATUS, '0, data, error);
      if (error !== 1'b0 || data !== 32'h0)
        report_error($sformatf("APB reset %0d apb_pclk cycles after the COMMIT write: first STATUS read %08h, pslverr %b",
                               position, data, error));

      // The core took the table in flight before the reset reached the
      // APB side, and keeps it.
      apb_wait(COUNTER_LAG);
      apb_check(REG_STATUS, 32'h2, $sformatf("STATUS after the APB reset at position %0d", position));
      apb_check(REG_COMMIT, 32'h0, $sformatf("COMMIT after the APB reset at position %0d", position));
    end

    // table of the last commit in the core
    send_case_symbol(1);
    drain();
    check_counters(model_done, model_dropped, model_discarded, "after the sweep");
    if (model_done != 2) report_error($sformatf("%0d symbols completed, expected 2", model_done));
  endtask

  // Apb_pclk edges from the COMMIT write until apb_irq shows the commit done
  // flag, which trails the end of the commit by the flag and the pin register.
  task automatic measure_commit(output int edges);
    apb_write(REG_IRQ_STATUS, 32'h0000_0001);
    apb_write(REG_IRQ_ENABLE, 32'h0000_0001);
    apb_write(REG_COMMIT, 32'h0000_0001);
    edges = 0;
    while (apb_irq !== 1'b1) begin
      @(posedge apb_pclk);
      edges++;
      if (edges > 14) report_fatal("commit not done within 12 apb_pclk cycles");
    end
    apb_write(REG_IRQ_ENABLE, 32'h0000_0000);
    apb_write(REG_IRQ_STATUS, 32'h0000_0001);
  endtask

  // Each position places the core reset at one offset from the COMMIT write,
  // in apb_pclk steps over the whole commit and in core_clk steps over its
  // first apb_pclk cycle. Each commit swaps the table between the case's and
  // an empty one, so a core left with the older table gives itself away.
  task automatic run_commit_reset();
    localparam int CORE_STEPS = 13;
    int apb_steps;
    bit empty_table;
    int offset;
    read_reset_case();
    case_numbering = 1'b0;
    apply_config(config_name);
    measure_commit(apb_steps);
    $display("commit done flag seen %0d apb_pclk cycles after the COMMIT write", apb_steps);
    set_watchdog(apb_steps + CORE_STEPS + 1);
    empty_table = 1'b0;
    for (int position = 0; position < apb_steps + CORE_STEPS; position++) begin

      // next table
      empty_table = !empty_table;
      write_config(config_name);
      if (empty_table)
        for (int user = 0; user < 12; user++) apb_write(REG_USER0 + 12'(4 * user), 32'h0);

      // commit and core reset
      apb_write(REG_COMMIT, 32'h1);
      if (position < apb_steps) begin
        offset = position;
        apb_wait(offset);
        $display("position %0d: core reset %0d apb_pclk cycles after the COMMIT write, %s table",
                 position, offset, empty_table ? "empty" : "case");
      end else begin
        offset = position - apb_steps;
        core_wait(offset);
        $display("position %0d: core reset %0d core_clk cycles after the COMMIT write, %s table",
                 position, offset, empty_table ? "empty" : "case");
      end
      core_reset_pulse(CORE_RESET_MIN);

      // committed table in the core
      apb_wait(COUNTER_LAG);
      poll_commit_done($sformatf("position %0d", position));
      send_case_symbol(0, SYMBOL_BEATS, !empty_table);
      if (empty_table) begin
        check_counters(1, 0, 0, $sformatf("position %0d, symbol under the empty table", position));
      end else begin
        drain();
      end
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  // Every state variable starts from an explicit value, since gate-level
  // runs fill uninitialised bench variables with random values.
  task automatic clear_bench_state();
    error_count          = 0;
    mismatch_count       = 0;
    mismatch_limit       = MISMATCH_REPORTS;
    judge_done           = 1'b0;
    watchdog_cycles      = 500_000;
    checks_armed         = 1'b0;
    outputs_defined      = 1'b0;
    case_numbering       = 1'b1;
    core_rise_time       = -1.0;
    apb_rise_time        = -1.0;
    core_cycle           = 0;
    apb_busy             = 1'b0;
    shadow_comb          = 2'd0;
    comb_offset          = 2'd0;
    commit_count         = 0;
    ingress_abort        = 1'b0;
    ingress_accepted     = 0;
    ingress_active       = 1'b0;
    symbol_end_rise      = -2.0;
    res_hold             = 1'b0;
    random_inputs        = 1'b0;
    core_low_edges       = 0;
    core_high_edges      = 0;
    core_low_run         = 0;
    core_window_reported = 1'b0;
    ready_reported       = 1'b0;
    ready_previous       = 1'b0;
    result_stalled       = 1'b0;
    result_data_held     = '0;
    result_last_held     = 1'b0;
    result_beats         = 0;
    open_symbol          = 0;
    open_records         = 0;
    symbol_serial        = 0;
    core_resets          = 0;
    apb_low_edges        = 0;
    apb_high_edges       = 0;
    apb_low_run          = 0;
    apb_window_reported  = 1'b0;
    clear_core_model();
  endtask

  initial begin : main
    // The design's assertions state invariants that hold from the first full
    // reset on; before it the registers start at random.
    $assertoff;
    clear_bench_state();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("stall=%d", stall_option)) stall_option = 0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.8138;
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    stall = stall_option != 0;
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) random_state = 32'h1;
    filler_state = xorshift(random_state ^ 32'h5A5A_5A5A);
    stall_state = xorshift(random_state ^ 32'hC3C3_3C3C);
    $display("test %s, seed %0d, stall %0d, core_clk period %0.4f ns", test_name, seed, stall_option, core_period);

    fork
      core_clock();
      apb_clock();
    join_none

    if (test_name != "reset_both" && test_name != "reset_order") power_on_reset();
    case (test_name)
      "workload":     run_workload();
      "configs", "users", "drop_sweep", "first_path":
                      run_plain_case(test_name);
      "irregular":    run_irregular();
      "limits":       run_limits();
      "backpressure": run_backpressure();
      "reset_core":   run_reset_core();
      "reset_apb":    run_reset_apb();
      "reset_both":   run_reset_both();
      "commit_reset": run_commit_reset();
      "reset_order":  run_reset_order();
      "reset_sweep":  run_reset_sweep();
      default:        report_fatal($sformatf("unknown test %s", test_name));
    endcase

    if (expected.size() != 0) report_error($sformatf("%0d expected result beats never arrived", expected.size()));
    $display("%0d core cycles, %0d result beats, %0d symbols", core_cycle, result_beats, symbol_serial);
    finish_run();
  end

endmodule
