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
  logic [3:0][2:0]          outcome;
  logic [3:0][2:0]          outcome_slot;
  logic [2:0]               kept;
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

  // Winner of the three-way minimum, ties to the lower slot
  function automatic logic [2:0] minimum_slot(input logic [2:0][11:0] charged);
    logic [2:0] slot;
    slot[0] = (charged[0] <= charged[1]) && (charged[0] <= charged[2]);
    slot[1] = !slot[0] && (charged[1] <= charged[2]);
    slot[2] = !slot[0] && !slot[1];
    return slot;
  endfunction

  // Penalty and minimum for each candidate that may continue the previous
  // direction (none, slot 0, 1 or 2), so that only the match against the
  // previous direction and a four-way select stay inside the loop.
  for (genvar m = 0; m < 4; m++) begin : g_outcome
    logic [2:0][11:0] charged;
    logic [2:0]       slot;

    assign charged[0] = (m == 1) ? cost_q[0] : penalized_q[0];
    assign charged[1] = (m == 2) ? cost_q[1] : penalized_q[1];
    assign charged[2] = (m == 3) ? cost_q[2] : penalized_q[2];

    assign slot = minimum_slot(charged);
    assign outcome_slot[m] = slot;
    assign outcome[m] = ({3{slot[0]}} & candidate_q[0])
                      | ({3{slot[1]}} & candidate_q[1])
                      | ({3{slot[2]}} & candidate_q[2]);
  end

  // penalty against the previous direction
  assign previous = first_q ? 3'd0 : direction_q[BEAMS-1];

  for (genvar i = 0; i < 3; i++) begin : g_kept
    assign kept[i] = candidate_q[i] == previous;
  end

  always_comb begin
    if (kept[0]) begin
      chosen = outcome[1];
      winner = outcome_slot[1];
    end else if (kept[1]) begin
      chosen = outcome[2];
      winner = outcome_slot[2];
    end else if (kept[2]) begin
      chosen = outcome[3];
      winner = outcome_slot[3];
    end else begin
      chosen = outcome[0];
      winner = outcome_slot[0];
    end
  end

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
