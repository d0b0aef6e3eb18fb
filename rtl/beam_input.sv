// Beam port slave and tile sequencer.
// The port is registered on both sides, so beats go through a three-entry
// buffer whose free space, counted with the beats still in flight, sets the
// registered beam_tready. The head of the buffer is decoded into headers and
// counted data beats, and each tile takes the next of the two buffer halves
// once the walk of the tile two back has left it. A header at the head closes
// an open tile that is short of 512 beats at once, even while it waits to
// open its own. A tile descriptor goes to the geometry unit from registers
// when the tile's last word is in the banks, or at once when a header has cut
// the tile short.
module beam_input (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [31:0] beam_tdata,
  input  logic        beam_tvalid,
  input  logic        beam_tlast,
  input  logic        beam_tuser,
  output logic        beam_tready,
  input  logic        config_loaded,
  input  logic        volume_hold,
  input  logic        ready,
  output logic        advance,
  output logic        beat_valid,
  output logic [31:0] beat_data,
  output logic        beat_plane,
  output logic        beat_group,
  output logic [6:0]  beat_sample,
  output logic        beat_half,
  output logic        left_enable,
  output logic        tile_end,
  input  logic        tile_written,
  input  logic        written_half,
  output logic        tile_valid,
  input  logic        tile_ready,
  output logic        tile_half,
  output logic        tile_continuation,
  output logic        tile_volume_start,
  output logic        tile_incomplete,
  output logic [6:0]  tile_beam_origin,
  output logic [5:0]  tile_plane_origin,
  output logic [9:0]  tile_range_origin,
  input  logic        read_done,
  input  logic        read_done_half,
  output logic        tile_accepted,
  output logic        framing_error,
  output logic        incomplete_tile,
  output logic        volume_header
);

  localparam int DEPTH = 3;

  typedef enum logic [2:0] {
    HALF_FREE,
    HALF_FILLING,
    HALF_FILLED,
    HALF_QUEUED,
    HALF_WALKING
  } half_state_t;

  typedef struct packed {
    logic       continuation;
    logic       volume_start;
    logic [6:0] beam_origin;
    logic [5:0] plane_origin;
    logic [9:0] range_origin;
  } descriptor_t;

  logic [31:0]                port_data_q;
  logic                       port_last_q;
  logic                       port_user_q;
  logic                       port_valid_q;
  logic                       port_ready_q;
  logic                       take;

  logic [DEPTH-1:0][33:0]     buffer_q;
  logic [1:0]                 write_pointer_q;
  logic [DEPTH-1:0]           read_select_q;
  logic [33:0]                head_entry;
  logic [1:0]                 count_q;
  logic [1:0]                 count_next;
  logic                       pop;

  logic                       head_valid;
  logic                       head_user;
  logic                       head_last;
  logic [31:0]                head_data;
  logic                       is_header;
  logic                       is_data;
  logic                       drop;
  logic                       present_free;
  logic                       take_data;
  logic                       header_accept;
  logic                       closing;
  logic                       tlast_error;

  logic                       tile_open_q;
  logic [9:0]                 beat_count_q;
  logic                       tile_full;
  logic                       final_beat;
  logic                       current_half_q;
  logic                       next_half;
  logic                       current_left_q;
  logic                       store_valid_q;
  logic                       walk_half_q;
  logic                       walk_accept;
  logic                       beat_final_q;

  half_state_t [1:0]          half_state_q;
  descriptor_t [1:0]          descriptor_q;
  logic [1:0]                 incomplete_q;
  descriptor_t                descriptor;
  descriptor_t                header_descriptor;

  // port registers
  always_ff @(posedge clk) begin
    port_data_q <= beam_tdata;
    port_last_q <= beam_tlast;
    port_user_q <= beam_tuser;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      port_valid_q <= 1'b0;
      port_ready_q <= 1'b0;
    end else begin
      port_valid_q <= beam_tvalid;
      port_ready_q <= beam_tready;
    end
  end

  assign take = port_valid_q & port_ready_q;

  // beat buffer
  always_ff @(posedge clk) begin
    if (take) begin
      buffer_q[write_pointer_q] <= {port_user_q, port_last_q, port_data_q};
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer_q <= 2'd0;
      read_select_q <= DEPTH'(1);
      count_q <= 2'd0;
    end else begin
      if (take) begin
        write_pointer_q <= (write_pointer_q == 2'(DEPTH - 1)) ? 2'd0 : write_pointer_q + 2'd1;
      end
      if (pop) begin
        read_select_q <= {read_select_q[DEPTH-2:0], read_select_q[DEPTH-1]};
      end
      count_q <= count_next;
    end
  end

  assign count_next = count_q + 2'(take) - 2'(pop);

  // Ready must already allow for the beat in the port register and for one
  // more beat in the cycle that the new ready covers. Data beats of an open
  // tile pass without the configuration, so a ring reset in mid-tile cannot
  // stall the tile; only headers wait for config_loaded.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      beam_tready <= 1'b0;
    end else begin
      beam_tready <= (config_loaded || tile_open_q) && (3'(count_next) + 3'(beam_tready) <= 3'(DEPTH - 1));
    end
  end

  // head decode
  // The read pointer is one-hot, so the head is a plain AND-OR of the
  // entries, ahead of the header decode and its wide fan-out.
  always_comb begin
    head_entry = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head_entry = head_entry | ({34{read_select_q[e]}} & buffer_q[e]);
    end
  end

  assign head_valid = count_q != 2'd0;
  assign {head_user, head_last, head_data} = head_entry;
  assign is_header = head_valid & head_user;
  assign is_data = head_valid & ~head_user;

  assign tile_full = beat_count_q[9];
  assign final_beat = beat_count_q[8:0] == 9'd511;
  assign next_half = ~current_half_q;
  assign present_free = ~beat_valid | advance;

  assign drop = is_data & (~tile_open_q | tile_full);
  assign take_data = is_data & tile_open_q & ~tile_full & present_free;
  assign closing = is_header & tile_open_q & ~tile_full;
  assign header_accept = is_header & ~closing & config_loaded & (half_state_q[next_half] == HALF_FREE) &
                         ~(head_data[1] & volume_hold);
  assign tlast_error = take_data & (head_last != final_beat);
  assign pop = drop | take_data | header_accept;

  // tile in progress
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tile_open_q <= 1'b0;
      beat_count_q <= 10'd0;
      current_half_q <= 1'b1;
      current_left_q <= 1'b0;
      store_valid_q <= 1'b0;
    end else begin
      if (header_accept) begin
        tile_open_q <= 1'b1;
        beat_count_q <= 10'd0;
        current_half_q <= next_half;
        current_left_q <= head_data[0] & store_valid_q;
      end else if (closing) begin
        tile_open_q <= 1'b0;
      end else if (take_data) begin
        beat_count_q <= beat_count_q + 10'd1;
      end
      if (closing) begin
        store_valid_q <= 1'b0;
      end else if (take_data && final_beat) begin
        store_valid_q <= 1'b1;
      end
    end
  end

  // beat to the line interpolator
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else if (take_data) begin
      beat_valid <= 1'b1;
    end else if (advance) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_data) begin
      beat_data <= head_data;
      beat_plane <= beat_count_q[8];
      beat_group <= beat_count_q[7];
      beat_sample <= beat_count_q[6:0];
      beat_half <= current_half_q;
      left_enable <= current_left_q;
      beat_final_q <= final_beat;
    end
  end

  assign advance = beat_valid & ready;
  assign tile_end = advance & beat_final_q;

  // buffer halves
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      half_state_q <= {HALF_FREE, HALF_FREE};
      walk_half_q <= 1'b0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        case (half_state_q[h])
          HALF_FREE: begin
            if (header_accept && next_half == 1'(h)) begin
              half_state_q[h] <= HALF_FILLING;
            end
          end
          HALF_FILLING: begin
            if (closing) begin
              half_state_q[h] <= HALF_QUEUED;
            end else if (take_data && final_beat) begin
              half_state_q[h] <= HALF_FILLED;
            end
          end
          HALF_FILLED: begin
            if (tile_written && written_half == 1'(h)) begin
              half_state_q[h] <= HALF_QUEUED;
            end
          end
          HALF_QUEUED: begin
            if (walk_accept && walk_half_q == 1'(h)) begin
              half_state_q[h] <= HALF_WALKING;
            end
          end
          HALF_WALKING: begin
            if (read_done && read_done_half == 1'(h)) begin
              half_state_q[h] <= HALF_FREE;
            end
          end
          default: begin
            half_state_q[h] <= HALF_FREE;
          end
        endcase
      end
      if (walk_accept) begin
        walk_half_q <= ~walk_half_q;
      end
    end
  end

  // tile descriptors
  always_comb begin
    header_descriptor.continuation = head_data[0];
    header_descriptor.volume_start = head_data[1];
    header_descriptor.beam_origin = head_data[8:2];
    header_descriptor.plane_origin = head_data[14:9];
    header_descriptor.range_origin = head_data[24:15];
  end

  always_ff @(posedge clk) begin
    if (header_accept) begin
      descriptor_q[next_half] <= header_descriptor;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      incomplete_q <= 2'b00;
    end else if (closing) begin
      incomplete_q[current_half_q] <= 1'b1;
    end else if (header_accept) begin
      incomplete_q[next_half] <= 1'b0;
    end
  end

  // The descriptor port is registered, one cycle behind the half states, so
  // the geometry unit's handshake starts from flops. The cycle after a
  // hand-over still shows the old walk half and is held invalid.
  assign walk_accept = tile_valid & tile_ready;
  assign descriptor = descriptor_q[walk_half_q];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tile_valid <= 1'b0;
    end else begin
      tile_valid <= !walk_accept && half_state_q[walk_half_q] == HALF_QUEUED;
    end
  end

  always_ff @(posedge clk) begin
    tile_half <= walk_half_q;
    tile_continuation <= descriptor.continuation;
    tile_volume_start <= descriptor.volume_start;
    tile_incomplete <= incomplete_q[walk_half_q];
    tile_beam_origin <= descriptor.beam_origin;
    tile_plane_origin <= descriptor.plane_origin;
    tile_range_origin <= descriptor.range_origin;
  end

  // status pulses
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tile_accepted <= 1'b0;
      framing_error <= 1'b0;
      incomplete_tile <= 1'b0;
      volume_header <= 1'b0;
    end else begin
      tile_accepted <= header_accept;
      framing_error <= drop | tlast_error;
      incomplete_tile <= closing;
      volume_header <= header_accept & head_data[1];
    end
  end

endmodule
