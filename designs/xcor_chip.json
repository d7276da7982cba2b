{
  "top": "xcor_chip",
  "files": [
    "rtl/xcor_chip.v",
    "rtl/xcor_capture.v",
    "rtl/xcor_clock_gate.v",
    "rtl/xcor_crossbar.v",
    "rtl/xcor_delay.v",
    "rtl/xcor_delay_arbiter.v",
    "rtl/xcor_delay_bank.v",
    "rtl/xcor_delay_slot.v",
    "rtl/xcor_delay_tap.v",
    "rtl/xcor_fifo.v",
    "rtl/xcor_frame_timer.v",
    "rtl/xcor_regs.v",
    "rtl/xcor_reset_sync.v",
    "rtl/xcor_resets.v",
    "rtl/xcor_spi.v",
    "rtl/xcor_sram_256x16.v",
    "rtl/xcor_sram_256x32.v",
    "rtl/xcor_sync.v",
    "rtl/xcor_tile.v",
    "rtl/xcor_tile_bank.v",
    "rtl/xcor_tile_cell.v",
    "rtl/xcor_tile_column.v",
    "rtl/xcor_tile_pair.v",
    "rtl/xcor_tile_prescaler.v",
    "rtl/xcor_tile_sweep_stage.v",
    "rtl/xcor_transport.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "clk_sample",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "xcor_chip_tb",
    "files": [
      "tb/xcor_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/chip"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=spi",
      "+test=resets",
      "+test=sample_reset",
      "+test=delay_change",
      "+test=select_change",
      "+test=short_frames",
      "+test=swap_readout",
      "+test=restart",
      "+test=overflow +core_ns=12",
      "+test=late_fetch +core_ns=25",
      "+test=same_receiver"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/xcor_chip_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "xcor_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/chip.mk",
    "sdc": [
      "sdc/xcor_chip.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
