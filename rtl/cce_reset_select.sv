// Test-mode reset select

// Gives the synchronized release in functional mode and the reset pin in
// test mode, through one kit cell, so that synthesis cannot merge the pin into
// the logic behind it. With test_mode held at 0 the pin's term of the cell is
// cut by case analysis, and the reset pin then reaches only the synchronizers.
module cce_reset_select (
  input  logic test_mode,
  input  logic pin_n,
  input  logic release_n,
  output logic reset_n
);

  AO22x1_ASAP7_75t_L u_cell (
    .A1 (test_mode),
    .A2 (pin_n),
    .B1 (!test_mode),
    .B2 (release_n),
    .Y  (reset_n)
  );

endmodule
