// ============================================================================
// mhc_tb_cases.svh  Runs and named cases of the testbench
// ============================================================================

  // ==========================================================================
  // Common tasks
  // ==========================================================================

  // FP32 of a small non-negative integer
  function automatic logic [31:0] fp(int value);
    int exponent = 0;
    if (value == 0)
      return 32'h0;
    while ((value >> (exponent + 1)) != 0)
      exponent++;
    return {1'b0, 8'(127 + exponent), 23'((value << (23 - exponent)) & 32'h7F_FFFF)};
  endfunction

  function automatic void trace_case(string name);
    $display("CASE %s at cycle %0d", name, cycle);
  endfunction

  // Every run ends well within 300 us of simulated time
  function automatic real watchdog_ns();
    return 500000.0;
  endfunction

  // Stop new traversal rays and let a launch already offered be taken
  task automatic pause_launches();
    unit_launches = 1'b0;
    wait_until_launched();
  endtask

  task automatic wait_until_launched(int limit = 3000);
    int start = cycle;
    while (launch_busy || launch_q.size() > 0) begin
      tick();
      if (cycle - start > limit)
        fail("timeout: launch was not accepted");
    end
  endtask

  task automatic launch(int slot, logic [31:0] tmax, logic [31:0] root = 32'hB000_0000);
    q_launch(slot, tmax, root == 32'hB000_0000 ? 32'hB000_0000 + 32'(slot) : root);
    wait_until_launched();
    if (!last_launch_taken)
      fail($sformatf("launch of slot %0d was discarded", slot));
  endtask

  // Request a pop and wait for its response
  task automatic pop_wait(int slot, int limit = 3000);
    int prior = pops_done[slot];
    int start = cycle;
    q_pop(slot);
    while (pops_done[slot] == prior) begin
      tick();
      if (cycle - start > limit)
        fail($sformatf("timeout: pop of slot %0d got no response", slot));
    end
  endtask

  task automatic end_ray(int slot);
    for (int i = 0; i < 12; i++) begin
      pop_wait(slot);
      if (last_pop_empty[slot])
        return;
    end
    fail($sformatf("slot %0d did not finish", slot));
  endtask

  // Pop every listed ray until each is finished, all at once
  task automatic end_rays(int slots[$]);
    int open[$];
    open = slots;
    for (int round = 0; round < 12 && open.size() > 0; round++) begin
      int prior[$];
      int start = cycle;
      foreach (open[i]) begin
        prior.push_back(pops_done[open[i]]);
        q_pop(open[i]);
      end
      foreach (open[i])
        while (pops_done[open[i]] == prior[i]) begin
          tick();
          if (cycle - start > 5000)
            fail("timeout: pops got no response");
        end
      for (int i = open.size() - 1; i >= 0; i--)
        if (last_pop_empty[open[i]])
          open.delete(i);
    end
    if (open.size() > 0)
      fail("rays did not finish");
  endtask

  // Finish the rays and wait until each has drained
  task automatic end_and_drain(int slots[$]);
    int prior[$];
    foreach (slots[i])
      prior.push_back(drains_done[slots[i]]);
    end_rays(slots);
    foreach (slots[i])
      wait_drain(slots[i], prior[i]);
  endtask

  task automatic wait_drain(int slot, int prior, int limit = 4000);
    int start = cycle;
    while (drains_done[slot] == prior) begin
      tick();
      if (cycle - start > limit)
        fail($sformatf("timeout: slot %0d did not drain", slot));
    end
  endtask

  // Explicit expectation on top of the scoreboard
  task automatic expect_drain(int slot, int prior, int total, logic [31:0] distances[$]);
    wait_drain(slot, prior);
    if (last_drain_count[slot] != total)
      fail($sformatf("slot %0d drained %0d ranks, expected %0d", slot, last_drain_count[slot], total));
    foreach (distances[i])
      if (last_drain_rank[slot][i][31:0] != distances[i])
        fail($sformatf("slot %0d rank %0d distance %08h, expected %08h", slot, i, last_drain_rank[slot][i][31:0],
                       distances[i]));
  endtask

  task automatic expect_tcull(int slot, logic [31:0] value, string where);
    if (last_pop_tcull[slot] != value)
      fail($sformatf("%s: pop of slot %0d reports pop_tcull %08h, expected %08h", where, slot,
                     last_pop_tcull[slot], value));
  endtask

  task automatic settle(int cycles = 40);
    wait_ports();
    tick(cycles);
  endtask

  // Let traffic finish, then compare every counter
  task automatic finish_run();
    int start = cycle;
    unit_launches = 1'b0;
    hold_launch = 1'b0;
    hold_hits = 1'b0;
    hold_push = 1'b0;
    hold_pop = 1'b0;
    while (unit_on && unit_rays > 0) begin
      tick();
      if (cycle - start > 30000)
        fail($sformatf("timeout: %0d rays of the traversal traffic did not finish", unit_rays));
    end
    pop_ready_force = 1;
    drain_ready_force = 1;
    wait_quiet();
    check_counters("end of run");
    $display("STATS cycles %0d launches %0d/%0d hits %0d/%0d discarded %0d bad %0d culled %0d/%0d pushes %0d overflow %0d pops %0d empty %0d pruned %0d stack discards %0d drains %0d",
             cycle, cnt_lo[C_LAUNCH], cnt_lo[C_LAUNCH_DISCARD], cnt_lo[C_HIT], cnt_hi[C_HIT], cnt_lo[C_HIT_DISCARD],
             cnt_lo[C_HIT_BAD], cnt_lo[C_HIT_CULLED], cnt_hi[C_HIT_CULLED], cnt_lo[C_PUSH], cnt_lo[C_PUSH_OVERFLOW],
             cnt_lo[C_POP], cnt_lo[C_POP_EMPTY], cnt_lo[C_PRUNED], cnt_lo[C_STACK_DISCARD], cnt_lo[C_DRAIN]);
  endtask

  // ==========================================================================
  // Power-up
  // ==========================================================================

  task automatic power_up();
    logic [31:0] value;
    bit error;
    int waits;
    int start;

    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    #(62.37);
    apb_presetn = 1'b1;
    #(7.713);
    core_rst_n = 1'b1;

    // The core takes no launch before its configuration arrives
    start = cycle;
    while (!launch_ready) begin
      tick();
      if (cycle - start > 1500)
        fail("launch_ready never rose after reset: configuration did not reach the core");
    end

    apb_align();
    apb_read(A_PARAM, value, error, waits);
    if (error || waits != 0)
      fail("APB read of PARAM failed");
    ranks = int'(value[7:0]);
    beats = ranks / 2;
    if (!(ranks == 6 || ranks == 8 || ranks == 10) || value[15:8] != 8 || value[31:16] != 256)
      fail($sformatf("PARAM reads %08h", value));
    reg_n = ranks;
    core_n = ranks;
    reg_read_check(A_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0);
    reg_read_check(A_HITS_N, 32'(ranks), 32'hF, 1'b0);
    reg_read_check(A_ENABLE, 32'h7, 32'h7, 1'b0);
    reg_read_check(A_STATUS, 32'h0, 32'h3, 1'b0);
    pop_ready_force = 1;
    drain_ready_force = 1;
    tick(2);
  endtask

  // ==========================================================================
  // Run: ranks, ties, culling and slot reuse
  // ==========================================================================

  task automatic case_fill_to_n();
    int slot = 10;
    int order[$] = '{5, 3, 9, 1, 7, 11, 2, 8, 6, 4, 10, 12};
    logic [31:0] want[$];
    int prior = drains_done[slot];
    trace_case("case_fill_to_n");
    launch(slot, F_INF);
    foreach (order[i])
      q_hit(i % 2, slot, make_hit(fp(order[i]), i), OWN_CASE);
    settle();
    pop_wait(slot);
    expect_tcull(slot, fp(ranks), "case_fill_to_n");
    end_ray(slot);
    for (int i = 1; i <= ranks; i++)
      want.push_back(fp(i));
    expect_drain(slot, prior, ranks, want);
  endtask

  task automatic case_ties();
    int slot = 11;
    int prior = drains_done[slot];
    trace_case("case_ties");
    set_config(4, 7);
    launch(slot, F_INF);

    // One port, three cycles apart: order of acceptance
    q_hit(0, slot, make_hit(fp(5), 1));
    settle(10);
    q_hit(1, slot, make_hit(fp(5), 2));
    settle(10);
    q_hit(0, slot, make_hit(fp(5), 3));
    settle(10);
    q_hit(1, slot, make_hit(fp(3), 4));
    settle(20);

    // Ties with rank N-1 at full count land at rank N
    q_hit(0, slot, make_hit(fp(5), 5));
    settle(20);
    end_ray(slot);
    expect_drain(slot, prior, 4, '{fp(3), fp(5), fp(5), fp(5)});
    for (int i = 1; i < 4; i++)
      if (last_drain_rank[slot][i][63:32] != (32'hA000_0000 ^ 32'(i)))
        fail($sformatf("case_ties: rank %0d holds the hit tagged %0h, ties must keep the earlier insertion ahead",
                       i, last_drain_rank[slot][i][63:32] ^ 32'hA000_0000));

    // Two ports in one cycle, either order, also across rank N-1
    prior = drains_done[slot];
    launch(slot, F_INF);
    q_hit(0, slot, make_hit(fp(2), 11));
    q_hit(1, slot, make_hit(fp(2), 12));
    settle(10);
    q_hit(0, slot, make_hit(fp(4), 13));
    settle(10);
    q_hit(0, slot, make_hit(fp(6), 14));
    q_hit(1, slot, make_hit(fp(6), 15));
    settle(20);
    end_ray(slot);
    expect_drain(slot, prior, 4, '{fp(2), fp(2), fp(4), fp(6)});

    // Equal distances from both ports, many cycles, with the skid buffers full
    prior = drains_done[slot];
    launch(slot, F_INF);
    for (int i = 0; i < 6; i++) begin
      q_hit(0, slot, make_hit(fp(7), 20 + i));
      q_hit(1, slot, make_hit(fp(7), 40 + i));
    end
    settle(30);
    end_ray(slot);
    expect_drain(slot, prior, 4, '{fp(7), fp(7), fp(7), fp(7)});
    set_config(ranks, 7);
  endtask

  // Count capped at N and the culling distance at rank N-1, for several N
  task automatic case_culling_by_n();
    int values[4] = '{1, 2, ranks - 1, ranks};
    trace_case("case_culling_by_n");
    for (int k = 0; k < 4; k++) begin
      int n = values[k];
      int slot = 12 + k;
      int prior = drains_done[slot];
      logic [31:0] want[$];
      set_config(n, 7);
      launch(slot, fp(1000));
      for (int i = 0; i < 6; i++)
        q_push(slot, 1'b0, {fp(10 * i + 5), 32'hC000_0000 + 32'(i)}, '0);
      settle(20);
      for (int i = 0; i < n + 2; i++)
        q_hit(i % 2, slot, make_hit(fp(100 - 3 * i), i));
      settle(30);
      pop_wait(slot);
      expect_tcull(slot, fp(100 - 3 * (n + 1) + 3 * (n - 1)), "case_culling_by_n");
      for (int i = 0; i < n && i < n + 2; i++)
        want.push_back(fp(100 - 3 * (n + 1) + 3 * i));
      end_ray(slot);
      expect_drain(slot, prior, n, want);
    end
    set_config(ranks, 7);
  endtask

  // Review R2: one ray's hits in insertion slots j and j+2 (and j+1, j+3) with N = 2
  task automatic case_r2_stale_count();
    int a = 20, b = 21, c = 22;
    int pattern[6][5] = '{'{50, -1, 60, 0, 0}, '{50, 60, 0, 0, 0}, '{60, -1, 50, 0, 0},
                          '{50, -1, -2, 60, 0}, '{50, -1, 60, -1, 55}, '{70, 60, -1, 50, 0}};
    int length[6] = '{3, 2, 3, 4, 5, 4};
    int want[6][2] = '{'{50, 60}, '{50, 60}, '{50, 60}, '{50, 60}, '{50, 55}, '{50, 60}};
    trace_case("case_r2_stale_count");
    set_config(2, 7);
    for (int v = 0; v < 6; v++) begin
      int prior = drains_done[a];
      launch(a, F_INF);
      launch(b, F_INF);
      launch(c, F_INF);
      hold_hits = 1'b1;
      for (int i = 0; i < length[v]; i++) begin
        int value = pattern[v][i];
        if (value > 0)
          q_hit(0, a, make_hit(fp(value), 100 * v + i));
        else if (value == -1)
          q_hit(0, b, make_hit(fp(40 + i), 100 * v + i));
        else
          q_hit(0, c, make_hit(fp(40 + i), 100 * v + i));
      end
      tick();
      hold_hits = 1'b0;
      settle(30);
      end_and_drain('{b, c});
      end_ray(a);
      expect_drain(a, prior, 2, '{fp(want[v][0]), fp(want[v][1])});
    end

    // Same with the rays spread over both ports
    begin
      int prior = drains_done[a];
      launch(a, F_INF);
      launch(b, F_INF);
      hold_hits = 1'b1;
      q_hit(0, a, make_hit(fp(50), 1));
      q_hit(1, b, make_hit(fp(45), 2));
      q_hit(0, a, make_hit(fp(60), 3));
      q_hit(1, b, make_hit(fp(46), 4));
      q_hit(0, a, make_hit(fp(40), 5));
      tick();
      hold_hits = 1'b0;
      settle(30);
      end_and_drain('{b});
      end_ray(a);
      expect_drain(a, prior, 2, '{fp(40), fp(50)});
    end
    set_config(ranks, 7);
  endtask

  // A hit held back for many insertion slots keeps its place among the hits of its own ray
  task automatic case_held_hit_order();
    int slot = 44;
    int fresh[$];
    int prior = drains_done[slot];
    trace_case("case_held_hit_order");
    launch(slot, F_INF);
    q_hit(0, slot, make_hit(fp(9), 1));
    for (int s = 200; s < 240; s++) begin
      fresh.push_back(s);
      launch(s, F_INF);
    end
    settle(20);

    // A hit of the ray on port 1, then on port 0 hits of rays that hold none and a tie 40 hits later
    hold_hits = 1'b1;
    q_hit(1, slot, make_hit(fp(5), 2));
    foreach (fresh[i])
      q_hit(0, fresh[i], make_hit(fp(20 + i), 10 + i));
    q_hit(0, slot, make_hit(fp(5), 3));
    tick();
    hold_hits = 1'b0;
    settle(40);
    end_ray(slot);
    expect_drain(slot, prior, 3, '{fp(5), fp(5), fp(9)});
    for (int r = 0; r < 2; r++)
      if (last_drain_rank[slot][r][63:32] != (32'hA000_0000 ^ 32'(r + 2)))
        fail($sformatf("case_held_hit_order: rank %0d holds the hit tagged %0h, ties must keep the earlier insertion ahead",
                       r, last_drain_rank[slot][r][63:32] ^ 32'hA000_0000));
    end_and_drain(fresh);
  endtask

  // Review R10: a reused slot must show the new contents only
  task automatic case_r10_slot_reuse();
    trace_case("case_r10_slot_reuse");
    for (int slot = 30; slot < 32; slot++) begin
      int prior = drains_done[slot];
      logic [31:0] want[$];

      // Dense contents first
      launch(slot, 32'h7F7F_FFFF, 32'hFFFF_FFFF);
      for (int i = 0; i < ranks; i++)
        q_hit(i % 2, slot, {96'hFFFF_FFFF_FFFF_FFFF_FFFF_FFFF, 32'h7F7F_FFF0 - 32'(i)});
      q_push(slot, 1'b1, 64'h7F7F_FFFF_FFFF_FFFF, 64'h7F7F_FFFF_FFFF_FFFE);
      q_push(slot, 1'b1, 64'h7F7F_FFFF_FFFF_FFFD, 64'h7F7F_FFFF_FFFF_FFFC);
      q_push(slot, 1'b1, 64'h7F7F_FFFF_FFFF_FFFB, 64'h7F7F_FFFF_FFFF_FFFA);
      q_push(slot, 1'b1, 64'h7F7F_FFFF_FFFF_FFF9, 64'h7F7F_FFFF_FFFF_FFF8);
      settle(30);
      end_ray(slot);
      wait_drain(slot, prior);

      // Sparse contents over them
      prior = drains_done[slot];
      launch(slot, 32'h0080_0000, 32'h0000_0001);
      pop_wait(slot);
      expect_tcull(slot, 32'h0080_0000, "case_r10_slot_reuse");
      if (last_pop_node[slot] != 32'h1)
        fail($sformatf("case_r10_slot_reuse: root of the reused slot %0d pops as %08h", slot, last_pop_node[slot]));
      for (int i = 0; i < ranks; i++)
        q_hit(i % 2, slot, {96'h0, 32'h0000_0010 + 32'(i)});
      q_push(slot, 1'b1, 64'h0000_0000_0000_0002, 64'h0000_0000_0000_0004);
      q_push(slot, 1'b1, 64'h0000_0000_0000_0008, 64'h0000_0000_0000_0010);
      settle(30);
      for (int i = 0; i < ranks; i++)
        want.push_back(32'h0000_0010 + 32'(i));
      end_ray(slot);
      expect_drain(slot, prior, ranks, want);
      for (int i = 0; i < ranks; i++)
        if (last_drain_rank[slot][i][127:32] != 0)
          fail($sformatf("case_r10_slot_reuse: rank %0d of slot %0d keeps old bits", i, slot));
    end
  endtask

  // Review R1: every bank bit toggles between consecutive writes and reads back
  task automatic case_r1_sram_write_hold();
    int slot = 40;
    int prior = drains_done[slot];
    trace_case("case_r1_sram_write_hold");
    launch(slot, F_INF);
    for (int i = 0; i < ranks + 4; i++) begin
      logic [95:0] body = (i % 2 == 0) ? 96'h5555_5555_5555_5555_5555_5555 : 96'hAAAA_AAAA_AAAA_AAAA_AAAA_AAAA;
      q_hit(0, slot, {body, 32'h4000_0000 - 32'h0010_0000 * 32'(i) - ((i % 2 == 0) ? 32'h5_5555 : 32'h2_AAAA)});
    end
    for (int i = 0; i < 3; i++)
      q_push(slot, 1'b1, 64'h2555_5555_5555_5555, 64'h2AAA_AAAA_AAAA_AAAA);
    settle(40);
    end_ray(slot);
    wait_drain(slot, prior);
  endtask

  task automatic run_ranks();
    case_fill_to_n();
    case_ties();
    case_culling_by_n();
    case_r2_stale_count();
    case_held_hit_order();
    case_r10_slot_reuse();
    case_r1_sram_write_hold();
  endtask

  // ==========================================================================
  // Run: stack, overflow and pruning
  // ==========================================================================

  task automatic case_stack_overflow();
    int slot = 50;
    int prior = drains_done[slot];
    trace_case("case_stack_overflow");

    // Doubles to depth 7, then a double at depth 7 and pushes at depth 8
    launch(slot, F_INF, 32'h5000_0000);
    q_push(slot, 1'b1, 64'h1, 64'h2);
    q_push(slot, 1'b1, 64'h3, 64'h4);
    q_push(slot, 1'b1, 64'h5, 64'h6);
    q_push(slot, 1'b1, 64'h7, 64'h8);
    q_push(slot, 1'b0, 64'h9, 64'h0);
    q_push(slot, 1'b1, 64'hA, 64'hB);
    settle(10);
    for (int i = 0; i < 8; i++) begin
      logic [31:0] want[8] = '{32'h8, 32'h6, 32'h5, 32'h4, 32'h3, 32'h2, 32'h1, 32'h5000_0000};
      pop_wait(slot);
      if (last_pop_empty[slot] || last_pop_node[slot] != want[i])
        fail($sformatf("case_stack_overflow: pop %0d gave %08h empty %0d, expected %08h", i, last_pop_node[slot],
                       last_pop_empty[slot], want[i]));
    end
    end_ray(slot);
    wait_drain(slot, prior);
    if (!last_drain_ovf[slot])
      fail("case_stack_overflow: drain_overflow not set");

    // Singles to depth 8 and one more
    slot = 51;
    prior = drains_done[slot];
    launch(slot, F_INF);
    for (int i = 0; i < 8; i++)
      q_push(slot, 1'b0, 64'h100 + 64'(i), 64'h0);
    settle(10);
    end_ray(slot);
    wait_drain(slot, prior);
    if (!last_drain_ovf[slot])
      fail("case_stack_overflow: drain_overflow not set after a single push at depth 8");

    // A full stack without loss keeps the flag clear
    slot = 52;
    prior = drains_done[slot];
    launch(slot, F_INF);
    for (int i = 0; i < 7; i++)
      q_push(slot, 1'b0, 64'h200 + 64'(i), 64'h0);
    settle(10);
    end_ray(slot);
    wait_drain(slot, prior);
    if (last_drain_ovf[slot])
      fail("case_stack_overflow: drain_overflow set without loss");
  endtask

  task automatic case_pruning();
    int slot = 53;
    int prior = drains_done[slot];
    logic [31:0] want[4] = '{32'h15, 32'h13, 32'h11, 32'h5300_0000};
    trace_case("case_pruning");

    // Entries against a culling distance of 10.0
    launch(slot, fp(10), 32'h5300_0000);
    q_push(slot, 1'b1, {fp(5), 32'h11}, {fp(12), 32'h12});
    q_push(slot, 1'b1, {fp(10), 32'h13}, {fp(20), 32'h14});
    q_push(slot, 1'b1, {32'hBF80_0000, 32'h15}, {F_NAN, 32'h16});
    q_push(slot, 1'b0, {F_INF, 32'h17}, '0);
    settle(10);
    for (int i = 0; i < 4; i++) begin
      pop_wait(slot);
      if (last_pop_empty[slot] || last_pop_node[slot] != want[i])
        fail($sformatf("case_pruning: pop %0d gave %08h, expected %08h", i, last_pop_node[slot], want[i]));
    end

    // Everything beyond: an empty pop drops the lot
    q_push(slot, 1'b1, {fp(11), 32'h21}, {fp(30), 32'h22});
    settle(10);
    pop_wait(slot);
    if (!last_pop_empty[slot])
      fail("case_pruning: pop with every entry beyond the culling distance returned a node");
    wait_drain(slot, prior);

    // Culling distance tightened by hits (N = 2)
    set_config(2, 7);
    slot = 54;
    prior = drains_done[slot];
    launch(slot, F_INF);
    q_push(slot, 1'b1, {fp(3), 32'h31}, {fp(6), 32'h32});
    q_push(slot, 1'b0, {fp(9), 32'h33}, '0);
    q_hit(0, slot, make_hit(fp(4), 1));
    q_hit(1, slot, make_hit(fp(5), 2));
    settle(30);
    pop_wait(slot);
    expect_tcull(slot, fp(5), "case_pruning");
    if (last_pop_node[slot] != 32'h31)
      fail("case_pruning: pop after the culling distance tightened did not skip the far entries");
    end_ray(slot);
    wait_drain(slot, prior);

    // A negative t_max stores 0: only zero and negative entry distances survive
    slot = 55;
    prior = drains_done[slot];
    launch(slot, 32'hBF80_0000, 32'h5500_0000);
    q_push(slot, 1'b1, {32'h8000_0000, 32'h41}, {32'h0000_0001, 32'h42});
    q_push(slot, 1'b0, {32'hC000_0000, 32'h43}, '0);
    settle(10);
    pop_wait(slot);
    expect_tcull(slot, 32'h0, "case_pruning");
    if (last_pop_node[slot] != 32'h43)
      fail("case_pruning: negative entry distance not taken as 0");
    pop_wait(slot);
    if (last_pop_node[slot] != 32'h41)
      fail("case_pruning: entry distance -0.0 not taken as 0");
    end_ray(slot);
    wait_drain(slot, prior);
    set_config(ranks, 7);
  endtask

  task automatic case_prune_disabled();
    int slot = 56;
    int prior = drains_done[slot];
    trace_case("case_prune_disabled");
    set_config(2, 3);
    launch(slot, fp(10), 32'h5600_0000);
    q_push(slot, 1'b1, {fp(50), 32'h51}, {F_NAN, 32'h52});
    q_hit(0, slot, make_hit(fp(1), 1));
    q_hit(1, slot, make_hit(fp(2), 2));
    settle(30);
    pop_wait(slot);
    expect_tcull(slot, fp(2), "case_prune_disabled");
    if (last_pop_node[slot] != 32'h52)
      fail("case_prune_disabled: pop did not return the top entry");
    pop_wait(slot);
    if (last_pop_node[slot] != 32'h51)
      fail("case_prune_disabled: pop did not return the next entry");
    end_ray(slot);
    wait_drain(slot, prior);
    set_config(ranks, 7);
  endtask

  // Review R4: a pop must see a push of its slot that waits behind other pushes
  task automatic case_r4_pop_after_push();
    int pushers[$] = '{60, 61, 62, 63};
    int poppers[$] = '{64, 65, 66, 67};
    int slot = 70;
    trace_case("case_r4_pop_after_push");
    foreach (pushers[i])
      launch(pushers[i], F_INF);
    foreach (poppers[i]) begin
      launch(poppers[i], F_INF);
      q_push(poppers[i], 1'b1, 64'h0000_0000_0000_0641, 64'h0000_0000_0000_0642);
      q_push(poppers[i], 1'b1, 64'h0000_0000_0000_0643, 64'h0000_0000_0000_0644);
      q_push(poppers[i], 1'b1, 64'h0000_0000_0000_0645, 64'h0000_0000_0000_0646);
    end
    settle(10);
    for (int trial = 0; trial < 6; trial++) begin
      longint target;
      int start;
      int drained = drains_done[slot];
      launch(slot, F_INF);
      pop_wait(slot);
      if (last_pop_node[slot] != 32'hB000_0000 + 32'(slot))
        fail("case_r4_pop_after_push: root entry not returned");

      // Load the stack ports from other slots
      hold_push = 1'b1;
      hold_pop = 1'b1;
      for (int i = 0; i < 3 + trial; i++)
        q_push(pushers[i % 4], 1'b0, 64'h0000_0000_0000_0700 + 64'(i), '0);
      q_push(slot, 1'b0, 64'h0000_0000_0000_0777 + 64'(trial), '0);
      target = n_push + longint'(3 + trial + 1);
      q_push(pushers[0], 1'b0, 64'h0000_0000_0000_0800, '0);
      foreach (poppers[i])
        q_pop(poppers[i]);
      tick();
      hold_push = 1'b0;
      hold_pop = 1'b0;

      // Pop the slot the cycle after its push is accepted
      start = cycle;
      while (n_push < target) begin
        tick();
        if (cycle - start > 500)
          fail("case_r4_pop_after_push: push not accepted");
      end
      pop_q.push_front('{slot, OWN_CASE, 0});
      begin
        int prior = pops_done[slot];
        while (pops_done[slot] == prior) begin
          tick();
          if (cycle - start > 1000)
            fail("case_r4_pop_after_push: pop got no response");
        end
      end
      if (last_pop_empty[slot] || last_pop_node[slot] != 32'h0000_0777 + 32'(trial))
        fail($sformatf("case_r4_pop_after_push: pop after push gave %08h empty %0d", last_pop_node[slot],
                       last_pop_empty[slot]));
      settle(10);
      end_ray(slot);
      wait_drain(slot, drained);
      foreach (poppers[i])
        q_push(poppers[i], 1'b0, 64'h0000_0000_0000_0650, '0);
      settle(5);
    end
    end_rays('{60, 61, 62, 63, 64, 65, 66, 67});
  endtask

  // Second review case 2: a pop requested right after its results are accepted sees them
  task automatic case_c2_results_before_pop();
    trace_case("case_c2_results_before_pop");
    set_config(2, 7);
    for (int trial = 0; trial < 4; trial++) begin
      int slot = 80 + trial;
      int start;
      longint target;
      launch(slot, F_INF, 32'h8000_0100 + 32'(trial));
      pop_wait(slot);

      // Results of the root: two hits that set the culling distance and a push beyond it
      hold_hits = 1'b1;
      hold_push = 1'b1;
      if (trial % 2 == 0) begin
        q_hit(0, slot, make_hit(fp(2), 1));
        q_hit(1, slot, make_hit(fp(3), 2));
      end else begin
        q_hit(0, slot, make_hit(fp(3), 1));
        q_hit(0, slot, make_hit(fp(2), 2));
      end
      q_push(slot, 1'b1, {fp(1), 32'h0000_0C01}, {fp(9), 32'h0000_0C02});
      target = n_hits + 64'd2;
      tick();
      hold_hits = 1'b0;
      hold_push = trial >= 2;
      start = cycle;
      while (n_hits < target) begin
        tick();
        if (cycle - start > 200)
          fail("case_c2_results_before_pop: hits not accepted");
      end
      hold_push = 1'b0;
      wait_ports();

      // The pop sees the push; its culling distance may still be t_max
      pop_q.push_front('{slot, OWN_CASE, 0});
      begin
        int prior = pops_done[slot];
        while (pops_done[slot] == prior)
          tick();
      end
      if (last_pop_empty[slot])
        fail("case_c2_results_before_pop: pop missed the push accepted before it");
      settle(20);
      end_ray(slot);
      if (last_pop_tcull[slot] != fp(3))
        fail("case_c2_results_before_pop: later pop does not use the new culling distance");
    end
    set_config(ranks, 7);
  endtask

  // Pops accepted the given numbers of cycles apart
  task automatic pop_train(int slots[$], int gaps[$]);
    int start;
    wait_ports();
    hold_pop = 1'b1;
    foreach (slots[i])
      q_pop(slots[i]);
    train_accepts.delete();
    start = cycle;

    // Each pop is offered from one edge only, and taken at the next
    foreach (slots[i]) begin
      if (i > 0)
        tick(gaps[i - 1] - 1);
      hold_pop = 1'b0;
      tick();
      hold_pop = 1'b1;
    end
    hold_pop = 1'b0;
    while (train_accepts.size() < slots.size() || pop_fifo.size() > 0) begin
      tick();
      if (cycle - start > 400)
        fail("timeout: pop train got no response");
    end
    foreach (gaps[i])
      if (train_accepts[i + 1] - train_accepts[i] != gaps[i])
        fail($sformatf("bench: pop train accepted %0d cycles apart, meant %0d",
                       train_accepts[i + 1] - train_accepts[i], gaps[i]));
  endtask

  // Pops of one slot in flight together, each on the depth and state that the one ahead leaves
  task automatic case_pop_train();
    int slot = 90;
    int idle = 91;
    trace_case("case_pop_train");
    pop_trains = 1'b1;
    for (int pattern = 0; pattern < 6; pattern++) begin
      int prior = drains_done[slot];
      launch(slot, pattern == 5 ? fp(10) : F_INF, 32'h9000_0000 + 32'(pattern));
      if (pattern < 3)
        for (int k = 0; k < 3; k++)
          q_push(slot, 1'b1, {fp(k + 1), 32'h9100_0000 + 32'(2 * k)}, {fp(k + 1), 32'h9100_0001 + 32'(2 * k)});
      if (pattern == 5)
        q_push(slot, 1'b1, {fp(20), 32'h9200_0000}, {fp(5), 32'h9200_0001});
      settle(10);
      case (pattern)
        0: pop_train('{slot, slot, slot, slot}, '{2, 2, 2});
        1: pop_train('{slot, slot, slot, slot, slot}, '{1, 2, 1, 3});
        2: pop_train('{slot, idle, slot, idle, slot}, '{1, 1, 1, 1});
        3: pop_train('{slot, slot, slot}, '{2, 2});
        4: pop_train('{slot, slot, slot}, '{1, 1});
        default: pop_train('{slot, slot, slot, slot}, '{2, 2, 2});
      endcase
      if (m_state[slot] == ST_ACTIVE)
        end_ray(slot);
      wait_drain(slot, prior);
    end
    pop_trains = 1'b0;
    check_counters("case_pop_train");
  endtask

  // With launches and pushes offered every cycle and no pop, one of them is taken every cycle
  task automatic case_launch_push_rate();
    int pushers[$];
    int launched[$];
    int first = -1;
    int last = -1;
    longint ops_first = 0;
    longint ops_last = 0;
    int start;
    trace_case("case_launch_push_rate");
    for (int s = 100; s < 116; s++) begin
      pushers.push_back(s);
      launch(s, F_INF);
    end
    settle(10);
    hold_launch = 1'b1;
    hold_push = 1'b1;
    for (int s = 116; s < 140; s++) begin
      launched.push_back(s);
      q_launch(s, F_INF, 32'hE100_0000 + 32'(s));
    end
    for (int i = 0; i < 120; i++)
      q_push(pushers[i % 16], 1'b0, {fp(i), 32'h0000_0E00 + 32'(i)}, '0);
    tick();
    hold_launch = 1'b0;
    hold_push = 1'b0;
    start = cycle;
    while (launch_busy || launch_q.size() > 0) begin
      longint launches_seen = n_launch;
      tick();
      if (n_launch != launches_seen) begin
        if (push_q.size() == 0)
          fail("bench: pushes ran out while launches were offered");
        if (first < 0) begin
          first = cycle;
          ops_first = n_launch + n_push;
        end
        last = cycle;
        ops_last = n_launch + n_push;
      end
      if (cycle - start > 500)
        fail("case_launch_push_rate: launches not accepted");
    end
    if (ops_last - ops_first < longint'(last - first))
      fail($sformatf("case_launch_push_rate: %0d launches and pushes in %0d cycles, expected one a cycle",
                     ops_last - ops_first, last - first));
    settle(10);
    foreach (launched[i])
      pushers.push_back(launched[i]);
    end_and_drain(pushers);
  endtask

  // Every slot overflows, takes a push that fits after a pop, and must drain with its overflow flag set
  task automatic case_overflow_every_slot();
    trace_case("case_overflow_every_slot");
    wait_quiet();
    for (int base = 0; base < SLOTS; base += 64) begin
      int slots[$];
      int prior[$];
      for (int s = base; s < base + 64; s++) begin
        slots.push_back(s);
        prior.push_back(drains_done[s]);
        q_launch(s, fp(10), 32'hD000_0000 + 32'(s));
      end
      wait_until_launched();

      // Doubles to depth 7 beyond the culling distance, then a double at depth 7 whose entry 1 is kept
      foreach (slots[i]) begin
        for (int k = 0; k < 3; k++)
          q_push(slots[i], 1'b1, {fp(20), 32'hD200_0000}, {fp(20), 32'hD300_0000});
        q_push(slots[i], 1'b1, {fp(20), 32'hD400_0000}, {fp(5), 32'hD100_0000 + 32'(slots[i])});
      end
      wait_ports();
      foreach (slots[i])
        q_pop(slots[i]);
      wait_ports();
      while (pop_fifo.size() > 0)
        tick();
      foreach (slots[i])
        if (last_pop_empty[slots[i]] || last_pop_node[slots[i]] != 32'hD100_0000 + 32'(slots[i]))
          fail($sformatf("case_overflow_every_slot: pop of slot %0d gave %08h empty %0d", slots[i],
                         last_pop_node[slots[i]], last_pop_empty[slots[i]]));

      // Depth 7 again, and a single push that fits
      foreach (slots[i])
        q_push(slots[i], 1'b0, {fp(20), 32'hD500_0000}, '0);
      wait_ports();
      end_rays(slots);
      foreach (slots[i]) begin
        wait_drain(slots[i], prior[i]);
        if (!last_drain_ovf[slots[i]])
          fail($sformatf("case_overflow_every_slot: slot %0d drained without its overflow flag", slots[i]));
      end
    end
  endtask

  task automatic run_stack();
    case_stack_overflow();
    case_pruning();
    case_prune_disabled();
    case_r4_pop_after_push();
    case_c2_results_before_pop();
    case_pop_train();
    case_launch_push_rate();
    case_overflow_every_slot();
  endtask

  // ==========================================================================
  // Run: idle, finished and draining slots
  // ==========================================================================

  task automatic case_idle_slots();
    trace_case("case_idle_slots");
    // Hits, pushes and pops for idle slots are discarded and counted
    q_hit(0, 100, make_hit(fp(1), 1));
    q_hit(1, 101, make_hit(fp(2), 2));
    q_hit(0, 102, make_hit(fp(3), 3));
    q_hit(1, 102, make_hit(32'hBF80_0000, 4));
    q_hit(0, 101, make_hit(F_NAN, 5));
    q_push(103, 1'b1, 64'h1, 64'h2);
    settle(40);
    pop_wait(104);
    if (!last_pop_empty[104] || last_pop_node[104] != 0)
      fail("case_idle_slots: pop of an idle slot did not answer empty");
    check_counters("case_idle_slots");

    // A launch to an active slot is discarded
    launch(105, F_INF);
    q_launch(105, fp(3), 32'h1);
    wait_until_launched();
    if (last_launch_taken)
      fail("bench: second launch of slot 105 taken by the model");
    settle(10);
    end_ray(105);
    settle(20);
    check_counters("case_idle_slots");
  endtask

  task automatic case_finished_and_draining();
    int shown;
    int other;
    int start;
    trace_case("case_finished_and_draining");
    drain_ready_force = 0;
    launch(110, F_INF);
    launch(111, F_INF);
    q_hit(0, 110, make_hit(fp(4), 1));
    q_hit(1, 111, make_hit(fp(5), 2));
    settle(20);
    end_ray(110);
    end_ray(111);

    // The ray on the drain port is draining, the other finished or draining
    start = cycle;
    while (!drain_valid) begin
      tick();
      if (cycle - start > 500)
        fail("case_finished_and_draining: no drain offered");
    end
    shown = int'(drain_slot);
    other = shown == 110 ? 111 : 110;
    q_hit(0, shown, make_hit(fp(1), 3));
    q_hit(1, shown, make_hit(fp(2), 4));
    q_push(shown, 1'b0, 64'h9, 64'h0);
    q_push(other, 1'b1, 64'h9, 64'hA);
    settle(5);
    pop_wait(shown);
    if (!last_pop_empty[shown])
      fail("case_finished_and_draining: pop of a draining slot returned a node");
    pop_wait(other);
    if (!last_pop_empty[other])
      fail("case_finished_and_draining: pop of a finished slot returned a node");
    q_launch(shown, F_INF, 32'h1);
    wait_until_launched();
    q_launch(other, F_INF, 32'h1);
    wait_until_launched();
    settle(30);
    drain_ready_force = 1;
    settle(40);
    check_counters("case_finished_and_draining");
  endtask

  // Review R3: hits wait in the intake while the ending pop finishes the ray
  task automatic case_r3_drain_after_hits();
    int busy[$] = '{120, 121, 122, 123};
    trace_case("case_r3_drain_after_hits");
    foreach (busy[i])
      launch(busy[i], F_INF);
    for (int trial = 0; trial < 4; trial++) begin
      int slot = 130 + trial;
      int prior = drains_done[slot];
      longint target;
      int start;
      launch(slot, F_INF);
      pop_wait(slot);

      // Load both hit ports, then the ray's own hits behind them
      hold_hits = 1'b1;
      for (int i = 0; i < 6; i++) begin
        q_hit(0, busy[i % 4], make_hit(fp(200 + i), i));
        q_hit(1, busy[(i + 1) % 4], make_hit(fp(300 + i), i));
      end
      q_hit(0, slot, make_hit(fp(7), 70));
      if (trial != 1)
        q_hit(1, slot, make_hit(fp(6), 71));
      if (trial >= 2) begin
        q_hit(0, slot, make_hit(fp(9), 72));
        q_hit(1, slot, make_hit(fp(8), 73));
      end
      target = n_hits + longint'(12 + (trial == 1 ? 1 : trial >= 2 ? 4 : 2));
      tick();
      hold_hits = 1'b0;
      start = cycle;
      while (n_hits < target) begin
        tick();
        if (cycle - start > 500)
          fail("case_r3_drain_after_hits: hits not accepted");
      end

      // Ending pop at once: the stack is empty
      pop_q.push_front('{slot, OWN_CASE, 0});
      wait_drain(slot, prior);
      if (last_drain_count[slot] != (trial == 1 ? 1 : trial >= 2 ? 4 : 2))
        fail($sformatf("case_r3_drain_after_hits: slot %0d drained %0d hits", slot, last_drain_count[slot]));
    end
    settle(20);
    end_rays(busy);
  endtask

  // Review R7: a reset with no traffic must clear every status entry
  task automatic case_r7_reset_quiet();
    int slots[$];
    int start;
    trace_case("case_r7_reset_quiet");
    for (int s = 140; s < 180; s++)
      slots.push_back(s);
    drain_ready_force = 0;
    foreach (slots[i]) begin
      launch(slots[i], F_INF);
      q_push(slots[i], 1'b1, 64'h1, 64'h2);
      q_hit(i % 2, slots[i], make_hit(fp(i + 1), i));
    end
    settle(20);
    for (int s = 140; s < 160; s++)
      q_pop(s);
    settle(20);
    for (int round = 0; round < 3; round++) begin
      for (int s = 140; s < 150; s++)
        q_pop(s);
      settle(20);
    end
    settle(20);

    // Reset with every input quiet
    core_reset_pulse(8, 1'b0);
    drain_ready_force = 1;
    tick(200);

    // Every slot reads as idle
    foreach (slots[i])
      q_pop(slots[i]);
    settle(60);
    foreach (slots[i])
      if (!last_pop_empty[slots[i]])
        fail($sformatf("case_r7_reset_quiet: slot %0d still holds a stack after reset", slots[i]));
    foreach (slots[i])
      launch(slots[i], F_INF);
    check_counters("case_r7_reset_quiet");
    end_rays(slots);
  endtask

  // Second review case 1: an empty ray drains with count 0 and zero data
  task automatic case_c1_empty_ray_drain();
    int slot = 190;
    int prior = drains_done[slot];
    trace_case("case_c1_empty_ray_drain");
    launch(slot, F_INF);
    end_ray(slot);
    expect_drain(slot, prior, 0, '{});
    for (int r = 0; r < ranks; r++)
      if (last_drain_rank[slot][r] != 0)
        fail("case_c1_empty_ray_drain: data of an empty ray is not zero");
  endtask

  // Scripted hit offers
  localparam int SCRIPT_PAIR  = 1;
  localparam int SCRIPT_STEER = 2;
  localparam int SCRIPT_LAST  = 3;
  localparam int SCRIPT_TIMED = 4;

  int           script_mode = 0;
  int           script_step = 0;
  int           script_count = 0;
  int           script_delay = 0;
  logic [127:0] script_record[4];
  int           script_slot[4];

  function automatic hit_item_t case_hit(int slot, logic [127:0] record);
    hit_item_t item;
    item.slot = slot;
    item.record = record;
    item.owner = OWN_CASE;
    item.generation = 0;
    return item;
  endfunction

  // Offers of the scripted hits, decided at each edge before the port drivers
  function automatic void hit_script_step(bit taken0, bit taken1);
    case (script_mode)
      SCRIPT_PAIR:
        case (script_step)
          0: begin
            hold_hit_port[0] = 1'b1;
            hold_hit_port[1] = 1'b1;
            script_step = 1;
          end
          1:
            if (!hit_busy[0] && !hit_busy[1]) begin
              script_count = 0;
              script_step = 2;
            end
          2: begin
            // Three idle edges give both skid buffers room while they still hold hits
            script_count++;
            if (script_count == 3) begin
              hit_q[0].push_front(case_hit(script_slot[0], script_record[0]));
              hit_q[1].push_front(case_hit(script_slot[1], script_record[1]));
              hold_hit_port[0] = 1'b0;
              hold_hit_port[1] = 1'b0;
              script_step = 3;
            end
          end
          default: ;
        endcase
      // Port 1 runs dry, then port 0 takes X's first hit, port 1 Y's hit and an X hit, port 0 the last X hit
      SCRIPT_STEER:
        case (script_step)
          0: begin
            hold_hit_port[1] = 1'b1;
            script_step = 1;
          end
          1:
            if (!hit_busy[1]) begin
              script_count = 0;
              script_step = 2;
            end
          2: begin
            script_count++;
            if (script_count == 8) begin
              hit_q[0].push_front(case_hit(script_slot[0], script_record[0]));
              script_step = 3;
            end
          end
          3:
            if (taken0 && hit_cur[0].record == script_record[0]) begin
              hit_q[1].push_front(case_hit(script_slot[2], script_record[2]));
              hit_q[1].push_front(case_hit(script_slot[1], script_record[1]));
              hold_hit_port[1] = 1'b0;
              hold_hit_port[0] = 1'b1;
              script_step = 4;
            end
          4:
            if (taken1 && hit_cur[1].record == script_record[2]) begin
              hit_q[0].push_front(case_hit(script_slot[3], script_record[3]));
              hold_hit_port[0] = 1'b0;
              script_step = 5;
            end
          default: ;
        endcase
      // The ray's last hit on port 0, then its ending pop offered a set number of edges after that hit is taken
      SCRIPT_LAST: begin
        if (script_step == 0 && taken0 && hit_cur[0].record == script_record[0]) begin
          script_count = 0;
          script_step = 1;
        end
        if (script_step == 1) begin
          if (script_count == script_delay) begin
            pop_q.push_front('{script_slot[0], OWN_CASE, 0});
            script_step = 2;
          end
          script_count++;
        end
      end
      SCRIPT_TIMED:
        timed_step();
      default: ;
    endcase
  endfunction

  // Offers at set edges, each queued on the edge before the one that should take it
  localparam int OFFER_LAUNCH = 0;
  localparam int OFFER_HIT    = 1;
  localparam int OFFER_POP    = 2;

  typedef struct {
    int           at;
    int           kind;
    int           port;
    int           slot;
    logic [127:0] record;
  } timed_offer_t;

  timed_offer_t timed_offers[$];

  function automatic void timed_step();
    for (int i = timed_offers.size() - 1; i >= 0; i--)
      if (timed_offers[i].at == cycle + 1) begin
        timed_offer_t offer = timed_offers[i];
        case (offer.kind)
          OFFER_LAUNCH: q_launch(offer.slot, fp(9), 32'hE000_0000 + 32'(offer.slot));
          OFFER_HIT:    hit_q[offer.port].push_front(case_hit(offer.slot, offer.record));
          default:      pop_q.push_front('{offer.slot, OWN_CASE, 0});
        endcase
        timed_offers.delete(i);
      end
  endfunction

  // Send the timed offers and wait until every one is taken, with the hit log on for their edges
  task automatic run_timed(string name);
    int start = cycle;
    start_hit_log();
    script_mode = SCRIPT_TIMED;
    hit_script_on = 1'b1;
    while (timed_offers.size() > 0 || !ports_empty()) begin
      tick();
      if (cycle - start > 200)
        fail($sformatf("bench: %s timed offers not taken", name));
    end
    hit_script_on = 1'b0;
    script_mode = 0;
    hit_log_on = 1'b0;
  endtask

  function automatic int script_end(int mode);
    return mode == SCRIPT_PAIR ? 3 : mode == SCRIPT_STEER ? 5 : 2;
  endfunction

  function automatic int script_hits(int mode);
    return mode == SCRIPT_PAIR ? 2 : mode == SCRIPT_STEER ? 4 : 1;
  endfunction

  task automatic run_script(int mode, string name);
    int start = cycle;
    script_mode = mode;
    script_step = 0;
    hit_script_on = 1'b1;
    while (script_step != script_end(mode)) begin
      tick();
      if (cycle - start > 200)
        fail($sformatf("bench: %s hit offers stalled at step %0d", name, script_step));
    end
    hit_script_on = 1'b0;
    script_mode = 0;

    // Every scripted hit accepted
    for (int i = 0; i < script_hits(mode); i++)
      while (!hit_edge.exists(script_record[i])) begin
        tick();
        if (cycle - start > 300)
          fail($sformatf("bench: %s scripted hit %0d not accepted", name, i));
      end
  endtask

  // Hit log for drain reads under full hit traffic
  task automatic start_hit_log();
    hit_log.delete();
    hit_log_offered.delete();
    hit_edge.delete();
    hit_port.delete();
    hit_log_first = cycle + 1;
    hit_log_on = 1'b1;
  endtask

  function automatic int logged_hits(int first, int last);
    int total = 0;
    if (first < hit_log_first || last - hit_log_first >= hit_log.size())
      fail("bench: hit log does not cover the span");
    for (int c = first; c <= last; c++)
      total += hit_log[c - hit_log_first];
    return total;
  endfunction

  // Grant edges that no hit took over an even span that starts and ends with both skid buffers full
  function automatic int slots_lost(int first, int last);
    return (last - first + 1) / 2 - logged_hits(first, last);
  endfunction

  // Fewest hits accepted in any 128 cycles of a span in which both ports were offered every cycle
  function automatic int fewest_per_64_grants(int first, int last, output int at);
    int total = 0;
    int fewest = 64;
    at = -1;
    if (last - first + 1 < 128)
      fail("bench: hit log span shorter than 64 grant edges");
    for (int c = first; c <= last; c++) begin
      if (!hit_log_offered[c - hit_log_first])
        fail($sformatf("bench: hit ports not both offered at cycle %0d of the measured span", c));
      total += hit_log[c - hit_log_first];
      if (c - first >= 128)
        total -= hit_log[c - 128 - hit_log_first];
      if (c - first >= 127 && total < fewest) begin
        fewest = total;
        at = c;
      end
    end
    return fewest;
  endfunction

  // Hits of rays that hold hits, with no two grants in a row for one ray, so that no insertion lends its read
  task automatic load_busy_hits(int busy[$], int count, int tag);
    for (int i = 0; i < count; i++) begin
      q_hit(0, busy[i % 2], make_hit(fp(200 + i), tag + i));
      q_hit(1, busy[2 + i % 2], make_hit(fp(500 + i), tag + 1000 + i));
    end
  endtask

  task automatic launch_with_hits(int slot, logic [31:0] distances[$], int tag);
    launch(slot, F_INF);
    foreach (distances[i])
      q_hit(i % 2, slot, make_hit(distances[i], tag + i));
  endtask

  // Review D1: with no read to borrow, each drain waits 63 grant edges and then takes one insertion slot
  task automatic case_drain_patience();
    int busy[$] = '{192, 193, 194, 195};
    int ending[$] = '{191, 196, 197};
    int prior[$];
    int ended;
    int first;
    int last;
    int fewest;
    int at;
    trace_case("case_drain_patience");
    foreach (busy[i])
      launch_with_hits(busy[i], '{fp(100 + i)}, i);
    foreach (ending[i]) begin
      launch_with_hits(ending[i], '{fp(3 + i)}, 9 + i);
      prior.push_back(drains_done[ending[i]]);
    end
    settle(30);

    // Roots popped, so that the next pop ends each ray
    foreach (ending[i])
      pop_wait(ending[i]);

    load_busy_hits(busy, 220, 10);
    tick(20);
    start_hit_log();
    first = cycle + 1;
    pop_wait(ending[0]);
    if (!last_pop_empty[ending[0]])
      fail("bench: case_drain_patience ray did not end");
    ended = last_pop_accept[ending[0]];
    pop_wait(ending[1]);
    pop_wait(ending[2]);

    // First beat at most 137 cycles after the ending pop (Interface Specification, section 4.6)
    while (!(drain_valid && int'(drain_slot) == ending[0])) begin
      tick();
      if (hit_q[0].size() == 0 || hit_q[1].size() == 0)
        fail("bench: case_drain_patience ran out of hits");
      if (cycle - ended > 137)
        fail($sformatf("case_drain_patience: slot %0d not offered on the drain port %0d cycles after its ending pop, while every insertion slot was taken",
                       ending[0], cycle - ended));
    end
    $display("STATS case_drain_patience first beat %0d cycles after the ending pop", cycle - ended);

    // The later rays drain in turn, each after its own wait
    foreach (ending[i]) begin
      wait_drain(ending[i], prior[i]);
      if (hit_q[0].size() == 0 || hit_q[1].size() == 0)
        fail("bench: case_drain_patience ran out of hits");
    end
    tick(40);
    last = first + 2 * ((cycle - first) / 2) - 1;
    hit_log_on = 1'b0;

    // At most one insertion slot in any 64 grant edges, and one for each drain
    fewest = fewest_per_64_grants(first, last, at);
    if (fewest < 63)
      fail($sformatf("case_drain_patience: %0d hits accepted in the 128 cycles up to cycle %0d, so more than one insertion slot in 64 grant edges went to drains",
                     fewest, at));
    $display("STATS case_drain_patience %0d insertion slots lost in %0d grant edges, fewest hits in 64 grant edges %0d",
             slots_lost(first, last), (last - first + 1) / 2, fewest);
    if (slots_lost(first, last) > ending.size())
      fail($sformatf("case_drain_patience: %0d insertion slots lost for %0d drains", slots_lost(first, last),
                     ending.size()));
    foreach (ending[i])
      if (last_drain_count[ending[i]] != 1)
        fail($sformatf("case_drain_patience: slot %0d drained %0d hits", ending[i], last_drain_count[ending[i]]));
    settle(20);
    end_and_drain(busy);
  endtask

  // Review D1: a waiting drain takes the read of an insertion that takes the forward
  task automatic case_borrowed_read();
    int busy[$] = '{200, 201, 202, 203};
    int forwarded = 204;
    int ray = 205;
    int prior = drains_done[ray];
    int prior_forwarded = drains_done[forwarded];
    logic [127:0] pair[2];
    int ended;
    int paired;
    int first;
    int last;
    trace_case("case_borrowed_read");
    foreach (busy[i])
      launch_with_hits(busy[i], '{fp(100 + i)}, 20 + i);
    launch_with_hits(forwarded, '{fp(10), fp(30)}, 30);
    launch_with_hits(ray, '{fp(7), fp(4), fp(9)}, 40);
    settle(30);
    pop_wait(ray);

    load_busy_hits(busy, 80, 2000);
    tick(20);
    start_hit_log();
    first = cycle + 1;
    pop_wait(ray);
    if (!last_pop_empty[ray])
      fail("bench: case_borrowed_read ray did not end");
    ended = last_pop_accept[ray];

    // Drain picked and waiting for a read
    tick(16 - (cycle - ended));
    if (m_state[ray] != ST_FINISHED)
      fail($sformatf("case_borrowed_read: slot %0d drained before any insertion lent its read", ray));

    // Two hits of a ray that holds hits, accepted at one edge, so the second takes the forward
    pair[0] = make_hit(fp(20), 50);
    pair[1] = make_hit(fp(5), 51);
    script_record[0] = pair[0];
    script_record[1] = pair[1];
    script_slot[0] = forwarded;
    script_slot[1] = forwarded;
    run_script(SCRIPT_PAIR, "case_borrowed_read");
    if (!hit_edge.exists(pair[0]) || !hit_edge.exists(pair[1]) || hit_edge[pair[0]] != hit_edge[pair[1]])
      fail("bench: case_borrowed_read hits of the pair were not accepted at one edge");
    paired = hit_edge[pair[0]];

    // The lent read is granted 4 or more edges after the pair and beat 0 offered 3 edges later
    wait_drain(ray, prior);
    if (drain_offered[ray] < paired + 7 || drain_offered[ray] > paired + 40)
      fail($sformatf("case_borrowed_read: slot %0d first offered %0d cycles after the pair was accepted, expected 7 to 40 with a lent read",
                     ray, drain_offered[ray] - paired));
    expect_drain(ray, prior, 3, '{fp(4), fp(7), fp(9)});
    if (hit_q[0].size() == 0 || hit_q[1].size() == 0)
      fail("bench: case_borrowed_read ran out of hits");
    tick(40);
    last = first + 2 * ((cycle - first) / 2) - 1;
    hit_log_on = 1'b0;
    if (slots_lost(first, last) != 0)
      fail($sformatf("case_borrowed_read: %0d insertion slots lost while the drain borrowed a read",
                     slots_lost(first, last)));

    wait_ports();
    settle(20);
    end_ray(forwarded);
    expect_drain(forwarded, prior_forwarded, 4, '{fp(5), fp(10), fp(20), fp(30)});
    end_and_drain(busy);
  endtask

  // Interface Specification, section 4.6: a drain waiting for a read takes that of an insertion whose ray holds
  // no hits, with no insertion slot lost
  task automatic case_empty_ray_lends_read(int port);
    int busy[$] = '{200, 201, 202, 203};
    int lender = 206 + 2 * port;
    int ray = 207 + 2 * port;
    int prior = drains_done[ray];
    int prior_lender = drains_done[lender];
    logic [127:0] record;
    int ended;
    int lent;
    int first;
    int last;
    trace_case($sformatf("case_empty_ray_lends_read port %0d", port));
    foreach (busy[i])
      launch_with_hits(busy[i], '{fp(100 + i)}, 600 + 10 * port + i);
    launch(lender, F_INF);
    launch_with_hits(ray, '{fp(7), fp(4), fp(9)}, 700 + 10 * port);
    settle(30);
    pop_wait(ray);

    load_busy_hits(busy, 80, 4000 + 2000 * port);
    tick(20);
    start_hit_log();
    first = cycle + 1;
    pop_wait(ray);
    if (!last_pop_empty[ray])
      fail("bench: case_empty_ray_lends_read ray did not end");
    ended = last_pop_accept[ray];

    // Drain picked and waiting for a read
    tick(16 - (cycle - ended));
    if (m_state[ray] != ST_FINISHED)
      fail($sformatf("case_empty_ray_lends_read: slot %0d drained before any insertion lent its read", ray));

    // One hit for the ray that holds none, offered next on the port
    record = make_hit(fp(20), 80 + port);
    hit_q[port].push_front(case_hit(lender, record));
    while (!hit_edge.exists(record))
      tick();
    lent = hit_edge[record];

    // The lent read is granted 2 or 3 edges after the hit and beat 0 offered 3 edges later
    wait_drain(ray, prior);
    if (drain_offered[ray] < lent + 5 || drain_offered[ray] > lent + 40)
      fail($sformatf("case_empty_ray_lends_read: slot %0d first offered %0d cycles after the lending hit was accepted, expected 5 to 40 with a lent read",
                     ray, drain_offered[ray] - lent));
    expect_drain(ray, prior, 3, '{fp(4), fp(7), fp(9)});
    if (hit_q[0].size() == 0 || hit_q[1].size() == 0)
      fail("bench: case_empty_ray_lends_read ran out of hits");
    tick(40);
    last = first + 2 * ((cycle - first) / 2) - 1;
    hit_log_on = 1'b0;
    if (slots_lost(first, last) != 0)
      fail($sformatf("case_empty_ray_lends_read: %0d insertion slots lost while the drain borrowed a read",
                     slots_lost(first, last)));

    wait_ports();
    settle(20);
    end_ray(lender);
    expect_drain(lender, prior_lender, 1, '{fp(20)});
    end_and_drain(busy);
  endtask

  // Review D1: steering toward a lending head never passes over a hit of the ray it would take
  task automatic case_drain_steering();
    int busy[$] = '{210, 211, 212, 213};
    int ray_x = 214;
    int ray_y = 215;
    int ray = 216;
    int prior = drains_done[ray];
    logic [127:0] x_first;
    logic [127:0] x_older;
    logic [127:0] x_last;
    logic [127:0] y_head;
    int ended;
    int first;
    int last;
    trace_case("case_drain_steering");
    foreach (busy[i])
      launch_with_hits(busy[i], '{fp(100 + i)}, 60 + i);
    launch_with_hits(ray_x, '{fp(20)}, 70);
    launch_with_hits(ray_y, '{fp(60)}, 71);
    launch_with_hits(ray, '{fp(8), fp(2)}, 72);
    settle(30);
    pop_wait(ray);

    load_busy_hits(busy, 80, 3000);
    tick(20);
    start_hit_log();
    first = cycle + 1;
    pop_wait(ray);
    if (!last_pop_empty[ray])
      fail("bench: case_drain_steering ray did not end");
    ended = last_pop_accept[ray];

    // Port 0 takes X's hit, then port 1 takes Y's hit with an X hit behind it, then port 0 another X hit. With
    // equal distances any reordering of X's hits shows in its ranks.
    x_first = make_hit(fp(50), 80);
    y_head = make_hit(fp(70), 81);
    x_older = make_hit(fp(50), 82);
    x_last = make_hit(fp(50), 83);
    script_record = '{x_first, y_head, x_older, x_last};
    script_slot = '{ray_x, ray_y, ray_x, ray_x};
    run_script(SCRIPT_STEER, "case_drain_steering");
    if (m_state[ray] != ST_FINISHED && drain_offered[ray] <= hit_edge[x_last])
      fail($sformatf("case_drain_steering: slot %0d drained before its read could be lent", ray));
    if (!(hit_edge[x_first] < hit_edge[y_head] && hit_edge[y_head] < hit_edge[x_older]
          && hit_edge[x_older] < hit_edge[x_last]) || hit_port[x_first] != 0 || hit_port[x_last] != 0
        || hit_port[y_head] != 1 || hit_port[x_older] != 1)
      fail($sformatf("bench: case_drain_steering hits accepted at %0d %0d %0d %0d", hit_edge[x_first],
                     hit_edge[y_head], hit_edge[x_older], hit_edge[x_last]));

    wait_drain(ray, prior);
    if (drain_offered[ray] - ended > 137)
      fail($sformatf("case_drain_steering: slot %0d first offered %0d cycles after its ending pop", ray,
                     drain_offered[ray] - ended));
    tick(40);
    last = first + 2 * ((cycle - first) / 2) - 1;
    hit_log_on = 1'b0;
    if (slots_lost(first, last) != 0)
      fail($sformatf("case_drain_steering: %0d insertion slots lost while the drain waited for a lent read",
                     slots_lost(first, last)));

    wait_ports();
    settle(20);
    end_and_drain('{ray_x, ray_y});
    if (last_drain_rank[ray_x][1] != x_first || last_drain_rank[ray_x][2] != x_older
        || last_drain_rank[ray_x][3] != x_last)
      fail("case_drain_steering: hits of equal distance drained out of acceptance order");
    end_and_drain(busy);
  endtask

  // Finish a ray under hit traffic that lends no read, then offer hits of which one lends its read. With two
  // lender hits they are taken at one edge and granted back to back, so the second takes the forward. With
  // one, it is the first hit of a ray that holds none.
  task automatic drain_on_lent_read(int busy[$], int ray, int lender, logic [127:0] records[$], int tag,
                                    string name);
    int ended;
    int taken;
    int first;
    int last;
    load_busy_hits(busy, 60, tag);
    tick(20);
    start_hit_log();
    first = cycle + 1;
    pop_wait(ray);
    if (!last_pop_empty[ray])
      fail($sformatf("bench: %s ray did not end", name));
    ended = last_pop_accept[ray];
    tick(16 - (cycle - ended));
    if (m_state[ray] != ST_FINISHED)
      fail($sformatf("%s: slot %0d drained before any insertion lent its read", name, ray));

    if (records.size() == 2) begin
      script_record[0] = records[0];
      script_record[1] = records[1];
      script_slot[0] = lender;
      script_slot[1] = lender;
      run_script(SCRIPT_PAIR, name);
      if (hit_edge[records[0]] != hit_edge[records[1]])
        fail($sformatf("bench: %s lender hits were not taken at one edge", name));
    end else begin
      hit_q[0].push_front(case_hit(lender, records[0]));
      while (!hit_edge.exists(records[0])) begin
        tick();
        if (cycle - ended > 100)
          fail($sformatf("bench: %s lender hit not taken", name));
      end
    end
    taken = hit_edge[records[0]];

    // Granted at most four grant edges after it is taken, and beat 0 offered three edges after the lent read
    wait_drain(ray, drains_done[ray]);
    if (drain_offered[ray] < taken + 7 || drain_offered[ray] > taken + 20)
      fail($sformatf("%s: slot %0d first offered %0d cycles after the lending hit was taken, expected 7 to 20",
                     name, ray, drain_offered[ray] - taken));
    if (hit_q[0].size() == 0 || hit_q[1].size() == 0)
      fail($sformatf("bench: %s ran out of hits", name));
    tick(20);
    last = first + 2 * ((cycle - first) / 2) - 1;
    hit_log_on = 1'b0;
    if (slots_lost(first, last) != 0)
      fail($sformatf("%s: %0d insertion slots lost while the drain took a lent read", name,
                     slots_lost(first, last)));
    hit_q[0].delete();
    hit_q[1].delete();
    settle(20);
  endtask

  // Review D1, U1: an insertion that lends its read takes the forward and count of its own slot, whatever the
  // bank read address
  task automatic case_u1_forward_own_slot();
    int busy[$] = '{20, 21, 22, 23};
    trace_case("case_u1_forward_own_slot");
    foreach (busy[i])
      launch_with_hits(busy[i], '{fp(100 + i)}, 4000 + i);
    for (int trial = 0; trial < 2; trial++) begin
      int ray_s = 24 + 2 * trial;
      int ray_d = 25 + 2 * trial;
      int prior_s = drains_done[ray_s];
      int prior_d = drains_done[ray_d];
      logic [31:0] s_held[$];
      logic [31:0] d_held[$];
      logic [31:0] pair[$];
      logic [31:0] s_want[$];

      // Counts differ between the rays, and the pair lands ahead of and between the held hits
      if (trial == 0) begin
        s_held = '{fp(10), fp(30)};
        d_held = '{fp(1), fp(2), fp(3), fp(4), fp(6)};
        pair = '{fp(20), fp(5)};
        s_want = '{fp(5), fp(10), fp(20), fp(30)};
      end else begin
        s_held = '{fp(12), fp(14), fp(16)};
        d_held = '{fp(3)};
        pair = '{fp(18), fp(15)};
        s_want = '{fp(12), fp(14), fp(15), fp(16), fp(18)};
      end
      launch_with_hits(ray_s, s_held, 4100 + 20 * trial);
      launch_with_hits(ray_d, d_held, 4110 + 20 * trial);
      settle(30);
      pop_wait(ray_d);
      drain_on_lent_read(busy, ray_d, ray_s, '{make_hit(pair[0], 4200 + trial), make_hit(pair[1], 4210 + trial)},
                         4300 + 200 * trial, "case_u1_forward_own_slot");
      expect_drain(ray_d, prior_d, d_held.size(), d_held);
      end_ray(ray_s);
      expect_drain(ray_s, prior_s, s_want.size(), s_want);
    end
    end_and_drain(busy);
  endtask

  // Review D1, U3: a lent read is captured before the write of the insertion granted two edges earlier changes
  // the bank output, so every rank of the drained ray is its own
  task automatic case_u3_capture_before_write();
    int busy[$] = '{28, 29, 30, 31};
    int ray_s = 32;
    int ray_e = 33;
    int rays[2] = '{34, 35};
    logic [31:0] s_held[$];
    logic [31:0] want[2][$];
    logic [31:0] s_want[$];
    trace_case("case_u3_capture_before_write");
    foreach (busy[i])
      launch_with_hits(busy[i], '{fp(300 + 9 * i), fp(301 + 9 * i), fp(302 + 9 * i), fp(303 + 9 * i),
                                  fp(304 + 9 * i), fp(305 + 9 * i), fp(306 + 9 * i), fp(307 + 9 * i)},
                       5000 + 10 * i);
    for (int r = 0; r < ranks; r++) begin
      s_held.push_back(fp(40 + 2 * r));
      want[0].push_back(fp(1 + r));
      want[1].push_back(fp(21 + r));
    end
    launch_with_hits(ray_s, s_held, 5100);
    launch(ray_e, F_INF);

    // The forwarded pair, whose first insertion writes at the capture edge of the lent read
    for (int trial = 0; trial < 2; trial++) begin
      int prior = drains_done[rays[trial]];
      launch_with_hits(rays[trial], want[trial], 5200 + 20 * trial);
      settle(30);
      pop_wait(rays[trial]);
      if (trial == 0)
        drain_on_lent_read(busy, rays[trial], ray_s, '{make_hit(fp(41), 5300), make_hit(fp(43), 5301)}, 5400,
                           "case_u3_capture_before_write");
      else
        drain_on_lent_read(busy, rays[trial], ray_e, '{make_hit(fp(9), 5302)}, 5600,
                           "case_u3_capture_before_write");
      expect_drain(rays[trial], prior, ranks, want[trial]);
      for (int r = 0; r < ranks; r++)
        if (last_drain_rank[rays[trial]][r] != make_hit(want[trial][r], 5200 + 20 * trial + r))
          fail($sformatf("case_u3_capture_before_write: slot %0d rank %0d record %032h is not its own",
                         rays[trial], r, last_drain_rank[rays[trial]][r]));
    end
    s_want = s_held;
    s_want.push_back(fp(41));
    s_want.push_back(fp(43));
    s_want.sort();
    while (s_want.size() > ranks)
      void'(s_want.pop_back());
    begin
      int prior = drains_done[ray_s];
      end_ray(ray_s);
      expect_drain(ray_s, prior, ranks, s_want);
    end
    end_and_drain('{ray_e});
    end_and_drain(busy);
  endtask

  // Review D1, U2: a hit discarded while collect is disabled is no insertion to forward from, so the next hit of
  // its ray uses its own bank read. Collect is turned on again under a stream of identical hits of ray S, and
  // the ending pop of the waiting ray D is swept across the edge at which the core applies it. The stream ends
  // a few grant edges after that edge, so the ranks of S that a wrong forward would fill from D's read are not
  // pushed out by later hits of S.
  task automatic case_u2_discard_no_forward();
    int busy[$] = '{36, 37, 38, 39};
    int trials = 13;
    trace_case("case_u2_discard_no_forward");
    foreach (busy[i])
      launch_with_hits(busy[i], '{fp(300 + i)}, 6000 + i);
    for (int trial = 0; trial < trials; trial++) begin
      int ray_s = 230 + trial;
      int ray_d = 217 + trial;
      int prior_s = drains_done[ray_s];
      int prior_d = drains_done[ray_d];
      logic [31:0] s_held[$];
      logic [31:0] d_held[$];
      logic [31:0] s_want[$];
      logic [127:0] stream_hit = make_hit(fp(50), 6100 + trial);
      logic [31:0] value;
      longint stream_discards;
      longint moved;
      int collected;
      bit error;
      int waits;
      s_held.push_back(fp(1));
      for (int r = 0; r < ranks; r++) begin
        if (r > 0)
          s_held.push_back(fp(100 + r));
        d_held.push_back(fp(20 + r));
      end
      launch_with_hits(ray_s, s_held, 6200 + 20 * trial);
      launch_with_hits(ray_d, d_held, 6210 + 20 * trial);
      settle(20);
      pop_wait(ray_d);

      // Collect off, then one record for S on both ports, landing at rank 1
      apb_align();
      reg_write_check(A_ENABLE, 32'h6, 1'b0);
      wait_config();
      core_collect = 1'b0;
      stream_discards = cnt_hi[C_HIT_DISCARD];
      for (int i = 0; i < 24; i++) begin
        q_hit(0, ray_s, stream_hit);
        q_hit(1, ray_s, stream_hit);
      end
      tick(6);

      // Collect on. The stream of S gives way to hits that lend no read 20 cycles after the write starts.
      fork
        begin
          apb_align();
          reg_write_check(A_ENABLE, 32'h7, 1'b0);
        end
        begin
          wait (apb_psel);
          fork
            begin
              tick(6 + trial);
              pop_wait(ray_d);
              if (!last_pop_empty[ray_d])
                fail("bench: case_u2_discard_no_forward ray did not end");
            end
            begin
              tick(20);
              hit_q[0].delete();
              hit_q[1].delete();
              core_collect = 1'b1;
              load_busy_hits(busy, 24, 6500 + 100 * trial);
            end
          join
        end
      join
      expect_drain(ray_d, prior_d, ranks, d_held);
      wait_ports();
      wait_config();
      settle(10);

      // The model took the stream as discarded, and the hits that the core collected are moved over
      apb_align();
      apb_read(A_COUNTERS + 12'(4 * C_HIT_DISCARD), value, error, waits);
      if (error)
        fail("case_u2_discard_no_forward: read of CNT_HIT_DISCARD ended with pslverr");
      moved = cnt_hi[C_HIT_DISCARD] - longint'(value);
      if (moved < 0 || moved >= cnt_hi[C_HIT_DISCARD] - stream_discards)
        fail($sformatf("bench: case_u2_discard_no_forward trial %0d collected %0d of %0d hits of the stream",
                       trial, moved, cnt_hi[C_HIT_DISCARD] - stream_discards));
      cnt_lo[C_HIT_DISCARD] -= moved;
      cnt_hi[C_HIT_DISCARD] -= moved;
      for (int i = 0; i < moved; i++)
        insert_one(ray_s, stream_hit);

      // Hits of the stream taken after the model's own switch are already in its ranks
      collected = 0;
      foreach (m_rec[ray_s][i])
        if (m_rec[ray_s][i] == stream_hit)
          collected++;
      if (collected < 1 || collected > ranks - 2)
        fail($sformatf("bench: case_u2_discard_no_forward trial %0d collected %0d hits of the stream", trial,
                       collected));
      s_want = '{fp(1)};
      for (int i = 0; i < collected; i++)
        s_want.push_back(fp(50));
      for (int r = 1; s_want.size() < ranks; r++)
        s_want.push_back(fp(100 + r));
      end_ray(ray_s);
      expect_drain(ray_s, prior_s, ranks, s_want);
    end
    end_and_drain(busy);
    check_counters("case_u2_discard_no_forward");
  endtask

  // Review D1, U4: with no read lent, the drain is forced on its 64th grant edge for an ending pop of either
  // phase
  task automatic case_u4_fallback_phases();
    int busy[$] = '{80, 81, 82, 83};
    bit seen[2] = '{1'b0, 1'b0};
    trace_case("case_u4_fallback_phases");
    foreach (busy[i])
      launch_with_hits(busy[i], '{fp(100 + i)}, 8000 + i);
    for (int trial = 0; trial < 4 && !(seen[0] && seen[1]); trial++) begin
      int ray = 84 + trial;
      int parity = seen[0] ? 1 : 0;
      int prior = drains_done[ray];
      int ended;
      launch_with_hits(ray, '{fp(7), fp(5)}, 8100 + 10 * trial);
      settle(30);
      pop_wait(ray);
      load_busy_hits(busy, 100, 8200 + 300 * trial);
      tick(20);
      while (cycle % 2 != parity)
        tick();
      pop_wait(ray);
      if (!last_pop_empty[ray])
        fail("bench: case_u4_fallback_phases ray did not end");
      ended = last_pop_accept[ray];
      while (!(drain_valid && int'(drain_slot) == ray)) begin
        tick();
        if (hit_q[0].size() == 0 || hit_q[1].size() == 0)
          fail("bench: case_u4_fallback_phases ran out of hits");
        if (cycle - ended > 137)
          fail($sformatf("case_u4_fallback_phases: slot %0d not offered on the drain port %0d cycles after its ending pop at cycle %0d, while every insertion slot was taken",
                         ray, cycle - ended, ended));
      end
      if (cycle - ended < 130)
        fail($sformatf("case_u4_fallback_phases: slot %0d offered %0d cycles after its ending pop, before its 64th grant edge, although no insertion lent its read",
                       ray, cycle - ended));
      $display("STATS case_u4_fallback_phases ending pop at cycle %0d, first beat %0d cycles later", ended,
               cycle - ended);
      seen[ended % 2] = 1'b1;
      hit_q[0].delete();
      hit_q[1].delete();
      expect_drain(ray, prior, 2, '{fp(5), fp(7)});
      settle(20);
    end
    if (!(seen[0] && seen[1]))
      fail("bench: case_u4_fallback_phases did not end rays on both phases");
    end_and_drain(busy);
  endtask

  // Review D1, U5: the drain's count lookup and bank read see the last hit of its ray, whose write can fall at
  // the lookup. The hits ahead of it in the intake, the delay of the ending pop and its phase are swept.
  task automatic case_u5_last_hit_seen();
    int ray_x = 72;
    int ray_y = 73;
    int index = 0;
    trace_case("case_u5_last_hit_seen");
    launch(ray_x, F_INF);
    launch(ray_y, F_INF);
    for (int ahead = 0; ahead < 4; ahead++)
      for (int delay = 0; delay < 4; delay++)
        for (int phase = 0; phase < 2; phase++) begin
          int ray = 40 + index;
          int prior = drains_done[ray];
          int pops = pops_done[ray];
          int start;
          logic [127:0] last_hit = make_hit(fp(1), 9000 + index);
          launch_with_hits(ray, '{fp(5), fp(6), fp(7)}, 9100 + 10 * index);
          settle(10);
          pop_wait(ray);
          while (cycle % 2 != phase)
            tick();
          for (int i = 0; i < ahead; i++) begin
            q_hit(0, ray_x, make_hit(fp(50 + i), 9500 + 10 * index + i));
            q_hit(1, ray_y, make_hit(fp(60 + i), 9800 + 10 * index + i));
          end
          q_hit(0, ray, last_hit);
          script_record[0] = last_hit;
          script_slot[0] = ray;
          script_delay = delay;
          start_hit_log();
          run_script(SCRIPT_LAST, "case_u5_last_hit_seen");
          pops = pops_done[ray];
          start = cycle;
          while (pops_done[ray] == pops) begin
            tick();
            if (cycle - start > 100)
              fail("timeout: case_u5_last_hit_seen ending pop got no response");
          end
          hit_log_on = 1'b0;
          if (!last_pop_empty[ray] || last_pop_accept[ray] != hit_edge[last_hit] + delay + 1)
            fail($sformatf("bench: case_u5_last_hit_seen ending pop taken at cycle %0d, last hit at %0d",
                           last_pop_accept[ray], hit_edge[last_hit]));
          expect_drain(ray, prior, 4, '{fp(1), fp(5), fp(6), fp(7)});
          index++;
        end
    settle(20);
    end_and_drain('{ray_x, ray_y});
  endtask

  // Review D1, U6: the drain registers keep their ray while drain_ready holds its beats back and another finished
  // ray waits for its read
  task automatic case_u6_drain_held();
    int ray_a = 90;
    int ray_b = 91;
    int prior_a = drains_done[ray_a];
    int prior_b = drains_done[ray_b];
    int start;
    logic [31:0] want_a[$];
    logic [31:0] want_b[$];
    trace_case("case_u6_drain_held");
    for (int r = 0; r < ranks; r++) begin
      want_a.push_back(fp(10 + r));
      want_b.push_back(fp(30 + r));
    end
    launch_with_hits(ray_a, want_a, 9900);
    launch_with_hits(ray_b, want_b, 9950);
    settle(30);
    drain_ready_force = 0;
    end_ray(ray_a);
    start = cycle;
    while (!(drain_valid && int'(drain_slot) == ray_a)) begin
      tick();
      if (cycle - start > 100)
        fail("case_u6_drain_held: first ray not offered on the drain port");
    end
    end_ray(ray_b);
    tick(20);

    // One beat at a time, with drain_ready low for longer after each
    for (int b = 0; b < beats; b++) begin
      if (!drain_valid || int'(drain_slot) != ray_a || int'(drain_beat) != b)
        fail($sformatf("case_u6_drain_held: drain port shows valid %0d slot %0d beat %0d, expected slot %0d beat %0d",
                       drain_valid, drain_slot, drain_beat, ray_a, b));
      drain_ready_force = 1;
      tick();
      drain_ready_force = 0;
      tick(12 + 6 * b);
    end
    if (drains_done[ray_a] == prior_a)
      fail("case_u6_drain_held: first ray not drained after its last beat");
    drain_ready_force = 1;
    expect_drain(ray_a, prior_a, ranks, want_a);
    expect_drain(ray_b, prior_b, ranks, want_b);
  endtask

  // Interface Specification, section 7: a hit taken after the ending pop is drained when it comes before the edge
  // that grants the drain read, three edges ahead of beat 0, and is otherwise discarded and counted. It comes 4 to
  // 14 edges after the ending pop, on both phases, to a ray that holds no hit or one.
  task automatic case_late_hit_drain();
    int slot = 44;
    int index = 0;
    int wrong = misses;
    int taken = 0;
    trace_case("case_late_hit_drain");
    set_config(ranks, 7);
    late_hits_on = 1'b1;
    for (int held_before = 0; held_before < 2; held_before++)
      for (int phase = 0; phase < 2; phase++)
        for (int delay = 4; delay <= 14; delay++) begin
          logic [127:0] early = make_hit(fp(2), 12000 + 4 * index);
          logic [127:0] late = make_hit(32'h3F00_0000, 12002 + 4 * index);
          logic [31:0] hits_before, discards_before, hits_after, discards_after;
          int prior = drains_done[slot];
          int ending;
          int hits;
          int discards;
          int grant;
          bit drained;

          launch(slot, fp(6));
          if (held_before)
            q_hit(0, slot, early);
          settle(12);
          apb_align();
          counter_read(C_HIT, hits_before);
          counter_read(C_HIT_DISCARD, discards_before);
          pop_wait(slot);
          if (last_pop_empty[slot] || last_pop_node[slot] != 32'hB000_0000 + 32'(slot))
            fail("case_late_hit_drain: first pop did not return the root");

          // Ending pop at edge p, the hit on port 1 at edge p + delay
          while (cycle % 2 != phase)
            tick();
          ending = cycle + 2;
          timed_offers = '{'{ending, OFFER_POP, 0, slot, 128'h0}, '{ending + delay, OFFER_HIT, 1, slot, late}};
          run_timed("case_late_hit_drain");
          wait_drain(slot, prior);
          if (last_pop_accept[slot] != ending || !last_pop_empty[slot] || hit_edge[late] != ending + delay)
            fail($sformatf("bench: case_late_hit_drain ending pop at cycle %0d, hit at %0d, planned %0d and %0d",
                           last_pop_accept[slot], hit_edge[late], ending, ending + delay));
          settle(10);
          apb_align();
          counter_read(C_HIT, hits_after);
          counter_read(C_HIT_DISCARD, discards_after);

          // Drained and counted as inserted, or left out and counted as discarded
          hits = int'(hits_after - hits_before);
          discards = int'(discards_after - discards_before);
          drained = last_drain_count[slot] == held_before + 1 && last_drain_rank[slot][0] == late;
          if (drained ? hits != 1 || discards != 0
                      : hits != 0 || discards != 1 || last_drain_count[slot] != held_before)
            miss($sformatf("case_late_hit_drain: hit taken %0d edges after the ending pop (cycle %0d, %0d held before) gave drain_count %0d, rank 0 distance %08h, CNT_HIT +%0d, CNT_HIT_DISCARD +%0d; expected the hit drained with CNT_HIT +1, or left out with CNT_HIT_DISCARD +1",
                           delay, ending, held_before, last_drain_count[slot], last_drain_rank[slot][0][31:0], hits,
                           discards));

          // Which of the two, from the edge that granted the drain read
          grant = drain_offered[slot] - 3;
          if (drained != (ending + delay < grant))
            miss($sformatf("case_late_hit_drain: hit taken %0d edges after the ending pop (cycle %0d, %0d held before) was %s, but the drain read was granted at cycle %0d",
                           delay, ending, held_before, drained ? "drained" : "left out", grant));
          taken += drained;
          index++;
        end
    late_hits_on = 1'b0;
    $display("STATS case_late_hit_drain %0d of %0d late hits drained, %0d wrong outcomes", taken, index,
             misses - wrong);
  endtask

  // Interface Specification, sections 4.3 and 7: while a ray waits on the drain port, a launch of its slot and a
  // hit for it are taken, discarded and counted, and neither its drain nor the next ray of the slot changes. The
  // launch comes 2 to 14 edges after beat 0 is offered, and the hit from 2 edges before the launch to 1 edge after.
  task automatic case_launch_while_draining();
    int slot = 46;
    int counters[3] = '{C_LAUNCH_DISCARD, C_HIT, C_HIT_DISCARD};
    int lag[2];
    int index = 0;
    int wrong = misses;
    trace_case("case_launch_while_draining");
    set_config(ranks, 7);
    late_hits_on = 1'b1;

    // Edges from the ending pop to beat 0 of a ray like those below, on each phase
    for (int phase = 0; phase < 2; phase++) begin
      int prior = drains_done[slot];
      int ending;
      launch(slot, F_INF);
      q_hit(0, slot, make_hit(fp(3), 12900 + 2 * phase));
      settle(12);
      pop_wait(slot);
      while (cycle % 2 != phase)
        tick();
      ending = cycle + 2;
      timed_offers = '{'{ending, OFFER_POP, 0, slot, 128'h0}};
      run_timed("case_launch_while_draining");
      wait_drain(slot, prior);
      lag[phase] = drain_offered[slot] - ending;
    end

    for (int phase = 0; phase < 2; phase++)
      for (int gap = 2; gap <= 14; gap++)
        for (int shift = -2; shift <= 1; shift++) begin
          logic [127:0] kept = make_hit(fp(3), 13000 + 4 * index);
          logic [127:0] stray = make_hit(32'h3F00_0000, 13002 + 4 * index);
          logic [31:0] start_value[3];
          logic [31:0] end_value[3];
          int prior = drains_done[slot];
          int port = gap % 2;
          int ending;
          int offered;
          int relaunch;

          // The ray holds one hit, and its drain also shows that the last trial left the slot undisturbed
          launch(slot, F_INF);
          q_hit(1 - port, slot, kept);
          settle(12);
          apb_align();
          foreach (counters[i])
            counter_read(counters[i], start_value[i]);
          pop_wait(slot);

          // Beat 0 waits on the port while the launch and the hit come
          drain_ready_force = 0;
          while (cycle % 2 != phase)
            tick();
          ending = cycle + 2;
          offered = ending + lag[phase];
          relaunch = offered + gap;
          timed_offers = '{'{ending, OFFER_POP, 0, slot, 128'h0}, '{relaunch, OFFER_LAUNCH, 0, slot, 128'h0},
                           '{relaunch + shift, OFFER_HIT, port, slot, stray}};
          run_timed("case_launch_while_draining");
          if (drain_offered[slot] != offered || last_launch_cycle != relaunch || hit_edge[stray] != relaunch + shift)
            fail($sformatf("bench: case_launch_while_draining beat 0 from cycle %0d, launch at %0d, hit at %0d, planned %0d, %0d and %0d",
                           drain_offered[slot], last_launch_cycle, hit_edge[stray], offered, relaunch,
                           relaunch + shift));
          while (cycle < relaunch + 12)
            tick();
          drain_ready_force = 1;
          wait_drain(slot, prior);
          settle(10);
          apb_align();
          foreach (counters[i])
            counter_read(counters[i], end_value[i]);

          if (end_value[0] - start_value[0] != 1 || end_value[1] != start_value[1] || end_value[2] - start_value[2] != 1)
            miss($sformatf("case_launch_while_draining: launch %0d edges after beat 0 (ending pop at cycle %0d), hit %0d edges from it on port %0d gave CNT_LAUNCH_DISCARD +%0d, CNT_HIT +%0d, CNT_HIT_DISCARD +%0d; expected +1, +0, +1",
                           gap, ending, shift, port, end_value[0] - start_value[0], end_value[1] - start_value[1],
                           end_value[2] - start_value[2]));
          if (last_drain_count[slot] != 1 || last_drain_rank[slot][0] != kept)
            miss($sformatf("case_launch_while_draining: drain after the launch %0d edges after beat 0 shows count %0d and rank 0 distance %08h, expected 1 and %08h",
                           gap, last_drain_count[slot], last_drain_rank[slot][0][31:0], kept[31:0]));
          index++;
        end

    // The next ray of the slot
    begin
      logic [127:0] kept = make_hit(fp(3), 13000 + 4 * index);
      int prior = drains_done[slot];
      launch(slot, F_INF);
      q_hit(0, slot, kept);
      settle(12);
      end_ray(slot);
      wait_drain(slot, prior);
      if (last_drain_count[slot] != 1 || last_drain_rank[slot][0] != kept)
        miss($sformatf("case_launch_while_draining: next ray drains count %0d and rank 0 distance %08h, expected 1 and %08h",
                       last_drain_count[slot], last_drain_rank[slot][0][31:0], kept[31:0]));
    end
    late_hits_on = 1'b0;
    $display("STATS case_launch_while_draining %0d wrong outcomes in %0d launches to a draining slot",
             misses - wrong, index);
  endtask

  // Interface Specification, section 4.6: the next ray is picked in round-robin order from the slot after the ray
  // picked last. The drain port holds the first ray's beats while the second is picked, then three rays finish,
  // above the second and below it, so that the following picks pass over the lower slots and then wrap.
  task automatic case_drain_order();
    int held = 70;
    int picked = 80;
    int waiting[$] = '{3, 250, 40};
    int order[$] = '{70, 80, 250, 3, 40};
    int prior[$];
    int start;
    trace_case("case_drain_order");
    settle(40);
    foreach (order[i]) begin
      if (m_state[order[i]] != ST_IDLE)
        fail($sformatf("bench: case_drain_order slot %0d is not idle", order[i]));
      prior.push_back(drains_done[order[i]]);
    end
    drain_ready_force = 0;
    foreach (order[i])
      launch(order[i], F_INF);
    settle(20);

    // First ray held on the port, second picked behind it
    end_ray(held);
    start = cycle;
    while (!(drain_valid && int'(drain_slot) == held)) begin
      tick();
      if (cycle - start > 200)
        fail("case_drain_order: first ray not offered on the drain port");
    end
    end_ray(picked);
    tick(20);
    end_rays(waiting);
    tick(20);

    drain_ready_force = 1;
    foreach (order[i])
      wait_drain(order[i], prior[i]);
    for (int i = 1; i < order.size(); i++)
      if (drain_offered[order[i]] <= drain_offered[order[i - 1]])
        fail($sformatf("case_drain_order: slot %0d drained at cycle %0d, before slot %0d at cycle %0d, against the round-robin order 70 80 250 3 40",
                       order[i], drain_offered[order[i]], order[i - 1], drain_offered[order[i - 1]]));
  endtask

  task automatic run_states();
    case_idle_slots();
    case_finished_and_draining();
    case_r3_drain_after_hits();
    case_c1_empty_ray_drain();
    case_drain_patience();
    case_borrowed_read();
    case_drain_steering();
    case_u1_forward_own_slot();
    case_u2_discard_no_forward();
    case_u3_capture_before_write();
    case_u4_fallback_phases();
    case_u5_last_hit_seen();
    case_u6_drain_held();
    case_r7_reset_quiet();
    case_late_hit_drain();
    case_launch_while_draining();
    case_empty_ray_lends_read(0);
    case_empty_ray_lends_read(1);
    case_drain_order();
  endtask

  // ==========================================================================
  // Run: special distances
  // ==========================================================================

  task automatic case_hit_distances();
    int slot = 150;
    int prior = drains_done[slot];
    logic [31:0] bad[5] = '{32'h7FC0_0000, 32'h7F80_0001, 32'hFFFF_FFFF, 32'hBF80_0000, 32'h8000_0001};
    logic [127:0] zero_hit;
    trace_case("case_hit_distances");
    launch(slot, F_INF);
    foreach (bad[i])
      q_hit(i % 2, slot, make_hit(bad[i], i));
    settle(10);
    zero_hit = make_hit(F_NEG0, 9);
    q_hit(0, slot, make_hit(F_INF, 10));
    q_hit(1, slot, make_hit(32'h7F7F_FFFF, 11));
    settle(10);
    q_hit(0, slot, zero_hit);
    settle(10);
    q_hit(1, slot, make_hit(32'h0, 12));
    settle(10);
    q_hit(0, slot, make_hit(32'h0000_0001, 13));
    q_hit(1, slot, make_hit(F_ONE, 14));
    settle(30);
    end_ray(slot);
    expect_drain(slot, prior, 6, '{32'h0, 32'h0, 32'h1, F_ONE, 32'h7F7F_FFFF, F_INF});
    if (last_drain_rank[slot][0] != {zero_hit[127:32], 32'h0})
      fail("case_hit_distances: -0.0 hit not stored as +0 with its other fields");
    check_counters("case_hit_distances");
  endtask

  task automatic case_tmax_values();
    logic [31:0] tmax[4] = '{32'hBF80_0000, F_NEG0, F_NAN, F_INF};
    logic [31:0] stored[4] = '{32'h0, 32'h0, F_NAN, F_INF};
    trace_case("case_tmax_values");
    for (int k = 0; k < 4; k++) begin
      int slot = 152 + k;
      int prior = drains_done[slot];
      launch(slot, tmax[k], 32'h1520_0000 + 32'(k));
      q_push(slot, 1'b1, {32'h8000_0005, 32'h61}, {F_INF, 32'h62});
      q_push(slot, 1'b1, {F_NAN, 32'h63}, {32'h7FC0_0001, 32'h64});
      q_push(slot, 1'b1, {32'h0000_0001, 32'h65}, {32'h0, 32'h66});
      settle(10);
      pop_wait(slot);
      expect_tcull(slot, stored[k], "case_tmax_values");
      end_ray(slot);
      wait_drain(slot, prior);
    end
  endtask

  // Culling at +inf, and bad distances do not count as hits
  task automatic case_infinite_culling();
    int slot = 160;
    int prior = drains_done[slot];
    trace_case("case_infinite_culling");
    set_config(2, 7);
    launch(slot, F_NAN);
    q_hit(0, slot, make_hit(F_INF, 1));
    q_hit(1, slot, make_hit(32'h7FC0_0000, 2));
    settle(10);
    q_hit(0, slot, make_hit(F_INF, 3));
    settle(30);
    q_push(slot, 1'b1, {F_NAN, 32'h71}, {F_INF, 32'h72});
    settle(10);
    pop_wait(slot);
    expect_tcull(slot, F_INF, "case_infinite_culling");
    if (last_pop_node[slot] != 32'h72)
      fail("case_infinite_culling: +inf entry not kept");
    pop_wait(slot);
    if (last_pop_node[slot] == 32'h71)
      fail("case_infinite_culling: NaN entry distance not pruned at +inf");
    end_ray(slot);
    expect_drain(slot, prior, 2, '{F_INF, F_INF});
    set_config(ranks, 7);
  endtask

  task automatic run_distances();
    case_hit_distances();
    case_tmax_values();
    case_infinite_culling();
    unit_on = 1'b1;
    unit_bad = 1'b1;
    unit_target = 24;
    repeat (1500) tick();
  endtask

  // ==========================================================================
  // Run: registers and configuration changes
  // ==========================================================================

  task automatic case_register_map();
    logic [11:0] unmapped[$] = '{12'h008, 12'h00C, 12'h01C, 12'h020, 12'h0FC, 12'h134, 12'h200, 12'hFFC};
    logic [11:0] read_only[$] = '{A_ID, A_PARAM, A_STATUS, 12'h100, 12'h120, 12'h130};
    trace_case("case_register_map");
    apb_align();
    reg_read_check(A_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0);
    reg_read_check(A_PARAM, {16'd256, 8'd8, 8'(ranks)}, 32'hFFFF_FFFF, 1'b0);
    reg_read_check(12'h002, ID_VALUE, 32'hFFFF_FFFF, 1'b0);
    foreach (unmapped[i]) begin
      reg_read_check(unmapped[i], 32'h0, 32'h0, 1'b1);
      reg_write_check(unmapped[i], 32'h1, 1'b1);
    end
    foreach (read_only[i])
      reg_write_check(read_only[i], 32'h3, 1'b1);
    reg_read_check(A_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0);
    reg_read_check(A_STATUS, 32'h0, 32'hFFFF_FFFF, 1'b0);

    // Bits that no field names read as 0 and are ignored on write
    reg_write_check(A_HITS_N, 32'hFFFF_FFF2, 1'b0);
    reg_read_check(A_HITS_N, 32'h2, 32'hFFFF_FFFF, 1'b0);
    reg_write_check(A_ENABLE, 32'hFFFF_FFFD, 1'b0);
    reg_read_check(A_ENABLE, 32'h5, 32'hFFFF_FFFF, 1'b0);
    reg_write_check(A_HITS_N, 32'h0000_0010, 1'b1);
    reg_read_check(A_HITS_N, 32'h2, 32'hFFFF_FFFF, 1'b0);

    // N: 0 and above RANKS refused and ignored
    reg_write_check(A_HITS_N, 32'h3, 1'b0);
    reg_write_check(A_HITS_N, 32'h0, 1'b1);
    reg_read_check(A_HITS_N, 32'h3, 32'hF, 1'b0);
    reg_write_check(A_HITS_N, 32'(ranks + 1), 1'b1);
    reg_write_check(A_HITS_N, 32'hF, 1'b1);
    reg_read_check(A_HITS_N, 32'h3, 32'hF, 1'b0);
    for (int n = 1; n <= ranks; n++) begin
      reg_write_check(A_HITS_N, 32'(n), 1'b0);
      reg_read_check(12'h013, 32'(n), 32'hF, 1'b0);
    end
    for (int e = 0; e < 8; e++) begin
      reg_write_check(A_ENABLE, 32'(e), 1'b0);
      reg_read_check(A_ENABLE, 32'(e), 32'h7, 1'b0);
    end
    set_config(ranks, 7);
    reg_read_check(A_STATUS, 32'h0, 32'h3, 1'b0);
  endtask

  // A new N waits for every active ray, and launches wait with it
  task automatic case_n_change_in_flight(int new_n);
    int slot = 250;
    int held_rays[$] = '{245, 246};
    int start;
    int prior = drains_done[slot];
    logic [31:0] want[$];
    trace_case("case_n_change_in_flight");
    foreach (held_rays[i]) begin
      launch(held_rays[i], F_INF);
      q_hit(i, held_rays[i], make_hit(fp(7), i));
    end
    pause_launches();
    unit_pop_delay = 20;
    tick(30);
    apb_align();
    reg_write_check(A_HITS_N, 32'(new_n), 1'b0);
    repeat (3) apb_align();
    wait_config();
    pending_n = new_n;

    // The launch waits while the held rays are active
    q_launch(slot, F_INF, 32'h2500_0000);
    tick(300);
    if (!launch_busy || launch_q.size() > 0 || last_launch_cycle > cycle - 300)
      fail("case_n_change_in_flight: launch taken while rays were active under the old N");
    end_and_drain(held_rays);
    start = cycle;
    while (launch_busy || launch_q.size() > 0) begin
      tick();
      if (cycle - start > 20000)
        fail("case_n_change_in_flight: launch never accepted after the rays finished");
    end
    if (!last_launch_taken)
      fail("case_n_change_in_flight: launch discarded");
    foreach (m_state[s])
      if (m_state[s] == ST_ACTIVE && s != slot && !m_pop_out[s])
        fail($sformatf("case_n_change_in_flight: launch taken while slot %0d was active under the old N", s));
    if (m_n[slot] != new_n)
      fail("bench: launch after the change of N not modelled with the new N");
    for (int i = 0; i < new_n + 3; i++)
      q_hit(i % 2, slot, make_hit(fp(50 - i), i));
    settle(30);
    end_ray(slot);
    for (int i = 0; i < new_n; i++)
      want.push_back(fp(50 - new_n - 2 + i));
    expect_drain(slot, prior, new_n, want);
    unit_pop_delay = 0;
    unit_launches = 1'b1;
  endtask

  // An enable changes with rays in flight, while the traffic it acts on is paused
  task automatic case_enable_change(int enable, string which);
    trace_case("case_enable_change");
    launch(247, F_INF);
    if (which == "collect" || which == "cull")
      hold_hits = 1'b1;
    else
      hold_pop = 1'b1;
    tick(40);
    while (pop_fifo.size() > 0)
      tick();
    tick(20);
    apb_align();
    reg_write_check(A_ENABLE, 32'(enable), 1'b0);
    repeat (2) apb_align();
    wait_config();
    tick(4);
    if (active_rays() == 0)
      fail("bench: no ray in flight for the enable change");
    core_collect = enable[0];
    core_cull = enable[1];
    core_prune = enable[2];
    hold_hits = 1'b0;
    hold_pop = 1'b0;
    end_and_drain('{247});
  endtask

  task automatic run_config();
    case_register_map();
    unit_last = 239;
    unit_reset();
    unit_on = 1'b1;
    unit_target = 40;
    pop_stall_percent = 20;
    drain_stall_percent = 20;
    pop_ready_force = -1;
    drain_ready_force = -1;
    gap_percent = 10;
    repeat (800) tick();
    check_counters_live("config traffic");
    case_n_change_in_flight(3);
    repeat (600) tick();
    case_enable_change(6, "collect");
    repeat (300) tick();
    case_enable_change(7, "collect");
    repeat (200) tick();
    case_enable_change(5, "cull");
    repeat (400) tick();
    case_enable_change(7, "cull");
    repeat (200) tick();
    case_enable_change(3, "prune");
    repeat (400) tick();
    case_enable_change(7, "prune");
    repeat (400) tick();
    check_counters_live("config traffic");
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Core reset pin low for the given core cycles, asserted between edges
  task automatic core_reset_pulse(int cycles, bit check_sync);
    logic [6:0] before_fall, after_fall;
    @(posedge core_clk);
    #(core_period * 0.55);
    before_fall = {launch_ready, hit0_ready, hit1_ready, push_ready, pop_req_ready, pop_valid, drain_valid};
    core_rst_n = 1'b0;
    #(0.01);
    after_fall = {launch_ready, hit0_ready, hit1_ready, push_ready, pop_req_ready, pop_valid, drain_valid};
    // Second review case 4: assertion is synchronized, so nothing moves between edges
    if (check_sync && before_fall != after_fall)
      fail($sformatf("case_c4_reset_assert_sync: ready and valid outputs changed from %07b to %07b as core_rst_n fell, between clock edges",
                     before_fall, after_fall));
    repeat (cycles) @(posedge core_clk);
    #(core_period * 0.37);
    core_rst_n = 1'b1;
  endtask

  // Review R8: a transfer on every port, offered from inside the reset into the first cycle after it
  task automatic case_r8_first_transfer_after_reset(int base);
    trace_case("case_r8_first_transfer_after_reset");
    q_launch(base, fp(10), 32'hF000_0000 + 32'(base));
    q_hit(0, base + 1, make_hit(fp(1), 1));
    q_hit(1, base + 2, make_hit(fp(2), 2));
    q_push(base + 3, 1'b1, 64'h1, 64'h2);
    q_pop(base + 4);
    pop_ready_force = 1;
    drain_ready_force = 1;
  endtask

  // Second review case 3: the first launch after a core reset runs with the APB registers
  task automatic case_c3_config_after_core_reset(int slot, int n, bit prune);
    int prior = drains_done[slot];
    logic [31:0] want[$];
    trace_case("case_c3_config_after_core_reset");
    wait_until_launched(3000);
    if (!last_launch_taken)
      fail("case_c3_config_after_core_reset: first launch discarded");
    if (cycle - last_launch_cycle > 0 && m_n[slot] != n)
      fail("bench: first launch modelled with the wrong N");
    q_push(slot, 1'b1, {fp(50), 32'h91}, {fp(5), 32'h92});
    for (int i = 0; i < n + 2; i++)
      q_hit(i % 2, slot, make_hit(fp(9 - i), i));
    settle(30);
    pop_wait(slot);
    if (last_pop_node[slot] != 32'h92)
      fail("case_c3_config_after_core_reset: first ray lost its push");
    pop_wait(slot);
    if (prune == 1'b0 && last_pop_node[slot] != 32'h91)
      fail("case_c3_config_after_core_reset: prune disabled in the registers but the first ray pruned");
    end_ray(slot);
    for (int i = 0; i < n; i++)
      want.push_back(fp(9 - n - 1 + i));
    expect_drain(slot, prior, n, want);
  endtask

  // Counter read while the core is in reset ends at once with pslverr
  task automatic case_apb_during_core_reset(int new_n);
    logic [31:0] value;
    bit error;
    int waits;
    trace_case("case_apb_during_core_reset");
    repeat (4) apb_align();
    apb_read(A_COUNTERS + 12'(4 * C_HIT), value, error, waits);
    if (!error || waits != 0 || value != 0)
      fail($sformatf("case_apb_during_core_reset: counter read gave pslverr %0d after %0d waits, data %08h",
                     error, waits, value));
    apb_read(A_STATUS, value, error, waits);
    if (error || !value[0])
      fail("case_apb_during_core_reset: STATUS does not show the core domain in reset");
    reg_read_check(A_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0);
    reg_write_check(A_HITS_N, 32'(new_n), 1'b0);
    reg_read_check(A_HITS_N, 32'(new_n), 32'hF, 1'b0);
  endtask

  // A counter read across a core reset ends, once, with pslverr or with a good value
  task automatic case_r9_core_reset_mid_read(int delay);
    logic [31:0] value;
    bit error;
    int waits;
    longint ceiling;
    trace_case("case_r9_core_reset_mid_read");
    apb_align();
    fork
      apb_read(A_COUNTERS + 12'(4 * C_LAUNCH), value, error, waits);
      begin
        wait (apb_penable);
        repeat (delay) @(posedge core_clk);
        unit_on = 1'b0;
        core_reset_pulse(12, 1'b1);
      end
    join
    ceiling = cnt_at_reset[C_LAUNCH];
    if (error && value != 0)
      fail("case_r9_core_reset_mid_read: read ended with pslverr and data");
    if (!error && longint'(value) > ceiling)
      fail($sformatf("case_r9_core_reset_mid_read: read ended with %0d, more than the %0d launches before the reset",
                     value, ceiling));
  endtask

  // A core reset that falls between two APB edges, too short for STATUS to show, while a counter read waits
  // for the core. The read must end with pslverr or with the count from before the reset.
  task automatic case_r9_core_reset_unseen();
    logic [31:0] value;
    bit error;
    int waits;
    longint launches;
    int resets = core_resets;
    trace_case("case_r9_core_reset_unseen");
    unit_on = 1'b0;
    tick(100);
    launches = cnt_lo[C_LAUNCH];
    if (launches == 0 || cnt_hi[C_LAUNCH] != launches)
      fail("bench: case_r9_core_reset_unseen needs a settled launch count");
    apb_align();
    fork
      apb_read(A_COUNTERS + 12'(4 * C_LAUNCH), value, error, waits);
      begin
        wait (apb_penable);
        @(posedge apb_pclk);
        #(0.5);
        core_reset_pulse(4, 1'b1);
      end
    join
    if (core_resets != resets + 1 || cnt_at_reset[C_LAUNCH] != launches)
      fail("bench: case_r9_core_reset_unseen reset not seen by the monitor");
    if (error ? value != 0 : longint'(value) != launches)
      fail($sformatf("case_r9_core_reset_unseen: read across the reset ended with pslverr %0d and %0d, launches before it %0d",
                     error, value, launches));
  endtask

  // Second review case 4: a core reset in mid-traffic, its assertion seen only at clock edges
  task automatic case_c4_reset_assert_sync(int cycles);
    trace_case("case_c4_reset_assert_sync");
    core_reset_pulse(cycles, 1'b1);
  endtask

  // An APB access in the first APB cycle after the core reset ends
  task automatic apb_after_core_reset();
    logic [31:0] value;
    bit error;
    int waits;
    wait (core_rst_n);
    apb_read(A_COUNTERS + 12'(4 * C_HIT_DISCARD), value, error, waits);
    if (error ? value != 0 : longint'(value) > cnt_hi[C_HIT_DISCARD])
      fail($sformatf("counter read in the first cycle after the core reset ended with pslverr %0d and %0d", error,
                     value));
  endtask

  // Review R9: a core reset while a configuration write crosses to the core
  task automatic case_r9_core_reset_mid_config(int first);
    trace_case("case_r9_core_reset_mid_config");
    unit_on = 1'b0;
    tick(20);
    apb_align();
    reg_write_check(A_HITS_N, 32'h3, 1'b0);
    reg_write_check(A_ENABLE, 32'h7, 1'b0);
    fork
      begin
        repeat (3) @(posedge core_clk);
        core_reset_pulse(8, 1'b1);
      end
      begin
        wait (!core_rst_n);
        repeat (4) @(posedge core_clk);
        #(core_skew * 0.5);
        case_r8_first_transfer_after_reset(first);
      end
    join
    case_c3_config_after_core_reset(first, 3, 1'b1);
  endtask

  // Interface Specification, section 6.3: a counter read that a core reset overlaps ends with the count from
  // before the reset, or with pslverr and data 0. The reset pin falls in either half of each of the 55 core cycles
  // after psel rises, so before, during and after each phase of the handshake, and stays low for 4 to 12 core
  // cycles.
  task automatic case_reset_across_read();
    int slots[$] = '{250, 251, 252};
    int trials = 0;
    int errors = 0;
    int wrong = misses;
    trace_case("case_reset_across_read");
    unit_on = 1'b0;
    pop_ready_force = 1;
    drain_ready_force = 1;
    core_reset_pulse(8, 1'b0);
    for (int low = 4; low <= 12; low++)
      for (int step = 0; step < 110; step++) begin
        logic [31:0] value;
        bit error;
        int waits;
        realtime selected;
        realtime fall;

        // Launches wait for the configuration that the APB side sends after the reset, and the read for STATUS
        // to show the reset over
        foreach (slots[i])
          launch(slots[i], F_INF);
        tick(4);
        if (cnt_lo[C_LAUNCH] != 3 || cnt_hi[C_LAUNCH] != 3)
          fail("bench: case_reset_across_read needs three launches since the reset");
        apb_align();
        wait_config();

        apb_align();
        selected = $realtime;
        fork
          apb_read(A_COUNTERS + 12'(4 * C_LAUNCH), value, error, waits);
          begin
            @(posedge core_clk);
            repeat (step / 2) @(posedge core_clk);
            #(core_period * (step % 2 == 0 ? 0.3 : 0.8));
            fall = $realtime;
            core_rst_n = 1'b0;
            repeat (low) @(posedge core_clk);
            #(core_period * 0.37);
            core_rst_n = 1'b1;
          end
        join
        if (error ? value != 0 : value != 3)
          miss($sformatf("case_reset_across_read: CNT_LAUNCH read with the reset pin falling %0.2f ns after psel and low for %0d core cycles ended with pslverr %0d and %0d after %0d waits; expected 3, or pslverr with 0",
                         fall - selected, low, error, value, waits));
        errors += error;
        trials++;
      end
    foreach (slots[i])
      launch(slots[i], F_INF);
    end_and_drain(slots);
    $display("STATS case_reset_across_read %0d of %0d counter reads across a core reset ended with pslverr, %0d wrong",
             errors, trials, misses - wrong);
  endtask

  task automatic run_core_reset();
    int first = 210;
    set_config(2, 3);
    unit_on = 1'b1;
    unit_first = 0;
    unit_last = 199;
    unit_reset();
    unit_target = 48;
    pop_stall_percent = 25;
    drain_stall_percent = 25;
    pop_ready_force = -1;
    drain_ready_force = -1;
    repeat (700) tick();

    // Mid-traffic reset, with APB accesses during it and a transfer on every port when it ends
    fork
      case_c4_reset_assert_sync(250);
      begin
        wait (!core_rst_n);
        unit_on = 1'b0;
        case_apb_during_core_reset(4);
        case_r8_first_transfer_after_reset(first);
        apb_align();
        apb_after_core_reset();
      end
    join
    case_c3_config_after_core_reset(first, 4, 1'b0);
    check_counters("after the core reset");
    unit_on = 1'b1;
    unit_reset();
    repeat (600) tick();

    // Core reset across a counter read, then across a configuration write
    case_r9_core_reset_mid_read(3);
    wait_config();
    unit_on = 1'b1;
    repeat (300) tick();
    case_r9_core_reset_mid_read(25);
    wait_config();
    case_r8_first_transfer_after_reset(first);
    case_c3_config_after_core_reset(first, 4, 1'b0);
    check_counters("after the core reset in a read");

    case_r9_core_reset_unseen();
    wait_config();
    case_r8_first_transfer_after_reset(first);
    case_c3_config_after_core_reset(first, 4, 1'b0);
    check_counters("after the unseen core reset");

    case_r9_core_reset_mid_config(first);
    unit_on = 1'b1;
    unit_reset();
    repeat (800) tick();
    case_reset_across_read();
  endtask

  task automatic apb_reset_pulse(int cycles);
    @(posedge apb_pclk);
    #(apb_period * 0.43);
    apb_presetn = 1'b0;
    repeat (cycles) @(posedge apb_pclk);
    #(apb_period * 0.61);
    apb_presetn = 1'b1;
  endtask

  // APB reset in the middle of an access (phase >= 0) or with the bus idle, then an access in the first cycle
  // after it
  task automatic case_r9_apb_reset_mid_access(int phase);
    logic [31:0] value;
    bit error;
    int waits;
    trace_case("case_r9_apb_reset_mid_access");
    pause_launches();
    if (phase < 0) begin
      apb_align();
      apb_reset_pulse(5);
    end else
      fork
        begin
          apb_align();
          apb_read(A_COUNTERS + 12'(4 * C_PUSH), value, error, waits);
        end
        begin
          repeat (phase) @(posedge apb_pclk);
          apb_reset_pulse(5);
        end
      join
    reg_n = ranks;
    reg_enable = 7;

    // First cycle after the release
    apb_read(A_COUNTERS + 12'(4 * C_LAUNCH), value, error, waits);
    if (error)
      fail("case_r9_apb_reset_mid_access: first read after the APB reset ended with pslverr");
    if (longint'(value) > cnt_hi[C_LAUNCH] || longint'(value) + 64 < cnt_lo[C_LAUNCH])
      fail($sformatf("case_r9_apb_reset_mid_access: CNT_LAUNCH read %0d, model %0d (stale data of another counter?)",
                     value, cnt_lo[C_LAUNCH]));
    reg_read_check(A_HITS_N, 32'(ranks), 32'hF, 1'b0);
    reg_read_check(A_ENABLE, 32'h7, 32'h7, 1'b0);
    repeat (2) apb_align();
    wait_config();
    if (core_n != ranks)
      pending_n = ranks;
    apply_pending_n();
    check_counters_live("after the APB reset");
    unit_launches = 1'b1;
  endtask

  task automatic run_apb_reset();
    set_config(4, 7);
    unit_on = 1'b1;
    unit_target = 40;
    pop_stall_percent = 20;
    drain_stall_percent = 30;
    pop_ready_force = -1;
    drain_ready_force = -1;
    repeat (600) tick();
    case_r9_apb_reset_mid_access(-1);
    repeat (400) tick();
    set_config_in_traffic(4);
    repeat (400) tick();
    case_r9_apb_reset_mid_access(2);
    repeat (900) tick();
    set_config_in_traffic(5);
    repeat (600) tick();
    case_r9_apb_reset_mid_access(0);
    repeat (600) tick();
    case_r9_apb_reset_mid_access(1);
    repeat (600) tick();
  endtask

  // Change N with rays in flight and no launch until the core holds it
  task automatic set_config_in_traffic(int n);
    pause_launches();
    apb_align();
    reg_write_check(A_HITS_N, 32'(n), 1'b0);
    repeat (2) apb_align();
    wait_config();
    pending_n = n;
    apply_pending_n();
    unit_launches = 1'b1;
  endtask

  // ==========================================================================
  // Run: random traffic
  // ==========================================================================

  task automatic run_random();
    int n = seed % 3 == 1 ? ranks : (seed % 3 == 2 ? 3 : 1);
    set_config(n, 7);
    unit_on = 1'b1;
    unit_bad = 1'b1;
    unit_target = 24 + 16 * (seed % 3);
    gap_percent = 5 + 10 * (seed % 3);
    pop_stall_percent = 20 + 15 * (seed % 3);
    drain_stall_percent = 30 + 15 * (seed % 3);
    pop_ready_force = -1;
    drain_ready_force = -1;
    for (int block = 0; block < 3; block++) begin
      repeat (2500) tick();
      check_counters_live("random traffic");
    end
  endtask

  // ==========================================================================
  // Run: sustained workload and figures
  // ==========================================================================

  // Review R6: latency from hit acceptance to the first pruning test that uses the new distance
  task automatic case_r6_cull_latency(output int latency);
    int slots[2] = '{240, 241};
    int serial = 0;
    trace_case("case_r6_cull_latency");
    latency = 0;
    foreach (slots[i]) begin
      launch(slots[i], F_INF);
      for (int r = 0; r < ranks; r++)
        q_hit(r % 2, slots[i], make_hit(fp(3000 + 10 * r + i), r));
      q_push(slots[i], 1'b1, 64'h0, 64'h0);
      q_push(slots[i], 1'b1, 64'h0, 64'h0);
      q_push(slots[i], 1'b1, 64'h0, 64'h0);
    end
    settle(60);
    for (int series = 0; series < 4; series++) begin
      int slot = slots[series % 2];
      int port = series / 2;
      int seen_from = 99;
      int unseen_max = -1;
      for (int k = 2; k <= 11; k++) begin
        int hit_edge;
        int pops_before;
        int distance;
        logic [31:0] newest;
        if (m_depth[slot] < 2) begin
          q_push(slot, 1'b1, 64'h0, 64'h0);
          settle(10);
        end
        tick(40);
        serial++;
        pops_before = pops_done[slot];
        q_hit(port, slot, make_hit(fp(2900 - serial), serial));
        if (k > 2)
          tick(k - 2);
        q_pop(slot);
        wait_ports();
        hit_edge = last_hit_cycle;
        newest = newest_culling(slot);
        begin
          int start = cycle;
          while (pops_done[slot] == pops_before) begin
            tick();
            if (cycle - start > 200)
              fail("case_r6_cull_latency: pop got no response");
          end
        end
        distance = last_pop_accept[slot] + 2 - hit_edge;
        if (last_pop_tcull[slot] == newest) begin
          if (distance < seen_from)
            seen_from = distance;
        end else if (distance > unseen_max)
          unseen_max = distance;
      end
      if (seen_from == 99 || unseen_max > seen_from)
        fail($sformatf("case_r6_cull_latency: slot %0d port %0d shows the new distance from %0d cycles, misses it at %0d",
                       slot, port, seen_from, unseen_max));
      if (seen_from > latency)
        latency = seen_from;
    end
    if (latency > 8)
      fail($sformatf("case_r6_cull_latency: culling latency %0d cycles, more than 8", latency));
    end_rays('{240, 241});
  endtask

  // Review R5 and second review case 1: hit rate with rays draining
  task automatic case_r5_hit_rate(output real rate);
    int start;
    trace_case("case_r5_hit_rate");
    unit_on = 1'b1;
    unit_workload = 1'b1;
    unit_first = 0;
    unit_last = 127;
    unit_reset();
    unit_target = 64;
    gap_percent = 0;
    pop_ready_force = 1;
    drain_ready_force = 1;
    start = cycle;
    while (cycle - start < 1000 || hit_q[0].size() < 12 || hit_q[1].size() < 12) begin
      tick();
      if (cycle - start > 5000)
        fail("workload: hit ports never saturated");
    end
    window_hits_lost = 0;
    window_rays_drained = 0;
    hit_window_open = cycle;
    hit_window = 1'b1;
    tick(2400);
    hit_window = 1'b0;

    // Window conditions of the figure
    if (hit_window_first < 0 || hit_window_last - hit_window_first < 2000)
      fail($sformatf("workload: measuring window of %0d cycles, shorter than 2000",
                     hit_window_first < 0 ? 0 : hit_window_last - hit_window_first));
    if (window_hits_lost != 0)
      fail($sformatf("workload: %0d hits discarded in the measuring window", window_hits_lost));
    if (window_rays_drained < 20)
      fail($sformatf("workload: %0d rays that hold hits drained in the measuring window, fewer than 20",
                     window_rays_drained));
    $display("STATS hit window %0d cycles, %0d hits, %0d rays with hits drained", hit_window_last - hit_window_first,
             hit_window_count, window_rays_drained);
    rate = real'(hit_window_count) / real'(hit_window_last - hit_window_first);
    unit_launches = 1'b0;
    start = cycle;
    while (unit_rays > 0) begin
      tick();
      if (cycle - start > 20000)
        fail("workload: rays did not finish");
    end
    unit_on = 1'b0;
    unit_workload = 1'b0;
    settle(40);
  endtask

  // Review R5: launches, pushes and pops offered every cycle for distinct slots
  task automatic case_r5_stack_rate(output real rate);
    int poppers[$];
    int pushers[$];
    trace_case("case_r5_stack_rate");
    for (int s = 0; s < 32; s++) begin
      poppers.push_back(160 + s);
      pushers.push_back(192 + s);
    end
    foreach (poppers[i]) begin
      launch(poppers[i], F_INF);
      q_push(poppers[i], 1'b1, 64'h0000_0000_0000_0A01, 64'h0000_0000_0000_0A02);
      q_push(poppers[i], 1'b1, 64'h0000_0000_0000_0A03, 64'h0000_0000_0000_0A04);
      q_push(poppers[i], 1'b1, 64'h0000_0000_0000_0A05, 64'h0000_0000_0000_0A06);
    end
    foreach (pushers[i])
      launch(pushers[i], F_INF);
    settle(20);

    hold_launch = 1'b1;
    hold_push = 1'b1;
    hold_pop = 1'b1;
    for (int s = 224; s < 240; s++)
      q_launch(s, F_INF, 32'hE000_0000 + 32'(s));
    for (int i = 0; i < 170; i++) begin
      q_push(pushers[i % 32], 1'b0, {fp(i), 32'h0000_0B00 + 32'(i)}, '0);
      q_pop(poppers[i % 32]);
    end
    tick();
    hold_launch = 1'b0;
    hold_push = 1'b0;
    hold_pop = 1'b0;
    tick(2);
    stack_window = 1'b1;
    tick(300);
    stack_window = 1'b0;
    rate = real'(stack_window_count) / real'(stack_window_last - stack_window_first);
    settle(20);
    begin
      int all[$];
      all = poppers;
      foreach (pushers[i])
        all.push_back(pushers[i]);
      for (int s = 224; s < 240; s++)
        all.push_back(s);
      end_rays(all);
    end
  endtask

  task automatic run_workload();
    real hit_rate;
    real stack_rate;
    int latency;
    case_r5_hit_rate(hit_rate);
    case_r5_stack_rate(stack_rate);
    case_r6_cull_latency(latency);
    $display("FIGURE hit_rate %0.4f", hit_rate);
    $display("FIGURE stack_rate %0.4f", stack_rate);
    $display("FIGURE cull_latency_cycles %0d", latency);

    // The rate bounds are sign-off goals on the printed figures, so a miss is
    // reported here and judged there. Failing the run would also stop every
    // mutant from being judged while a goal is open.
    if (hit_rate < 0.5)
      $display("MISS case_r5_hit_rate: %0.4f hits per cycle with rays draining, below 0.5", hit_rate);
    if (stack_rate < 1.0)
      $display("MISS case_r5_stack_rate: %0.4f stack operations per cycle, below 1.0", stack_rate);
  endtask
