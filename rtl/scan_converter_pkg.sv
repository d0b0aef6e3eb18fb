// Constants shared by the scan converter units
package scan_converter_pkg;

  // ring node
  localparam logic [6:0] RING_NODE_ID_DEFAULT = 7'h21;
  localparam int RING_PACKET_BYTES = 7;

  // ring status byte bits
  localparam int STATUS_DONE = 0;
  localparam int STATUS_REFUSED = 1;
  localparam int STATUS_UNKNOWN = 2;

  // register addresses
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_PENALTY = 8'h01;
  localparam logic [7:0] ADDRESS_BRICK_SHAPE = 8'h02;
  localparam logic [7:0] ADDRESS_VOLUME_BRICKS = 8'h03;
  localparam logic [7:0] ADDRESS_ORIGIN_XK = 8'h04;
  localparam logic [7:0] ADDRESS_ORIGIN_Y = 8'h05;
  localparam logic [7:0] ADDRESS_ORIGIN_Z = 8'h06;
  localparam logic [7:0] ADDRESS_PITCH = 8'h07;
  localparam logic [7:0] ADDRESS_PITCH_XK = 8'h08;
  localparam logic [7:0] ADDRESS_RANGE_SCALE = 8'h09;
  localparam logic [7:0] ADDRESS_TABLE_INDEX = 8'h0A;
  localparam logic [7:0] ADDRESS_TABLE_DATA = 8'h0B;
  localparam logic [7:0] ADDRESS_TILE_COUNT = 8'h10;
  localparam logic [7:0] ADDRESS_BRICK_COUNT = 8'h11;
  localparam logic [7:0] ADDRESS_MISS_COUNT = 8'h12;
  localparam logic [7:0] ADDRESS_FRAMING_ERROR_COUNT = 8'h13;
  localparam logic [7:0] ADDRESS_INCOMPLETE_TILE_COUNT = 8'h14;

  // first and last address of the configuration set
  localparam logic [7:0] ADDRESS_SET_FIRST = ADDRESS_PENALTY;
  localparam logic [7:0] ADDRESS_SET_LAST = ADDRESS_RANGE_SCALE;

  // register reset values
  // ID fields. Each bit of the metal stepping picks the cell of its revision cell pair that drives
  // it, so a metal-only change can alter the stepping; the base stepping needs a new base layer set.
  localparam logic [15:0] DEVICE_CODE = 16'h5343;
  localparam logic [7:0] BASE_STEPPING = 8'h00;
  localparam logic [7:0] METAL_STEPPING = 8'h01;
  localparam logic [31:0] RESET_PENALTY = 32'h0000_0410;
  localparam logic [31:0] RESET_BRICK_SHAPE = 32'h0000_0033;
  localparam logic [31:0] RESET_VOLUME_BRICKS = 32'h0014_1414;
  localparam logic [31:0] RESET_ORIGIN_XK = 32'h0000_0000;
  localparam logic [31:0] RESET_ORIGIN_Y = 32'h0000_0000;
  localparam logic [31:0] RESET_ORIGIN_Z = 32'h0000_0000;
  localparam logic [31:0] RESET_PITCH = 32'h0000_0040;
  localparam logic [31:0] RESET_PITCH_XK = 32'h0000_0069;
  localparam logic [31:0] RESET_RANGE_SCALE = 32'h0001_799B;
  localparam logic [31:0] RESET_TABLE_INDEX = 32'h0000_0000;
  localparam logic [31:0] RESET_TABLE_DATA = 32'h0000_0000;

  // configuration set 0x01..0x09 by address
  function automatic logic [31:0] config_reset(input logic [3:0] address);
    case (address)
      4'd1:    config_reset = RESET_PENALTY;
      4'd2:    config_reset = RESET_BRICK_SHAPE;
      4'd3:    config_reset = RESET_VOLUME_BRICKS;
      4'd4:    config_reset = RESET_ORIGIN_XK;
      4'd5:    config_reset = RESET_ORIGIN_Y;
      4'd6:    config_reset = RESET_ORIGIN_Z;
      4'd7:    config_reset = RESET_PITCH;
      4'd8:    config_reset = RESET_PITCH_XK;
      4'd9:    config_reset = RESET_RANGE_SCALE;
      default: config_reset = 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] config_mask(input logic [3:0] address);
    case (address)
      4'd1:    config_mask = 32'h0000_FFFF;
      4'd2:    config_mask = 32'h0000_00FF;
      4'd3:    config_mask = 32'h00FF_FFFF;
      4'd4:    config_mask = 32'h00FF_FFFF;
      4'd5:    config_mask = 32'h00FF_FFFF;
      4'd6:    config_mask = 32'h00FF_FFFF;
      4'd7:    config_mask = 32'h0000_FFFF;
      4'd8:    config_mask = 32'h0000_FFFF;
      4'd9:    config_mask = 32'h0003_FFFF;
      default: config_mask = 32'd0;
    endcase
  endfunction

  // kinds of transfer on the ring to core crossing
  localparam logic [1:0] KIND_REGISTER = 2'd0;
  localparam logic [1:0] KIND_SET_LAST = 2'd1;
  localparam logic [1:0] KIND_TABLE = 2'd2;

  // status counters in address order from ADDRESS_TILE_COUNT
  localparam int STATUS_COUNTERS = 5;

  // output FIFO of the trilinear interpolator
  localparam int VOXEL_FIFO_DEPTH = 64;

endpackage
