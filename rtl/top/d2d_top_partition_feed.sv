module d2d_top_partition_feed (
  input  logic clk,
  input  logic rst_core_n,
  input  logic ctl_phase_core,
  output logic rst_sync_n,
  output logic ctl_phase
);

  logic rst_stage_n;
  logic phase_stage;

  always_ff @(posedge clk) begin
    rst_stage_n <= rst_core_n;
    rst_sync_n <= rst_stage_n;
  end

  always_ff @(posedge clk) begin
    phase_stage <= ctl_phase_core;
    ctl_phase <= phase_stage;
  end

endmodule
