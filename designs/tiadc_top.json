{
  "top": "tiadc_top",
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
    "rtl/tiadc_lane.sv",
    "rtl/capture_ram.sv",
    "rtl/top_apb.sv",
    "rtl/top_dsp_regs.sv",
    "rtl/top_align_ctrl.sv",
    "rtl/top_align_fifo.sv",
    "rtl/top_dsp_out.sv",
    "rtl/top_capture.sv",
    "rtl/tiadc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dsp_clk_hi",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "dsp_clk_lo",
      "period_ns": 1.33333,
      "target_ns": 1.33333
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "adc0_clk_hi",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "adc1_clk_hi",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "adc2_clk_hi",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "adc3_clk_hi",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "adc4_clk_hi",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "adc5_clk_hi",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "adc6_clk_hi",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "adc7_clk_hi",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "adc0_clk_lo",
      "period_ns": 1.33333,
      "target_ns": 1.33333
    },
    {
      "port": "adc1_clk_lo",
      "period_ns": 1.33333,
      "target_ns": 1.33333
    },
    {
      "port": "adc2_clk_lo",
      "period_ns": 1.33333,
      "target_ns": 1.33333
    },
    {
      "port": "adc3_clk_lo",
      "period_ns": 1.33333,
      "target_ns": 1.33333
    },
    {
      "port": "adc4_clk_lo",
      "period_ns": 1.33333,
      "target_ns": 1.33333
    },
    {
      "port": "adc5_clk_lo",
      "period_ns": 1.33333,
      "target_ns": 1.33333
    },
    {
      "port": "adc6_clk_lo",
      "period_ns": 1.33333,
      "target_ns": 1.33333
    },
    {
      "port": "adc7_clk_lo",
      "period_ns": 1.33333,
      "target_ns": 1.33333
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "dsp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "top_tb",
    "files": [
      "tb/common/converter_model.sv",
      "tb/top/top_apb_master.sv",
      "tb/top/top_lane_checker.sv",
      "tb/top/top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=rate",
      "+test=lane_reset,dsp_reset,handshake_lane,handshake_dsp,reset_pulse,fifo_drift,fifo_slip",
      "+test=capture_post_meet,capture_oneshot",
      "+test=capture_post_arm_end,capture_continuous",
      "+test=capture_post_pause,capture_post_apb_reset",
      "+test=capture_post_count,capture_post_lane_reset",
      "+test=capture_post_done_clear,capture_post_fields",
      "+test=capture_post_retrigger,capture_post_zero",
      "+test=capture_post_early,capture_post_dsp_reset",
      "+test=capture_post_status"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/tiadc_model/fifo.py",
  "macros": [
    "fakeram_256x64",
    "tiadc_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tiadc_top/config.mk",
    "sdc": [
      "constraints/tiadc_top/func_hi.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": 64
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FPGA-Assisted Verification of Digitally-Assisted ADC Calibration Algorithms",
      "Interleaved ADC Calibration Techniques"
    ]
  }
}
