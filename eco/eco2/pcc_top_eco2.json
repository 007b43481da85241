{
  "top": "pcc_top",
  "files": [
    "build/eco2/src/rtl/common/pcc_sync.sv",
    "build/eco2/src/rtl/common/pcc_clock_gate.sv",
    "build/eco2/src/rtl/common/pcc_table_bank.sv",
    "build/eco2/src/rtl/common/pcc_coef_ram.sv",
    "build/eco2/src/rtl/frontend/pcc_fe_arbiter.sv",
    "build/eco2/src/rtl/frontend/pcc_fe_byte_select.sv",
    "build/eco2/src/rtl/frontend/pcc_fe_lane_buffer.sv",
    "build/eco2/src/rtl/frontend/pcc_frontend.sv",
    "build/eco2/src/rtl/lane/pcc_lane_distance.sv",
    "build/eco2/src/rtl/lane/pcc_lane_load.sv",
    "build/eco2/src/rtl/lane/pcc_lane_select.sv",
    "build/eco2/src/rtl/lane/pcc_lane.sv",
    "build/eco2/src/rtl/top/pcc_top_apb.sv",
    "build/eco2/src/rtl/top/pcc_top_command.sv",
    "build/eco2/src/rtl/top/pcc_top_counters.sv",
    "build/eco2/src/rtl/top/pcc_top_input.sv",
    "build/eco2/src/rtl/top/pcc_top_output.sv",
    "build/eco2/src/rtl/top/pcc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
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
    "top": "pcc_tb",
    "files": [
      "build/eco2/src/tb/pcc_model_pkg.sv",
      "build/eco2/src/tb/pcc_scene_pkg.sv",
      "build/eco2/src/tb/pcc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=selftest,latency +seed=1",
      "+test=workload +seed=1",
      "+test=conflict +seed=2",
      "+test=backpressure +seed=3",
      "+test=registers +seed=4",
      "+test=load_drain +seed=5",
      "+test=core_reset +seed=6",
      "+test=apb_reset,both_resets +seed=7",
      "+test=floor_window,floor_levels,floor_readback,floor_reject,floor_full +seed=9",
      "+test=workload,latency +seed=1 +floor=9 +code=15",
      "+test=remap_window,remap_same,remap_zero,remap_code,remap_counters,remap_readback,remap_resets,remap_reject,remap_full +seed=11",
      "+test=workload,latency +seed=1 +floor=9 +code=15 +from=2 +to=5"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco2/src/tb/pcc_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "pcc_frontend",
    "pcc_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/pcc_top_func.sdc",
      "constraints/pcc_top_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
