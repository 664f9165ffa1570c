package d2d_ref_pkg;

  typedef bit [511:0] flit_t;
  typedef bit [63:0] ack_t;

  localparam int WINDOW = 32;
  localparam int SEQ_MODULO = 1024;
  localparam int NUM_PORTS = 4;
  localparam int NUM_ENGINES = 4;
  localparam int NUM_DESTINATIONS = 8;

  // ports in register order, plus the local engines and the drop rule
  localparam int PORT_N = 0;
  localparam int PORT_E = 1;
  localparam int PORT_S = 2;
  localparam int PORT_W = 3;
  localparam int ROUTE_LOCAL = 4;
  localparam int ROUTE_DROP = 5;

  localparam bit [2:0] TYPE_ACK = 3'd0;
  localparam bit [2:0] TYPE_NAK = 3'd1;
  localparam bit [2:0] TYPE_NAK_NOT_READY = 3'd2;
  localparam bit [2:0] TYPE_SYNC = 3'd3;
  localparam bit [2:0] TYPE_SYNC_ACK = 3'd4;

  localparam bit [1:0] ACK_CLASS = 2'd3;

  // a NAK at the ingress pins is checked within the ack return limit of 9 edges, and a flit
  // that a replay reads in the cycle of that check reaches the egress pins 7 edges later
  // (Dolomite-D2D plan, section "Latency budgets"); a replay that the NAK stops sends no flit
  // after that
  localparam int NAK_STOP_EDGES = 9 + 7;

  // engine counter indexes
  localparam int COUNTER_CRC_ERRORS = 0;
  localparam int COUNTER_ACK_CRC_ERRORS = 1;
  localparam int COUNTER_SEQ_DROPS = 2;
  localparam int COUNTER_REPLAYS = 3;
  localparam int COUNTER_TIMEOUTS = 4;
  localparam int COUNTER_LOST_FLITS = 5;
  localparam int COUNTER_BAD_ACKS = 6;
  localparam int COUNTER_FIFO_DROPS = 7;
  localparam int COUNTER_CLUSTER_DROPS = 8;
  localparam int NUM_COUNTERS = 9;

  typedef struct packed {
    bit [31:0] crc;
    bit [9:0] reserved;
    bit [9:0] seq;
    bit [1:0] class_id;
    bit [1:0] engine;
    bit [3:0] source;
    bit [3:0] destination;
  } header_t;

  typedef struct packed {
    bit [15:0] crc;
    bit [11:0] reserved;
    bit [9:0] tag;
    bit [9:0] seq;
    bit reset_flag;
    bit [2:0] ack_type;
    bit [1:0] class_id;
    bit [1:0] engine;
    bit [3:0] source;
    bit [3:0] destination;
  } ack_fields_t;

  // each function is compiled once rather than expanded at every call, which kept the
  // simulator's build to minutes
  function automatic bit [31:0] crc32_bits(bit [31:0] crc, bit [511:0] data, int count);
    /* verilator no_inline_task */
    for (int i = count - 1; i >= 0; i--) begin
      bit feedback = crc[31] ^ data[i];
      crc = crc << 1;
      if (feedback)
        crc ^= 32'h04C11DB7;
    end
    return crc;
  endfunction

  // data flit crc: bits 511 down to 0, crc field taken as zero
  function automatic bit [31:0] flit_crc(flit_t flit);
    /* verilator no_inline_task */
    flit[63:32] = '0;
    return crc32_bits(32'hFFFFFFFF, flit, 512);
  endfunction

  function automatic bit [15:0] crc16_bits(bit [15:0] crc, bit [63:0] data, int count);
    /* verilator no_inline_task */
    for (int i = count - 1; i >= 0; i--) begin
      bit feedback = crc[15] ^ data[i];
      crc = crc << 1;
      if (feedback)
        crc ^= 16'h1021;
    end
    return crc;
  endfunction

  function automatic bit [15:0] ack_crc(ack_t ack);
    /* verilator no_inline_task */
    ack[63:48] = '0;
    return crc16_bits(16'hFFFF, ack, 64);
  endfunction

  // standard check values over the ascii string 123456789
  function automatic bit crc_self_test();
    /* verilator no_inline_task */
    bit [71:0] text = 72'h313233343536373839;
    return crc32_bits(32'hFFFFFFFF, 512'(text), 72) == 32'h0376E6E7 &&
           crc16_bits(crc16_bits(16'hFFFF, text[71:8], 64), 64'(text[7:0]), 8) == 16'h29B1;
  endfunction

  function automatic header_t flit_header(flit_t flit);
    /* verilator no_inline_task */
    return header_t'(flit[63:0]);
  endfunction

  function automatic flit_t seal_flit(flit_t flit);
    /* verilator no_inline_task */
    flit[63:32] = flit_crc(flit);
    return flit;
  endfunction

  function automatic bit flit_crc_good(flit_t flit);
    /* verilator no_inline_task */
    return flit[63:32] == flit_crc(flit);
  endfunction

  function automatic flit_t make_flit(bit [3:0] destination, bit [3:0] source, bit [1:0] engine,
                                      bit [1:0] class_id, bit [9:0] seq, bit [9:0] reserved,
                                      bit [447:0] payload);
    /* verilator no_inline_task */
    header_t header;
    header.crc = '0;
    header.reserved = reserved;
    header.seq = seq;
    header.class_id = class_id;
    header.engine = engine;
    header.source = source;
    header.destination = destination;
    return seal_flit({payload, 64'(header)});
  endfunction

  function automatic ack_fields_t ack_fields(ack_t ack);
    /* verilator no_inline_task */
    return ack_fields_t'(ack);
  endfunction

  function automatic ack_t make_ack(bit [3:0] destination, bit [3:0] source, bit [1:0] engine,
                                    bit [2:0] ack_type, bit [9:0] seq, bit reset_flag = 0,
                                    bit [9:0] tag = '0);
    /* verilator no_inline_task */
    ack_fields_t fields;
    ack_t ack;
    fields = '0;
    fields.destination = destination;
    fields.source = source;
    fields.engine = engine;
    fields.class_id = ACK_CLASS;
    fields.ack_type = ack_type;
    fields.reset_flag = reset_flag;
    fields.seq = seq;
    fields.tag = tag;
    ack = ack_t'(fields);
    ack[63:48] = ack_crc(ack);
    return ack;
  endfunction

  function automatic bit ack_crc_good(ack_t ack);
    /* verilator no_inline_task */
    return ack[63:48] == ack_crc(ack);
  endfunction

  function automatic string ack_text(ack_t ack);
    /* verilator no_inline_task */
    ack_fields_t f = ack_fields(ack);
    string names[8] = '{"ACK", "NAK", "NAK-NR", "SYNC", "SYNC-ACK", "TYPE5", "TYPE6", "TYPE7"};
    return $sformatf("%s(%0d) %0d->%0d eng %0d flag %0d tag %0d", names[f.ack_type], f.seq,
                     f.source, f.destination, f.engine, f.reset_flag, f.tag);
  endfunction

  function automatic string port_name(int port);
    /* verilator no_inline_task */
    case (port)
      PORT_N: return "n";
      PORT_E: return "e";
      PORT_S: return "s";
      PORT_W: return "w";
      ROUTE_LOCAL: return "local";
      default: return "drop";
    endcase
  endfunction

  function automatic bit valid_id(bit [3:0] id);
    /* verilator no_inline_task */
    return id[3:2] != 2'd3 && id[1:0] != 2'd3;
  endfunction

  // x first, then y; local when both match
  function automatic int route(bit [3:0] own, bit [3:0] destination);
    /* verilator no_inline_task */
    if (destination[3:2] > own[3:2])
      return PORT_E;
    if (destination[3:2] < own[3:2])
      return PORT_W;
    if (destination[1:0] > own[1:0])
      return PORT_N;
    if (destination[1:0] < own[1:0])
      return PORT_S;
    return ROUTE_LOCAL;
  endfunction

  // route of a flit that entered at a d2d port, with the drop rule
  function automatic int ingress_route(bit [3:0] own, int entry, bit [3:0] destination);
    /* verilator no_inline_task */
    int exit_port;
    if (!valid_id(destination))
      return ROUTE_DROP;
    exit_port = route(own, destination);
    if (exit_port == entry)
      return ROUTE_DROP;
    if ((entry == PORT_N || entry == PORT_S) && (exit_port == PORT_E || exit_port == PORT_W))
      return ROUTE_DROP;
    return exit_port;
  endfunction

  // destination index 0..7: the other valid ids in ascending order
  function automatic bit [3:0] destination_id(bit [3:0] own, int index);
    /* verilator no_inline_task */
    int count = 0;
    for (int id = 0; id < 16; id++) begin
      if (valid_id(4'(id)) && 4'(id) != own) begin
        if (count == index)
          return 4'(id);
        count++;
      end
    end
    return 4'hF;
  endfunction

  function automatic int destination_index(bit [3:0] own, bit [3:0] id);
    /* verilator no_inline_task */
    for (int index = 0; index < NUM_DESTINATIONS; index++)
      if (destination_id(own, index) == id)
        return index;
    return -1;
  endfunction

  function automatic bit [9:0] seq_add(bit [9:0] seq, int amount);
    /* verilator no_inline_task */
    return 10'((int'(seq) + amount) % SEQ_MODULO + SEQ_MODULO);
  endfunction

  function automatic int seq_distance(bit [9:0] to, bit [9:0] from);
    /* verilator no_inline_task */
    return int'(10'(to - from));
  endfunction

  // n in [low, high] on the sequence circle, with high at most 1023 past low
  function automatic bit seq_between(bit [9:0] n, bit [9:0] low, bit [9:0] high);
    /* verilator no_inline_task */
    return seq_distance(n, low) <= seq_distance(high, low);
  endfunction

endpackage
