{
  "top": "vds_bank",
  "files": [
    "rtl/vds_bank.v",
    "rtl/vds_bank_drain.v",
    "rtl/vds_bank_fifo.v",
    "rtl/vds_bank_insert_buffer.v",
    "rtl/vds_bank_lane.v",
    "rtl/vds_bank_lookup.v",
    "rtl/vds_bank_reduce.v",
    "rtl/vds_sram_256x128.v",
    "rtl/vds_clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "manisa_vds_tb",
    "files": [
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
      "rtl/vds_tile_control.v",
      "tb/manisa_vds_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_bank0",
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
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/flow.mk",
    "sdc": [
      "constraints/clk_900mhz.sdc",
      "constraints/vds_bank_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
