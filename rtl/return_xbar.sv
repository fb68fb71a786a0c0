// Return crossbar, puts the bank read data into vertex slot order by rotation s0.
module return_xbar (
  input  logic             pclk,
  input  logic             prst_n,
  input  logic             scan_en,
  input  logic             hold,
  input  logic             read_valid,
  input  logic [4:0][59:0] read_data,
  input  logic [4:0][4:0]  read_select,
  input  logic [3:0][8:0]  read_fraction,
  input  logic             read_eol,
  input  logic             read_eop,
  output logic             slot_valid,
  output logic [4:0][59:0] slot_data,
  output logic [1:0][3:0][8:0] slot_fraction,
  output logic             slot_eol,
  output logic             slot_eop
);

  // SLOT SELECT
  // Vertex m was read from bank (s0 + m) mod 5; read_select[m] holds s0 one-hot, one register copy for each slot.
  logic [4:0][59:0] slot_next;

  for (genvar m = 0; m < 5; m++) begin : g_slot
    always_comb begin
      slot_next[m] = '0;
      for (int k = 0; k < 5; k++) begin
        slot_next[m] = slot_next[m] | ({60{read_select[m][k]}} & read_data[(m + k) % 5]);
      end
    end
  end

  // SLOT STAGE
  logic slot_advance;
  logic slot_clk;

  assign slot_advance = ~hold & (read_valid | slot_valid);

  clock_gate gate_slot (
    .clk         (pclk),
    .enable      (slot_advance),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge prst_n) begin
    if (!prst_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= read_valid;
    end
  end

  always_ff @(posedge slot_clk) begin
    slot_data <= slot_next;
    slot_eol <= read_eol;
    slot_eop <= read_eop;
  end

  // FRACTION COPIES
  // One copy of the fractions for each lane group, north (lanes 0 to 2) and south (3 to 5). A single copy drove all
  // six lanes' multipliers and was the worst setup path, so the copies are kept from being merged.
  for (genvar g = 0; g < 2; g++) begin : g_fraction
    (* keep *) logic [3:0][8:0] fraction;

    (* keep *)
    always_ff @(posedge slot_clk) begin
      fraction <= read_fraction;
    end

    assign slot_fraction[g] = fraction;
  end

endmodule
