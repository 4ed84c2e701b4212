// ----------------------------------------------------------------------------
// unreset_lane.sv  Lane stand-in whose index register has no reset
// ----------------------------------------------------------------------------
module tiadc_lane (
  input          clk_hi,
  input          clk_lo,
  input          scan_clk,
  input          test_mode,
  input          scan_en,
  input  [3:0]   scan_in,
  output [3:0]   scan_out,
  input          rst_n,
  input  [2:0]   lane_id,
  input          rate_lo,
  input          enable,
  input  [119:0] adc_data,
  output [31:0]  adc_index,
  output [79:0]  adc_trim,
  output         out_clk,
  output [95:0]  out_data,
  output         out_valid,
  output         out_rst_n,
  input          cfg_req,
  input          cfg_write,
  input  [5:0]   cfg_addr,
  input  [31:0]  cfg_wdata,
  output         cfg_ack,
  output [31:0]  cfg_rdata
);
  reg [31:0] index_q;
  reg        ack_q;

  always @(posedge clk_hi)
    index_q <= index_q + 32'd1;

  always @(posedge clk_hi or negedge rst_n)
    if (!rst_n)
      ack_q <= 1'b0;
    else
      ack_q <= cfg_req;

  assign out_clk   = clk_hi & rst_n;
  assign adc_index = index_q;
  assign scan_out  = 4'h0;
  assign adc_trim  = {10{8'd128}};
  assign out_data  = 96'h0;
  assign out_valid = 1'b0;
  assign out_rst_n = rst_n;
  assign cfg_ack   = ack_q;
  assign cfg_rdata = 32'h0;
endmodule
