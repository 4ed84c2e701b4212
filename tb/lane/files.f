// ----------------------------------------------------------------------------
// files.f  Sources of the lane testbench, design first
// ----------------------------------------------------------------------------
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
+incdir+tb/lane
tb/common/converter_model.sv
tb/lane/lane_reference_pkg.sv
tb/lane/lane_cfg_master.sv
tb/lane/lane_clock_check.sv
tb/lane/lane_scoreboard.sv
tb/lane/lane_tb.sv
