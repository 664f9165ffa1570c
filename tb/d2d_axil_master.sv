`timescale 1ns / 1ps

module d2d_axil_master (
  input  logic        clk,
  input  logic        ctl_phase,
  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  import d2d_scoreboard_pkg::*;

  axil_request_t write_request;
  axil_request_t read_request;
  bit write_busy;
  bit read_busy;
  bit address_done;
  bit data_done;
  int write_accept_edge;
  int read_accept_edge;
  int control_edge;
  int reset_edges;
  int release_edges;
  bit reset_taken;
  bit in_reset;
  logic phase_before;
  bit phase_known;

  logic [11:0] next_awaddr;
  logic next_awvalid;
  logic [31:0] next_wdata;
  logic [3:0] next_wstrb;
  logic next_wvalid;
  logic [11:0] next_araddr;
  logic next_arvalid;

  initial begin
    write_busy = 0;
    read_busy = 0;
    address_done = 0;
    data_done = 0;
    write_accept_edge = -1;
    read_accept_edge = -1;
    control_edge = 0;
    reset_edges = 0;
    release_edges = 0;
    reset_taken = 0;
    in_reset = 0;
    phase_before = 0;
    phase_known = 0;
    awaddr = '0;
    awvalid = 0;
    wdata = '0;
    wstrb = '0;
    wvalid = 0;
    bready = 1;
    araddr = '0;
    arvalid = 0;
    rready = 1;
    next_awaddr = '0;
    next_awvalid = 0;
    next_wdata = '0;
    next_wstrb = '0;
    next_wvalid = 0;
    next_araddr = '0;
    next_arvalid = 0;
  end

  function automatic void lose(bit write, bit [11:0] address);
    axil_response_t response;
    response.write = write;
    response.address = address;
    response.resp = 2'd3;
    response.data = '0;
    response.accept_edge = control_edge;
    response.cycle = cycle;
    axil_responses.push_back(response);
  endfunction

  // the divider runs through both resets; only the first control reset, before the checks
  // start, may set its phase
  always @(posedge clk) begin
    if (checks_on && phase_known && ctl_phase === phase_before)
      fail($sformatf("ctl_phase is %b in two cycles in a row", ctl_phase));
    phase_before = ctl_phase;
    phase_known = checks_on;
  end

  // only edges that end a ctl_phase cycle are edges of the control clock
  always @(posedge clk) begin
    // the control domain is in reset from the second control edge after ctl_rst_n falls to
    // the second after it rises. An edge samples what the edge before it left, so every
    // output is sampled low from the third edge after the fall to the second after the rise.
    // This holds from the power-on assertion, before the other checks start.
    if (ctl_phase === 1'b1) begin
      reset_edges = control_reset_pin ? reset_edges + 1 : 0;
      release_edges = control_reset_pin ? 0 : release_edges + 1;
      axil_reset_edges = reset_edges;
      if (reset_edges >= 2)
        reset_taken = 1;
      in_reset = reset_edges >= 3 || (!control_reset_pin && reset_taken && release_edges <= 2);
      if (!control_reset_pin && release_edges > 2)
        reset_taken = 0;
      if (in_reset && (awready === 1'b1 || wready === 1'b1 || arready === 1'b1 ||
                       bvalid === 1'b1 || rvalid === 1'b1))
        fail($sformatf("the AXI4-Lite port responds during a control reset (control edge %0d after the fall, %0d after the rise): awready %b wready %b arready %b bvalid %b rvalid %b",
                       reset_edges, release_edges, awready, wready, arready, bvalid, rvalid));
    end
    if (checks_on && ctl_phase === 1'b1) begin
      control_edge++;

      // handshakes on this edge
      if (awvalid && awready === 1'b1) begin
        address_done = 1;
        next_awvalid = 0;
      end
      if (wvalid && wready === 1'b1) begin
        data_done = 1;
        next_wvalid = 0;
      end
      if (write_busy && address_done && data_done && write_accept_edge < 0)
        write_accept_edge = control_edge;

      // a transfer taken before the control reset takes effect is lost without a response;
      // it is answered here as a decode error, which fails the access that started it
      if (control_reset_pin && write_busy && address_done && data_done) begin
        lose(1, write_request.address);
        write_busy = 0;
      end
      if (control_reset_pin && read_busy && read_accept_edge >= 0) begin
        lose(0, read_request.address);
        read_busy = 0;
      end
      if (arvalid && arready === 1'b1) begin
        next_arvalid = 0;
        read_accept_edge = control_edge;
      end
      if (trace && (awvalid || wvalid || arvalid || bvalid === 1'b1 || rvalid === 1'b1))
        $display("%0d axil aw %b/%b w %b/%b ar %b/%b b %b r %b %h", cycle, awvalid, awready,
                 wvalid, wready, arvalid, arready, bvalid, rvalid, rdata);
      axil_read_waiting = rvalid === 1'b1 && !rready;
      axil_write_waiting = bvalid === 1'b1 && !bready;
      if (bvalid === 1'b1 && bready) begin
        axil_response_t response;
        if (!write_busy || !address_done || !data_done)
          fail("write response without a complete write");
        response.write = 1;
        response.address = write_request.address;
        response.resp = bresp;
        response.data = '0;
        response.accept_edge = write_accept_edge;
        response.cycle = cycle;
        axil_responses.push_back(response);
        write_busy = 0;
      end
      if (rvalid === 1'b1 && rready) begin
        axil_response_t response;
        if (!read_busy || read_accept_edge < 0)
          fail("read response without a read");
        response.write = 0;
        response.address = read_request.address;
        response.resp = rresp;
        response.data = rdata;
        response.accept_edge = read_accept_edge;
        response.cycle = cycle;
        axil_responses.push_back(response);
        read_busy = 0;
      end

      // a write's second half follows one edge after the first
      if (write_busy && write_request.order == ORDER_DATA_FIRST && data_done && !address_done)
        next_awvalid = 1;
      if (write_busy && write_request.order == ORDER_ADDRESS_FIRST && address_done && !data_done)
        next_wvalid = 1;

      // next requests, launched on this edge but not in the two control cycles after
      // ctl_rst_n falls
      for (int i = 0; i < 2 && axil_requests.size() > 0 &&
                      !(control_reset_pin && reset_edges <= 2); i++) begin
        axil_request_t request;
        request = axil_requests[0];
        if (request.write && !write_busy) begin
          void'(axil_requests.pop_front());
          write_request = request;
          write_busy = 1;
          address_done = 0;
          data_done = 0;
          write_accept_edge = -1;
          next_awaddr = request.address;
          next_awvalid = request.order != ORDER_DATA_FIRST;
          next_wdata = request.data;
          next_wstrb = request.strobe;
          next_wvalid = request.order != ORDER_ADDRESS_FIRST;
        end else if (!request.write && !read_busy) begin
          void'(axil_requests.pop_front());
          read_request = request;
          read_busy = 1;
          read_accept_edge = -1;
          next_araddr = request.address;
          next_arvalid = 1;
        end else
          break;
        if (!request.together)
          break;
      end
    end
  end

  // outputs change after the control edge
  always @(negedge clk) begin
    awaddr <= next_awaddr;
    awvalid <= next_awvalid;
    wdata <= next_wdata;
    wstrb <= next_wstrb;
    wvalid <= next_wvalid;
    araddr <= next_araddr;
    arvalid <= next_arvalid;
    rready <= axil_read_ready;
    bready <= axil_write_ready;
  end

endmodule
