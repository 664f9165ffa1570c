module d2d_router_ack_input
  import d2d_router_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_sync_n,
  input  logic                 scan_en,
  input  logic                 link_up,
  input  logic [ACK_WIDTH-1:0] in_ack,
  input  logic                 in_valid,
  input  logic [NUM_PORTS-1:0] in_route,
  input  logic                 in_drop,
  output logic                 in_credit,
  output logic [NUM_PORTS-1:0] request,
  input  logic                 granted,
  output logic [ACK_WIDTH-1:0] head_ack
);

  localparam int DEPTH = 8;

  logic                                 accept;
  logic                                 dropped;
  logic [DEPTH-1:0]                     entry_clock;
  logic [DEPTH-1:0][ACK_WIDTH-1:0]      entry_ack;
  logic [DEPTH-1:0][NUM_PORTS-1:0]      entry_route;
  logic [2:0]                           write_pointer;
  logic [DEPTH-1:0]                     read_select;
  logic [3:0]                           count;
  logic [3:0]                           count_more;
  logic [3:0]                           count_less;
  logic [3:0]                           count_if_accepted;
  logic [3:0]                           count_if_not_accepted;
  logic [DEPTH-1:0]                     second_select;
  logic [NUM_PORTS-1:0]                 second_route;
  logic [NUM_PORTS-1:0]                 incoming_route;
  logic [NUM_PORTS-1:0]                 request_if_granted;
  logic [NUM_PORTS-1:0]                 request_if_held;

  assign accept = in_valid && !in_drop;
  assign dropped = in_valid && in_drop;

  // buffer entries, written straight from the port
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic [ACK_WIDTH-1:0] ack_register;
    logic [NUM_PORTS-1:0] route_register;

    d2d_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (accept && (write_pointer == 3'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[entry])
    );

    always_ff @(posedge entry_clock[entry]) begin
      ack_register <= in_ack;
      route_register <= in_route;
    end

    assign entry_ack[entry] = ack_register;
    assign entry_route[entry] = route_register;
  end

  // head entry by the one-hot read pointer, and the entry behind it
  assign second_select = {read_select[DEPTH-2:0], read_select[DEPTH-1]};

  always_comb begin
    head_ack = '0;
    second_route = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_ack = head_ack | ({ACK_WIDTH{read_select[entry]}} & entry_ack[entry]);
      second_route = second_route | ({NUM_PORTS{second_select[entry]}} & entry_route[entry]);
    end
  end

  // the request register holds the head's route, or zero while empty; the
  // grant and the write come late in the cycle, so they only pick between
  // ready values
  assign incoming_route = accept ? in_route : '0;
  assign request_if_granted = (count > 4'd1) ? second_route : incoming_route;
  assign request_if_held = (count != 4'd0) ? request : incoming_route;
  assign count_more = count + 1'b1;
  assign count_less = count - 1'b1;
  assign count_if_accepted = granted ? count : count_more;
  assign count_if_not_accepted = granted ? count_less : count;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      count <= '0;
      write_pointer <= '0;
      read_select <= DEPTH'(1);
      request <= '0;
    end else begin
      count <= accept ? count_if_accepted : count_if_not_accepted;
      if (accept) begin
        write_pointer <= write_pointer + 1'b1;
      end
      request <= granted ? request_if_granted : request_if_held;
      if (granted) begin
        read_select <= second_select;
      end
    end
  end

  // credits: an ack leaves by its grant or by the drop rule
  d2d_router_credit_return #(
    .CREDITS     (DEPTH),
    .COUNT_WIDTH (4)
  ) u_credit_return (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .link_up       (link_up),
    .return_first  (dropped),
    .return_second (granted),
    .credit        (in_credit)
  );

endmodule
