// Total-ink limiter, removes the excess over LIMIT from O, G, C, M, Y and K in that order.
module ink_limiter (
  input  logic            pclk,
  input  logic            prst_n,
  input  logic            scan_en,
  input  logic            hold,
  input  logic            sum_valid,
  input  logic [5:0][9:0] sum_ink,
  input  logic [1:0]      sum_marker,
  input  logic [12:0]     limit,
  input  logic            limited_clear,
  output logic            limited_valid,
  output logic [5:0][9:0] limited_ink,
  output logic [1:0]      limited_marker,
  output logic            limited
);

  // REMAINDERS
  // With R(p) = LIMIT minus the inks from order position p on, ink p keeps clamp(R(p+1), 0, ink).
  // This equals ink - clamp(E - P, 0, ink) and needs no serial chain through E.
  localparam int ORDER [6] = '{4, 5, 0, 1, 2, 3};

  logic [6:0][14:0] remainder;

  // Every remainder is its own multi-operand sum, so no subtraction waits on another.
  // Bit 14 is the sign, because the remainders lie in -6138..8191.
  always_comb begin
    for (int p = 0; p < 7; p++) begin
      remainder[p] = {2'b00, limit};
      for (int q = p; q < 6; q++) begin
        remainder[p] = remainder[p] - {5'd0, sum_ink[ORDER[q]]};
      end
    end
  end

  // CLAMP
  logic [5:0][9:0] limited_next;

  for (genvar p = 0; p < 6; p++) begin : g_clamp
    logic below;
    logic untouched;

    assign below = remainder[p + 1][14];
    assign untouched = ~remainder[p][14];

    always_comb begin
      if (below) begin
        limited_next[ORDER[p]] = 10'd0;
      end else if (untouched) begin
        limited_next[ORDER[p]] = sum_ink[ORDER[p]];
      end else begin
        limited_next[ORDER[p]] = remainder[p + 1][9:0];
      end
    end
  end

  // LIMIT HIT
  // The net and the flop below are kept by name for the metal-only A1 change, which sets LIMITED from the net.
  (* keep *) logic limit_hit;

  assign limit_hit = sum_valid & ~hold & remainder[0][14];

  (* keep *) logic limited_flag;

  (* keep *)
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      limited_flag <= 1'b0;
    end else begin
      limited_flag <= limited_flag & ~limited_clear;
    end
  end

  assign limited = limited_flag;

  // LIMITED STAGE
  logic limited_advance;
  logic limited_clk;

  assign limited_advance = ~hold & (sum_valid | limited_valid);

  clock_gate gate_limited (
    .clk         (pclk),
    .enable      (limited_advance),
    .test_enable (scan_en),
    .gated_clk   (limited_clk)
  );

  always_ff @(posedge limited_clk or negedge prst_n) begin
    if (!prst_n) begin
      limited_valid <= 1'b0;
    end else begin
      limited_valid <= sum_valid;
    end
  end

  always_ff @(posedge limited_clk) begin
    limited_ink <= limited_next;
    limited_marker <= sum_marker;
  end

endmodule
