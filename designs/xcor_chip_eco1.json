{
  "top": "xcor_chip",
  "files": [
    "build/xcor_chip_eco1/rtl/xcor_chip.v",
    "build/xcor_chip_eco1/rtl/xcor_capture.v",
    "build/xcor_chip_eco1/rtl/xcor_clock_gate.v",
    "build/xcor_chip_eco1/rtl/xcor_crossbar.v",
    "build/xcor_chip_eco1/rtl/xcor_delay.v",
    "build/xcor_chip_eco1/rtl/xcor_delay_arbiter.v",
    "build/xcor_chip_eco1/rtl/xcor_delay_bank.v",
    "build/xcor_chip_eco1/rtl/xcor_delay_slot.v",
    "build/xcor_chip_eco1/rtl/xcor_delay_tap.v",
    "build/xcor_chip_eco1/rtl/xcor_fifo.v",
    "build/xcor_chip_eco1/rtl/xcor_frame_timer.v",
    "build/xcor_chip_eco1/rtl/xcor_regs.v",
    "build/xcor_chip_eco1/rtl/xcor_reset_sync.v",
    "build/xcor_chip_eco1/rtl/xcor_resets.v",
    "build/xcor_chip_eco1/rtl/xcor_spi.v",
    "build/xcor_chip_eco1/rtl/xcor_sram_256x16.v",
    "build/xcor_chip_eco1/rtl/xcor_sram_256x32.v",
    "build/xcor_chip_eco1/rtl/xcor_sync.v",
    "build/xcor_chip_eco1/rtl/xcor_tile.v",
    "build/xcor_chip_eco1/rtl/xcor_tile_bank.v",
    "build/xcor_chip_eco1/rtl/xcor_tile_cell.v",
    "build/xcor_chip_eco1/rtl/xcor_tile_column.v",
    "build/xcor_chip_eco1/rtl/xcor_tile_pair.v",
    "build/xcor_chip_eco1/rtl/xcor_tile_prescaler.v",
    "build/xcor_chip_eco1/rtl/xcor_tile_sweep_stage.v",
    "build/xcor_chip_eco1/rtl/xcor_transport.v"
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
      "build/xcor_chip_eco1/tb/xcor_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/xcor_chip_eco1/tests/cases/chip"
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
  "model": "build/xcor_chip_eco1/model/xcor_chip_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "xcor_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/eco1.mk",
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
