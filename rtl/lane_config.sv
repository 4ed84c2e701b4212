// ----------------------------------------------------------------------------
// lane_config.sv  Lane registers and configuration responder
// ----------------------------------------------------------------------------
module lane_config #(
  parameter int OBS_SLOTS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   lane_id,
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [5:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  input  logic         enabled,
  input  logic         active_b,
  input  logic         out_valid,
  input  logic [7:0]   block_count,
  input  logic [279:0] offset_state,
  input  logic [279:0] gain_state,
  input  logic [79:0]  trim_state,
  output logic         cal_enable,
  output logic         offset_on,
  output logic         gain_on,
  output logic         skew_on,
  output logic [4:0]   step_shift,
  output logic [7:0]   skew_blocks,
  output logic [23:0]  skew_deadband,
  output logic         state_write,
  output logic [5:0]   state_address,
  output logic [27:0]  state_data
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [5:0] ADDR_CTRL        = 6'h00;
  localparam logic [5:0] ADDR_STEP        = 6'h01;
  localparam logic [5:0] ADDR_SKEW_BLOCKS = 6'h02;
  localparam logic [5:0] ADDR_SKEW_DB     = 6'h03;
  localparam logic [5:0] ADDR_STATUS      = 6'h04;
  localparam logic [5:0] ADDR_INFO        = 6'h05;
  localparam logic [1:0] BANK_OFFSET      = 2'd1;
  localparam logic [1:0] BANK_GAIN        = 2'd2;
  localparam logic [1:0] BANK_TRIM        = 2'd3;

  localparam logic [4:0] STEP_MIN         = 5'd8;
  localparam logic [4:0] STEP_MAX         = 5'd16;

  logic        request;
  logic        write_held;
  logic [5:0]  address_held;
  logic [27:0] data_held;
  logic        armed;
  logic        access;
  logic [31:0] read_value;
  logic [3:0]  element;
  logic [4:0]  step_field;

  // ---------------------------------------------------------------------------
  // Four-phase responder
  // ---------------------------------------------------------------------------
  // The synchroniser resets to a high request, so after its reset the
  // responder arms only on a real low. A request left high across a lane
  // reset is then never performed after the release.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_req),
    .q     (request)
  );

  // The request fields are stable from before cfg_req rises, so the copies
  // taken here are settled when the synchronised request arrives.
  always_ff @(posedge clk) begin
    write_held   <= cfg_write;
    address_held <= cfg_addr;
    data_held    <= cfg_wdata[27:0];
  end

  assign access = armed && request && !cfg_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (access) begin
      armed <= 1'b0;
    end else if (!request) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else if (access) begin
      cfg_ack <= 1'b1;
    end else if (!request) begin
      cfg_ack <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------------------
  assign step_field = data_held[4:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cal_enable    <= 1'b1;
      offset_on     <= 1'b1;
      gain_on       <= 1'b1;
      skew_on       <= 1'b1;
      step_shift    <= 5'd16;
      skew_blocks   <= 8'd16;
      skew_deadband <= 24'h001000;
    end else if (access && write_held) begin
      if (address_held == ADDR_CTRL) begin
        cal_enable <= data_held[0];
        offset_on  <= data_held[1];
        gain_on    <= data_held[2];
        skew_on    <= data_held[3];
      end
      if (address_held == ADDR_STEP) begin
        if (step_field < STEP_MIN) begin
          step_shift <= STEP_MIN;
        end else if (step_field > STEP_MAX) begin
          step_shift <= STEP_MAX;
        end else begin
          step_shift <= step_field;
        end
      end
      if (address_held == ADDR_SKEW_BLOCKS) begin
        skew_blocks <= (data_held[7:0] == 8'd0) ? 8'd1 : data_held[7:0];
      end
      if (address_held == ADDR_SKEW_DB) begin
        skew_deadband <= data_held[23:0];
      end
    end
  end

  // calibration states are written only while calibration is stopped
  assign state_write   = access && write_held && !cal_enable;
  assign state_address = address_held;
  assign state_data    = data_held;

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  assign element = address_held[3:0];

  always_comb begin
    read_value = '0;
    case (address_held)
      ADDR_CTRL:        read_value = {28'd0, skew_on, gain_on, offset_on, cal_enable};
      ADDR_STEP:        read_value = {27'd0, step_shift};
      ADDR_SKEW_BLOCKS: read_value = {24'd0, skew_blocks};
      ADDR_SKEW_DB:     read_value = {8'd0, skew_deadband};
      ADDR_STATUS:      read_value = {16'd0, block_count, 5'd0, out_valid, active_b, enabled};
      ADDR_INFO:        read_value = {16'd0, 8'(OBS_SLOTS), 5'd0, lane_id};
      default:          read_value = '0;
    endcase
    if (element < 4'd10) begin
      for (int j = 0; j < 10; j++) begin
        if (element == 4'(j)) begin
          case (address_held[5:4])
            BANK_OFFSET: read_value = 32'(signed'(offset_state[28*j +: 28]));
            BANK_GAIN:   read_value = 32'(signed'(gain_state[28*j +: 28]));
            BANK_TRIM:   read_value = {24'd0, trim_state[8*j +: 8]};
            default:     ;
          endcase
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else if (access && !write_held) begin
      cfg_rdata <= read_value;
    end
  end

endmodule
