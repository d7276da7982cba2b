{
  "top": "xcor_tile",
  "files": [
    "rtl/xcor_tile.v",
    "rtl/xcor_tile_column.v",
    "rtl/xcor_tile_pair.v",
    "rtl/xcor_tile_prescaler.v",
    "rtl/xcor_tile_sweep_stage.v",
    "rtl/xcor_tile_cell.v",
    "rtl/xcor_tile_bank.v",
    "rtl/xcor_sram_256x32.v",
    "rtl/xcor_clock_gate.v"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 7.5, "target_ns": 7.5}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "xcor_tile_tb",
    "files": ["tb/xcor_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases/tile"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=square",
      "+test=fold",
      "+test=edges",
      "+test=frame_len1",
      "+test=latency",
      "+test=reset_start",
      "+test=reset_mid",
      "+test=stop_restart"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/xcor_tile_model.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["sdc/xcor_tile.sdc"]},
  "goal": {"figure": "macro_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
