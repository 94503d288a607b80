// ============================================================================
// mhc_tb_model.svh  Transaction-level scoreboard of the collector
// ============================================================================

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int SLOTS = 256;
  localparam int DEPTH = 8;

  localparam int ST_IDLE     = 0;
  localparam int ST_ACTIVE   = 1;
  localparam int ST_FINISHED = 2;
  localparam int ST_DRAINING = 3;

  localparam int C_LAUNCH          = 0;
  localparam int C_LAUNCH_DISCARD  = 1;
  localparam int C_HIT             = 2;
  localparam int C_HIT_DISCARD     = 3;
  localparam int C_HIT_BAD         = 4;
  localparam int C_HIT_CULLED      = 5;
  localparam int C_PUSH            = 6;
  localparam int C_PUSH_OVERFLOW   = 7;
  localparam int C_POP             = 8;
  localparam int C_POP_EMPTY       = 9;
  localparam int C_PRUNED          = 10;
  localparam int C_STACK_DISCARD   = 11;
  localparam int C_DRAIN           = 12;
  localparam int COUNTERS          = 13;

  localparam bit [31:0] F_INF  = 32'h7F80_0000;
  localparam bit [31:0] F_NAN  = 32'h7FC0_0000;
  localparam bit [31:0] F_ONE  = 32'h3F80_0000;
  localparam bit [31:0] F_NEG0 = 32'h8000_0000;

  // ==========================================================================
  // Model state
  // ==========================================================================

  int ranks = 8;
  int beats = 4;

  // Core configuration as the core applies it, and the APB registers
  int core_n      = 8;
  bit core_collect = 1'b1;
  bit core_cull    = 1'b1;
  bit core_prune   = 1'b1;
  int pending_n   = 0;
  bit config_missing = 1'b0;
  int reg_n       = 8;
  int reg_enable  = 7;

  // Per slot
  int          m_state [SLOTS];
  int          m_n     [SLOTS];
  logic [127:0] m_rec  [SLOTS][$];
  int          m_cyc   [SLOTS][$];
  logic [63:0] m_stack [SLOTS][DEPTH];
  int          m_depth [SLOTS];
  bit          m_ovf   [SLOTS];
  bit          m_pop_out [SLOTS];
  int          m_pop_more[SLOTS];

  // Culling distances the ray has held: value, hit acceptance edge, edge by which a test must see it
  logic [31:0] h_value [SLOTS][$];
  int          h_time  [SLOTS][$];
  int          h_dead  [SLOTS][$];
  bit          h_must  [SLOTS][$];

  // Drain progress
  bit d_open     [SLOTS];
  int d_next     [SLOTS];
  bit d_swap     [SLOTS];
  int d_count    [SLOTS];
  int drain_offered [SLOTS];

  // Pops in flight, in request order
  typedef struct {
    int  slot;
    int  cycle;
    bit  discard;
    bit  forced_empty;
    bit  behind;
    int  owner;
    int  generation;
  } pop_entry_t;
  pop_entry_t pop_fifo[$];

  // Set by the cases that request a slot's next pop before its previous one has answered
  bit pop_trains = 1'b0;

  // Hits taken after the ending pop, allowed by the cases that send them, and settled by the drain count
  bit           late_hits_on = 1'b0;
  logic [127:0] late_rec [SLOTS][$];

  // Counters, with bounds where the order of two hits in one cycle is free
  longint cnt_lo [COUNTERS];
  longint cnt_hi [COUNTERS];
  longint cnt_at_reset [COUNTERS];
  longint hits_resolved;
  int     finished_waiting;

  // Snapshots for counter reads in mid-traffic
  longint snap_lo    [64][COUNTERS];
  int     snap_cycle [64];
  int     core_resets = 0;

  // Recent hit acceptances, for the culling deadline under contention
  int recent_ring [32];
  int recent_hits;
  int same_cycle_hits = 1;

  // Last drained ray and last pop response per slot, for the directed cases
  int          last_drain_count [SLOTS];
  bit          last_drain_ovf   [SLOTS];
  logic [127:0] last_drain_rank [SLOTS][10];
  int          drains_done      [SLOTS];
  logic [31:0] last_pop_node    [SLOTS];
  logic [31:0] last_pop_tcull   [SLOTS];
  bit          last_pop_empty   [SLOTS];
  int          last_pop_accept  [SLOTS];
  int          pops_done        [SLOTS];

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic bit is_nan(logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] != 0;
  endfunction

  function automatic logic [31:0] entry_distance(logic [63:0] entry);
    return entry[63] ? 32'h0 : entry[63:32];
  endfunction

  function automatic void count(int index, int amount = 1);
    cnt_lo[index] += longint'(amount);
    cnt_hi[index] += longint'(amount);
  endfunction

  function automatic int held(int slot);
    int size = m_rec[slot].size();
    return size < m_n[slot] ? size : m_n[slot];
  endfunction

  function automatic int culling_deadline(int at_cycle);
    int others = recent_hits + same_cycle_hits - 1;
    if (others == 0 && finished_waiting == 0)
      return at_cycle + 8;
    return at_cycle + 24 + 4 * others + 8 * finished_waiting;
  endfunction

  function automatic void history_add(int slot, logic [31:0] value, bit must);
    h_value[slot].push_back(value);
    h_time[slot].push_back(cycle);
    h_dead[slot].push_back(culling_deadline(cycle));
    h_must[slot].push_back(must);
    // Drop values that no later pop may report
    begin
      int keep = 0;
      for (int j = 1; j < h_value[slot].size(); j++)
        if (h_must[slot][j] && h_dead[slot][j] <= cycle)
          keep = j;
      for (int j = 0; j < keep; j++) begin
        void'(h_value[slot].pop_front());
        void'(h_time[slot].pop_front());
        void'(h_dead[slot].pop_front());
        void'(h_must[slot].pop_front());
      end
    end
  endfunction

  function automatic logic [31:0] newest_culling(int slot);
    return h_value[slot][h_value[slot].size() - 1];
  endfunction

  function automatic void model_init();
    for (int s = 0; s < SLOTS; s++) begin
      m_state[s] = ST_IDLE;
      m_n[s] = 8;
      m_rec[s].delete();
      m_cyc[s].delete();
      for (int d = 0; d < DEPTH; d++)
        m_stack[s][d] = '0;
      m_depth[s] = 0;
      m_ovf[s] = 1'b0;
      m_pop_out[s] = 1'b0;
      m_pop_more[s] = 0;
      h_value[s].delete();
      h_time[s].delete();
      h_dead[s].delete();
      h_must[s].delete();
      d_open[s] = 1'b0;
      d_next[s] = 0;
      d_swap[s] = 1'b0;
      d_count[s] = 0;
      drain_offered[s] = -1;
      last_drain_count[s] = -1;
      last_drain_ovf[s] = 1'b0;
      drains_done[s] = 0;
      last_pop_node[s] = '0;
      last_pop_tcull[s] = '0;
      last_pop_empty[s] = 1'b0;
      last_pop_accept[s] = 0;
      pops_done[s] = 0;
      late_rec[s].delete();
      for (int r = 0; r < 10; r++)
        last_drain_rank[s][r] = '0;
    end
    pop_fifo.delete();
    for (int i = 0; i < COUNTERS; i++) begin
      cnt_lo[i] = 0;
      cnt_hi[i] = 0;
    end
    hits_resolved = 0;
    finished_waiting = 0;
    for (int i = 0; i < 64; i++)
      snap_cycle[i] = -1;
    for (int i = 0; i < 32; i++)
      recent_ring[i] = 0;
    recent_hits = 0;
  endfunction

  // A core reset clears every slot, pipeline and counter
  function automatic void model_core_reset();
    for (int s = 0; s < SLOTS; s++) begin
      m_state[s] = ST_IDLE;
      m_rec[s].delete();
      m_cyc[s].delete();
      m_depth[s] = 0;
      m_ovf[s] = 1'b0;
      m_pop_out[s] = 1'b0;
      m_pop_more[s] = 0;
      h_value[s].delete();
      h_time[s].delete();
      h_dead[s].delete();
      h_must[s].delete();
      d_open[s] = 1'b0;
      d_next[s] = 0;
      d_swap[s] = 1'b0;
      late_rec[s].delete();
    end
    drain_current = -1;
    pop_fifo.delete();
    for (int i = 0; i < COUNTERS; i++) begin
      cnt_at_reset[i] = cnt_hi[i];
      cnt_lo[i] = 0;
      cnt_hi[i] = 0;
    end
    hits_resolved = 0;
    finished_waiting = 0;
    for (int i = 0; i < 64; i++)
      snap_cycle[i] = -1;
    core_resets++;
    // The core takes the APB registers before its first launch
    config_missing = 1'b1;
    pending_n = 0;
  endfunction

  function automatic void set_state(int slot, int state);
    if (m_state[slot] == ST_FINISHED)
      finished_waiting--;
    if (state == ST_FINISHED)
      finished_waiting++;
    m_state[slot] = state;
  endfunction

  function automatic int active_rays();
    int total = 0;
    for (int s = 0; s < SLOTS; s++)
      if (m_state[s] == ST_ACTIVE)
        total++;
    return total;
  endfunction

  // ==========================================================================
  // Launch
  // ==========================================================================

  function automatic bit model_launch(int slot, logic [31:0] tmax, logic [31:0] root);
    if (m_state[slot] != ST_IDLE) begin
      count(C_LAUNCH_DISCARD);
      return 1'b0;
    end
    if (config_missing) begin
      core_n = reg_n;
      core_collect = reg_enable[0];
      core_cull = reg_enable[1];
      core_prune = reg_enable[2];
      config_missing = 1'b0;
    end
    if (pending_n != 0) begin
      core_n = pending_n;
      pending_n = 0;
    end
    count(C_LAUNCH);
    set_state(slot, ST_ACTIVE);
    m_n[slot] = core_n;
    m_rec[slot].delete();
    m_cyc[slot].delete();
    m_stack[slot][0] = {32'h0, root};
    m_depth[slot] = 1;
    m_ovf[slot] = 1'b0;
    h_value[slot].delete();
    h_time[slot].delete();
    h_dead[slot].delete();
    h_must[slot].delete();
    h_value[slot].push_back(tmax[31] ? 32'h0 : tmax);
    h_time[slot].push_back(cycle);
    h_dead[slot].push_back(cycle);
    h_must[slot].push_back(1'b1);
    return 1'b1;
  endfunction

  // ==========================================================================
  // Hits
  // ==========================================================================

  // Intake check: 0 bad, 1 discarded, 2 goes on to insertion
  function automatic int hit_intake(int slot, inout logic [127:0] record);
    logic [31:0] distance = record[31:0];
    if (distance == F_NEG0)
      record[31:0] = 32'h0;
    else if (distance[31] || is_nan(distance)) begin
      count(C_HIT_BAD);
      return 0;
    end
    if (m_state[slot] == ST_FINISHED) begin
      if (!late_hits_on)
        fail($sformatf("bench: hit for finished slot %0d accepted after its ending pop", slot));
      if (core_collect) begin
        late_rec[slot].push_back(record);
        return 1;
      end
    end
    if (!core_collect || m_state[slot] == ST_IDLE || m_state[slot] == ST_DRAINING) begin
      count(C_HIT_DISCARD);
      return 1;
    end
    return 2;
  endfunction

  // Insert behind every equal distance, keep N+1 ranks so that a free order at rank N-1 stays visible. The
  // alternative list holds the other order of two hits of one ray in one cycle.
  logic [127:0] alt_rec[$];
  int           alt_cyc[$];

  function automatic int place(bit alternative, int slot, logic [127:0] record, int limit, int at_cycle);
    int position = 0;
    if (alternative) begin
      while (position < alt_rec.size() && alt_rec[position][31:0] <= record[31:0])
        position++;
      alt_rec.insert(position, record);
      alt_cyc.insert(position, at_cycle);
      while (alt_rec.size() > limit + 1) begin
        void'(alt_rec.pop_back());
        void'(alt_cyc.pop_back());
      end
    end else begin
      while (position < m_rec[slot].size() && m_rec[slot][position][31:0] <= record[31:0])
        position++;
      m_rec[slot].insert(position, record);
      m_cyc[slot].insert(position, at_cycle);
      while (m_rec[slot].size() > limit + 1) begin
        void'(m_rec[slot].pop_back());
        void'(m_cyc[slot].pop_back());
      end
    end
    return position;
  endfunction

  function automatic void insert_one(int slot, logic [127:0] record);
    int n = m_n[slot];
    int position = place(1'b0, slot, record, n, cycle);
    hits_resolved++;
    if (position < n) begin
      count(C_HIT);
      if (core_cull && held(slot) == n)
        history_add(slot, m_rec[slot][n - 1][31:0], 1'b1);
    end else
      count(C_HIT_CULLED);
  endfunction

  // Two hits of one ray in one cycle: either order is legal
  function automatic void insert_pair(int slot, logic [127:0] first, logic [127:0] second);
    int n = m_n[slot];
    int taken_ab, taken_ba, taken_low, taken_high, position;
    logic [31:0] middle_ab, middle_ba;
    bit has_ab, has_ba;

    alt_rec = m_rec[slot];
    alt_cyc = m_cyc[slot];

    // Order first, second (kept as the model's list)
    position = place(1'b0, slot, first, n, cycle);
    taken_ab = position < n ? 1 : 0;
    has_ab = position < n && held(slot) == n;
    middle_ab = has_ab ? m_rec[slot][n - 1][31:0] : 32'h0;
    position = place(1'b0, slot, second, n, cycle);
    taken_ab += position < n ? 1 : 0;

    // Order second, first
    position = place(1'b1, slot, second, n, cycle);
    taken_ba = position < n ? 1 : 0;
    has_ba = position < n && (alt_rec.size() < n ? alt_rec.size() : n) == n;
    middle_ba = has_ba ? alt_rec[n - 1][31:0] : 32'h0;
    position = place(1'b1, slot, first, n, cycle);
    taken_ba += position < n ? 1 : 0;

    hits_resolved += 2;
    taken_low = taken_ab < taken_ba ? taken_ab : taken_ba;
    taken_high = taken_ab > taken_ba ? taken_ab : taken_ba;
    cnt_lo[C_HIT] += longint'(taken_low);
    cnt_hi[C_HIT] += longint'(taken_high);
    cnt_lo[C_HIT_CULLED] += longint'(2 - taken_high);
    cnt_hi[C_HIT_CULLED] += longint'(2 - taken_low);

    if (core_cull && (taken_ab + taken_ba) > 0 && held(slot) == n) begin
      if (has_ab)
        history_add(slot, middle_ab, 1'b0);
      if (has_ba)
        history_add(slot, middle_ba, 1'b0);
      history_add(slot, m_rec[slot][n - 1][31:0], 1'b1);
    end
  endfunction

  function automatic void model_hits(bit valid0, int slot0, logic [127:0] record0,
                                     bit valid1, int slot1, logic [127:0] record1);
    int go0 = 0, go1 = 0;
    if (valid0)
      go0 = hit_intake(slot0, record0);
    if (valid1)
      go1 = hit_intake(slot1, record1);
    if (go0 == 2 && go1 == 2 && slot0 == slot1)
      insert_pair(slot0, record0, record1);
    else begin
      if (go0 == 2)
        insert_one(slot0, record0);
      if (go1 == 2)
        insert_one(slot1, record1);
    end
  endfunction

  // ==========================================================================
  // Stack
  // ==========================================================================

  function automatic void model_push(int slot, bit two, logic [63:0] entry0, logic [63:0] entry1);
    int depth = m_depth[slot];
    bit lost = 1'b0;
    if (m_state[slot] != ST_ACTIVE) begin
      count(C_STACK_DISCARD);
      return;
    end
    if (m_pop_out[slot])
      fail($sformatf("bench: push for slot %0d while its pop is in flight", slot));
    count(C_PUSH);
    if (!two) begin
      if (depth < DEPTH) begin
        m_stack[slot][depth] = entry0;
        m_depth[slot] = depth + 1;
      end else
        lost = 1'b1;
    end else begin
      if (depth <= DEPTH - 2) begin
        m_stack[slot][depth] = entry0;
        m_stack[slot][depth + 1] = entry1;
        m_depth[slot] = depth + 2;
      end else if (depth == DEPTH - 1) begin
        m_stack[slot][depth] = entry1;
        m_depth[slot] = DEPTH;
        lost = 1'b1;
      end else
        lost = 1'b1;
    end
    if (lost) begin
      m_ovf[slot] = 1'b1;
      count(C_PUSH_OVERFLOW);
    end
  endfunction

  function automatic void model_pop_request(int slot, int owner, int generation);
    pop_entry_t entry;
    entry.slot = slot;
    entry.cycle = cycle;
    entry.discard = m_state[slot] != ST_ACTIVE;
    entry.forced_empty = 1'b0;
    entry.behind = 1'b0;
    entry.owner = owner;
    entry.generation = generation;
    if (!entry.discard) begin
      if (m_pop_out[slot]) begin
        if (!pop_trains)
          fail($sformatf("bench: second pop for slot %0d in flight", slot));
        entry.behind = 1'b1;
        m_pop_more[slot]++;
      end
      m_pop_out[slot] = 1'b1;
    end
    pop_fifo.push_back(entry);
  endfunction

  // Result of a pop for a given culling distance
  function automatic void pop_result(int slot, logic [31:0] tcull, bit prune, output bit empty,
                                     output logic [31:0] node, output int index);
    int depth = m_depth[slot];
    empty = 1'b1;
    node = '0;
    index = -1;
    if (!prune) begin
      if (depth > 0) begin
        empty = 1'b0;
        index = depth - 1;
      end
    end else begin
      for (int i = depth - 1; i >= 0; i--)
        if (entry_distance(m_stack[slot][i]) <= tcull) begin
          empty = 1'b0;
          index = i;
          break;
        end
    end
    if (!empty)
      node = m_stack[slot][index][31:0];
  endfunction

  // Values that a pop accepted at edge p may report as pop_tcull: none older than a write that its test at
  // p+2 must use, and none from a hit taken after its response. A pop that waits in the stack arbitration is
  // tested later and may use later writes.
  logic [31:0] allowed[$];

  function automatic void allowed_culling(int slot, int accept);
    int first = 0;
    allowed.delete();
    for (int j = 0; j < h_value[slot].size(); j++)
      if (h_must[slot][j] && h_dead[slot][j] <= accept + 2)
        first = j;
    for (int j = first; j < h_value[slot].size(); j++)
      if (h_time[slot][j] < cycle)
        allowed.push_back(h_value[slot][j]);
  endfunction

  function automatic string list_allowed();
    string text = "";
    foreach (allowed[i])
      text = {text, $sformatf(" %08h", allowed[i])};
    return text;
  endfunction

  function automatic void model_pop_response(int slot, logic [31:0] node, logic [31:0] tcull, bit empty);
    pop_entry_t entry;
    bit want_empty;
    logic [31:0] want_node;
    int index, depth;
    bit known = 1'b0;

    if (pop_fifo.size() == 0)
      fail($sformatf("pop response for slot %0d with no pop in flight", slot));
    entry = pop_fifo.pop_front();
    if (entry.slot != slot)
      fail($sformatf("pop response for slot %0d, expected slot %0d (responses leave in request order)",
                     slot, entry.slot));

    last_pop_node[slot] = node;
    last_pop_tcull[slot] = tcull;
    last_pop_empty[slot] = empty;
    last_pop_accept[slot] = entry.cycle;
    pops_done[slot]++;

    // A pop behind another of its slot finds the state that the one ahead left
    if (entry.behind) begin
      m_pop_more[slot]--;
      entry.discard = m_state[slot] != ST_ACTIVE;
      if (entry.discard)
        m_pop_out[slot] = m_pop_more[slot] > 0;
    end

    if (entry.discard) begin
      if (!empty || node != 0)
        fail($sformatf("pop of slot %0d that is not active answered node %08h empty %0d, expected empty",
                       slot, node, empty));
      count(C_STACK_DISCARD);
      traffic_pop_done(entry, 1'b1, node, tcull);
      return;
    end

    m_pop_out[slot] = m_pop_more[slot] > 0;
    allowed_culling(slot, entry.cycle);
    foreach (allowed[i])
      if (allowed[i] == tcull)
        known = 1'b1;
    if (!known)
      fail($sformatf("pop of slot %0d accepted at cycle %0d reports pop_tcull %08h, allowed:%s", slot,
                     entry.cycle, tcull, list_allowed()));

    depth = m_depth[slot];
    pop_result(slot, tcull, core_prune, want_empty, want_node, index);
    if (empty != want_empty || node != want_node)
      fail($sformatf("pop of slot %0d (depth %0d, pop_tcull %08h, prune %0d) answered node %08h empty %0d, expected node %08h empty %0d",
                     slot, depth, tcull, core_prune, node, empty, want_node, want_empty));
    if (entry.forced_empty && !empty)
      fail($sformatf("slot %0d drained before its pop answered, but the pop returned a node", slot));

    if (want_empty) begin
      count(C_POP_EMPTY);
      if (core_prune)
        count(C_PRUNED, depth);
      m_depth[slot] = 0;
      if (!entry.forced_empty)
        set_state(slot, ST_FINISHED);
      apply_pending_n();
    end else begin
      count(C_POP);
      if (core_prune)
        count(C_PRUNED, depth - 1 - index);
      m_depth[slot] = index;
    end
    traffic_pop_done(entry, empty, node, tcull);
  endfunction

  function automatic void apply_pending_n();
    if (pending_n != 0 && active_rays() == 0) begin
      core_n = pending_n;
      pending_n = 0;
    end
  endfunction

  // ==========================================================================
  // Drain
  // ==========================================================================

  // First sight of a ray on the drain port: it must have finished
  function automatic void drain_open(int slot);
    if (m_state[slot] == ST_ACTIVE) begin
      // Its ending pop may still wait in the response buffer
      bit found = 1'b0;
      foreach (pop_fifo[i])
        if (pop_fifo[i].slot == slot && !pop_fifo[i].discard) begin
          bit could_empty = 1'b0;
          allowed_culling(slot, pop_fifo[i].cycle);
          foreach (allowed[k]) begin
            bit e;
            logic [31:0] n;
            int x;
            pop_result(slot, allowed[k], core_prune, e, n, x);
            if (e)
              could_empty = 1'b1;
          end
          if (!could_empty)
            fail($sformatf("slot %0d drains while active, and its pop in flight cannot end it", slot));
          pop_fifo[i].forced_empty = 1'b1;
          found = 1'b1;
          set_state(slot, ST_FINISHED);
          break;
        end
      if (!found)
        fail($sformatf("drain of slot %0d that is still active", slot));
    end
    if (m_state[slot] != ST_FINISHED)
      fail($sformatf("drain of slot %0d in state %0d, expected a finished ray", slot, m_state[slot]));
    set_state(slot, ST_DRAINING);
    drain_offered[slot] = cycle - 1;
    d_open[slot] = 1'b1;
    d_next[slot] = 0;
    d_swap[slot] = 1'b0;
    d_count[slot] = held(slot);
    apply_pending_n();
  endfunction

  function automatic void check_rank(int slot, int rank, logic [127:0] got);
    int total = d_count[slot];
    logic [127:0] want;
    if (rank >= total) begin
      if (got != 0)
        fail($sformatf("drain of slot %0d rank %0d beyond count %0d is %032h, expected zero", slot, rank,
                       total, got));
      return;
    end
    if (d_swap[slot]) begin
      want = m_rec[slot][rank - 1];
      d_swap[slot] = 1'b0;
      if (got != want)
        fail($sformatf("drain of slot %0d rank %0d is %032h, expected %032h (after a free order swap)", slot,
                       rank, got, want));
      return;
    end
    want = m_rec[slot][rank];
    if (got == want)
      return;
    if (rank + 1 < m_rec[slot].size() && m_rec[slot][rank + 1][31:0] == want[31:0]
        && m_cyc[slot][rank + 1] == m_cyc[slot][rank] && got == m_rec[slot][rank + 1]) begin
      d_swap[slot] = 1'b1;
      return;
    end
    fail($sformatf("drain of slot %0d rank %0d is %032h, expected %032h", slot, rank, got, want));
  endfunction

  int drain_current = -1;

  // A hit taken after the ending pop is either held in the drain or discarded, and the drain count tells which
  function automatic void late_resolve(int slot, int total);
    if (late_rec[slot].size() == 0)
      return;
    if (total == held(slot) + late_rec[slot].size())
      foreach (late_rec[slot][i])
        insert_one(slot, late_rec[slot][i]);
    else
      count(C_HIT_DISCARD, late_rec[slot].size());
    late_rec[slot].delete();
  endfunction

  function automatic void model_drain_beat(int slot, int beat, bit last, int total, bit overflow,
                                           logic [255:0] data, bit accepted);
    if (drain_current >= 0 && drain_current != slot)
      fail($sformatf("drain of slot %0d starts between the beats of slot %0d", slot, drain_current));
    drain_current = slot;
    if (!d_open[slot]) begin
      if (beat != 0)
        fail($sformatf("drain of slot %0d starts at beat %0d", slot, beat));
      late_resolve(slot, total);
      drain_open(slot);
    end
    if (!accepted)
      return;
    if (beat != d_next[slot])
      fail($sformatf("drain of slot %0d sent beat %0d, expected beat %0d", slot, beat, d_next[slot]));
    if (last != (beat == beats - 1))
      fail($sformatf("drain of slot %0d beat %0d has drain_last %0d", slot, beat, last));
    if (total != d_count[slot])
      fail($sformatf("drain of slot %0d shows count %0d, expected %0d", slot, total, d_count[slot]));
    if (overflow != m_ovf[slot])
      fail($sformatf("drain of slot %0d shows overflow %0d, expected %0d", slot, overflow, m_ovf[slot]));
    check_rank(slot, 2 * beat, data[127:0]);
    check_rank(slot, 2 * beat + 1, data[255:128]);
    last_drain_rank[slot][2 * beat] = data[127:0];
    last_drain_rank[slot][2 * beat + 1] = data[255:128];
    d_next[slot]++;
    if (last) begin
      drain_current = -1;
      d_open[slot] = 1'b0;
      last_drain_count[slot] = total;
      last_drain_ovf[slot] = overflow;
      drains_done[slot]++;
      set_state(slot, ST_IDLE);
      count(C_DRAIN);
      traffic_drained(slot);
    end
  endfunction

  // ==========================================================================
  // Snapshots for counter reads in mid-traffic
  // ==========================================================================

  function automatic void model_cycle_end(int hits_this_cycle);
    recent_hits -= recent_ring[cycle % 32];
    recent_ring[cycle % 32] = hits_this_cycle;
    recent_hits += hits_this_cycle;
    if (cycle % 16 == 0) begin
      int k = (cycle / 16) % 64;
      snap_cycle[k] = cycle;
      for (int i = 0; i < COUNTERS; i++)
        snap_lo[k][i] = cnt_lo[i];
    end
  endfunction
