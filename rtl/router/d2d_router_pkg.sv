package d2d_router_pkg;

  localparam int FLIT_WIDTH = 512;
  localparam int ACK_WIDTH = 64;
  localparam int NUM_PORTS = 8;

  // port numbers: D2D ports first, then engines 0..3
  localparam int PORT_NORTH = 0;
  localparam int PORT_EAST = 1;
  localparam int PORT_SOUTH = 2;
  localparam int PORT_WEST = 3;
  localparam int PORT_ENGINE = 4;

endpackage
