{
  "top": "dtl_top",
  "files": [
    "build/eco/guard/rtl/dtl_pkg.sv",
    "build/eco/guard/rtl/dtl_check_arm.sv",
    "build/eco/guard/rtl/dtl_bank_ram.sv",
    "build/eco/guard/rtl/dtl_clock_gate.sv",
    "build/eco/guard/rtl/dtl_sram_clock_gate.sv",
    "build/eco/guard/rtl/dtl_reset_sync.sv",
    "build/eco/guard/rtl/dtl_stage_ram.sv",
    "build/eco/guard/rtl/lane/*.sv",
    "build/eco/guard/rtl/decode/*.sv",
    "build/eco/guard/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dtl_tb",
    "files": [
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
    "dtl_lane",
    "dtl_decode",
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "flow": {
    "config": "flow/dtl_top/config.mk",
    "sdc": [
      "flow/constraints/dtl_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "plane_tile_pixel_cycles",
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
