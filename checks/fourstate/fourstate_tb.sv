`timescale 1ps / 100fs

`define D2D_PORT(p) \
  logic [511:0] d2d_``p``_rx_flit; \
  logic         d2d_``p``_rx_valid; \
  logic         d2d_``p``_rx_credit; \
  logic [63:0]  d2d_``p``_rx_ack; \
  logic         d2d_``p``_rx_ack_valid; \
  logic         d2d_``p``_rx_ack_credit; \
  logic [511:0] d2d_``p``_tx_flit; \
  logic         d2d_``p``_tx_valid; \
  logic         d2d_``p``_tx_credit; \
  logic [63:0]  d2d_``p``_tx_ack; \
  logic         d2d_``p``_tx_ack_valid; \
  logic         d2d_``p``_tx_ack_credit; \
  logic         d2d_``p``_up;

`define CLUSTER_PORT(k) \
  logic [511:0] clu``k``_in_tdata; \
  logic         clu``k``_in_tvalid; \
  logic         clu``k``_in_tready; \
  logic         clu``k``_in_tlast; \
  logic [7:0]   clu``k``_in_room; \
  logic [511:0] clu``k``_out_tdata; \
  logic         clu``k``_out_tvalid; \
  logic         clu``k``_out_tready; \
  logic         clu``k``_out_tlast;

`define D2D_IDLE(p) \
  d2d_``p``_rx_flit = '0; \
  d2d_``p``_rx_valid = 1'b0; \
  d2d_``p``_rx_ack = '0; \
  d2d_``p``_rx_ack_valid = 1'b0;

// the adapter of a port, as the interface manual's link session states it: at every
// rise of up it grants one data and one ack credit a cycle for eight free places of
// each of its receive buffers, and it sends nothing
`define D2D_ADAPTER(p) \
  bit d2d_``p``_up_previous; \
  int d2d_``p``_grants; \
  always @(posedge clk) begin \
    d2d_``p``_up_previous <= d2d_``p``_up === 1'b1; \
    if (d2d_``p``_up === 1'b1 && !d2d_``p``_up_previous) begin \
      d2d_``p``_grants <= 8; \
    end else if (d2d_``p``_up !== 1'b1) begin \
      d2d_``p``_grants <= 0; \
    end else if (d2d_``p``_grants > 0) begin \
      d2d_``p``_grants <= d2d_``p``_grants - 1; \
    end \
  end \
  assign d2d_``p``_tx_credit = d2d_``p``_grants > 0; \
  assign d2d_``p``_tx_ack_credit = d2d_``p``_grants > 0;

`define CLUSTER_IDLE(k) \
  clu``k``_in_tdata = '0; \
  clu``k``_in_tvalid = 1'b0; \
  clu``k``_in_tlast = 1'b0; \
  clu``k``_out_tready = 1'b1;

`define KNOWN(signal) \
  if ($isunknown(signal)) note_unknown(`"signal`");

`define D2D_KNOWN(p) \
  `KNOWN(d2d_``p``_rx_credit) \
  `KNOWN(d2d_``p``_rx_ack_credit) \
  `KNOWN(d2d_``p``_tx_valid) \
  `KNOWN(d2d_``p``_tx_ack_valid) \
  `KNOWN(d2d_``p``_up)

