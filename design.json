{
  "top": "manisa_vds",
  "files": [
    "rtl/vds_bank.v",
    "rtl/vds_bank_drain.v",
    "rtl/vds_bank_fifo.v",
    "rtl/vds_bank_insert_buffer.v",
    "rtl/vds_bank_lane.v",
    "rtl/vds_bank_lookup.v",
    "rtl/vds_bank_reduce.v",
    "rtl/vds_sram_256x128.v",
    "rtl/vds_clock_gate.v",
    "rtl/manisa_vds.v",
    "rtl/vds_apb.v",
    "rtl/vds_revision_id.v",
    "rtl/vds_broadcast.v",
    "rtl/vds_coord_writer.v",
    "rtl/vds_core_config.v",
    "rtl/vds_dispatch.v",
    "rtl/vds_drain_column.v",
    "rtl/vds_drain_control.v",
    "rtl/vds_feat_out.v",
    "rtl/vds_gated_reg.v",
    "rtl/vds_hash.v",
    "rtl/vds_input_stage.v",
    "rtl/vds_map_stream.v",
    "rtl/vds_map_writer.v",
    "rtl/vds_reset_stage.v",
    "rtl/vds_reset_sync.v",
    "rtl/vds_return.v",
    "rtl/vds_rob.v",
    "rtl/vds_sram_2048x39.v",
    "rtl/vds_sync.v",
    "rtl/vds_tile_control.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "manisa_vds_tb",
    "files": [
      "tb/manisa_vds_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hazard",
      "+test=tiles",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=overflow",
      "+test=small",
      "+test=backpressure"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vds_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_2048x39",
    "vds_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/flow.mk",
    "sdc": [
      "constraints/clk_900mhz.sdc",
      "constraints/manisa_vds_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_child_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
