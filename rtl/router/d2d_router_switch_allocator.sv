module d2d_router_switch_allocator
  import d2d_router_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_sync_n,
  input  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] request,
  input  logic [PORT_ENGINE-1:0]              d2d_output_ready,
  output logic [NUM_PORTS-1:0]                input_granted,
  output logic [PORT_ENGINE-1:0]              d2d_output_granted,
  output logic [NUM_PORTS-1:0][NUM_PORTS-1:0] grant_select,
  output logic [NUM_PORTS-1:0]                output_load
);

  logic [NUM_PORTS-1:0]                output_ready;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] output_request;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] output_grant;
  logic [NUM_PORTS-1:0]                output_requested;

  // engines take every flit, D2D outputs need an egress credit
  assign output_ready = {{(NUM_PORTS - PORT_ENGINE){1'b1}}, d2d_output_ready};

  // every input asks for the one output of its head flit, so the
  // input stage of the separable allocator passes the request through
  always_comb begin
    for (int output_port = 0; output_port < NUM_PORTS; output_port++) begin
      for (int input_port = 0; input_port < NUM_PORTS; input_port++) begin
        output_request[output_port][input_port] = request[input_port][output_port] && output_ready[output_port];
      end
    end
  end

  // output stage, round robin per output
  for (genvar output_port = 0; output_port < NUM_PORTS; output_port++) begin : g_output
    d2d_router_arbiter #(
      .WIDTH (NUM_PORTS)
    ) u_arbiter (
      .clk        (clk),
      .rst_sync_n (rst_sync_n),
      .request    (output_request[output_port]),
      .grant      (output_grant[output_port])
    );
  end

  // an output with any request is granted, so the load and the credit use
  // do not wait for the arbiter
  for (genvar output_port = 0; output_port < NUM_PORTS; output_port++) begin : g_requested
    assign output_requested[output_port] = output_request[output_port] != '0;
  end

  // a grant to a D2D output uses one egress credit
  assign d2d_output_granted = output_requested[PORT_ENGINE-1:0];

  always_comb begin
    input_granted = '0;
    for (int output_port = 0; output_port < NUM_PORTS; output_port++) begin
      input_granted = input_granted | output_grant[output_port];
    end
  end

  // one-hot grant registers drive the crossbar selects; the load registers
  // drive the output clock gates apart from the wide select nets
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      grant_select <= '0;
      output_load <= '0;
    end else begin
      grant_select <= output_grant;
      output_load <= output_requested;
    end
  end

endmodule
