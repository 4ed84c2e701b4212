// ----------------------------------------------------------------------------
// top_align_ctrl.sv  Alignment control for one lane FIFO
// ----------------------------------------------------------------------------
module top_align_ctrl #(
  parameter int STOP_CYCLES = 8,
  parameter int READ_START  = 11,
  parameter int FILL_LOW    = 3,
  parameter int FILL_HIGH   = 7
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       lane_enable,
  input  logic       lane_rst_n,
  input  logic       hold,
  input  logic       realign,
  input  logic [4:0] fill,
  output logic       start,
  output logic       read_enable,
  output logic       aligned,
  output logic       fill_error
);

  typedef enum logic [1:0] {
    IDLE,
    STOP,
    FILL,
    RUN
  } state_t;

  state_t     state;
  logic [3:0] count;
  logic       lane_up;
  logic       idle_request;
  logic       leave;
  logic       fill_outside;

  sync_2ff u_lane_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (lane_rst_n),
    .q     (lane_up)
  );

  assign idle_request = !lane_enable || !lane_up || hold;
  assign leave        = idle_request || realign || fill_error;
  assign aligned      = (state == RUN);
  assign read_enable  = aligned && !leave;
  assign fill_outside = (fill < 5'(FILL_LOW)) || (fill > 5'(FILL_HIGH));

  // ---------------------------------------------------------------------------
  // Fill check
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_error <= 1'b0;
    end else begin
      fill_error <= read_enable && fill_outside;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence: stop the writes, restart them, start reading
  // ---------------------------------------------------------------------------
  // start comes straight from a flop because it crosses to the lane clock.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      start <= 1'b0;
    end else if (idle_request) begin
      state <= IDLE;
      count <= '0;
      start <= 1'b0;
    end else if (state == IDLE || realign || fill_error) begin
      state <= STOP;
      count <= '0;
      start <= 1'b0;
    end else begin
      case (state)
        STOP: begin
          count <= count + 4'd1;
          if (count == 4'(STOP_CYCLES - 1)) begin
            state <= FILL;
            count <= '0;
            start <= 1'b1;
          end
        end
        FILL: begin
          count <= count + 4'd1;
          if (count == 4'(READ_START - 2)) begin
            state <= RUN;
          end
        end
        default: ;
      endcase
    end
  end

endmodule
