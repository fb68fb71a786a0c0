// Bank and word address of grid node (i, j, k, l), shared by the pipeline and the table port.
module node_map (
  input  logic [2:0] i,
  input  logic [2:0] j,
  input  logic [2:0] k,
  input  logic [2:0] l,
  output logic [2:0] bank,
  output logic [8:0] word
);

  function automatic logic [2:0] residue(input logic [4:0] value);
    logic [4:0] rest;
    rest = value;
    if (rest >= 5'd15) begin
      rest = rest - 5'd15;
    end
    if (rest >= 5'd10) begin
      rest = rest - 5'd10;
    end
    if (rest >= 5'd5) begin
      rest = rest - 5'd5;
    end
    return rest[2:0];
  endfunction

  // RESIDUES
  logic [2:0] plane_residue;
  logic [2:0] row_residue;

  assign bank = residue(5'(i) + 5'(j) + 5'(k) + 5'(l));
  assign plane_residue = residue(5'(j) + 5'(k) + 5'(l));
  assign row_residue = residue(5'(k) + 5'(l));

  // EARLIER NODES OF THE SAME RESIDUE
  // TA counts the nodes of the earlier j planes, TB those of the earlier k rows in the plane.
  logic [5:0] plane_count;
  logic [3:0] row_count;

  always_comb begin
    case ({j, plane_residue})
      {3'd1, 3'd0}: plane_count = 6'd10;
      {3'd1, 3'd1}: plane_count = 6'd11;
      {3'd1, 3'd2}: plane_count = 6'd10;
      {3'd1, 3'd3}: plane_count = 6'd9;
      {3'd1, 3'd4}: plane_count = 6'd9;
      {3'd2, 3'd0}: plane_count = 6'd19;
      {3'd2, 3'd1}: plane_count = 6'd21;
      {3'd2, 3'd2}: plane_count = 6'd21;
      {3'd2, 3'd3}: plane_count = 6'd19;
      {3'd2, 3'd4}: plane_count = 6'd18;
      {3'd3, 3'd0}: plane_count = 6'd28;
      {3'd3, 3'd1}: plane_count = 6'd30;
      {3'd3, 3'd2}: plane_count = 6'd31;
      {3'd3, 3'd3}: plane_count = 6'd30;
      {3'd3, 3'd4}: plane_count = 6'd28;
      {3'd4, 3'd0}: plane_count = 6'd38;
      {3'd4, 3'd1}: plane_count = 6'd39;
      {3'd4, 3'd2}: plane_count = 6'd40;
      {3'd4, 3'd3}: plane_count = 6'd40;
      {3'd4, 3'd4}: plane_count = 6'd39;
      {3'd5, 3'd0}: plane_count = 6'd49;
      {3'd5, 3'd1}: plane_count = 6'd49;
      {3'd5, 3'd2}: plane_count = 6'd49;
      {3'd5, 3'd3}: plane_count = 6'd49;
      {3'd5, 3'd4}: plane_count = 6'd49;
      {3'd6, 3'd0}: plane_count = 6'd59;
      {3'd6, 3'd1}: plane_count = 6'd60;
      {3'd6, 3'd2}: plane_count = 6'd59;
      {3'd6, 3'd3}: plane_count = 6'd58;
      {3'd6, 3'd4}: plane_count = 6'd58;
      default:      plane_count = 6'd0;
    endcase
  end

  always_comb begin
    case ({k, row_residue})
      {3'd1, 3'd0}: row_count = 4'd2;
      {3'd1, 3'd1}: row_count = 4'd2;
      {3'd1, 3'd2}: row_count = 4'd1;
      {3'd1, 3'd3}: row_count = 4'd1;
      {3'd1, 3'd4}: row_count = 4'd1;
      {3'd2, 3'd0}: row_count = 4'd3;
      {3'd2, 3'd1}: row_count = 4'd4;
      {3'd2, 3'd2}: row_count = 4'd3;
      {3'd2, 3'd3}: row_count = 4'd2;
      {3'd2, 3'd4}: row_count = 4'd2;
      {3'd3, 3'd0}: row_count = 4'd4;
      {3'd3, 3'd1}: row_count = 4'd5;
      {3'd3, 3'd2}: row_count = 4'd5;
      {3'd3, 3'd3}: row_count = 4'd4;
      {3'd3, 3'd4}: row_count = 4'd3;
      {3'd4, 3'd0}: row_count = 4'd5;
      {3'd4, 3'd1}: row_count = 4'd6;
      {3'd4, 3'd2}: row_count = 4'd6;
      {3'd4, 3'd3}: row_count = 4'd6;
      {3'd4, 3'd4}: row_count = 4'd5;
      {3'd5, 3'd0}: row_count = 4'd7;
      {3'd5, 3'd1}: row_count = 4'd7;
      {3'd5, 3'd2}: row_count = 4'd7;
      {3'd5, 3'd3}: row_count = 4'd7;
      {3'd5, 3'd4}: row_count = 4'd7;
      {3'd6, 3'd0}: row_count = 4'd9;
      {3'd6, 3'd1}: row_count = 4'd9;
      {3'd6, 3'd2}: row_count = 4'd8;
      {3'd6, 3'd3}: row_count = 4'd8;
      {3'd6, 3'd4}: row_count = 4'd8;
      default:      row_count = 4'd0;
    endcase
  end

  // WORD
  logic [8:0] volume_base;

  assign volume_base = 9'd70 * 9'(i);
  assign word = volume_base + 9'(plane_count) + 9'(row_count) + 9'(l >= 3'd5);

endmodule
