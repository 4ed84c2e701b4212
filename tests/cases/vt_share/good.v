// ----------------------------------------------------------------------------
// good.v  Small netlist within every Vt rule
// ----------------------------------------------------------------------------
module small (clk, d, q);
  input clk;
  input [1:0] d;
  output [1:0] q;
  wire clk_buffered;
  wire sum;
  wire \u_core.carry ;
  BUFx4_ASAP7_75t_L u_clock_buffer ( .A(clk), .Y(clk_buffered) );
  DFFHQNx1_ASAP7_75t_L \u_core.flop_0  ( .CLK(clk_buffered), .D(sum), .QN(q[0]) );
  DFFHQNx1_ASAP7_75t_L \u_core.flop_1  ( .CLK(clk_buffered), .D(\u_core.carry ), .QN(q[1]) );
  XOR2x2_ASAP7_75t_R u_sum ( .A(d[0]), .B(d[1]), .Y(sum) );
  AND2x2_ASAP7_75t_SL u_carry ( .A(d[0]), .B(d[1]), .Y(\u_core.carry ) );
  INVx1_ASAP7_75t_R u_spare_0 ( .A(d[0]), .Y() );
  INVx1_ASAP7_75t_R u_spare_1 ( .A(d[1]), .Y() );
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
