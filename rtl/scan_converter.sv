// Line-interpolating volume scan converter
module scan_converter #(
  parameter int LANES = 4,
  parameter logic [6:0] RING_NODE_ID = 7'h21
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_ring,
  input  logic        rst_ring_n,

  input  logic [31:0] beam_tdata,
  input  logic        beam_tvalid,
  input  logic        beam_tlast,
  input  logic        beam_tuser,
  output logic        beam_tready,

  output logic [7:0]  voxel_tdata,
  output logic        voxel_tvalid,
  output logic        voxel_tlast,
  output logic        voxel_tuser,
  input  logic        voxel_tready,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import scan_converter_pkg::*;

  // resets
  logic core_reset_n;
  logic ring_reset_n;

  reset_synchronizer u_reset_core (
    .clk         (clk_core),
    .reset_n_in  (rst_core_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_n)
  );

  reset_synchronizer u_reset_ring (
    .clk         (clk_ring),
    .reset_n_in  (rst_ring_n),
    .test_mode   (test_mode),
    .reset_n_out (ring_reset_n)
  );

  // Scan chains are stitched by the flow.
  assign scan_out = 8'd0;

  // beam input to line interpolator
  logic        interpolator_ready;
  logic        advance;
  logic        beat_valid;
  logic [31:0] beat_data;
  logic        beat_plane;
  logic        beat_group;
  logic [6:0]  beat_sample;
  logic        beat_half;
  logic        left_enable;
  logic        tile_end;

  // line interpolator to beam buffer
  logic        out_valid;
  logic        out_half;
  logic        out_plane;
  logic        out_group;
  logic [6:0]  out_sample;
  logic [31:0] out_real;
  logic [31:0] out_synthetic;
  logic        tile_written;
  logic        written_half;

  // tile descriptor
  logic        tile_valid;
  logic        tile_ready;
  logic        tile_half;
  logic        tile_continuation;
  logic        tile_volume_start;
  logic        tile_incomplete;
  logic [6:0]  tile_beam_origin;
  logic [5:0]  tile_plane_origin;
  logic [9:0]  tile_range_origin;
  logic        read_done;
  logic        read_done_half;

  // geometry unit to beam buffer
  logic        voxel_valid;
  logic        voxel_half;
  logic [3:0]  voxel_b;
  logic [7:0]  voxel_wu;
  logic [7:0]  voxel_wv;
  logic [6:0]  voxel_r;
  logic [7:0]  voxel_ws;
  logic        voxel_miss;
  logic        voxel_zero;
  logic        voxel_last;
  logic        voxel_first;

  // beam buffer to trilinear interpolator
  logic            axial_valid;
  logic [3:0][9:0] axial_value;
  logic [7:0]      axial_wu;
  logic [7:0]      axial_wv;
  logic            axial_b0;
  logic            axial_miss;
  logic            axial_zero;
  logic            axial_last;
  logic            axial_first;
  logic            credit_return;

  // configuration and status
  logic        config_loaded;
  logic        volume_hold;
  logic        volume_header;
  logic        walk_start_volume;
  logic [7:0]  fill_penalty;
  logic [7:0]  fill_threshold;
  logic [3:0]  brick_lx;
  logic [3:0]  brick_ly;
  logic [7:0]  volume_nx;
  logic [7:0]  volume_ny;
  logic [7:0]  volume_nz;
  logic [23:0] origin_xk;
  logic [23:0] origin_y;
  logic [23:0] origin_z;
  logic [15:0] pitch;
  logic [15:0] pitch_xk;
  logic [17:0] range_scale;
  logic        table_write_valid;
  logic        table_write_ready;
  logic        table_write_select;
  logic [7:0]  table_write_entry;
  logic [31:0] table_write_data;
  logic        tile_accepted;
  logic        brick_done;
  logic        miss;
  logic        framing_error;
  logic        incomplete_tile;

  // ring node and crossings
  logic [9:1][31:0]                  config_words;
  logic                              register_write;
  logic [3:0]                        register_write_address;
  logic                              register_packet;
  logic                              ring_table_write;
  logic [8:0]                        ring_table_entry;
  logic [31:0]                       ring_table_data;
  logic                              table_busy;
  logic [STATUS_COUNTERS-1:0][31:0]  status_words;
  logic                              config_request;
  logic [1:0]                        config_kind;
  logic [8:0]                        config_address;
  logic [31:0]                       config_data;
  logic                              config_acknowledge;
  logic                              status_request;
  logic [2:0]                        status_index;
  logic [31:0]                       status_value;
  logic                              status_acknowledge;
  logic                              core_alive;
  logic                              ring_alive;
  logic                              registers_waiting;
  logic                              register_held;

  // front end
  beam_input u_beam_input (
    .clk               (clk_core),
    .reset_n           (core_reset_n),
    .beam_tdata        (beam_tdata),
    .beam_tvalid       (beam_tvalid),
    .beam_tlast        (beam_tlast),
    .beam_tuser        (beam_tuser),
    .beam_tready       (beam_tready),
    .config_loaded     (config_loaded),
    .volume_hold       (volume_hold),
    .ready             (interpolator_ready),
    .advance           (advance),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_plane        (beat_plane),
    .beat_group        (beat_group),
    .beat_sample       (beat_sample),
    .beat_half         (beat_half),
    .left_enable       (left_enable),
    .tile_end          (tile_end),
    .tile_written      (tile_written),
    .written_half      (written_half),
    .tile_valid        (tile_valid),
    .tile_ready        (tile_ready),
    .tile_half         (tile_half),
    .tile_continuation (tile_continuation),
    .tile_volume_start (tile_volume_start),
    .tile_incomplete   (tile_incomplete),
    .tile_beam_origin  (tile_beam_origin),
    .tile_plane_origin (tile_plane_origin),
    .tile_range_origin (tile_range_origin),
    .read_done         (read_done),
    .read_done_half    (read_done_half),
    .tile_accepted     (tile_accepted),
    .framing_error     (framing_error),
    .incomplete_tile   (incomplete_tile),
    .volume_header     (volume_header)
  );

  line_interpolator #(
    .LANES (LANES)
  ) u_line_interpolator (
    .clk            (clk_core),
    .reset_n        (core_reset_n),
    .scan_enable    (scan_en),
    .advance        (advance),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_plane     (beat_plane),
    .beat_group     (beat_group),
    .beat_sample    (beat_sample),
    .beat_half      (beat_half),
    .left_enable    (left_enable),
    .fill_penalty   (fill_penalty),
    .fill_threshold (fill_threshold),
    .tile_end       (tile_end),
    .ready          (interpolator_ready),
    .out_valid      (out_valid),
    .out_half       (out_half),
    .out_plane      (out_plane),
    .out_group      (out_group),
    .out_sample     (out_sample),
    .out_real       (out_real),
    .out_synthetic  (out_synthetic)
  );

  // back end
  beam_buffer u_beam_buffer (
    .clk           (clk_core),
    .reset_n       (core_reset_n),
    .out_valid     (out_valid),
    .out_half      (out_half),
    .out_plane     (out_plane),
    .out_group     (out_group),
    .out_sample    (out_sample),
    .out_real      (out_real),
    .out_synthetic (out_synthetic),
    .tile_written  (tile_written),
    .written_half  (written_half),
    .voxel_valid   (voxel_valid),
    .voxel_half    (voxel_half),
    .voxel_b       (voxel_b),
    .voxel_wu      (voxel_wu),
    .voxel_wv      (voxel_wv),
    .voxel_r       (voxel_r),
    .voxel_ws      (voxel_ws),
    .voxel_miss    (voxel_miss),
    .voxel_zero    (voxel_zero),
    .voxel_last    (voxel_last),
    .voxel_first   (voxel_first),
    .axial_valid   (axial_valid),
    .axial_value   (axial_value),
    .axial_wu      (axial_wu),
    .axial_wv      (axial_wv),
    .axial_b0      (axial_b0),
    .axial_miss    (axial_miss),
    .axial_zero    (axial_zero),
    .axial_last    (axial_last),
    .axial_first   (axial_first)
  );

  geometry_unit u_geometry_unit (
    .clk                (clk_core),
    .reset_n            (core_reset_n),
    .scan_enable        (scan_en),
    .tile_valid         (tile_valid),
    .tile_ready         (tile_ready),
    .tile_half          (tile_half),
    .tile_continuation  (tile_continuation),
    .tile_volume_start  (tile_volume_start),
    .tile_incomplete    (tile_incomplete),
    .tile_beam_origin   (tile_beam_origin),
    .tile_plane_origin  (tile_plane_origin),
    .tile_range_origin  (tile_range_origin),
    .read_done          (read_done),
    .read_done_half     (read_done_half),
    .brick_lx           (brick_lx),
    .brick_ly           (brick_ly),
    .volume_nx          (volume_nx),
    .volume_ny          (volume_ny),
    .volume_nz          (volume_nz),
    .origin_xk          (origin_xk),
    .origin_y           (origin_y),
    .origin_z           (origin_z),
    .pitch              (pitch),
    .pitch_xk           (pitch_xk),
    .range_scale        (range_scale),
    .walk_start_volume  (walk_start_volume),
    .table_write_valid  (table_write_valid),
    .table_write_ready  (table_write_ready),
    .table_write_select (table_write_select),
    .table_write_entry  (table_write_entry),
    .table_write_data   (table_write_data),
    .credit_return      (credit_return),
    .voxel_valid        (voxel_valid),
    .voxel_half         (voxel_half),
    .voxel_b            (voxel_b),
    .voxel_wu           (voxel_wu),
    .voxel_wv           (voxel_wv),
    .voxel_r            (voxel_r),
    .voxel_ws           (voxel_ws),
    .voxel_miss         (voxel_miss),
    .voxel_zero         (voxel_zero),
    .voxel_last         (voxel_last),
    .voxel_first        (voxel_first),
    .miss               (miss)
  );

  trilinear_interpolator u_trilinear_interpolator (
    .clk           (clk_core),
    .reset_n       (core_reset_n),
    .scan_enable   (scan_en),
    .axial_valid   (axial_valid),
    .axial_value   (axial_value),
    .axial_wu      (axial_wu),
    .axial_wv      (axial_wv),
    .axial_b0      (axial_b0),
    .axial_miss    (axial_miss),
    .axial_zero    (axial_zero),
    .axial_last    (axial_last),
    .axial_first   (axial_first),
    .voxel_tdata   (voxel_tdata),
    .voxel_tvalid  (voxel_tvalid),
    .voxel_tlast   (voxel_tlast),
    .voxel_tuser   (voxel_tuser),
    .voxel_tready  (voxel_tready),
    .credit_return (credit_return),
    .brick_done    (brick_done)
  );

  // configuration, clk_core side
  core_config u_core_config (
    .clk                (clk_core),
    .reset_n            (core_reset_n),
    .config_request     (config_request),
    .config_kind        (config_kind),
    .config_address     (config_address),
    .config_data        (config_data),
    .config_acknowledge (config_acknowledge),
    .status_request     (status_request),
    .status_index       (status_index),
    .status_value       (status_value),
    .status_acknowledge (status_acknowledge),
    .ring_alive         (ring_alive),
    .core_alive         (core_alive),
    .registers_waiting  (registers_waiting),
    .register_held      (register_held),
    .config_loaded      (config_loaded),
    .volume_hold        (volume_hold),
    .volume_header      (volume_header),
    .walk_start_volume  (walk_start_volume),
    .fill_penalty       (fill_penalty),
    .fill_threshold     (fill_threshold),
    .brick_lx           (brick_lx),
    .brick_ly           (brick_ly),
    .volume_nx          (volume_nx),
    .volume_ny          (volume_ny),
    .volume_nz          (volume_nz),
    .origin_xk          (origin_xk),
    .origin_y           (origin_y),
    .origin_z           (origin_z),
    .pitch              (pitch),
    .pitch_xk           (pitch_xk),
    .range_scale        (range_scale),
    .table_write_valid  (table_write_valid),
    .table_write_ready  (table_write_ready),
    .table_write_select (table_write_select),
    .table_write_entry  (table_write_entry),
    .table_write_data   (table_write_data),
    .tile_accepted      (tile_accepted),
    .brick_done         (brick_done),
    .miss               (miss),
    .framing_error      (framing_error),
    .tile_incomplete    (incomplete_tile)
  );

  // ring node and crossings, clk_ring side
  register_ring #(
    .NODE_ID (RING_NODE_ID)
  ) u_register_ring (
    .clk                    (clk_ring),
    .reset_n                (ring_reset_n),
    .scan_enable            (scan_en),
    .ring_in_data           (ring_in_data),
    .ring_in_valid          (ring_in_valid),
    .ring_out_data          (ring_out_data),
    .ring_out_valid         (ring_out_valid),
    .config_words           (config_words),
    .register_write         (register_write),
    .register_write_address (register_write_address),
    .register_packet        (register_packet),
    .table_write            (ring_table_write),
    .table_write_entry      (ring_table_entry),
    .table_data             (ring_table_data),
    .table_busy             (table_busy),
    .status_words           (status_words)
  );

  ring_bridge u_ring_bridge (
    .clk                    (clk_ring),
    .reset_n                (ring_reset_n),
    .scan_enable            (scan_en),
    .config_words           (config_words),
    .register_write         (register_write),
    .register_write_address (register_write_address),
    .register_packet        (register_packet),
    .table_write            (ring_table_write),
    .table_write_entry      (ring_table_entry),
    .table_data             (ring_table_data),
    .table_busy             (table_busy),
    .status_words           (status_words),
    .config_request         (config_request),
    .config_kind            (config_kind),
    .config_address         (config_address),
    .config_data            (config_data),
    .config_acknowledge     (config_acknowledge),
    .status_request         (status_request),
    .status_index           (status_index),
    .status_value           (status_value),
    .status_acknowledge     (status_acknowledge),
    .core_alive             (core_alive),
    .ring_alive             (ring_alive),
    .register_held          (register_held),
    .registers_waiting      (registers_waiting)
  );

  // scan_in is used only once the flow stitches the chains
  logic scan_in_unused;

  assign scan_in_unused = ^scan_in;

endmodule
