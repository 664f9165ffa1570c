module d2d_top_status_relay #(
  parameter int WIDTH = 16,
  parameter int WORDS = 1,
  parameter int SELECT_WIDTH = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [WORDS-1:0][WIDTH-1:0] status_core,
  input  logic [SELECT_WIDTH-1:0]     word_select,
  output logic [WIDTH-1:0]            status_word
);

  logic [WORDS-1:0][WIDTH-1:0] status_held;
  logic [WIDTH-1:0]            status_selected;

  // capture on the control clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_held <= '0;
    end else begin
      status_held <= status_core;
    end
  end

  // word select
  // the register block's read address picks the word here, beside the bank, so that
  // one word and not the whole bank runs along the channel to the register block
  always_comb begin
    status_selected = '0;
    for (int word = 0; word < WORDS; word++) begin
      if (word_select == SELECT_WIDTH'(word)) begin
        status_selected = status_held[word];
      end
    end
  end

  // a bank of several words registers the selected word, since the read address out
  // to the far banks and their word back took more than one control cycle in one
  // path; the register block takes the word one cycle after the address
  if (WORDS > 1) begin : g_word_register
    always_ff @(posedge clk) begin
      status_word <= status_selected;
    end
  end else begin : g_word_direct
    assign status_word = status_selected;
  end

endmodule
