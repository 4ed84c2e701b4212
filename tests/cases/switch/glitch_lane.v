// ----------------------------------------------------------------------------
// glitch_lane.v  Lane stand-in whose clock select is a plain mux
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
  wire select_hi;

  INVx2_ASAP7_75t_L u_inv (.A(rate_lo), .Y(select_hi));
  AO22x2_ASAP7_75t_L u_mux (.A1(clk_hi), .A2(select_hi), .B1(clk_lo), .B2(rate_lo), .Y(out_clk));

  assign scan_out  = 4'h0;
  assign adc_index = 32'hFFFF_FFFF;
  assign adc_trim  = {10{8'd128}};
  assign out_data  = 96'h0;
  assign out_valid = 1'b0;
  assign out_rst_n = rst_n;
  assign cfg_ack   = 1'b0;
  assign cfg_rdata = 32'h0;
endmodule
