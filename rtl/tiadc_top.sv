// ----------------------------------------------------------------------------
// tiadc_top.sv  Converter back end, eight lanes to the DSP bus
// ----------------------------------------------------------------------------
module tiadc_top (
  // converters
  input  logic         adc0_clk_hi,
  input  logic         adc0_clk_lo,
  input  logic [119:0] adc0_data,
  output logic [31:0]  adc0_index,
  output logic [79:0]  adc0_trim,

  input  logic         adc1_clk_hi,
  input  logic         adc1_clk_lo,
  input  logic [119:0] adc1_data,
  output logic [31:0]  adc1_index,
  output logic [79:0]  adc1_trim,

  input  logic         adc2_clk_hi,
  input  logic         adc2_clk_lo,
  input  logic [119:0] adc2_data,
  output logic [31:0]  adc2_index,
  output logic [79:0]  adc2_trim,

  input  logic         adc3_clk_hi,
  input  logic         adc3_clk_lo,
  input  logic [119:0] adc3_data,
  output logic [31:0]  adc3_index,
  output logic [79:0]  adc3_trim,

  input  logic         adc4_clk_hi,
  input  logic         adc4_clk_lo,
  input  logic [119:0] adc4_data,
  output logic [31:0]  adc4_index,
  output logic [79:0]  adc4_trim,

  input  logic         adc5_clk_hi,
  input  logic         adc5_clk_lo,
  input  logic [119:0] adc5_data,
  output logic [31:0]  adc5_index,
  output logic [79:0]  adc5_trim,

  input  logic         adc6_clk_hi,
  input  logic         adc6_clk_lo,
  input  logic [119:0] adc6_data,
  output logic [31:0]  adc6_index,
  output logic [79:0]  adc6_trim,

  input  logic         adc7_clk_hi,
  input  logic         adc7_clk_lo,
  input  logic [119:0] adc7_data,
  output logic [31:0]  adc7_index,
  output logic [79:0]  adc7_trim,

  input  logic [7:0]   adc_rst_n,

  // DSP bus
  input  logic         dsp_clk_hi,
  input  logic         dsp_clk_lo,
  input  logic         dsp_rst_n,
  output logic [767:0] dsp_data,
  output logic [7:0]   dsp_valid,

  // APB
  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [15:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic         irq,

  // test
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [41:0]  scan_in,
  output logic [41:0]  scan_out
);

  logic                pclk_root;
  logic                presetn_sync;
  logic                dsp_clk;
  logic                dsp_rst_sync;
  logic                dsp_switching;
  logic                dsp_active_lo;

  logic [7:0]          lane_out_clk;
  logic [7:0][95:0]    lane_out_data;
  logic [7:0]          lane_out_valid;
  logic [7:0]          lane_out_rst_n;
  logic [7:0]          lane_req;
  logic [7:0]          lane_ack;
  logic [7:0][31:0]    lane_rdata;

  logic                req_write;
  logic [5:0]          req_addr;
  logic [31:0]         req_wdata;
  logic                dsp_req;
  logic                dsp_ack;
  logic [31:0]         dsp_rdata;
  logic                dsp_err;

  logic [7:0]          lane_enable;
  logic                rate_lo;
  logic                hold;
  logic                realign;
  logic                error_any;
  logic [7:0]          align_start;
  logic [7:0]          read_enable;
  logic [7:0]          aligned;
  logic [7:0]          fill_error;
  logic [7:0][4:0]     fill;
  logic [7:0][95:0]    stream_data;
  logic [7:0]          fifo_valid;
  logic [7:0]          stream_valid;

  logic                capture_ctrl_write;
  logic                capture_done_clear;
  logic                capture_read;
  logic [12:0]         capture_read_address;
  logic [31:0]         capture_read_data;
  logic                capture_busy;
  logic                capture_done;
  logic [31:0]         capture_ctrl;
  logic [31:0]         capture_status;

  // ---------------------------------------------------------------------------
  // Clock roots and resets
  // ---------------------------------------------------------------------------
  clock_test_mux u_pclk_mux (
    .clk       (pclk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (pclk_root)
  );

  reset_sync u_presetn_sync (
    .clk       (pclk_root),
    .rst_n_in  (presetn),
    .rst_n_out (presetn_sync)
  );

  clock_switch u_dsp_clock (
    .clk_a     (dsp_clk_hi),
    .clk_b     (dsp_clk_lo),
    .sel_b     (rate_lo),
    .rst_n     (dsp_rst_n),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (dsp_clk),
    .switching (dsp_switching),
    .active_b  (dsp_active_lo)
  );

  reset_sync u_dsp_reset_sync (
    .clk       (dsp_clk),
    .rst_n_in  (dsp_rst_n),
    .rst_n_out (dsp_rst_sync)
  );

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  tiadc_lane u_lane0 (
    .clk_hi    (adc0_clk_hi),
    .clk_lo    (adc0_clk_lo),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0]),
    .rst_n     (adc_rst_n[0]),
    .lane_id   (3'd0),
    .rate_lo   (rate_lo),
    .enable    (lane_enable[0]),
    .adc_data  (adc0_data),
    .adc_index (adc0_index),
    .adc_trim  (adc0_trim),
    .out_clk   (lane_out_clk[0]),
    .out_data  (lane_out_data[0]),
    .out_valid (lane_out_valid[0]),
    .out_rst_n (lane_out_rst_n[0]),
    .cfg_req   (lane_req[0]),
    .cfg_write (req_write),
    .cfg_addr  (req_addr),
    .cfg_wdata (req_wdata),
    .cfg_ack   (lane_ack[0]),
    .cfg_rdata (lane_rdata[0])
  );

  tiadc_lane u_lane1 (
    .clk_hi    (adc1_clk_hi),
    .clk_lo    (adc1_clk_lo),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4]),
    .rst_n     (adc_rst_n[1]),
    .lane_id   (3'd1),
    .rate_lo   (rate_lo),
    .enable    (lane_enable[1]),
    .adc_data  (adc1_data),
    .adc_index (adc1_index),
    .adc_trim  (adc1_trim),
    .out_clk   (lane_out_clk[1]),
    .out_data  (lane_out_data[1]),
    .out_valid (lane_out_valid[1]),
    .out_rst_n (lane_out_rst_n[1]),
    .cfg_req   (lane_req[1]),
    .cfg_write (req_write),
    .cfg_addr  (req_addr),
    .cfg_wdata (req_wdata),
    .cfg_ack   (lane_ack[1]),
    .cfg_rdata (lane_rdata[1])
  );

  tiadc_lane u_lane2 (
    .clk_hi    (adc2_clk_hi),
    .clk_lo    (adc2_clk_lo),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8]),
    .rst_n     (adc_rst_n[2]),
    .lane_id   (3'd2),
    .rate_lo   (rate_lo),
    .enable    (lane_enable[2]),
    .adc_data  (adc2_data),
    .adc_index (adc2_index),
    .adc_trim  (adc2_trim),
    .out_clk   (lane_out_clk[2]),
    .out_data  (lane_out_data[2]),
    .out_valid (lane_out_valid[2]),
    .out_rst_n (lane_out_rst_n[2]),
    .cfg_req   (lane_req[2]),
    .cfg_write (req_write),
    .cfg_addr  (req_addr),
    .cfg_wdata (req_wdata),
    .cfg_ack   (lane_ack[2]),
    .cfg_rdata (lane_rdata[2])
  );

  tiadc_lane u_lane3 (
    .clk_hi    (adc3_clk_hi),
    .clk_lo    (adc3_clk_lo),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12]),
    .rst_n     (adc_rst_n[3]),
    .lane_id   (3'd3),
    .rate_lo   (rate_lo),
    .enable    (lane_enable[3]),
    .adc_data  (adc3_data),
    .adc_index (adc3_index),
    .adc_trim  (adc3_trim),
    .out_clk   (lane_out_clk[3]),
    .out_data  (lane_out_data[3]),
    .out_valid (lane_out_valid[3]),
    .out_rst_n (lane_out_rst_n[3]),
    .cfg_req   (lane_req[3]),
    .cfg_write (req_write),
    .cfg_addr  (req_addr),
    .cfg_wdata (req_wdata),
    .cfg_ack   (lane_ack[3]),
    .cfg_rdata (lane_rdata[3])
  );

  tiadc_lane u_lane4 (
    .clk_hi    (adc4_clk_hi),
    .clk_lo    (adc4_clk_lo),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[19:16]),
    .scan_out  (scan_out[19:16]),
    .rst_n     (adc_rst_n[4]),
    .lane_id   (3'd4),
    .rate_lo   (rate_lo),
    .enable    (lane_enable[4]),
    .adc_data  (adc4_data),
    .adc_index (adc4_index),
    .adc_trim  (adc4_trim),
    .out_clk   (lane_out_clk[4]),
    .out_data  (lane_out_data[4]),
    .out_valid (lane_out_valid[4]),
    .out_rst_n (lane_out_rst_n[4]),
    .cfg_req   (lane_req[4]),
    .cfg_write (req_write),
    .cfg_addr  (req_addr),
    .cfg_wdata (req_wdata),
    .cfg_ack   (lane_ack[4]),
    .cfg_rdata (lane_rdata[4])
  );

  tiadc_lane u_lane5 (
    .clk_hi    (adc5_clk_hi),
    .clk_lo    (adc5_clk_lo),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[23:20]),
    .scan_out  (scan_out[23:20]),
    .rst_n     (adc_rst_n[5]),
    .lane_id   (3'd5),
    .rate_lo   (rate_lo),
    .enable    (lane_enable[5]),
    .adc_data  (adc5_data),
    .adc_index (adc5_index),
    .adc_trim  (adc5_trim),
    .out_clk   (lane_out_clk[5]),
    .out_data  (lane_out_data[5]),
    .out_valid (lane_out_valid[5]),
    .out_rst_n (lane_out_rst_n[5]),
    .cfg_req   (lane_req[5]),
    .cfg_write (req_write),
    .cfg_addr  (req_addr),
    .cfg_wdata (req_wdata),
    .cfg_ack   (lane_ack[5]),
    .cfg_rdata (lane_rdata[5])
  );

  tiadc_lane u_lane6 (
    .clk_hi    (adc6_clk_hi),
    .clk_lo    (adc6_clk_lo),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[27:24]),
    .scan_out  (scan_out[27:24]),
    .rst_n     (adc_rst_n[6]),
    .lane_id   (3'd6),
    .rate_lo   (rate_lo),
    .enable    (lane_enable[6]),
    .adc_data  (adc6_data),
    .adc_index (adc6_index),
    .adc_trim  (adc6_trim),
    .out_clk   (lane_out_clk[6]),
    .out_data  (lane_out_data[6]),
    .out_valid (lane_out_valid[6]),
    .out_rst_n (lane_out_rst_n[6]),
    .cfg_req   (lane_req[6]),
    .cfg_write (req_write),
    .cfg_addr  (req_addr),
    .cfg_wdata (req_wdata),
    .cfg_ack   (lane_ack[6]),
    .cfg_rdata (lane_rdata[6])
  );

  tiadc_lane u_lane7 (
    .clk_hi    (adc7_clk_hi),
    .clk_lo    (adc7_clk_lo),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[31:28]),
    .scan_out  (scan_out[31:28]),
    .rst_n     (adc_rst_n[7]),
    .lane_id   (3'd7),
    .rate_lo   (rate_lo),
    .enable    (lane_enable[7]),
    .adc_data  (adc7_data),
    .adc_index (adc7_index),
    .adc_trim  (adc7_trim),
    .out_clk   (lane_out_clk[7]),
    .out_data  (lane_out_data[7]),
    .out_valid (lane_out_valid[7]),
    .out_rst_n (lane_out_rst_n[7]),
    .cfg_req   (lane_req[7]),
    .cfg_write (req_write),
    .cfg_addr  (req_addr),
    .cfg_wdata (req_wdata),
    .cfg_ack   (lane_ack[7]),
    .cfg_rdata (lane_rdata[7])
  );

  // top-level chains are stitched after synthesis
  assign scan_out[41:32] = '0;

  // ---------------------------------------------------------------------------
  // APB side
  // ---------------------------------------------------------------------------
  top_apb u_apb (
    .clk          (pclk_root),
    .rst_n        (presetn_sync),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .paddr        (paddr),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .irq          (irq),
    .dsp_rst_n    (dsp_rst_sync),
    .lane_rst_n   (lane_out_rst_n),
    .switch_hold  (hold),
    .error_any    (error_any),
    .capture_done (capture_done),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .dsp_req      (dsp_req),
    .dsp_ack      (dsp_ack),
    .dsp_rdata    (dsp_rdata),
    .dsp_err      (dsp_err),
    .lane_req     (lane_req),
    .lane_ack     (lane_ack),
    .lane_rdata   (lane_rdata)
  );

  // ---------------------------------------------------------------------------
  // DSP registers
  // ---------------------------------------------------------------------------
  top_dsp_regs u_dsp_regs (
    .clk                  (dsp_clk),
    .rst_n                (dsp_rst_sync),
    .req                  (dsp_req),
    .req_write            (req_write),
    .req_addr             (req_addr),
    .req_wdata            (req_wdata),
    .ack                  (dsp_ack),
    .rdata                (dsp_rdata),
    .err                  (dsp_err),
    .switching            (dsp_switching),
    .active_b             (dsp_active_lo),
    .lane_enable          (lane_enable),
    .rate_lo              (rate_lo),
    .hold                 (hold),
    .realign              (realign),
    .fill_error           (fill_error),
    .aligned              (aligned),
    .error_any            (error_any),
    .capture_ctrl_write   (capture_ctrl_write),
    .capture_done_clear   (capture_done_clear),
    .capture_read         (capture_read),
    .capture_read_address (capture_read_address),
    .capture_read_data    (capture_read_data),
    .capture_busy         (capture_busy),
    .capture_ctrl         (capture_ctrl),
    .capture_status       (capture_status)
  );

  // ---------------------------------------------------------------------------
  // Alignment FIFOs
  // ---------------------------------------------------------------------------
  for (genvar i = 0; i < 8; i++) begin : g_align
    top_align_ctrl u_ctrl (
      .clk         (dsp_clk),
      .rst_n       (dsp_rst_sync),
      .lane_enable (lane_enable[i]),
      .lane_rst_n  (lane_out_rst_n[i]),
      .hold        (hold),
      .realign     (realign),
      .fill        (fill[i]),
      .start       (align_start[i]),
      .read_enable (read_enable[i]),
      .aligned     (aligned[i]),
      .fill_error  (fill_error[i])
    );

    top_align_fifo u_fifo (
      .write_clk   (lane_out_clk[i]),
      .write_rst_n (lane_out_rst_n[i]),
      .write_data  ({lane_out_valid[i], lane_out_data[i]}),
      .scan_en     (scan_en),
      .read_clk    (dsp_clk),
      .read_rst_n  (dsp_rst_sync),
      .start       (align_start[i]),
      .read_enable (read_enable[i]),
      .read_data   (stream_data[i]),
      .read_valid  (fifo_valid[i]),
      .fill        (fill[i])
    );

    // masked again so that a lane leaving alignment drops valid at once
    assign stream_valid[i] = fifo_valid[i] && read_enable[i];
  end

  // ---------------------------------------------------------------------------
  // DSP bus and capture
  // ---------------------------------------------------------------------------
  top_dsp_out u_dsp_out (
    .clk          (dsp_clk),
    .rst_n        (dsp_rst_sync),
    .stream_data  (stream_data),
    .stream_valid (stream_valid),
    .dsp_data     (dsp_data),
    .dsp_valid    (dsp_valid)
  );

  top_capture u_capture (
    .clk          (dsp_clk),
    .rst_n        (dsp_rst_sync),
    .dsp_data     (dsp_data),
    .dsp_valid    (dsp_valid),
    .ctrl_write   (capture_ctrl_write),
    .wdata        (req_wdata),
    .done_clear   (capture_done_clear),
    .read         (capture_read),
    .read_address (capture_read_address),
    .read_data    (capture_read_data),
    .busy         (capture_busy),
    .done         (capture_done),
    .ctrl         (capture_ctrl),
    .status       (capture_status)
  );

endmodule
