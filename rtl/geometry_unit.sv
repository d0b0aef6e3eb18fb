// Geometry unit: voxel walk and inverse mapping to tile-local beam, plane and range
//
// For every tile the walker steps through the 512 voxels of its brick, x fastest,
// and keeps the Cartesian position up to date by adding the pitch. The elevation
// CORDIC turns (y, z) into the elevation angle and the range in the y-z plane, the
// lateral CORDIC turns that range and x into the lateral angle and the slant range,
// the angle tables give fractional beam and plane indices, and a constant multiply
// gives the fractional sample index. Subtracting the tile origin yields the
// neighbours and weights that the beam buffer reads, or a miss.
module geometry_unit
  import scan_converter_pkg::VOXEL_FIFO_DEPTH;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_enable,
  input  logic        tile_valid,
  output logic        tile_ready,
  input  logic        tile_half,
  input  logic        tile_continuation,
  input  logic        tile_volume_start,
  input  logic        tile_incomplete,
  input  logic [6:0]  tile_beam_origin,
  input  logic [5:0]  tile_plane_origin,
  input  logic [9:0]  tile_range_origin,
  output logic        read_done,
  output logic        read_done_half,
  input  logic [3:0]  brick_lx,
  input  logic [3:0]  brick_ly,
  input  logic [7:0]  volume_nx,
  input  logic [7:0]  volume_ny,
  input  logic [7:0]  volume_nz,
  input  logic [23:0] origin_xk,
  input  logic [23:0] origin_y,
  input  logic [23:0] origin_z,
  input  logic [15:0] pitch,
  input  logic [15:0] pitch_xk,
  input  logic [17:0] range_scale,
  output logic        walk_start_volume,
  input  logic        table_write_valid,
  output logic        table_write_ready,
  input  logic        table_write_select,
  input  logic [7:0]  table_write_entry,
  input  logic [31:0] table_write_data,
  input  logic        credit_return,
  output logic        voxel_valid,
  output logic        voxel_half,
  output logic [3:0]  voxel_b,
  output logic [7:0]  voxel_wu,
  output logic [7:0]  voxel_wv,
  output logic [6:0]  voxel_r,
  output logic [7:0]  voxel_ws,
  output logic        voxel_miss,
  output logic        voxel_zero,
  output logic        voxel_last,
  output logic        voxel_first,
  output logic        miss
);

  localparam int CREDIT_WIDTH = $clog2(VOXEL_FIFO_DEPTH + 1);

  // section clocks
  logic walker_clk;
  logic elevation_clk;
  logic lateral_clk;
  logic lookup_clk;
  logic walker_busy;
  logic elevation_busy;
  logic lateral_busy;
  logic lookup_busy;

  // Gated clocks also run during reset, so that a flop whose asynchronous reset
  // was already low at power-up is still reset by the first clock edges.
  clock_gate u_gate_walker (
    .clk         (clk),
    .enable      (walker_busy || !reset_n),
    .scan_enable (scan_enable),
    .gated_clk   (walker_clk)
  );

  clock_gate u_gate_elevation (
    .clk         (clk),
    .enable      (elevation_busy || !reset_n),
    .scan_enable (scan_enable),
    .gated_clk   (elevation_clk)
  );

  clock_gate u_gate_lateral (
    .clk         (clk),
    .enable      (lateral_busy || !reset_n),
    .scan_enable (scan_enable),
    .gated_clk   (lateral_clk)
  );

  clock_gate u_gate_lookup (
    .clk         (clk),
    .enable      (lookup_busy || !reset_n),
    .scan_enable (scan_enable),
    .gated_clk   (lookup_clk)
  );

  // walk control
  logic                    walking;
  logic [1:0]              apply_count;
  logic [8:0]              voxel_index;
  logic [CREDIT_WIDTH-1:0] credits;
  logic                    pipeline_idle;
  logic                    steal;
  logic                    issue;
  logic                    issue_last;
  logic                    accept;
  logic                    begin_walk;
  logic                    begin_volume;

  // One walker cycle is left out for each table write, on its first cycle.
  logic write_stolen;

  assign steal = table_write_valid & !write_stolen;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_stolen <= 1'b0;
    end else if (table_write_valid & table_write_ready) begin
      write_stolen <= 1'b0;
    end else if (steal) begin
      write_stolen <= 1'b1;
    end
  end
  assign issue = walking & (credits != '0) & !steal;
  assign issue_last = issue & (voxel_index == 9'd511);

  // A volume_start tile waits for an empty pipeline, because the new register
  // set also changes the range scale of voxels still in flight. The idle flag
  // is registered and cleared by an issue, so it is one cycle late but never
  // early.
  logic pipeline_idle_q;

  always_comb begin
    if (tile_volume_start) begin
      tile_ready = !walking & !begin_walk & (apply_count == 2'd0) & pipeline_idle_q;
    end else begin
      tile_ready = (!walking | issue_last) & !begin_walk & (apply_count == 2'd0);
    end
  end

  assign accept = tile_valid & tile_ready;
  assign begin_volume = apply_count == 2'd1;

  // The walk starts from a register one cycle after the hand-over, so the
  // position and brick registers never load from the descriptor handshake.
  // The register set switches one edge after walk_start_volume, so a volume
  // starts walking three cycles after its descriptor is taken.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      walking <= 1'b0;
      apply_count <= 2'd0;
      walk_start_volume <= 1'b0;
      begin_walk <= 1'b0;
    end else begin
      walk_start_volume <= accept & tile_volume_start;
      begin_walk <= (accept & !tile_volume_start) | (apply_count == 2'd2);
      if (accept && tile_volume_start) begin
        apply_count <= 2'd3;
      end else if (apply_count != 2'd0) begin
        apply_count <= apply_count - 2'd1;
      end
      if (begin_walk) begin
        walking <= 1'b1;
      end else if (issue_last) begin
        walking <= 1'b0;
      end
    end
  end

  // credits for free output FIFO entries
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      credits <= CREDIT_WIDTH'(VOXEL_FIFO_DEPTH);
    end else if (issue && !credit_return) begin
      credits <= credits - 1'b1;
    end else if (!issue && credit_return) begin
      credits <= credits + 1'b1;
    end
  end

  // tile descriptors, one per buffer half
  logic       half_continuation [2];
  logic       half_zero [2];
  logic [6:0] half_beam_origin [2];
  logic [5:0] half_plane_origin [2];
  logic [9:0] half_range_origin [2];
  logic       walk_half;
  logic       walk_volume_start;
  logic       brick_started;

  always_ff @(posedge walker_clk) begin
    if (accept) begin
      half_continuation[tile_half] <= tile_continuation;
      half_zero[tile_half] <= tile_incomplete;
      half_beam_origin[tile_half] <= tile_beam_origin;
      half_plane_origin[tile_half] <= tile_plane_origin;
      half_range_origin[tile_half] <= tile_range_origin;
      walk_half <= tile_half;
      walk_volume_start <= tile_volume_start;
    end
  end

  // brick position
  logic [7:0]  brick_x;
  logic [7:0]  brick_y;
  logic [7:0]  brick_z;
  logic [23:0] brick_origin_x;
  logic [23:0] brick_origin_y;
  logic [23:0] brick_origin_z;
  logic [3:0]  brick_lz;
  logic [23:0] brick_step_x;
  logic [23:0] brick_step_y;
  logic [23:0] brick_step_z;
  logic        restart;
  logic        wrap_x;
  logic        wrap_y;
  logic        wrap_z;
  logic [7:0]  next_brick_x;
  logic [7:0]  next_brick_y;
  logic [7:0]  next_brick_z;
  logic [23:0] next_origin_x;
  logic [23:0] next_origin_y;
  logic [23:0] next_origin_z;

  assign brick_lz = 4'd9 - brick_lx - brick_ly;
  assign brick_step_x = 24'(pitch_xk) << brick_lx;
  assign brick_step_y = 24'(pitch) << brick_ly;
  assign brick_step_z = 24'(pitch) << brick_lz;
  assign restart = begin_volume | !brick_started;

  // The step to the next brick is prepared three cycles ahead, through
  // registered steps and sums, as the brick and the register set stay put for
  // the whole walk before it is used.
  logic [23:0] step_x_q;
  logic [23:0] step_y_q;
  logic [23:0] step_z_q;
  logic [23:0] sum_x_q;
  logic [23:0] sum_y_q;
  logic [23:0] sum_z_q;
  logic [7:0]  advance_brick_x;
  logic [7:0]  advance_brick_y;
  logic [7:0]  advance_brick_z;
  logic [23:0] advance_origin_x;
  logic [23:0] advance_origin_y;
  logic [23:0] advance_origin_z;

  always_ff @(posedge walker_clk) begin
    step_x_q <= brick_step_x;
    step_y_q <= brick_step_y;
    step_z_q <= brick_step_z;
    sum_x_q <= brick_origin_x + step_x_q;
    sum_y_q <= brick_origin_y + step_y_q;
    sum_z_q <= brick_origin_z + step_z_q;
  end

  always_ff @(posedge walker_clk) begin
    wrap_x <= (brick_x + 8'd1) == volume_nx;
    wrap_y <= (brick_y + 8'd1) == volume_ny;
    wrap_z <= (brick_z + 8'd1) == volume_nz;
  end

  always_ff @(posedge walker_clk) begin
    advance_brick_x <= brick_x;
    advance_brick_y <= brick_y;
    advance_brick_z <= brick_z;
    advance_origin_x <= brick_origin_x;
    advance_origin_y <= brick_origin_y;
    advance_origin_z <= brick_origin_z;
    if (!wrap_x) begin
      advance_brick_x <= brick_x + 8'd1;
      advance_origin_x <= sum_x_q;
    end else begin
      advance_brick_x <= 8'd0;
      advance_origin_x <= origin_xk;
      if (!wrap_y) begin
        advance_brick_y <= brick_y + 8'd1;
        advance_origin_y <= sum_y_q;
      end else begin
        advance_brick_y <= 8'd0;
        advance_origin_y <= origin_y;
        if (!wrap_z) begin
          advance_brick_z <= brick_z + 8'd1;
          advance_origin_z <= sum_z_q;
        end else begin
          advance_brick_z <= 8'd0;
          advance_origin_z <= origin_z;
        end
      end
    end
  end

  always_comb begin
    if (restart) begin
      next_brick_x = 8'd0;
      next_brick_y = 8'd0;
      next_brick_z = 8'd0;
      next_origin_x = origin_xk;
      next_origin_y = origin_y;
      next_origin_z = origin_z;
    end else begin
      next_brick_x = advance_brick_x;
      next_brick_y = advance_brick_y;
      next_brick_z = advance_brick_z;
      next_origin_x = advance_origin_x;
      next_origin_y = advance_origin_y;
      next_origin_z = advance_origin_z;
    end
  end

  always_ff @(posedge walker_clk or negedge reset_n) begin
    if (!reset_n) begin
      brick_started <= 1'b0;
    end else if (begin_walk) begin
      brick_started <= 1'b1;
    end
  end

  always_ff @(posedge walker_clk) begin
    if (begin_walk) begin
      brick_x <= next_brick_x;
      brick_y <= next_brick_y;
      brick_z <= next_brick_z;
      brick_origin_x <= next_origin_x;
      brick_origin_y <= next_origin_y;
      brick_origin_z <= next_origin_z;
    end
  end

  // voxel position, x fastest
  logic [8:0]  mask_x;
  logic [8:0]  mask_xy;
  logic        end_of_row;
  logic        end_of_slice;
  logic [23:0] position_x;
  logic [23:0] position_y;
  logic [23:0] position_z;

  // The masks follow the register set one edge late, which is still ahead of
  // the first issue of a volume.
  always_ff @(posedge walker_clk) begin
    mask_x <= ~(9'h1ff << brick_lx);
    mask_xy <= ~(9'h1ff << (brick_lx + brick_ly));
  end

  assign end_of_row = (voxel_index & mask_x) == mask_x;
  assign end_of_slice = (voxel_index & mask_xy) == mask_xy;

  always_ff @(posedge walker_clk) begin
    if (begin_walk) begin
      voxel_index <= 9'd0;
      position_x <= next_origin_x;
      position_y <= next_origin_y;
      position_z <= next_origin_z;
    end else if (issue) begin
      voxel_index <= voxel_index + 9'd1;
      if (end_of_row) begin
        position_x <= brick_origin_x;
      end else begin
        position_x <= position_x + 24'(pitch_xk);
      end
      if (end_of_slice) begin
        position_y <= brick_origin_y;
        position_z <= position_z + 24'(pitch);
      end else if (end_of_row) begin
        position_y <= position_y + 24'(pitch);
      end
    end
  end

  assign walker_busy = walking | tile_valid | begin_walk | (apply_count != 2'd0);

  // elevation CORDIC on (y, z), x rides along
  logic        elevation_valid;
  logic [25:0] elevation_magnitude;
  logic [17:0] elevation_angle;
  logic [23:0] elevation_x;
  logic        elevation_half;
  logic        elevation_last;
  logic        elevation_first;

  cordic_vectoring #(
    .TAG_WIDTH (27)
  ) u_cordic_elevation (
    .clk           (elevation_clk),
    .reset_n       (reset_n),
    .in_valid      (issue),
    .in_x          (26'(signed'(position_y))),
    .in_y          (26'(signed'(position_z))),
    .in_tag        ({position_x, walk_half, voxel_index == 9'd511, (voxel_index == 9'd0) & walk_volume_start}),
    .out_valid     (elevation_valid),
    .out_magnitude (elevation_magnitude),
    .out_angle     (elevation_angle),
    .out_tag       ({elevation_x, elevation_half, elevation_last, elevation_first}),
    .busy          (elevation_busy)
  );

  // lateral CORDIC on (range, x), the elevation angle rides along
  logic        lateral_valid;
  logic [25:0] lateral_magnitude;
  logic [17:0] lateral_angle;
  logic [17:0] lateral_elevation;
  logic        lateral_half;
  logic        lateral_last;
  logic        lateral_first;

  cordic_vectoring #(
    .TAG_WIDTH (21)
  ) u_cordic_lateral (
    .clk           (lateral_clk),
    .reset_n       (reset_n),
    .in_valid      (elevation_valid),
    .in_x          (elevation_magnitude),
    .in_y          (26'(signed'(elevation_x))),
    .in_tag        ({elevation_angle, elevation_half, elevation_last, elevation_first}),
    .out_valid     (lateral_valid),
    .out_magnitude (lateral_magnitude),
    .out_angle     (lateral_angle),
    .out_tag       ({lateral_elevation, lateral_half, lateral_last, lateral_first}),
    .busy          (lateral_busy)
  );

  // angle tables, index out five cycles after the angle
  logic        beam_write_ready;
  logic        plane_write_ready;
  logic [17:0] beam_index;
  logic [17:0] plane_index;

  assign table_write_ready = beam_write_ready | plane_write_ready;

  angle_table u_table_beam (
    .clk          (clk),
    .reset_n      (reset_n),
    .lookup_valid (lateral_valid),
    .angle        (lateral_angle),
    .index        (beam_index),
    .write_valid  (table_write_valid & !table_write_select),
    .write_ready  (beam_write_ready),
    .write_entry  (table_write_entry),
    .write_data   (table_write_data)
  );

  angle_table u_table_plane (
    .clk          (clk),
    .reset_n      (reset_n),
    .lookup_valid (lateral_valid),
    .angle        (lateral_elevation),
    .index        (plane_index),
    .write_valid  (table_write_valid & table_write_select),
    .write_ready  (plane_write_ready),
    .write_entry  (table_write_entry),
    .write_data   (table_write_data)
  );

  // voxel flags beside the table lookup
  localparam int LOOKUP_STAGES = 5;

  logic lookup_valid [LOOKUP_STAGES];
  logic lookup_half [LOOKUP_STAGES];
  logic lookup_last [LOOKUP_STAGES];
  logic lookup_first [LOOKUP_STAGES];

  always_ff @(posedge lookup_clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int d = 0; d < LOOKUP_STAGES; d++) begin
        lookup_valid[d] <= 1'b0;
      end
    end else begin
      lookup_valid[0] <= lateral_valid;
      for (int d = 1; d < LOOKUP_STAGES; d++) begin
        lookup_valid[d] <= lookup_valid[d-1];
      end
    end
  end

  always_ff @(posedge lookup_clk) begin
    lookup_half[0] <= lateral_half;
    lookup_last[0] <= lateral_last;
    lookup_first[0] <= lateral_first;
    for (int d = 1; d < LOOKUP_STAGES; d++) begin
      lookup_half[d] <= lookup_half[d-1];
      lookup_last[d] <= lookup_last[d-1];
      lookup_first[d] <= lookup_first[d-1];
    end
  end

  // range: (m2 * RANGE_SCALE) >> 16, the scale in 3-bit parts summed over two stages
  logic [28:0] range_product [6];
  logic [31:0] range_pair [3];
  logic [41:0] range_sum;
  logic [25:0] range_absolute;

  assign range_sum = 42'(range_pair[0]) + 42'({range_pair[1], 6'd0}) + 42'({range_pair[2], 12'd0});

  always_ff @(posedge lookup_clk) begin
    for (int part = 0; part < 6; part++) begin
      range_product[part] <= lateral_magnitude * range_scale[3*part +: 3];
    end
    for (int part = 0; part < 3; part++) begin
      range_pair[part] <= 32'(range_product[2*part]) + {range_product[2*part+1], 3'd0};
    end
    range_absolute <= range_sum[41:16];
  end

  // tile-local range
  logic signed [18:0] range_coarse;
  logic [6:0]         range_sample;
  logic [7:0]         range_weight;
  logic               range_inside;
  logic [6:0]         range_sample_delay;
  logic [7:0]         range_weight_delay;
  logic               range_inside_delay;

  assign range_coarse = $signed({1'b0, range_absolute[25:8]}) - $signed({9'd0, half_range_origin[lookup_half[2]]});

  always_ff @(posedge lookup_clk) begin
    range_sample <= range_coarse[6:0];
    range_weight <= range_absolute[7:0];
    range_inside <= (range_coarse >= 0) & (range_coarse <= 19'sd126);
    range_sample_delay <= range_sample;
    range_weight_delay <= range_weight;
    range_inside_delay <= range_inside;
  end

  // tile-local beam and plane, the miss rule
  logic signed [11:0] beam_coarse;
  logic               beam_inside;
  logic               plane_inside;
  logic               zero;
  logic               outside;

  // The tile fields of the last stage are chosen one stage early, so the half
  // select stays out of the miss rule.
  logic       lookup_continuation;
  logic       lookup_zero;
  logic [6:0] lookup_beam_origin;
  logic [5:0] lookup_plane_origin;

  always_ff @(posedge lookup_clk) begin
    lookup_continuation <= half_continuation[lookup_half[3]];
    lookup_zero <= half_zero[lookup_half[3]];
    lookup_beam_origin <= half_beam_origin[lookup_half[3]];
    lookup_plane_origin <= half_plane_origin[lookup_half[3]];
  end

  assign beam_coarse = 12'(signed'(beam_index[17:7])) - $signed({4'd0, lookup_beam_origin, 1'b0});
  assign zero = lookup_zero;

  always_comb begin
    if (lookup_continuation) begin
      beam_inside = (beam_coarse >= -12'sd1) & (beam_coarse <= 12'sd13);
    end else begin
      beam_inside = (beam_coarse >= 12'sd0) & (beam_coarse <= 12'sd13);
    end
  end

  assign plane_inside = plane_index[17:8] == {4'd0, lookup_plane_origin};
  assign outside = !(beam_inside & plane_inside & range_inside_delay);

  always_ff @(posedge lookup_clk or negedge reset_n) begin
    if (!reset_n) begin
      voxel_valid <= 1'b0;
      miss <= 1'b0;
    end else begin
      voxel_valid <= lookup_valid[4];
      miss <= lookup_valid[4] & outside & !zero;
    end
  end

  always_ff @(posedge lookup_clk) begin
    voxel_half <= lookup_half[4];
    voxel_b <= 4'(beam_coarse + 12'sd1);
    voxel_wu <= {beam_index[6:0], 1'b0};
    voxel_wv <= plane_index[7:0];
    voxel_r <= range_sample_delay;
    voxel_ws <= range_weight_delay;
    voxel_miss <= outside & !zero;
    voxel_zero <= zero;
    voxel_last <= lookup_last[4];
    voxel_first <= lookup_first[4];
  end

  // The last bank read of a tile happens two edges after its last voxel leaves.
  logic read_pending;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_pending <= 1'b0;
      read_done <= 1'b0;
      read_done_half <= 1'b0;
    end else begin
      read_pending <= voxel_valid & voxel_last;
      read_done <= read_pending;
      if (voxel_valid && voxel_last) begin
        read_done_half <= voxel_half;
      end
    end
  end

  assign lookup_busy = lateral_valid | lookup_valid[0] | lookup_valid[1] | lookup_valid[2] | lookup_valid[3] | lookup_valid[4] | voxel_valid | miss;
  assign pipeline_idle = !elevation_busy & !lateral_busy & !lookup_busy;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pipeline_idle_q <= 1'b0;
    end else begin
      pipeline_idle_q <= pipeline_idle & !issue;
    end
  end

endmodule
