`timescale 1ns/1ps

module stream_checker (
  input logic        pclk,
  input logic        presetn,
  input logic        checks_on,
  input logic        pix_ready,
  input logic        ink_valid,
  input logic        ink_ready,
  input logic [59:0] ink_data,
  input logic        ink_eol,
  input logic        ink_eop
);

  int   failures = 0;
  logic stalled = 1'b0;
  logic in_reset = 1'b1;
  logic [61:0] stalled_word = '0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 40) $display("FAIL %0.1f ns stream_checker: %s", $realtime, message);
  endtask

  // OUTPUT STABLE UNDER BACK-PRESSURE
  always @(posedge pclk) begin
    if (checks_on && presetn && !in_reset) begin
      if ($isunknown({pix_ready, ink_valid})) fail("pix_ready or ink_valid unknown");
      if (stalled && !ink_valid) fail("ink_valid dropped while ink_ready was low");
      if (stalled && ink_valid && {ink_eop, ink_eol, ink_data} != stalled_word) fail("ink_data changed while ink_ready was low");
    end
    if (checks_on && !presetn && (pix_ready || ink_valid)) fail("pix_ready or ink_valid high while presetn is low");
    stalled = ink_valid && !ink_ready;
    stalled_word = {ink_eop, ink_eol, ink_data};
    in_reset = !presetn;
  end

  // ASYNCHRONOUS ASSERTION
  always @(negedge presetn) begin
    #0.5;
    if (checks_on && !presetn && (pix_ready || ink_valid)) fail("pix_ready or ink_valid high 0.5 ns into presetn");
  end

endmodule
