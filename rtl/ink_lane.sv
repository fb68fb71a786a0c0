// One ink lane, the weighted sum of the five vertex values of that ink.
module ink_lane (
  input  logic            pclk,
  input  logic            prst_n,
  input  logic            scan_en,
  input  logic            hold,
  input  logic            slot_valid,
  input  logic [4:0][9:0] vertex_ink,
  input  logic [3:0][8:0] slot_fraction,
  input  logic [1:0]      slot_marker,
  output logic            product_valid,
  output logic            sum_valid,
  output logic [9:0]      sum_ink,
  output logic [1:0]      sum_marker
);

  // PRODUCTS
  // A weight is 0..256, and 256 only with its low bits clear, so bit 8 selects a plain shift.
  logic signed [20:0] product_next [4];

  for (genvar m = 0; m < 4; m++) begin : g_term
    logic signed [10:0] difference;
    logic signed [9:0]  weight;

    assign difference = signed'({1'b0, vertex_ink[m + 1]}) - signed'({1'b0, vertex_ink[m]});
    assign weight = signed'({2'b00, slot_fraction[m][7:0]});
    assign product_next[m] = slot_fraction[m][8] ? 21'(difference) <<< 8 : difference * weight;
  end

  // PRODUCT STAGE
  logic signed [20:0] product [4];
  logic [9:0]         base;
  logic [1:0]         product_marker;
  logic               product_advance;
  logic               product_clk;

  assign product_advance = ~hold & (slot_valid | product_valid);

  clock_gate gate_product (
    .clk         (pclk),
    .enable      (product_advance),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk or negedge prst_n) begin
    if (!prst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= slot_valid;
    end
  end

  always_ff @(posedge product_clk) begin
    for (int m = 0; m < 4; m++) begin
      product[m] <= product_next[m];
    end
    base <= vertex_ink[0];
    product_marker <= slot_marker;
  end

  // SUM AND ROUNDING
  // The weights are non-negative and add up to 256, so the rounded sum always fits in u10.
  logic signed [21:0] total;

  assign total = signed'({4'b0000, base, 8'd128}) + product[0] + product[1] + product[2] + product[3];

  // SUM STAGE
  logic sum_advance;
  logic sum_clk;

  assign sum_advance = ~hold & (product_valid | sum_valid);

  clock_gate gate_sum (
    .clk         (pclk),
    .enable      (sum_advance),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge prst_n) begin
    if (!prst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  always_ff @(posedge sum_clk) begin
    sum_ink <= total[17:8];
    sum_marker <= product_marker;
  end

endmodule
