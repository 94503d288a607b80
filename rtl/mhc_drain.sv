// ============================================================================
// mhc_drain.sv  Finished-ray scheduler and drain port
// ============================================================================

module mhc_drain #(
  parameter int RANKS = 8
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,

  // Drain port
  output logic                    drain_valid,
  input  logic                    drain_ready,
  output logic [7:0]              drain_slot,
  output logic [2:0]              drain_beat,
  output logic                    drain_last,
  output logic [3:0]              drain_count,
  output logic                    drain_overflow,
  output logic [255:0]            drain_data,

  // Status
  input  logic [255:0]            finished,
  output logic [7:0]              lookup_slot,
  input  logic [3:0]              lookup_count,
  input  logic                    lookup_overflow,
  output logic                    state_write,
  output logic [7:0]              state_slot,
  output logic                    state_idle,

  // Read slot from the insertion arbiter
  input  logic                    grant_edge,
  output logic                    request,
  output logic                    urgent,
  output logic                    needs_read,
  output logic [7:0]              request_slot,
  input  logic                    grant,

  // Ranks read from the hit banks into the drain registers of the rank slices
  output logic                    load_ranks,
  input  logic [RANKS-1:0][127:0] ranks,

  output logic                    event_drain
);

  localparam int         BEATS    = RANKS / 2;
  localparam logic [5:0] PATIENCE = 6'd63;
  // The port register is clock gated in this many equal parts
  localparam int         PORT_GATES = 8;
  localparam int         PORT_PART  = 256 / PORT_GATES;

  // Scheduler
  logic [7:0]               pointer_q;
  logic                     candidate_valid_q;
  logic                     candidate_ready_q;
  logic [7:0]               candidate_slot_q;
  logic [3:0]               candidate_count_q;
  logic                     candidate_overflow_q;
  logic [5:0]               wait_q;
  logic [255:0]             above_pointer;
  logic [8:0]               first_above;
  logic [8:0]               first_any;
  logic                     pick_enable;
  logic                     pick_found;
  logic [7:0]               pick_slot;

  // Read pipeline
  logic                     read_stage_q;
  logic                     query_stage_q;
  logic                     capture_stage_q;
  logic [7:0]               pipe_slot_q;
  logic [3:0]               pipe_count_q;
  logic                     pipe_overflow_q;
  logic                     busy;

  // Beats
  logic [BEATS-1:0][255:0]  beat_data;
  logic                     out_valid_q;
  logic [2:0]               out_beat_q;
  logic                     out_last_q;
  logic [7:0]               out_slot_q;
  logic [3:0]               out_count_q;
  logic                     out_overflow_q;
  logic                     accept;
  logic [2:0]               next_pair;
  logic [3:0]               next_count;
  logic                     keep_low;
  logic                     keep_high;
  logic [255:0]             next_data;
  logic [255:0]             port_data_q;
  logic                     done_q;
  logic [7:0]               done_slot_q;

  // Lowest set bit, as a balanced tree
  function automatic logic [8:0] first_set(input logic [255:0] bits);
    logic [255:0]      valid;
    logic [255:0][7:0] index;
    valid = bits;
    for (int i = 0; i < 256; i++)
      index[i] = 8'(i);
    for (int level = 0; level < 8; level++) begin
      for (int i = 0; i < (128 >> level); i++) begin
        index[i] = valid[2*i] ? index[2*i] : index[2*i+1];
        valid[i] = valid[2*i] || valid[2*i+1];
      end
    end
    return {valid[0], index[0]};
  endfunction

  // --------------------------------------------------------------------------
  // Round-robin pick over finished rays
  // --------------------------------------------------------------------------
  assign above_pointer = {256{1'b1}} << pointer_q;

  assign first_above = first_set(finished & above_pointer);
  assign first_any   = first_set(finished);
  assign pick_found  = first_any[8];
  assign pick_slot   = first_above[8] ? first_above[7:0] : first_any[7:0];

  // The granted ray reads as finished until the edge after the grant
  assign pick_enable = !candidate_valid_q && !read_stage_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pointer_q         <= 8'd0;
      candidate_valid_q <= 1'b0;
      candidate_ready_q <= 1'b0;
      wait_q            <= 6'd0;
    end else begin
      if (grant) begin
        candidate_valid_q <= 1'b0;
        candidate_ready_q <= 1'b0;
      end else if (pick_enable && pick_found) begin
        candidate_valid_q <= 1'b1;
        pointer_q         <= pick_slot + 8'd1;
      end else if (!grant_edge) begin
        candidate_ready_q <= candidate_valid_q;
      end

      if (grant)
        wait_q <= 6'd0;
      else if (grant_edge && request && wait_q != PATIENCE)
        wait_q <= wait_q + 6'd1;
    end
  end

  // The count is looked up again on every edge without a grant, where the
  // lookup port is free of the insertion engine, until the ray is granted
  always_ff @(posedge clk) begin
    if (pick_enable && pick_found)
      candidate_slot_q <= pick_slot;
    if (!grant_edge) begin
      candidate_count_q    <= lookup_count;
      candidate_overflow_q <= lookup_overflow;
    end
  end

  assign lookup_slot = candidate_slot_q;

  assign busy         = read_stage_q || query_stage_q || capture_stage_q || out_valid_q;
  assign request      = candidate_ready_q && !busy;
  assign urgent       = wait_q == PATIENCE;
  assign needs_read   = candidate_count_q != 4'd0;
  assign request_slot = candidate_slot_q;

  // --------------------------------------------------------------------------
  // Read pipeline, the port register loads two edges after the bank read
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_stage_q    <= 1'b0;
      query_stage_q   <= 1'b0;
      capture_stage_q <= 1'b0;
    end else begin
      read_stage_q    <= grant;
      query_stage_q   <= read_stage_q;
      capture_stage_q <= query_stage_q;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      pipe_slot_q     <= candidate_slot_q;
      pipe_count_q    <= candidate_count_q;
      pipe_overflow_q <= candidate_overflow_q;
    end
  end

  // --------------------------------------------------------------------------
  // Beats
  // --------------------------------------------------------------------------
  // The drain registers of the rank slices hold the ranks until the last beat,
  // because the next drain read waits for it. Records at or beyond the count
  // are cleared on their way into the port register.
  assign load_ranks = query_stage_q;
  assign accept     = out_valid_q && drain_ready;

  for (genvar beat = 0; beat < BEATS; beat++) begin : g_beat
    assign beat_data[beat] = {ranks[2*beat+1], ranks[2*beat]};
  end

  assign next_pair  = capture_stage_q ? 3'd0 : out_beat_q + 3'd1;
  assign next_count = capture_stage_q ? pipe_count_q : out_count_q;
  assign keep_low   = {1'b0, next_pair, 1'b0} < 5'(next_count);
  assign keep_high  = {1'b0, next_pair, 1'b1} < 5'(next_count);
  always_comb begin
    next_data = 256'd0;
    for (int beat = 0; beat < BEATS; beat++)
      next_data = next_data | ({256{next_pair == 3'(beat)}} & beat_data[beat]);
    next_data = next_data & {{128{keep_high}}, {128{keep_low}}};
  end

  // The port register is gated in parts of 32 bits. drain_ready reaches the
  // gate enables straight from the port, and a gate that drives 256 flops
  // sits three buffer levels above them, so its clock came 184 ps before the
  // register mean and its enable missed setup by 68 ps after the clock tree.
  // A gate for 32 flops needs one level.
  for (genvar part = 0; part < PORT_GATES; part++) begin : g_port
    logic port_clk;

    (* keep *)
    mhc_clock_gate u_gate (
      .clk       (clk),
      .enable    (capture_stage_q || accept || !reset_n),
      .scan_en   (scan_en),
      .gated_clk (port_clk)
    );

    always_ff @(posedge port_clk) begin
      port_data_q[part*PORT_PART +: PORT_PART] <= next_data[part*PORT_PART +: PORT_PART];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid_q <= 1'b0;
      out_beat_q  <= 3'd0;
      out_last_q  <= 1'b0;
      done_q      <= 1'b0;
    end else begin
      done_q <= accept && out_last_q;
      if (capture_stage_q) begin
        out_valid_q <= 1'b1;
        out_beat_q  <= 3'd0;
        out_last_q  <= BEATS == 1;
      end else if (accept) begin
        out_valid_q <= !out_last_q;
        out_beat_q  <= out_beat_q + 3'd1;
        out_last_q  <= out_beat_q + 3'd2 == 3'(BEATS);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_stage_q) begin
      out_slot_q     <= pipe_slot_q;
      out_count_q    <= pipe_count_q;
      out_overflow_q <= pipe_overflow_q;
    end
    if (accept)
      done_slot_q <= out_slot_q;
  end

  assign drain_valid    = out_valid_q && reset_n;
  assign drain_slot     = out_slot_q;
  assign drain_beat     = out_beat_q;
  assign drain_last     = out_last_q;
  assign drain_count    = out_count_q;
  assign drain_overflow = out_overflow_q;
  assign drain_data     = port_data_q;

  // The ray becomes draining after its grant and idle after its last beat,
  // which never fall on one edge because a grant waits for the beats
  assign state_write = read_stage_q || done_q;
  assign state_slot  = done_q ? done_slot_q : pipe_slot_q;
  assign state_idle  = done_q;
  assign event_drain = done_q;

endmodule
