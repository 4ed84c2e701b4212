module tiadc_lane (scan_clk,
    test_mode,
    scan_en,
    scan_in,
    scan_out,
    clk_hi,
    clk_lo,
    adc_data);
 input scan_clk;
 input test_mode;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input clk_hi;
 input clk_lo;
 input [1:0] adc_data;

 wire clk;
 wire chain_in;
 wire q0;
 wire q1;
 wire q1_bar;
 wire q2;
 wire q3;
 wire lockup;

 AND2x2_ASAP7_75t_R clock_gate (.A(scan_clk),
    .B(test_mode),
    .Y(clk));
 BUFx2_ASAP7_75t_R in_buffer (.A(scan_in[0]),
    .Y(chain_in));
 SDFHx1_ASAP7_75t_R \f0_reg[0]  (.CLK(clk),
    .D(q2),
    .QN(q0),
    .SE(scan_en),
    .SI(chain_in));
 SDFHx1_ASAP7_75t_R \f1_reg[0]  (.CLK(clk),
    .D(q0),
    .QN(q1),
    .SE(scan_en),
    .SI(q0));
 INVx1_ASAP7_75t_R link_inverter (.A(q1),
    .Y(q1_bar));
 SDFHx1_ASAP7_75t_R \f2_reg[0]  (.CLK(clk),
    .D(q1),
    .QN(q2),
    .SE(scan_en),
    .SI(q1_bar));
 BUFx2_ASAP7_75t_R out_buffer (.A(q2),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R f3 (.CLK(clk),
    .D(adc_data[0]),
    .QN(q3),
    .SE(scan_en),
    .SI(scan_in[1]));
 DLLx1_ASAP7_75t_R lockup_latch (.CLK(clk),
    .D(q3),
    .Q(lockup));
 SDFHx1_ASAP7_75t_R f4 (.CLK(clk),
    .D(adc_data[1]),
    .QN(scan_out[1]),
    .SE(scan_en),
    .SI(lockup));
 TAPCELL_ASAP7_75t_R tap ();
endmodule
