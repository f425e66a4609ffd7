{
  "top": "ebe",
  "files": [
    "rtl/ebe_sync.sv",
    "rtl/ebe_reset_sync.sv",
    "rtl/ebe_clock_gate.sv",
    "rtl/ebe_clock_mux.sv",
    "rtl/ebe_sram_sp.sv",
    "rtl/ebe_sram_tp.sv",
    "rtl/ebe_distance_lane.sv",
    "rtl/ebe_bias_lane.sv",
    "rtl/ebe_window.sv",
    "rtl/ebe_distance_row.sv",
    "rtl/ebe_front.sv",
    "rtl/ebe_framer.sv",
    "rtl/ebe_mbist.sv",
    "rtl/ebe_tap.sv",
    "rtl/ebe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "tck",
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
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ebe_tb",
    "files": [
      "tb/ebe_tap_driver.sv",
      "tb/ebe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random1 +seed=11",
      "+test=random2 +seed=12",
      "+test=midrow_config",
      "+test=malformed +seed=3",
      "+test=edges",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=reset +seed=3",
      "+test=tap_bist",
      "+test=tap_fault +sram_fault=u_line4.",
      "+test=tap_fault +sram_fault=u_dist5."
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ebe_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/Makefile",
    "sdc": [
      "constraints/ebe_func.sdc",
      "constraints/ebe_func_scan_off.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
