module d2d_router_input_port
  import d2d_router_pkg::*;
#(
  parameter int ENTRY_PORT = PORT_NORTH
) (
  input  logic                  clk,
  input  logic                  rst_sync_n,
  input  logic                  scan_en,
  input  logic                  link_up,
  input  logic [3:0]            chiplet_id,
  input  logic [FLIT_WIDTH-1:0] rx_flit,
  input  logic                  rx_valid,
  output logic                  rx_credit,
  output logic [NUM_PORTS-1:0]  request,
  input  logic                  granted,
  output logic [FLIT_WIDTH-1:0] traversal_flit,
  output logic                  dropped
);

  localparam int BUFFER_DEPTH = 64;
  localparam int SRAM_WIDTH = 64;
  localparam int SRAM_COUNT = FLIT_WIDTH / SRAM_WIDTH;
  localparam int HEAD_DEPTH = 2;

  logic                                  input_clock;
  logic [FLIT_WIDTH-1:0]                 input_flit;
  logic                                  input_valid;
  logic [NUM_PORTS-1:0]                  input_route;
  logic                                  input_drop;

  logic                                  buffer_empty;
  logic                                  head_has_room;
  logic                                  bypass;
  logic                                  buffer_write;
  logic                                  buffer_read;
  logic [6:0]                            buffer_count;
  logic [6:0]                            buffer_count_written;
  logic [6:0]                            buffer_count_read;
  logic [5:0]                            write_pointer;
  logic [5:0]                            write_pointer_next;
  logic [5:0]                            read_pointer;
  logic [5:0]                            read_pointer_next;
  logic [FLIT_WIDTH-1:0]                 sram_data;
  logic                                  sram_output_valid;
  logic                                  sram_to_read;

  logic                                  read_clock;
  logic [FLIT_WIDTH-1:0]                 read_flit;
  logic                                  read_valid;
  logic [NUM_PORTS-1:0]                  read_route;
  logic                                  read_to_head;

  logic                                  head_write;
  logic [FLIT_WIDTH-1:0]                 head_flit_in;
  logic [NUM_PORTS-1:0]                  head_route_in;
  logic [HEAD_DEPTH-1:0]                 head_clock;
  logic [HEAD_DEPTH-1:0][FLIT_WIDTH-1:0] head_flit;
  logic [HEAD_DEPTH-1:0][NUM_PORTS-1:0]  head_route;
  logic [1:0]                            head_count;
  logic [1:0]                            head_count_written;
  logic [1:0]                            head_count_granted;
  logic                                  head_write_pointer;
  logic                                  head_read_pointer;
  logic                                  head_valid;
  logic [NUM_PORTS-1:0]                  other_route;
  logic [NUM_PORTS-1:0]                  incoming_route;
  logic [NUM_PORTS-1:0]                  request_if_granted;
  logic [NUM_PORTS-1:0]                  request_if_held;

  logic                                  traversal_clock;

  // input register
  d2d_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (rx_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_flit <= rx_flit;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= rx_valid;
    end
  end

  // route and drop rule
  d2d_router_route_compute u_input_route (
    .chiplet_id   (chiplet_id),
    .destination  (input_flit[3:0]),
    .engine_index (input_flit[9:8]),
    .route        (input_route)
  );

  d2d_router_drop_rule #(
    .ENTRY_PORT (ENTRY_PORT)
  ) u_drop_rule (
    .destination (input_flit[3:0]),
    .route       (input_route),
    .drop        (input_drop)
  );

  // bypass while nothing waits in the buffer, else write the buffer
  assign buffer_empty = (buffer_count == 7'd0) && !sram_output_valid && !read_valid;
  assign head_has_room = head_count != 2'(HEAD_DEPTH);
  assign bypass = input_valid && !input_drop && buffer_empty && head_has_room;
  assign buffer_write = input_valid && !input_drop && !bypass;
  assign dropped = input_valid && input_drop;

  // read pipeline: sram output, read register, head queue. The macro holds
  // its read data until the next read, so its output is a stage that can
  // wait. A flit's credit goes back when it leaves the macro, so these
  // stages are places beyond the 64 and advance only into free room.
  assign read_to_head = read_valid && head_has_room;
  assign sram_to_read = sram_output_valid && (!read_valid || read_to_head);
  assign buffer_read = (buffer_count != 7'd0) && (!sram_output_valid || sram_to_read);

  // flit buffer, eight macros side by side. A read never meets a write to
  // its own address: the two pointers are equal only when the buffer is
  // empty, or full, and a full buffer leaves the adapter no credit.
  for (genvar slice = 0; slice < SRAM_COUNT; slice++) begin : g_sram
    d2d_rf_1r1w_64x64 u_sram (
      .clk           (clk),
      .read_enable   (buffer_read),
      .read_address  (read_pointer),
      .read_data     (sram_data[slice*SRAM_WIDTH +: SRAM_WIDTH]),
      .write_enable  (buffer_write),
      .write_address (write_pointer),
      .write_data    (input_flit[slice*SRAM_WIDTH +: SRAM_WIDTH])
    );
  end

  // the read decision comes late in the cycle, so it only picks between ready sums
  assign buffer_count_written = buffer_count + 7'(buffer_write);
  assign buffer_count_read = buffer_count_written - 1'b1;
  assign read_pointer_next = read_pointer + 1'b1;
  assign write_pointer_next = write_pointer + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      buffer_count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      sram_output_valid <= 1'b0;
    end else begin
      buffer_count <= buffer_read ? buffer_count_read : buffer_count_written;
      sram_output_valid <= buffer_read || (sram_output_valid && !sram_to_read);
      if (buffer_write) begin
        write_pointer <= write_pointer_next;
      end
      if (buffer_read) begin
        read_pointer <= read_pointer_next;
      end
    end
  end

  // read register
  d2d_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (sram_to_read),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_flit <= sram_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= sram_to_read || (read_valid && !read_to_head);
    end
  end

  d2d_router_route_compute u_read_route (
    .chiplet_id   (chiplet_id),
    .destination  (read_flit[3:0]),
    .engine_index (read_flit[9:8]),
    .route        (read_route)
  );

  // head queue
  assign head_write = bypass || read_to_head;
  assign head_flit_in = read_to_head ? read_flit : input_flit;
  assign head_route_in = read_to_head ? read_route : input_route;

  for (genvar entry = 0; entry < HEAD_DEPTH; entry++) begin : g_head
    logic [FLIT_WIDTH-1:0] flit_register;
    logic [NUM_PORTS-1:0]  route_register;

    d2d_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_write && (head_write_pointer == 1'(entry))),
      .test_enable (scan_en),
      .gated_clk   (head_clock[entry])
    );

    always_ff @(posedge head_clock[entry]) begin
      flit_register <= head_flit_in;
      route_register <= head_route_in;
    end

    assign head_flit[entry] = flit_register;
    assign head_route[entry] = route_register;
  end

  // the request register holds the head's route, or zero while empty; the
  // grant comes late in the cycle, so it only picks between ready values
  assign head_valid = head_count != 2'd0;
  assign other_route = head_route[!head_read_pointer];
  assign incoming_route = head_write ? head_route_in : '0;
  assign request_if_granted = (head_count == 2'(HEAD_DEPTH)) ? other_route : incoming_route;
  assign request_if_held = head_valid ? request : incoming_route;
  assign head_count_written = head_count + 2'(head_write);
  assign head_count_granted = head_count_written - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      head_count <= '0;
      head_write_pointer <= 1'b0;
      head_read_pointer <= 1'b0;
      request <= '0;
    end else begin
      request <= granted ? request_if_granted : request_if_held;
      head_count <= granted ? head_count_granted : head_count_written;
      head_write_pointer <= head_write_pointer ^ head_write;
      head_read_pointer <= head_read_pointer ^ granted;
    end
  end

  // traversal register follows the head; the grant register picks it up
  d2d_clock_gate u_traversal_gate (
    .clk         (clk),
    .enable      (head_valid),
    .test_enable (scan_en),
    .gated_clk   (traversal_clock)
  );

  always_ff @(posedge traversal_clock) begin
    traversal_flit <= head_flit[head_read_pointer];
  end

  // credits: a flit leaves the buffer by bypass, drop or read
  d2d_router_credit_return #(
    .CREDITS     (BUFFER_DEPTH),
    .COUNT_WIDTH (7)
  ) u_credit_return (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .link_up       (link_up),
    .return_first  (bypass || dropped),
    .return_second (buffer_read),
    .credit        (rx_credit)
  );

endmodule
