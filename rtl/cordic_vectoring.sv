// Vectoring CORDIC, 16 iterations, one iteration per pipeline stage
//
// Each iteration rotates (x, y) towards the positive x axis by atan(2^-i), so x
// ends as the magnitude times the gain K. The shifts are arithmetic and the adders
// wrap at 26 bits. We keep only the rotation directions on the way and sum the
// angle in a last stage, which saves one adder per iteration. A side-band tag
// travels with every sample.
module cordic_vectoring #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 in_valid,
  input  logic signed [25:0]   in_x,
  input  logic signed [25:0]   in_y,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic signed [25:0]   out_magnitude,
  output logic signed [17:0]   out_angle,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic                 busy
);

  localparam int STAGES = 16;

  // atan(2^-i) in units of pi / 65536, entry i in bits 16i+15:16i. Icarus
  // takes neither an unpacked nor a multi-dimensional array parameter.
  localparam logic [255:0] ARCTANGENT = {
    16'd1, 16'd1, 16'd3, 16'd5, 16'd10, 16'd20, 16'd41, 16'd81,
    16'd163, 16'd326, 16'd652, 16'd1302, 16'd2594, 16'd5110, 16'd9672, 16'd16384
  };

  // The angle is the sum of +T[i] or -T[i], that is -sum(T) plus 2 T[i] for
  // every positive step.
  function automatic logic signed [17:0] angle_group(input logic [3:0] positive, input int first);
    int sum;
    sum = (first == 0) ? -36365 : 0;
    for (int m = 0; m < 4; m++) begin
      if (positive[m]) begin
        sum = sum + 2 * int'(ARCTANGENT[16 * (first + m) +: 16]);
      end
    end
    return 18'(sum);
  endfunction

  logic                 valid_q [STAGES];
  logic signed [25:0]   x_q [STAGES];
  logic signed [25:0]   y_q [STAGES];
  logic [15:0]          positive_q [STAGES];
  logic [TAG_WIDTH-1:0] tag_q [STAGES];

  logic                 valid_in [STAGES];
  logic [TAG_WIDTH-1:0] tag_in [STAGES];
  logic signed [25:0]   x_in [STAGES];
  logic signed [25:0]   y_in [STAGES];
  logic [15:0]          positive_in [STAGES];
  logic signed [25:0]   x_next [STAGES];
  logic signed [25:0]   y_next [STAGES];
  logic [15:0]          positive_next [STAGES];

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    // stage inputs
    if (s == 0) begin : g_input
      assign valid_in[s] = in_valid;
      assign x_in[s] = in_x;
      assign y_in[s] = in_y;
      assign positive_in[s] = 16'd0;
      assign tag_in[s] = in_tag;
    end else begin : g_chain
      assign valid_in[s] = valid_q[s-1];
      assign x_in[s] = x_q[s-1];
      assign y_in[s] = y_q[s-1];
      assign positive_in[s] = positive_q[s-1];
      assign tag_in[s] = tag_q[s-1];
    end

    // iteration s
    always_comb begin
      if (!y_in[s][25]) begin
        x_next[s] = x_in[s] + (y_in[s] >>> s);
        y_next[s] = y_in[s] - (x_in[s] >>> s);
      end else begin
        x_next[s] = x_in[s] - (y_in[s] >>> s);
        y_next[s] = y_in[s] + (x_in[s] >>> s);
      end
    end

    // rotation direction
    always_comb begin
      positive_next[s] = positive_in[s];
      positive_next[s][s] = !y_in[s][25];
    end

    // stage register
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        valid_q[s] <= 1'b0;
      end else begin
        valid_q[s] <= valid_in[s];
      end
    end

    // Data flops load in every enabled cycle without a valid qualifier. A bubble
    // only recomputes the held input, so dropping the load enable costs no toggling.
    always_ff @(posedge clk) begin
      x_q[s] <= x_next[s];
      y_q[s] <= y_next[s];
      positive_q[s] <= positive_next[s];
      tag_q[s] <= tag_in[s];
    end
  end

  // Angle sum, one group adder per stage over the last two iterations. The
  // low groups are final two stages before the end, and their partial sums
  // load every cycle like the stage registers, so they stay with the sample.
  logic signed [17:0] angle_low;
  logic signed [17:0] angle_middle;

  always_ff @(posedge clk) begin
    angle_low <= angle_group(positive_q[STAGES-3][3:0], 0) + angle_group(positive_q[STAGES-3][7:4], 4);
    angle_middle <= angle_low + angle_group(positive_q[STAGES-2][11:8], 8);
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_q[STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    out_magnitude <= x_q[STAGES-1];
    out_angle <= angle_middle + angle_group(positive_q[STAGES-1][15:12], 12);
    out_tag <= tag_q[STAGES-1];
  end

  // pipeline occupancy for the section clock gate
  always_comb begin
    busy = in_valid | out_valid;
    for (int s = 0; s < STAGES; s++) begin
      busy = busy | valid_q[s];
    end
  end

endmodule
