// ============================================================================
// srse_cfg_cdc.sv : table commit to the core, status back to APB
// ============================================================================

module srse_cfg_cdc
  import srse_pkg::*;
(
  // APB side
  input  logic        apb_pclk,
  input  logic        apb_rst_n,
  input  table_t      commit_table,
  input  logic        commit_start,
  output logic        commit_done,
  output logic        status_table_valid,
  output logic [15:0] status_done,
  output logic [15:0] status_dropped,
  output logic [15:0] status_discarded,
  output logic        status_drop_seen,
  output logic        status_discard_seen,

  // core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  output table_t      core_table,
  input  logic [15:0] done_count,
  input  logic [15:0] dropped_count,
  input  logic [15:0] discarded_count,
  input  logic        drop_event,
  input  logic        discard_event
);

  typedef struct packed {
    logic [15:0] done;
    logic [15:0] dropped;
    logic [15:0] discarded;
    logic        table_valid;
    logic        drop_seen;
    logic        discard_seen;
  } status_t;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic commit_req;
  logic commit_ack;
  logic status_req;
  logic status_ack;
  logic commit_req_sync;
  logic commit_ack_sync;
  logic status_req_sync;
  logic status_ack_sync;
  logic apb_running;
  logic core_running;
  logic commit_req_seen;
  logic commit_ack_seen;
  logic status_ack_seen;

  srse_sync u_commit_req_sync (
    .clk      (core_clk),
    .data_in  (commit_req),
    .data_out (commit_req_sync)
  );

  srse_sync u_commit_ack_sync (
    .clk      (apb_pclk),
    .data_in  (commit_ack),
    .data_out (commit_ack_sync)
  );

  srse_sync u_status_req_sync (
    .clk      (core_clk),
    .data_in  (status_req),
    .data_out (status_req_sync)
  );

  srse_sync u_status_ack_sync (
    .clk      (apb_pclk),
    .data_in  (status_ack),
    .data_out (status_ack_sync)
  );

  srse_sync u_apb_running_sync (
    .clk      (core_clk),
    .data_in  (apb_rst_n),
    .data_out (apb_running)
  );

  srse_sync u_core_running_sync (
    .clk      (apb_pclk),
    .data_in  (core_rst_n),
    .data_out (core_running)
  );

  // Each side takes the other's hand-shake levels only while it sees the
  // other out of reset. Those levels start at random values at power-on,
  // and an APB reset clears the transmit copy before the core sees the
  // request fall.
  assign commit_req_seen = commit_req_sync & apb_running;
  assign commit_ack_seen = commit_ack_sync & core_running;
  assign status_ack_seen = status_ack_sync & core_running;

  // ==========================================================================
  // Commit, APB side
  // ==========================================================================

  logic commit_wait;

  // the transmit copy is held from the rise of commit_req until commit_done
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      commit_req  <= 1'b0;
      commit_wait <= 1'b0;
    end else begin
      if (commit_start) begin
        commit_req <= 1'b1;
      end else if (commit_ack_seen) begin
        commit_req <= 1'b0;
      end
      if (commit_req && commit_ack_seen) begin
        commit_wait <= 1'b1;
      end else if (!commit_ack_seen) begin
        commit_wait <= 1'b0;
      end
    end
  end

  assign commit_done = commit_wait & ~commit_ack_seen;

  // ==========================================================================
  // Commit, core side
  // ==========================================================================

  logic core_table_valid;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      commit_ack       <= 1'b0;
      core_table_valid <= 1'b0;
      core_table       <= '0;
    end else if (commit_req_seen && !commit_ack) begin
      commit_ack       <= 1'b1;
      core_table_valid <= 1'b1;
      core_table       <= commit_table;
    end else if (!commit_req_seen) begin
      commit_ack       <= 1'b0;
    end
  end

  // ==========================================================================
  // Status, core side
  // ==========================================================================

  status_t snapshot;
  logic    status_capture;
  logic    drop_sticky;
  logic    discard_sticky;

  // No capture in reset: the APB side may still be loading the last
  // snapshot under an acknowledge that has not yet fallen at its end.
  assign status_capture = status_req_sync & ~status_ack & core_rst_n;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      status_ack     <= 1'b0;
      drop_sticky    <= 1'b0;
      discard_sticky <= 1'b0;
    end else begin
      status_ack     <= status_req_sync;
      drop_sticky    <= (drop_sticky & ~status_capture) | drop_event;
      discard_sticky <= (discard_sticky & ~status_capture) | discard_event;
    end
  end

  // the snapshot is held from the rise of status_ack until the next request
  always_ff @(posedge core_clk) begin
    if (status_capture) begin
      snapshot.done         <= done_count;
      snapshot.dropped      <= dropped_count;
      snapshot.discarded    <= discarded_count;
      snapshot.table_valid  <= core_table_valid;
      snapshot.drop_seen    <= drop_sticky;
      snapshot.discard_seen <= discard_sticky;
    end
  end

  // ==========================================================================
  // Status, APB side
  // ==========================================================================

  logic status_load;

  assign status_load = status_req & status_ack_seen;

  // A snapshot taken before the core captured a commit always arrives before
  // that commit's done, which needs two more crossings, so commit_done can
  // set the table-valid flag without being undone by an older snapshot.
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      status_req         <= 1'b0;
      status_table_valid <= 1'b0;
      status_done        <= 16'd0;
      status_dropped     <= 16'd0;
      status_discarded   <= 16'd0;
    end else begin
      status_req <= ~status_ack_seen;

      // The core's reset clears its table, so the flag falls with it and the
      // last committed table is sent again.
      if (!core_running) begin
        status_table_valid <= 1'b0;
      end else if (commit_done) begin
        status_table_valid <= 1'b1;
      end else if (status_load) begin
        status_table_valid <= snapshot.table_valid;
      end
      if (status_load) begin
        status_done      <= snapshot.done;
        status_dropped   <= snapshot.dropped;
        status_discarded <= snapshot.discarded;
      end
    end
  end

  assign status_drop_seen    = status_load & snapshot.drop_seen;
  assign status_discard_seen = status_load & snapshot.discard_seen;

endmodule
