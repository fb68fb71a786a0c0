`timescale 1ns/1ps

module ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  int      accesses = 0;
  int      failures = 0;
  bit      aborted = 0;       // last transfer abandoned because hresetn fell
  realtime address_time = 0;  // edge that took the last address phase
  realtime response_time = 0; // edge that ended the last data phase
  int      wait_states = 0;
  event    address_taken;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  // A manager in reset drives the reset value of its write-data register
  always @(negedge hresetn) hwdata = '0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 40) $display("FAIL %0.1f ns ahb_master: %s", $realtime, message);
  endtask

  // SINGLE NONSEQ TRANSFER
  // The address phase is driven at the next falling edge, so a caller that
  // returns from a rising edge places it on the rising edge that follows.
  task automatic transfer(input logic [15:0] address, input bit write, input logic [31:0] wdata,
                          input logic [2:0] size, input bit select,
                          output logic [31:0] rdata, output bit failed);
    int waits;
    bit error_seen;

    @(negedge hclk);
    hsel = select;
    haddr = address;
    htrans = NONSEQ;
    hwrite = write;
    hsize = size;

    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
      if (waits > 1000) begin
        fail($sformatf("address phase of 0x%04h never taken", address));
        break;
      end
    end while (!hreadyout);
    address_time = $realtime;
    -> address_taken;

    @(negedge hclk);
    hsel = 1'($urandom_range(0, 1));
    htrans = IDLE;
    haddr = 16'($urandom);
    hwrite = 1'($urandom_range(0, 1));
    hwdata = write ? wdata : $urandom;

    waits = 0;
    error_seen = 1'b0;
    failed = 1'b0;
    aborted = 1'b0;
    rdata = '0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        aborted = 1'b1;
        failed = 1'b1;
        break;
      end
      if (hreadyout) begin
        failed = hresp;
        if (select && !hresp && waits == 0) fail($sformatf("OKAY without a wait state at 0x%04h", address));
        rdata = hrdata;
        break;
      end
      if (hresp) error_seen = 1'b1;
      waits++;
      if (waits > 2000) begin
        fail($sformatf("data phase of 0x%04h never ends", address));
        failed = 1'b1;
        break;
      end
    end
    if (failed && !aborted && !error_seen) fail($sformatf("ERROR at 0x%04h without its first cycle", address));
    wait_states = waits;
    response_time = $realtime;
    accesses++;
  endtask

  // REQUEST SERVER
  // Tests post one request at a time here, so the transfer code is built once.
  bit          request_pending = 1'b0;
  logic [15:0] request_address;
  bit          request_write;
  logic [31:0] request_wdata;
  logic [2:0]  request_size;
  bit          request_select;
  logic [31:0] response_rdata;
  bit          response_failed;

  initial forever begin
    wait (request_pending);
    transfer(request_address, request_write, request_wdata, request_size, request_select, response_rdata, response_failed);
    request_pending = 1'b0;
  end

endmodule
