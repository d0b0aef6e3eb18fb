// Beam buffer: write staging, eight banks in four pairs, and the read side
//
// The lanes deliver one sample of four real and four synthetic beams per cycle and
// complete a word of all eight beams in the same cycle. Lane 0 goes to its banks at
// once and lanes 1 to 3 wait in a shift register, so each bank takes one word per
// cycle. On the read side every pair gets the beam of the voxel's b and b+1 that
// matches its parity, and the voxel's weights and flags follow the pair pipeline.
module beam_buffer (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             out_valid,
  input  logic             out_half,
  input  logic             out_plane,
  input  logic             out_group,
  input  logic [6:0]       out_sample,
  input  logic [31:0]      out_real,
  input  logic [31:0]      out_synthetic,
  output logic             tile_written,
  output logic             written_half,
  input  logic             voxel_valid,
  input  logic             voxel_half,
  input  logic [3:0]       voxel_b,
  input  logic [7:0]       voxel_wu,
  input  logic [7:0]       voxel_wv,
  input  logic [6:0]       voxel_r,
  input  logic [7:0]       voxel_ws,
  input  logic             voxel_miss,
  input  logic             voxel_zero,
  input  logic             voxel_last,
  input  logic             voxel_first,
  output logic             axial_valid,
  output logic [3:0][9:0]  axial_value,
  output logic [7:0]       axial_wu,
  output logic [7:0]       axial_wv,
  output logic             axial_b0,
  output logic             axial_miss,
  output logic             axial_zero,
  output logic             axial_last,
  output logic             axial_first
);

  // word collection, bytes 0 to 2 of every beam
  logic [2:0][31:0] collected_real;
  logic [2:0][31:0] collected_synthetic;
  logic             word_complete;

  assign word_complete = out_valid & (out_sample[1:0] == 2'd3);

  always_ff @(posedge clk) begin
    for (int m = 0; m < 3; m++) begin
      if (out_valid && out_sample[1:0] == 2'(m)) begin
        collected_real[m] <= out_real;
        collected_synthetic[m] <= out_synthetic;
      end
    end
  end

  // completed words, lane j in bits 32j+31:32j
  logic [3:0][31:0] word_real;
  logic [3:0][31:0] word_synthetic;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      word_real[j] = {out_real[8*j +: 8], collected_real[2][8*j +: 8], collected_real[1][8*j +: 8], collected_real[0][8*j +: 8]};
      word_synthetic[j] = {out_synthetic[8*j +: 8], collected_synthetic[2][8*j +: 8], collected_synthetic[1][8*j +: 8], collected_synthetic[0][8*j +: 8]};
    end
  end

  // staging of lanes 1 to 3
  logic [2:0][31:0] staged_real;
  logic [2:0][31:0] staged_synthetic;
  logic [1:0]       drain_count;
  logic             staged_half;
  logic             staged_plane;
  logic             staged_group;
  logic [4:0]       staged_word;
  logic             staged_tile_end;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      drain_count <= 2'd0;
    end else if (word_complete) begin
      drain_count <= 2'd3;
    end else if (drain_count != 2'd0) begin
      drain_count <= drain_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (word_complete) begin
      staged_real <= word_real[3:1];
      staged_synthetic <= word_synthetic[3:1];
      staged_half <= out_half;
      staged_plane <= out_plane;
      staged_group <= out_group;
      staged_word <= out_sample[6:2];
      staged_tile_end <= out_plane & out_group & (out_sample[6:2] == 5'd31);
    end else if (drain_count != 2'd0) begin
      staged_real[1:0] <= staged_real[2:1];
      staged_synthetic[1:0] <= staged_synthetic[2:1];
    end
  end

  // write request of this cycle
  logic        write_valid;
  logic        write_plane;
  logic        write_parity;
  logic [7:0]  write_address;
  logic [31:0] write_real;
  logic [31:0] write_synthetic;
  logic [1:0]  write_lane;

  assign write_valid = word_complete | (drain_count != 2'd0);
  assign write_lane = word_complete ? 2'd0 : 2'd0 - drain_count;
  assign write_plane = word_complete ? out_plane : staged_plane;
  assign write_parity = word_complete ? out_sample[2] : staged_word[0];
  assign write_real = word_complete ? word_real[0] : staged_real[0];
  assign write_synthetic = word_complete ? word_synthetic[0] : staged_synthetic[0];

  always_comb begin
    if (word_complete) begin
      write_address = {out_half, out_group, write_lane, out_sample[6:3]};
    end else begin
      write_address = {staged_half, staged_group, write_lane, staged_word[4:1]};
    end
  end

  // The last word of a tile (lane 3 of plane 1, group 1, word 31) is in its bank
  // two edges after it leaves the staging.
  logic last_write;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      last_write <= 1'b0;
      tile_written <= 1'b0;
      written_half <= 1'b0;
    end else begin
      last_write <= (drain_count == 2'd1) & staged_tile_end;
      tile_written <= last_write;
      if (last_write) begin
        written_half <= staged_half;
      end
    end
  end

  // read addresses per pair
  logic       read_valid;
  logic [4:0] read_word;
  logic       read_straddle;
  logic [3:0] word_even;
  logic [3:0] word_odd;
  logic [2:0] beam_even;
  logic [2:0] beam_odd;

  assign read_valid = voxel_valid & !voxel_miss & !voxel_zero;
  assign read_word = voxel_r[6:2];
  assign read_straddle = voxel_r[1:0] == 2'd3;
  assign word_even = read_word[4:1] + {3'd0, read_word[0]};
  assign word_odd = read_word[4:1];
  assign beam_even = voxel_b[3:1] + {2'd0, voxel_b[0]};
  assign beam_odd = voxel_b[3:1];

  // pairs, index {beam parity, plane}
  for (genvar p = 0; p < 4; p++) begin : g_pair
    localparam logic BEAM_PARITY = p[1];
    localparam logic PLANE = p[0];

    logic [2:0] beam;

    assign beam = BEAM_PARITY ? beam_odd : beam_even;

    bank_pair u_bank_pair (
      .clk               (clk),
      .reset_n           (reset_n),
      .write_valid       (write_valid & (write_plane == PLANE)),
      .write_parity      (write_parity),
      .write_address     (write_address),
      .write_data        (BEAM_PARITY ? write_real : write_synthetic),
      .read_enable_even  (read_valid & (!read_word[0] | read_straddle)),
      .read_enable_odd   (read_valid & (read_word[0] | read_straddle)),
      .read_address_even ({voxel_half, beam, word_even}),
      .read_address_odd  ({voxel_half, beam, word_odd}),
      .read_sample       (voxel_r[2:0]),
      .read_weight       (voxel_ws),
      .axial_value       (axial_value[p])
    );
  end

  // weights and flags, matched to the six stages of the pairs
  localparam int DELAY = 6;

  logic       valid_delay [DELAY];
  logic [7:0] wu_delay [DELAY];
  logic [7:0] wv_delay [DELAY];
  logic [4:0] flag_delay [DELAY];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int d = 0; d < DELAY; d++) begin
        valid_delay[d] <= 1'b0;
      end
    end else begin
      valid_delay[0] <= voxel_valid;
      for (int d = 1; d < DELAY; d++) begin
        valid_delay[d] <= valid_delay[d-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    wu_delay[0] <= voxel_wu;
    wv_delay[0] <= voxel_wv;
    flag_delay[0] <= {voxel_b[0], voxel_miss, voxel_zero, voxel_last, voxel_first};
    for (int d = 1; d < DELAY; d++) begin
      wu_delay[d] <= wu_delay[d-1];
      wv_delay[d] <= wv_delay[d-1];
      flag_delay[d] <= flag_delay[d-1];
    end
  end

  assign axial_valid = valid_delay[DELAY-1];
  assign axial_wu = wu_delay[DELAY-1];
  assign axial_wv = wv_delay[DELAY-1];
  assign {axial_b0, axial_miss, axial_zero, axial_last, axial_first} = flag_delay[DELAY-1];

endmodule
