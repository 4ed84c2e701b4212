// ----------------------------------------------------------------------------
// lane_select.sv  Idle-channel selector with LFSR choice
// ----------------------------------------------------------------------------
module lane_select (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  lane_id,
  input  logic        force_idle,
  output logic [31:0] adc_index,
  output logic        index_valid
);

  localparam logic [3:0]  NO_SAMPLE  = 4'd15;
  localparam logic [27:0] SEED_LOW   = 28'hACE15EE;
  localparam logic [3:0]  START_IDLE = 4'd9;

  logic [30:0]     lfsr;
  logic [7:0]      choice;
  logic [3:0]      carry;
  logic [3:0]      previous [8];
  logic [3:0]      previous2_last;
  logic [3:0]      released [8];
  logic [3:0]      chain    [9];
  logic [3:0]      pick     [8];

  // ---------------------------------------------------------------------------
  // LFSR, eight steps a word
  // ---------------------------------------------------------------------------
  // The register holds the state after the current word's eight steps. Its
  // low byte is then the eight feedback bits of the word (slot 0 in bit 7),
  // so the select chain starts from flops.
  function automatic logic [30:0] step8(input logic [30:0] state);
    logic [7:0] feedback;
    for (int k = 0; k < 8; k++) begin
      feedback[7-k] = state[30-k] ^ state[27-k];
    end
    return {state[22:0], feedback};
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lfsr <= step8({lane_id, SEED_LOW});
    end else if (!force_idle) begin
      lfsr <= step8(lfsr);
    end
  end

  assign choice = lfsr[7:0];

  // ---------------------------------------------------------------------------
  // Select chain
  // ---------------------------------------------------------------------------
  always_comb begin
    released[0] = previous2_last;
    for (int s = 1; s < 8; s++) begin
      released[s] = previous[s-1];
    end

    chain[0] = carry;
    for (int s = 0; s < 8; s++) begin
      pick[s]    = choice[7-s] ? chain[s] : released[s];
      chain[s+1] = choice[7-s] ? released[s] : chain[s];
    end
  end

  // ---------------------------------------------------------------------------
  // History
  // ---------------------------------------------------------------------------
  // The start state marks sub-ADCs 0 to 8 busy and 9 idle. After at least one
  // word of code 15 every sub-ADC is in fact idle, so it never selects a busy one.
  always_ff @(posedge clk) begin
    if (!rst_n || force_idle) begin
      carry          <= START_IDLE;
      previous2_last <= 4'd0;
      for (int k = 0; k < 8; k++) begin
        previous[k] <= 4'(k + 1);
      end
    end else begin
      carry          <= chain[8];
      previous2_last <= previous[7];
      for (int k = 0; k < 8; k++) begin
        previous[k] <= pick[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_valid <= 1'b0;
    end else begin
      index_valid <= !force_idle;
    end
  end

  // ---------------------------------------------------------------------------
  // Port register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_index <= {8{NO_SAMPLE}};
    end else begin
      for (int s = 0; s < 8; s++) begin
        adc_index[4*s +: 4] <= force_idle ? NO_SAMPLE : pick[s];
      end
    end
  end

endmodule
