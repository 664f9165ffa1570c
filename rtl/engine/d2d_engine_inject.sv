module d2d_engine_inject #(
  parameter int NUM_INJ_QUEUES = 3
) (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         port_reset_n,
  input  logic         scan_en,
  input  logic [3:0]   chiplet_id,

  input  logic [511:0] clu_in_tdata,
  input  logic         clu_in_tvalid,
  output logic         clu_in_tready,
  output logic [7:0]   clu_in_room,

  input  logic [7:0]   dest_eligible,
  input  logic         pick_enable,
  output logic         pick_valid,
  output logic [2:0]   pick_dest,
  output logic [7:0]   pick_dest_decoded,
  output logic [463:0] pick_image,

  output logic         cluster_drop
);
  import d2d_engine_pkg::*;

  localparam int QUEUE_INDEX_WIDTH = $clog2(NUM_INJ_QUEUES);
  localparam int ENTRY_WIDTH = 467;

  logic [3:0]                   id_peer [16];
  logic [NUM_INJ_QUEUES-1:0]    id_queue [16];
  logic [3:0]                   beat_peer;
  logic                         beat_good;
  logic [NUM_INJ_QUEUES-1:0]    beat_queue_select;
  logic [QUEUE_INDEX_WIDTH-1:0] beat_queue;
  logic                         accept;

  logic                         ready;
  logic                         input_valid;
  logic                         input_good;
  logic [QUEUE_INDEX_WIDTH-1:0] input_queue;
  logic [ENTRY_WIDTH-1:0]       input_entry;
  logic                         input_clk;
  logic                         input_stall;
  logic                         input_push;
  logic                         stall_next;
  logic [15:0]                  id_stall;
  logic                         beat_stall;

  logic [NUM_INJ_QUEUES-1:0]    queue_push;
  logic [NUM_INJ_QUEUES-1:0]    queue_pop;
  logic [NUM_INJ_QUEUES-1:0]    queue_valid;
  logic [NUM_INJ_QUEUES-1:0]    queue_full;
  logic [NUM_INJ_QUEUES-1:0]    queue_full_next;
  logic [2:0]                   queue_count [NUM_INJ_QUEUES];
  logic [ENTRY_WIDTH-1:0]       queue_head [NUM_INJ_QUEUES];
  logic [NUM_INJ_QUEUES-1:0]    queue_eligible;
  logic [NUM_INJ_QUEUES-1:0]    queue_choice;
  logic                         any_eligible;
  logic [NUM_INJ_QUEUES-1:0]    queue_grant;
  logic [NUM_INJ_QUEUES-1:0]    queue_room;
  logic [7:0]                   room;

  // beat decode
  // the tables depend on the static chiplet id alone, so the beat's own bits only select
  for (genvar id = 0; id < 16; id++) begin : g_id
    assign id_peer[id] = peer_lookup(chiplet_id, 4'(id));

    for (genvar q = 0; q < NUM_INJ_QUEUES; q++) begin : g_queue
      assign id_queue[id][q] = id_peer[id][3] && ((int'(id_peer[id][2:0]) % NUM_INJ_QUEUES) == q);
    end
  end

  assign beat_peer = id_peer[clu_in_tdata[3:0]];
  assign beat_good = beat_peer[3] && (clu_in_tdata[11:10] != 2'd3);
  assign beat_queue_select = (clu_in_tdata[11:10] != 2'd3) ? id_queue[clu_in_tdata[3:0]] : '0;
  assign beat_queue = QUEUE_INDEX_WIDTH'(int'(beat_peer[2:0]) % NUM_INJ_QUEUES);
  assign accept = clu_in_tvalid && ready;

  // input register
  assign input_stall = input_valid && input_good && queue_full[input_queue];
  assign input_push = input_valid && input_good && !queue_full[input_queue];

  // ready is registered; it falls after a beat whose queue will be full, as input_stall does
  // ready and room follow the port's reset, one cycle ahead of the local reset
  // the beat's id selects a precomputed stall bit, so the id bits from the port pass
  // only the select of one multiplexer on their way to ready
  for (genvar id = 0; id < 16; id++) begin : g_id_stall
    assign id_stall[id] = (id_queue[id] & queue_full_next) != '0;
  end

  assign beat_stall = (clu_in_tdata[11:10] != 2'd3) && id_stall[clu_in_tdata[3:0]];
  assign stall_next = accept ? beat_stall : (input_stall && queue_full_next[input_queue]);
  assign clu_in_tready = ready;

  always_ff @(posedge clk) begin
    ready <= port_reset_n && !stall_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      input_valid <= 1'b0;
      input_good <= 1'b0;
      input_queue <= '0;
    end else begin
      if (accept) begin
        input_valid <= 1'b1;
        input_good <= beat_good;
        input_queue <= beat_queue;
      end else if (!input_stall) begin
        input_valid <= 1'b0;
      end
    end
  end

  d2d_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_entry <= {clu_in_tdata[511:64], clu_in_tdata[31:22], clu_in_tdata[11:10], clu_in_tdata[3:0], beat_peer[2:0]};
  end

  assign cluster_drop = input_valid && !input_good;

  // queues
  for (genvar q = 0; q < NUM_INJ_QUEUES; q++) begin : g_queue
    assign queue_push[q] = input_push && (input_queue == QUEUE_INDEX_WIDTH'(q));
    assign queue_pop[q] = queue_grant[q];

    d2d_engine_fifo #(
      .WIDTH (ENTRY_WIDTH)
    ) u_fifo (
      .clk        (clk),
      .rst_sync_n (rst_sync_n),
      .scan_en    (scan_en),
      .push       (queue_push[q]),
      .push_data  (input_entry),
      .pop        (queue_pop[q]),
      .head_valid (queue_valid[q]),
      .head_data  (queue_head[q]),
      .count      (queue_count[q])
    );

    assign queue_full[q] = queue_count[q][2];
    assign queue_full_next[q] = !queue_pop[q] && (queue_full[q] || ((queue_count[q] == 3'd3) && queue_push[q]));

    assign queue_eligible[q] = queue_valid[q] && dest_eligible[queue_head[q][2:0]];
  end

  // room counts the queue, the input register and the beat taken now, and ignores pops
  always_comb begin
    for (int q = 0; q < NUM_INJ_QUEUES; q++) begin
      logic [2:0] taken;
      taken = queue_count[q] + 3'(input_valid && input_good && (input_queue == QUEUE_INDEX_WIDTH'(q)));
      queue_room[q] = (accept && beat_queue_select[q]) ? (taken <= 3'd2) : (taken <= 3'd3);
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 8; d++) begin
      room[d] <= port_reset_n && queue_room[d % NUM_INJ_QUEUES];
    end
  end

  assign clu_in_room = room;

  // pick
  // the arbiter chooses among the eligible queues, and the pick enable only passes its choice
  d2d_engine_round_robin #(
    .WIDTH (NUM_INJ_QUEUES)
  ) u_pick_arbiter (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .request     (queue_eligible),
    .accept      (pick_enable),
    .grant       (queue_choice),
    .grant_index (),
    .any_request (any_eligible)
  );

  assign queue_grant = pick_enable ? queue_choice : '0;
  assign pick_valid = pick_enable && any_eligible;

  always_comb begin
    pick_image = '0;
    pick_dest = '0;
    pick_dest_decoded = '0;
    for (int q = 0; q < NUM_INJ_QUEUES; q++) begin
      if (queue_grant[q]) begin
        pick_image = pick_image | queue_head[q][ENTRY_WIDTH-1:3];
        pick_dest = pick_dest | queue_head[q][2:0];
        pick_dest_decoded = pick_dest_decoded | (8'd1 << queue_head[q][2:0]);
      end
    end
  end
endmodule
