{
  "top": "dtl_decode",
  "files": [
    "rtl/dtl_pkg.sv",
    "rtl/dtl_check_arm.sv",
    "rtl/dtl_stage_ram.sv",
    "rtl/dtl_clock_gate.sv",
    "rtl/dtl_sram_clock_gate.sv",
    "rtl/decode/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "dtl_tb",
    "files": [
      "rtl/dtl_bank_ram.sv",
      "rtl/dtl_reset_sync.sv",
      "rtl/lane/*.sv",
      "rtl/top/*.sv",
      "tb/dtl_bench_log.sv",
      "tb/dtl_tile_record.sv",
      "tb/dtl_ref_model.sv",
      "tb/dtl_axi_memory.sv",
      "tb/dtl_ds_unit.sv",
      "tb/dtl_tile_scheduler.sv",
      "tb/dtl_cfg_master.sv",
      "tb/dtl_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "instance": "dut.u_decode",
    "plusargs": [
      "+test=workload",
      "+test=formats",
      "+test=raw_back_to_back",
      "+test=ds_saturate",
      "+test=residual_rate,stream_rate",
      "+test=boundary",
      "+test=errors",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=registers",
      "+test=slots",
      "+test=ds_port"
    ]
  },
  "macros": [
    "fakeram_256x128"
  ],
  "flow": {
    "config": "flow/dtl_decode/config.mk",
    "sdc": [
      "flow/constraints/dtl_decode.func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "spec": "doc/specification.rst",
  "model": "tb/dtl_ref_model.sv",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
