// ----------------------------------------------------------------------------
// lane_output.sv  Final sum, saturation and lane output registers
// ----------------------------------------------------------------------------
module lane_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [231:0] corrected,
  input  logic [31:0]  corrected_index,
  input  logic         corrected_valid,
  output logic [95:0]  out_data,
  output logic         out_valid,
  output logic [95:0]  estimate_data,
  output logic [31:0]  out_index,
  output logic [79:0]  out_match
);

  logic signed [13:0] total [8];

  function automatic logic [11:0] saturate(input logic signed [13:0] value);
    if (value > 14'sd2047) begin
      return 12'h7FF;
    end else if (value < -14'sd2048) begin
      return 12'h800;
    end else begin
      return value[11:0];
    end
  endfunction

  // sum word + carry word + carry out of the low bits, then saturate
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      total[s] = corrected[29*s +: 14] + corrected[29*s+14 +: 14] + 14'(corrected[29*s+28]);
    end
  end

  // The estimators read their own copy, which keeps them off the port loads.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      out_data[12*s +: 12]      <= saturate(total[s]);
      estimate_data[12*s +: 12] <= saturate(total[s]);
    end
    out_index <= corrected_index;
  end

  // slot s holds sub-ADC j (bit 10s+j), decoded here for the estimators
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      for (int j = 0; j < 10; j++) begin
        out_match[10*s+j] <= (corrected_index[4*s +: 4] == 4'(j));
      end
    end
  end

  // out_valid must hold 0 while the lane clock is stopped in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= corrected_valid;
    end
  end

endmodule
