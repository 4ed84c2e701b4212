// ----------------------------------------------------------------------------
// asap7_lvt_cells.sv  Simulation models of the kit cells in the wrappers
// ----------------------------------------------------------------------------

// Written from the Liberty functions of the LVT cells that the clock wrappers
// instantiate; the platform ships Verilog models for RVT cells only.

module ICGx2_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic enabled;

  always_latch begin
    if (!CLK) enabled = ENA | SE;
  end

  assign GCLK = CLK & enabled;
endmodule

module OR2x2_ASAP7_75t_L (
  output logic Y,
  input  logic A,
  input  logic B
);
  assign Y = A | B;
endmodule

module INVx2_ASAP7_75t_L (
  output logic Y,
  input  logic A
);
  assign Y = ~A;
endmodule

module AO22x2_ASAP7_75t_L (
  output logic Y,
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2
);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
