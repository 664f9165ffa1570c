module d2d_engine_crc32_partial (
  input  logic [511:0]     flit,
  output logic [3:0][31:0] partial
);
  import d2d_engine_pkg::*;

  // share of each 128-bit slice in the crc, combined by an exclusive or in the next stage
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 32; j++) begin
        partial[k][j] = ^(flit[128*k +: 128] & CRC32_MASKS[j][128*k +: 128]);
      end
    end
  end
endmodule