// a flit or ack that leaves with its valid high is known in every bit: each SYNC
// carries the epoch in its tag and CRC
`define D2D_SENT_KNOWN(p) \
  if (d2d_``p``_tx_valid === 1'b1) begin \
    sent_flits++; \
    if ($isunknown(d2d_``p``_tx_flit)) note_unknown(`"d2d_``p``_tx_flit`"); \
  end \
  if (d2d_``p``_tx_ack_valid === 1'b1) begin \
    sent_flits++; \
    if ($isunknown(d2d_``p``_tx_ack)) note_unknown(`"d2d_``p``_tx_ack`"); \
  end

`define CLUSTER_KNOWN(k) \
  `KNOWN(clu``k``_in_tready) \
  `KNOWN(clu``k``_in_room) \
  `KNOWN(clu``k``_out_tvalid) \
  `KNOWN(clu``k``_out_tlast)

module fourstate_tb;

  localparam realtime HALF_PERIOD = 354.5;

  logic        clk;
  logic        rst_n;
  logic        ctl_rst_n;
  logic [3:0]  chiplet_id;
  logic        ctl_phase;
  logic [11:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic        scan_en;
  logic        scan_mode;
  logic [47:0] scan_in;
  logic [47:0] scan_out;
  `D2D_PORT(n)
  `D2D_PORT(e)
  `D2D_PORT(s)
  `D2D_PORT(w)
  `CLUSTER_PORT(0)
  `CLUSTER_PORT(1)
  `CLUSTER_PORT(2)
  `CLUSTER_PORT(3)

  d2d_top dut (.*);

  `D2D_ADAPTER(n)
  `D2D_ADAPTER(e)
  `D2D_ADAPTER(s)
  `D2D_ADAPTER(w)

  int cycle;
  bit checking;
  int checked_cycles;
  int unknown_cycles;
  int unknown_reports;
  // +sent_flits: the flits and acks that leave are checked too (the RTL run; a
  // netlist starts its registers without a reset unknown, as silicon starts them
  // with any value)
  bit check_sent;
  int sent_flits;
  string phase_name;
  int unknown_count[string];
  int first_cycle[string];
  string first_phase[string];

  initial begin
    clk = 1'b0;
    forever #(HALF_PERIOD) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void note_unknown(string name);
    unknown_reports++;
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      first_cycle[name] = cycle;
      first_phase[name] = phase_name;
    end
    unknown_count[name]++;
  endfunction

  // control outputs sampled mid-cycle
  always @(negedge clk) begin
    if (checking) begin
      automatic int reports_before = unknown_reports;
      `KNOWN(ctl_phase)
      `D2D_KNOWN(n)
      `D2D_KNOWN(e)
      `D2D_KNOWN(s)
      `D2D_KNOWN(w)
      `CLUSTER_KNOWN(0)
      `CLUSTER_KNOWN(1)
      `CLUSTER_KNOWN(2)
      `CLUSTER_KNOWN(3)
      `KNOWN(s_axil_awready)
      `KNOWN(s_axil_wready)
      `KNOWN(s_axil_bvalid)
      `KNOWN(s_axil_bresp)
      `KNOWN(s_axil_arready)
      `KNOWN(s_axil_rvalid)
      `KNOWN(s_axil_rresp)
      `KNOWN(scan_out)
      if (check_sent) begin
        `D2D_SENT_KNOWN(n)
        `D2D_SENT_KNOWN(e)
        `D2D_SENT_KNOWN(s)
        `D2D_SENT_KNOWN(w)
      end
      checked_cycles++;
      if (unknown_reports > reports_before) unknown_cycles++;
    end
  end

  task automatic run_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // resets are asserted and released away from the clock edge, as at the pins
  task automatic pulse_resets(bit core, bit control, int length);
    @(negedge clk);
    #(HALF_PERIOD / 3);
    if (core) rst_n = 1'b0;
    if (control) ctl_rst_n = 1'b0;
    run_cycles(length);
    @(negedge clk);
    #(HALF_PERIOD / 3);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
  endtask

  int reset_cycles = 32;
  int idle_cycles = 300;

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    check_sent = $test$plusargs("sent_flits");

    // idle inputs, functional mode
    chiplet_id = 4'd5;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    `D2D_IDLE(n)
    `D2D_IDLE(e)
    `D2D_IDLE(s)
    `D2D_IDLE(w)
    `CLUSTER_IDLE(0)
    `CLUSTER_IDLE(1)
    `CLUSTER_IDLE(2)
    `CLUSTER_IDLE(3)

    // power-on as the interface manual states it: the divider takes its phase from
    // the first assertion of ctl_rst_n that clk sees, so clk runs three cycles first
    phase_name = "power-on";
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    run_cycles(3);
    @(negedge clk);
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    run_cycles(reset_cycles);
    @(negedge clk);
    #(HALF_PERIOD / 3);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    checking = 1'b1;
    run_cycles(idle_cycles);

    phase_name = "core reset";
    pulse_resets(1'b1, 1'b0, reset_cycles);
    run_cycles(idle_cycles);

    phase_name = "control reset";
    pulse_resets(1'b0, 1'b1, reset_cycles);
    run_cycles(idle_cycles);

    foreach (unknown_count[name]) begin
      $display("UNKNOWN %s in %0d cycles, first at cycle %0d (%s)", name, unknown_count[name],
               first_cycle[name], first_phase[name]);
    end
    $display("FIGURE checked_cycles %0d", checked_cycles);
    $display("FIGURE unknown_cycles %0d", unknown_cycles);
    if (check_sent) begin
      $display("FIGURE sent_flits %0d", sent_flits);
    end
    if (checked_cycles == 0) begin
      $error("FOURSTATE FAIL: no cycle was checked");
    end else if (check_sent && sent_flits == 0) begin
      $error("FOURSTATE FAIL: no flit or ack left to be checked");
    end else if (unknown_reports > 0) begin
      $error("FOURSTATE FAIL: control outputs or sent flits unknown in %0d cycles", unknown_cycles);
    end else begin
      $display("FOURSTATE PASS");
    end
    $finish;
  end

endmodule
