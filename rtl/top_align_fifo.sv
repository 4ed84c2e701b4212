// ----------------------------------------------------------------------------
// top_align_fifo.sv  Lane-to-DSP alignment FIFO, Gray pointers
// ----------------------------------------------------------------------------
module top_align_fifo #(
  parameter int WIDTH = 97
) (
  // lane side
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic [WIDTH-1:0] write_data,
  input  logic             scan_en,

  // DSP side
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             start,
  input  logic             read_enable,
  output logic [WIDTH-2:0] read_data,
  output logic             read_valid,
  output logic [4:0]       fill
);

  localparam int DEPTH = 16;

  logic             start_write;
  logic [4:0]       write_pointer;
  logic [4:0]       write_pointer_next;
  logic [4:0]       write_gray;
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] entry_clk;
  logic [WIDTH-1:0] entry [DEPTH];
  logic [4:0]       write_gray_sync;
  logic [4:0]       write_seen_next;
  logic [4:0]       write_seen;
  logic [4:0]       read_pointer;
  logic [DEPTH-1:0] read_select;
  logic [WIDTH-1:0] read_word;

  // ---------------------------------------------------------------------------
  // Write side (lane clock)
  // ---------------------------------------------------------------------------
  // A reset of the DSP side clears start, which reaches this side only
  // through the synchroniser below and holds the pointer at zero.
  sync_2ff u_start_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (start),
    .q     (start_write)
  );

  assign write_pointer_next = write_pointer + 5'd1;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n || !start_write) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // storage, one clock gate per entry
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    assign write_select[e] = start_write && (write_pointer[3:0] == e);

    clock_gate u_gate (
      .clk         (write_clk),
      .enable      (write_select[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk[e]) begin
      stored <= write_data;
    end

    assign entry[e] = stored;
  end

  // ---------------------------------------------------------------------------
  // Read side (DSP clock)
  // ---------------------------------------------------------------------------
  sync_2ff #(
    .WIDTH (5)
  ) u_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  // Gray to binary
  assign write_seen_next[4] = write_gray_sync[4];
  assign write_seen_next[3] = write_seen_next[4] ^ write_gray_sync[3];
  assign write_seen_next[2] = write_seen_next[3] ^ write_gray_sync[2];
  assign write_seen_next[1] = write_seen_next[2] ^ write_gray_sync[1];
  assign write_seen_next[0] = write_seen_next[1] ^ write_gray_sync[0];

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      write_seen <= '0;
    end else begin
      write_seen <= write_seen_next;
    end
  end

  // The pointer rests at zero outside streaming, ready for the first read.
  // A one-hot copy selects the entry, to keep the 16-way select shallow.
  always_ff @(posedge read_clk) begin
    if (!read_rst_n || !read_enable) begin
      read_pointer <= '0;
      read_select  <= DEPTH'(1);
    end else begin
      read_pointer <= read_pointer + 5'd1;
      read_select  <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
  end

  // The entries are read on the DSP clock. The Gray pointer lets an entry be
  // read only some cycles after its write, so this path is a timed crossing.
  always_comb begin
    read_word = '0;
    for (int e = 0; e < DEPTH; e++) begin
      read_word = read_word | (entry[e] & {WIDTH{read_select[e]}});
    end
  end

  // The data register loads every cycle; only the valid bit is qualified.
  always_ff @(posedge read_clk) begin
    read_data <= read_word[WIDTH-2:0];
  end

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_enable && read_word[WIDTH-1];
    end
  end

  assign fill = write_seen - read_pointer;

endmodule
