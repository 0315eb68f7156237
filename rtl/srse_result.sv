// ============================================================================
// srse_result.sv : phase CORDIC, record assembly and result port
// ============================================================================

module srse_result (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // symbol in report
  input  srse_pkg::symbol_t    report_symbol,
  input  logic                 report_start,
  output logic                 symbol_done,

  // engines
  input  logic [3:0]           report_valid,
  input  logic [3:0][5:0]      report_first,
  input  logic [3:0][5:0]      report_peak,
  input  logic [3:0]           report_detected,
  input  logic [3:0][7:0]      report_fraction,
  input  logic [3:0][31:0]     report_peak_power,
  input  logic [3:0][31:0]     report_noise_power,
  output logic [3:0]           report_take,
  input  logic [3:0]           report_tap_valid,
  input  logic [3:0][31:0]     report_tap_data,

  // result port
  output logic                 res_valid,
  input  logic                 res_ready,
  output logic                 res_last,
  output logic [63:0]          res_data
);
  import srse_pkg::*;

  localparam int DEPTH   = 14;
  localparam int POINTER = $clog2(DEPTH);
  localparam int COUNT   = $clog2(DEPTH + 1);

  logic          serving;
  logic [3:0]    user;
  logic [1:0]    engine;
  logic          engine_ready;
  logic          room;
  logic          take;
  logic [COUNT-1:0] committed;
  logic          take_pending;
  logic          feeding;
  logic [1:0]    feed_engine;
  logic [5:0]    feed_count;
  logic [4:0]    next_user;
  logic          next_found;

  // ==========================================================================
  // User order
  // ==========================================================================

  function automatic logic [4:0] first_active(input logic [11:0] active, input logic [4:0] from);
    logic [4:0] found;
    found = 5'd12;
    for (int u = 11; u >= 0; u--) begin
      if (active[u] && 5'(u) >= from) begin
        found = 5'(u);
      end
    end
    return found;
  endfunction

  assign next_user  = first_active(report_symbol.tbl.active, {1'b0, user} + 5'd1);
  assign next_found = next_user != 5'd12;

  // A user is taken only when its ten beats fit the buffer and the CORDIC
  // feed is free, so neither ever stalls.
  assign engine       = user[1:0];
  assign engine_ready = report_valid[engine];
  assign room         = committed <= COUNT'(DEPTH - 10);
  assign take         = serving && !take_pending && !feeding && engine_ready && room;

  always_ff @(posedge clk) begin
    if (rst) begin
      serving      <= 1'b0;
      take_pending <= 1'b0;
      report_take  <= '0;
    end else begin
      report_take  <= '0;
      take_pending <= take;
      if (report_start) begin
        serving <= 1'b1;
        user    <= 4'(first_active(report_symbol.tbl.active, 5'd0));
      end else if (take) begin
        report_take[engine] <= 1'b1;
        serving             <= next_found;
        user                <= 4'(next_user);
      end
    end
  end

  // ==========================================================================
  // Record header
  // ==========================================================================

  logic [3:0]    raw_shift;
  logic [3:0]    shift;
  logic [9:0]    delay;
  logic [46:0]   header_fields;
  logic [1:0]    header_iterations;
  logic [63:0]   header_powers;
  logic          header_final;
  logic          user_final;

  always_comb begin
    raw_shift = '0;
    for (int u = 0; u < 12; u++) begin
      if (user == 4'(u)) begin
        raw_shift = report_symbol.tbl.shift[u];
      end
    end
    shift = (raw_shift >= 4'd12) ? raw_shift - 4'd12 : raw_shift;
  end
  assign delay = shift_position(shift) - 10'(report_symbol.tbl.precursor) +
                 10'(report_first[engine]);
  assign user_final = !next_found;

  // loaded once a record, behind its own clock gate
  logic          header_clk;

  srse_icg u_header_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_fields     <= {report_detected[engine], report_peak[engine], report_fraction[engine],
                          delay, report_first[engine], report_symbol.number, shift, user};
    header_iterations <= report_symbol.tbl.iterations;
    header_powers     <= {report_noise_power[engine], report_peak_power[engine]};
    header_final      <= user_final;
    feed_engine       <= engine;
  end

  // ==========================================================================
  // Phase CORDIC
  // ==========================================================================

  logic          tap_valid;
  logic [31:0]   tap;
  logic          phase_valid;
  logic [15:0]   phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      feeding   <= 1'b0;
      tap_valid <= 1'b0;
    end else begin
      tap_valid <= feeding && report_tap_valid[feed_engine];
      if (take) begin
        feeding    <= 1'b1;
        feed_count <= '0;
      end else if (feeding && report_tap_valid[feed_engine]) begin
        feed_count <= feed_count + 6'd1;
        if (feed_count == 6'd31) begin
          feeding <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    tap <= report_tap_data[feed_engine];
  end

  srse_cordic_vector u_cordic (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (tap_valid),
    .in_tap    (tap),
    .out_valid (phase_valid),
    .out_phase (phase)
  );

  // ==========================================================================
  // Record assembly
  // ==========================================================================

  // A record's 32 phases leave the CORDIC on consecutive cycles. Its header
  // beats are written with the first two phases and a phase beat with every
  // fourth, so one write a cycle suffices.
  logic [4:0]    phase_count;
  logic [47:0]   phase_group;
  logic          record_final;
  logic          write_valid;
  logic [65:0]   write_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_count <= '0;
    end else if (phase_valid) begin
      phase_count <= phase_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_valid) begin
      phase_group <= {phase, phase_group[47:16]};
    end
  end

  // The next user may be taken before this record's last phase leaves the
  // CORDIC, so the final flag is copied when the first phase leaves it.
  always_ff @(posedge clk) begin
    if (phase_valid && phase_count == 5'd0) begin
      record_final <= header_final;
    end
  end

  always_comb begin
    write_valid = 1'b0;
    write_entry = {16'd0, header_iterations, 1'b0, header_fields};
    if (phase_valid) begin
      if (phase_count == 5'd0) begin
        write_valid = 1'b1;
      end else if (phase_count == 5'd1) begin
        write_valid = 1'b1;
        write_entry = {2'b00, header_powers};
      end else if (phase_count[1:0] == 2'd3) begin
        write_valid = 1'b1;
        write_entry = {record_final && phase_count == 5'd31, phase_count == 5'd31,
                       phase, phase_group};
      end
    end
  end

  // ==========================================================================
  // Beat buffer
  // ==========================================================================

  logic [65:0]   entry [DEPTH];
  logic [65:0]   head_entry;
  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] read_pointer;
  logic [COUNT-1:0]   stored;
  logic          pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      committed     <= '0;
    end else begin
      if (write_valid) begin
        write_pointer <= (write_pointer == POINTER'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      stored    <= stored + COUNT'(write_valid) - COUNT'(pop);
      committed <= committed + (take ? COUNT'(10) : '0) - COUNT'(pop);
    end
  end

  // An entry is written once per turn of the write pointer, so each has its
  // own clock gate in place of an enable multiplexer on every flop.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic          entry_clk;
    logic [65:0]   stored_entry;

    srse_icg u_entry_gate (
      .clk       (clk),
      .enable    (write_valid && write_pointer == POINTER'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_entry <= write_entry;
    end

    assign entry[i] = stored_entry;
  end

  always_comb begin
    head_entry = entry[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (read_pointer == POINTER'(i)) begin
        head_entry = entry[i];
      end
    end
  end

  // ==========================================================================
  // Result port
  // ==========================================================================

  // Two-entry skid buffer at the pins. The buffer pops only while the skid
  // entry is empty, so res_ready reaches no more than the pin and skid
  // registers, and a beat refused at the pins waits in the skid entry.
  logic          output_valid;
  logic          output_final;
  logic          skid_valid;
  logic [65:0]   skid_entry;
  logic          output_free;

  assign pop         = stored != '0 && !skid_valid;
  assign output_free = !output_valid || res_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid <= 1'b0;
      skid_valid   <= 1'b0;
      symbol_done  <= 1'b0;
    end else begin
      symbol_done <= output_valid && res_ready && output_final;
      if (output_free) begin
        output_valid <= skid_valid || pop;
        skid_valid   <= 1'b0;
      end else if (pop) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      {output_final, res_last, res_data} <= skid_valid ? skid_entry : head_entry;
    end
    if (!output_free && pop) begin
      skid_entry <= head_entry;
    end
  end

  // low from the cycle the core reset arrives
  assign res_valid = output_valid && !rst;

endmodule
