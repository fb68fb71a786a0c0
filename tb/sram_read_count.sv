`timescale 1ns/1ps

module sram_read_count (
  input logic clock,
  input logic enable,
  input logic read
);

  int reads = 0;

  always @(posedge clock) begin
    if (power_streams_tb.window_open && enable && read) reads++;
  end

  always @(power_streams_tb.report_reads) begin
    $display("FIGURE sram_reads %m %0d", reads);
  end

endmodule
