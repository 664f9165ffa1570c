module d2d_top_reset (
  input  logic clk_core,
  input  logic clk_ctl,
  input  logic rst_n,
  input  logic ctl_rst_n,
  input  logic scan_mode,
  output logic rst_core_n,
  output logic rst_ctl_n
);

  logic rst_core_sync_n;
  logic rst_ctl_sync_n;

  // release synchronizers
  d2d_sync_2ff u_core_sync (
    .clk (clk_core),
    .d   (rst_n),
    .q   (rst_core_sync_n)
  );

  d2d_sync_2ff u_ctl_sync (
    .clk (clk_ctl),
    .d   (ctl_rst_n),
    .q   (rst_ctl_sync_n)
  );

  // shift mode takes the resets from the pins
  d2d_test_mux u_core_bypass (
    .functional  (rst_core_sync_n),
    .test        (rst_n),
    .select_test (scan_mode),
    .selected    (rst_core_n)
  );

  d2d_test_mux u_ctl_bypass (
    .functional  (rst_ctl_sync_n),
    .test        (ctl_rst_n),
    .select_test (scan_mode),
    .selected    (rst_ctl_n)
  );

endmodule
