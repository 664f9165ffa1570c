module d2d_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ctl_rst_n,
  input  logic [3:0]   chiplet_id,
  output logic         ctl_phase,

  // d2d north
  input  logic [511:0] d2d_n_rx_flit,
  input  logic         d2d_n_rx_valid,
  output logic         d2d_n_rx_credit,
  input  logic [63:0]  d2d_n_rx_ack,
  input  logic         d2d_n_rx_ack_valid,
  output logic         d2d_n_rx_ack_credit,
  output logic [511:0] d2d_n_tx_flit,
  output logic         d2d_n_tx_valid,
  input  logic         d2d_n_tx_credit,
  output logic [63:0]  d2d_n_tx_ack,
  output logic         d2d_n_tx_ack_valid,
  input  logic         d2d_n_tx_ack_credit,
  output logic         d2d_n_up,

  // d2d east
  input  logic [511:0] d2d_e_rx_flit,
  input  logic         d2d_e_rx_valid,
  output logic         d2d_e_rx_credit,
  input  logic [63:0]  d2d_e_rx_ack,
  input  logic         d2d_e_rx_ack_valid,
  output logic         d2d_e_rx_ack_credit,
  output logic [511:0] d2d_e_tx_flit,
  output logic         d2d_e_tx_valid,
  input  logic         d2d_e_tx_credit,
  output logic [63:0]  d2d_e_tx_ack,
  output logic         d2d_e_tx_ack_valid,
  input  logic         d2d_e_tx_ack_credit,
  output logic         d2d_e_up,

  // d2d south
  input  logic [511:0] d2d_s_rx_flit,
  input  logic         d2d_s_rx_valid,
  output logic         d2d_s_rx_credit,
  input  logic [63:0]  d2d_s_rx_ack,
  input  logic         d2d_s_rx_ack_valid,
  output logic         d2d_s_rx_ack_credit,
  output logic [511:0] d2d_s_tx_flit,
  output logic         d2d_s_tx_valid,
  input  logic         d2d_s_tx_credit,
  output logic [63:0]  d2d_s_tx_ack,
  output logic         d2d_s_tx_ack_valid,
  input  logic         d2d_s_tx_ack_credit,
  output logic         d2d_s_up,

  // d2d west
  input  logic [511:0] d2d_w_rx_flit,
  input  logic         d2d_w_rx_valid,
  output logic         d2d_w_rx_credit,
  input  logic [63:0]  d2d_w_rx_ack,
  input  logic         d2d_w_rx_ack_valid,
  output logic         d2d_w_rx_ack_credit,
  output logic [511:0] d2d_w_tx_flit,
  output logic         d2d_w_tx_valid,
  input  logic         d2d_w_tx_credit,
  output logic [63:0]  d2d_w_tx_ack,
  output logic         d2d_w_tx_ack_valid,
  input  logic         d2d_w_tx_ack_credit,
  output logic         d2d_w_up,

  // cluster 0
  input  logic [511:0] clu0_in_tdata,
  input  logic         clu0_in_tvalid,
  output logic         clu0_in_tready,
  input  logic         clu0_in_tlast,
  output logic [7:0]   clu0_in_room,
  output logic [511:0] clu0_out_tdata,
  output logic         clu0_out_tvalid,
  input  logic         clu0_out_tready,
  output logic         clu0_out_tlast,

  // cluster 1
  input  logic [511:0] clu1_in_tdata,
  input  logic         clu1_in_tvalid,
  output logic         clu1_in_tready,
  input  logic         clu1_in_tlast,
  output logic [7:0]   clu1_in_room,
  output logic [511:0] clu1_out_tdata,
  output logic         clu1_out_tvalid,
  input  logic         clu1_out_tready,
  output logic         clu1_out_tlast,

  // cluster 2
  input  logic [511:0] clu2_in_tdata,
  input  logic         clu2_in_tvalid,
  output logic         clu2_in_tready,
  input  logic         clu2_in_tlast,
  output logic [7:0]   clu2_in_room,
  output logic [511:0] clu2_out_tdata,
  output logic         clu2_out_tvalid,
  input  logic         clu2_out_tready,
  output logic         clu2_out_tlast,

  // cluster 3
  input  logic [511:0] clu3_in_tdata,
  input  logic         clu3_in_tvalid,
  output logic         clu3_in_tready,
  input  logic         clu3_in_tlast,
  output logic [7:0]   clu3_in_room,
  output logic [511:0] clu3_out_tdata,
  output logic         clu3_out_tvalid,
  input  logic         clu3_out_tready,
  output logic         clu3_out_tlast,

  // register port
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  // test
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [47:0]  scan_in,
  output logic [47:0]  scan_out
);

  localparam int NORTH = 0;
  localparam int EAST = 1;
  localparam int SOUTH = 2;
  localparam int WEST = 3;

  logic                    clk_ctl;
  logic                    rst_core_n;
  logic                    rst_ctl_n;
  logic [3:0]              engine_rst_sync_n;
  logic [3:0]              engine_ctl_phase;
  logic                    router_rst_sync_n;
  logic                    router_ctl_phase;
  logic [9:0]              sync_epoch;
  logic [9:0]              sync_epoch_held;
  logic [7:0]              timebase_div;
  logic                    tick;
  logic [4:0]              cfg_ack_count;
  logic [7:0]              cfg_ack_delay;
  logic [11:0]             cfg_retx_time;
  logic [11:0]             cfg_back_off;
  logic [3:0][4:0]         engine_ack_count;
  logic [3:0][7:0]         engine_ack_delay;
  logic [3:0][11:0]        engine_retx_time;
  logic [3:0][11:0]        engine_back_off;
  logic [3:0]              engine_tick;
  logic [3:0][8:0][15:0]   engine_counters;
  logic [3:0][15:0]        engine_counter_word;
  logic [3:0][15:0]        route_drops;
  logic [3:0]              link_up;
  logic [15:0]             route_drop_word;
  logic [3:0]              link_up_held;
  logic [3:0]              status_select;

  logic [3:0][511:0]       e2r_flit;
  logic [3:0]              e2r_valid;
  logic [3:0]              e2r_credit;
  logic [3:0][511:0]       r2e_flit;
  logic [3:0]              r2e_valid;
  logic [3:0][63:0]        e2r_ack;
  logic [3:0]              e2r_ack_valid;
  logic [3:0]              e2r_ack_credit;
  logic [3:0][63:0]        r2e_ack;
  logic [3:0]              r2e_ack_valid;

  logic [3:0][511:0]       station_rx_flit;
  logic [3:0][511:0]       router_rx_flit;
  logic [3:0]              router_rx_valid;
  logic [3:0]              router_rx_credit;
  logic [3:0][63:0]        router_rx_ack;
  logic [3:0]              router_rx_ack_valid;
  logic [3:0]              router_rx_ack_credit;
  logic [3:0][511:0]       router_tx_flit;
  logic [3:0][511:0]       station_tx_flit;
  logic [3:0]              router_tx_valid;
  logic [3:0]              router_tx_credit;
  logic [3:0][63:0]        router_tx_ack;
  logic [3:0]              router_tx_ack_valid;
  logic [3:0]              router_tx_ack_credit;
  logic [3:0]              router_up;
  logic [7:0]              unused_scan_in;

  // clock root
  d2d_top_clock_root u_clock_root (
    .clk            (clk),
    .ctl_rst_n      (ctl_rst_n),
    .scan_mode      (scan_mode),
    .clk_ctl        (clk_ctl),
    .ctl_phase      (ctl_phase)
  );

  // resets
  d2d_top_reset u_reset (
    .clk_core   (clk),
    .clk_ctl    (clk_ctl),
    .rst_n      (rst_n),
    .ctl_rst_n  (ctl_rst_n),
    .scan_mode  (scan_mode),
    .rst_core_n (rst_core_n),
    .rst_ctl_n  (rst_ctl_n)
  );

  // reset and phase for each partition
  d2d_top_partition_feed u_feed_router (
    .clk            (clk),
    .rst_core_n     (rst_core_n),
    .ctl_phase_core (ctl_phase),
    .rst_sync_n     (router_rst_sync_n),
    .ctl_phase      (router_ctl_phase)
  );

  d2d_top_partition_feed u_feed_eng0 (
    .clk            (clk),
    .rst_core_n     (rst_core_n),
    .ctl_phase_core (ctl_phase),
    .rst_sync_n     (engine_rst_sync_n[0]),
    .ctl_phase      (engine_ctl_phase[0])
  );

  d2d_top_partition_feed u_feed_eng1 (
    .clk            (clk),
    .rst_core_n     (rst_core_n),
    .ctl_phase_core (ctl_phase),
    .rst_sync_n     (engine_rst_sync_n[1]),
    .ctl_phase      (engine_ctl_phase[1])
  );

  d2d_top_partition_feed u_feed_eng2 (
    .clk            (clk),
    .rst_core_n     (rst_core_n),
    .ctl_phase_core (ctl_phase),
    .rst_sync_n     (engine_rst_sync_n[2]),
    .ctl_phase      (engine_ctl_phase[2])
  );

  d2d_top_partition_feed u_feed_eng3 (
    .clk            (clk),
    .rst_core_n     (rst_core_n),
    .ctl_phase_core (ctl_phase),
    .rst_sync_n     (engine_rst_sync_n[3]),
    .ctl_phase      (engine_ctl_phase[3])
  );

  // sync epoch
  d2d_top_epoch u_epoch (
    .clk        (clk),
    .rst_core_n (rst_core_n),
    .sync_epoch (sync_epoch)
  );

  // timebase
  d2d_top_timebase u_timebase (
    .clk    (clk_ctl),
    .rst_n  (rst_ctl_n),
    .divide (timebase_div),
    .tick   (tick)
  );

  // status relays
  // each bank sits beside its source and takes the core values on the control clock,
  // so that the run to the register block is a control-to-control path, and sends it
  // the one word that its read address selects
  assign link_up = {d2d_w_up, d2d_s_up, d2d_e_up, d2d_n_up};

  d2d_top_status_relay #(
    .WIDTH (16),
    .WORDS (9)
  ) u_status_relay_eng0 (
    .clk         (clk_ctl),
    .rst_n       (rst_ctl_n),
    .status_core (engine_counters[0]),
    .word_select (status_select),
    .status_word (engine_counter_word[0])
  );

  d2d_top_status_relay #(
    .WIDTH (16),
    .WORDS (9)
  ) u_status_relay_eng1 (
    .clk         (clk_ctl),
    .rst_n       (rst_ctl_n),
    .status_core (engine_counters[1]),
    .word_select (status_select),
    .status_word (engine_counter_word[1])
  );

  d2d_top_status_relay #(
    .WIDTH (16),
    .WORDS (9)
  ) u_status_relay_eng2 (
    .clk         (clk_ctl),
    .rst_n       (rst_ctl_n),
    .status_core (engine_counters[2]),
    .word_select (status_select),
    .status_word (engine_counter_word[2])
  );

  d2d_top_status_relay #(
    .WIDTH (16),
    .WORDS (9)
  ) u_status_relay_eng3 (
    .clk         (clk_ctl),
    .rst_n       (rst_ctl_n),
    .status_core (engine_counters[3]),
    .word_select (status_select),
    .status_word (engine_counter_word[3])
  );

  d2d_top_status_relay #(
    .WIDTH (16),
    .WORDS (4),
    .SELECT_WIDTH (2)
  ) u_status_relay_router (
    .clk         (clk_ctl),
    .rst_n       (rst_ctl_n),
    .status_core (route_drops),
    .word_select (status_select[1:0]),
    .status_word (route_drop_word)
  );

  d2d_top_status_relay #(
    .WIDTH ($bits(link_up)),
    .SELECT_WIDTH (1)
  ) u_status_relay_link (
    .clk         (clk_ctl),
    .rst_n       (rst_ctl_n),
    .status_core (link_up),
    .word_select (1'b0),
    .status_word (link_up_held)
  );

  d2d_top_status_relay #(
    .WIDTH ($bits(sync_epoch)),
    .SELECT_WIDTH (1)
  ) u_status_relay_epoch (
    .clk         (clk_ctl),
    .rst_n       (rst_ctl_n),
    .status_core (sync_epoch),
    .word_select (1'b0),
    .status_word (sync_epoch_held)
  );

  // registers
  d2d_top_regs u_regs (
    .clk             (clk_ctl),
    .rst_n           (rst_ctl_n),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .chiplet_id      (chiplet_id),
    .sync_epoch      (sync_epoch_held),
    .link_up         (link_up_held),
    .engine_counter_word (engine_counter_word),
    .route_drop_word (route_drop_word),
    .status_select   (status_select),
    .timebase_div    (timebase_div),
    .ack_count       (cfg_ack_count),
    .ack_delay       (cfg_ack_delay),
    .retx_time       (cfg_retx_time),
    .back_off        (cfg_back_off)
  );

  // configuration relays
  // each bank sits beside its engine, so that the run from the register block is a
  // control-to-control path and only the short hop into the engine is control-to-core
  d2d_top_config_relay u_config_relay_eng0 (
    .clk          (clk_ctl),
    .rst_n        (rst_ctl_n),
    .ack_count_in (cfg_ack_count),
    .ack_delay_in (cfg_ack_delay),
    .retx_time_in (cfg_retx_time),
    .back_off_in  (cfg_back_off),
    .tick_in      (tick),
    .ack_count    (engine_ack_count[0]),
    .ack_delay    (engine_ack_delay[0]),
    .retx_time    (engine_retx_time[0]),
    .back_off     (engine_back_off[0]),
    .tick         (engine_tick[0])
  );

  d2d_top_config_relay u_config_relay_eng1 (
    .clk          (clk_ctl),
    .rst_n        (rst_ctl_n),
    .ack_count_in (cfg_ack_count),
    .ack_delay_in (cfg_ack_delay),
    .retx_time_in (cfg_retx_time),
    .back_off_in  (cfg_back_off),
    .tick_in      (tick),
    .ack_count    (engine_ack_count[1]),
    .ack_delay    (engine_ack_delay[1]),
    .retx_time    (engine_retx_time[1]),
    .back_off     (engine_back_off[1]),
    .tick         (engine_tick[1])
  );

  d2d_top_config_relay u_config_relay_eng2 (
    .clk          (clk_ctl),
    .rst_n        (rst_ctl_n),
    .ack_count_in (cfg_ack_count),
    .ack_delay_in (cfg_ack_delay),
    .retx_time_in (cfg_retx_time),
    .back_off_in  (cfg_back_off),
    .tick_in      (tick),
    .ack_count    (engine_ack_count[2]),
    .ack_delay    (engine_ack_delay[2]),
    .retx_time    (engine_retx_time[2]),
    .back_off     (engine_back_off[2]),
    .tick         (engine_tick[2])
  );

  d2d_top_config_relay u_config_relay_eng3 (
    .clk          (clk_ctl),
    .rst_n        (rst_ctl_n),
    .ack_count_in (cfg_ack_count),
    .ack_delay_in (cfg_ack_delay),
    .retx_time_in (cfg_retx_time),
    .back_off_in  (cfg_back_off),
    .tick_in      (tick),
    .ack_count    (engine_ack_count[3]),
    .ack_delay    (engine_ack_delay[3]),
    .retx_time    (engine_retx_time[3]),
    .back_off     (engine_back_off[3]),
    .tick         (engine_tick[3])
  );

  // d2d stations
  d2d_top_station u_station_n (
    .clk                  (clk),
    .rst_core_n           (rst_core_n),
    .scan_en              (scan_en),
    .pin_rx_flit          (d2d_n_rx_flit),
    .pin_rx_valid         (d2d_n_rx_valid),
    .pin_rx_credit        (d2d_n_rx_credit),
    .pin_rx_ack           (d2d_n_rx_ack),
    .pin_rx_ack_valid     (d2d_n_rx_ack_valid),
    .pin_rx_ack_credit    (d2d_n_rx_ack_credit),
    .pin_tx_flit          (d2d_n_tx_flit),
    .pin_tx_valid         (d2d_n_tx_valid),
    .pin_tx_credit        (d2d_n_tx_credit),
    .pin_tx_ack           (d2d_n_tx_ack),
    .pin_tx_ack_valid     (d2d_n_tx_ack_valid),
    .pin_tx_ack_credit    (d2d_n_tx_ack_credit),
    .pin_up               (d2d_n_up),
    .router_rx_flit       (station_rx_flit[NORTH]),
    .router_rx_valid      (router_rx_valid[NORTH]),
    .router_rx_credit     (router_rx_credit[NORTH]),
    .router_rx_ack        (router_rx_ack[NORTH]),
    .router_rx_ack_valid  (router_rx_ack_valid[NORTH]),
    .router_rx_ack_credit (router_rx_ack_credit[NORTH]),
    .router_tx_flit       (station_tx_flit[NORTH]),
    .router_tx_valid      (router_tx_valid[NORTH]),
    .router_tx_credit     (router_tx_credit[NORTH]),
    .router_tx_ack        (router_tx_ack[NORTH]),
    .router_tx_ack_valid  (router_tx_ack_valid[NORTH]),
    .router_tx_ack_credit (router_tx_ack_credit[NORTH]),
    .router_up            (router_up[NORTH])
  );

  d2d_top_station u_station_e (
    .clk                  (clk),
    .rst_core_n           (rst_core_n),
    .scan_en              (scan_en),
    .pin_rx_flit          (d2d_e_rx_flit),
    .pin_rx_valid         (d2d_e_rx_valid),
    .pin_rx_credit        (d2d_e_rx_credit),
    .pin_rx_ack           (d2d_e_rx_ack),
    .pin_rx_ack_valid     (d2d_e_rx_ack_valid),
    .pin_rx_ack_credit    (d2d_e_rx_ack_credit),
    .pin_tx_flit          (d2d_e_tx_flit),
    .pin_tx_valid         (d2d_e_tx_valid),
    .pin_tx_credit        (d2d_e_tx_credit),
    .pin_tx_ack           (d2d_e_tx_ack),
    .pin_tx_ack_valid     (d2d_e_tx_ack_valid),
    .pin_tx_ack_credit    (d2d_e_tx_ack_credit),
    .pin_up               (d2d_e_up),
    .router_rx_flit       (station_rx_flit[EAST]),
    .router_rx_valid      (router_rx_valid[EAST]),
    .router_rx_credit     (router_rx_credit[EAST]),
    .router_rx_ack        (router_rx_ack[EAST]),
    .router_rx_ack_valid  (router_rx_ack_valid[EAST]),
    .router_rx_ack_credit (router_rx_ack_credit[EAST]),
    .router_tx_flit       (station_tx_flit[EAST]),
    .router_tx_valid      (router_tx_valid[EAST]),
    .router_tx_credit     (router_tx_credit[EAST]),
    .router_tx_ack        (router_tx_ack[EAST]),
    .router_tx_ack_valid  (router_tx_ack_valid[EAST]),
    .router_tx_ack_credit (router_tx_ack_credit[EAST]),
    .router_up            (router_up[EAST])
  );

  d2d_top_station u_station_s (
    .clk                  (clk),
    .rst_core_n           (rst_core_n),
    .scan_en              (scan_en),
    .pin_rx_flit          (d2d_s_rx_flit),
    .pin_rx_valid         (d2d_s_rx_valid),
    .pin_rx_credit        (d2d_s_rx_credit),
    .pin_rx_ack           (d2d_s_rx_ack),
    .pin_rx_ack_valid     (d2d_s_rx_ack_valid),
    .pin_rx_ack_credit    (d2d_s_rx_ack_credit),
    .pin_tx_flit          (d2d_s_tx_flit),
    .pin_tx_valid         (d2d_s_tx_valid),
    .pin_tx_credit        (d2d_s_tx_credit),
    .pin_tx_ack           (d2d_s_tx_ack),
    .pin_tx_ack_valid     (d2d_s_tx_ack_valid),
    .pin_tx_ack_credit    (d2d_s_tx_ack_credit),
    .pin_up               (d2d_s_up),
    .router_rx_flit       (station_rx_flit[SOUTH]),
    .router_rx_valid      (router_rx_valid[SOUTH]),
    .router_rx_credit     (router_rx_credit[SOUTH]),
    .router_rx_ack        (router_rx_ack[SOUTH]),
    .router_rx_ack_valid  (router_rx_ack_valid[SOUTH]),
    .router_rx_ack_credit (router_rx_ack_credit[SOUTH]),
    .router_tx_flit       (station_tx_flit[SOUTH]),
    .router_tx_valid      (router_tx_valid[SOUTH]),
    .router_tx_credit     (router_tx_credit[SOUTH]),
    .router_tx_ack        (router_tx_ack[SOUTH]),
    .router_tx_ack_valid  (router_tx_ack_valid[SOUTH]),
    .router_tx_ack_credit (router_tx_ack_credit[SOUTH]),
    .router_up            (router_up[SOUTH])
  );

  d2d_top_station u_station_w (
    .clk                  (clk),
    .rst_core_n           (rst_core_n),
    .scan_en              (scan_en),
    .pin_rx_flit          (d2d_w_rx_flit),
    .pin_rx_valid         (d2d_w_rx_valid),
    .pin_rx_credit        (d2d_w_rx_credit),
    .pin_rx_ack           (d2d_w_rx_ack),
    .pin_rx_ack_valid     (d2d_w_rx_ack_valid),
    .pin_rx_ack_credit    (d2d_w_rx_ack_credit),
    .pin_tx_flit          (d2d_w_tx_flit),
    .pin_tx_valid         (d2d_w_tx_valid),
    .pin_tx_credit        (d2d_w_tx_credit),
    .pin_tx_ack           (d2d_w_tx_ack),
    .pin_tx_ack_valid     (d2d_w_tx_ack_valid),
    .pin_tx_ack_credit    (d2d_w_tx_ack_credit),
    .pin_up               (d2d_w_up),
    .router_rx_flit       (station_rx_flit[WEST]),
    .router_rx_valid      (router_rx_valid[WEST]),
    .router_rx_credit     (router_rx_credit[WEST]),
    .router_rx_ack        (router_rx_ack[WEST]),
    .router_rx_ack_valid  (router_rx_ack_valid[WEST]),
    .router_rx_ack_credit (router_rx_ack_credit[WEST]),
    .router_tx_flit       (station_tx_flit[WEST]),
    .router_tx_valid      (router_tx_valid[WEST]),
    .router_tx_credit     (router_tx_credit[WEST]),
    .router_tx_ack        (router_tx_ack[WEST]),
    .router_tx_ack_valid  (router_tx_ack_valid[WEST]),
    .router_tx_ack_credit (router_tx_ack_credit[WEST]),
    .router_up            (router_up[WEST])
  );

  // north and south data lanes run straight, west and east lanes in halves through the engines
  assign router_rx_flit[NORTH] = station_rx_flit[NORTH];
  assign router_rx_flit[SOUTH] = station_rx_flit[SOUTH];
  assign station_tx_flit[NORTH] = router_tx_flit[NORTH];
  assign station_tx_flit[SOUTH] = router_tx_flit[SOUTH];

  // engines
  d2d_engine u_eng0 (
    .clk                 (clk),
    .rst_sync_n          (engine_rst_sync_n[0]),
    .ctl_phase           (engine_ctl_phase[0]),
    .eng_index           (2'd0),
    .chiplet_id          (chiplet_id),
    .cfg_ack_count       (engine_ack_count[0]),
    .cfg_ack_delay       (engine_ack_delay[0]),
    .cfg_retx_time       (engine_retx_time[0]),
    .cfg_back_off        (engine_back_off[0]),
    .sync_epoch          (sync_epoch),
    .tick                (engine_tick[0]),
    .stat_crc_errors     (engine_counters[0][0]),
    .stat_ack_crc_errors (engine_counters[0][1]),
    .stat_seq_drops      (engine_counters[0][2]),
    .stat_replays        (engine_counters[0][3]),
    .stat_timeouts       (engine_counters[0][4]),
    .stat_lost_flits     (engine_counters[0][5]),
    .stat_bad_acks       (engine_counters[0][6]),
    .stat_fifo_drops     (engine_counters[0][7]),
    .stat_cluster_drops  (engine_counters[0][8]),
    .clu_in_tdata        (clu0_in_tdata),
    .clu_in_tvalid       (clu0_in_tvalid),
    .clu_in_tready       (clu0_in_tready),
    .clu_in_tlast        (clu0_in_tlast),
    .clu_in_room         (clu0_in_room),
    .clu_out_tdata       (clu0_out_tdata),
    .clu_out_tvalid      (clu0_out_tvalid),
    .clu_out_tready      (clu0_out_tready),
    .e2r_flit            (e2r_flit[0]),
    .e2r_valid           (e2r_valid[0]),
    .e2r_credit          (e2r_credit[0]),
    .r2e_flit            (r2e_flit[0]),
    .r2e_valid           (r2e_valid[0]),
    .e2r_ack             (e2r_ack[0]),
    .e2r_ack_valid       (e2r_ack_valid[0]),
    .e2r_ack_credit      (e2r_ack_credit[0]),
    .r2e_ack             (r2e_ack[0]),
    .r2e_ack_valid       (r2e_ack_valid[0]),
    .ft_i2r_in           (station_rx_flit[WEST][255:0]),
    .ft_i2r_out          (router_rx_flit[WEST][255:0]),
    .ft_r2e_in           (router_tx_flit[WEST][255:0]),
    .ft_r2e_out          (station_tx_flit[WEST][255:0]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in[7:0]),
    .scan_out            (scan_out[7:0])
  );

  d2d_engine u_eng1 (
    .clk                 (clk),
    .rst_sync_n          (engine_rst_sync_n[1]),
    .ctl_phase           (engine_ctl_phase[1]),
    .eng_index           (2'd1),
    .chiplet_id          (chiplet_id),
    .cfg_ack_count       (engine_ack_count[1]),
    .cfg_ack_delay       (engine_ack_delay[1]),
    .cfg_retx_time       (engine_retx_time[1]),
    .cfg_back_off        (engine_back_off[1]),
    .sync_epoch          (sync_epoch),
    .tick                (engine_tick[1]),
    .stat_crc_errors     (engine_counters[1][0]),
    .stat_ack_crc_errors (engine_counters[1][1]),
    .stat_seq_drops      (engine_counters[1][2]),
    .stat_replays        (engine_counters[1][3]),
    .stat_timeouts       (engine_counters[1][4]),
    .stat_lost_flits     (engine_counters[1][5]),
    .stat_bad_acks       (engine_counters[1][6]),
    .stat_fifo_drops     (engine_counters[1][7]),
    .stat_cluster_drops  (engine_counters[1][8]),
    .clu_in_tdata        (clu1_in_tdata),
    .clu_in_tvalid       (clu1_in_tvalid),
    .clu_in_tready       (clu1_in_tready),
    .clu_in_tlast        (clu1_in_tlast),
    .clu_in_room         (clu1_in_room),
    .clu_out_tdata       (clu1_out_tdata),
    .clu_out_tvalid      (clu1_out_tvalid),
    .clu_out_tready      (clu1_out_tready),
    .e2r_flit            (e2r_flit[1]),
    .e2r_valid           (e2r_valid[1]),
    .e2r_credit          (e2r_credit[1]),
    .r2e_flit            (r2e_flit[1]),
    .r2e_valid           (r2e_valid[1]),
    .e2r_ack             (e2r_ack[1]),
    .e2r_ack_valid       (e2r_ack_valid[1]),
    .e2r_ack_credit      (e2r_ack_credit[1]),
    .r2e_ack             (r2e_ack[1]),
    .r2e_ack_valid       (r2e_ack_valid[1]),
    .ft_i2r_in           (station_rx_flit[EAST][255:0]),
    .ft_i2r_out          (router_rx_flit[EAST][255:0]),
    .ft_r2e_in           (router_tx_flit[EAST][255:0]),
    .ft_r2e_out          (station_tx_flit[EAST][255:0]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in[15:8]),
    .scan_out            (scan_out[15:8])
  );

  d2d_engine u_eng2 (
    .clk                 (clk),
    .rst_sync_n          (engine_rst_sync_n[2]),
    .ctl_phase           (engine_ctl_phase[2]),
    .eng_index           (2'd2),
    .chiplet_id          (chiplet_id),
    .cfg_ack_count       (engine_ack_count[2]),
    .cfg_ack_delay       (engine_ack_delay[2]),
    .cfg_retx_time       (engine_retx_time[2]),
    .cfg_back_off        (engine_back_off[2]),
    .sync_epoch          (sync_epoch),
    .tick                (engine_tick[2]),
    .stat_crc_errors     (engine_counters[2][0]),
    .stat_ack_crc_errors (engine_counters[2][1]),
    .stat_seq_drops      (engine_counters[2][2]),
    .stat_replays        (engine_counters[2][3]),
    .stat_timeouts       (engine_counters[2][4]),
    .stat_lost_flits     (engine_counters[2][5]),
    .stat_bad_acks       (engine_counters[2][6]),
    .stat_fifo_drops     (engine_counters[2][7]),
    .stat_cluster_drops  (engine_counters[2][8]),
    .clu_in_tdata        (clu2_in_tdata),
    .clu_in_tvalid       (clu2_in_tvalid),
    .clu_in_tready       (clu2_in_tready),
    .clu_in_tlast        (clu2_in_tlast),
    .clu_in_room         (clu2_in_room),
    .clu_out_tdata       (clu2_out_tdata),
    .clu_out_tvalid      (clu2_out_tvalid),
    .clu_out_tready      (clu2_out_tready),
    .e2r_flit            (e2r_flit[2]),
    .e2r_valid           (e2r_valid[2]),
    .e2r_credit          (e2r_credit[2]),
    .r2e_flit            (r2e_flit[2]),
    .r2e_valid           (r2e_valid[2]),
    .e2r_ack             (e2r_ack[2]),
    .e2r_ack_valid       (e2r_ack_valid[2]),
    .e2r_ack_credit      (e2r_ack_credit[2]),
    .r2e_ack             (r2e_ack[2]),
    .r2e_ack_valid       (r2e_ack_valid[2]),
    .ft_i2r_in           (station_rx_flit[WEST][511:256]),
    .ft_i2r_out          (router_rx_flit[WEST][511:256]),
    .ft_r2e_in           (router_tx_flit[WEST][511:256]),
    .ft_r2e_out          (station_tx_flit[WEST][511:256]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in[23:16]),
    .scan_out            (scan_out[23:16])
  );

  d2d_engine u_eng3 (
    .clk                 (clk),
    .rst_sync_n          (engine_rst_sync_n[3]),
    .ctl_phase           (engine_ctl_phase[3]),
    .eng_index           (2'd3),
    .chiplet_id          (chiplet_id),
    .cfg_ack_count       (engine_ack_count[3]),
    .cfg_ack_delay       (engine_ack_delay[3]),
    .cfg_retx_time       (engine_retx_time[3]),
    .cfg_back_off        (engine_back_off[3]),
    .sync_epoch          (sync_epoch),
    .tick                (engine_tick[3]),
    .stat_crc_errors     (engine_counters[3][0]),
    .stat_ack_crc_errors (engine_counters[3][1]),
    .stat_seq_drops      (engine_counters[3][2]),
    .stat_replays        (engine_counters[3][3]),
    .stat_timeouts       (engine_counters[3][4]),
    .stat_lost_flits     (engine_counters[3][5]),
    .stat_bad_acks       (engine_counters[3][6]),
    .stat_fifo_drops     (engine_counters[3][7]),
    .stat_cluster_drops  (engine_counters[3][8]),
    .clu_in_tdata        (clu3_in_tdata),
    .clu_in_tvalid       (clu3_in_tvalid),
    .clu_in_tready       (clu3_in_tready),
    .clu_in_tlast        (clu3_in_tlast),
    .clu_in_room         (clu3_in_room),
    .clu_out_tdata       (clu3_out_tdata),
    .clu_out_tvalid      (clu3_out_tvalid),
    .clu_out_tready      (clu3_out_tready),
    .e2r_flit            (e2r_flit[3]),
    .e2r_valid           (e2r_valid[3]),
    .e2r_credit          (e2r_credit[3]),
    .r2e_flit            (r2e_flit[3]),
    .r2e_valid           (r2e_valid[3]),
    .e2r_ack             (e2r_ack[3]),
    .e2r_ack_valid       (e2r_ack_valid[3]),
    .e2r_ack_credit      (e2r_ack_credit[3]),
    .r2e_ack             (r2e_ack[3]),
    .r2e_ack_valid       (r2e_ack_valid[3]),
    .ft_i2r_in           (station_rx_flit[EAST][511:256]),
    .ft_i2r_out          (router_rx_flit[EAST][511:256]),
    .ft_r2e_in           (router_tx_flit[EAST][511:256]),
    .ft_r2e_out          (station_tx_flit[EAST][511:256]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in[31:24]),
    .scan_out            (scan_out[31:24])
  );

  // router
  d2d_router u_router (
    .clk                   (clk),
    .rst_sync_n            (router_rst_sync_n),
    .ctl_phase             (router_ctl_phase),
    .chiplet_id            (chiplet_id),
    .d2d_n_rx_flit         (router_rx_flit[NORTH]),
    .d2d_n_rx_valid        (router_rx_valid[NORTH]),
    .d2d_n_rx_credit       (router_rx_credit[NORTH]),
    .d2d_n_rx_ack          (router_rx_ack[NORTH]),
    .d2d_n_rx_ack_valid    (router_rx_ack_valid[NORTH]),
    .d2d_n_rx_ack_credit   (router_rx_ack_credit[NORTH]),
    .d2d_n_tx_flit         (router_tx_flit[NORTH]),
    .d2d_n_tx_valid        (router_tx_valid[NORTH]),
    .d2d_n_tx_credit       (router_tx_credit[NORTH]),
    .d2d_n_tx_ack          (router_tx_ack[NORTH]),
    .d2d_n_tx_ack_valid    (router_tx_ack_valid[NORTH]),
    .d2d_n_tx_ack_credit   (router_tx_ack_credit[NORTH]),
    .d2d_n_up              (router_up[NORTH]),
    .d2d_e_rx_flit         (router_rx_flit[EAST]),
    .d2d_e_rx_valid        (router_rx_valid[EAST]),
    .d2d_e_rx_credit       (router_rx_credit[EAST]),
    .d2d_e_rx_ack          (router_rx_ack[EAST]),
    .d2d_e_rx_ack_valid    (router_rx_ack_valid[EAST]),
    .d2d_e_rx_ack_credit   (router_rx_ack_credit[EAST]),
    .d2d_e_tx_flit         (router_tx_flit[EAST]),
    .d2d_e_tx_valid        (router_tx_valid[EAST]),
    .d2d_e_tx_credit       (router_tx_credit[EAST]),
    .d2d_e_tx_ack          (router_tx_ack[EAST]),
    .d2d_e_tx_ack_valid    (router_tx_ack_valid[EAST]),
    .d2d_e_tx_ack_credit   (router_tx_ack_credit[EAST]),
    .d2d_e_up              (router_up[EAST]),
    .d2d_s_rx_flit         (router_rx_flit[SOUTH]),
    .d2d_s_rx_valid        (router_rx_valid[SOUTH]),
    .d2d_s_rx_credit       (router_rx_credit[SOUTH]),
    .d2d_s_rx_ack          (router_rx_ack[SOUTH]),
    .d2d_s_rx_ack_valid    (router_rx_ack_valid[SOUTH]),
    .d2d_s_rx_ack_credit   (router_rx_ack_credit[SOUTH]),
    .d2d_s_tx_flit         (router_tx_flit[SOUTH]),
    .d2d_s_tx_valid        (router_tx_valid[SOUTH]),
    .d2d_s_tx_credit       (router_tx_credit[SOUTH]),
    .d2d_s_tx_ack          (router_tx_ack[SOUTH]),
    .d2d_s_tx_ack_valid    (router_tx_ack_valid[SOUTH]),
    .d2d_s_tx_ack_credit   (router_tx_ack_credit[SOUTH]),
    .d2d_s_up              (router_up[SOUTH]),
    .d2d_w_rx_flit         (router_rx_flit[WEST]),
    .d2d_w_rx_valid        (router_rx_valid[WEST]),
    .d2d_w_rx_credit       (router_rx_credit[WEST]),
    .d2d_w_rx_ack          (router_rx_ack[WEST]),
    .d2d_w_rx_ack_valid    (router_rx_ack_valid[WEST]),
    .d2d_w_rx_ack_credit   (router_rx_ack_credit[WEST]),
    .d2d_w_tx_flit         (router_tx_flit[WEST]),
    .d2d_w_tx_valid        (router_tx_valid[WEST]),
    .d2d_w_tx_credit       (router_tx_credit[WEST]),
    .d2d_w_tx_ack          (router_tx_ack[WEST]),
    .d2d_w_tx_ack_valid    (router_tx_ack_valid[WEST]),
    .d2d_w_tx_ack_credit   (router_tx_ack_credit[WEST]),
    .d2d_w_up              (router_up[WEST]),
    .eng0_in_flit          (e2r_flit[0]),
    .eng0_in_valid         (e2r_valid[0]),
    .eng0_in_credit        (e2r_credit[0]),
    .eng0_out_flit         (r2e_flit[0]),
    .eng0_out_valid        (r2e_valid[0]),
    .eng0_in_ack           (e2r_ack[0]),
    .eng0_in_ack_valid     (e2r_ack_valid[0]),
    .eng0_in_ack_credit    (e2r_ack_credit[0]),
    .eng0_out_ack          (r2e_ack[0]),
    .eng0_out_ack_valid    (r2e_ack_valid[0]),
    .eng1_in_flit          (e2r_flit[1]),
    .eng1_in_valid         (e2r_valid[1]),
    .eng1_in_credit        (e2r_credit[1]),
    .eng1_out_flit         (r2e_flit[1]),
    .eng1_out_valid        (r2e_valid[1]),
    .eng1_in_ack           (e2r_ack[1]),
    .eng1_in_ack_valid     (e2r_ack_valid[1]),
    .eng1_in_ack_credit    (e2r_ack_credit[1]),
    .eng1_out_ack          (r2e_ack[1]),
    .eng1_out_ack_valid    (r2e_ack_valid[1]),
    .eng2_in_flit          (e2r_flit[2]),
    .eng2_in_valid         (e2r_valid[2]),
    .eng2_in_credit        (e2r_credit[2]),
    .eng2_out_flit         (r2e_flit[2]),
    .eng2_out_valid        (r2e_valid[2]),
    .eng2_in_ack           (e2r_ack[2]),
    .eng2_in_ack_valid     (e2r_ack_valid[2]),
    .eng2_in_ack_credit    (e2r_ack_credit[2]),
    .eng2_out_ack          (r2e_ack[2]),
    .eng2_out_ack_valid    (r2e_ack_valid[2]),
    .eng3_in_flit          (e2r_flit[3]),
    .eng3_in_valid         (e2r_valid[3]),
    .eng3_in_credit        (e2r_credit[3]),
    .eng3_out_flit         (r2e_flit[3]),
    .eng3_out_valid        (r2e_valid[3]),
    .eng3_in_ack           (e2r_ack[3]),
    .eng3_in_ack_valid     (e2r_ack_valid[3]),
    .eng3_in_ack_credit    (e2r_ack_credit[3]),
    .eng3_out_ack          (r2e_ack[3]),
    .eng3_out_ack_valid    (r2e_ack_valid[3]),
    .stat_route_drops_n    (route_drops[NORTH]),
    .stat_route_drops_e    (route_drops[EAST]),
    .stat_route_drops_s    (route_drops[SOUTH]),
    .stat_route_drops_w    (route_drops[WEST]),
    .scan_en               (scan_en),
    .scan_mode             (scan_mode),
    .scan_in               (scan_in[39:32]),
    .scan_out              (scan_out[39:32])
  );

  // every beat to a cluster is one flit
  assign clu0_out_tlast = 1'b1;
  assign clu1_out_tlast = 1'b1;
  assign clu2_out_tlast = 1'b1;
  assign clu3_out_tlast = 1'b1;

  // chains of the top's own flip-flops are stitched after placement
  assign scan_out[47:40] = '0;
  assign unused_scan_in = scan_in[47:40];

endmodule
