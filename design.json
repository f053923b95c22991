{
  "top": "doris_chip",
  "files": [
    "rtl/carrier_table.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/cordic_atan2.sv",
    "rtl/correlator_lane.sv",
    "rtl/doris_chip.sv",
    "rtl/doris_core.sv",
    "rtl/front_end.sv",
    "rtl/half_band.sv",
    "rtl/lane_accumulator.sv",
    "rtl/lane_transfer.sv",
    "rtl/loop_divider.sv",
    "rtl/loop_update.sv",
    "rtl/mbist.sv",
    "rtl/mbist_collar.sv",
    "rtl/measurement.sv",
    "rtl/pass_sequencer.sv",
    "rtl/register_file.sv",
    "rtl/register_port.sv",
    "rtl/reset_control.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_buffer.sv",
    "rtl/sample_fifo.sv",
    "rtl/scheduler.sv",
    "rtl/spi_slave.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_512x16.sv",
    "rtl/sram_512x32.sv",
    "rtl/state_arbiter.sv",
    "rtl/state_port.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "adc_clk",
      "period_ns": 20.833,
      "target_ns": 20.833
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "doris_tb",
    "files": [
      "tb/doris_reference.sv",
      "tb/doris_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tb/vectors"
    ],
    "seconds": 37,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=early_blocks",
      "+test=loop",
      "+test=resets",
      "+test=spi",
      "+test=epochs",
      "+test=scheduler",
      "+test=overrun",
      "+test=bist",
      "+test=testmode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/doris",
  "macros": [
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}