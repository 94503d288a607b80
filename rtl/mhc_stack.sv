// ============================================================================
// mhc_stack.sv  Traversal stacks, push, pop and pruning
// ============================================================================

module mhc_stack (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // Push port
  input  logic        push_valid,
  output logic        push_ready,
  input  logic [7:0]  push_slot,
  input  logic        push_double,
  input  logic [63:0] push_entry0,
  input  logic [63:0] push_entry1,

  // Pop request port
  input  logic        pop_req_valid,
  output logic        pop_req_ready,
  input  logic [7:0]  pop_req_slot,

  // Pop response port
  output logic        pop_valid,
  input  logic        pop_ready,
  output logic [7:0]  pop_slot,
  output logic [31:0] pop_node,
  output logic [31:0] pop_tcull,
  output logic        pop_empty,

  // Launch
  input  logic        launch_in_flight,
  input  logic        launch_pending,
  input  logic        launch_blocked,
  input  logic [7:0]  launch_slot,
  output logic        launch_take,
  input  logic        launch_executing,
  input  logic        launch_start,
  input  logic [31:0] launch_root,

  // Culling store read
  output logic        cull_read,
  output logic [7:0]  cull_read_slot,
  input  logic [31:0] cull_distance,

  input  logic        prune_enable,

  // Status
  output logic [7:0]  stage_lookup_slot,
  input  logic [1:0]  stage_lookup_state,
  input  logic [3:0]  stage_lookup_depth,
  output logic [7:0]  test_lookup_slot,
  input  logic [1:0]  test_lookup_state,
  input  logic [3:0]  test_lookup_depth,
  output logic        stack_write,
  output logic        stack_launch,
  output logic [7:0]  stack_slot,
  output logic [3:0]  stack_depth,
  output logic        stack_overflow,
  output logic        pop_write,
  output logic [7:0]  pop_write_slot,
  output logic [3:0]  pop_write_depth,
  output logic        pop_write_finish,

  // Events
  output logic        event_push,
  output logic        event_push_overflow,
  output logic        event_pop,
  output logic        event_pop_empty,
  output logic [1:0]  event_discard,
  output logic [3:0]  event_pruned
);

  localparam logic [1:0] ACTIVE         = 2'b01;
  localparam int         RESPONSE_DEPTH = 5;

  // Push buffer
  logic              push_ready_q;
  logic [1:0]        push_entry_valid_q;
  logic [1:0][7:0]   push_entry_slot;
  logic [1:0]        push_entry_double;
  logic [1:0][63:0]  push_entry0_data;
  logic [1:0][63:0]  push_entry1_data;
  logic              push_write_pointer_q;
  logic              push_read_pointer_q;
  (* keep *) logic   push_head_pointer_q;
  logic              push_accept;
  logic [1:0]        push_fill_next;
  logic              push_head_valid;
  logic [7:0]        push_head_slot;

  // Pop request buffer
  logic              pop_req_ready_q;
  logic [1:0]        pop_entry_valid_q;
  logic [1:0][7:0]   pop_entry_slot_q;
  logic              pop_write_pointer_q;
  logic              pop_read_pointer_q;
  logic              pop_accept;
  logic [1:0]        pop_fill_next;
  logic [2:0]        pops_in_flight_q;
  logic [2:0]        pops_in_flight_next;
  logic              pop_head_valid;
  logic [7:0]        pop_head_slot;

  // Stage L, arbitration and lookup
  logic              last_was_push_q;
  logic              launch_first;
  logic              push_eligible;
  logic              pop_eligible;
  logic              pop_waiting;
  logic              push_queued_for_pop;
  logic              stage_push;

  // Stage X, the staged push
  logic              push_stage_valid_q;
  logic [7:0]        push_stage_slot_q;
  logic              push_stage_active_q;
  logic [3:0]        push_stage_depth_q;
  logic              push_stage_double_q;
  logic [63:0]       push_stage_entry0_q;
  logic [63:0]       push_stage_entry1_q;
  logic              push_stage_clk;
  logic              executing;
  logic [7:0]        executing_slot;
  logic              place0;
  logic              place1;
  logic [3:0]        entry1_depth;
  logic              overflow;
  logic [3:0]        depth_after_push;
  logic              push_write;
  logic              pop_go;

  // Banks
  logic [7:0]        bank_address;
  logic [7:0]        bank_enable;
  logic [7:0]        bank_write;
  logic [7:0][63:0]  bank_write_data;
  logic [7:0][63:0]  bank_read_data;

  // Pruning test, stage 1 compares on the bank and store outputs
  logic              test_valid_q;
  logic [7:0]        test_slot_q;
  logic [7:0]        test_in_range_q;
  logic [7:0][31:0]  test_node_q;
  logic [31:0]       test_tcull_q;
  logic              test_active_q;
  logic [3:0]        test_depth_q;
  logic              test_clk;
  logic [7:0]        in_range;
  logic [7:0][31:0]  entry_node;

  // Stage 2 applies the depth and picks the top entry
  logic              pick_valid_q;
  logic [7:0]        pick_slot_q;
  logic              pick_active;
  logic [3:0]        pick_depth;
  logic              pick_forward;
  logic              pick_forward_older;
  logic [7:0]        qualify;
  logic              found;
  logic [2:0]        top;
  logic [31:0]       top_node;
  logic [3:0]        pruned;
  logic [31:0]       result_node;
  logic              result_empty;

  // Pop results, written to the status table on the next edge, the state and
  // depth kept one more cycle for forwarding
  logic              result_write_q;
  logic [7:0]        result_slot_q;
  logic [3:0]        result_depth_q;
  logic              result_finish_q;
  logic [3:0]        older_depth_q;
  logic              older_finish_q;

  // Response buffer, entry 0 drives the port
  logic [RESPONSE_DEPTH-1:0]        response_valid_q;
  logic [RESPONSE_DEPTH-1:0][7:0]   response_slot;
  logic [RESPONSE_DEPTH-1:0][31:0]  response_node;
  logic [RESPONSE_DEPTH-1:0][31:0]  response_tcull;
  logic [RESPONSE_DEPTH-1:0]        response_empty;
  logic [RESPONSE_DEPTH-1:0]        shifted_valid;
  logic [RESPONSE_DEPTH-1:0]        response_place;
  logic                             response_take;

  // --------------------------------------------------------------------------
  // Push buffer
  // --------------------------------------------------------------------------
  assign push_accept    = push_valid && push_ready_q;
  assign push_fill_next = 2'(push_entry_valid_q[0]) + 2'(push_entry_valid_q[1]) +
                          2'(push_accept) - 2'(stage_push);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      push_ready_q         <= 1'b1;
      push_entry_valid_q   <= 2'b00;
      push_write_pointer_q <= 1'b0;
      push_read_pointer_q  <= 1'b0;
      push_head_pointer_q  <= 1'b0;
    end else begin
      push_ready_q <= push_fill_next != 2'd2;
      if (stage_push) begin
        push_entry_valid_q[push_read_pointer_q] <= 1'b0;
        push_read_pointer_q                     <= !push_read_pointer_q;
        push_head_pointer_q                     <= !push_head_pointer_q;
      end
      if (push_accept) begin
        push_entry_valid_q[push_write_pointer_q] <= 1'b1;
        push_write_pointer_q                     <= !push_write_pointer_q;
      end
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_push_entry
    logic        entry_clk;
    logic [7:0]  slot_q;
    logic        double_q;
    logic [63:0] entry0_q;
    logic [63:0] entry1_q;

    mhc_clock_gate u_gate (
      .clk       (clk),
      .enable    ((push_accept && push_write_pointer_q == 1'(entry)) || !reset_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      slot_q   <= push_slot;
      double_q <= push_double;
      entry0_q <= push_entry0;
      entry1_q <= push_entry1;
    end

    assign push_entry_slot[entry]   = slot_q;
    assign push_entry_double[entry] = double_q;
    assign push_entry0_data[entry]  = entry0_q;
    assign push_entry1_data[entry]  = entry1_q;
  end

  // The head pointer is a copy of the read pointer for the head's slot and
  // valid bit, which start the stage L lookup. The read pointer selects the
  // entry data of the staged push and spreads over the push buffer.
  assign push_ready      = push_ready_q && reset_n;
  assign push_head_valid = push_entry_valid_q[push_head_pointer_q];
  assign push_head_slot  = push_entry_slot[push_head_pointer_q];

  // --------------------------------------------------------------------------
  // Pop request buffer and response credit
  // --------------------------------------------------------------------------
  assign pop_accept          = pop_req_valid && pop_req_ready_q;
  assign pop_fill_next       = 2'(pop_entry_valid_q[0]) + 2'(pop_entry_valid_q[1]) +
                               2'(pop_accept) - 2'(pop_go);
  assign response_take       = response_valid_q[0] && pop_ready;
  assign pops_in_flight_next = pops_in_flight_q + 3'(pop_accept) - 3'(response_take);

  // A pop is taken only when the response buffer has room for it and every
  // pop already in flight, because the bank read and the result register
  // cannot be stalled. Five entries cover the round trip at one pop a cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pop_req_ready_q     <= 1'b1;
      pop_entry_valid_q   <= 2'b00;
      pop_write_pointer_q <= 1'b0;
      pop_read_pointer_q  <= 1'b0;
      pops_in_flight_q    <= 3'd0;
    end else begin
      pop_req_ready_q  <= pop_fill_next != 2'd2 &&
                          pops_in_flight_next != 3'(RESPONSE_DEPTH);
      pops_in_flight_q <= pops_in_flight_next;
      if (pop_go) begin
        pop_entry_valid_q[pop_read_pointer_q] <= 1'b0;
        pop_read_pointer_q                    <= !pop_read_pointer_q;
      end
      if (pop_accept) begin
        pop_entry_valid_q[pop_write_pointer_q] <= 1'b1;
        pop_write_pointer_q                    <= !pop_write_pointer_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop_accept)
      pop_entry_slot_q[pop_write_pointer_q] <= pop_req_slot;
  end

  assign pop_req_ready  = pop_req_ready_q && reset_n;
  assign pop_head_valid = pop_entry_valid_q[pop_read_pointer_q];
  assign pop_head_slot  = pop_entry_slot_q[pop_read_pointer_q];

  // --------------------------------------------------------------------------
  // Stage L, pushes and launches are chosen and looked up a cycle ahead
  // --------------------------------------------------------------------------
  // The lookup misses the status writes of the next edge, so an operation for
  // a slot written there by the executing push or launch, or written later by
  // a pop still in its test or pick stage or in its result, waits.
  assign executing      = push_stage_valid_q || launch_executing;
  assign executing_slot = launch_executing ? launch_slot : push_stage_slot_q;

  // A pop waits for the pushes and the launch of its slot that were accepted
  // before it, and a push waits for the launch
  assign push_queued_for_pop = (push_entry_valid_q[0] && push_entry_slot[0] == pop_head_slot) ||
                               (push_entry_valid_q[1] && push_entry_slot[1] == pop_head_slot) ||
                               (launch_in_flight && launch_slot == pop_head_slot);

  assign launch_first  = launch_pending && !launch_blocked;
  assign push_eligible = push_head_valid &&
                         !(launch_in_flight && launch_slot == push_head_slot) &&
                         !(executing && executing_slot == push_head_slot) &&
                         !(test_valid_q && test_slot_q == push_head_slot) &&
                         !(pick_valid_q && pick_slot_q == push_head_slot) &&
                         !(result_write_q && result_slot_q == push_head_slot);
  assign pop_eligible  = pop_head_valid && !push_queued_for_pop;
  assign pop_waiting   = pop_eligible && !pop_go;

  // A pending launch goes first, then pushes and pops take turns
  assign launch_take = launch_first &&
                       !(executing && executing_slot == launch_slot) &&
                       !(test_valid_q && test_slot_q == launch_slot) &&
                       !(pick_valid_q && pick_slot_q == launch_slot) &&
                       !(result_write_q && result_slot_q == launch_slot);
  assign stage_push  = !launch_first && push_eligible && (!pop_waiting || !last_was_push_q);

  assign stage_lookup_slot = launch_first ? launch_slot : push_head_slot;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_was_push_q    <= 1'b0;
      push_stage_valid_q <= 1'b0;
    end else begin
      push_stage_valid_q <= stage_push;
      if (stage_push)
        last_was_push_q <= 1'b1;
      else if (pop_go)
        last_was_push_q <= 1'b0;
    end
  end

  mhc_clock_gate u_push_stage_gate (
    .clk       (clk),
    .enable    (stage_push || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (push_stage_clk)
  );

  always_ff @(posedge push_stage_clk) begin
    push_stage_slot_q   <= push_head_slot;
    push_stage_active_q <= stage_lookup_state == ACTIVE;
    push_stage_depth_q  <= stage_lookup_depth;
    push_stage_double_q <= push_entry_double[push_read_pointer_q];
    push_stage_entry0_q <= push_entry0_data[push_read_pointer_q];
    push_stage_entry1_q <= push_entry1_data[push_read_pointer_q];
  end

  // --------------------------------------------------------------------------
  // Stage X, banks and status
  // --------------------------------------------------------------------------
  // When only one depth is free, entry 1 takes it because it pops first
  assign place0       = push_stage_depth_q < 4'd8 && (!push_stage_double_q || push_stage_depth_q < 4'd7);
  assign place1       = push_stage_double_q && push_stage_depth_q < 4'd8;
  assign entry1_depth = push_stage_depth_q == 4'd7 ? 4'd7 : push_stage_depth_q + 4'd1;
  assign overflow     = push_stage_depth_q >= 4'd8 || (push_stage_double_q && push_stage_depth_q == 4'd7);

  assign depth_after_push = overflow            ? 4'd8                      :
                            push_stage_double_q ? push_stage_depth_q + 4'd2 :
                                                  push_stage_depth_q + 4'd1;

  assign push_write = push_stage_valid_q && push_stage_active_q;

  assign stack_write    = launch_start || push_write;
  assign stack_launch   = launch_executing;
  assign stack_slot     = executing_slot;
  assign stack_depth    = launch_executing ? 4'd1 : depth_after_push;
  assign stack_overflow = overflow;

  // A pop reads the banks on edges that no push or launch uses
  assign pop_go       = pop_eligible && !executing;
  assign bank_address = executing ? executing_slot : pop_head_slot;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic write_entry0;
    logic write_entry1;
    logic write_root;

    assign write_entry0 = push_write && place0 && push_stage_depth_q == 4'(bank);
    assign write_entry1 = push_write && place1 && entry1_depth == 4'(bank);

    if (bank == 0) begin : g_root
      assign write_root = launch_start;
    end else begin : g_upper
      assign write_root = 1'b0;
    end

    assign bank_write[bank]      = write_entry0 || write_entry1 || write_root;
    assign bank_enable[bank]     = bank_write[bank] || pop_go;
    assign bank_write_data[bank] = launch_executing ? {32'd0, launch_root} :
                                   write_entry1     ? push_stage_entry1_q  :
                                                      push_stage_entry0_q;

    mhc_ram_stack u_bank (
      .clk          (clk),
      .chip_enable  (bank_enable[bank]),
      .write_enable (bank_write[bank]),
      .address      (bank_address),
      .write_data   (bank_write_data[bank]),
      .read_data    (bank_read_data[bank])
    );
  end

  assign cull_read      = pop_go;
  assign cull_read_slot = pop_head_slot;

  // --------------------------------------------------------------------------
  // Pruning test, stage 1 on the bank and store outputs
  // --------------------------------------------------------------------------
  // The distance compare is the test of the pop contract, registered on the
  // edge after the bank read. A negative entry distance counts as zero.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      test_valid_q <= 1'b0;
      pick_valid_q <= 1'b0;
    end else begin
      test_valid_q <= pop_go;
      pick_valid_q <= test_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_go)
      test_slot_q <= pop_head_slot;
    if (test_valid_q)
      pick_slot_q <= test_slot_q;
  end

  for (genvar level = 0; level < 8; level++) begin : g_level
    logic [31:0] entry_distance;

    assign entry_distance    = bank_read_data[level][63] ? 32'd0 : bank_read_data[level][63:32];
    assign in_range[level]   = !prune_enable || entry_distance <= cull_distance;
    assign entry_node[level] = bank_read_data[level][31:0];
  end

  mhc_clock_gate u_test_gate (
    .clk       (clk),
    .enable    (test_valid_q || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (test_clk)
  );

  // The state and depth are looked up beside the bank read
  assign test_lookup_slot = test_slot_q;

  always_ff @(posedge test_clk) begin
    test_in_range_q <= in_range;
    test_tcull_q    <= cull_distance;
    test_node_q     <= entry_node;
    test_active_q   <= test_lookup_state == ACTIVE;
    test_depth_q    <= test_lookup_depth;
  end

  // --------------------------------------------------------------------------
  // Pruning test, stage 2 picks the entry
  // --------------------------------------------------------------------------
  // The lookup missed the results of the two pops before this one, which
  // reach the table on this edge and the next, so they are forwarded. The
  // slot matches are registered on the test edge.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pick_forward       <= 1'b0;
      pick_forward_older <= 1'b0;
    end else begin
      pick_forward       <= pick_valid_q && pick_active && pick_slot_q == test_slot_q;
      pick_forward_older <= result_write_q && result_slot_q == test_slot_q;
    end
  end

  assign pick_active = pick_forward       ? !result_finish_q :
                       pick_forward_older ? !older_finish_q  :
                                            test_active_q;
  assign pick_depth  = pick_forward       ? result_depth_q   :
                       pick_forward_older ? older_depth_q    :
                                            test_depth_q;

  always_comb begin
    found = 1'b0;
    top   = 3'd0;
    for (int level = 0; level < 8; level++) begin
      qualify[level] = test_in_range_q[level] && 4'(level) < pick_depth;
      if (qualify[level]) begin
        found = 1'b1;
        top   = 3'(level);
      end
    end
  end

  assign top_node = test_node_q[top];

  assign pruned = !pick_active ? 4'd0                         :
                  found        ? pick_depth - 4'd1 - 4'(top) :
                                 pick_depth;

  assign result_node  = pick_active && found ? top_node : 32'd0;
  assign result_empty = !pick_active || !found;

  always_ff @(posedge clk) begin
    if (!reset_n)
      result_write_q <= 1'b0;
    else
      result_write_q <= pick_valid_q && pick_active;
  end

  always_ff @(posedge clk) begin
    if (pick_valid_q) begin
      result_slot_q   <= pick_slot_q;
      result_depth_q  <= found ? 4'(top) : 4'd0;
      result_finish_q <= !found;
    end
    older_depth_q  <= result_depth_q;
    older_finish_q <= result_finish_q;
  end

  assign pop_write        = result_write_q;
  assign pop_write_slot   = result_slot_q;
  assign pop_write_depth  = result_depth_q;
  assign pop_write_finish = result_finish_q;

  // --------------------------------------------------------------------------
  // Response buffer
  // --------------------------------------------------------------------------
  // New responses join behind the last valid entry after the shift
  assign shifted_valid  = response_take ? response_valid_q >> 1 : response_valid_q;
  assign response_place = pick_valid_q ? ~shifted_valid & {shifted_valid[RESPONSE_DEPTH-2:0], 1'b1} : '0;

  always_ff @(posedge clk) begin
    if (!reset_n)
      response_valid_q <= '0;
    else
      response_valid_q <= shifted_valid | response_place;
  end

  for (genvar i = 0; i < RESPONSE_DEPTH; i++) begin : g_response
    logic        entry_clk;
    logic [7:0]  slot_q;
    logic [31:0] node_q;
    logic [31:0] tcull_q;
    logic        empty_q;
    logic [7:0]  shift_slot;
    logic [31:0] shift_node;
    logic [31:0] shift_tcull;
    logic        shift_empty;

    if (i < RESPONSE_DEPTH - 1) begin : g_shift
      assign shift_slot  = response_slot[i+1];
      assign shift_node  = response_node[i+1];
      assign shift_tcull = response_tcull[i+1];
      assign shift_empty = response_empty[i+1];
    end else begin : g_last
      assign shift_slot  = response_slot[i];
      assign shift_node  = response_node[i];
      assign shift_tcull = response_tcull[i];
      assign shift_empty = response_empty[i];
    end

    mhc_clock_gate u_gate (
      .clk       (clk),
      .enable    (response_place[i] || response_take || !reset_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (response_place[i]) begin
        slot_q  <= pick_slot_q;
        node_q  <= result_node;
        tcull_q <= test_tcull_q;
      end else begin
        slot_q  <= shift_slot;
        node_q  <= shift_node;
        tcull_q <= shift_tcull;
      end
    end

    // pop_empty is a control output, so its flag is cleared with the domain
    always_ff @(posedge entry_clk) begin
      if (!reset_n)
        empty_q <= 1'b0;
      else if (response_place[i])
        empty_q <= result_empty;
      else
        empty_q <= shift_empty;
    end

    assign response_slot[i]  = slot_q;
    assign response_node[i]  = node_q;
    assign response_tcull[i] = tcull_q;
    assign response_empty[i] = empty_q;
  end

  assign pop_valid = response_valid_q[0] && reset_n;
  assign pop_slot  = response_slot[0];
  assign pop_node  = response_node[0];
  assign pop_tcull = response_tcull[0];
  assign pop_empty = response_empty[0];

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------
  assign event_push          = push_write;
  assign event_push_overflow = push_write && overflow;
  assign event_pop           = pick_valid_q && pick_active && found;
  assign event_pop_empty     = pick_valid_q && pick_active && !found;
  assign event_discard       = 2'(push_stage_valid_q && !push_stage_active_q) +
                               2'(pick_valid_q && !pick_active);
  assign event_pruned        = pick_valid_q ? pruned : 4'd0;

endmodule
