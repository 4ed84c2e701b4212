// ----------------------------------------------------------------------------
// unknown_cell.v  Netlist with a cell that the kit does not have
// ----------------------------------------------------------------------------
module small (a, y);
  input a;
  output y;
  wire inverted;
  INVx1_ASAP7_75t_SL u_inv ( .A(a), .Y(inverted) );
  DELAYx9_ASAP7_75t_L u_delay ( .A(inverted), .Y(y) );
endmodule
