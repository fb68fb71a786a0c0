// Simplex vertices and their word addresses, routed to the five banks by rotation s0.
module vertex_addr (
  input  logic            pclk,
  input  logic            prst_n,
  input  logic            scan_en,
  input  logic            hold,
  input  logic            sort_valid,
  input  logic [3:0][2:0] grid_cell,
  input  logic [3:0][8:0] channel_fraction,
  input  logic [3:0][1:0] rank,
  input  logic            sort_eol,
  input  logic            sort_eop,
  output logic            vertex_valid,
  output logic [4:0][8:0] vertex_word,
  output logic [2:0]      rotation,
  output logic [3:0][8:0] vertex_fraction,
  output logic            vertex_eol,
  output logic            vertex_eop
);

  // VERTICES
  // Vertex m steps every channel whose rank is below m, so vertex 4 is the opposite corner.
  logic [4:0][2:0] vertex_bank;
  logic [4:0][8:0] word;

  for (genvar m = 0; m < 5; m++) begin : g_vertex
    logic [3:0][2:0] corner;

    if (m == 0) begin : g_corner
      assign corner = grid_cell;
    end else if (m == 4) begin : g_opposite
      for (genvar c = 0; c < 4; c++) begin : g_axis
        assign corner[c] = grid_cell[c] + 3'd1;
      end
    end else begin : g_step
      for (genvar c = 0; c < 4; c++) begin : g_axis
        assign corner[c] = grid_cell[c] + 3'(rank[c] < 2'(m));
      end
    end

    node_map map (
      .i    (corner[0]),
      .j    (corner[1]),
      .k    (corner[2]),
      .l    (corner[3]),
      .bank (vertex_bank[m]),
      .word (word[m])
    );
  end

  // BANK ROUTING
  // Bank b holds vertex (b - s0) mod 5, where s0 mod 5 is the bank of vertex 0.
  logic [2:0]      rotation_next;
  logic [4:0][8:0] bank_word;

  assign rotation_next = vertex_bank[0];

  for (genvar b = 0; b < 5; b++) begin : g_route
    always_comb begin
      case (rotation_next)
        3'd0:    bank_word[b] = word[b % 5];
        3'd1:    bank_word[b] = word[(b + 4) % 5];
        3'd2:    bank_word[b] = word[(b + 3) % 5];
        3'd3:    bank_word[b] = word[(b + 2) % 5];
        default: bank_word[b] = word[(b + 1) % 5];
      endcase
    end
  end

  // SORTED FRACTIONS
  logic [3:0][8:0] sorted;

  always_comb begin
    sorted = '0;
    for (int m = 0; m < 4; m++) begin
      for (int c = 0; c < 4; c++) begin
        if (rank[c] == 2'(m)) begin
          sorted[m] = sorted[m] | channel_fraction[c];
        end
      end
    end
  end

  // VERTEX STAGE
  logic vertex_advance;
  logic vertex_clk;

  assign vertex_advance = ~hold & (sort_valid | vertex_valid);

  clock_gate gate_vertex (
    .clk         (pclk),
    .enable      (vertex_advance),
    .test_enable (scan_en),
    .gated_clk   (vertex_clk)
  );

  always_ff @(posedge vertex_clk or negedge prst_n) begin
    if (!prst_n) begin
      vertex_valid <= 1'b0;
    end else begin
      vertex_valid <= sort_valid;
    end
  end

  always_ff @(posedge vertex_clk) begin
    vertex_word <= bank_word;
    rotation <= rotation_next;
    vertex_fraction <= sorted;
    vertex_eol <= sort_eol;
    vertex_eop <= sort_eop;
  end

endmodule
