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
  output logic [9:0]  event_seq,
  output logic [9:0]  event_tag,
  output logic        event_reset_flag,
  output logic        nak_arrived,

  output logic        crc_error,
  output logic        bad_ack
);
  import d2d_engine_pkg::*;

  logic [3:0]  id_peer [16];
  logic [3:0]  source;
  logic        header_good;
  logic        input_valid;
  logic [63:0] input_ack;
  logic [2:0]  input_peer;
  logic        input_header_good;
  logic        input_nak;
  logic        input_clk;
  logic        crc_good;

  // header decode, before the input register
  // the table depends on the static chiplet id alone, so the flit's own bits only select
  for (genvar id = 0; id < 16; id++) begin : g_id
    assign id_peer[id] = peer_lookup(chiplet_id, 4'(id));
  end

  assign source = id_peer[r2e_ack[7:4]];
  assign header_good = (r2e_ack[3:0] == chiplet_id)
                       && (r2e_ack[9:8] == eng_index)
                       && (r2e_ack[11:10] == 2'd3)
                       && source[3]
                       && (r2e_ack[14:12] <= ACK_TYPE_SYNC_ACK);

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
    input_ack <= r2e_ack;
    input_peer <= source[2:0];
    input_header_good <= header_good;
    input_nak <= r2e_ack[14:12] == ACK_TYPE_NAK;
  end

  // check
  assign crc_good = crc16_of(input_ack[47:0]) == input_ack[63:48];

  assign crc_error = input_valid && !crc_good;
  assign bad_ack = input_valid && crc_good && !input_header_good;
  assign event_valid = input_valid && crc_good && input_header_good;
  assign event_type = input_ack[14:12];
  assign event_peer = input_peer;
  assign event_seq = input_ack[25:16];
  assign event_tag = input_ack[35:26];
  assign event_reset_flag = input_ack[15];

  // a nak stops the injection pick in its check cycle, before its crc and range are known
  assign nak_arrived = input_valid && input_header_good && input_nak;
endmodule
