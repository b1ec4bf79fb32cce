{
  "top": "dtl_lane",
  "files": [
    "build/eco/guard/rtl/dtl_pkg.sv",
    "build/eco/guard/rtl/dtl_check_arm.sv",
    "build/eco/guard/rtl/dtl_bank_ram.sv",
    "build/eco/guard/rtl/dtl_clock_gate.sv",
    "build/eco/guard/rtl/dtl_sram_clock_gate.sv",
    "build/eco/guard/rtl/lane/*.sv"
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
      "build/eco/guard/rtl/dtl_reset_sync.sv",
      "build/eco/guard/rtl/dtl_stage_ram.sv",
      "build/eco/guard/rtl/decode/*.sv",
      "build/eco/guard/rtl/top/*.sv",
      "build/eco/guard/tb/dtl_bench_log.sv",
      "build/eco/guard/tb/dtl_tile_record.sv",
      "build/eco/guard/tb/dtl_ref_model.sv",
      "build/eco/guard/tb/dtl_axi_memory.sv",
      "build/eco/guard/tb/dtl_ds_unit.sv",
      "build/eco/guard/tb/dtl_tile_scheduler.sv",
      "build/eco/guard/tb/dtl_cfg_master.sv",
      "build/eco/guard/tb/dtl_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=formats",
      "+test=raw_back_to_back",
      "+test=ds_saturate,guard_saturate,arbiter_base_write",
      "+test=residual_rate,stream_rate",
      "+test=boundary",
      "+test=errors",
      "+test=core_reset,guard_reset",
      "+test=cfg_reset",
      "+test=registers",
      "+test=slots",
      "+test=ds_port,guard_four,guard_three,arbiter_guard_short"
    ]
  },
  "macros": [
    "fakeregfile_128x64"
  ],
  "flow": {
    "config": "flow/dtl_lane/config.mk",
    "sdc": [
      "flow/constraints/dtl_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ds_read_latency",
    "claimed": null
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/guard/tb/dtl_ref_model.sv",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
