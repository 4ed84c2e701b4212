// ----------------------------------------------------------------------------
// clock_test_mux.sv  Scan clock multiplexer at a clock root
// ----------------------------------------------------------------------------
module clock_test_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic functional;

  // test_mode is static in every mode, so the AND-OR form needs no glitch guard
  INVx2_ASAP7_75t_L u_mode_inv (
    .A (test_mode),
    .Y (functional)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (clk),
    .A2 (functional),
    .B1 (scan_clk),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
