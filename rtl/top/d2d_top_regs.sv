module d2d_top_regs
  import d2d_top_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [11:0]           s_axil_awaddr,
  input  logic                  s_axil_awvalid,
  output logic                  s_axil_awready,
  input  logic [31:0]           s_axil_wdata,
  input  logic [3:0]            s_axil_wstrb,
  input  logic                  s_axil_wvalid,
  output logic                  s_axil_wready,
  output logic [1:0]            s_axil_bresp,
  output logic                  s_axil_bvalid,
  input  logic                  s_axil_bready,
  input  logic [11:0]           s_axil_araddr,
  input  logic                  s_axil_arvalid,
  output logic                  s_axil_arready,
  output logic [31:0]           s_axil_rdata,
  output logic [1:0]            s_axil_rresp,
  output logic                  s_axil_rvalid,
  input  logic                  s_axil_rready,

  input  logic [3:0]            chiplet_id,
  input  logic [9:0]            sync_epoch,
  input  logic [3:0]            link_up,
  input  logic [3:0][15:0]      engine_counter_word,
  input  logic [15:0]           route_drop_word,
  output logic [3:0]            status_select,

  output logic [7:0]            timebase_div,
  output logic [4:0]            ack_count,
  output logic [7:0]            ack_delay,
  output logic [11:0]           retx_time,
  output logic [11:0]           back_off
);

  localparam logic [31:0] ID_VALUE = 32'hD2D0_0100;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CHIPLET = 12'h004;
  localparam logic [11:0] ADDRESS_SCRATCH = 12'h008;
  localparam logic [11:0] ADDRESS_TIMEBASE_DIV = 12'h010;
  localparam logic [11:0] ADDRESS_ACK_COUNT = 12'h014;
  localparam logic [11:0] ADDRESS_ACK_DELAY = 12'h018;
  localparam logic [11:0] ADDRESS_RETX_TIME = 12'h01C;
  localparam logic [11:0] ADDRESS_BACK_OFF = 12'h020;
  localparam logic [11:0] ADDRESS_SYNC_EPOCH = 12'h024;
  localparam logic [11:0] ADDRESS_LINK_UP = 12'h028;

  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_address_held;
  logic        write_data_held;
  logic        write_commit;
  logic        write_address_held_next;
  logic        write_data_held_next;
  logic        write_response_next;
  logic        write_error;
  logic        write_response_error;
  logic        write_address_ready;
  logic        write_data_ready;
  logic        write_response_valid;
  logic [31:0] write_mask;

  logic [11:0] read_address;
  logic        read_address_held;
  logic        read_word_held;
  logic        read_response_next;
  logic [31:0] read_value;
  logic        read_error;
  logic [31:0] read_local_value;
  logic        read_local_error;
  logic        read_engine_word;
  logic        read_route_word;
  logic [1:0]  read_engine;
  logic        read_response_error;
  logic        read_address_ready;
  logic        read_response_valid;

  logic [31:0] scratch;
  logic [31:0] scratch_merged;
  logic [7:0]  timebase_div_merged;
  logic [4:0]  ack_count_merged;
  logic [7:0]  ack_delay_merged;
  logic [11:0] retx_time_merged;
  logic [11:0] back_off_merged;

  logic [15:0]      engine_selected;

  // write address and data, either order
  always_ff @(posedge clk) begin
    if (s_axil_awvalid && s_axil_awready) begin
      write_address <= s_axil_awaddr;
    end
    if (s_axil_wvalid && s_axil_wready) begin
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  // readys and response valids are low in every cycle of reset; the readys are high in the
  // first cycle after it
  assign s_axil_awready = write_address_ready & rst_n;
  assign s_axil_wready = write_data_ready & rst_n;
  assign s_axil_arready = read_address_ready & rst_n;
  assign s_axil_bvalid = write_response_valid & rst_n;
  assign s_axil_rvalid = read_response_valid & rst_n;

  // a write commits on the edge after both halves are held and a read samples on the
  // edge after its address, so a read and a write accepted together return the value
  // from before the write. one write is in flight until its response is taken.
  assign write_commit = write_address_held & write_data_held;
  assign write_address_held_next = ~write_commit & (write_address_held | (s_axil_awvalid & s_axil_awready));
  assign write_data_held_next = ~write_commit & (write_data_held | (s_axil_wvalid & s_axil_wready));
  assign write_response_next = write_commit | (write_response_valid & ~s_axil_bready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      write_address_ready <= 1'b1;
      write_data_ready <= 1'b1;
      write_response_valid <= 1'b0;
    end else begin
      write_address_held <= write_address_held_next;
      write_data_held <= write_data_held_next;
      write_address_ready <= ~write_address_held_next & ~write_response_next;
      write_data_ready <= ~write_data_held_next & ~write_response_next;
      write_response_valid <= write_response_next;
    end
  end

  // write decode
  always_comb begin
    case (write_address)
      ADDRESS_SCRATCH,
      ADDRESS_TIMEBASE_DIV,
      ADDRESS_ACK_COUNT,
      ADDRESS_ACK_DELAY,
      ADDRESS_RETX_TIME,
      ADDRESS_BACK_OFF: write_error = 1'b0;
      default: write_error = 1'b1;
    endcase
  end

  // responses are OKAY (0) or SLVERR (2)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_response_error <= 1'b0;
    end else if (write_commit) begin
      write_response_error <= write_error;
    end
  end

  assign s_axil_bresp = {write_response_error, 1'b0};

  // byte strobes
  assign write_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
  assign scratch_merged = (scratch & ~write_mask) | (write_data & write_mask);
  assign timebase_div_merged = (timebase_div & ~write_mask[7:0]) | (write_data[7:0] & write_mask[7:0]);
  assign ack_count_merged = (ack_count & ~write_mask[4:0]) | (write_data[4:0] & write_mask[4:0]);
  assign ack_delay_merged = (ack_delay & ~write_mask[7:0]) | (write_data[7:0] & write_mask[7:0]);
  assign retx_time_merged = (retx_time & ~write_mask[11:0]) | (write_data[11:0] & write_mask[11:0]);
  assign back_off_merged = (back_off & ~write_mask[11:0]) | (write_data[11:0] & write_mask[11:0]);

  // configuration registers, with a written zero kept as one where the map reads 0 as 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= '0;
      timebase_div <= '0;
      ack_count <= ACK_COUNT_RESET;
      ack_delay <= ACK_DELAY_RESET;
      retx_time <= RETX_TIME_RESET;
      back_off <= BACK_OFF_RESET;
    end else if (write_commit) begin
      case (write_address)
        ADDRESS_SCRATCH: scratch <= scratch_merged;
        ADDRESS_TIMEBASE_DIV: timebase_div <= timebase_div_merged;
        ADDRESS_ACK_COUNT: ack_count <= (ack_count_merged == '0) ? 5'd1 : ack_count_merged;
        ADDRESS_ACK_DELAY: ack_delay <= (ack_delay_merged == '0) ? 8'd1 : ack_delay_merged;
        ADDRESS_RETX_TIME: retx_time <= (retx_time_merged == '0) ? 12'd1 : retx_time_merged;
        ADDRESS_BACK_OFF: back_off <= back_off_merged;
        default: ;
      endcase
    end
  end

  // read address
  always_ff @(posedge clk) begin
    if (s_axil_arvalid && s_axil_arready) begin
      read_address <= s_axil_araddr;
    end
  end

  // a read takes its values on the edge after its address, as the status relays
  // take their words, and answers one control cycle later
  assign read_response_next = read_word_held | (read_response_valid & ~s_axil_rready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_address_held <= 1'b0;
      read_word_held <= 1'b0;
      read_address_ready <= 1'b1;
      read_response_valid <= 1'b0;
    end else begin
      read_address_held <= s_axil_arvalid & s_axil_arready;
      read_word_held <= read_address_held;
      read_address_ready <= ~(s_axil_arvalid & s_axil_arready) & ~read_address_held & ~read_response_next;
      read_response_valid <= read_response_next;
    end
  end

  // read decode, where an address that is not a multiple of four is unmapped
  // the status relays select the word by read_address[5:2] beside their partitions
  assign status_select = read_address[5:2];

  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    if (read_address[11:8] == 4'h1) begin
      read_error = read_address[5:2] > 4'd8 || read_address[1:0] != 2'b00;
    end else if (read_address[11:4] != 8'h20 || read_address[1:0] != 2'b00) begin
      case (read_address)
        ADDRESS_ID: read_value = ID_VALUE;
        ADDRESS_CHIPLET: read_value[3:0] = chiplet_id;
        ADDRESS_SCRATCH: read_value = scratch;
        ADDRESS_TIMEBASE_DIV: read_value[7:0] = timebase_div;
        ADDRESS_ACK_COUNT: read_value[4:0] = ack_count;
        ADDRESS_ACK_DELAY: read_value[7:0] = ack_delay;
        ADDRESS_RETX_TIME: read_value[11:0] = retx_time;
        ADDRESS_BACK_OFF: read_value[11:0] = back_off;
        ADDRESS_SYNC_EPOCH: read_value[9:0] = sync_epoch;
        ADDRESS_LINK_UP: read_value[3:0] = link_up;
        default: read_error = 1'b1;
      endcase
    end
  end

  // local values and the word source, taken on the edge after the address
  always_ff @(posedge clk) begin
    if (read_address_held) begin
      read_local_value <= read_value;
      read_local_error <= read_error;
      read_engine_word <= read_address[11:8] == 4'h1 && !read_error;
      read_route_word <= read_address[11:4] == 8'h20 && read_address[1:0] == 2'b00;
      read_engine <= read_address[7:6];
    end
  end

  assign engine_selected = engine_counter_word[read_engine];

  // registered read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axil_rdata <= '0;
      read_response_error <= 1'b0;
    end else if (read_word_held) begin
      if (read_engine_word) begin
        s_axil_rdata <= {16'h0000, engine_selected};
      end else if (read_route_word) begin
        s_axil_rdata <= {16'h0000, route_drop_word};
      end else begin
        s_axil_rdata <= read_local_value;
      end
      read_response_error <= read_local_error;
    end
  end

  assign s_axil_rresp = {read_response_error, 1'b0};

endmodule
