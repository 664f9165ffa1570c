module d2d_top_clock_root (
  input  logic clk,
  input  logic ctl_rst_n,
  input  logic scan_mode,
  output logic clk_ctl,
  output logic ctl_phase
);

  logic ctl_rst_core_n;
  logic ctl_rst_previous_n;
  logic ctl_rst_asserted;
  logic divider_clear;
  logic divider;
  logic divided_clock;

  // control reset on the core clock
  d2d_sync_2ff u_ctl_reset_sync (
    .clk (clk),
    .d   (ctl_rst_n),
    .q   (ctl_rst_core_n)
  );

  // one-cycle clear after the assertion of the control reset
  assign ctl_rst_asserted = ctl_rst_previous_n & ~ctl_rst_core_n;

  always_ff @(posedge clk) begin
    ctl_rst_previous_n <= ctl_rst_core_n;
    divider_clear <= ctl_rst_asserted;
  end

  // the phase looks one cycle ahead at the clear, so it is high only before a rising edge
  always_ff @(posedge clk) begin
    divider <= ~divider & ~divider_clear;
    ctl_phase <= (divider | divider_clear) & ~ctl_rst_asserted;
  end

  // clk_ctl is generated on the buffer output
  d2d_clock_buffer u_ctl_buffer (
    .clk_in  (divider),
    .clk_out (divided_clock)
  );

  // shift mode clocks the control domain from clk
  d2d_clock_mux u_ctl_mux (
    .clk_functional (divided_clock),
    .clk_test       (clk),
    .select_test    (scan_mode),
    .clk_out        (clk_ctl)
  );

endmodule
