// Tie cell
module xtc_tie #(
  parameter bit VALUE = 1'b0
) (
  output logic tie
);

  logic high;
  logic low;

  sky130_fd_sc_hd__conb_1 u_cell (
    .HI (high),
    .LO (low)
  );

  // Take the bit from one pin and leave the other open. A change of the
  // value is then a change of this cell's metal alone.
  assign tie = VALUE ? high : low;

endmodule
