// ----------------------------------------------------------------------------
// xcheck_top_tb.sv  Unknown values at the top's outputs after reset
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module xcheck_top_tb;

  // The RTL and the netlists run without delays, so the period sets no
  // figure and one run serves both speed grades.
  localparam real HI_PERIOD_NS   = 0.88889;
  localparam real LO_PERIOD_NS   = 1.33333;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real SAMPLE_FROM_NS = 30.0;

  localparam logic [15:0] ID   = 16'h0000;
  localparam logic [15:0] CTRL = 16'h0004;

  // --------------------------------------------------------------------------
  // Clocks and stimulus
  // --------------------------------------------------------------------------
  // Every lane source gets a phase of its own, as the lanes are asynchronous.
  logic [7:0]   adc_clk_hi = '0;
  logic [7:0]   adc_clk_lo = '0;
  logic         dsp_clk_hi = 1'b0;
  logic         dsp_clk_lo = 1'b0;
  logic         pclk       = 1'b0;
  logic [7:0]   adc_rst_n  = '0;
  logic         dsp_rst_n  = 1'b0;
  logic         presetn    = 1'b0;
  logic         psel       = 1'b0;
  logic         penable    = 1'b0;
  logic         pwrite     = 1'b0;
  logic [15:0]  paddr      = '0;
  logic [31:0]  pwdata     = '0;
  logic [119:0] adc_data [8];
  bit           sampling   = 1'b0;
  int           samples    = 0;

  for (genvar i = 0; i < 8; i++) begin : g_source
    initial begin
      #(0.05 + 0.1 * i);
      forever #(HI_PERIOD_NS / 2.0) adc_clk_hi[i] = ~adc_clk_hi[i];
    end
    initial begin
      #(0.37 + 0.13 * i);
      forever #(LO_PERIOD_NS / 2.0) adc_clk_lo[i] = ~adc_clk_lo[i];
    end
    always @(posedge adc_clk_hi[i])
      adc_data[i] <= {$urandom, $urandom, $urandom, $urandom};
  end

  initial begin
    #0.21;
    forever #(HI_PERIOD_NS / 2.0) dsp_clk_hi = ~dsp_clk_hi;
  end

  initial begin
    #0.52;
    forever #(LO_PERIOD_NS / 2.0) dsp_clk_lo = ~dsp_clk_lo;
  end

  always #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;

  // --------------------------------------------------------------------------
  // Top
  // --------------------------------------------------------------------------
  logic [31:0]  adc0_index;
  logic [79:0]  adc0_trim;
  logic [31:0]  adc1_index;
  logic [79:0]  adc1_trim;
  logic [31:0]  adc2_index;
  logic [79:0]  adc2_trim;
  logic [31:0]  adc3_index;
  logic [79:0]  adc3_trim;
  logic [31:0]  adc4_index;
  logic [79:0]  adc4_trim;
  logic [31:0]  adc5_index;
  logic [79:0]  adc5_trim;
  logic [31:0]  adc6_index;
  logic [79:0]  adc6_trim;
  logic [31:0]  adc7_index;
  logic [79:0]  adc7_trim;
  logic [767:0] dsp_data;
  logic [7:0]   dsp_valid;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         irq;
  logic [41:0]  scan_out;

  tiadc_top dut (
    .adc0_clk_hi (adc_clk_hi[0]),
    .adc0_clk_lo (adc_clk_lo[0]),
    .adc0_data   (adc_data[0]),
    .adc0_index  (adc0_index),
    .adc0_trim   (adc0_trim),
    .adc1_clk_hi (adc_clk_hi[1]),
    .adc1_clk_lo (adc_clk_lo[1]),
    .adc1_data   (adc_data[1]),
    .adc1_index  (adc1_index),
    .adc1_trim   (adc1_trim),
    .adc2_clk_hi (adc_clk_hi[2]),
    .adc2_clk_lo (adc_clk_lo[2]),
    .adc2_data   (adc_data[2]),
    .adc2_index  (adc2_index),
    .adc2_trim   (adc2_trim),
    .adc3_clk_hi (adc_clk_hi[3]),
    .adc3_clk_lo (adc_clk_lo[3]),
    .adc3_data   (adc_data[3]),
    .adc3_index  (adc3_index),
    .adc3_trim   (adc3_trim),
    .adc4_clk_hi (adc_clk_hi[4]),
    .adc4_clk_lo (adc_clk_lo[4]),
    .adc4_data   (adc_data[4]),
    .adc4_index  (adc4_index),
    .adc4_trim   (adc4_trim),
    .adc5_clk_hi (adc_clk_hi[5]),
    .adc5_clk_lo (adc_clk_lo[5]),
    .adc5_data   (adc_data[5]),
    .adc5_index  (adc5_index),
    .adc5_trim   (adc5_trim),
    .adc6_clk_hi (adc_clk_hi[6]),
    .adc6_clk_lo (adc_clk_lo[6]),
    .adc6_data   (adc_data[6]),
    .adc6_index  (adc6_index),
    .adc6_trim   (adc6_trim),
    .adc7_clk_hi (adc_clk_hi[7]),
    .adc7_clk_lo (adc_clk_lo[7]),
    .adc7_data   (adc_data[7]),
    .adc7_index  (adc7_index),
    .adc7_trim   (adc7_trim),
    .adc_rst_n    (adc_rst_n),
    .dsp_clk_hi   (dsp_clk_hi),
    .dsp_clk_lo   (dsp_clk_lo),
    .dsp_rst_n    (dsp_rst_n),
    .dsp_data     (dsp_data),
    .dsp_valid    (dsp_valid),
    .pclk         (pclk),
    .presetn      (presetn),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .paddr        (paddr),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .irq          (irq),
    .scan_clk     (1'b0),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (42'h0),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // Output sampling
  // --------------------------------------------------------------------------
  // Every output of the top is listed, data as well as control. Which of
  // them must be known is for the report to decide.
`define XCHECK_SAMPLE(port) \
  if ($isunknown(port)) $display("XCHECK unknown %0.3f %s %b", $realtime, `"port`", port);

  initial begin
    $display("XCHECK watch dsp_data");
    $display("XCHECK watch dsp_valid");
    $display("XCHECK watch prdata");
    $display("XCHECK watch pready");
    $display("XCHECK watch pslverr");
    $display("XCHECK watch irq");
    $display("XCHECK watch scan_out");
    $display("XCHECK watch adc0_index");
    $display("XCHECK watch adc0_trim");
    $display("XCHECK watch adc1_index");
    $display("XCHECK watch adc1_trim");
    $display("XCHECK watch adc2_index");
    $display("XCHECK watch adc2_trim");
    $display("XCHECK watch adc3_index");
    $display("XCHECK watch adc3_trim");
    $display("XCHECK watch adc4_index");
    $display("XCHECK watch adc4_trim");
    $display("XCHECK watch adc5_index");
    $display("XCHECK watch adc5_trim");
    $display("XCHECK watch adc6_index");
    $display("XCHECK watch adc6_trim");
    $display("XCHECK watch adc7_index");
    $display("XCHECK watch adc7_trim");
  end

  always @(negedge dsp_clk_hi) begin
    if (sampling) begin
      samples++;
      `XCHECK_SAMPLE(dsp_data)
      `XCHECK_SAMPLE(dsp_valid)
      `XCHECK_SAMPLE(prdata)
      `XCHECK_SAMPLE(pready)
      `XCHECK_SAMPLE(pslverr)
      `XCHECK_SAMPLE(irq)
      `XCHECK_SAMPLE(scan_out)
      `XCHECK_SAMPLE(adc0_index)
      `XCHECK_SAMPLE(adc0_trim)
      `XCHECK_SAMPLE(adc1_index)
      `XCHECK_SAMPLE(adc1_trim)
      `XCHECK_SAMPLE(adc2_index)
      `XCHECK_SAMPLE(adc2_trim)
      `XCHECK_SAMPLE(adc3_index)
      `XCHECK_SAMPLE(adc3_trim)
      `XCHECK_SAMPLE(adc4_index)
      `XCHECK_SAMPLE(adc4_trim)
      `XCHECK_SAMPLE(adc5_index)
      `XCHECK_SAMPLE(adc5_trim)
      `XCHECK_SAMPLE(adc6_index)
      `XCHECK_SAMPLE(adc6_trim)
      `XCHECK_SAMPLE(adc7_index)
      `XCHECK_SAMPLE(adc7_trim)
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  task automatic apb(input bit write, input logic [15:0] address, input logic [31:0] data);
    @(posedge pclk);
    #1.0;
    psel    = 1'b1;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(posedge pclk);
    #1.0;
    penable = 1'b1;
    do
      @(posedge pclk);
    while (pready !== 1'b1);
    if (!write)
      $display("XCHECK read %h %h", address, prdata);
    #1.0;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  initial begin
    #(SAMPLE_FROM_NS);
    sampling = 1'b1;
    #50.0;
    adc_rst_n = '1;
    dsp_rst_n = 1'b1;
    presetn   = 1'b1;
    #100.0;
    apb(1'b0, ID, 32'h0);
    apb(1'b1, CTRL, 32'h0000_00FF);
    #400.0;
    apb(1'b0, CTRL, 32'h0);
    #200.0;
    $display("XCHECK samples %0d from_ns %0.1f", samples, SAMPLE_FROM_NS);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #50000.0;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
