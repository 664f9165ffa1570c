`timescale 1ps/1ps

module d2d_router_tb;

  localparam int NUM_PORTS = 8;
  localparam int NUM_LINKS = 4;
  localparam int MAX_CYCLES = 60000;
  localparam int HISTORY = 65536;

  // credits that the router grants after reset, per input lane
  localparam int LINK_DATA_CREDITS = 64;
  localparam int LINK_ACK_CREDITS = 8;
  localparam int ENGINE_DATA_CREDITS = 4;
  localparam int ENGINE_ACK_CREDITS = 8;

  // a credit is usable this many cycles after it is seen: an engine
  // registers the credit, then registers the flit that uses it
  localparam int LINK_CREDIT_DELAY = 0;
  localparam int ENGINE_CREDIT_DELAY = 2;

  // receive places of the adapter models
  localparam int ADAPTER_DATA_PLACES = 64;
  localparam int ADAPTER_ACK_PLACES = 8;

  localparam int PORT_NORTH = 0;
  localparam int PORT_EAST = 1;
  localparam int PORT_SOUTH = 2;
  localparam int PORT_WEST = 3;
  localparam int PORT_ENGINE = 4;

  // destination modes of the stream generators
  localparam int DEST_FIXED = 0;
  localparam int DEST_RANDOM = 1;
  localparam int DEST_RANDOM_WITH_DROPS = 2;

  logic        clk;
  logic        rst_sync_n;
  logic [3:0]  chiplet_id;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  logic [511:0] data_in_flit [NUM_PORTS];
  logic         data_in_valid [NUM_PORTS];
  logic         data_in_credit [NUM_PORTS];
  logic [511:0] data_out_flit [NUM_PORTS];
  logic         data_out_valid [NUM_PORTS];
  logic         data_tx_credit [NUM_LINKS];
  logic [63:0]  ack_in_flit [NUM_PORTS];
  logic         ack_in_valid [NUM_PORTS];
  logic         ack_in_credit [NUM_PORTS];
  logic [63:0]  ack_out_flit [NUM_PORTS];
  logic         ack_out_valid [NUM_PORTS];
  logic         ack_tx_credit [NUM_LINKS];
  logic         link_up [NUM_LINKS];
  logic [15:0]  route_drops [NUM_LINKS];

  d2d_router dut (
    .clk                   (clk),
    .rst_sync_n            (rst_sync_n),
    .ctl_phase             (1'b0),
    .chiplet_id            (chiplet_id),
    .d2d_n_rx_flit         (data_in_flit[0]),
    .d2d_n_rx_valid        (data_in_valid[0]),
    .d2d_n_rx_credit       (data_in_credit[0]),
    .d2d_n_rx_ack          (ack_in_flit[0]),
    .d2d_n_rx_ack_valid    (ack_in_valid[0]),
    .d2d_n_rx_ack_credit   (ack_in_credit[0]),
    .d2d_n_tx_flit         (data_out_flit[0]),
    .d2d_n_tx_valid        (data_out_valid[0]),
    .d2d_n_tx_credit       (data_tx_credit[0]),
    .d2d_n_tx_ack          (ack_out_flit[0]),
    .d2d_n_tx_ack_valid    (ack_out_valid[0]),
    .d2d_n_tx_ack_credit   (ack_tx_credit[0]),
    .d2d_n_up              (link_up[0]),
    .d2d_e_rx_flit         (data_in_flit[1]),
    .d2d_e_rx_valid        (data_in_valid[1]),
    .d2d_e_rx_credit       (data_in_credit[1]),
    .d2d_e_rx_ack          (ack_in_flit[1]),
    .d2d_e_rx_ack_valid    (ack_in_valid[1]),
    .d2d_e_rx_ack_credit   (ack_in_credit[1]),
    .d2d_e_tx_flit         (data_out_flit[1]),
    .d2d_e_tx_valid        (data_out_valid[1]),
    .d2d_e_tx_credit       (data_tx_credit[1]),
    .d2d_e_tx_ack          (ack_out_flit[1]),
    .d2d_e_tx_ack_valid    (ack_out_valid[1]),
    .d2d_e_tx_ack_credit   (ack_tx_credit[1]),
    .d2d_e_up              (link_up[1]),
    .d2d_s_rx_flit         (data_in_flit[2]),
    .d2d_s_rx_valid        (data_in_valid[2]),
    .d2d_s_rx_credit       (data_in_credit[2]),
    .d2d_s_rx_ack          (ack_in_flit[2]),
    .d2d_s_rx_ack_valid    (ack_in_valid[2]),
    .d2d_s_rx_ack_credit   (ack_in_credit[2]),
    .d2d_s_tx_flit         (data_out_flit[2]),
    .d2d_s_tx_valid        (data_out_valid[2]),
    .d2d_s_tx_credit       (data_tx_credit[2]),
    .d2d_s_tx_ack          (ack_out_flit[2]),
    .d2d_s_tx_ack_valid    (ack_out_valid[2]),
    .d2d_s_tx_ack_credit   (ack_tx_credit[2]),
    .d2d_s_up              (link_up[2]),
    .d2d_w_rx_flit         (data_in_flit[3]),
    .d2d_w_rx_valid        (data_in_valid[3]),
    .d2d_w_rx_credit       (data_in_credit[3]),
    .d2d_w_rx_ack          (ack_in_flit[3]),
    .d2d_w_rx_ack_valid    (ack_in_valid[3]),
    .d2d_w_rx_ack_credit   (ack_in_credit[3]),
    .d2d_w_tx_flit         (data_out_flit[3]),
    .d2d_w_tx_valid        (data_out_valid[3]),
    .d2d_w_tx_credit       (data_tx_credit[3]),
    .d2d_w_tx_ack          (ack_out_flit[3]),
    .d2d_w_tx_ack_valid    (ack_out_valid[3]),
    .d2d_w_tx_ack_credit   (ack_tx_credit[3]),
    .d2d_w_up              (link_up[3]),
    .eng0_in_flit          (data_in_flit[4]),
    .eng0_in_valid         (data_in_valid[4]),
    .eng0_in_credit        (data_in_credit[4]),
    .eng0_out_flit         (data_out_flit[4]),
    .eng0_out_valid        (data_out_valid[4]),
    .eng0_in_ack           (ack_in_flit[4]),
    .eng0_in_ack_valid     (ack_in_valid[4]),
    .eng0_in_ack_credit    (ack_in_credit[4]),
    .eng0_out_ack          (ack_out_flit[4]),
    .eng0_out_ack_valid    (ack_out_valid[4]),
    .eng1_in_flit          (data_in_flit[5]),
    .eng1_in_valid         (data_in_valid[5]),
    .eng1_in_credit        (data_in_credit[5]),
    .eng1_out_flit         (data_out_flit[5]),
    .eng1_out_valid        (data_out_valid[5]),
    .eng1_in_ack           (ack_in_flit[5]),
    .eng1_in_ack_valid     (ack_in_valid[5]),
    .eng1_in_ack_credit    (ack_in_credit[5]),
    .eng1_out_ack          (ack_out_flit[5]),
    .eng1_out_ack_valid    (ack_out_valid[5]),
    .eng2_in_flit          (data_in_flit[6]),
    .eng2_in_valid         (data_in_valid[6]),
    .eng2_in_credit        (data_in_credit[6]),
    .eng2_out_flit         (data_out_flit[6]),
    .eng2_out_valid        (data_out_valid[6]),
    .eng2_in_ack           (ack_in_flit[6]),
    .eng2_in_ack_valid     (ack_in_valid[6]),
    .eng2_in_ack_credit    (ack_in_credit[6]),
    .eng2_out_ack          (ack_out_flit[6]),
    .eng2_out_ack_valid    (ack_out_valid[6]),
    .eng3_in_flit          (data_in_flit[7]),
    .eng3_in_valid         (data_in_valid[7]),
    .eng3_in_credit        (data_in_credit[7]),
    .eng3_out_flit         (data_out_flit[7]),
    .eng3_out_valid        (data_out_valid[7]),
    .eng3_in_ack           (ack_in_flit[7]),
    .eng3_in_ack_valid     (ack_in_valid[7]),
    .eng3_in_ack_credit    (ack_in_credit[7]),
    .eng3_out_ack          (ack_out_flit[7]),
    .eng3_out_ack_valid    (ack_out_valid[7]),
    .stat_route_drops_n    (route_drops[0]),
    .stat_route_drops_e    (route_drops[1]),
    .stat_route_drops_s    (route_drops[2]),
    .stat_route_drops_w    (route_drops[3]),
    .scan_en               (scan_en),
    .scan_mode             (scan_mode),
    .scan_in               (scan_in),
    .scan_out              (scan_out)
  );

  // clock, 709 ps
  initial begin
    clk = 1'b0;
    forever begin
      #355;
      clk = 1'b1;
      #354;
      clk = 1'b0;
    end
  end

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // results
  int passed = 0;
  int failed = 0;
  int monitor_errors = 0;

  function automatic void check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endfunction

  function automatic void monitor_error(input string message);
    monitor_errors++;
    if (monitor_errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // reference routing: x first, then y, then the named engine; drops at link inputs
  function automatic int reference_output(input logic [3:0] own, input logic [3:0] destination,
                                          input logic [1:0] engine);
    int own_x = int'(own[3:2]);
    int own_y = int'(own[1:0]);
    int destination_x = int'(destination[3:2]);
    int destination_y = int'(destination[1:0]);
    if (destination_x > own_x) return PORT_EAST;
    if (destination_x < own_x) return PORT_WEST;
    if (destination_y > own_y) return PORT_NORTH;
    if (destination_y < own_y) return PORT_SOUTH;
    return PORT_ENGINE + int'(engine);
  endfunction

  function automatic bit reference_drop(input int entry, input logic [3:0] destination, input int exit_port);
    if (entry >= PORT_ENGINE) return 1'b0;
    if (destination[3:2] == 2'd3 || destination[1:0] == 2'd3) return 1'b1;
    if (exit_port == entry) return 1'b1;
    if ((entry == PORT_NORTH || entry == PORT_SOUTH) && (exit_port == PORT_EAST || exit_port == PORT_WEST)) return 1'b1;
    return 1'b0;
  endfunction

  // flits carry their input port in payload bits 67:64 (data) or reserved bits 47:44 (ack)
  function automatic logic [511:0] make_flit(input int source, input logic [3:0] destination, input logic [1:0] engine);
    logic [511:0] flit;
    for (int word = 0; word < 16; word++) begin
      flit[word*32 +: 32] = $urandom;
    end
    flit[3:0] = destination;
    flit[9:8] = engine;
    flit[11:10] = 2'($urandom_range(0, 2));
    flit[67:64] = 4'(source);
    return flit;
  endfunction

  function automatic logic [63:0] make_ack(input int source, input logic [3:0] destination, input logic [1:0] engine);
    logic [63:0] ack;
    ack[31:0] = $urandom;
    ack[63:32] = $urandom;
    ack[3:0] = destination;
    ack[9:8] = engine;
    ack[11:10] = 2'd3;
    ack[47:44] = 4'(source);
    return ack;
  endfunction

  function automatic logic [3:0] random_destination(input bit with_drops);
    logic [1:0] x;
    logic [1:0] y;
    x = 2'($urandom_range(0, 2));
    y = 2'($urandom_range(0, 2));
    if (with_drops && $urandom_range(0, 9) == 0) begin
      if ($urandom_range(0, 1) == 0) begin
        x = 2'd3;
      end else begin
        y = 2'd3;
      end
    end
    return {x, y};
  endfunction

  // stream generators, set by the test sequence
  bit          data_enable [NUM_PORTS];
  int          data_rate [NUM_PORTS];
  int          data_mode [NUM_PORTS];
  logic [3:0]  data_destination [NUM_PORTS];
  logic [1:0]  data_engine [NUM_PORTS];
  int          data_remaining [NUM_PORTS];
  bit          ack_enable [NUM_PORTS];
  int          ack_rate [NUM_PORTS];
  int          ack_mode [NUM_PORTS];
  logic [3:0]  ack_destination [NUM_PORTS];
  logic [1:0]  ack_engine [NUM_PORTS];
  int          ack_remaining [NUM_PORTS];

  // sender credit state
  int data_credits [NUM_PORTS];
  int ack_credits [NUM_PORTS];
  int data_credit_due [NUM_PORTS][$];
  int ack_credit_due [NUM_PORTS][$];

  // adapter receive models on the D2D outputs
  bit adapter_session [NUM_LINKS];
  int adapter_data_occupancy [NUM_LINKS];
  int adapter_ack_occupancy [NUM_LINKS];
  int adapter_data_to_grant [NUM_LINKS];
  int adapter_ack_to_grant [NUM_LINKS];
  int adapter_data_held [NUM_LINKS];
  int adapter_ack_held [NUM_LINKS];
  int adapter_drain_rate [NUM_LINKS];
  bit adapter_data_drain [NUM_LINKS];

  // scoreboard per input and output
  logic [511:0] expected_data [NUM_PORTS*NUM_PORTS][$];
  int           expected_data_time [NUM_PORTS*NUM_PORTS][$];
  logic [63:0]  expected_ack [NUM_PORTS*NUM_PORTS][$];
  int           expected_ack_time [NUM_PORTS*NUM_PORTS][$];
  int           expected_drops [NUM_LINKS];

  // measurements
  int data_sent [NUM_PORTS];
  int ack_sent [NUM_PORTS];
  int data_received [NUM_PORTS];
  int ack_received [NUM_PORTS];
  int data_latency_max [NUM_PORTS*NUM_PORTS];
  int data_latency_min [NUM_PORTS*NUM_PORTS];
  int ack_latency_max [NUM_PORTS*NUM_PORTS];
  int ack_latency_min [NUM_PORTS*NUM_PORTS];
  int data_gap_max [NUM_PORTS*NUM_PORTS];
  int data_last_arrival [NUM_PORTS*NUM_PORTS];
  int output_arrivals [NUM_PORTS];

  // history for the link session checks, indexed by cycle
  bit history_up [HISTORY][NUM_LINKS];
  bit history_data_credit [HISTORY][NUM_PORTS];
  bit history_ack_credit [HISTORY][NUM_PORTS];
  bit history_output_valid [HISTORY];

  // reset requests from the test sequence
  int reset_request = 0;
  int reset_hold = 0;
  int reset_assert_cycle = 0;
  int reset_release_cycle = 0;
  bit reset_busy = 1'b0;
  logic [3:0] next_chiplet_id;

  function automatic void clear_measurements();
    for (int port = 0; port < NUM_PORTS; port++) begin
      data_sent[port] = 0;
      ack_sent[port] = 0;
      data_received[port] = 0;
      ack_received[port] = 0;
      output_arrivals[port] = 0;
    end
    for (int pair = 0; pair < NUM_PORTS * NUM_PORTS; pair++) begin
      data_latency_max[pair] = 0;
      data_latency_min[pair] = 1000000;
      ack_latency_max[pair] = 0;
      ack_latency_min[pair] = 1000000;
      data_gap_max[pair] = 0;
      data_last_arrival[pair] = -1;
    end
  endfunction

  function automatic void stop_streams();
    for (int port = 0; port < NUM_PORTS; port++) begin
      data_enable[port] = 1'b0;
      ack_enable[port] = 1'b0;
    end
  endfunction

  function automatic void clear_scoreboard();
    for (int pair = 0; pair < NUM_PORTS * NUM_PORTS; pair++) begin
      expected_data[pair].delete();
      expected_data_time[pair].delete();
      expected_ack[pair].delete();
      expected_ack_time[pair].delete();
    end
  endfunction

  function automatic int scoreboard_size();
    int total = 0;
    for (int pair = 0; pair < NUM_PORTS * NUM_PORTS; pair++) begin
      total += expected_data[pair].size() + expected_ack[pair].size();
    end
    return total;
  endfunction

  // received flits against the scoreboard
  function automatic void receive_data(input int exit_port, input logic [511:0] flit);
    int source = int'(flit[67:64]);
    int pair;
    logic [511:0] expected;
    int sent_cycle;
    int latency;
    if (source >= NUM_PORTS) begin
      monitor_error($sformatf("data flit with unknown source %0d at output %0d", source, exit_port));
      return;
    end
    pair = source * NUM_PORTS + exit_port;
    if (expected_data[pair].size() == 0) begin
      monitor_error($sformatf("unexpected data flit from %0d at output %0d", source, exit_port));
      return;
    end
    expected = expected_data[pair].pop_front();
    sent_cycle = expected_data_time[pair].pop_front();
    if (flit !== expected) begin
      monitor_error($sformatf("data flit from %0d at output %0d differs or is out of order", source, exit_port));
    end
    latency = cycle - sent_cycle;
    if (latency > data_latency_max[pair]) data_latency_max[pair] = latency;
    if (latency < data_latency_min[pair]) data_latency_min[pair] = latency;
    if (data_last_arrival[pair] >= 0 && output_arrivals[exit_port] - data_last_arrival[pair] > data_gap_max[pair]) begin
      data_gap_max[pair] = output_arrivals[exit_port] - data_last_arrival[pair];
    end
    output_arrivals[exit_port]++;
    data_last_arrival[pair] = output_arrivals[exit_port];
    data_received[exit_port]++;
  endfunction

  function automatic void receive_ack(input int exit_port, input logic [63:0] ack);
    int source = int'(ack[47:44]);
    int pair;
    logic [63:0] expected;
    int sent_cycle;
    int latency;
    if (source >= NUM_PORTS) begin
      monitor_error($sformatf("ack with unknown source %0d at output %0d", source, exit_port));
      return;
    end
    pair = source * NUM_PORTS + exit_port;
    if (expected_ack[pair].size() == 0) begin
      monitor_error($sformatf("unexpected ack from %0d at output %0d", source, exit_port));
      return;
    end
    expected = expected_ack[pair].pop_front();
    sent_cycle = expected_ack_time[pair].pop_front();
    if (ack !== expected) begin
      monitor_error($sformatf("ack from %0d at output %0d differs or is out of order", source, exit_port));
    end
    latency = cycle - sent_cycle;
    if (latency > ack_latency_max[pair]) ack_latency_max[pair] = latency;
    if (latency < ack_latency_min[pair]) ack_latency_min[pair] = latency;
    ack_received[exit_port]++;
  endfunction

  // all models act on the falling edge: sample what the last rising edge
  // produced, then drive what the next rising edge takes
  always @(negedge clk) begin
    int history_index;
    int delay;
    int limit;
    int exit_port;
    logic [3:0] destination;
    logic [1:0] engine;

    history_index = cycle % HISTORY;
    for (int port = 0; port < NUM_LINKS; port++) begin
      history_up[history_index][port] = link_up[port];
    end
    history_output_valid[history_index] = 1'b0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      history_data_credit[history_index][port] = data_in_credit[port];
      history_ack_credit[history_index][port] = ack_in_credit[port];
      if (data_out_valid[port] || ack_out_valid[port]) begin
        history_output_valid[history_index] = 1'b1;
      end
    end

    // outputs
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (data_out_valid[port]) begin
        if (port < NUM_LINKS) begin
          if (adapter_data_held[port] == 0) begin
            monitor_error($sformatf("data flit sent on link %0d without a credit", port));
          end else begin
            adapter_data_held[port]--;
          end
          adapter_data_occupancy[port]++;
        end
        receive_data(port, data_out_flit[port]);
      end
      if (ack_out_valid[port]) begin
        if (port < NUM_LINKS) begin
          if (adapter_ack_held[port] == 0) begin
            monitor_error($sformatf("ack sent on link %0d without a credit", port));
          end else begin
            adapter_ack_held[port]--;
          end
          adapter_ack_occupancy[port]++;
        end
        receive_ack(port, ack_out_flit[port]);
      end
    end

    // reset requests; the adapters are never reset
    if (reset_request > 0) begin
      rst_sync_n = 1'b0;
      reset_hold = reset_request;
      reset_request = 0;
      reset_assert_cycle = cycle;
      chiplet_id = next_chiplet_id;
      clear_scoreboard();
    end else if (reset_hold > 0) begin
      reset_hold--;
      if (reset_hold == 0) begin
        rst_sync_n = 1'b1;
        reset_release_cycle = cycle;
        reset_busy = 1'b0;
      end
    end

    // credits granted by the router
    for (int port = 0; port < NUM_PORTS; port++) begin
      delay = (port < NUM_LINKS) ? LINK_CREDIT_DELAY : ENGINE_CREDIT_DELAY;
      if (data_in_credit[port]) begin
        data_credit_due[port].push_back(cycle + delay);
      end
      if (ack_in_credit[port]) begin
        ack_credit_due[port].push_back(cycle + delay);
      end
      while (data_credit_due[port].size() > 0 && data_credit_due[port][0] <= cycle) begin
        void'(data_credit_due[port].pop_front());
        data_credits[port]++;
      end
      while (ack_credit_due[port].size() > 0 && ack_credit_due[port][0] <= cycle) begin
        void'(ack_credit_due[port].pop_front());
        ack_credits[port]++;
      end
      limit = (port < NUM_LINKS) ? LINK_DATA_CREDITS : ENGINE_DATA_CREDITS;
      if (data_credits[port] + data_credit_due[port].size() > limit) begin
        monitor_error($sformatf("input %0d holds more than %0d data credits", port, limit));
      end
      limit = (port < NUM_LINKS) ? LINK_ACK_CREDITS : ENGINE_ACK_CREDITS;
      if (ack_credits[port] + ack_credit_due[port].size() > limit) begin
        monitor_error($sformatf("input %0d holds more than %0d ack credits", port, limit));
      end
      // the adapter cancels its credits while up is low; an engine is reset with the router
      if ((port < NUM_LINKS) ? !link_up[port] : !rst_sync_n) begin
        data_credits[port] = 0;
        ack_credits[port] = 0;
        data_credit_due[port].delete();
        ack_credit_due[port].delete();
      end
    end

    // adapter receive side: drain, and grant credits for free places
    for (int port = 0; port < NUM_LINKS; port++) begin
      if (!link_up[port]) begin
        adapter_session[port] = 1'b0;
        adapter_data_held[port] = 0;
        adapter_ack_held[port] = 0;
        adapter_data_to_grant[port] = 0;
        adapter_ack_to_grant[port] = 0;
      end else if (!adapter_session[port]) begin
        adapter_session[port] = 1'b1;
        adapter_data_to_grant[port] = ADAPTER_DATA_PLACES - adapter_data_occupancy[port];
        adapter_ack_to_grant[port] = ADAPTER_ACK_PLACES - adapter_ack_occupancy[port];
      end
      if (adapter_data_occupancy[port] > 0 && adapter_data_drain[port]
          && $urandom_range(1, 100) <= adapter_drain_rate[port]) begin
        adapter_data_occupancy[port]--;
        if (adapter_session[port]) adapter_data_to_grant[port]++;
      end
      if (adapter_ack_occupancy[port] > 0 && $urandom_range(1, 100) <= adapter_drain_rate[port]) begin
        adapter_ack_occupancy[port]--;
        if (adapter_session[port]) adapter_ack_to_grant[port]++;
      end
      data_tx_credit[port] = 1'b0;
      ack_tx_credit[port] = 1'b0;
      if (adapter_data_to_grant[port] > 0) begin
        data_tx_credit[port] = 1'b1;
        adapter_data_to_grant[port]--;
        adapter_data_held[port]++;
      end
      if (adapter_ack_to_grant[port] > 0) begin
        ack_tx_credit[port] = 1'b1;
        adapter_ack_to_grant[port]--;
        adapter_ack_held[port]++;
      end
    end

    // senders
    for (int port = 0; port < NUM_PORTS; port++) begin
      data_in_valid[port] = 1'b0;
      ack_in_valid[port] = 1'b0;
      if (!rst_sync_n || reset_hold > 0) begin
        continue;
      end
      if (data_enable[port] && data_credits[port] > 0 && data_remaining[port] != 0
          && $urandom_range(1, 100) <= data_rate[port]) begin
        destination = data_destination[port];
        engine = data_engine[port];
        if (data_mode[port] != DEST_FIXED) begin
          destination = random_destination(data_mode[port] == DEST_RANDOM_WITH_DROPS);
          engine = 2'($urandom_range(0, 3));
        end
        data_in_flit[port] = make_flit(port, destination, engine);
        data_in_valid[port] = 1'b1;
        data_credits[port]--;
        if (data_remaining[port] > 0) data_remaining[port]--;
        data_sent[port]++;
        exit_port = reference_output(chiplet_id, destination, engine);
        if (reference_drop(port, destination, exit_port)) begin
          expected_drops[port]++;
        end else begin
          expected_data[port * NUM_PORTS + exit_port].push_back(data_in_flit[port]);
          expected_data_time[port * NUM_PORTS + exit_port].push_back(cycle);
        end
      end
      if (ack_enable[port] && ack_credits[port] > 0 && ack_remaining[port] != 0
          && $urandom_range(1, 100) <= ack_rate[port]) begin
        destination = ack_destination[port];
        engine = ack_engine[port];
        if (ack_mode[port] != DEST_FIXED) begin
          destination = random_destination(ack_mode[port] == DEST_RANDOM_WITH_DROPS);
          engine = 2'($urandom_range(0, 3));
        end
        ack_in_flit[port] = make_ack(port, destination, engine);
        ack_in_valid[port] = 1'b1;
        ack_credits[port]--;
        if (ack_remaining[port] > 0) ack_remaining[port]--;
        ack_sent[port]++;
        exit_port = reference_output(chiplet_id, destination, engine);
        if (reference_drop(port, destination, exit_port)) begin
          expected_drops[port]++;
        end else begin
          expected_ack[port * NUM_PORTS + exit_port].push_back(ack_in_flit[port]);
          expected_ack_time[port * NUM_PORTS + exit_port].push_back(cycle);
        end
      end
    end
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle > MAX_CYCLES) begin
      $display("FAIL watchdog: the bench ran past %0d cycles", MAX_CYCLES);
      $display("%0d passed, %0d failed", passed, failed + 1);
      $finish;
    end
  end

  // test sequence tasks; they act just after a rising edge
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic apply_reset(input int length);
    reset_busy = 1'b1;
    reset_request = length;
    while (reset_busy) begin
      wait_cycles(1);
    end
  endtask

  task automatic wait_idle(input int limit);
    int waited = 0;
    while (scoreboard_size() != 0 && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(10);
  endtask

  function automatic void set_data_stream(input int port, input logic [3:0] destination, input logic [1:0] engine,
                                          input int rate, input int count);
    data_enable[port] = 1'b1;
    data_mode[port] = DEST_FIXED;
    data_destination[port] = destination;
    data_engine[port] = engine;
    data_rate[port] = rate;
    data_remaining[port] = count;
  endfunction

  function automatic void set_ack_stream(input int port, input logic [3:0] destination, input logic [1:0] engine,
                                         input int rate, input int count);
    ack_enable[port] = 1'b1;
    ack_mode[port] = DEST_FIXED;
    ack_destination[port] = destination;
    ack_engine[port] = engine;
    ack_rate[port] = rate;
    ack_remaining[port] = count;
  endfunction

  function automatic bit credits_restored();
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (data_credits[port] != ((port < NUM_LINKS) ? LINK_DATA_CREDITS : ENGINE_DATA_CREDITS)) return 1'b0;
      if (ack_credits[port] != ((port < NUM_LINKS) ? LINK_ACK_CREDITS : ENGINE_ACK_CREDITS)) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit drop_counts_match();
    for (int port = 0; port < NUM_LINKS; port++) begin
      if (int'(route_drops[port]) != expected_drops[port]) begin
        $display("  port %0d drops: counter %0d, expected %0d", port, route_drops[port], expected_drops[port]);
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // link session after the reset released at cycle release_cycle: up in the next
  // cycle, then credits one per cycle from the cycle after up
  function automatic bit check_session(input int release_cycle, input bit idle, input string name);
    bit ok = 1'b1;
    int data_count;
    int ack_count;
    for (int port = 0; port < NUM_LINKS; port++) begin
      for (int index = reset_assert_cycle + 1; index <= release_cycle; index++) begin
        if (history_up[index % HISTORY][port]) ok = 1'b0;
      end
      if (!history_up[(release_cycle + 1) % HISTORY][port]) ok = 1'b0;
    end
    check(ok, {name, ": up low during reset and high from the first cycle after it"});

    ok = 1'b1;
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int index = reset_assert_cycle + 1; index <= release_cycle + 1; index++) begin
        if (history_data_credit[index % HISTORY][port] || history_ack_credit[index % HISTORY][port]) ok = 1'b0;
      end
    end
    for (int index = reset_assert_cycle + 1; index <= release_cycle; index++) begin
      if (history_output_valid[index % HISTORY]) ok = 1'b0;
    end
    check(ok, {name, ": no credit and no output while in reset"});

    ok = 1'b1;
    for (int port = 0; port < NUM_PORTS; port++) begin
      data_count = (port < NUM_LINKS) ? LINK_DATA_CREDITS : ENGINE_DATA_CREDITS;
      ack_count = (port < NUM_LINKS) ? LINK_ACK_CREDITS : ENGINE_ACK_CREDITS;
      for (int offset = 0; offset < data_count; offset++) begin
        if (!history_data_credit[(release_cycle + 2 + offset) % HISTORY][port]) ok = 1'b0;
      end
      for (int offset = 0; offset < ack_count; offset++) begin
        if (!history_ack_credit[(release_cycle + 2 + offset) % HISTORY][port]) ok = 1'b0;
      end
      if (idle) begin
        for (int offset = data_count; offset < data_count + 8; offset++) begin
          if (history_data_credit[(release_cycle + 2 + offset) % HISTORY][port]) ok = 1'b0;
        end
        for (int offset = ack_count; offset < ack_count + 8; offset++) begin
          if (history_ack_credit[(release_cycle + 2 + offset) % HISTORY][port]) ok = 1'b0;
        end
      end
    end
    check(ok, {name, ": 64 data and 8 ack credits per link, 4 and 8 per engine, one per cycle from the cycle after up"});
    return ok;
  endfunction

  // own id (1,1)
  localparam logic [3:0] CENTRE = 4'b0101;
  localparam logic [3:0] TO_NORTH = 4'b0110;
  localparam logic [3:0] TO_SOUTH = 4'b0100;
  localparam logic [3:0] TO_EAST = 4'b1001;
  localparam logic [3:0] TO_WEST = 4'b0001;

  string port_name [NUM_PORTS] = '{"n", "e", "s", "w", "eng0", "eng1", "eng2", "eng3"};

  task automatic measure_data_latency(input int entry, input logic [3:0] destination, input logic [1:0] engine,
                                      input int exit_port, output int latency);
    clear_measurements();
    set_data_stream(entry, destination, engine, 100, 1);
    wait_cycles(20);
    data_enable[entry] = 1'b0;
    latency = data_latency_max[entry * NUM_PORTS + exit_port];
    if (data_received[exit_port] != 1) latency = 1000;
    $display("  data %s -> %s: %0d edges", port_name[entry], port_name[exit_port], latency);
  endtask

  task automatic measure_ack_latency(input int entry, input logic [3:0] destination, input logic [1:0] engine,
                                     input int exit_port, output int latency);
    clear_measurements();
    set_ack_stream(entry, destination, engine, 100, 1);
    wait_cycles(20);
    ack_enable[entry] = 1'b0;
    latency = ack_latency_max[entry * NUM_PORTS + exit_port];
    if (ack_received[exit_port] != 1) latency = 1000;
    $display("  ack %s -> %s: %0d edges", port_name[entry], port_name[exit_port], latency);
  endtask

  // window of full-rate traffic: every input sends and every output delivers
  // one flit per cycle
  task automatic measure_full_rate(input string name);
    int window = 1000;
    int data_sent_start [NUM_PORTS];
    int data_received_start [NUM_PORTS];
    int ack_sent_start [NUM_PORTS];
    int ack_received_start [NUM_PORTS];
    int lowest = window;
    int lowest_ack = window;
    wait_cycles(300);
    for (int port = 0; port < NUM_PORTS; port++) begin
      data_sent_start[port] = data_sent[port];
      data_received_start[port] = data_received[port];
      ack_sent_start[port] = ack_sent[port];
      ack_received_start[port] = ack_received[port];
    end
    wait_cycles(window);
    for (int port = 0; port < NUM_PORTS; port++) begin
      lowest = (data_sent[port] - data_sent_start[port] < lowest) ? data_sent[port] - data_sent_start[port] : lowest;
      lowest = (data_received[port] - data_received_start[port] < lowest) ? data_received[port] - data_received_start[port] : lowest;
      lowest_ack = (ack_sent[port] - ack_sent_start[port] < lowest_ack) ? ack_sent[port] - ack_sent_start[port] : lowest_ack;
      lowest_ack = (ack_received[port] - ack_received_start[port] < lowest_ack) ? ack_received[port] - ack_received_start[port] : lowest_ack;
    end
    stop_streams();
    wait_idle(2000);
    $display("  %s: lowest data stream %0d and lowest ack stream %0d flits in %0d cycles", name, lowest, lowest_ack, window);
    check(lowest == window, {name, ": eight data streams at one flit per cycle, in and out"});
    check(lowest_ack == window, {name, ": eight ack streams at one flit per cycle, in and out"});
    check(scoreboard_size() == 0 && monitor_errors == 0, {name, ": every flit delivered whole and in order"});
  endtask

  initial begin
    int latency;
    int worst;
    int errors_before;
    int delivered;
    int backlog;
    bit ok;

    rst_sync_n = 1'b0;
    chiplet_id = CENTRE;
    next_chiplet_id = CENTRE;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      data_in_flit[port] = '0;
      data_in_valid[port] = 1'b0;
      ack_in_flit[port] = '0;
      ack_in_valid[port] = 1'b0;
      data_enable[port] = 1'b0;
      ack_enable[port] = 1'b0;
      data_credits[port] = 0;
      ack_credits[port] = 0;
    end
    for (int port = 0; port < NUM_LINKS; port++) begin
      data_tx_credit[port] = 1'b0;
      ack_tx_credit[port] = 1'b0;
      adapter_session[port] = 1'b0;
      adapter_data_occupancy[port] = 0;
      adapter_ack_occupancy[port] = 0;
      adapter_data_to_grant[port] = 0;
      adapter_ack_to_grant[port] = 0;
      adapter_data_held[port] = 0;
      adapter_ack_held[port] = 0;
      adapter_drain_rate[port] = 100;
      adapter_data_drain[port] = 1'b1;
      expected_drops[port] = 0;
    end
    clear_measurements();

    // link session after the first reset
    wait_cycles(3);
    apply_reset(6);
    wait_cycles(90);
    void'(check_session(reset_release_cycle, 1'b1, "first reset"));
    check(credits_restored(), "first reset: every sender holds all credits of the router");

    // transit latency, one flit with nothing else running
    worst = 0;
    measure_data_latency(PORT_WEST, TO_EAST, 2'd0, PORT_EAST, latency);
    worst = (latency > worst) ? latency : worst;
    measure_data_latency(PORT_EAST, TO_WEST, 2'd0, PORT_WEST, latency);
    worst = (latency > worst) ? latency : worst;
    measure_data_latency(PORT_NORTH, TO_SOUTH, 2'd0, PORT_SOUTH, latency);
    worst = (latency > worst) ? latency : worst;
    measure_data_latency(PORT_SOUTH, TO_NORTH, 2'd0, PORT_NORTH, latency);
    worst = (latency > worst) ? latency : worst;
    measure_data_latency(PORT_WEST, TO_NORTH, 2'd0, PORT_NORTH, latency);
    worst = (latency > worst) ? latency : worst;
    measure_data_latency(PORT_EAST, TO_SOUTH, 2'd0, PORT_SOUTH, latency);
    worst = (latency > worst) ? latency : worst;
    $display("FIGURE router_transit_edges %0d", worst);
    check(worst <= 5, "transit latency from a D2D input to another D2D output is at most 5 edges");

    measure_data_latency(PORT_NORTH, CENTRE, 2'd2, PORT_ENGINE + 2, latency);
    check(latency <= 5, "latency from a D2D input to an engine output is at most 5 edges");
    measure_data_latency(PORT_ENGINE + 1, TO_EAST, 2'd1, PORT_EAST, latency);
    check(latency <= 5, "latency from an engine input to a D2D output is at most 5 edges");

    worst = 0;
    for (int port = 0; port < NUM_LINKS; port++) begin
      measure_ack_latency(port, CENTRE, 2'(port), PORT_ENGINE + port, latency);
      worst = (latency > worst) ? latency : worst;
    end
    $display("FIGURE router_ack_edges %0d", worst);
    check(worst <= 3, "ack from a D2D ack input to the engine ack output takes at most 3 edges");
    measure_ack_latency(PORT_WEST, TO_EAST, 2'd0, PORT_EAST, latency);
    check(latency <= 3, "ack transit from a D2D input to another D2D output takes at most 3 edges");
    check(scoreboard_size() == 0 && monitor_errors == 0, "latency runs: every flit delivered whole");

    // full rate, no transit: links to engines, engines to links
    clear_measurements();
    set_data_stream(PORT_NORTH, CENTRE, 2'd0, 100, -1);
    set_data_stream(PORT_EAST, CENTRE, 2'd1, 100, -1);
    set_data_stream(PORT_SOUTH, CENTRE, 2'd2, 100, -1);
    set_data_stream(PORT_WEST, CENTRE, 2'd3, 100, -1);
    set_data_stream(PORT_ENGINE + 0, TO_NORTH, 2'd0, 100, -1);
    set_data_stream(PORT_ENGINE + 1, TO_EAST, 2'd1, 100, -1);
    set_data_stream(PORT_ENGINE + 2, TO_SOUTH, 2'd2, 100, -1);
    set_data_stream(PORT_ENGINE + 3, TO_WEST, 2'd3, 100, -1);
    set_ack_stream(PORT_NORTH, CENTRE, 2'd0, 100, -1);
    set_ack_stream(PORT_EAST, CENTRE, 2'd1, 100, -1);
    set_ack_stream(PORT_SOUTH, CENTRE, 2'd2, 100, -1);
    set_ack_stream(PORT_WEST, CENTRE, 2'd3, 100, -1);
    set_ack_stream(PORT_ENGINE + 0, TO_NORTH, 2'd0, 100, -1);
    set_ack_stream(PORT_ENGINE + 1, TO_EAST, 2'd1, 100, -1);
    set_ack_stream(PORT_ENGINE + 2, TO_SOUTH, 2'd2, 100, -1);
    set_ack_stream(PORT_ENGINE + 3, TO_WEST, 2'd3, 100, -1);
    measure_full_rate("full rate without transit");

    // full rate with transit: links straight across, engines to themselves
    clear_measurements();
    set_data_stream(PORT_NORTH, TO_SOUTH, 2'd0, 100, -1);
    set_data_stream(PORT_SOUTH, TO_NORTH, 2'd0, 100, -1);
    set_data_stream(PORT_EAST, TO_WEST, 2'd0, 100, -1);
    set_data_stream(PORT_WEST, TO_EAST, 2'd0, 100, -1);
    set_ack_stream(PORT_NORTH, TO_SOUTH, 2'd0, 100, -1);
    set_ack_stream(PORT_SOUTH, TO_NORTH, 2'd0, 100, -1);
    set_ack_stream(PORT_EAST, TO_WEST, 2'd0, 100, -1);
    set_ack_stream(PORT_WEST, TO_EAST, 2'd0, 100, -1);
    for (int engine = 0; engine < 4; engine++) begin
      set_data_stream(PORT_ENGINE + engine, CENTRE, 2'(engine), 100, -1);
      set_ack_stream(PORT_ENGINE + engine, CENTRE, 2'(engine), 100, -1);
    end
    measure_full_rate("full rate with transit");
    worst = 0;
    for (int port = 0; port < NUM_LINKS; port++) begin
      for (int exit_port = 0; exit_port < NUM_LINKS; exit_port++) begin
        worst = (data_latency_max[port * NUM_PORTS + exit_port] > worst) ? data_latency_max[port * NUM_PORTS + exit_port] : worst;
      end
    end
    $display("  full rate with transit: largest transit latency %0d edges", worst);
    check(worst <= 5, "full rate with transit: every transit flit within 5 edges");

    // four links into one engine: round robin, the buffers fill and drain
    clear_measurements();
    errors_before = monitor_errors;
    for (int port = 0; port < NUM_LINKS; port++) begin
      set_data_stream(port, CENTRE, 2'd0, 100, -1);
    end
    wait_cycles(1200);
    stop_streams();
    delivered = data_received[PORT_ENGINE];
    backlog = data_sent[0] + data_sent[1] + data_sent[2] + data_sent[3] - delivered;
    wait_idle(3000);
    ok = 1'b1;
    for (int port = 0; port < NUM_LINKS; port++) begin
      if (data_gap_max[port * NUM_PORTS + PORT_ENGINE] > 8 || data_gap_max[port * NUM_PORTS + PORT_ENGINE] == 0) ok = 1'b0;
      $display("  link %s into eng0: %0d flits, longest wait %0d grants", port_name[port], data_sent[port],
               data_gap_max[port * NUM_PORTS + PORT_ENGINE]);
    end
    check(ok, "contention: every waiting input is served within eight grants of the output");
    $display("  contention: %0d flits delivered to eng0 in 1200 cycles, %0d waiting in the link buffers", delivered, backlog);
    check(delivered >= 1200 - 8, "contention: the shared engine output delivers one flit per cycle");
    check(backlog > 4 * 60, "contention: each link buffer holds its 64 flits behind the head");
    check(scoreboard_size() == 0 && monitor_errors == errors_before && credits_restored(),
          "contention: buffered flits leave whole and in order, and all credits return");

    // ack lanes pass while a data lane is blocked
    clear_measurements();
    errors_before = monitor_errors;
    adapter_data_drain[PORT_EAST] = 1'b0;
    set_data_stream(PORT_WEST, TO_EAST, 2'd0, 100, -1);
    wait_cycles(400);
    ok = (data_credits[PORT_WEST] == 0) && (data_received[PORT_EAST] == ADAPTER_DATA_PLACES);
    $display("  blocked data lane: %0d flits sent from w, %0d delivered on e", data_sent[PORT_WEST], data_received[PORT_EAST]);
    check(ok, "blocked data lane: the link to e stops and the w input runs out of credits");
    set_ack_stream(PORT_WEST, TO_EAST, 2'd0, 100, 200);
    set_ack_stream(PORT_EAST, TO_WEST, 2'd0, 100, 200);
    set_ack_stream(PORT_NORTH, CENTRE, 2'd1, 100, 200);
    set_data_stream(PORT_NORTH, CENTRE, 2'd1, 100, 200);
    wait_cycles(300);
    check(ack_received[PORT_EAST] == 200 && ack_received[PORT_WEST] == 200 && ack_received[PORT_ENGINE + 1] == 200,
          "blocked data lane: acks from w to e, e to w and n to eng1 all pass");
    check(ack_latency_max[PORT_WEST * NUM_PORTS + PORT_EAST] <= 3 && ack_latency_max[PORT_NORTH * NUM_PORTS + PORT_ENGINE + 1] <= 3,
          "blocked data lane: acks keep their 3-edge latency");
    check(data_received[PORT_ENGINE + 1] == 200, "blocked data lane: data from another input still flows");
    adapter_data_drain[PORT_EAST] = 1'b1;
    stop_streams();
    wait_idle(2000);
    check(scoreboard_size() == 0 && monitor_errors == errors_before && credits_restored(),
          "blocked data lane: after release all data leaves in order and all credits return");

    // drop rule, each case on both lanes
    clear_measurements();
    errors_before = monitor_errors;
    for (int port = 0; port < NUM_LINKS; port++) begin
      set_data_stream(port, 4'b1101, 2'd0, 100, 1);
      set_ack_stream(port, 4'b1101, 2'd0, 100, 1);
      wait_cycles(4);
      set_data_stream(port, 4'b0111, 2'd0, 100, 1);
      set_ack_stream(port, 4'b0111, 2'd0, 100, 1);
      wait_cycles(4);
      set_data_stream(port, 4'b1111, 2'd0, 100, 1);
      set_ack_stream(port, 4'b1111, 2'd0, 100, 1);
      wait_cycles(4);
    end
    wait_cycles(20);
    check(drop_counts_match() && route_drops[0] == 16'd6, "drop rule: coordinate 3 is dropped at every link input and counted");
    set_data_stream(PORT_NORTH, TO_NORTH, 2'd0, 100, 1);
    set_ack_stream(PORT_NORTH, TO_NORTH, 2'd0, 100, 1);
    set_data_stream(PORT_EAST, TO_EAST, 2'd0, 100, 1);
    set_ack_stream(PORT_EAST, TO_EAST, 2'd0, 100, 1);
    set_data_stream(PORT_SOUTH, TO_SOUTH, 2'd0, 100, 1);
    set_ack_stream(PORT_SOUTH, TO_SOUTH, 2'd0, 100, 1);
    set_data_stream(PORT_WEST, TO_WEST, 2'd0, 100, 1);
    set_ack_stream(PORT_WEST, TO_WEST, 2'd0, 100, 1);
    wait_cycles(20);
    check(drop_counts_match() && route_drops[3] == 16'd8, "drop rule: a route back out of the entry port is dropped and counted");
    set_data_stream(PORT_NORTH, TO_EAST, 2'd0, 100, 1);
    set_ack_stream(PORT_NORTH, TO_WEST, 2'd0, 100, 1);
    set_data_stream(PORT_SOUTH, TO_WEST, 2'd0, 100, 1);
    set_ack_stream(PORT_SOUTH, TO_EAST, 2'd0, 100, 1);
    wait_cycles(4);
    set_data_stream(PORT_NORTH, 4'b0010, 2'd0, 100, 1);
    set_ack_stream(PORT_NORTH, 4'b1010, 2'd0, 100, 1);
    set_data_stream(PORT_SOUTH, 4'b1000, 2'd0, 100, 1);
    set_ack_stream(PORT_SOUTH, 4'b0000, 2'd0, 100, 1);
    wait_cycles(20);
    check(drop_counts_match() && route_drops[0] == 16'd12 && route_drops[2] == 16'd12,
          "drop rule: a turn from north or south to east or west is dropped and counted");
    set_data_stream(PORT_WEST, TO_NORTH, 2'd0, 100, 1);
    set_ack_stream(PORT_WEST, 4'b0100, 2'd0, 100, 1);
    set_data_stream(PORT_EAST, 4'b0110, 2'd0, 100, 1);
    set_ack_stream(PORT_EAST, TO_SOUTH, 2'd0, 100, 1);
    set_data_stream(PORT_NORTH, TO_SOUTH, 2'd0, 100, 1);
    set_ack_stream(PORT_NORTH, CENTRE, 2'd3, 100, 1);
    set_data_stream(PORT_SOUTH, CENTRE, 2'd1, 100, 1);
    set_ack_stream(PORT_SOUTH, TO_NORTH, 2'd0, 100, 1);
    wait_cycles(20);
    check(drop_counts_match() && data_received[PORT_NORTH] == 2 && data_received[PORT_SOUTH] == 1
          && data_received[PORT_ENGINE + 1] == 1 && ack_received[PORT_SOUTH] == 2 && ack_received[PORT_NORTH] == 1
          && ack_received[PORT_ENGINE + 3] == 1,
          "drop rule: turns from east or west to north or south, and north-south transit, pass");
    check(scoreboard_size() == 0 && monitor_errors == errors_before && credits_restored(),
          "drop rule: dropped flits return their credits and never leave the router");

    // random traffic with contention and slow adapters
    clear_measurements();
    errors_before = monitor_errors;
    for (int port = 0; port < NUM_PORTS; port++) begin
      data_enable[port] = 1'b1;
      data_mode[port] = DEST_RANDOM_WITH_DROPS;
      data_rate[port] = 60 + 5 * port;
      data_remaining[port] = -1;
      ack_enable[port] = 1'b1;
      ack_mode[port] = DEST_RANDOM_WITH_DROPS;
      ack_rate[port] = 40 + 5 * port;
      ack_remaining[port] = -1;
    end
    for (int port = 0; port < NUM_LINKS; port++) begin
      adapter_drain_rate[port] = 50 + 15 * port;
    end
    wait_cycles(4000);
    stop_streams();
    for (int port = 0; port < NUM_LINKS; port++) begin
      adapter_drain_rate[port] = 100;
    end
    wait_idle(4000);
    $display("  random traffic: %0d %0d %0d %0d %0d %0d %0d %0d data flits delivered per output",
             data_received[0], data_received[1], data_received[2], data_received[3],
             data_received[4], data_received[5], data_received[6], data_received[7]);
    check(scoreboard_size() == 0 && monitor_errors == errors_before, "random traffic: every flit delivered whole and in order");
    check(drop_counts_match(), "random traffic: drop counters match the routing rule");
    check(credits_restored(), "random traffic: all credits return");

    // reset in mid-traffic; the adapters keep running
    clear_measurements();
    errors_before = monitor_errors;
    for (int port = 0; port < NUM_PORTS; port++) begin
      data_enable[port] = 1'b1;
      data_mode[port] = DEST_RANDOM;
      data_rate[port] = 90;
      data_remaining[port] = -1;
      ack_enable[port] = 1'b1;
      ack_mode[port] = DEST_RANDOM;
      ack_rate[port] = 90;
      ack_remaining[port] = -1;
    end
    for (int port = 0; port < NUM_LINKS; port++) begin
      adapter_drain_rate[port] = 70;
    end
    wait_cycles(600);
    apply_reset(8);
    for (int port = 0; port < NUM_LINKS; port++) begin
      expected_drops[port] = 0;
    end
    clear_measurements();
    wait_cycles(1000);
    void'(check_session(reset_release_cycle, 1'b0, "reset in mid-traffic"));
    ok = 1'b1;
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (data_received[port] == 0 || ack_received[port] == 0) ok = 1'b0;
    end
    check(ok, "reset in mid-traffic: traffic resumes on every output after the reset");
    stop_streams();
    for (int port = 0; port < NUM_LINKS; port++) begin
      adapter_drain_rate[port] = 100;
    end
    wait_idle(4000);
    check(scoreboard_size() == 0 && monitor_errors == errors_before && credits_restored(),
          "reset in mid-traffic: flits sent after the reset arrive whole and in order, credits are whole");
    check(drop_counts_match(), "reset in mid-traffic: drop counters restart from zero");

    // another own id, set while in reset
    errors_before = monitor_errors;
    next_chiplet_id = 4'b1000;
    apply_reset(4);
    for (int port = 0; port < NUM_LINKS; port++) begin
      expected_drops[port] = 0;
    end
    clear_measurements();
    wait_cycles(80);
    for (int port = 0; port < NUM_PORTS; port++) begin
      data_enable[port] = 1'b1;
      data_mode[port] = DEST_RANDOM_WITH_DROPS;
      data_rate[port] = 80;
      data_remaining[port] = -1;
      ack_enable[port] = 1'b1;
      ack_mode[port] = DEST_RANDOM_WITH_DROPS;
      ack_rate[port] = 80;
      ack_remaining[port] = -1;
    end
    wait_cycles(2000);
    stop_streams();
    wait_idle(4000);
    check(scoreboard_size() == 0 && monitor_errors == errors_before && drop_counts_match() && credits_restored(),
          "own id (2,0): random traffic routed, dropped and counted by the rule");

    check(monitor_errors == 0, "no protocol or scoreboard error over the whole run");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
