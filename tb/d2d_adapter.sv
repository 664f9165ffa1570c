`timescale 1ns / 1ps

module d2d_adapter #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         up,
  output logic [511:0] rx_flit,
  output logic         rx_valid,
  input  logic         rx_credit,
  output logic [63:0]  rx_ack,
  output logic         rx_ack_valid,
  input  logic         rx_ack_credit,
  input  logic [511:0] tx_flit,
  input  logic         tx_valid,
  output logic         tx_credit,
  input  logic [63:0]  tx_ack,
  input  logic         tx_ack_valid,
  output logic         tx_ack_credit
);

  import d2d_ref_pkg::*;
  import d2d_scoreboard_pkg::*;

  typedef struct {
    flit_t flit;
    int due;
  } timed_flit_t;

  typedef struct {
    ack_t ack;
    int due;
  } timed_ack_t;

  // credits that the block granted to this adapter
  int data_credits;
  int ack_credits;

  // this adapter's own receive buffers and the credits the block holds for them
  flit_t receive_data[$];
  ack_t receive_ack[$];
  int block_data_credits;
  int block_ack_credits;
  int data_credits_owed;
  int ack_credits_owed;

  // links to and from the peers
  timed_flit_t link_in_data[$];
  timed_ack_t link_in_ack[$];
  flit_t send_data[$];
  ack_t send_ack[$];
  timed_flit_t link_out_data[$];
  timed_ack_t link_out_ack[$];

  logic up_before;
  logic [511:0] drive_flit;
  logic drive_valid;
  logic [63:0] drive_ack;
  logic drive_ack_valid;
  logic drive_credit;
  logic drive_ack_credit;
  int gap_left;
  int grant_cycles;
  int granted_data;
  int granted_ack;

  initial begin
    data_credits = 0;
    ack_credits = 0;
    block_data_credits = 0;
    block_ack_credits = 0;
    data_credits_owed = 0;
    ack_credits_owed = 0;
    gap_left = 0;
    grant_cycles = 0;
    granted_data = 0;
    granted_ack = 0;
    up_before = 0;
    drive_valid = 0;
    drive_ack_valid = 0;
    drive_credit = 0;
    drive_ack_credit = 0;
    drive_flit = '0;
    drive_ack = '0;
    rx_flit = '0;
    rx_valid = 0;
    rx_ack = '0;
    rx_ack_valid = 0;
    tx_credit = 0;
    tx_ack_credit = 0;
  end

  always @(posedge clk) if (checks_on) begin
    // session of the link
    if (!up && up_before && !core_reset_pin)
      fail($sformatf("port %s goes down outside a core reset", port_name(PORT)));
    if (up && !up_before) begin
      block_data_credits = 0;
      block_ack_credits = 0;
      data_credits_owed = ADAPTER_DATA_PLACES - receive_data.size();
      ack_credits_owed = ADAPTER_ACK_PLACES - receive_ack.size();
    end
    // flits held for a port whose up is low are dropped, so none outlives a core reset
    if (!up) begin
      data_credits = 0;
      ack_credits = 0;
      data_credits_owed = 0;
      ack_credits_owed = 0;
      link_in_data.delete();
      link_in_ack.delete();
      send_data.delete();
      send_ack.delete();
      held_dropped[PORT] += held_acks[PORT].size();
      held_acks[PORT].delete();
    end
    up_before <= up;

    // credits from the block
    if (rx_credit === 1'b1) begin
      if (!up)
        fail($sformatf("port %s grants a data credit while up is low", port_name(PORT)));
      data_credits++;
      if (data_credits > BLOCK_DATA_CREDITS)
        fail($sformatf("port %s grants more than %0d data credits", port_name(PORT),
                       BLOCK_DATA_CREDITS));
    end
    if (rx_ack_credit === 1'b1) begin
      if (!up)
        fail($sformatf("port %s grants an ack credit while up is low", port_name(PORT)));
      ack_credits++;
      if (ack_credits > BLOCK_ACK_CREDITS)
        fail($sformatf("port %s grants more than %0d ack credits", port_name(PORT),
                       BLOCK_ACK_CREDITS));
    end
    // a new session grants 64 data credits, one a cycle, and 8 ack credits in its first cycles
    if (up && !up_before) begin
      grant_cycles = 0;
      granted_data = 0;
      granted_ack = 0;
    end
    if (up && grant_cycles <= BLOCK_DATA_CREDITS + 1) begin
      granted_data += rx_credit === 1'b1;
      granted_ack += rx_ack_credit === 1'b1;
      if (grant_cycles == BLOCK_ACK_CREDITS + 1 && granted_ack < BLOCK_ACK_CREDITS)
        fail($sformatf("port %s grants %0d ack credits in the first %0d cycles of its session",
                       port_name(PORT), granted_ack, grant_cycles + 1));
      if (grant_cycles == BLOCK_DATA_CREDITS + 1 && granted_data < BLOCK_DATA_CREDITS)
        fail($sformatf("port %s grants %0d data credits in the first %0d cycles of its session",
                       port_name(PORT), granted_data, grant_cycles + 1));
      grant_cycles++;
    end
    adapter_data_credits[PORT] = data_credits;
    adapter_ack_credits[PORT] = ack_credits;

    // flits into the block, valid at the pins in the cycle ending now
    if (rx_valid)
      block_ingress_data(PORT, rx_flit);
    if (rx_ack_valid)
      block_ingress_ack(PORT, rx_ack);

    // flits out of the block
    if (tx_valid === 1'b1) begin
      if (!up)
        fail($sformatf("port %s sends a data flit while up is low", port_name(PORT)));
      else if (block_data_credits == 0)
        fail($sformatf("port %s sends a data flit without a credit", port_name(PORT)));
      block_data_credits--;
      receive_data.push_back(tx_flit);
      block_egress_data(PORT, tx_flit);
    end else if (tx_valid !== 1'b0 && up)
      fail($sformatf("port %s tx_valid is unknown", port_name(PORT)));
    if (tx_ack_valid === 1'b1) begin
      if (!up)
        fail($sformatf("port %s sends an ack-class flit while up is low", port_name(PORT)));
      else if (block_ack_credits == 0)
        fail($sformatf("port %s sends an ack-class flit without a credit", port_name(PORT)));
      block_ack_credits--;
      receive_ack.push_back(tx_ack);
      block_egress_ack(PORT, tx_ack);
    end else if (tx_ack_valid !== 1'b0 && up)
      fail($sformatf("port %s tx_ack_valid is unknown", port_name(PORT)));

    // own receive buffers drain onto the link
    if (!pause_egress[PORT]) begin
      if (receive_data.size() > 0) begin
        timed_flit_t item;
        item.flit = receive_data.pop_front();
        item.due = cycle + latency_from_block_data[PORT];
        link_out_data.push_back(item);
        if (up)
          data_credits_owed++;
      end
      if (receive_ack.size() > 0) begin
        timed_ack_t item;
        item.ack = receive_ack.pop_front();
        item.due = cycle + latency_from_block_ack[PORT];
        link_out_ack.push_back(item);
        if (up)
          ack_credits_owed++;
      end
    end
    while (link_out_data.size() > 0 && link_out_data[0].due <= cycle) begin
      timed_flit_t item;
      item = link_out_data.pop_front();
      if (!link_fault_data(PORT, 0, item.flit))
        peer_receive_data(item.flit);
    end
    while (link_out_ack.size() > 0 && link_out_ack[0].due <= cycle) begin
      timed_ack_t item;
      item = link_out_ack.pop_front();
      if (!link_fault_ack(PORT, 0, item.ack))
        peer_receive_ack(item.ack);
    end

    // credits to the block, one per cycle on each lane
    drive_credit = 0;
    drive_ack_credit = 0;
    if (up && data_credits_owed > 0) begin
      data_credits_owed--;
      block_data_credits++;
      drive_credit = 1;
    end
    if (up && ack_credits_owed > 0) begin
      ack_credits_owed--;
      block_ack_credits++;
      drive_ack_credit = 1;
    end

    // links from the peers
    if (gap_left > 0)
      gap_left--;
    if (link_in_data.size() + send_data.size() < latency_to_block_data[PORT] + 3 &&
        gap_left == 0) begin
      timed_flit_t item;
      if (next_data_to_block(PORT, item.flit)) begin
        item.due = cycle + latency_to_block_data[PORT];
        if (!link_fault_data(PORT, 1, item.flit))
          link_in_data.push_back(item);
        gap_left = inject_gap[PORT];
      end
    end
    if (release_held[PORT] && held_acks[PORT].size() > 0) begin
      timed_ack_t item;
      item.ack = held_acks[PORT].pop_front();
      item.due = cycle;
      link_in_ack.push_back(item);
    end else if (link_in_ack.size() + send_ack.size() < latency_to_block_ack[PORT] + 3) begin
      timed_ack_t item;
      if (next_ack_to_block(PORT, item.ack)) begin
        item.due = cycle + latency_to_block_ack[PORT];
        if (!link_fault_ack(PORT, 1, item.ack))
          link_in_ack.push_back(item);
      end
    end
    while (link_in_data.size() > 0 && link_in_data[0].due <= cycle) begin
      timed_flit_t item;
      item = link_in_data.pop_front();
      send_data.push_back(item.flit);
    end
    while (link_in_ack.size() > 0 && link_in_ack[0].due <= cycle) begin
      timed_ack_t item;
      item = link_in_ack.pop_front();
      send_ack.push_back(item.ack);
    end

    // sends to the block
    drive_valid = 0;
    drive_ack_valid = 0;
    if (up && !core_reset_pin) begin
      if (data_credits > 0 && send_data.size() > 0) begin
        data_credits--;
        drive_flit = send_data.pop_front();
        drive_valid = 1;
      end
      if (ack_credits > 0 && send_ack.size() > 0) begin
        ack_credits--;
        drive_ack = send_ack.pop_front();
        drive_ack_valid = 1;
      end
    end

    adapter_busy[PORT] = link_in_data.size() + link_in_ack.size() + send_data.size() +
                         send_ack.size() + link_out_data.size() + link_out_ack.size() +
                         receive_data.size() + receive_ack.size() > 0 || drive_valid ||
                         drive_ack_valid;
  end

  // pins change half a cycle after the edge
  always @(negedge clk) begin
    rx_flit <= drive_flit;
    rx_valid <= drive_valid;
    rx_ack <= drive_ack;
    rx_ack_valid <= drive_ack_valid;
    tx_credit <= drive_credit;
    tx_ack_credit <= drive_ack_credit;
  end

endmodule
