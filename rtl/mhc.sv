// ============================================================================
// mhc.sv  Ordered multi-hit collector, top level
// ============================================================================

module mhc #(
  parameter int RANKS = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_pclk,
  input  logic         apb_presetn,

  // Scan
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,

  // Launch
  input  logic         launch_valid,
  output logic         launch_ready,
  input  logic [7:0]   launch_slot,
  input  logic [31:0]  launch_tmax,
  input  logic [31:0]  launch_root,

  // Hits
  input  logic         hit0_valid,
  output logic         hit0_ready,
  input  logic [7:0]   hit0_slot,
  input  logic [127:0] hit0_record,
  input  logic         hit1_valid,
  output logic         hit1_ready,
  input  logic [7:0]   hit1_slot,
  input  logic [127:0] hit1_record,

  // Push
  input  logic         push_valid,
  output logic         push_ready,
  input  logic [7:0]   push_slot,
  input  logic         push_double,
  input  logic [63:0]  push_entry0,
  input  logic [63:0]  push_entry1,

  // Pop request and response
  input  logic         pop_req_valid,
  output logic         pop_req_ready,
  input  logic [7:0]   pop_req_slot,
  output logic         pop_valid,
  input  logic         pop_ready,
  output logic [7:0]   pop_slot,
  output logic [31:0]  pop_node,
  output logic [31:0]  pop_tcull,
  output logic         pop_empty,

  // Drain
  output logic         drain_valid,
  input  logic         drain_ready,
  output logic [7:0]   drain_slot,
  output logic [2:0]   drain_beat,
  output logic         drain_last,
  output logic [3:0]   drain_count,
  output logic         drain_overflow,
  output logic [255:0] drain_data,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // Resets
  logic                    core_reset_n;
  logic                    apb_reset_n;

  // Configuration
  logic [3:0]              hits_n;
  logic                    collect_enable;
  logic                    cull_enable;
  logic                    prune_enable;
  logic                    config_missing;
  logic                    n_pending;

  // Status table
  logic [15:0]             hit_lookup_slot;
  logic [1:0]              hit_lookup_open;
  logic [1:0]              hit_lookup_empty;
  logic [7:0]              insert_lookup_slot;
  logic [7:0]              count_lookup_slot;
  logic [3:0]              count_lookup_count;
  logic                    count_lookup_overflow;
  logic [7:0]              stage_lookup_slot;
  logic [1:0]              stage_lookup_state;
  logic [3:0]              stage_lookup_depth;
  logic [7:0]              test_lookup_slot;
  logic [1:0]              test_lookup_state;
  logic [3:0]              test_lookup_depth;
  logic [7:0]              drain_lookup_slot;
  logic [255:0]            finished;
  logic                    rays_busy;

  // Launch
  logic                    launch_in_flight;
  logic                    launch_slot_idle;
  logic                    launch_pending;
  logic [7:0]              launch_pending_slot;
  logic                    launch_take;
  logic                    launch_executing;
  logic                    launch_start;
  logic [31:0]             launch_start_root;
  logic [31:0]             launch_start_tmax;

  // Insertion
  logic                    grant_edge;
  logic                    lookup_edge;
  logic                    read_pending_valid;
  logic [7:0]              read_pending_slot;
  logic                    write_pending_valid;
  logic [7:0]              write_pending_slot;
  logic                    insert_grant;
  logic [7:0]              insert_slot;
  logic [127:0]            insert_record;
  logic                    read_enable;
  logic [7:0]              read_slot;
  logic                    count_write;
  logic [7:0]              count_write_slot;
  logic [3:0]              count_write_value;
  logic                    cull_write_ahead;
  logic                    cull_insert_select;
  logic                    cull_insert_valid;
  logic [7:0]              cull_insert_slot;
  logic [31:0]             cull_insert_distance;

  // Stack and culling store
  logic                    cull_read;
  logic [7:0]              cull_read_slot;
  logic [31:0]             cull_distance;
  logic                    stack_write;
  logic                    stack_launch;
  logic [7:0]              stack_slot;
  logic [3:0]              stack_depth;
  logic                    stack_overflow;
  logic                    pop_write;
  logic [7:0]              pop_write_slot;
  logic [3:0]              pop_write_depth;
  logic                    pop_write_finish;

  // Drain
  logic                    drain_write;
  logic [7:0]              drain_write_slot;
  logic                    drain_write_idle;
  logic                    drain_request;
  logic                    drain_urgent;
  logic                    drain_needs_read;
  logic [7:0]              drain_request_slot;
  logic                    drain_grant;
  logic                    drain_load_ranks;
  logic [RANKS-1:0][127:0] drain_ranks;

  // Events
  logic                    event_launch;
  logic                    event_launch_discard;
  logic                    event_hit;
  logic                    event_hit_discard;
  logic [1:0]              event_hit_bad;
  logic                    event_hit_culled;
  logic                    event_push;
  logic                    event_push_overflow;
  logic                    event_pop;
  logic                    event_pop_empty;
  logic [3:0]              event_pruned;
  logic [1:0]              event_stack_discard;
  logic                    event_drain;

  // Chains are stitched after synthesis
  assign scan_out = 9'd0;

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------
  mhc_reset_sync u_core_reset (
    .clk         (core_clk),
    .reset_pin_n (core_rst_n),
    .reset_n     (core_reset_n)
  );

  mhc_reset_sync u_apb_reset (
    .clk         (apb_pclk),
    .reset_pin_n (apb_presetn),
    .reset_n     (apb_reset_n)
  );

  // --------------------------------------------------------------------------
  // Ray status
  // --------------------------------------------------------------------------
  // Stage Q of the insertion engine owns the count lookup on grant edges and
  // the drain scheduler on the others
  assign count_lookup_slot = lookup_edge ? insert_lookup_slot : drain_lookup_slot;

  mhc_status u_status (
    .clk                   (core_clk),
    .reset_n               (core_reset_n),
    .scan_en               (scan_en),
    .stack_write           (stack_write),
    .stack_launch          (stack_launch),
    .stack_slot            (stack_slot),
    .stack_depth           (stack_depth),
    .stack_overflow        (stack_overflow),
    .pop_write             (pop_write),
    .pop_slot              (pop_write_slot),
    .pop_depth             (pop_write_depth),
    .pop_finish            (pop_write_finish),
    .count_write           (count_write),
    .count_slot            (count_write_slot),
    .count_value           (count_write_value),
    .drain_write           (drain_write),
    .drain_slot            (drain_write_slot),
    .drain_idle            (drain_write_idle),
    .hit_lookup_slot       (hit_lookup_slot),
    .hit_lookup_open       (hit_lookup_open),
    .hit_lookup_empty      (hit_lookup_empty),
    .count_lookup_slot     (count_lookup_slot),
    .count_lookup_count    (count_lookup_count),
    .count_lookup_overflow (count_lookup_overflow),
    .stage_lookup_slot     (stage_lookup_slot),
    .stage_lookup_state    (stage_lookup_state),
    .stage_lookup_depth    (stage_lookup_depth),
    .test_lookup_slot      (test_lookup_slot),
    .test_lookup_state     (test_lookup_state),
    .test_lookup_depth     (test_lookup_depth),
    .launch_lookup_slot    (launch_pending_slot),
    .launch_lookup_idle    (launch_slot_idle),
    .finished              (finished),
    .busy                  (rays_busy)
  );

  // --------------------------------------------------------------------------
  // Launch
  // --------------------------------------------------------------------------
  mhc_launch u_launch (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .launch_valid   (launch_valid),
    .launch_ready   (launch_ready),
    .launch_slot    (launch_slot),
    .launch_tmax    (launch_tmax),
    .launch_root    (launch_root),
    .config_missing (config_missing),
    .n_pending      (n_pending),
    .in_flight      (launch_in_flight),
    .pending        (launch_pending),
    .pending_slot   (launch_pending_slot),
    .take           (launch_take),
    .lookup_state   (stage_lookup_state),
    .executing      (launch_executing),
    .start          (launch_start),
    .start_root     (launch_start_root),
    .start_tmax     (launch_start_tmax),
    .event_launch   (event_launch),
    .event_discard  (event_launch_discard)
  );

  // --------------------------------------------------------------------------
  // Hit intake and insertion
  // --------------------------------------------------------------------------
  mhc_hit_intake u_intake (
    .clk                 (core_clk),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .hit0_valid          (hit0_valid),
    .hit0_ready          (hit0_ready),
    .hit0_slot           (hit0_slot),
    .hit0_record         (hit0_record),
    .hit1_valid          (hit1_valid),
    .hit1_ready          (hit1_ready),
    .hit1_slot           (hit1_slot),
    .hit1_record         (hit1_record),
    .collect_enable      (collect_enable),
    .launch_in_flight    (launch_in_flight),
    .launch_slot         (launch_pending_slot),
    .launch_slot_idle    (launch_slot_idle),
    .closing_valid       (drain_write && !drain_write_idle),
    .closing_slot        (drain_write_slot),
    .lookup_slot         (hit_lookup_slot),
    .lookup_open         (hit_lookup_open),
    .lookup_empty        (hit_lookup_empty),
    .grant_edge          (grant_edge),
    .read_pending_valid  (read_pending_valid),
    .read_pending_slot   (read_pending_slot),
    .write_pending_valid (write_pending_valid),
    .write_pending_slot  (write_pending_slot),
    .insert_grant        (insert_grant),
    .insert_slot         (insert_slot),
    .insert_record       (insert_record),
    .read_enable         (read_enable),
    .read_slot           (read_slot),
    .drain_request       (drain_request),
    .drain_urgent        (drain_urgent),
    .drain_needs_read    (drain_needs_read),
    .drain_slot          (drain_request_slot),
    .drain_grant         (drain_grant),
    .event_discard       (event_hit_discard),
    .event_bad           (event_hit_bad)
  );

  mhc_insert #(
    .RANKS (RANKS)
  ) u_insert (
    .clk                 (core_clk),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .hits_n              (hits_n),
    .cull_enable         (cull_enable),
    .grant_edge          (grant_edge),
    .lookup_edge         (lookup_edge),
    .read_pending_valid  (read_pending_valid),
    .read_pending_slot   (read_pending_slot),
    .write_pending_valid (write_pending_valid),
    .write_pending_slot  (write_pending_slot),
    .insert_grant        (insert_grant),
    .insert_slot         (insert_slot),
    .insert_record       (insert_record),
    .read_enable         (read_enable),
    .read_slot           (read_slot),
    .count_lookup_slot   (insert_lookup_slot),
    .count_lookup        (count_lookup_count),
    .count_write         (count_write),
    .count_write_slot    (count_write_slot),
    .count_write_value   (count_write_value),
    .cull_write_ahead    (cull_write_ahead),
    .cull_select         (cull_insert_select),
    .cull_valid          (cull_insert_valid),
    .cull_slot           (cull_insert_slot),
    .cull_distance       (cull_insert_distance),
    .drain_load          (drain_load_ranks),
    .drain_ranks         (drain_ranks),
    .event_insert        (event_hit),
    .event_culled        (event_hit_culled)
  );

  // --------------------------------------------------------------------------
  // Stack and culling store
  // --------------------------------------------------------------------------
  // A launch is not staged while an insertion may write the culling store on
  // the launch's edge
  mhc_stack u_stack (
    .clk                 (core_clk),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .push_valid          (push_valid),
    .push_ready          (push_ready),
    .push_slot           (push_slot),
    .push_double         (push_double),
    .push_entry0         (push_entry0),
    .push_entry1         (push_entry1),
    .pop_req_valid       (pop_req_valid),
    .pop_req_ready       (pop_req_ready),
    .pop_req_slot        (pop_req_slot),
    .pop_valid           (pop_valid),
    .pop_ready           (pop_ready),
    .pop_slot            (pop_slot),
    .pop_node            (pop_node),
    .pop_tcull           (pop_tcull),
    .pop_empty           (pop_empty),
    .launch_in_flight    (launch_in_flight),
    .launch_pending      (launch_pending),
    .launch_blocked      (cull_write_ahead),
    .launch_slot         (launch_pending_slot),
    .launch_take         (launch_take),
    .launch_executing    (launch_executing),
    .launch_start        (launch_start),
    .launch_root         (launch_start_root),
    .cull_read           (cull_read),
    .cull_read_slot      (cull_read_slot),
    .cull_distance       (cull_distance),
    .prune_enable        (prune_enable),
    .stage_lookup_slot   (stage_lookup_slot),
    .stage_lookup_state  (stage_lookup_state),
    .stage_lookup_depth  (stage_lookup_depth),
    .test_lookup_slot    (test_lookup_slot),
    .test_lookup_state   (test_lookup_state),
    .test_lookup_depth   (test_lookup_depth),
    .stack_write         (stack_write),
    .stack_launch        (stack_launch),
    .stack_slot          (stack_slot),
    .stack_depth         (stack_depth),
    .stack_overflow      (stack_overflow),
    .pop_write           (pop_write),
    .pop_write_slot      (pop_write_slot),
    .pop_write_depth     (pop_write_depth),
    .pop_write_finish    (pop_write_finish),
    .event_push          (event_push),
    .event_push_overflow (event_push_overflow),
    .event_pop           (event_pop),
    .event_pop_empty     (event_pop_empty),
    .event_discard       (event_stack_discard),
    .event_pruned        (event_pruned)
  );

  mhc_cull u_cull (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .insert_select   (cull_insert_select),
    .insert_valid    (cull_insert_valid),
    .insert_slot     (cull_insert_slot),
    .insert_distance (cull_insert_distance),
    .launch_valid    (launch_start),
    .launch_slot     (launch_pending_slot),
    .launch_distance (launch_start_tmax),
    .read_enable     (cull_read),
    .read_slot       (cull_read_slot),
    .distance        (cull_distance)
  );

  // --------------------------------------------------------------------------
  // Drain
  // --------------------------------------------------------------------------
  mhc_drain #(
    .RANKS (RANKS)
  ) u_drain (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .drain_valid     (drain_valid),
    .drain_ready     (drain_ready),
    .drain_slot      (drain_slot),
    .drain_beat      (drain_beat),
    .drain_last      (drain_last),
    .drain_count     (drain_count),
    .drain_overflow  (drain_overflow),
    .drain_data      (drain_data),
    .finished        (finished),
    .lookup_slot     (drain_lookup_slot),
    .lookup_count    (count_lookup_count),
    .lookup_overflow (count_lookup_overflow),
    .state_write     (drain_write),
    .state_slot      (drain_write_slot),
    .state_idle      (drain_write_idle),
    .grant_edge      (grant_edge),
    .request         (drain_request),
    .urgent          (drain_urgent),
    .needs_read      (drain_needs_read),
    .request_slot    (drain_request_slot),
    .grant           (drain_grant),
    .load_ranks      (drain_load_ranks),
    .ranks           (drain_ranks),
    .event_drain     (event_drain)
  );

  // --------------------------------------------------------------------------
  // Registers and counters
  // --------------------------------------------------------------------------
  mhc_apb #(
    .RANKS (RANKS)
  ) u_apb (
    .apb_clk              (apb_pclk),
    .apb_reset_n          (apb_reset_n),
    .psel                 (apb_psel),
    .penable              (apb_penable),
    .pwrite               (apb_pwrite),
    .paddr                (apb_paddr),
    .pwdata               (apb_pwdata),
    .prdata               (apb_prdata),
    .pready               (apb_pready),
    .pslverr              (apb_pslverr),
    .core_clk             (core_clk),
    .core_reset_n         (core_reset_n),
    .core_busy            (rays_busy || launch_in_flight),
    .hits_n               (hits_n),
    .collect_enable       (collect_enable),
    .cull_enable          (cull_enable),
    .prune_enable         (prune_enable),
    .config_missing       (config_missing),
    .n_pending            (n_pending),
    .event_launch         (event_launch),
    .event_launch_discard (event_launch_discard),
    .event_hit            (event_hit),
    .event_hit_discard    (event_hit_discard),
    .event_hit_bad        (event_hit_bad),
    .event_hit_culled     (event_hit_culled),
    .event_push           (event_push),
    .event_push_overflow  (event_push_overflow),
    .event_pop            (event_pop),
    .event_pop_empty      (event_pop_empty),
    .event_pruned         (event_pruned),
    .event_stack_discard  (event_stack_discard),
    .event_drain          (event_drain)
  );

endmodule
