package d2d_scoreboard_pkg;

  import d2d_ref_pkg::*;
  import d2d_ref_stream_pkg::*;
  import d2d_ref_peer_pkg::*;
  import d2d_ref_mirror_pkg::*;

  typedef struct {
    flit_t flit;
    int entry;
    int cycle;
  } transit_flit_t;

  typedef struct {
    ack_t ack;
    int entry;
    int cycle;
  } transit_ack_t;

  // a fault on the link between an adapter and the peers behind it
  typedef struct {
    int port;
    bit to_block;
    bit ack_lane;
    int source;
    int destination;
    int ack_type;
    int seq;
    int skip;
    int count;
    bit corrupt;
    bit hold;
  } fault_t;

  localparam int ORDER_TOGETHER = 0;
  localparam int ORDER_DATA_FIRST = 1;
  localparam int ORDER_ADDRESS_FIRST = 2;

  typedef struct {
    bit write;
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0] strobe;
    int order;
    bit together;
  } axil_request_t;

  typedef struct {
    bit write;
    bit [11:0] address;
    bit [1:0] resp;
    bit [31:0] data;
    int accept_edge;
    int cycle;
  } axil_response_t;

  localparam int ANY = -1;
  localparam int ADAPTER_DATA_PLACES = 16;
  localparam int ADAPTER_ACK_PLACES = 8;
  localparam int BLOCK_DATA_CREDITS = 64;
  localparam int BLOCK_ACK_CREDITS = 8;
  // the engines' injection queues: NUM_INJ_QUEUES of d2d_engine, which the top does not
  // override; destination d uses queue d mod NUM_INJ_QUEUES
  localparam int NUM_INJ_QUEUES = 3;

  int cycle;
  int errors;
  bit trace;
  bit checks_on;
  bit [3:0] own_id = 4'd5;

  d2d_ref_peer peers[NUM_DESTINATIONS][NUM_ENGINES];
  d2d_ref_mirror mirrors[NUM_DESTINATIONS][NUM_ENGINES];

  // test-driven injections at each d2d port, sent ahead of the peers
  flit_t inject_data[NUM_PORTS][$];
  ack_t inject_ack[NUM_PORTS][$];
  int inject_gap[NUM_PORTS];
  transit_flit_t transit_data[NUM_PORTS][$];
  transit_ack_t transit_ack[NUM_PORTS][$];
  int transit_max_cycles;
  int transit_flits_out[NUM_PORTS];

  fault_t faults[$];

  // ack-class flits held back on the link towards the block until released
  ack_t held_acks[NUM_PORTS][$];
  bit release_held[NUM_PORTS];
  int held_dropped[NUM_PORTS];

  axil_request_t axil_requests[$];
  axil_response_t axil_responses[$];

  // the master's rready and bready, which a test may hold low; the master shows a response
  // that waits on a low ready, and the control edges since ctl_rst_n fell
  bit axil_read_ready;
  bit axil_write_ready;
  bit axil_read_waiting;
  bit axil_write_waiting;
  int axil_reset_edges;

  // link and adapter settings
  int latency_to_block_data[NUM_PORTS];
  int latency_to_block_ack[NUM_PORTS];
  int latency_from_block_data[NUM_PORTS];
  int latency_from_block_ack[NUM_PORTS];
  bit pause_egress[NUM_PORTS];
  bit core_reset_pin;
  bit control_reset_pin;
  int adapter_data_credits[NUM_PORTS];
  int adapter_ack_credits[NUM_PORTS];
  bit adapter_busy[NUM_PORTS];

  // cluster settings
  int source_destinations[NUM_ENGINES][$];
  int source_remaining[NUM_ENGINES];
  flit_t source_special[NUM_ENGINES][$];
  bit source_busy[NUM_ENGINES];
  int sink_ready_percent[NUM_ENGINES];
  bit fifo_drops_allowed[NUM_ENGINES];

  // events the block's counters must show, beside those that the mirrors count
  int crc_errors[NUM_ENGINES];
  int ack_crc_errors[NUM_ENGINES];
  int cluster_drops[NUM_ENGINES];
  int route_drops[NUM_PORTS];
  int delivered[NUM_ENGINES];
  // timer expiries that may start no replay of their own: an expiry while an earlier replay
  // of the same window waits for the stamp stages to drain
  int timeout_slack[NUM_ENGINES];
  // timer expiries whose waiting replay an advancing ack withdrew: counted, never replayed
  int withdrawn_timeouts[NUM_ENGINES];

  // activity counts for throughput windows
  int count_cluster_in[NUM_ENGINES];
  int count_cluster_out[NUM_ENGINES];
  int count_rx[NUM_PORTS];
  int count_tx[NUM_PORTS];
  int count_rx_ack[NUM_PORTS];
  int count_tx_ack[NUM_PORTS];
  int count_not_ready[NUM_ENGINES][NUM_DESTINATIONS];

  // probes for latency measurements
  int probe_ack_in_cycle[NUM_PORTS];
  int probe_new_flit_cycle[NUM_ENGINES][NUM_DESTINATIONS];
  int probe_beat_cycle[NUM_ENGINES];
  int probe_data_in_cycle[NUM_PORTS];
  int probe_ack_out_cycle[NUM_PORTS];

  // the bench's own state starts known, whatever a simulator puts in variables
  function automatic void clear_bench_state();
    cycle = 0;
    errors = 0;
    trace = 0;
    checks_on = 0;
    transit_max_cycles = 0;
    core_reset_pin = 0;
    control_reset_pin = 0;
    faults.delete();
    axil_requests.delete();
    axil_responses.delete();
    axil_read_ready = 1;
    axil_write_ready = 1;
    axil_read_waiting = 0;
    axil_write_waiting = 0;
    axil_reset_edges = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      inject_data[p].delete();
      inject_ack[p].delete();
      held_acks[p].delete();
      release_held[p] = 0;
      held_dropped[p] = 0;
      transit_data[p].delete();
      transit_ack[p].delete();
      inject_gap[p] = 0;
      transit_flits_out[p] = 0;
      latency_to_block_data[p] = 0;
      latency_to_block_ack[p] = 0;
      latency_from_block_data[p] = 0;
      latency_from_block_ack[p] = 0;
      pause_egress[p] = 0;
      adapter_data_credits[p] = 0;
      adapter_ack_credits[p] = 0;
      adapter_busy[p] = 0;
      route_drops[p] = 0;
      count_rx[p] = 0;
      count_tx[p] = 0;
      count_rx_ack[p] = 0;
      count_tx_ack[p] = 0;
      probe_ack_in_cycle[p] = 0;
      probe_data_in_cycle[p] = 0;
      probe_ack_out_cycle[p] = 0;
      data_turn[p] = 0;
      ack_turn[p] = 0;
    end
    for (int k = 0; k < NUM_ENGINES; k++) begin
      source_destinations[k].delete();
      source_special[k].delete();
      source_remaining[k] = 0;
      source_busy[k] = 0;
      sink_ready_percent[k] = 100;
      fifo_drops_allowed[k] = 0;
      crc_errors[k] = 0;
      ack_crc_errors[k] = 0;
      cluster_drops[k] = 0;
      delivered[k] = 0;
      timeout_slack[k] = 0;
      withdrawn_timeouts[k] = 0;
      count_cluster_in[k] = 0;
      count_cluster_out[k] = 0;
      probe_beat_cycle[k] = 0;
      for (int d = 0; d < NUM_DESTINATIONS; d++) begin
        probe_new_flit_cycle[k][d] = 0;
        count_not_ready[k][d] = 0;
      end
    end
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    $error("%s", message);
  endfunction

  function automatic void check(string message);
    if (message != "")
      fail(message);
  endfunction

  function automatic int peer_index(bit [3:0] id);
    return destination_index(own_id, id);
  endfunction

  function automatic int peer_port(int index);
    return route(own_id, destination_id(own_id, index));
  endfunction

  function automatic void build_model();
    for (int d = 0; d < NUM_DESTINATIONS; d++) begin
      for (int k = 0; k < NUM_ENGINES; k++) begin
        peers[d][k] = new(own_id, destination_id(own_id, d), 2'(k));
        mirrors[d][k] = new(own_id, destination_id(own_id, d), 2'(k));
        mirrors[d][k].delivery = peers[d][k].from_block;
        peers[d][k].epoch = 10'(100 + 8 * d + k);
      end
    end
  endfunction

  function automatic void step_peers();
    for (int d = 0; d < NUM_DESTINATIONS; d++)
      for (int k = 0; k < NUM_ENGINES; k++)
        peers[d][k].step();
  endfunction

  function automatic int fault_action(int port, bit to_block, bit ack_lane, bit [3:0] source,
                                      bit [3:0] destination, int ack_type, int seq);
    foreach (faults[i]) begin
      fault_t f = faults[i];
      if (f.port != port && f.port != ANY) continue;
      if (f.to_block != to_block || f.ack_lane != ack_lane) continue;
      if (f.source != ANY && f.source != int'(source)) continue;
      if (f.destination != ANY && f.destination != int'(destination)) continue;
      if (f.ack_type != ANY && f.ack_type != ack_type) continue;
      if (f.seq != ANY && f.seq != seq) continue;
      if (faults[i].skip > 0) begin
        faults[i].skip--;
        continue;
      end
      faults[i].count--;
      if (faults[i].count == 0)
        faults.delete(i);
      return f.hold ? 3 : f.corrupt ? 2 : 1;
    end
    return 0;
  endfunction

  // damage a payload bit, which only the crc can notice
  function automatic flit_t corrupt_flit(flit_t flit);
    int position = 100 + $urandom_range(0, 300);
    flit[position] = !flit[position];
    return flit;
  endfunction

  function automatic ack_t corrupt_ack(ack_t ack);
    int position = 16 + $urandom_range(0, 9);
    ack[position] = !ack[position];
    return ack;
  endfunction

  function automatic bit link_fault_data(int port, bit to_block, inout flit_t flit);
    header_t header = flit_header(flit);
    int action = fault_action(port, to_block, 0, header.source, header.destination, ANY,
                              header.seq);
    if (action == 2)
      flit = corrupt_flit(flit);
    return action == 1;
  endfunction

  function automatic bit link_fault_ack(int port, bit to_block, inout ack_t ack);
    ack_fields_t f = ack_fields(ack);
    int action = fault_action(port, to_block, 1, f.source, f.destination, f.ack_type, f.seq);
    if (action == 2)
      ack = corrupt_ack(ack);
    if (action == 3)
      held_acks[port].push_back(ack);
    return action == 1 || action == 3;
  endfunction

  // the link towards the block asks the peers behind this port for one data flit
  int data_turn[NUM_PORTS];
  int ack_turn[NUM_PORTS];

  function automatic bit next_data_to_block(int port, output flit_t flit);
    if (inject_data[port].size() > 0) begin
      flit = inject_data[port].pop_front();
      return 1;
    end
    for (int i = 0; i < NUM_DESTINATIONS * NUM_ENGINES; i++) begin
      int slot = (data_turn[port] + i) % (NUM_DESTINATIONS * NUM_ENGINES);
      int d = slot / NUM_ENGINES;
      int k = slot % NUM_ENGINES;
      if (peer_port(d) != port) continue;
      if (peers[d][k].take_data(flit)) begin
        data_turn[port] = slot + 1;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit next_ack_to_block(int port, output ack_t ack);
    if (inject_ack[port].size() > 0) begin
      ack = inject_ack[port].pop_front();
      return 1;
    end
    for (int i = 0; i < NUM_DESTINATIONS * NUM_ENGINES; i++) begin
      int slot = (ack_turn[port] + i) % (NUM_DESTINATIONS * NUM_ENGINES);
      int d = slot / NUM_ENGINES;
      int k = slot % NUM_ENGINES;
      if (peer_port(d) != port) continue;
      if (peers[d][k].take_ack(ack)) begin
        ack_turn[port] = slot + 1;
        return 1;
      end
    end
    return 0;
  endfunction

  // a data flit valid at the ingress pins of port `entry`
  function automatic void block_ingress_data(int entry, flit_t flit);
    header_t header = flit_header(flit);
    int exit_port = ingress_route(own_id, entry, header.destination);
    int index;
    count_rx[entry]++;
    if (trace)
      $display("%0d ingress %s data %0d->%0d eng %0d seq %0d", cycle, port_name(entry),
               header.source, header.destination, header.engine, header.seq);
    probe_data_in_cycle[entry] = cycle;
    if (exit_port == ROUTE_DROP) begin
      route_drops[entry]++;
      return;
    end
    if (exit_port != ROUTE_LOCAL) begin
      transit_flit_t item;
      item.flit = flit;
      item.entry = entry;
      item.cycle = cycle;
      transit_data[exit_port].push_back(item);
      return;
    end
    if (!flit_crc_good(flit)) begin
      crc_errors[header.engine]++;
      return;
    end
    index = peer_index(header.source);
    if (index < 0) begin
      fail($sformatf("bench sent a local flit from chiplet %0d", header.source));
      return;
    end
    mirrors[index][header.engine].ingress_data(flit, cycle);
  endfunction

  function automatic void block_ingress_ack(int entry, ack_t ack);
    ack_fields_t f = ack_fields(ack);
    int exit_port = ingress_route(own_id, entry, f.destination);
    int index;
    count_rx_ack[entry]++;
    if (trace)
      $display("%0d ingress %s %s", cycle, port_name(entry), ack_text(ack));
    probe_ack_in_cycle[entry] = cycle;
    if (exit_port == ROUTE_DROP) begin
      route_drops[entry]++;
      return;
    end
    if (exit_port != ROUTE_LOCAL) begin
      transit_ack_t item;
      item.ack = ack;
      item.entry = entry;
      item.cycle = cycle;
      transit_ack[exit_port].push_back(item);
      return;
    end
    if (!ack_crc_good(ack)) begin
      ack_crc_errors[f.engine]++;
      return;
    end
    index = peer_index(f.source);
    if (index < 0) begin
      fail($sformatf("bench sent a local ack from chiplet %0d", f.source));
      return;
    end
    mirrors[index][f.engine].ingress_ack(ack, cycle);
  endfunction

  // a data flit valid at the egress pins of port `exit_port`
  function automatic void block_egress_data(int exit_port, flit_t flit);
    header_t header = flit_header(flit);
    count_tx[exit_port]++;
    if (trace)
      $display("%0d egress %s data %0d->%0d eng %0d seq %0d", cycle, port_name(exit_port),
               header.source, header.destination, header.engine, header.seq);
    if (header.source == own_id) begin
      int index = peer_index(header.destination);
      if (index < 0) begin
        fail($sformatf("flit to invalid destination %0d leaves port %s", header.destination,
                       port_name(exit_port)));
        return;
      end
      if (route(own_id, header.destination) != exit_port) begin
        fail($sformatf("flit to chiplet %0d leaves by port %s", header.destination,
                       port_name(exit_port)));
        return;
      end
      if (index >= 0 && header.seq == mirrors[index][header.engine].next)
        probe_new_flit_cycle[header.engine][index] = cycle;
      check(mirrors[index][header.engine].egress_data(flit, cycle));
      return;
    end
    foreach (transit_data[exit_port][i]) begin
      if (transit_data[exit_port][i].flit == flit) begin
        transit_flit_t item = transit_data[exit_port][i];
        for (int j = 0; j < i; j++)
          if (transit_data[exit_port][j].entry == item.entry)
            fail($sformatf("transit flit from port %s overtakes an earlier one at port %s",
                           port_name(item.entry), port_name(exit_port)));
        transit_data[exit_port].delete(i);
        transit_flits_out[exit_port]++;
        if (cycle - item.cycle > transit_max_cycles)
          transit_max_cycles = cycle - item.cycle;
        return;
      end
    end
    fail($sformatf("unexpected flit %h at port %s", flit[63:0], port_name(exit_port)));
  endfunction

  function automatic void block_egress_ack(int exit_port, ack_t ack);
    ack_fields_t f = ack_fields(ack);
    count_tx_ack[exit_port]++;
    if (trace)
      $display("%0d egress %s %s", cycle, port_name(exit_port), ack_text(ack));
    probe_ack_out_cycle[exit_port] = cycle;
    if (f.source == own_id) begin
      int index = peer_index(f.destination);
      if (index < 0 || route(own_id, f.destination) != exit_port) begin
        fail($sformatf("%s leaves by port %s", ack_text(ack), port_name(exit_port)));
        return;
      end
      if (f.ack_type == TYPE_NAK_NOT_READY)
        count_not_ready[f.engine][index]++;
      check(mirrors[index][f.engine].egress_ack(ack, cycle));
      return;
    end
    foreach (transit_ack[exit_port][i]) begin
      if (transit_ack[exit_port][i].ack == ack) begin
        transit_ack_t item = transit_ack[exit_port][i];
        for (int j = 0; j < i; j++)
          if (transit_ack[exit_port][j].entry == item.entry)
            fail($sformatf("transit ack from port %s overtakes an earlier one at port %s",
                           port_name(item.entry), port_name(exit_port)));
        transit_ack[exit_port].delete(i);
        return;
      end
    end
    fail($sformatf("unexpected ack-class flit %s at port %s", ack_text(ack),
                   port_name(exit_port)));
  endfunction

  // after the link: a flit or ack reaches the peer it is for
  function automatic void peer_receive_data(flit_t flit);
    header_t header = flit_header(flit);
    int index;
    if (header.source != own_id)
      return;
    index = peer_index(header.destination);
    check(peers[index][header.engine].receive_data(flit));
  endfunction

  function automatic void peer_receive_ack(ack_t ack);
    ack_fields_t f = ack_fields(ack);
    int index;
    if (f.source != own_id)
      return;
    index = peer_index(f.destination);
    peers[index][f.engine].receive_ack(ack);
  endfunction

  // cluster side
  function automatic void cluster_accepted(int engine, flit_t beat);
    header_t header = flit_header(beat);
    int index = peer_index(header.destination);
    count_cluster_in[engine]++;
    if (index < 0 || header.class_id == ACK_CLASS) begin
      cluster_drops[engine]++;
      return;
    end
    mirrors[index][engine].egress.push(beat);
  endfunction

  function automatic void cluster_delivered(int engine, flit_t flit);
    header_t header = flit_header(flit);
    int index = peer_index(header.source);
    count_cluster_out[engine]++;
    delivered[engine]++;
    if (header.destination != own_id || header.engine != 2'(engine) || index < 0 ||
        !flit_crc_good(flit)) begin
      fail($sformatf("cluster %0d receives a foreign or damaged flit %h", engine, flit[63:0]));
      return;
    end
    check(peers[index][engine].to_block.arrive(flit));
  endfunction

  function automatic void set_register_model(int ack_count, int tick_cycles, int retx_ticks,
                                             int back_off_ticks);
    foreach (mirrors[d, k]) begin
      mirrors[d][k].ack_count = ack_count;
      mirrors[d][k].tick_cycles = tick_cycles;
      mirrors[d][k].retx_ticks = retx_ticks;
      mirrors[d][k].back_off_ticks = back_off_ticks;
    end
  endfunction

  function automatic void add_fault(int port, bit to_block, bit ack_lane, int source,
                                    int destination, int ack_type, int seq, int count,
                                    bit corrupt, int skip = 0, bit hold = 0);
    fault_t f;
    f.port = port;
    f.to_block = to_block;
    f.ack_lane = ack_lane;
    f.source = source;
    f.destination = destination;
    f.ack_type = ack_type;
    f.seq = seq;
    f.count = count;
    f.corrupt = corrupt;
    f.skip = skip;
    f.hold = hold;
    faults.push_back(f);
  endfunction

endpackage
