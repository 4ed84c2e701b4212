rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/clock_test_mux.sv
rtl/clock_switch.sv
rtl/lane_select.sv
rtl/lane_input.sv
rtl/lane_reorder.sv
rtl/lane_correct.sv
rtl/lane_output.sv
rtl/lane_estimate.sv
rtl/lane_engine.sv
rtl/lane_config.sv
rtl/tiadc_lane.sv
rtl/capture_ram.sv
rtl/top_apb.sv
rtl/top_dsp_regs.sv
rtl/top_align_ctrl.sv
rtl/top_align_fifo.sv
rtl/top_dsp_out.sv
rtl/top_capture.sv
rtl/tiadc_top.sv
tb/models/fakeram_256x64.sv
tb/common/converter_model.sv
tb/top/top_apb_master.sv
tb/top/top_lane_checker.sv
tb/top/top_tb.sv
