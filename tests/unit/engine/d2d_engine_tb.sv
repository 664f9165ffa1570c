`timescale 1ps / 1ps

module d2d_engine_tb #(
  // the design's default, d2d_engine's own; run.sh sets another count only when asked
  parameter int NUM_INJ_QUEUES = 3
);
  localparam int DELAY = 3;
  localparam int ROUTER_CREDITS = 4;
  localparam logic [1:0] ENGINE_INDEX = 2'd1;
  localparam logic [3:0] ENGINE_ID [2] = '{4'd5, 4'd6};
  localparam logic [511:0] IMAGE_MASK = {{448{1'b1}}, 32'h0, 32'hFFC0_0C0F};
  localparam int STAT_CRC_ERRORS = 0;
  localparam int STAT_ACK_CRC_ERRORS = 1;
  localparam int STAT_SEQ_DROPS = 2;
  localparam int STAT_REPLAYS = 3;
  localparam int STAT_TIMEOUTS = 4;
  localparam int STAT_LOST_FLITS = 5;
  localparam int STAT_BAD_ACKS = 6;
  localparam int STAT_FIFO_DROPS = 7;
  localparam int STAT_CLUSTER_DROPS = 8;

  typedef struct {
    longint       due;
    logic [511:0] flit;
  } data_item_t;

  typedef struct {
    longint      due;
    logic [63:0] ack;
  } ack_item_t;

  logic   clk = 1'b0;
  longint cycle = 0;
  int     passed = 0;
  int     failed = 0;

  always begin
    #355 clk = 1'b1;
    #354 clk = 1'b0;
  end

  // engine pins
  logic         rst_n [2];
  logic         ctl_phase;
  logic [9:0]   epoch [2];
  logic [11:0]  retx_time;
  logic [11:0]  back_off;
  logic [7:0]   ack_delay;
  logic [4:0]   ack_count;
  logic [15:0]  stat [2][9];
  logic [511:0] clu_in_tdata [2];
  logic         clu_in_tvalid [2];
  logic         clu_in_tready [2];
  logic [7:0]   clu_in_room [2];
  logic [511:0] clu_out_tdata [2];
  logic         clu_out_tvalid [2];
  logic         clu_out_tready [2];
  logic [511:0] e2r_flit [2];
  logic         e2r_valid [2];
  logic         e2r_credit [2];
  logic [511:0] r2e_flit [2];
  logic         r2e_valid [2];
  logic [63:0]  e2r_ack [2];
  logic         e2r_ack_valid [2];
  logic         e2r_ack_credit [2];
  logic [63:0]  r2e_ack [2];
  logic         r2e_ack_valid [2];
  logic [255:0] ft_in [2];
  logic [255:0] ft_out_i2r [2];
  logic [255:0] ft_out_r2e [2];
  logic [7:0]   scan_out [2];

  for (genvar e = 0; e < 2; e++) begin : g_engine
    d2d_engine #(
      .NUM_INJ_QUEUES (NUM_INJ_QUEUES)
    ) u_dut (
      .clk                 (clk),
      .rst_sync_n          (rst_n[e]),
      .ctl_phase           (ctl_phase),
      .eng_index           (ENGINE_INDEX),
      .chiplet_id          (ENGINE_ID[e]),
      .cfg_ack_count       (ack_count),
      .cfg_ack_delay       (ack_delay),
      .cfg_retx_time       (retx_time),
      .cfg_back_off        (back_off),
      .sync_epoch          (epoch[e]),
      .tick                (1'b1),
      .stat_crc_errors     (stat[e][0]),
      .stat_ack_crc_errors (stat[e][1]),
      .stat_seq_drops      (stat[e][2]),
      .stat_replays        (stat[e][3]),
      .stat_timeouts       (stat[e][4]),
      .stat_lost_flits     (stat[e][5]),
      .stat_bad_acks       (stat[e][6]),
      .stat_fifo_drops     (stat[e][7]),
      .stat_cluster_drops  (stat[e][8]),
      .clu_in_tdata        (clu_in_tdata[e]),
      .clu_in_tvalid       (clu_in_tvalid[e]),
      .clu_in_tready       (clu_in_tready[e]),
      .clu_in_tlast        (1'b1),
      .clu_in_room         (clu_in_room[e]),
      .clu_out_tdata       (clu_out_tdata[e]),
      .clu_out_tvalid      (clu_out_tvalid[e]),
      .clu_out_tready      (clu_out_tready[e]),
      .e2r_flit            (e2r_flit[e]),
      .e2r_valid           (e2r_valid[e]),
      .e2r_credit          (e2r_credit[e]),
      .r2e_flit            (r2e_flit[e]),
      .r2e_valid           (r2e_valid[e]),
      .e2r_ack             (e2r_ack[e]),
      .e2r_ack_valid       (e2r_ack_valid[e]),
      .e2r_ack_credit      (e2r_ack_credit[e]),
      .r2e_ack             (r2e_ack[e]),
      .r2e_ack_valid       (r2e_ack_valid[e]),
      .ft_i2r_in           (ft_in[e]),
      .ft_i2r_out          (ft_out_i2r[e]),
      .ft_r2e_in           (~ft_in[e]),
      .ft_r2e_out          (ft_out_r2e[e]),
      .scan_en             (1'b0),
      .scan_mode           (1'b0),
      .scan_in             (8'h00),
      .scan_out            (scan_out[e])
    );
  end

  // reference crcs, bit by bit
  function automatic logic [31:0] reference_crc32(input logic [511:0] flit);
    logic [31:0] crc;
    logic        feedback;
    crc = 32'hFFFF_FFFF;
    for (int i = 511; i >= 0; i--) begin
      feedback = crc[31] ^ ((i >= 32 && i <= 63) ? 1'b0 : flit[i]);
      crc = {crc[30:0], 1'b0} ^ (feedback ? 32'h04C1_1DB7 : 32'h0);
    end
    return crc;
  endfunction

  function automatic logic [15:0] reference_crc16(input logic [63:0] ack);
    logic [15:0] crc;
    logic        feedback;
    crc = 16'hFFFF;
    for (int i = 63; i >= 0; i--) begin
      feedback = crc[15] ^ ((i >= 48) ? 1'b0 : ack[i]);
      crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0);
    end
    return crc;
  endfunction

  function automatic logic [63:0] make_ack(input logic [3:0] dest, input logic [3:0] source, input logic [2:0] kind,
                                           input logic reset_flag, input logic [9:0] seq, input logic [9:0] tag);
    logic [63:0] ack;
    ack = {16'h0, 12'h0, tag, seq, reset_flag, kind, 2'd3, ENGINE_INDEX, source, dest};
    ack[63:48] = reference_crc16(ack);
    return ack;
  endfunction

  function automatic int peer_index(input logic [3:0] own, input logic [3:0] id);
    int rank_own;
    int rank_id;
    rank_own = int'(own[3:2]) * 3 + int'(own[1:0]);
    rank_id = int'(id[3:2]) * 3 + int'(id[1:0]);
    return (rank_id > rank_own) ? rank_id - 1 : rank_id;
  endfunction

  task automatic check(input string name, input bit condition);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // cluster sources
  logic [511:0] sent [2][16][$];
  logic [3:0]   source_dests [2][$];
  logic [511:0] source_raw [2][$];
  int           source_pointer [2];
  int           source_left [2];
  bit           source_presenting [2];
  bit           source_raw_presenting [2];
  longint       source_accepted [2];
  longint       source_last_accept_cycle [2];
  int           serial = 0;
  logic         room_broken [2];
  bit           ignore_room;
  // a source that skips the destinations whose room bit is low, as a cluster may
  bit           source_skip [2];
  // room bits that differ from the bit of their queue's lowest destination, over all phases
  longint       room_splits = 0;

  always @(negedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (!source_presenting[e]) begin
        clu_in_tvalid[e] = 1'b0;
        if (rst_n[e] && source_raw[e].size() != 0) begin
          clu_in_tdata[e] = source_raw[e][0];
          clu_in_tvalid[e] = 1'b1;
          source_presenting[e] = 1'b1;
          source_raw_presenting[e] = 1'b1;
        end else if (rst_n[e] && source_left[e] > 0 && source_dests[e].size() != 0) begin
          logic [3:0] dest;
          if (source_skip[e]) begin
            for (int i = 0; i < source_dests[e].size(); i++) begin
              dest = source_dests[e][(source_pointer[e] + i) % source_dests[e].size()];
              if (clu_in_room[e][peer_index(ENGINE_ID[e], dest)]) begin
                source_pointer[e] = source_pointer[e] + i;
                break;
              end
            end
          end
          dest = source_dests[e][source_pointer[e] % source_dests[e].size()];
          if (clu_in_room[e][peer_index(ENGINE_ID[e], dest)] || ignore_room) begin
            serial++;
            clu_in_tdata[e] = {32'(serial), 8'(e), 8'(dest), {12{$urandom()}}, 16'($urandom()), $urandom(),
                               10'($urandom()), 10'($urandom()), 2'($urandom() % 3), 6'($urandom()), dest};
            clu_in_tvalid[e] = 1'b1;
            source_presenting[e] = 1'b1;
            source_raw_presenting[e] = 1'b0;
          end
        end
      end
    end
  end

  // cluster sinks
  bit     sink_stall [2];
  bit     allow_skip;
  longint delivered [2];
  longint skipped [2];
  int     delivery_errors = 0;

  always @(negedge clk) begin
    for (int e = 0; e < 2; e++) begin
      clu_out_tready[e] = !sink_stall[e];
    end
  end

  task automatic check_delivery(input int source, input logic [3:0] dest, input logic [511:0] flit);
    int found;
    found = -1;
    if (reference_crc32(flit) != flit[63:32] || flit[7:4] != ENGINE_ID[source] || flit[9:8] != ENGINE_INDEX) begin
      delivery_errors++;
      $display("delivery error: bad header or crc %h", flit[63:0]);
      return;
    end
    for (int i = 0; i < sent[source][dest].size(); i++) begin
      if (((sent[source][dest][i] ^ flit) & IMAGE_MASK) == '0) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      delivery_errors++;
      $display("delivery error: flit %0d from %0d to %0d not expected (copy or unknown)", flit[511:480], source, dest);
    end else begin
      if (found > 0 && !allow_skip) begin
        delivery_errors++;
        $display("delivery error: flit %0d from %0d to %0d skips %0d", flit[511:480], source, dest, found);
      end
      skipped[source] += found;
      for (int i = 0; i <= found; i++) begin
        void'(sent[source][dest].pop_front());
      end
      delivered[source]++;
      delivered_serials[source].push_back(flit[511:480]);
    end
  endtask

  // router model
  data_item_t data_line [2][$];
  ack_item_t  ack_line [2][$];
  int         credit_pending [2];
  longint     credit_due [2][$];
  int         ack_credit_pending [2];
  longint     passed_to [2];
  longint     corrupted_to [2];
  longint     ack_corrupted_to [2];
  int         stamp_errors = 0;
  bit         sent_valid [2][16];
  logic [9:0] first_seq [2][16];
  logic [9:0] sent_max [2][16];
  longint     first_send_cycle [2][16];
  longint     last_send_cycle [2][16];
  longint     acks_of_type [2][8];

  bit         data_fault_active;
  bit         data_fault_drop;
  int         data_fault_source;
  logic [9:0] data_fault_seq;
  bit         ack_fault_active;
  bit         ack_fault_drop;
  int         ack_fault_source;
  logic [2:0] ack_fault_type;
  logic [9:0] ack_fault_seq;
  bit         ack_fault_any;
  int         ack_fault_left;

  bit         responder_valid [2][16];
  logic [9:0] responder_expected [2][16];
  int         responder_pending [2][16];
  longint     responder_last [2][16];
  bit         responder_hold;
  bit         responder_hold_dest [2][16];
  longint     new_sends [2][16];
  longint     accepted_to [2][16];
  bit         responder_tag_valid [2][16];
  logic [9:0] responder_tag [2][16];
  logic [9:0] responder_next [2][16];
  int         responder_sync_ack_errors;
  longint     responder_sync_acks [2];
  // a responder that answers nothing, as a peer in a long core reset
  bit         responder_silent [2][16];
  // extra cycles on the data lane from an engine to its partner; the lane keeps its order
  int         data_extra_delay [2];
  // the router grants the engine no ack credit while this is set
  bit         ack_credit_hold [2];
  // every ack-class flit that an engine sent, with its cycle
  ack_item_t  ack_record [2][$];
  longint     replayed_flits [2][16];
  logic [31:0] delivered_serials [2][$];

  typedef struct {
    int         e;
    logic [3:0] dest;
    logic [9:0] seq;
    longint     cycle;
  } replay_run_t;

  replay_run_t  replay_runs [$];
  logic [9:0]   last_replay_seq [2][16];
  longint       last_replay_cycle [2][16];
  logic [511:0] first_image [2][16][1024];
  bit           first_image_valid [2][16][1024];
  longint       replays_compared;
  int           replay_mismatches;

  bit           hold_data_armed;
  bit           hold_data_taken;
  logic [511:0] held_data;
  bit           hold_ack_armed [2];
  int           hold_ack_type [2];
  int           hold_ack_skip [2];
  ack_item_t    held_ack [2][$];

  function automatic bit partner(input int e, input logic [3:0] dest);
    return dest == ENGINE_ID[1-e];
  endfunction

  task automatic model_data(input int e, input logic [511:0] flit_in);
    logic [511:0] flit;
    logic [3:0]   dest;
    logic [9:0]   seq;
    flit = flit_in;
    dest = flit[3:0];
    seq = flit[21:12];
    // the router's engine input holds four flits and returns each credit two cycles after the flit
    credit_due[e].push_back(cycle + 1);
    if (reference_crc32(flit) != flit[63:32]) begin
      stamp_errors++;
    end
    // a replay reaches at most 32 flits back; a sync may move the numbers on by 512 or more
    if (!sent_valid[e][dest] || (10'(seq - sent_max[e][dest]) != 10'd0 && 10'(seq - sent_max[e][dest]) < 10'd992)) begin
      if (!sent_valid[e][dest]) begin
        first_seq[e][dest] = seq;
      end
      first_image[e][dest][seq] = flit;
      first_image_valid[e][dest][seq] = 1'b1;
      sent_valid[e][dest] = 1'b1;
      sent_max[e][dest] = seq;
      new_sends[e][dest]++;
      if (first_send_cycle[e][dest] < 0) begin
        first_send_cycle[e][dest] = cycle;
      end
      last_send_cycle[e][dest] = cycle;
    end else if (first_image_valid[e][dest][seq]) begin
      // a replay run starts where a flit does not follow the previous replayed one
      if (!(seq == last_replay_seq[e][dest] + 10'd1 && cycle - last_replay_cycle[e][dest] < 16)) begin
        replay_runs.push_back('{e, dest, seq, cycle});
      end
      last_replay_seq[e][dest] = seq;
      last_replay_cycle[e][dest] = cycle;
      replays_compared++;
      replayed_flits[e][dest]++;
      if (first_image[e][dest][seq] != flit) begin
        replay_mismatches++;
        $display("replay error: flit %0d to %0d differs from its first send", seq, dest);
      end
    end
    if (hold_data_armed && e == 0 && partner(e, dest)) begin
      hold_data_armed = 1'b0;
      hold_data_taken = 1'b1;
      held_data = flit;
    end
    if (data_fault_active && data_fault_source == e && partner(e, dest) && data_fault_seq == 10'(seq - first_seq[e][dest])) begin
      data_fault_active = 1'b0;
      if (data_fault_drop) begin
        return;
      end
      flit[300] = !flit[300];
      corrupted_to[1-e]++;
    end
    if (partner(e, dest)) begin
      if (rst_n[1-e]) begin
        data_line[1-e].push_back('{cycle + DELAY + data_extra_delay[e], flit});
        passed_to[1-e]++;
      end
    end else if (reference_crc32(flit) == flit[63:32] && responder_valid[e][dest] && seq == responder_expected[e][dest]) begin
      check_delivery(e, dest, flit);
      responder_expected[e][dest]++;
      responder_pending[e][dest]++;
      responder_last[e][dest] = cycle;
    end
  endtask

  task automatic model_ack(input int e, input logic [63:0] ack_in);
    logic [63:0] ack;
    logic [3:0]  dest;
    ack = ack_in;
    dest = ack[3:0];
    ack_credit_pending[e]++;
    if (reference_crc16(ack) != ack[63:48]) begin
      stamp_errors++;
    end
    acks_of_type[e][ack[14:12]]++;
    ack_record[e].push_back('{cycle, ack});
    if (ack_fault_active && ack_fault_source == e && ack_fault_type == ack[14:12]
        && (ack_fault_any ? partner(e, dest) : (ack_fault_seq == 10'(ack[25:16] - first_seq[1-e][ENGINE_ID[e]])))) begin
      ack_fault_left--;
      ack_fault_active = ack_fault_left > 0;
      if (ack_fault_drop) begin
        return;
      end
      ack[20] = !ack[20];
      ack_corrupted_to[1-e]++;
    end
    if (partner(e, dest)) begin
      if (hold_ack_armed[e] && int'(ack[14:12]) == hold_ack_type[e]) begin
        if (hold_ack_skip[e] == 0) begin
          hold_ack_armed[e] = 1'b0;
          held_ack[e].push_back('{cycle, ack});
          return;
        end
        hold_ack_skip[e]--;
      end
      if (rst_n[1-e]) begin
        ack_line[1-e].push_back('{cycle + DELAY, ack});
      end
    end else if (responder_silent[e][dest]) begin
      // a silent responder takes nothing and answers nothing
    end else if (ack[14:12] == 3'd3) begin
      // the peer model takes a sync by the rules of the interface manual
      if (!responder_tag_valid[e][dest] || responder_tag[e][dest] != ack[35:26]) begin
        if (!responder_tag_valid[e][dest] && !ack[15]) begin
          responder_expected[e][dest] = ack[25:16] + 10'd512;
        end else begin
          responder_expected[e][dest] = responder_expected[e][dest] + 10'd512;
        end
        responder_tag_valid[e][dest] = 1'b1;
        responder_tag[e][dest] = ack[35:26];
        responder_valid[e][dest] = 1'b1;
        responder_pending[e][dest] = 0;
        if (ack[15]) begin
          ack_line[e].push_back('{cycle + DELAY, make_ack(ENGINE_ID[e], dest, 3'd3, 1'b0, responder_next[e][dest], 10'd7)});
        end
      end
      ack_line[e].push_back('{cycle + DELAY, make_ack(ENGINE_ID[e], dest, 3'd4, 1'b0, responder_expected[e][dest], ack[35:26])});
    end else if (ack[14:12] == 3'd4) begin
      // the engine's answer to the peer's own sync starts 512 past the peer's number
      responder_sync_acks[e]++;
      if (ack[35:26] != 10'd7 || ack[25:16] != responder_next[e][dest] + 10'd512) begin
        responder_sync_ack_errors++;
        $display("sync-ack error: engine %0d answered %0d with %0d", e, dest, ack[25:16]);
      end
    end
  endtask

  longint r2e_cycle [2][$];
  longint out_cycle [2][$];
  longint ack_sample_cycle [2];
  longint pick_first_cycle;
  longint not_ready_seen;
  longint back_off_gap_min;

  always @(posedge clk) begin
    cycle++;
    ctl_phase <= !ctl_phase;

    for (int e = 0; e < 2; e++) begin
      for (int d = NUM_INJ_QUEUES; d < 8; d++) begin
        if (clu_in_room[e][d] !== clu_in_room[e][d % NUM_INJ_QUEUES]) begin
          room_splits++;
        end
      end
      if (rst_n[e] && clu_in_tvalid[e] && clu_in_tready[e]) begin
        if (!source_raw_presenting[e]) begin
          sent[e][clu_in_tdata[e][3:0]].push_back(clu_in_tdata[e]);
          accepted_to[e][clu_in_tdata[e][3:0]]++;
          source_left[e]--;
          source_pointer[e]++;
        end else begin
          void'(source_raw[e].pop_front());
        end
        source_accepted[e]++;
        source_last_accept_cycle[e] = cycle;
        source_presenting[e] = 1'b0;
      end
      if (clu_out_tvalid[e] && clu_out_tready[e]) begin
        check_delivery(1 - e, clu_out_tdata[e][3:0], clu_out_tdata[e]);
      end
      if (rst_n[e] && e2r_valid[e]) begin
        model_data(e, e2r_flit[e]);
      end
      if (rst_n[e] && e2r_ack_valid[e]) begin
        model_ack(e, e2r_ack[e]);
      end
      if (r2e_valid[e]) begin
        r2e_cycle[e].push_back(cycle);
      end
      if (r2e_ack_valid[e]) begin
        ack_sample_cycle[e] = cycle;
      end
      if (clu_out_tvalid[e] && clu_out_tready[e]) begin
        out_cycle[e].push_back(cycle);
      end
    end

    // the first pick, and the gap that a nak not-ready leaves after the flits already in the pipeline
    if (g_engine[0].u_dut.pick_valid && pick_first_cycle < 0) begin
      pick_first_cycle = cycle;
    end
    if (r2e_ack_valid[0] && r2e_ack[0][14:12] == 3'd2) begin
      not_ready_seen = cycle;
    end
    if (e2r_valid[0] && not_ready_seen > 0 && cycle - not_ready_seen > 5) begin
      if (cycle - not_ready_seen < back_off_gap_min) begin
        back_off_gap_min = cycle - not_ready_seen;
      end
      not_ready_seen = 0;
    end

    // responders ack every fourth flit, or eight cycles after the last one
    for (int e = 0; e < 2; e++) begin
      for (int d = 0; d < 16; d++) begin
        if (!responder_hold && !responder_hold_dest[e][d] && responder_pending[e][d] != 0 && (responder_pending[e][d] >= 4 || cycle - responder_last[e][d] >= 8)) begin
          ack_line[e].push_back('{cycle + DELAY, make_ack(ENGINE_ID[e], 4'(d), 3'd0, 1'b0, responder_expected[e][d] - 10'd1, 10'd0)});
          responder_pending[e][d] = 0;
        end
      end
    end

    for (int e = 0; e < 2; e++) begin
      r2e_valid[e] <= 1'b0;
      r2e_ack_valid[e] <= 1'b0;
      e2r_credit[e] <= 1'b0;
      e2r_ack_credit[e] <= 1'b0;
      if (!rst_n[e]) begin
        data_line[e].delete();
        ack_line[e].delete();
        credit_due[e].delete();
      end else begin
        if (data_line[e].size() != 0 && data_line[e][0].due <= cycle) begin
          r2e_flit[e] <= data_line[e][0].flit;
          r2e_valid[e] <= 1'b1;
          void'(data_line[e].pop_front());
        end
        if (ack_line[e].size() != 0 && ack_line[e][0].due <= cycle) begin
          r2e_ack[e] <= ack_line[e][0].ack;
          r2e_ack_valid[e] <= 1'b1;
          void'(ack_line[e].pop_front());
        end
        while (credit_due[e].size() != 0 && credit_due[e][0] <= cycle) begin
          credit_pending[e]++;
          void'(credit_due[e].pop_front());
        end
        if (credit_pending[e] > 0) begin
          e2r_credit[e] <= 1'b1;
          credit_pending[e]--;
        end
        if (ack_credit_pending[e] > 0 && !ack_credit_hold[e]) begin
          e2r_ack_credit[e] <= 1'b1;
          ack_credit_pending[e]--;
        end
      end
    end
  end


  // phase control
  int reset_ready_wait;

  task automatic clear_model();
    for (int e = 0; e < 2; e++) begin
      for (int d = 0; d < 16; d++) begin
        sent[e][d].delete();
        sent_valid[e][d] = 1'b0;
        first_send_cycle[e][d] = -1;
        last_send_cycle[e][d] = -1;
        last_replay_cycle[e][d] = -1000;
        responder_hold_dest[e][d] = 1'b0;
        new_sends[e][d] = 0;
        accepted_to[e][d] = 0;
        responder_valid[e][d] = 1'b0;
        responder_pending[e][d] = 0;
        responder_tag_valid[e][d] = 1'b0;
        responder_expected[e][d] = '0;
        responder_next[e][d] = 10'(300 + 37 * d);
        for (int n = 0; n < 1024; n++) begin
          first_image_valid[e][d][n] = 1'b0;
        end
      end
      for (int t = 0; t < 8; t++) begin
        acks_of_type[e][t] = 0;
      end
      source_dests[e].delete();
      source_raw[e].delete();
      source_pointer[e] = 0;
      source_left[e] = 0;
      source_presenting[e] = 1'b0;
      source_skip[e] = 1'b0;
      source_accepted[e] = 0;
      sink_stall[e] = 1'b0;
      delivered[e] = 0;
      skipped[e] = 0;
      passed_to[e] = 0;
      corrupted_to[e] = 0;
      ack_corrupted_to[e] = 0;
      credit_pending[e] = 0;
      credit_due[e].delete();
      ack_credit_pending[e] = 0;
      r2e_cycle[e].delete();
      out_cycle[e].delete();
      hold_ack_armed[e] = 1'b0;
      held_ack[e].delete();
      responder_sync_acks[e] = 0;
      for (int d = 0; d < 16; d++) begin
        responder_silent[e][d] = 1'b0;
        replayed_flits[e][d] = 0;
      end
      data_extra_delay[e] = 0;
      ack_credit_hold[e] = 1'b0;
      ack_record[e].delete();
      delivered_serials[e].delete();
    end
    hold_data_armed = 1'b0;
    hold_data_taken = 1'b0;
    replay_runs.delete();
    replays_compared = 0;
    replay_mismatches = 0;
    responder_sync_ack_errors = 0;
    data_fault_active = 1'b0;
    ack_fault_active = 1'b0;
    ack_fault_any = 1'b0;
    responder_hold = 1'b0;
    ignore_room = 1'b0;
    allow_skip = 1'b0;
    delivery_errors = 0;
    stamp_errors = 0;
  endtask

  task automatic reset_engine(input int e, input int length);
    int ready_wait;
    rst_n[e] = 1'b0;
    source_presenting[e] = 1'b0;
    repeat (length) @(posedge clk);
    #1;
    epoch[e] = epoch[e] + 10'd1;
    rst_n[e] = 1'b1;
    credit_pending[e] = ROUTER_CREDITS;
    ack_credit_pending[e] = 8;
    for (int d = 0; d < 16; d++) begin
      sent_valid[e][d] = 1'b0;
      for (int n = 0; n < 1024; n++) begin
        first_image_valid[e][d][n] = 1'b0;
      end
    end
    ready_wait = 0;
    @(negedge clk);
    while (!clu_in_tready[e] && ready_wait < 10) begin
      ready_wait++;
      @(negedge clk);
    end
    reset_ready_wait = ready_wait;
  endtask

  task automatic start_phase(input string name);
    $display("-- %s", name);
    rst_n[0] = 1'b0;
    rst_n[1] = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    clear_model();
    epoch[0] = epoch[0] + 10'd1;
    epoch[1] = epoch[1] + 10'd1;
    rst_n[0] = 1'b1;
    rst_n[1] = 1'b1;
    for (int e = 0; e < 2; e++) begin
      credit_pending[e] = ROUTER_CREDITS;
      ack_credit_pending[e] = 8;
    end
    repeat (60) @(posedge clk);
  endtask

  task automatic send(input int e, input logic [3:0] dest, input int count);
    source_dests[e].delete();
    source_dests[e].push_back(dest);
    source_pointer[e] = 0;
    source_left[e] = count;
  endtask

  function automatic int outstanding_to_deliver();
    int total;
    total = 0;
    for (int e = 0; e < 2; e++) begin
      for (int d = 0; d < 16; d++) begin
        total += sent[e][d].size();
      end
    end
    return total;
  endfunction

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((source_left[0] > 0 || source_left[1] > 0 || outstanding_to_deliver() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (100) @(posedge clk);
  endtask

  task automatic check_clean(input string name);
    check({name, ": every flit delivered once and in order"}, outstanding_to_deliver() == 0 && delivery_errors == 0);
    check({name, ": stamped crc-32 and crc-16 correct"}, stamp_errors == 0);
    check($sformatf("%s: %0d replayed flits equal their first send", name, replays_compared), replay_mismatches == 0);
    check({name, ": sync-acks to the peer model start 512 past its number"}, responder_sync_ack_errors == 0);
  endtask

  // receive accounting: every flit that reached an engine was delivered or counted as a drop
  task automatic check_receive_accounting(input string name, input int e);
    check($sformatf("%s: engine %0d drops %0d + %0d + %0d = %0d arrived - %0d delivered", name, e,
                    stat[e][STAT_CRC_ERRORS], stat[e][STAT_SEQ_DROPS], stat[e][STAT_FIFO_DROPS], passed_to[e], delivered[1-e]),
          longint'(stat[e][STAT_CRC_ERRORS]) + longint'(stat[e][STAT_SEQ_DROPS]) + longint'(stat[e][STAT_FIFO_DROPS])
          == passed_to[e] - delivered[1-e]);
  endtask

  task automatic check_counter(input string name, input int e, input int index, input int value);
    check($sformatf("%s: engine %0d counter %0d is %0d (expected %0d)", name, e, index, stat[e][index], value),
          int'(stat[e][index]) == value);
  endtask

  // phases
  task automatic phase_full_rate_one();
    longint start_count;
    longint start_cycle;
    start_phase("full rate to one destination");
    send(0, ENGINE_ID[1], 3000);
    send(1, ENGINE_ID[0], 3000);
    repeat (500) @(posedge clk);
    start_count = source_accepted[0];
    start_cycle = cycle;
    repeat (1000) @(posedge clk);
    $display("FIGURE flits_per_kcycle_one_destination %0d", source_accepted[0] - start_count);
    check("one destination: 1000 beats in 1000 cycles", source_accepted[0] - start_count == 1000 && cycle - start_cycle == 1000);
    drain(5000);
    check_clean("one destination");
    for (int e = 0; e < 2; e++) begin
      for (int i = 0; i < 9; i++) begin
        check_counter("one destination", e, i, 0);
      end
      check_receive_accounting("one destination", e);
    end
  endtask

  task automatic phase_full_rate_several();
    longint start_count;
    start_phase("round robin to eight destinations");
    source_dests[0].delete();
    for (int d = 0; d < 11; d++) begin
      if (d != 3 && d != 7 && d != int'(ENGINE_ID[0])) begin
        source_dests[0].push_back(4'(d));
      end
    end
    source_left[0] = 4000;
    repeat (500) @(posedge clk);
    start_count = source_accepted[0];
    repeat (1000) @(posedge clk);
    $display("FIGURE flits_per_kcycle_eight_destinations %0d", source_accepted[0] - start_count);
    check("eight destinations: 1000 beats in 1000 cycles", source_accepted[0] - start_count == 1000);
    drain(5000);
    check_clean("eight destinations");
    check_counter("eight destinations", 0, STAT_REPLAYS, 0);
    check_counter("eight destinations", 0, STAT_BAD_ACKS, 0);
  endtask

  task automatic phase_latency();
    longint accept_edge;
    longint pick_edge;
    longint ack_edge;
    logic [9:0] held_seq;
    int    beat_latency;
    int    pick_depth;
    int    receive_latency;
    int    ack_latency;
    start_phase("latencies");

    // beat to e2r_valid, and pick to e2r_valid
    pick_first_cycle = -1;
    send(0, ENGINE_ID[1], 1);
    while (first_send_cycle[0][ENGINE_ID[1]] < 0) begin
      @(posedge clk);
    end
    accept_edge = source_last_accept_cycle[0];
    pick_edge = pick_first_cycle;
    beat_latency = int'(first_send_cycle[0][ENGINE_ID[1]] - accept_edge);
    pick_depth = int'(first_send_cycle[0][ENGINE_ID[1]] - pick_edge);
    drain(1000);
    receive_latency = int'(out_cycle[1][0] - r2e_cycle[1][0]);
    $display("FIGURE cycles_beat_to_e2r_valid %0d", beat_latency);
    $display("FIGURE cycles_pick_to_e2r_valid %0d", pick_depth);
    $display("FIGURE cycles_r2e_valid_to_clu_out_tvalid %0d", receive_latency);
    check("latency: beat to e2r_valid is 5 cycles", beat_latency == 5);
    check("latency: pick to e2r_valid is 3 cycles", pick_depth == 3);
    check("latency: r2e_valid to clu_out_tvalid is 4 cycles", receive_latency == 4);

    // window full, then one ack
    responder_hold = 1'b1;
    send(0, 4'd0, 40);
    repeat (200) @(posedge clk);
    held_seq = sent_max[0][0];
    check("window: 32 flits outstanding, four more held by the room rule", source_left[0] == 4 && 10'(held_seq - first_seq[0][0]) == 10'd31);
    ack_line[0].push_back('{cycle, make_ack(ENGINE_ID[0], 4'd0, 3'd0, 1'b0, first_seq[0][0], 10'd0)});
    while (sent_max[0][0] == held_seq) begin
      @(posedge clk);
    end
    ack_edge = ack_sample_cycle[0];
    ack_latency = int'(last_send_cycle[0][0] - ack_edge);
    $display("FIGURE cycles_r2e_ack_to_held_flit_e2r_valid %0d", ack_latency);
    check("latency: ack at r2e_ack to the held flit at e2r_valid is 5 cycles", ack_latency == 5);
    responder_hold = 1'b0;
    drain(3000);
  endtask

  // one destination window-stalled while the source offers all eight and skips those without
  // room: destination index d uses queue d mod NUM_INJ_QUEUES, so the destinations on the
  // stalled one's queue wait with their room bits low, the other queues keep one flit per cycle,
  // and once the window opens the waiting destinations resume and every flit is delivered
  task automatic phase_shared_queue();
    localparam int MEASURE = 300;
    logic [3:0] stalled;
    int         stalled_queue;
    logic [3:0] shared [$];
    logic [3:0] others [$];
    longint     start_new [16];
    int         room_set [16];
    longint     start_accepted;
    longint     moved;
    longint     least;
    int         waited;
    start_phase($sformatf("window stall on a shared queue, %0d queues", NUM_INJ_QUEUES));
    stalled = 4'd0;
    stalled_queue = peer_index(ENGINE_ID[0], stalled) % NUM_INJ_QUEUES;
    retx_time = 12'd4095;
    source_dests[0].delete();
    for (int d = 0; d < 11; d++) begin
      if (d != 3 && d != 7 && d != int'(ENGINE_ID[0])) begin
        source_dests[0].push_back(4'(d));
        if (peer_index(ENGINE_ID[0], 4'(d)) % NUM_INJ_QUEUES == stalled_queue) begin
          shared.push_back(4'(d));
        end else begin
          others.push_back(4'(d));
        end
      end
    end
    source_skip[0] = 1'b1;
    responder_hold_dest[0][stalled] = 1'b1;
    source_left[0] = 100000;
    waited = 0;
    while (!(sent_valid[0][stalled] && 10'(sent_max[0][stalled] - first_seq[0][stalled]) == 10'd31) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    repeat (100) @(posedge clk);
    check("shared queue: 32 flits outstanding to the stalled destination",
          sent_valid[0][stalled] && 10'(sent_max[0][stalled] - first_seq[0][stalled]) == 10'd31);
    foreach (shared[i]) begin
      check($sformatf("shared queue: %0d beats for destination id %0d wait in queue %0d",
                      accepted_to[0][shared[i]] - new_sends[0][shared[i]], shared[i], stalled_queue),
            accepted_to[0][shared[i]] > new_sends[0][shared[i]]);
    end
    start_accepted = source_accepted[0];
    for (int d = 0; d < 16; d++) begin
      start_new[d] = new_sends[0][d];
      room_set[d] = 0;
    end
    for (int i = 0; i < MEASURE; i++) begin
      @(posedge clk);
      foreach (shared[j]) begin
        if (clu_in_room[0][peer_index(ENGINE_ID[0], shared[j])] !== 1'b0) begin
          room_set[shared[j]]++;
        end
      end
    end
    moved = 0;
    least = 1 << 30;
    foreach (others[i]) begin
      longint flits;
      flits = new_sends[0][others[i]] - start_new[others[i]];
      moved += flits;
      least = flits < least ? flits : least;
    end
    $display("FIGURE flits_per_300_cycles_other_queues %0d", moved);
    check($sformatf("shared queue: %0d beats taken and %0d flits sent to the other queues in %0d cycles",
                    source_accepted[0] - start_accepted, moved, MEASURE),
          source_accepted[0] - start_accepted == MEASURE && moved >= MEASURE);
    check($sformatf("shared queue: each destination on another queue sends %0d flits or more, the least %0d",
                    MEASURE / others.size() - 1, least),
          least >= MEASURE / others.size() - 1);
    foreach (shared[i]) begin
      check($sformatf("shared queue: destination id %0d sends no new flit while its queue is held", shared[i]),
            new_sends[0][shared[i]] == start_new[shared[i]]);
      check($sformatf("shared queue: room bit of destination id %0d low while its queue is held (%0d cycles set)",
                      shared[i], room_set[shared[i]]), room_set[shared[i]] == 0);
    end
    // the window opens while the source still offers every destination
    for (int d = 0; d < 16; d++) begin
      start_new[d] = new_sends[0][d];
    end
    responder_hold_dest[0][stalled] = 1'b0;
    repeat (MEASURE) @(posedge clk);
    // more new flits than the four places of a queue, so beats taken after the stall also left
    foreach (shared[i]) begin
      check($sformatf("shared queue: destination id %0d resumes after the window opens (%0d new flits)", shared[i],
                      new_sends[0][shared[i]] - start_new[shared[i]]),
            new_sends[0][shared[i]] - start_new[shared[i]] > 4);
    end
    source_left[0] = 0;
    drain(3000);
    check_clean("shared queue");
    foreach (shared[i]) begin
      check($sformatf("shared queue: room bit of destination id %0d set after the queue drained", shared[i]),
            clu_in_room[0][peer_index(ENGINE_ID[0], shared[i])] === 1'b1);
    end
    check_counter("shared queue", 0, STAT_REPLAYS, 0);
    check_counter("shared queue", 0, STAT_TIMEOUTS, 0);
    retx_time = 12'd128;
  endtask

  // beats presented without room: the one that finds its queue full waits in the input register
  task automatic phase_room_broken();
    longint taken;
    start_phase("room rule broken");
    ignore_room = 1'b1;
    responder_hold = 1'b1;
    send(0, 4'd0, 40);
    repeat (200) @(posedge clk);
    taken = source_accepted[0];
    check("room broken: ready is low while a beat waits", !clu_in_tready[0] && clu_in_tvalid[0]);
    check($sformatf("room broken: %0d beats taken, 32 sent, 4 queued and 1 held", taken), taken == 37);
    responder_hold = 1'b0;
    drain(3000);
    check_clean("room broken");
    check("room broken: every beat taken", source_accepted[0] == 40);
    check_counter("room broken", 0, STAT_CLUSTER_DROPS, 0);
  endtask

  task automatic phase_crc_error();
    start_phase("crc error, recovery by nak");
    send(0, ENGINE_ID[1], 200);
    data_fault_active = 1'b1;
    data_fault_drop = 1'b0;
    data_fault_source = 0;
    data_fault_seq = 10'd40;
    drain(5000);
    check_clean("crc error and nak");
    check_counter("crc error and nak", 1, STAT_CRC_ERRORS, 1);
    check_counter("crc error and nak", 0, STAT_REPLAYS, 1);
    check_counter("crc error and nak", 0, STAT_TIMEOUTS, 0);
    check_counter("crc error and nak", 0, STAT_BAD_ACKS, 0);
    check("crc error and nak: one nak sent", acks_of_type[1][1] == 1);
    check_receive_accounting("crc error and nak", 1);

    start_phase("crc error on the last flit, recovery by timeout");
    send(0, ENGINE_ID[1], 20);
    data_fault_active = 1'b1;
    data_fault_drop = 1'b0;
    data_fault_source = 0;
    data_fault_seq = 10'd19;
    drain(5000);
    check_clean("crc error and timeout");
    check_counter("crc error and timeout", 1, STAT_CRC_ERRORS, 1);
    check_counter("crc error and timeout", 0, STAT_TIMEOUTS, 1);
    check_counter("crc error and timeout", 0, STAT_REPLAYS, 1);
    check_receive_accounting("crc error and timeout", 1);
  endtask

  task automatic phase_lost_acks();
    start_phase("lost nak");
    send(0, ENGINE_ID[1], 100);
    data_fault_active = 1'b1;
    data_fault_drop = 1'b1;
    data_fault_source = 0;
    data_fault_seq = 10'd30;
    ack_fault_active = 1'b1;
    ack_fault_drop = 1'b1;
    ack_fault_source = 1;
    ack_fault_type = 3'd1;
    ack_fault_seq = 10'd30;
    ack_fault_left = 1;
    drain(5000);
    check_clean("lost nak");
    check("lost nak: the nak was dropped", !ack_fault_active);
    check_counter("lost nak", 0, STAT_TIMEOUTS, 1);
    check_counter("lost nak", 0, STAT_REPLAYS, 1);
    check_receive_accounting("lost nak", 1);

    // the replay after the lost ack is a single copy, which must get its own ack
    start_phase("lost final ack");
    send(0, ENGINE_ID[1], 9);
    ack_fault_active = 1'b1;
    ack_fault_drop = 1'b1;
    ack_fault_source = 1;
    ack_fault_type = 3'd0;
    ack_fault_seq = 10'd8;
    ack_fault_left = 1;
    drain(5000);
    repeat (600) @(posedge clk);
    check_clean("lost ack");
    check_counter("lost ack", 0, STAT_TIMEOUTS, 1);
    check_counter("lost ack", 0, STAT_REPLAYS, 1);
    check_counter("lost ack", 1, STAT_SEQ_DROPS, 1);
    check("lost ack: the first copy got a fresh ack", acks_of_type[1][0] == 4);
    check_receive_accounting("lost ack", 1);

    start_phase("two lost acks, copy run rule");
    send(0, ENGINE_ID[1], 10);
    ack_fault_active = 1'b1;
    ack_fault_drop = 1'b1;
    ack_fault_source = 1;
    ack_fault_type = 3'd0;
    ack_fault_seq = 10'd9;
    ack_fault_left = 2;
    drain(5000);
    repeat (1200) @(posedge clk);
    check_clean("copy run");
    check("copy run: both acks were dropped", !ack_fault_active);
    check_counter("copy run", 0, STAT_TIMEOUTS, 2);
    check_counter("copy run", 0, STAT_REPLAYS, 2);
    check_counter("copy run", 1, STAT_SEQ_DROPS, 4);
    check("copy run: one ack for each run of copies", acks_of_type[1][0] == 5);
    check_receive_accounting("copy run", 1);
  endtask

  task automatic phase_not_ready();
    longint stall_end;
    start_phase("nak not-ready and back-off");
    send(0, ENGINE_ID[1], 600);
    repeat (100) @(posedge clk);
    sink_stall[1] = 1'b1;
    repeat (400) @(posedge clk);
    sink_stall[1] = 1'b0;
    stall_end = cycle;
    drain(8000);
    check_clean("not ready");
    check("not ready: nak not-ready sent", acks_of_type[1][2] >= 1);
    check($sformatf("not ready: fifo drops %0d", stat[1][STAT_FIFO_DROPS]), stat[1][STAT_FIFO_DROPS] >= 1);
    check("not ready: replays after back-off", stat[0][STAT_REPLAYS] >= 1);
    check_receive_accounting("not ready", 1);
  endtask

  task automatic phase_back_off_gap();
    not_ready_seen = 0;
    back_off_gap_min = 1000000;
    phase_not_ready();
    $display("FIGURE cycles_not_ready_to_next_send_min %0d", back_off_gap_min);
    check("not ready: no flit for BACK_OFF ticks (128 cycles)", back_off_gap_min >= 128 && back_off_gap_min < 1000000);
  endtask

  task automatic phase_reset_one();
    longint delivered_before;
    longint b_before;
    start_phase("core reset of one engine in mid-traffic");
    send(0, ENGINE_ID[1], 3000);
    send(1, ENGINE_ID[0], 3000);
    allow_skip = 1'b1;
    repeat (700) @(posedge clk);
    delivered_before = delivered[0];
    ack_fault_active = 1'b1;
    ack_fault_drop = 1'b1;
    ack_fault_any = 1'b1;
    ack_fault_source = 1;
    ack_fault_type = 3'd3;
    ack_fault_left = 1;
    reset_engine(1, 10);
    b_before = source_accepted[1];
    source_left[1] = 1000;
    drain(20000);
    check_clean("reset");
    check("reset: traffic from 0 to 1 resumed", delivered[0] > delivered_before + 1000);
    check("reset: the first sync to the partner was lost and sent again", !ack_fault_active && acks_of_type[1][3] == 17);
    check("reset: traffic from 1 to 0 resumed", source_accepted[1] >= b_before + 1000);
    // flits in the output fifo at the reset may have been acked already, so up to four undelivered ones are not counted
    check($sformatf("reset: lost flits %0d cover the %0d undelivered flits, at most 32", stat[0][STAT_LOST_FLITS], skipped[0]),
          int'(stat[0][STAT_LOST_FLITS]) + 4 >= skipped[0] && stat[0][STAT_LOST_FLITS] <= 32 && stat[0][STAT_LOST_FLITS] > 0);
    check_counter("reset", 0, STAT_CRC_ERRORS, 0);
    check_counter("reset", 1, STAT_CRC_ERRORS, 0);
  endtask

  logic in_reset_ready_seen;

  logic local_reset_n [2];

  // the engine registers its reset, so its logic is in reset one cycle behind the port
  always @(negedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (!local_reset_n[e] && (clu_in_tready[e] || clu_in_room[e] != 8'h00 || clu_out_tvalid[e])) begin
        in_reset_ready_seen = 1'b1;
      end
      local_reset_n[e] = rst_n[e];
    end
  end

  task automatic phase_drops_and_bad_acks();
    start_phase("cluster drops, ack crc error and bad acks");
    source_raw[0].push_back({448'h0, 32'h0, 20'h0, 2'd0, 6'h0, ENGINE_ID[0]});
    source_raw[0].push_back({448'h0, 32'h0, 20'h0, 2'd0, 6'h0, 4'd3});
    source_raw[0].push_back({448'h0, 32'h0, 20'h0, 2'd3, 6'h0, ENGINE_ID[1]});
    send(0, ENGINE_ID[1], 50);
    ack_fault_active = 1'b1;
    ack_fault_drop = 1'b0;
    ack_fault_source = 1;
    ack_fault_type = 3'd0;
    ack_fault_seq = 10'd3;
    ack_fault_left = 1;
    drain(3000);
    ack_line[0].push_back('{cycle, make_ack(ENGINE_ID[0], ENGINE_ID[1], 3'd0, 1'b0, 10'd200, 10'd0)});
    ack_line[0].push_back('{cycle, make_ack(ENGINE_ID[0], ENGINE_ID[1], 3'd6, 1'b0, 10'd0, 10'd0)});
    ack_line[0].push_back('{cycle, make_ack(ENGINE_ID[0], ENGINE_ID[1], 3'd4, 1'b0, 10'd0, 10'd77)});
    repeat (50) @(posedge clk);
    check_clean("drops");
    check_counter("drops", 0, STAT_CLUSTER_DROPS, 3);
    check_counter("drops", 0, STAT_ACK_CRC_ERRORS, 1);
    check_counter("drops", 0, STAT_BAD_ACKS, 3);
    check_counter("drops", 0, STAT_REPLAYS, 0);
  endtask

  // copies from before a receiver's reset are dropped until the sender's sync is taken
  task automatic phase_receiver_reset_with_copies();
    longint delivered_before;
    start_phase("receiver reset with copies in flight");
    retx_time = 12'd2;
    allow_skip = 1'b1;
    ack_fault_active = 1'b1;
    ack_fault_drop = 1'b1;
    ack_fault_any = 1'b1;
    ack_fault_source = 1;
    ack_fault_type = 3'd0;
    ack_fault_left = 1000;
    send(0, ENGINE_ID[1], 4);
    while (delivered[0] < 4) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    check("receiver reset: copies were sent before the reset", stat[0][STAT_REPLAYS] >= 2);
    ack_fault_active = 1'b0;
    reset_engine(1, 10);
    check($sformatf("reset latency: in_tready high %0d cycle after rst_sync_n rises", reset_ready_wait), reset_ready_wait == 1);
    delivered_before = delivered[0];
    send(0, ENGINE_ID[1], 40);
    drain(5000);
    retx_time = 12'd128;
    check_clean("receiver reset");
    check($sformatf("receiver reset: %0d copies dropped before the sync", stat[1][STAT_SEQ_DROPS]), stat[1][STAT_SEQ_DROPS] >= 1);
    // beats that engine 0 picks before engine 1's reset SYNC reaches it are dropped with its window
    // and counted in LOST_FLITS beside the four unacknowledged flits from before the reset
    check($sformatf("receiver reset: traffic resumed, %0d of 40 beats delivered, %0d dropped with the window, LOST_FLITS %0d",
                    delivered[0] - delivered_before, skipped[0], stat[0][STAT_LOST_FLITS]),
          delivered[0] - delivered_before + skipped[0] == 40 && stat[0][STAT_LOST_FLITS] == 4 + skipped[0]
          && delivered[0] - delivered_before >= 8);
  endtask

  // a copy held across the block's reset arrives after the peer's sync with the reset flag clear
  task automatic phase_sync_overtakes_copy();
    longint drops_before;
    longint delivered_before;
    start_phase("receiver reset, sync overtakes a held copy");
    hold_data_armed = 1'b1;
    send(0, ENGINE_ID[1], 20);
    drain(3000);
    check("sync overtakes copy: a copy of the first flit is held", hold_data_taken);
    reset_engine(1, 10);
    acks_of_type[1][4] = 0;
    while (acks_of_type[1][4] == 0) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    drops_before = stat[1][STAT_SEQ_DROPS];
    delivered_before = delivered[0];
    data_line[1].push_back('{cycle, held_data});
    passed_to[1]++;
    repeat (20) @(posedge clk);
    check("sync overtakes copy: the held copy is dropped and counted",
          stat[1][STAT_SEQ_DROPS] == drops_before + 1 && delivered[0] == delivered_before);
    send(0, ENGINE_ID[1], 20);
    drain(3000);
    check_clean("sync overtakes copy");
    check("sync overtakes copy: traffic resumed", delivered[0] == delivered_before + 20);
  endtask

  // the block's repeated sync arrives after its first data flits of the new session
  task automatic phase_sync_overtaken_by_data();
    longint delivered_before;
    start_phase("peer reset, repeated sync overtaken by data");
    retx_time = 12'd16;
    hold_ack_armed[1] = 1'b1;
    hold_ack_type[1] = 4;
    hold_ack_skip[1] = 0;
    hold_ack_armed[0] = 1'b1;
    hold_ack_type[0] = 3;
    hold_ack_skip[0] = 1;
    reset_engine(1, 10);
    while (held_ack[0].size() == 0) begin
      @(posedge clk);
    end
    delivered_before = delivered[0];
    ack_line[0].push_back('{cycle, held_ack[1][0].ack});
    send(0, ENGINE_ID[1], 200);
    while (delivered[0] < delivered_before + 8) begin
      @(posedge clk);
    end
    ack_line[1].push_back('{cycle, held_ack[0][0].ack});
    drain(5000);
    retx_time = 12'd128;
    check_clean("sync overtaken by data");
    check("sync overtaken by data: the repeated sync was held and released", held_ack[0].size() == 1 && held_ack[1].size() == 1);
    check("sync overtaken by data: traffic did not stop", delivered[0] == delivered_before + 200);
    check_counter("sync overtaken by data", 0, STAT_BAD_ACKS, 1);
  endtask

  // the timer at its minimum fires while flits are in the stamp stages
  task automatic phase_timeout_while_stamping();
    start_phase("timeout while stamping");
    retx_time = 12'd0;
    for (int i = 0; i < 30; i++) begin
      send(0, ENGINE_ID[1], 1);
      while (delivered[0] < i + 1) begin
        @(posedge clk);
      end
      repeat (i % 4) @(posedge clk);
    end
    drain(3000);
    retx_time = 12'd128;
    check_clean("timeout while stamping");
    check($sformatf("timeout while stamping: %0d timeouts, %0d replayed flits compared", stat[0][STAT_TIMEOUTS], replays_compared),
          stat[0][STAT_TIMEOUTS] >= 30 && replays_compared >= 30);
  endtask

  // a nak for a flit that is still in the stamp stages, presented at several distances from the pick
  longint nak_pick_cycle;
  int     nak_in_stages;

  always @(negedge clk) begin
    if (g_engine[0].u_dut.pick_valid) begin
      nak_pick_cycle = cycle;
    end
    if (g_engine[0].u_dut.ack_event_valid && g_engine[0].u_dut.ack_event_type == 3'd1
        && (g_engine[0].u_dut.stage1_valid || g_engine[0].u_dut.stamped_valid)) begin
      nak_in_stages++;
    end
  end

  task automatic phase_nak_while_stamping();
    longint replays_before;
    int     replayed;
    start_phase("nak while stamping");
    nak_in_stages = 0;
    replayed = 0;
    responder_hold = 1'b1;
    for (int offset = 0; offset < 5; offset++) begin
      nak_pick_cycle = -1;
      replays_before = stat[0][STAT_REPLAYS];
      send(0, 4'd0, 1);
      while (nak_pick_cycle < 0) begin
        @(posedge clk);
      end
      repeat (offset) @(posedge clk);
      ack_line[0].push_back('{cycle, make_ack(ENGINE_ID[0], 4'd0, 3'd1, 1'b0, sent_max[0][0] + 10'(sent_valid[0][0] ? 1 : 0) - 10'd1, 10'd0)});
      repeat (40) @(posedge clk);
      replayed += int'(stat[0][STAT_REPLAYS] - replays_before);
      $display("nak at %0d cycles after the pick: %0d replays", offset, stat[0][STAT_REPLAYS] - replays_before);
    end
    responder_hold = 1'b0;
    drain(3000);
    check_clean("nak while stamping");
    check($sformatf("nak while stamping: %0d naks checked while the flit was stamped", nak_in_stages), nak_in_stages >= 1);
    check($sformatf("nak while stamping: %0d replays, each compared", replayed), replayed >= 3 && replays_compared >= replayed);
  endtask

  // an ack that advances a window near its timer's expiry: a replay from the new base waits a whole
  // RETX_TIME (40 ticks, 80 cycles), and only a replay already started may begin at the old base
  int ack_timer_early;
  int ack_timer_old_base;
  int ack_timer_new_base;

  task automatic ack_near_timeout(input bit behind_replay, input int offset);
    logic [9:0] first;
    longint     first_cycle;
    longint     ack_cycle;
    if (behind_replay) begin
      start_phase($sformatf("ack %0d cycles after the first flit, behind a replay", offset));
    end else begin
      start_phase($sformatf("ack %0d cycles after the first flit", offset));
    end
    retx_time = 12'd40;
    responder_hold = 1'b1;
    if (behind_replay) begin
      send(0, 4'd0, 30);
      while (source_left[0] > 0) begin
        @(posedge clk);
      end
    end
    send(0, 4'd1, 4);
    while (!sent_valid[0][1] || 10'(sent_max[0][1] - first_seq[0][1]) != 10'd3) begin
      @(posedge clk);
    end
    first = first_seq[0][1];
    first_cycle = first_send_cycle[0][1];
    while (cycle < first_cycle + offset) begin
      @(posedge clk);
    end
    ack_sample_cycle[0] = -1;
    ack_line[0].push_back('{cycle, make_ack(ENGINE_ID[0], 4'd1, 3'd0, 1'b0, first + 10'd1, 10'd0)});
    while (ack_sample_cycle[0] < 0) begin
      @(posedge clk);
    end
    ack_cycle = ack_sample_cycle[0];
    repeat (120) @(posedge clk);
    foreach (replay_runs[i]) begin
      if (replay_runs[i].e == 0 && replay_runs[i].dest == 4'd1 && replay_runs[i].cycle > ack_cycle) begin
        if (replay_runs[i].seq == first) begin
          ack_timer_old_base++;
        end else if (replay_runs[i].seq == first + 10'd2 && replay_runs[i].cycle - ack_cycle >= 2 * 40 - 2) begin
          ack_timer_new_base++;
        end else begin
          ack_timer_early++;
          $display("replay from %0d at %0d cycles after the ack of %0d", replay_runs[i].seq, replay_runs[i].cycle - ack_cycle, first + 10'd1);
        end
      end
    end
    responder_hold = 1'b0;
    drain(3000);
    retx_time = 12'd128;
    check_clean($sformatf("ack near timeout %0d", offset));
  endtask

  task automatic phase_ack_near_timeout();
    ack_timer_early = 0;
    ack_timer_old_base = 0;
    ack_timer_new_base = 0;
    for (int offset = 70; offset <= 86; offset++) begin
      ack_near_timeout(1'b0, offset);
    end
    check($sformatf("ack at the expiry: %0d early replays, %0d from the old base, %0d after RETX_TIME",
                    ack_timer_early, ack_timer_old_base, ack_timer_new_base),
          ack_timer_early == 0 && ack_timer_old_base > 0 && ack_timer_new_base > 0);
    ack_timer_early = 0;
    ack_timer_old_base = 0;
    ack_timer_new_base = 0;
    for (int offset = 72; offset <= 100; offset += 2) begin
      ack_near_timeout(1'b1, offset);
    end
    check($sformatf("ack while the timer replay waits: %0d early replays, %0d from the old base, %0d after RETX_TIME",
                    ack_timer_early, ack_timer_old_base, ack_timer_new_base),
          ack_timer_early == 0 && ack_timer_old_base > 0 && ack_timer_new_base > 0);
  endtask

  // a nak not-ready: the replay from its number starts after BACK_OFF ticks (64, 128 cycles), not after a timeout
  task automatic phase_not_ready_replay();
    longint     nak_cycle;
    logic [9:0] nak_number;
    longint     replay_cycle;
    start_phase("nak not-ready, replay after the back-off");
    nak_cycle = -1;
    replay_cycle = -1;
    send(0, ENGINE_ID[1], 100);
    repeat (30) @(posedge clk);
    sink_stall[1] = 1'b1;
    while (nak_cycle < 0) begin
      @(posedge clk);
      if (r2e_ack_valid[0] && r2e_ack[0][14:12] == 3'd2) begin
        nak_cycle = cycle;
        nak_number = r2e_ack[0][25:16];
      end
    end
    sink_stall[1] = 1'b0;
    drain(5000);
    foreach (replay_runs[i]) begin
      if (replay_cycle < 0 && replay_runs[i].e == 0 && replay_runs[i].seq == nak_number && replay_runs[i].cycle > nak_cycle) begin
        replay_cycle = replay_runs[i].cycle;
      end
    end
    $display("FIGURE cycles_not_ready_to_replay %0d", replay_cycle - nak_cycle);
    check_clean("not-ready replay");
    check($sformatf("not-ready replay: from %0d, %0d cycles after the nak not-ready, within 128 to 144", nak_number,
                    replay_cycle - nak_cycle),
          replay_cycle >= nak_cycle + 128 && replay_cycle <= nak_cycle + 144);
    check_counter("not-ready replay", 0, STAT_TIMEOUTS, 0);
    check_counter("not-ready replay", 0, STAT_REPLAYS, 1);
    check($sformatf("not-ready replay: %0d fifo drops", stat[1][STAT_FIFO_DROPS]), stat[1][STAT_FIFO_DROPS] >= 1);
  endtask

  // a NAK owed while the router grants no ack credit: flit x is lost, x + 1 opens a gap, the
  // timer's replay delivers x and x + 1, and only then do ack credits return; the NAK carries
  // expected[s] as it is when sent (x + 2), so the sender replays nothing
  task automatic phase_nak_after_ack_stall();
    logic [9:0] first;
    logic [9:0] nak_seq;
    bit         nak_seen;
    int         record_start;
    longint     replays_at_release;
    longint     drops_at_release;
    start_phase("nak held back by an ack lane without credit");
    retx_time = 12'd4095;
    ack_credit_hold[1] = 1'b1;
    // 32 flits at full rate take the eight ack credits of engine 1
    send(0, ENGINE_ID[1], 32);
    while (delivered[0] < 32) begin
      @(posedge clk);
    end
    repeat (40) @(posedge clk);
    check("stale nak: engine 1 holds no ack credit after 32 flits", g_engine[1].u_dut.u_ack_gen.credits == 4'd0);
    first = first_seq[0][ENGINE_ID[1]];
    data_fault_active = 1'b1;
    data_fault_drop = 1'b1;
    data_fault_source = 0;
    data_fault_seq = 10'd32;
    send(0, ENGINE_ID[1], 2);
    while (stat[1][STAT_SEQ_DROPS] == 0) begin
      @(posedge clk);
    end
    check("stale nak: flit x was lost and x + 1 dropped as a gap", !data_fault_active && stat[1][STAT_SEQ_DROPS] == 1);
    // the timer replays x and x + 1, which are delivered while the nak still waits
    retx_time = 12'd40;
    while (delivered[0] < 34) begin
      @(posedge clk);
    end
    retx_time = 12'd4095;
    repeat (20) @(posedge clk);
    replays_at_release = stat[0][STAT_REPLAYS];
    drops_at_release = stat[1][STAT_SEQ_DROPS];
    record_start = ack_record[1].size();
    ack_credit_hold[1] = 1'b0;
    repeat (200) @(posedge clk);
    nak_seen = 1'b0;
    nak_seq = '0;
    for (int i = record_start; i < ack_record[1].size(); i++) begin
      if (!nak_seen && ack_record[1][i].ack[14:12] == 3'd1 && ack_record[1][i].ack[3:0] == ENGINE_ID[0]) begin
        nak_seen = 1'b1;
        nak_seq = ack_record[1][i].ack[25:16];
      end
    end
    check($sformatf("stale nak: the nak sent when credits return carries %0d, expected[s] then is %0d",
                    nak_seq, first + 10'd34),
          nak_seen && nak_seq == first + 10'd34);
    check($sformatf("stale nak: no replay after the nak (%0d replays, %0d drops at the receiver)",
                    stat[0][STAT_REPLAYS] - replays_at_release, stat[1][STAT_SEQ_DROPS] - drops_at_release),
          stat[0][STAT_REPLAYS] == replays_at_release && stat[1][STAT_SEQ_DROPS] == drops_at_release);
    drain(3000);
    retx_time = 12'd128;
    check_clean("stale nak");
    check_counter("stale nak", 0, STAT_BAD_ACKS, 0);
  endtask

  // ACK_COUNT 31 and ACK_DELAY 29 ticks, 32 in-order flits on consecutive cycles: the ACK of
  // the 31st leaves in the cycle of the 32nd delivery, and the 32nd is acknowledged ACK_DELAY
  // ticks (58 cycles) after its delivery
  task automatic phase_ack_count_31();
    logic [9:0] first;
    longint     arrival_first;
    longint     delivery_last;
    longint     ack_31_cycle;
    longint     ack_32_cycle;
    int         acks;
    start_phase("ACK_COUNT 31, the flit after the counted one");
    ack_count = 5'd31;
    ack_delay = 8'd29;
    retx_time = 12'd4095;
    repeat (4) @(posedge clk);
    send(0, ENGINE_ID[1], 32);
    while (delivered[0] < 32) begin
      @(posedge clk);
    end
    repeat (300) @(posedge clk);
    first = first_seq[0][ENGINE_ID[1]];
    arrival_first = r2e_cycle[1][0];
    delivery_last = out_cycle[1][31];
    check($sformatf("ack count 31: the 32 flits reach engine 1 on consecutive cycles (%0d cycles)",
                    r2e_cycle[1][31] - arrival_first),
          r2e_cycle[1].size() == 32 && r2e_cycle[1][31] - arrival_first == 31);
    ack_31_cycle = -1;
    ack_32_cycle = -1;
    acks = 0;
    foreach (ack_record[1][i]) begin
      if (ack_record[1][i].ack[14:12] == 3'd0 && ack_record[1][i].ack[3:0] == ENGINE_ID[0]) begin
        acks++;
        if (ack_record[1][i].ack[25:16] == first + 10'd30) begin
          ack_31_cycle = ack_record[1][i].due;
        end
        if (ack_record[1][i].ack[25:16] == first + 10'd31) begin
          ack_32_cycle = ack_record[1][i].due;
        end
      end
    end
    check($sformatf("ack count 31: ACK of the 31st flit sent (cycle %0d)", ack_31_cycle), ack_31_cycle > 0);
    check($sformatf("ack count 31: ACK of the 32nd flit %0d cycles after its delivery, ACK_DELAY 29 ticks is 58 cycles",
                    ack_32_cycle < 0 ? -1 : ack_32_cycle - delivery_last),
          ack_32_cycle > 0 && ack_32_cycle - delivery_last >= 56 && ack_32_cycle - delivery_last <= 64);
    check($sformatf("ack count 31: two ACKs for 32 flits (%0d)", acks), acks == 2);
    check_counter("ack count 31", 0, STAT_TIMEOUTS, 0);
    ack_count = 5'd4;
    ack_delay = 8'd16;
    retx_time = 12'd128;
    drain(3000);
    check_clean("ack count 31");
  endtask

  // after a core reset engine 0 waits for a SYNC-ACK from destination index 3 (id 4), which does
  // not come; with RETX_TIME 200 ticks (400 cycles) its SYNC is repeated every 400 cycles from
  // the start of the wait, whatever acks arrive from that peer meanwhile: a NAK not-ready(0)
  // 40 cycles after the reset ends, or a NAK(0) every 100 ticks
  task automatic sync_repeat_while_acks(input bit not_ready);
    longint     release_cycle;
    longint     times [$];
    int         intervals_bad;
    int         record_start;
    string      name;
    name = not_ready ? "sync repeat after a nak not-ready" : "sync repeat with a nak every 100 ticks";
    start_phase(name);
    retx_time = 12'd200;
    back_off = 12'd64;
    responder_silent[0][4] = 1'b1;
    repeat (4) @(posedge clk);
    record_start = ack_record[0].size();
    rst_n[0] = 1'b0;
    source_presenting[0] = 1'b0;
    repeat (10) @(posedge clk);
    #1;
    epoch[0] = epoch[0] + 10'd1;
    rst_n[0] = 1'b1;
    credit_pending[0] = ROUTER_CREDITS;
    ack_credit_pending[0] = 8;
    release_cycle = cycle;
    for (int k = 0; k < 7; k++) begin
      while (cycle < release_cycle + 40 + 200 * k) begin
        @(posedge clk);
      end
      if (k == 0 || !not_ready) begin
        ack_line[0].push_back('{cycle, make_ack(ENGINE_ID[0], 4'd4, not_ready ? 3'd2 : 3'd1, 1'b0, 10'd0, 10'd0)});
      end
    end
    while (cycle < release_cycle + 1400) begin
      @(posedge clk);
    end
    for (int i = record_start; i < ack_record[0].size(); i++) begin
      if (ack_record[0][i].ack[14:12] == 3'd3 && ack_record[0][i].ack[3:0] == 4'd4 && ack_record[0][i].due > release_cycle) begin
        times.push_back(ack_record[0][i].due);
      end
    end
    // the first SYNC may wait behind the engine's SYNCs to other destinations, while the timer
    // counts from the start of the wait, so the first repeat is timed from the reset's end
    intervals_bad = 0;
    for (int i = 1; i < times.size(); i++) begin
      longint since;
      since = (i == 1) ? times[i] - release_cycle : times[i] - times[i-1];
      $display("SYNC to id 4: repeat %0d, %0d cycles after the %s", i, since, (i == 1) ? "reset end" : "SYNC before");
      if (since < 400 || since > 408) begin
        intervals_bad++;
      end
    end
    check($sformatf("%s: %0d SYNCs to destination 3 in 700 ticks, the first %0d cycles after the reset",
                    name, times.size(),
                    times.size() == 0 ? -1 : times[0] - release_cycle),
          times.size() == 4 && times[0] - release_cycle <= 8);
    check($sformatf("%s: every repeat after RETX_TIME (400 to 408 cycles), %0d intervals differ",
                    name, intervals_bad),
          times.size() > 1 && intervals_bad == 0);
    check_counter(name, 0, STAT_BAD_ACKS, 0);
    check_counter(name, 0, STAT_REPLAYS, 0);
    // the peer answers again, and the next SYNC links the pair
    responder_silent[0][4] = 1'b0;
    repeat (500) @(posedge clk);
    check({name, ": destination 3 linked once the peer answers"}, g_engine[0].u_dut.wait_sync[3] == 1'b0);
    retx_time = 12'd128;
  endtask

  task automatic phase_sync_repeat_while_acks();
    sync_repeat_while_acks(1'b1);
    sync_repeat_while_acks(1'b0);
  endtask

  // expiries of each destination's retransmit timer of engine 0, from its timeout outputs, and
  // those in a cycle after the start of a replay of the same destination, while it reads
  longint timer_expiries [8];
  longint expiries_in_own_replay [8];

  always @(negedge clk) begin
    for (int d = 0; d < 8; d++) begin
      if (g_engine[0].u_dut.timeout[d]) begin
        timer_expiries[d]++;
        if (g_engine[0].u_dut.u_replay.active && g_engine[0].u_dut.u_replay.dest == 3'(d)) begin
          expiries_in_own_replay[d]++;
        end
      end
    end
  end

  // the peers of destination indexes 2 (id 2) and 5 (id 8) answer nothing; 32 flits are
  // outstanding to id 2 and 4 to id 8, and RETX_TIME is 8 ticks (16 cycles), shorter than the
  // 32 cycles of a whole window's replay: the timer of a destination is held while its replay
  // runs, so every replay of id 2 is whole and the replays of id 8 are served between them
  task automatic phase_replay_longer_than_timer();
    longint start_cycle;
    longint timeouts_before;
    longint expiries_before [8];
    longint own_before [8];
    longint flits_before [2];
    int     runs [2];
    longint flits [2];
    longint expiries [2];
    longint own [2];
    logic [3:0] ids [2];
    int         indexes [2];
    start_phase("replays longer than RETX_TIME to two destinations");
    ids = '{4'd2, 4'd8};
    indexes = '{2, 5};
    retx_time = 12'd4095;
    responder_hold_dest[0][ids[0]] = 1'b1;
    responder_hold_dest[0][ids[1]] = 1'b1;
    send(0, ids[0], 32);
    while (new_sends[0][ids[0]] < 32) begin
      @(posedge clk);
    end
    send(0, ids[1], 4);
    while (new_sends[0][ids[1]] < 4) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    check("replay longer than the timer: 32 and 4 flits outstanding",
          10'(sent_max[0][ids[0]] - first_seq[0][ids[0]]) == 10'd31 && 10'(sent_max[0][ids[1]] - first_seq[0][ids[1]]) == 10'd3);
    start_cycle = cycle;
    timeouts_before = stat[0][STAT_TIMEOUTS];
    for (int d = 0; d < 8; d++) begin
      expiries_before[d] = timer_expiries[d];
      own_before[d] = expiries_in_own_replay[d];
    end
    for (int i = 0; i < 2; i++) begin
      flits_before[i] = replayed_flits[0][ids[i]];
    end
    retx_time = 12'd8;
    repeat (2000) @(posedge clk);
    // no timer expires from here on, and the replays already requested finish
    retx_time = 12'd4095;
    repeat (200) @(posedge clk);
    for (int i = 0; i < 2; i++) begin
      runs[i] = 0;
      foreach (replay_runs[j]) begin
        if (replay_runs[j].e == 0 && replay_runs[j].dest == ids[i] && replay_runs[j].cycle > start_cycle) begin
          runs[i]++;
        end
      end
      flits[i] = replayed_flits[0][ids[i]] - flits_before[i];
      expiries[i] = timer_expiries[indexes[i]] - expiries_before[indexes[i]];
      own[i] = expiries_in_own_replay[indexes[i]] - own_before[indexes[i]];
    end
    $display("replay longer than the timer: id 2 %0d replays of %0d flits, %0d expiries; id 8 %0d replays of %0d flits, %0d expiries; TIMEOUTS %0d",
             runs[0], flits[0], expiries[0], runs[1], flits[1], expiries[1], stat[0][STAT_TIMEOUTS] - timeouts_before);
    check($sformatf("replay longer than the timer: destination 5 (id 8) replayed %0d times, after each replay of destination 2 (%0d)",
                    runs[1], runs[0]),
          runs[1] >= 10 && runs[1] >= runs[0] - 1 && flits[1] == 4 * runs[1]);
    check($sformatf("replay longer than the timer: each of the %0d replays of destination 2 sends all 32 flits (%0d flits)",
                    runs[0], flits[0]),
          runs[0] >= 10 && flits[0] == 32 * runs[0]);
    check($sformatf("replay longer than the timer: destination 2's timer expires once per replay (%0d expiries, %0d replays)",
                    expiries[0], runs[0]),
          expiries[0] == runs[0]);
    check($sformatf("replay longer than the timer: no timer expires while its own replay reads (%0d and %0d expiries)",
                    own[0], own[1]),
          own[0] == 0 && own[1] == 0);
    // destination 5's timer counts on while its request waits behind destination 2's replay
    check($sformatf("replay longer than the timer: every replay of destination 5 follows an expiry (%0d expiries, %0d replays)",
                    expiries[1], runs[1]),
          expiries[1] >= runs[1]);
    check($sformatf("replay longer than the timer: TIMEOUTS counts %0d, the expiries of both timers are %0d",
                    stat[0][STAT_TIMEOUTS] - timeouts_before, expiries[0] + expiries[1]),
          stat[0][STAT_TIMEOUTS] - timeouts_before == expiries[0] + expiries[1]);
    check_counter("replay longer than the timer", 0, STAT_BAD_ACKS, 0);
    responder_hold_dest[0][ids[0]] = 1'b0;
    responder_hold_dest[0][ids[1]] = 1'b0;
    drain(3000);
    retx_time = 12'd128;
    check_clean("replay longer than the timer");
  endtask

  // both engines leave a core reset together and engine 1's reset SYNC is lost; engine 0 links
  // at 512 and sends five beats that are slow on the data lane (300 cycles); engine 1's repeated
  // reset SYNC makes engine 0 drop its window and send the SYNC of its next session, which
  // engine 1 takes as new, so the five old flits fall outside both windows and every beat taken
  // after the resync is delivered once
  task automatic phase_power_on_race();
    int         peer1;
    int         serial_old;
    int         new_delivered;
    int         old_delivered;
    int         record_start;
    bit         drop_sync_seen;
    logic [9:0] drop_sync_tag;
    logic [9:0] drop_sync_seq;
    longint     limit;
    start_phase("power-on race: a lost reset SYNC and old flits on a slow data lane");
    peer1 = peer_index(ENGINE_ID[0], ENGINE_ID[1]);
    allow_skip = 1'b1;
    rst_n[0] = 1'b0;
    rst_n[1] = 1'b0;
    source_presenting[0] = 1'b0;
    source_presenting[1] = 1'b0;
    repeat (10) @(posedge clk);
    #1;
    ack_fault_active = 1'b1;
    ack_fault_drop = 1'b1;
    ack_fault_any = 1'b1;
    ack_fault_source = 1;
    ack_fault_type = 3'd3;
    ack_fault_left = 1;
    record_start = ack_record[0].size();
    epoch[0] = epoch[0] + 10'd1;
    epoch[1] = epoch[1] + 10'd1;
    rst_n[0] = 1'b1;
    rst_n[1] = 1'b1;
    for (int e = 0; e < 2; e++) begin
      credit_pending[e] = ROUTER_CREDITS;
      ack_credit_pending[e] = 8;
    end
    @(posedge clk);
    while (g_engine[0].u_dut.wait_sync[peer1]) begin
      @(posedge clk);
    end
    data_extra_delay[0] = 300;
    send(0, ENGINE_ID[1], 5);
    while (new_sends[0][ENGINE_ID[1]] < 5) begin
      @(posedge clk);
    end
    data_extra_delay[0] = 0;
    serial_old = serial;
    check($sformatf("power-on race: engine 1's reset SYNC lost, engine 0 linked at %0d and sent five beats", first_seq[0][ENGINE_ID[1]]),
          !ack_fault_active && first_seq[0][ENGINE_ID[1]] == 10'd512 && g_engine[1].u_dut.wait_sync[peer_index(ENGINE_ID[1], ENGINE_ID[0])]);
    // engine 1's repeated reset SYNC makes engine 0 drop its window of five
    limit = cycle + 1000;
    while (stat[0][STAT_LOST_FLITS] == 0 && cycle < limit) begin
      @(posedge clk);
    end
    repeat (2) @(posedge clk);
    check_counter("power-on race", 0, STAT_LOST_FLITS, 5);
    // engine 0 links again, then takes four new beats
    while (g_engine[0].u_dut.wait_sync[peer1] && cycle < limit) begin
      @(posedge clk);
    end
    send(0, ENGINE_ID[1], 4);
    drain(3000);
    new_delivered = 0;
    old_delivered = 0;
    foreach (delivered_serials[0][i]) begin
      if (int'(delivered_serials[0][i]) > serial_old) begin
        new_delivered++;
      end else begin
        old_delivered++;
      end
    end
    drop_sync_seen = 1'b0;
    drop_sync_tag = '0;
    drop_sync_seq = '0;
    for (int i = record_start; i < ack_record[0].size(); i++) begin
      if (!drop_sync_seen && ack_record[0][i].ack[14:12] == 3'd3 && !ack_record[0][i].ack[15] && ack_record[0][i].ack[3:0] == ENGINE_ID[1]) begin
        drop_sync_seen = 1'b1;
        drop_sync_seq = ack_record[0][i].ack[25:16];
        drop_sync_tag = ack_record[0][i].ack[35:26];
      end
    end
    check($sformatf("power-on race: the SYNC of the window drop carries seq %0d and tag %0d, SYNC_EPOCH %0d with bit 9 inverted",
                    drop_sync_seq, drop_sync_tag, epoch[0]),
          drop_sync_seen && drop_sync_seq == 10'd517 && drop_sync_tag == (epoch[0] ^ 10'h200));
    check($sformatf("power-on race: the four beats taken after the resync are delivered once (%0d)", new_delivered),
          new_delivered == 4 && delivery_errors == 0);
    check($sformatf("power-on race: the five flits from before the resync fall outside engine 1's window (%0d delivered, SEQ_DROPS %0d)",
                    old_delivered, stat[1][STAT_SEQ_DROPS]),
          old_delivered == 0 && stat[1][STAT_SEQ_DROPS] == 5);
    check_clean("power-on race");
    check_counter("power-on race", 0, STAT_BAD_ACKS, 0);
  endtask

  // the peer resets while the engine waits for its SYNC-ACK: engine 0 leaves a reset and the
  // SYNC-ACK of engine 1 is lost, so engine 0 waits; engine 1 resets and its reset SYNC is lost;
  // engine 0's repeated SYNC reaches engine 1, which takes it as new and answers 512; engine 0
  // sends five beats slow on the data lane, and then engine 1's repeated reset SYNC makes engine 0
  // drop its window: the SYNC of the next session must be new to engine 1
  task automatic phase_peer_reset_while_waiting();
    int         peer0;
    int         peer1;
    int         serial_old;
    int         new_delivered;
    int         old_delivered;
    int         record_start;
    bit         drop_sync_seen;
    logic [9:0] drop_sync_tag;
    longint     reset_cycle;
    longint     limit;
    start_phase("peer reset while the engine waits for its SYNC-ACK");
    peer0 = peer_index(ENGINE_ID[0], ENGINE_ID[1]);
    peer1 = peer_index(ENGINE_ID[1], ENGINE_ID[0]);
    allow_skip = 1'b1;
    ack_fault_active = 1'b1;
    ack_fault_drop = 1'b1;
    ack_fault_any = 1'b1;
    ack_fault_source = 1;
    ack_fault_type = 3'd4;
    ack_fault_left = 1;
    reset_engine(0, 10);
    reset_cycle = cycle;
    limit = cycle + 200;
    while ((ack_fault_active || g_engine[1].u_dut.wait_sync[peer1]) && cycle < limit) begin
      @(posedge clk);
    end
    check("peer reset while waiting: engine 1's SYNC-ACK lost, engine 1 linked and engine 0 still waiting",
          !ack_fault_active && !g_engine[1].u_dut.wait_sync[peer1] && g_engine[0].u_dut.wait_sync[peer0]);
    while (cycle < reset_cycle + 100) begin
      @(posedge clk);
    end
    ack_fault_active = 1'b1;
    ack_fault_type = 3'd3;
    ack_fault_left = 1;
    record_start = ack_record[0].size();
    reset_engine(1, 10);
    limit = cycle + 400;
    while (g_engine[0].u_dut.wait_sync[peer0] && cycle < limit) begin
      @(posedge clk);
    end
    check($sformatf("peer reset while waiting: engine 1's reset SYNC lost, engine 0 linked at %0d", g_engine[0].u_dut.window_base[peer0]),
          !ack_fault_active && !g_engine[0].u_dut.wait_sync[peer0] && g_engine[0].u_dut.window_base[peer0] == 10'd512);
    data_extra_delay[0] = 300;
    send(0, ENGINE_ID[1], 5);
    while (new_sends[0][ENGINE_ID[1]] < 5) begin
      @(posedge clk);
    end
    data_extra_delay[0] = 0;
    serial_old = serial;
    limit = cycle + 1000;
    while (stat[0][STAT_LOST_FLITS] == 0 && cycle < limit) begin
      @(posedge clk);
    end
    repeat (2) @(posedge clk);
    check_counter("peer reset while waiting", 0, STAT_LOST_FLITS, 5);
    while (g_engine[0].u_dut.wait_sync[peer0] && cycle < limit) begin
      @(posedge clk);
    end
    send(0, ENGINE_ID[1], 4);
    drain(3000);
    new_delivered = 0;
    old_delivered = 0;
    foreach (delivered_serials[0][i]) begin
      if (int'(delivered_serials[0][i]) > serial_old) begin
        new_delivered++;
      end else begin
        old_delivered++;
      end
    end
    drop_sync_seen = 1'b0;
    drop_sync_tag = '0;
    for (int i = record_start; i < ack_record[0].size(); i++) begin
      if (!drop_sync_seen && ack_record[0][i].ack[14:12] == 3'd3 && !ack_record[0][i].ack[15] && ack_record[0][i].ack[3:0] == ENGINE_ID[1]) begin
        drop_sync_seen = 1'b1;
        drop_sync_tag = ack_record[0][i].ack[35:26];
      end
    end
    check($sformatf("peer reset while waiting: the SYNC of the window drop carries tag %0d, SYNC_EPOCH %0d with bit 9 inverted",
                    drop_sync_tag, epoch[0]),
          drop_sync_seen && drop_sync_tag == (epoch[0] ^ 10'h200));
    check($sformatf("peer reset while waiting: the four beats taken after the resync are delivered once (%0d)", new_delivered),
          new_delivered == 4 && delivery_errors == 0);
    check($sformatf("peer reset while waiting: the five flits from before the resync fall outside engine 1's window (%0d delivered, SEQ_DROPS %0d)",
                    old_delivered, stat[1][STAT_SEQ_DROPS]),
          old_delivered == 0 && stat[1][STAT_SEQ_DROPS] == 5);
    check_clean("peer reset while waiting");
  endtask

  initial begin
    rst_n[0] = 1'b0;
    rst_n[1] = 1'b0;
    ctl_phase = 1'b0;
    epoch[0] = 10'd0;
    epoch[1] = 10'd0;
    retx_time = 12'd128;
    back_off = 12'd64;
    ack_delay = 8'd16;
    ack_count = 5'd4;
    in_reset_ready_seen = 1'b0;
    local_reset_n[0] = 1'b0;
    local_reset_n[1] = 1'b0;
    for (int e = 0; e < 2; e++) begin
      clu_in_tvalid[e] = 1'b0;
      clu_in_tdata[e] = '0;
      clu_out_tready[e] = 1'b1;
      r2e_valid[e] = 1'b0;
      r2e_ack_valid[e] = 1'b0;
      r2e_flit[e] = '0;
      r2e_ack[e] = '0;
      e2r_credit[e] = 1'b0;
      e2r_ack_credit[e] = 1'b0;
      ft_in[e] = {8{$urandom()}};
    end
    clear_model();

    phase_full_rate_one();
    phase_full_rate_several();
    phase_latency();
    phase_room_broken();
    phase_shared_queue();
    phase_crc_error();
    phase_lost_acks();
    phase_back_off_gap();
    phase_reset_one();
    check("reset: no transfer accepted or sent during reset", !in_reset_ready_seen);
    phase_drops_and_bad_acks();
    phase_receiver_reset_with_copies();
    phase_sync_overtakes_copy();
    phase_sync_overtaken_by_data();
    phase_timeout_while_stamping();
    phase_nak_while_stamping();
    phase_ack_near_timeout();
    phase_not_ready_replay();
    phase_nak_after_ack_stall();
    phase_ack_count_31();
    phase_sync_repeat_while_acks();
    phase_replay_longer_than_timer();
    phase_power_on_race();
    phase_peer_reset_while_waiting();
    check("reset: no transfer accepted or sent while an engine's logic is in reset", !in_reset_ready_seen);
    check("feedthrough: buffered copies", ft_out_i2r[0] == ft_in[0] && ft_out_r2e[1] == ~ft_in[1]);
    check("scan outputs tied low", scan_out[0] == 8'h00 && scan_out[1] == 8'h00);
    check($sformatf("room: destinations on one queue have equal room bits in every cycle (%0d bits differ)", room_splits),
          room_splits == 0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2000000000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end
endmodule

