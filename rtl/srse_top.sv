// ============================================================================
// srse_top.sv : spine and four tiles of the SRS estimator
// ============================================================================

module srse_top
  import srse_pkg::*;
(
  input  logic          core_clk,
  input  logic          core_rst_n,

  // ingress
  input  logic          in_valid,
  output logic          in_ready,
  input  logic          in_first,
  input  logic [127:0]  in_data,

  // results
  output logic          res_valid,
  input  logic          res_ready,
  output logic          res_last,
  output logic [63:0]   res_data,

  // APB
  input  logic          apb_pclk,
  input  logic          apb_presetn,
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,
  output logic          apb_irq,

  // scan
  input  logic          scan_en,
  input  logic [63:0]   scan_in,
  output logic [63:0]   scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic             core_rst_sync_n;
  logic             core_rst;
  logic             apb_rst_sync_n;
  logic [TILES-1:0] tile_rst_n;

  srse_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_rst_sync_n)
  );

  srse_reset_sync u_apb_reset_sync (
    .clk       (apb_pclk),
    .rst_in_n  (apb_presetn),
    .rst_out_n (apb_rst_sync_n)
  );

  assign core_rst = ~core_rst_sync_n;

  // one register per tile, placed at the spine edge
  always_ff @(posedge core_clk) begin
    tile_rst_n <= {TILES{core_rst_sync_n}};
  end

  // ==========================================================================
  // Spine signals
  // ==========================================================================

  // router to tiles
  logic [TILES-1:0]             gw_valid;
  logic [TILES-1:0]             gw_set;
  logic [TILES-1:0][10:0]       gw_addr;
  logic [TILES-1:0][127:0]      gw_data;
  logic [TILES-1:0]             cfg_valid;
  logic [TILES-1:0]             cfg_set;
  logic [TILES-1:0][3:0]        cfg_addr;
  logic [TILES-1:0][10:0]       cfg_data;

  // crossbar to tiles
  logic [TILES-1:0]             tr_req;
  logic [TILES-1:0]             tr_peak;
  logic [TILES-1:0][3:0]        tr_user;
  logic [TILES-1:0][5:0]        tr_tap;
  logic [TILES-1:0]             tr_valid;
  logic [TILES-1:0][255:0]      tr_data;

  // sequencer to tiles
  logic [TILES-1:0]             ctl_start;
  logic [TILES-1:0]             ctl_set;
  logic [TILES-1:0]             ctl_done;
  logic [TILES-1:0]             ctl_idle;
  logic [TILES-1:0]             cor_valid;
  logic [TILES-1:0][47:0]       cor_data;

  // router to sequencer
  logic                         sym_valid;
  logic                         sym_set;
  symbol_t                      sym_info;
  logic [1:0]                   set_release;

  // sequencer to engines and result formatter
  table_t                       engine_table;
  logic                         profile_start;
  logic                         ls_start;
  logic                         report_start;
  logic [3:0]                   pass_done;
  logic [3:0][2:0][5:0]         peak_tap;
  logic [3:0]                   correction_valid;
  logic [3:0][63:0]             correction_data;
  logic [3:0]                   correction_ready;
  symbol_t                      report_symbol;
  logic                         symbol_done;

  // engines to crossbar
  logic [1:0]                   slot;
  logic [3:0]                   read_req;
  logic [3:0]                   read_peak;
  logic [3:0][3:0]              read_user;
  logic [3:0][5:0]              read_tap;
  logic [3:0]                   read_valid;
  logic [3:0][255:0]            read_data;

  // engines to result formatter
  logic [3:0]                   report_valid;
  logic [3:0][5:0]              report_first;
  logic [3:0][5:0]              report_peak;
  logic [3:0]                   report_detected;
  logic [3:0][7:0]              report_fraction;
  logic [3:0][31:0]             report_peak_power;
  logic [3:0][31:0]             report_noise_power;
  logic [3:0]                   report_take;
  logic [3:0]                   report_tap_valid;
  logic [3:0][31:0]             report_tap_data;

  // commit crossing
  table_t                       core_table;
  table_t                       commit_table;
  logic                         commit_start;
  logic                         commit_done;
  logic                         status_table_valid;
  logic [15:0]                  status_done;
  logic [15:0]                  status_dropped;
  logic [15:0]                  status_discarded;
  logic                         status_drop_seen;
  logic                         status_discard_seen;
  logic [15:0]                  done_count;
  logic [15:0]                  dropped_count;
  logic [15:0]                  discarded_count;
  logic                         drop_event;
  logic                         discard_event;

  // ==========================================================================
  // Tiles
  // ==========================================================================

  srse_tile u_tile0 (
    .core_clk   (core_clk),
    .core_rst_n (tile_rst_n[0]),
    .gw_valid   (gw_valid[0]),
    .gw_set     (gw_set[0]),
    .gw_addr    (gw_addr[0]),
    .gw_data    (gw_data[0]),
    .tr_req     (tr_req[0]),
    .tr_peak    (tr_peak[0]),
    .tr_user    (tr_user[0]),
    .tr_tap     (tr_tap[0]),
    .tr_valid   (tr_valid[0]),
    .tr_data    (tr_data[0]),
    .cor_valid  (cor_valid[0]),
    .cor_data   (cor_data[0]),
    .cfg_valid  (cfg_valid[0]),
    .cfg_set    (cfg_set[0]),
    .cfg_addr   (cfg_addr[0]),
    .cfg_data   (cfg_data[0]),
    .ctl_start  (ctl_start[0]),
    .ctl_set    (ctl_set[0]),
    .ctl_done   (ctl_done[0]),
    .ctl_idle   (ctl_idle[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:0]),
    .scan_out   (scan_out[11:0])
  );

  srse_tile u_tile1 (
    .core_clk   (core_clk),
    .core_rst_n (tile_rst_n[1]),
    .gw_valid   (gw_valid[1]),
    .gw_set     (gw_set[1]),
    .gw_addr    (gw_addr[1]),
    .gw_data    (gw_data[1]),
    .tr_req     (tr_req[1]),
    .tr_peak    (tr_peak[1]),
    .tr_user    (tr_user[1]),
    .tr_tap     (tr_tap[1]),
    .tr_valid   (tr_valid[1]),
    .tr_data    (tr_data[1]),
    .cor_valid  (cor_valid[1]),
    .cor_data   (cor_data[1]),
    .cfg_valid  (cfg_valid[1]),
    .cfg_set    (cfg_set[1]),
    .cfg_addr   (cfg_addr[1]),
    .cfg_data   (cfg_data[1]),
    .ctl_start  (ctl_start[1]),
    .ctl_set    (ctl_set[1]),
    .ctl_done   (ctl_done[1]),
    .ctl_idle   (ctl_idle[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:12]),
    .scan_out   (scan_out[23:12])
  );

  srse_tile u_tile2 (
    .core_clk   (core_clk),
    .core_rst_n (tile_rst_n[2]),
    .gw_valid   (gw_valid[2]),
    .gw_set     (gw_set[2]),
    .gw_addr    (gw_addr[2]),
    .gw_data    (gw_data[2]),
    .tr_req     (tr_req[2]),
    .tr_peak    (tr_peak[2]),
    .tr_user    (tr_user[2]),
    .tr_tap     (tr_tap[2]),
    .tr_valid   (tr_valid[2]),
    .tr_data    (tr_data[2]),
    .cor_valid  (cor_valid[2]),
    .cor_data   (cor_data[2]),
    .cfg_valid  (cfg_valid[2]),
    .cfg_set    (cfg_set[2]),
    .cfg_addr   (cfg_addr[2]),
    .cfg_data   (cfg_data[2]),
    .ctl_start  (ctl_start[2]),
    .ctl_set    (ctl_set[2]),
    .ctl_done   (ctl_done[2]),
    .ctl_idle   (ctl_idle[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[35:24]),
    .scan_out   (scan_out[35:24])
  );

  srse_tile u_tile3 (
    .core_clk   (core_clk),
    .core_rst_n (tile_rst_n[3]),
    .gw_valid   (gw_valid[3]),
    .gw_set     (gw_set[3]),
    .gw_addr    (gw_addr[3]),
    .gw_data    (gw_data[3]),
    .tr_req     (tr_req[3]),
    .tr_peak    (tr_peak[3]),
    .tr_user    (tr_user[3]),
    .tr_tap     (tr_tap[3]),
    .tr_valid   (tr_valid[3]),
    .tr_data    (tr_data[3]),
    .cor_valid  (cor_valid[3]),
    .cor_data   (cor_data[3]),
    .cfg_valid  (cfg_valid[3]),
    .cfg_set    (cfg_set[3]),
    .cfg_addr   (cfg_addr[3]),
    .cfg_data   (cfg_data[3]),
    .ctl_start  (ctl_start[3]),
    .ctl_set    (ctl_set[3]),
    .ctl_done   (ctl_done[3]),
    .ctl_idle   (ctl_idle[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[47:36]),
    .scan_out   (scan_out[47:36])
  );

  // spine and APB chains are stitched after the floorplan
  assign scan_out[63:48] = '0;

  // ==========================================================================
  // Router
  // ==========================================================================

  srse_ingress u_ingress (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_first        (in_first),
    .in_data         (in_data),
    .core_table      (core_table),
    .gw_valid        (gw_valid),
    .gw_set          (gw_set),
    .gw_addr         (gw_addr),
    .gw_data         (gw_data),
    .cfg_valid       (cfg_valid),
    .cfg_set         (cfg_set),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .sym_valid       (sym_valid),
    .sym_set         (sym_set),
    .sym_info        (sym_info),
    .set_release     (set_release),
    .done_count      (done_count),
    .dropped_count   (dropped_count),
    .discarded_count (discarded_count),
    .drop_event      (drop_event),
    .discard_event   (discard_event)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  srse_sequencer u_sequencer (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .sym_valid        (sym_valid),
    .sym_set          (sym_set),
    .sym_info         (sym_info),
    .set_release      (set_release),
    .tile_ctl_start   (ctl_start),
    .tile_ctl_set     (ctl_set),
    .tile_ctl_done    (ctl_done),
    .tile_ctl_idle    (ctl_idle),
    .tile_cor_valid   (cor_valid),
    .tile_cor_data    (cor_data),
    .engine_table     (engine_table),
    .profile_start    (profile_start),
    .ls_start         (ls_start),
    .report_start     (report_start),
    .pass_done        (pass_done),
    .peak_tap         (peak_tap),
    .correction_valid (correction_valid),
    .correction_data  (correction_data),
    .correction_ready (correction_ready),
    .report_symbol    (report_symbol),
    .symbol_done      (symbol_done)
  );

  // ==========================================================================
  // Engines
  // ==========================================================================

  for (genvar e = 0; e < 4; e++) begin : g_engine
    srse_engine #(
      .INDEX (e)
    ) u_engine (
      .clk                (core_clk),
      .rst                (core_rst),
      .scan_en            (scan_en),
      .tbl                (engine_table),
      .profile_start      (profile_start),
      .ls_start           (ls_start),
      .report_start       (report_start),
      .pass_done          (pass_done[e]),
      .peak_tap           (peak_tap[e]),
      .slot               (slot),
      .read_req           (read_req[e]),
      .read_peak          (read_peak[e]),
      .read_user          (read_user[e]),
      .read_tap           (read_tap[e]),
      .read_valid         (read_valid[e]),
      .read_data          (read_data[e]),
      .correction_valid   (correction_valid[e]),
      .correction_data    (correction_data[e]),
      .correction_ready   (correction_ready[e]),
      .report_valid       (report_valid[e]),
      .report_first       (report_first[e]),
      .report_peak        (report_peak[e]),
      .report_detected    (report_detected[e]),
      .report_fraction    (report_fraction[e]),
      .report_peak_power  (report_peak_power[e]),
      .report_noise_power (report_noise_power[e]),
      .report_take        (report_take[e]),
      .report_tap_valid   (report_tap_valid[e]),
      .report_tap_data    (report_tap_data[e])
    );
  end

  // ==========================================================================
  // Crossbar
  // ==========================================================================

  srse_xbar u_xbar (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .engine_req    (read_req),
    .engine_peak   (read_peak),
    .engine_user   (read_user),
    .engine_tap    (read_tap),
    .engine_valid  (read_valid),
    .engine_data   (read_data),
    .slot          (slot),
    .tile_tr_req   (tr_req),
    .tile_tr_peak  (tr_peak),
    .tile_tr_user  (tr_user),
    .tile_tr_tap   (tr_tap),
    .tile_tr_valid (tr_valid),
    .tile_tr_data  (tr_data)
  );

  // ==========================================================================
  // Result formatter
  // ==========================================================================

  srse_result u_result (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .report_symbol      (report_symbol),
    .report_start       (report_start),
    .symbol_done        (symbol_done),
    .report_valid       (report_valid),
    .report_first       (report_first),
    .report_peak        (report_peak),
    .report_detected    (report_detected),
    .report_fraction    (report_fraction),
    .report_peak_power  (report_peak_power),
    .report_noise_power (report_noise_power),
    .report_take        (report_take),
    .report_tap_valid   (report_tap_valid),
    .report_tap_data    (report_tap_data),
    .res_valid          (res_valid),
    .res_ready          (res_ready),
    .res_last           (res_last),
    .res_data           (res_data)
  );

  // ==========================================================================
  // APB registers and commit crossing
  // ==========================================================================

  srse_apb_regs u_apb_regs (
    .apb_pclk            (apb_pclk),
    .apb_rst_n           (apb_rst_sync_n),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .apb_irq             (apb_irq),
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

  srse_cfg_cdc u_cfg_cdc (
    .apb_pclk            (apb_pclk),
    .apb_rst_n           (apb_rst_sync_n),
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
    .core_rst_n          (core_rst_sync_n),
    .core_table          (core_table),
    .done_count          (done_count),
    .dropped_count       (dropped_count),
    .discarded_count     (discarded_count),
    .drop_event          (drop_event),
    .discard_event       (discard_event)
  );

endmodule
