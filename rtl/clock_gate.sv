// Clock gate on the kit's latch-based integrated gating cell.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  sg13g2_slgcp_1 gate_cell (
    .GATE (enable),
    .CLK  (clk),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
