module d2d_engine_feedthrough #(
  parameter int WIDTH = 256
) (
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);
  // kit buffers, so that synthesis keeps one repeater per wire
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    BUFx4_ASAP7_75t_R u_buffer (
      .A (data_in[i]),
      .Y (data_out[i])
    );
  end
endmodule
