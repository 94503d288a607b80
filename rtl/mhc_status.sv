// ============================================================================
// mhc_status.sv  Ray status table, 256 slots in flops
// ============================================================================

module mhc_status (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  // Stack stage, a launch or a push
  input  logic             stack_write,
  input  logic             stack_launch,
  input  logic [7:0]       stack_slot,
  input  logic [3:0]       stack_depth,
  input  logic             stack_overflow,

  // Pruning test
  input  logic             pop_write,
  input  logic [7:0]       pop_slot,
  input  logic [3:0]       pop_depth,
  input  logic             pop_finish,

  // Insertion
  input  logic             count_write,
  input  logic [7:0]       count_slot,
  input  logic [3:0]       count_value,

  // Drain start and end
  input  logic             drain_write,
  input  logic [7:0]       drain_slot,
  input  logic             drain_idle,

  // Lookups
  input  logic [15:0]      hit_lookup_slot,
  output logic [1:0]       hit_lookup_open,
  output logic [1:0]       hit_lookup_empty,
  input  logic [7:0]       count_lookup_slot,
  output logic [3:0]       count_lookup_count,
  output logic             count_lookup_overflow,
  input  logic [7:0]       stage_lookup_slot,
  output logic [1:0]       stage_lookup_state,
  output logic [3:0]       stage_lookup_depth,
  input  logic [7:0]       test_lookup_slot,
  output logic [1:0]       test_lookup_state,
  output logic [3:0]       test_lookup_depth,
  input  logic [7:0]       launch_lookup_slot,
  output logic             launch_lookup_idle,

  // Summaries
  output logic [255:0]     finished,
  output logic             busy
);

  // Bit 0 marks a ray that still takes hits
  localparam logic [1:0] IDLE     = 2'b00;
  localparam logic [1:0] ACTIVE   = 2'b01;
  localparam logic [1:0] FINISHED = 2'b11;
  localparam logic [1:0] DRAINING = 2'b10;

  logic [255:0][1:0] state_table;
  logic [255:0]      open_table;
  logic [255:0]      idle_table;
  logic [255:0]      empty_table;
  logic [255:0][3:0] count_table;
  logic [255:0][3:0] depth_table;
  logic [255:0]      overflow_table;
  logic              busy_q;
  logic [255:0]      stack_select;
  logic [255:0]      pop_select;
  logic [255:0]      count_select;
  logic [255:0]      drain_select;
  logic [1:0][255:0] hit_lookup_select;
  logic [255:0]      count_lookup_select;
  logic [255:0]      stage_lookup_select;
  logic [255:0]      test_lookup_select;
  logic [255:0]      launch_lookup_select;

  // Two one-hot nibbles, so each slot needs a single AND per source
  function automatic logic [255:0] decode(input logic enable, input logic [7:0] slot);
    logic [15:0] low;
    logic [15:0] high;
    low  = 16'd1 << slot[3:0];
    high = enable ? 16'd1 << slot[7:4] : 16'd0;
    for (int i = 0; i < 256; i++)
      decode[i] = high[i / 16] && low[i % 16];
  endfunction

  assign stack_select = decode(stack_write, stack_slot);
  assign pop_select   = decode(pop_write, pop_slot);
  assign count_select = decode(count_write, count_slot);
  assign drain_select = decode(drain_write, drain_slot);

  // --------------------------------------------------------------------------
  // Slot entries
  // --------------------------------------------------------------------------
  for (genvar slot = 0; slot < 256; slot++) begin : g_slot
    logic       stack_hit;
    logic       pop_hit;
    logic       count_hit;
    logic       drain_hit;
    logic       gated_clk;
    logic [1:0] state_q;
    logic [3:0] count_q;
    logic [3:0] depth_q;
    logic       overflow_q;

    assign stack_hit = stack_select[slot];
    assign pop_hit   = pop_select[slot];
    assign count_hit = count_select[slot];
    assign drain_hit = drain_select[slot];

    // The gate also opens in reset so that the clear reaches the entry
    mhc_clock_gate u_gate (
      .clk       (clk),
      .enable    (stack_hit || pop_hit || count_hit || drain_hit || !reset_n),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!reset_n)
        state_q <= IDLE;
      else if (stack_hit && stack_launch)
        state_q <= ACTIVE;
      else if (pop_hit && pop_finish)
        state_q <= FINISHED;
      else if (drain_hit)
        state_q <= drain_idle ? IDLE : DRAINING;
    end

    // A launch sets these before any of them is read, so reset leaves them
    always_ff @(posedge gated_clk) begin
      if (stack_hit && stack_launch)
        count_q <= 4'd0;
      else if (count_hit)
        count_q <= count_value;

      if (stack_hit)
        depth_q <= stack_depth;
      else if (pop_hit)
        depth_q <= pop_depth;

      if (stack_hit)
        overflow_q <= !stack_launch && (overflow_q || stack_overflow);
    end

    assign state_table[slot]    = state_q;
    assign open_table[slot]     = state_q[0];
    assign idle_table[slot]     = state_q == IDLE;
    assign empty_table[slot]    = count_q == 4'd0;
    assign count_table[slot]    = count_q;
    assign depth_table[slot]    = depth_q;
    assign overflow_table[slot] = overflow_q;
    assign finished[slot]       = state_q == FINISHED;
  end

  // --------------------------------------------------------------------------
  // Lookups
  // --------------------------------------------------------------------------
  // Written as AND-OR over a one-hot select, which maps to fewer cells than
  // a mux tree in a library without multiplexers
  assign hit_lookup_select[0] = decode(1'b1, hit_lookup_slot[7:0]);
  assign hit_lookup_select[1] = decode(1'b1, hit_lookup_slot[15:8]);
  assign count_lookup_select = decode(1'b1, count_lookup_slot);
  assign stage_lookup_select = decode(1'b1, stage_lookup_slot);
  assign test_lookup_select  = decode(1'b1, test_lookup_slot);
  assign launch_lookup_select = decode(1'b1, launch_lookup_slot);

  always_comb begin
    hit_lookup_open       = 2'b00;
    hit_lookup_empty      = 2'b00;
    count_lookup_count    = 4'd0;
    count_lookup_overflow = 1'b0;
    stage_lookup_state    = 2'd0;
    stage_lookup_depth    = 4'd0;
    test_lookup_state     = 2'd0;
    test_lookup_depth     = 4'd0;
    launch_lookup_idle    = 1'b0;
    for (int i = 0; i < 256; i++) begin
      hit_lookup_open[0]    = hit_lookup_open[0]    | (hit_lookup_select[0][i] & open_table[i]);
      hit_lookup_open[1]    = hit_lookup_open[1]    | (hit_lookup_select[1][i] & open_table[i]);
      hit_lookup_empty[0]   = hit_lookup_empty[0]   | (hit_lookup_select[0][i] & empty_table[i]);
      hit_lookup_empty[1]   = hit_lookup_empty[1]   | (hit_lookup_select[1][i] & empty_table[i]);
      count_lookup_count    = count_lookup_count    | ({4{count_lookup_select[i]}} & count_table[i]);
      count_lookup_overflow = count_lookup_overflow | (count_lookup_select[i] & overflow_table[i]);
      stage_lookup_state    = stage_lookup_state    | ({2{stage_lookup_select[i]}} & state_table[i]);
      stage_lookup_depth    = stage_lookup_depth    | ({4{stage_lookup_select[i]}} & depth_table[i]);
      test_lookup_state     = test_lookup_state     | ({2{test_lookup_select[i]}} & state_table[i]);
      test_lookup_depth     = test_lookup_depth     | ({4{test_lookup_select[i]}} & depth_table[i]);
      launch_lookup_idle    = launch_lookup_idle    | (launch_lookup_select[i] & idle_table[i]);
    end
  end

  // Any ray active or finished, including one launched on this edge
  always_ff @(posedge clk) begin
    if (!reset_n)
      busy_q <= 1'b0;
    else
      busy_q <= |open_table || (stack_write && stack_launch);
  end

  assign busy = busy_q;

endmodule
