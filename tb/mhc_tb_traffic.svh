// ============================================================================
// mhc_tb_traffic.svh  Port drivers, monitor and traversal traffic
// ============================================================================

  // ==========================================================================
  // Queued transfers
  // ==========================================================================

  localparam int OWN_CASE = 0;
  localparam int OWN_UNIT = 1;

  typedef struct {
    int          slot;
    logic [31:0] tmax;
    logic [31:0] root;
    int          owner;
    int          generation;
  } launch_item_t;

  typedef struct {
    int           slot;
    logic [127:0] record;
    int           owner;
    int           generation;
  } hit_item_t;

  typedef struct {
    int          slot;
    bit          two;
    logic [63:0] entry0;
    logic [63:0] entry1;
    int          owner;
    int          generation;
  } push_item_t;

  typedef struct {
    int slot;
    int owner;
    int generation;
  } pop_item_t;

  launch_item_t launch_q[$];
  hit_item_t    hit_q[2][$];
  push_item_t   push_q[$];
  pop_item_t    pop_q[$];

  launch_item_t launch_cur;
  hit_item_t    hit_cur[2];
  push_item_t   push_cur;
  pop_item_t    pop_cur;
  bit           launch_busy;
  bit           hit_busy[2];
  bit           push_busy;
  bit           pop_busy;

  // Port controls for the cases
  bit hold_launch = 1'b0;
  bit hold_hits   = 1'b0;
  bit hold_push   = 1'b0;
  bit hold_pop    = 1'b0;
  bit hold_hit_port[2] = '{1'b0, 1'b0};
  bit hit_script_on    = 1'b0;
  int gap_percent = 0;
  int pop_stall_percent   = 0;
  int drain_stall_percent = 0;
  int pop_ready_force     = -1;
  int drain_ready_force   = -1;

  // Values for the next cycle, applied after the edge
  logic         nx_launch_valid, nx_hit0_valid, nx_hit1_valid, nx_push_valid, nx_pop_req_valid;
  logic         nx_pop_ready, nx_drain_ready;
  launch_item_t nx_launch;
  hit_item_t    nx_hit[2];
  push_item_t   nx_push;
  pop_item_t    nx_pop;

  // ==========================================================================
  // Monitor state
  // ==========================================================================

  int  core_low_edges = 0;
  int  core_high_edges = 100;
  bit  core_was_reset = 1'b1;
  bit  core_outputs_known = 1'b0;
  int  apb_low_edges = 0;
  int  apb_high_edges = 100;
  int  apb_cycle = 0;

  // Transfer counts for the cases and figures
  longint n_launch = 0;
  longint n_hits = 0;
  longint n_push = 0;
  longint n_pop_req = 0;
  longint n_pop_resp = 0;
  longint n_beats = 0;
  longint n_any = 0;
  int     last_transfer_cycle = 0;
  int     last_hit_cycle = 0;
  int     last_hit_port = 0;
  int     last_pop_req_cycle = 0;
  int     train_accepts[$];
  int     last_launch_cycle = 0;
  bit     last_launch_taken = 1'b0;

  // Figure windows
  bit     hit_window = 1'b0;
  int     hit_window_first = -1;
  int     hit_window_last = -1;
  longint hit_window_count = 0;
  bit     stack_window = 1'b0;
  int     stack_window_first = -1;
  int     stack_window_last = -1;
  longint stack_window_count = 0;
  longint window_hits_lost = 0;
  int     hit_window_open = -1;
  int     window_rays_drained = 0;

  // Hits accepted per edge and the acceptance edge of each record, while logging
  bit     hit_log_on = 1'b0;
  int     hit_log_first = 0;
  int     hit_log[$];
  bit     hit_log_offered[$];
  int     hit_edge[bit [127:0]];
  int     hit_port[bit [127:0]];

  // Previous cycle of the output channels, for the hold rule
  bit           prev_pop_hold = 1'b0;
  logic [72:0]  prev_pop_payload;
  bit           prev_drain_hold = 1'b0;
  logic [272:0] prev_drain_payload;

  // ==========================================================================
  // Traversal unit
  // ==========================================================================

  localparam int TU_FREE   = 0;
  localparam int TU_LAUNCH = 1;
  localparam int TU_POP    = 2;
  localparam int TU_WORK   = 3;
  localparam int TU_DONE   = 4;

  bit unit_on       = 1'b0;
  bit unit_launches = 1'b1;
  bit unit_workload = 1'b0;
  bit unit_bad      = 1'b0;
  int unit_pop_delay = 0;
  bit unit_one_port  = 1'b0;
  int unit_target   = 32;
  int unit_first    = 0;
  int unit_last     = SLOTS - 1;
  int unit_rays     = 0;

  int          tu_phase  [SLOTS];
  int          tu_pending[SLOTS];
  int          tu_budget [SLOTS];
  int          tu_gen    [SLOTS];
  bit          tu_deep   [SLOTS];
  logic [31:0] tu_cull   [SLOTS];
  logic [31:0] tu_next   [SLOTS];
  int          tu_free[$];
  int          tu_timer[64][$];

  function automatic void traffic_init();
    launch_q.delete();
    hit_q[0].delete();
    hit_q[1].delete();
    push_q.delete();
    pop_q.delete();
    launch_busy = 1'b0;
    hit_busy[0] = 1'b0;
    hit_busy[1] = 1'b0;
    push_busy = 1'b0;
    pop_busy = 1'b0;
    nx_launch_valid = 1'b0;
    nx_hit0_valid = 1'b0;
    nx_hit1_valid = 1'b0;
    nx_push_valid = 1'b0;
    nx_pop_req_valid = 1'b0;
    nx_pop_ready = 1'b0;
    nx_drain_ready = 1'b0;
    nx_launch = '{0, 0, 0, 0, 0};
    nx_hit[0] = '{0, 0, 0, 0};
    nx_hit[1] = '{0, 0, 0, 0};
    nx_push = '{0, 0, 0, 0, 0, 0};
    nx_pop = '{0, 0, 0};
    unit_reset();
  endfunction

  function automatic void unit_reset();
    tu_free.delete();
    for (int s = 0; s < SLOTS; s++) begin
      tu_phase[s] = TU_FREE;
      tu_pending[s] = 0;
      tu_budget[s] = 0;
      tu_gen[s] = tu_gen[s] + 1;
      tu_deep[s] = 1'b0;
      tu_cull[s] = '0;
      tu_next[s] = '0;
      if (s >= unit_first && s <= unit_last)
        tu_free.push_back(s);
    end
    for (int i = 0; i < 64; i++)
      tu_timer[i].delete();
    unit_rays = 0;
  endfunction

  function automatic void flush_ports();
    launch_q.delete();
    hit_q[0].delete();
    hit_q[1].delete();
    push_q.delete();
    pop_q.delete();
    launch_busy = 1'b0;
    hit_busy[0] = 1'b0;
    hit_busy[1] = 1'b0;
    push_busy = 1'b0;
    pop_busy = 1'b0;
  endfunction

  // ==========================================================================
  // Queueing
  // ==========================================================================

  function automatic void q_launch(int slot, logic [31:0] tmax, logic [31:0] root, int owner = OWN_CASE,
                                   int generation = 0);
    launch_item_t item;
    item.slot = slot;
    item.tmax = tmax;
    item.root = root;
    item.owner = owner;
    item.generation = generation;
    launch_q.push_back(item);
  endfunction

  function automatic void q_hit(int port, int slot, logic [127:0] record, int owner = OWN_CASE,
                                int generation = 0);
    hit_item_t item;
    item.slot = slot;
    item.record = record;
    item.owner = owner;
    item.generation = generation;
    hit_q[port].push_back(item);
  endfunction

  function automatic void q_push(int slot, bit two, logic [63:0] entry0, logic [63:0] entry1,
                                 int owner = OWN_CASE, int generation = 0);
    push_item_t item;
    item.slot = slot;
    item.two = two;
    item.entry0 = entry0;
    item.entry1 = entry1;
    item.owner = owner;
    item.generation = generation;
    push_q.push_back(item);
  endfunction

  function automatic void q_pop(int slot, int owner = OWN_CASE, int generation = 0);
    pop_item_t item;
    item.slot = slot;
    item.owner = owner;
    item.generation = generation;
    pop_q.push_back(item);
  endfunction

  // Hit record: distance, primitive, instance, flags, u, v
  function automatic logic [127:0] make_hit(logic [31:0] distance, int tag);
    logic [127:0] record;
    record[31:0] = distance;
    record[63:32] = 32'hA000_0000 ^ 32'(tag);
    record[87:64] = 24'(tag * 7 + 3);
    record[95:88] = 8'(tag);
    record[111:96] = 16'(tag * 13);
    record[127:112] = 16'hFFFF - 16'(tag);
    return record;
  endfunction

  function automatic logic [127:0] random_hit(logic [31:0] distance);
    logic [127:0] record;
    record = {rnd(), rnd(), rnd(), distance};
    return record;
  endfunction

  function automatic bit ports_empty();
    return launch_q.size() == 0 && hit_q[0].size() == 0 && hit_q[1].size() == 0 && push_q.size() == 0
           && pop_q.size() == 0 && !launch_busy && !hit_busy[0] && !hit_busy[1] && !push_busy && !pop_busy;
  endfunction

  // ==========================================================================
  // Monitor and drivers
  // ==========================================================================

  always @(posedge core_clk)
    if (!finished)
      core_edge();

  always @(posedge core_clk) begin
    #(core_skew);
    launch_valid  = nx_launch_valid;
    launch_slot   = 8'(nx_launch.slot);
    launch_tmax   = nx_launch.tmax;
    launch_root   = nx_launch.root;
    hit0_valid    = nx_hit0_valid;
    hit0_slot     = 8'(nx_hit[0].slot);
    hit0_record   = nx_hit[0].record;
    hit1_valid    = nx_hit1_valid;
    hit1_slot     = 8'(nx_hit[1].slot);
    hit1_record   = nx_hit[1].record;
    push_valid    = nx_push_valid;
    push_slot     = 8'(nx_push.slot);
    push_double   = nx_push.two;
    push_entry0   = nx_push.entry0;
    push_entry1   = nx_push.entry1;
    pop_req_valid = nx_pop_req_valid;
    pop_req_slot  = 8'(nx_pop.slot);
    pop_ready     = nx_pop_ready;
    drain_ready   = nx_drain_ready;
  end

  function automatic void core_edge();
    bit in_reset;
    bit t_launch, t_hit0, t_hit1, t_push, t_pop_req, t_pop, t_drain;
    int hits_now = 0;

    cycle++;

    // Reset windows: the domain reset acts two edges after the pin falls and lasts two edges after it rises
    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      core_was_reset = 1'b1;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
    end

    // At power-up the outputs are unknown until edge a, so they are judged from the edge after it
    if (!core_outputs_known) begin
      if (core_rst_n || core_low_edges < 3) begin
        offer_next();
        return;
      end
      core_outputs_known = 1'b1;
    end

    in_reset = (!core_rst_n && core_low_edges >= 3) || (core_rst_n && core_was_reset && core_high_edges <= 2);
    if (core_rst_n && core_high_edges > 2)
      core_was_reset = 1'b0;
    if (in_reset && (launch_ready || hit0_ready || hit1_ready || push_ready || pop_req_ready || pop_valid
                     || drain_valid))
      fail($sformatf("ready or valid high while the core domain is in reset: launch %0d hit %0d%0d push %0d pop_req %0d pop %0d drain %0d",
                     launch_ready, hit0_ready, hit1_ready, push_ready, pop_req_ready, pop_valid, drain_valid));
    if (!core_rst_n && core_low_edges == 3) begin
      model_core_reset();
      flush_ports();
      unit_reset();
      prev_pop_hold = 1'b0;
      prev_drain_hold = 1'b0;
    end

    t_launch  = launch_valid && launch_ready;
    t_hit0    = hit0_valid && hit0_ready;
    t_hit1    = hit1_valid && hit1_ready;
    t_push    = push_valid && push_ready;
    t_pop_req = pop_req_valid && pop_req_ready;
    t_pop     = pop_valid && pop_ready;
    t_drain   = drain_valid && drain_ready;

    // Hold rule of the output channels
    if (core_rst_n && core_low_edges == 0) begin
      if (prev_pop_hold && (!pop_valid || {pop_slot, pop_node, pop_tcull, pop_empty} != prev_pop_payload))
        fail("pop response changed or withdrawn before pop_ready");
      if (prev_drain_hold && (!drain_valid || {drain_slot, drain_beat, drain_last, drain_count, drain_overflow,
                                               drain_data} != prev_drain_payload))
        fail("drain beat changed or withdrawn before drain_ready");
    end
    prev_pop_hold = pop_valid && !pop_ready && core_rst_n;
    prev_pop_payload = {pop_slot, pop_node, pop_tcull, pop_empty};
    prev_drain_hold = drain_valid && !drain_ready && core_rst_n;
    prev_drain_payload = {drain_slot, drain_beat, drain_last, drain_count, drain_overflow, drain_data};

    if (trace_slot >= 0)
      trace_edge();

    // Responses first, as they were decided before this edge
    if (t_pop) begin
      n_pop_resp++;
      model_pop_response(int'(pop_slot), pop_node, pop_tcull, pop_empty);
    end
    if (drain_valid && !in_reset) begin
      model_drain_beat(int'(drain_slot), int'(drain_beat), drain_last, int'(drain_count), drain_overflow,
                       drain_data, t_drain);
      if (t_drain)
        n_beats++;
      if (t_drain && drain_last && hit_window && drain_count != 0 && drain_offered[int'(drain_slot)] > hit_window_open)
        window_rays_drained++;
    end

    // Requests
    if (t_launch) begin
      bit taken;
      if (int'(launch_slot) != launch_cur.slot)
        fail("bench: launch port out of step");
      taken = model_launch(launch_cur.slot, launch_cur.tmax, launch_cur.root);
      traffic_launched(launch_cur, taken);
      launch_busy = 1'b0;
      n_launch++;
      last_launch_cycle = cycle;
      last_launch_taken = taken;
    end
    if (t_push) begin
      model_push(push_cur.slot, push_cur.two, push_cur.entry0, push_cur.entry1);
      traffic_result_done(push_cur.owner, push_cur.slot, push_cur.generation);
      push_busy = 1'b0;
      n_push++;
    end
    if (t_pop_req) begin
      model_pop_request(pop_cur.slot, pop_cur.owner, pop_cur.generation);
      pop_busy = 1'b0;
      n_pop_req++;
      last_pop_req_cycle = cycle;
      if (pop_trains)
        train_accepts.push_back(cycle);
    end
    hits_now = (t_hit0 ? 1 : 0) + (t_hit1 ? 1 : 0);
    if (hits_now > 0) begin
      longint lost_prior = cnt_hi[C_HIT_DISCARD] + cnt_hi[C_HIT_BAD] + cnt_hi[C_HIT_CULLED];
      same_cycle_hits = hits_now;
      model_hits(t_hit0, hit_cur[0].slot, hit_cur[0].record, t_hit1, hit_cur[1].slot, hit_cur[1].record);
      if (hit_window)
        window_hits_lost += cnt_hi[C_HIT_DISCARD] + cnt_hi[C_HIT_BAD] + cnt_hi[C_HIT_CULLED] - lost_prior;
      if (t_hit0) begin
        traffic_result_done(hit_cur[0].owner, hit_cur[0].slot, hit_cur[0].generation);
        hit_busy[0] = 1'b0;
        last_hit_port = 0;
      end
      if (t_hit1) begin
        traffic_result_done(hit_cur[1].owner, hit_cur[1].slot, hit_cur[1].generation);
        hit_busy[1] = 1'b0;
        last_hit_port = 1;
      end
      n_hits += longint'(hits_now);
      last_hit_cycle = cycle;
    end
    if (hit_log_on) begin
      hit_log.push_back(hits_now);
      hit_log_offered.push_back(hit0_valid && hit1_valid);
      if (t_hit0) begin
        hit_edge[hit_cur[0].record] = cycle;
        hit_port[hit_cur[0].record] = 0;
      end
      if (t_hit1) begin
        hit_edge[hit_cur[1].record] = cycle;
        hit_port[hit_cur[1].record] = 1;
      end
    end
    if (t_launch || t_hit0 || t_hit1 || t_push || t_pop_req || t_pop || t_drain) begin
      n_any++;
      last_transfer_cycle = cycle;
    end
    model_cycle_end(hits_now);

    // Figure windows
    if (hit_window) begin
      if (!hit0_valid || !hit1_valid)
        fail("workload: a hit port was not offered a hit in the measuring window");
      if (trace_slot == -2 && hits_now == 0 && cycle - last_hit_cycle == 3)
        $display("TRACE %0d hit gap: ready %0d%0d beats %0d", cycle, hit0_ready, hit1_ready, n_beats);
      if (hits_now > 0) begin
        if (hit_window_first < 0)
          hit_window_first = cycle;
        else
          hit_window_count += longint'(hits_now);
        hit_window_last = cycle;
      end
    end
    if (stack_window) begin
      int ops = (t_launch ? 1 : 0) + (t_push ? 1 : 0) + (t_pop_req ? 1 : 0);
      if (!push_valid || !pop_req_valid)
        fail("workload: the stack ports were not offered every cycle in the measuring window");
      if (ops == 0 && trace_slot == -2)
        $display("TRACE %0d stack idle: launch %0d/%0d push %0d/%0d pop %0d/%0d", cycle, launch_valid, launch_ready,
                 push_valid, push_ready, pop_req_valid, pop_req_ready);
      if (ops > 0) begin
        if (stack_window_first < 0)
          stack_window_first = cycle;
        else
          stack_window_count += longint'(ops);
        stack_window_last = cycle;
      end
    end

    // Traversal unit
    unit_step();

    if (hit_script_on)
      hit_script_step(t_hit0, t_hit1);
    offer_next();
  endfunction

  // Offers for the next cycle
  function automatic void offer_next();
    if (!launch_busy && launch_q.size() > 0 && !hold_launch && !chance(gap_percent)) begin
      launch_cur = launch_q.pop_front();
      launch_busy = 1'b1;
    end
    for (int p = 0; p < 2; p++)
      if (!hit_busy[p] && hit_q[p].size() > 0 && !hold_hits && !hold_hit_port[p] && !chance(gap_percent)) begin
        hit_cur[p] = hit_q[p].pop_front();
        hit_busy[p] = 1'b1;
      end
    if (!push_busy && push_q.size() > 0 && !hold_push && !chance(gap_percent)) begin
      push_cur = push_q.pop_front();
      push_busy = 1'b1;
    end
    if (!pop_busy && pop_q.size() > 0 && !hold_pop && !chance(gap_percent)) begin
      pop_cur = pop_q.pop_front();
      pop_busy = 1'b1;
    end
    nx_launch_valid = launch_busy;
    nx_launch = launch_cur;
    nx_hit0_valid = hit_busy[0];
    nx_hit[0] = hit_cur[0];
    nx_hit1_valid = hit_busy[1];
    nx_hit[1] = hit_cur[1];
    nx_push_valid = push_busy;
    nx_push = push_cur;
    nx_pop_req_valid = pop_busy;
    nx_pop = pop_cur;
    nx_pop_ready = pop_ready_force >= 0 ? pop_ready_force[0] : !chance(pop_stall_percent);
    nx_drain_ready = drain_ready_force >= 0 ? drain_ready_force[0] : !chance(drain_stall_percent);
  endfunction

  // Transfers of one slot, for debugging a failing run
  int trace_slot = -1;

  function automatic void trace_edge();
    if (launch_valid && launch_ready && int'(launch_slot) == trace_slot)
      $display("TRACE %0d launch tmax %08h", cycle, launch_tmax);
    if (hit0_valid && hit0_ready && int'(hit0_slot) == trace_slot)
      $display("TRACE %0d hit0 %032h", cycle, hit0_record);
    if (hit1_valid && hit1_ready && int'(hit1_slot) == trace_slot)
      $display("TRACE %0d hit1 %032h", cycle, hit1_record);
    if (push_valid && push_ready && int'(push_slot) == trace_slot)
      $display("TRACE %0d push %0d %016h %016h", cycle, push_double, push_entry0, push_entry1);
    if (pop_req_valid && pop_req_ready && int'(pop_req_slot) == trace_slot)
      $display("TRACE %0d pop request", cycle);
    if (pop_valid && pop_ready && int'(pop_slot) == trace_slot)
      $display("TRACE %0d pop node %08h tcull %08h empty %0d", cycle, pop_node, pop_tcull, pop_empty);
    if (drain_valid && drain_ready && int'(drain_slot) == trace_slot)
      $display("TRACE %0d drain beat %0d count %0d ovf %0d %064h", cycle, drain_beat, drain_count, drain_overflow,
               drain_data);
  endfunction

  // ==========================================================================
  // APB monitor
  // ==========================================================================

  always @(posedge apb_pclk) begin
    bit in_reset;
    apb_cycle++;
    if (!apb_presetn) begin
      apb_low_edges++;
      apb_high_edges = 0;
    end else begin
      apb_high_edges++;
      apb_low_edges = 0;
    end
    in_reset = (!apb_presetn && apb_low_edges >= 3) || (apb_presetn && apb_high_edges <= 2);
    if (!finished && in_reset && apb_pready)
      fail("apb_pready high while the APB domain is in reset");
  end

  // ==========================================================================
  // Traversal unit behaviour
  // ==========================================================================

  function automatic bit unit_owns(int owner, int slot, int generation);
    return owner == OWN_UNIT && generation == tu_gen[slot];
  endfunction

  function automatic void unit_request_pop(int slot);
    tu_phase[slot] = TU_POP;
    q_pop(slot, OWN_UNIT, tu_gen[slot]);
  endfunction

  function automatic void traffic_launched(launch_item_t item, bit taken);
    if (!unit_owns(item.owner, item.slot, item.generation))
      return;
    if (!taken)
      fail($sformatf("bench: traversal launch of slot %0d was not idle", item.slot));
    tu_cull[item.slot] = item.tmax[31] ? 32'h0 : item.tmax;
    tu_next[item.slot] = 32'h447A_0000 - 32'(rnd() % 32'h10_0000);
    unit_request_pop(item.slot);
  endfunction

  function automatic void traffic_pop_done(pop_entry_t entry, bit empty, logic [31:0] node, logic [31:0] tcull);
    if (!unit_owns(entry.owner, entry.slot, entry.generation) || tu_phase[entry.slot] != TU_POP)
      return;
    if (empty) begin
      tu_phase[entry.slot] = TU_DONE;
      return;
    end
    tu_cull[entry.slot] = tcull;
    tu_phase[entry.slot] = TU_WORK;
    tu_timer[(cycle + rnd_range(1, unit_workload ? 6 : 12)) % 64].push_back(entry.slot + 256 * (tu_gen[entry.slot] % 32'h10_0000));
  endfunction

  function automatic void traffic_result_done(int owner, int slot, int generation);
    if (!unit_owns(owner, slot, generation) || tu_phase[slot] != TU_WORK)
      return;
    tu_pending[slot]--;
    if (tu_pending[slot] == 0)
      unit_next_pop(slot);
  endfunction

  // The next pop of a ray, after an optional pause
  function automatic void unit_next_pop(int slot);
    if (unit_pop_delay == 0)
      unit_request_pop(slot);
    else
      tu_timer[(cycle + unit_pop_delay) % 64].push_back(slot + 256 * (tu_gen[slot] % 32'h10_0000) + 32'h1000_0000);
  endfunction

  function automatic void traffic_drained(int slot);
    if (slot < unit_first || slot > unit_last || tu_phase[slot] != TU_DONE)
      return;
    tu_phase[slot] = TU_FREE;
    unit_rays--;
    tu_free.push_back(slot);
  endfunction

  // Hit distance for a traversal step
  function automatic logic [31:0] unit_distance(int slot);
    logic [31:0] limit = tu_cull[slot] > F_INF ? F_INF : tu_cull[slot];
    logic [31:0] top = limit < 32'h4480_0000 ? limit : 32'h4480_0000;
    int pick = int'(rnd() % 100);
    if (unit_workload) begin
      tu_next[slot] = tu_next[slot] - 32'(rnd_range(1, 32'h2_0000));
      return tu_next[slot];
    end
    if (pick < 55)
      return top > F_ONE ? F_ONE + rnd() % (top - F_ONE + 1) : rnd() % (top + 1);
    if (pick < 70) begin
      logic [31:0] tie = 32'h4000_0000 + 32'h0040_0000 * (rnd() % 3);
      return tie <= limit ? tie : limit;
    end
    if (pick < 80)
      return limit;
    if (pick < 86)
      return limit < F_INF ? limit + 1 + rnd() % 32'h1000 : limit;
    if (pick < 90)
      return chance(50) ? 32'h0 : F_NEG0;
    if (pick < 93)
      return limit == F_INF ? F_INF : limit;
    if (pick < 96 && unit_bad)
      return chance(50) ? (F_NAN | (rnd() % 32'h40_0000)) : (32'h8000_0001 | rnd());
    return rnd() % (top + 1);
  endfunction

  function automatic logic [63:0] unit_entry(int slot);
    logic [31:0] limit = tu_cull[slot] > F_INF ? F_INF : tu_cull[slot];
    logic [31:0] node = rnd();
    int pick = int'(rnd() % 100);
    if (unit_workload)
      return {tu_next[slot] - 32'(rnd_range(0, 32'h8_0000)), node};
    if (pick < 60)
      return {rnd() % (limit + 1), node};
    if (pick < 80)
      return {limit < F_INF ? limit + 1 + rnd() % 32'h10_0000 : F_NAN, node};
    if (pick < 88)
      return {32'h8000_0000 | rnd(), node};
    if (pick < 94)
      return {limit, node};
    return {32'h0, node};
  endfunction

  function automatic logic [31:0] unit_tmax();
    int pick = int'(rnd() % 100);
    if (unit_workload)
      return F_INF;
    if (pick < 50)
      return F_INF;
    if (pick < 85)
      return 32'h4000_0000 + rnd() % 32'h0500_0000;
    if (pick < 90)
      return F_NAN;
    if (pick < 95)
      return 32'h8000_0000 | rnd();
    return 32'h0;
  endfunction

  function automatic void unit_work(int slot);
    int hits = unit_workload ? rnd_range(2, 4) : rnd_range(0, 3);
    int pushes = 0;
    for (int i = 0; i < hits; i++)
      q_hit(unit_one_port ? slot % 2 : int'(rnd() % 2), slot, random_hit(unit_distance(slot)), OWN_UNIT,
            tu_gen[slot]);
    if (tu_budget[slot] > 0 && (tu_deep[slot] || chance(75))) begin
      bit two = tu_deep[slot] || chance(60);
      q_push(slot, two, unit_entry(slot), unit_entry(slot), OWN_UNIT, tu_gen[slot]);
      tu_budget[slot]--;
      pushes = 1;
    end
    tu_pending[slot] = hits + pushes;
    if (tu_pending[slot] == 0)
      unit_next_pop(slot);
  endfunction

  function automatic void unit_step();
    int k = cycle % 64;
    if (!unit_on)
      return;

    // Node fetches that have returned
    foreach (tu_timer[k][i]) begin
      int code = tu_timer[k][i];
      int slot = code % 256;
      int generation = (code / 256) % 32'h10_0000;
      if (generation == tu_gen[slot] % 32'h10_0000 && tu_phase[slot] == TU_WORK) begin
        if (code >= 32'h1000_0000)
          unit_request_pop(slot);
        else
          unit_work(slot);
      end
    end
    tu_timer[k].delete();

    // New rays
    if (unit_launches && unit_rays < unit_target && launch_q.size() == 0 && !launch_busy && tu_free.size() > 0
        && chance(unit_workload ? 100 : 40)) begin
      int index = int'(rnd() % 32'(tu_free.size()));
      int slot = tu_free[index];
      tu_free.delete(index);
      tu_gen[slot]++;
      tu_phase[slot] = TU_LAUNCH;
      tu_deep[slot] = !unit_workload && chance(12);
      tu_budget[slot] = unit_workload ? rnd_range(4, 6) : (tu_deep[slot] ? 10 : rnd_range(1, 6));
      unit_rays++;
      q_launch(slot, unit_tmax(), rnd(), OWN_UNIT, tu_gen[slot]);
    end
  endfunction

  // ==========================================================================
  // Waiting
  // ==========================================================================

  // Resume just after the monitor has seen an edge
  task automatic tick(int count = 1);
    repeat (count) @(posedge core_clk);
    #(core_skew * 0.5);
  endtask

  task automatic wait_ports(int limit = 4000);
    int start = cycle;
    while (!ports_empty()) begin
      tick();
      if (cycle - start > limit)
        fail("timeout: queued transfers were not accepted");
    end
  endtask

  // Everything offered is taken, every pop answered, every finished ray drained, and the pipes are empty
  task automatic wait_quiet(int limit = 20000);
    int start = cycle;
    forever begin
      tick();
      if (cycle - start > limit)
        fail($sformatf("timeout: traffic did not settle (queued %0d, pops %0d, waiting drains %0d, active %0d)",
                       !ports_empty(), pop_fifo.size(), finished_waiting, unit_rays));
      if (ports_empty() && pop_fifo.size() == 0 && finished_waiting == 0 && !any_drain_open()
          && !(unit_on && unit_rays > 0) && cycle - last_transfer_cycle > 40)
        break;
    end
  endtask

  function automatic bit any_drain_open();
    for (int s = 0; s < SLOTS; s++)
      if (d_open[s] || m_state[s] == ST_DRAINING)
        return 1'b1;
    return 1'b0;
  endfunction
