{
  "top": "srse_top",
  "files": [
    "rtl/srse_pkg.sv",
    "rtl/srse_apb_regs.sv",
    "rtl/srse_cfg_cdc.sv",
    "rtl/srse_cordic_vector.sv",
    "rtl/srse_despread.sv",
    "rtl/srse_divider.sv",
    "rtl/srse_engine.sv",
    "rtl/srse_fft_ctrl.sv",
    "rtl/srse_fft_lane.sv",
    "rtl/srse_first_path.sv",
    "rtl/srse_icg.sv",
    "rtl/srse_ingress.sv",
    "rtl/srse_lambda_mac.sv",
    "rtl/srse_neighbours.sv",
    "rtl/srse_power_unit.sv",
    "rtl/srse_read_issue.sv",
    "rtl/srse_reset_sync.sv",
    "rtl/srse_result.sv",
    "rtl/srse_sequencer.sv",
    "rtl/srse_sram_grid.sv",
    "rtl/srse_sram_tap.sv",
    "rtl/srse_sync.sv",
    "rtl/srse_tile.sv",
    "rtl/srse_tile_port.sv",
    "rtl/srse_top.sv",
    "rtl/srse_window.sv",
    "rtl/srse_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "srse_tb",
    "files": [
      "tb/srse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=configs +stall=1 +seed=1",
      "+test=users",
      "+test=irregular",
      "+test=limits",
      "+test=backpressure",
      "+test=reset_core +seed=2",
      "+test=reset_apb +seed=3",
      "+test=reset_both +seed=4",
      "+test=commit_reset +seed=5",
      "+test=reset_order +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=reset_sweep +seed=7"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/srse_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "srse_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/srse_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
