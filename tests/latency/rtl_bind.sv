// ============================================================================
// rtl_bind.sv : engine probe on the RTL's registers
// ============================================================================

bind srse_top tap_engine_probe u_engine_probe (
  .clk       (core_clk),
  .slot      (slot),
  .read_req  (read_req),
  .read_peak (read_peak),
  .read_user (read_user),
  .read_tap  (read_tap),
  .data_word ({g_engine[3].u_engine.data_word, g_engine[2].u_engine.data_word,
               g_engine[1].u_engine.data_word, g_engine[0].u_engine.data_word})
);
