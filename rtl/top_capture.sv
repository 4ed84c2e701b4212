// ----------------------------------------------------------------------------
// top_capture.sv  Two-lane capture buffer in twelve SRAMs
// ----------------------------------------------------------------------------
module top_capture (
  input  logic             clk,
  input  logic             rst_n,

  // DSP bus as driven at the ports
  input  logic [7:0][95:0] dsp_data,
  input  logic [7:0]       dsp_valid,

  // register access
  input  logic             ctrl_write,
  input  logic [31:0]      wdata,
  input  logic             done_clear,
  input  logic             read,
  input  logic [12:0]      read_address,
  output logic [31:0]      read_data,
  output logic             busy,
  output logic             done,
  output logic [31:0]      ctrl,
  output logic [31:0]      status
);

  localparam int BANKS   = 4;
  localparam int COLUMNS = 3;

  logic [2:0]   lane_a;
  logic [2:0]   lane_b;
  logic         continuous;
  logic [9:0]   post_words;
  logic         running;
  logic [10:0]  count;
  logic [9:0]   write_address;
  logic         arm;
  logic         trigger;
  logic         trigger_seen;
  logic         post_active;
  logic         post_wait;
  logic [9:0]   post_remaining;
  logic         post_start;
  logic         post_end;
  logic         stop;
  logic         take;
  logic [191:0] word;
  logic         word_valid;
  logic [1:0]   read_bank;
  logic [1:0]   read_column;
  logic [1:0]   select_bank;
  logic [1:0]   select_column;
  logic         select_half;
  logic         read_returned;
  logic [7:0]   sram_address;
  logic [63:0]  sram_read_data [BANKS][COLUMNS];
  logic [63:0]  column_data;

  assign arm     = ctrl_write && wdata[16];
  assign trigger = ctrl_write && wdata[17] && running && continuous;
  assign take    = running && word_valid;
  assign busy    = running;

  assign ctrl   = {2'd0, post_words, 3'd0, running, 7'd0, continuous, 1'b0, lane_b, 1'b0, lane_a};
  assign status = {6'd0, write_address, 2'd0, post_active, count, done, running};

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------
  // Lane choice and mode change only when idle or with a new arm, so a
  // running capture never mixes two lane pairs.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_a     <= '0;
      lane_b     <= '0;
      continuous <= 1'b0;
    end else if (ctrl_write && (!running || arm)) begin
      lane_a     <= wdata[2:0];
      lane_b     <= wdata[6:4];
      continuous <= wdata[8];
    end
  end

  // A trigger write leaves the post-trigger words alone, also once the
  // capture has stopped, so the count that was used can still be read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_words <= '0;
    end else if (ctrl_write && (arm || (!running && !wdata[17]))) begin
      post_words <= wdata[29:20];
    end
  end

  // ---------------------------------------------------------------------------
  // Post-trigger count
  // ---------------------------------------------------------------------------
  // The first word written from the trigger's cycle on is the trigger word,
  // which is not counted; post_wait is set while it is still to come. A
  // second trigger during the count stops the capture at once. With no
  // post-trigger words the capture stops as the trigger is seen.
  assign post_start = trigger_seen && running && !post_active && (post_words != 10'd0);
  assign post_end   = post_active && take && !post_wait && (post_remaining == 10'd1);

  assign stop = (trigger_seen && (post_active || (post_words == 10'd0)))
             || post_end
             || (take && !continuous && (write_address == 10'd1023));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_active    <= 1'b0;
      post_wait      <= 1'b0;
      post_remaining <= '0;
    end else if (arm || stop) begin
      post_active    <= 1'b0;
      post_wait      <= 1'b0;
      post_remaining <= '0;
    end else if (post_start) begin
      post_active    <= 1'b1;
      post_wait      <= !take;
      post_remaining <= post_words;
    end else if (post_active && take) begin
      if (post_wait) begin
        post_wait <= 1'b0;
      end else begin
        post_remaining <= post_remaining - 10'd1;
      end
    end
  end

  // The word register runs one cycle behind the bus, so the stop waits one
  // cycle after the trigger and the word of the trigger's cycle is kept.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running       <= 1'b0;
      done          <= 1'b0;
      trigger_seen  <= 1'b0;
      count         <= '0;
      write_address <= '0;
    end else if (arm) begin
      running       <= 1'b1;
      done          <= 1'b0;
      trigger_seen  <= 1'b0;
      count         <= '0;
      write_address <= '0;
    end else begin
      trigger_seen <= trigger;
      if (take) begin
        write_address <= write_address + 10'd1;
        if (!count[10]) begin
          count <= count + 11'd1;
        end
      end
      if (stop) begin
        running <= 1'b0;
        done    <= 1'b1;
      end else if (done_clear) begin
        done <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Word register
  // ---------------------------------------------------------------------------
  // The word taken at an arm still holds the old lane pair, so it is dropped.
  always_ff @(posedge clk) begin
    word <= {dsp_data[lane_b], dsp_data[lane_a]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= dsp_valid[lane_a] && dsp_valid[lane_b] && !arm;
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM array: bank by word[9:8], three 64-bit columns per bank
  // ---------------------------------------------------------------------------
  assign read_bank    = read_address[9:8];
  assign read_column  = read_address[12:11];
  assign sram_address = take ? write_address[7:0] : read_address[7:0];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar c = 0; c < COLUMNS; c++) begin : g_column
      logic sram_enable;

      assign sram_enable = (take && (write_address[9:8] == b))
                        || (read && (read_bank == b) && (read_column == c));

      capture_ram u_ram (
        .clk        (clk),
        .enable     (sram_enable),
        .write      (take),
        .address    (sram_address),
        .write_data (word[64*c +: 64]),
        .read_data  (sram_read_data[b][c])
      );
    end
  end

  // ---------------------------------------------------------------------------
  // Read selection, one cycle after the SRAM read
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (read) begin
      select_bank   <= read_bank;
      select_column <= read_column;
      select_half   <= read_address[10];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_returned <= 1'b0;
    end else begin
      read_returned <= read;
    end
  end

  always_comb begin
    column_data = '0;
    if (select_column < 2'd3) begin
      column_data = sram_read_data[select_bank][select_column];
    end
  end

  // The selected part is registered here, next to the SRAM row, and held
  // until the next read. The twelve-way selection and the wire from the far
  // end of the row take most of a high-rate cycle after the SRAM's access
  // time, so nothing else may follow them in that cycle.
  always_ff @(posedge clk) begin
    if (read_returned) begin
      read_data <= select_half ? column_data[63:32] : column_data[31:0];
    end
  end

endmodule
