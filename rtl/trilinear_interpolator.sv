// Trilinear interpolator: lateral and elevation stages, output FIFO and voxel port
//
// The four axial values of a voxel are blended across the beams of each plane and
// then across the two planes, and the 8-bit voxel is written into a FIFO. The
// geometry unit issues a voxel only against a free FIFO entry, so the pipeline
// never waits for voxel_tready. Every entry that moves from the FIFO into the
// output register returns one credit.
module trilinear_interpolator
  import scan_converter_pkg::VOXEL_FIFO_DEPTH;
(
  input  logic            clk,
  input  logic            reset_n,
  input  logic            scan_enable,
  input  logic            axial_valid,
  input  logic [3:0][9:0] axial_value,
  input  logic [7:0]      axial_wu,
  input  logic [7:0]      axial_wv,
  input  logic            axial_b0,
  input  logic            axial_miss,
  input  logic            axial_zero,
  input  logic            axial_last,
  input  logic            axial_first,
  output logic [7:0]      voxel_tdata,
  output logic            voxel_tvalid,
  output logic            voxel_tlast,
  output logic            voxel_tuser,
  input  logic            voxel_tready,
  output logic            credit_return,
  output logic            brick_done
);

  localparam int POINTER_WIDTH = $clog2(VOXEL_FIFO_DEPTH);

  logic gated_clk;
  logic busy;

  // Gated clocks also run during reset, so that a flop whose asynchronous reset
  // was already low at power-up is still reset by the first clock edges.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy || !reset_n),
    .scan_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  // beam select, per plane q: beam b is pair {b0, q}, beam b+1 is pair {!b0, q}
  logic               select_valid;
  logic [9:0]         near_value [2];
  logic signed [10:0] lateral_difference [2];
  logic [7:0]         select_wu;
  logic [7:0]         select_wv;
  logic               select_blank;
  logic               select_last;
  logic               select_first;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= axial_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int q = 0; q < 2; q++) begin
      if (axial_b0) begin
        near_value[q] <= axial_value[2 + q];
        lateral_difference[q] <= $signed({1'b0, axial_value[q]}) - $signed({1'b0, axial_value[2 + q]});
      end else begin
        near_value[q] <= axial_value[q];
        lateral_difference[q] <= $signed({1'b0, axial_value[2 + q]}) - $signed({1'b0, axial_value[q]});
      end
    end
    select_wu <= axial_wu;
    select_wv <= axial_wv;
    select_blank <= axial_miss | axial_zero;
    select_last <= axial_last;
    select_first <= axial_first;
  end

  // lateral
  logic signed [18:0] lateral_product [2];
  logic [17:0]        lateral_sum [2];

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      lateral_product[q] = lateral_difference[q] * $signed({1'b0, select_wu});
      lateral_sum[q] = {near_value[q], 8'd0} + 18'(lateral_product[q]) + 18'd128;
    end
  end

  logic       lateral_valid;
  logic [9:0] lateral_value [2];
  logic [7:0] lateral_wv;
  logic       lateral_blank;
  logic       lateral_last;
  logic       lateral_first;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      lateral_valid <= 1'b0;
    end else begin
      lateral_valid <= select_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    lateral_value[0] <= lateral_sum[0][17:8];
    lateral_value[1] <= lateral_sum[1][17:8];
    lateral_wv <= select_wv;
    lateral_blank <= select_blank;
    lateral_last <= select_last;
    lateral_first <= select_first;
  end

  // elevation
  logic signed [10:0] elevation_difference;
  logic signed [18:0] elevation_product;
  logic [17:0]        elevation_sum;

  assign elevation_difference = $signed({1'b0, lateral_value[1]}) - $signed({1'b0, lateral_value[0]});
  assign elevation_product = elevation_difference * $signed({1'b0, lateral_wv});
  assign elevation_sum = {lateral_value[0], 8'd0} + 18'(elevation_product) + 18'd512;

  logic       result_valid;
  logic [9:0] result;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= lateral_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    result <= {lateral_first, lateral_last, lateral_blank ? 8'd0 : elevation_sum[17:10]};
  end

  // output FIFO, entry {tuser, tlast, tdata}
  logic [VOXEL_FIFO_DEPTH-1:0][9:0] storage;
  logic [POINTER_WIDTH:0] write_pointer;
  logic [POINTER_WIDTH:0] read_pointer;
  logic [VOXEL_FIFO_DEPTH-1:0] read_select;
  logic [9:0]             head;
  logic                   fifo_empty;
  logic                   take;

  assign fifo_empty = write_pointer == read_pointer;
  assign take = !fifo_empty & (!voxel_tvalid | voxel_tready);

  always_ff @(posedge gated_clk) begin
    if (result_valid) begin
      storage[write_pointer[POINTER_WIDTH-1:0]] <= result;
    end
  end

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_select <= VOXEL_FIFO_DEPTH'(1);
    end else begin
      if (result_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (take) begin
        read_pointer <= read_pointer + 1'b1;
        read_select <= {read_select[VOXEL_FIFO_DEPTH-2:0], read_select[VOXEL_FIFO_DEPTH-1]};
      end
    end
  end

  // A one-hot copy of the read pointer turns the head read into an AND-OR
  // tree whose selects each drive one entry.
  always_comb begin
    head = '0;
    for (int e = 0; e < VOXEL_FIFO_DEPTH; e++) begin
      head = head | ({10{read_select[e]}} & storage[e]);
    end
  end

  // voxel port
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      voxel_tvalid <= 1'b0;
      voxel_tuser <= 1'b0;
      voxel_tlast <= 1'b0;
      voxel_tdata <= 8'd0;
      credit_return <= 1'b0;
      brick_done <= 1'b0;
    end else begin
      if (take) begin
        voxel_tvalid <= 1'b1;
        {voxel_tuser, voxel_tlast, voxel_tdata} <= head;
      end else if (voxel_tready) begin
        voxel_tvalid <= 1'b0;
      end
      credit_return <= take;
      brick_done <= voxel_tvalid & voxel_tready & voxel_tlast;
    end
  end

  assign busy = axial_valid | select_valid | lateral_valid | result_valid | !fifo_empty | voxel_tvalid | credit_return | brick_done;

endmodule
