// ----------------------------------------------------------------------------
// fakeram_256x64.sv  Capture SRAM behavioural model, 256 x 64
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

  // An enabled edge with an unknown write or address spoils the whole array,
  // and the output is unknown after any edge without a read, as in the kit's
  // own model, so a four-state run shows read data used at the wrong time.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ($isunknown(we_in) || $isunknown(addr_in)) begin
        for (int word = 0; word < 256; word++)
          memory[word] <= 'x;
        rd_out <= 'x;
      end else begin
        if (we_in)
          memory[addr_in] <= wd_in;
        rd_out <= memory[addr_in];
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
