// ----------------------------------------------------------------------------
// clock_switch.sv  Glitch-free token-passing clock switch
// ----------------------------------------------------------------------------
module clock_switch (
  input  logic clk_a,
  input  logic clk_b,
  input  logic sel_b,
  input  logic rst_n,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out,
  output logic switching,
  output logic active_b
);

  logic rst_a_n;
  logic rst_b_n;
  logic sel_a_meta;
  logic sel_a_sync;
  logic sel_b_meta;
  logic sel_b_sync;
  logic rel_a;
  logic rel_b;
  logic rel_b_meta_a;
  logic rel_b_sync_a;
  logic rel_a_meta_b;
  logic rel_a_sync_b;
  logic own_a;
  logic own_b;
  logic token_a;
  logic token_b;
  logic gated_a;
  logic gated_b;
  logic merged;

  // ---------------------------------------------------------------------------
  // Side a: high-rate source
  // ---------------------------------------------------------------------------
  // The enables and tokens are reset asynchronously, so an asserted rst_n
  // turns both sources off at once. The ICG latch is opaque while its clock is
  // high, so the running pulse completes and no runt pulse is formed.
  reset_sync u_reset_a (
    .clk       (clk_a),
    .rst_n_in  (rst_n),
    .rst_n_out (rst_a_n)
  );

  // The select synchroniser keeps sampling through reset, so the source
  // chosen at release is the one requested and the other never starts.
  always_ff @(posedge clk_a) begin
    sel_a_meta <= sel_b;
    sel_a_sync <= sel_a_meta;
  end

  always_ff @(posedge clk_a or negedge rst_a_n) begin
    if (!rst_a_n) begin
      rel_b_meta_a <= 1'b0;
      rel_b_sync_a <= 1'b0;
    end else begin
      rel_b_meta_a <= rel_b;
      rel_b_sync_a <= rel_b_meta_a;
    end
  end

  assign token_a = (rel_a == rel_b_sync_a);

  // token at a: run a while b is not wanted, otherwise stop a and pass the token
  always_ff @(posedge clk_a or negedge rst_a_n) begin
    if (!rst_a_n) begin
      own_a <= 1'b0;
      rel_a <= 1'b0;
    end else if (token_a && !sel_a_sync) begin
      own_a <= 1'b1;
    end else if (token_a) begin
      own_a <= 1'b0;
      rel_a <= ~rel_a;
    end else begin
      own_a <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Side b: low-rate source
  // ---------------------------------------------------------------------------
  reset_sync u_reset_b (
    .clk       (clk_b),
    .rst_n_in  (rst_n),
    .rst_n_out (rst_b_n)
  );

  always_ff @(posedge clk_b) begin
    sel_b_meta <= sel_b;
    sel_b_sync <= sel_b_meta;
  end

  always_ff @(posedge clk_b or negedge rst_b_n) begin
    if (!rst_b_n) begin
      rel_a_meta_b <= 1'b0;
      rel_a_sync_b <= 1'b0;
    end else begin
      rel_a_meta_b <= rel_a;
      rel_a_sync_b <= rel_a_meta_b;
    end
  end

  assign token_b = (rel_a_sync_b != rel_b);

  always_ff @(posedge clk_b or negedge rst_b_n) begin
    if (!rst_b_n) begin
      own_b <= 1'b0;
      rel_b <= 1'b0;
    end else if (token_b && sel_b_sync) begin
      own_b <= 1'b1;
    end else if (token_b) begin
      own_b <= 1'b0;
      rel_b <= ~rel_b;
    end else begin
      own_b <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Gates, merge and test multiplexer
  // ---------------------------------------------------------------------------
  clock_gate u_gate_a (
    .clk         (clk_a),
    .enable      (own_a),
    .test_enable (1'b0),
    .gated_clk   (gated_a)
  );

  clock_gate u_gate_b (
    .clk         (clk_b),
    .enable      (own_b),
    .test_enable (1'b0),
    .gated_clk   (gated_b)
  );

  OR2x2_ASAP7_75t_L u_merge (
    .A (gated_a),
    .B (gated_b),
    .Y (merged)
  );

  clock_test_mux u_test_mux (
    .clk       (merged),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_out)
  );

  // ---------------------------------------------------------------------------
  // Status to the switched domain
  // ---------------------------------------------------------------------------
  // Each term is held by a stopped source, so both are synchronous to
  // whichever source is running. The last edge of the old source samples
  // switching high.
  assign switching = (own_a && sel_a_sync) || (own_b && !sel_b_sync);
  assign active_b  = own_b;

endmodule
