module d2d_engine_stamp (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,
  input  logic [3:0]   chiplet_id,
  input  logic [1:0]   eng_index,

  input  logic         advance,
  input  logic         pick_valid,
  input  logic [2:0]   pick_dest,
  input  logic [9:0]   pick_seq,
  input  logic [463:0] pick_image,

  output logic         stage1_valid,
  output logic         stamped_valid,
  output logic [2:0]   stamped_dest,
  output logic [511:0] stamped_flit
);
  import d2d_engine_pkg::*;

  logic [479:0]     stage1_flit;
  logic [2:0]       stage1_dest;
  logic             stage1_clk;
  logic [3:0][31:0] stage1_partial;

  logic [479:0]     stage2_flit;
  logic [2:0]       stage2_dest;
  logic [3:0][31:0] stage2_partial;
  logic             stage2_clk;
  logic [31:0]      stage2_crc;

  // stage 1: header fields
  // both stages hold while the stamped flit waits for a credit; a pick comes only with advance
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      stage1_valid <= 1'b0;
      stamped_valid <= 1'b0;
    end else if (advance) begin
      stage1_valid <= pick_valid;
      stamped_valid <= stage1_valid;
    end
  end

  d2d_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (pick_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_flit <= {pick_image[463:16], pick_image[15:6], pick_seq, pick_image[5:4], eng_index, chiplet_id, pick_image[3:0]};
    stage1_dest <= pick_dest;
  end

  // stage 1: slice crcs
  d2d_engine_crc32_partial u_crc32 (
    .flit    ({stage1_flit[479:32], 32'h0, stage1_flit[31:0]}),
    .partial (stage1_partial)
  );

  // stage 2: final crc
  d2d_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid && advance),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_flit <= stage1_flit;
    stage2_dest <= stage1_dest;
    stage2_partial <= stage1_partial;
  end

  assign stage2_crc = CRC32_INITIAL_TERM ^ stage2_partial[0] ^ stage2_partial[1] ^ stage2_partial[2] ^ stage2_partial[3];
  assign stamped_dest = stage2_dest;
  assign stamped_flit = {stage2_flit[479:32], stage2_crc, stage2_flit[31:0]};
endmodule
