// ----------------------------------------------------------------------------
// xcheck_lane_tb.sv  Unknown values at the lane's outputs after reset
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module xcheck_lane_tb;

  // The RTL and the netlists run without delays, so the period sets no
  // figure and one run serves both speed grades.
  localparam real HI_PERIOD_NS = 0.88889;
  localparam real LO_PERIOD_NS = 1.33333;

  // Sampling starts once the reset has stopped the lane clock, which takes
  // one low phase of the running source.
  localparam real SAMPLE_FROM_NS = 10.0;

  // --------------------------------------------------------------------------
  // Clocks and stimulus
  // --------------------------------------------------------------------------
  logic         clk_hi    = 1'b0;
  logic         clk_lo    = 1'b0;
  logic         rst_n     = 1'b0;
  logic         rate_lo   = 1'b0;
  logic         enable    = 1'b0;
  logic [119:0] adc_data  = '0;
  logic         cfg_req   = 1'b0;
  logic         cfg_write = 1'b0;
  logic [5:0]   cfg_addr  = '0;
  logic [31:0]  cfg_wdata = '0;
  bit           sampling  = 1'b0;
  int           samples   = 0;

  always #(HI_PERIOD_NS / 2.0) clk_hi = ~clk_hi;

  initial begin
    #0.3;
    forever #(LO_PERIOD_NS / 2.0) clk_lo = ~clk_lo;
  end

  always @(posedge clk_hi)
    adc_data <= {$urandom, $urandom, $urandom, $urandom};

  // --------------------------------------------------------------------------
  // Lane
  // --------------------------------------------------------------------------
  logic [3:0]   scan_out;
  logic [31:0]  adc_index;
  logic [79:0]  adc_trim;
  logic         out_clk;
  logic [95:0]  out_data;
  logic         out_valid;
  logic         out_rst_n;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;

  tiadc_lane dut (
    .clk_hi    (clk_hi),
    .clk_lo    (clk_lo),
    .scan_clk  (1'b0),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (4'h0),
    .scan_out  (scan_out),
    .rst_n     (rst_n),
    .lane_id   (3'd5),
    .rate_lo   (rate_lo),
    .enable    (enable),
    .adc_data  (adc_data),
    .adc_index (adc_index),
    .adc_trim  (adc_trim),
    .out_clk   (out_clk),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_rst_n (out_rst_n),
    .cfg_req   (cfg_req),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata)
  );

  // --------------------------------------------------------------------------
  // Output sampling
  // --------------------------------------------------------------------------
  // Every output of the lane is listed, data as well as control. Which of
  // them must be known is for the report to decide.
`define XCHECK_SAMPLE(port) \
  if ($isunknown(port)) $display("XCHECK unknown %0.3f %s %b", $realtime, `"port`", port);

  initial begin
    $display("XCHECK watch scan_out");
    $display("XCHECK watch adc_index");
    $display("XCHECK watch adc_trim");
    $display("XCHECK watch out_clk");
    $display("XCHECK watch out_data");
    $display("XCHECK watch out_valid");
    $display("XCHECK watch out_rst_n");
    $display("XCHECK watch cfg_ack");
    $display("XCHECK watch cfg_rdata");
  end

  always @(negedge clk_hi) begin
    if (sampling) begin
      samples++;
      `XCHECK_SAMPLE(scan_out)
      `XCHECK_SAMPLE(adc_index)
      `XCHECK_SAMPLE(adc_trim)
      `XCHECK_SAMPLE(out_clk)
      `XCHECK_SAMPLE(out_data)
      `XCHECK_SAMPLE(out_valid)
      `XCHECK_SAMPLE(out_rst_n)
      `XCHECK_SAMPLE(cfg_ack)
      `XCHECK_SAMPLE(cfg_rdata)
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  task automatic access(input bit write, input logic [5:0] address, input logic [31:0] data);
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = data;
    #5.0;
    cfg_req = 1'b1;
    wait (cfg_ack === 1'b1);
    #5.0;
    cfg_req = 1'b0;
    wait (cfg_ack === 1'b0);
    #5.0;
  endtask

  initial begin
    #(SAMPLE_FROM_NS);
    sampling = 1'b1;
    #20.0;
    rst_n = 1'b1;
    #20.0;
    enable = 1'b1;
    access(1'b1, 6'h00, 32'h0000_000F);
    access(1'b0, 6'h05, 32'h0);
    #200.0;
    rate_lo = 1'b1;
    #200.0;
    access(1'b0, 6'h04, 32'h0);
    rate_lo = 1'b0;
    #200.0;
    $display("XCHECK samples %0d from_ns %0.1f", samples, SAMPLE_FROM_NS);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #20000.0;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
