// ============================================================================
// mhc_hit_intake.sv  Hit ports, skid buffers and insertion arbiter
// ============================================================================

module mhc_hit_intake (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // Hit ports
  input  logic         hit0_valid,
  output logic         hit0_ready,
  input  logic [7:0]   hit0_slot,
  input  logic [127:0] hit0_record,
  input  logic         hit1_valid,
  output logic         hit1_ready,
  input  logic [7:0]   hit1_slot,
  input  logic [127:0] hit1_record,

  input  logic         collect_enable,

  // Launch not yet in the status table
  input  logic         launch_in_flight,
  input  logic [7:0]   launch_slot,
  input  logic         launch_slot_idle,

  // Status write of the next edge that ends a ray's hits
  input  logic         closing_valid,
  input  logic [7:0]   closing_slot,

  // Status lookups of both heads
  output logic [15:0]  lookup_slot,
  input  logic [1:0]   lookup_open,
  input  logic [1:0]   lookup_empty,

  // Insertion pipeline
  input  logic         grant_edge,
  input  logic         read_pending_valid,
  input  logic [7:0]   read_pending_slot,
  input  logic         write_pending_valid,
  input  logic [7:0]   write_pending_slot,
  output logic         insert_grant,
  output logic [7:0]   insert_slot,
  output logic [127:0] insert_record,
  output logic         read_enable,
  output logic [7:0]   read_slot,

  // Drain reads
  input  logic         drain_request,
  input  logic         drain_urgent,
  input  logic         drain_needs_read,
  input  logic [7:0]   drain_slot,
  output logic         drain_grant,

  // Events
  output logic         event_discard,
  output logic [1:0]   event_bad
);

  logic [1:0]        port_valid;
  logic [1:0][7:0]   port_slot;
  logic [1:0][127:0] port_record;
  logic [1:0]        port_ready;

  logic [1:0]        head_valid;
  logic [1:0][7:0]   head_slot;
  logic [1:0][127:0] head_record;
  logic [1:0]        head_bad;
  logic [1:0]        release_head;
  logic [1:0]        drain_match;

  logic              prefer_port1_q;
  logic [5:0]        next_stamp_q;
  logic [1:0]        accepted;
  logic [1:0][5:0]   arrival_stamp;
  logic [1:0][5:0]   head_stamp;
  logic [5:0]        stamp_gap;
  logic [1:0]        head_open;

  // Head checks made on the cycle before a grant edge
  logic [1:0]        checked_q;
  logic [1:0]        checked_bad_q;
  logic [1:0]        checked_open_q;
  logic [1:0]        checked_empty_q;
  logic              port1_older_q;

  // Saving a read for a waiting drain
  logic [2:0]        defer_q;
  logic [1:0]        behind_matches;
  logic              steer_wanted;
  logic              steer;
  logic              steer_port1;

  logic [1:0]        usable;
  logic              pick_valid;
  logic              pick_port1;
  logic [7:0]        pick_slot;
  logic [127:0]      pick_record;
  logic [1:0]        picked;
  logic [1:0]        port_discard;
  logic [1:0]        port_empty;
  logic [1:0]        port_unused;
  logic [1:0]        port_insert;
  logic [1:0]        drop_bad;
  logic              discard;
  logic              insert_ok;
  logic              read_unused;
  logic              drain_blocked;
  logic              drain_open;
  logic              drain_forced;
  logic              drain_read;

  assign port_valid  = {hit1_valid, hit0_valid};
  assign port_slot   = {hit1_slot, hit0_slot};
  assign port_record = {hit1_record, hit0_record};
  assign hit0_ready  = port_ready[0] && reset_n;
  assign hit1_ready  = port_ready[1] && reset_n;

  // --------------------------------------------------------------------------
  // Two-entry skid buffers
  // --------------------------------------------------------------------------
  for (genvar port = 0; port < 2; port++) begin : g_port
    logic                  ready_q;
    logic [1:0]            entry_valid_q;
    logic [1:0][7:0]       entry_slot;
    logic [1:0][127:0]     entry_record;
    logic [1:0][5:0]       entry_stamp;
    logic                  write_pointer_q;
    logic                  read_pointer_q;
    logic                  accept;
    logic [1:0]            fill;
    logic [1:0]            fill_next;
    logic [31:0]           distance;
    logic                  negative;
    logic                  not_a_number;

    assign accept    = port_valid[port] && ready_q;
    assign fill      = 2'(entry_valid_q[0]) + 2'(entry_valid_q[1]);
    assign fill_next = fill + 2'(accept) - 2'(release_head[port]);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        ready_q         <= 1'b1;
        entry_valid_q   <= 2'b00;
        write_pointer_q <= 1'b0;
        read_pointer_q  <= 1'b0;
      end else begin
        ready_q <= fill_next != 2'd2;
        if (release_head[port]) begin
          entry_valid_q[read_pointer_q] <= 1'b0;
          read_pointer_q                <= !read_pointer_q;
        end
        if (accept) begin
          entry_valid_q[write_pointer_q] <= 1'b1;
          write_pointer_q                <= !write_pointer_q;
        end
      end
    end

    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
      logic         entry_clk;
      logic [7:0]   slot_q;
      logic [127:0] record_q;
      logic [5:0]   stamp_q;

      mhc_clock_gate u_gate (
        .clk       (clk),
        .enable    ((accept && write_pointer_q == 1'(entry)) || !reset_n),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        slot_q   <= port_slot[port];
        record_q <= port_record[port];
        stamp_q  <= arrival_stamp[port];
      end

      assign entry_slot[entry]   = slot_q;
      assign entry_record[entry] = record_q;
      assign entry_stamp[entry]  = stamp_q;
    end

    assign accepted[port]    = accept;
    assign port_ready[port]  = ready_q;
    assign head_stamp[port]  = entry_stamp[read_pointer_q];
    assign head_valid[port]  = entry_valid_q[read_pointer_q];
    assign head_slot[port]   = entry_slot[read_pointer_q];
    assign head_record[port] = entry_record[read_pointer_q];

    // Distance check, -0.0 passes and is cleared on the way out
    assign distance       = head_record[port][31:0];
    assign negative       = distance[31] && distance[30:0] != 31'd0;
    assign not_a_number   = distance[30:23] == 8'hff && distance[22:0] != 23'd0;
    assign head_bad[port] = negative || not_a_number;

    // The check is registered on the edge that may write the slot's state,
    // so it takes the state after that edge. A ray whose drain read was just
    // granted becomes draining there. A hit may follow its launch before the
    // ray shows as active, but only a launch to an idle slot will start one.
    assign lookup_slot[8*port +: 8] = head_slot[port];
    assign head_open[port]          = (lookup_open[port] &&
                                       !(closing_valid && closing_slot == head_slot[port])) ||
                                      (launch_in_flight && launch_slot_idle &&
                                       launch_slot == head_slot[port]);

    assign drain_match[port] = (entry_valid_q[0] && entry_slot[0] == drain_slot) ||
                               (entry_valid_q[1] && entry_slot[1] == drain_slot);

    // The entry behind the head holds a hit for the other port's head slot
    assign behind_matches[port] = entry_valid_q[!read_pointer_q] &&
                                  entry_slot[!read_pointer_q] == head_slot[1-port];
  end

  // --------------------------------------------------------------------------
  // Arrival order
  // --------------------------------------------------------------------------
  // Hits are inserted oldest first, so ties keep their acceptance order. Hits
  // accepted on one edge take turns. A head waits at most a few grant edges,
  // in which far fewer than 32 hits arrive, so the stamps never wrap past
  // each other.
  assign arrival_stamp[0] = next_stamp_q + 6'(accepted[1] && prefer_port1_q);
  assign arrival_stamp[1] = next_stamp_q + 6'(accepted[0] && !prefer_port1_q);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_stamp_q   <= 6'd0;
      prefer_port1_q <= 1'b0;
    end else begin
      next_stamp_q <= next_stamp_q + 6'(accepted[0]) + 6'(accepted[1]);
      if (&accepted)
        prefer_port1_q <= !prefer_port1_q;
    end
  end

  // --------------------------------------------------------------------------
  // Head checks
  // --------------------------------------------------------------------------
  // Heads are looked up and compared on the cycle before each grant edge and
  // the results registered. A head only leaves on a grant edge, so the checks
  // still hold at the grant. No count is written on the edge in between.
  assign stamp_gap = head_stamp[1] - head_stamp[0];

  always_ff @(posedge clk) begin
    if (!reset_n)
      checked_q <= 2'b00;
    else if (!grant_edge)
      checked_q <= head_valid;
  end

  always_ff @(posedge clk) begin
    if (!grant_edge) begin
      checked_bad_q   <= head_bad;
      checked_open_q  <= head_open;
      checked_empty_q <= lookup_empty;
      port1_older_q   <= stamp_gap >= 6'd32;
    end
  end

  // --------------------------------------------------------------------------
  // Stage A arbitration, on grant edges
  // --------------------------------------------------------------------------
  // The outcome is worked out for both heads in parallel and then selected

  // Drain waits for every hit of its ray to pass stage W
  assign drain_blocked = |drain_match ||
                         (read_pending_valid && read_pending_slot == drain_slot) ||
                         (write_pending_valid && write_pending_slot == drain_slot);
  assign drain_open    = grant_edge && drain_request && !drain_blocked;
  assign drain_forced  = drain_open && drain_needs_read && drain_urgent;

  for (genvar port = 0; port < 2; port++) begin : g_outcome
    logic read_match;
    logic write_match;

    // Idle and draining rays take no hits
    assign port_discard[port] = !collect_enable || !checked_open_q[port];

    // A ray with no hits and no insertion in flight does not need its read.
    // Nor does a ray whose previous insertion is in stage Q, because stage Q
    // forwards that insertion's result in place of the bank data.
    assign read_match        = read_pending_valid && read_pending_slot == head_slot[port];
    assign write_match       = write_pending_valid && write_pending_slot == head_slot[port];
    assign port_empty[port]  = checked_empty_q[port] && !read_match && !write_match;
    assign port_unused[port] = port_empty[port] || read_match;

    // A forced drain takes the read unless the insertion does not need it
    assign port_insert[port] = !port_discard[port] && !(drain_forced && !port_unused[port]);
  end

  assign usable     = checked_q & ~checked_bad_q;
  assign pick_valid = |usable;

  // Hits of different rays may be taken in either order. While a drain waits
  // for a read and only one head would leave its read unused, that head is
  // taken. Otherwise a head of a ray with no hits is held back, for a few
  // grant edges at most, so that its read is not wasted. A forwarded read
  // cannot be saved for later, so it is never held back. A head is not passed
  // over when the entry behind it is an older hit of the ray that would go
  // first.
  assign steer_wanted = &usable && head_slot[0] != head_slot[1] &&
                        ((drain_open && drain_needs_read) ? port_unused[0] != port_unused[1] :
                                                            port_empty[0] != port_empty[1] && defer_q != 3'd7);
  assign steer_port1  = (drain_open && drain_needs_read) ? port_unused[1] : port_empty[0];
  assign steer        = steer_wanted && !(steer_port1 ? behind_matches[0] : behind_matches[1]);
  assign pick_port1  = usable[1] && (!usable[0] || (steer ? steer_port1 : port1_older_q));
  assign picked      = {pick_port1, usable[0] && !pick_port1};

  always_ff @(posedge clk) begin
    if (!reset_n)
      defer_q <= 3'd0;
    else if (grant_edge && pick_valid) begin
      if (|(picked & port_empty))
        defer_q <= 3'd0;
      else if (steer)
        defer_q <= defer_q + 3'd1;
    end
  end

  assign pick_slot   = pick_port1 ? head_slot[1]    : head_slot[0];
  assign pick_record = pick_port1 ? head_record[1]  : head_record[0];
  assign discard     = pick_port1 ? port_discard[1] : port_discard[0];
  assign read_unused = pick_port1 ? port_unused[1]  : port_unused[0];
  assign insert_ok   = grant_edge && pick_valid && !discard;

  assign drain_grant = drain_open && (!drain_needs_read || drain_urgent || !insert_ok || read_unused);
  assign drain_read  = drain_grant && drain_needs_read;

  assign insert_grant  = grant_edge && |(picked & port_insert);
  assign insert_slot   = pick_slot;
  assign insert_record = {pick_record[127:32], 1'b0, pick_record[30:0]};
  assign read_enable   = insert_grant || drain_read;
  assign read_slot     = drain_read ? drain_slot : pick_slot;

  // Head release, bad distances leave on grant edges without a slot
  assign drop_bad     = grant_edge ? checked_q & checked_bad_q : 2'b00;
  assign release_head = drop_bad | (grant_edge ? picked & (port_discard | port_insert) : 2'b00);

  // Events
  assign event_discard = grant_edge && |(picked & port_discard);
  assign event_bad     = 2'(drop_bad[0]) + 2'(drop_bad[1]);

endmodule
