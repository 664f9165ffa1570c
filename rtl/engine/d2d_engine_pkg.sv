package d2d_engine_pkg;

  localparam logic [31:0] CRC32_POLYNOMIAL = 32'h04C1_1DB7;
  localparam logic [15:0] CRC16_POLYNOMIAL = 16'h1021;

  localparam logic [2:0] ACK_TYPE_ACK       = 3'd0;
  localparam logic [2:0] ACK_TYPE_NAK       = 3'd1;
  localparam logic [2:0] ACK_TYPE_NOT_READY = 3'd2;
  localparam logic [2:0] ACK_TYPE_SYNC      = 3'd3;
  localparam logic [2:0] ACK_TYPE_SYNC_ACK  = 3'd4;

  // position of a valid chiplet id among all nine, x * 3 + y
  function automatic logic [3:0] chiplet_rank(input logic [3:0] id);
    return {1'b0, id[3:2], 1'b0} + {2'b00, id[3:2]} + {2'b00, id[1:0]};
  endfunction

  function automatic logic chiplet_valid(input logic [3:0] id);
    return (id[3:2] != 2'd3) && (id[1:0] != 2'd3);
  endfunction

  // peer index of a chiplet id, valid when the id is another valid chiplet
  function automatic logic [3:0] peer_lookup(input logic [3:0] own_id, input logic [3:0] id);
    logic [3:0] rank;
    logic       above_own;
    logic       valid;
    rank = chiplet_rank(id);
    above_own = chiplet_rank(own_id) < rank;
    valid = chiplet_valid(id) && (id != own_id);
    return {valid, 3'(rank - {3'b000, above_own})};
  endfunction

  // chiplet id of a peer index
  function automatic logic [3:0] peer_id(input logic [3:0] own_id, input logic [2:0] index);
    logic [3:0] rank;
    rank = {1'b0, index};
    if (rank >= chiplet_rank(own_id)) begin
      rank = rank + 4'd1;
    end
    case (rank)
      4'd0:    return 4'd0;
      4'd1:    return 4'd1;
      4'd2:    return 4'd2;
      4'd3:    return 4'd4;
      4'd4:    return 4'd5;
      4'd5:    return 4'd6;
      4'd6:    return 4'd8;
      4'd7:    return 4'd9;
      default: return 4'd10;
    endcase
  endfunction

  // crc-32 dependency of each register bit on the flit bits, fed from bit 511 down, field 63:32 as zero
  function automatic logic [31:0][511:0] crc32_masks();
    logic [31:0][511:0] state;
    logic [511:0]       feedback;
    for (int j = 0; j < 32; j++) begin
      state[j] = '0;
    end
    for (int i = 511; i >= 0; i--) begin
      feedback = state[31];
      if (i < 32 || i > 63) begin
        feedback[i] = ~feedback[i];
      end
      for (int j = 31; j > 0; j--) begin
        state[j] = CRC32_POLYNOMIAL[j] ? (state[j-1] ^ feedback) : state[j-1];
      end
      state[0] = feedback;
    end
    return state;
  endfunction

  // crc-32 of an all-zero flit, the share of the initial value
  function automatic logic [31:0] crc32_initial_term();
    logic [31:0] state;
    state = 32'hFFFF_FFFF;
    for (int i = 0; i < 512; i++) begin
      state = state[31] ? ({state[30:0], 1'b0} ^ CRC32_POLYNOMIAL) : {state[30:0], 1'b0};
    end
    return state;
  endfunction

  // crc-16 dependency of each register bit on the ack flit bits, field 63:48 as zero
  function automatic logic [15:0][63:0] crc16_masks();
    logic [15:0][63:0] state;
    logic [63:0]       feedback;
    state = '0;
    for (int i = 63; i >= 0; i--) begin
      feedback = state[15];
      if (i < 48) begin
        feedback[i] = ~feedback[i];
      end
      for (int j = 15; j > 0; j--) begin
        state[j] = CRC16_POLYNOMIAL[j] ? (state[j-1] ^ feedback) : state[j-1];
      end
      state[0] = feedback;
    end
    return state;
  endfunction

  function automatic logic [15:0] crc16_initial_term();
    logic [15:0] state;
    state = 16'hFFFF;
    for (int i = 0; i < 64; i++) begin
      state = state[15] ? ({state[14:0], 1'b0} ^ CRC16_POLYNOMIAL) : {state[14:0], 1'b0};
    end
    return state;
  endfunction

  localparam logic [31:0][511:0] CRC32_MASKS = crc32_masks();
  localparam logic [31:0]        CRC32_INITIAL_TERM = crc32_initial_term();
  localparam logic [15:0][63:0]  CRC16_MASKS = crc16_masks();
  localparam logic [15:0]        CRC16_INITIAL_TERM = crc16_initial_term();

  function automatic logic [15:0] crc16_of(input logic [47:0] fields);
    logic [15:0] crc;
    for (int j = 0; j < 16; j++) begin
      crc[j] = CRC16_INITIAL_TERM[j] ^ (^(fields & CRC16_MASKS[j][47:0]));
    end
    return crc;
  endfunction

endpackage
