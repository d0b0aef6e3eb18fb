// One bit of the metal stepping: a tie-high and a tie-low cell side by side, the bit on one of
// them. Synthesis keeps both cells, so a metal-only change can move the bit to the other.
module revision_cell #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  (* keep *)
  sg13g2_tiehi u_high (
    .L_HI (high)
  );

  (* keep *)
  sg13g2_tielo u_low (
    .L_LO (low)
  );

  assign value = VALUE ? high : low;

endmodule
