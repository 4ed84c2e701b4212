// ----------------------------------------------------------------------------
// lane_cfg_master.sv  Four-phase configuration requester on PCLK
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module lane_cfg_master #(
  parameter real PCLK_NS    = 10.0,
  parameter int  TIMEOUT_NS = 3000
) (
  input  logic        out_rst_n,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata,
  output logic        pclk,
  output logic        cfg_req,
  output logic        cfg_write,
  output logic [5:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  output int          errors,
  output int          accesses,
  output int          refused
);

  logic ack_meta;
  logic ack_sync;
  logic reset_meta;
  logic reset_sync;
  logic reset_seen;
  bit   busy;

  initial begin
    pclk       = 1'b0;
    cfg_req    = 1'b0;
    cfg_write  = 1'b0;
    cfg_addr   = '0;
    cfg_wdata  = '0;
    ack_meta   = 1'b0;
    ack_sync   = 1'b0;
    reset_meta = 1'b0;
    reset_sync = 1'b0;
    reset_seen = 1'b0;
    busy       = 0;
    errors     = 0;
    accesses   = 0;
    refused    = 0;
    #3.7;
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // --------------------------------------------------------------------------
  // Synchronisers of the lane's status
  // --------------------------------------------------------------------------
  always @(posedge pclk) begin
    ack_meta   <= cfg_ack;
    ack_sync   <= ack_meta;
    reset_meta <= out_rst_n;
    reset_sync <= reset_meta;
  end

  // A lane reset can be shorter than a PCLK cycle, so the requester keeps a
  // sticky record of it that no synchroniser can miss.
  always @(negedge out_rst_n)
    reset_seen = 1'b1;

  // --------------------------------------------------------------------------
  // One transfer
  // --------------------------------------------------------------------------
  // status: 0 done, 1 refused (lane in reset), 2 aborted by a lane reset
  task automatic access(input bit write, input logic [5:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output int status, input bit immediate = 0,
                        input real abort_hold_ns = 0.0);
    int waited;
    read_data = '0;
    status    = 0;
    if (busy) begin
      errors++;
      $error("BENCH FAIL cfg: overlapping accesses in the bench");
    end
    busy = 1;
    if (!immediate) begin
      @(posedge pclk);
      if (reset_sync !== 1'b1) begin
        status = 1;
        refused++;
        busy = 0;
        return;
      end
      reset_seen = 1'b0;
    end else begin
      reset_seen = (out_rst_n !== 1'b1);
    end
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = data;
    if (!immediate)
      @(posedge pclk);
    #0.05;
    cfg_req = 1'b1;

    waited = 0;
    while (ack_sync !== 1'b1 && !reset_seen) begin
      @(posedge pclk);
      waited += int'(PCLK_NS);
      if (waited > TIMEOUT_NS) begin
        errors++;
        $error("BENCH FAIL cfg at %0t: no acknowledge for address %h (lost access)", $realtime, address);
        break;
      end
    end
    if (reset_seen) begin
      status = 2;
      // the requester may keep its request through a short lane reset
      if (abort_hold_ns > 0.0)
        #(abort_hold_ns);
    end else begin
      read_data = cfg_rdata;
    end

    @(posedge pclk);
    #0.05;
    cfg_req = 1'b0;
    waited  = 0;
    while (ack_sync !== 1'b0) begin
      @(posedge pclk);
      waited += int'(PCLK_NS);
      if (waited > TIMEOUT_NS) begin
        errors++;
        $error("BENCH FAIL cfg at %0t: acknowledge stuck high for address %h", $realtime, address);
        break;
      end
    end
    if (reset_seen)
      status = 2;
    accesses++;
    busy = 0;
  endtask

  task automatic write_register(input logic [5:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int          status;
    access(1'b1, address, data, unused, status);
    if (status != 0) begin
      errors++;
      $error("BENCH FAIL cfg at %0t: write of %h to %h ended with status %0d", $realtime, data, address, status);
    end
  endtask

  task automatic read_register(input logic [5:0] address, output logic [31:0] data);
    int status;
    access(1'b0, address, '0, data, status);
    if (status != 0) begin
      errors++;
      $error("BENCH FAIL cfg at %0t: read of %h ended with status %0d", $realtime, address, status);
    end
  endtask

  task automatic expect_register(input logic [5:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) begin
      errors++;
      $error("BENCH FAIL cfg at %0t: %s: address %h reads %h, expected %h", $realtime, what, address, data, expected);
    end
  endtask

endmodule
