// Node of the control ring on clk_ring. Every byte leaves two cycles after it
// arrives, and for a packet addressed to this node we put the read data and the
// status bits into it on the way. A write takes effect only when its status
// byte arrives, so a packet cut short changes nothing. After reset the node
// stays silent until ring_in_valid has been low for a cycle.
module register_ring
  import scan_converter_pkg::*;
#(
  parameter logic [6:0] NODE_ID = RING_NODE_ID_DEFAULT
) (
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic                               scan_enable,

  input  logic [7:0]                         ring_in_data,
  input  logic                               ring_in_valid,
  output logic [7:0]                         ring_out_data,
  output logic                               ring_out_valid,

  output logic [9:1][31:0]                   config_words,
  output logic                               register_write,
  output logic [3:0]                         register_write_address,
  output logic                               register_packet,
  output logic                               table_write,
  output logic [8:0]                         table_write_entry,
  output logic [31:0]                        table_data,
  input  logic                               table_busy,
  input  logic [STATUS_COUNTERS-1:0][31:0]   status_words
);

  localparam int LAST_BYTE = RING_PACKET_BYTES - 1;

  logic       armed;
  logic [7:0] in_data;
  logic       in_valid;
  logic [2:0] byte_index;
  logic [2:0] next_index;

  logic        packet_write;
  logic        packet_match;
  logic [7:0]  packet_address;
  logic [31:0] packet_data;

  logic        data_byte;
  logic        status_byte;
  logic        reply_data;
  logic [31:0] read_word;
  logic [7:0]  read_byte;
  logic [7:0]  status_bits;

  logic address_known;
  logic address_config;
  logic address_read_only;
  logic value_invalid;
  logic write_refused;
  logic write_accepted;

  logic [8:0]  table_index;
  logic [31:0] table_data_q;

  // input stage and packet position
  assign next_index = (in_valid && byte_index != 3'(LAST_BYTE)) ? byte_index + 3'd1 : 3'd0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      armed <= 1'b0;
      in_valid <= 1'b0;
      in_data <= 8'd0;
      byte_index <= 3'd0;
    end else begin
      armed <= armed | ~ring_in_valid;
      in_valid <= ring_in_valid & armed;
      in_data <= ring_in_data;
      byte_index <= next_index;
    end
  end

  // header capture
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      packet_write <= 1'b0;
      packet_match <= 1'b0;
      packet_address <= 8'd0;
    end else if (in_valid && byte_index == 3'd0) begin
      packet_write <= in_data[7];
      packet_match <= in_data[6:0] == NODE_ID;
    end else if (in_valid && byte_index == 3'd1) begin
      packet_address <= in_data;
    end
  end

  // Write data capture, least significant byte first. A read reply uses the
  // same shift register: the word read at byte 2 is loaded there, and bytes 3
  // to 5 leave from it, so a status copy refreshed meanwhile cannot tear the
  // reply.
  logic data_clock;

  assign data_byte = in_valid && byte_index >= 3'd2 && byte_index <= 3'd5;
  assign reply_data = data_byte && packet_match && !packet_write;

  // Gated clocks also run during reset, so that a flop whose asynchronous reset
  // was already low at power-up is still reset by the first clock edges.
  clock_gate u_gate_data (
    .clk         (clk),
    .enable      (data_byte || !reset_n),
    .scan_enable (scan_enable),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock or negedge reset_n) begin
    if (!reset_n) begin
      packet_data <= 32'd0;
    end else begin
      if (reply_data && byte_index == 3'd2) begin
        packet_data <= {in_data, read_word[31:8]};
      end else begin
        packet_data <= {in_data, packet_data[31:8]};
      end
    end
  end

  // address decode
  assign address_config = packet_address >= ADDRESS_SET_FIRST && packet_address <= ADDRESS_SET_LAST;
  assign address_read_only = packet_address == ADDRESS_ID ||
                             (packet_address >= ADDRESS_TILE_COUNT && packet_address <= ADDRESS_INCOMPLETE_TILE_COUNT);
  assign address_known = address_config ||
                         address_read_only ||
                         packet_address == ADDRESS_TABLE_INDEX ||
                         packet_address == ADDRESS_TABLE_DATA;

  always_comb begin
    value_invalid = 1'b0;
    if (packet_address == ADDRESS_BRICK_SHAPE) begin
      value_invalid = 5'(packet_data[3:0]) + 5'(packet_data[7:4]) > 5'd9;
    end
    if (packet_address == ADDRESS_VOLUME_BRICKS) begin
      value_invalid = packet_data[7:0] == 8'd0 || packet_data[15:8] == 8'd0 || packet_data[23:16] == 8'd0;
    end
  end

  // write decision at the status byte
  assign status_byte = in_valid && byte_index == 3'(LAST_BYTE) && packet_match;
  assign write_refused = address_read_only ||
                         value_invalid ||
                         (packet_address == ADDRESS_TABLE_DATA && table_busy);
  assign write_accepted = status_byte && packet_write && address_known && !write_refused;

  assign register_write = write_accepted && address_config;
  assign register_write_address = packet_address[3:0];

  // A register write on its way through the node, so that writes in packets
  // sent back to back reach the core for the same volume
  assign register_packet = in_valid && byte_index >= 3'd2 && packet_match && packet_write && address_config;
  assign table_write = write_accepted && packet_address == ADDRESS_TABLE_DATA;
  assign table_write_entry = table_index;

  assign status_bits[STATUS_DONE] = 1'b1;
  assign status_bits[STATUS_REFUSED] = packet_write && address_known && write_refused;
  assign status_bits[STATUS_UNKNOWN] = !address_known;
  assign status_bits[7:3] = 5'd0;

  // configuration registers
  for (genvar index = 1; index <= 9; index++) begin : g_config
    logic        register_clock;
    logic [31:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((register_write && register_write_address == 4'(index)) || !reset_n),
      .scan_enable (scan_enable),
      .gated_clk   (register_clock)
    );

    always_ff @(posedge register_clock or negedge reset_n) begin
      if (!reset_n) begin
        value <= config_reset(4'(index));
      end else begin
        value <= packet_data & config_mask(4'(index));
      end
    end

    assign config_words[index] = value;
  end

  // table index and data
  logic index_write;
  logic index_clock;
  logic table_clock;

  assign index_write = write_accepted && packet_address == ADDRESS_TABLE_INDEX;

  clock_gate u_gate_index (
    .clk         (clk),
    .enable      (index_write || table_write || !reset_n),
    .scan_enable (scan_enable),
    .gated_clk   (index_clock)
  );

  always_ff @(posedge index_clock or negedge reset_n) begin
    if (!reset_n) begin
      table_index <= RESET_TABLE_INDEX[8:0];
    end else if (index_write) begin
      table_index <= packet_data[8:0];
    end else begin
      table_index <= {table_index[8], table_index[7:0] + 8'd1};
    end
  end

  clock_gate u_gate_table (
    .clk         (clk),
    .enable      (table_write || !reset_n),
    .scan_enable (scan_enable),
    .gated_clk   (table_clock)
  );

  always_ff @(posedge table_clock or negedge reset_n) begin
    if (!reset_n) begin
      table_data_q <= RESET_TABLE_DATA;
    end else begin
      table_data_q <= packet_data;
    end
  end

  assign table_data = table_data_q;

  // metal stepping, one revision cell a bit
  logic [7:0] metal_stepping;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_stepping
    revision_cell #(
      .VALUE (METAL_STEPPING[bit_index])
    ) u_revision_cell (
      .value (metal_stepping[bit_index])
    );
  end

  // read data
  always_comb begin
    case (packet_address)
      ADDRESS_ID:                    read_word = {DEVICE_CODE, BASE_STEPPING, metal_stepping};
      ADDRESS_PENALTY,
      ADDRESS_BRICK_SHAPE,
      ADDRESS_VOLUME_BRICKS,
      ADDRESS_ORIGIN_XK,
      ADDRESS_ORIGIN_Y,
      ADDRESS_ORIGIN_Z,
      ADDRESS_PITCH,
      ADDRESS_PITCH_XK,
      ADDRESS_RANGE_SCALE:           read_word = config_words[packet_address[3:0]];
      ADDRESS_TABLE_INDEX:           read_word = {23'd0, table_index};
      ADDRESS_TABLE_DATA:            read_word = table_data_q;
      ADDRESS_TILE_COUNT:            read_word = status_words[0];
      ADDRESS_BRICK_COUNT:           read_word = status_words[1];
      ADDRESS_MISS_COUNT:            read_word = status_words[2];
      ADDRESS_FRAMING_ERROR_COUNT:   read_word = status_words[3];
      ADDRESS_INCOMPLETE_TILE_COUNT: read_word = status_words[4];
      default:                       read_word = 32'd0;
    endcase
  end

  assign read_byte = byte_index == 3'd2 ? read_word[7:0] : packet_data[7:0];

  // output stage
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      ring_out_valid <= in_valid;
      if (reply_data) begin
        ring_out_data <= read_byte;
      end else if (status_byte) begin
        ring_out_data <= in_data | status_bits;
      end else begin
        ring_out_data <= in_data;
      end
    end
  end

endmodule
