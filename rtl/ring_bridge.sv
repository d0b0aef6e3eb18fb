// clk_ring side of the two crossings between the ring node and the core. The
// configuration channel sends the whole register set after either reset, then
// single register writes and table words, one per four-phase handshake with
// held data. Register words wait while the core holds one, and table words go
// ahead of them. The status channel brings the core's counters in one at a
// time.
module ring_bridge
  import scan_converter_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic                               scan_enable,

  input  logic [9:1][31:0]                   config_words,
  input  logic                               register_write,
  input  logic [3:0]                         register_write_address,
  input  logic                               register_packet,
  input  logic                               table_write,
  input  logic [8:0]                         table_write_entry,
  input  logic [31:0]                        table_data,
  output logic                               table_busy,
  output logic [STATUS_COUNTERS-1:0][31:0]   status_words,

  output logic                               config_request,
  (* fsm_encoding = "none" *)
  output logic [1:0]                         config_kind,
  output logic [8:0]                         config_address,
  output logic [31:0]                        config_data,
  input  logic                               config_acknowledge,

  input  logic                               status_request,
  input  logic [2:0]                         status_index,
  input  logic [31:0]                        status_value,
  output logic                               status_acknowledge,

  input  logic                               core_alive,
  output logic                               ring_alive,
  input  logic                               register_held,
  output logic                               registers_waiting
);

  logic acknowledge_seen;
  logic core_alive_seen;
  logic status_request_seen;
  logic register_held_seen;

  logic       set_active;
  logic [3:0] set_index;
  logic [9:1] dirty;
  logic       table_pending;
  logic [8:0] table_entry;

  logic        channel_idle;
  logic        send_set;
  logic        send_register;
  logic        start;
  logic        complete;
  logic [3:0]  dirty_address;
  logic [1:0]  next_kind;
  logic [8:0]  next_address;
  logic [31:0] next_data;

  // synchronizers
  synchronizer u_sync_acknowledge (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (config_acknowledge),
    .data_out (acknowledge_seen)
  );

  synchronizer u_sync_core_alive (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (core_alive),
    .data_out (core_alive_seen)
  );

  synchronizer u_sync_status_request (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (status_request),
    .data_out (status_request_seen)
  );

  synchronizer u_sync_register_held (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (register_held),
    .data_out (register_held_seen)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ring_alive <= 1'b0;
    end else begin
      ring_alive <= 1'b1;
    end
  end

  // next transfer: full set, then table word, then single registers, with
  // register words only while the core holds none
  always_comb begin
    dirty_address = 4'd1;
    for (int index = 9; index >= 1; index--) begin
      if (dirty[index]) begin
        dirty_address = 4'(index);
      end
    end
  end

  assign send_set = set_active && !register_held_seen;
  assign send_register = dirty != 9'd0 && !register_held_seen;

  always_comb begin
    if (send_set) begin
      next_kind = set_index == 4'(ADDRESS_SET_LAST) ? KIND_SET_LAST : KIND_REGISTER;
      next_address = {5'd0, set_index};
      next_data = config_words[set_index];
    end else if (table_pending) begin
      next_kind = KIND_TABLE;
      next_address = table_entry;
      next_data = table_data;
    end else begin
      next_kind = KIND_REGISTER;
      next_address = {5'd0, dirty_address};
      next_data = config_words[dirty_address];
    end
  end

  assign channel_idle = !config_request && !acknowledge_seen;
  assign start = channel_idle && core_alive_seen && (send_set || table_pending || send_register);
  assign complete = config_request && acknowledge_seen;

  // request and transfer bookkeeping
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      config_request <= 1'b0;
    end else if (start) begin
      config_request <= 1'b1;
    end else if (complete) begin
      config_request <= 1'b0;
    end
  end

  // A core reset restarts the set. A transfer already requested stays up until
  // the core, back from reset, acknowledges it, because a request may never be
  // withdrawn.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      set_active <= 1'b1;
      set_index <= 4'(ADDRESS_SET_FIRST);
    end else if (!core_alive_seen) begin
      set_active <= 1'b1;
      set_index <= 4'(ADDRESS_SET_FIRST);
    end else if (start && send_set) begin
      set_active <= set_index != 4'(ADDRESS_SET_LAST);
      set_index <= set_index + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      dirty <= 9'd0;
    end else begin
      for (int index = 1; index <= 9; index++) begin
        if (register_write && register_write_address == 4'(index)) begin
          dirty[index] <= 1'b1;
        end else if (start && next_kind != KIND_TABLE && next_address[3:0] == 4'(index)) begin
          dirty[index] <= 1'b0;
        end
      end
    end
  end

  // One table word can wait here while the one before it is in flight. Once
  // requested, a word stays in the held data until the core acknowledges it,
  // across a core reset too.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      table_pending <= 1'b0;
      table_entry <= 9'd0;
    end else if (table_write) begin
      table_pending <= 1'b1;
      table_entry <= table_write_entry;
    end else if (start && next_kind == KIND_TABLE) begin
      table_pending <= 1'b0;
    end
  end

  assign table_busy = table_pending || !core_alive_seen;

  // Register words still to reach the core, a register write packet in the
  // node included. The flag stays up until the core has acknowledged the last
  // of them, by which time it holds that word.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      registers_waiting <= 1'b1;
    end else begin
      registers_waiting <= set_active || dirty != 9'd0 || register_write || register_packet ||
                           (config_request && config_kind != KIND_TABLE);
    end
  end

  // Held transfer data, no reset. Unlike the other gated groups this clock
  // stays off during reset, so a word still requested keeps its data until the
  // core has taken it. The reset term masks the glitch of start that the
  // reset's own clearing of config_request could give.
  logic held_clock;

  clock_gate u_gate_held (
    .clk         (clk),
    .enable      (start && reset_n),
    .scan_enable (scan_enable),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock) begin
    config_kind <= next_kind;
    config_address <= next_address;
    config_data <= next_data;
  end

  // status receiver
  logic capture;

  assign capture = status_request_seen && core_alive_seen && !status_acknowledge;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      status_acknowledge <= 1'b0;
    end else if (!status_request_seen) begin
      status_acknowledge <= 1'b0;
    end else if (capture) begin
      status_acknowledge <= 1'b1;
    end
  end

  for (genvar index = 0; index < STATUS_COUNTERS; index++) begin : g_status
    logic        word_clock;
    logic [31:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((capture && status_index == 3'(index)) || !reset_n),
      .scan_enable (scan_enable),
      .gated_clk   (word_clock)
    );

    always_ff @(posedge word_clock or negedge reset_n) begin
      if (!reset_n) begin
        value <= 32'd0;
      end else begin
        value <= status_value;
      end
    end

    assign status_words[index] = value;
  end

endmodule
