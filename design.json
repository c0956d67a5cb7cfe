{
  "top": "ballina_chip",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/clock_reset.sv",
    "rtl/adc_receiver.sv",
    "rtl/sample_store.sv",
    "rtl/balance_unit.sv",
    "rtl/model_setup.sv",
    "rtl/prediction_lane.sv",
    "rtl/selector.sv",
    "rtl/update_sequencer.sv",
    "rtl/command_sender.sv",
    "rtl/trace_unit.sv",
    "rtl/spi_target.sv",
    "rtl/host_bridge.sv",
    "rtl/mbist_controller.sv",
    "rtl/ballina_core.sv",
    "rtl/ballina_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "adc_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ballina_tb",
    "files": [
      "tb/ballina_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=window",
      "+test=spi",
      "+test=bist",
      "+test=models",
      "+test=soft_resets",
      "+test=trip",
      "+test=resets",
      "+test=sync",
      "+test=trace",
      "+test=capture",
      "+test=streams"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ballina_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/functional.sdc",
      "constraints/flow.sdc",
      "constraints/flow_hold.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
