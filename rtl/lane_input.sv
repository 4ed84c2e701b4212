// ----------------------------------------------------------------------------
// lane_input.sv  Converter data register and index history
// ----------------------------------------------------------------------------
module lane_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         switching,
  input  logic [31:0]  adc_index,
  input  logic         index_valid,
  input  logic [119:0] adc_data,
  output logic [119:0] port_data,
  output logic [31:0]  word_index,
  output logic         word_valid
);

  // A word's results arrive CONV_LATENCY + 2 = 4 edges after its index.
  localparam int DEPTH = 4;

  logic [31:0] index_line [DEPTH];
  logic        valid_line [DEPTH];

  // ---------------------------------------------------------------------------
  // Index history
  // ---------------------------------------------------------------------------
  // At the last edge before a clock switch, the words whose results would be
  // captured after the new clock starts are marked invalid. Only the oldest
  // word of the line is still captured on the old clock.
  always_ff @(posedge clk) begin
    index_line[0] <= adc_index;
    for (int k = 1; k < DEPTH; k++) begin
      index_line[k] <= index_line[k-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < DEPTH; k++) begin
        valid_line[k] <= 1'b0;
      end
    end else begin
      valid_line[0] <= index_valid && !switching;
      for (int k = 1; k < DEPTH - 1; k++) begin
        valid_line[k] <= valid_line[k-1] && !switching;
      end
      valid_line[DEPTH-1] <= valid_line[DEPTH-2];
    end
  end

  // ---------------------------------------------------------------------------
  // South-edge data register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    port_data <= adc_data;
  end

  assign word_index = index_line[DEPTH-1];
  assign word_valid = valid_line[DEPTH-1];

endmodule
