module d2d_router_ack_switch
  import d2d_router_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_sync_n,
  input  logic                                scan_en,
  input  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] request,
  input  logic [NUM_PORTS-1:0][ACK_WIDTH-1:0] head_ack,
  input  logic [PORT_ENGINE-1:0]              d2d_output_ready,
  output logic [NUM_PORTS-1:0]                input_granted,
  output logic [PORT_ENGINE-1:0]              d2d_output_granted,
  output logic [NUM_PORTS-1:0][ACK_WIDTH-1:0] out_ack,
  output logic [NUM_PORTS-1:0]                out_valid
);

  logic [NUM_PORTS-1:0]                output_ready;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] output_request;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] output_grant;
  logic [NUM_PORTS-1:0][ACK_WIDTH-1:0] selected_ack;
  logic [NUM_PORTS-1:0]                output_granted;
  logic [NUM_PORTS-1:0]                output_clock;

  // engines take every flit, D2D outputs need an egress credit
  assign output_ready = {{(NUM_PORTS - PORT_ENGINE){1'b1}}, d2d_output_ready};
  assign d2d_output_granted = output_granted[PORT_ENGINE-1:0];

  always_comb begin
    for (int output_port = 0; output_port < NUM_PORTS; output_port++) begin
      for (int input_port = 0; input_port < NUM_PORTS; input_port++) begin
        output_request[output_port][input_port] = request[input_port][output_port] && output_ready[output_port];
      end
    end
  end

  // allocation and traversal share one cycle on the narrow ack lanes
  for (genvar output_port = 0; output_port < NUM_PORTS; output_port++) begin : g_output
    logic [ACK_WIDTH-1:0] ack_register;

    d2d_router_arbiter #(
      .WIDTH (NUM_PORTS)
    ) u_arbiter (
      .clk        (clk),
      .rst_sync_n (rst_sync_n),
      .request    (output_request[output_port]),
      .grant      (output_grant[output_port])
    );

    // an output with any request is granted, so the load does not wait
    // for the arbiter
    assign output_granted[output_port] = output_request[output_port] != '0;

    d2d_clock_gate u_output_gate (
      .clk         (clk),
      .enable      (output_granted[output_port]),
      .test_enable (scan_en),
      .gated_clk   (output_clock[output_port])
    );

    always_ff @(posedge output_clock[output_port]) begin
      ack_register <= selected_ack[output_port];
    end

    assign out_ack[output_port] = ack_register;
  end

  always_comb begin
    input_granted = '0;
    for (int output_port = 0; output_port < NUM_PORTS; output_port++) begin
      input_granted = input_granted | output_grant[output_port];
    end
  end

  // and-or selection by the grants
  always_comb begin
    for (int output_port = 0; output_port < NUM_PORTS; output_port++) begin
      selected_ack[output_port] = '0;
      for (int input_port = 0; input_port < NUM_PORTS; input_port++) begin
        selected_ack[output_port] = selected_ack[output_port]
                                    | ({ACK_WIDTH{output_grant[output_port][input_port]}}
                                       & head_ack[input_port]);
      end
    end
  end

  // output valids
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      out_valid <= '0;
    end else begin
      out_valid <= output_granted;
    end
  end

endmodule
