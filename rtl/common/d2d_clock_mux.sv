module d2d_clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  // the select is static in each mode, so the and-or hazard never meets a running clock
  d2d_test_mux u_mux (
    .functional  (clk_functional),
    .test        (clk_test),
    .select_test (select_test),
    .selected    (clk_out)
  );

endmodule
