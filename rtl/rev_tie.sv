// Revision code driven by tie cells.
module rev_tie (
  output logic [3:0] rev
);

  // Every bit has an unloaded tie-high beside its tie-low, so that a metal-only change can move the
  // bit to the tie-high without adding a cell.
  (* keep *) logic [3:0] spare_high;

  for (genvar i = 0; i < 4; i++) begin : tie_bit
    sg13g2_tielo tie_low (
      .L_LO (rev[i])
    );

    (* keep *) sg13g2_tiehi tie_high (
      .L_HI (spare_high[i])
    );
  end

endmodule
