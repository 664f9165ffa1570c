module d2d_test_mux (
  input  logic functional,
  input  logic test,
  input  logic select_test,
  output logic selected
);

  logic select_functional;

  // the kit has no multiplexer cell, so an AO22 fed with the select and its complement
  // passes either input through one non-inverting stage. as a kit cell it keeps this
  // form through synthesis, so case analysis on the select cuts the unused input.
  INVx1_ASAP7_75t_R u_select_inverter (
    .A (select_test),
    .Y (select_functional)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (functional),
    .A2 (select_functional),
    .B1 (test),
    .B2 (select_test),
    .Y  (selected)
  );

endmodule
