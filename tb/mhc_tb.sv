// ============================================================================
// mhc_tb.sv  Self-checking top-level testbench of the collector
// ============================================================================

module mhc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real core_period = 1.0667;
  real apb_period  = 10.0;
  real apb_phase   = 3.371;
  real core_skew   = 0.25;
  real apb_skew    = 1.3;

  logic core_clk    = 1'b0;
  logic apb_pclk    = 1'b0;
  logic core_rst_n  = 1'b0;
  logic apb_presetn = 1'b0;

  // ==========================================================================
  // Ports of the collector
  // ==========================================================================

  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  wire  [8:0]   scan_out;

  logic         launch_valid = 1'b0;
  wire          launch_ready;
  logic [7:0]   launch_slot = '0;
  logic [31:0]  launch_tmax = '0;
  logic [31:0]  launch_root = '0;

  logic         hit0_valid = 1'b0;
  wire          hit0_ready;
  logic [7:0]   hit0_slot = '0;
  logic [127:0] hit0_record = '0;
  logic         hit1_valid = 1'b0;
  wire          hit1_ready;
  logic [7:0]   hit1_slot = '0;
  logic [127:0] hit1_record = '0;

  logic         push_valid = 1'b0;
  wire          push_ready;
  logic [7:0]   push_slot = '0;
  logic         push_double = 1'b0;
  logic [63:0]  push_entry0 = '0;
  logic [63:0]  push_entry1 = '0;

  logic         pop_req_valid = 1'b0;
  wire          pop_req_ready;
  logic [7:0]   pop_req_slot = '0;

  wire          pop_valid;
  logic         pop_ready = 1'b0;
  wire  [7:0]   pop_slot;
  wire  [31:0]  pop_node;
  wire  [31:0]  pop_tcull;
  wire          pop_empty;

  wire          drain_valid;
  logic         drain_ready = 1'b0;
  wire  [7:0]   drain_slot;
  wire  [2:0]   drain_beat;
  wire          drain_last;
  wire  [3:0]   drain_count;
  wire          drain_overflow;
  wire  [255:0] drain_data;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  mhc dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .apb_pclk       (apb_pclk),
    .apb_presetn    (apb_presetn),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .launch_valid   (launch_valid),
    .launch_ready   (launch_ready),
    .launch_slot    (launch_slot),
    .launch_tmax    (launch_tmax),
    .launch_root    (launch_root),
    .hit0_valid     (hit0_valid),
    .hit0_ready     (hit0_ready),
    .hit0_slot      (hit0_slot),
    .hit0_record    (hit0_record),
    .hit1_valid     (hit1_valid),
    .hit1_ready     (hit1_ready),
    .hit1_slot      (hit1_slot),
    .hit1_record    (hit1_record),
    .push_valid     (push_valid),
    .push_ready     (push_ready),
    .push_slot      (push_slot),
    .push_double    (push_double),
    .push_entry0    (push_entry0),
    .push_entry1    (push_entry1),
    .pop_req_valid  (pop_req_valid),
    .pop_req_ready  (pop_req_ready),
    .pop_req_slot   (pop_req_slot),
    .pop_valid      (pop_valid),
    .pop_ready      (pop_ready),
    .pop_slot       (pop_slot),
    .pop_node       (pop_node),
    .pop_tcull      (pop_tcull),
    .pop_empty      (pop_empty),
    .drain_valid    (drain_valid),
    .drain_ready    (drain_ready),
    .drain_slot     (drain_slot),
    .drain_beat     (drain_beat),
    .drain_last     (drain_last),
    .drain_count    (drain_count),
    .drain_overflow (drain_overflow),
    .drain_data     (drain_data),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================

  string test_name = "workload";
  int    cycle     = 0;
  int    seed      = 1;
  bit    finished  = 1'b0;

  // Own generator, so that a reseeded $urandom in gate runs changes nothing
  bit [31:0] rng_state = 32'h1234_5678;

  function automatic bit [31:0] rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int rnd_range(int lo, int hi);
    return lo + int'(rnd() % 32'(hi - lo + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rnd() % 100) < percent;
  endfunction

  function automatic void fail(string message);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL test=%s seed=%0d t=%0.3fns cycle=%0d: %s", test_name, seed, $realtime, cycle,
               message);
      $finish;
    end
  endfunction

  // A wrong outcome in a sweep, reported at once while the sweep goes on
  int misses = 0;

  function automatic void miss(string message);
    misses++;
    $display("BENCH FAIL test=%s seed=%0d t=%0.3fns cycle=%0d: %s", test_name, seed, $realtime, cycle, message);
  endfunction

  `include "mhc_tb_model.svh"
  `include "mhc_tb_traffic.svh"
  `include "mhc_tb_apb.svh"
  `include "mhc_tb_cases.svh"

  // The sign-off bench also runs on netlists, where these names do not exist, so the white-box checks are built
  // only on request
`ifdef MHC_TB_PROBE
  `include "mhc_tb_probe.svh"
`endif

  // ==========================================================================
  // Clock generators
  // ==========================================================================

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    core_skew = core_period * 0.25;
    forever begin
      #(core_period / 2.0);
      core_clk = 1'b1;
      #(core_period - core_period / 2.0);
      core_clk = 1'b0;
    end
  end

  // The register clock starts at a phase that no core edge shares
  initial begin
    #(apb_phase);
    forever begin
      apb_pclk = 1'b1;
      #(apb_period / 2.0);
      apb_pclk = 1'b0;
      #(apb_period / 2.0);
    end
  end

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace_slot=%d", trace_slot));
    unit_one_port = $test$plusargs("one_port");
    apb_trace = $test$plusargs("apb_trace");
    rng_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    if (rng_state == 0)
      rng_state = 32'h1;
    model_init();
    traffic_init();
    power_up();
    case (test_name)
      "workload":   run_workload();
      "random":     run_random();
      "ranks":      run_ranks();
      "stack":      run_stack();
      "states":     run_states();
      "distances":  run_distances();
      "config":     run_config();
      "core_reset": run_core_reset();
      "apb_reset":  run_apb_reset();
      "late_hit":   case_late_hit_drain();
      "draining":   case_launch_while_draining();
      "reset_read": case_reset_across_read();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    if (misses > 0)
      fail($sformatf("%0d wrong outcomes in the sweeps", misses));
    finish_run();
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(watchdog_ns());
    fail("watchdog: run did not finish");
  end

endmodule
