// Direction recurrence of one interpolation lane
module direction_select #(
  parameter int BEAMS = 1
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  valid,
  input  logic                  first,
  input  logic [2:0][11:0]      cost,
  input  logic [2:0][11:0]      penalized,
  input  logic [2:0][2:0]       candidate,
  output logic                  cost_valid,
  output logic [2:0]            winner
);

  // Slot 0 is always direction 0 and the slots are in order of preference on
  // ties, so the minimum search below needs no direction compare.
  logic [2:0][11:0]         cost_q;
  logic [2:0][11:0]         penalized_q;
  logic [2:0][2:0]          candidate_q;
  logic                     first_q;
  logic                     valid_q;
  logic [BEAMS-1:0][2:0]    direction_q;

  logic [2:0]               previous;
  logic [2:0][11:0]         charged;
  logic [2:0]               chosen;

  // candidate costs
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= valid;
    end
  end

  always_ff @(posedge clk) begin
    cost_q <= cost;
    penalized_q <= penalized;
    candidate_q <= candidate;
    first_q <= first;
  end

  // penalty against the previous direction
  assign previous = first_q ? 3'd0 : direction_q[BEAMS-1];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      charged[i] = (candidate_q[i] == previous) ? cost_q[i] : penalized_q[i];
    end
  end

  // three-way minimum
  assign winner[0] = (charged[0] <= charged[1]) && (charged[0] <= charged[2]);
  assign winner[1] = !winner[0] && (charged[1] <= charged[2]);
  assign winner[2] = !winner[0] && !winner[1];

  assign chosen = ({3{winner[0]}} & candidate_q[0])
                | ({3{winner[1]}} & candidate_q[1])
                | ({3{winner[2]}} & candidate_q[2]);

  // With two beams per lane the samples of the two beams alternate, so the
  // direction of the other beam waits one sample in the second register.
  always_ff @(posedge clk) begin
    if (valid_q) begin
      direction_q[0] <= chosen;
    end
  end

  for (genvar b = 1; b < BEAMS; b++) begin : g_previous
    always_ff @(posedge clk) begin
      if (valid_q) begin
        direction_q[b] <= direction_q[b-1];
      end
    end
  end

  assign cost_valid = valid_q;

endmodule
