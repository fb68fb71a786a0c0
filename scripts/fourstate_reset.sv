`timescale 1ns/1ps
module fourstate_reset_tb;
  logic        pclk = 1'b0;
  logic        hclk = 1'b0;
  logic        presetn = 1'b0;
  logic        hresetn = 1'b0;
  logic        pix_valid = 1'b0;
  logic [31:0] pix_data = '0;
  logic        pix_eol = 1'b0;
  logic        pix_eop = 1'b0;
  logic        ink_ready = 1'b1;
  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hready = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [16:0] scan_in = '0;

  wire         pix_ready;
  wire         ink_valid;
  wire  [59:0] ink_data;
  wire         ink_eol;
  wire         ink_eop;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  wire  [16:0] scan_out;

  unimak_cse dut (
    .pclk(pclk), .presetn(presetn), .hclk(hclk), .hresetn(hresetn),
    .pix_valid(pix_valid), .pix_ready(pix_ready), .pix_data(pix_data), .pix_eol(pix_eol), .pix_eop(pix_eop),
    .ink_valid(ink_valid), .ink_ready(ink_ready), .ink_data(ink_data), .ink_eol(ink_eol), .ink_eop(ink_eop),
    .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite), .hsize(hsize), .hwdata(hwdata),
    .hready(hready), .hrdata(hrdata), .hreadyout(hreadyout), .hresp(hresp),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  // CLOCKS
  always #4.35 pclk = ~pclk;
  initial begin
    #2.0;
    forever #5.0 hclk = ~hclk;
  end

  // SAMPLES
  // Each falling edge of either clock prints the four control outputs once both resets have acted.
  string phase = "none";

  always @(negedge pclk or negedge hclk)
    if (phase != "none")
      $display("FOURSTATE %s %0.2f %b %b %b %b", phase, $realtime, pix_ready, ink_valid, hreadyout, hresp);

  // SEQUENCE
  // Both resets are held for ten cycles of each clock, which exceeds the four-cycle minimum.
  initial begin
    #50;
    phase = "reset";
    #53;
    presetn = 1'b1;
    #4;
    hresetn = 1'b1;
    phase = "released";
    #400;
    $display("FOURSTATE DONE");
    $finish;
  end
endmodule
