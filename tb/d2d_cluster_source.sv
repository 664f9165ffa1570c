`timescale 1ns / 1ps

module d2d_cluster_source #(
  parameter int ENGINE = 0
) (
  input  logic         clk,
  output logic [511:0] tdata,
  output logic         tvalid,
  input  logic         tready,
  output logic         tlast,
  input  logic [7:0]   room
);

  import d2d_ref_pkg::*;
  import d2d_scoreboard_pkg::*;

  int turn;
  int beat_count;
  bit beat_legal;
  int beat_destination;
  bit taken;

  initial begin
    turn = 0;
    beat_count = 0;
    beat_legal = 0;
    beat_destination = 0;
    taken = 0;
    tdata = '0;
    tvalid = 0;
    tlast = 0;
  end

  function automatic flit_t make_beat(int index);
    flit_t beat;
    for (int i = 0; i < 16; i++)
      beat[32 * i +: 32] = $urandom();
    beat[3:0] = destination_id(own_id, index);
    beat[11:10] = 2'($urandom_range(0, 2));
    beat[511:480] = {8'h5C, 4'(ENGINE), 4'(index), 16'(beat_count)};
    beat_count++;
    return beat;
  endfunction

  always @(posedge clk) if (checks_on) begin
    taken = tvalid && tready === 1'b1;
    if (taken) begin
      cluster_accepted(ENGINE, tdata);
      probe_beat_cycle[ENGINE] = cycle;
    end else if (tvalid && beat_legal && room[beat_destination] && tready !== 1'b1)
      fail($sformatf("cluster %0d: in_tready low for a beat that keeps the room rule", ENGINE));
  end

  // destination d uses queue d mod NUM_INJ_QUEUES, and the destinations on one queue share
  // its room bit; the first cycle that breaks this is reported
  bit room_split = 0;

  always @(posedge clk) if (checks_on && !room_split) begin
    for (int d = NUM_INJ_QUEUES; d < NUM_DESTINATIONS; d++)
      if (!room_split && room[d] !== room[d % NUM_INJ_QUEUES]) begin
        room_split = 1;
        fail($sformatf("cluster %0d: room bits of destinations %0d and %0d on queue %0d differ (room %b)",
                       ENGINE, d % NUM_INJ_QUEUES, d, d % NUM_INJ_QUEUES, room));
      end
  end

  // a beat is chosen from the room vector of the same cycle
  always @(negedge clk) begin
    if (!tvalid || taken) begin
      tvalid = 0;
      if (source_special[ENGINE].size() > 0) begin
        tdata = source_special[ENGINE].pop_front();
        tvalid = 1;
        beat_legal = 0;
      end else if (source_remaining[ENGINE] != 0) begin
        int count;
        count = source_destinations[ENGINE].size();
        for (int i = 0; i < count; i++) begin
          int index;
          index = source_destinations[ENGINE][(turn + i) % count];
          if (room[index] === 1'b1) begin
            tdata = make_beat(index);
            tvalid = 1;
            tlast = $urandom_range(0, 1);
            beat_legal = 1;
            beat_destination = index;
            turn = (turn + i + 1) % count;
            if (source_remaining[ENGINE] > 0)
              source_remaining[ENGINE]--;
            break;
          end
        end
      end
    end
    source_busy[ENGINE] = tvalid;
  end

endmodule
