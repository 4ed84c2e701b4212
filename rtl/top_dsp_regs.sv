// ----------------------------------------------------------------------------
// top_dsp_regs.sv  DSP-domain registers and handshake responder
// ----------------------------------------------------------------------------
module top_dsp_regs (
  input  logic        clk,
  input  logic        rst_n,

  // request from the APB side, qualified by req
  input  logic        req,
  input  logic        req_write,
  input  logic [5:0]  req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] rdata,
  output logic        err,

  // clock root
  input  logic        switching,
  input  logic        active_b,

  // lanes and alignment
  output logic [7:0]  lane_enable,
  output logic        rate_lo,
  output logic        hold,
  output logic        realign,
  input  logic [7:0]  fill_error,
  input  logic [7:0]  aligned,
  output logic        error_any,

  // capture
  output logic        capture_ctrl_write,
  output logic        capture_done_clear,
  output logic        capture_read,
  output logic [12:0] capture_read_address,
  input  logic [31:0] capture_read_data,
  input  logic        capture_busy,
  input  logic [31:0] capture_ctrl,
  input  logic [31:0] capture_status
);

  localparam logic [5:0] ADDR_CTRL       = 6'd1;
  localparam logic [5:0] ADDR_ALIGN      = 6'd2;
  localparam logic [5:0] ADDR_STATUS     = 6'd3;
  localparam logic [5:0] ADDR_CAP_CTRL   = 6'd8;
  localparam logic [5:0] ADDR_CAP_STATUS = 6'd9;
  localparam logic [5:0] ADDR_CAP_DATA   = 6'd11;

  typedef enum logic [2:0] {
    IDLE,
    RESPOND,
    READ_ISSUE,
    READ_WAIT,
    READ_DATA
  } state_t;

  state_t      state;
  logic        req_sync;
  logic        armed;
  logic        access;
  logic        write_strobe;
  logic        ctrl_write;
  logic        status_write;
  logic        sram_read;
  logic        active_b_sync;
  logic        switch_done;
  logic [3:0]  hold_count;
  logic [7:0]  error_sticky;
  logic [31:0] read_value;

  // ---------------------------------------------------------------------------
  // Request synchroniser and access strobe
  // ---------------------------------------------------------------------------
  // Resets to a high request, so the arming below waits for a real low.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  sync_2ff u_active_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (active_b),
    .q     (active_b_sync)
  );

  // Armed only after a low request is seen, so a request left high
  // across this domain's reset is never replayed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!req_sync && !ack) begin
      armed <= 1'b1;
    end
  end

  assign access             = armed && req_sync && !ack && (state == IDLE);
  assign write_strobe       = access && req_write;
  assign ctrl_write         = write_strobe && (req_addr == ADDR_CTRL);
  assign status_write       = write_strobe && (req_addr == ADDR_STATUS);
  assign sram_read          = access && !req_write && (req_addr == ADDR_CAP_DATA) && !capture_busy;

  // ---------------------------------------------------------------------------
  // Rate and lane enables
  // ---------------------------------------------------------------------------
  // Held by the asynchronous reset because the DSP clock is stopped while
  // dsp_rst_n is low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_enable <= '0;
      rate_lo     <= 1'b0;
    end else if (ctrl_write) begin
      lane_enable <= req_wdata[7:0];
      rate_lo     <= req_wdata[8];
    end
  end

  // Alignment waits until the DSP clock has run on its new source for
  // 16 cycles, by which time every lane has finished its own switch.
  assign switch_done = !switching && (active_b_sync == rate_lo);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold       <= 1'b0;
      hold_count <= '0;
    end else if (ctrl_write && (req_wdata[8] != rate_lo)) begin
      hold       <= 1'b1;
      hold_count <= '0;
    end else if (!hold || !switch_done) begin
      hold_count <= '0;
    end else begin
      hold_count <= hold_count + 4'd1;
      if (hold_count == 4'd15) begin
        hold <= 1'b0;
      end
    end
  end

  // Strobes to the alignment and capture control act one cycle after the
  // access; the request data stays held until the acknowledge is seen.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      realign            <= 1'b0;
      capture_ctrl_write <= 1'b0;
      capture_done_clear <= 1'b0;
    end else begin
      realign            <= write_strobe && (req_addr == ADDR_ALIGN) && req_wdata[0];
      capture_ctrl_write <= write_strobe && (req_addr == ADDR_CAP_CTRL);
      capture_done_clear <= write_strobe && (req_addr == ADDR_CAP_STATUS) && req_wdata[1];
    end
  end

  // ---------------------------------------------------------------------------
  // FIFO errors
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_sticky <= '0;
    end else if (status_write) begin
      error_sticky <= (error_sticky & ~req_wdata[7:0]) | fill_error;
    end else begin
      error_sticky <= error_sticky | fill_error;
    end
  end

  // The OR is registered here, so the PCLK synchroniser never samples a
  // combinational glitch between eight flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_any <= 1'b0;
    end else begin
      error_any <= |error_sticky;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data and acknowledge
  // ---------------------------------------------------------------------------
  // register read values
  always_comb begin
    case (req_addr)
      ADDR_CTRL:       read_value = {23'd0, rate_lo, lane_enable};
      ADDR_STATUS:     read_value = {15'd0, active_b_sync, aligned, error_sticky};
      ADDR_CAP_CTRL:   read_value = capture_ctrl;
      ADDR_CAP_STATUS: read_value = capture_status;
      default:         read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (sram_read) begin
      capture_read_address <= req_wdata[12:0];
    end
  end

  // Register reads answer one cycle after the access, capture SRAM reads
  // three cycles after the read is issued: the SRAM access, then the
  // capture's own read data register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      capture_read <= 1'b0;
    end else begin
      case (state)
        RESPOND: begin
          state <= IDLE;
        end
        READ_ISSUE: begin
          capture_read <= 1'b0;
          state        <= READ_WAIT;
        end
        READ_WAIT: begin
          state <= READ_DATA;
        end
        READ_DATA: begin
          state <= IDLE;
        end
        default: begin
          if (sram_read) begin
            capture_read <= 1'b1;
            state        <= READ_ISSUE;
          end else if (access) begin
            state <= RESPOND;
          end
        end
      endcase
    end
  end

  // held for the requester while ack is high
  always_ff @(posedge clk) begin
    if (state == RESPOND) begin
      rdata <= read_value;
      err   <= !req_write && (req_addr == ADDR_CAP_DATA);
    end else if (state == READ_DATA) begin
      rdata <= capture_read_data;
      err   <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (state == RESPOND || state == READ_DATA) begin
      ack <= 1'b1;
    end else if (!req_sync) begin
      ack <= 1'b0;
    end
  end

endmodule
