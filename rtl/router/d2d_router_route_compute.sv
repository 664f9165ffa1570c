module d2d_router_route_compute
  import d2d_router_pkg::*;
(
  input  logic [3:0]           chiplet_id,
  input  logic [3:0]           destination,
  input  logic [1:0]           engine_index,
  output logic [NUM_PORTS-1:0] route
);

  logic [1:0] own_x;
  logic [1:0] own_y;
  logic [1:0] destination_x;
  logic [1:0] destination_y;

  assign own_x = chiplet_id[3:2];
  assign own_y = chiplet_id[1:0];
  assign destination_x = destination[3:2];
  assign destination_y = destination[1:0];

  // x first, then y, then the named engine
  always_comb begin
    route = '0;
    if (destination_x > own_x) begin
      route[PORT_EAST] = 1'b1;
    end else if (destination_x < own_x) begin
      route[PORT_WEST] = 1'b1;
    end else if (destination_y > own_y) begin
      route[PORT_NORTH] = 1'b1;
    end else if (destination_y < own_y) begin
      route[PORT_SOUTH] = 1'b1;
    end else begin
      route[PORT_ENGINE + int'(engine_index)] = 1'b1;
    end
  end

endmodule
