module d2d_top_unit_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CHIPLET = 12'h004;
  localparam logic [11:0] ADDRESS_SCRATCH = 12'h008;
  localparam logic [11:0] ADDRESS_TIMEBASE_DIV = 12'h010;
  localparam logic [11:0] ADDRESS_ACK_COUNT = 12'h014;
  localparam logic [11:0] ADDRESS_ACK_DELAY = 12'h018;
  localparam logic [11:0] ADDRESS_RETX_TIME = 12'h01C;
  localparam logic [11:0] ADDRESS_BACK_OFF = 12'h020;
  localparam logic [11:0] ADDRESS_SYNC_EPOCH = 12'h024;
  localparam logic [11:0] ADDRESS_LINK_UP = 12'h028;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // latency from the D2D ingress pins to the egress pins through the loopback router
  localparam int LOOP_CYCLES = 3;

  logic clk = 1'b0;
  logic rst_n;
  logic ctl_rst_n;
  logic [3:0] chiplet_id;
  logic ctl_phase;

  // d2d ports by index: 0 north, 1 east, 2 south, 3 west
  logic [3:0][511:0] rx_flit;
  logic [3:0] rx_valid;
  logic [3:0] rx_credit;
  logic [3:0][63:0] rx_ack;
  logic [3:0] rx_ack_valid;
  logic [3:0] rx_ack_credit;
  logic [3:0][511:0] tx_flit;
  logic [3:0] tx_valid;
  logic [3:0] tx_credit;
  logic [3:0][63:0] tx_ack;
  logic [3:0] tx_ack_valid;
  logic [3:0] tx_ack_credit;
  logic [3:0] up;

  logic [3:0][511:0] clu_in_tdata;
  logic [3:0] clu_in_tvalid;
  logic [3:0] clu_in_tready;
  logic [3:0] clu_in_tlast;
  logic [3:0][7:0] clu_in_room;
  logic [3:0][511:0] clu_out_tdata;
  logic [3:0] clu_out_tvalid;
  logic [3:0] clu_out_tready;
  logic [3:0] clu_out_tlast;

  logic [11:0] awaddr;
  logic awvalid;
  logic awready;
  logic [31:0] wdata;
  logic [3:0] wstrb;
  logic wvalid;
  logic wready;
  logic [1:0] bresp;
  logic bvalid;
  logic bready;
  logic [11:0] araddr;
  logic arvalid;
  logic arready;
  logic [31:0] rdata;
  logic [1:0] rresp;
  logic rvalid;
  logic rready;

  logic scan_en;
  logic scan_mode;
  logic [47:0] scan_in;
  logic [47:0] scan_out;

  d2d_top dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .ctl_rst_n           (ctl_rst_n),
    .chiplet_id          (chiplet_id),
    .ctl_phase           (ctl_phase),
    .d2d_n_rx_flit       (rx_flit[0]),
    .d2d_n_rx_valid      (rx_valid[0]),
    .d2d_n_rx_credit     (rx_credit[0]),
    .d2d_n_rx_ack        (rx_ack[0]),
    .d2d_n_rx_ack_valid  (rx_ack_valid[0]),
    .d2d_n_rx_ack_credit (rx_ack_credit[0]),
    .d2d_n_tx_flit       (tx_flit[0]),
    .d2d_n_tx_valid      (tx_valid[0]),
    .d2d_n_tx_credit     (tx_credit[0]),
    .d2d_n_tx_ack        (tx_ack[0]),
    .d2d_n_tx_ack_valid  (tx_ack_valid[0]),
    .d2d_n_tx_ack_credit (tx_ack_credit[0]),
    .d2d_n_up            (up[0]),
    .d2d_e_rx_flit       (rx_flit[1]),
    .d2d_e_rx_valid      (rx_valid[1]),
    .d2d_e_rx_credit     (rx_credit[1]),
    .d2d_e_rx_ack        (rx_ack[1]),
    .d2d_e_rx_ack_valid  (rx_ack_valid[1]),
    .d2d_e_rx_ack_credit (rx_ack_credit[1]),
    .d2d_e_tx_flit       (tx_flit[1]),
    .d2d_e_tx_valid      (tx_valid[1]),
    .d2d_e_tx_credit     (tx_credit[1]),
    .d2d_e_tx_ack        (tx_ack[1]),
    .d2d_e_tx_ack_valid  (tx_ack_valid[1]),
    .d2d_e_tx_ack_credit (tx_ack_credit[1]),
    .d2d_e_up            (up[1]),
    .d2d_s_rx_flit       (rx_flit[2]),
    .d2d_s_rx_valid      (rx_valid[2]),
    .d2d_s_rx_credit     (rx_credit[2]),
    .d2d_s_rx_ack        (rx_ack[2]),
    .d2d_s_rx_ack_valid  (rx_ack_valid[2]),
    .d2d_s_rx_ack_credit (rx_ack_credit[2]),
    .d2d_s_tx_flit       (tx_flit[2]),
    .d2d_s_tx_valid      (tx_valid[2]),
    .d2d_s_tx_credit     (tx_credit[2]),
    .d2d_s_tx_ack        (tx_ack[2]),
    .d2d_s_tx_ack_valid  (tx_ack_valid[2]),
    .d2d_s_tx_ack_credit (tx_ack_credit[2]),
    .d2d_s_up            (up[2]),
    .d2d_w_rx_flit       (rx_flit[3]),
    .d2d_w_rx_valid      (rx_valid[3]),
    .d2d_w_rx_credit     (rx_credit[3]),
    .d2d_w_rx_ack        (rx_ack[3]),
    .d2d_w_rx_ack_valid  (rx_ack_valid[3]),
    .d2d_w_rx_ack_credit (rx_ack_credit[3]),
    .d2d_w_tx_flit       (tx_flit[3]),
    .d2d_w_tx_valid      (tx_valid[3]),
    .d2d_w_tx_credit     (tx_credit[3]),
    .d2d_w_tx_ack        (tx_ack[3]),
    .d2d_w_tx_ack_valid  (tx_ack_valid[3]),
    .d2d_w_tx_ack_credit (tx_ack_credit[3]),
    .d2d_w_up            (up[3]),
    .clu0_in_tdata       (clu_in_tdata[0]),
    .clu0_in_tvalid      (clu_in_tvalid[0]),
    .clu0_in_tready      (clu_in_tready[0]),
    .clu0_in_tlast       (clu_in_tlast[0]),
    .clu0_in_room        (clu_in_room[0]),
    .clu0_out_tdata      (clu_out_tdata[0]),
    .clu0_out_tvalid     (clu_out_tvalid[0]),
    .clu0_out_tready     (clu_out_tready[0]),
    .clu0_out_tlast      (clu_out_tlast[0]),
    .clu1_in_tdata       (clu_in_tdata[1]),
    .clu1_in_tvalid      (clu_in_tvalid[1]),
    .clu1_in_tready      (clu_in_tready[1]),
    .clu1_in_tlast       (clu_in_tlast[1]),
    .clu1_in_room        (clu_in_room[1]),
    .clu1_out_tdata      (clu_out_tdata[1]),
    .clu1_out_tvalid     (clu_out_tvalid[1]),
    .clu1_out_tready     (clu_out_tready[1]),
    .clu1_out_tlast      (clu_out_tlast[1]),
    .clu2_in_tdata       (clu_in_tdata[2]),
    .clu2_in_tvalid      (clu_in_tvalid[2]),
    .clu2_in_tready      (clu_in_tready[2]),
    .clu2_in_tlast       (clu_in_tlast[2]),
    .clu2_in_room        (clu_in_room[2]),
    .clu2_out_tdata      (clu_out_tdata[2]),
    .clu2_out_tvalid     (clu_out_tvalid[2]),
    .clu2_out_tready     (clu_out_tready[2]),
    .clu2_out_tlast      (clu_out_tlast[2]),
    .clu3_in_tdata       (clu_in_tdata[3]),
    .clu3_in_tvalid      (clu_in_tvalid[3]),
    .clu3_in_tready      (clu_in_tready[3]),
    .clu3_in_tlast       (clu_in_tlast[3]),
    .clu3_in_room        (clu_in_room[3]),
    .clu3_out_tdata      (clu_out_tdata[3]),
    .clu3_out_tvalid     (clu_out_tvalid[3]),
    .clu3_out_tready     (clu_out_tready[3]),
    .clu3_out_tlast      (clu_out_tlast[3]),
    .s_axil_awaddr       (awaddr),
    .s_axil_awvalid      (awvalid),
    .s_axil_awready      (awready),
    .s_axil_wdata        (wdata),
    .s_axil_wstrb        (wstrb),
    .s_axil_wvalid       (wvalid),
    .s_axil_wready       (wready),
    .s_axil_bresp        (bresp),
    .s_axil_bvalid       (bvalid),
    .s_axil_bready       (bready),
    .s_axil_araddr       (araddr),
    .s_axil_arvalid      (arvalid),
    .s_axil_arready      (arready),
    .s_axil_rdata        (rdata),
    .s_axil_rresp        (rresp),
    .s_axil_rvalid       (rvalid),
    .s_axil_rready       (rready),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // results
  int passed = 0;
  int failed = 0;

  function automatic void check(input string name, input bit ok, input string detail);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s: %s", name, detail);
    end
  endfunction

  // clock, 709 ps
  always begin
    #354;
    clk = 1'b1;
    #355;
    clk = 1'b0;
  end

  initial begin
    #(709 * 100000);
    $display("FAIL watchdog: the bench did not finish");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  // cycle count, sampled at each rising edge of clk
  int cycle = 0;
  bit monitor_on = 1'b0;

  always @(posedge clk) begin
    cycle++;
  end

  // divider and phase
  logic clk_ctl_previous;
  logic phase_previous;
  int phase_errors = 0;
  int phase_samples = 0;
  int run_length = 0;
  int high_errors = 0;
  int low_errors = 0;
  int long_lows = 0;
  int control_assertions = 0;

  always @(posedge clk) begin
    if (monitor_on) begin
      phase_samples++;
      if (phase_previous != (!clk_ctl_previous && dut.clk_ctl)) begin
        phase_errors++;
      end
    end
    if (dut.clk_ctl == clk_ctl_previous) begin
      run_length++;
    end else begin
      if (monitor_on && clk_ctl_previous && run_length != 1) begin
        high_errors++;
      end
      if (monitor_on && !clk_ctl_previous && run_length == 2) begin
        long_lows++;
      end
      if (monitor_on && !clk_ctl_previous && run_length > 2) begin
        low_errors++;
      end
      run_length = 1;
    end
    clk_ctl_previous = dut.clk_ctl;
    phase_previous = ctl_phase;
  end

  always @(negedge ctl_rst_n) begin
    control_assertions++;
  end

  // reset and phase at the partitions: two core flip-flops after the top
  logic [1:0] phase_history;
  logic [1:0] reset_history;
  int feed_errors = 0;
  logic [4:0] partition_phase;
  logic [4:0] partition_reset;
  logic [3:0] station_reset;

  assign partition_phase = {dut.u_router.ctl_phase, dut.u_eng3.ctl_phase, dut.u_eng2.ctl_phase, dut.u_eng1.ctl_phase, dut.u_eng0.ctl_phase};
  assign partition_reset = {dut.u_router.rst_sync_n, dut.u_eng3.rst_sync_n, dut.u_eng2.rst_sync_n, dut.u_eng1.rst_sync_n, dut.u_eng0.rst_sync_n};
  assign station_reset = {dut.u_station_w.rst_n, dut.u_station_s.rst_n, dut.u_station_e.rst_n, dut.u_station_n.rst_n};

  always @(posedge clk) begin
    if (monitor_on) begin
      if (partition_phase != {5{phase_history[1]}} || partition_reset != {5{reset_history[1]}} || station_reset != {4{reset_history[1]}}) begin
        feed_errors++;
      end
    end
    phase_history = {phase_history[0], ctl_phase};
    reset_history = {reset_history[0], dut.rst_core_n};
  end

  // no ready and no response in any cycle of control reset
  int ready_errors = 0;
  int reset_cycles = 0;

  always @(posedge clk) begin
    if (monitor_on && !dut.rst_ctl_n) begin
      reset_cycles++;
      if (awready || wready || arready || bvalid || rvalid) begin
        ready_errors++;
      end
    end
  end

  // sync epoch: steady while the engines run, advanced before they leave reset
  logic engine_reset_previous;
  logic [9:0] epoch_previous;
  logic [9:0] epoch_expected;
  int epoch_errors = 0;
  int epoch_releases = 0;

  always @(posedge clk) begin
    if (monitor_on) begin
      if (engine_reset_previous && dut.u_eng0.rst_sync_n && dut.u_eng0.sync_epoch != epoch_previous) begin
        epoch_errors++;
        $display("debug A %0d %0d %0d", cycle, dut.u_eng0.sync_epoch, epoch_previous);
      end
      if (!engine_reset_previous && dut.u_eng0.rst_sync_n) begin
        epoch_releases++;
        if (dut.u_eng0.sync_epoch != epoch_expected) begin
          epoch_errors++;
        $display("debug B %0d %0d %0d", cycle, dut.u_eng0.sync_epoch, epoch_expected);
        end
      end
    end
    engine_reset_previous = dut.u_eng0.rst_sync_n;
    epoch_previous = dut.u_eng0.sync_epoch;
  end

  // relays: one sample after each clk_ctl rising edge and one in each core cycle between
  logic [3:0][8:0][15:0] counters_at_edge;
  logic [3:0][15:0] drops_at_edge;
  logic [3:0] link_at_edge;
  logic [9:0] epoch_at_edge;
  logic [40:0] config_at_edge;
  logic [3:0][40:0] engine_config;
  logic [3:0][40:0] engine_config_at_edge;
  logic control_reset_before;
  bit relay_history = 1'b0;
  int status_relay_errors = 0;
  int status_hold_errors = 0;
  int status_samples = 0;
  int config_relay_errors = 0;
  int config_hold_errors = 0;
  int config_changes = 0;
  int relayed_ticks = 0;
  int relay_reset_edges = 0;

  // what the status relay banks hold, each beside its partition
  logic [3:0][8:0][15:0] relay_counters;
  logic [3:0][15:0] relay_drops;
  logic [3:0] relay_link;

  assign relay_counters = {dut.u_status_relay_eng3.status_held, dut.u_status_relay_eng2.status_held,
                           dut.u_status_relay_eng1.status_held, dut.u_status_relay_eng0.status_held};
  assign relay_drops = dut.u_status_relay_router.status_held;
  assign relay_link = dut.u_status_relay_link.status_held;

  function automatic logic [40:0] register_config();
    return {dut.u_regs.ack_count, dut.u_regs.ack_delay, dut.u_regs.retx_time, dut.u_regs.back_off, dut.u_timebase.tick};
  endfunction

  assign engine_config[0] = {dut.u_eng0.cfg_ack_count, dut.u_eng0.cfg_ack_delay, dut.u_eng0.cfg_retx_time, dut.u_eng0.cfg_back_off, dut.u_eng0.tick};
  assign engine_config[1] = {dut.u_eng1.cfg_ack_count, dut.u_eng1.cfg_ack_delay, dut.u_eng1.cfg_retx_time, dut.u_eng1.cfg_back_off, dut.u_eng1.tick};
  assign engine_config[2] = {dut.u_eng2.cfg_ack_count, dut.u_eng2.cfg_ack_delay, dut.u_eng2.cfg_retx_time, dut.u_eng2.cfg_back_off, dut.u_eng2.tick};
  assign engine_config[3] = {dut.u_eng3.cfg_ack_count, dut.u_eng3.cfg_ack_delay, dut.u_eng3.cfg_retx_time, dut.u_eng3.cfg_back_off, dut.u_eng3.tick};

  always @(negedge clk) begin
    if (monitor_on && !scan_mode && dut.clk_ctl) begin
      // status: the register block sees what the partitions took on this edge (the
      // zero-delay race of the interface manual), or zero after a control reset edge
      status_samples++;
      if (control_reset_before) begin
        relay_reset_edges++;
        if (relay_counters != '0 || relay_drops != '0 || relay_link != '0 || dut.u_regs.sync_epoch != '0) begin
          status_relay_errors++;
        end
      end else begin
        if (relay_counters != {dut.u_eng3.stat_cluster_drops, dut.u_eng3.stat_fifo_drops, dut.u_eng3.stat_bad_acks,
                                           dut.u_eng3.stat_lost_flits, dut.u_eng3.stat_timeouts, dut.u_eng3.stat_replays,
                                           dut.u_eng3.stat_seq_drops, dut.u_eng3.stat_ack_crc_errors, dut.u_eng3.stat_crc_errors,
                                           dut.u_eng2.stat_cluster_drops, dut.u_eng2.stat_fifo_drops, dut.u_eng2.stat_bad_acks,
                                           dut.u_eng2.stat_lost_flits, dut.u_eng2.stat_timeouts, dut.u_eng2.stat_replays,
                                           dut.u_eng2.stat_seq_drops, dut.u_eng2.stat_ack_crc_errors, dut.u_eng2.stat_crc_errors,
                                           dut.u_eng1.stat_cluster_drops, dut.u_eng1.stat_fifo_drops, dut.u_eng1.stat_bad_acks,
                                           dut.u_eng1.stat_lost_flits, dut.u_eng1.stat_timeouts, dut.u_eng1.stat_replays,
                                           dut.u_eng1.stat_seq_drops, dut.u_eng1.stat_ack_crc_errors, dut.u_eng1.stat_crc_errors,
                                           dut.u_eng0.stat_cluster_drops, dut.u_eng0.stat_fifo_drops, dut.u_eng0.stat_bad_acks,
                                           dut.u_eng0.stat_lost_flits, dut.u_eng0.stat_timeouts, dut.u_eng0.stat_replays,
                                           dut.u_eng0.stat_seq_drops, dut.u_eng0.stat_ack_crc_errors, dut.u_eng0.stat_crc_errors}) begin
          status_relay_errors++;
        end
        if (relay_drops != {dut.u_router.stat_route_drops_w, dut.u_router.stat_route_drops_s,
                                       dut.u_router.stat_route_drops_e, dut.u_router.stat_route_drops_n}
            || relay_link != up || dut.u_regs.sync_epoch != dut.u_epoch.sync_epoch) begin
          status_relay_errors++;
        end
      end
      counters_at_edge = relay_counters;
      drops_at_edge = relay_drops;
      link_at_edge = relay_link;
      epoch_at_edge = dut.u_regs.sync_epoch;
      // configuration: each engine sees the register block's values of the edge before,
      // or the reset values after a control reset edge
      for (int k = 0; k < 4; k++) begin
        if (control_reset_before) begin
          if (engine_config[k] != {5'd4, 8'd16, 12'd128, 12'd64, 1'b0}) begin
            config_relay_errors++;
          end
        end else if (relay_history && engine_config[k] != config_at_edge) begin
          config_relay_errors++;
        end
      end
      if (relay_history && register_config() != config_at_edge) begin
        config_changes++;
      end
      relayed_ticks += int'(engine_config[0][0] && !control_reset_before);
      config_at_edge = register_config();
      engine_config_at_edge = engine_config;
      relay_history = 1'b1;
    end else if (monitor_on && !scan_mode) begin
      // between edges the register block's inputs and the engines' configuration hold
      if (relay_counters != counters_at_edge || relay_drops != drops_at_edge
          || relay_link != link_at_edge || dut.u_regs.sync_epoch != epoch_at_edge) begin
        status_hold_errors++;
      end
      if (relay_history && engine_config != engine_config_at_edge) begin
        config_hold_errors++;
      end
    end
    control_reset_before = !dut.rst_ctl_n;
  end

  // a status value that changes in every core cycle, and two status outputs as they
  // were after the edge that took a read address
  logic [15:0] status_pattern = '0;
  logic [15:0] timeouts_at_accept;
  logic [15:0] drops_at_accept;

  always @(posedge clk) begin
    status_pattern <= status_pattern + 16'd1;
  end

  always @(negedge clk) begin
    if (dut.clk_ctl && dut.u_regs.read_address_held) begin
      timeouts_at_accept = dut.u_eng2.stat_timeouts;
      drops_at_accept = dut.u_router.stat_route_drops_e;
    end
  end

  // traffic through the loopback partitions
  bit traffic_on = 1'b0;
  bit scoreboard_on = 1'b0;
  int scoreboard_from = 0;
  int scoreboard_errors = 0;
  int scoreboard_flits = 0;

  typedef struct packed {
    logic [511:0] flit;
    logic valid;
    logic [63:0] ack;
    logic ack_valid;
    logic credit;
    logic ack_credit;
  } port_sample_t;

  typedef struct packed {
    logic [511:0] data;
    logic valid;
  } cluster_sample_t;

  port_sample_t port_history [8][4];
  cluster_sample_t cluster_history [8][4];

  function automatic logic [511:0] random_flit();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) begin
      value[i * 32 +: 32] = $urandom;
    end
    return value;
  endfunction

  always @(negedge clk) begin
    if (traffic_on) begin
      for (int p = 0; p < 4; p++) begin
        rx_flit[p] = random_flit();
        rx_valid[p] = $urandom_range(3) != 0;
        rx_ack[p] = {$urandom, $urandom};
        rx_ack_valid[p] = $urandom_range(1);
        tx_credit[p] = $urandom_range(1);
        tx_ack_credit[p] = $urandom_range(1);
        clu_in_tdata[p] = random_flit();
        clu_in_tvalid[p] = $urandom_range(3) != 0;
      end
    end
  end

  int sample = 0;

  always @(posedge clk) begin
    port_sample_t expected_port;
    cluster_sample_t expected_cluster;
    sample++;
    for (int p = 0; p < 4; p++) begin
      port_history[sample % 8][p] = {rx_flit[p], rx_valid[p], rx_ack[p], rx_ack_valid[p], tx_credit[p], tx_ack_credit[p]};
      cluster_history[sample % 8][p] = {clu_in_tdata[p], clu_in_tvalid[p]};
    end
    if (scoreboard_on && sample > scoreboard_from + LOOP_CYCLES + 1) begin
      for (int p = 0; p < 4; p++) begin
        expected_port = port_history[(sample - LOOP_CYCLES) % 8][p];
        expected_cluster = cluster_history[(sample - LOOP_CYCLES) % 8][p];
        if (tx_valid[p] != expected_port.valid || (expected_port.valid && tx_flit[p] != expected_port.flit)) begin
          scoreboard_errors++;
        end
        if (tx_ack_valid[p] != expected_port.ack_valid || (expected_port.ack_valid && tx_ack[p] != expected_port.ack)) begin
          scoreboard_errors++;
        end
        if (rx_credit[p] != expected_port.credit || rx_ack_credit[p] != expected_port.ack_credit) begin
          scoreboard_errors++;
        end
        if (clu_out_tvalid[p] != expected_cluster.valid || (expected_cluster.valid && clu_out_tdata[p] != expected_cluster.data)) begin
          scoreboard_errors++;
        end
        scoreboard_flits += int'(expected_port.valid) + int'(expected_cluster.valid);
      end
    end
  end

  task automatic traffic_start();
    traffic_on = 1'b1;
    scoreboard_from = sample;
    scoreboard_on = 1'b1;
  endtask

  task automatic traffic_stop();
    traffic_on = 1'b0;
    scoreboard_on = 1'b0;
    rx_valid = '0;
    rx_ack_valid = '0;
    tx_credit = '0;
    tx_ack_credit = '0;
    clu_in_tvalid = '0;
  endtask

  // the register master changes its outputs only after a clk_ctl rising edge. every
  // input changes at the falling edge of clk, because in zero-delay simulation clk_ctl
  // rises after the flip-flops of the same clk edge and would see a change made there.
  int aw_edge;
  int w_edge;
  int ar_edge;

  task automatic ctl_edge();
    @(negedge clk);
    while (!ctl_phase) begin
      @(negedge clk);
    end
  endtask

  // start in the cycle after a clk_ctl rising edge
  task automatic ctl_align();
    if (ctl_phase) begin
      @(negedge clk);
    end
  endtask

  task automatic next_ctl_cycle();
    ctl_edge();
    @(negedge clk);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int address_delay, input int data_delay, output logic [1:0] response);
    ctl_align();
    fork
      begin
        repeat (address_delay) next_ctl_cycle();
        awaddr = address;
        awvalid = 1'b1;
        ctl_edge();
        while (!awready) begin
          ctl_edge();
        end
        aw_edge = cycle;
        @(negedge clk);
        awvalid = 1'b0;
      end
      begin
        repeat (data_delay) next_ctl_cycle();
        wdata = data;
        wstrb = strobe;
        wvalid = 1'b1;
        ctl_edge();
        while (!wready) begin
          ctl_edge();
        end
        w_edge = cycle;
        @(negedge clk);
        wvalid = 1'b0;
      end
    join
    bready = 1'b1;
    ctl_edge();
    while (!bvalid) begin
      ctl_edge();
    end
    response = bresp;
    @(negedge clk);
    bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    ctl_align();
    araddr = address;
    arvalid = 1'b1;
    ctl_edge();
    while (!arready) begin
      ctl_edge();
    end
    ar_edge = cycle;
    @(negedge clk);
    arvalid = 1'b0;
    rready = 1'b1;
    ctl_edge();
    while (!rvalid) begin
      ctl_edge();
    end
    data = rdata;
    response = rresp;
    @(negedge clk);
    rready = 1'b0;
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, 0, 0, response);
    check($sformatf("write 0x%03x", address), response == OKAY, $sformatf("bresp %0d", response));
  endtask

  task automatic expect_read(input string name, input logic [11:0] address, input logic [31:0] value, input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    check(name, data == value && response == expected_response,
          $sformatf("address 0x%03x read 0x%08x resp %0d, expected 0x%08x resp %0d", address, data, response, value, expected_response));
  endtask

  task automatic expect_write(input string name, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input int address_delay, input int data_delay, input logic [1:0] expected_response);
    logic [1:0] response;
    axi_write(address, data, strobe, address_delay, data_delay, response);
    check(name, response == expected_response, $sformatf("address 0x%03x bresp %0d, expected %0d", address, response, expected_response));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // router-side lanes of the stations, by port index
  logic [3:0][511:0] router_rx_flit;
  logic [3:0] router_rx_valid;
  logic [3:0][63:0] router_rx_ack;
  logic [3:0] router_rx_ack_valid;
  logic [3:0] router_tx_credit;
  logic [3:0] router_tx_ack_credit;

  assign router_rx_flit = {dut.u_router.d2d_w_rx_flit, dut.u_router.d2d_s_rx_flit, dut.u_router.d2d_e_rx_flit, dut.u_router.d2d_n_rx_flit};
  assign router_rx_valid = {dut.u_router.d2d_w_rx_valid, dut.u_router.d2d_s_rx_valid, dut.u_router.d2d_e_rx_valid, dut.u_router.d2d_n_rx_valid};
  assign router_rx_ack = {dut.u_router.d2d_w_rx_ack, dut.u_router.d2d_s_rx_ack, dut.u_router.d2d_e_rx_ack, dut.u_router.d2d_n_rx_ack};
  assign router_rx_ack_valid = {dut.u_router.d2d_w_rx_ack_valid, dut.u_router.d2d_s_rx_ack_valid, dut.u_router.d2d_e_rx_ack_valid, dut.u_router.d2d_n_rx_ack_valid};
  assign router_tx_credit = {dut.u_router.d2d_w_tx_credit, dut.u_router.d2d_s_tx_credit, dut.u_router.d2d_e_tx_credit, dut.u_router.d2d_n_tx_credit};
  assign router_tx_ack_credit = {dut.u_router.d2d_w_tx_ack_credit, dut.u_router.d2d_s_tx_ack_credit, dut.u_router.d2d_e_tx_ack_credit, dut.u_router.d2d_n_tx_ack_credit};

  // configuration as the engines see it
  function automatic bit engines_configured(input logic [4:0] ack_count, input logic [7:0] ack_delay,
                                            input logic [11:0] retx_time, input logic [11:0] back_off);
    bit ok;
    ok = 1'b1;
    ok &= dut.u_eng0.cfg_ack_count == ack_count && dut.u_eng0.cfg_ack_delay == ack_delay;
    ok &= dut.u_eng0.cfg_retx_time == retx_time && dut.u_eng0.cfg_back_off == back_off;
    ok &= dut.u_eng1.cfg_ack_count == ack_count && dut.u_eng1.cfg_ack_delay == ack_delay;
    ok &= dut.u_eng1.cfg_retx_time == retx_time && dut.u_eng1.cfg_back_off == back_off;
    ok &= dut.u_eng2.cfg_ack_count == ack_count && dut.u_eng2.cfg_ack_delay == ack_delay;
    ok &= dut.u_eng2.cfg_retx_time == retx_time && dut.u_eng2.cfg_back_off == back_off;
    ok &= dut.u_eng3.cfg_ack_count == ack_count && dut.u_eng3.cfg_ack_delay == ack_delay;
    ok &= dut.u_eng3.cfg_retx_time == retx_time && dut.u_eng3.cfg_back_off == back_off;
    return ok;
  endfunction

  task automatic test_reset_values();
    expect_read("ID reads its fixed value", ADDRESS_ID, 32'hD2D0_0100, OKAY);
    expect_read("CHIPLET reads the strap", ADDRESS_CHIPLET, 32'h5, OKAY);
    expect_read("SCRATCH resets to 0", ADDRESS_SCRATCH, 32'h0, OKAY);
    expect_read("TIMEBASE_DIV resets to 0", ADDRESS_TIMEBASE_DIV, 32'h0, OKAY);
    expect_read("ACK_COUNT resets to 4", ADDRESS_ACK_COUNT, 32'd4, OKAY);
    expect_read("ACK_DELAY resets to 16", ADDRESS_ACK_DELAY, 32'd16, OKAY);
    expect_read("RETX_TIME resets to 128", ADDRESS_RETX_TIME, 32'd128, OKAY);
    expect_read("BACK_OFF resets to 64", ADDRESS_BACK_OFF, 32'd64, OKAY);
    expect_read("SYNC_EPOCH after power-on is its start value plus one", ADDRESS_SYNC_EPOCH, 32'(epoch_expected), OKAY);
    expect_read("LINK_UP shows all four ports up", ADDRESS_LINK_UP, 32'hF, OKAY);
    check("engines see the reset configuration", engines_configured(5'd4, 8'd16, 12'd128, 12'd64), "cfg ports differ");
    check("engines have their index and the strap",
          dut.u_eng0.eng_index == 2'd0 && dut.u_eng1.eng_index == 2'd1 && dut.u_eng2.eng_index == 2'd2 && dut.u_eng3.eng_index == 2'd3
          && dut.u_eng2.chiplet_id == 4'd5 && dut.u_router.chiplet_id == 4'd5, "tie-off or strap differs");
  endtask

  task automatic test_status_reads();
    logic [31:0] data;
    logic [1:0] response;
    int errors;
    errors = 0;
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 9; i++) begin
        axi_read(12'(12'h100 + 12'h40 * k + 12'h4 * i), data, response);
        if (data != (32'hC005 | (k << 8) | (i << 4)) || response != OKAY) begin
          errors++;
        end
      end
    end
    check("engine counters read at 0x100 + 0x40k + 4i", errors == 0, $sformatf("%0d of 36 differ", errors));
    errors = 0;
    for (int p = 0; p < 4; p++) begin
      axi_read(12'(12'h200 + 12'h4 * p), data, response);
      if (data != (32'hD005 | (p << 8)) || response != OKAY) begin
        errors++;
      end
    end
    check("route drops read at 0x200 + 4p", errors == 0, $sformatf("%0d of 4 differ", errors));
  endtask

  task automatic test_status_relay();
    logic [31:0] data;
    logic [1:0] response;
    int errors;
    // force and release just before a control edge, as a core register would change
    ctl_edge();
    force dut.u_eng2.stat_timeouts = status_pattern;
    force dut.u_router.stat_route_drops_e = ~status_pattern;
    errors = 0;
    for (int i = 0; i < 8; i++) begin
      wait_cycles(i % 3);
      axi_read(12'h190, data, response);
      if (data != {16'h0, timeouts_at_accept} || response != OKAY || dut.u_eng2.stat_timeouts == timeouts_at_accept) begin
        errors++;
      end
      wait_cycles(i % 2);
      axi_read(12'h204, data, response);
      if (data != {16'h0, drops_at_accept} || response != OKAY || dut.u_router.stat_route_drops_e == drops_at_accept) begin
        errors++;
      end
    end
    ctl_edge();
    release dut.u_eng2.stat_timeouts;
    release dut.u_router.stat_route_drops_e;
    check("a status read returns the value of the edge that took its address", errors == 0, $sformatf("%0d of 16 differ", errors));
  endtask

  task automatic test_write_orders();
    logic [1:0] response;
    axi_write(ADDRESS_SCRATCH, 32'h1111_1111, 4'hF, 0, 3, response);
    check("write with the address before the data", response == OKAY && aw_edge < w_edge, $sformatf("bresp %0d", response));
    expect_read("the address-first write landed", ADDRESS_SCRATCH, 32'h1111_1111, OKAY);
    axi_write(ADDRESS_SCRATCH, 32'h2222_2222, 4'hF, 3, 0, response);
    check("write with the data before the address", response == OKAY && w_edge < aw_edge, $sformatf("bresp %0d", response));
    expect_read("the data-first write landed", ADDRESS_SCRATCH, 32'h2222_2222, OKAY);
    axi_write(ADDRESS_SCRATCH, 32'h3333_3333, 4'hF, 0, 0, response);
    check("write with address and data together", response == OKAY && w_edge == aw_edge, $sformatf("bresp %0d", response));
    expect_read("the joint write landed", ADDRESS_SCRATCH, 32'h3333_3333, OKAY);
  endtask

  task automatic test_strobes();
    write_ok(ADDRESS_SCRATCH, 32'h1122_3344);
    expect_write("strobes 0101 answer OKAY", ADDRESS_SCRATCH, 32'hAABB_CCDD, 4'b0101, 0, 0, OKAY);
    expect_read("strobes 0101 write bytes 2 and 0", ADDRESS_SCRATCH, 32'h11BB_33DD, OKAY);
    expect_write("strobes 1010 answer OKAY", ADDRESS_SCRATCH, 32'h5566_7788, 4'b1010, 0, 0, OKAY);
    expect_read("strobes 1010 write bytes 3 and 1", ADDRESS_SCRATCH, 32'h55BB_77DD, OKAY);
    expect_write("no strobes answer OKAY", ADDRESS_SCRATCH, 32'h0, 4'b0000, 0, 0, OKAY);
    expect_read("no strobes write nothing", ADDRESS_SCRATCH, 32'h55BB_77DD, OKAY);
    write_ok(ADDRESS_ACK_COUNT, 32'h0);
    expect_read("ACK_COUNT 0 reads as 1", ADDRESS_ACK_COUNT, 32'd1, OKAY);
    write_ok(ADDRESS_ACK_COUNT, 32'hFFFF_FFFF);
    expect_read("ACK_COUNT keeps bits 4:0", ADDRESS_ACK_COUNT, 32'h1F, OKAY);
    write_ok(ADDRESS_ACK_DELAY, 32'h0);
    expect_read("ACK_DELAY 0 reads as 1", ADDRESS_ACK_DELAY, 32'd1, OKAY);
    write_ok(ADDRESS_RETX_TIME, 32'hFFFF_F300);
    expect_read("RETX_TIME keeps bits 11:0", ADDRESS_RETX_TIME, 32'h300, OKAY);
    expect_write("RETX_TIME byte 0 alone", ADDRESS_RETX_TIME, 32'h0, 4'b0001, 0, 0, OKAY);
    expect_read("RETX_TIME keeps its unstrobed byte", ADDRESS_RETX_TIME, 32'h300, OKAY);
    expect_write("RETX_TIME bytes 1 and 0", ADDRESS_RETX_TIME, 32'h0, 4'b0011, 0, 0, OKAY);
    expect_read("RETX_TIME 0 reads as 1", ADDRESS_RETX_TIME, 32'd1, OKAY);
    write_ok(ADDRESS_BACK_OFF, 32'h0);
    expect_read("BACK_OFF 0 reads as 0", ADDRESS_BACK_OFF, 32'd0, OKAY);
    write_ok(ADDRESS_TIMEBASE_DIV, 32'hFFFF_FF07);
    expect_read("TIMEBASE_DIV keeps bits 7:0", ADDRESS_TIMEBASE_DIV, 32'h07, OKAY);
    check("engines see the written configuration", engines_configured(5'h1F, 8'd1, 12'd1, 12'd0), "cfg ports differ");
  endtask

  task automatic test_errors();
    logic [11:0] unmapped [12];
    logic [11:0] read_only [7];
    int errors;
    logic [31:0] data;
    logic [1:0] response;
    unmapped = '{12'h00C, 12'h02C, 12'h0FC, 12'h124, 12'h1E4, 12'h1FC, 12'h210, 12'h300, 12'hFFC, 12'h001, 12'h102, 12'h202};
    read_only = '{ADDRESS_ID, ADDRESS_CHIPLET, ADDRESS_SYNC_EPOCH, ADDRESS_LINK_UP, 12'h100, 12'h1E0, 12'h20C};
    errors = 0;
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], data, response);
      if (data != 32'h0 || response != SLVERR) begin
        errors++;
      end
    end
    check("reads of unmapped addresses answer SLVERR with zero", errors == 0, $sformatf("%0d of 12 differ", errors));
    write_ok(ADDRESS_SCRATCH, 32'h600D_F00D);
    errors = 0;
    foreach (read_only[i]) begin
      axi_write(read_only[i], 32'hFFFF_FFFF, 4'hF, 0, 0, response);
      if (response != SLVERR) begin
        errors++;
      end
    end
    check("writes to read-only registers answer SLVERR", errors == 0, $sformatf("%0d of 7 differ", errors));
    errors = 0;
    foreach (unmapped[i]) begin
      axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, 0, 0, response);
      if (response != SLVERR) begin
        errors++;
      end
    end
    check("writes to unmapped addresses answer SLVERR", errors == 0, $sformatf("%0d of 12 differ", errors));
    expect_read("ID is unchanged by a write", ADDRESS_ID, 32'hD2D0_0100, OKAY);
    expect_read("CHIPLET is unchanged by a write", ADDRESS_CHIPLET, 32'h5, OKAY);
    expect_read("SCRATCH is unchanged by refused writes", ADDRESS_SCRATCH, 32'h600D_F00D, OKAY);
  endtask

  task automatic test_same_edge();
    logic [31:0] data;
    logic [1:0] read_response;
    logic [1:0] write_response;
    write_ok(ADDRESS_SCRATCH, 32'hA5A5_0001);
    fork
      axi_write(ADDRESS_SCRATCH, 32'hA5A5_0002, 4'hF, 0, 0, write_response);
      axi_read(ADDRESS_SCRATCH, data, read_response);
    join
    check("read and write accepted on one edge", aw_edge == ar_edge && w_edge == ar_edge,
          $sformatf("aw %0d w %0d ar %0d", aw_edge, w_edge, ar_edge));
    check("the read on the write's edge returns the old value", data == 32'hA5A5_0001 && read_response == OKAY && write_response == OKAY,
          $sformatf("read 0x%08x", data));
    expect_read("the write on the shared edge landed", ADDRESS_SCRATCH, 32'hA5A5_0002, OKAY);
    fork
      axi_write(ADDRESS_SCRATCH, 32'hA5A5_0003, 4'hF, 0, 0, write_response);
      begin
        next_ctl_cycle();
        axi_read(ADDRESS_SCRATCH, data, read_response);
      end
    join
    check("a read one control edge after the write returns the new value",
          data == 32'hA5A5_0003 && ar_edge == aw_edge + 2, $sformatf("read 0x%08x, aw %0d ar %0d", data, aw_edge, ar_edge));
  endtask

  task automatic test_backpressure();
    bit held;
    logic [31:0] data;
    next_ctl_cycle();
    awaddr = ADDRESS_SCRATCH;
    awvalid = 1'b1;
    wdata = 32'hB0B0_B0B0;
    wstrb = 4'hF;
    wvalid = 1'b1;
    ctl_edge();
    @(negedge clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    ctl_edge();
    ctl_edge();
    held = 1'b1;
    repeat (4) begin
      held &= bvalid && bresp == OKAY && !awready && !wready;
      ctl_edge();
    end
    held &= bvalid;
    @(negedge clk);
    bready = 1'b1;
    ctl_edge();
    @(negedge clk);
    bready = 1'b0;
    ctl_edge();
    check("bvalid holds while bready is low, and no write is taken", held && !bvalid && awready && wready, "response dropped or ready early");
    @(negedge clk);
    araddr = ADDRESS_SCRATCH;
    arvalid = 1'b1;
    ctl_edge();
    @(negedge clk);
    arvalid = 1'b0;
    ctl_edge();
    ctl_edge();
    ctl_edge();
    held = 1'b1;
    data = rdata;
    repeat (4) begin
      held &= rvalid && rdata == data && !arready;
      ctl_edge();
    end
    @(negedge clk);
    rready = 1'b1;
    ctl_edge();
    @(negedge clk);
    rready = 1'b0;
    ctl_edge();
    check("rvalid and rdata hold while rready is low", held && data == 32'hB0B0_B0B0 && !rvalid && arready,
          $sformatf("read 0x%08x", data));
    @(negedge clk);
  endtask

  // a write and a read whose responses wait on low readies when ctl_rst_n falls, alone or
  // together with rst_n as at power-on: the readies stay low over two clk_ctl edges and rise
  // for the third. The control domain is in reset from the second edge, so both responses are
  // gone from then on and neither is taken.
  task automatic test_response_in_reset(input bit with_core);
    string name;
    string outputs;
    bit held;
    bit gone;
    bit taken;
    name = with_core ? "both resets" : "a control reset";
    next_ctl_cycle();
    awaddr = ADDRESS_SCRATCH;
    awvalid = 1'b1;
    wdata = 32'h7777_0007;
    wstrb = 4'hF;
    wvalid = 1'b1;
    araddr = ADDRESS_ID;
    arvalid = 1'b1;
    ctl_edge();
    @(negedge clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    repeat (3) begin
      ctl_edge();
    end
    held = bvalid && rvalid;
    ctl_rst_n = 1'b0;
    if (with_core) begin
      rst_n = 1'b0;
    end
    @(posedge dut.clk_ctl);
    @(posedge dut.clk_ctl);
    @(negedge clk);
    gone = !dut.rst_ctl_n && !bvalid && !rvalid;
    outputs = $sformatf("after the second edge rst_ctl_n %b bvalid %b rvalid %b", dut.rst_ctl_n, bvalid, rvalid);
    bready = 1'b1;
    rready = 1'b1;
    @(posedge dut.clk_ctl);
    @(negedge clk);
    gone &= !bvalid && !rvalid;
    outputs = $sformatf("%s, after the third bvalid %b rvalid %b", outputs, bvalid, rvalid);
    check($sformatf("responses waiting on low readies when %s begins", name), held, "no response held");
    check($sformatf("held responses are gone from the second clk_ctl edge of %s", name), gone, outputs);
    wait_cycles(20);
    if (with_core) begin
      epoch_expected = epoch_expected + 10'd1;
      rst_n = 1'b1;
    end
    ctl_rst_n = 1'b1;
    wait_cycles(6);
    wait_control_ready();
    taken = 1'b0;
    repeat (6) begin
      ctl_edge();
      taken |= bvalid || rvalid;
    end
    @(negedge clk);
    bready = 1'b0;
    rready = 1'b0;
    check($sformatf("accesses held through %s get no response", name), !taken, "a response after the reset");
    expect_read($sformatf("SCRATCH reads 0 after %s", name), ADDRESS_SCRATCH, 32'h0, OKAY);
  endtask

  // ticks as an engine counts them: tick high in a phase cycle
  task automatic measure_ticks(input int window, output int count, output int shortest, output int longest);
    int last;
    int gap;
    count = 0;
    last = -1;
    shortest = 1 << 30;
    longest = 0;
    repeat (window) begin
      @(negedge clk);
      if (dut.u_eng0.ctl_phase && dut.u_eng0.tick) begin
        if (last >= 0) begin
          gap = cycle - last;
          shortest = gap < shortest ? gap : shortest;
          longest = gap > longest ? gap : longest;
        end
        last = cycle;
        count++;
      end
    end
  endtask

  task automatic test_timebase();
    int count;
    int shortest;
    int longest;
    int wait_for_tick;
    write_ok(ADDRESS_TIMEBASE_DIV, 32'd3);
    measure_ticks(200, count, shortest, longest);
    check("TIMEBASE_DIV 3 gives a tick every 4 control cycles", count >= 20 && shortest == 8 && longest == 8,
          $sformatf("%0d ticks, gaps %0d to %0d core cycles", count, shortest, longest));
    write_ok(ADDRESS_TIMEBASE_DIV, 32'd0);
    measure_ticks(100, count, shortest, longest);
    check("TIMEBASE_DIV 0 gives a tick every control cycle", count >= 45 && shortest == 2 && longest == 2,
          $sformatf("%0d ticks, gaps %0d to %0d core cycles", count, shortest, longest));
    write_ok(ADDRESS_TIMEBASE_DIV, 32'd200);
    wait_cycles(100);
    write_ok(ADDRESS_TIMEBASE_DIV, 32'd2);
    wait_for_tick = 0;
    while (!(dut.u_eng0.ctl_phase && dut.u_eng0.tick) && wait_for_tick < 1000) begin
      @(negedge clk);
      wait_for_tick++;
    end
    measure_ticks(120, count, shortest, longest);
    check("a lowered TIMEBASE_DIV takes effect at once", wait_for_tick <= 8 && shortest == 6 && longest == 6,
          $sformatf("first tick after %0d cycles, gaps %0d to %0d", wait_for_tick, shortest, longest));
    check("every engine gets the same tick", dut.u_eng1.tick == dut.u_eng0.tick && dut.u_eng3.tick == dut.u_eng0.tick, "ticks differ");
  endtask

  task automatic test_stations();
    logic [3:0][511:0] flit;
    logic [3:0][63:0] ack;
    bit at_router;
    bit held;
    bit early;
    bit at_pins;
    bit after;
    for (int p = 0; p < 4; p++) begin
      flit[p] = random_flit();
      ack[p] = {$urandom, $urandom};
    end
    @(negedge clk);
    rx_flit = flit;
    rx_valid = 4'hF;
    rx_ack = ack;
    rx_ack_valid = 4'hF;
    tx_credit = 4'hF;
    tx_ack_credit = 4'hF;
    @(negedge clk);
    at_router = router_rx_flit == flit && router_rx_valid == 4'hF && router_rx_ack == ack && router_rx_ack_valid == 4'hF
                && router_tx_credit == 4'hF && router_tx_ack_credit == 4'hF;
    early = tx_valid != 4'h0 || rx_credit != 4'h0;
    rx_flit = ~flit;
    rx_valid = 4'h0;
    rx_ack = ~ack;
    rx_ack_valid = 4'h0;
    tx_credit = 4'h0;
    tx_ack_credit = 4'h0;
    @(negedge clk);
    held = router_rx_flit == flit && router_rx_ack == ack && router_rx_valid == 4'h0;
    early |= tx_valid != 4'h0 || rx_credit != 4'h0;
    @(negedge clk);
    at_pins = tx_flit == flit && tx_valid == 4'hF && tx_ack == ack && tx_ack_valid == 4'hF && rx_credit == 4'hF && rx_ack_credit == 4'hF;
    @(negedge clk);
    after = tx_valid == 4'h0 && tx_ack_valid == 4'h0 && rx_credit == 4'h0 && rx_ack_credit == 4'h0 && tx_flit == flit;
    check("ingress stations deliver every lane to the router one cycle after the pins", at_router, "router inputs differ");
    check("station banks hold their flit while valid is low", held, "bank changed without valid");
    check("nothing reaches the egress pins early", !early, "egress active too soon");
    check("egress stations deliver one cycle after the router", at_pins, "egress pins differ");
    check("valids and credits last one cycle through the stations", after, "egress stuck high");
  endtask

  task automatic test_scan();
    logic [47:0] pattern;
    pattern = {$urandom, $urandom};
    @(negedge clk);
    scan_in = pattern;
    @(negedge clk);
    check("scan chains 0 to 39 reach the partitions and 40 to 47 are tied low",
          scan_out[39:0] == pattern[39:0] && scan_out[47:40] == 8'h0, $sformatf("scan_out 0x%012x", scan_out));
    scan_in = '0;
  endtask

  task automatic count_ctl_rises(input int window, output int rises);
    logic previous;
    rises = 0;
    previous = dut.clk_ctl;
    repeat (window) begin
      @(negedge clk);
      if (dut.clk_ctl && !previous) begin
        rises++;
      end
      previous = dut.clk_ctl;
    end
  endtask

  task automatic wait_control_ready();
    while (!dut.rst_ctl_n) begin
      @(negedge clk);
    end
    next_ctl_cycle();
  endtask

  task automatic test_divider_clear();
    bit [1:0] divider_before;
    bit cleared;
    int rises;
    cleared = 1'b1;
    divider_before = '0;
    for (int offset = 0; offset < 2; offset++) begin
      wait_cycles(offset + 1);
      ctl_rst_n = 1'b0;
      wait_cycles(3);
      divider_before[dut.u_clock_root.divider] = 1'b1;
      @(negedge clk);
      cleared &= !dut.clk_ctl && ctl_phase;
      @(negedge clk);
      cleared &= dut.clk_ctl && !ctl_phase;
      count_ctl_rises(20, rises);
      check($sformatf("clk_ctl keeps running through a control reset (%0d)", offset), rises == 10, $sformatf("%0d rises in 20 cycles", rises));
      ctl_rst_n = 1'b1;
      wait_cycles(6);
      wait_control_ready();
    end
    check("the clear leaves clk_ctl low with ctl_phase high, from either divider state", cleared && divider_before == 2'b11,
          $sformatf("cleared %0d, divider states seen %b", cleared, divider_before));
  endtask

  task automatic test_control_reset();
    bit engines_running;
    bit engines_reset;
    bit ticks_stopped;
    bit all_ready;
    bit read_done;
    bit write_done;
    logic [31:0] data;
    logic [1:0] read_response;
    logic [1:0] write_response;
    int rises;
    int flits_before;
    write_ok(ADDRESS_SCRATCH, 32'hCAFE_F00D);
    write_ok(ADDRESS_TIMEBASE_DIV, 32'd0);
    write_ok(ADDRESS_ACK_COUNT, 32'd9);
    write_ok(ADDRESS_ACK_DELAY, 32'd33);
    write_ok(ADDRESS_RETX_TIME, 32'h345);
    write_ok(ADDRESS_BACK_OFF, 32'h12);
    scoreboard_errors = 0;
    traffic_start();
    wait_cycles(20);
    flits_before = scoreboard_flits;
    ctl_rst_n = 1'b0;
    next_ctl_cycle();
    araddr = ADDRESS_SCRATCH;
    arvalid = 1'b1;
    awaddr = ADDRESS_TIMEBASE_DIV;
    awvalid = 1'b1;
    wdata = 32'd5;
    wstrb = 4'hF;
    wvalid = 1'b1;
    while (dut.rst_ctl_n) begin
      @(negedge clk);
    end
    wait_cycles(2);
    engines_running = 1'b1;
    engines_reset = 1'b1;
    ticks_stopped = 1'b1;
    rises = 0;
    repeat (3) begin
      int window_rises;
      count_ctl_rises(10, window_rises);
      rises += window_rises;
      engines_running &= dut.u_eng0.rst_sync_n && dut.u_eng3.rst_sync_n && dut.u_router.rst_sync_n;
      ticks_stopped &= !dut.u_eng0.tick;
      engines_reset &= engines_configured(5'd4, 8'd16, 12'd128, 12'd64);
    end
    check("a control reset leaves the partitions out of reset", engines_running, "rst_sync_n fell");
    check("no ticks during a control reset", ticks_stopped, "tick seen");
    check("a control reset returns the engines' configuration to the reset values", engines_reset, "cfg ports differ");
    check("clk_ctl runs during a control reset", rises == 15, $sformatf("%0d rises in 30 cycles", rises));
    ctl_rst_n = 1'b1;
    ctl_edge();
    while (!dut.rst_ctl_n) begin
      ctl_edge();
    end
    all_ready = arready && awready && wready;
    @(negedge clk);
    arvalid = 1'b0;
    awvalid = 1'b0;
    wvalid = 1'b0;
    rready = 1'b1;
    bready = 1'b1;
    read_done = 1'b0;
    write_done = 1'b0;
    while (!(read_done && write_done)) begin
      ctl_edge();
      if (rvalid && !read_done) begin
        data = rdata;
        read_response = rresp;
        read_done = 1'b1;
      end
      if (bvalid && !write_done) begin
        write_response = bresp;
        write_done = 1'b1;
      end
    end
    @(negedge clk);
    rready = 1'b0;
    bready = 1'b0;
    check("requests held through a control reset are taken in the first cycle after it", all_ready, "a ready was low");
    check("the first read after a control reset returns the reset value", data == 32'h0 && read_response == OKAY, $sformatf("read 0x%08x", data));
    check("the first write after a control reset is answered", write_response == OKAY, $sformatf("bresp %0d", write_response));
    expect_read("the first write after a control reset landed", ADDRESS_TIMEBASE_DIV, 32'd5, OKAY);
    expect_read("a control reset returns ACK_COUNT to 4", ADDRESS_ACK_COUNT, 32'd4, OKAY);
    expect_read("a control reset returns ACK_DELAY to 16", ADDRESS_ACK_DELAY, 32'd16, OKAY);
    expect_read("a control reset returns RETX_TIME to 128", ADDRESS_RETX_TIME, 32'd128, OKAY);
    expect_read("a control reset returns BACK_OFF to 64", ADDRESS_BACK_OFF, 32'd64, OKAY);
    expect_read("a control reset keeps CHIPLET", ADDRESS_CHIPLET, 32'h5, OKAY);
    expect_read("a control reset keeps SYNC_EPOCH", ADDRESS_SYNC_EPOCH, 32'(epoch_expected), OKAY);
    expect_read("a control reset keeps the links up", ADDRESS_LINK_UP, 32'hF, OKAY);
    traffic_stop();
    wait_cycles(LOOP_CYCLES + 2);
    check("traffic passes unchanged through a control reset", scoreboard_errors == 0 && scoreboard_flits > flits_before + 200,
          $sformatf("%0d errors, %0d flits", scoreboard_errors, scoreboard_flits - flits_before));
  endtask

  task automatic test_core_reset();
    int quiet_errors;
    int rises;
    bit first_flit;
    bit link_order;
    logic [3:0][511:0] flit;
    logic [31:0] data;
    logic [1:0] response;
    write_ok(ADDRESS_SCRATCH, 32'h0BAD_CAFE);
    write_ok(ADDRESS_ACK_COUNT, 32'd11);
    write_ok(ADDRESS_RETX_TIME, 32'h777);
    write_ok(ADDRESS_TIMEBASE_DIV, 32'd4);
    scoreboard_errors = 0;
    traffic_start();
    wait_cycles(30);
    rst_n = 1'b0;
    while (dut.u_eng0.rst_sync_n) begin
      @(negedge clk);
    end
    check("traffic was exact up to the core reset", scoreboard_errors == 0, $sformatf("%0d errors", scoreboard_errors));
    traffic_stop();
    epoch_expected = epoch_expected + 10'd1;
    quiet_errors = 0;
    fork
      begin
        @(negedge clk);
        repeat (40) begin
          @(negedge clk);
          if (up != 4'h0 || tx_valid != 4'h0 || tx_ack_valid != 4'h0 || rx_credit != 4'h0 || rx_ack_credit != 4'h0) begin
            quiet_errors++;
          end
        end
      end
      begin
        axi_read(ADDRESS_LINK_UP, data, response);
        check("LINK_UP reads 0 during a core reset", data == 32'h0 && response == OKAY, $sformatf("read 0x%08x", data));
        expect_read("the register port works during a core reset", ADDRESS_SCRATCH, 32'h0BAD_CAFE, OKAY);
        count_ctl_rises(20, rises);
        check("clk_ctl runs during a core reset", rises == 10, $sformatf("%0d rises in 20 cycles", rises));
      end
    join
    check("D2D pins are down, idle and grant nothing during a core reset", quiet_errors == 0, $sformatf("%0d busy cycles", quiet_errors));
    rst_n = 1'b1;
    while (!dut.u_eng0.rst_sync_n) begin
      @(negedge clk);
    end
    for (int p = 0; p < 4; p++) begin
      flit[p] = random_flit();
    end
    rx_flit = flit;
    rx_valid = 4'hF;
    link_order = up == 4'h0;
    @(negedge clk);
    rx_valid = 4'h0;
    link_order &= up == 4'h0;
    @(negedge clk);
    link_order &= up == 4'hF;
    @(negedge clk);
    first_flit = tx_valid == 4'hF && tx_flit == flit;
    check("up reaches the pins one cycle after the router raises it", link_order, $sformatf("up %b", up));
    check("a flit in the first cycle after a core reset passes the stations", first_flit, $sformatf("tx_valid %b", tx_valid));
    expect_read("a core reset keeps SCRATCH", ADDRESS_SCRATCH, 32'h0BAD_CAFE, OKAY);
    expect_read("a core reset keeps ACK_COUNT", ADDRESS_ACK_COUNT, 32'd11, OKAY);
    expect_read("a core reset keeps RETX_TIME", ADDRESS_RETX_TIME, 32'h777, OKAY);
    expect_read("a core reset keeps TIMEBASE_DIV", ADDRESS_TIMEBASE_DIV, 32'd4, OKAY);
    expect_read("a core reset advances SYNC_EPOCH by one", ADDRESS_SYNC_EPOCH, 32'(epoch_expected), OKAY);
    expect_read("LINK_UP reads all ports up after a core reset", ADDRESS_LINK_UP, 32'hF, OKAY);
    check("engines keep their configuration through a core reset", engines_configured(5'd11, 8'd16, 12'h777, 12'd64), "cfg ports differ");
    for (int p = 0; p < 4; p++) begin
      force_link_down(p);
      wait_cycles(3);
      expect_read($sformatf("LINK_UP bit %0d follows the up pin of port %0d", p, p), ADDRESS_LINK_UP, 32'hF & ~(32'd1 << p), OKAY);
      release_links();
      wait_cycles(3);
    end
  endtask

  // one port's link taken down at the router
  task automatic force_link_down(input int port);
    case (port)
      0: force dut.u_router.d2d_n_up = 1'b0;
      1: force dut.u_router.d2d_e_up = 1'b0;
      2: force dut.u_router.d2d_s_up = 1'b0;
      default: force dut.u_router.d2d_w_up = 1'b0;
    endcase
  endtask

  task automatic release_links();
    release dut.u_router.d2d_n_up;
    release dut.u_router.d2d_e_up;
    release dut.u_router.d2d_s_up;
    release dut.u_router.d2d_w_up;
  endtask

  task automatic test_epoch();
    // core reset first, then both, control released first
    rst_n = 1'b0;
    wait_cycles(10);
    ctl_rst_n = 1'b0;
    wait_cycles(20);
    ctl_rst_n = 1'b1;
    wait_cycles(10);
    epoch_expected = epoch_expected + 10'd1;
    rst_n = 1'b1;
    wait_cycles(10);
    wait_control_ready();
    expect_read("SYNC_EPOCH advances by one when both resets overlap, the core reset first", ADDRESS_SYNC_EPOCH, 32'(epoch_expected), OKAY);
    rst_n = 1'b0;
    wait_cycles(10);
    epoch_expected = epoch_expected + 10'd1;
    rst_n = 1'b1;
    wait_cycles(10);
    expect_read("SYNC_EPOCH counts a second core reset", ADDRESS_SYNC_EPOCH, 32'(epoch_expected), OKAY);
    // control reset first, core reset released while the control reset holds
    ctl_rst_n = 1'b0;
    wait_cycles(10);
    rst_n = 1'b0;
    wait_cycles(20);
    epoch_expected = epoch_expected + 10'd1;
    rst_n = 1'b1;
    wait_cycles(20);
    ctl_rst_n = 1'b1;
    wait_cycles(6);
    wait_control_ready();
    expect_read("SYNC_EPOCH advances by one when both resets overlap, the control reset first", ADDRESS_SYNC_EPOCH, 32'(epoch_expected), OKAY);
    // both together and released together, as at power-on
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    wait_cycles(20);
    epoch_expected = epoch_expected + 10'd1;
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    wait_cycles(6);
    wait_control_ready();
    expect_read("SYNC_EPOCH advances by one when both resets are asserted and released together", ADDRESS_SYNC_EPOCH, 32'(epoch_expected), OKAY);
    ctl_rst_n = 1'b0;
    wait_cycles(20);
    ctl_rst_n = 1'b1;
    wait_cycles(6);
    wait_control_ready();
    expect_read("SYNC_EPOCH keeps its value through a control reset", ADDRESS_SYNC_EPOCH, 32'(epoch_expected), OKAY);
    check("the engines see SYNC_EPOCH", dut.u_eng0.sync_epoch == epoch_expected && dut.u_eng3.sync_epoch == epoch_expected, "sync_epoch port differs");
  endtask

  task automatic test_scan_mode();
    bit follows;
    @(negedge clk);
    scan_mode = 1'b1;
    follows = 1'b1;
    repeat (4) begin
      follows &= !dut.clk_ctl;
      @(posedge clk);
      #1;
      follows &= dut.clk_ctl;
      @(negedge clk);
    end
    check("shift mode clocks the control domain from clk", follows, "clk_ctl does not follow clk");
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    #1;
    follows = !dut.rst_core_n && !dut.rst_ctl_n;
    @(negedge clk);
    epoch_expected = epoch_expected + 10'd1;
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    #1;
    follows &= dut.rst_core_n && dut.rst_ctl_n;
    check("shift mode takes both resets from the pins", follows, "a synchronizer is not bypassed");
    @(negedge clk);
    scan_mode = 1'b0;
    wait_cycles(10);
  endtask

  initial begin
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    chiplet_id = 4'd5;
    rx_flit = '0;
    rx_valid = '0;
    rx_ack = '0;
    rx_ack_valid = '0;
    tx_credit = '0;
    tx_ack_credit = '0;
    clu_in_tdata = '0;
    clu_in_tvalid = '0;
    clu_in_tlast = 4'hF;
    clu_out_tready = 4'hF;
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    // power-on: both resets together. the divider is cleared by the assertion edge of
    // ctl_rst_n, so a four-state run needs the pin high for three cycles before it.
    // SYNC_EPOCH is cleared by no reset and may start at any value; it starts here near the
    // wrap, in the power-on reset, and the end of that reset advances it by one.
    wait_cycles(4);
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    wait_cycles(10);
    force dut.u_epoch.sync_epoch = 10'h3FE;
    @(negedge clk);
    release dut.u_epoch.sync_epoch;
    epoch_expected = 10'h3FF;
    wait_cycles(9);
    monitor_on = 1'b1;
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    wait_cycles(10);
    wait_control_ready();

    test_reset_values();
    test_status_reads();
    test_status_relay();
    test_write_orders();
    test_strobes();
    test_errors();
    test_same_edge();
    test_backpressure();
    test_response_in_reset(1'b0);
    test_response_in_reset(1'b1);
    test_timebase();
    test_stations();
    test_scan();
    test_divider_clear();
    test_control_reset();
    test_core_reset();
    test_epoch();

    check("ctl_phase is high exactly in the core cycles that end on a clk_ctl rising edge",
          phase_errors == 0 && phase_samples > 1500, $sformatf("%0d of %0d cycles wrong", phase_errors, phase_samples));
    check("clk_ctl is high one core cycle and low one, or two only after a control reset assertion",
          high_errors == 0 && low_errors == 0 && long_lows >= 1 && long_lows <= control_assertions,
          $sformatf("%0d long highs, %0d overlong lows, %0d lows of two for %0d assertions", high_errors, low_errors, long_lows, control_assertions));
    check("every partition and station gets reset, and every partition phase, through exactly two core flip-flops", feed_errors == 0, $sformatf("%0d cycles differ", feed_errors));
    check("no ready and no response in any cycle of control reset", ready_errors == 0 && reset_cycles > 50, $sformatf("%0d of %0d cycles", ready_errors, reset_cycles));
    check("the register block takes status from control registers that capture the partitions' outputs",
          status_relay_errors == 0 && status_samples > 1000, $sformatf("%0d errors in %0d control cycles", status_relay_errors, status_samples));
    check("status at the register block holds for a whole control cycle", status_hold_errors == 0, $sformatf("%0d cycles changed", status_hold_errors));
    check("every engine sees the configuration and the tick one control cycle after the register block",
          config_relay_errors == 0 && config_changes >= 10 && relayed_ticks > 100,
          $sformatf("%0d errors, %0d changes, %0d ticks", config_relay_errors, config_changes, relayed_ticks));
    check("the configuration at the engines holds between control edges", config_hold_errors == 0, $sformatf("%0d cycles changed", config_hold_errors));
    check("the relays were seen through control resets", relay_reset_edges > 20, $sformatf("%0d reset edges", relay_reset_edges));
    check("SYNC_EPOCH is steady while the engines run and new when they leave reset", epoch_errors == 0 && epoch_releases == 7,
          $sformatf("%0d errors over %0d releases", epoch_errors, epoch_releases));

    monitor_on = 1'b0;
    test_scan_mode();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
