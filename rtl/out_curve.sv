// Output curves, a piecewise-linear map per ink through KNOTS programmed knots.
module out_curve #(
  parameter int KNOTS = 9
) (
  input  logic                   pclk,
  input  logic                   prst_n,
  input  logic                   scan_en,
  input  logic                   hold,
  input  logic                   limited_valid,
  input  logic [5:0][9:0]        limited_ink,
  input  logic [1:0]             limited_marker,
  input  logic [6*KNOTS*11-1:0]  knots,
  output logic                   pair_valid,
  output logic                   linear_valid,
  output logic [5:0][9:0]        linear_ink,
  output logic [1:0]             linear_marker
);

  localparam int SHIFT = 10 - $clog2(KNOTS - 1);

  // KNOT PAIR SELECT
  logic [5:0][10:0]      low_next;
  logic [5:0][10:0]      high_next;
  logic [5:0][SHIFT-1:0] position_next;

  for (genvar e = 0; e < 6; e++) begin : g_select
    logic [10:0]      curve [KNOTS];
    logic [9-SHIFT:0] segment;

    for (genvar n = 0; n < KNOTS; n++) begin : g_knot
      assign curve[n] = knots[(e*KNOTS + n)*11 +: 11];
    end

    assign segment = limited_ink[e][9:SHIFT];
    assign position_next[e] = limited_ink[e][SHIFT-1:0];

    assign low_next[e] = curve[32'(segment)];
    assign high_next[e] = curve[32'(segment) + 1];
  end

  // KNOT PAIR STAGE
  logic [5:0][10:0]      low;
  logic [5:0][10:0]      high;
  logic [5:0][SHIFT-1:0] position;
  logic [1:0]            pair_marker;
  logic                  pair_advance;
  logic                  pair_clk;

  assign pair_advance = ~hold & (limited_valid | pair_valid);

  clock_gate gate_pair (
    .clk         (pclk),
    .enable      (pair_advance),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk or negedge prst_n) begin
    if (!prst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= limited_valid;
    end
  end

  always_ff @(posedge pair_clk) begin
    low <= low_next;
    high <= high_next;
    position <= position_next;
    pair_marker <= limited_marker;
  end

  // INTERPOLATION
  // K[s] + ((d t + half) >>> SHIFT) is computed as one sum over 2^SHIFT K[s], which is exact
  // because 2^SHIFT K[s] has no fraction bits; the sum is never negative.
  logic [5:0][9:0] linear_next;

  for (genvar e = 0; e < 6; e++) begin : g_interpolate
    logic signed [11:0]       slope;
    logic signed [SHIFT:0]    offset;
    logic signed [SHIFT+12:0] scaled;
    logic [10:0]              value;

    assign slope = signed'({1'b0, high[e]}) - signed'({1'b0, low[e]});
    assign offset = signed'({1'b0, position[e]});
    assign scaled = signed'({2'b00, low[e], SHIFT'(0)}) + slope * offset + signed'((SHIFT+13)'(1) << (SHIFT - 1));
    assign value = scaled[SHIFT+10:SHIFT];
    assign linear_next[e] = (value > 11'd1023) ? 10'd1023 : value[9:0];
  end

  // LINEAR STAGE
  logic linear_advance;
  logic linear_clk;

  assign linear_advance = ~hold & (pair_valid | linear_valid);

  clock_gate gate_linear (
    .clk         (pclk),
    .enable      (linear_advance),
    .test_enable (scan_en),
    .gated_clk   (linear_clk)
  );

  always_ff @(posedge linear_clk or negedge prst_n) begin
    if (!prst_n) begin
      linear_valid <= 1'b0;
    end else begin
      linear_valid <= pair_valid;
    end
  end

  always_ff @(posedge linear_clk) begin
    linear_ink <= linear_next;
    linear_marker <= pair_marker;
  end

endmodule
