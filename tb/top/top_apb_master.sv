// ----------------------------------------------------------------------------
// top_apb_master.sv  APB requester tasks for the top testbench
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module top_apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [15:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  // Signals change on the falling edge and are sampled 50 ps before the
  // rising edge, so neither side races the other at the clock edge.
  real         half_ns        = 5.0;
  int unsigned timeout_cycles = 400;
  int unsigned accesses      = 0;
  int unsigned errors        = 0;
  int unsigned aborts        = 0;
  int unsigned failures      = 0;
  int unsigned last_waited    = 0;
  bit          busy           = 1'b0;
  bit          start_now      = 1'b0;

  // A failure also raises $error, which stops the simulation at once. A list
  // of tests clears raise_errors, so that its failures are only printed.
  bit          raise_errors   = 1'b1;

  initial begin
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = '0;
    pwdata  = '0;
  end

  // ---------------------------------------------------------------------------
  // One transfer
  // ---------------------------------------------------------------------------
  // aborted: presetn fell during the transfer, which then ends with no response.
  // start_now: the setup phase begins at once, at a falling edge the caller
  // has just waited for, instead of at the next one.
  task automatic access(input  bit          write,
                        input  logic [15:0] address,
                        input  logic [31:0] write_data,
                        output logic [31:0] read_data,
                        output bit          error,
                        output bit          aborted);
    int unsigned waited;

    read_data = '0;
    error     = 1'b0;
    aborted   = 1'b0;
    busy      = 1'b1;

    if (!start_now)
      @(negedge pclk);
    start_now = 1'b0;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = write_data;

    @(negedge pclk);
    penable = 1'b1;

    waited = 0;
    forever begin
      #(half_ns - 0.05);
      if (presetn !== 1'b1) begin
        aborted = 1'b1;
        break;
      end
      if (pready === 1'b1)
        break;
      if (pready !== 1'b0) begin
        failures++;
        $display("BENCH FAIL apb pready is %b, address %04h", pready, address);
        if (raise_errors)
          $error("APB pready unknown at %0h", address);
      end
      waited++;
      if (waited > timeout_cycles) begin
        failures++;
        $display("BENCH FAIL apb no pready after %0d cycles, address %04h", waited, address);
        $error("APB timeout at %0h", address);
        $finish;
      end
      @(negedge pclk);
    end

    last_waited = waited;
    if (!aborted) begin
      read_data = prdata;
      error     = pslverr;
      if ($isunknown(pslverr) || (!write && !pslverr && $isunknown(prdata))) begin
        failures++;
        $display("BENCH FAIL apb response unknown, address %04h pslverr %b prdata %h", address, pslverr, prdata);
        if (raise_errors)
          $error("APB response unknown at %0h", address);
      end

      // every transfer that ends with PSLVERR returns read data 0, writes too
      if (pslverr === 1'b1 && prdata !== 32'h0) begin
        failures++;
        $display("BENCH FAIL apb %s %04h ended with PSLVERR and prdata %h, expected 0",
                 write ? "write" : "read", address, prdata);
        if (raise_errors)
          $error("APB error response with data at %0h", address);
      end
      accesses++;
      if (error)
        errors++;
    end else begin
      aborts++;
    end

    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
    busy    = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Short forms
  // ---------------------------------------------------------------------------
  task automatic write(input logic [15:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    bit          aborted;
    access(1'b1, address, data, unused, error, aborted);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data, output bit error);
    bit aborted;
    access(1'b0, address, '0, data, error, aborted);
  endtask

  // A transfer that must complete without an error
  task automatic write_ok(input logic [15:0] address, input logic [31:0] data);
    bit error;
    write(address, data, error);
    if (error) begin
      failures++;
      $display("BENCH FAIL apb write to %04h ended with PSLVERR", address);
      if (raise_errors)
        $error("APB write error at %0h", address);
    end
  endtask

  task automatic read_ok(input logic [15:0] address, output logic [31:0] data);
    bit error;
    read(address, data, error);
    if (error) begin
      failures++;
      $display("BENCH FAIL apb read of %04h ended with PSLVERR", address);
      if (raise_errors)
        $error("APB read error at %0h", address);
    end
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    read_ok(address, data);
    if ((data & mask) !== (expected & mask)) begin
      failures++;
      $display("BENCH FAIL apb read %04h = %08h, expected %08h under mask %08h", address, data, expected, mask);
      if (raise_errors)
        $error("APB read mismatch at %0h", address);
    end
  endtask

  task automatic expect_error(input bit write, input logic [15:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit          error;
    bit          aborted;
    access(write, address, data, read_data, error, aborted);
    if (!error) begin
      failures++;
      $display("BENCH FAIL apb %s %04h ended without PSLVERR", write ? "write" : "read", address);
      if (raise_errors)
        $error("APB PSLVERR missing at %0h", address);
    end
  endtask

  // An access to a domain in reset ends in the second cycle of its access
  // phase, without a request to the domain.
  task automatic expect_error_now(input bit write, input logic [15:0] address, input logic [31:0] data);
    expect_error(write, address, data);
    if (last_waited > 1) begin
      failures++;
      $display("BENCH FAIL apb %s %04h ended with PSLVERR after %0d wait cycles, expected at once",
               write ? "write" : "read", address, last_waited + 1);
      if (raise_errors)
        $error("APB PSLVERR late at %0h", address);
    end
  endtask

endmodule
