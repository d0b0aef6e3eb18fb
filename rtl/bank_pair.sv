// Two beam buffer banks of one beam parity and plane, with read capture and axial interpolation
//
// The even bank holds the even words of each beam and the odd bank the odd words,
// so samples r and r+1 come from one word or from two neighbouring words in the
// two banks. Both read words are captured in flops right at the SRAM outputs, the
// two samples are picked in the next stage and interpolated along the beam in the
// stage after that, four cycles after the read request.
module bank_pair (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        write_valid,
  input  logic        write_parity,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable_even,
  input  logic        read_enable_odd,
  input  logic [7:0]  read_address_even,
  input  logic [7:0]  read_address_odd,
  input  logic [2:0]  read_sample,
  input  logic [7:0]  read_weight,
  output logic [9:0]  axial_value
);

  // SRAM input flops
  logic        write_enable_even_q;
  logic        write_enable_odd_q;
  logic [7:0]  write_address_q;
  logic [31:0] write_data_q;
  logic        read_enable_even_q;
  logic        read_enable_odd_q;
  logic [7:0]  read_address_even_q;
  logic [7:0]  read_address_odd_q;

  // The enables take a synchronous reset so that an asynchronous reset never
  // cuts an access short.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_enable_even_q <= 1'b0;
      write_enable_odd_q <= 1'b0;
      read_enable_even_q <= 1'b0;
      read_enable_odd_q <= 1'b0;
    end else begin
      write_enable_even_q <= write_valid & !write_parity;
      write_enable_odd_q <= write_valid & write_parity;
      read_enable_even_q <= read_enable_even;
      read_enable_odd_q <= read_enable_odd;
    end
  end

  always_ff @(posedge clk) begin
    write_address_q <= write_address;
    write_data_q <= write_data;
    read_address_even_q <= read_address_even;
    read_address_odd_q <= read_address_odd;
  end

  // banks
  logic [31:0] read_data_even;
  logic [31:0] read_data_odd;

  sram_2p_256x32 u_bank_even (
    .clk           (clk),
    .write_enable  (write_enable_even_q),
    .write_address (write_address_q),
    .write_data    (write_data_q),
    .read_enable   (read_enable_even_q),
    .read_address  (read_address_even_q),
    .read_data     (read_data_even)
  );

  sram_2p_256x32 u_bank_odd (
    .clk           (clk),
    .write_enable  (write_enable_odd_q),
    .write_address (write_address_q),
    .write_data    (write_data_q),
    .read_enable   (read_enable_odd_q),
    .read_address  (read_address_odd_q),
    .read_data     (read_data_odd)
  );

  // sample position and weight to the capture stage
  logic [2:0] sample_address;
  logic [2:0] sample_read;
  logic [2:0] sample_capture;
  logic [7:0] weight_address;
  logic [7:0] weight_read;
  logic [7:0] weight_capture;

  always_ff @(posedge clk) begin
    sample_address <= read_sample;
    sample_read <= sample_address;
    sample_capture <= sample_read;
    weight_address <= read_weight;
    weight_read <= weight_address;
    weight_capture <= weight_read;
  end

  // Read capture. Nothing may sit between the SRAM outputs and these flops, and
  // they load every cycle because the SRAM holds its data between reads.
  logic [31:0] word_even;
  logic [31:0] word_odd;

  always_ff @(posedge clk) begin
    word_even <= read_data_even;
    word_odd <= read_data_odd;
  end

  // word select
  logic [31:0] word_first;
  logic [31:0] word_second;
  logic [1:0]  byte_second;
  logic [7:0]  sample_first;
  logic [7:0]  sample_second;
  logic [7:0]  weight_select;
  logic [8:0]  weight_complement;

  assign word_first = sample_capture[2] ? word_odd : word_even;
  assign word_second = (sample_capture[1:0] == 2'd3) ? (sample_capture[2] ? word_even : word_odd) : word_first;
  assign byte_second = sample_capture[1:0] + 2'd1;

  always_ff @(posedge clk) begin
    sample_first <= word_first[8*sample_capture[1:0] +: 8];
    sample_second <= word_second[8*byte_second +: 8];
    weight_select <= weight_capture;
    weight_complement <= 9'd256 - 9'(weight_capture);
  end

  // Axial interpolation as two registered products side by side, then their
  // sum. The sum never exceeds 255 * 256 + 32.
  logic [16:0] product_first;
  logic [15:0] product_second;
  logic [16:0] sum;

  always_ff @(posedge clk) begin
    product_first <= 17'(sample_first) * 17'(weight_complement);
    product_second <= 16'(sample_second) * 16'(weight_select);
  end

  assign sum = product_first + 17'(product_second) + 17'd32;

  always_ff @(posedge clk) begin
    axial_value <= sum[15:6];
  end

endmodule
