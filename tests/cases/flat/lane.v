module tiadc_lane (clk_hi,
    data_in,
    data_out);
 input clk_hi;
 input data_in;
 output data_out;

 wire d;
 wire q;

 BUFx2_ASAP7_75t_R in_buffer (.A(data_in),
    .Y(d));
 DFFHQNx1_ASAP7_75t_R stage (.CLK(clk_hi),
    .D(d),
    .QN(q));
 BUFx2_ASAP7_75t_R out_buffer (.A(q),
    .Y(data_out));
endmodule
