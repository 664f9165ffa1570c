module d2d_engine_fifo #(
  parameter int WIDTH = 512
) (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [2:0]       count
);
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [1:0]       buffer_count;
  logic [WIDTH-1:0] buffer_data [3];
  logic [WIDTH-1:0] buffer_head;
  logic             buffer_push;
  logic             buffer_pop;
  logic             head_load;
  logic             head_clk;

  // the oldest entry sits in the head register, so readers start from a flip-flop
  assign buffer_push = push && head_valid && (!pop || (buffer_count != 2'd0));
  assign buffer_pop = pop && (buffer_count != 2'd0);
  assign head_load = (pop || !head_valid) && ((buffer_count != 2'd0) || push);

  // buffer behind the head
  // a push always writes the free place at the write pointer, even when the head takes
  // the entry, which keeps the pop out of the gate enables
  for (genvar i = 0; i < 3; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    d2d_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign buffer_data[i] = data;
  end

  always_comb begin
    case (read_pointer)
      2'd0:    buffer_head = buffer_data[0];
      2'd1:    buffer_head = buffer_data[1];
      default: buffer_head = buffer_data[2];
    endcase
  end

  // head register
  d2d_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= (buffer_count != 2'd0) ? buffer_head : push_data;
  end

  // pointers and counts
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      buffer_count <= '0;
      head_valid <= 1'b0;
      count <= '0;
    end else begin
      if (buffer_push) begin
        write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
      end
      if (buffer_pop) begin
        read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
      end
      buffer_count <= buffer_count + 2'(buffer_push) - 2'(buffer_pop);
      head_valid <= head_load || (head_valid && !pop);
      count <= count + 3'(push) - 3'(pop);
    end
  end
endmodule
