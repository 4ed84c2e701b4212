// ----------------------------------------------------------------------------
// top_apb.sv  APB slave, PCLK registers and handshake requester
// ----------------------------------------------------------------------------
module top_apb (
  input  logic             clk,
  input  logic             rst_n,

  // APB
  input  logic             psel,
  input  logic             penable,
  input  logic             pwrite,
  input  logic [15:0]      paddr,
  input  logic [31:0]      pwdata,
  output logic [31:0]      prdata,
  output logic             pready,
  output logic             pslverr,
  output logic             irq,

  // state of the other domains, asynchronous
  input  logic             dsp_rst_n,
  input  logic [7:0]       lane_rst_n,
  input  logic             switch_hold,
  input  logic             error_any,
  input  logic             capture_done,

  // request shared by every responder, held while a request is up
  output logic             req_write,
  output logic [5:0]       req_addr,
  output logic [31:0]      req_wdata,

  // DSP responder
  output logic             dsp_req,
  input  logic             dsp_ack,
  input  logic [31:0]      dsp_rdata,
  input  logic             dsp_err,

  // lane responders
  output logic [7:0]       lane_req,
  input  logic [7:0]       lane_ack,
  input  logic [7:0][31:0] lane_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h7ADC_0001;
  localparam logic [3:0]  DSP      = 4'd8;
  localparam logic [5:0]  SETTLE   = 6'd2;
  localparam logic [5:0]  TIMEOUT  = 6'd63;

  localparam logic [5:0] ADDR_ID         = 6'd0;
  localparam logic [5:0] ADDR_CTRL       = 6'd1;
  localparam logic [5:0] ADDR_ALIGN      = 6'd2;
  localparam logic [5:0] ADDR_STATUS     = 6'd3;
  localparam logic [5:0] ADDR_IRQ_EN     = 6'd4;
  localparam logic [5:0] ADDR_IRQ_STATUS = 6'd5;
  localparam logic [5:0] ADDR_CAP_CTRL   = 6'd8;
  localparam logic [5:0] ADDR_CAP_STATUS = 6'd9;
  localparam logic [5:0] ADDR_CAP_ADDR   = 6'd10;
  localparam logic [5:0] ADDR_CAP_DATA   = 6'd11;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_LOW,
    REQUEST,
    RELEASE
  } state_t;

  state_t      state;
  logic [3:0]  domain;
  logic [8:0]  domain_up;
  logic [8:0]  ack_sync;
  logic [8:0]  req;
  logic        hold_sync;
  logic        error_sync;
  logic        done_sync;
  logic [1:0]  irq_enable;
  logic [1:0]  irq_status;
  logic [12:0] capture_address;
  logic        capture_data_read;
  logic        response_error;
  logic        start;
  logic [5:0]  word;
  logic        low_page;
  logic        lane_page;
  logic        to_dsp;
  logic        to_local;
  logic        admit;
  logic [2:0]  lane;
  logic [31:0] local_value;
  logic [31:0] response_data;
  logic        selected_up;
  logic        selected_ack;
  logic [5:0]  wait_count;
  logic        give_up;

  // ---------------------------------------------------------------------------
  // Synchronisers
  // ---------------------------------------------------------------------------
  sync_2ff #(
    .WIDTH (9)
  ) u_up_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({dsp_rst_n, lane_rst_n}),
    .q     (domain_up)
  );

  // Reset to ones, so no request starts before the real acknowledge level
  // has been seen low after presetn.
  sync_2ff #(
    .WIDTH       (9),
    .RESET_VALUE ('1)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({dsp_ack, lane_ack}),
    .q     (ack_sync)
  );

  sync_2ff #(
    .WIDTH (3)
  ) u_status_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({switch_hold, capture_done, error_any}),
    .q     ({hold_sync, done_sync, error_sync})
  );

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------
  assign start     = psel && penable && !pready && (state == IDLE);
  assign word      = paddr[7:2];
  assign lane      = paddr[10:8];
  assign low_page  = (paddr[15:8] == 8'h00);
  assign lane_page = (paddr[15:11] == 5'b00010);

  always_comb begin
    to_dsp   = 1'b0;
    to_local = 1'b0;
    if (low_page) begin
      case (word)
        ADDR_ID:         to_local = 1'b1;
        ADDR_CTRL:       to_dsp   = 1'b1;
        ADDR_ALIGN: begin
          to_dsp   = pwrite;
          to_local = !pwrite;
        end
        ADDR_STATUS:     to_dsp   = 1'b1;
        ADDR_IRQ_EN:     to_local = 1'b1;
        ADDR_IRQ_STATUS: to_local = 1'b1;
        ADDR_CAP_CTRL:   to_dsp   = 1'b1;
        ADDR_CAP_STATUS: to_dsp   = 1'b1;
        ADDR_CAP_ADDR:   to_local = 1'b1;
        ADDR_CAP_DATA: begin
          to_dsp   = !pwrite;
          to_local = pwrite;
        end
        default: ;
      endcase
    end
  end

  // a handshake target whose domain is up, and for a lane no clock switch
  assign admit = to_dsp ? domain_up[DSP] : (lane_page && domain_up[{1'b0, lane}] && !hold_sync);

  assign irq_status = {done_sync, error_sync} & {2{domain_up[DSP]}};

  always_comb begin
    case (word)
      ADDR_ID:         local_value = ID_VALUE;
      ADDR_IRQ_EN:     local_value = {30'd0, irq_enable};
      ADDR_IRQ_STATUS: local_value = {30'd0, irq_status};
      ADDR_CAP_ADDR:   local_value = {19'd0, capture_address};
      default:         local_value = '0;
    endcase
  end

  assign selected_up   = domain_up[domain];
  assign selected_ack  = ack_sync[domain];
  assign response_data = (domain == DSP) ? dsp_rdata : lane_rdata[domain[2:0]];

  // ---------------------------------------------------------------------------
  // PCLK registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_enable <= '0;
    end else if (start && to_local && pwrite && (word == ADDR_IRQ_EN)) begin
      irq_enable <= pwdata[1:0];
    end
  end

  // CAP_ADDR steps through the six parts of a word, then to the next word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_address <= '0;
    end else if (start && to_local && pwrite && (word == ADDR_CAP_ADDR)) begin
      capture_address <= pwdata[12:0];
    end else if (state == RELEASE && selected_up && !selected_ack && capture_data_read && !response_error) begin
      if (capture_address[12:10] >= 3'd5) begin
        capture_address[12:10] <= 3'd0;
        capture_address[9:0]   <= capture_address[9:0] + 10'd1;
      end else begin
        capture_address[12:10] <= capture_address[12:10] + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // ---------------------------------------------------------------------------
  // Request data, held from the start of an access to its end
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (start) begin
      req_write         <= pwrite;
      req_addr          <= word;
      req_wdata         <= (to_dsp && word == ADDR_CAP_DATA) ? {19'd0, capture_address} : pwdata;
      domain            <= to_dsp ? DSP : {1'b0, lane};
      capture_data_read <= to_dsp && (word == ADDR_CAP_DATA);
    end
  end

  assign dsp_req  = req[DSP];
  assign lane_req = req[7:0];

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------
  // A raised request is dropped with PSLVERR after 64 cycles without an
  // acknowledge, or when the domain is seen in reset. The reset view counts
  // only from SETTLE cycles on, once it was sampled after the request rose,
  // because an older sample can show a reset that the responder has already
  // left, and that responder can still perform the access. The time-out
  // covers a responder reset too short for the synchroniser to catch.
  assign give_up = (wait_count == TIMEOUT) || (!selected_up && wait_count >= SETTLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      req            <= '0;
      wait_count     <= '0;
      response_error <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start && !to_local && admit) begin
            state <= WAIT_LOW;
          end
        end
        WAIT_LOW: begin
          if (!selected_up) begin
            state <= IDLE;
          end else if (!selected_ack) begin
            req[domain] <= 1'b1;
            wait_count  <= '0;
            state       <= REQUEST;
          end
        end
        REQUEST: begin
          wait_count <= wait_count + 6'd1;
          if (give_up) begin
            req   <= '0;
            state <= IDLE;
          end else if (selected_ack) begin
            req            <= '0;
            response_error <= (domain == DSP) && dsp_err;
            state          <= RELEASE;
          end
        end
        default: begin
          if (!selected_up || !selected_ack) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        if (start) begin
          prdata <= to_local ? local_value : '0;
        end
      end
      REQUEST: begin
        if (!give_up && selected_ack) begin
          prdata <= response_data;
        end
      end
      RELEASE: begin
        if (!selected_up) begin
          prdata <= '0;
        end
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      case (state)
        IDLE: begin
          if (start && (to_local || !admit)) begin
            pready  <= 1'b1;
            pslverr <= !to_local;
          end
        end
        WAIT_LOW: begin
          if (!selected_up) begin
            pready  <= 1'b1;
            pslverr <= 1'b1;
          end
        end
        REQUEST: begin
          if (give_up) begin
            pready  <= 1'b1;
            pslverr <= 1'b1;
          end
        end
        default: begin
          if (!selected_up || !selected_ack) begin
            pready  <= 1'b1;
            pslverr <= !selected_up || response_error;
          end
        end
      endcase
    end
  end

endmodule
