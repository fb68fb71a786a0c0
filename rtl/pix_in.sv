// Pixel input register, pix_ready and the west copy of hold.
module pix_in (
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        hold_next,
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [31:0] pix_data,
  input  logic        pix_eol,
  input  logic        pix_eop,
  output logic        hold,
  output logic        accept,
  output logic        in_valid,
  output logic [31:0] in_data,
  output logic        in_eol,
  output logic        in_eop
);

  // HOLD COPY AND READY
  // Registered from the same next-state logic as the east copy, so both agree in every cycle.
  (* keep *) logic hold_west;

  (* keep *)
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      hold_west <= 1'b0;
    end else begin
      hold_west <= hold_next;
    end
  end

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      pix_ready <= 1'b0;
    end else begin
      pix_ready <= ~hold_next & enable;
    end
  end

  assign hold = hold_west;

  // INPUT REGISTER
  logic advance;
  logic input_clk;

  assign accept = pix_valid & pix_ready;
  assign advance = ~hold_west & (accept | in_valid);

  clock_gate gate_input (
    .clk         (pclk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk or negedge prst_n) begin
    if (!prst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  always_ff @(posedge input_clk) begin
    in_data <= pix_data;
    in_eol <= pix_eol;
    in_eop <= pix_eop;
  end

endmodule
