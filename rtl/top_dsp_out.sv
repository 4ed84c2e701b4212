// ----------------------------------------------------------------------------
// top_dsp_out.sv  DSP bus output registers at the north edge
// ----------------------------------------------------------------------------
module top_dsp_out (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0][95:0] stream_data,
  input  logic [7:0]       stream_valid,
  output logic [767:0]     dsp_data,
  output logic [7:0]       dsp_valid
);

  always_ff @(posedge clk) begin
    dsp_data <= stream_data;
  end

  // Cleared at once by the domain reset, which also stops the DSP clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dsp_valid <= '0;
    end else begin
      dsp_valid <= stream_valid;
    end
  end

endmodule
