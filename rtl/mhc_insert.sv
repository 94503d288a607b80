// ============================================================================
// mhc_insert.sv  Insertion engine with rank slices
// ============================================================================

module mhc_insert #(
  parameter int RANKS = 8
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,

  // Configuration
  input  logic [3:0]              hits_n,
  input  logic                    cull_enable,

  // Intake
  output logic                    grant_edge,
  output logic                    lookup_edge,
  output logic                    read_pending_valid,
  output logic [7:0]              read_pending_slot,
  output logic                    write_pending_valid,
  output logic [7:0]              write_pending_slot,
  input  logic                    insert_grant,
  input  logic [7:0]              insert_slot,
  input  logic [127:0]            insert_record,
  input  logic                    read_enable,
  input  logic [7:0]              read_slot,

  // Status
  output logic [7:0]              count_lookup_slot,
  input  logic [3:0]              count_lookup,
  output logic                    count_write,
  output logic [7:0]              count_write_slot,
  output logic [3:0]              count_write_value,

  // Culling store
  output logic                    cull_write_ahead,
  output logic                    cull_select,
  output logic                    cull_valid,
  output logic [7:0]              cull_slot,
  output logic [31:0]             cull_distance,

  // Drain
  input  logic                    drain_load,
  output logic [RANKS-1:0][127:0] drain_ranks,

  // Events
  output logic                    event_insert,
  output logic                    event_culled
);

  // Banks are read on edges where grant_edge is low and written where it is high
  logic                    phase_q;
  (* keep *) logic         lookup_phase_q;

  // Stages R and Q
  logic                    read_valid_q;
  logic                    read_bank_q;
  logic                    query_valid_q;
  logic                    query_bank_q;
  logic [7:0]              hit_slot_q;
  logic [127:0]            hit_record_q;
  logic                    forward;
  logic                    rank_forward;
  logic                    hit_clk;
  logic                    compare_clk;

  // Stage C
  logic [RANKS-1:0][127:0] ranks;
  logic                    compare_valid_q;
  logic [7:0]              compare_slot_q;
  logic [127:0]            compare_record_q;
  logic [3:0]              compare_count_q;
  logic [3:0]              count_in;
  logic [RANKS-1:0]        above_count;
  logic [RANKS-1:0]        farther;
  logic [RANKS-1:0][127:0] lower_rank;
  logic [RANKS-1:0]        lower_farther;
  logic [RANKS-1:0][31:0]  rank_distance;
  logic                    farther_at_n;
  logic                    farther_below_n;
  logic [31:0]             distance_below_n;
  logic                    discard;
  logic [3:0]              count_next;
  logic                    count_reaches_n;
  logic                    cull_next;

  // Stage W
  logic                    write_valid_q;
  logic [7:0]              write_slot_q;
  logic [3:0]              write_count_q;
  logic                    write_discard_q;

  always_ff @(posedge clk) begin
    if (!reset_n)
      phase_q <= 1'b0;
    else
      phase_q <= !phase_q;
  end

  // A copy of the phase selects the slot of the count lookup. The phase
  // itself reaches the intake, the drain and every hit register gate, and
  // its buffer tree stood in front of the 256-way lookup.
  always_ff @(posedge clk) begin
    if (!reset_n)
      lookup_phase_q <= 1'b0;
    else
      lookup_phase_q <= !lookup_phase_q;
  end

  assign grant_edge  = phase_q;
  assign lookup_edge = lookup_phase_q;

  // --------------------------------------------------------------------------
  // Stage valid pulses, one cycle each
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid_q    <= 1'b0;
      read_bank_q     <= 1'b0;
      query_valid_q   <= 1'b0;
      query_bank_q    <= 1'b0;
      compare_valid_q <= 1'b0;
      write_valid_q   <= 1'b0;
    end else begin
      read_valid_q    <= insert_grant;
      read_bank_q     <= read_enable;
      query_valid_q   <= read_valid_q;
      query_bank_q    <= read_bank_q;
      compare_valid_q <= query_valid_q;
      write_valid_q   <= compare_valid_q;
    end
  end

  // --------------------------------------------------------------------------
  // Stages R and Q
  // --------------------------------------------------------------------------
  // Loaded on every grant edge and held through stage Q
  mhc_clock_gate u_hit_gate (
    .clk       (clk),
    .enable    (phase_q || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (hit_clk)
  );

  always_ff @(posedge hit_clk) begin
    hit_slot_q   <= insert_slot;
    hit_record_q <= insert_record;
  end

  // The previous insertion writes its banks and count after this one read
  // them, so its result and count are forwarded into stage C when the slots
  // match. An insertion two slots back has written them before the read.
  assign count_lookup_slot = hit_slot_q;
  assign forward           = write_valid_q && write_slot_q == hit_slot_q;
  assign rank_forward      = query_valid_q && forward;

  assign read_pending_valid = query_valid_q;
  assign read_pending_slot  = hit_slot_q;

  mhc_clock_gate u_compare_gate (
    .clk       (clk),
    .enable    (query_valid_q || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_slot_q   <= hit_slot_q;
    compare_record_q <= hit_record_q;
    compare_count_q  <= forward ? write_count_q : count_lookup;
  end

  // --------------------------------------------------------------------------
  // Stage C
  // --------------------------------------------------------------------------
  assign count_in = compare_count_q;

  for (genvar i = 0; i < RANKS; i++) begin : g_rank
    assign above_count[i]   = 4'(i) >= count_in;
    assign rank_distance[i] = ranks[i][31:0];

    if (i == 0) begin : g_first
      assign lower_rank[i]    = compare_record_q;
      assign lower_farther[i] = 1'b0;
    end else begin : g_next
      assign lower_rank[i]    = ranks[i-1];
      assign lower_farther[i] = farther[i-1];
    end

    mhc_rank_slice u_slice (
      .clk              (clk),
      .reset_n          (reset_n),
      .scan_en          (scan_en),
      .read_load        (read_enable),
      .read_slot        (read_slot),
      .rank_load        (query_bank_q),
      .rank_forward     (rank_forward),
      .query_distance   (hit_record_q[31:0]),
      .write_load       (compare_valid_q),
      .write_slot       (compare_slot_q),
      .above_count      (above_count[i]),
      .new_record       (compare_record_q),
      .lower_rank       (lower_rank[i]),
      .lower_farther    (lower_farther[i]),
      .farther          (farther[i]),
      .rank             (ranks[i]),
      .drain_load       (drain_load),
      .drain_rank       (drain_ranks[i])
    );
  end

  // A hit that would land at rank N or beyond is dropped
  always_comb begin
    farther_at_n     = 1'b1;
    farther_below_n  = 1'b0;
    distance_below_n = compare_record_q[31:0];
    for (int i = 0; i < RANKS; i++) begin
      if (hits_n == 4'(i + 1))
        farther_at_n = farther[i];
      if (hits_n == 4'(i + 2)) begin
        farther_below_n  = farther[i];
        distance_below_n = rank_distance[i];
      end
    end
  end

  assign discard    = !farther_at_n;
  assign count_next = discard            ? count_in :
                      count_in >= hits_n ? hits_n   :
                                           count_in + 4'd1;

  // The culling write leaves from stage C, beside write_q, to keep the latency
  // to the pruning test short. The new rank N-1 is the old rank N-2 when the
  // hit lands below it, else the hit itself. An insertion in stage Q may write
  // on the edge after next, which a launch must not use.
  assign count_reaches_n  = count_in + 4'd1 >= hits_n;
  assign cull_next        = farther_at_n && count_reaches_n && cull_enable;
  assign cull_write_ahead = query_valid_q;
  assign cull_select      = compare_valid_q;
  assign cull_valid       = compare_valid_q && cull_next;
  assign cull_slot        = compare_slot_q;
  assign cull_distance    = farther_below_n ? distance_below_n : compare_record_q[31:0];

  always_ff @(posedge clk) begin
    if (compare_valid_q) begin
      write_slot_q  <= compare_slot_q;
      write_count_q <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      write_discard_q <= 1'b0;
    else if (compare_valid_q)
      write_discard_q <= discard;
  end

  // --------------------------------------------------------------------------
  // Stage W
  // --------------------------------------------------------------------------
  assign write_pending_valid = write_valid_q;
  assign write_pending_slot  = write_slot_q;

  assign count_write       = write_valid_q && !write_discard_q;
  assign count_write_slot  = write_slot_q;
  assign count_write_value = write_count_q;

  // Events
  assign event_insert = write_valid_q && !write_discard_q;
  assign event_culled = write_valid_q && write_discard_q;

endmodule
