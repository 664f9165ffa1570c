module d2d_router_engine_input
  import d2d_router_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                  clk,
  input  logic                  rst_sync_n,
  input  logic                  scan_en,
  input  logic                  link_up,
  input  logic [3:0]            chiplet_id,
  input  logic [FLIT_WIDTH-1:0] in_flit,
  input  logic                  in_valid,
  output logic                  in_credit,
  output logic [NUM_PORTS-1:0]  request,
  input  logic                  granted,
  output logic [FLIT_WIDTH-1:0] traversal_flit
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [NUM_PORTS-1:0]                 in_route;
  logic [DEPTH-1:0]                     entry_clock;
  logic [DEPTH-1:0][FLIT_WIDTH-1:0]     entry_flit;
  logic [DEPTH-1:0][NUM_PORTS-1:0]      entry_route;
  logic [POINTER_WIDTH-1:0]             write_pointer;
  logic [DEPTH-1:0]                     read_select;
  logic [COUNT_WIDTH-1:0]               count;
  logic [COUNT_WIDTH-1:0]               count_written;
  logic [COUNT_WIDTH-1:0]               count_granted;
  logic [DEPTH-1:0]                     second_select;
  logic [NUM_PORTS-1:0]                 second_route;
  logic [NUM_PORTS-1:0]                 incoming_route;
  logic [NUM_PORTS-1:0]                 request_if_granted;
  logic [NUM_PORTS-1:0]                 request_if_held;
  logic [FLIT_WIDTH-1:0]                head_flit;
  logic                                 traversal_clock;

  d2d_router_route_compute u_route (
    .chiplet_id   (chiplet_id),
    .destination  (in_flit[3:0]),
    .engine_index (in_flit[9:8]),
    .route        (in_route)
  );

  // buffer entries, written straight from the engine
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic [FLIT_WIDTH-1:0] flit_register;
    logic [NUM_PORTS-1:0]  route_register;

    d2d_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (in_valid && (write_pointer == POINTER_WIDTH'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[entry])
    );

    always_ff @(posedge entry_clock[entry]) begin
      flit_register <= in_flit;
      route_register <= in_route;
    end

    assign entry_flit[entry] = flit_register;
    assign entry_route[entry] = route_register;
  end

  // head entry by the one-hot read pointer, and the entry behind it
  assign second_select = {read_select[DEPTH-2:0], read_select[DEPTH-1]};

  always_comb begin
    head_flit = '0;
    second_route = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_flit = head_flit | ({FLIT_WIDTH{read_select[entry]}} & entry_flit[entry]);
      second_route = second_route | ({NUM_PORTS{second_select[entry]}} & entry_route[entry]);
    end
  end

  // the request register holds the head's route, or zero while empty; the
  // grant comes late in the cycle, so it only picks between ready values
  assign incoming_route = in_valid ? in_route : '0;
  assign request_if_granted = (count > COUNT_WIDTH'(1)) ? second_route : incoming_route;
  assign request_if_held = (count != '0) ? request : incoming_route;
  assign count_written = count + COUNT_WIDTH'(in_valid);
  assign count_granted = count_written - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      count <= '0;
      write_pointer <= '0;
      read_select <= DEPTH'(1);
      request <= '0;
    end else begin
      count <= granted ? count_granted : count_written;
      write_pointer <= write_pointer + POINTER_WIDTH'(in_valid);
      request <= granted ? request_if_granted : request_if_held;
      if (granted) begin
        read_select <= second_select;
      end
    end
  end

  // traversal register follows the head; the grant register picks it up
  d2d_clock_gate u_traversal_gate (
    .clk         (clk),
    .enable      (count != '0),
    .test_enable (scan_en),
    .gated_clk   (traversal_clock)
  );

  always_ff @(posedge traversal_clock) begin
    traversal_flit <= head_flit;
  end

  // the credit goes back at the grant, so the loop and the depth stay short
  d2d_router_credit_return #(
    .CREDITS     (DEPTH),
    .COUNT_WIDTH (COUNT_WIDTH)
  ) u_credit_return (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .link_up       (link_up),
    .return_first  (granted),
    .return_second (1'b0),
    .credit        (in_credit)
  );

endmodule
