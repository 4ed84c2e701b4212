{
  "top": "tiadc_lane",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_test_mux.sv",
    "rtl/clock_switch.sv",
    "rtl/lane_select.sv",
    "rtl/lane_input.sv",
    "rtl/lane_reorder.sv",
    "rtl/lane_correct.sv",
    "rtl/lane_output.sv",
    "rtl/lane_estimate.sv",
    "rtl/lane_engine.sv",
    "rtl/lane_config.sv",
    "rtl/tiadc_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_hi",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "clk_lo",
      "period_ns": 1.33333,
      "target_ns": 1.33333
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lane_tb",
    "files": [
      "tb/common/converter_model.sv",
      "tb/lane/lane_reference_pkg.sv",
      "tb/lane/lane_cfg_master.sv",
      "tb/lane/lane_clock_check.sv",
      "tb/lane/lane_scoreboard.sv",
      "tb/lane/lane_tb.sv"
    ],
    "inc": [
      "tb/lane"
    ],
    "data": [
      "tests/cases/lane"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=vectors",
      "+test=rate_lo",
      "+test=switch",
      "+test=switch_cal,rate_enable",
      "+test=switch_reset",
      "+test=reset",
      "+test=registers",
      "+test=converge",
      "+test=switch +seed=5",
      "+test=switch_reset +seed=3",
      "+test=converge +seed=4"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/tiadc_model/lane.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tiadc_lane/config.mk",
    "sdc": [
      "constraints/tiadc_lane/func_hi.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": 8
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FPGA-Assisted Verification of Digitally-Assisted ADC Calibration Algorithms",
      "Interleaved ADC Calibration Techniques"
    ]
  }
}
