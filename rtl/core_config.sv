// clk_core side of the crossings between the ring node and the core. Each
// register word from the ring is taken into a one-word hold at once and moves
// on into the pending copy while no volume_start tile waits for its walk, and
// config_loaded rises once a whole set has arrived since the last reset of
// either domain. The fill side takes the pending copy at a volume_start header
// and the read side when the walk of that tile starts, so both work on the same
// set, and a volume_start header waits while register words are on their way.
// Table words go to the geometry unit, and the status counters are sent to the
// ring one after another without end.
module core_config
  import scan_converter_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  input  logic        config_request,
  input  logic [1:0]  config_kind,
  input  logic [8:0]  config_address,
  input  logic [31:0] config_data,
  output logic        config_acknowledge,

  output logic        status_request,
  output logic [2:0]  status_index,
  output logic [31:0] status_value,
  input  logic        status_acknowledge,

  input  logic        ring_alive,
  output logic        core_alive,
  input  logic        registers_waiting,
  output logic        register_held,

  output logic        config_loaded,
  output logic        volume_hold,
  input  logic        volume_header,
  input  logic        walk_start_volume,
  output logic [7:0]  fill_penalty,
  output logic [7:0]  fill_threshold,
  output logic [3:0]  brick_lx,
  output logic [3:0]  brick_ly,
  output logic [7:0]  volume_nx,
  output logic [7:0]  volume_ny,
  output logic [7:0]  volume_nz,
  output logic [23:0] origin_xk,
  output logic [23:0] origin_y,
  output logic [23:0] origin_z,
  output logic [15:0] pitch,
  output logic [15:0] pitch_xk,
  output logic [17:0] range_scale,

  output logic        table_write_valid,
  input  logic        table_write_ready,
  output logic        table_write_select,
  output logic [7:0]  table_write_entry,
  output logic [31:0] table_write_data,

  input  logic        tile_accepted,
  input  logic        brick_done,
  input  logic        miss,
  input  logic        framing_error,
  input  logic        tile_incomplete
);

  logic request_seen;
  logic ring_alive_seen;
  logic status_acknowledge_seen;
  logic registers_waiting_seen;

  logic [1:0]  volumes_open;
  logic        word_taken;
  logic        register_word;
  logic        table_word;
  logic        take_register;
  logic        take_table;
  logic        apply;
  logic        held_last;
  logic [3:0]  held_address;
  logic [23:0] held_data;
  logic [3:0]  set_next;

  logic [9:1][31:0] pending;

  // synchronizers
  synchronizer u_sync_request (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (config_request),
    .data_out (request_seen)
  );

  synchronizer u_sync_ring_alive (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (ring_alive),
    .data_out (ring_alive_seen)
  );

  synchronizer u_sync_status_acknowledge (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (status_acknowledge),
    .data_out (status_acknowledge_seen)
  );

  synchronizer u_sync_registers_waiting (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (registers_waiting),
    .data_out (registers_waiting_seen)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end

  // A held register word waits from a volume_start header until the walk of
  // that tile starts. Two such tiles can be open at once, one filling and one
  // waiting for its walk, so we count them.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      volumes_open <= 2'd0;
    end else if (volume_header && !walk_start_volume) begin
      volumes_open <= volumes_open + 2'd1;
    end else if (walk_start_volume && !volume_header && volumes_open != 2'd0) begin
      volumes_open <= volumes_open - 2'd1;
    end
  end

  // incoming word, at most one per request
  assign register_word = request_seen && ring_alive_seen && !config_acknowledge && !word_taken &&
                         config_kind != KIND_TABLE;
  assign table_word = request_seen && ring_alive_seen && !config_acknowledge && !word_taken &&
                      config_kind == KIND_TABLE;
  assign take_register = register_word && !register_held;
  assign take_table = table_word && !table_write_valid;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      word_taken <= 1'b0;
    end else if (!request_seen) begin
      word_taken <= 1'b0;
    end else if (take_register || take_table) begin
      word_taken <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      config_acknowledge <= 1'b0;
    end else if (!request_seen) begin
      config_acknowledge <= 1'b0;
    end else if (take_register || (table_write_valid && table_write_ready)) begin
      config_acknowledge <= 1'b1;
    end
  end

  // Register word hold. The ring side sends no further register word while
  // register_held is up, so table words keep crossing inside a volume_start
  // window. A word held when the ring goes into reset is dropped, because the
  // whole set follows.
  assign apply = register_held && ring_alive_seen && volumes_open == 2'd0 && !volume_header;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      register_held <= 1'b0;
    end else if (!ring_alive_seen) begin
      register_held <= 1'b0;
    end else if (take_register) begin
      register_held <= 1'b1;
    end else if (apply) begin
      register_held <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      held_last <= 1'b0;
      held_address <= 4'd0;
      held_data <= 24'd0;
    end else if (take_register) begin
      held_last <= config_kind == KIND_SET_LAST;
      held_address <= config_address[3:0];
      held_data <= config_data[23:0];
    end
  end

  // A volume_start header waits for every register word on its way, so the
  // words of one update go to the same volume.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      volume_hold <= 1'b0;
    end else begin
      volume_hold <= register_held || take_register || registers_waiting_seen;
    end
  end

  // pending copy
  for (genvar index = 1; index <= 9; index++) begin : g_pending
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        pending[index] <= config_reset(4'(index));
      end else if (apply && held_address == 4'(index)) begin
        pending[index] <= {8'd0, held_data} & config_mask(4'(index));
      end
    end
  end

  // Only a set that arrives whole and in order counts. A word that was
  // already requested when the core went into reset still arrives after it,
  // and that word alone must not look like a complete set.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      set_next <= 4'd0;
      config_loaded <= 1'b0;
    end else if (!ring_alive_seen) begin
      set_next <= 4'd0;
      config_loaded <= 1'b0;
    end else if (apply) begin
      if (held_last) begin
        set_next <= 4'd0;
        if (set_next == 4'(ADDRESS_SET_LAST) && held_address == 4'(ADDRESS_SET_LAST)) begin
          config_loaded <= 1'b1;
        end
      end else if (held_address == 4'(ADDRESS_SET_FIRST)) begin
        set_next <= 4'(ADDRESS_SET_FIRST) + 4'd1;
      end else if (held_address == set_next && set_next != 4'd0) begin
        set_next <= set_next + 4'd1;
      end else begin
        set_next <= 4'd0;
      end
    end
  end

  // fill copy
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fill_penalty <= RESET_PENALTY[7:0];
      fill_threshold <= RESET_PENALTY[15:8];
    end else if (volume_header) begin
      fill_penalty <= pending[ADDRESS_PENALTY][7:0];
      fill_threshold <= pending[ADDRESS_PENALTY][15:8];
    end
  end

  // read copy
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      brick_lx <= RESET_BRICK_SHAPE[3:0];
      brick_ly <= RESET_BRICK_SHAPE[7:4];
      volume_nx <= RESET_VOLUME_BRICKS[7:0];
      volume_ny <= RESET_VOLUME_BRICKS[15:8];
      volume_nz <= RESET_VOLUME_BRICKS[23:16];
      origin_xk <= RESET_ORIGIN_XK[23:0];
      origin_y <= RESET_ORIGIN_Y[23:0];
      origin_z <= RESET_ORIGIN_Z[23:0];
      pitch <= RESET_PITCH[15:0];
      pitch_xk <= RESET_PITCH_XK[15:0];
      range_scale <= RESET_RANGE_SCALE[17:0];
    end else if (walk_start_volume) begin
      brick_lx <= pending[ADDRESS_BRICK_SHAPE][3:0];
      brick_ly <= pending[ADDRESS_BRICK_SHAPE][7:4];
      volume_nx <= pending[ADDRESS_VOLUME_BRICKS][7:0];
      volume_ny <= pending[ADDRESS_VOLUME_BRICKS][15:8];
      volume_nz <= pending[ADDRESS_VOLUME_BRICKS][23:16];
      origin_xk <= pending[ADDRESS_ORIGIN_XK][23:0];
      origin_y <= pending[ADDRESS_ORIGIN_Y][23:0];
      origin_z <= pending[ADDRESS_ORIGIN_Z][23:0];
      pitch <= pending[ADDRESS_PITCH][15:0];
      pitch_xk <= pending[ADDRESS_PITCH_XK][15:0];
      range_scale <= pending[ADDRESS_RANGE_SCALE][17:0];
    end
  end

  // Table word to the geometry unit. It is acknowledged only after the unit
  // has taken it, so a core reset cannot lose a word the ring counts as done.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      table_write_valid <= 1'b0;
    end else if (take_table) begin
      table_write_valid <= 1'b1;
    end else if (table_write_ready) begin
      table_write_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      table_write_select <= 1'b0;
      table_write_entry <= 8'd0;
      table_write_data <= 32'd0;
    end else if (take_table) begin
      table_write_select <= config_address[8];
      table_write_entry <= config_address[7:0];
      table_write_data <= config_data;
    end
  end

  // status counters
  logic [STATUS_COUNTERS-1:0]       events;
  logic [STATUS_COUNTERS-1:0][31:0] counters;
  logic [STATUS_COUNTERS-1:0]       low_full;

  assign events = {tile_incomplete, framing_error, miss, brick_done, tile_accepted};

  // Each counter is two 16-bit halves. A flag set one event ahead marks a low
  // half of all ones, so the high half steps on the same event without a
  // 32-bit carry chain.
  for (genvar index = 0; index < STATUS_COUNTERS; index++) begin : g_counter
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        counters[index] <= 32'd0;
        low_full[index] <= 1'b0;
      end else if (events[index]) begin
        counters[index][15:0] <= counters[index][15:0] + 16'd1;
        low_full[index] <= counters[index][15:0] == 16'hfffe;
        if (low_full[index]) begin
          counters[index][31:16] <= counters[index][31:16] + 16'd1;
        end
      end
    end
  end

  // Status sender, one counter per handshake. The send decision is a flop of
  // its own that a reset only clears, so the held index and value cannot
  // change at the assertion of rst_core_n while the ring may still capture
  // the transfer in flight.
  logic [2:0] next_index;
  logic       send;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      send <= 1'b0;
    end else begin
      send <= ring_alive_seen && !status_request && !status_acknowledge_seen && !send;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      status_request <= 1'b0;
      next_index <= 3'd0;
    end else if (send) begin
      status_request <= 1'b1;
      next_index <= next_index == 3'(STATUS_COUNTERS - 1) ? 3'd0 : next_index + 3'd1;
    end else if (status_acknowledge_seen) begin
      status_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      status_index <= next_index;
      status_value <= counters[next_index];
    end
  end

endmodule
