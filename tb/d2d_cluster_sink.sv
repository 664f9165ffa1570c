`timescale 1ns / 1ps

module d2d_cluster_sink #(
  parameter int ENGINE = 0
) (
  input  logic         clk,
  input  logic [511:0] tdata,
  input  logic         tvalid,
  output logic         tready,
  input  logic         tlast
);

  import d2d_ref_pkg::*;
  import d2d_scoreboard_pkg::*;

  logic [511:0] waiting_data;
  bit waiting;

  initial begin
    tready = 0;
    waiting = 0;
    waiting_data = '0;
  end

  always @(posedge clk) if (checks_on) begin
    if (waiting && (tvalid !== 1'b1 || tdata !== waiting_data))
      fail($sformatf("cluster %0d: out beat withdrawn or changed before it was taken", ENGINE));
    waiting = 0;
    if (tvalid === 1'b1) begin
      if (tready) begin
        if (tlast !== 1'b1)
          fail($sformatf("cluster %0d: out_tlast low with a beat", ENGINE));
        cluster_delivered(ENGINE, tdata);
      end else begin
        waiting = 1;
        waiting_data = tdata;
      end
    end else if (tvalid !== 1'b0 && !core_reset_pin)
      fail($sformatf("cluster %0d: out_tvalid is unknown", ENGINE));
  end

  always @(negedge clk) begin
    int percent;
    percent = sink_ready_percent[ENGINE];
    tready <= percent >= 100 || (percent > 0 && $urandom_range(0, 99) < percent);
  end

endmodule
