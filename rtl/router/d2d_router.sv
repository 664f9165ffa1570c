module d2d_router
  import d2d_router_pkg::*;
(
  input  logic         clk,
  input  logic         rst_sync_n,
  // the router has no timer and no control strobe, and its counters are read
  // as plain single-cycle paths, so the phase is not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         ctl_phase,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]   chiplet_id,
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
  input  logic [511:0] eng0_in_flit,
  input  logic         eng0_in_valid,
  output logic         eng0_in_credit,
  output logic [511:0] eng0_out_flit,
  output logic         eng0_out_valid,
  input  logic [63:0]  eng0_in_ack,
  input  logic         eng0_in_ack_valid,
  output logic         eng0_in_ack_credit,
  output logic [63:0]  eng0_out_ack,
  output logic         eng0_out_ack_valid,
  input  logic [511:0] eng1_in_flit,
  input  logic         eng1_in_valid,
  output logic         eng1_in_credit,
  output logic [511:0] eng1_out_flit,
  output logic         eng1_out_valid,
  input  logic [63:0]  eng1_in_ack,
  input  logic         eng1_in_ack_valid,
  output logic         eng1_in_ack_credit,
  output logic [63:0]  eng1_out_ack,
  output logic         eng1_out_ack_valid,
  input  logic [511:0] eng2_in_flit,
  input  logic         eng2_in_valid,
  output logic         eng2_in_credit,
  output logic [511:0] eng2_out_flit,
  output logic         eng2_out_valid,
  input  logic [63:0]  eng2_in_ack,
  input  logic         eng2_in_ack_valid,
  output logic         eng2_in_ack_credit,
  output logic [63:0]  eng2_out_ack,
  output logic         eng2_out_ack_valid,
  input  logic [511:0] eng3_in_flit,
  input  logic         eng3_in_valid,
  output logic         eng3_in_credit,
  output logic [511:0] eng3_out_flit,
  output logic         eng3_out_valid,
  input  logic [63:0]  eng3_in_ack,
  input  logic         eng3_in_ack_valid,
  output logic         eng3_in_ack_credit,
  output logic [63:0]  eng3_out_ack,
  output logic         eng3_out_ack_valid,
  output logic [15:0]  stat_route_drops_n,
  output logic [15:0]  stat_route_drops_e,
  output logic [15:0]  stat_route_drops_s,
  output logic [15:0]  stat_route_drops_w,
  input  logic         scan_en,
  // scan_in joins the chains when they are stitched after placement; the
  // router has no clock mux or reset bypass, so scan_mode selects nothing here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  localparam int NUM_LINKS = PORT_ENGINE;
  localparam int NUM_ENGINES = NUM_PORTS - PORT_ENGINE;

  // four places cover the engine credit loop of four cycles: the write, the
  // grant that sends the credit back, and the engine's credit register and
  // output register
  localparam int ENGINE_BUFFER_DEPTH = 4;

  logic [NUM_PORTS-1:0] port_up;

  logic [NUM_LINKS-1:0][FLIT_WIDTH-1:0]   link_rx_flit;
  logic [NUM_LINKS-1:0]                   link_rx_valid;
  logic [NUM_LINKS-1:0]                   link_rx_credit;
  logic [NUM_LINKS-1:0]                   link_tx_credit;
  logic [NUM_LINKS-1:0]                   link_tx_ack_credit;
  logic [NUM_LINKS-1:0]                   link_data_dropped;
  logic [NUM_LINKS-1:0][15:0]             link_drop_count;
  logic [NUM_ENGINES-1:0][FLIT_WIDTH-1:0] engine_in_flit;
  logic [NUM_ENGINES-1:0]                 engine_in_valid;
  logic [NUM_ENGINES-1:0]                 engine_in_credit;

  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]    request;
  logic [NUM_PORTS-1:0]                   input_granted;
  logic [NUM_PORTS-1:0][FLIT_WIDTH-1:0]   traversal_flit;
  logic [NUM_LINKS-1:0]                   link_output_ready;
  logic [NUM_LINKS-1:0]                   link_output_granted;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]    grant_select;
  logic [NUM_PORTS-1:0]                   output_load;
  logic [NUM_PORTS-1:0][FLIT_WIDTH-1:0]   out_flit;
  logic [NUM_PORTS-1:0]                   out_valid;

  logic [NUM_LINKS-1:0][ACK_WIDTH-1:0]    link_rx_ack;
  logic [NUM_LINKS-1:0]                   link_rx_ack_valid;
  logic [NUM_LINKS-1:0]                   link_ack_clock;
  logic [NUM_LINKS-1:0][ACK_WIDTH-1:0]    link_ack;
  logic [NUM_LINKS-1:0]                   link_ack_valid;
  logic [NUM_PORTS-1:0][ACK_WIDTH-1:0]    ack_in;
  logic [NUM_PORTS-1:0]                   ack_in_valid;
  logic [NUM_PORTS-1:0]                   ack_in_credit;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]    ack_in_route;
  logic [NUM_PORTS-1:0]                   ack_in_drop;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]    ack_request;
  logic [NUM_PORTS-1:0]                   ack_input_granted;
  logic [NUM_PORTS-1:0][ACK_WIDTH-1:0]    ack_head;
  logic [NUM_LINKS-1:0]                   link_ack_output_ready;
  logic [NUM_LINKS-1:0]                   link_ack_output_granted;
  logic [NUM_PORTS-1:0][ACK_WIDTH-1:0]    ack_out;
  logic [NUM_PORTS-1:0]                   ack_out_valid;

  // port map: n, e, s, w, then engines 0 to 3
  assign link_rx_flit = {d2d_w_rx_flit, d2d_s_rx_flit, d2d_e_rx_flit, d2d_n_rx_flit};
  assign link_rx_valid = {d2d_w_rx_valid, d2d_s_rx_valid, d2d_e_rx_valid, d2d_n_rx_valid};
  assign {d2d_w_rx_credit, d2d_s_rx_credit, d2d_e_rx_credit, d2d_n_rx_credit} = link_rx_credit;
  assign link_tx_credit = {d2d_w_tx_credit, d2d_s_tx_credit, d2d_e_tx_credit, d2d_n_tx_credit};
  assign link_tx_ack_credit = {d2d_w_tx_ack_credit, d2d_s_tx_ack_credit, d2d_e_tx_ack_credit, d2d_n_tx_ack_credit};
  assign engine_in_flit = {eng3_in_flit, eng2_in_flit, eng1_in_flit, eng0_in_flit};
  assign engine_in_valid = {eng3_in_valid, eng2_in_valid, eng1_in_valid, eng0_in_valid};
  assign {eng3_in_credit, eng2_in_credit, eng1_in_credit, eng0_in_credit} = engine_in_credit;

  assign {eng3_out_flit, eng2_out_flit, eng1_out_flit, eng0_out_flit,
          d2d_w_tx_flit, d2d_s_tx_flit, d2d_e_tx_flit, d2d_n_tx_flit} = out_flit;
  assign {eng3_out_valid, eng2_out_valid, eng1_out_valid, eng0_out_valid,
          d2d_w_tx_valid, d2d_s_tx_valid, d2d_e_tx_valid, d2d_n_tx_valid} = out_valid;

  assign link_rx_ack = {d2d_w_rx_ack, d2d_s_rx_ack, d2d_e_rx_ack, d2d_n_rx_ack};
  assign link_rx_ack_valid = {d2d_w_rx_ack_valid, d2d_s_rx_ack_valid, d2d_e_rx_ack_valid, d2d_n_rx_ack_valid};
  assign ack_in = {eng3_in_ack, eng2_in_ack, eng1_in_ack, eng0_in_ack, link_ack};
  assign ack_in_valid = {eng3_in_ack_valid, eng2_in_ack_valid, eng1_in_ack_valid, eng0_in_ack_valid,
                         link_ack_valid};
  assign {eng3_in_ack_credit, eng2_in_ack_credit, eng1_in_ack_credit, eng0_in_ack_credit,
          d2d_w_rx_ack_credit, d2d_s_rx_ack_credit, d2d_e_rx_ack_credit, d2d_n_rx_ack_credit} = ack_in_credit;
  assign {eng3_out_ack, eng2_out_ack, eng1_out_ack, eng0_out_ack,
          d2d_w_tx_ack, d2d_s_tx_ack, d2d_e_tx_ack, d2d_n_tx_ack} = ack_out;
  assign {eng3_out_ack_valid, eng2_out_ack_valid, eng1_out_ack_valid, eng0_out_ack_valid,
          d2d_w_tx_ack_valid, d2d_s_tx_ack_valid, d2d_e_tx_ack_valid, d2d_n_tx_ack_valid} = ack_out_valid;

  assign {stat_route_drops_w, stat_route_drops_s, stat_route_drops_e, stat_route_drops_n} = link_drop_count;

  // link session: up in the first cycle after reset; one register for each
  // port, because the ports lie at both ends and on both sides of the router
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      port_up <= '0;
    end else begin
      port_up <= '1;
    end
  end

  assign {d2d_w_up, d2d_s_up, d2d_e_up, d2d_n_up} = port_up[NUM_LINKS-1:0];

  // D2D ports
  for (genvar port = 0; port < NUM_LINKS; port++) begin : g_link
    logic [ACK_WIDTH-1:0] ack_register;
    logic                 ack_valid_register;

    d2d_router_input_port #(
      .ENTRY_PORT (port)
    ) u_input_port (
      .clk            (clk),
      .rst_sync_n     (rst_sync_n),
      .scan_en        (scan_en),
      .link_up        (port_up[port]),
      .chiplet_id     (chiplet_id),
      .rx_flit        (link_rx_flit[port]),
      .rx_valid       (link_rx_valid[port]),
      .rx_credit      (link_rx_credit[port]),
      .request        (request[port]),
      .granted        (input_granted[port]),
      .traversal_flit (traversal_flit[port]),
      .dropped        (link_data_dropped[port])
    );

    // ack input register; the west and east ports leave 250 ps inside the
    // router, so the route and the drop rule wait for the next cycle
    d2d_clock_gate u_ack_input_gate (
      .clk         (clk),
      .enable      (link_rx_ack_valid[port]),
      .test_enable (scan_en),
      .gated_clk   (link_ack_clock[port])
    );

    always_ff @(posedge link_ack_clock[port]) begin
      ack_register <= link_rx_ack[port];
    end

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        ack_valid_register <= 1'b0;
      end else begin
        ack_valid_register <= link_rx_ack_valid[port];
      end
    end

    assign link_ack[port] = ack_register;
    assign link_ack_valid[port] = ack_valid_register;

    d2d_router_drop_rule #(
      .ENTRY_PORT (port)
    ) u_ack_drop_rule (
      .destination (ack_in[port][3:0]),
      .route       (ack_in_route[port]),
      .drop        (ack_in_drop[port])
    );

    d2d_router_drop_counter u_drop_counter (
      .clk        (clk),
      .rst_sync_n (rst_sync_n),
      .data_drop  (link_data_dropped[port]),
      .ack_drop   (ack_in_valid[port] && ack_in_drop[port]),
      .count      (link_drop_count[port])
    );

    d2d_router_egress_credit u_data_credit (
      .clk        (clk),
      .rst_sync_n (rst_sync_n),
      .credit_in  (link_tx_credit[port]),
      .consume    (link_output_granted[port]),
      .has_credit (link_output_ready[port])
    );

    d2d_router_egress_credit u_ack_credit (
      .clk        (clk),
      .rst_sync_n (rst_sync_n),
      .credit_in  (link_tx_ack_credit[port]),
      .consume    (link_ack_output_granted[port]),
      .has_credit (link_ack_output_ready[port])
    );
  end

  // engine ports
  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_engine
    d2d_router_engine_input #(
      .DEPTH (ENGINE_BUFFER_DEPTH)
    ) u_engine_input (
      .clk            (clk),
      .rst_sync_n     (rst_sync_n),
      .scan_en        (scan_en),
      .link_up        (port_up[PORT_ENGINE + engine]),
      .chiplet_id     (chiplet_id),
      .in_flit        (engine_in_flit[engine]),
      .in_valid       (engine_in_valid[engine]),
      .in_credit      (engine_in_credit[engine]),
      .request        (request[PORT_ENGINE + engine]),
      .granted        (input_granted[PORT_ENGINE + engine]),
      .traversal_flit (traversal_flit[PORT_ENGINE + engine])
    );

    assign ack_in_drop[PORT_ENGINE + engine] = 1'b0;
  end

  // data allocation and crossbar
  d2d_router_switch_allocator u_switch_allocator (
    .clk                (clk),
    .rst_sync_n         (rst_sync_n),
    .request            (request),
    .d2d_output_ready   (link_output_ready),
    .input_granted      (input_granted),
    .d2d_output_granted (link_output_granted),
    .grant_select       (grant_select),
    .output_load        (output_load)
  );

  d2d_router_crossbar u_crossbar (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .scan_en        (scan_en),
    .grant_select   (grant_select),
    .output_load    (output_load),
    .traversal_flit (traversal_flit),
    .out_flit       (out_flit),
    .out_valid      (out_valid)
  );

  // ack inputs
  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_ack
    d2d_router_route_compute u_ack_route (
      .chiplet_id   (chiplet_id),
      .destination  (ack_in[port][3:0]),
      .engine_index (ack_in[port][9:8]),
      .route        (ack_in_route[port])
    );

    d2d_router_ack_input u_ack_input (
      .clk           (clk),
      .rst_sync_n    (rst_sync_n),
      .scan_en       (scan_en),
      .link_up       (port_up[port]),
      .in_ack        (ack_in[port]),
      .in_valid      (ack_in_valid[port]),
      .in_route      (ack_in_route[port]),
      .in_drop       (ack_in_drop[port]),
      .in_credit     (ack_in_credit[port]),
      .request       (ack_request[port]),
      .granted       (ack_input_granted[port]),
      .head_ack      (ack_head[port])
    );
  end

  // ack allocation, crossbar and output registers
  d2d_router_ack_switch u_ack_switch (
    .clk                (clk),
    .rst_sync_n         (rst_sync_n),
    .scan_en            (scan_en),
    .request            (ack_request),
    .head_ack           (ack_head),
    .d2d_output_ready   (link_ack_output_ready),
    .input_granted      (ack_input_granted),
    .d2d_output_granted (link_ack_output_granted),
    .out_ack            (ack_out),
    .out_valid          (ack_out_valid)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
