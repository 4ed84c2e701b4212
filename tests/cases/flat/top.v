module tiadc_top (clk,
    a,
    y);
 input clk;
 input a;
 output y;

 wire first;
 wire middle;
 wire last;
 wire q;

 DFFHQNx1_ASAP7_75t_R launch (.CLK(clk),
    .D(a),
    .QN(first));
 tiadc_lane u_lane0 (.clk_hi(clk),
    .data_in(first),
    .data_out(middle));
 tiadc_lane u_lane1 (.clk_hi(clk),
    .data_in(middle),
    .data_out(last));
 DFFHQNx1_ASAP7_75t_R capture (.CLK(clk),
    .D(last),
    .QN(q));
 BUFx2_ASAP7_75t_R out_buffer (.A(q),
    .Y(y));
endmodule
