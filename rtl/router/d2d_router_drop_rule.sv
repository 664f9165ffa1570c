module d2d_router_drop_rule
  import d2d_router_pkg::*;
#(
  parameter int ENTRY_PORT = PORT_NORTH
) (
  input  logic [3:0]           destination,
  input  logic [NUM_PORTS-1:0] route,
  output logic                 drop
);

  localparam bit VERTICAL_ENTRY = (ENTRY_PORT == PORT_NORTH) || (ENTRY_PORT == PORT_SOUTH);

  logic coordinate_three;
  logic turn_back;
  logic vertical_to_horizontal;

  assign coordinate_three = (destination[3:2] == 2'd3) || (destination[1:0] == 2'd3);
  assign turn_back = route[ENTRY_PORT];
  assign vertical_to_horizontal = VERTICAL_ENTRY && (route[PORT_EAST] || route[PORT_WEST]);
  assign drop = coordinate_three || turn_back || vertical_to_horizontal;

endmodule
