// Line interpolator: LANES lanes make the synthetic beams of each beam group.
// Every step (a data beat, or one of the four flush steps after the last beat
// of a tile) shifts the lane windows by one sample, and the output sample four
// steps back is issued to the lanes. Lane 0 takes its left neighbour from the
// neighbour store, which keeps beams 3 and 7 of both planes and is prefetched
// one eight-sample word ahead. With two lanes a lane serves two beams, a beat
// takes two cycles, and the first beam's results wait in a holding register
// so that the beam buffer always sees four beams at a time.
module line_interpolator #(
  parameter int LANES = 4
) (
  input  logic        clk,
  // verilator lint_off SYNCASYNCNET
  input  logic        reset_n,
  // verilator lint_on SYNCASYNCNET
  input  logic        scan_enable,
  input  logic        advance,
  input  logic        beat_valid,
  input  logic [31:0] beat_data,
  input  logic        beat_plane,
  input  logic        beat_group,
  input  logic [6:0]  beat_sample,
  input  logic        beat_half,
  input  logic        left_enable,
  input  logic [7:0]  fill_penalty,
  input  logic [7:0]  fill_threshold,
  input  logic        tile_end,
  output logic        ready,
  output logic        out_valid,
  output logic        out_half,
  output logic        out_plane,
  output logic        out_group,
  output logic [6:0]  out_sample,
  output logic [31:0] out_real,
  output logic [31:0] out_synthetic
);

  localparam int BEAMS = 4 / LANES;

  typedef struct packed {
    logic       half;
    logic       plane;
    logic       group;
    logic [6:0] sample;
    logic       copy;
  } position_t;

  typedef struct packed {
    logic       second;
    logic       half;
    logic       plane;
    logic       group;
    logic [6:0] sample;
  } output_t;

  logic                         step;
  logic                         flush_step;
  logic [2:0]                   flush_count_q;
  logic [1:0]                   early_count_q;
  logic [8:0]                   shift;
  logic                         issue_q;

  logic [3:0]                   position_valid_q;
  position_t [3:0]              position_q;
  logic                         token_valid_q;
  position_t                    token_q;
  logic [3:0]                   token_low_q;
  logic [3:0]                   token_high_q;
  logic [BEAMS-1:0]             issue;
  logic [4:1]                   output_valid_q;
  output_t [4:1]                output_q;

  logic [1:0][7:0]              threshold_q;
  logic [1:0][7:0]              penalty_q;
  logic [7:0]                   lane_threshold_q;
  logic [7:0]                   lane_penalty_q;

  logic                         store_enable_q;
  logic                         store_write_q;
  logic [5:0]                   store_address_q;
  logic [63:0]                  collect_q;
  logic [63:0]                  read_data;
  logic [63:0]                  store_data_q;
  logic [7:0][7:0]              left_word_q;
  logic [5:0]                   next_word;
  logic [8:0][7:0]              store_window_q;

  // The last lane's window has no right neighbour to feed.
  // verilator lint_off UNUSEDSIGNAL
  logic [LANES:0][8:0][7:0]     window_chain;
  // verilator lint_on UNUSEDSIGNAL
  logic [LANES-1:0][7:0]        lane_synthetic;
  logic [LANES-1:0][7:0]        lane_real;

  // steps and flush
  assign flush_step = ready & ~beat_valid & (flush_count_q != 3'd0);
  assign step = advance | flush_step;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      flush_count_q <= 3'd0;
      early_count_q <= 2'd0;
    end else if (tile_end) begin
      flush_count_q <= 3'd4;
      early_count_q <= 2'd0;
    end else if (step && flush_count_q != 3'd0) begin
      flush_count_q <= flush_count_q - 3'd1;
      early_count_q <= early_count_q + 2'(advance);
    end
  end

  // Beats of the next tile that arrived during the flush stay where they are
  // on a later flush step, and only the older positions move on. The copy of
  // the next beam's first sample that this leaves behind lies in its clamped
  // region, so no output sees it.
  always_comb begin
    for (int n = 0; n < 9; n++) begin
      shift[n] = advance | (flush_step & (n >= int'(early_count_q)));
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      issue_q <= 1'b0;
    end else begin
      issue_q <= step;
    end
  end

  // issue of the output sample, once per beam of a lane
  if (BEAMS == 1) begin : g_one_beam
    assign ready = 1'b1;
    assign issue = issue_q & token_valid_q;
  end else begin : g_two_beams
    logic second_q;

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        second_q <= 1'b0;
      end else begin
        second_q <= issue_q;
      end
    end

    assign ready = ~issue_q;
    assign issue = {second_q & token_valid_q, issue_q & token_valid_q};
  end

  // positions of the last four steps
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      position_valid_q <= 4'd0;
      token_valid_q <= 1'b0;
    end else begin
      if (shift[0]) begin
        position_valid_q[0] <= advance;
      end
      for (int n = 1; n < 4; n++) begin
        if (shift[n]) begin
          position_valid_q[n] <= position_valid_q[n-1] & ~(flush_step && n == int'(early_count_q));
        end
      end
      if (step) begin
        token_valid_q <= position_valid_q[3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (shift[0]) begin
      position_q[0].half <= beat_half;
      position_q[0].plane <= beat_plane;
      position_q[0].group <= beat_group;
      position_q[0].sample <= beat_sample;
      position_q[0].copy <= ~beat_group & ~left_enable;
    end
    for (int n = 1; n < 4; n++) begin
      if (shift[n]) begin
        position_q[n] <= position_q[n-1];
      end
    end
    if (step) begin
      token_q <= position_q[3];
      for (int m = 1; m <= 4; m++) begin
        token_low_q[m-1] <= position_q[3].sample < 7'(m);
        token_high_q[m-1] <= position_q[3].sample >= 7'(128 - m);
      end
    end
  end

  // output positions along the lane pipeline
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      output_valid_q <= 4'd0;
    end else begin
      output_valid_q <= {output_valid_q[3:1], |issue};
    end
  end

  always_ff @(posedge clk) begin
    output_q[1].second <= issue[BEAMS-1] & (BEAMS > 1);
    output_q[1].half <= token_q.half;
    output_q[1].plane <= token_q.plane;
    output_q[1].group <= token_q.group;
    output_q[1].sample <= token_q.sample;
    for (int s = 2; s <= 4; s++) begin
      output_q[s] <= output_q[s-1];
    end
  end

  // penalty and threshold of each buffer half, taken at the first beat
  always_ff @(posedge clk) begin
    if (advance && !beat_plane && !beat_group && beat_sample == 7'd0) begin
      threshold_q[beat_half] <= fill_threshold;
      penalty_q[beat_half] <= fill_penalty;
    end
  end

  // The lanes take the values of their stage 1 sample from registers, chosen
  // one stage early, to keep the half select and its fan-out out of the
  // gradient compare. Each lane carries the penalty on to its stage 2 itself.
  always_ff @(posedge clk) begin
    lane_threshold_q <= threshold_q[token_q.half];
    lane_penalty_q <= penalty_q[token_q.half];
  end

  // neighbour store: write beat 7 of each word window, read beat 3
  assign next_word = {beat_plane, beat_group, beat_sample[6:3]} + 6'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      store_enable_q <= 1'b0;
      store_write_q <= 1'b0;
    end else begin
      store_enable_q <= advance && beat_sample[1:0] == 2'd3;
      store_write_q <= advance && beat_sample[2:0] == 3'd7;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && beat_sample[1:0] == 2'd3) begin
      if (beat_sample[2]) begin
        store_address_q <= {beat_group, beat_plane, beat_sample[6:3]};
      end else begin
        store_address_q <= {~next_word[4], next_word[5], next_word[3:0]};
      end
    end
    if (advance) begin
      collect_q <= {beat_data[31:24], collect_q[63:8]};
    end
  end

  sram_1p_64x64 u_neighbour_store (
    .clk          (clk),
    .enable       (store_enable_q),
    .write_enable (store_write_q),
    .address      (store_address_q),
    .write_data   (collect_q),
    .read_data    (read_data)
  );

  always_ff @(posedge clk) begin
    store_data_q <= read_data;
  end

  always_ff @(posedge clk) begin
    if (advance && beat_sample[2:0] == 3'd7) begin
      left_word_q <= store_data_q;
    end
    if (shift[0]) begin
      store_window_q[0] <= left_word_q[beat_sample[2:0]];
    end
    for (int n = 1; n < 9; n++) begin
      if (shift[n]) begin
        store_window_q[n] <= store_window_q[n-1];
      end
    end
  end

  // lanes
  assign window_chain[0] = store_window_q;

  for (genvar n = 0; n < LANES; n++) begin : g_lane
    logic issue_copy;

    assign issue_copy = token_q.copy & (n == 0);

    interpolation_lane #(
      .BEAMS (BEAMS)
    ) u_lane (
      .clk              (clk),
      .reset_n          (reset_n),
      .scan_enable      (scan_enable),
      .shift            (shift),
      .right_sample     (beat_data[n*BEAMS*8 +: BEAMS*8]),
      .left_window      (window_chain[n]),
      .right_window     (window_chain[n+1]),
      .issue            (issue),
      .issue_low        (token_low_q),
      .issue_high       (token_high_q),
      .issue_copy       (issue_copy),
      .threshold        (lane_threshold_q),
      .penalty          (lane_penalty_q),
      .synthetic_sample (lane_synthetic[n]),
      .real_sample      (lane_real[n])
    );
  end

  // four-beam output
  assign out_half = output_q[4].half;
  assign out_plane = output_q[4].plane;
  assign out_group = output_q[4].group;
  assign out_sample = output_q[4].sample;

  if (BEAMS == 1) begin : g_direct
    assign out_valid = output_valid_q[4];
    assign out_real = lane_real;
    assign out_synthetic = lane_synthetic;
  end else begin : g_holding
    logic [LANES-1:0][7:0] hold_real_q;
    logic [LANES-1:0][7:0] hold_synthetic_q;

    always_ff @(posedge clk) begin
      if (output_valid_q[4] && !output_q[4].second) begin
        hold_real_q <= lane_real;
        hold_synthetic_q <= lane_synthetic;
      end
    end

    assign out_valid = output_valid_q[4] & output_q[4].second;
    for (genvar n = 0; n < LANES; n++) begin : g_pack
      assign out_real[16*n +: 16] = {lane_real[n], hold_real_q[n]};
      assign out_synthetic[16*n +: 16] = {lane_synthetic[n], hold_synthetic_q[n]};
    end
  end

endmodule
