// Angle table: maps a CORDIC angle to a fractional beam or plane index
//
// The upper byte of the offset angle addresses a 256-word SRAM whose word holds
// the index at that entry (base) and the step to the next entry (slope), and the
// lower byte interpolates between them. The index leaves five cycles after the
// angle. A table write is taken in the first cycle without a lookup, which the
// walker guarantees by leaving out one voxel per write, and write_ready marks
// the cycle in which it goes to the SRAM.
module angle_table (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               lookup_valid,
  input  logic signed [17:0] angle,
  output logic signed [17:0] index,
  input  logic               write_valid,
  output logic               write_ready,
  input  logic [7:0]         write_entry,
  input  logic [31:0]        write_data
);

  // offset and clamp
  logic signed [18:0] offset_angle;
  logic [15:0]        position;

  assign offset_angle = 19'(angle) + 19'sd32768;

  always_comb begin
    if (offset_angle < 0) begin
      position = 16'd0;
    end else if (offset_angle > 19'sd65535) begin
      position = 16'hffff;
    end else begin
      position = offset_angle[15:0];
    end
  end

  // write in a cycle without lookup
  logic        write_fire;
  logic [31:0] held_data;
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;

  assign write_fire = write_valid & !lookup_valid;
  assign write_ready = write_fire;

  // The requester holds entry and data until write_ready, and held_data keeps
  // them at the SRAM pins for the edge that takes the write.
  always_ff @(posedge clk) begin
    if (write_fire) begin
      held_data <= write_data;
    end
  end

  // SRAM port, lookup first
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
    end else begin
      sram_enable <= lookup_valid | write_fire;
      sram_write <= write_fire;
    end
  end

  always_ff @(posedge clk) begin
    sram_address <= lookup_valid ? position[15:8] : write_entry;
  end

  logic [31:0] read_data;

  sram_1p_256x32 u_sram (
    .clk          (clk),
    .enable       (sram_enable),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (held_data),
    .read_data    (read_data)
  );

  // fraction to the capture stage
  logic [7:0] fraction_address;
  logic [7:0] fraction_read;
  logic [7:0] fraction_capture;

  always_ff @(posedge clk) begin
    fraction_address <= position[7:0];
    fraction_read <= fraction_address;
    fraction_capture <= fraction_read;
  end

  // read capture, nothing between the SRAM and these flops
  logic [31:0] word;

  always_ff @(posedge clk) begin
    word <= read_data;
  end

  // interpolation
  logic signed [15:0] slope;
  logic signed [24:0] step;
  logic [15:0]        base;

  assign slope = word[15:0];

  always_ff @(posedge clk) begin
    step <= slope * $signed({1'b0, fraction_capture});
    base <= word[31:16];
  end

  always_ff @(posedge clk) begin
    index <= $signed({2'b00, base}) + 18'(step >>> 8);
  end

endmodule
