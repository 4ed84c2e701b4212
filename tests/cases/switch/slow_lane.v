// ----------------------------------------------------------------------------
// slow_lane.v  Lane stand-in whose clock switch synchronizes in five stages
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
  reg  [4:0] hi_chain;
  reg  [4:0] lo_chain;
  reg  [1:0] lo_at_hi;
  reg  [1:0] hi_at_lo;
  wire       gated_hi;
  wire       gated_lo;

  always @(posedge clk_hi or negedge rst_n)
    if (!rst_n) begin
      hi_chain <= 5'b0;
      lo_at_hi <= 2'b0;
    end else begin
      lo_at_hi <= {lo_at_hi[0], lo_chain[4]};
      hi_chain <= {hi_chain[3:0], !rate_lo && !lo_at_hi[1]};
    end

  always @(posedge clk_lo or negedge rst_n)
    if (!rst_n) begin
      lo_chain <= 5'b0;
      hi_at_lo <= 2'b0;
    end else begin
      hi_at_lo <= {hi_at_lo[0], hi_chain[4]};
      lo_chain <= {lo_chain[3:0], rate_lo && !hi_at_lo[1]};
    end

  ICGx2_ASAP7_75t_L u_gate_hi (.CLK(clk_hi), .ENA(hi_chain[4]), .SE(1'b0), .GCLK(gated_hi));
  ICGx2_ASAP7_75t_L u_gate_lo (.CLK(clk_lo), .ENA(lo_chain[4]), .SE(1'b0), .GCLK(gated_lo));
  OR2x2_ASAP7_75t_L u_merge (.A(gated_hi), .B(gated_lo), .Y(out_clk));

  assign scan_out  = 4'h0;
  assign adc_index = 32'hFFFF_FFFF;
  assign adc_trim  = {10{8'd128}};
  assign out_data  = 96'h0;
  assign out_valid = 1'b0;
  assign out_rst_n = rst_n;
  assign cfg_ack   = 1'b0;
  assign cfg_rdata = 32'h0;
endmodule
