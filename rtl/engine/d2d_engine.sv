module d2d_engine #(
  parameter int NUM_INJ_QUEUES = 3
) (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         ctl_phase,

  input  logic [1:0]   eng_index,
  input  logic [3:0]   chiplet_id,
  input  logic [4:0]   cfg_ack_count,
  input  logic [7:0]   cfg_ack_delay,
  input  logic [11:0]  cfg_retx_time,
  input  logic [11:0]  cfg_back_off,
  input  logic [9:0]   sync_epoch,
  input  logic         tick,

  output logic [15:0]  stat_crc_errors,
  output logic [15:0]  stat_ack_crc_errors,
  output logic [15:0]  stat_seq_drops,
  output logic [15:0]  stat_replays,
  output logic [15:0]  stat_timeouts,
  output logic [15:0]  stat_lost_flits,
  output logic [15:0]  stat_bad_acks,
  output logic [15:0]  stat_fifo_drops,
  output logic [15:0]  stat_cluster_drops,

  input  logic [511:0] clu_in_tdata,
  input  logic         clu_in_tvalid,
  output logic         clu_in_tready,
  input  logic         clu_in_tlast,
  output logic [7:0]   clu_in_room,
  output logic [511:0] clu_out_tdata,
  output logic         clu_out_tvalid,
  input  logic         clu_out_tready,

  output logic [511:0] e2r_flit,
  output logic         e2r_valid,
  input  logic         e2r_credit,
  input  logic [511:0] r2e_flit,
  input  logic         r2e_valid,
  output logic [63:0]  e2r_ack,
  output logic         e2r_ack_valid,
  input  logic         e2r_ack_credit,
  input  logic [63:0]  r2e_ack,
  input  logic         r2e_ack_valid,

  input  logic [255:0] ft_i2r_in,
  output logic [255:0] ft_i2r_out,
  input  logic [255:0] ft_r2e_in,
  output logic [255:0] ft_r2e_out,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);
  logic            local_reset_n;
  logic            tick_now;
  logic [9:0]      epoch;
  logic [11:0]     retx_limit;
  logic [11:0]     back_off_limit;
  logic [4:0]      ack_count_limit;
  logic [7:0]      ack_delay_limit;
  logic            credit_returned;
  logic [5:0]      credits;
  logic            credit_available;
  logic            stamp_advance;
  logic            stamped_send;

  logic            pick_enable;
  logic            pick_valid;
  logic [2:0]      pick_dest;
  logic [7:0]      pick_dest_decoded;
  logic [9:0]      pick_seq;
  logic [463:0]    pick_image;
  logic            cluster_drop;

  logic            stage1_valid;
  logic            stamped_valid;
  logic [2:0]      stamped_dest;
  logic [511:0]    stamped_flit;

  logic [7:0][9:0] window_base;
  logic [7:0][9:0] window_next;
  logic [7:0]      dest_eligible;
  logic [7:0]      window_holds_flits;
  logic [7:0]      replay_hold;
  logic [7:0]      replay_request;
  logic [7:0]      window_advanced;
  logic [7:0]      wait_sync;
  logic [7:0]      sync_reset_flag;
  logic [7:0]      sync_send;
  logic [7:0][9:0] sync_tag;
  logic            window_bad_ack;
  logic [7:0]      timeout;
  logic [7:0]      timer_due;
  logic [7:0]      timeout_seen;
  logic [5:0]      lost_flits;
  logic [3:0]      timeout_count;

  logic            replay_busy;
  logic            replay_start_valid;
  logic [7:0]      replay_running;
  logic            read_valid;
  logic [7:0]      read_address;
  logic            read_data_valid;
  logic            read_register_valid;
  logic [511:0]    sram_read_data;
  logic [511:0]    read_register;
  logic            read_clk;

  logic            sram_enable;
  logic [7:0]      sram_address;
  logic            output_enable;
  logic            output_clk;

  logic            checked_valid;
  logic            checked_good;
  logic [3:0]      checked_source;
  logic [511:0]    checked_flit;
  logic            fifo_write;
  logic            fifo_full;
  logic [2:0]      fifo_count;
  logic [2:0]      fifo_count_next;
  logic            fifo_pop;
  logic [7:0][9:0] expected;
  logic            deliver_valid;
  logic [2:0]      deliver_peer;
  logic            nak_valid;
  logic            nak_not_ready;
  logic [2:0]      nak_peer;
  logic            copy_ack_valid;
  logic [2:0]      copy_ack_peer;
  logic            sync_ack_valid;
  logic [7:0]      sync_ack_peer_decoded;
  logic [9:0]      sync_ack_tag;
  logic            sync_restart_valid;
  logic [2:0]      sync_restart_peer;
  logic [7:0]      sync_restart_peer_decoded;
  logic            sync_new_valid;
  logic            crc_error;
  logic            seq_drop;
  logic            fifo_drop;

  logic            ack_event_valid;
  logic [2:0]      ack_event_type;
  logic [2:0]      ack_event_peer;
  logic [7:0]      ack_event_peer_decoded;
  logic [9:0]      ack_event_seq;
  logic [9:0]      ack_event_tag;
  logic            ack_event_reset_flag;
  logic            nak_arrived;
  logic            ack_crc_error;
  logic            ack_header_bad;

  // local reset
  // one flop from the port; the cluster port outputs are registered from the port's reset
  always_ff @(posedge clk) begin
    local_reset_n <= rst_sync_n;
  end

  // timebase tick in a phase cycle
  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      tick_now <= 1'b0;
    end else begin
      tick_now <= ctl_phase && tick;
    end
  end

  // the epoch only changes in a core reset, and a sync is never sent in the first cycle after one
  always_ff @(posedge clk) begin
    epoch <= sync_epoch;
  end

  // configuration, held in the core domain; a zero reads as one where the register says so
  always_ff @(posedge clk) begin
    retx_limit <= (cfg_retx_time == 12'd0) ? 12'd1 : cfg_retx_time;
    back_off_limit <= cfg_back_off;
    ack_count_limit <= (cfg_ack_count == 5'd0) ? 5'd1 : cfg_ack_count;
    ack_delay_limit <= (cfg_ack_delay == 8'd0) ? 8'd1 : cfg_ack_delay;
  end

  // data credits towards the router, taken when a stamped flit goes out and at each replay read
  // a returned credit is registered and usable in the next cycle, so a credit comes back to the
  // output register in four cycles, which the router's four credits cover at one flit per cycle
  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      credit_returned <= 1'b0;
      credits <= '0;
    end else begin
      credit_returned <= e2r_credit;
      credits <= credits + 6'(credit_returned) - 6'(stamped_send || read_valid);
    end
  end

  assign credit_available = (credits != 6'd0) || credit_returned;
  assign stamped_send = stamped_valid && credit_available;

  // the stamp stages move unless the stamped flit waits for a credit
  // a replay read and a stamped flit never meet: a replay starts only with the stages empty
  assign stamp_advance = !stamped_valid || credit_available;

  // a replay request stops the pick in its own cycle, from registers: a nak in its check cycle
  // and any timer expiry
  assign pick_enable = stamp_advance && !replay_busy && !nak_arrived && (timer_due == 8'd0);

  // injection
  d2d_engine_inject #(
    .NUM_INJ_QUEUES (NUM_INJ_QUEUES)
  ) u_inject (
    .clk               (clk),
    .rst_sync_n        (local_reset_n),
    .port_reset_n      (rst_sync_n),
    .scan_en           (scan_en),
    .chiplet_id        (chiplet_id),
    .clu_in_tdata      (clu_in_tdata),
    .clu_in_tvalid     (clu_in_tvalid),
    .clu_in_tready     (clu_in_tready),
    .clu_in_room       (clu_in_room),
    .dest_eligible     (dest_eligible),
    .pick_enable       (pick_enable),
    .pick_valid        (pick_valid),
    .pick_dest         (pick_dest),
    .pick_dest_decoded (pick_dest_decoded),
    .pick_image        (pick_image),
    .cluster_drop      (cluster_drop)
  );

  d2d_engine_stamp u_stamp (
    .clk           (clk),
    .rst_sync_n    (local_reset_n),
    .scan_en       (scan_en),
    .chiplet_id    (chiplet_id),
    .eng_index     (eng_index),
    .advance       (stamp_advance),
    .pick_valid    (pick_valid),
    .pick_dest     (pick_dest),
    .pick_seq      (pick_seq),
    .pick_image    (pick_image),
    .stage1_valid  (stage1_valid),
    .stamped_valid (stamped_valid),
    .stamped_dest  (stamped_dest),
    .stamped_flit  (stamped_flit)
  );

  // window and replay
  d2d_engine_tx_window u_tx_window (
    .clk                  (clk),
    .rst_sync_n           (local_reset_n),
    .retx_limit           (retx_limit),
    .back_off_limit       (back_off_limit),
    .sync_epoch           (epoch),
    .tick_now             (tick_now),
    .pick_valid           (pick_valid),
    .pick_dest            (pick_dest),
    .pick_dest_decoded    (pick_dest_decoded),
    .pick_seq             (pick_seq),
    .event_valid          (ack_event_valid),
    .event_type           (ack_event_type),
    .event_peer           (ack_event_peer),
    .event_peer_decoded   (ack_event_peer_decoded),
    .event_seq            (ack_event_seq),
    .event_tag            (ack_event_tag),
    .restart_valid        (sync_restart_valid),
    .restart_peer         (sync_restart_peer),
    .restart_peer_decoded (sync_restart_peer_decoded),
    .replay_running       (replay_running),
    .base                 (window_base),
    .next                 (window_next),
    .dest_eligible        (dest_eligible),
    .holds_flits          (window_holds_flits),
    .replay_hold          (replay_hold),
    .replay_request       (replay_request),
    .window_advanced      (window_advanced),
    .wait_sync            (wait_sync),
    .sync_reset_flag      (sync_reset_flag),
    .sync_send            (sync_send),
    .sync_tag             (sync_tag),
    .bad_ack              (window_bad_ack),
    .timeout              (timeout),
    .timer_due            (timer_due),
    .lost_flits           (lost_flits)
  );

  d2d_engine_replay u_replay (
    .clk              (clk),
    .rst_sync_n       (local_reset_n),
    .request          (replay_request),
    .hold             (replay_hold),
    .withdraw         (window_advanced),
    .base             (window_base),
    .next             (window_next),
    .holds_flits      (window_holds_flits),
    .credit_available (credit_available),
    .pipeline_empty   (!stage1_valid && !stamped_valid),
    .busy             (replay_busy),
    .start_valid      (replay_start_valid),
    .running          (replay_running),
    .read_valid       (read_valid),
    .read_address     (read_address)
  );

  // replay window, four macros side by side; a replay read has the port
  // a stamped flit that waits for a credit writes its own entry again, with the same data
  assign sram_enable = stamped_valid || read_valid;
  assign sram_address = read_valid ? read_address : {stamped_dest, stamped_flit[16:12]};

  for (genvar i = 0; i < 4; i++) begin : g_sram
    d2d_sram_sp_256x128 u_sram (
      .clk          (clk),
      .chip_enable  (sram_enable),
      .write_enable (stamped_valid && !read_valid),
      .address      (sram_address),
      .write_data   (stamped_flit[128*i +: 128]),
      .read_data    (sram_read_data[128*i +: 128])
    );
  end

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      read_data_valid <= 1'b0;
      read_register_valid <= 1'b0;
    end else begin
      read_data_valid <= read_valid;
      read_register_valid <= read_data_valid;
    end
  end

  d2d_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_data_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_register <= sram_read_data;
  end

  // router output register
  assign output_enable = stamped_send || read_register_valid;

  d2d_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    e2r_flit <= read_register_valid ? read_register : stamped_flit;
  end

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      e2r_valid <= 1'b0;
    end else begin
      e2r_valid <= output_enable;
    end
  end

  // receive
  d2d_engine_rx_crc u_rx_crc (
    .clk           (clk),
    .rst_sync_n    (local_reset_n),
    .scan_en       (scan_en),
    .chiplet_id    (chiplet_id),
    .r2e_flit      (r2e_flit),
    .r2e_valid     (r2e_valid),
    .checked_valid (checked_valid),
    .checked_good  (checked_good),
    .checked_source (checked_source),
    .checked_flit  (checked_flit)
  );

  d2d_engine_rx_check u_rx_check (
    .clk                       (clk),
    .rst_sync_n                (local_reset_n),
    .checked_valid             (checked_valid),
    .checked_good              (checked_good),
    .checked_source            (checked_source),
    .checked_flit              (checked_flit),
    .fifo_full                 (fifo_full),
    .fifo_write                (fifo_write),
    .sync_valid                (ack_event_valid && (ack_event_type == d2d_engine_pkg::ACK_TYPE_SYNC)),
    .sync_peer                 (ack_event_peer),
    .sync_peer_decoded         (ack_event_peer_decoded),
    .sync_seq                  (ack_event_seq),
    .sync_tag                  (ack_event_tag),
    .sync_reset_flag           (ack_event_reset_flag),
    .expected                  (expected),
    .deliver_valid             (deliver_valid),
    .deliver_peer              (deliver_peer),
    .nak_valid                 (nak_valid),
    .nak_not_ready             (nak_not_ready),
    .nak_peer                  (nak_peer),
    .copy_ack_valid            (copy_ack_valid),
    .copy_ack_peer             (copy_ack_peer),
    .sync_ack_valid            (sync_ack_valid),
    .sync_ack_peer_decoded     (sync_ack_peer_decoded),
    .sync_ack_tag              (sync_ack_tag),
    .sync_restart_valid        (sync_restart_valid),
    .sync_restart_peer         (sync_restart_peer),
    .sync_restart_peer_decoded (sync_restart_peer_decoded),
    .sync_new_valid            (sync_new_valid),
    .crc_error                 (crc_error),
    .seq_drop                  (seq_drop),
    .fifo_drop                 (fifo_drop)
  );

  d2d_engine_fifo #(
    .WIDTH (512)
  ) u_out_fifo (
    .clk        (clk),
    .rst_sync_n (local_reset_n),
    .scan_en    (scan_en),
    .push       (fifo_write),
    .push_data  (checked_flit),
    .pop        (fifo_pop),
    .head_valid (),
    .head_data  (clu_out_tdata),
    .count      (fifo_count)
  );

  assign fifo_full = fifo_count == 3'd4;
  assign fifo_pop = clu_out_tvalid && clu_out_tready;
  assign fifo_count_next = fifo_count + 3'(fifo_write) - 3'(fifo_pop);

  // cluster output valid, registered beside the fifo's head and low from the port's reset on
  always_ff @(posedge clk) begin
    clu_out_tvalid <= rst_sync_n && (fifo_count_next != 3'd0);
  end

  // acks
  d2d_engine_ack_check u_ack_check (
    .clk                (clk),
    .rst_sync_n         (local_reset_n),
    .scan_en            (scan_en),
    .chiplet_id         (chiplet_id),
    .eng_index          (eng_index),
    .r2e_ack            (r2e_ack),
    .r2e_ack_valid      (r2e_ack_valid),
    .event_valid        (ack_event_valid),
    .event_type         (ack_event_type),
    .event_peer         (ack_event_peer),
    .event_peer_decoded (ack_event_peer_decoded),
    .event_seq          (ack_event_seq),
    .event_tag          (ack_event_tag),
    .event_reset_flag   (ack_event_reset_flag),
    .nak_arrived        (nak_arrived),
    .crc_error          (ack_crc_error),
    .bad_ack            (ack_header_bad)
  );

  d2d_engine_ack_gen u_ack_gen (
    .clk                   (clk),
    .rst_sync_n            (local_reset_n),
    .scan_en               (scan_en),
    .chiplet_id            (chiplet_id),
    .eng_index             (eng_index),
    .count_limit           (ack_count_limit),
    .delay_limit           (ack_delay_limit),
    .tick_now              (tick_now),
    .expected              (expected),
    .next                  (window_next),
    .deliver_valid         (deliver_valid),
    .deliver_peer          (deliver_peer),
    .nak_valid             (nak_valid),
    .nak_not_ready         (nak_not_ready),
    .nak_peer              (nak_peer),
    .copy_ack_valid        (copy_ack_valid),
    .copy_ack_peer         (copy_ack_peer),
    .sync_ack_valid        (sync_ack_valid),
    .sync_ack_peer_decoded (sync_ack_peer_decoded),
    .sync_ack_tag          (sync_ack_tag),
    .sync_new_valid        (sync_new_valid),
    .sync_send             (sync_send),
    .sync_reset_flag       (sync_reset_flag),
    .sync_tag              (sync_tag),
    .wait_sync             (wait_sync),
    .e2r_ack_credit        (e2r_ack_credit),
    .e2r_ack               (e2r_ack),
    .e2r_ack_valid         (e2r_ack_valid)
  );

  // counters
  // timeouts are counted one cycle late, which keeps the timer compare out of the counter's path
  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      timeout_seen <= '0;
    end else begin
      timeout_seen <= timeout;
    end
  end

  always_comb begin
    timeout_count = '0;
    for (int d = 0; d < 8; d++) begin
      timeout_count = timeout_count + 4'(timeout_seen[d]);
    end
  end

  d2d_engine_counter u_crc_errors (
    .clk        (clk),
    .rst_sync_n (local_reset_n),
    .step       (crc_error),
    .value      (stat_crc_errors)
  );

  d2d_engine_counter u_ack_crc_errors (
    .clk        (clk),
    .rst_sync_n (local_reset_n),
    .step       (ack_crc_error),
    .value      (stat_ack_crc_errors)
  );

  d2d_engine_counter u_seq_drops (
    .clk        (clk),
    .rst_sync_n (local_reset_n),
    .step       (seq_drop),
    .value      (stat_seq_drops)
  );

  d2d_engine_counter u_replays (
    .clk        (clk),
    .rst_sync_n (local_reset_n),
    .step       (replay_start_valid),
    .value      (stat_replays)
  );

  d2d_engine_counter #(
    .STEP_WIDTH (4)
  ) u_timeouts (
    .clk        (clk),
    .rst_sync_n (local_reset_n),
    .step       (timeout_count),
    .value      (stat_timeouts)
  );

  d2d_engine_counter #(
    .STEP_WIDTH (6)
  ) u_lost_flits (
    .clk        (clk),
    .rst_sync_n (local_reset_n),
    .step       (lost_flits),
    .value      (stat_lost_flits)
  );

  d2d_engine_counter #(
    .STEP_WIDTH (2)
  ) u_bad_acks (
    .clk        (clk),
    .rst_sync_n (local_reset_n),
    .step       (2'(ack_header_bad) + 2'(window_bad_ack)),
    .value      (stat_bad_acks)
  );

  d2d_engine_counter u_fifo_drops (
    .clk        (clk),
    .rst_sync_n (local_reset_n),
    .step       (fifo_drop),
    .value      (stat_fifo_drops)
  );

  d2d_engine_counter u_cluster_drops (
    .clk        (clk),
    .rst_sync_n (local_reset_n),
    .step       (cluster_drop),
    .value      (stat_cluster_drops)
  );

  // feedthrough
  d2d_engine_feedthrough u_ft_i2r (
    .data_in  (ft_i2r_in),
    .data_out (ft_i2r_out)
  );

  d2d_engine_feedthrough u_ft_r2e (
    .data_in  (ft_r2e_in),
    .data_out (ft_r2e_out)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;
endmodule
