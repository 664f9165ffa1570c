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
  assign rst_core_n = scan_mode ? rst_n : rst_core_sync_n;
  assign rst_ctl_n = scan_mode ? ctl_rst_n : rst_ctl_sync_n;

endmodule
