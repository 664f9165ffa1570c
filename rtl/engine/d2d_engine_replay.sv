module d2d_engine_replay (
  input  logic            clk,
  input  logic            rst_sync_n,

  input  logic [7:0]      request,
  input  logic [7:0]      hold,
  input  logic [7:0]      withdraw,
  input  logic [7:0][9:0] base,
  input  logic [7:0][9:0] next,
  input  logic [7:0]      holds_flits,
  input  logic            credit_available,
  input  logic            pipeline_empty,

  output logic            busy,
  output logic            start_valid,
  output logic [7:0]      running,
  output logic            read_valid,
  output logic [7:0]      read_address
);
  logic [7:0] pending;
  logic       active;
  logic [2:0] dest;
  logic [9:0] seq;

  logic [7:0] grant;
  logic [2:0] grant_index;
  logic       any_pending;
  logic       restart;
  logic       start_new;
  logic       begin_replay;
  logic [2:0] start_dest;
  logic       last_read;
  logic [7:0] started;

  d2d_engine_round_robin #(
    .WIDTH (8)
  ) u_arbiter (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .request     (pending),
    .accept      (start_new),
    .grant       (grant),
    .grant_index (grant_index),
    .any_request (any_pending)
  );

  // a request for the destination in replay, which only a nak raises, restarts it from the new base
  assign restart = active && pending[dest];
  assign start_new = !active && any_pending && pipeline_empty;
  assign begin_replay = restart || start_new;
  assign start_dest = restart ? dest : grant_index;
  assign start_valid = begin_replay && holds_flits[start_dest];
  assign started = restart ? (8'd1 << dest) : (start_new ? grant : 8'd0);

  // the destination whose replay runs, from the cycle it starts until the cycle of its last read or
  // of its stop for a hold: the grant in the start cycle, the active flag and destination after it
  assign running = (start_new ? (grant & holds_flits) : 8'd0) | (active ? (8'd1 << dest) : 8'd0);

  assign read_valid = active && !restart && !hold[dest] && credit_available;
  assign read_address = {dest, seq[4:0]};
  assign last_read = (seq + 10'd1) == next[dest];
  assign busy = active || any_pending;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      pending <= '0;
      active <= 1'b0;
      dest <= '0;
      seq <= '0;
    end else begin
      // the request that ends a back-off comes while the hold is still set, so the hold clears older requests only
      pending <= (pending & ~started & ~hold & ~withdraw) | request;
      if (begin_replay) begin
        active <= start_valid;
        dest <= start_dest;
        seq <= base[start_dest];
      end else if (active && hold[dest]) begin
        active <= 1'b0;
      end else if (read_valid) begin
        seq <= seq + 10'd1;
        active <= !last_read;
      end
    end
  end
endmodule
