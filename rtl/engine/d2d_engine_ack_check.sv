module d2d_engine_ack_check (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,
  input  logic [3:0]  chiplet_id,
  input  logic [1:0]  eng_index,

  input  logic [63:0] r2e_ack,
  input  logic        r2e_ack_valid,

  output logic        event_valid,
  output logic [2:0]  event_type,
  output logic [2:0]  event_peer,
  output logic [7:0]  event_peer_decoded,
  output logic [9:0]  event_seq,
  output logic [9:0]  event_tag,
  output logic        event_reset_flag,
  output logic        nak_arrived,

  output logic        crc_error,
  output logic        bad_ack
);
  import d2d_engine_pkg::*;

  logic [7:0]        source_match;
  logic [2:0]        source_peer;
  logic              header_good;
  logic [2:0][15:0]  syndrome;
  logic              input_valid;
  logic [23:0]       input_fields;
  logic [7:0]        input_peer_decoded;
  logic [2:0]        input_peer;
  logic              input_header_good;
  logic              input_nak;
  logic [2:0][15:0]  input_syndrome;
  logic              input_clk;
  logic              crc_good;

  // header decode, before the input register
  // each peer's chiplet id depends on the static chiplet id alone, so the flit's bits only compare
  for (genvar p = 0; p < 8; p++) begin : g_peer
    assign source_match[p] = r2e_ack[7:4] == peer_id(chiplet_id, 3'(p));
  end

  always_comb begin
    source_peer = '0;
    for (int p = 0; p < 8; p++) begin
      source_peer = source_peer | (source_match[p] ? 3'(p) : 3'd0);
    end
  end

  assign header_good = (r2e_ack[3:0] == chiplet_id)
                       && (r2e_ack[9:8] == eng_index)
                       && (r2e_ack[11:10] == 2'd3)
                       && (source_match != 8'd0)
                       && (r2e_ack[14:12] <= ACK_TYPE_SYNC_ACK);

  // crc-16 syndrome in three slices, before the input register; the flit is good when they cancel
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      syndrome[0][j] = ^(r2e_ack[15:0] & CRC16_MASKS[j][15:0]);
      syndrome[1][j] = ^(r2e_ack[31:16] & CRC16_MASKS[j][31:16]);
      syndrome[2][j] = CRC16_INITIAL_TERM[j] ^ r2e_ack[48+j] ^ (^(r2e_ack[47:32] & CRC16_MASKS[j][47:32]));
    end
  end

  // input register
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= r2e_ack_valid;
    end
  end

  d2d_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (r2e_ack_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_fields <= r2e_ack[35:12];
    input_peer_decoded <= source_match;
    input_peer <= source_peer;
    input_header_good <= header_good;
    input_nak <= r2e_ack[14:12] == ACK_TYPE_NAK;
    input_syndrome <= syndrome;
  end

  // check
  assign crc_good = (input_syndrome[0] ^ input_syndrome[1] ^ input_syndrome[2]) == 16'd0;

  assign crc_error = input_valid && !crc_good;
  assign bad_ack = input_valid && crc_good && !input_header_good;
  assign event_valid = input_valid && crc_good && input_header_good;
  assign event_type = input_fields[2:0];
  assign event_peer = input_peer;
  assign event_peer_decoded = input_peer_decoded;
  assign event_seq = input_fields[13:4];
  assign event_tag = input_fields[23:14];
  assign event_reset_flag = input_fields[3];

  // a nak stops the injection pick in its check cycle, before its crc and range are known
  assign nak_arrived = input_valid && input_header_good && input_nak;
endmodule
