`timescale 1ns / 1ps

module d2d_sequencer (
  input  logic       clk,
  output logic       rst_n,
  output logic       ctl_rst_n,
  output logic [3:0] chiplet_id,
  input  logic       ctl_phase,
  input  logic [3:0] up,
  input  logic [7:0] in_room0,
  input  logic [7:0] in_room1,
  input  logic [7:0] in_room2,
  input  logic [7:0] in_room3,
  input  logic       in_tready0,
  input  logic       in_tready1,
  input  logic       in_tready2,
  input  logic       in_tready3
);

  import d2d_ref_pkg::*;
  import d2d_ref_stream_pkg::*;
  import d2d_ref_peer_pkg::*;
  import d2d_ref_mirror_pkg::*;
  import d2d_scoreboard_pkg::*;

  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CHIPLET = 12'h004;
  localparam bit [11:0] REG_SCRATCH = 12'h008;
  localparam bit [11:0] REG_TIMEBASE_DIV = 12'h010;
  localparam bit [11:0] REG_ACK_COUNT = 12'h014;
  localparam bit [11:0] REG_ACK_DELAY = 12'h018;
  localparam bit [11:0] REG_RETX_TIME = 12'h01C;
  localparam bit [11:0] REG_BACK_OFF = 12'h020;
  localparam bit [11:0] REG_SYNC_EPOCH = 12'h024;
  localparam bit [11:0] REG_LINK_UP = 12'h028;
  localparam bit [31:0] ID_VALUE = 32'hD2D00100;
  localparam bit [1:0] RESP_OKAY = 2'd0;
  localparam bit [1:0] RESP_SLVERR = 2'd2;

  // stated depths: injection pick to egress pins, and a beat taken at an idle engine to the
  // egress pins
  localparam int PICK_TO_EGRESS = 7;
  localparam int BEAT_TO_EGRESS = 9;

  // shortest core reset that keeps the flit lifetime rule
  localparam int CORE_RESET_CYCLES = 4096;

  string test;
  int watchdog_cycles;
  bit [9:0] epoch;
  int timebase_div;
  int ack_count;
  int ack_delay;
  int retx_time;
  int back_off;
  bit skip_counter[NUM_COUNTERS];
  bit [7:0] in_room[4];
  logic in_tready[4];

  assign in_room[0] = in_room0;
  assign in_room[1] = in_room1;
  assign in_room[2] = in_room2;
  assign in_room[3] = in_room3;
  assign in_tready[0] = in_tready0;
  assign in_tready[1] = in_tready1;
  assign in_tready[2] = in_tready2;
  assign in_tready[3] = in_tready3;

  initial begin
    clear_bench_state();
    rst_n = 1;
    ctl_rst_n = 1;
    chiplet_id = own_id;
    epoch = 0;
    foreach (skip_counter[i])
      skip_counter[i] = 0;
  end

  always @(posedge clk)
    step_peers();

  // register access, launched by the master on control edges
  task automatic axil_access(bit write, bit [11:0] address, bit [31:0] data, bit [3:0] strobe,
                             int order, output axil_response_t response);
    axil_request_t request;
    int waited = 0;
    int answered = axil_responses.size();
    request.write = write;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.order = order;
    request.together = 0;
    axil_requests.push_back(request);
    while (axil_responses.size() == answered) begin
      @(posedge clk);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("AXI4-Lite access to %h never answered", address));
        return;
      end
    end
    response = axil_responses.pop_back();
  endtask

  task automatic wait_responses(int count);
    int waited = 0;
    while (axil_responses.size() < count) begin
      @(posedge clk);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("%0d of %0d AXI4-Lite accesses never answered",
                       count - axil_responses.size(), count));
        while (axil_responses.size() < count)
          axil_responses.push_back('{default: 0});
        return;
      end
    end
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF,
                           bit [1:0] resp = RESP_OKAY, int order = ORDER_TOGETHER);
    axil_response_t response;
    axil_access(1, address, data, strobe, order, response);
    if (response.resp !== resp)
      fail($sformatf("write %h to %h answered %0d, expected %0d", data, address, response.resp,
                     resp));
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data,
                          input bit [1:0] resp = RESP_OKAY);
    axil_response_t response;
    axil_access(0, address, '0, '0, ORDER_TOGETHER, response);
    data = response.data;
    if (response.resp !== resp)
      fail($sformatf("read of %h answered %0d, expected %0d", address, response.resp, resp));
    if (resp != RESP_OKAY && response.data !== 0)
      fail($sformatf("read of unmapped %h returns %h, not zero", address, response.data));
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] value,
                                 bit [31:0] mask = 32'hFFFFFFFF);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register %h reads %h, expected %h", address, data & mask, value & mask));
  endtask

  function automatic bit [11:0] counter_address(int engine, int index);
    return 12'(12'h100 + 12'h40 * engine + 4 * index);
  endfunction

  function automatic void update_model();
    int tick_cycles = 2 * (timebase_div + 1);
    set_register_model(ack_count == 0 ? 1 : ack_count, tick_cycles, retx_time == 0 ? 1 : retx_time,
                       back_off);
  endfunction

  task automatic set_registers(int new_timebase_div, int new_ack_count, int new_ack_delay,
                               int new_retx_time, int new_back_off);
    timebase_div = new_timebase_div;
    ack_count = new_ack_count;
    ack_delay = new_ack_delay;
    retx_time = new_retx_time;
    back_off = new_back_off;
    reg_write(REG_TIMEBASE_DIV, 32'(timebase_div));
    reg_write(REG_ACK_COUNT, 32'(ack_count));
    reg_write(REG_ACK_DELAY, 32'(ack_delay));
    reg_write(REG_RETX_TIME, 32'(retx_time));
    reg_write(REG_BACK_OFF, 32'(back_off));
    update_model();
  endtask

  function automatic void default_register_model();
    timebase_div = 0;
    ack_count = 4;
    ack_delay = 16;
    retx_time = 128;
    back_off = 64;
    update_model();
  endfunction

  // the block's core reset has taken effect: its state and counters are gone
  function automatic void block_state_lost();
    foreach (mirrors[d, k])
      mirrors[d][k].block_reset(epoch, cycle);
    for (int k = 0; k < NUM_ENGINES; k++) begin
      crc_errors[k] = 0;
      ack_crc_errors[k] = 0;
      cluster_drops[k] = 0;
      delivered[k] = 0;
      timeout_slack[k] = 0;
      withdrawn_timeouts[k] = 0;
    end
    for (int p = 0; p < NUM_PORTS; p++)
      route_drops[p] = 0;
  endfunction

  function automatic bit all_synced();
    foreach (mirrors[d, k])
      if (mirrors[d][k].waiting_sync_ack || mirrors[d][k].owed.size() > 0 ||
          peers[d][k].sync_wait)
        return 0;
    return 1;
  endfunction

  task automatic wait_synced(int limit);
    int waited = 0;
    while (!all_synced()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        foreach (mirrors[d, k])
          if (mirrors[d][k].waiting_sync_ack || mirrors[d][k].owed.size() > 0)
            fail($sformatf("%s: SYNC exchange unfinished", mirrors[d][k].label()));
        return;
      end
    end
  endtask

  task automatic power_on();
    bit [31:0] start;
    if (!crc_self_test())
      fail("crc functions of the model fail their check values");
    build_model();
    default_register_model();
    // the divider takes its phase from the first assertion of ctl_rst_n, after three cycles
    // of clk with ctl_rst_n high
    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 0;
    ctl_rst_n = 0;
    core_reset_pin = 1;
    control_reset_pin = 1;
    repeat (8) @(posedge clk);
    checks_on = 1;
    #0.2;
    ctl_rst_n = 1;
    control_reset_pin = 0;
    // SYNC_EPOCH has no reset, so it starts at any value; read while the core is still in
    // reset, the end of that reset advances it by one
    reg_read(REG_SYNC_EPOCH, start);
    epoch = 10'(start + 1);
    $display("SYNC_EPOCH reads %0d at power-on", start);
    block_state_lost();
    repeat (3) @(posedge clk);
    #0.3;
    rst_n = 1;
    core_reset_pin = 0;
    wait_up(40);
    wait_synced(3000);
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_CHIPLET, 32'(own_id), 32'hF);
    expect_register(REG_SYNC_EPOCH, 32'(epoch), 32'h3FF);
    expect_register(REG_LINK_UP, 32'hF, 32'hF);
  endtask

  task automatic wait_up(int limit);
    int waited = 0;
    while (up !== 4'hF) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("d2d ports not up %0d cycles after the core reset (up %b)", limit, up));
        return;
      end
    end
  endtask

  function automatic bit quiet();
    foreach (peers[d, k])
      if (!peers[d][k].idle() || !mirrors[d][k].settled())
        return 0;
    for (int p = 0; p < NUM_PORTS; p++)
      if (adapter_busy[p] || transit_data[p].size() > 0 || transit_ack[p].size() > 0 ||
          inject_data[p].size() > 0 || inject_ack[p].size() > 0)
        return 0;
    for (int k = 0; k < NUM_ENGINES; k++)
      if (source_busy[k] || source_remaining[k] != 0 || source_special[k].size() > 0)
        return 0;
    return 1;
  endfunction

  task automatic wait_quiet(int limit);
    int waited = 0;
    int calm = 0;
    while (calm < 64) begin
      @(posedge clk);
      calm = quiet() ? calm + 1 : 0;
      waited++;
      if (waited > limit) begin
        report_unfinished();
        fail($sformatf("traffic did not finish within %0d cycles", limit));
        return;
      end
    end
  endtask

  function automatic void report_unfinished();
    foreach (peers[d, k]) begin
      if (!peers[d][k].idle())
        $display("  peer %0d/%0d busy: base %0d next %0d replaying %0d sync_wait %0d acks %0d left %0d",
                 peers[d][k].chip, k, peers[d][k].base, peers[d][k].next, peers[d][k].replaying,
                 peers[d][k].sync_wait, peers[d][k].acks.size(), peers[d][k].flits_to_send);
      if (!mirrors[d][k].settled())
        $display("  %s unsettled: base %0d next %0d owed %0d waiting %0d", mirrors[d][k].label(),
                 mirrors[d][k].base, mirrors[d][k].next, mirrors[d][k].owed.size(),
                 mirrors[d][k].waiting_sync_ack);
    end
    for (int p = 0; p < NUM_PORTS; p++)
      if (adapter_busy[p] || transit_data[p].size() > 0)
        $display("  port %s busy, %0d transit flits outstanding", port_name(p),
                 transit_data[p].size());
  endfunction

  // every stream delivered, every ack owed sent, every credit back, every counter right
  task automatic finish_run();
    wait_quiet(20000);
    foreach (peers[d, k]) begin
      void'(peers[d][k].to_block.drop_old_sessions());
      void'(peers[d][k].from_block.drop_old_sessions());
      void'(mirrors[d][k].egress.drop_old_sessions());
      if (peers[d][k].to_block.pending() > 0)
        fail($sformatf("%s: %0d flits never delivered", peers[d][k].to_block.name,
                       peers[d][k].to_block.pending()));
      if (peers[d][k].from_block.pending() > 0)
        fail($sformatf("%s: %0d flits never delivered", peers[d][k].from_block.name,
                       peers[d][k].from_block.pending()));
      if (mirrors[d][k].egress.pending() > 0)
        fail($sformatf("%s: %0d beats never sent", mirrors[d][k].egress.name,
                       mirrors[d][k].egress.pending()));
      check(mirrors[d][k].end_check());
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (adapter_data_credits[p] != BLOCK_DATA_CREDITS || adapter_ack_credits[p] != BLOCK_ACK_CREDITS)
        fail($sformatf("port %s holds %0d data and %0d ack credits after the traffic, not %0d and %0d",
                       port_name(p), adapter_data_credits[p], adapter_ack_credits[p],
                       BLOCK_DATA_CREDITS, BLOCK_ACK_CREDITS));
    end
    check_counters();
    expect_register(REG_SYNC_EPOCH, 32'(epoch), 32'h3FF);
  endtask

  task automatic check_counters();
    for (int k = 0; k < NUM_ENGINES; k++) begin
      int expected[NUM_COUNTERS];
      bit [31:0] value[NUM_COUNTERS];
      int arrivals = 0;
      expected[COUNTER_CRC_ERRORS] = crc_errors[k];
      expected[COUNTER_ACK_CRC_ERRORS] = ack_crc_errors[k];
      expected[COUNTER_CLUSTER_DROPS] = cluster_drops[k];
      expected[COUNTER_FIFO_DROPS] = 0;
      expected[COUNTER_TIMEOUTS] = withdrawn_timeouts[k];
      for (int d = 0; d < NUM_DESTINATIONS; d++) begin
        expected[COUNTER_SEQ_DROPS] += mirrors[d][k].seq_drops;
        expected[COUNTER_REPLAYS] += mirrors[d][k].replays;
        expected[COUNTER_TIMEOUTS] += mirrors[d][k].timeouts;
        expected[COUNTER_LOST_FLITS] += mirrors[d][k].lost_flits;
        expected[COUNTER_BAD_ACKS] += mirrors[d][k].bad_acks;
        arrivals += mirrors[d][k].good_arrivals;
      end
      for (int i = 0; i < NUM_COUNTERS; i++)
        reg_read(counter_address(k, i), value[i]);
      if (fifo_drops_allowed[k]) begin
        // drops at a full fifo and sequence drops share the flits that were not delivered
        int dropped = int'(value[COUNTER_SEQ_DROPS][15:0]) + int'(value[COUNTER_FIFO_DROPS][15:0]);
        if (dropped != arrivals - delivered[k])
          fail($sformatf("engine %0d: SEQ_DROPS %0d + FIFO_DROPS %0d, but %0d flits arrived and %0d were delivered",
                         k, value[COUNTER_SEQ_DROPS][15:0], value[COUNTER_FIFO_DROPS][15:0],
                         arrivals, delivered[k]));
        if (value[COUNTER_FIFO_DROPS][15:0] == 0)
          fail($sformatf("engine %0d: FIFO_DROPS is zero after a stall that filled the fifo", k));
        $display("engine %0d: %0d arrived, %0d delivered, SEQ_DROPS %0d, FIFO_DROPS %0d", k,
                 arrivals, delivered[k], value[COUNTER_SEQ_DROPS][15:0],
                 value[COUNTER_FIFO_DROPS][15:0]);
      end
      for (int i = 0; i < NUM_COUNTERS; i++) begin
        if (fifo_drops_allowed[k] && (i == COUNTER_SEQ_DROPS || i == COUNTER_FIFO_DROPS))
          continue;
        if (skip_counter[i])
          continue;
        if (i == COUNTER_TIMEOUTS && timeout_slack[k] > 0) begin
          if (value[i] < 32'(expected[i]) || value[i] > 32'(expected[i] + timeout_slack[k]))
            fail($sformatf("engine %0d TIMEOUTS reads %0d, the bench caused %0d to %0d", k,
                           value[i], expected[i], expected[i] + timeout_slack[k]));
          continue;
        end
        if (value[i] !== 32'(16'(expected[i])))
          fail($sformatf("engine %0d counter %0d reads %0d, the bench caused %0d", k, i, value[i],
                         expected[i]));
      end
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      bit [31:0] value;
      reg_read(12'(12'h200 + 4 * p), value);
      if (value !== 32'(16'(route_drops[p])))
        fail($sformatf("ROUTE_DROPS %s reads %0d, the bench sent %0d misrouted flits",
                       port_name(p), value, route_drops[p]));
    end
  endtask

  function automatic int dest_behind(int port, int which = 0);
    int found = 0;
    for (int d = 0; d < NUM_DESTINATIONS; d++)
      if (peer_port(d) == port) begin
        if (found == which)
          return d;
        found++;
      end
    return -1;
  endfunction

  function automatic int count_behind(int port);
    int found = 0;
    for (int d = 0; d < NUM_DESTINATIONS; d++)
      if (peer_port(d) == port)
        found++;
    return found;
  endfunction

  task automatic send_beats(int engine, int index, int count);
    source_destinations[engine].delete();
    source_destinations[engine].push_back(index);
    source_remaining[engine] = count;
  endtask

  task automatic wait_beats_sent(int engine, int limit);
    int waited = 0;
    while (source_remaining[engine] != 0 || source_busy[engine]) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("cluster %0d could not send its beats in %0d cycles", engine, limit));
        return;
      end
    end
  endtask

  // wait until a probe variable moves past a cycle
  task automatic wait_new_flit(int engine, int index, int after, int limit, output int at);
    int waited = 0;
    while (probe_new_flit_cycle[engine][index] <= after) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no new flit from engine %0d to destination %0d within %0d cycles",
                       engine, index, limit));
        at = cycle;
        return;
      end
    end
    at = probe_new_flit_cycle[engine][index];
  endtask

  function automatic flit_t transit_flit(bit [3:0] source, bit [3:0] destination);
    bit [447:0] payload;
    for (int i = 0; i < 14; i++)
      payload[32 * i +: 32] = $urandom();
    return make_flit(destination, source, 2'($urandom_range(0, 3)), 2'($urandom_range(0, 2)),
                     10'($urandom()), 10'($urandom()), payload);
  endfunction

  function automatic ack_t transit_ack_flit(bit [3:0] source, bit [3:0] destination);
    return make_ack(destination, source, 2'($urandom_range(0, 3)), 3'($urandom_range(0, 4)),
                    10'($urandom()), 0, 10'($urandom()));
  endfunction

  // a source id for traffic that enters at a port: any valid chiplet but the own one
  function automatic bit [3:0] source_behind(int port);
    int index = dest_behind(port);
    return destination_id(own_id, index);
  endfunction

  function automatic real to_ns(realtime value);
    return value / 1ns;
  endfunction

  task automatic wait_delivered(d2d_ref_stream stream, int count, int limit);
    int waited = 0;
    while (stream.arrived < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %0d of %0d flits delivered after %0d cycles", stream.name,
                       stream.arrived, count, limit));
        return;
      end
    end
  endtask

  function automatic void clear_link_latency();
    for (int p = 0; p < NUM_PORTS; p++) begin
      latency_to_block_data[p] = 0;
      latency_to_block_ack[p] = 0;
      latency_from_block_data[p] = 0;
      latency_from_block_ack[p] = 0;
    end
  endfunction

  // workload: full load with every stream at one flit per cycle, then an idle window
  task automatic test_workload();
    int out_port[NUM_ENGINES] = '{PORT_W, PORT_E, PORT_S, PORT_N};
    int in_engine[NUM_PORTS] = '{0, 1, 2, 3};
    int start_in[NUM_ENGINES], start_out[NUM_ENGINES], start_rx[NUM_PORTS], start_tx[NUM_PORTS];
    int lowest = 1 << 30;
    realtime load_start, load_end, idle_start, idle_end;
    int activity;

    for (int k = 0; k < NUM_ENGINES; k++) begin
      source_destinations[k].delete();
      for (int d = 0; d < NUM_DESTINATIONS; d++)
        if (peer_port(d) == out_port[k])
          source_destinations[k].push_back(d);
      source_remaining[k] = -1;
    end
    for (int d = 0; d < NUM_DESTINATIONS; d++)
      peers[d][in_engine[peer_port(d)]].flits_to_send = 1 << 30;

    repeat (400) @(posedge clk);
    for (int k = 0; k < NUM_ENGINES; k++) begin
      start_in[k] = count_cluster_in[k];
      start_out[k] = count_cluster_out[k];
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      start_rx[p] = count_rx[p];
      start_tx[p] = count_tx[p];
    end
    load_start = $realtime;
    repeat (1000) @(posedge clk);
    load_end = $realtime;
    for (int k = 0; k < NUM_ENGINES; k++) begin
      int flits_in = count_cluster_in[k] - start_in[k];
      int flits_out = count_cluster_out[k] - start_out[k];
      $display("engine %0d: %0d flits in from cluster, %0d flits out to cluster", k, flits_in,
               flits_out);
      lowest = flits_in < lowest ? flits_in : lowest;
      lowest = flits_out < lowest ? flits_out : lowest;
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      int flits_in = count_rx[p] - start_rx[p];
      int flits_out = count_tx[p] - start_tx[p];
      $display("port %s: %0d flits in, %0d flits out", port_name(p), flits_in, flits_out);
      lowest = flits_in < lowest ? flits_in : lowest;
      lowest = flits_out < lowest ? flits_out : lowest;
    end
    $display("FIGURE flits_per_kcycle %0d", lowest);
    $display("FIGURE load_start_ns %0.3f", to_ns(load_start));
    $display("FIGURE load_end_ns %0.3f", to_ns(load_end));
    if (lowest < 1000)
      fail($sformatf("lowest stream moves %0d flits in 1000 cycles", lowest));

    for (int k = 0; k < NUM_ENGINES; k++)
      source_remaining[k] = 0;
    foreach (peers[d, k])
      peers[d][k].flits_to_send = 0;
    wait_quiet(4000);

    // idle: links up, no flits, timers and the control port running
    activity = count_rx.sum() + count_tx.sum() + count_rx_ack.sum() + count_tx_ack.sum();
    idle_start = $realtime;
    for (int i = 0; i < 21; i++) begin
      expect_register(REG_LINK_UP, 32'hF, 32'hF);
      repeat (40) @(posedge clk);
    end
    idle_end = $realtime;
    if (count_rx.sum() + count_tx.sum() + count_rx_ack.sum() + count_tx_ack.sum() != activity)
      fail("flits moved in the idle window");
    $display("FIGURE idle_start_ns %0.3f", to_ns(idle_start));
    $display("FIGURE idle_end_ns %0.3f", to_ns(idle_end));
    foreach (mirrors[d, k])
      if (mirrors[d][k].replays > 0)
        fail($sformatf("%s: %0d replays at full load without errors", mirrors[d][k].label(),
                       mirrors[d][k].replays));
  endtask

  // transit: one stream per legal port pair, alone
  task automatic test_transit();
    for (int entry = 0; entry < NUM_PORTS; entry++) begin
      for (int exit_port = 0; exit_port < NUM_PORTS; exit_port++) begin
        int index = dest_behind(exit_port);
        bit [3:0] destination = destination_id(own_id, index);
        if (ingress_route(own_id, entry, destination) != exit_port)
          continue;
        for (int i = 0; i < 16; i++) begin
          bit [3:0] target = destination_id(own_id, dest_behind(exit_port, i % count_behind(exit_port)));
          inject_data[entry].push_back(transit_flit(source_behind(entry), target));
          if (i % 4 == 0)
            inject_ack[entry].push_back(transit_ack_flit(source_behind(entry), target));
        end
        inject_gap[entry] = 3;
        wait_quiet(2000);
        inject_gap[entry] = 0;
        $display("transit %s to %s: largest latency so far %0d cycles", port_name(entry),
                 port_name(exit_port), transit_max_cycles);
      end
    end
    $display("FIGURE transit_cycles %0d", transit_max_cycles);
    if (transit_max_cycles > 11)
      fail($sformatf("transit latency %0d cycles exceeds 11", transit_max_cycles));
  endtask

  // route drop: egresses that stop, then misrouted flits beside legal ones
  task automatic test_route_drop();
    int exit_of[NUM_PORTS] = '{PORT_S, PORT_W, PORT_N, PORT_E};

    // every d2d egress stops draining: its credits run out and the input buffer behind fills
    for (int entry = 0; entry < NUM_PORTS; entry++) begin
      int exit_port = exit_of[entry];
      pause_egress[exit_port] = 1;
      for (int i = 0; i < 160; i++) begin
        bit [3:0] target = destination_id(own_id, dest_behind(exit_port, i % count_behind(exit_port)));
        inject_data[entry].push_back(transit_flit(source_behind(entry), target));
        if (i % 8 == 0)
          inject_ack[entry].push_back(transit_ack_flit(source_behind(entry), target));
      end
    end
    repeat (200) @(posedge clk);
    for (int entry = 0; entry < NUM_PORTS; entry++)
      if (adapter_data_credits[entry] != 0 || inject_data[entry].size() == 0)
        fail($sformatf("port %s still has %0d credits with its only exit stopped",
                       port_name(entry), adapter_data_credits[entry]));
    for (int p = 0; p < NUM_PORTS; p++)
      pause_egress[p] = 0;
    wait_quiet(3000);

    // misrouted flits on both lanes together, in runs: a coordinate of 3, a reversal, a turn
    // from y to x
    for (int entry = 0; entry < NUM_PORTS; entry++) begin
      bit [3:0] targets[$];
      targets.push_back(4'b1101);
      targets.push_back(4'b0111);
      targets.push_back(4'b1111);
      targets.push_back(destination_id(own_id, dest_behind(entry)));
      if (entry == PORT_N || entry == PORT_S) begin
        targets.push_back(destination_id(own_id, dest_behind(PORT_E)));
        targets.push_back(destination_id(own_id, dest_behind(PORT_W, 1)));
      end
      for (int i = 0; i < 16; i++) begin
        bit [3:0] target = targets[i % targets.size()];
        if (ingress_route(own_id, entry, target) != ROUTE_DROP)
          fail("bench error: a misrouted flit is not dropped by the model");
        inject_data[entry].push_back(transit_flit(source_behind(entry), target));
        inject_ack[entry].push_back(transit_ack_flit(source_behind(entry), target));
      end
    end
    // a legal stream on every port beside them
    for (int entry = 0; entry < NUM_PORTS; entry++)
      for (int i = 0; i < 8; i++)
        inject_data[entry].push_back(transit_flit(source_behind(entry),
                                                  destination_id(own_id, dest_behind((entry + 2) % 4))));
    wait_quiet(3000);
    // the later parts of this run reset the core, which clears the drop counters, so they
    // are read here, each port's data and ack drops together
    check_counters();
  endtask

  // a new link session at the north port: its buffer fills behind a stopped south egress while
  // credits are still being granted, then drains while misrouted flits arrive, so that two
  // places free up in one cycle
  task automatic test_session_start();
    bit [3:0] south_target = destination_id(own_id, dest_behind(PORT_S));
    bit [3:0] misrouted[4] = '{4'b1101, 4'b0111, destination_id(own_id, dest_behind(PORT_N)),
                               destination_id(own_id, dest_behind(PORT_E))};
    pause_egress[PORT_S] = 1;
    fork
      core_reset(CORE_RESET_CYCLES);
      begin
        int start;
        @(posedge up[PORT_N]);
        start = count_rx[PORT_N];
        for (int i = 0; i < 48; i++)
          inject_data[PORT_N].push_back(transit_flit(source_behind(PORT_N), south_target));
        for (int i = 0; i < 48; i++)
          inject_data[PORT_N].push_back(transit_flit(source_behind(PORT_N), misrouted[i % 4]));
        while (count_rx[PORT_N] < start + 48)
          @(posedge clk);
        pause_egress[PORT_S] = 0;
      end
    join
    wait_synced(3000);
    wait_quiet(3000);
    if (adapter_data_credits[PORT_N] != BLOCK_DATA_CREDITS)
      fail($sformatf("port n holds %0d data credits after a session that began with traffic, not %0d",
                     adapter_data_credits[PORT_N], BLOCK_DATA_CREDITS));
  endtask

  // transit acks from the east and the south port at once, all towards the north port: the
  // north ack output serves both inputs in turn, so neither waits for the other to empty
  task automatic test_ack_fairness();
    bit [3:0] north_target = destination_id(own_id, dest_behind(PORT_N));
    int queued = 200;
    int sent_east, sent_south, bound;
    if (ingress_route(own_id, PORT_E, north_target) != PORT_N
        || ingress_route(own_id, PORT_S, north_target) != PORT_N)
      fail("bench error: the model routes the east and south acks elsewhere than north");
    for (int i = 0; i < queued; i++) begin
      inject_ack[PORT_E].push_back(transit_ack_flit(source_behind(PORT_E), north_target));
      inject_ack[PORT_S].push_back(transit_ack_flit(source_behind(PORT_S), north_target));
    end
    repeat (120) @(posedge clk);
    sent_east = queued - inject_ack[PORT_E].size();
    sent_south = queued - inject_ack[PORT_S].size();
    bound = (sent_east + sent_south) / 4;
    $display("north ack output shared by ports e and s: %0d and %0d acks in 120 cycles", sent_east,
             sent_south);
    if (sent_east + sent_south < 40)
      fail($sformatf("ports e and s sent %0d acks towards north in 120 cycles", sent_east + sent_south));
    if (sent_east < bound || sent_south < bound)
      fail($sformatf("the north ack output took %0d acks from port e and %0d from port s, each should have at least %0d",
                     sent_east, sent_south, bound));
    wait_quiet(3000);
  endtask

  // acks of each engine in turn towards the north port, held in rounds behind a stopped egress
  // so that its ack input holds several; a stop of 48 cycles leaves that input room, so that
  // the engine never has to hold back an ack
  task automatic test_ack_backlog();
    int index = dest_behind(PORT_N);
    for (int k = 0; k < NUM_ENGINES; k++) begin
      peers[index][k].flits_to_send = 1 << 30;
      repeat (6) begin
        repeat (40) @(posedge clk);
        pause_egress[PORT_N] = 1;
        repeat (48) @(posedge clk);
        pause_egress[PORT_N] = 0;
      end
      peers[index][k].flits_to_send = 0;
      wait_quiet(4000);
    end
  endtask

  // two inputs that keep flits waiting for one engine: each is served within eight grants of
  // that engine's output
  task automatic test_output_fairness();
    int north = dest_behind(PORT_N);
    int east = dest_behind(PORT_E);
    int start_north, start_east, got_north, got_east, bound;
    peers[north][0].flits_to_send = 1 << 30;
    peers[east][0].flits_to_send = 1 << 30;
    repeat (200) @(posedge clk);
    start_north = peers[north][0].to_block.arrived;
    start_east = peers[east][0].to_block.arrived;
    repeat (400) @(posedge clk);
    got_north = peers[north][0].to_block.arrived - start_north;
    got_east = peers[east][0].to_block.arrived - start_east;
    bound = (got_north + got_east) / 8 - 1;
    $display("engine 0 shared by ports n and e: %0d and %0d flits in 400 cycles", got_north,
             got_east);
    if (got_north < bound || got_east < bound)
      fail($sformatf("engine 0 serves port n %0d and port e %0d times, each should have at least %0d",
                     got_north, got_east, bound));
    peers[north][0].flits_to_send = 0;
    peers[east][0].flits_to_send = 0;
    wait_quiet(3000);
  endtask

  // ack return: one destination's window filled under a long timeout, then one ack
  task automatic test_ack_return();
    int largest = 0;
    int beat_to_egress = 0;
    set_registers(0, 4, 16, 4095, 64);
    for (int port = 0; port < NUM_PORTS; port++) begin
      int engine = port;
      int index = dest_behind(port);
      int beat_at, egress_at, depth, ack_at, held_at, first, replays_before;
      d2d_ref_mirror mirror = mirrors[index][engine];
      d2d_ref_peer peer = peers[index][engine];

      // depth from a beat to the egress pins, on an idle engine
      first = probe_new_flit_cycle[engine][index];
      send_beats(engine, index, 1);
      wait_new_flit(engine, index, first, 200, egress_at);
      beat_at = probe_beat_cycle[engine];
      beat_to_egress = egress_at - beat_at;
      if (beat_to_egress != BEAT_TO_EGRESS)
        fail($sformatf("port %s engine %0d: a beat at an idle engine reaches the egress pins %0d edges after it was taken, the plan states %0d",
                       port_name(port), engine, beat_to_egress, BEAT_TO_EGRESS));
      depth = PICK_TO_EGRESS;
      wait_quiet(2000);

      // fill the window and hold the acks
      peer.hold_acks = 1;
      send_beats(engine, index, WINDOW + 8);
      repeat (200) @(posedge clk);
      if (seq_distance(mirror.next, mirror.base) != WINDOW)
        fail($sformatf("%s: %0d flits outstanding with acks held, not 32", mirror.label(),
                       seq_distance(mirror.next, mirror.base)));

      // one ack opens one place
      first = probe_new_flit_cycle[engine][index];
      peer.send_ack_now(TYPE_ACK, mirror.base);
      wait_new_flit(engine, index, first, 200, held_at);
      ack_at = probe_ack_in_cycle[port];
      $display("port %s engine %0d: beat to egress %0d edges; ack at cycle %0d, held-back flit at %0d, ack return %0d",
               port_name(port), engine, beat_to_egress, ack_at, held_at, held_at - ack_at - depth);
      if (held_at - ack_at - depth > largest)
        largest = held_at - ack_at - depth;

      // a NAK of base replays the whole window, so both halves of its 32 slots are read back
      if (seq_distance(mirror.next, mirror.base) != WINDOW)
        fail($sformatf("%s: %0d flits outstanding after the held-back flit, not 32", mirror.label(),
                       seq_distance(mirror.next, mirror.base)));
      replays_before = mirror.replays;
      peer.send_ack_now(TYPE_NAK, mirror.base);
      repeat (120) @(posedge clk);
      if (mirror.replays != replays_before + 1 || mirror.replay_active)
        fail($sformatf("%s: NAK(%0d) with 32 flits outstanding starts %0d replays, replay %s",
                       mirror.label(), mirror.base, mirror.replays - replays_before,
                       mirror.replay_active ? "unfinished" : "finished"));
      nak_during_replay(port, engine, index);
      peer.hold_acks = 0;
      wait_quiet(3000);
    end
    // a NAK of base starts one replay for every other destination too, each from the engine
    // of the port it lies behind
    for (int index = 0; index < NUM_DESTINATIONS; index++) begin
      int engine = peer_port(index);
      int replays_before;
      d2d_ref_mirror mirror = mirrors[index][engine];
      d2d_ref_peer peer = peers[index][engine];
      if (index == dest_behind(peer_port(index)))
        continue;
      peer.hold_acks = 1;
      send_beats(engine, index, 8);
      repeat (100) @(posedge clk);
      if (seq_distance(mirror.next, mirror.base) != 8)
        fail($sformatf("%s: %0d flits outstanding with acks held, not 8", mirror.label(),
                       seq_distance(mirror.next, mirror.base)));
      replays_before = mirror.replays;
      peer.send_ack_now(TYPE_NAK, mirror.base);
      repeat (60) @(posedge clk);
      if (mirror.replays != replays_before + 1 || mirror.replay_active)
        fail($sformatf("%s: NAK(%0d) with 8 flits outstanding starts %0d replays, replay %s",
                       mirror.label(), mirror.base, mirror.replays - replays_before,
                       mirror.replay_active ? "unfinished" : "finished"));
      peer.hold_acks = 0;
      wait_quiet(3000);
    end
    $display("FIGURE beat_to_egress_cycles %0d", beat_to_egress);
    $display("FIGURE ack_return_cycles %0d", largest);
    if (largest > 9)
      fail($sformatf("ack return %0d cycles exceeds 9", largest));
  endtask

  // a NAK that arrives while its destination replays restarts that replay from the NAK's number
  // (Dolomite-D2D interface, section "Requests that meet"). With the window full and the acks
  // held, a NAK of base replays the whole window; once its first flit is at the egress pins, a
  // NAK of base + 2 reaches the ingress pins. Of the first replay only the flits read before
  // that NAK was checked may still leave (the mirror holds them to NAK_STOP_EDGES), then the
  // replay starts again from base + 2 and runs to the end of the window.
  task automatic nak_during_replay(int port, int engine, int index);
    d2d_ref_mirror mirror = mirrors[index][engine];
    d2d_ref_peer peer = peers[index][engine];
    bit [9:0] start = mirror.base;
    bit [9:0] restart = seq_add(mirror.base, 2);
    int replays_before = mirror.replays;
    int stopped_before = mirror.stopped_flits;
    int waited = 0;
    int first_at, nak_at;
    peer.send_ack_now(TYPE_NAK, start);
    while (!mirror.replay_active) begin
      @(posedge clk);
      waited++;
      if (waited > 200) begin
        fail($sformatf("%s: no replay %0d cycles after NAK(%0d)", mirror.label(), waited, start));
        return;
      end
    end
    first_at = cycle;
    @(negedge clk);
    inject_ack[port].push_back(make_ack(own_id, destination_id(own_id, index), 2'(engine),
                                        TYPE_NAK, restart));
    repeat (120) @(posedge clk);
    nak_at = probe_ack_in_cycle[port];
    $display("nak during replay: %s: replay from %0d at the egress pins at cycle %0d, NAK(%0d) at the ingress pins %0d cycles later; %0d flits of the stopped replay left, the last %0d cycles after the NAK (limit %0d)",
             mirror.label(), start, first_at, restart, nak_at - first_at,
             mirror.stopped_flits - stopped_before, mirror.stopped_latest, NAK_STOP_EDGES);
    if (mirror.replays != replays_before + 2 || mirror.replay_active)
      fail($sformatf("%s: NAK(%0d) during the replay from %0d: %0d replays, not 2, replay %s",
                     mirror.label(), restart, start, mirror.replays - replays_before,
                     mirror.replay_active ? "unfinished" : "finished"));
  endtask

  // lost acks: crc errors, lost acks and naks, bad acks and bad beats
  task automatic test_lost_acks();
    int d;
    bit [3:0] id;

    // data crc error towards the block: the gap after it is nak'ed once
    d = dest_behind(PORT_W);
    id = destination_id(own_id, d);
    add_fault(PORT_W, 1, 0, id, own_id, ANY, seq_add(peers[d][0].next, 3), 1, 1);
    peers[d][0].flits_to_send = 10;
    wait_quiet(3000);

    // ack crc error towards the block: the next cumulative ack covers it
    d = dest_behind(PORT_E);
    id = destination_id(own_id, d);
    add_fault(PORT_E, 1, 1, id, own_id, TYPE_ACK, seq_add(mirrors[d][1].next, 3), 1, 1);
    send_beats(1, d, 8);
    wait_quiet(3000);

    // data crc error on the way to a peer: the peer's nak starts a replay
    d = dest_behind(PORT_S);
    id = destination_id(own_id, d);
    add_fault(PORT_S, 0, 0, own_id, id, ANY, seq_add(mirrors[d][2].next, 2), 1, 1);
    send_beats(2, d, 8);
    wait_quiet(3000);

    // lost final ack of the block: the peer's timeout replay meets one copy ack
    d = dest_behind(PORT_N);
    id = destination_id(own_id, d);
    peers[d][3].retx_time = 300;
    add_fault(PORT_N, 0, 1, own_id, id, TYPE_ACK, seq_add(peers[d][3].next, 7), 1, 0);
    peers[d][3].flits_to_send = 8;
    wait_quiet(3000);

    // lost final ack of a peer: the block times out and replays
    d = dest_behind(PORT_W, 1);
    id = destination_id(own_id, d);
    add_fault(PORT_W, 1, 1, id, own_id, TYPE_ACK, seq_add(mirrors[d][0].next, 7), 1, 0);
    send_beats(0, d, 8);
    wait_quiet(3000);

    // lost nak of the block
    d = dest_behind(PORT_E, 1);
    id = destination_id(own_id, d);
    peers[d][1].retx_time = 300;
    add_fault(PORT_E, 1, 0, id, own_id, ANY, seq_add(peers[d][1].next, 3), 1, 0);
    add_fault(PORT_E, 0, 1, own_id, id, TYPE_NAK, ANY, 1, 0);
    peers[d][1].flits_to_send = 10;
    wait_quiet(3000);

    // lost nak of a peer
    d = dest_behind(PORT_E, 2);
    id = destination_id(own_id, d);
    add_fault(PORT_E, 0, 0, own_id, id, ANY, seq_add(mirrors[d][2].next, 3), 1, 0);
    add_fault(PORT_E, 1, 1, id, own_id, TYPE_NAK, ANY, 1, 0);
    send_beats(2, d, 10);
    wait_quiet(3000);

    // two lost acks of the block in a row: one copy ack for the replayed run
    d = dest_behind(PORT_W, 2);
    id = destination_id(own_id, d);
    peers[d][3].retx_time = 300;
    add_fault(PORT_W, 0, 1, own_id, id, TYPE_ACK, ANY, 2, 0);
    peers[d][3].flits_to_send = 8;
    wait_quiet(3000);

    // two lost acks of a peer in a row
    d = dest_behind(PORT_W);
    id = destination_id(own_id, d);
    add_fault(PORT_W, 1, 1, id, own_id, TYPE_ACK, ANY, 2, 0);
    send_beats(0, d, 8);
    wait_quiet(3000);

    // acks the block must ignore and count
    d = dest_behind(PORT_E);
    id = destination_id(own_id, d);
    inject_ack[PORT_E].push_back(make_ack(own_id, id, 2'd1, TYPE_ACK,
                                          seq_add(mirrors[d][1].next, 200)));
    inject_ack[PORT_E].push_back(make_ack(own_id, id, 2'd1, TYPE_NAK,
                                          seq_add(mirrors[d][1].next, 300)));
    inject_ack[PORT_E].push_back(make_ack(own_id, id, 2'd1, 3'd5, mirrors[d][1].next));
    inject_ack[PORT_E].push_back(make_ack(own_id, id, 2'd1, 3'd7, mirrors[d][1].next));
    inject_ack[PORT_E].push_back(make_ack(own_id, id, 2'd1, TYPE_SYNC_ACK, mirrors[d][1].next,
                                          0, 10'(epoch + 3)));
    wait_quiet(2000);

    // beats the engine must discard and count
    for (int k = 0; k < NUM_ENGINES; k += 3) begin
      flit_t beat;
      for (int i = 0; i < 16; i++)
        beat[32 * i +: 32] = $urandom();
      beat[11:10] = 2'd0;
      beat[3:0] = 4'b1101;
      source_special[k].push_back(beat);
      beat[3:0] = 4'b0111;
      source_special[k].push_back(beat);
      beat[3:0] = own_id;
      source_special[k].push_back(beat);
      beat[3:0] = destination_id(own_id, 2);
      beat[11:10] = ACK_CLASS;
      source_special[k].push_back(beat);
    end
    wait_quiet(2000);
    send_beats(0, 2, 4);
    send_beats(3, 5, 4);
    wait_quiet(2000);
    nak_while_stamping();
  endtask

  // a NAK of a flit's own number checked around its injection pick: checked after the pick
  // it replays the flit, checked no later than the pick it replays nothing
  task automatic nak_while_stamping();
    int engine = 2;
    int port = PORT_S;
    int index = dest_behind(port);
    int offsets[4] = '{-1, 0, 3, -6};
    d2d_ref_mirror mirror = mirrors[index][engine];
    d2d_ref_peer peer = peers[index][engine];
    foreach (offsets[i]) begin
      int beat_step = 8;
      int nak_step = beat_step - 1 + offsets[i];
      int replays_before = mirror.replays;
      int delivered_before = peer.from_block.arrived;
      int beat_at, nak_at, replayed;
      bit [9:0] seq = mirror.next;
      // the beat is taken on the edge after the step that asks for it, and a NAK pushed
      // after a falling edge is at the ingress pins on the second edge after it
      for (int step = 0; step < beat_step + 12; step++) begin
        @(posedge clk);
        if (step == beat_step)
          send_beats(engine, index, 1);
        @(negedge clk);
        if (step == nak_step)
          inject_ack[port].push_back(make_ack(own_id, destination_id(own_id, index), 2'(engine),
                                              TYPE_NAK, seq));
      end
      beat_at = probe_beat_cycle[engine];
      nak_at = probe_ack_in_cycle[port];
      wait_quiet(3000);
      replayed = mirror.replays - replays_before;
      $display("nak while stamping: NAK(%0d) at the pins %0d edges after the beat, %0d replays",
               seq, nak_at - beat_at, replayed);
      if (peer.from_block.arrived != delivered_before + 1)
        fail($sformatf("%s: %0d flits delivered for one beat", peer.from_block.name,
                       peer.from_block.arrived - delivered_before));
      // the ack check is 4 edges after the ack pins, the pick 2 edges after the beat
      if (nak_at - beat_at + 4 > 2 && replayed != 1)
        fail($sformatf("%s: NAK(%0d) checked %0d edges after the pick of its flit replays %0d flits, not 1",
                       mirror.label(), seq, nak_at - beat_at + 2, replayed));
      if (nak_at - beat_at + 4 <= 2 && replayed != 0)
        fail($sformatf("%s: NAK(%0d) checked before the pick of its flit replays %0d flits",
                       mirror.label(), seq, replayed));
    end
  endtask

  // time from a flit at the ingress pins to the block's ack at the egress pins
  task automatic measure_ack_delay(int port, int engine, output int delay);
    int index = dest_behind(port);
    int previous = probe_ack_out_cycle[port];
    int waited = 0;
    peers[index][engine].flits_to_send = 1;
    while (probe_ack_out_cycle[port] == previous) begin
      @(posedge clk);
      waited++;
      if (waited > 4000) begin
        fail("no ack from the block");
        break;
      end
    end
    delay = probe_ack_out_cycle[port] - probe_data_in_cycle[port];
    wait_quiet(3000);
  endtask

  // a steady stream from each peer in turn is acknowledged once per ACK_COUNT flits; ACK_DELAY
  // ticks never pass inside the stream, so the timer acknowledges only the last flits
  task automatic ack_count_stream();
    int flits = 4 * 40 + 2;
    int limit = (flits + 3) / 4 + 1;
    set_registers(0, 4, 16, 30, 12);
    for (int index = 0; index < NUM_DESTINATIONS; index++) begin
      int port = peer_port(index);
      int acks_before = count_tx_ack[port];
      int arrived_before = peers[index][3].to_block.arrived;
      int start = cycle;
      int took;
      peers[index][3].flits_to_send = flits;
      wait_delivered(peers[index][3].to_block, arrived_before + flits, 2000);
      took = cycle - start;
      wait_quiet(3000);
      $display("ack count: %s, %0d flits delivered in %0d cycles, %0d acks", peers[index][3].to_block.name,
               flits, took, count_tx_ack[port] - acks_before);
      if (count_tx_ack[port] - acks_before > limit)
        fail($sformatf("%s: %0d flits get %0d acks, ACK_COUNT 4 allows %0d",
                       peers[index][3].to_block.name, flits, count_tx_ack[port] - acks_before, limit));
    end
  endtask

  // timers: ack delay, retransmit and back-off at programmed tick counts; late acks
  task automatic test_timers();
    int tick;
    int delay;
    int d;
    bit [3:0] id;

    set_registers(2, 31, 10, 30, 12);
    tick = 2 * (timebase_div + 1);

    // ack delay: a single flit is acknowledged by the timer alone
    for (int i = 0; i < 3; i++) begin
      measure_ack_delay(PORT_N, 3, delay);
      $display("ack delay: %0d cycles for %0d ticks of %0d cycles", delay, ack_delay, tick);
      if (delay < (ack_delay - 1) * tick || delay > (ack_delay + 1) * tick + 24)
        fail($sformatf("ACK_DELAY of %0d ticks took %0d cycles", ack_delay, delay));
      repeat (7) @(posedge clk);
    end
    ack_count_stream();
    set_registers(2, 31, 10, 30, 12);

    // retransmit: a flit whose ack is lost is replayed after RETX_TIME ticks
    d = dest_behind(PORT_W);
    id = destination_id(own_id, d);
    add_fault(PORT_W, 1, 1, id, own_id, TYPE_ACK, ANY, 1, 0);
    send_beats(0, d, 1);
    wait_quiet(3000);
    if (mirrors[d][0].timeouts != 1)
      fail($sformatf("%s: %0d timeouts, expected 1", mirrors[d][0].label(),
                     mirrors[d][0].timeouts));

    // back-off: a nak not-ready holds replay and new flits for BACK_OFF ticks
    d = dest_behind(PORT_E);
    peers[d][1].not_ready_count = 1;
    send_beats(1, d, 6);
    wait_quiet(3000);
    if (mirrors[d][1].replays != 1)
      fail($sformatf("%s: %0d replays after a nak not-ready, expected 1", mirrors[d][1].label(),
                     mirrors[d][1].replays));

    // late acks: a timeout shorter than the loop replays, and the replays stop
    set_registers(0, 4, 16, 3, 64);
    d = dest_behind(PORT_S);
    foreach (mirrors[i, k])
      mirrors[i][k].check_late_replay = 0;
    peers[d][2].ack_delay = 40;
    peers[d][2].ack_count = 8;
    send_beats(2, d, 40);
    wait_quiet(4000);
    if (mirrors[d][2].replays == 0)
      fail("a timeout shorter than the loop caused no replay");
    set_registers(0, 4, 16, 128, 64);

    // late acks of the block: the peer's copies get one ack per run
    d = dest_behind(PORT_N);
    peers[d][0].retx_time = 12;
    peers[d][0].flits_to_send = 40;
    repeat (300) @(posedge clk);
    peers[d][0].retx_time = 2000;
    wait_quiet(4000);
    if (peers[d][0].replays == 0)
      fail("the peer's short timeout caused no replay");
    timeout_while_stamping();
    replay_withdrawn(dest_behind(PORT_W, 0));
    replay_withdrawn(dest_behind(PORT_W, 1));
  endtask

  // timer replays of every other destination expire while the replay of `stalled` waits for a
  // stopped egress, then an ack advances each of those windows: the timer counts again from
  // that ack, so none of them may replay before RETX_TIME
  task automatic replay_withdrawn(int stalled);
    int retx = 250;
    int waiting[$];
    int replays_before[NUM_DESTINATIONS][NUM_ENGINES];
    int pause_at = 1 << 30;
    int ack_at = 0;
    bit late_check[NUM_ENGINES];
    set_registers(0, 4, 16, retx, 64);
    for (int d = 0; d < NUM_DESTINATIONS; d++)
      if (d != stalled)
        waiting.push_back(d);
    foreach (mirrors[d, k]) begin
      peers[d][k].hold_acks = 1;
      replays_before[d][k] = mirrors[d][k].replays;
    end
    // the stalled replays leave only when the egress runs again, late by the bench's doing
    for (int k = 0; k < NUM_ENGINES; k++) begin
      late_check[k] = mirrors[stalled][k].check_late_replay;
      mirrors[stalled][k].check_late_replay = 0;
      send_beats(k, stalled, 20);
    end
    for (int k = 0; k < NUM_ENGINES; k++)
      wait_beats_sent(k, 400);
    repeat (40) @(posedge clk);
    for (int k = 0; k < NUM_ENGINES; k++) begin
      source_destinations[k] = waiting;
      source_remaining[k] = 2 * waiting.size();
    end
    for (int k = 0; k < NUM_ENGINES; k++)
      wait_beats_sent(k, 400);
    repeat (40) @(posedge clk);
    for (int k = 0; k < NUM_ENGINES; k++) begin
      d2d_ref_mirror mirror = mirrors[stalled][k];
      if (mirror.last_progress + mirror.timer_cycles(retx - 1) - 40 < pause_at)
        pause_at = mirror.last_progress + mirror.timer_cycles(retx - 1) - 40;
      foreach (waiting[i]) begin
        mirror = mirrors[waiting[i]][k];
        if (seq_distance(mirror.next, mirror.base) < 2)
          fail($sformatf("%s: %0d flits outstanding, not 2", mirror.label(),
                         seq_distance(mirror.next, mirror.base)));
        if (mirror.last_progress + mirror.timer_cycles(retx + 1) + 48 > ack_at)
          ack_at = mirror.last_progress + mirror.timer_cycles(retx + 1) + 48;
      end
    end
    while (cycle < pause_at)
      @(posedge clk);
    pause_egress[PORT_W] = 1;
    // every waiting timer has expired by the latest time the specification allows
    while (cycle < ack_at)
      @(posedge clk);
    for (int k = 0; k < NUM_ENGINES; k++)
      foreach (waiting[i]) begin
        peers[waiting[i]][k].send_ack_now(TYPE_ACK, mirrors[waiting[i]][k].base);
        withdrawn_timeouts[k]++;
      end
    repeat (30) @(posedge clk);
    pause_egress[PORT_W] = 0;
    repeat (150) @(posedge clk);
    foreach (peers[d, k])
      peers[d][k].hold_acks = 0;
    wait_quiet(4000);
    for (int k = 0; k < NUM_ENGINES; k++) begin
      mirrors[stalled][k].check_late_replay = late_check[k];
      if (mirrors[stalled][k].replays != replays_before[stalled][k] + 1)
        fail($sformatf("%s: %0d replays for one expiry of its timer", mirrors[stalled][k].label(),
                       mirrors[stalled][k].replays - replays_before[stalled][k]));
      foreach (waiting[i])
        if (mirrors[waiting[i]][k].replays != replays_before[waiting[i]][k])
          fail($sformatf("%s: %0d replays after an ack advanced its window",
                         mirrors[waiting[i]][k].label(),
                         mirrors[waiting[i]][k].replays - replays_before[waiting[i]][k]));
    end
    set_registers(0, 4, 16, 128, 64);
  endtask

  // the shortest retransmit time with one flit at a time: the timer fires while the flit is
  // still in the stamp stages, and each replay must carry the flit as first sent
  task automatic timeout_while_stamping();
    int engine = 1;
    int index = dest_behind(PORT_E, 1);
    d2d_ref_mirror mirror = mirrors[index][engine];
    int timeouts_start = mirror.timeouts;
    set_registers(0, 4, 16, 1, 64);
    for (int i = 0; i < 6; i++) begin
      int timeouts_before = mirror.timeouts;
      int delivered_before = peers[index][engine].from_block.arrived;
      send_beats(engine, index, 1);
      wait_quiet(3000);
      if (mirror.timeouts == timeouts_before)
        fail($sformatf("%s: no timeout replay with RETX_TIME 1", mirror.label()));
      if (peers[index][engine].from_block.arrived != delivered_before + 1)
        fail($sformatf("%s: %0d flits delivered for one beat", peers[index][engine].from_block.name,
                       peers[index][engine].from_block.arrived - delivered_before));
    end
    $display("timeout while stamping: %0d timeout replays for 6 flits",
             mirror.timeouts - timeouts_start);
    timeout_slack[engine] += mirror.timeouts - timeouts_start;
    set_registers(0, 4, 16, 128, 64);
  endtask

  // DR-01: a cluster stalls longer than the retransmit time while transit runs
  task automatic test_cluster_stall();
    int stall_start, stall_end, transit_start, transit_end, offered;
    int not_ready_before[NUM_DESTINATIONS];
    int not_ready_total;
    set_registers(0, 4, 16, 100, 32);
    fifo_drops_allowed[1] = 1;
    fifo_drops_allowed[2] = 1;
    foreach (mirrors[d, k])
      if (k == 1 || k == 2)
        mirrors[d][k].exact = 0;
    // cluster 2 takes three beats in five while its port delivers one per cycle
    sink_ready_percent[2] = 60;
    peers[dest_behind(PORT_S)][2].flits_to_send = 1 << 30;
    peers[dest_behind(PORT_S)][2].back_off = 60;
    for (int i = 0; i < count_behind(PORT_W); i++)
      peers[dest_behind(PORT_W, i)][1].flits_to_send = 1 << 30;
    for (int i = 0; i < count_behind(PORT_W); i++)
      peers[dest_behind(PORT_W, i)][1].back_off = 100;
    repeat (100) @(posedge clk);
    sink_ready_percent[1] = 0;
    stall_start = cycle;
    for (int i = 0; i < count_behind(PORT_W); i++)
      not_ready_before[i] = count_not_ready[1][dest_behind(PORT_W, i)];
    transit_start = transit_flits_out[PORT_E];
    offered = 0;
    // w to e transit at nine flits in ten cycles, n to s at one in two
    for (int i = 0; i < 700; i++) begin
      if (i % 10 != 0 && i < 600) begin
        inject_data[PORT_W].push_back(transit_flit(source_behind(PORT_W),
                                                   destination_id(own_id, dest_behind(PORT_E, i % 3))));
        offered++;
      end
      if (i % 2 == 0 && i < 600)
        inject_data[PORT_N].push_back(transit_flit(source_behind(PORT_N),
                                                   destination_id(own_id, dest_behind(PORT_S))));
      @(posedge clk);
    end
    transit_end = transit_flits_out[PORT_E];
    stall_end = cycle;
    $display("stall of %0d cycles: %0d of %0d w-to-e transit flits delivered", stall_end - stall_start,
             transit_end - transit_start, offered);
    if (transit_end - transit_start < offered)
      fail($sformatf("transit moved %0d of %0d flits during the stall", transit_end - transit_start,
                     offered));
    // cluster 1 takes nothing, so no flit from any source reaches its fifo during the stall:
    // one NAK not-ready for each source at most, and one at least in all
    not_ready_total = 0;
    for (int i = 0; i < count_behind(PORT_W); i++) begin
      int sent = count_not_ready[1][dest_behind(PORT_W, i)] - not_ready_before[i];
      not_ready_total += sent;
      if (sent > 1)
        fail($sformatf("engine 1 sends %0d NAKs not-ready to destination %0d during one stall",
                       sent, dest_behind(PORT_W, i)));
    end
    $display("engine 1: %0d NAKs not-ready during the stall", not_ready_total);
    if (not_ready_total == 0)
      fail("engine 1 drops flits at a full fifo during the stall and sends no NAK not-ready");
    sink_ready_percent[1] = 100;
    for (int i = 0; i < count_behind(PORT_W); i++)
      peers[dest_behind(PORT_W, i)][1].flits_to_send = 0;
    peers[dest_behind(PORT_S)][2].flits_to_send = 0;
    wait_quiet(8000);
    not_ready_every_source();
  endtask

  // cluster 0 takes nothing while every peer streams to engine 0: each source gets exactly one
  // NAK not-ready, although its replays after the back-off find the fifo full again
  task automatic not_ready_every_source();
    int sent_before[NUM_DESTINATIONS];
    fifo_drops_allowed[0] = 1;
    for (int d = 0; d < NUM_DESTINATIONS; d++) begin
      mirrors[d][0].exact = 0;
      sent_before[d] = count_not_ready[0][d];
      peers[d][0].back_off = 20;
    end
    sink_ready_percent[0] = 0;
    for (int d = 0; d < NUM_DESTINATIONS; d++)
      peers[d][0].flits_to_send = 1 << 30;
    repeat (600) @(posedge clk);
    for (int d = 0; d < NUM_DESTINATIONS; d++)
      if (count_not_ready[0][d] - sent_before[d] != 1)
        fail($sformatf("engine 0 sends %0d NAKs not-ready to destination %0d while its cluster takes nothing",
                       count_not_ready[0][d] - sent_before[d], d));
    sink_ready_percent[0] = 100;
    for (int d = 0; d < NUM_DESTINATIONS; d++)
      peers[d][0].flits_to_send = 0;
    wait_quiet(8000);
  endtask

  // DR-02: one destination window-stalled while the cluster offers beats for all eight.
  // Destination d uses queue d mod NUM_INJ_QUEUES and a queue is served in order, so the
  // destinations that share the stalled one's queue are held up with it, their room bits low,
  // while the destinations on the other queues keep the engine at one flit per cycle; once the
  // window opens, the held destinations resume and every beat taken for them is delivered
  task automatic test_window_stall();
    localparam int MEASURE = 300;
    int stalled = dest_behind(PORT_W);
    int stalled_queue = stalled % NUM_INJ_QUEUES;
    int shared[$];
    int others[$];
    int start_in, moved, waited, least;
    int start_new[NUM_DESTINATIONS];
    int room_set[NUM_DESTINATIONS];
    int held_beats[NUM_DESTINATIONS];
    string line;

    for (int d = 0; d < NUM_DESTINATIONS; d++)
      if (d % NUM_INJ_QUEUES == stalled_queue)
        shared.push_back(d);
      else
        others.push_back(d);
    // a long retransmit time keeps replays of the stalled window out of the measurement
    set_registers(0, 4, 16, 4095, 64);
    peers[stalled][0].hold_acks = 1;
    source_destinations[0].delete();
    for (int d = 0; d < NUM_DESTINATIONS; d++)
      source_destinations[0].push_back(d);
    source_remaining[0] = -1;

    // the stalled window fills; then its queue fills behind the flit that waits for the window
    waited = 0;
    while (seq_distance(mirrors[stalled][0].next, mirrors[stalled][0].base) < WINDOW) begin
      @(posedge clk);
      waited++;
      if (waited > 20 * WINDOW * NUM_DESTINATIONS) begin
        fail($sformatf("%s: window not full after %0d cycles", mirrors[stalled][0].label(),
                       waited));
        break;
      end
    end
    repeat (100) @(posedge clk);
    if (seq_distance(mirrors[stalled][0].next, mirrors[stalled][0].base) != WINDOW)
      fail("the stalled destination's window is not full");
    foreach (shared[i])
      if (mirrors[shared[i]][0].egress.pending() == 0)
        fail($sformatf("%s: no beat waits in the stalled queue %0d", mirrors[shared[i]][0].label(),
                       stalled_queue));

    // measurement: the stalled queue moves nothing, the other queues one flit per cycle
    start_in = count_cluster_in[0];
    for (int d = 0; d < NUM_DESTINATIONS; d++) begin
      start_new[d] = mirrors[d][0].new_flits;
      room_set[d] = 0;
    end
    for (int i = 0; i < MEASURE; i++) begin
      @(posedge clk);
      foreach (shared[j])
        if (in_room[0][shared[j]] !== 1'b0)
          room_set[shared[j]]++;
    end
    moved = 0;
    least = 1 << 30;
    line = "";
    foreach (others[i]) begin
      int flits = mirrors[others[i]][0].new_flits - start_new[others[i]];
      moved += flits;
      least = flits < least ? flits : least;
      line = {line, $sformatf(" %0d:%0d", others[i], flits)};
    end
    $display("window stall: destination %0d stalled, queue %0d shared by %0d destinations",
             stalled, stalled_queue, shared.size());
    $display("window stall: %0d beats in, %0d new flits to the other queues in %0d cycles (destination:flits%s)",
             count_cluster_in[0] - start_in, moved, MEASURE, line);
    if (count_cluster_in[0] - start_in < MEASURE || moved < MEASURE)
      fail($sformatf("the destinations on the other queues lose throughput: %0d beats, %0d flits in %0d cycles",
                     count_cluster_in[0] - start_in, moved, MEASURE));
    // the cluster offers the destinations with room in turn, so each has its share
    if (least < MEASURE / others.size() - 1)
      fail($sformatf("a destination on another queue moves %0d flits in %0d cycles, its share is %0d",
                     least, MEASURE, MEASURE / others.size()));
    foreach (shared[i]) begin
      int d = shared[i];
      $display("window stall: destination %0d on the stalled queue: %0d new flits, room set in %0d cycles, %0d beats held",
               d, mirrors[d][0].new_flits - start_new[d], room_set[d], mirrors[d][0].egress.pending());
      if (mirrors[d][0].new_flits != start_new[d])
        fail($sformatf("%s: %0d new flits from a queue held by a full window",
                       mirrors[d][0].label(), mirrors[d][0].new_flits - start_new[d]));
      if (room_set[d] > 0)
        fail($sformatf("room bit of destination %0d on the stalled queue not low in %0d cycles",
                       d, room_set[d]));
      held_beats[d] = mirrors[d][0].egress.pending();
    end

    // the window opens while the cluster still offers every destination: the held ones resume
    for (int d = 0; d < NUM_DESTINATIONS; d++)
      start_new[d] = mirrors[d][0].new_flits;
    peers[stalled][0].hold_acks = 0;
    repeat (MEASURE) @(posedge clk);
    foreach (shared[i])
      if (mirrors[shared[i]][0].new_flits - start_new[shared[i]] <= held_beats[shared[i]])
        fail($sformatf("%s: %0d new flits in %0d cycles after the window opened, %0d were held",
                       mirrors[shared[i]][0].label(),
                       mirrors[shared[i]][0].new_flits - start_new[shared[i]], MEASURE,
                       held_beats[shared[i]]));
    source_remaining[0] = 0;
    // every beat taken for the shared queue leaves and reaches its peer
    waited = 0;
    while (1) begin
      bit done;
      done = !source_busy[0];
      foreach (shared[i])
        if (mirrors[shared[i]][0].egress.pending() != 0 ||
            peers[shared[i]][0].from_block.pending() != 0)
          done = 0;
      if (done)
        break;
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        foreach (shared[i])
          if (mirrors[shared[i]][0].egress.pending() != 0 ||
              peers[shared[i]][0].from_block.pending() != 0)
            fail($sformatf("%s: %0d beats not sent and %0d flits not delivered %0d cycles after the window opened",
                           mirrors[shared[i]][0].label(), mirrors[shared[i]][0].egress.pending(),
                           peers[shared[i]][0].from_block.pending(), waited + MEASURE));
        break;
      end
    end
    foreach (shared[i])
      if (in_room[0][shared[i]] !== 1'b1)
        fail($sformatf("room bit of destination %0d low after its queue drained", shared[i]));
    $display("window stall: stalled queue drained and delivered %0d cycles after the window opened",
             waited + MEASURE);
    wait_quiet(4000);
    room_rule_broken(stalled, shared[1], others[0]);
  endtask

  // a beat presented against its low room bit is taken and waits in the input register, and
  // in_tready stays low, also for a beat to another queue, until its queue has a free place
  task automatic room_rule_broken(int stalled, int same_queue, int other_queue);
    int taken_before, waited;
    int indices[2] = '{same_queue, other_queue};

    peers[stalled][0].hold_acks = 1;
    send_beats(0, stalled, WINDOW + 4);
    wait_beats_sent(0, 2000);
    repeat (50) @(posedge clk);
    if (seq_distance(mirrors[stalled][0].next, mirrors[stalled][0].base) != WINDOW ||
        mirrors[stalled][0].egress.pending() != 4)
      fail($sformatf("%s: %0d flits outstanding and %0d beats queued, not 32 and 4",
                     mirrors[stalled][0].label(),
                     seq_distance(mirrors[stalled][0].next, mirrors[stalled][0].base),
                     mirrors[stalled][0].egress.pending()));
    if (in_room[0][same_queue] !== 1'b0 || in_tready[0] !== 1'b1)
      fail($sformatf("full queue %0d: room bit of destination %0d is %b and in_tready %b, not 0 and 1",
                     stalled % NUM_INJ_QUEUES, same_queue, in_room[0][same_queue], in_tready[0]));

    taken_before = count_cluster_in[0];
    foreach (indices[i]) begin
      flit_t beat;
      for (int j = 0; j < 16; j++)
        beat[32 * j +: 32] = $urandom();
      beat[3:0] = destination_id(own_id, indices[i]);
      beat[11:10] = 2'd0;
      source_special[0].push_back(beat);
    end
    repeat (100) @(posedge clk);
    $display("room rule broken: a beat for destination %0d on full queue %0d, then one for destination %0d: %0d taken, in_tready %b",
             same_queue, stalled % NUM_INJ_QUEUES, other_queue, count_cluster_in[0] - taken_before,
             in_tready[0]);
    if (count_cluster_in[0] - taken_before != 1 || in_tready[0] !== 1'b0)
      fail($sformatf("beats against the room rule: %0d taken and in_tready %b, not 1 and 0",
                     count_cluster_in[0] - taken_before, in_tready[0]));

    // the window opens: the waiting beat enters its queue, and in_tready rises for the next one
    peers[stalled][0].hold_acks = 0;
    waited = 0;
    while (count_cluster_in[0] - taken_before != 2) begin
      @(posedge clk);
      waited++;
      if (waited > 500) begin
        fail($sformatf("the beat behind one that broke the room rule is not taken %0d cycles after the window opened",
                       waited));
        break;
      end
    end
    wait_quiet(4000);
    foreach (indices[i])
      if (mirrors[indices[i]][0].egress.pending() != 0)
        fail($sformatf("%s: %0d beats taken against the room rule or behind it never sent",
                       mirrors[indices[i]][0].label(), mirrors[indices[i]][0].egress.pending()));
  endtask

  // DR-03: a partner that answers after this block's own depth plus a link latency
  task automatic test_partner_delay();
    int port = PORT_N;
    int engine = 3;
    int index = dest_behind(port);
    int receive_to_ack, held, first, egress_at, ack_at, loop, sent, start;
    int latencies[2] = '{1, 12};
    d2d_ref_peer peer = peers[index][engine];
    d2d_ref_mirror mirror = mirrors[index][engine];

    // the block's own receive-to-ack depth with an ack for every flit
    set_registers(0, 1, 16, 1000, 64);
    peers[index][0].flits_to_send = 0;
    measure_ack_delay(port, engine, receive_to_ack);
    $display("receive to ack depth: %0d cycles", receive_to_ack);

    foreach (latencies[i]) begin
      int latency = latencies[i];
      real expected_rate, rate;
      latency_to_block_data[port] = latency;
      latency_to_block_ack[port] = latency;
      latency_from_block_data[port] = latency;
      latency_from_block_ack[port] = latency;
      peer.response_delay = receive_to_ack;
      peer.ack_count = 1;

      // one flit: its own ack closes the loop
      first = probe_new_flit_cycle[engine][index];
      peer.hold_acks = 1;
      send_beats(engine, index, WINDOW + 1);
      wait_new_flit(engine, index, first, 400, egress_at);
      repeat (150) @(posedge clk);
      first = probe_new_flit_cycle[engine][index];
      peer.hold_acks = 0;
      wait_new_flit(engine, index, first, 400, held);
      ack_at = probe_ack_in_cycle[port];
      wait_quiet(3000);

      // the loop: egress to ack at the pins through the partner, then ack to held-back flit
      first = probe_new_flit_cycle[engine][index];
      send_beats(engine, index, 1);
      wait_new_flit(engine, index, first, 400, egress_at);
      start = probe_ack_in_cycle[port];
      while (probe_ack_in_cycle[port] == start)
        @(posedge clk);
      loop = (probe_ack_in_cycle[port] - egress_at) + (held - ack_at);
      wait_quiet(3000);
      expected_rate = loop <= WINDOW ? 1.0 : real'(WINDOW) / loop;

      send_beats(engine, index, -1);
      repeat (300) @(posedge clk);
      sent = mirror.new_flits;
      repeat (640) @(posedge clk);
      rate = real'(mirror.new_flits - sent) / 640.0;
      source_remaining[engine] = 0;
      $display("link latency %0d: loop %0d cycles, rate %0.3f, stated min(1, 32/loop) = %0.3f",
               latency, loop, rate, expected_rate);
      if (rate < expected_rate * 0.97 || rate > expected_rate * 1.03 + 0.001)
        fail($sformatf("rate %0.3f with loop %0d, the specification states %0.3f", rate, loop,
                       expected_rate));
      wait_quiet(4000);
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      latency_to_block_data[p] = 0;
      latency_to_block_ack[p] = 0;
      latency_from_block_data[p] = 0;
      latency_from_block_ack[p] = 0;
    end
  endtask

  // traffic in both directions on every pair
  task automatic start_all_traffic(int peer_flits);
    for (int k = 0; k < NUM_ENGINES; k++) begin
      source_destinations[k].delete();
      for (int d = 0; d < NUM_DESTINATIONS; d++)
        source_destinations[k].push_back(d);
      source_remaining[k] = -1;
    end
    foreach (peers[d, k])
      peers[d][k].flits_to_send = peer_flits;
  endtask

  task automatic stop_all_traffic();
    for (int k = 0; k < NUM_ENGINES; k++)
      source_remaining[k] = 0;
    foreach (peers[d, k])
      peers[d][k].flits_to_send = 0;
  endtask

  // a core reset in mid-traffic, with register accesses during it and just after it
  task automatic core_reset(int length);
    axil_request_t request;
    int waited = 0;
    bit [31:0] scratch;

    reg_write(REG_SCRATCH, 32'h5A5A1234);
    #0.13;
    rst_n = 0;
    core_reset_pin = 1;
    request.write = 0;
    request.address = REG_SCRATCH;
    request.order = ORDER_TOGETHER;
    request.together = 0;
    axil_requests.push_back(request);
    while (up !== 4'h0) begin
      @(posedge clk);
      waited++;
      if (waited > 8) begin
        fail($sformatf("up still %b %0d cycles into a core reset", up, waited));
        break;
      end
    end
    epoch = epoch + 1;
    block_state_lost();
    repeat (length) begin
      @(posedge clk);
      for (int k = 0; k < NUM_ENGINES; k++)
        if (in_room[k] !== 8'h00 || in_tready[k] !== 1'b0)
          fail($sformatf("cluster %0d input open during a core reset", k));
    end
    #0.21;
    rst_n = 1;
    core_reset_pin = 0;
    request.address = counter_address(0, COUNTER_REPLAYS);
    axil_requests.push_back(request);
    wait_responses(2);
    if (axil_responses[0].data !== 32'h5A5A1234 || axil_responses[0].resp !== RESP_OKAY)
      fail($sformatf("SCRATCH read during a core reset returns %h", axil_responses[0].data));
    if (axil_responses[1].data !== 0 || axil_responses[1].resp !== RESP_OKAY)
      fail($sformatf("REPLAYS read just after a core reset returns %h", axil_responses[1].data));
    axil_responses.delete();
    wait_up(40);
    expect_register(REG_SYNC_EPOCH, 32'(epoch), 32'h3FF);
    reg_read(REG_SCRATCH, scratch);
    if (scratch !== 32'h5A5A1234)
      fail("SCRATCH lost in a core reset");
  endtask

  // every pair carries traffic in both directions after a reset, with the peers running
  task automatic traffic_after_reset(string name);
    int arrived_to_block[NUM_DESTINATIONS][NUM_ENGINES];
    int arrived_from_block[NUM_DESTINATIONS][NUM_ENGINES];
    foreach (peers[d, k]) begin
      arrived_to_block[d][k] = peers[d][k].to_block.arrived;
      arrived_from_block[d][k] = peers[d][k].from_block.arrived;
    end
    wait_synced(3000);
    repeat (600) @(posedge clk);
    foreach (peers[d, k]) begin
      if (peers[d][k].to_block.arrived == arrived_to_block[d][k])
        fail($sformatf("%s: no delivery after %s", peers[d][k].to_block.name, name));
      if (peers[d][k].from_block.arrived == arrived_from_block[d][k])
        fail($sformatf("%s: no delivery after %s", peers[d][k].from_block.name, name));
    end
  endtask

  // both resets in mid-traffic. rst_n falls; `lead` cycles later ctl_rst_n falls (with rst_n
  // when lead is 0) and rises after `control_cycles` clk_ctl cycles; rst_n rises `tail` cycles
  // after that (with ctl_rst_n when tail is 0). SYNC_EPOCH advances by one, as for a core reset
  // alone. With `hold` a write and a read response wait on low readies when the resets fall,
  // the readies rise for the third control edge, and both accesses are lost without an answer.
  task automatic both_resets(int lead, int control_cycles, int tail, bit hold);
    axil_request_t request;
    int waited = 0;
    int answered;
    string name = lead == 0 && tail == 0 ? "joint resets" : "overlapping resets";
    if (hold) begin
      axil_read_ready = 0;
      axil_write_ready = 0;
      request.write = 1;
      request.address = REG_SCRATCH;
      request.data = 32'hC0DE0002;
      request.strobe = 4'hF;
      request.order = ORDER_TOGETHER;
      request.together = 1;
      axil_requests.push_back(request);
      request.write = 0;
      request.address = REG_ID;
      request.together = 0;
      axil_requests.push_back(request);
      while (!(axil_read_waiting && axil_write_waiting)) begin
        @(posedge clk);
        waited++;
        if (waited > 400) begin
          fail("the write and read responses never waited on low readies");
          break;
        end
      end
    end
    answered = axil_responses.size();
    // each reset pin falls in a cycle that ends on a control edge, which keeps the divider's
    // phase
    align_to_control_edge();
    rst_n = 0;
    core_reset_pin = 1;
    if (lead == 0) begin
      ctl_rst_n = 0;
      control_reset_pin = 1;
      if (hold)
        raise_readies_for_third_edge();
    end
    waited = 0;
    while (up !== 4'h0) begin
      @(posedge clk);
      waited++;
      if (waited > 8) begin
        fail($sformatf("up still %b %0d cycles into %s", up, waited, name));
        break;
      end
    end
    epoch = epoch + 1;
    block_state_lost();
    if (lead > 0) begin
      repeat (lead - waited - 1) @(posedge clk);
      align_to_control_edge();
      ctl_rst_n = 0;
      control_reset_pin = 1;
      if (hold)
        raise_readies_for_third_edge();
    end
    while (axil_reset_edges < control_cycles)
      @(posedge clk);
    #0.23;
    ctl_rst_n = 1;
    control_reset_pin = 0;
    default_register_model();
    if (tail == 0) begin
      rst_n = 1;
      core_reset_pin = 0;
    end else begin
      repeat (tail) @(posedge clk);
      #0.21;
      rst_n = 1;
      core_reset_pin = 0;
    end
    wait_up(40);
    repeat (20) @(posedge clk);
    if (axil_responses.size() != answered + (hold ? 2 : 0))
      fail($sformatf("%0d AXI4-Lite answers during %s, %0d losses expected",
                     axil_responses.size() - answered, name, hold ? 2 : 0));
    else if (hold && (axil_responses[answered].resp !== 2'd3 ||
                      axil_responses[answered + 1].resp !== 2'd3))
      fail($sformatf("a write and a read held through %s are answered %0d and %0d, not lost",
                     name, axil_responses[answered].resp, axil_responses[answered + 1].resp));
    axil_responses.delete();
    expect_register(REG_SYNC_EPOCH, 32'(epoch), 32'h3FF);
    expect_register(REG_SCRATCH, 0);
  endtask

  // rready and bready rise after the second control edge since ctl_rst_n fell, so that they
  // are high on the third
  task automatic raise_readies_for_third_edge();
    fork
      begin
        while (axil_reset_edges < 2) begin
          @(posedge clk);
          #0.05;
        end
        axil_read_ready = 1;
        axil_write_ready = 1;
      end
    join_none
  endtask

  task automatic align_to_control_edge();
    do begin
      @(posedge clk);
      #0.05;
    end while (ctl_phase !== 1'b1);
    #0.12;
  endtask

  // DR-07: in mid-traffic with the peers running, both resets overlapping while the peers
  // hold the tag of power-on, then both together as at power-on, then the core reset alone
  task automatic test_core_reset();
    int lost_peer = 0, lost_to_block = 0, lost_from_block = 0;
    start_all_traffic(1 << 30);
    repeat (900) @(posedge clk);
    both_resets(1000, 20, 3300, 0);
    traffic_after_reset("overlapping resets");
    both_resets(0, CORE_RESET_CYCLES / 2, 0, 1);
    traffic_after_reset("joint resets");
    core_reset(CORE_RESET_CYCLES);
    traffic_after_reset("the core reset");
    stop_all_traffic();
    wait_quiet(6000);
    foreach (peers[d, k]) begin
      lost_peer += peers[d][k].lost_flits;
      lost_to_block += peers[d][k].to_block.drop_old_sessions() + peers[d][k].to_block.lost;
      lost_from_block += peers[d][k].from_block.drop_old_sessions() + peers[d][k].from_block.lost;
      if (peers[d][k].to_block.lost > peers[d][k].lost_flits)
        fail($sformatf("%s: %0d flits lost, but the peer dropped only %0d from its window",
                       peers[d][k].to_block.name, peers[d][k].to_block.lost,
                       peers[d][k].lost_flits));
    end
    $display("core reset: peers dropped %0d flits from their windows; %0d flits to the block and %0d from it were lost",
             lost_peer, lost_to_block, lost_from_block);
    receiver_reset();
  endtask

  // receiver_reset_with_copies: four flits numbered from 0 whose acks are lost, so that the
  // peer's copies reach the block after its reset and before the peer's SYNC.
  // receiver_reset_sync_overtakes_copy: a copy of a flit numbered 512, held in the link while
  // the block is reset and released after the peer's SYNC has been answered.
  // either would be delivered a second time under a start of expected + 512.
  task automatic receiver_reset();
    int copies_port = PORT_E;
    int copies_engine = 1;
    int copies_index = dest_behind(copies_port);
    int held_port = PORT_S;
    int held_engine = 2;
    int held_index = dest_behind(held_port);
    d2d_ref_peer copies_peer = peers[copies_index][copies_engine];
    d2d_ref_peer held_peer = peers[held_index][held_engine];
    d2d_ref_mirror copies_mirror = mirrors[copies_index][copies_engine];
    d2d_ref_mirror held_mirror = mirrors[held_index][held_engine];
    flit_t held_copy;
    bit [9:0] held_seq = 10'd512;
    bit [31:0] seq_drops_before, seq_drops_after;
    int arrived_before;

    // the peers' numbers reach 0 and 512
    copies_peer.flits_to_send = seq_distance(10'd0, copies_peer.next);
    held_peer.flits_to_send = seq_distance(held_seq, held_peer.next);
    wait_quiet(6000);
    if (copies_peer.next != 0 || held_peer.next != held_seq)
      fail($sformatf("peers number from %0d and %0d, not 0 and %0d", copies_peer.next,
                     held_peer.next, held_seq));

    // copies: the block's acks to the peer are lost and its SYNC is slow
    copies_peer.retx_time = 40;
    add_fault(copies_port, 0, 1, own_id, destination_id(own_id, copies_index), TYPE_ACK, ANY,
              1 << 30, 0);
    latency_from_block_ack[copies_port] = 200;
    copies_peer.flits_to_send = 4;

    // held copy: one flit, delivered and acknowledged
    held_peer.flits_to_send = 1;
    wait_delivered(held_peer.to_block, held_peer.to_block.arrived + 1, 400);
    held_copy = held_peer.window[held_seq[4:0]];
    repeat (150) @(posedge clk);
    if (copies_peer.replays == 0)
      fail("the peer sent no copies before the block's reset");

    core_reset(CORE_RESET_CYCLES);
    faults.delete();
    wait_synced(3000);
    if (copies_mirror.seq_drops == 0)
      fail($sformatf("%s: no copy reached the block between its reset and the peer's SYNC",
                     copies_mirror.label()));
    copies_peer.retx_time = 2000;
    clear_link_latency();

    // the held copy after the SYNC exchange: out of window, dropped and counted
    reg_read(counter_address(held_engine, COUNTER_SEQ_DROPS), seq_drops_before);
    inject_data[held_port].push_back(held_copy);
    wait_quiet(2000);
    reg_read(counter_address(held_engine, COUNTER_SEQ_DROPS), seq_drops_after);
    if (seq_drops_after != seq_drops_before + 1)
      fail($sformatf("%s: SEQ_DROPS goes from %0d to %0d for a copy from before the reset",
                     held_mirror.label(), seq_drops_before, seq_drops_after));

    // traffic resumes on both pairs
    arrived_before = copies_peer.to_block.arrived;
    copies_peer.flits_to_send = 4;
    held_peer.flits_to_send = 4;
    wait_quiet(3000);
    if (copies_peer.to_block.arrived != arrived_before + 4)
      fail($sformatf("%s: traffic did not resume after the reset", copies_peer.to_block.name));
  endtask

  // DR-08 and DR-09: control reset alone in mid-traffic
  task automatic test_control_reset();
    axil_request_t request;
    int arrived[NUM_DESTINATIONS][NUM_ENGINES];
    set_registers(1, 4, 20, 200, 40);
    reg_write(REG_SCRATCH, 32'h12345678);
    start_all_traffic(1 << 30);
    for (int i = 0; i < 400; i++) begin
      if (i % 3 == 0)
        inject_data[PORT_W].push_back(transit_flit(source_behind(PORT_W),
                                                   destination_id(own_id, dest_behind(PORT_E))));
      @(posedge clk);
    end

    #0.17;
    ctl_rst_n = 0;
    control_reset_pin = 1;
    request.write = 0;
    request.address = REG_SCRATCH;
    request.order = ORDER_TOGETHER;
    request.together = 0;
    axil_requests.push_back(request);
    foreach (peers[d, k])
      arrived[d][k] = peers[d][k].to_block.arrived + peers[d][k].from_block.arrived;
    repeat (14) @(posedge clk);
    #0.23;
    ctl_rst_n = 1;
    control_reset_pin = 0;
    request.address = REG_ACK_COUNT;
    axil_requests.push_back(request);
    default_register_model();
    wait_responses(2);
    if (axil_responses[0].data !== 0 || axil_responses[0].resp !== RESP_OKAY)
      fail($sformatf("SCRATCH read during a control reset answers %0d with %h, not the reset value",
                     axil_responses[0].resp, axil_responses[0].data));
    if (axil_responses[1].data[4:0] !== 5'd4 || axil_responses[1].resp !== RESP_OKAY)
      fail($sformatf("ACK_COUNT read just after a control reset returns %h",
                     axil_responses[1].data));
    axil_responses.delete();
    for (int i = 0; i < 300; i++) begin
      if (i % 3 == 0)
        inject_data[PORT_W].push_back(transit_flit(source_behind(PORT_W),
                                                   destination_id(own_id, dest_behind(PORT_E))));
      @(posedge clk);
    end
    foreach (peers[d, k])
      if (peers[d][k].to_block.arrived + peers[d][k].from_block.arrived == arrived[d][k])
        fail($sformatf("engine %0d / chiplet %0d: no delivery after the control reset", k,
                       peers[d][k].chip));
    if (up !== 4'hF)
      fail("a control reset took a d2d port down");
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_CHIPLET, 32'(own_id), 32'hF);
    expect_register(REG_SCRATCH, 0);
    expect_register(REG_TIMEBASE_DIV, 0, 32'hFF);
    expect_register(REG_ACK_COUNT, 4, 32'h1F);
    expect_register(REG_ACK_DELAY, 16, 32'hFF);
    expect_register(REG_RETX_TIME, 128, 32'hFFF);
    expect_register(REG_BACK_OFF, 64, 32'hFFF);
    expect_register(REG_SYNC_EPOCH, 32'(epoch), 32'h3FF);
    expect_register(REG_LINK_UP, 32'hF, 32'hF);
    stop_all_traffic();
    foreach (mirrors[d, k])
      if (mirrors[d][k].replays > 0)
        fail($sformatf("%s: replays across a control reset", mirrors[d][k].label()));
  endtask

  // a response that waits on the master's low ready when ctl_rst_n falls: the master keeps
  // the ready low over two control edges and raises it for the third. The control domain is
  // in reset from the second edge, so the response is gone from then on (the master checks
  // every output from that edge) and the access is lost without an answer.
  task automatic response_held_in_control_reset(bit write);
    axil_request_t request;
    int waited = 0;
    int answered = axil_responses.size();
    string kind = write ? "write" : "read";
    if (write)
      axil_write_ready = 0;
    else
      axil_read_ready = 0;
    request.write = write;
    request.address = REG_SCRATCH;
    request.data = 32'hC0DE0007;
    request.strobe = 4'hF;
    request.order = ORDER_TOGETHER;
    request.together = 0;
    axil_requests.push_back(request);
    while (!(write ? axil_write_waiting : axil_read_waiting)) begin
      @(posedge clk);
      waited++;
      if (waited > 400) begin
        fail($sformatf("the %s response never waited on a low ready", kind));
        break;
      end
    end
    // ctl_rst_n falls in a cycle that ends on a control edge, which keeps the divider's phase
    align_to_control_edge();
    ctl_rst_n = 0;
    control_reset_pin = 1;
    raise_readies_for_third_edge();
    repeat (20) @(posedge clk);
    #0.23;
    ctl_rst_n = 1;
    control_reset_pin = 0;
    default_register_model();
    repeat (20) @(posedge clk);
    if (axil_responses.size() != answered + 1)
      fail($sformatf("a %s held through a control reset gives %0d answers, not one loss", kind,
                     axil_responses.size() - answered));
    else if (axil_responses[answered].resp !== 2'd3)
      fail($sformatf("a %s held through a control reset is answered %0d, not lost", kind,
                     axil_responses[answered].resp));
    axil_responses.delete();
    expect_register(REG_SCRATCH, 0);
  endtask

  // the register map, before the control reset run
  task automatic test_registers();
    bit [11:0] unmapped[$] = '{12'h00C, 12'h02C, 12'h0FC, 12'h124, 12'h13C, 12'h210, 12'h300,
                               12'hFFC};
    bit [31:0] value;
    axil_request_t request;

    // reset values
    expect_register(REG_SCRATCH, 0);
    expect_register(REG_TIMEBASE_DIV, 0, 32'hFF);
    expect_register(REG_ACK_COUNT, 4, 32'h1F);
    expect_register(REG_ACK_DELAY, 16, 32'hFF);
    expect_register(REG_RETX_TIME, 128, 32'hFFF);
    expect_register(REG_BACK_OFF, 64, 32'hFFF);
    for (int k = 0; k < NUM_ENGINES; k++)
      for (int i = 0; i < NUM_COUNTERS; i++)
        expect_register(counter_address(k, i), 0);

    // read-write fields
    reg_write(REG_SCRATCH, 32'hDEADBEEF);
    expect_register(REG_SCRATCH, 32'hDEADBEEF);
    reg_write(REG_TIMEBASE_DIV, 32'h000000A5);
    expect_register(REG_TIMEBASE_DIV, 32'hA5, 32'hFF);
    reg_write(REG_ACK_COUNT, 32'd0);
    expect_register(REG_ACK_COUNT, 1, 32'h1F);
    reg_write(REG_ACK_COUNT, 32'd27);
    expect_register(REG_ACK_COUNT, 27, 32'h1F);
    reg_write(REG_ACK_DELAY, 32'd0);
    expect_register(REG_ACK_DELAY, 1, 32'hFF);
    reg_write(REG_ACK_DELAY, 32'd200);
    expect_register(REG_ACK_DELAY, 200, 32'hFF);
    reg_write(REG_RETX_TIME, 32'd0);
    expect_register(REG_RETX_TIME, 1, 32'hFFF);
    reg_write(REG_RETX_TIME, 32'hABC);
    expect_register(REG_RETX_TIME, 32'hABC, 32'hFFF);
    reg_write(REG_BACK_OFF, 32'd0);
    expect_register(REG_BACK_OFF, 0, 32'hFFF);
    reg_write(REG_BACK_OFF, 32'h5A3);
    expect_register(REG_BACK_OFF, 32'h5A3, 32'hFFF);

    // byte strobes
    reg_write(REG_SCRATCH, 32'h11223344);
    reg_write(REG_SCRATCH, 32'hAABBCCDD, 4'b0101);
    expect_register(REG_SCRATCH, 32'h11BB33DD);
    reg_write(REG_SCRATCH, 32'hFFFFFFFF, 4'b0000);
    expect_register(REG_SCRATCH, 32'h11BB33DD);
    reg_write(REG_SCRATCH, 32'h99000000, 4'b1000);
    expect_register(REG_SCRATCH, 32'h99BB33DD);

    // address and data apart, in either order
    reg_write(REG_SCRATCH, 32'h0F0F0F0F, 4'hF, RESP_OKAY, ORDER_DATA_FIRST);
    expect_register(REG_SCRATCH, 32'h0F0F0F0F);
    reg_write(REG_SCRATCH, 32'hF0F0F0F0, 4'hF, RESP_OKAY, ORDER_ADDRESS_FIRST);
    expect_register(REG_SCRATCH, 32'hF0F0F0F0);

    // read-only and unmapped addresses
    reg_write(REG_ID, 32'h0, 4'hF, RESP_SLVERR);
    expect_register(REG_ID, ID_VALUE);
    reg_write(REG_CHIPLET, 32'h3, 4'hF, RESP_SLVERR);
    expect_register(REG_CHIPLET, 32'(own_id), 32'hF);
    reg_write(REG_SYNC_EPOCH, 32'h3FF, 4'hF, RESP_SLVERR);
    expect_register(REG_SYNC_EPOCH, 32'(epoch), 32'h3FF);
    reg_write(REG_LINK_UP, 32'h0, 4'hF, RESP_SLVERR);
    reg_write(counter_address(2, COUNTER_REPLAYS), 32'h55, 4'hF, RESP_SLVERR);
    expect_register(counter_address(2, COUNTER_REPLAYS), 0);
    reg_write(12'h204, 32'h55, 4'hF, RESP_SLVERR);
    expect_register(12'h204, 0);
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], value, RESP_SLVERR);
      reg_write(unmapped[i], 32'h1234, 4'hF, RESP_SLVERR);
    end
    expect_register(REG_SCRATCH, 32'hF0F0F0F0);

    // a write and a read of one register on the same edge
    request.write = 1;
    request.address = REG_SCRATCH;
    request.data = 32'h600DF00D;
    request.strobe = 4'hF;
    request.order = ORDER_TOGETHER;
    request.together = 1;
    axil_requests.push_back(request);
    request.write = 0;
    request.together = 0;
    axil_requests.push_back(request);
    wait_responses(2);
    begin
      axil_response_t write_response, read_response;
      write_response = axil_responses[0].write ? axil_responses[0] : axil_responses[1];
      read_response = axil_responses[0].write ? axil_responses[1] : axil_responses[0];
      if (write_response.accept_edge == read_response.accept_edge) begin
        if (read_response.data !== 32'hF0F0F0F0)
          fail($sformatf("read on the edge of a write returns %h, not the old value",
                         read_response.data));
      end else
        fail($sformatf("a write and a read presented together were accepted on edges %0d and %0d",
                       write_response.accept_edge, read_response.accept_edge));
    end
    axil_responses.delete();
    expect_register(REG_SCRATCH, 32'h600DF00D);

    set_registers(0, 4, 16, 128, 64);
  endtask

  // SYNC: a peer's reset overtaking its old data, lost flits, a lost SYNC and SYNC-ACK
  task automatic test_sync_faults();
    int d = dest_behind(PORT_E);
    int engine = 1;
    int lost_before;
    d2d_ref_peer peer = peers[d][engine];

    // the block holds flits that the peer delivered but never acknowledged
    peer.hold_acks = 1;
    send_beats(engine, d, 10);
    wait_beats_sent(engine, 400);
    repeat (60) @(posedge clk);

    // the peer resets while its old data is still on a slow link
    latency_to_block_data[PORT_E] = 60;
    peer.flits_to_send = 12;
    repeat (20) @(posedge clk);
    lost_before = mirrors[d][engine].lost_flits;
    peer.hold_acks = 0;
    peer.reset(10'(peer.epoch + 1));
    peer.flits_to_send = 10;
    wait_synced(2000);
    if (mirrors[d][engine].lost_flits - lost_before != 10)
      fail($sformatf("%s: the peer's reset should drop 10 flits from the window, model says %0d",
                     mirrors[d][engine].label(), mirrors[d][engine].lost_flits - lost_before));
    send_beats(engine, d, 10);
    wait_quiet(3000);
    latency_to_block_data[PORT_E] = 0;
    peer_reset_drops_window();

    // a core reset whose SYNC overtakes old data, with one SYNC and one SYNC-ACK lost
    set_registers(0, 4, 16, 40, 64);
    skip_counter[COUNTER_TIMEOUTS] = 1;
    latency_from_block_data[PORT_W] = 40;
    add_fault(PORT_E, 0, 1, own_id, destination_id(own_id, dest_behind(PORT_E, 1)), TYPE_SYNC, ANY,
              1, 0);
    add_fault(PORT_S, 1, 1, destination_id(own_id, dest_behind(PORT_S)), own_id, TYPE_SYNC_ACK,
              ANY, 1, 0);
    start_all_traffic(1 << 30);
    repeat (900) @(posedge clk);
    core_reset(CORE_RESET_CYCLES);
    wait_synced(3000);
    repeat (300) @(posedge clk);
    stop_all_traffic();
    wait_quiet(6000);
    latency_from_block_data[PORT_W] = 0;
    if (faults.size() > 0)
      fail("a planned SYNC or SYNC-ACK loss never happened");
    sync_overtaken_by_data();
    stale_sync_after_reset();
    sync_ack_tag_mismatch();
  endtask

  // a peer's reset on every engine with 16 to 31 flits outstanding towards it: the block drops
  // its window and LOST_FLITS rises by exactly that number
  task automatic peer_reset_drops_window();
    int counts[NUM_ENGINES] = '{16, 21, 27, 31};
    int ports[NUM_ENGINES] = '{PORT_W, PORT_E, PORT_S, PORT_N};
    int index[NUM_ENGINES];
    int lost_before[NUM_ENGINES];
    bit [31:0] counter_before[NUM_ENGINES];
    bit [31:0] counter_after;
    for (int k = 0; k < NUM_ENGINES; k++) begin
      index[k] = dest_behind(ports[k]);
      peers[index[k]][k].hold_acks = 1;
      send_beats(k, index[k], counts[k]);
    end
    for (int k = 0; k < NUM_ENGINES; k++)
      wait_beats_sent(k, 400);
    repeat (60) @(posedge clk);
    for (int k = 0; k < NUM_ENGINES; k++) begin
      d2d_ref_mirror mirror = mirrors[index[k]][k];
      if (seq_distance(mirror.next, mirror.base) != counts[k])
        fail($sformatf("%s: %0d flits outstanding before the peer's reset, not %0d", mirror.label(),
                       seq_distance(mirror.next, mirror.base), counts[k]));
      lost_before[k] = mirror.lost_flits;
      reg_read(counter_address(k, COUNTER_LOST_FLITS), counter_before[k]);
    end
    // new tags with their high bits set, which each SYNC-ACK must return whole
    for (int k = 0; k < NUM_ENGINES; k++) begin
      d2d_ref_peer peer = peers[index[k]][k];
      peer.hold_acks = 0;
      peer.reset(10'(peer.epoch + 10'h301));
    end
    wait_synced(2000);
    for (int k = 0; k < NUM_ENGINES; k++) begin
      d2d_ref_mirror mirror = mirrors[index[k]][k];
      if (mirror.lost_flits - lost_before[k] != counts[k])
        fail($sformatf("%s: the peer's reset should drop %0d flits from the window, model says %0d",
                       mirror.label(), counts[k], mirror.lost_flits - lost_before[k]));
      reg_read(counter_address(k, COUNTER_LOST_FLITS), counter_after);
      if (16'(counter_after - counter_before[k]) != 16'(counts[k]))
        fail($sformatf("engine %0d: LOST_FLITS goes from %0d to %0d for a window of %0d flits", k,
                       counter_before[k], counter_after, counts[k]));
    end
    wait_quiet(3000);
  endtask

  // the block's answer to a peer's reset is slow, so its timer repeats the SYNC, and the
  // repeat reaches the peer after the first data flits; it is not new by its tag
  task automatic sync_overtaken_by_data();
    int port = PORT_N;
    int engine = 3;
    int index = dest_behind(port);
    d2d_ref_peer peer = peers[index][engine];
    d2d_ref_mirror mirror = mirrors[index][engine];
    int arrived_before = peer.from_block.arrived;
    int repeats_before = peer.repeated_syncs;
    int bad_acks_before = mirror.bad_acks;
    set_registers(0, 4, 16, 40, 64);
    latency_from_block_ack[port] = 120;
    peer.reset(10'(peer.epoch + 1));
    // beats that the engine picks before it takes the SYNC keep their old numbers
    while (!mirror.waiting_sync_ack)
      @(posedge clk);
    repeat (16) @(posedge clk);
    send_beats(engine, index, 8);
    wait_quiet(4000);
    if (peer.repeated_syncs == repeats_before)
      fail($sformatf("%s: the block's SYNC was not repeated", mirror.label()));
    else if (peer.arrived_at_repeat == arrived_before)
      fail($sformatf("%s: the repeated SYNC arrived before the first data flits", mirror.label()));
    if (mirror.bad_acks == bad_acks_before)
      fail($sformatf("%s: the answer to the repeated SYNC did not reach the block", mirror.label()));
    send_beats(engine, index, 8);
    wait_quiet(3000);
    if (peer.from_block.arrived != arrived_before + 16)
      fail($sformatf("%s: %0d of 16 flits delivered after the repeated SYNC", peer.from_block.name,
                     peer.from_block.arrived - arrived_before));
    clear_link_latency();
    set_registers(0, 4, 16, 128, 64);
  endtask

  // a peer's repeated SYNC held in the link, the block reset after it delivered a flit of the
  // new session, then the SYNC released: the link drops what it holds for a port that is down
  task automatic stale_sync_after_reset();
    int port = PORT_W;
    int engine = 0;
    int index = dest_behind(port);
    bit [3:0] id = destination_id(own_id, index);
    d2d_ref_peer peer = peers[index][engine];
    d2d_ref_mirror mirror = mirrors[index][engine];
    int arrived_before = peer.to_block.arrived;
    peer.retx_time = 30;
    latency_from_block_ack[port] = 40;
    add_fault(port, 1, 1, id, own_id, TYPE_SYNC, ANY, 1, 0, 1, 1);
    peer.reset(10'(peer.epoch + 1));
    wait_synced(2000);
    if (held_acks[port].size() != 1)
      fail($sformatf("%s: the peer's second SYNC was not held", mirror.label()));

    // a flit of the new session, delivered; the block's acks are lost so that copies follow
    add_fault(port, 0, 1, own_id, id, TYPE_ACK, ANY, 1 << 30, 0);
    peer.flits_to_send = 1;
    wait_delivered(peer.to_block, arrived_before + 1, 400);
    repeat (100) @(posedge clk);
    core_reset(CORE_RESET_CYCLES);
    faults.delete();
    release_held[port] = 1;
    if (held_dropped[port] != 1)
      fail("the link kept a SYNC across the block's core reset");
    wait_synced(3000);
    release_held[port] = 0;
    peer.retx_time = 2000;
    clear_link_latency();

    // traffic resumes, each flit delivered once
    arrived_before = peer.to_block.arrived;
    peer.flits_to_send = 4;
    wait_quiet(3000);
    if (peer.to_block.arrived != arrived_before + 4)
      fail($sformatf("%s: traffic did not resume after the reset", peer.to_block.name));
  endtask

  // an engine that waits for a SYNC-ACK takes only one whose tag equals the tag of its SYNC
  // (Dolomite-D2D interface, section "Core reset"). The engine keeps this compare for each of
  // its eight destinations, so the check runs on all eight destinations of engine 2.
  // Destination index d numbers the other valid chiplet ids in ascending order, skipping the
  // own id (section "Package and chiplet ids"); for own id 5, d = 0..7 are the chiplets 0, 1,
  // 2, 4, 6, 8, 9 and 10, behind the ports W, W, W, S, N, E, E and E.
  // The eight peers reset together, which makes the engine drop its window towards each of
  // them and send SYNC, which reaches each peer 320 cycles late. Meanwhile the cluster offers
  // one beat for each destination, and for each destination in turn two SYNC-ACKs reach the
  // block, one with the tag of the engine's previous session towards it and one that differs
  // in bit 0, both with a number that no SYNC-ACK of the peer carries. Each is ignored and
  // counted in BAD_ACKS, which is read after the two SYNC-ACKs of each destination. No data
  // flit leaves before the peer's own SYNC-ACK, and the beats are numbered from that one.
  task automatic sync_ack_tag_mismatch();
    int engine = 2;
    int arrived_before[NUM_DESTINATIONS];
    int waited = 0;
    bit waiting = 0;
    bit [31:0] counter_before, counter_after;
    for (int p = 0; p < NUM_PORTS; p++)
      latency_from_block_ack[p] = 320;
    for (int d = 0; d < NUM_DESTINATIONS; d++) begin
      d2d_ref_peer peer = peers[d][engine];
      arrived_before[d] = peer.from_block.arrived;
      peer.reset(10'(peer.epoch + 1));
    end
    while (!waiting) begin
      @(posedge clk);
      waited++;
      waiting = 1;
      for (int d = 0; d < NUM_DESTINATIONS; d++)
        if (!mirrors[d][engine].waiting_sync_ack)
          waiting = 0;
      if (waited > 200) begin
        fail($sformatf("engine %0d: no window drop towards all eight peers %0d cycles after their reset",
                       engine, waited));
        break;
      end
    end
    // the engine's own wait starts a few edges after the peer's SYNC at the pins
    repeat (20) @(posedge clk);
    for (int d = 0; d < NUM_DESTINATIONS; d++) begin
      send_beats(engine, d, 1);
      wait_beats_sent(engine, 40);
    end
    reg_read(counter_address(engine, COUNTER_BAD_ACKS), counter_before);
    for (int d = 0; d < NUM_DESTINATIONS; d++) begin
      d2d_ref_mirror mirror = mirrors[d][engine];
      int port = peer_port(d);
      int bad_acks_before = mirror.bad_acks;
      bit [9:0] tags[2];
      bit [9:0] wrong_seq;
      tags[0] = mirror.own_tag() ^ 10'h200;
      tags[1] = mirror.own_tag() ^ 10'h001;
      wrong_seq = seq_add(mirror.next, 300);
      foreach (tags[i])
        inject_ack[port].push_back(make_ack(own_id, destination_id(own_id, d), 2'(engine),
                                            TYPE_SYNC_ACK, wrong_seq, 0, tags[i]));
      repeat (12) @(posedge clk);
      reg_read(counter_address(engine, COUNTER_BAD_ACKS), counter_after);
      if (!mirror.waiting_sync_ack || mirror.bad_acks != bad_acks_before + 2)
        fail($sformatf("%s: bench error: the SYNC-ACKs with other tags did not all arrive during the wait",
                       mirror.label()));
      $display("sync-ack tag mismatch: %s (destination %0d) waits with tag %0d; SYNC-ACKs with tags %0d and %0d: BAD_ACKS from %0d to %0d",
               mirror.label(), d, mirror.own_tag(), tags[0], tags[1], counter_before[15:0],
               counter_after[15:0]);
      if (16'(counter_after - counter_before) != 16'd2)
        fail($sformatf("%s: BAD_ACKS goes from %0d to %0d for two SYNC-ACKs whose tags are not the tag of its SYNC",
                       mirror.label(), counter_before[15:0], counter_after[15:0]));
      counter_before = counter_after;
    end
    wait_synced(2000);
    clear_link_latency();
    wait_quiet(3000);
    for (int d = 0; d < NUM_DESTINATIONS; d++) begin
      d2d_ref_peer peer = peers[d][engine];
      if (peer.from_block.arrived != arrived_before[d] + 1)
        fail($sformatf("%s: %0d of 1 flit delivered after the SYNC exchange", peer.from_block.name,
                       peer.from_block.arrived - arrived_before[d]));
    end
  endtask

  // watchdog
  initial begin
    if (!$value$plusargs("watchdog=%d", watchdog_cycles))
      watchdog_cycles = 60000;
    repeat (watchdog_cycles) @(posedge clk);
    fail($sformatf("watchdog: run not finished after %0d cycles", watchdog_cycles));
    $finish;
  end

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    $display("test %s", test);
    power_on();
    case (test)
      "workload": test_workload();
      "transit": test_transit();
      "ack_return": test_ack_return();
      "route_drop": begin
        test_route_drop();
        test_output_fairness();
        test_ack_fairness();
        test_ack_backlog();
        test_session_start();
      end
      "lost_acks": test_lost_acks();
      "timers": test_timers();
      "cluster_stall": test_cluster_stall();
      "window_stall": test_window_stall();
      "partner_delay": test_partner_delay();
      "core_reset": test_core_reset();
      "control_reset": begin
        test_registers();
        test_control_reset();
        wait_quiet(4000);
        response_held_in_control_reset(0);
        response_held_in_control_reset(1);
      end
      "sync_faults": test_sync_faults();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
    $display("cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
