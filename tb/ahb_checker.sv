`timescale 1ns/1ps

module ahb_checker (
  input logic hclk,
  input logic hresetn,
  input logic checks_on,
  input logic hsel,
  input logic [1:0] htrans,
  input logic hready,
  input logic hreadyout,
  input logic hresp
);

  int   failures = 0;
  logic pending = 1'b0;       // an address phase was taken and its data phase has not ended
  logic error_first = 1'b0;
  logic in_reset = 1'b1;

  task automatic fail(input string message);
    failures++;
    if (failures <= 40) $display("FAIL %0.1f ns ahb_checker: %s", $realtime, message);
  endtask

  always @(posedge hclk) begin
    if (checks_on && $isunknown({hreadyout, hresp})) fail("hreadyout or hresp unknown");

    // HREADYOUT IN RESET
    if (checks_on && !hresetn && !pending && !hreadyout) fail("hreadyout low in hresetn with no transfer taken");

    // TWO-CYCLE ERROR
    if (checks_on && hresetn && !in_reset) begin
      if (error_first && !(hreadyout && hresp)) fail("ERROR first cycle not followed by its second");
      if (hreadyout && hresp && !error_first) fail("ERROR second cycle without the first");
      if (!pending && !hreadyout) fail("hreadyout low with no transfer taken");
    end

    if (pending && hreadyout) pending = 1'b0;
    if (hsel && htrans[1] && hready) pending = 1'b1;
    error_first = !hreadyout && hresp;
    in_reset = !hresetn;
  end

endmodule
