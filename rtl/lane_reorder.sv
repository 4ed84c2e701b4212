// ----------------------------------------------------------------------------
// lane_reorder.sv  Sub-ADC results into time order
// ----------------------------------------------------------------------------
module lane_reorder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [119:0] port_data,
  input  logic [31:0]  word_index,
  input  logic         word_valid,
  output logic [95:0]  slot_data,
  output logic [31:0]  slot_index,
  output logic         slot_valid
);

  logic [11:0] sample [8];

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      sample[s] = 12'd0;
      for (int j = 0; j < 10; j++) begin
        if (word_index[4*s +: 4] == 4'(j)) begin
          sample[s] = port_data[12*j +: 12];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      slot_data[12*s +: 12] <= sample[s];
    end
    slot_index <= word_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= word_valid;
    end
  end

endmodule
