module d2d_router_crossbar
  import d2d_router_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_sync_n,
  input  logic                                 scan_en,
  input  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]  grant_select,
  input  logic [NUM_PORTS-1:0]                 output_load,
  input  logic [NUM_PORTS-1:0][FLIT_WIDTH-1:0] traversal_flit,
  output logic [NUM_PORTS-1:0][FLIT_WIDTH-1:0] out_flit,
  output logic [NUM_PORTS-1:0]                 out_valid
);

  logic [NUM_PORTS-1:0][FLIT_WIDTH-1:0] selected_flit;
  logic [NUM_PORTS-1:0]                 output_clock;

  // and-or selection by the one-hot grant registers
  always_comb begin
    for (int output_port = 0; output_port < NUM_PORTS; output_port++) begin
      selected_flit[output_port] = '0;
      for (int input_port = 0; input_port < NUM_PORTS; input_port++) begin
        selected_flit[output_port] = selected_flit[output_port]
                                     | ({FLIT_WIDTH{grant_select[output_port][input_port]}}
                                        & traversal_flit[input_port]);
      end
    end
  end

  // output registers
  for (genvar output_port = 0; output_port < NUM_PORTS; output_port++) begin : g_output
    logic [FLIT_WIDTH-1:0] flit_register;

    d2d_clock_gate u_output_gate (
      .clk         (clk),
      .enable      (output_load[output_port]),
      .test_enable (scan_en),
      .gated_clk   (output_clock[output_port])
    );

    always_ff @(posedge output_clock[output_port]) begin
      flit_register <= selected_flit[output_port];
    end

    assign out_flit[output_port] = flit_register;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      out_valid <= '0;
    end else begin
      out_valid <= output_load;
    end
  end

endmodule
