// Cell index, fraction and stable descending rank of the four grid coordinates.
module simplex_sort (
  input  logic             pclk,
  input  logic             prst_n,
  input  logic             scan_en,
  input  logic             hold,
  input  logic             coord_valid,
  input  logic [3:0][10:0] coord,
  input  logic             coord_eol,
  input  logic             coord_eop,
  output logic             sort_valid,
  output logic [3:0][2:0]  grid_cell,
  output logic [3:0][8:0]  channel_fraction,
  output logic [3:0][1:0]  rank,
  output logic             sort_eol,
  output logic             sort_eop
);

  // CELL AND FRACTION
  // A coordinate of 1536 or more is cell 5 with fraction 256, which reaches the top node exactly.
  logic [3:0][2:0] grid_cell_next;
  logic [3:0][8:0] part;

  for (genvar c = 0; c < 4; c++) begin : g_split
    logic saturated;

    assign saturated = coord[c][10] & coord[c][9];
    assign grid_cell_next[c] = saturated ? 3'd5 : coord[c][10:8];
    assign part[c] = saturated ? 9'd256 : {1'b0, coord[c][7:0]};
  end

  // RANKS
  // Channel b goes ahead of channel a when its fraction is larger, or equal with b earlier in C, M, Y, K.
  logic [3:0][3:0] ahead;
  logic [3:0][1:0] rank_next;

  for (genvar a = 0; a < 4; a++) begin : g_rank
    for (genvar b = 0; b < 4; b++) begin : g_pair
      if (b < a) begin : g_earlier
        assign ahead[a][b] = part[b] >= part[a];
      end else if (b > a) begin : g_later
        assign ahead[a][b] = part[b] > part[a];
      end else begin : g_self
        assign ahead[a][b] = 1'b0;
      end
    end

    assign rank_next[a] = 2'(ahead[a][0]) + 2'(ahead[a][1]) + 2'(ahead[a][2]) + 2'(ahead[a][3]);
  end

  // RANKED STAGE
  // The fractions are put in rank order in the vertex stage, which keeps the curve read, the
  // saturation and the comparisons alone in this cycle.
  logic sort_advance;
  logic sort_clk;

  assign sort_advance = ~hold & (coord_valid | sort_valid);

  clock_gate gate_sort (
    .clk         (pclk),
    .enable      (sort_advance),
    .test_enable (scan_en),
    .gated_clk   (sort_clk)
  );

  always_ff @(posedge sort_clk or negedge prst_n) begin
    if (!prst_n) begin
      sort_valid <= 1'b0;
    end else begin
      sort_valid <= coord_valid;
    end
  end

  always_ff @(posedge sort_clk) begin
    grid_cell <= grid_cell_next;
    channel_fraction <= part;
    rank <= rank_next;
    sort_eol <= coord_eol;
    sort_eop <= coord_eop;
  end

endmodule
