module d2d_engine_rx_crc (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,
  input  logic [3:0]   chiplet_id,

  input  logic [511:0] r2e_flit,
  input  logic         r2e_valid,

  output logic         checked_valid,
  output logic         checked_good,
  output logic [3:0]   checked_source,
  output logic [511:0] checked_flit
);
  import d2d_engine_pkg::*;

  logic             input_valid;
  logic [511:0]     input_flit;
  logic             input_clk;
  logic [3:0][31:0] input_partial;

  logic             stage1_valid;
  logic [511:0]     stage1_flit;
  logic [3:0][31:0] stage1_partial;
  logic             stage1_clk;
  logic [31:0]      stage1_crc;
  logic             checked_clk;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      input_valid <= 1'b0;
      stage1_valid <= 1'b0;
      checked_valid <= 1'b0;
    end else begin
      input_valid <= r2e_valid;
      stage1_valid <= input_valid;
      checked_valid <= stage1_valid;
    end
  end

  // input register
  d2d_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (r2e_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_flit <= r2e_flit;
  end

  // stage 1: slice crcs
  d2d_engine_crc32_partial u_crc32 (
    .flit    (input_flit),
    .partial (input_partial)
  );

  d2d_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (input_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_flit <= input_flit;
    stage1_partial <= input_partial;
  end

  // stage 2: compare
  assign stage1_crc = CRC32_INITIAL_TERM ^ stage1_partial[0] ^ stage1_partial[1] ^ stage1_partial[2] ^ stage1_partial[3];

  d2d_clock_gate u_checked_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (checked_clk)
  );

  always_ff @(posedge checked_clk) begin
    checked_flit <= stage1_flit;
    checked_good <= stage1_crc == stage1_flit[63:32];
    checked_source <= peer_lookup(chiplet_id, stage1_flit[7:4]);
  end
endmodule
