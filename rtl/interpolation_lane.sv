// Edge-directed interpolation of one synthetic beam per lane beam.
// Each step shifts the nine-sample windows of the lane's beams, and each issue
// takes output sample c from the windows (samples c-4 to c+4, clamped at the
// beam ends). The pipeline scores five directions by their sums of absolute
// differences, keeps the three that the gradient allows, and after the
// direction recurrence writes the average along the winner.
module interpolation_lane #(
  parameter int BEAMS = 1
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_enable,
  input  logic [8:0]              shift,
  input  logic [BEAMS-1:0][7:0]   right_sample,
  input  logic [8:0][7:0]         left_window,
  output logic [8:0][7:0]         right_window,
  input  logic [BEAMS-1:0]        issue,
  input  logic [3:0]              issue_low,
  input  logic [3:0]              issue_high,
  input  logic                    issue_copy,
  input  logic [7:0]              threshold,
  input  logic [7:0]              penalty,
  output logic [7:0]              synthetic_sample,
  output logic [7:0]              real_sample
);

  logic                           gated_clk;
  logic                           busy;
  logic                           cost_valid;

  logic [BEAMS-1:0][8:0][7:0]     window_q;
  logic [8:0][7:0]                left_raw;
  logic [8:0][7:0]                right_raw;
  logic [8:0][7:0]                left_tap;
  logic [8:0][7:0]                right_tap;

  logic [4:0][4:0][8:0]           complement_sum;
  logic [4:0][4:0][7:0]           difference;
  logic [4:0][4:0]                difference_carry;
  logic [4:0][7:0]                average;

  logic                           valid1_q;
  logic                           first1_q;
  logic                           copy1_q;
  logic [4:0][4:0][7:0]           difference_q;
  logic [4:0][4:0]                difference_carry_q;
  logic signed [8:0]              left_slope_q;
  logic signed [8:0]              right_slope_q;
  logic signed [8:0]              contrast_q;
  logic [4:0][7:0]                average1_q;
  logic [7:0]                     real1_q;

  logic [4:0][10:0]               sad;
  logic signed [9:0]              slope;
  logic [9:0]                     slope_magnitude;
  logic [8:0]                     contrast_magnitude;
  logic                           gradient_small;
  logic                           same_sign;

  logic                           valid2_q;
  logic                           first2_q;
  logic                           copy2_q;
  logic [4:0][10:0]               sad_q;
  logic [7:0]                     penalty2_q;
  logic                           set_middle_q;
  logic                           set_positive_q;
  logic [4:0][7:0]                average2_q;
  logic [7:0]                     real2_q;

  logic [4:0][11:0]               sad_penalized;
  logic [2:0][11:0]               cost;
  logic [2:0][11:0]               penalized;
  logic [2:0][2:0]                candidate;
  logic [2:0][7:0]                candidate_average;

  logic                           copy3_q;
  logic [2:0][7:0]                average3_q;
  logic [7:0]                     real3_q;
  logic [2:0]                     winner;

  // lane clock
  assign busy = (|shift) | (|issue) | valid1_q | valid2_q | cost_valid;

  // Gated clocks also run during reset, so that a flop whose asynchronous reset
  // was already low at power-up is still reset by the first clock edges.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy || !reset_n),
    .scan_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  // sample windows, index 0 newest
  for (genvar b = 0; b < BEAMS; b++) begin : g_window
    always_ff @(posedge gated_clk) begin
      if (shift[0]) begin
        window_q[b][0] <= right_sample[b];
      end
      for (int n = 1; n < 9; n++) begin
        if (shift[n]) begin
          window_q[b][n] <= window_q[b][n-1];
        end
      end
    end
  end

  assign right_window = window_q[BEAMS-1];

  // beam of this issue
  if (BEAMS == 1) begin : g_single
    assign left_raw = left_window;
    assign right_raw = window_q[0];
  end else begin : g_shared
    assign left_raw = issue[BEAMS-1] ? window_q[0] : left_window;
    assign right_raw = issue[BEAMS-1] ? window_q[BEAMS-1] : window_q[0];
  end

  // End clamping, tap t holds sample c+t-4. A tap beyond the beam end takes
  // the end sample through a one-hot end position, so that each tap is a
  // single AND-OR of the window rather than a chain of selects.
  logic [3:0] end_low;
  logic [3:0] end_high;

  assign end_low[0] = issue_low[0];
  assign end_high[0] = issue_high[0];

  for (genvar j = 1; j < 4; j++) begin : g_end
    assign end_low[j] = issue_low[j] & !issue_low[j-1];
    assign end_high[j] = issue_high[j] & !issue_high[j-1];
  end

  always_comb begin
    left_tap[4] = left_raw[4];
    right_tap[4] = right_raw[4];
    for (int m = 1; m <= 4; m++) begin
      left_tap[4+m] = {8{!issue_high[m-1]}} & left_raw[4-m];
      right_tap[4+m] = {8{!issue_high[m-1]}} & right_raw[4-m];
      left_tap[4-m] = {8{!issue_low[m-1]}} & left_raw[4+m];
      right_tap[4-m] = {8{!issue_low[m-1]}} & right_raw[4+m];
      for (int j = 0; j < 4; j++) begin
        if (j < m) begin
          left_tap[4+m] = left_tap[4+m] | ({8{end_high[j]}} & left_raw[4-j]);
          right_tap[4+m] = right_tap[4+m] | ({8{end_high[j]}} & right_raw[4-j]);
          left_tap[4-m] = left_tap[4-m] | ({8{end_low[j]}} & left_raw[4+j]);
          right_tap[4-m] = right_tap[4-m] | ({8{end_low[j]}} & right_raw[4+j]);
        end
      end
    end
  end

  // Absolute differences, direction d-2 and tap j-2. With t = l + ~r, the
  // difference is t + 1 when the sum carries and ~t otherwise, and the + 1
  // goes into the sum of the next stage.
  for (genvar d = 0; d < 5; d++) begin : g_difference
    for (genvar j = 0; j < 5; j++) begin : g_tap
      assign complement_sum[d][j] = {1'b0, left_tap[j+d]} + {1'b0, ~right_tap[j-d+4]};
      assign difference_carry[d][j] = complement_sum[d][j][8];
      assign difference[d][j] = complement_sum[d][j][7:0] ^ {8{~complement_sum[d][j][8]}};
    end
  end

  // candidate averages
  always_comb begin
    for (int d = 0; d < 5; d++) begin
      average[d] = 8'((9'(left_tap[d+2]) + 9'(right_tap[6-d]) + 9'd1) >> 1);
    end
  end

  // stage 1
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      valid1_q <= 1'b0;
    end else begin
      valid1_q <= |issue;
    end
  end

  always_ff @(posedge gated_clk) begin
    first1_q <= issue_low[0];
    copy1_q <= issue_copy & issue[0];
    difference_q <= difference;
    difference_carry_q <= difference_carry;
    left_slope_q <= $signed({1'b0, left_tap[5]}) - $signed({1'b0, left_tap[3]});
    right_slope_q <= $signed({1'b0, right_tap[5]}) - $signed({1'b0, right_tap[3]});
    contrast_q <= $signed({1'b0, right_tap[4]}) - $signed({1'b0, left_tap[4]});
    average1_q <= average;
    real1_q <= right_tap[4];
  end

  // sums of absolute differences
  for (genvar d = 0; d < 5; d++) begin : g_sad
    assign sad[d] = 11'(difference_q[d][0]) + 11'(difference_q[d][1]) + 11'(difference_q[d][2])
                  + 11'(difference_q[d][3]) + 11'(difference_q[d][4])
                  + 11'($countones(difference_carry_q[d]));
  end

  // gradient and candidate set
  assign slope = 10'(left_slope_q) + 10'(right_slope_q);
  assign slope_magnitude = slope[9] ? 10'(-slope) : 10'(slope);
  assign contrast_magnitude = contrast_q[8] ? 9'(-contrast_q) : 9'(contrast_q);
  assign gradient_small = (slope_magnitude < 10'(threshold)) || (contrast_magnitude < 9'(threshold));
  assign same_sign = slope[9] == contrast_q[8];

  // stage 2
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      valid2_q <= 1'b0;
    end else begin
      valid2_q <= valid1_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    first2_q <= first1_q;
    copy2_q <= copy1_q;
    sad_q <= sad;
    penalty2_q <= penalty;
    set_middle_q <= gradient_small;
    set_positive_q <= same_sign;
    average2_q <= average1_q;
    real2_q <= real1_q;
  end

  // Every direction gets its penalized cost before the candidate select, so
  // the set flags drive only the final selects.
  for (genvar d = 0; d < 5; d++) begin : g_penalized
    assign sad_penalized[d] = 12'(sad_q[d]) + 12'(penalty2_q);
  end

  // candidates in order of preference on ties
  always_comb begin
    cost[0] = 12'(sad_q[2]);
    penalized[0] = sad_penalized[2];
    candidate[0] = 3'd0;
    candidate_average[0] = average2_q[2];
    if (set_middle_q || !set_positive_q) begin
      cost[1] = 12'(sad_q[1]);
      penalized[1] = sad_penalized[1];
      candidate[1] = -3'sd1;
      candidate_average[1] = average2_q[1];
    end else begin
      cost[1] = 12'(sad_q[3]);
      penalized[1] = sad_penalized[3];
      candidate[1] = 3'd1;
      candidate_average[1] = average2_q[3];
    end
    if (set_middle_q) begin
      cost[2] = 12'(sad_q[3]);
      penalized[2] = sad_penalized[3];
      candidate[2] = 3'd1;
      candidate_average[2] = average2_q[3];
    end else if (set_positive_q) begin
      cost[2] = 12'(sad_q[4]);
      penalized[2] = sad_penalized[4];
      candidate[2] = 3'd2;
      candidate_average[2] = average2_q[4];
    end else begin
      cost[2] = 12'(sad_q[0]);
      penalized[2] = sad_penalized[0];
      candidate[2] = -3'sd2;
      candidate_average[2] = average2_q[0];
    end
  end

  // stage 3, the recurrence
  direction_select #(
    .BEAMS (BEAMS)
  ) u_direction_select (
    .clk        (gated_clk),
    .reset_n    (reset_n),
    .valid      (valid2_q),
    .first      (first2_q),
    .cost       (cost),
    .penalized  (penalized),
    .candidate  (candidate),
    .cost_valid (cost_valid),
    .winner     (winner)
  );

  always_ff @(posedge gated_clk) begin
    copy3_q <= copy2_q;
    average3_q <= candidate_average;
    real3_q <= real2_q;
  end

  // output average, or the right beam itself without a left neighbour
  always_ff @(posedge gated_clk) begin
    if (copy3_q) begin
      synthetic_sample <= real3_q;
    end else begin
      synthetic_sample <= ({8{winner[0]}} & average3_q[0])
                        | ({8{winner[1]}} & average3_q[1])
                        | ({8{winner[2]}} & average3_q[2]);
    end
    real_sample <= real3_q;
  end

endmodule
