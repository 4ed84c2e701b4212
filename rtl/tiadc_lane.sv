// ----------------------------------------------------------------------------
// tiadc_lane.sv  Converter lane: selection, correction, calibration
// ----------------------------------------------------------------------------
module tiadc_lane #(
  parameter int OBS_SLOTS = 8
) (
  input  logic         clk_hi,
  input  logic         clk_lo,
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         rst_n,
  input  logic [2:0]   lane_id,
  input  logic         rate_lo,
  input  logic         enable,
  input  logic [119:0] adc_data,
  output logic [31:0]  adc_index,
  output logic [79:0]  adc_trim,
  output logic         out_clk,
  output logic [95:0]  out_data,
  output logic         out_valid,
  output logic         out_rst_n,
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [5:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata
);

  initial begin
    assert (OBS_SLOTS == 4 || OBS_SLOTS == 8);
  end

  logic         clk;
  logic         switching;
  logic         active_b;
  logic         lane_rst_n;
  logic         rate_seen;
  logic         enable_sync;
  logic         enabled;
  logic         force_idle;
  logic         index_valid;
  logic [119:0] port_data;
  logic [31:0]  word_index;
  logic         word_valid;
  logic [95:0]  slot_data;
  logic [31:0]  slot_index;
  logic         slot_valid;
  logic [231:0] corrected;
  logic [31:0]  corrected_index;
  logic         corrected_valid;
  logic [95:0]  estimate_data;
  logic [31:0]  out_index;
  logic [79:0]  out_match;
  logic         block_done;
  logic         word_gap;
  logic [209:0] block_error;
  logic [199:0] block_magnitude;
  logic [169:0] block_before;
  logic [169:0] block_after;
  logic         cal_enable;
  logic         offset_on;
  logic         gain_on;
  logic         skew_on;
  logic [4:0]   step_shift;
  logic [7:0]   skew_blocks;
  logic [23:0]  skew_deadband;
  logic         state_write;
  logic [5:0]   state_address;
  logic [27:0]  state_data;
  logic [279:0] offset_state;
  logic [279:0] gain_state;
  logic [79:0]  trim_state;
  logic [99:0]  offset_applied;
  logic [79:0]  gain_applied;
  logic [7:0]   block_count;

  // ---------------------------------------------------------------------------
  // Clock, reset, enable
  // ---------------------------------------------------------------------------
  clock_switch u_clock_switch (
    .clk_a     (clk_hi),
    .clk_b     (clk_lo),
    .sel_b     (rate_lo),
    .rst_n     (rst_n),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk),
    .switching (switching),
    .active_b  (active_b)
  );

  assign out_clk = clk;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (lane_rst_n)
  );

  // out_rst_n has a flop of its own, released one edge after the lane, so
  // that the port is not timed through the reset fan-out. It is cleared with
  // rst_n, as the lane is.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_rst_n <= 1'b0;
    end else begin
      out_rst_n <= lane_rst_n;
    end
  end

  // The lane's own view of rate_lo, on the lane clock. While it differs from
  // the source that runs the clock (active_b), a switch is due, and the lane
  // sends all 15 even if the switch's own synchronisers have not yet taken
  // the change.
  sync_2ff u_rate_sync (
    .clk   (clk),
    .rst_n (lane_rst_n),
    .d     (rate_lo),
    .q     (rate_seen)
  );

  // enable passes one flop more than rate_lo: a CTRL write that sets both
  // reaches the rate view no later than the enable, in whichever order the
  // two synchronisers take the two bits, as long as they arrive within one
  // lane cycle of each other.
  sync_2ff u_enable_sync (
    .clk   (clk),
    .rst_n (lane_rst_n),
    .d     (enable),
    .q     (enable_sync)
  );

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      enabled <= 1'b0;
    end else begin
      enabled <= enable_sync;
    end
  end

  // switching and active_b come from flops of the running source, so they act
  // at this edge
  assign force_idle = !enabled || switching || (rate_seen != active_b);

  // ---------------------------------------------------------------------------
  // Selection and data path
  // ---------------------------------------------------------------------------
  lane_select u_select (
    .clk         (clk),
    .rst_n       (lane_rst_n),
    .lane_id     (lane_id),
    .force_idle  (force_idle),
    .adc_index   (adc_index),
    .index_valid (index_valid)
  );

  lane_input u_input (
    .clk         (clk),
    .rst_n       (lane_rst_n),
    .switching   (switching),
    .adc_index   (adc_index),
    .index_valid (index_valid),
    .adc_data    (adc_data),
    .port_data   (port_data),
    .word_index  (word_index),
    .word_valid  (word_valid)
  );

  lane_reorder u_reorder (
    .clk        (clk),
    .rst_n      (lane_rst_n),
    .port_data  (port_data),
    .word_index (word_index),
    .word_valid (word_valid),
    .slot_data  (slot_data),
    .slot_index (slot_index),
    .slot_valid (slot_valid)
  );

  lane_correct u_correct (
    .clk             (clk),
    .rst_n           (lane_rst_n),
    .word_index      (word_index),
    .offset_applied  (offset_applied),
    .gain_applied    (gain_applied),
    .slot_data       (slot_data),
    .slot_index      (slot_index),
    .slot_valid      (slot_valid),
    .corrected       (corrected),
    .corrected_index (corrected_index),
    .corrected_valid (corrected_valid)
  );

  lane_output u_output (
    .clk             (clk),
    .rst_n           (lane_rst_n),
    .corrected       (corrected),
    .corrected_index (corrected_index),
    .corrected_valid (corrected_valid),
    .out_data        (out_data),
    .out_valid       (out_valid),
    .estimate_data   (estimate_data),
    .out_index       (out_index),
    .out_match       (out_match)
  );

  // ---------------------------------------------------------------------------
  // Calibration
  // ---------------------------------------------------------------------------
  lane_estimate #(
    .OBS_SLOTS (OBS_SLOTS)
  ) u_estimate (
    .clk             (clk),
    .rst_n           (lane_rst_n),
    .cal_enable      (cal_enable),
    .estimate_data   (estimate_data),
    .out_index       (out_index),
    .out_match       (out_match),
    .out_valid       (out_valid),
    .block_done      (block_done),
    .word_gap        (word_gap),
    .block_error     (block_error),
    .block_magnitude (block_magnitude),
    .block_before    (block_before),
    .block_after     (block_after)
  );

  lane_engine #(
    .OBS_SLOTS (OBS_SLOTS)
  ) u_engine (
    .clk             (clk),
    .rst_n           (lane_rst_n),
    .block_done      (block_done),
    .word_gap        (word_gap),
    .block_error     (block_error),
    .block_magnitude (block_magnitude),
    .block_before    (block_before),
    .block_after     (block_after),
    .offset_on       (offset_on),
    .gain_on         (gain_on),
    .skew_on         (skew_on),
    .step_shift      (step_shift),
    .skew_blocks     (skew_blocks),
    .skew_deadband   (skew_deadband),
    .state_write     (state_write),
    .state_address   (state_address),
    .state_data      (state_data),
    .offset_state    (offset_state),
    .gain_state      (gain_state),
    .trim_state      (trim_state),
    .offset_applied  (offset_applied),
    .gain_applied    (gain_applied),
    .adc_trim        (adc_trim),
    .block_count     (block_count)
  );

  lane_config #(
    .OBS_SLOTS (OBS_SLOTS)
  ) u_config (
    .clk           (clk),
    .rst_n         (lane_rst_n),
    .lane_id       (lane_id),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .enabled       (enabled),
    .active_b      (active_b),
    .out_valid     (out_valid),
    .block_count   (block_count),
    .offset_state  (offset_state),
    .gain_state    (gain_state),
    .trim_state    (trim_state),
    .cal_enable    (cal_enable),
    .offset_on     (offset_on),
    .gain_on       (gain_on),
    .skew_on       (skew_on),
    .step_shift    (step_shift),
    .skew_blocks   (skew_blocks),
    .skew_deadband (skew_deadband),
    .state_write   (state_write),
    .state_address (state_address),
    .state_data    (state_data)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  // Chains are stitched after placement; the outputs stay low until then.
  assign scan_out = 4'b0000;

endmodule
